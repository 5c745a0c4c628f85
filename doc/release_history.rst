.. ==========================================================================
.. release_history.rst -- releases of the detector, their runs and verdicts
.. ==========================================================================

=======================================================
Two-Track Detector: Release History
=======================================================

1. Releases
===========

A release of the detector is one ``make signoff THREADS=8
SIGNOFF_OPTIONS=--release`` from a clean checkout of the named commit, in a
fresh clone with an empty build folder. It builds the release's parts to
GDS and hand-off views and runs their sign-off runs, the check scripts and
the hand-off folders. A run with a row in signoff/pending runs without the
release bars. Each later release rebuilds the GDS of the earlier ones and
checks them byte for byte with ``make release-gds``. After release 1.4 the
register port of every top was mended (specification, section 8;
runs/029), so the tops of releases 1.0 to 1.4 cannot be rebuilt from the
tree any more, and ``make release-gds`` checks their engines alone. The
mended tops are signed off but not yet released.

The releases are listed in the table below, oldest first.

=======  =======  ==========  ==================================================
Release  Commit   Run record  Parts
=======  =======  ==========  ==================================================
1.0      eaf71df  runs/018    base revision, ECO revision
1.1      e3f0f53  runs/020    base revision, ECO revision, 1.1 GHz grade
1.2      83ea5fd  runs/022    base revision, ECO revision, 1.1 GHz grade, grade
                              revision B
1.3      f2743c5  runs/025    base revision, ECO revision, 1.1 GHz grade, grade
                              revision B, compact derivative
1.4      6dc7579  runs/027    base revision, ECO revision, 1.1 GHz grade, grade
                              revision B, compact derivative, compact ECO revision
=======  =======  ==========  ==================================================

2. Release 1.0
==============

Release 1.0 is signed off. ``make signoff THREADS=8
SIGNOFF_OPTIONS=--release`` on commit eaf71df, in a fresh clone with an
empty build folder, built both revisions of both levels to GDS and
hand-off views, ran the four sign-off runs with the release bars and every
own script of both revisions, built the hand-off folders and ended with
exit 0 after 99 minutes (runs/018). Nothing of release 1.0 is open in
signoff/pending. Release 1.1's run (runs/020) rebuilt both revisions to
the same GDS and signed them off again with the same figures.

2.1 Verdicts
------------

The four sign-off runs of runs/018 ended with the verdicts below.

=====================  ============================================================
Run                    Verdict
=====================  ============================================================
engine, release        SIGNOFF PASS, 29 checks
detector, release      SIGNOFF PASS, 30 checks
engine_eco, release    SIGNOFF PASS, 30 checks, frozen and goals included
detector_eco, release  SIGNOFF PASS, 31 checks, frozen and goals included
=====================  ============================================================

2.2 Base revision
-----------------

The base revision's targets and results are given in the table below. The
figures come from runs/018 unless a row names another run. runs/015 closed
the base revision, and the GDS files built from empty in runs/018 equal
those of runs/015 byte for byte.

==================================  ==========================  ============================  ========================
Target                              Specification               Measured                      Run
==================================  ==========================  ============================  ========================
Sustained throughput                at least 8,400 Mb/s         8,403.4 Mb/s                  sign-off bench, workload
Latency, last sample to last LLR    at most 210 cycles          208 cycles                    sign-off bench, workload
Engine setup and hold, routed       not negative, every mode    +34.8 ps and +8.3 ps          runs/018
                                    and corner
Top setup and hold, routed          not negative, every mode    +50.4 ps and +10.3 ps         runs/018
                                    and corner
Router and DRC violations           none                        0 and 0 engine, 0 and 0 top   runs/018
Static drop, engine and top         at most 0.5% and 1.5%       0.35% and 0.93%               runs/018
Port register skew                  within 30 ps of the mean    7.0 ps engine, 12.6 ps top    runs/018
Line and branch coverage            at least 90%                engine 99.8% and 99.3%, top   sign-off coverage
                                                                99.9% and 99.7%
Mutants caught, all and control     85% and 70%                 engine 97% and 90%, top 97%   sign-off mutants
                                                                and 85%
Outline                             524.502 x 131.220 um,       524.502 x 131.220 um,         runs/018
                                    tile 122.742 x 116.640 um   tile 122.742 x 116.640 um
Placed instances                                                41,019 an engine,             runs/018
                                                                172,901 in all
Power, workload at 0.952 ns                                     237.5 mW, estimate            runs/018
                                                                (typical-only memory views)
