# Two-track detector

A two-track timing-tracking soft-output detector for the read channel of a
hard-disk controller SoC, in ASAP7 at 1.05 GHz, with a speed grade at
1.1 GHz. It runs windowed max-log
BCJR on the joint 16-state trellis of two adjacent tracks, with a timing
offset carried by every state and updated along its survivor. Four hardened
window engines, each with ten SRAM macros, work in lockstep on the shares of
each sector, between the sample buffer (north) and the LDPC decoder (south).

![The routed strip: four engine tiles in lane order, channel cells north and south and in the west column, M9 supply straps, signal pins by side](doc/images/detector.svg)

The engine tile ([doc/images/engine.svg](doc/images/engine.svg)) takes the
sample memories along its north edge, the a priori memories along its
south edge, and the forward-metric memories facing each other across the
central column.

The design comes in two revisions in the same outline. The base revision
is frozen at commit f7562f4. The ECO revision adds a 3-bit field to each
engine's tracking-control register that suspends offset updates for the
first 8 to 56 steps of each share (specification, section 13), made as a
scripted patch on the base's routed engine. The 1.1 GHz grade is the
base revision's frozen RTL laid out again with det_clk at 0.909 ns in the
same outline (specification, section 14); its routed engine does not differ
visibly from the base's at the picture's scale, and `make picture GRADE=1100`
draws it. Grade revision B is the 1.1 GHz part to integrate: the grade's
top with a register access one reg_clk cycle shorter (specification,
section 15), made as a scripted patch of six cells on the grade's routed
top, on the grade's engine as built.

## Status

### Release 1.2

Release 1.2 adds grade revision B, the 1.1 GHz part to integrate, and
rebuilds releases 1.0 and 1.1 unchanged. `make signoff THREADS=8
SIGNOFF_OPTIONS=--release` on commit 83ea5fd, in a fresh clone with an
empty build folder and an empty HOME, built the base, the ECO revision, the
grade and revision B to GDS and hand-off views, ran the seven sign-off
runs, every own script, the reset-window bench and the eight hand-off
folders, and exited with 0 after 91 minutes (runs/022). Its first six GDS
equal release 1.1's byte for byte (`make release-gds` against
runs/release-1.0.sha256 and runs/release-1.1.sha256), and runs/022 lists
all seven sums. The figures below come from that run unless a row names
another.

| Run | Verdict |
|---|---|
| engine, engine_eco, engine_1100, release | SIGNOFF PASS, 29, 30 and 29 checks |
| detector, detector_eco, release | SIGNOFF PASS, 30 and 31 checks |
| detector_1100, without --release (its row in signoff/pending) | SIGNOFF OPEN, 29 checks passed; goals open on the throughput, as released in 1.1 |
| detector_1100b, release | SIGNOFF PASS, 31 checks, frozen and goals included |

Closed for revision B: its sign-off with the release bars, the
throughput, the ECO's size and hold, flat timing, the summed drop, the SLVT
share, scan shift, equivalence with its RTL, the floorplan check, its
hand-off folder and the reset window's statement and test. Nothing of
revision B is open in signoff/pending. Open: the grade of release 1.1 keeps
its throughput row, as released; revision B takes its place.

#### Grade revision B

