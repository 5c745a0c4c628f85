.. ==========================================================================
.. 006-outline.rst -- outline at 57% over the whole top
.. ==========================================================================

=======================
006 Outline
=======================

The first floorplan put 57% in each engine tile and built the top around
the tiles. The channels, the west column and the gaps then came on top, and
the whole outline started at 51.6% (cells, taps and macros of all levels
over the top's core), against the 57% of the specification. The floorplan
check now computes this flat figure at the top and failed on that layout::

    MISS  outline utilization: 51.6% flat against 57% at the start

The tile is now derived from the top: the outline is the 4:1 rectangle whose
core holds four engines and the top's own cells at 57%, and the tiles fill
what the channels and the column leave. Each tile then starts at 65.9%.

==========================  =====================  =====================
Figure                      Before                 After
==========================  =====================  =====================
Top die                     552.852 x 138.240 um   523.206 x 130.950 um
Engine tile                 131.652 x 123.930 um   124.038 x 116.370 um
Outline utilization, flat   51.6%                  57.8%
Engine setup WNS at SS      +20.3 ps               +23.5 ps
Engine hold WNS at FF       +1.5 ps                -9.7 ps
Top setup WNS at SS         +78.1 ps               +70.0 ps
Top hold WNS at FF          +13.6 ps               +8.6 ps
==========================  =====================  =====================

Timing is func mode with ideal clocks. Hold is not repaired before the
clock tree, so the engine's -9.7 ps at FF stays open until then.

The floorplan check also stopped at chain 2 of the top, whose step from
engine 3 back to the west end now carries nine repair buffers. Its walk
through buffers stopped after eight; it now follows up to 64.
