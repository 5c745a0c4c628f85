.. ==========================================================================
.. table.rst -- one line for each run that decided something
.. ==========================================================================

====
Runs
====

WNS and TNS are setup in func mode at SS, and hold is the worst at FF. Up
to run 006 they are with ideal clocks. Routed rows are with the built tree
on extracted wires: the flow's own figures at the route stage, and those of
the whole sign-off run on the sign-off, ECO and release rows (ECO rows
are the ECO revision's). Overflow is the global placer's
last density overflow, or at a route the global router's. DRC counts the
router's markers and those of the sign-off deck. Area is standard cells
without macros, in um2. Levels named _1100 are the 1.1 GHz grade, timed at
0.909 ns; the others at 0.952 ns. Run 019's two detector_1100 route rows are
its attempts 1 and 2. Run 020's detector_1100 row ran without --release,
since its throughput goal is open. Run 021's row is grade revision B's top
after its ECO stage, from its sign-off run with --record. Run 022, the
release run of release 1.2, gave the six rows of run 020 again. Levels named _compact
(detector_comp.) are the compact derivative; run 023's global-route rows
are after the repair at that stage, and its top's DRC count was not taken
before routing. Run 024's detector_compact sign-off row is its second run,
after the GDS merge fix. Run 025, the release run of release 1.3, gave
the rows of runs 022 and 024 again. Levels named engine_eco_c. and
detector_eco_c are engine_eco_compact and detector_eco_compact. Run 026's
first route row is its second attempt, whose setup miss the third
attempt's lookup cured, and its sign-off rows are the runs with --record.
Run 027, the release run of release 1.4, gave the rows of runs 025 and
026's sign-off again. Run 032's first two detector_comp. rows are the
compact top's first layout, whose sign-off failed; the last two are its
second layout with a 20 ps route margin.

=====  ==============  =========  =========  =========  ========  ========  =======  =======
Run    Level           Stage      WNS ps     TNS ps     Hold ps   Overflow  DRC      Area
=====  ==============  =========  =========  =========  ========  ========  =======  =======
001    engine          synthesis  +5 est.    --         --        --        not run  4,790
001    detector        synthesis  +0 est.    --         --        --        not run  --
002    engine          placement  +13.6      0.0        +2.5      0.0998    not run  5,376
003    detector        placement  -205.3     -532.9     +15.9     --        not run  1,179
003    detector        placement  +11.1      0.0        +14.8     --        not run  --
003    detector        placement  +25.9      0.0        -8.7      --        not run  --
003    detector        placement  -38.0      -51.7      +15.7     --        not run  --
003    detector        placement  +60.9      0.0        +14.4     0.0992    not run  1,172
005    engine          placement  -15.4      -42.2      -1.6      --        not run  5,390
005    engine          placement  +19.2      0.0        -1.6      --        not run  5,389
005    detector        placement  +67.5      0.0        +15.7     --        not run  1,164
005    engine          placement  +18.1      0.0        -4.7      0.0983    not run  5,405
005    detector        placement  -56.0      -165.1     +15.7     0.0993    not run  1,157
005    engine          placement  +20.3      0.0        +1.5      0.0994    not run  5,394
005    detector        placement  +78.1      0.0        +13.6     0.0995    not run  1,161
006    engine          placement  +23.5      0.0        -9.7      0.0986    not run  5,411
006    detector        placement  +70.0      0.0        +8.6      0.0983    not run  1,167
007    engine          route      +30.0      0.0        +8.9      0         0        --
008    engine          sign-off   +37.2      0.0        +8.7      --        0        5,595
008    engine          sign-off   +37.5      0.0        +9.0      --        0        5,536
009    detector        route      +23.5      0.0        +10.8     0         0        --
009    detector        sign-off   +17.2      0.0        +11.4     --        0        1,469
012    engine          sign-off   +41.5      0.0        +9.0      --        0        5,608
013    engine          route      +24.9      0.0        +4.5      0         0        --
013    detector        route      +29.1      0.0        +10.4     0         0        --
013    engine          sign-off   +39.0      0.0        +8.9      --        0        5,616
013    detector        sign-off   +36.8      0.0        +10.2     --        0        1,328
015    engine          route      +28.6      0.0        +8.2      0         0        --
015    detector        route      +51.7      0.0        +10.3     0         0        --
015    engine          sign-off   +34.8      0.0        +8.3      --        0        5,599
015    detector        sign-off   +50.4      0.0        +10.3     --        0        1,290
016    engine          ECO        +35.3      0.0        +8.3      --        0        5,605
018    engine          release    +34.8      0.0        +8.3      --        0        5,599
018    detector        release    +50.4      0.0        +10.3     --        0        1,290
018    engine          ECO rel.   +35.3      0.0        +8.3      --        0        5,605
018    detector        ECO rel.   +50.4      0.0        +10.3     --        0        1,290
019    engine_1100     placement  +17.6      0.0        -10.3     0.1000    not run  5,849
019    engine_1100     route      +27.9      0.0        +7.4      0         0        --
019    engine_1100     sign-off   +36.8      0.0        +9.8      --        0        5,993
019    detector_1100   route      +4.1       0.0        +9.4      0         0        --
019    detector_1100   route      +13.9      0.0        +9.2      0         0        --
019    detector_1100   sign-off   +22.8      0.0        +9.9      --        0        1,344
020    engine          release    +34.8      0.0        +8.3      --        0        5,599
020    detector        release    +50.4      0.0        +10.3     --        0        1,290
020    engine          ECO rel.   +35.3      0.0        +8.3      --        0        5,605
020    detector        ECO rel.   +50.4      0.0        +10.3     --        0        1,290
020    engine_1100     release    +36.8      0.0        +9.8      --        0        5,993
020    detector_1100   release    +22.8      0.0        +9.9      --        0        1,344
021    detector_1100b  ECO        +22.8      0.0        +9.9      --        0        1,345
022    detector_1100b  release    +22.8      0.0        +9.9      --        0        1,345
023    engine_compact  placement  +13.3      0.0        -10.4     0.0986    not run  5,471
023    engine_compact  glob. rt.  +17.4      0.0        +9.3      0         not run  --
023    detector_comp.  glob. rt.  -3.9       --         +9.3      0         not run  --
024    engine_compact  route      +29.6      0.0        +8.3      0         0        --
024    detector_comp.  route      +20.5      0.0        +10.0     0         0        --
024    engine_compact  sign-off   +31.8      0.0        +8.7      --        0        5,671
024    detector_comp.  sign-off   +21.8      0.0        +9.9      --        0        1,330
025    engine_compact  release    +31.8      0.0        +8.7      --        0        5,671
025    detector_comp.  release    +21.8      0.0        +9.9      --        0        1,330
026    engine_eco_c.   ECO route  -32.1      --         +8.3      --        0        --
026    engine_eco_c.   ECO route  +9.3       0.0        +8.3      --        0        --
026    engine_eco_c.   sign-off   +18.1      0.0        +8.7      --        0        5,677
026    detector_eco_c  sign-off   +21.8      0.0        +9.9      --        0        1,330
027    engine_eco_c.   release    +18.1      0.0        +8.7      --        0        5,677
027    detector_eco_c  release    +21.8      0.0        +9.9      --        0        1,330
028    engine_lp       route      +30.6      0.0        +8.5      0         0        --
028    engine_lp       sign-off   +23.2      --         +7.9      --        not run  --
028    detector_lp     route      +27.7      0.0        +9.8      0         0        --
029    detector        route      +43.2      0.0        +10.1     0         0        --
029    detector        sign-off   +48.4      0.0        +9.9      --        0        1,352
029    detector_1100   route      +18.8      0.0        +8.9      0         0        --
029    detector_1100b  slack chk  +19.7      --         +9.1      --        not run  --
029    detector_comp.  route      +13.0      0.0        +9.5      0         0        --
029    detector_comp.  slack chk  +0.7       --         +9.3      --        not run  --
030    detector        sign-off   +48.4      0.0        +9.9      --        0        1,352
030    detector_1100   sign-off   +19.8      0.0        +9.1      --        0        1,371
030    detector_1100b  sign-off   +19.7      0.0        +9.1      --        0        1,372
030    detector_comp.  sign-off   +0.7       0.0        +9.3      --        0        1,346
031    detector        route      +6.2       0.0        +7.6      --        0        --
031    detector        sign-off   +3.2       0.0        +8.0      --        0        1,338
031    detector_1100   route      +23.6      0.0        +9.3      --        0        --
031    detector_1100   sign-off   +25.3      0.0        +9.6      --        0        1,372
031    detector_1100b  sign-off   +25.3      0.0        +9.6      --        0        1,373
031    detector_comp.  route      +34.9      0.0        +9.7      --        0        --
031    detector_comp.  sign-off   +40.5      0.0        +9.7      --        0        1,323
032    detector        route      +26.6      0.0        +10.7     --        0        --
032    detector        sign-off   +19.6      0.0        +10.4     --        0        1,322
032    detector_1100   route      +37.4      0.0        +9.5      --        0        --
032    detector_1100   sign-off   +46.7      0.0        +9.9      --        0        1,327
032    detector_1100b  sign-off   +46.7      0.0        +9.9      --        0        1,328
032    detector_comp.  route      +6.0       0.0        +8.6      --        0        --
032    detector_comp.  sign-off   -4.1       -4.1       +8.6      --        0        --
032    detector_comp.  route      +19.6      0.0        +9.8      --        0        --
032    detector_comp.  sign-off   +10.3      0.0        +9.8      --        0        1,319
=====  ==============  =========  =========  =========  ========  ========  =======  =======

A dash marks a figure that the run's reports did not keep. Runs 003 and 005
took newer RTL as it came, so their rows compare only along the paths that
their records name.