| Target | Specification | Measured | Run |
|---|---|---|---|
| det_clk, func | 0.909 ns | 0.909 ns | runs/022 |
| Sustained throughput | at least 8,800 Mb/s | 8,800.9 Mb/s (8,123.9 before) | sign-off bench of detector_1100b, workload, runs/022 |
| Latency | at most 210 cycles | 208 cycles | sign-off bench of detector_1100b, workload, runs/022 |
| Register access | one reg_clk cycle shorter | 6 cycles, csr_ack in the fourth | interface, section 2.3; make window-test |
| Cells added, removed and moved at the top | at most 40, none moved | 6 added, 0 removed, 0 moved, 13 nets rerouted | detector_1100b frozen and goals, runs/022 |
| Hold at FF on the changed endpoints | not negative, before routing | +47.2 ps on the D pins, +28.2 ps in all; +27.8 ps routed | ECO stage reports, runs/021 |
| Crossing bound, reg_clk to det_clk | 909 ps at SS | worst path 180 ps, +697.1 ps | detector_1100b timing, runs/021 |
| Top setup and hold, routed | not negative, every mode and corner | +22.8 ps and +9.9 ps | runs/022 |
| Flat setup and hold, with engine_1100 | not negative, func and shift | +11.9 ps and +9.7 ps, port registers within 12.5 ps | runs/022, make revb-checks |
| Static drop, summed | at most 2% | 1.32% (VSS) | runs/022 |
| SLVT share, top | at most 32% | 11.2% of 9,526 cells, routed | runs/022, make revb-check |
| Scan shift | every chain | every chain | runs/022 |
| Equivalence, routed netlist to revision B's RTL | proven | proven | sign-off equiv, make revb-equiv |
| Released GDS | byte for byte | releases 1.0 and 1.1, six files | make release-gds, runs/022 |
| Power, workload at 0.909 ns |  | 247.2 mW, estimate | runs/022 |

### Release 1.1

Release 1.1 adds the 1.1 GHz grade (configurations engine_1100 and
detector_1100) and rebuilds release 1.0 unchanged. `make signoff THREADS=8
SIGNOFF_OPTIONS=--release` on commit e3f0f53, in a fresh clone with an
empty build folder and an empty HOME, built the base, the ECO revision and
the grade of both levels to GDS and hand-off views, ran the six sign-off
runs, every own script of the three builds and the six hand-off folders,
in 70 minutes (runs/020). Its base and ECO GDS equal release 1.0's byte
for byte (`make release-gds`, runs/release-1.0.sha256), and runs/020 lists
the sha256 sums of all six GDS. The figures below come from that run
unless a row names another.

| Run | Verdict |
|---|---|
| engine, release | SIGNOFF PASS, 29 checks |
| detector, release | SIGNOFF PASS, 30 checks |
| engine_eco, release | SIGNOFF PASS, 30 checks |
| detector_eco, release | SIGNOFF PASS, 31 checks |
| engine_1100, release | SIGNOFF PASS, 29 checks |
| detector_1100, without --release (its row in signoff/pending) | SIGNOFF OPEN, 29 checks passed; goals open on the throughput |

Closed for the grade: engine_1100's sign-off, every check of
detector_1100 but its throughput goal, flat timing of both levels, the
summed drop, the SLVT share, scan shift, equivalence, the floorplan check
and the grade's hand-off folders, all in runs/020.

Open: the grade's workload throughput, 8,123.9 Mb/s against at least
8,800 (signoff/pending). The layout meets 0.909 ns at both levels; the
workload's host writes each sector's settings over the register port,
whose accesses take 56 ns each on the 8 ns reg_clk, and at 0.909 ns four
per-lane writes no longer fit inside the sector before, so each such
sector's first beat waits (234 stall cycles; none at 0.952 ns). The bound
is the frozen RTL's register port and the locked testbench's host, which
no layout change moves (specification, section 14.5).

#### 1.1 GHz grade

