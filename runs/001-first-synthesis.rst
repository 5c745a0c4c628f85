.. ==========================================================================
.. 001-first-synthesis.rst -- cell counts by unit at the first synthesis
.. ==========================================================================

=====================
001 First synthesis
=====================

Both levels were synthesized at 0.952 ns on the SS libraries, with every
register kept, no clock gates inferred and the engine kept as a black box
at the top. The count comes from ``flow/cell_count.py`` on the flat netlist.

Engine
======

The first engine netlist held 37,031 cells, 3,733 of them flops, in
8,500 um2 with the ten macros (4,790 um2 of cells). The estimate of the
layout met the clock with 5 ps to spare.

=================  ======  =====
Instance           Cells   Flops
=================  ======  =====
u_forward          14,900    949
u_backward          9,808  1,327
u_warmup            5,445    428
u_llr               5,203    807
engine (own)        1,071     49
u_control             523    149
u_config               60     24
memory wrappers        19      0
u_gate                  2      0
=================  ======  =====

The engine is twice the specification's estimate of 18,000 cells and above
the planned 36,000 of its limits. Synthesis may hold 1.5 times the plan, so
the size check still has room.

Top level
=========

The top level held 5,519 cells besides the four engines, 1,772 of them
flops, at the synthesis of the RTL that reached placement.

=======================  =====  =====
Instance                 Cells  Flops
=======================  =====  =====
u_extrinsic_fifo         1,451    571
u_sample_distributor       770    272
u_sample_skid              519    253
u_csr_det_domain           492    151
u_apriori_distributor      405    140
u_apriori_skid             352    167
u_csr_reg_domain           231     91
u_llr_merge                178     81
u_advance_control          145     40
u_reset_tree                12      6
reset synchronizers          6      4
detector (own)             954      0
=======================  =====  =====

Decision
========

The tile is sized from the engine's cell area with every flop at the size
of its scan twin (5,226 um2 at the latest synthesis), the macros (3,710 um2)
and the taps, at 57%, and shaped so that the top comes out at 4:1 with its
channels. That gives a core of 129.492 x 121.770 um and a tile of
131.652 x 123.930 um.
