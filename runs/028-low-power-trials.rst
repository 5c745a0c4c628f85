.. ==========================================================================
.. 028-low-power-trials.rst -- where the engine's power goes, and four trials
.. ==========================================================================

============================================
028 Low-power revision, breakdown and trials
============================================

The low-power revision must cut the workload power of the engine to
56.1 mW and of the detector to 229.0 mW, 10% of the logic's share below
release 1.0's 58.13 and 237.53 mW, at the base's clock, outline and
targets (engine_lp and detector_lp, specification section 17). This run
breaks the base's power down, bounds what cell changes can give, and
records four routed attempts on the engine. None meets the goal.

The breakdown, probe, synthesis and clock-tree figures were taken on an
earlier machine, whose build folder did not survive; the figures below
are those printed then. Attempt A4 was rebuilt and measured on this
machine (build/exp/so_lp_engine, ``signoff run signoff/engine_lp.toml
--only power,slack``).

Breakdown
=========

``flow/power_breakdown.py`` splits sign-off's power report of the release
1.4 run (GDS of release 1.0) by class and unit. Its logic sum is checked
against the report's total less the macros, within 0.5%.

=======================  ==========  ==========  ======================
Share                    Engine      Top         Note
=======================  ==========  ==========  ======================
Total                    58.127 mW   237.528 mW  four engines at the top
Macros                   38.27 mW    --          24.27 Liberty, 14.0 set
Logic                    19.853 mW   5.019 mW
Flops                    7.02 mW     2.38 mW     engine 4,039 flops
Combinational logic      9.21 mW     0.62 mW     LVT 3.48, RVT 3.07,
                                                 SLVT 2.65 (engine)
Repair buffers           1.14 mW     0.34 mW     3,001 and 1,099 cells
Hold buffers             0.39 mW     0.31 mW     1,046 and 1,173 cells
Clock tree               2.09 mW     1.37 mW     215 and 196 cells
=======================  ==========  ==========  ======================

By unit the engine's logic splits into u_forward 5.26 mW, u_backward
4.95, u_llr 2.61, the level's own 1.97, u_warmup 1.15 and u_control
0.26.

Bounds of the cell levers
=========================

``flow/power_probe.tcl`` changes cells of the finished base engine, with
sign-off's parasitics and activity and no regard to timing, and reads the
logic power again.

==========================================  ==========  ==========
Change, on top of the row before            Logic       Step
==========================================  ==========  ==========
as signed off                               19.957 mW
clock buffers to RVT                        19.906 mW   -0.051
scan inputs quiet                           19.889 mW   -0.017
flops to RVT (1,206)                        19.741 mW   -0.148
logic to RVT (20,350)                       18.906 mW   -0.835
every cell at its smallest drive            18.768 mW   -0.138
without wires                               17.078 mW   -1.690
==========================================  ==========  ==========

Every cell lever together gives at most 1.19 mW, 6.0% of the logic,
against the 2.0 mW that the goal needs, and would break timing long
before. The wires hold 2.9 mW at the engine. At the top the same probe
gives 5.106 to 4.897 mW (-0.21 mW).

Synthesis and clock tree
========================

The synthesis power weight, judged on the workload's port activity and
estimated at placement by ``make power-estimate`` (zero-delay play-through,
so only for comparisons at one stage), gave 14.197 mW for the base and
13.98 (weight 1, with clock gating), 13.94 (5), 13.73 (20), 13.76 (50) and
13.65 (200) mW. Weight 200 missed the clock by 258 ps in synthesis. The
weight's gating turned on 19 clock gates for 126 bits until gating was
switched off, since the RTL's own gates are the only ones the test rules
allow. Weight 5 gave 9,015 um2 of cells against the base's 8,553.

Clock trees built with RVT buffers, with clusters of 16, 32 or 40 sinks
and with BUFx4 and BUFx8 alone read 2.077 to 2.329 mW at 9_cts against the
base's 2.132 mW. None saves enough to pay for its skew, so the base's
cluster of 24 is kept.

Same stage, base against attempt A1
===================================

