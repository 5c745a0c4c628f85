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
New cells more than 12 rows away    4               5
Nets rerouted (sign-off's figure)   128             134
Router violations, by iteration     11, 3, 1, 0     24, 3, 0
Chains                              1,013, 1,016,   1,010, 1,022,
                                    1,013, 1,009    1,010, 1,009
==================================  ==============  ==============

The farthest cell is window_suspend[0], 12.42 um from sector_track; the
compact tile is denser (76.9% routed against 67.9%), so the free sites lie
farther from the anchors. All twelve flops join chain 1, where the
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
