.. ==========================================================================
.. 026-compact-eco.rst -- the functional ECO on the compact engine
.. ==========================================================================

=========================================
026 ECO revision in the compact outline
=========================================

The ECO revision of runs/016 was made on the compact derivative's routed
engine of release 1.3 (runs/025), with the same patches in eco/, the same
layout script and the same targets (specification, section 16.6).
``make GRADE=compact eco`` builds it in build/eco/flow_compact. The first
attempt, with the lookups of release 1.3, stopped, and the second routed
with a setup miss; the third is the one signed off.

Lookups
=======

A probe read the compact engine's routed database before the patch and
printed the net at each load pin that the patch names, the driver that
the net traces back to through buffers and inverters, and each chain
neighbour's output loads::

    u_config._051_/C          net1798            rst_n$_DFF_P_/QN, inverted
    u_config._057_/A2         net1798            rst_n$_DFF_P_/QN, inverted
    u_forward.u_terms._1919_/A1  net3523         u_forward._14159_/Y
    u_forward._16625_/A1      u_forward._01128_  u_forward._14159_/Y
    u_forward._17755_/A       u_forward._01128_  u_forward._14159_/Y
    u_config.track_en QN:     four logic loads and hold6959/A (BUFx2), no SI

The reset's four pins share one net, as in the base (net1991 there). The
first-step flag's loads lie on two nets, since repair put two inverters
(rebuffer3524 and rebuffer3523) in front of the tracking gate's term, and
track_en's chain link passes a hold buffer. Release 1.3's lookup stops on
the flag::

    eco: no one net joins u_forward.u_terms._1919_/A1 u_forward._16625_/A1
    u_forward._17755_/A, they lie on 2 nets: net3523 (u_forward.u_terms._1919_/A1);
    u_forward._01128_ (u_forward._16625_/A1 u_forward._17755_/A)

and its chain stitching would have stopped on track_en, which feeds no scan
input directly. The lookups now take each signal at one named pin and
require the other pins to reach the same driver with the same number of
inversions, and a new flop goes in front of the scan input that its
neighbour reaches through buffers. Given a pin of another signal the
lookup stops::

    eco: u_forward.u_terms._1919_/A1 traces back to u_forward._14159_/Y, not to the
    driver of u_config._051_/C (rst_n$_DFF_P_/QN, inverted)

On the base engine every named pin lies on net1991 or net3633 and every
link is direct, and the base ECO stage rebuilt release 1.0's ECO GDS byte
for byte with the new procs (make release-gds).

A setup miss from the tracking gate's copy
==========================================

The second attempt took the flag at the tracking gate's term, pin
u_forward.u_terms._1919_/A1, the first of the pins that release 1.3
named. The stage routed cleanly, and the route gate read::

    setup SS    -32.1 ps  det_clk  u_forward.u_terms.timing_error[3]$_SDFF_PP0_/D

The path runs from an a priori macro through the first-step decode
(_14159_), the two inverters of repair, the patch's compare (spare_3_18,
AO21), the update inverter (spare_3_3) and the gate (spare_3_13) into the
timing-error registers. The two inverters cost 60 ps::

    636.3 v u_forward._14159_/Y (OA21x2)
    683.0 ^ rebuffer3524/Y (INVx2)
    708.7 v rebuffer3523/Y (INVx1)
    771.0 v spare_3_18/Y (AO21x1)
    895.3 ^ spare_3_13/Y (AND2x2)
   1140.6 ^ u_forward.u_terms.timing_error[3]$_SDFF_PP0_/D
    -32.1   slack (VIOLATED)

The patch now takes the flag at u_forward._16625_/A1, whose net is the
decode's own output, and checks the tracking gate's term against it. The
base's net is the same as before. The third attempt's route gate read
+9.3 ps at SS (+18.1 ps in sign-off).

Stage
=====

The third attempt, on the final scripts. Every placed cell of the compact
engine is locked while the new cells are legalized, so none moves.