Flat setup and hold, both levels    not negative, func and      +30.9 ps and +8.2 ps, port    runs/018,
                                    shift                       registers within 11.0 ps      make flat-timing
Static drop, summed                 at most 2%                  1.27% (VSS)                   runs/018,
                                                                                              make summed-drop
SLVT share                          at most 32% of instances    15.9% engine, 6.6% top        runs/018, make check
Equivalence, routed netlist to RTL  proven                      both levels                   sign-off equiv,
                                                                                              make equiv
==================================  ==========================  ============================  ========================

2.3 ECO revision
----------------

The ECO revision's targets and results are given in the table below. The
figures come from runs/018 unless a row names another run. runs/016 closed
the ECO revision, and the GDS files built from empty in runs/018 equal
those of runs/016 byte for byte.

===================================================  ==========================  ============================  ========================
Target                                               Specification               Measured                      Run
===================================================  ==========================  ============================  ========================
Sustained throughput and latency                     8,400 Mb/s and 210 cycles   8,403.4 Mb/s and 208 cycles   sign-off bench of the
                                                                                                               ECO revision
Engine setup and hold, routed                        not negative, every mode    +35.3 ps and +8.3 ps          runs/018
                                                     and corner
Top setup and hold, routed                           not negative, every mode    +50.4 ps and +10.3 ps         runs/018
                                                     and corner
Router and DRC violations                            none                        0 and 0 engine, 0 and 0 top   runs/018
Static drop, engine and top                          at most 0.5% and 1.5%       0.35% and 0.93%               runs/018
Instances added or moved                             at most 300 in the          4 x 26 + 0 = 104, 0 moved, 0  runs/018, make eco-count
                                                     detector                    removed, 0 resized
Floorplan, macros, pins, clock tree                  as frozen                   placement, pins, pin order,   sign-off frozen
                                                                                 outline and clock tree
                                                                                 unchanged, 12 new flops on
                                                                                 existing clock leaves
Equivalence                                          the routed netlist equal    proven                        sign-off equiv,
                                                     to the ECO RTL                                            make eco-equiv
Line and branch coverage                             at least 90%                engine 99.8% and 99.3%, top   sign-off coverage
                                                                                 99.9% and 99.7%
Mutants caught, all and control                      85% and 70%                 engine 97% and 95%, top 97%   sign-off mutants
                                                                                 and 85%
Power, workload at 0.952 ns                                                      237.6 mW, estimate            runs/018
Flat setup and hold, scan shift, reset, summed drop  as the base                 +30.4 ps and +8.2 ps, every   runs/018
                                                                                 chain, pass, 1.27%
===================================================  ==========================  ============================  ========================

3. Release 1.1
==============

Release 1.1 adds the 1.1 GHz grade (configurations engine_1100 and
detector_1100) and rebuilds release 1.0 unchanged. ``make signoff THREADS=8
SIGNOFF_OPTIONS=--release`` on commit e3f0f53, in a fresh clone with an
empty build folder and an empty HOME, built the base, the ECO revision and
the grade of both levels to GDS and hand-off views, ran the six sign-off
runs, every own script of the three builds and the six hand-off folders,
in 70 minutes (runs/020). Its base and ECO GDS equal release 1.0's byte
for byte (``make release-gds``, runs/release-1.0.sha256), and runs/020
lists the sha256 sums of all six GDS.

3.1 Verdicts
------------

The six sign-off runs of runs/020 ended with the verdicts below.

================================  ============================================================
Run                               Verdict
================================  ============================================================
engine, release                   SIGNOFF PASS, 29 checks
detector, release                 SIGNOFF PASS, 30 checks
engine_eco, release               SIGNOFF PASS, 30 checks
detector_eco, release             SIGNOFF PASS, 31 checks
engine_1100, release              SIGNOFF PASS, 29 checks
detector_1100, without --release  SIGNOFF OPEN, 29 checks passed, goals open on the throughput
                                  (its row in signoff/pending)
================================  ============================================================

Closed for the grade: engine_1100's sign-off, every check of
detector_1100 but its throughput goal, flat timing of both levels, the
summed drop, the SLVT share, scan shift, equivalence, the floorplan check
and the grade's hand-off folders, all in runs/020.

The grade's workload throughput is open, 8,123.9 Mb/s against at least
8,800 (signoff/pending). The layout meets 0.909 ns at both levels. The
workload's host writes each sector's settings over the register port,
whose accesses take 56 ns each on the 8 ns reg_clk. At 0.909 ns four
per-lane writes no longer fit inside the sector before, so each such
sector's first beat waits (234 stall cycles, none at 0.952 ns). The bound
is the frozen RTL's register port and the locked testbench's host, which
no layout change moves (specification, section 14.5).

