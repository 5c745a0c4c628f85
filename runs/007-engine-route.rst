.. ==========================================================================
.. 007-engine-route.rst -- engine clock tree, routing and GDS
.. ==========================================================================

=======================
007 Engine routing
=======================

The engine went on from placement through four new stages: the clock tree
with setup and hold repair at SS and FF (9_cts), global routing with repair
(10_global_route), detailed routing with repair on extracted wires
(11_route), and fillers with the GDS (12_final). The memories' clock pins
leave the net before the tree is built and join the leaf net of the nearest
register after it, so no separate macro tree forms. The constraints are read
again once the tree stands, so the port budgets count from its mean arrival.

Turned memories
===============

The first detailed route stopped at once: 464 pins of the turned memories
had no access point. place_macro does not snap a turned macro to its pin
grid (MPL-0036). Placed on the M4 and M5 tracks by hand, the sample memories
routed, but the router then held about 1,800 violations, all at the turned
memories' pin edges::

    4140  north  Lef58EolKeepOut   M4
     504  north  Short             M4
     244  north  Cut Spacing       V4
     204  south  Short             M4
     156  south  Metal Spacing     M4 (supply)

Turned, a memory brings its M4 pins onto the edge on a 0.048 um pitch,
between the ends of its own M4 supply rails. No wire or via reaches them
within the end-of-line rules. Upright, the same pins face along the M4
tracks, as the two forward-metric memories do, which routed clean from the
start. The sample and a priori memories now stand upright along their edges,
the west half mirrored with pins east and the east half upright with pins
west, so every pin edge still faces the middle of the tile with its hold
room beside it. Detailed routing then closed with no violation.

Results
=======

From the stage logs::

    CTS-0901  Latency 241.2 - 244.5 ps, skew 3.2 ps, largest slew at a register 36.3 ps
    CTS-0928  By the timer the registers of det_clk lie 41.1 ps apart, over all ways and edges, derates included
    insertion SS 237.8 ps
    insertion FF 141.3 ps
    RCX-0910  Routed: setup slack 30.031, total 0.000, hold slack 8.868, pins at or over limits 0
    ANT-0002  Found 0 net violations.
    DRT-0199  Number of violations = 0.

=======================  ===================  ===================
Figure                   Turned memories      Upright memories
=======================  ===================  ===================
Setup WNS at SS, routed  not reached          +30.0 ps
Hold WNS at FF, routed   not reached          +8.9 ps
Router violations        about 1,800          0
Antenna violations       not reached          0
Hold buffers             not reached          about 1,570
=======================  ===================  ===================

Slack is the flow's own, in its layout mode, with scan_en free, so hold
covers the shift paths too. The skew that report_clock_skew prints (about
215 ps) is the clock gate's own pin, which the tree reaches early by design.

What stays open
===============

In this run the memories' clock pins sat on the register leaves that they
joined, up to 285 ps at SS, about 47 ps after the register mean; run 008
gives each its own leaf buffer. The specification's section 10.2 still
describes turned memories.
