.. ==========================================================================
.. 031-reset-pulse.rst -- short det_clk reset pulses at the register port
.. ==========================================================================

==========================================
031 Short det_clk reset pulses at the port
==========================================

Every delivered top did a det-domain access raised just before a det_clk
reset of a few cycles as a new access after the reset. The det side's
start-up state was made long enough to drop it, every top was laid out
again, and the eleven configurations were signed off on the result.

Fault
=====

The reg side sees the det domain only through its synchronizers. An access
that it takes just before or during a short det_clk reset is raised across
on the idle level from before the reset, by PENDING one edge after IDLE or
at once by revision B's IDLE. cross_live's fall reaches the reg side about
two edges later, when the request has already crossed, and CROSSING does
not look at it. The det side acknowledged without doing only a request
that was high when its start-up check ran, two det_clk cycles after
release. After a pulse of a few cycles that check ran before the request
arrived, and the det side did the access. In the ECO revision at 0.952 ns
a read of INIT_OFFSET 1 holding 0x3C, raised at 353.098 ns with det_rst_n
low from 355.978 to 358.051 ns, returned 0x1C, the value after the reset,
and a write of 0x18 to INIT_OFFSET 0 was done. Revision B did the same for
pulses of one and two cycles.

Mend
====

The det side's start-up state now lasts 32 det_clk cycles after release,
with cross_idle and cross_live low, and a request that is high at its end
is acknowledged without being done (commit 25b60de). The latest request
raised on the stale idle level leaves the reg side two reg_clk edges after
cross_idle falls and reaches the det side's synchronizer within 24 ns of
the fall with a 10 ns reg_clk (shift). The start-up state ends at least 34
cycles after the fall, 30.9 ns at 0.909 ns. A request raised later has
seen the det side in reset and waits for cross_idle, so it is done. The
4-bit cross_live count of runs/029 went into a 5-bit start-up count, and
cross_live now rises with cross_idle. Revision B's patch was rebased on two
new comment lines of csr_reg_domain.sv, with its change as before.

runs/029's first mend had held the start-up state for 16 cycles, and the
locked bench then failed on a settings write raised within two reg_clk
cycles after a fall and not done. The locked bench now accepts either
outcome there, as interface 3 states, and makes such a settings pass
again. The ECO revision's testbench patch was rebased on that bench.

Bench
=====

tb/reset_pulse_tb.sv replays the reported accesses and sweeps reads and
writes of INIT_OFFSET and TRACK_CTRL over 16 raise phases inside the 4 ns
input budget, falls 0.25 to 3.75 ns after csr_req and pulses of 1 to 8
det_clk cycles, 3,872 cases a run (tb/README.rst). On copies with the
released det side (tests/port/pulse_unmended.patch) it fails::

    point 1: reported read of INIT_OFFSET 1 holding 60, raised at 353.098 ns, det_rst_n low from
      355.978 to 358.051 ns, csr_ack at 390.417 ns, 32.4 ns after det_rst_n rose, returns 28,
      expected 0, fail
    ERROR at 57846.417 ns: point 7: write of INIT_OFFSET 0 raised 0.25 ns after reg_clk rose,
      det_rst_n low 0.909 ns from 0.25 ns after csr_req: reads 54 after the write, expected the
      reset value 28, the write was done

=================  ========================  =========================================
Copy               Failing points            Failing cases a sweep group
=================  ========================  =========================================
base, 0.952 ns     all but controls 4, 5     240 at 1 to 3 cycles, 118 at 8 cycles
base, 0.909 ns     all but controls 4, 5     up to 149 at 8 cycles
B, 0.909 ns        3, 6 to 11                61, 29 and 8 at 1, 2 and 3 cycles
B, 0.952 ns        3, 6 to 11                51, 18 and 4 at 1, 2 and 3 cycles
mended, all four   none                      none
=================  ========================  =========================================

The base raises its request one reg_clk edge later than revision B, when
pulses of every swept length have ended, so it fails more often. The
mended port acknowledges every case 49 to 58 ns after det_rst_n rises.
The reset window, port drop and register map benches and the locked
bench pass on both revisions. With cross_live rising together with
cross_idle, tests/port/dropped_idle_revb.patch no longer changes any
outcome, and port drop point 18 passes on it.

Layout
======

Each top was laid out again from commit 25b60de with the scripts of
runs/029. Revision B's ECO stage applied to the grade's new top unchanged
(six cells, hold on the seven changed endpoints +28.8 ps before routing
and +28.5 ps after). The ECO tops are the base and compact tops with the
ECO engines' GDS merged. No ECO or metal-change script became unneeded.
The engines' GDS files are release 1.4's byte for byte (make release-gds
on releases 1.0 to 1.4).

=================  ==========  ===========  ==========
Top                Route, SS   Sign-off,    runs/030
                               SS