=================  ==========  ==========
Stage (estimate)   Base        A1
=================  ==========  ==========
8_place            14.197 mW   13.940 mW
9_cts              15.386 mW   15.022 mW
10_global_route    15.694 mW   15.260 mW
11_route           15.569 mW   15.135 mW
12_final           15.569 mW   14.949 mW
=================  ==========  ==========

Attempts, signed off
====================

Each attempt was routed and read by sign-off's power and slack checks
alone.

=====  ======================================================  =========  =========  ========
Name   Settings                                                Power      Setup SS   Hold FF
=====  ======================================================  =========  =========  ========
A1     weight 5, power-priced layout, recovery floor 25 ps     57.423 mW  +26.3 ps   +9.2 ps
A2     weight 20, delay cells everywhere, floor 22 ps          57.486 mW  +19.7 ps   --
A3     A1 with delay cells and flops to x1                     57.23 mW   +27.0 ps   +7.3 ps
A4     A1 with delay cells for hold repair only, flops to x1   57.221 mW  +23.2 ps   +7.9 ps
=====  ======================================================  =========  =========  ========

A4 is flow/lp.mk as committed. Its figures from sign-off::

    power_mw 57.221  internal 32.692  switching 9.198  leakage 1.331
    clock 2.029  sequential 6.729  combinational 10.214  macro 38.250
    setup_slack_func_SS_ns 0.02321  hold_slack_ns 0.007896

Flop downsizing saved about 0.04 mW, the delay cells about 0.2 mW of hold
buffers. Delay cells let loose in every repair became port and repair
buffers at the top and cost it 48 ps (first routed top at +3.0 ps). The
best engine, A4, is 0.91 mW short of 56.1 mW.

Flat timing of the recovered engine
===================================

The low-power top routed at +27.7 ps and +25.3 ps after its own recovery
stage. The flat timing check on it failed::

    func   SS  setup  wns   -86.52 ps  tns  -3064.67 ps  failing    40
    shift  SS  setup  wns  4651.39 ps  pass
    func   FF  hold   wns     7.72 ps  pass

The failing paths lie inside the recovered engines, gamma to beta in
u_backward, the same in all four. A single-corner session of the layout
tool on the engine's finished database gives the same -86.5 ps on
u_backward.gamma[387] to beta[108], with larger delays on the swapped
full adders (FAx1, 48 to 55 ps where sign-off's timing gives 34 to
44 ps). Sign-off's timing of the same engine and path reads +41.8 ps
along the same cells and +36.7 ps at its worst, and the recovery stage,
which times SS and FF in one session, read +25 ps.

Cause
-----

The layout tool times the inputs of a gate that carry one signal as
switching together, by default, and adds delay and
slew for it, where sign-off's timing reads each arc from the Liberty
tables alone. In func mode, with scan_en held low, the registers
u_backward.gamma[387] to gamma[392] hold one value, since their D is tied
low, so the full adders that two of them feed and the carry chain behind
are timed as switching together. On u_backward._12650_ the arc from A to
CON takes 41.7 ps from the table and 10.2 ps more for the joint inputs
(report_dcalc). The flow's stages, the recovery included, time with
scan_en free, where those registers are not constant, so the recovery
moved these adders to RVT on slack that func mode does not have. The
number of corners loaded plays no part. The finished engine, timed on
this machine:

=============================================  ==========  ==========
Session on the finished engine                 Path, ps    Worst, ps
=============================================  ==========  ==========
Layout tool, func, own extraction              -86.5       -86.5
Layout tool, scan_en free, own extraction      +27.3       +25.0
Layout tool, func, sign-off's parasitics       -74.4
Same, joint inputs off                         +41.4
Sign-off's timing, func, its parasitics        +41.6       +36.7
=============================================  ==========  ==========

Before the recovery, the routed engine reads +32.0 ps in func mode in the
layout tool, so a recovery that judges its floors in func mode would keep
these adders where they are. That recovery was not run, since the
revision was deferred.

Not run
=======

Sign-off of the low-power top, its DRC draws and its own checks beyond the
route gate, equivalence, floorplan check and scan shift (all of which
passed on this machine) were not run.