==================================  ==============  ==============
Figure, an engine                   Base, runs/016  Compact
==================================  ==============  ==============
New cells                           26              26
Spare gates taken (groups 1, 2, 3)  26 (9, 8, 9)    26 (9, 8, 9)
Hold buffers added                  0               0
Cells moved                         0               0
Farthest new cell from its anchor   6.10 um         12.42 um
Cells legalized over 12 rows away   4               9
Nets rerouted (sign-off's figure)   128             134
Router violations, by iteration     11, 3, 1, 0     24, 3, 0
Chains                              1,013, 1,016,   1,010, 1,022,
                                    1,013, 1,009    1,010, 1,009
==================================  ==============  ==============

The farthest cell is window_suspend[0], 12.42 um from sector_track, and
the legalizer's warning counts the cells that it moved more than 12 rows
from where the patch put them. The compact tile is denser (76.9% routed
against 67.9%), so the free sites lie farther from the anchors. All twelve flops join chain 1, where the
compact layout stitched track_en, sector_track and track_enable.

Hold at FF on the changed endpoints, the register data inputs on every
net whose pins changed (145 of them), before and after routing:

===============================  ==========
Point                            Worst hold
===============================  ==========
After global route, before step  +16.7 ps
After the hold step              +16.7 ps
After detailed routing           +18.5 ps
===============================  ==========

No endpoint missed, so the step added no buffer. To see it act, a trial
ran the same stage with the hold uncertainty raised from 8 to 30 ps in a
patch wrapper outside the repository::

    eco hold: 145 changed endpoints, worst -5.3 ps
    eco hold repair, round 1: 1 changed endpoints miss
    eco hold repair: eco_hold_0 in front of u_control.sector_track$_SDFFE_PP1P_/SI
    eco hold repair, round 2: 0 changed endpoints miss
    eco hold: 145 changed endpoints, worst 1.1 ps
    eco hold: 145 changed endpoints, worst 0.5 ps      (after routing)
    added eco_hold_0 BUFx2_ASAP7_75t_L 3348 98820, 1.84 um from u_control.sector_track$_SDFFE_PP1P_

An earlier version of the check also counted the clock pins on a touched
leaf, whose slack is that of the paths their registers launch. In that
trial it reported -0.6 ps after the step, which no buffer at a data input
can mend, so the check and the step now take register data inputs only.

The ECO merge compared the compact top's vias in use with the ECO
engine's DEF::

    eco merge: 5 vias in use at the top and named in build/eco/flow_compact/engine/12_final.def,
    each defined alike

and the top's DEF equals the compact top's byte for byte.

The compact top's drop
======================

Release 1.3's compact top read 0.86% against the base top's 0.93%,
although it has 33 bump sites in place of 36. Both tops' drop was run
again alone, ``signoff run ... --only ir -j 2`` with its own ``--out``.
The base's configuration names the base engine's sign-off report, which
this build folder did not hold, so the base's run used a copy of
detector.toml outside the repository that names the engine's power from
``signoff run signoff/engine.toml --only power`` (58.127 mW, the figure of
runs/signoff.csv). Given a report without the engine's GDS, the check took
the engines at 0 W without a note and read 0.27%; the copy sets the power
itself. Both runs gave the released figures, and the compact's voltage
maps equal those of its sign-off run. The layout tool wrote each top's
grid as a resistor network, which a short solve outside the repository
reproduced within 0.01 mV at every instance node, and which then gave each
engine's share and the grid moved.

The worst point of each top lies on an engine's current node, which ties
the engine's whole current (83 mA) to the middle of each of its M7 supply
pins. The table gives both nets of both tops.

=======  ====  ==========================  ================  ==============================
Top      Net   Worst point, um             Drop              Nearest feed point of the net
=======  ====  ==========================  ================  ==============================
base     VSS   engine 3 (459.873, 62.649)  6.48 mV, 0.926%   0.95 um, middle row x = 459.66
base     VDD   engine 2 (332.215, 62.950)  5.34 mV, 0.764%   1.34 um, middle row x = 332.76
compact  VSS   engine 1 (194.519, 59.331)  5.99 mV, 0.856%   1.00 um, middle row x = 200.46
compact  VDD   engine 3 (436.636, 57.471)  5.12 mV, 0.732%   12.12 um, middle row x = 419.16
=======  ====  ==========================  ================  ==============================

About 95% of the worst drop comes from the engine's own current. The
neighbours add 0.12 to 0.29 mV and the top's own cells less than 0.04 mV.
Of the engine's own share, 30 to 40% lies in its M7 pins up to the next
M8 strap, a quarter in M8, 15 to 20% in M9 and the rest in vias. Engine 3
of the base sends 57% of its VSS current into the middle-row site at
x = 459.66 um, engine 1 of the derivative 58% into the one at x = 200.46
um. The drop from each engine's own current, with the middle-row sites of
the net over its pin line:

============  ==================  ==================  ==================  ==================
Top, net      Engine 0            Engine 1            Engine 2            Engine 3
============  ==================  ==================  ==================  ==================
base, VSS     4.74 mV, two sites  5.93 mV, one site   4.33 mV, two sites  6.35 mV, one site
compact, VSS  3.88 mV, two sites  5.66 mV, one site   5.47 mV, one site   5.87 mV, one site
base, VDD     5.14 mV, one site   3.17 mV, two sites  5.13 mV, one site   3.05 mV, two sites
compact, VDD  4.91 mV, one site   3.69 mV, two sites  4.20 mV, one site   4.92 mV, one site
============  ==================  ==================  ==================  ==================

The causes first suspected do not explain it. The derivative's current
density is higher (3.83 against 3.45 W/mm2, 21.2 against 18.9 mA a VSS
site), the engines' power differs by 0.1 mW, both worst points lie about
1 um from a feed point of their net, and moving the rows 3.24 um against
the M8 straps changes the worst drop by 0.07 mV at most. The sites that go
would lie outside the shorter die. The engines' pitch against the grid's
86.4 um period sets it: in the base engines 1 and 3 each hold one VSS site
and engine 3 has none beyond its east end, while in the derivative the
site at x = 373.26 um lies in the gap between engines 2 and 3, 3.8 and
8.7 um from their pin lines, and feeds both (6.95 and 6.75 mV without
it). Moved east in 16 steps of 5.4 um, the grid gives 5.68 to 6.69 mV in
the base and 5.98 to 7.12 mV in the derivative, whose released position
is its best. The derivation of the grid (specification, section 16.4) now
states this.

Sign-off
========

``signoff run signoff/engine_eco_compact.toml -j 6 --record`` and
``signoff run signoff/detector_eco_compact.toml -j 7 --record`` on this
build::

    SIGNOFF PASS engine_eco_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS detector_eco_compact: 30 passed; not applicable: antenna, rebuilt, faults, record

The engine's frozen check against the compact engine's routed DEF found no
change to ports, pins, pin order, outline, placement or clock tree beyond
the twelve flops on their leaves (cells_added 26, cells_moved 0,
nets_rerouted 134), and its goal held at 26 of 75 instances. The top's
frozen check against the compact top's hand-off netlist found no change,
and eco_top_instances is 0. The release run (runs/027) repeats both with
--release. The engine's setup is +18.1 ps at SS, against +31.8 ps in the
compact engine, on the path of the section above; hold at FF is +8.7 ps
as before.

DRC draws
=========

Besides each sign-off run's draw, ``signoff run SIGNOFF.toml --only drc
--seed N -j 3`` (engines) and ``-j 4`` (tops) ran with their own ``--out``,
on the compact ECO revision's GDS (engine 30c036d6, top dad6450c, equal to
the release run's) and on the grade's released engine and revision B's
released top (ccdb33e3 and 55394a1f, runs/022). flow/drc_windows.py counts
the distinct windows with the sign-off draw:

====================  ==========  =========  ======================  ======
Level                 Draws       Result     Windows covered         Share
====================  ==========  =========  ======================  ======
engine_eco_compact    seeds 2-5   each pass  88 of 132               66.7%
detector_eco_compact  seeds 2-5   each pass  326 of 650              50.2%
engine_1100           seeds 2-5   each pass  98 of 156               62.8%
detector_1100b        seeds 2-5   each pass  384 of 742              51.8%
====================  ==========  =========  ======================  ======

Each draw reported 3 of 3 items passed, in 425 to 738 s (engines) and
1,549 to 2,310 s (tops), beside other runs. Before these draws the grade's
engine had 36 windows (23.1%) and revision B's top 149 (20.1%) from their
sign-off draws. The other windows were not checked.

Hand-off views with scan_en
===========================

The hand-off check of a real folder (build/handoff/eco_compact/engine)
with the timing groups of scan_en cut out of its SS view::

    handoff check /tmp/cut: FAIL, /tmp/cut/engine_SS.lib: scan_en has no setup_rising
    and no hold_rising arc related to det_clk

The flow's own views stayed as they were: the view stages were kept by
content, and every released GDS rebuilt byte for byte (runs/027).

Released layouts
================

runs/release-1.3.sha256 holds the nine GDS sums of runs/025. ``make
release-gds`` with one character of the compact engine's sum altered in a
copy::

    build/flow_compact/engine/engine.gds: FAILED
    release-gds: build/sums_example/release-1.3-altered.sha256 not met