| Target | Specification | Measured | Run |
|---|---|---|---|
| det_clk, func | 0.909 ns | 0.909 ns, both levels | runs/020 |
| Sustained throughput | at least 8,800 Mb/s | 8,123.9 Mb/s, open | sign-off bench of the grade, workload, runs/020 |
| Latency | at most 210 cycles | 208 cycles | sign-off bench of the grade, workload, runs/020 |
| Engine setup and hold, routed | not negative, every mode and corner | +36.8 ps and +9.8 ps | runs/020 |
| Top setup and hold, routed | not negative, every mode and corner | +22.8 ps and +9.9 ps | runs/020 |
| Flat setup and hold, both levels | not negative, func and shift | +8.7 ps and +9.7 ps, port registers within 12.5 ps | runs/020, make GRADE=1100 flat-timing |
| Router and DRC violations | none | 0 and 0 engine, 0 and 0 top | runs/020 |
| Static drop, engine and top | at most 0.5% and 1.5% | 0.37% and 0.96% | runs/020 |
| Static drop, summed | at most 2% | 1.32% (VSS) | runs/020, make GRADE=1100 summed-drop |
| Port register skew | within 30 ps of the mean | 5.8 ps engine, 10.3 ps top | runs/020 |
| SLVT share | at most 32% of instances | 11.6% engine, 8.3% top placed; 14.5% and 11.2% routed | placed: runs/020, make check; routed: runs/019 |
| Scan shift | every chain | every chain, both levels | runs/020, make scan-shift |
| Equivalence, routed netlist to RTL | proven | both levels | sign-off equiv, make equiv |
| Floorplan check | pass | pass, both levels | make check |
| Outline, tile, pins, macros, grid | as the base | the base's floorplan scripts and settings | runs/019 |
| Forward loop at synthesis | arrival about 784 ps | 686.4 ps (offset path), 669.8 ps (metric path) | make GRADE=1100 loop-budget |
| Placed instances |  | 43,045 an engine, 181,700 in all | runs/019 |
| Power, workload at 0.909 ns |  | 247.1 mW, estimate | runs/020 |

The grade's flow differs from the base's in two settings, each from a run
of the grade: synthesis at 834 ps and 20 ps of setup margin at the top's
global-route repair (specification, section 14.4).

### Release 1.0

Release 1.0 is signed off. `make signoff THREADS=8
SIGNOFF_OPTIONS=--release` on commit eaf71df, in a fresh clone with an
empty build folder, built both revisions of both levels to GDS and
hand-off views, ran the four sign-off runs with the release bars and every
own script of both revisions, built the hand-off folders and ended with
exit 0 after 99 minutes (runs/018). Nothing of release 1.0 is open in
`signoff/pending`. Release 1.1's run (runs/020) rebuilt both revisions to
the same GDS and signed them off again with the same figures.

| Run | Verdict |
|---|---|
| engine, release | SIGNOFF PASS, 29 checks |
| detector, release | SIGNOFF PASS, 30 checks |
| engine_eco, release | SIGNOFF PASS, 30 checks, frozen and goals included |
| detector_eco, release | SIGNOFF PASS, 31 checks, frozen and goals included |

The figures below come from that run unless a row names another; runs/015
closes the base revision and runs/016 the ECO revision. The GDS files built
from empty there equal those of runs/015 and runs/016 byte for byte.

#### Base revision

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 8,400 Mb/s | 8,403.4 Mb/s | sign-off bench, workload |
| Latency, last sample to last LLR | at most 210 cycles | 208 cycles | sign-off bench, workload |
| Engine setup and hold, routed | not negative, every mode and corner | +34.8 ps and +8.3 ps | runs/018 |
| Top setup and hold, routed | not negative, every mode and corner | +50.4 ps and +10.3 ps | runs/018 |
| Router and DRC violations | none | 0 and 0 engine, 0 and 0 top | runs/018 |
| Static drop, engine and top | at most 0.5% and 1.5% | 0.35% and 0.93% | runs/018 |
| Port register skew | within 30 ps of the mean | 7.0 ps engine, 12.6 ps top | runs/018 |
| Line and branch coverage | at least 90% | engine 99.8% and 99.3%, top 99.9% and 99.7% | sign-off coverage |
| Mutants caught, all and control | 85% and 70% | engine 97% and 90%, top 97% and 85% | sign-off mutants |
| Outline | 524.502 x 131.220 um, tile 122.742 x 116.640 um | 524.502 x 131.220 um, tile 122.742 x 116.640 um | runs/018 |
| Placed instances |  | 41,019 an engine, 172,901 in all | runs/018 |
| Power, workload at 0.952 ns |  | 237.5 mW, estimate (typical-only memory views) | runs/018 |
| Flat setup and hold, both levels | not negative, func and shift | +30.9 ps and +8.2 ps, port registers within 11.0 ps | runs/018, make flat-timing |
| Static drop, summed | at most 2% | 1.27% (VSS) | runs/018, make summed-drop |
| SLVT share | at most 32% of instances | 15.9% engine, 6.6% top | runs/018, make check |
| Equivalence, routed netlist to RTL | proven | both levels | sign-off equiv, make equiv |

