.. ==========================================================================
.. 024-compact-closure.rst -- the compact derivative routed and signed off
.. ==========================================================================

=========================================
024 Closure of the compact derivative
=========================================

After the trial (runs/023) both levels of the compact derivative went on
through the clock tree, detailed routing and the finishing stage, on the
flow of commit cc3d577, with 8 threads. The top's first sign-off run
failed on one DRC rule, which a fix of the GDS merge cured (commit
05782af). The sign-off runs below are those made with ``--record`` on that
layout; the release run that rebuilds them from empty is runs/025.

Routing
=======

Both levels routed without overflow and ended with no router violation:

======================================  =============  =============
Level, route gate (flow's own timing)   Base           Compact
======================================  =============  =============
Engine, router violations               0              0
Engine, setup at SS / hold at FF        +28.6 / +8.2   +29.6 / +8.3
Top, router violations                  0              0
Top, setup at SS / hold at FF           +51.7 / +10.3  +20.5 / +10.0
======================================  =============  =============

The base's figures are those of runs/015. The top's worst setup path is
the one of runs/023, apr_valid into the a priori skid buffer, which the
global-route repair left at -3.9 ps and extracted wires put at +20.5 ps.
Hold at FF stayed at the base's figure at both levels.

A DRC miss from the GDS merge
=============================

The top's first whole sign-off run failed on DRC alone::

    FAIL  drc          3 of 4 items passed, 980 s
            fail rule/M6.AUX.3: 2 of 'M6 may not bend' at (135.66, 117.01) in detector,
            (135.76, 117.01) in detector; stock blocks have none

Both markers are the inner corners of one M5 to M6 supply via in the gap
between engines 0 and 1, where the grid's channel repair ends an M5 strap
inside an M6 strap. The top's database defines that via,
VIA56_3_2_66_58, with an M6 enclosure of +-97 nm in y, which fits the
strap. The engine's DEF defines a via of the same name with +-118 nm. The
GDS merge takes the engine's GDS in whole and joins cells of one name, so
the top's via got both enclosures, and the taller one stood 21 nm out of
the strap. A scan of the merged GDS for inner corners on M4 to M7 found
these two and no other, and none in the base's top. In the base, the
grade and revision B the top and the engine share five via names, each
with the same shapes, so their GDS is right.

The finishing stage now compares the top's via definitions with those of
the block's DEF before it writes the GDS, and gives a via of the top that
the block defines otherwise a name of its own (detector_VIA56_3_2_66_58,
one use), then checks that no wire uses the old name. The top's log::

    via VIA56_3_2_66_58: defined otherwise in build/flow_compact/engine/12_final.def,
    1 uses renamed detector_VIA56_3_2_66_58

The stage ran again for every part. The base, ECO revision, grade and
revision B rebuilt to their released GDS byte for byte (``make
release-gds`` on releases 1.0, 1.1 and 1.2), and the compact engine's GDS
did not change. The top's second run passed DRC on its draw and every
other check.

Sign-off
========

``signoff run signoff/engine_compact.toml -j 6 --record`` and
``signoff run signoff/detector_compact.toml -j 7 --record``::

    SIGNOFF PASS engine_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS detector_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ==============  ==============
Figure                                 Base, runs/018  Compact
=====================================  ==============  ==============
Engine setup at SS / hold at FF        +34.8 / +8.3    +31.8 / +8.7
Top setup at SS / hold at FF           +50.4 / +10.3   +21.8 / +9.9
Top die                                68,825 um2      61,877 um2
Engine placed cells                    41,019          41,857
Engine utilization, routed             67.9%           76.9%
Top cells, placed                      --              9,168
Static drop, engine / top              0.35% / 0.93%   0.35% / 0.86%
Throughput, latency (workload)         8,403.4 Mb/s,   8,403.4 Mb/s,
                                       208 cycles      208 cycles
Port register skew, engine / top       7.0 / 12.6 ps   4.2 / 7.2 ps
Power, workload, estimate              237.5 mW        237.1 mW
Line / branch coverage, top            99.9% / 99.7%   99.9% / 99.7%
Mutants, all / control, top            97% / 85%       97% / 85%
=====================================  ==============  ==============

The top's drop lies below the base's although three bump sites go; the
cause was not traced.

Own checks
==========

Every own check of the derivative passed on this layout:

- floorplan check, both levels, placed and routed: tile 2,110 by 399
  sites, die 61,877.0 um2 under 61,942, height 0.189 um above width / 4,
  outline 64.4% flat placed, SLVT 19.0% of 41,857 engine cells and 12.3%
  of 9,168 top cells routed;
- route gate of both levels, as above;
- equivalence of both routed netlists with the RTL: EQUIVALENT;
- flat timing with the four compact engines: setup +29.95 ps (SS, func),
  hold +9.30 ps (FF, func and shift), port registers within 6.6 ps of their
  mean;
- summed drop: VSS 8.41 mV, 1.20% (engine 2.42 mV and top 5.99 mV), VDD
  7.34 mV, 1.05%, against 2%;
- scan shift: the engine's four chains (1,010, 1,010, 1,010 and 1,009
  flops) and the top's five (4,449, 4,447, 4,447, 4,443 and 65), every one
  as expected;
- hand-off folder build/handoff/compact, both levels checked.

DRC draws
=========

Besides each sign-off run's draw, ``signoff run SIGNOFF.toml --only drc
--seed N -j 3`` (engine) and ``-j 4`` (top) ran on the final GDS of each
level (engine 86897973, top 03bf085e), each with its own ``--out``.
flow/drc_windows.py counts the distinct windows:

============  ==========  =========  ======================  ======
Level         Draws       Result     Windows covered         Share
============  ==========  =========  ======================  ======
engine        seeds 2-7   each pass  94 of 132               71.2%
detector      seeds 2-7   each pass  402 of 650              61.8%
============  ==========  =========  ======================  ======

Each draw reported 3 of 3 items passed, in 424 to 464 s (engine) and
1,343 to 2,018 s (top), beside other runs. The other windows were not
checked.

Released layouts
================

runs/release-1.2.sha256 holds the seven GDS sums of runs/022. ``make
release-gds`` with one character of revision B's sum altered in a copy::

    build/revb/flow/detector/detector.gds: FAILED
    release-gds: /tmp/release-1.2-altered.sha256 not met

The ECO revision's engine patch finds the released reset and the
first-step flag by the load pins that join them (eco_joined_net in
flow/eco_procs.tcl). On the base's routed engine these are net1991 and
net3633, and the rebuilt ECO stage gave the released ECO GDS byte for
byte. Pins on two nets, an unknown instance or pin, or no pins stop the
patch::

    eco: no one net joins u_config._051_/C u_config._057_/A1, they lie on 2 nets:
    net1991 (u_config._051_/C); u_config._013_ (u_config._057_/A1)

The ECO revision in the compact outline is not part of release 1.3.
