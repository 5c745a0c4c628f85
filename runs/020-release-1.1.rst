.. ==========================================================================
.. 020-release-1.1.rst -- release 1.1 in one make signoff from empty
.. ==========================================================================

===================================
020 Release 1.1, one run from empty
===================================

``make signoff THREADS=8 SIGNOFF_OPTIONS=--release`` ran on commit e3f0f53
in a fresh clone whose build folder was empty, with an empty HOME. It built
the base and ECO revisions and the 1.1 GHz grade of both levels to GDS and
views, checked release 1.0's GDS (``make release-gds``), ran the six
sign-off runs three at a time on five threads each (``--release`` on every
run but detector_1100, which has its own row in signoff/pending), every own
script of the three builds and the six hand-off folders. The make ended at
its last step, the hand-off folders' checksums, with no error in its log;
its exit status was not captured. The run took 70 min: layout and views
11 min from empty, the six sign-off runs 50 min (engine runs 15 to 18 min,
detector runs about 32 min after their engines', most of it the tops' DRC), the own scripts and
hand-off folders 9 min.

Verdicts
========

The six runs ended with::

    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS engine_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS detector: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS detector_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF OPEN detector_1100 (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults

The lock check ran in this clone and passed on all six (0 of 6 locked files
missing or changed). Each run's record check compared its figures with
runs/signoff.csv and passed. detector_1100's one open item is its goal
``bench_throughput_mbps``, 8123.9 against at least 8800, listed in
signoff/pending with its cause (runs/019); its latency goal passed (208
cycles). Some lines from the detector_1100 report::

    drc    pass  1937 s: 0 wires, vias or pins of the database missing from the
                 GDS; 0 cells differ; ran 258 rules
           note: the deck ran on 149 of the die's 742 windows; --seed draws others
    goals  open  bench_throughput_mbps 8123.9 (at least 8800), pending;
                 bench_latency_cycles 208 (at most 210)

Figures
=======

From the six reports. They equal those of runs/018 (base and ECO) and
runs/019 (grade).

==========================  =========  =========  ==========  ============  ===========  =============
Figure                      engine     detector   engine_eco  detector_eco  engine_1100  detector_1100
==========================  =========  =========  ==========  ============  ===========  =============
Period, det_clk             0.952 ns   0.952 ns   0.952 ns    0.952 ns      0.909 ns     0.909 ns
Setup, func SS              +34.8 ps   +50.4 ps   +35.3 ps    +50.4 ps      +36.8 ps     +22.8 ps
Hold, FF                    +8.3 ps    +10.3 ps   +8.3 ps     +10.3 ps      +9.8 ps      +9.9 ps
Port register skew          7.0 ps     12.6 ps    6.8 ps      12.6 ps       5.8 ps       10.3 ps
Static drop                 0.35%      0.93%      0.35%       0.93%         0.37%        0.96%
Router and DRC violations   0 and 0    0 and 0    0 and 0     0 and 0       0 and 0      0 and 0
Power, workload (estimate)  58.1 mW    237.5 mW   58.1 mW     237.6 mW      60.4 mW      247.1 mW
Throughput, workload        8,403.4    8,403.4    8,403.4     8,403.4       8,123.9      8,123.9
Latency, cycles             208        208        208         208           208          208
Standard-cell area, um2     5,599      1,290      5,605       1,290         5,993        1,344
==========================  =========  =========  ==========  ============  ===========  =============

Throughput is in Mb/s. Power and drop are estimates, since the memories
have typical-only views.

GDS
===

``make release-gds`` checked the base and ECO GDS against
runs/release-1.0.sha256: all four OK, so release 1.0 rebuilds byte for
byte. The sha256 sums of the six GDS files built here::

    4454516e50fadb747e9b9436bceabd531273350d260b0fdf5a80df1777ca1522  build/flow/engine/engine.gds
    3fe0f448445d1b7b4c98508d8871bc72ddbb8caad542ba382b6916124e695dd7  build/flow/detector/detector.gds
    e068ce205d0b4b289f08eb61ca4f410716244936e63e1f094b357cfe43be019e  build/eco/flow/engine/engine.gds
    5e08917460ae773583923067123914d2ceeb11a7b66212746cd0e033bc216f56  build/eco/flow/detector/detector.gds
    ccdb33e3a9e90c145dd7fa4df17b7f1107ffdacf23bf32a5fa65e10c66bd6019  build/flow_1100/engine/engine.gds
    50b341ce89aa1a33628c6947814d479110b408a9ea80f19d705593291c7ff2f2  build/flow_1100/detector/detector.gds

The grade's two GDS equal those that the closure's build gave (runs/019).

Own scripts
===========

Every own script passed in the same make.

==================================  ==============================================
Script                              Result
==================================  ==============================================
check, base engine and top          tile 66.8%, flat 57.7%, aspect 3.997, SLVT
                                    15.9% and 6.6%, every flop on a chain
check, grade engine and top         tile 69.7%, flat 60.1%, aspect 3.997, SLVT
                                    11.6% of 41,666 and 8.3% of 6,532 placed
                                    cells, every flop on a chain
route gate, all four builds         pass
equiv, base and grade levels, ECO   equivalent (base engine and top, grade
                                    engine and top, ECO engine)
scan shift, base engine and top     every chain passes (engine 4, top 5)
scan shift, grade engine and top    every chain passes (engine 4, top 5)
flat timing, base                   setup +30.86 ps, hold +8.23 ps, port
                                    registers within 11.0 ps
flat timing, grade                  setup +8.71 ps, hold +9.72 ps, port
                                    registers within 12.5 ps (SS), 7.2 ps (FF)
summed drop, base                   1.27% (VSS), 1.10% (VDD) against 2%
summed drop, grade                  1.32% (VSS), 1.17% (VDD) against 2%
reset simulation, base and ECO      pass
eco-scan-shift                      every chain passes
eco-flat-timing                     setup +30.35 ps, hold +8.23 ps
eco-summed-drop                     1.27% (VSS), 1.10% (VDD)
eco-count                           4 x 26 + 0 = 104 of 300, top DEF equal
                                    to the base's
make handoff                        six folders (base, eco, 1100; engine and
                                    detector), every check passes; the
                                    grade's top folder carries verdict OPEN
==================================  ==============================================

Not run
=======

DRC ran on sign-off's draw of windows alone in this make: 149 of each
top's 742 windows of about 10 um.

More draws of the grade's top
=============================

Further draws of the same grade top GDS (sha256 50b341ce89aa1a33) ran
after the make with ``signoff run signoff/detector_1100.toml --only drc
--seed N -j 5``, each with its own ``--out``, three side by side. Seeds 2
to 7 each passed (3 of 3 items: no wire, via, pin or cell of the database
missing from the GDS, 258 rules run, no marker outside the 16 rules that
stock blocks break), in 1,595 to 1,665 s (seeds 2 to 4) and 2,129 to
2,132 s (seeds 5 to 7). flow/drc_windows.py counts the distinct windows
over the release run's draw and these::

    build/signoff/detector_1100/drc: 149 windows, 149 distinct so far
    build/draws/drc_1100_2/drc: 149 windows, 223 distinct so far
    build/draws/drc_1100_3/drc: 149 windows, 289 distinct so far
    build/draws/drc_1100_4/drc: 149 windows, 342 distinct so far
    build/draws/drc_1100_5/drc: 149 windows, 384 distinct so far
    build/draws/drc_1100_6/drc: 149 windows, 428 distinct so far
    build/draws/drc_1100_7/drc: 149 windows, 465 distinct so far
    distinct windows 465 of 742, 62.7% of the die

The other windows were not checked. The grade's engine GDS had only the
release run's draw.