3.2 1.1 GHz grade
-----------------

The grade's targets and results are given in the table below. The figures
come from runs/020 unless a row names another run.

==================================  ==========================  ============================  ========================
Target                              Specification               Measured                      Run
==================================  ==========================  ============================  ========================
det_clk, func                       0.909 ns                    0.909 ns, both levels         runs/020
Sustained throughput                at least 8,800 Mb/s         8,123.9 Mb/s, open            sign-off bench of the
                                                                                              grade, workload,
                                                                                              runs/020
Latency                             at most 210 cycles          208 cycles                    sign-off bench of the
                                                                                              grade, workload,
                                                                                              runs/020
Engine setup and hold, routed       not negative, every mode    +36.8 ps and +9.8 ps          runs/020
                                    and corner
Top setup and hold, routed          not negative, every mode    +22.8 ps and +9.9 ps          runs/020
                                    and corner
Flat setup and hold, both levels    not negative, func and      +8.7 ps and +9.7 ps, port     runs/020,
                                    shift                       registers within 12.5 ps      make GRADE=1100
                                                                                              flat-timing
Router and DRC violations           none                        0 and 0 engine, 0 and 0 top   runs/020
Static drop, engine and top         at most 0.5% and 1.5%       0.37% and 0.96%               runs/020
Static drop, summed                 at most 2%                  1.32% (VSS)                   runs/020,
                                                                                              make GRADE=1100
                                                                                              summed-drop
Port register skew                  within 30 ps of the mean    5.8 ps engine, 10.3 ps top    runs/020
SLVT share                          at most 32% of instances    11.6% engine, 8.3% top        runs/020 and make check
                                                                placed, 14.5% and 11.2%       (placed), runs/019
                                                                routed                        (routed)
Scan shift                          every chain                 every chain, both levels      runs/020,
                                                                                              make scan-shift
Equivalence, routed netlist to RTL  proven                      both levels                   sign-off equiv,
                                                                                              make equiv
Floorplan check                     pass                        pass, both levels             make check
Outline, tile, pins, macros, grid   as the base                 the base's floorplan scripts  runs/019
                                                                and settings
Forward loop at synthesis           arrival about 784 ps        686.4 ps (offset path),       make GRADE=1100
                                                                669.8 ps (metric path)        loop-budget
Placed instances                                                43,045 an engine,             runs/019
                                                                181,700 in all
Power, workload at 0.909 ns                                     247.1 mW, estimate            runs/020
==================================  ==========================  ============================  ========================

The grade's flow differs from the base's in two settings, each from a run
of the grade. Synthesis runs at 834 ps, and the top's global-route repair
keeps 20 ps of setup margin (specification, section 14.4).

4. Release 1.2
==============

Release 1.2 adds grade revision B, the 1.1 GHz part to integrate, and
rebuilds releases 1.0 and 1.1 unchanged. ``make signoff THREADS=8
SIGNOFF_OPTIONS=--release`` on commit 83ea5fd, in a fresh clone with an
empty build folder and an empty HOME, built the base, the ECO revision, the
grade and revision B to GDS and hand-off views, ran the seven sign-off
runs, every own script, the reset-window bench and the eight hand-off
folders, and exited with 0 after 91 minutes (runs/022). Its first six GDS
equal release 1.1's byte for byte (``make release-gds`` against
runs/release-1.0.sha256 and runs/release-1.1.sha256), and runs/022 lists
all seven sums.

4.1 Verdicts
------------

The seven sign-off runs of runs/022 ended with the verdicts below.

========================================  ============================================================
Run                                       Verdict
========================================  ============================================================
engine, engine_eco, engine_1100, release  SIGNOFF PASS, 29, 30 and 29 checks
detector, detector_eco, release           SIGNOFF PASS, 30 and 31 checks
detector_1100, without --release          SIGNOFF OPEN, 29 checks passed, goals open on the throughput
                                          as released in 1.1 (its row in signoff/pending)
detector_1100b, release                   SIGNOFF PASS, 31 checks, frozen and goals included
========================================  ============================================================

Closed for revision B: its sign-off with the release bars, the
throughput, the ECO's size and hold, flat timing, the summed drop, the SLVT
share, scan shift, equivalence with its RTL, the floorplan check, its
hand-off folder and the reset window's statement and test. Nothing of
revision B is open in signoff/pending. The grade of release 1.1 keeps its
throughput row there, as released, and revision B takes its place.

