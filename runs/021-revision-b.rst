.. ==========================================================================
.. 021-revision-b.rst -- grade revision B patched into the routed top
.. ==========================================================================

=======================
021 Grade revision B
=======================

Revision B shortens the register access by one reg_clk cycle (specification,
section 15). Its RTL is revb/rtl.patch on the frozen RTL, and its top is the
grade's routed top of release 1.1 (runs/020, GDS 50b341ce89aa1a33) with the
change made by ``make revb``: synthesis of the patched RTL for the
reference, then flow/eco_stage.tcl with revb/detector_layout.tcl on the
grade top's 12_final.odb. The engine is the grade's engine as built
(ccdb33e3a9e90c14). The runs below were made on commits a458875 to 83ea5fd
in one build folder; the release run comes after.

Patch
=====

In IDLE the D input of state[0] carries csr_req and that of state[1]
carries csr_req for a reg-domain register, so a det-domain request is the
first without the second. The new cells read those two nets, the state
flops' QN pins and the QN pins of the idle and acknowledge synchronizers,
and drive the D pins of state[0], state[1] and cross_req. No net from a
port or from the address decode is tapped anew.

=======================  =============  ============================================
Cell                     Master         Function
=======================  =============  ============================================
revb_port_request        NOR2x1         det-domain request, det side seen idle
revb_port_idle           AND3x1         IDLE and acknowledge low
revb_port_stay           NAND2x1        not the fast path
revb_state_0             AND2x2         state[0]: PENDING only off the fast path
revb_state_1             AO31x2         state[1]: CROSSING on the fast path
revb_cross_req           AO31x2         cross_req raised on the fast path
=======================  =============  ============================================

Six cells are added, none removed, none moved, and three D pins move to new
nets. The top has no spare cells, so this is a base-layer ECO. The stage
placed the six in free sites with every other cell locked, routed the 13
nets whose pins changed (the three old D nets, the four tapped QN nets
and the six new ones) incrementally, with 0 router violations, 0 antenna violations
and 0 wiring faults, then filled and wrote the GDS with the grade's engine
GDS.

detector_1100b's frozen check, started from the grade top's routed DEF:
ports, pins, pin order, outline, placement and clock tree kept; goals
``eco_top_cells`` 6 (at most 40) and ``eco_top_moved`` 0 (at most 0).

Hold on the changed endpoints
=============================

The stage times hold at FF on every register input on a net whose pins
changed, first on the global router's parasitics before detailed routing,
then on extracted parasitics after it, and stops on a miss. Worst slack
at FF, in ps:

=============================================  ==============  ======
Endpoint                                       Before routing  Routed
=============================================  ==============  ======
u_csr_reg_domain.cross_req D                   +47.2           +47.5
u_csr_reg_domain.state[1] D                    +47.9           +48.2
u_csr_reg_domain.state[0] D                    +51.7           +52.0
Scan inputs next to the tapped QN nets (four)  +28.2           +27.8
=============================================  ==============  ======

detector_1100b's hold at FF is +9.9 ps, on paths that the ECO did not
touch, as in the grade's top.

Crossing bound
==============

The det side captures the access at the third det_clk edge counting the
one that first catches cross_req (specification, section 15.2). The SDC
bounds every reg_clk to det_clk path to 909 ps. On the routed top at SS,
in detector_1100b's timing report, the worst of them is::

    Startpoint: u_csr_reg_domain.cross_wdata[3]$_DFFE_PP_
    Endpoint: u_csr_det_domain.access_wdata[3]$_DFFE_PP_
                                        0.1798   data arrival time
                              0.9090    0.9090   max_delay
                                        0.6971   slack (MET)

so the access settles 180 ps after its launch, one det_clk period and more
before the edge that captures it.

Throughput
==========

