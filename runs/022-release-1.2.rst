.. ==========================================================================
.. 022-release-1.2.rst -- release 1.2 in one make signoff from empty
.. ==========================================================================

===================================
022 Release 1.2, one run from empty
===================================

``make signoff THREADS=8 SIGNOFF_OPTIONS=--release`` ran on commit 83ea5fd
in a fresh clone whose build folder was empty, with an empty HOME. It built
the base and ECO revisions and the 1.1 GHz grade of both levels to GDS and
views, checked release 1.0's GDS after the base and ECO and both releases'
GDS after the grade, built grade revision B (``make revb``), ran the seven
sign-off runs three at a time on five threads each (``--release`` on every
run but detector_1100, which has its own row in signoff/pending), every own
script of the four builds, the reset-window bench and the eight hand-off
folders. The make's exit status was captured::

    make signoff exit 0 after 5476 s

The run took 91 minutes, beside a local CI run on the same machine for its
first 22 minutes.

Verdicts
========

The seven runs ended with::

    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS engine_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS detector_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS detector: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN detector_1100 (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS detector_1100b: 31 passed; not applicable: antenna, rebuilt, faults

The lock check ran in this clone and passed on all seven. Each run's record
check compared its figures with runs/signoff.csv and passed.
detector_1100's one open item is its throughput goal, 8,123.9 against at
least 8,800 Mb/s, as released in 1.1. Some lines from the detector_1100b
report::

    PASS  frozen       6 of 6 items passed
    PASS  goals        6 of 6 items passed
    PASS  drc          3 of 3 items passed, 1557 s
          note: the deck ran on 149 of the die's 742 windows; --seed draws others
    figures: bench_throughput_mbps=8800.9 bench_latency_cycles=208 ... eco_top_cells=6 eco_top_moved=0

Its frozen figures are 6 cells added, 0 removed, 0 moved, 0 resized and 13
nets rerouted.

Released GDS
============

``make release-gds`` passed twice, on release 1.0's four files after the
base and ECO builds and on release 1.1's six after the grade's. The sha256
sums of the seven GDS files built here::

    4454516e50fadb747e9b9436bceabd531273350d260b0fdf5a80df1777ca1522  build/flow/engine/engine.gds
    3fe0f448445d1b7b4c98508d8871bc72ddbb8caad542ba382b6916124e695dd7  build/flow/detector/detector.gds
    e068ce205d0b4b289f08eb61ca4f410716244936e63e1f094b357cfe43be019e  build/eco/flow/engine/engine.gds
    5e08917460ae773583923067123914d2ceeb11a7b66212746cd0e033bc216f56  build/eco/flow/detector/detector.gds
    ccdb33e3a9e90c145dd7fa4df17b7f1107ffdacf23bf32a5fa65e10c66bd6019  build/flow_1100/engine/engine.gds
    50b341ce89aa1a33628c6947814d479110b408a9ea80f19d705593291c7ff2f2  build/flow_1100/detector/detector.gds
    55394a1f9cfee015fdc6ed023d74e3490adb4e9e1ae30cfd94a5ef12856e6d4a  build/revb/flow/detector/detector.gds

The first six equal runs/020's. Revision B's top is new in this release.

Figures
=======

From the seven reports and the own scripts. Those of the six runs of
release 1.1 equal runs/020's.

==============================  ================  ================
Figure                          detector_1100     detector_1100b
==============================  ================  ================
Period, det_clk                 0.909 ns          0.909 ns
Throughput, workload            8,123.9 Mb/s      8,800.9 Mb/s
Latency, workload               208 cycles        208 cycles
Setup, func SS                  +22.8 ps          +22.8 ps
Hold, FF                        +9.9 ps           +9.9 ps
Port register skew              10.3 ps           10.3 ps
Static drop, top                0.96%             0.96%
Static drop, summed             1.32% (VSS)       1.32% (VSS)
Flat setup, func SS             +8.7 ps           +11.9 ps
Flat hold, FF                   +9.7 ps           +9.7 ps
Port registers, flat            within 12.5 ps    within 12.5 ps
SLVT share, top                 8.3% (placed)     11.2% (routed)
Power, workload                 247.1 mW          247.2 mW
==============================  ================  ================

The SLVT shares are read at different stages, the grade's on its placed
DEF by ``make check`` and revision B's on its finished DEF, fill left out.

Own scripts
===========

Every own script passed: floorplan checks, route gates, equivalence, scan
shift and flat timing of each level of each build, the summed drop of each,
the reset simulations, the ECO revision's count (4 x 26 + 0 = 104 of 300),
revision B's checks (equivalence with its RTL, floorplan check, scan shift
from its routed DEF, flat timing and summed drop) and ``make window-test``
(base and revision B at 0.952 and 0.909 ns, BENCH PASS with each
revision's outcomes at the seven points). The eight hand-off folders passed
their checks: base, eco and 1100 for both levels, and 1100b with the
grade's engine and revision B's top.

Not checked in this run: DRC windows beyond each top's draw of 149 of 742.
