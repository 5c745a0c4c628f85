.. ==========================================================================
.. 004-checker-demonstration.rst -- the floorplan check on a spoiled DEF
.. ==========================================================================

==============================
004 Floorplan check on misses
==============================

``tests/test_check_floorplan.py`` runs ``flow/check_floorplan.py`` on the
placed engine and on three spoiled copies of it: one with ``smp_word[0]``
moved to the west edge, one with a sample macro turned so that its pins
face north, away from the logic, and one with a scan input cut out of a
chain. The check passes on the placed engine and fails on each copy.

The copy with the moved pin gives::

    checking build/flow/demo/moved_pin.def as the engine
          die 131.652 x 123.930 um, core 15768.2 um2, utilization 58.1%
    MISS  pin sides: smp_word[0] on the west
    1 missed

and exits with 1, where the placed engine passes all 53 items. The test
ends with 4 passed in 13 s. Its first version took 191 s, until the checker
kept the clock port of each clock net instead of tracing it again for every
flop.
