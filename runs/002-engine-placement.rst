.. ==========================================================================
.. 002-engine-placement.rst -- first placement of the full engine
.. ==========================================================================

=======================
002 Engine placement
=======================

The first engine netlist went through floorplan, macro and pin placement,
grid, scan swap, global placement, stitching and repair at the real clock.
Timing was read at SS with scan flops, clock gates, 5% derates and 30 ps of
setup uncertainty, with ideal clocks.

From the timing report::

    level      engine
    mode       func
    corner     SS
    setup_wns  13.6 ps
    setup_tns  0.0 ps
    hold_wns   19.4 ps
    cells      39115
    vt_SL      7222 (18.5%)

The worst path ran from ``u_backward.gamma[370]`` to ``u_backward.beta[109]``.
Repair took the worst slack from -94.5 ps after global placement to +22.8 ps
in the flow's own mode. Placement ended at 58.3% utilization, with SLVT on
18.5% of the instances.

Decision
========

The floorplan, the macro arrangement and the hold room stay as they are.
Later engine runs on newer RTL read +12.2 ps and +18.3 ps.
