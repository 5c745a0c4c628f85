.. ==========================================================================
.. 003-top-scan-order.rst -- scan order and scan_en budget at the top
.. ==========================================================================

=================================
003 Scan order at the top level
=================================

The first three top-level placements missed the clock on paths that scan
made, not on the design's own logic.

==================================================  ==========  ==========
Run                                                 Func WNS    Flow WNS
==================================================  ==========  ==========
chains in location order, engines last              -205.3 ps   -205.3 ps
engines first, scan_out on the engine's east edge   +11.1 ps    -183.0 ps
scan_en at a tenth of the period at both levels     +25.9 ps    -216.4 ps
scan_en at a tenth at the top, half in the engine   -38.0 ps    -38.0 ps
chains walked along bands of rows                   +60.9 ps    +60.9 ps
==================================================  ==========  ==========

Func is signoff's mode, with scan_en held at 0. The flow's own mode leaves
scan_en free at det_clk. The engine's RTL moved on between some of these
runs, so only the paths named below compare.

Findings
========

1. Each chain ended on engine 3, at the east end, and its output crossed
   the die to scan_out on the west edge. The engine now puts scan_out on its
   east edge, facing the next engine's scan_in across the gap. Each chain
   enters the engines first, in lane order, and then walks the top's flops
   back to the west.
2. In the flow's own mode scan_en reached engine 3 after 476 ps of port
   delay and 330 ps of buffers, leaving nothing for the engine. With a tenth
   of the period at both levels, the engine's view asked for scan_en even
   earlier. scan_en is static in both signoff modes, so it now takes a tenth
   of the period at the top's port, and each engine keeps half.
3. A chain step from the south channel to the north channel loaded
   ``u_advance_control.slot_position[0]`` with 25.5 fF and a 410 ps slew,
   which cost the path to ``windows_inside[1]`` 38 ps. The chains now walk
   bands of rows on a wide die, so that no step crosses the engine row.

After the third change the top reads +60.9 ps at SS and +14.4 ps of hold at
FF, with ideal clocks.
