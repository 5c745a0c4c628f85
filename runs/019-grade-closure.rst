.. ==========================================================================
.. 019-grade-closure.rst -- the 1.1 GHz grade laid out and closed
.. ==========================================================================

================================
019 Closure of the 1.1 GHz grade
================================

The grade is the frozen base RTL (netlist freeze at f7562f4, specification
section 12) laid out again with det_clk at 0.909 ns in the base's outline,
tile, pins, macro placement, grid and layers (specification, section 14).
Both levels build under ``make GRADE=1100`` in build/flow_1100 with the
base's scripts and settings; the SDCs take the period from
DET_CLK_PERIOD_PS (909), and synthesis runs its clock at 834 ps. Two
attempts decided something; both are below with their worst paths.
Attempt 1 ran the flow of commit 85271ba, attempt 2 that of commit 063027f,
which changes only the grade top's global-route margin; the runs used 6 to
8 threads. The whole sign-off runs of both levels are those of this record;
the release run that rebuilds them from empty is runs/020.

Synthesis and the loop budget
=============================

Synthesis of the engine at 834 ps gave 39,525 cells (37,538 in the base
at 952 ps) and met its own clock by 2 ps by its estimate. 10,327 cells,
26.1%, are SLVT at this point; layout's sizing later takes most of them
back to LVT and RVT where paths have slack.

``make GRADE=1100 loop-budget`` reads the synthesized engine at SS without
wires against the SDC at 909 ps:

==========================  ==============  ==============  ==============
Path                        Base at 952 ps  Grade at 909    Planned
==========================  ==============  ==============  ==============
Metric path, arrival        --              669.8 ps        --
Offset path, arrival        796 ps          686.4 ps        about 784 ps
Offset path, slack          +106 ps         +162.8 ps       --
==========================  ==============  ==============  ==============

The loop arrives about 98 ps earlier than the plan asked for, so the loop
is no longer the engine's worst path after routing (below). The base's
figure is that of runs/015.

Attempt 1: the base's flow at 0.909 ns
======================================

The engine, placed (ideal clock, SS): setup +17.6 ps (+23.5 ps in the base
at 952 ps), 41,666 cells, 11.6% SLVT. After the tree and global-route
repair the flow read +20.2 ps at SS and +8.7 ps hold at FF with no
overflow, so the engine went on to detailed routing.

``make GRADE=1100 LEVEL=engine route-gate``:

=========  ========  ===========================================
Check      Figure    Endpoint
=========  ========  ===========================================
drc        0         11_route_drc.rpt and the router's last check
setup SS   +27.9 ps  u_llr.through[189]
hold FF    +7.4 ps   u_llr.pair[337]/SI
=========  ========  ===========================================

The engine's whole sign-off run (``signoff run signoff/engine_1100.toml
--record``) gave SIGNOFF PASS, 28 checks passed:

==============================  ===============  ==============
Figure                          Base (runs/018)  Grade
==============================  ===============  ==============
Setup slack, func, SS           +34.8 ps         +36.8 ps
Hold slack, func, FF            +8.3 ps          +9.8 ps
Synthesized cells               37,528           39,515
Placed instances                41,019           43,045
Cell area                       5,599 um2        5,993 um2
Utilization                     67.9%            70.7%
Power, workload                 58.1 mW          60.4 mW
Static drop                     0.35%            0.37%
Clock skew, port skew           15.9, 7.0 ps     13.2, 5.8 ps
Router and DRC violations       0 and 0          0 and 0
==============================  ===============  ==============

Its five worst setup paths at SS end in u_llr.through and the forward
unit's fwd_word and timing_error registers, at +36.8 to +39.4 ps. Read on
the hand-off parasitics, the forward loop's worst endpoint
(u_forward.state[14].u_state.phase[4]) has +31.8 ps at 909 ps, where the
base's (u_forward.state[4].u_state.metric[8]) has +30.9 ps at 952 ps: the
loop gained 44 ps from synthesis, with no other change at the engine.

The top on this engine: route gate +4.1 ps setup at SS
(u_advance_control.firsts_waiting[0]) and +9.4 ps hold at FF, 0 DRC.
Sign-off's timing checks alone (``--only slack,clocks,sdc``) read +10.0 ps
and +10.1 ps. Flat timing of both levels (``make GRADE=1100 flat-timing``)
failed:

======  ===  =====  =========  ======  ===========================
Mode    Cor  Check  WNS        Fail    Port registers from mean
======  ===  =====  =========  ======  ===========================
func    SS   setup  -5.17 ps   2       15.5 ps
shift   SS   setup  +4596 ps   0       15.5 ps
func    FF   hold   +9.84 ps   0       8.9 ps
shift   FF   hold   +9.84 ps   0       8.9 ps
======  ===  =====  =========  ======  ===========================

The two failing endpoints are top port paths: smp_data[120] into
u_advance_control.firsts_waiting[0] (-5.2 ps) and ext_ready into
u_extrinsic_fifo.room (-1.2 ps). On the first, the input runs through five
hold buffers (about 190 ps at SS) that the flow's hold repair put in, and
its capture register's clock arrives 11 ps earlier on the hand-off
parasitics than in sign-off's own extraction (438.2 against 449.4 ps), at
the same launch reference (517.9 against 518.3 ps). A probe of flat hold
at FF on the same paths found the fanout of smp_data[120] 48.7 ps or more
above its hold bound. The top's own routed timing kept only the 5 ps setup
margin of its global-route repair, less than the difference between the
two readings.

Attempt 2: 20 ps of setup margin at the top's global route
==========================================================

