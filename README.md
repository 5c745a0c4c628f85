# Two-track detector

## 1. Design

A two-track timing-tracking soft-output detector for the read channel of a
hard-disk controller SoC, in ASAP7 at 1.05 GHz, with a speed grade at
1.1 GHz. It runs windowed max-log BCJR on the joint 16-state trellis of two
adjacent tracks, with a timing offset carried by every state and updated
along its survivor. Four hardened window engines, each with ten SRAM macros,
work in lockstep on the shares of each sector, between the sample buffer
(north) and the LDPC decoder (south).

![The routed strip: four engine tiles in lane order, channel cells north and south and in the west column, M9 supply straps, signal pins by side](doc/images/detector.svg)

The engine tile ([doc/images/engine.svg](doc/images/engine.svg)) takes the
sample memories along its north edge, the a priori memories along its south
edge, and the forward-metric memories facing each other across the central
column. Releases 1.0 to 1.2, with their verdicts and full tables, are
described in [doc/release_history.rst](doc/release_history.rst).

## 2. Parts, targets and results

### 2.1 Base revision

The base revision is frozen at commit f7562f4. Its results below were made
by runs/018, and runs/020 and runs/022 gave them again.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput and latency, workload | at least 8,400 Mb/s, at most 210 cycles | 8,403.4 Mb/s, 208 cycles | runs/018, sign-off bench |
| Setup and hold, routed, engine and top | not negative, every mode and corner | +34.8 and +8.3 ps, +50.4 and +10.3 ps | runs/018 |
| Outline | 524.502 x 131.220 um (68,825 um2) | 524.502 x 131.220 um | runs/018 |
| Router and DRC violations | none | 0 and 0 engine, 0 and 0 top | runs/018 |
| Static drop, engine, top and summed | at most 0.5%, 1.5% and 2% | 0.35%, 0.93% and 1.27% (VSS) | runs/018 |
| SLVT share | at most 32% of instances | 15.9% engine, 6.6% top | runs/018 |
| Equivalence, routed netlist to RTL | proven | both levels | runs/018, sign-off equiv |
| Power, workload at 0.952 ns | | 237.5 mW, estimate | runs/018 |

### 2.2 ECO revision

The ECO revision adds a 3-bit field to each engine's tracking-control
register that suspends offset updates for the first 8 to 56 steps of each
share (specification, section 13), made as a scripted patch on the base's
routed engine. Its results are given below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput and latency, workload | as the base | 8,403.4 Mb/s, 208 cycles | runs/018, sign-off bench |
| Setup and hold, routed, engine and top | as the base | +35.3 and +8.3 ps, +50.4 and +10.3 ps | runs/018 |
| Instances added or moved | at most 300 in the detector | 4 x 26 + 0 = 104, 0 moved, 0 removed, 0 resized | runs/018, make eco-count |
| Outline, pins, placement, clock tree | as frozen | unchanged, 12 new flops on existing clock leaves | runs/018, sign-off frozen |
| Router and DRC violations | none | 0 and 0 engine, 0 and 0 top | runs/018 |
| Static drop, engine, top and summed | as the base | 0.35%, 0.93% and 1.27% | runs/018 |
| Equivalence, routed netlist to ECO RTL | proven | proven | runs/018, sign-off equiv |
| Power, workload at 0.952 ns | | 237.6 mW, estimate | runs/018 |

### 2.3 Grade revision B

Revision B is the 1.1 GHz part to integrate (specification, sections 14 and
15). Its engine is the grade's engine_1100, the base's frozen RTL laid out
again in the same outline. Its top, detector_1100b, has a register access one
reg_clk cycle shorter, made as a scripted patch on the grade's routed top.
Its results are given below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput and latency, workload | at least 8,800 Mb/s, at most 210 cycles | 8,800.9 Mb/s, 208 cycles | runs/022, sign-off bench |
| Setup and hold at 0.909 ns, engine and top | not negative, every mode and corner | +36.8 and +9.8 ps, +22.8 and +9.9 ps | runs/022 |
| Cells added, removed and moved at the top | at most 40, none moved | 6 added, 0 removed, 0 moved | runs/022 |
| Outline, pins, placement, clock tree | as the grade's top | kept | runs/022, sign-off frozen |
| Router and DRC violations, top | none | 0 router violations on the 13 rerouted nets, DRC pass on 149 of 742 windows | runs/021, runs/022 |
| Static drop, engine, top and summed | at most 0.5%, 1.5% and 2% | 0.37%, 0.96% and 1.32% (VSS) | runs/022 |
| SLVT share, top | at most 32% | 11.2% of 9,526 cells, routed | runs/022 |
| Equivalence, routed netlist to revision B's RTL | proven | proven | runs/022, sign-off equiv |
| Power, workload at 0.909 ns | | 247.2 mW, estimate | runs/022 |

### 2.4 Compact derivative

The compact derivative is the base's frozen RTL at 1.05 GHz laid out again
in a 4:1 outline (specification, section 16), with configurations
engine_compact and detector_compact, its layout in build/flow_compact and its
hand-off folder in build/handoff/compact. Its targets are given below. Its
figures come with release 1.3, from runs/023 onward.