#### ECO revision

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput and latency | 8,400 Mb/s and 210 cycles | 8,403.4 Mb/s and 208 cycles | sign-off bench of the ECO revision |
| Engine setup and hold, routed | not negative, every mode and corner | +35.3 ps and +8.3 ps | runs/018 |
| Top setup and hold, routed | not negative, every mode and corner | +50.4 ps and +10.3 ps | runs/018 |
| Router and DRC violations | none | 0 and 0 engine, 0 and 0 top | runs/018 |
| Static drop, engine and top | at most 0.5% and 1.5% | 0.35% and 0.93% | runs/018 |
| Instances added or moved | at most 300 in the detector | 4 x 26 + 0 = 104; 0 moved, 0 removed, 0 resized | runs/018, make eco-count |
| Floorplan, macros, pins, clock tree | as frozen | placement, pins, pin order, outline and clock tree unchanged; 12 new flops on existing clock leaves | sign-off frozen |
| Equivalence | the routed netlist equal to the ECO RTL | proven | sign-off equiv, make eco-equiv |
| Line and branch coverage | at least 90% | engine 99.8% and 99.3%, top 99.9% and 99.7% | sign-off coverage |
| Mutants caught, all and control | 85% and 70% | engine 97% and 95%, top 97% and 85% | sign-off mutants |
| Power, workload at 0.952 ns |  | 237.6 mW, estimate | runs/018 |
| Flat setup and hold, scan shift, reset, summed drop | as the base | +30.4 ps and +8.2 ps; every chain; pass; 1.27% | runs/018 |

### Weaknesses and limits

- Tracking gain: the model's tests pass on their seed (39 bit errors
  against 61 with a fixed offset under drift, 25 against 27 without), but
  over five seeds at noise 10 tracking at the chosen gain loses to the
  fixed offset (337 against 299 under drift, 166 against 143 without), and
  even an offset that follows the drift exactly loses under drift at that
  noise (runs/014).
- DRC windows: sign-off's deck checks a draw of 10 um windows. The frozen
  engine passed five draws, which cover 101 of its 156 windows (64.7% of
  the die). The frozen top passed seven draws (the release run's and seeds
  2 to 7), which cover 471 of its 742 windows (63.5%, runs/018). The
  grade's top passed seven draws (the release run's and seeds 2 to 7),
  which cover 465 of its 742 windows (62.7%, runs/020); the grade's engine
  had only the release run's draw. The other windows were not checked.
- The memories have typical-only timing views, derated at every corner, so
  power and drop are estimates.
- The hand-off timing views carry no arcs on scan_en; shift mode is timed
  from the netlist, SPEF and SDC (doc/integration.rst, section 9.3).
- CI time: with revision B's bench, the reset-window bench and revision
  B's ECO stage with its equivalence, a local run of .ci/run on a clean
  clone of commit 83ea5fd with an empty HOME passed in 21.8 min, beside the
  release run of runs/022, within the 30 minutes aimed at.
- The grade's throughput in release 1.1 is bound by the host's register
  traffic, as above; it is not a layout miss and stays open for that
  release. Revision B removes the bound.
- Reset window: in the base, ECO and 1.1 GHz grade revisions, a det-domain
  request that rises within about one reg_clk cycle after det_rst_n falls
  is raised across before the reg side sees the reset, and is acknowledged
  after it without being done; in revision B within about two cycles.
  Release 1.0 and 1.1 promised that such an access waits and is done. The
  interface now states the window as two cycles for every revision
  (interface, section 3), and `make window-test` shows each revision's
  outcome at seven points (tb/README.rst).
- PORT_STATUS reads 1 for an access taken in the first two reg_clk cycles
  after reg_rst_n is released, while its synchronizer restarts from low
  (interface, section 5).
