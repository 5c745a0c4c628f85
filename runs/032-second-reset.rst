.. ==========================================================================
.. 032-second-reset.rst -- a further det_clk reset after a start-up
.. ==========================================================================

================================================
032 A further det_clk reset during the start-up
================================================

Every delivered top did a det-domain access raised a few reg_clk cycles
after det_rst_n rose when a second det_clk reset met it before csr_ack.
The reg side now samples det_rst_n itself, every top was laid out again,
and the eleven configurations were signed off on the result.

Fault
=====

The det side holds cross_idle and cross_live low for 32 det_clk cycles
after its reset (runs/031), and the reg side sees them rise two reg_clk
edges later. An access taken in that time entered PENDING with live_sync
low, so live_seen stayed low and PENDING waited for idle_sync alone. A
second reset that fell before the reg side had seen cross_live high never
showed there. After the second start-up state the request was raised
across on cross_idle and the det side did the access as a new one. In the
ECO revision at 0.952 ns, with det_rst_n low from 1,234.203 to 1,252.712
ns and again from 1,286.967 to 1,312.772 ns, a write of 0x10 to
INIT_OFFSET 3 raised at 1,274.172 ns was done. Writes raised 2 to 5
reg_clk cycles after the rise were done in about one case in four, on both
revisions.

Mend
====

csr_reg_domain now samples det_rst_n at reg_clk (commit 8e62e27).
det_clear has an asynchronous clear from det_rst_n and stays out of the
scan chains like the reset synchronizers, and det_released samples it, so
every det_clk reset shows low at one reg_clk edge at least, however short
it is and whatever cross_live does. det_released rises at the second
reg_clk edge after det_rst_n rises. released_seen takes its level at the
edge that takes an access, so an access raised more than two reg_clk
cycles after the rise has seen the release, and PENDING drops it when
det_released falls before the request goes across. A dropped access is
acknowledged once the reg side has seen cross_live low and then high
again, since cross_live can still read high from before the reset when
det_released falls. live_seen, the det side's start-up drop, csr_ack
cycles and access lengths are unchanged. Revision B's patch was rebased on
the new comment lines.

On a replay of the reported write INIT_OFFSET 3 keeps 28 (with the
released reg side it read 0x10). A scratch sweep of 300 random cases on
each revision (both pulses 1 to 30 cycles, raise 2.1 to 7 reg_clk cycles
after the rise, second fall up to 30 ns after the raise) dropped every
access that was not acknowledged before the second fall, where the
released reg side did 16 of 100. The crossings, structure, equivalence and
RTL checks of sign-off passed on the new base top before the sign-off run.

Bench
=====

tb/reset_pulse_tb.sv gained points 22 to 29 (commit c6cbc2b), written from
the documents: the two reported writes and 788 swept reads and writes of
INIT_OFFSET and TRACK_CTRL raised 2.1 to 7 reg_clk cycles after a first
pulse of 1 to 30 det_clk cycles, with a second pulse of 1 to 30 cycles
falling from 0.3 ns after csr_req up to the earliest edge at which the reg
side can raise the request across. A run holds 4,662 cases (about 15 s).
On copies with the reg side of 15c372c (tests/port/second_pulse_unmended
and its revision B twin) it fails::

    ERROR at 1067726.417 ns: point 22: reads 16 after the write, expected the
      reset value 28, the write was done

=================  ======================  ================================
Copy               Failing points          Failing cases a sweep group
=================  ======================  ================================
base, 0.952 ns     22 to 27                56, 55, 22, 21
base, 0.909 ns     23 to 27                52, 53, 17, 17
B, 0.952 ns        22 to 27                56, 53, 19, 21
B, 0.909 ns        23 to 27                53, 53, 17, 17
mended, all four   none                    none
=================  ======================  ================================

The bench's 0.909 ns runs step det_clk in 455 ps halves at the bench's 1
ps precision, so they run at 0.910 ns, as the other port benches do.
The sweep stops where the request can go across, so a second fall between
that edge and csr_ack is left to the single-pulse points 6 to 21.
tests/port/pulse_unmended.patch now fails only points 24 to 29 on the
base, since the mended reg side drops a PENDING access at the fall before
it can go across; revision B raises its request from IDLE and still fails
points 3 and 6 to 11. The other fault patches of tests/port were rebased
with their changes as before (commit 688caf6), and the port drop, register
map and reset window tests pass unchanged.

