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

Both levels are routed and streamed to GDS at full size at the real clock,
and each has had a whole sign-off run. The design is **not signed off**: the
static drop misses its limits at both levels, and the top still fails its
crossings and structure checks. The figures below come from the runs at
commit 15b981a (runs/008 and runs/009 for the layouts, sign-off's bench,
coverage and mutants for the rest).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 8,400 Mb/s | 8,403.4 Mb/s | bench, workload |
| Latency, last sample to last LLR | at most 210 cycles | 208 cycles | bench, workload |
| Engine setup and hold, routed | not negative, SS and FF | +37.5 ps and +9.0 ps | runs/008 |
| Top setup and hold, routed | not negative, SS and FF | +17.2 ps and +11.4 ps | runs/009 |
| Router and DRC violations | none | 0 and 0 at both levels | runs/008, runs/009 |
| Static drop, engine | at most 0.5% | 2.69% (open) | runs/008 |
| Static drop, top | at most 1.5% | 4.65% (open) | runs/009 |
| Port register skew | within 30 ps of the mean | 5.3 ps engine, 15.9 ps top | runs/008, runs/009 |
| Line and branch coverage | at least 90% | 99.9% and 99.7% | sign-off coverage |
| Mutants caught, all and control | 85% and 70% | top 97% and 85%, engine 97% and 90% | sign-off mutants |
| Engines (N_ENGINES) | 2 to 4, nearest 80,000 placed instances | 4, about 171,000 instances (open) | runs/001 |
| SLVT share | at most 32% of instances | 18.0% engine, 3.3% top, at placement | runs/006 |
| Outline | 4:1 at 57% starting utilization | 522.9 x 131.0 um, 57.8% at placement | runs/006 |
| Power, workload at 0.952 ns | | 238.6 mW, estimate (typical-only macro views) | runs/009 |

Open items are listed in `signoff/pending`, each with its figure. The main
ones:

- Static drop. The engine's memories reach its M7 pins only through M5
  straps every 5.4 um, and the top carries about 3.4 W/mm2 on 1.6 um M8 and
  M9 straps from bumps 43.2 um apart.
- The engine synthesizes to about 37,000 cells against the plan's 18,000,
  so four engines come to about twice the 80,000 placed instances of the
  estimate. Two engines would come nearest to it but would halve the
  throughput below its locked target, so four are used (runs/001).
- The offset update of the specification (section 2.7) moves the offset
  mostly through noise, and tracking gives only a small gain in the
  reference model. The loop gain is open.
- The RTL is not frozen yet, and the ECO revision is not started.

## Use

The project needs the sign-off command `signoff`, OpenROAD with its flow
scripts for ASAP7, Verilator and Python 3 with numpy and pytest. Synthesis,
placement, simulation and equivalence use the team's tools, which
[tools/README.rst](tools/README.rst) lists with the step each one runs.

The test command, which CI runs:

    make ci

It runs the reference model's tests, the testbench, coverage and mutants
through sign-off at both levels, both levels from synthesis to detailed
routing with the early sign-off checks and the floorplan check, and the
scan shift and four-state reset simulations.

| Command | What it does |
|---|---|
| `make place LEVEL=engine` | engine from synthesis to placement |
| `make gds LEVEL=engine` | engine through clock tree and routing to GDS |
| `make gds LEVEL=detector VIEWS_FROM=finish` | top level to GDS, on the routed engine's views |
| `signoff run signoff/LEVEL.toml` | the whole sign-off run of a level |
| `make scan-shift LEVEL=...` | shifts patterns through every scan chain |
| `make reset-sim` | four-state reset simulation of the RTL |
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