- Register port mutants: the draws of detector_1100b_port leave survivors
  that no port shows, each with its reason in tb/README.rst. They are not
  rows of tb/pending, because sign-off refuses a tb/pending beside
  signoff/pending. The top module cannot be kept as written there, so part
  of each draw falls in detector.sv.
- Revision B's top had only its sign-off run's DRC draw.

## Use

The project needs the sign-off command `signoff`, OpenROAD with its flow
scripts for ASAP7, Verilator, KLayout's Python module and Python 3 with
numpy and pytest. Synthesis, placement and routing, simulation and
equivalence use the team's tools, which [tools/README.rst](tools/README.rst)
lists with the step each one runs.

The test command, which CI runs:

    make ci

It makes the ECO revision's and revision B's sources, then runs three
streams side by side.
One runs the reference model's tests and, through sign-off, the testbench,
coverage and mutants at both levels and the ECO revision's bench, then the
four-state reset and testbench simulations. The other takes both levels
from synthesis to detailed routing with the early sign-off checks, the
floorplan check and the gate on router violations and slack, proves both
routed netlists equal to the RTL, runs flat timing and scan shift, and
builds the ECO stage on the routed engine with its equivalence check. The
checkers' own tests come last. The third takes the 1.1 GHz grade through
detailed routing at both levels with the route gate and the equivalence
check, then builds revision B's ECO stage and proves it equal to revision
B's RTL, and the function stream runs the grade's and revision B's benches
and the reset-window bench.

| Command | What it does |
|---|---|
| `make signoff` | both revisions, the 1.1 GHz grade and its revision B to GDS, the seven whole sign-off runs, every own script, the hand-off folders |
| `make GRADE=1100 ...` | any target below for the 1.1 GHz grade, in build/flow_1100 |
| `make handoff` | hand-off folders of each revision and level under build/handoff (doc/integration.rst) |
| `make eco` | ECO sources, ECO synthesis, the patch on the routed engine, the top merged with it, their views |
| `make place LEVEL=engine` | engine from synthesis to placement |
| `make gds LEVEL=engine` | engine through clock tree and routing to GDS |
| `make gds LEVEL=detector VIEWS_FROM=finish` | top level to GDS, on the routed engine's views |
| `make handoff-views LEVEL=...` | netlist, SPEF and SDC of a finished level |
| `make equiv LEVEL=...` | proves the hand-off netlist equal to the RTL |
| `make flat-timing` | setup and hold of the top with the four engines, flat |
| `make summed-drop` | engine and top static drop added, from the sign-off runs |
| `make scan-shift LEVEL=...` | shifts patterns through every scan chain |
| `make reset-sim` | four-state reset simulation of the RTL |
| `make eco-count` | instances the ECO adds or moves in the whole detector |
| `make revb` | revision B's sources, synthesis, the patch on the grade's routed top, its views |
| `make revb-checks` | revision B's equivalence, floorplan, scan shift, flat timing and summed drop |
| `make window-test` | the reset-window bench on the base and revision B in the four-state simulator |
| `make release-gds` | the released GDS against the checksums of releases 1.0, 1.1 and 1.2 |
| `make check LEVEL=...` | placed design against the floorplan and scan targets |
| `make loop-budget` | the forward loop's worst paths at synthesis |
| `make picture` | the layout pictures in doc/images |
| `python3 tests/gen_cases.py` | regenerates tests/cases from the reference model |

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, design review |
| model/ | bit-exact reference model and channel generator |
| rtl/ | engine, top level and common wrappers |
| macros/ | simulation models of the SRAM macros |
| tb/ | self-checking top-level testbench |
| tests/ | test cases and their generator, model and checker tests |
| constraints/ | SDC by level, with both modes |
| eco/ | the ECO revision's patches, design files and netlist patch |
| revb/ | grade revision B's RTL patch, design file and layout patch |
| flow/ | floorplan, grid, scan, placement, routing, ECO, hand-off and own check scripts |
| tools/ | what runs the team's tools |
| signoff/ | sign-off configurations, locked limits, open items |
| runs/ | run table, records and sign-off excerpts |
