# Two-track detector

A two-track timing-tracking soft-output detector for the read channel of a
hard-disk controller SoC, in ASAP7. It runs windowed max-log BCJR on the
joint 16-state trellis of two adjacent tracks, with a timing offset carried
by every state and updated along its survivor. Four hardened window
engines, each with ten SRAM macros, work in lockstep on the shares of each
sector, between the sample buffer (north) and the LDPC decoder (south).

![The routed strip: four engine tiles in lane order, channel cells north and south and in the west column, M9 supply straps, signal pins by side](doc/images/detector.svg)

The engine tile holds its sample memories along the north edge, its a
priori memories along the south edge and its forward-metric memories across
the central column ([engine](doc/images/engine.svg); compact
[strip](doc/images/detector_compact.svg) and [tile](doc/images/engine_compact.svg)).

## Parts

Five parts ship. Their figures come from release 1.4's run, `make signoff
THREADS=8 SIGNOFF_OPTIONS=--release` on commit 6dc7579 from an empty build
folder (runs/027), which gave the figures of runs/025 for the first four
again. Earlier releases and their full tables are in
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
engine_compact and detector_compact (section 16, runs/023 to runs/025).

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

**ECO revision in the compact outline**, the ECO revision's patch on the
compact derivative's routed engine, configurations engine_eco_compact and
detector_eco_compact (section 16.6, runs/026 and runs/027).

| Target | Specification | Measured |
|---|---|---|
| Die, throughput, latency, drop | as the compact derivative | 61,877 um2; 8,403.4 Mb/s, 208 cycles; 0.35%, 0.86%, 1.20% |
| Setup, hold, engine and top | not negative, every mode and corner | +18.1 / +8.7 ps, +21.8 / +9.9 ps |
| Flat setup, hold | not negative, func and shift | +20.2 / +9.3 ps, port registers within 6.6 ps |
| Instances added or moved | at most 75 an engine, 300 in all, none moved | 26 an engine, 104 in all, none moved |
| Hold on changed endpoints, before routing | not negative at FF, buffered where it misses | +16.7 ps, no buffer |
| SLVT, scan shift, equivalence, DRC | at most 32%; every chain; proven; none | 18.9%; every chain; engine; none |

## Status

Release 1.4 (runs/027, commit 6dc7579) signs off all five parts with
--release (engine, detector, engine_eco, detector_eco, engine_1100,
detector_1100b, engine_compact, detector_compact, engine_eco_compact,
detector_eco_compact), every own check and the twelve hand-off folders,
whose views now time scan_en at det_clk, and rebuilds releases 1.0 to 1.3
byte for byte. Nothing of them is open. detector_1100, the grade of
release 1.1 that revision B replaces, keeps its throughput row in
signoff/pending as released (8,123.9 Mb/s, bound by the host's register
traffic). A local .ci/run on a clean clone of 2fe8bbf, whose code and
scripts are those of 6dc7579, passed with an empty HOME in 1,016 s
(16.9 min) on an otherwise idle machine.

Open, in work: the low-power revision (engine_lp, detector_lp; GRADE=lp,
flow/lp.mk, specification section 17 to come). Not signed off. Its
settings (power-weighted synthesis on the workload's port activity,
power-priced placement and repair, delay cells for hold repair, and a
recovery stage on the routed engine: flops to their smallest drive and
threshold swaps down to a floor) have been tried on the engine only.
The best engine measured so far by sign-off's power check alone
(--only power,slack, outside the repository's records) drew 57.23 mW
against the goal of 56.1 and the base's 58.13, with +27.0 ps setup; no
top has been routed within the floor yet. The shared layout scripts that
these settings touch were seen to rebuild release 1.0's four GDS files
byte for byte. Release 1.0's further DRC draws are under way and not yet
counted.

## Weaknesses

- Tracking gain: over five seeds at noise 10 the chosen gain loses to a
  fixed offset (337 against 299 bit errors under drift, 166 against 143
  without), and even an offset that follows the drift exactly loses under
  drift (runs/014).
- DRC is checked on draws of 10 um windows: 64.7% of the base engine, 63.5%
  of the base top, 62.8% of the grade's engine, 62.7% of the grade's top,
  51.8% of revision B's top, 71.2% of the compact engine, 61.8% of the
  compact top, 66.7% of the compact ECO engine and 50.2% of the compact
  ECO top (runs/018, 020, 024, 026). The other windows were not checked.
- The memories have typical-only timing views, so power and drop are
  estimates.
- The hand-off views time scan_en at det_clk, and at SS the top needs it
  settled up to 1.84 ns before a capture edge (compact), almost two
  periods, since the flow buffers scan_en for slew and load only
  (doc/integration.rst, section 9.3).
- A det-domain request within about one reg_clk cycle after det_rst_n
  falls (two in revision B) is acknowledged without being done; the
  interface states a two-cycle window for every revision.
- PORT_STATUS reads 1 for an access in the first two reg_clk cycles after
  reg_rst_n is released.
- Register port mutants of revision B leave survivors that no port shows
  (tb/README.rst); they are not rows of tb/pending, which sign-off refuses
  beside signoff/pending, and part of each draw falls in detector.sv,
  since the top module cannot be kept out.
- The compact ECO engine keeps +18.1 ps of setup at SS, 13.7 ps less than
  the compact engine, since the patch's compare lies on the first-step
  path into the timing-error registers (runs/026).

## Build and test

The project needs the sign-off command `signoff`, OpenROAD with its flow
scripts for ASAP7, Verilator, KLayout's Python module and Python 3 with
numpy and pytest. Synthesis, placement and routing, simulation and
equivalence use the team's tools, listed with their steps in
[tools/README.rst](tools/README.rst).

The test command, which CI runs, is `make ci`: the model's tests, the
benches, and the base, grade and compact derivative through detailed
routing with the route gate, equivalence and the ECO stages, the compact
derivative's ECO stage included.

| Command | What it does |
|---|---|
| `make signoff` | every part to GDS, the eleven sign-off runs, every own check, the hand-off folders |
| `make GRADE=1100 ...`, `make GRADE=compact ...` | any target for the 1.1 GHz grade or the compact derivative |
| `make eco`, `make GRADE=compact eco`, `make revb` | the ECO revision's patched layouts in both outlines, revision B's |
| `make handoff` | hand-off folders under build/handoff (doc/integration.rst) |
| `make release-gds` | the released GDS against each release's checksums |
| `make check LEVEL=...` | a placed level against the floorplan and scan targets |

The other targets stand in the Makefile. doc/ holds the specification,
interface, integration notes, design review and release history.
