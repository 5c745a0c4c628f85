.. ==========================================================================
.. 005-repair-mode.rst -- setup repair in func mode, scan flops resized
.. ==========================================================================

=======================
005 Repair mode
=======================

Signoff times func with scan_en held at 0. The flow's own mode leaves it
free. Some ASAP7 cells, the full adders among them, then take other arcs,
and the engine read -15.4 ps in func mode where the flow saw +22.3 ps.

==================================================  ===========  ===========
Run                                                 Engine WNS   Top WNS
==================================================  ===========  ===========
all repair in the flow's own mode                   -15.4 ps     +60.9 ps
placement stage wholly in func mode                 +19.2 ps     +67.5 ps
setup repair in func mode, design repair free       +18.1 ps     -56.0 ps
as above, with the scan flops open to resizing      +20.3 ps     +78.1 ps
==================================================  ===========  ===========

All figures are func mode at SS, with ideal clocks.

Findings
========

1. With the whole stage in func mode, repair shrank the scan_en tree,
   which func mode leaves untimed. scan_en then arrived 300 ps late in the
   engine and 960 ps late at engine 3 of the top, through the engine's view.
   The stage now repairs slew and load with scan_en free, repairs setup with
   scan_en held at 0, and repairs slew and load once more.
2. In the flow's own mode scan_en is now cut by a false path. Both signoff
   modes hold it, and only its tree's slew and load matter to the layout.
3. The top's path from ``u_advance_control.slot_position[5]`` to
   ``slots_inside[2]`` missed by 56 ps, its start flop an SDFHx1 driving
   26.1 fF at a 420 ps slew. Repair could not resize scan flops, which the
   synthesis list of unused cells bars. Layout now has a list of its own
   without them, and the path meets with the rest.