csr_ack after a release
=======================

runs/032/ack_after_release.py, with its bench and the simulator command
of tools/flow.mk, reads INIT_OFFSET 3 4,608 times on the mended port at
both periods: falls at 24 reg_clk phases, pulses of 1, 4 and 30 det_clk
cycles, raised 0.25 or 4 ns after the first to eighth reg_clk edge after
the rise. Its output (runs/032/ack_after_release.txt) gives interface
2.3's sentence:

=========  =======  ===========  ===========  ==============================
Revision   det_clk  Table cycle  Latest ack   Extra cycles up to a raise at
=========  =======  ===========  ===========  ==============================
base       0.952    5            10           4.69 reg_clk cycles
base       0.909    5            10           4.56 reg_clk cycles
B          0.952    4            10           5.69 reg_clk cycles
B          0.909    4            10           5.56 reg_clk cycles
=========  =======  ===========  ===========  ==============================

Layout
======

Every top was laid out again from commit 2347267 with the scripts of
runs/031. Revision B's ECO stage applied to the grade's new top unchanged
(six cells, hold on the changed endpoints +28.4 ps before routing and
+28.2 ps after). The ECO tops are the base and compact tops with the ECO
engines' GDS merged. No ECO or metal-change script became unneeded, and
the engines' layouts were not rebuilt.

The compact top first routed at +6.0 ps (ext_ready into
u_extrinsic_fifo.out_data[78]), and sign-off's slack check read the same
endpoint at -4.1 ps, the only one of 3,682 to miss::

    setup/func/SS -0.004123 ns (at least 0), ext_ready to
      u_extrinsic_fifo.out_data[78]$_DFFE_PP_/D; 1 of 3682 endpoints miss

detector_compact and detector_eco_compact failed on it. The path runs
from the port through the enable tree of the FIFO's output register. The
grade's top had met the same kind of
mis-correlation with a 20 ps route margin (runs/019), so the compact top's
global-route repair now keeps 20 ps in hand as well (commit 51d1725), and
it routes at +19.6 ps. Only the compact top and its ECO twin were laid out
again for this.

=================  ==========  ===========  ==========
Top                Route, SS   Sign-off,    runs/031
                               SS
=================  ==========  ===========  ==========
base               +26.6 ps    +19.6 ps     +3.2 ps
1.1 GHz grade, B   +37.4 ps    +46.7 ps     +25.3 ps
compact, first     +6.0 ps     -4.1 ps      +40.5 ps
compact            +19.6 ps    +10.3 ps     +40.5 ps
=================  ==========  ===========  ==========

Sign-off
========

make signoff with --record ran on the build of commit 2347267 with the
configurations of commit 4c12fe6, the engines first. Nine runs ended as
below on the first layouts; the two compact runs failed on the slack above,
so make stopped after its runs. The compact top was laid out again, its
two runs were repeated with --record, and the recipe's own checks were run
after them by the recipe's own commands in order.

============================  =======  ======  ==============  =======  ===========
Run                           Verdict  Checks  Setup / hold,   Drop,    DRC windows
                                               ps              %
============================  =======  ======  ==============  =======  ===========
engine                        PASS     28      +34.8 / +8.3    0.35     36 of 156
engine_eco                    PASS     29      +35.3 / +8.3    0.35     36 of 156
engine_1100                   PASS     28      +36.8 / +9.8    0.37     36 of 156
engine_compact                PASS     28      +31.8 / +8.7    0.35     36 of 132
engine_eco_compact            PASS     29      +18.1 / +8.7    0.35     36 of 132
detector                      PASS     29      +19.6 / +10.4   0.93     149 of 742
detector_eco                  PASS     30      +19.6 / +10.4   0.93     149 of 742
detector_1100                 OPEN     28      +46.7 / +9.9    0.96     149 of 742
detector_1100b                PASS     30      +46.7 / +9.9    0.96     149 of 742
detector_compact, first       FAIL     28      -4.1 / +8.6     --       --
detector_eco_compact, first   FAIL     29      -4.1 / +8.6     --       --
detector_compact              PASS     29      +10.3 / +9.8    0.86     130 of 650
detector_eco_compact          PASS     30      +10.3 / +9.8    0.86     130 of 650
============================  =======  ======  ==============  =======  ===========

