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

Five parts ship. Every top carries the register port as mended after
release 1.4 (specification, section 8; runs/029, runs/031 and runs/032).
The figures come from the sign-off runs with --record of runs/032: the
base, ECO and grade tops laid out from commit 2347267, the compact tops
from commit 51d1725, whose engines are release 1.4's GDS byte for byte,
with the configurations of commit 4c12fe6. No release run has been made of
the mended parts yet. Earlier releases and their full tables are in
[doc/release_history.rst](doc/release_history.rst).

**Base revision**, 1.05 GHz, frozen at f7562f4 but for the register port
(specification, sections 1 to 12).

| Target | Specification | Measured |
|---|---|---|
| Throughput, latency (workload) | at least 8,400 Mb/s, at most 210 cycles | 8,403.4 Mb/s, 208 cycles |
| Setup, hold, engine and top | not negative, every mode and corner | +34.8 / +8.3 ps, +19.6 / +10.4 ps |
| Die | 524.502 x 131.220 um, 4:1 | 68,825 um2 |
| Static drop, engine, top, summed | 0.5%, 1.5%, 2% | 0.35%, 0.93%, 1.27% |
| SLVT, DRC, equivalence | at most 32% | 15.9% / 8.9% placed; none; both levels |

**ECO revision**, the base with a 3-bit suspension field in each engine's
TRACK_CTRL, patched into the routed engine (section 13).

| Target | Specification | Measured |
|---|---|---|
| Throughput, latency, drop | as the base | as the base |
| Setup, hold, engine and top | not negative | +35.3 / +8.3 ps, +19.6 / +10.4 ps |
| Instances added or moved | at most 300 | 104 added, none moved (the top's DEF equal to the base's) |
| Equivalence with the ECO RTL | proven | proven |

**Grade revision B**, the 1.1 GHz part: the grade's engine and its top with
a register access one reg_clk cycle shorter, patched into the routed top
(sections 14 and 15).

| Target | Specification | Measured |
|---|---|---|
| Throughput, latency at 0.909 ns | at least 8,800 Mb/s, at most 210 cycles | 8,800.9 Mb/s, 208 cycles |
| Setup, hold, engine and top | not negative, every mode and corner | +36.8 / +9.8 ps, +46.7 / +9.9 ps |
| Cells added, removed, moved at the top | at most 40, none moved | 6, 0, 0 |
| Static drop, engine, top, summed | 0.5%, 1.5%, 2% | 0.37%, 0.96%, 1.32% |

**Compact derivative**, the base in a shorter strip, configurations
engine_compact and detector_compact (section 16, runs/023 to runs/025).

| Target | Specification | Measured |
|---|---|---|
| Die | at most 61,942 um2, 4:1 | 497.124 x 124.470 um, 61,877 um2 |
| Throughput, latency (workload) | at least 8,400 Mb/s, at most 210 cycles | 8,403.4 Mb/s, 208 cycles |
| Setup, hold, engine and top | not negative, every mode and corner | +31.8 / +8.7 ps, +10.3 / +9.8 ps |
| Flat setup, hold | not negative, func and shift | +12.4 / +9.3 ps, port registers within 16.8 ps |
| Static drop, engine, top, summed | 0.5%, 1.5%, 2% | 0.35%, 0.86%, 1.20% |
| SLVT share | at most 32% | 19.0% engine routed, 6.1% top placed |
| Layers, pins | M1 to M7 signals, pins N/S/W by lane | as specified |
| Scan shift, equivalence, DRC | every chain; proven; none | every chain; both levels; none |

**ECO revision in the compact outline**, the ECO revision's patch on the
compact derivative's routed engine, configurations engine_eco_compact and
detector_eco_compact (section 16.6, runs/026 and runs/027).

| Target | Specification | Measured |
|---|---|---|
| Die, throughput, latency, drop | as the compact derivative | 61,877 um2; 8,403.4 Mb/s, 208 cycles; as the compact derivative |
| Setup, hold, engine and top | not negative, every mode and corner | +18.1 / +8.7 ps, +10.3 / +9.8 ps |
| Flat setup, hold | not negative, func and shift | +16.2 / +9.3 ps, port registers within 16.8 ps |
| Instances added or moved | at most 75 an engine, 300 in all, none moved | 26 an engine, 104 in all, none moved (the top's DEF equal to the compact top's) |
| Hold on changed endpoints, before routing | not negative at FF, buffered where it misses | +16.7 ps, no buffer (runs/026) |
| SLVT, scan shift, equivalence, DRC | at most 32%; every chain; proven; none | 18.9%; every chain; engine; none |

## Status

Signed off (runs/032): engine, engine_eco, engine_1100, engine_compact,
engine_eco_compact, detector, detector_eco, detector_1100b,
detector_compact and detector_eco_compact, SIGNOFF PASS each in sign-off
runs with --record. make signoff ran them on the layouts of 2347267 and
stopped after its runs, since the compact tops failed sign-off's slack
check by 4.1 ps on one port path; the compact top was laid out again with
a 20 ps route margin (51d1725), its two runs were repeated, and the
recipe's own checks were run after them with its commands: all passed
(flat timing, summed drop, ECO counts, revision B's checks, route gates,
equivalence, scan shift, reset simulation, the reset window, port drop,
register map and reset pulse benches, the hand-off folders). The runs were
not made with --release, and no release has been cut of the mended parts.

