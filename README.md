# Two-track detector

A two-track timing-tracking soft-output detector for the read channel of a
hard-disk controller SoC, in ASAP7 at 1.05 GHz. It runs windowed max-log
BCJR on the joint 16-state trellis of two adjacent tracks, with a timing
offset carried by every state and updated along its survivor. Four hardened
window engines, each with ten SRAM macros, work in lockstep on the shares of
each sector, between the sample buffer (north) and the LDPC decoder (south).

![Engine tile, placed: sample macros north, a priori macros south, forward-metric macros facing across the central column](doc/images/engine_place.png)

The strip holds four such tiles in lane order (doc/images/detector_place.png).

## Status

Both levels are routed and streamed to GDS at full size at the real clock.
The RTL is frozen at commit de94877, and the outline with it (specification,
sections 10.1 and 12). The whole sign-off runs of both levels give
**SIGNOFF PASS**, and the own scripts pass. Two targets stay open in
`signoff/pending` (below), and the functional ECO revision is not started,
so the job is not done. The figures come from `make signoff` on commit
19356d7 (runs/013), whose layouts later commits do not change.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 8,400 Mb/s | 8,403.4 Mb/s | sign-off bench, workload |
| Latency, last sample to last LLR | at most 210 cycles | 208 cycles | sign-off bench, workload |
| Engine setup and hold, routed | not negative, every mode and corner | +39.0 ps and +8.9 ps | runs/013 |
| Top setup and hold, routed | not negative, every mode and corner | +36.8 ps and +10.2 ps | runs/013 |
| Flat setup and hold, both levels | not negative, func and shift | +24.9 ps and +9.2 ps | runs/013, make flat-timing |
| Router and DRC violations | none | 0 and 0 at both levels | runs/013 |
| Static drop, engine | at most 0.5% | 0.35% | runs/013 |
| Static drop, top | at most 1.5% | 0.93% | runs/013 |
| Static drop, summed | at most 2% | 1.28% | runs/013, make summed-drop |
| Port register skew | within 30 ps of the mean | 5.0 ps engine, 15.5 ps top, 15.3 ps flat | runs/013 |
| Equivalence, routed netlist to RTL | proven | both levels | make equiv |
| Line and branch coverage | at least 90% | engine 99.8% and 99.3%, top 99.9% and 99.7% | sign-off coverage |
| Mutants caught, all and control | 85% and 70% | engine 97% and 90%, top 97% and 85% | sign-off mutants |
| Engines (N_ENGINES) | 2 to 4, nearest 80,000 placed instances | 4, 173,277 placed instances (open) | runs/001, runs/013 |
| SLVT share | at most 32% of instances | 15.2% engine, 6.8% top | runs/013, make check |
| Outline | 4:1 at 57% starting utilization | 524.5 x 131.2 um, 57.7% flat after placement, fixed at RTL freeze | runs/013 |
| Power, workload at 0.952 ns | | 239.2 mW, estimate (typical-only macro views) | runs/013 |

Open items are listed in `signoff/pending`, each with its figure:

- The engine synthesizes to about 37,000 cells against the plan's 18,000,
  so four engines come to about twice the 80,000 placed instances of the
  estimate. Two engines would come nearest to it but would halve the
  throughput below its locked target, so four are used (runs/001).
- The offset update of the specification (section 2.7) moves the offset
  mostly through noise, and tracking gives only a small gain in the
  reference model. The loop gain is open.
- The ECO revision (specification, section 10.6) is not started. The base
  design carries its tracking-enable flop, its step count, the reserved
  field and two groups of spare gates in each engine.
- CI took 32 and 39 minutes in two local runs on a clean clone, each with
  a whole sign-off run beside it on the machine, against the 30 aimed at.
  The failure cases of flat timing take about 4 of them.

## Use

The project needs the sign-off command `signoff`, OpenROAD with its flow
scripts for ASAP7, Verilator and Python 3 with numpy and pytest. Synthesis,
placement, simulation and equivalence use the team's tools, which
[tools/README.rst](tools/README.rst) lists with the step each one runs.

The test command, which CI runs:

    make ci

It runs the reference model's tests, the testbench, coverage and mutants
through sign-off at both levels, both levels from synthesis to detailed
routing with the early sign-off checks, the floorplan check and the gate on
router violations and slack, the equivalence check of both routed netlists,
flat timing, and the scan shift and four-state reset simulations.

| Command | What it does |
|---|---|
| `make signoff` | both levels to GDS and hand-off views, both whole sign-off runs, the own scripts |
| `make place LEVEL=engine` | engine from synthesis to placement |
| `make gds LEVEL=engine` | engine through clock tree and routing to GDS |
| `make gds LEVEL=detector VIEWS_FROM=finish` | top level to GDS, on the routed engine's views |
| `make handoff-views LEVEL=...` | netlist, SPEF and SDC of a finished level |
| `make handoff` | hand-off folders of both revisions in build/handoff, `REVISIONS=base` for one |
| `make equiv LEVEL=...` | proves the hand-off netlist equal to the RTL |
| `make flat-timing` | setup and hold of the top with the four engines, flat |
| `make summed-drop` | engine and top static drop added, from the sign-off runs |
| `make scan-shift LEVEL=...` | shifts patterns through every scan chain |
| `make reset-sim` | four-state reset simulation of the RTL |
| `make check LEVEL=...` | placed design against the floorplan and scan targets |
| `make early LEVEL=...` | constraints and taps through sign-off |
| `python3 tests/gen_cases.py` | regenerates tests/cases from the reference model |

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration, design review |
| model/ | bit-exact reference model and channel generator |
| rtl/ | engine, top level and common wrappers |
| macros/ | simulation models of the SRAM macros |
| tb/ | self-checking top-level testbench |
| tests/ | test cases and their generator, model and checker tests |
| constraints/ | SDC by level, with both modes |
| flow/ | floorplan, grid, scan, placement, routing, hand-off and own check scripts |
| tools/ | what runs the team's tools |
| signoff/ | sign-off configurations, locked limits, open items |
| runs/ | run table, records and sign-off excerpts |
