.. ==========================================================================
.. 030-port-signoff.rst -- sign-off of every part with the mended port
.. ==========================================================================

====================================================
030 Sign-off of every part with the mended port
====================================================

The layouts of commit f46a15d (runs/029) were signed off again in full,
the engines first, since their configurations list the top's RTL folder
too. One make signoff with --record ran on the build folder of that
commit. Every stage's inputs were unchanged, so every layout was kept,
and the engine GDS matched releases 1.0 to 1.4 byte for byte. The
benches grew while the run went on, and the configurations that read them
were run after the change, so every figure below comes from inputs that
are the same at commit 8dd4f63 and at the commit that carries this
record.

Benches
=======

Three survivors of the mutant draws lay in the mended drop path and in the
address decode. The port drop bench had no read between the reg_clk reset
and a dropped read, so the reset's zero hid a drop that kept csr_rdata.
Nothing read an engine block from 8 to 15, so a decode that ignored
csr_addr[7] passed. In revision B a drop that never cleared its flag, or
one that left PENDING for IDLE while the det side was still in reset,
passed as well.

=========================  =====================================================
Bench                      Added
=========================  =====================================================
port_drop_tb, points       an ID read before the dropped read (13 to 15); a
13 to 18                   later access that must wait after a drop, with no
                           reg_clk reset between (16, 17); a det_clk reset of
                           two cycles (18)
register_map_tb            ID, PORT_STATUS, DET_STATUS, every engine
                           register, blocks 4 to 14, the broadcast addresses,
                           40 other unmapped addresses, csr_ack cycles and
                           access lengths
=========================  =====================================================

Each new check fails on a copy with the fault written as a patch
(tests/port/rdata_kept.patch, decode_bit7.patch,
dropped_kept_revb.patch, dropped_idle_revb.patch) and passes on both
revisions at 0.952 and 0.909 ns (tests/test_port_drop.py,
tests/test_register_map.py). Both benches are extra benches of detector
and of detector_1100b_port. The first entry for revision B's register map
bench gave its period as a second plusargs entry, which sign-off took as a
run of its own without a revision, and the run failed coverage and
mutants; the configuration now takes its own period.

Results
=======

============================  =======  ======  ==============  =======  ===========
Run                           Verdict  Checks  Setup / hold,   Drop,    DRC windows
                                               ps              %
============================  =======  ======  ==============  =======  ===========
engine                        PASS     28      +34.8 / +8.3    0.35     36 of 156
engine_eco                    PASS     29      +35.3 / +8.3    0.35     36 of 156
engine_1100                   PASS     28      +36.8 / +9.8    0.37     36 of 156
engine_compact                PASS     28      +31.8 / +8.7    0.35     36 of 132
engine_eco_compact            PASS     29      +18.1 / +8.7    0.35     36 of 132
detector                      PASS     29      +48.4 / +9.9    0.93     149 of 742
detector_eco                  PASS     30      +48.4 / +9.9    0.93     149 of 742
detector_1100                 OPEN     28      +19.8 / +9.1    0.96     149 of 742
detector_1100b                PASS     30      +19.7 / +9.1    0.96     149 of 742
detector_compact              PASS     29      +0.7 / +9.3     0.86     130 of 650
detector_eco_compact          PASS     30      +0.7 / +9.3     0.86     130 of 650
============================  =======  ======  ==============  =======  ===========

detector_1100 is open on its throughput row alone (8,123.9 Mb/s against
8,800, signoff/pending). detector_1100b reads 8,800.9 Mb/s, the others
8,403.4, all at 208 cycles. detector's line is from its second run, made
after points 16 to 18 were added; the first, with points 1 to 15, also
passed. The compact tops' worst setup path is apr_step[7] into
u_apriori_skid.entry[1][80], a port path, with +17.8 ps in flat timing.

The own checks of the same make passed: flat timing of every revision
(func at SS +30.9, ECO +30.4, grade and revision B +16.0, compact +17.8,
compact ECO +18.2 ps; hold at FF +8.2 to +9.3 ps; port registers within
19.4 ps), summed drop (base 1.27%, grade and revision B 1.32%, compact
1.20%, both ECO revisions as their bases), ECO counts (104 in each
outline, the top DEFs equal to their bases'), revision B's checks, the
route gates, equivalence, floorplan checks, scan shift, reset simulation,
window-test, port-drop-test and the hand-off folders. make exited 0. The
register map bench joined the recipe while the make ran, so it ran on its
own (make register-map-test, both revisions pass).

Mutants
=======

With both extra benches, detector's draw catches 29 of 30 mutants and 17
of 20 control mutants. Its survivors are those of tb/README.rst's table
(engine_control.sv:102, advance_control.sv:226, csr_reg_domain.sv:169,
engine_backward.sv:44). The other top configurations run the locked
bench alone, and their draws keep the decode survivor
(csr_reg_domain.sv:82) and the drop arm's (line 136, 145 in revision B),
which the extra benches catch where detector and detector_1100b_port draw
the same lines.

Revision B's port configuration was drawn with the default seed and
seeds 2 and 3 (bench, coverage and mutants). Before points 16 to 18, seed
2 left a drop that went back to IDLE while the det side was in reset
(line 153) and seed 3 a drop flag that was never cleared (line 146), both
shown by legal traffic; with the final benches both are caught:

=======  =============  ===============  =========================
Seed     All            Control          Survivors at lines
=======  =============  ===============  =========================
default  29 of 30       17 of 20         133, 137, 146, 178
2        27 of 30       20 of 20         178 (three)
3        29 of 30       19 of 20         146, 178
=======  =============  ===============  =========================

Each survivor is a row of tb/README.rst's second table, with the reason
that no port shows it.

Not run
=======

No release run was made. The tops have their sign-off draws of DRC
windows only. The low-power revision was not built again.