The second compact runs wrote over the first ones' reports, so their drop
and DRC columns were not kept. detector_1100 is open on its throughput row alone (8,123.9 Mb/s against
8,800, signoff/pending). detector_1100b reads 8,800.9 Mb/s, the others
8,403.4, all at 208 cycles. The worst setup paths are apr_step[7] into
u_apriori_skid.entry[1][80] on the base top and smp_valid into
u_advance_control.firsts_waiting[0] on the grade's. The own checks:

==================  =========  =========  ==========  =============  ============
Top                 Flat, SS   Flat, FF   Port regs   Summed drop    ECO count
                    func       hold       within
==================  =========  =========  ==========  =============  ============
base                +20.4 ps   +8.2 ps    13.9 ps     1.27%          --
ECO                 +21.0 ps   +8.2 ps    13.9 ps     1.27%          104
1.1 GHz grade       +25.4 ps   +9.5 ps    14.6 ps     1.32%          --
revision B          +25.4 ps   +9.5 ps    14.6 ps     1.32%          6 at the top
compact             +12.4 ps   +9.3 ps    16.8 ps     1.20%          --
compact ECO         +16.2 ps   +9.3 ps    16.8 ps     as compact     104
==================  =========  =========  ==========  =============  ============

The route gates, equivalence of every routed netlist, floorplan checks,
scan shift, reset simulation, revision B's checks, window-test,
port-drop-test, register-map-test, reset-pulse-test (with point 30) and
the hand-off folders passed. The compact top's worst sign-off path is again
ext_ready into the FIFO's output register (out_data[66]), at +10.3 ps,
where its route stage reads +19.6 ps on another path.

Mutants
=======

detector's draw, with the port drop, register map and reset pulse benches
as extra benches, catches 29 of 30 mutants and 17 of 20 control mutants;
its survivors are those of tb/README.rst's table (engine_control.sv:102,
advance_control.sv:226, csr_reg_domain.sv:218, engine_backward.sv:44).
That draw ran with the reset pulse bench before point 30. The other top
configurations run the locked bench alone and keep the decode survivor
(csr_reg_domain.sv:113), the drop arm's (line 181) and the one-cycle
start-up check (csr_det_domain.sv:100) beside them.

Revision B's port configuration was drawn with the default seed and seeds 2
and 3 (bench, coverage and mutants), first with the reset pulse bench of
commit c6cbc2b and then with point 30 added:

=======  =============  ===============  ===============  =========================
Seed     All            Control          Before point 30  Survivors at lines
=======  =============  ===============  ===============  =========================
default  28 of 30       17 of 20         28, 17           156, 178, 182, 194 (two)
2        27 of 30       19 of 20         26, 19           156, 227 (three)
3        28 of 30       19 of 20         28, 19           194, 203, 227
=======  =============  ===============  ===============  =========================

Point 30 was added after the first seed-3 draw, read as a missing clear of
live_fell at line 197 that no case could show because each ran after the
run's one reg_clk reset. That reading was wrong on both counts. The
surviving mutant sets live_fell in the drop's first cycle without waiting
for live_sync low, which no port shows (tb/README.rst), and it survives the
second draw too. The bench pulses reg_clk's reset once a run, so points 24
to 29 already make many drops in one reset period and fail on
tests/port/live_fell_kept.patch, the missing clear, as point 30 does. Point
30 stays as a direct test of two drops with a normal access between them.
Line 203 (state bit 1 stuck at 0 where PENDING raises the request)
survives, and by reading a det_clk reset at the next edge would hang the
port; no bench has shown it yet.

Not run
=======

No release run was made. The tops have their sign-off draws of DRC
windows only. detector's mutant draw was not repeated with point 30. The
low-power revision was built only by CI.