4.2 Grade revision B
--------------------

Revision B's targets and results are given in the table below. The
figures come from runs/022 unless a row names another run.

===============================================  ==========================  ============================  ========================
Target                                           Specification               Measured                      Run
===============================================  ==========================  ============================  ========================
det_clk, func                                    0.909 ns                    0.909 ns                      runs/022
Sustained throughput                             at least 8,800 Mb/s         8,800.9 Mb/s (8,123.9         sign-off bench of
                                                                             before)                       detector_1100b,
                                                                                                           workload, runs/022
Latency                                          at most 210 cycles          208 cycles                    sign-off bench of
                                                                                                           detector_1100b,
                                                                                                           workload, runs/022
Register access                                  one reg_clk cycle shorter   6 cycles, csr_ack in the      interface, section 2.3,
                                                                             fourth                        make window-test
Cells added, removed and moved at the top        at most 40, none moved      6 added, 0 removed, 0 moved,  detector_1100b frozen
                                                                             13 nets rerouted              and goals, runs/022
Hold at FF on the changed endpoints              not negative, before        +47.2 ps on the D pins,       ECO stage reports,
                                                 routing                     +28.2 ps in all, +27.8 ps     runs/021
                                                                             routed
Crossing bound, reg_clk to det_clk               909 ps at SS                worst path 180 ps, +697.1 ps  detector_1100b timing,
                                                                                                           runs/021
Top setup and hold, routed                       not negative, every mode    +22.8 ps and +9.9 ps          runs/022
                                                 and corner
Flat setup and hold, with engine_1100            not negative, func and      +11.9 ps and +9.7 ps, port    runs/022,
                                                 shift                       registers within 12.5 ps      make revb-checks
Static drop, summed                              at most 2%                  1.32% (VSS)                   runs/022
SLVT share, top                                  at most 32%                 11.2% of 9,526 cells, routed  runs/022,
                                                                                                           make revb-check
Scan shift                                       every chain                 every chain                   runs/022
Equivalence, routed netlist to revision B's RTL  proven                      proven                        sign-off equiv,
                                                                                                           make revb-equiv
Released GDS                                     byte for byte               releases 1.0 and 1.1, six     make release-gds,
                                                                             files                         runs/022
Power, workload at 0.909 ns                                                  247.2 mW, estimate            runs/022
===============================================  ==========================  ============================  ========================

5. Release 1.3
==============

Release 1.3 adds the compact derivative, the base revision's frozen RTL at
1.05 GHz in a 4:1 outline of 61,877 um2 (specification, section 16), and
rebuilds releases 1.0 to 1.2 unchanged. ``make signoff THREADS=8
SIGNOFF_OPTIONS=--release`` on commit f2743c5, in a fresh clone with an
empty build folder and an empty HOME, built every part to GDS and hand-off
views, ran the nine sign-off runs, every own script, the reset-window bench
and the ten hand-off folders, and exited with 0 after 102 minutes
(runs/025). Its first seven GDS equal release 1.2's byte for byte (``make
release-gds`` after each build), and runs/025 lists all nine sums.

5.1 Verdicts
------------

The nine sign-off runs of runs/025 ended with the verdicts below.

=====================================================  ============================================================
Run                                                    Verdict
=====================================================  ============================================================
engine, engine_eco, engine_1100, release               SIGNOFF PASS, 29, 30 and 29 checks
engine_compact, release                                SIGNOFF PASS, 29 checks
detector, detector_eco, detector_1100b, release        SIGNOFF PASS, 30, 31 and 31 checks
detector_1100, without --release (its row in           SIGNOFF OPEN, 29 checks passed, goals open on the
signoff/pending)                                       throughput, as released in 1.1
detector_compact, release                              SIGNOFF PASS, 30 checks
=====================================================  ============================================================

5.2 Compact derivative
----------------------

The compact derivative's targets and results are given in the table below,
from runs/025 unless a row names another run.

===============================  ============================  ==================================  =====================
Target                           Specification                 Measured                            Run
===============================  ============================  ==================================  =====================
Die                              at most 61,942 um2, 4:1       497.124 x 124.470 um, 61,877 um2    runs/025
Throughput, latency (workload)   at least 8,400 Mb/s, at most  8,403.4 Mb/s, 208 cycles            runs/025, sign-off
                                 210 cycles                                                        bench
Engine setup and hold, routed    not negative, every mode      +31.8 ps and +8.7 ps                runs/025
                                 and corner
