.. ==========================================================================
.. 017-release.rst -- release 1.0, both revisions signed off
.. ==========================================================================

==============================
017 Release 1.0
==============================

``make signoff THREADS=8 SIGNOFF_OPTIONS=--release`` ran on commit 41da478,
in a separate clone whose build folder a first, stopped attempt had filled
from empty at commit d7f109a; every layout stage was kept by content.
It builds both revisions of both levels to GDS and hand-off views, runs the
base and ECO sign-off runs side by side (engine, then detector, seven
threads each), every own script of both revisions, and the hand-off
folders.

The first attempt stopped at once: a release compares its figures with
runs/signoff.csv and cannot write them in the same run. The base revision's
figures were recorded by runs/015. The ECO revision's were recorded before
this run by a whole engine_eco run with --record and by detector_eco runs
of the figure checks (commit 41da478). A detector_eco run that recorded
while only a partial engine_eco report stood beside it counted the engines
at 0 W; its power figure was recorded again after the whole engine run.

Verdicts
========

The run gave these verdicts::

    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS detector: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL detector_eco (not signed off): 29 passed; failed: frozen, goals

detector_eco failed because its frozen table started from the base top's
DEF, which is the ECO top's DEF byte for byte, and sign-off refuses a start
equal to the final layout (``frozen.start is the final layout itself``);
its goal on cells_added then had no figure. The make stopped there, before
the own scripts and the hand-off folders. The table was changed to compare
the netlist with the base top's hand-off netlist (commits 4ac9633 and
7a42cb5), and on commit 7a42cb5 the rest of make signoff's recipe ran in
the same clone, target by target: the detector_eco run with --release, the
own scripts of both revisions, and make handoff.

That run gave::

    SIGNOFF FAIL detector_eco (not signed off): 30 passed; failed: record
    fail listed: 1 figures are not in runs/signoff.csv (--record writes
         them): eco_top_instances

Every other check passed, frozen (ports, netlist and clock tree with no
change) and the goals included. A run of the frozen and goals checks with
--record then wrote eco_top_instances = 0. The release run of detector_eco
was not repeated, so its release verdict stays open in signoff/pending.
runs/018 then repeated the whole make signoff from an empty build folder,
and every run passed.

Own scripts
===========

==================================  ==============================================
Script                              Result
==================================  ==============================================
check, engine and top               tile 66.8%, flat 57.7%, aspect 3.997, SLVT
                                    15.9% and 6.6%
route gate, engine and top          pass
equiv, engine and top               equivalent
scan shift, engine and top          every chain passes
flat timing, base                   setup +30.9 ps, hold +8.2 ps
summed drop, base                   pass
reset simulation, base and ECO      pass
eco-equiv, eco-scan-shift           equivalent, every chain passes
eco-flat-timing                     setup +30.4 ps, hold +8.2 ps
eco-summed-drop                     1.27% (VSS), 1.10% (VDD), pass
eco-count                           4 x 26 + 0 = 104 of 300, top DEF equal
                                    to the base's, pass
make handoff                        four folders, every check passes
==================================  ==============================================

Reproduction
============

The GDS of both levels and of the ECO engine built in this checkout equal
those of runs/015 and runs/016 byte for byte, from the same commits' stages.

CI
==

CI ran twice on a clean clone with an empty HOME, beside the release's
sign-off runs. The first run (50 min) failed a hand-off test after an ECO
folder default had changed, which was fixed. Its function stream took 38
min (the top's testbench, coverage and mutants alone 23), the layout stream
25 min, and the checkers' tests 12 min after both. The checkers' tests then
moved to the end of the layout stream, and the second run passed in 55 min,
under a heavier load, with the function stream again the longer one (the
top's function checks took 47 min). No run alone on the machine was made.