The grade's top keeps 20 ps of setup in hand at global-route repair
(ROUTE_SETUP_MARGIN in flow/detector.mk, for GRADE=1100 only; 5 in the
base). Only the top's stages from global route on ran again; the engine is
that of attempt 1.

==========================  ============  ============
Figure                      Attempt 1     Attempt 2
==========================  ============  ============
Route gate, setup SS        +4.1 ps       +13.9 ps
Route gate, hold FF         +9.4 ps       +9.2 ps
Sign-off timing, setup SS   +10.0 ps      +22.8 ps
Sign-off timing, hold FF    +10.1 ps      +9.9 ps
Sign-off port skew          14.5 ps       10.3 ps
Flat setup, func SS         -5.17 ps      +8.71 ps
Flat hold, FF               +9.84 ps      +9.72 ps
Port registers from mean    15.5 ps       12.5 ps
==========================  ============  ============

The flat worst path is now ext_ready into u_extrinsic_fifo.room at
+8.7 ps. Hold stayed where it was at both levels.

The top's whole sign-off run on attempt 2 (``signoff run
signoff/detector_1100.toml --record``) ended SIGNOFF OPEN: 28 checks
passed, and the goals check failed only on the throughput, which is listed
open (below):

==============================  ===============  ==============
Figure                          Base (runs/018)  Grade
==============================  ===============  ==============
Setup slack, func, SS           +50.4 ps         +22.8 ps
Hold slack, func, FF            +10.3 ps         +9.9 ps
Top's placed instances          8,825            9,520
Top's cell area                 1,290 um2        1,344 um2
Power, workload                 237.5 mW         247.1 mW
Static drop, top                0.93%            0.96%
Clock skew, port skew           21.1, 12.6 ps    19.4, 10.3 ps
Router and DRC violations       0 and 0          0 and 0
Throughput, workload            8,403.4 Mb/s     8,123.9 Mb/s
Latency, workload               208 cycles       208 cycles
==============================  ===============  ==============

Its levels check passed behind engine_1100's whole run, and its coverage
and mutants are those of the base (lines 99.9%, branches 99.7%, mutants
97% and 85% of control). ``make GRADE=1100 summed-drop`` on the two runs:
1.17% (VDD) and 1.32% (VSS) against 2%. An engine_1100 run with
--release, beside it, ended SIGNOFF PASS with 29 checks, the record
included. ``make handoff REVISIONS=1100`` built and checked both grade
folders; their SDCs create det_clk at 909 ps.

Release 1.0 rebuilt
===================

With the period as a variable (commit 85271ba), every stage of the base
and ECO revisions ran again, since the SDCs and stage settings changed.
``make release-gds`` then found the four GDS files equal to release 1.0's
(runs/release-1.0.sha256, the sums of the eaf71df build); the same check
with one sum altered failed on that file alone.

Own checks of the grade
=======================

=================================  ==========================================
Script                             Result
=================================  ==========================================
check, engine                      SLVT 11.6% of 41,666 placed cells
check, top                         flat 60.1%, aspect 3.997, SLVT 8.3% of
                                   6,532 cells
route gate, engine and top         0 DRC; as above
equiv, engine and top              equivalent (43 s and 4 s)
scan shift, engine and top         every chain passes
flat timing                        as attempt 2, FLAT TIMING PASS
=================================  ==========================================

Counted on the routed DEFs without fillers and taps, SLVT is 14.5% of the
engine's 43,055 instances (20.5% in the base) and 11.2% of the top's 9,524
(6.0%), within 32% at each level.

The routed engine does not differ visibly from the base's at the README's
scale (the same macros, and cell density within the tiles alike), so the
README keeps the base's picture; ``make picture GRADE=1100`` draws the
grade's.

Throughput of the workload
==========================

The bench of engine_1100's run reads 8,123.9 Mb/s and 208 cycles of
latency at 0.909 ns, with 234 sample stall cycles inside the workload. At
0.952 ns the same bench reads no stall and 8,403.4 Mb/s. The sign-off
bench binary, run again at other periods, gave:

============  ============  ============
Period        Stall cycles  Mb/s
============  ============  ============
0.952 ns      0             8,403.4
0.930 ns      61            8,426.6
0.920 ns      126           8,347.8
0.915 ns      179           8,228.9
0.909 ns      234           8,123.9
0.900 ns      235           8,205.1
============  ============  ============

The bench offers a sector's first beat only once the host has written that
sector's settings, and it starts them when the sector before has begun. A
copy of the bench with two prints in its host task (in a scratch folder,
not kept) showed 32 register accesses in the workload, 29 acknowledged 5
reg_clk cycles after the request and 3 after 9, each taking 7 cycles of the
host in all (56 ns at 125 MHz). Sectors with four per-lane writes then need
about 224 ns of register traffic, which the host starts 11 to 17 beats into
the sector before, of 256 beats: that leaves 217 to 223 ns at 0.909 ns and
228 to 233 ns at 0.952 ns, so at the grade's period the stream waits. The datapath itself keeps one beat a cycle. The
register port's latency is the frozen RTL's and the host, its reg_clk of
8 ns and the cases are the locked bench's, so no layout change moves the
figure; it stands open in signoff/pending with this cause.

CI
==

.ci/run on a clean clone of commit d5d370e with an empty HOME, beside the
grade's sign-off runs, took 23.8 min with the grade's stream (bench of
detector_1100, both levels through detailed routing, route gates and
equivalence, all passing) and failed on one checker test,
test_unknown_revision_fails, whose expected message named only the base
and ECO revisions. The test now expects the grade too, and a new test
checks that the grade's hand-off fails and names its missing inputs.

Not run
=======

Attempt 1's top was not taken through a whole sign-off run; its timing
figures are those of ``--only slack,clocks,sdc``.