===========================  ====================  ======================
Figure                       detector_1100, 020    detector_1100b
===========================  ====================  ======================
Register access              7 cycles, 56 ns       6 cycles, 48 ns
Stall cycles, workload       234                   0
Throughput, workload         8,123.9 Mb/s          8,800.9 Mb/s
Latency, workload            208 cycles            208 cycles
===========================  ====================  ======================

Checks
======

==============================  =============================================================
Check                           Result
==============================  =============================================================
detector_1100b, with --record   SIGNOFF PASS, 30 checks; setup +22.8 ps, hold +9.9 ps, power
                                247.2 mW; figures written to runs/signoff.csv
Equivalence, routed netlist to  EQUIVALENT (make revb-equiv); the same netlist against the
revision B's RTL                grade's base RTL is NOT-EQUIVALENT, with 1,442 points that
                                differ, as it must be
Flat timing with engine_1100    func SS +11.9 ps, shift SS +4,619 ps, FF +9.7 ps in both
                                modes; port registers within 12.5 ps of their mean
Summed drop                     1.32% (VSS), 1.17% (VDD), against 2%
Floorplan and SLVT share        pass; SLVT 11.2% of the top's 9,526 cells, fill left out
Scan shift                      every chain, the top's from its routed DEF
Locked bench on revision B      every run passes, 8,800.9 Mb/s and 208 cycles
Reset-window bench              base and revision B pass with their own outcomes, and fail
                                on each other's at points 3 and 4 (tb/README.rst)
Port mutants                    detector_1100b_port: 28/30 and 17/20 (default seed),
                                27/30 and 19/20 (seed 2), 30/30 and 19/20 (seed 3)
==============================  =============================================================

The flat setup figure of +11.9 ps is above the grade's +8.7 ps, and the
release run (runs/022) gave both again from one build. The worst flat path
is the same in both, ext_ready to u_extrinsic_fifo.room, with the same
cells and delays; only its input's reference, det_clk's arrival that the
SDC takes for the port budget, reads 519.3 ps in revision B against
522.5 ps in the grade. Sign-off counts 13 nets rerouted, the ECO's own, so
no det_clk wire moved. The cause of the 3.2 ps was not traced.

Released GDS
============

``make release-gds`` now checks runs/release-1.1.sha256 (the six sums of
runs/020) beside release 1.0's. Its first run after the ECO stage was
shared with the top failed::

    build/eco/flow/engine/engine.gds: FAILED
    build/eco/flow/detector/detector.gds: FAILED
    release-gds: runs/release-1.0.sha256 not met

The hold check before routing had been added to the stage for every
level. Timing the design at that point changed the detailed router's first
iteration on the ECO engine (13 violations against 11 in release 1.0) and
so its result. The check now runs before routing only where
ECO_HOLD_BEFORE_ROUTE is set, which revision B's stage does. The stage
from release 1.0's scripts and the fixed stage, both at 4 threads, gave
the released GDS again, and all six sums then passed. With one sum of
release 1.1's file altered, the check fails on that file alone::

    build/flow_1100/engine/engine.gds: FAILED
    release-gds: /tmp/altered-1.1.sha256 not met

Faults found on the way
=======================

- The first patch named three new nets like the new instances. The layout
  tools took it, but a Verilog netlist cannot hold both, and sign-off's
  netlist reader and the scan shift's simulator stopped on it (SIGNOFF
  FAIL on 11 checks). The nets were renamed, and the patch commands now
  refuse such a net, which stopped the stage on the first patch.
- The first floorplan check of the finished DEF counted fill cells, which
  read 98.5% utilization and diluted the SLVT share. The check now leaves
  fill out. A test adds 60,000 SLVT fill cells to the placed engine and
  passes only with that rule.
- Mutants that no port shows, and the reasons, are in tb/README.rst. They
  are not rows of tb/pending, because sign-off refuses a tb/pending beside
  signoff/pending.

Not checked here: DRC beyond the sign-off run's own draw of 149 of the
top's 742 windows.