The engines are release 1.4's, and make release-gds rebuilds them byte
for byte. detector_1100, the grade of release 1.1 that revision B
replaces, keeps its throughput row in signoff/pending as released
(8,123.9 Mb/s, bound by the host's register traffic).

Deferred: the low-power revision (engine_lp, detector_lp; GRADE=lp,
flow/lp.mk), not signed off and without a specification section. Its best
engine drew 57.22 mW by sign-off's power check against the goal of
56.1 mW and the base's 58.13, with +23.2 ps of setup (runs/028), and
every cell lever together is bounded at 6% of the logic against the 10%
that the goal needs. Its top routed at +27.7 ps (runs/028), at +13.5 ps
with runs/031's port, under the recovery's 25 ps floor, which the
recovery passes to the finish as routed, and at +27.0 ps with the port of
runs/032, where the recovery swaps cells again (a local CI run of commit
51d1725). The flat timing of the
recovered engines fails by 86.5 ps: in func mode the layout tool times
full adders fed by registers of one constant value as switching together,
which sign-off's timing does not model (+36.7 ps), and the recovery stage,
timed with scan_en free, had moved those adders to RVT (runs/028). CI
takes both levels through detailed routing with equivalence.

## Weaknesses

- Tracking gain: over five seeds at noise 10 the chosen gain loses to a
  fixed offset (337 against 299 bit errors under drift, 166 against 143
  without), and even an offset that follows the drift exactly loses under
  drift (runs/014).
- DRC is checked on draws of 10 um windows. The engines keep release
  1.4's GDS and their draws: 64.7% of the base engine, 62.8% of the
  grade's engine, 71.2% of the compact engine and 66.7% of the compact ECO
  engine (runs/018, 020, 024, 026). The mended tops have only their
  sign-off draws: 149 of 742 windows of the base, ECO and grade tops,
  130 of 650 of the compact tops (runs/032). The other windows were not
  checked.
- The memories have typical-only timing views, so power and drop are
  estimates.
- The hand-off views time scan_en at det_clk, and at SS the top needs it
  settled up to two and a half periods before a capture edge, since the
  flow buffers scan_en for slew and load only (doc/integration.rst,
  section 9.3).
- A det-domain request within about one reg_clk cycle after det_rst_n
  falls (two in revision B) is acknowledged without being done, however
  short the reset is; the interface states a two-cycle window for every
  revision.
- PORT_STATUS reads 1 for an access raised before the fourth reg_clk edge
  after reg_rst_n rises.
- Register port mutants of revision B leave survivors that no port shows
  (tb/README.rst); they are not rows of tb/pending, which sign-off refuses
  beside signoff/pending, and part of each draw falls in detector.sv,
  since the top module cannot be kept out. The port drop, register map
  and reset pulse benches catch the drop arm's mutant (csr_reg_domain.sv
  line 181), the decode's (line 113) and a one-cycle start-up check
  (csr_det_domain.sv line 100), but they run as extra benches of detector
  and detector_1100b_port only, and sign-off counts extra benches outside
  a release only. The draws of the other top configurations, which run
  the locked bench alone, keep these survivors (runs/032).
- det_released samples det_clear's asynchronous fall with one flop, which
  must settle within the reg_clk cycle before the port's flops read it. A
  second stage would put the reg side's view of the release one edge
  later, past the interface's two-cycle window (specification, section
  8).
- An access raised while det_clk is in reset and met by a further reset
  that falls within two reg_clk cycles after det_rst_n rises is done after
  the second reset, since the reg side sees the two resets as one. The
  interface states that outcome as free (section 3, runs/032).
- The reset pulse bench's second-reset sweep ends where the reg side can
  raise the request across; a second fall between that edge and csr_ack
  is left to the single-pulse points. Its 0.909 ns runs, like the other
  port benches', step det_clk in 455 ps halves and run at 0.910 ns.
- detector's sign-off draw ran before point 30 of the reset pulse bench
  was added; revision B's port draws were made again with it, detector's
  were not (runs/032).
- One survivor of revision B's seed-3 port draw has no test: state bit 1
  stuck at 0 where PENDING raises the request would, by reading, hang the
  port at a det_clk reset on the next edge (tb/README.rst).
- The compact tops keep +10.3 ps of setup at SS in sign-off, on ext_ready
  into the extrinsic FIFO's output register, which sign-off reads about
  10 ps slower than the router does; the top's route repair keeps 20 ps in
  hand for it (runs/032).
- The compact ECO engine keeps +18.1 ps of setup at SS, 13.7 ps less than
  the compact engine, since the patch's compare lies on the first-step
  path into the timing-error registers (runs/026).
- The tops of releases 1.0 to 1.4 carry the register port as released and
  cannot be rebuilt from this tree; make release-gds checks the engines of
  those releases only.

## Build and test

The project needs the sign-off command `signoff`, OpenROAD with its flow
scripts for ASAP7, Verilator, KLayout's Python module and Python 3 with
numpy and pytest. Synthesis, placement and routing, simulation and
equivalence use the team's tools, listed with their steps in
[tools/README.rst](tools/README.rst).

The test command, which CI runs, is `make ci`: the model's tests, the
benches (the reset window, port drop, register map and reset pulse benches
among them), and the base, grade, compact derivative and low-power
revision through detailed routing with the route gate, equivalence and the
ECO stages, the compact derivative's ECO stage included.

| Command | What it does |
|---|---|
| `make signoff` | every part to GDS, the eleven sign-off runs, every own check, the hand-off folders |
| `make GRADE=1100 ...`, `make GRADE=compact ...`, `make GRADE=lp ...` | any target for the 1.1 GHz grade, the compact derivative or the low-power revision |
| `make eco`, `make GRADE=compact eco`, `make revb` | the ECO revision's patched layouts in both outlines, revision B's |
| `make handoff` | hand-off folders under build/handoff (doc/integration.rst) |
| `make release-gds` | the engines' GDS against each release's checksums |
| `make check LEVEL=...` | a placed level against the floorplan and scan targets |

The other targets stand in the Makefile. doc/ holds the specification,
interface, integration notes, design review and release history.
