.. ==========================================================================
.. 013-grid-and-freeze.rst -- power grid, RTL freeze and whole sign-off runs
.. ==========================================================================

==============================================
013 Power grid, RTL freeze, whole sign-off
==============================================

The static drop was the last open class of both levels (runs/008 and
runs/009). This run rebuilt the grid of both levels, froze the RTL and the
outline, and ran ``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` on
commit 19356d7: both levels from synthesis to GDS and hand-off views, a
whole sign-off run of each, and the own scripts.

Cause
=====

Sign-off feeds the engine at its M7 pins and charges each sample and a
priori memory with about 3.4 mW. Those memories are 5.5 to 14.6 um wide,
and one 0.12 um M5 strap of each net crossed them, so their whole current
ran through it::

    drop/VDD fail 2.6877 % (at most 0.5), 18.8 mV at window[0].u_apr.u_macro

At the top, 1.6 um M9 straps every 21.6 um and M8 every 10.8 um spread each
bump's current, and the engines' M7 pins every 10.8 um carried about two
thirds of what was left (with M7 taken as ideal in an estimate, the top's
drop fell from 9.6 to 3.2 mV). The channel rail beside each tile lay on the
tile grid's halo edge and got no via.

Estimates
=========

Each candidate grid was judged first on a copy of the routed database of
runs/008 or runs/009, with the grid rebuilt and sign-off's own drop script
run on it (VDD unless noted).

======  =====================================  ==============
Level   Grid                                   Drop
======  =====================================  ==============
engine  grid of run 008 rebuilt                2.69%
engine  own M5 and M6 over the small memories  1.08%
engine  and M7 pins every 5.4 um               0.86%
engine  and M6 under the top row               0.67%
engine  and core M5 every 2.7 um               0.31%, VSS 0.38%
top     grid of run 009 rebuilt                4.52%
top     wide M8 and M9, halo of one row        1.37%, VSS 1.42%
top     and engine pins every 5.4 um           0.87%, VSS 0.91%
======  =====================================  ==============

Fix
===

The engine's core grid has M5 straps every 2.7 um and M6 and M7 every
5.4 um. The sample and a priori memories have their own M5 straps of
0.12 um every 0.48 um and M6 every 1.62 um, tied to M7. The top has M8
straps 2 um wide at 6 um and M9 straps 1.7 um wide at 5.4 um, and each
16 um bump pad feeds the three M9 straps of its net under it at five points
each. The grid takes 10.4% of the engine's M5, 11.4% of M6 and 20.1% of M7
(4.6%, 10.7% and 10.0% before), and 66% of the top's M8 and 63% of its M9.

A first version had 0.408 um M5 straps over the memories. The top's DRC
sample then found their via pads, which pdngen drew as tall as the
memories' 96 nm M4 rails, where the GDS has no memory layout to merge them
with::

    rule/M4.W.3: 3084 of 'M4 vertical width may not be an even integer
      multiple of its minimum width' at (194.91, 7.63) in detector
    rule/M4.S.2: 52 of 'Min. horizontal spacing between M4 : 40nm'

With 0.12 um straps the pads are 24 nm tall, as in the core grid.

RTL freeze
==========

The RTL has not changed since commit de94877 (runs/012). The outline is
fixed at the engine core that 57% gave at that commit, 2,233 sites by 424
rows (specification, sections 10.1 and 12).

Results
=======

=============================  ==============  ==============
Figure                         Before          This run
=============================  ==============  ==============
engine drop, worst net         2.69%           0.35%
top drop, worst net            4.65%           0.93%
engine setup, SS               +37.5 ps        +39.0 ps
engine hold, FF                +9.0 ps         +8.9 ps
engine clock skew              11.2 ps         13.0 ps
engine port register skew      5.3 ps          5.0 ps
engine insertion delay, SS     206 ps          205 ps
engine instances placed        40,126          41,030
engine core utilization        67.7%           68.0%
engine power                   58.3 mW         58.5 mW
top setup, SS                  +17.2 ps        +36.8 ps
top hold, FF                   +11.4 ps        +10.2 ps
top power                      238.6 mW        239.2 mW
=============================  ==============  ==============

The engine's run gives SIGNOFF PASS, 28 checks passed. Its DRC ran the
deck on 36 of the die's 156 windows, as sign-off does for a die of this
size.

The top's run gives SIGNOFF PASS, 29 checks passed, with the engine's run
of this commit behind its levels check. Its DRC ran the deck on 149 of the
die's 742 windows. Two more draws of the engine's DRC windows (``--only drc
--seed 2`` and ``--seed 3``) passed too.

The verdict lines of both runs::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    6 of 6 items passed, 57 s
    PASS  grid         7 of 7 items passed, 88 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  placement    4 of 4 items passed, 216 s
    PASS  electrical   13 of 13 items passed, 235 s
    PASS  parasitics   3 of 3 items passed, 236 s
    PASS  slack        36 of 36 items passed, 238 s
    PASS  corners      11 of 11 items passed, 238 s
    PASS  crossings    2 of 2 items passed, 256 s
    PASS  lvs          7 of 7 items passed, 263 s
    PASS  equiv        6 of 6 items passed, 272 s
    PASS  routing      6 of 6 items passed, 666 s
    PASS  bench        15 of 15 items passed, 697 s
    PASS  coverage     3 of 3 items passed, 875 s
    PASS  macros       15 of 15 items passed, 1011 s
    PASS  rtl          7 of 7 items passed, 1056 s
    PASS  gatesim      24 of 24 items passed, 1058 s
    PASS  drc          3 of 3 items passed, 1091 s
    PASS  power        3 of 3 items passed, 1101 s
    PASS  exceptions   3 of 3 items passed, 1140 s
    PASS  clocks       10 of 10 items passed, 1141 s
    PASS  constrained  19 of 19 items passed, 1141 s
    PASS  sdc          20 of 20 items passed, 1141 s
    PASS  ir           2 of 2 items passed, 1186 s
    PASS  mutants      2 of 2 items passed, 1212 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 45 s
    PASS  structure    7 of 7 items passed, 45 s
    PASS  design       14 of 14 items passed, 54 s
    PASS  equiv        6 of 6 items passed, 63 s
    PASS  parasitics   3 of 3 items passed, 66 s
    PASS  electrical   13 of 13 items passed, 67 s
    PASS  slack        42 of 42 items passed, 68 s
    PASS  corners      11 of 11 items passed, 69 s
    PASS  placement    4 of 4 items passed, 100 s
    PASS  grid         7 of 7 items passed, 147 s
    PASS  rtl          6 of 6 items passed, 158 s
    PASS  crossings    8 of 8 items passed, 185 s
    PASS  clocks       16 of 16 items passed, 193 s
    PASS  constrained  19 of 19 items passed, 193 s
    PASS  exceptions   3 of 3 items passed, 194 s
    PASS  sdc          21 of 21 items passed, 196 s
    PASS  bench        16 of 16 items passed, 204 s
    PASS  macros       7 of 7 items passed, 209 s
    PASS  routing      6 of 6 items passed, 498 s
    PASS  gatesim      24 of 24 items passed, 518 s
    PASS  power        4 of 4 items passed, 522 s
    PASS  coverage     3 of 3 items passed, 529 s
    PASS  ir           2 of 2 items passed, 705 s
    PASS  lvs          7 of 7 items passed, 863 s
    PASS  mutants      2 of 2 items passed, 1120 s
    PASS  drc          3 of 3 items passed, 2452 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS detector: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own scripts that ``make signoff`` runs after them all passed:

- floorplan and scan check of both placed levels: engine tile 66.8% and
  SLVT 15.2% of 39,660 cells, top outline 57.7% flat after placement,
  aspect 3.997, SLVT 6.8% of 6,466 cells;
- route gate of both levels: 0 router violations, no negative slack;
- equivalence of both levels' hand-off netlists to the RTL, run by hand
  after make signoff on the same databases (48 s and 4 s);
- scan shift through every chain of both levels;
- flat timing of the top with the four engines: setup +24.9 ps at SS and
  hold +9.2 ps at FF in both modes, port registers within 15.3 ps of
  their mean at SS and 8.7 ps at FF;
- summed drop: 2.34 + 5.38 = 7.72 mV (1.10%) on VDD and 2.42 + 6.53 =
  8.95 mV (1.28%) on VSS, against 14 mV (2%);
- four-state reset simulation of both resets, from an unknown start and
  from a running design.

What was not checked
====================

- Sign-off's DRC samples windows, so a fault in a window that no draw
  took is not excluded.
- The router's own hold figure of the engine fell from 9.1 to 4.5 ps with
  the denser grid. Sign-off reads +8.9 ps.
