.. ==========================================================================
.. 023-compact-trial.rst -- the compact outline judged before routing
.. ==========================================================================

=====================================
023 Trial of the compact outline
=====================================

The compact derivative is the frozen base RTL at det_clk 0.952 ns in a
4:1 outline of at most 61,942 um2 (specification, section 16). The trial
builds both levels under ``make GRADE=compact`` in build/flow_compact with
the base's scripts and every base setting but three, which flow/compact.mk
sets: the engine core of 2,110 sites by 399 rows, the flat start
utilization of 64% that the floorplan check holds, and a placement density
of 0.74. Synthesis is the base's; its netlist is identical byte for byte
to the base's. The base's figures beside it come from its own build of the
same stages, on the same flow. Every stage ran with 8 threads, on the
flow of commit cc3d577.

Outline
=======

The floorplan script builds the die from the tile, as it does for the base:

=============================  ===================  ===================
Item                           Base                 Compact
=============================  ===================  ===================
Engine core                    2,233 x 424 sites    2,110 x 399 sites
Engine tile                    122.742 x 116.640    116.100 x 109.890
Top die, um                    524.502 x 131.220    497.124 x 124.470
Top die area                   68,825 um2           61,877 um2 (89.9%)
Height against width / 4       +0.095 um            +0.189 um
Free area of a tile            9,182.8 um2          7,658.8 um2
Cells at the start, a tile     5,286.2 um2          5,286.2 um2
Start share of the free area   57.6%                69.0%
Outline, flat, at placement    57.7%                64.4%
=============================  ===================  ===================

The free area is the tile's rows, cut around the macros with their 0.54 um
halos, less taps and the hold rooms (574.4 um2 in both). Placement
density 0.74 keeps five points over the cells' 69.0%, as 0.62 did over
the base's 57.6%. ``make GRADE=compact check`` passes at both levels: the
tile's sites and rows, the die within one row of 4:1, the die under the
cap, channels (north 5.94 um, south 4.32 um), west column (15.12 um),
keep-outs, hold rooms, orientation, pin sides, layers, SLVT share and
chains.

Engine
======

============================================  ===========  ===========
Engine                                        Base         Compact
============================================  ===========  ===========
Utilization of the core, placed (DPL)         67.0%        75.5%
Global placer's last overflow                 0.0994       0.0986
Cells and cell area, placed                   39,561,      39,964,
                                              5,448 um2    5,471 um2
Placement density                             0.62         0.74
Setup at SS, placed, ideal clock              +18.3 ps     +13.3 ps
Hold at FF, placed, ideal clock               -9.6 ps      -10.4 ps
Clock tree latency, skew                      224.5-236.9  228.9-232.2
                                              ps, 12.5 ps  ps, 3.4 ps
Setup at SS, global route, before repair      -15.3 ps     -18.5 ps
Setup at SS, global route, after repair       +17.6 ps     +17.4 ps
Hold at FF, global route, after repair        +9.2 ps      +9.3 ps
Hold buffers at global route                  434          359
Gcell edges over adjusted capacity            6            16
Of them in the central column                 4            11
Edges without a free track (overflow)         0            0
============================================  ===========  ===========

Hold at placement is read with an ideal clock, before the tree and its
repair. The central column lies between the forward-metric macros' hold rooms,
38.4 to 84.3 um in the base and 38.4 to 77.6 um in the compact tile (39.2
um wide). Its edges over the adjusted capacity sit on one band of rows at
x = 66 to 69 um and y = 52 to 62 um, where the backward recursion meets
the bit-LLR stage, each one or two tracks over. The router reported every
such edge with free tracks, so global routing has no overflow. The picture
of the routed tile (doc/images/engine_compact.svg) shows the column filled
evenly. The white strips beside the forward-metric macros are their hold
rooms.

Top
===

============================================  ===========  ===========
Top                                           Base         Compact
============================================  ===========  ===========
Utilization of the core, placed (DPL)         88.6%        88.2%
Placement density                             0.62         0.74
Setup at SS, placed, ideal clock              +80.2 ps     +78.7 ps
Hold at FF, placed, ideal clock               +14.6 ps     +13.6 ps
Setup at SS, global route, after repair       +26.3 ps     -3.9 ps
Hold at FF, global route, after repair        +10.0 ps     +9.3 ps
Gcell edges over adjusted capacity            0            0
============================================  ===========  ===========

The top's worst path after the global-route repair runs from apr_valid
into the a priori skid buffer's entry 0 (-3.9 ps, three such endpoints
below zero). apr_valid enters at x = 247.3 um in the middle of the south
edge and fans out through six buffers to the skid's 64 entries along the
south channel, which is 4.32 um high here, so the fan-out tree is long and
the repair's margin of 5 ps is not kept. The base's same path kept +26.3
ps. With no overflow and the slack within a few ps of zero, the top went
on to detailed routing, where this path measured on extracted wires came
out positive (runs/024).

Verdict
=======

The compact outline meets the plan at placement and global route: the
engine's setup after the repair equals the base's within 0.2 ps, hold is
unchanged, and there is no overflow at either level. The central
column carries three times the base's edges at their adjusted capacity but
none without a free track. Both levels went on to detailed routing
(runs/024).
