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

The RTL, the testbench and both levels are placed at full size at the real
clock. Nothing is routed yet, and the design is **not signed off**. The
figures below come from commit `COMMIT`, in the runs named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 8,400 Mb/s | 8,403.4 Mb/s | bench, workload |
| Latency, last sample to last LLR | at most 210 cycles | 208 cycles | bench, workload |
| Engine setup slack at SS, placed | within 5% of 0.952 ns (-48 ps) | +23.5 ps | runs/006 |
| Top setup slack at SS, placed | within 5% of 0.952 ns (-48 ps) | +70.0 ps | runs/006 |
| Line and branch coverage | at least 90% | 99.9% and 99.7% | sign-off coverage |
| Engine hold slack at FF, placed | not negative after repair | -9.7 ps, not repaired yet | runs/006 |
| Mutants caught, all and control | 85% and 70% | 90% and 85% | sign-off mutants |
| Engines (N_ENGINES) | 2 to 4, nearest 80,000 placed instances | 4 (about 164,000 instances; open) | runs/001 |
| SLVT share | at most 32% of instances | 18.0% engine, 3.3% top | runs/006 |
| Outline | 4:1 at 57% starting utilization | 523.2 x 131.0 um, 57.8% after placement | runs/006 |

Open items are listed in `signoff/pending` and `tb/pending`, each with its
figure. The main ones:

- The engine synthesizes to about 37,000 cells against the plan's 18,000,
  so four engines come to about twice the 80,000 placed instances of the
  estimate. Two engines would come nearest to it but would halve the
  throughput below its locked target, so four are used (runs/001).
- The offset update of the specification (section 2.7) moves the offset
  mostly through noise, and tracking gives only a small gain in the
  reference model. The loop gain is open.
- Clock trees, routing, GDS and the whole sign-off run follow.

## Use

The project needs the sign-off command `signoff`, OpenROAD with its flow
scripts for ASAP7, Verilator and Python 3 with numpy and pytest. Synthesis,
placement, simulation and equivalence use the team's tools, which
[tools/README.rst](tools/README.rst) lists with the step each one runs.

The test command, which CI runs:

    bash .ci/run

It runs the reference model's tests, the testbench and mutants through
sign-off, and both levels from synthesis to placement with the early
sign-off checks and the floorplan check.

| Command | What it does |
|---|---|
| `make place LEVEL=engine` | engine from synthesis to placement |
| `make place LEVEL=detector` | top level, with the engine's views |
| `make check LEVEL=...` | placed design against the floorplan and scan targets |
| `make early LEVEL=...` | constraints and taps through sign-off |
| `python3 tests/gen_cases.py` | regenerates tests/cases from the reference model |

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review |
| model/ | bit-exact reference model and channel generator |
| rtl/ | engine, top level and common wrappers |
| macros/ | simulation models of the SRAM macros |
| tb/ | self-checking top-level testbench |
| tests/ | test cases and their generator, model and checker tests |
| constraints/ | SDC by level, with both modes |
| flow/ | floorplan, macros, pins, grid, scan and placement scripts |
| tools/ | what runs the team's tools |
| signoff/ | sign-off configurations, locked limits, open items |
| runs/ | run table and records |
