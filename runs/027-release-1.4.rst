.. ==========================================================================
.. 027-release-1.4.rst -- release 1.4 in one make signoff from empty
.. ==========================================================================

===================================
027 Release 1.4, one run from empty
===================================

``make signoff THREADS=8 SIGNOFF_OPTIONS=--release`` ran on commit 6dc7579
in a fresh clone whose build folder was empty, with an empty HOME. It built
the base and ECO revisions, the 1.1 GHz grade, grade revision B, the
compact derivative and the compact ECO revision to GDS and views, checked
the released GDS after each build that makes them, ran the eleven sign-off
runs three at a time on five threads each (``--release`` on every run but
detector_1100, which has its own row in signoff/pending), every own script
of the six builds, the reset-window bench and the twelve hand-off folders.
The make's exit status was captured::

    make signoff exit 0 after 8191 s

The layouts took 13 minutes, the sign-off runs 115 and the own scripts and
hand-off folders 12, beside four DRC draws of the compact ECO top on the
same machine for the first hour.

Verdicts
========

The eleven runs ended with::

    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS engine_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine_eco_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS detector: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS detector_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF OPEN detector_1100 (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS detector_1100b: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS detector_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS detector_eco_compact: 31 passed; not applicable: antenna, rebuilt, faults

The lock check ran in this clone and passed on all eleven, and each run's
record check compared its figures with runs/signoff.csv and passed.
detector_1100's one open item is its throughput goal, 8,123.9 against at
least 8,800 Mb/s, as released in 1.1. Some lines from the two new
reports, with the items from their report.json::

    engine_eco_compact
    PASS  frozen       7 of 7 items passed, 156 s
    PASS  drc          3 of 3 items passed, 1369 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
        frozen: cells_added 26, cells_moved 0, cells_removed 0, nets_rerouted 134
        goals: eco_instances 26 (at most 75)

    detector_eco_compact
    PASS  frozen       3 of 3 items passed, 34 s
    PASS  ir           2 of 2 items passed, 383 s
    PASS  drc          3 of 3 items passed, 1641 s
            note: the deck ran on 130 of the die's 650 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
        goals: die_area_um2 61877 (at most 61942), eco_top_instances 0 (at most 0)
        ir: drop/VSS 0.856 % (at most 1.5), 5.99 mV at g_engine[1].u_engine

Released GDS
============

``make release-gds`` passed five times: on release 1.0's four files after
the base and ECO builds, on releases 1.0 and 1.1 after the grade's, on
releases 1.0 to 1.2 after revision B's, and on releases 1.0 to 1.3 after
the compact derivative's and again after its ECO revision's. The sha256
sums of the eleven GDS files built here::

    4454516e50fadb747e9b9436bceabd531273350d260b0fdf5a80df1777ca1522  build/flow/engine/engine.gds
    3fe0f448445d1b7b4c98508d8871bc72ddbb8caad542ba382b6916124e695dd7  build/flow/detector/detector.gds
    e068ce205d0b4b289f08eb61ca4f410716244936e63e1f094b357cfe43be019e  build/eco/flow/engine/engine.gds
    5e08917460ae773583923067123914d2ceeb11a7b66212746cd0e033bc216f56  build/eco/flow/detector/detector.gds
    ccdb33e3a9e90c145dd7fa4df17b7f1107ffdacf23bf32a5fa65e10c66bd6019  build/flow_1100/engine/engine.gds
    50b341ce89aa1a33628c6947814d479110b408a9ea80f19d705593291c7ff2f2  build/flow_1100/detector/detector.gds
    55394a1f9cfee015fdc6ed023d74e3490adb4e9e1ae30cfd94a5ef12856e6d4a  build/revb/flow/detector/detector.gds
    868979738b5fdea08c03ddc50c9e159979a99342aca8f972166cec58952e0ef9  build/flow_compact/engine/engine.gds
    03bf085e8d7ef18ecb6138607d6189f4375d18918c426396d2f16bd06ff6bf99  build/flow_compact/detector/detector.gds
    30c036d6184c41dc148d2a69e039fbedd53da8f515f767d4136bcb7eb5ad806d  build/eco/flow_compact/engine/engine.gds
    dad6450cf390d7281b1ff3aeb6ff8bdbedb67f7324dd33c2561f7682333e2588  build/eco/flow_compact/detector/detector.gds

The first nine equal runs/025's. The compact ECO revision's two equal
those of the build on which its sign-off runs with --record and its DRC
draws ran (runs/026).

Figures
=======

From the two new reports and the own scripts. Those of the nine runs of
release 1.3 equal runs/025's.

==============================  ====================  ====================
Figure                          engine_eco_compact    detector_eco_compact
==============================  ====================  ====================
Period, det_clk                 0.952 ns              0.952 ns
Throughput, workload            8,403.4 Mb/s          8,403.4 Mb/s
Latency, workload               208 cycles            208 cycles
Setup, func SS                  +18.1 ps              +21.8 ps
Hold, FF                        +8.7 ps               +9.9 ps
Static drop                     0.35%                 0.86%
Instances added                 26                    0
Power, workload, estimate       58.0 mW               237.2 mW
==============================  ====================  ====================

Own scripts
===========

Every own script passed, among them for the compact ECO revision:

- the floorplan check on the finished ECO engine (``make GRADE=compact
  eco-check``): tile 2,110 by 399 sites, SLVT 18.9% of 41,883 cells, every
  flop on one chain of one domain;
- equivalence of the routed ECO engine with the ECO RTL: EQUIVALENT;
- scan shift: the engine's chains of 1,010, 1,022, 1,010 and 1,009 flops,
  and the top's five chains through four ECO engines, every one as
  expected;
- flat timing with the four ECO engines: setup +20.17 ps (SS, func), hold
  +9.29 ps (FF, func and shift), port registers within 6.6 ps of their
  mean;
- summed drop: VSS 8.42 mV, 1.20%, against 2%;
- ``make GRADE=compact eco-count``: 4 x 26 + 0 = 104 of 300, the top's DEF
  equal to the compact top's.

``make handoff`` wrote and checked the twelve folders (base, eco, 1100,
1100b, compact and eco_compact, each with both levels), every view with
setup and hold arcs on scan_en at det_clk. The top's, at SS::

    base         scan_en setup 1673.3 ps and hold 478.7 ps at det_clk
    eco          scan_en setup 1686.9 ps and hold 478.1 ps at det_clk
    1100         scan_en setup 1538.7 ps and hold 514.9 ps at det_clk
    1100b        scan_en setup 1538.7 ps and hold 514.9 ps at det_clk
    compact      scan_en setup 1839.8 ps and hold 443.2 ps at det_clk
    eco_compact  scan_en setup 1840.1 ps and hold 443.0 ps at det_clk

Not checked in this run: DRC windows beyond each level's sign-off draw.
The extra draws of runs/026 on the same compact ECO GDS cover 88 of the
engine's 132 windows and 326 of the top's 650.
