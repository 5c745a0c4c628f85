# Two-track detector

A two-track timing-tracking soft-output detector for the read channel of a
hard-disk controller SoC, in ASAP7. It runs windowed max-log BCJR on the
joint 16-state trellis of two adjacent tracks, with a timing offset carried
by every state and updated along its survivor. Four hardened window
engines, each with ten SRAM macros, work in lockstep on the shares of each
sector, between the sample buffer (north) and the LDPC decoder (south).

![The routed strip: four engine tiles in lane order, channel cells north and south and in the west column, M9 supply straps, signal pins by side](doc/images/detector.svg)

The engine tile ([doc/images/engine.svg](doc/images/engine.svg)) holds the
sample memories along its north edge, the a priori memories along its south
edge and the forward-metric memories facing each other across the central
column. The compact derivative's strip and tile are drawn in
[doc/images/detector_compact.svg](doc/images/detector_compact.svg) and
[doc/images/engine_compact.svg](doc/images/engine_compact.svg).

## Parts

Four parts ship. Their figures come from release 1.2's run (runs/022, commit
83ea5fd) for the first three and from the compact derivative's closure
(runs/024) for the fourth. Earlier releases and their full tables are in
[doc/release_history.rst](doc/release_history.rst).

**Base revision**, 1.05 GHz, frozen at f7562f4 (specification, sections 1 to 12).

| Target | Specification | Measured |
|---|---|---|
| Throughput, latency (workload) | at least 8,400 Mb/s, at most 210 cycles | 8,403.4 Mb/s, 208 cycles |
| Setup, hold, engine and top | not negative, every mode and corner | +34.8 / +8.3 ps, +50.4 / +10.3 ps |
| Die | 524.502 x 131.220 um, 4:1 | 68,825 um2 |
| Static drop, engine, top, summed | 0.5%, 1.5%, 2% | 0.35%, 0.93%, 1.27% |
| SLVT, DRC, equivalence | at most 32%; none; proven | 15.9% / 6.6%; none; both levels |

**ECO revision**, the base with a 3-bit suspension field in each engine's
TRACK_CTRL, patched into the routed engine (section 13).

| Target | Specification | Measured |
|---|---|---|
| Throughput, latency, drop | as the base | as the base |
| Setup, hold, engine and top | not negative | +35.3 / +8.3 ps, +50.4 / +10.3 ps |
| Instances added or moved | at most 300 | 104 added, none moved |
| Equivalence with the ECO RTL | proven | proven |

**Grade revision B**, the 1.1 GHz part: the grade's engine and its top with
a register access one reg_clk cycle shorter, patched into the routed top
(sections 14 and 15).

| Target | Specification | Measured |
|---|---|---|
| Throughput, latency at 0.909 ns | at least 8,800 Mb/s, at most 210 cycles | 8,800.9 Mb/s, 208 cycles |
| Setup, hold, engine and top | not negative, every mode and corner | +36.8 / +9.8 ps, +22.8 / +9.9 ps |
| Cells added, removed, moved at the top | at most 40, none moved | 6, 0, 0 |
| Static drop, engine, top, summed | 0.5%, 1.5%, 2% | 0.37%, 0.96%, 1.32% |

**Compact derivative**, the base in a shorter strip, configurations
engine_compact and detector_compact (section 16, runs/023 and runs/024).

| Target | Specification | Measured |
|---|---|---|
| Die | at most 61,942 um2, 4:1 | 497.124 x 124.470 um, 61,877 um2 |
| Throughput, latency (workload) | at least 8,400 Mb/s, at most 210 cycles | 8,403.4 Mb/s, 208 cycles |
| Setup, hold, engine and top | not negative, every mode and corner | +31.8 / +8.7 ps, +21.8 / +9.9 ps |
| Flat setup, hold | not negative, func and shift | +29.9 / +9.3 ps, port registers within 6.6 ps |
| Static drop, engine, top, summed | 0.5%, 1.5%, 2% | 0.35%, 0.86%, 1.20% |
| SLVT share, routed | at most 32% | 19.0% engine, 12.3% top |
| Layers, pins | M1 to M7 signals, pins N/S/W by lane | as specified |
| Scan shift, equivalence, DRC | every chain; proven; none | every chain; both levels; none |

## Status

Signed off: the base, the ECO revision and revision B in release 1.2
(runs/022). The compact derivative passes both sign-off runs with --record
and every own check (runs/024); its release run is open. The 1.1 GHz
grade of release 1.1 keeps its throughput row in signoff/pending as
released, since revision B takes its place: the host's register traffic,
not the layout, bounds it at 8,123.9 Mb/s. A local run of .ci/run on a
clean clone of 83ea5fd with an empty HOME passed in 21.8 min.

## Weaknesses

- Tracking gain: over five seeds at noise 10 the chosen gain loses to a
  fixed offset (337 against 299 bit errors under drift, 166 against 143
  without), and even an offset that follows the drift exactly loses under
  drift (runs/014).
- DRC is checked on draws of 10 um windows: 64.7% of the base engine, 63.5%
  of the base top, 62.7% of the grade's top, 71.2% of the compact engine
  (runs/018, 020, 024). The grade's engine and revision B's top had only
  their sign-off draw. The other windows were not checked.
- The memories have typical-only timing views, so power and drop are
  estimates.
- The hand-off timing views carry no arcs on scan_en (doc/integration.rst,
  section 9.3).
- A det-domain request within about one reg_clk cycle after det_rst_n
  falls (two in revision B) is acknowledged without being done; the
  interface states a two-cycle window for every revision.
- PORT_STATUS reads 1 for an access in the first two reg_clk cycles after
  reg_rst_n is released.
- Register port mutants of revision B leave survivors that no port shows
  (tb/README.rst); they are not rows of tb/pending, which sign-off refuses
  beside signoff/pending, and part of each draw falls in detector.sv,
  since the top module cannot be kept out.
- The ECO revision is not built in the compact outline.

## Build and test

The project needs the sign-off command `signoff`, OpenROAD with its flow
scripts for ASAP7, Verilator, KLayout's Python module and Python 3 with
numpy and pytest. Synthesis, placement and routing, simulation and
equivalence use the team's tools, listed with their steps in
[tools/README.rst](tools/README.rst).

The test command, which CI runs, is `make ci`. In four streams it runs the
model's tests and the benches, and takes the base, the 1.1 GHz grade and
the compact derivative through detailed routing with the route gate and
equivalence, with the ECO revision's and revision B's ECO stages.

| Command | What it does |
|---|---|
| `make signoff` | every part to GDS, the nine sign-off runs, every own check, the hand-off folders |
| `make GRADE=1100 ...`, `make GRADE=compact ...` | any target for the 1.1 GHz grade or the compact derivative |
| `make eco`, `make revb` | the ECO revision's and revision B's patched layouts |
| `make handoff` | hand-off folders under build/handoff (doc/integration.rst) |
| `make release-gds` | the released GDS against each release's checksums |
| `make check LEVEL=...` | a placed level against the floorplan and scan targets |

The other targets stand in the Makefile. doc/ holds the specification,
interface, integration notes, design review and release history, runs/
the run table and records.