Top setup and hold, routed       not negative, every mode      +21.8 ps and +9.9 ps                runs/025
                                 and corner
Flat setup and hold              not negative, func and shift  +29.95 ps and +9.30 ps, port        runs/025, make
                                                               registers within 6.6 ps             GRADE=compact
                                                                                                   flat-timing
Static drop, engine and top      at most 0.5% and 1.5%         0.35% and 0.86%                     runs/025
Static drop, summed              at most 2%                    1.20% (VSS)                         runs/025
SLVT share                       at most 32% of instances      19.0% engine, 12.3% top, routed     runs/024
Router and DRC violations        none                          0 and 0, both levels                runs/025
DRC windows drawn                                              94 of 132 engine, 402 of 650 top    runs/024
Scan shift                       every chain                   every chain, both levels            runs/025
Equivalence, routed to RTL       proven                        both levels                         runs/025
Released GDS                     byte for byte                 releases 1.0 to 1.2, seven files    runs/025
Power, workload at 0.952 ns                                    237.1 mW, estimate                  runs/025
===============================  ============================  ==================================  =====================

6. Release 1.4
==============

Release 1.4 adds the ECO revision in the compact outline, the functional
ECO of section 13 of the specification made on release 1.3's routed
compact engine (specification, section 16.6), and hand-off views in which
scan_en is timed at det_clk, in every folder. It rebuilds releases 1.0 to
1.3 unchanged. ``make signoff THREADS=8 SIGNOFF_OPTIONS=--release`` on
commit 6dc7579, in a fresh clone with an empty build folder and an empty
HOME, built every part to GDS and views, ran the eleven sign-off runs,
every own script, the reset-window bench and the twelve hand-off folders,
and exited with 0 after 136 minutes (runs/027). Its first nine GDS
equal release 1.3's byte for byte (``make release-gds`` after each build),
and runs/027 lists all eleven sums.

6.1 Verdicts
------------

The eleven sign-off runs of runs/027 ended with the verdicts below.

=====================================================  ============================================================
Run                                                    Verdict
=====================================================  ============================================================
engine, engine_eco, engine_1100, release               SIGNOFF PASS, 29, 30 and 29 checks
engine_compact, engine_eco_compact, release            SIGNOFF PASS, 29 and 30 checks
detector, detector_eco, detector_1100b, release        SIGNOFF PASS, 30, 31 and 31 checks
detector_1100, without --release (its row in           SIGNOFF OPEN, 29 checks passed, goals open on the
signoff/pending)                                       throughput, as released in 1.1
detector_compact, detector_eco_compact, release        SIGNOFF PASS, 30 and 31 checks
=====================================================  ============================================================

6.2 ECO revision in the compact outline
---------------------------------------

Its targets and results are given in the table below, from runs/027
unless a row names another run.

===============================  ============================  ==================================  =====================
Target                           Specification                 Measured                            Run
===============================  ============================  ==================================  =====================
Die                              at most 61,942 um2, 4:1       61,877 um2, the compact top's DEF   runs/027
Throughput, latency (workload)   at least 8,400 Mb/s, at most  8,403.4 Mb/s, 208 cycles            runs/027, sign-off
                                 210 cycles                                                        bench
Engine setup and hold, routed    not negative, every mode      +18.1 ps and +8.7 ps                runs/027
                                 and corner
Top setup and hold, routed       not negative, every mode      +21.8 ps and +9.9 ps                runs/027
                                 and corner
Flat setup and hold              not negative, func and shift  +20.17 ps and +9.29 ps, port        runs/027
                                                               registers within 6.6 ps
Instances added or moved         at most 75 an engine, 300     26 an engine, none at the top,      runs/027, make
                                 in all, none moved            104 in all, none moved              GRADE=compact
                                                                                                   eco-count
Hold on changed endpoints        not negative at FF before     +16.7 ps before, +18.5 ps after,    runs/026
                                 and after routing             no hold buffer
Static drop, engine and top      at most 0.5% and 1.5%         0.35% and 0.86%                     runs/027
Static drop, summed              at most 2%                    1.20% (VSS)                         runs/027
SLVT share                       at most 32% of instances      18.9% engine, routed                runs/026
Router and DRC violations        none                          0 and 0, both levels                runs/027
DRC windows drawn                                              88 of 132 engine, 326 of 650 top    runs/026
Scan shift                       every chain                   every chain, both levels            runs/027
Equivalence, routed to RTL       proven                        engine                              runs/027
Released GDS                     byte for byte                 releases 1.0 to 1.3, nine files     runs/027
===============================  ============================  ==================================  =====================
