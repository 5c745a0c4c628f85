.. ==========================================================================
.. 025-release-1.3.rst -- release 1.3 in one make signoff from empty
.. ==========================================================================

===================================
025 Release 1.3, one run from empty
===================================

``make signoff THREADS=8 SIGNOFF_OPTIONS=--release`` ran on commit f2743c5
in a fresh clone whose build folder was empty, with an empty HOME. It built
the base and ECO revisions, the 1.1 GHz grade, grade revision B and the
compact derivative to GDS and views, checked the released GDS after each
build that makes them, ran the nine sign-off runs three at a time on five
threads each (``--release`` on every run but detector_1100, which has its
own row in signoff/pending), every own script of the five builds, the
reset-window bench and the ten hand-off folders. The make's exit status was
captured::

    make signoff exit 0 after 6121 s

The run took 102 minutes, beside extra DRC draws of the compact top on the
same machine (seeds 5 to 7, one or two at a time) for most of its length.

Verdicts
========

The nine runs ended with::

    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS engine_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS detector: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS detector_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF OPEN detector_1100 (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS detector_1100b: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS detector_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check ran in this clone and passed on all nine. Each run's record
check compared its figures with runs/signoff.csv and passed.
detector_1100's one open item is its throughput goal, 8,123.9 against at
least 8,800 Mb/s, as released in 1.1. Some lines from the
detector_compact report::

    PASS  slack        42 of 42 items passed, 83 s
    PASS  drc          3 of 3 items passed, 1607 s
            note: the deck ran on 130 of the die's 650 windows; --seed draws others
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_throughput_mbps=8403.4 bench_latency_cycles=208 ... die_area_um2=61877 ...
             setup_slack_ns=0.021787 hold_slack_ns=0.00987

Released GDS
============

``make release-gds`` passed four times: on release 1.0's four files after
the base and ECO builds, on releases 1.0 and 1.1 after the grade's, and on
releases 1.0, 1.1 and 1.2 after revision B's and again after the compact
derivative's. The sha256 sums of the nine GDS files built here::

    4454516e50fadb747e9b9436bceabd531273350d260b0fdf5a80df1777ca1522  build/flow/engine/engine.gds
    3fe0f448445d1b7b4c98508d8871bc72ddbb8caad542ba382b6916124e695dd7  build/flow/detector/detector.gds
    e068ce205d0b4b289f08eb61ca4f410716244936e63e1f094b357cfe43be019e  build/eco/flow/engine/engine.gds
    5e08917460ae773583923067123914d2ceeb11a7b66212746cd0e033bc216f56  build/eco/flow/detector/detector.gds
    ccdb33e3a9e90c145dd7fa4df17b7f1107ffdacf23bf32a5fa65e10c66bd6019  build/flow_1100/engine/engine.gds
    50b341ce89aa1a33628c6947814d479110b408a9ea80f19d705593291c7ff2f2  build/flow_1100/detector/detector.gds
    55394a1f9cfee015fdc6ed023d74e3490adb4e9e1ae30cfd94a5ef12856e6d4a  build/revb/flow/detector/detector.gds
    868979738b5fdea08c03ddc50c9e159979a99342aca8f972166cec58952e0ef9  build/flow_compact/engine/engine.gds
    03bf085e8d7ef18ecb6138607d6189f4375d18918c426396d2f16bd06ff6bf99  build/flow_compact/detector/detector.gds

The first seven equal runs/022's. The compact derivative's two equal those
of runs/024, on which its extra DRC draws ran.

Figures
=======

From the two compact reports and the own scripts. Those of the seven runs
of release 1.2 equal runs/022's.

==============================  =================  =================
Figure                          engine_compact     detector_compact
==============================  =================  =================
Period, det_clk                 0.952 ns           0.952 ns
Die, um                         116.100 x 109.890  497.124 x 124.470
Throughput, workload            8,403.4 Mb/s       8,403.4 Mb/s
Latency, workload               208 cycles         208 cycles
Setup, func SS                  +31.8 ps           +21.8 ps
Hold, FF                        +8.7 ps            +9.9 ps
Port register skew              4.2 ps             7.2 ps
Static drop                     0.35%              0.86%
Placed cells                    41,857             9,168
Line and branch coverage        99.8%, 99.3%       99.9%, 99.7%
Mutants, all and control        97%, 90%           97%, 85%
Power, workload, estimate       58.0 mW            237.1 mW
==============================  =================  =================

Own scripts
===========

Every own script passed: floorplan checks, route gates, equivalence, scan
shift and flat timing of each level of each build, the summed drop of
each, the reset simulations, the ECO revision's count, revision B's
checks, ``make window-test`` and the ten hand-off folders (base, eco, 1100,
1100b and compact, each with both levels). For the compact derivative:
flat setup +29.95 ps (SS, func) and hold +9.30 ps (FF), port registers
within 6.6 ps of their mean, summed drop 1.20% (VSS, 8.41 mV), SLVT 13.7%
of 39,964 engine cells and 5.3% of 6,488 top cells on the placed DEFs,
every scan chain as expected, both routed netlists EQUIVALENT.

Not checked in this run: DRC windows beyond each level's sign-off draw. The
extra draws of runs/024 on the same two compact GDS cover 94 of the
engine's 132 windows and 402 of the top's 650.
