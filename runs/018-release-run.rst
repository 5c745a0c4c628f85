.. ==========================================================================
.. 018-release-run.rst -- release 1.0 in one make signoff from empty
.. ==========================================================================

==================================
018 Release 1.0, one run from empty
==================================

``make signoff THREADS=8 SIGNOFF_OPTIONS=--release`` ran on commit eaf71df
in a fresh clone whose build folder was empty. It built both revisions of
both levels to GDS and views, ran the four sign-off runs with the release
bars (base and ECO streams side by side, seven threads each), every own
script of both revisions and the hand-off folders, and ended with exit 0
after 98 min 46 s. Commit eaf71df differs from the last ECO change
(c8c6af9) only in the README, the run records and the emptied pending
list.

Layout took 7.5 min from empty: the engine and top of the base revision,
ECO synthesis, the ECO stage on the routed engine, the merged ECO top and
the views of all four. The sign-off runs took 80 min (engine runs 26 min,
detector runs 54 min, most of it the top's DRC), and the own scripts and
hand-off folders 11 min.

Verdicts
========

The four runs ended with::

    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS detector: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS detector_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each compared its figures with runs/signoff.csv (record: 16 items at the
engine, 18 at detector_eco), and nothing was open in signoff/pending. Some
lines from the reports::

    detector_eco  PASS  drc    3 of 3 items passed, 3290 s
            note: the deck ran on 149 of the die's 742 windows; --seed draws others
    detector_eco  PASS  goals  5 of 5 items passed, 0 s
    detector_eco  figures: ... power_mw=237.61 setup_slack_ns=0.050432
                  hold_slack_ns=0.010294 ... eco_top_instances=0
    engine        PASS  ir     2 of 2 items passed, 1446 s
            note: static, with ideal supplies: VDD over its 25 pin shapes on M7;
                  VSS over its 23 pin shapes on M7
    engine        figures: ... power_mw=58.127 period_ns=0.952
                  setup_slack_ns=0.03481 hold_slack_ns=0.00828

The figures below are those of the four reports.

==========================  ==========  ==========  ==========  ============
Figure                      engine      detector    engine_eco  detector_eco
==========================  ==========  ==========  ==========  ============
Setup, func SS              +34.8 ps    +50.4 ps    +35.3 ps    +50.4 ps
Hold, FF                    +8.3 ps     +10.3 ps    +8.3 ps     +10.3 ps
Port register skew          7.0 ps      12.6 ps     6.8 ps      12.6 ps
Static drop                 0.35%       0.93%       0.35%       0.93%
Router and DRC violations   0 and 0     0 and 0     0 and 0     0 and 0
Power, workload             58.1 mW     237.5 mW    58.1 mW     237.6 mW
Placed instances            41,019      8,825       41,045      8,825
Cells added or moved        --          --          26 and 0    0 and 0
==========================  ==========  ==========  ==========  ============

Power and drop are estimates, since the memories have typical-only views.

Own scripts
===========

Every own script passed in the same make.

==================================  ==============================================
Script                              Result
==================================  ==============================================
check, engine and top               tile 66.8%, flat 57.7%, aspect 3.997, SLVT
                                    15.9% and 6.6%, every flop on a chain
route gate, engine and top          pass
equiv, engine and top               equivalent
scan shift, engine and top          every chain passes (engine 4, top 5)
flat timing, base                   setup +30.86 ps, hold +8.23 ps, port
                                    registers within 11.0 ps
summed drop, base                   1.27% (VSS), 1.10% (VDD) against 2%
reset simulation, base and ECO      pass
eco-equiv                           equivalent
eco-scan-shift                      every chain passes, new flops in chains
                                    0 to 2 (1,013, 1,016, 1,013, 1,009 flops)
eco-flat-timing                     setup +30.35 ps, hold +8.23 ps
eco-summed-drop                     1.27% (VSS), 1.10% (VDD)
eco-count                           4 x 26 + 0 = 104 of 300, top DEF equal
                                    to the base's
make handoff                        four folders, every check passes
==================================  ==============================================

Reproduction
============

The GDS files of both levels and both revisions built here from empty are
equal byte for byte to those of runs/015, runs/016 and runs/017, so the
release's layouts are the ones those records describe.

Not run
=======

DRC ran on sign-off's draw of windows alone in this make: 149 of the top's
742 windows of about 10 um. Six more draws of the same top GDS then ran
with ``signoff run signoff/detector.toml --only drc --seed N`` for N = 2 to
7, four and three threads each, 61 to 83 min a draw. Each passed (3 of 3
items, no marker outside the rules that stock blocks break), and
flow/drc_windows.py counts the distinct windows over the seven draws::

    distinct windows 471 of 742, 63.5% of the die

The other 271 windows were not checked. The ECO top's GDS had only the
release run's draw.