| Target | Specification | Measured |
|---|---|---|
| Die area | at most 61,942 um2 (90% of the base's) in a 4:1 outline | open |
| Setup and hold at det_clk 0.952 ns | not negative, every mode and corner | open |
| Throughput and latency, workload | at least 8,400 Mb/s, at most 210 cycles | open |
| Static drop | at most 0.5% engine, 1.5% top, 2% summed | open |
| SLVT share | at most 32% of instances | open |
| Signal layers and pins | M1 to M7, pins north, south and west by lane | open |
| Scan shift | every chain | open |
| Equivalence, routed netlists to RTL | proven, both levels | open |

## 3. Status

Release 1.2's run, runs/022, on commit 83ea5fd, signed off the base, the ECO
revision and revision B, and rebuilt the GDS of releases 1.0 and 1.1 byte for
byte. Nothing of these three parts is open. The 1.1 GHz grade of release 1.1
(detector_1100), which revision B replaces, is no longer a part to integrate
and keeps its throughput row in signoff/pending as released. The compact
derivative is open, in progress.

## 4. Weaknesses and limits

- Tracking gain: over five seeds at noise 10, the chosen gain loses to a fixed
  offset (337 against 299 bit errors under drift, 166 against 143 without),
  and even an offset that follows the drift exactly loses under drift at that
  noise (runs/014).
- DRC windows: sign-off's deck checks a draw of 10 um windows. Draws cover 101
  of the frozen engine's 156 windows (64.7% of the die), 471 of the frozen
  top's 742 (63.5%, runs/018) and 465 of the grade's top's 742 (62.7%,
  runs/020). The grade's engine and revision B's top had only their sign-off
  run's draw, and the other windows were not checked.
- The memories have typical-only timing views, derated at every corner, so
  power and drop are estimates.
- The hand-off timing views carry no arcs on scan_en. Shift mode is timed from
  the netlist, SPEF and SDC (doc/integration.rst, section 9.3).
- CI time: a local run of .ci/run on a clean clone of commit 83ea5fd with an
  empty HOME passed in 21.8 min, within the 30 minutes aimed at.
- The grade's throughput in release 1.1 is bound by the host's register
  traffic, not by the layout, and stays open for that release. Revision B
  removes the bound.
- Reset window: a det-domain request that rises within about one reg_clk cycle
  after det_rst_n falls (two in revision B) is acknowledged after the reset
  without being done, though releases 1.0 and 1.1 promised that it waits and
  is done. The interface now states a two-cycle window for every revision
  (section 3), and `make window-test` shows each revision's outcome
  (tb/README.rst).
- PORT_STATUS reads 1 for an access taken in the first two reg_clk cycles
  after reg_rst_n is released, while its synchronizer restarts from low
  (interface, section 5).
- Register port mutants: draws of detector_1100b_port leave survivors that no
  port shows, with their reasons in tb/README.rst but not in tb/pending, which
  sign-off refuses beside signoff/pending. Part of each draw falls in
  detector.sv.

## 5. Build and test

The project needs the sign-off command `signoff`, OpenROAD with its flow
scripts for ASAP7, Verilator, KLayout's Python module and Python 3 with
numpy and pytest. Synthesis, placement and routing, simulation and
equivalence use the team's tools, which [tools/README.rst](tools/README.rst)
lists with the step each one runs.

The test command is `make ci`, which CI runs. In three streams side by side it
runs the model's tests and the benches, takes the base and the 1.1 GHz grade
through detailed routing with equivalence, and builds the ECO revision's and
revision B's ECO stages. The main commands are given below, and the rest stand
in the Makefile.

| Command | What it does |
|---|---|
| `make signoff` | both revisions, the 1.1 GHz grade and its revision B to GDS, the seven whole sign-off runs, every own script, the hand-off folders |
| `make GRADE=1100 ...` | any target for the 1.1 GHz grade, in build/flow_1100 |
| `make GRADE=compact ...` | any target for the compact derivative, in build/flow_compact |
| `make handoff` | hand-off folders of each revision and level under build/handoff (doc/integration.rst) |
| `make eco` | ECO sources, ECO synthesis, the patch on the routed engine, the top merged with it, their views |
| `make revb` | revision B's sources, synthesis, the patch on the grade's routed top, its views |
| `make release-gds` | the released GDS against each release's checksums |
| `make check LEVEL=...` | placed design against the floorplan and scan targets |
| `make picture` | the layout pictures in doc/images |

## 6. Contents

The folders hold the following.

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, design review, release history |
| model/, tests/ | bit-exact reference model, channel generator, test cases and tests |
| rtl/, macros/, tb/ | engine and top RTL, SRAM simulation models, self-checking testbench |
| constraints/, flow/, tools/ | SDC by level, layout, ECO, hand-off and check scripts, the team's tools |
| eco/, revb/ | patches and design files of the ECO revision and revision B |
| signoff/, runs/ | sign-off configurations and open items, run table and records |