=================  ==========  ===========  ==========
base               +6.2 ps     +3.2 ps      +48.4 ps
1.1 GHz grade, B   +23.6 ps    +25.3 ps     +19.7 ps
compact            +34.9 ps    +40.5 ps     +0.7 ps
=================  ==========  ===========  ==========

The worst setup paths are port paths into the skid buffers: apr_step[14]
into u_apriori_skid.entry[0][80] on the base, apr_data[43] into
u_apriori_skid.entry[1][43] on the grade, smp_valid into
u_sample_skid.entry[1][121] on the compact top. The base top's margin fell
by 45 ps with the new placement of the a priori skid against its pins; it
was not laid out a second time.

Sign-off
========

One make signoff with --record ran on the build of commit 25b60de, the
engines first, with the benches and configurations of commit ea2f29d. make
exited 0 after 3 h 11 min. The reset pulse bench joined the recipe after
the make had started, so make reset-pulse-test ran after it, and passed on
both revisions at both periods.

============================  =======  ======  ==============  =======  ===========
Run                           Verdict  Checks  Setup / hold,   Drop,    DRC windows
                                               ps              %
============================  =======  ======  ==============  =======  ===========
engine                        PASS     28      +34.8 / +8.3    0.35     36 of 156
engine_eco                    PASS     29      +35.3 / +8.3    0.35     36 of 156
engine_1100                   PASS     28      +36.8 / +9.8    0.37     36 of 156
engine_compact                PASS     28      +31.8 / +8.7    0.35     36 of 132
engine_eco_compact            PASS     29      +18.1 / +8.7    0.35     36 of 132
detector                      PASS     29      +3.2 / +8.0     0.93     149 of 742
detector_eco                  PASS     30      +3.2 / +8.0     0.93     149 of 742
detector_1100                 OPEN     28      +25.3 / +9.6    0.96     149 of 742
detector_1100b                PASS     30      +25.3 / +9.6    0.96     149 of 742
detector_compact              PASS     29      +40.5 / +9.7    0.89     130 of 650
detector_eco_compact          PASS     30      +40.5 / +9.7    0.89     130 of 650
============================  =======  ======  ==============  =======  ===========

detector_1100 is open on its throughput row alone (8,123.9 Mb/s against
8,800, signoff/pending). detector_1100b reads 8,800.9 Mb/s, the others
8,403.4, all at 208 cycles. The own checks of the same make passed:

==================  =========  =========  ==========  =============  ============
Top                 Flat, SS   Flat, FF   Port regs   Summed drop    ECO count
                    func       hold       within
==================  =========  =========  ==========  =============  ============
base                +3.5 ps    +7.7 ps    11.6 ps     1.27%          --
ECO                 +2.9 ps    +7.7 ps    11.6 ps     1.27%          104
1.1 GHz grade       +27.5 ps   +9.5 ps    13.8 ps     1.32%          --
revision B          +27.5 ps   +9.5 ps    13.8 ps     1.32%          6 at the top
compact             +30.0 ps   +9.3 ps    8.8 ps      1.20%          --
compact ECO         +20.2 ps   +9.3 ps    8.8 ps      as compact     104
==================  =========  =========  ==========  =============  ============

The route gates, equivalence of every routed netlist, floorplan checks,
scan shift, reset simulation, revision B's checks, window-test,
port-drop-test, register-map-test and the twelve hand-off folders passed.
The hand-off views' scan_en arcs at SS stand in integration 9.3.

Mutants
=======

detector's draw, with the port drop, register map and reset pulse benches
as extra benches, catches 29 of 30 mutants and 17 of 20 control mutants;
its survivors are those of tb/README.rst's table (engine_control.sv:102,
advance_control.sv:226, csr_reg_domain.sv:171, engine_backward.sv:44). The
reset pulse bench catches the control mutant that inverts
csr_det_domain.sv:99 (``started``), which makes the start-up check one
cycle long. The other top configurations run the locked bench alone and
keep that mutant beside the decode survivor (csr_reg_domain.sv:82) and the
drop arm's (line 138, 147 in revision B).

Revision B's port configuration, with the reset pulse bench added, was
drawn with the default seed and seeds 2 and 3 (bench, coverage and
mutants):

=======  =============  ===============  =========================
Seed     All            Control          Survivors at lines
=======  =============  ===============  =========================
default  30 of 30       17 of 20         135, 148, 180
2        26 of 30       20 of 20         155, 180 (three)
3        29 of 30       19 of 20         148, 180
=======  =============  ===============  =========================

Line 155 (state bit 0 stuck at 0 where PENDING sees the drop) sends the
dropped access to IDLE, which now sees the det side in reset and returns
to PENDING; seed 2 had drawn it at line 153 before and point 18 caught it.
It is a new row of tb/README.rst's second table with the other survivors.

Not run
=======

No release run was made. The tops have their sign-off draws of DRC
windows only. The base top was not laid out again for more setup margin.
The low-power revision was not built again.
