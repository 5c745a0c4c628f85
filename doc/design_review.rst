.. ==========================================================================
.. design_review.rst -- review findings and their coverage
.. ==========================================================================

=======================================================
Two-Track Detector: Design Review
=======================================================

1. Scope
========

The implementation plan was reviewed against the requirements before design
work started, by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across the partition boundary and the
corners, the clock and power plans, and the design's own hazards. A second
round of cases on the plan followed (S1 to S5), a third on the closure and
the functional ECO (T1, C1 and E1 to E4), a fourth on the 1.1 GHz speed grade
(G1 to G4), a fifth on the grade's revision B (H1 to H4), a sixth on the
compact derivative (I1 to I4) and a seventh on the ECO revision in the
compact outline (J1 to J3). Each finding that held is listed below
with its fix and the test or run that covers it. No requirement was eased.

Severity is *serious* for a fault that breaks function, throughput or timing
closure, and *minor* for one that costs area or margin.

2. Findings
===========

The table lists every finding with its failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The forward recursion writes word k two cycles after reading sample
       word k, so words 62 and 63 land in the next slot while the backward
       recursion already reads word 63 of the same single-port macro.
     - serious
     - The backward recursion reads its forward buffer d = 2 cycles after
       its own sample and a priori reads, which it delays by d registers
       (specification, section 5.2).
     - Assertion in every macro wrapper that a read and a write never meet;
       every bench run compares steps 62 and 63 of every window.
   * - R2
     - After a sector's last beat with no further input, three windows of
       every share stay in the rotation and the turbo loop deadlocks.
     - serious
     - Drain slots at each slot boundary after the ``last`` marker
       (specification, section 5.4).
     - Bench run ``drain``: one sector, then silence.
   * - R3
     - An a priori ready decided before the sample beat is seen either
       swallows the next sector's a priori beats or loses a step.
     - serious
     - Two-entry skid buffers with ready from the fill level; the advance
       needs an a priori beat only for a sector that takes one.
     - Bench run ``workload``: alternating passes with a priori offered
       early, at full rate.
   * - R4
     - 512 full branch metrics per engine give 45,000 to 60,000 instances,
       and the sizing rule then cuts the engine count and the throughput.
     - serious
     - Per-reader interpolated terms, selected inside the merged loop;
       cells counted unit by unit at trial synthesis.
     - Trial synthesis run record (runs/).
   * - R5
     - Select, 10-bit add, 10-bit compare and 4:1 select take about
       1,285 ps in LVT at SS against 952 ps.
     - serious
     - Merged loop with one-hot phase flops, sign-only carry-save compares,
       sums in parallel and a copy register for the macro write word.
     - Placed timing of the engine at SS; SLVT share check.
   * - R6
     - A synchronous reset with the advance low cannot reach flops behind
       stopped clock gates, so stale state leaves after reset.
     - serious
     - Every clock gate is forced open while its domain's reset is asserted.
     - Bench run ``gate_reset``; four-state reset simulation.
   * - R7
     - A det_clk reset in mid pass two pairs a priori step 3,000 with sample
       step 0 for the rest of the pass, and the decoder cannot see the new
       sector.
     - serious
     - apr_step is compared at every advance with a sticky status bit; a
       priori beats are dropped after reset until apr_step is zero; an
       extrinsic status bit marks the sector's first window.
     - Bench run ``apr_error`` with a reset in mid pass two.
   * - R8
     - Without the new register field the offset-update enable is a
       constant, so synthesis removes it and the ECO must add gates inside
       the loop.
     - serious
     - A tracking-enable flop gates the timing-error term where it is formed,
       outside the loop; the forward unit keeps its own step count.
     - Equivalence of the base netlist keeps the flop; the ECO's instance
       count in its run record.
   * - R9
     - Three engines cannot split a 512-window sector equally.
     - serious
     - Shares may differ by one window; lane valid bits; partial last
       windows padded with idle steps.
     - Bench run ``uneven``.
   * - R10
     - The reviewer added the channel registers' insertion delay to the
       output budget. Port budgets count from the mean clock arrival, so
       this is not a fault; what binds is that every port register lies
       within 30 ps of that mean.
     - none
     - Channel registers on leaf clusters of one balanced trunk.
     - Sign-off clock and slack checks; skew script.
   * - R11
     - The macro views keep 50 ps of hold at FF on about 3,150 inputs, so
       about 4,800 hold buffers were uncounted.
     - minor
     - Counted in the size table; macro halos leave room.
     - Hold at FF in the first full pass.
   * - R12
     - The warm-up phase comes from about 66 steps earlier, and from the
       previous sector in a share's first windows.
     - minor
     - The specification names the forward word and uses the initial offset
       for a share's first window (section 3.2).
     - Bit-exact comparison in every bench run.
   * - R13
     - A register write during traffic lands on a step that the
       synchronizer phase decides.
     - minor
     - Settings are taken with a sector's first beat (section 9).
     - Bench run ``settings``.
   * - S1
     - At a sector's end the next pass's sample beat waits for its a priori
       beat, which the decoder sends only after this pass's last extrinsic
       beat. A drain that needs an empty input never starts.
     - serious
     - A drain slot starts whenever a normal advance is not possible at a
       slot boundary after the ``last`` marker (section 5.4).
     - Bench run ``drain`` with the ``passes`` case.
   * - S2
     - Settings written for sector B took effect at B's first beat, while the
       forward and backward units still worked on A's last windows.
     - serious
     - Settings travel with the sector's windows and each unit switches at
       its own first step of the sector (section 9).
     - Bench run ``settings``, with writes in mid-sector.
   * - S3
     - After a det_clk reset in mid-sector only a priori beats were dropped,
       so the remaining samples paired with the next sector's a priori.
     - serious
     - Samples are also dropped up to the next ``first`` marker, and both
       sources restart at the same sector (interface, section 5).
     - Bench run ``apr_error`` (reset in mid pass two).
   * - S4
     - Without a last-beat marker the detector cannot tell a sector's end
       from a pause in the samples.
     - serious
     - ``last`` and ``lane_last`` markers in the beat-control field; only
       ``last`` starts a drain.
     - Bench run ``pause``.
   * - S5
     - The top's static drop would count only the top's own cells if an
       engine's abstract drew no current.
     - none
     - Not a fault of this flow while the engine's [[macro]] entry names
       the report of the engine's own run of the same GDS: each engine then
       draws that run's power, 58.5 mW with 38.3 mW in its memories (234
       of the top's 239.2 mW in runs/013). Pointed at a report of an
       earlier layout, the top's analysis read 0.30% with the worst points
       in the channels, so the entry follows make signoff's output folder.
     - Top sign-off run (IR 0.93%, runs/013) and the summed-drop script.
   * - T1
     - The offset update (e_0 + e_1 + 8) >> 4 rounds most timing errors to
       zero. In the reference model, tracking gave 57 bit errors against 61
       with a fixed offset at a 0.2-bit drift and noise 10.
     - serious
     - Gain of 1/8 offset step per unit of summed error, derived from the
       error detector's slope and the drift (section 2.7), in the
       specification, the model and the RTL. Netlist freeze followed.
     - tests/test_model.py: tracking 39 against 61 under drift, 25 against
       27 without (runs/014, which also lists the loss over other seeds).
   * - C1
     - Synthesis removed the forward unit's step count, which nothing reads
       in the base revision, so the ECO would have had to rebuild it.
     - serious
     - A keep attribute on fwd_step holds its six flops and increment in
       the base netlist (section 12).
     - The ECO patch reads the kept flops, and the patched engine is
       equivalent to the ECO RTL (engine_eco sign-off, make eco-equiv).
   * - E1
     - The forward step count holds the previous share's count at a share's
       first step, so with N = 1 step 0 of a back-to-back sector was not
       suspended, and after a short partial share the outcome depended on N.
     - serious
     - Step 0 is suspended by the first-step flag, steps 1 to 8N - 1 by the
       count (sections 10.6 and 13.2).
     - ECO bench run ``suspend``: N = 1 and N = 7 in a sector after reset, a
       back-to-back sector and a sector after a 10-step share, against the
       patched model. tests/test_suspend.py fails a model that reads the
       stale count.
   * - E2
     - The 300-instance limit checked per engine would accept 1,200 in the
       detector, since the engine is placed four times.
     - serious
     - The limit counts four times the engine's added and moved instances
       plus the top's own. The patch adds 26 cells an engine in free sites
       and takes over 26 spare gates, so no cell moves.
     - make eco-count on the frozen figures of both ECO sign-off runs, with
       engine_eco's goal of 75 and detector_eco's goal of 0 (runs/016).
   * - E3
     - No spare gates stood beside the window controller, where the field's
       copies go.
     - minor
     - A third group of 24 spare gates at the window controller (section
       10.6), added before netlist freeze.
     - runs/016 lists the spare gates used in each group.
   * - E4
     - The plan's size table and its text gave different counts.
     - minor
     - The specification's size section quotes one run.
     - Specification, section 11 (runs/015).
   * - G1
     - The grade's period and throughput stood only in project files. A
       grade closed at 0.925 ns would pass the base's locked limits of
       0.952 ns and 8,400 Mb/s while it carries about 8.65 Gb/s, short of
       the 8.79 Gb/s that a 2.93 Gb/s stream over three passes needs.
     - serious
     - The grade has locked limits of its own, engine_1100 and
       detector_1100, equal to the base's apart from det_clk at 0.909 ns
       and, at the top, a throughput of at least 8,800 Mb/s, locked before
       the grade's layout work. The grade's configurations include them (specification,
       section 14.1).
     - The lock check in CI; the period and throughput goals of the
       engine_1100 and detector_1100 sign-off runs (runs/019, runs/020).
   * - G2
     - Both SDCs created det_clk at a fixed 952 ps, and the engine's
       half-period budgets, the top's det_clk scan-port budgets and the
       crossing and reset bounds follow from it. The grade had no
       constraints of its own, and the base's 0.476 ns scan-port budget in
       the grade's configuration would fail sign-off's comparison with an
       SDC at 454.5 ps.
     - serious
     - One SDC per level, with the period in DET_CLK_PERIOD_PS, 952 ps by
       default and 909 ps for the grade, set before the SDC is read. The
       grade's configurations state 0.4545 ns. No copy of the SDC is kept
       per grade, since copies drift apart (specification, section 14.2).
     - Base and ECO GDS rebuilt byte for byte against release 1.0
       (runs/020); timing and port-budget checks of engine_1100 and
       detector_1100 against the SDC at 909 ps (runs/019).
   * - G3
     - Synthesized at the grade's period, the forward loop arrives at
       796 ps with +63 ps left, so synthesis does not shorten it. Scan,
       wires and derating took 71 ps after synthesis in the base, and flat
       timing 4 ps more, which leaves an estimated -8 ps in the engine and
       -12 ps flat.
     - serious
     - The grade's synthesis runs det_clk at 834 ps, 75 ps below the
       period, so that the loop arrives at about 784 ps (specification,
       section 14.3).
     - make GRADE=1100 loop-budget before placement; the routed setup slack
       of the engine and of flat timing (runs/019).
   * - G4
     - The goal of 8,800 Mb/s lies 0.01% below 8 bits a cycle at 0.909 ns.
       The testbench computes throughput from the period that it is given,
       so the rounding of the simulated clock does no harm, but the
       workload is not gapless at 0.909 ns. Its host writes each sector's
       settings over the register port at reg_clk 8 ns while the sector
       before streams, four writes no longer fit, and the bench reads
       8,123.9 Mb/s.
     - serious
     - The goal stays at 8,800 Mb/s. Release 1.1 lists the miss in
       signoff/pending, and grade revision B shortens the register access
       to 6 reg_clk cycles, so four writes take 192 ns (specification,
       section 15).
     - The grade's bench in CI and at sign-off, 8,123.9 Mb/s (runs/019,
       runs/020); revision B's bench in CI and detector_1100b's sign-off,
       8,800.9 Mb/s (runs/021).
   * - H1
     - A request raised just after det_rst_n falls is raised across before
       the reg side sees the det domain leave idle, reaches it in reset and
       is acknowledged after the reset without being done, while the
       interface promised that an access made during the reset waits and
       is done. The released revisions have this window about one reg_clk
       cycle wide, and revision B about two.
     - serious
     - The interface (section 3) and the specification (sections 8 and
       15.3) state the window for every revision: a request that rises
       within two reg_clk cycles after det_rst_n falls counts as in flight
       at the reset. The README lists the released revisions' window as a
       weakness.
     - Directed bench tb/reset_window_tb.sv, beside the locked bench, on
       the base and on revision B, each with the outcome it must give
       (make window-test, in CI and in make signoff).
   * - H2
     - The new logic of revision B can give csr_req and the address decode
       a path into cross_req's D input without the hold buffers that the
       top's input paths needed, and the ECO runs no hold repair.
     - serious
     - The new cells take the request and decode from the nets that
       already drive the state flops' D pins, and the ECO stage times hold
       at FF on every changed endpoint before routing and again after it,
       and stops on a miss (specification, section 15.4).
     - The ECO stage's hold reports, +47.2 ps on the D pins and +28.2 ps in
       all before routing; detector_1100b's hold check (runs/021).
   * - H3
     - Nothing checked that release 1.1's GDS stays as released, so a flow
       script changed for revision B could move it unseen.
     - serious
     - Release 1.1's six sums are recorded in runs/release-1.1.sha256, and
       make release-gds checks them with release 1.0's after every build
       that makes those files.
     - make release-gds in make signoff. It caught a first version of the
       shared ECO stage that moved the ECO engine's GDS, and fails with
       one sum altered (runs/021).
   * - H4
     - A frozen check that starts from the grade top's netlist cannot see a
       cell moved by legalization.
     - serious
     - detector_1100b's frozen section starts from the grade top's routed
       DEF and keeps ports, pins, outline, clock tree and placement, and a
       goal counts the cells added, removed and moved, at most 40, none
       moved.
     - detector_1100b's frozen check and goals (runs/021).
   * - I1
     - The floorplan script builds the die from the tile and rounds the
       tile pitch, the west column and the rows up, which adds about 0.6%.
       A tile taken from the capped die of 497.8 x 124.4 um is 2,116 sites
       wide and gives 498.744 x 124.74 um, 62,213 um2, over the cap of
       61,942 um2.
     - serious
     - The tile is set in sites and rows, 2,110 by 399, and the die
       follows from it, 497.124 x 124.470 um, 61,877 um2. The
       specification (section 16.1) derives it in that direction.
     - detector_compact's die-area goal; the floorplan check, which holds
       the tile, the ratio within one row and the cap, and fails on a die
       over the cap (tests/test_check_floorplan.py); runs/023.
   * - I2
     - Release 1.2's GDS was not checked, and the release check ran before
       revision B was built, so a script that only revision B uses could
       move the 1.1 GHz part's GDS unseen.
     - serious
     - runs/022's seven sums are recorded as release 1.2's
       (runs/release-1.2.sha256), and make signoff checks releases 1.0,
       1.1 and 1.2 after revision B's build and again after the
       derivative's.
     - make release-gds in make signoff; it fails with one sum altered
       (runs/024).
   * - I3
     - The ECO revision's engine patch named two nets that the layout
       creates, net1991 (the released reset) and net3633 (the first-step
       flag), numbered in the order the placer buffers nets, so in another
       placement the names point at other nets or none.
     - serious
     - The patch finds both nets by the load pins they join
       (eco_joined_net in flow/eco_procs.tcl), and stops when the pins lie
       on no net or on several. The ECO revision in the compact outline
       was left for release 1.4, whose lookups replace this one (J2).
     - The rebuilt ECO engine's GDS against release 1.0's sums (make
       release-gds); the lookup's failures on wrong pins (runs/024).
   * - I4
     - The hold rooms keep their depths in the smaller tile (574 um2 a
       tile), so the cells start at about 69% of the free area, not 62%,
       and a density of 0.70 leaves 1.5 points over the start.
     - minor
     - Placement density 0.74, five points over the start as in the base,
       derived in the specification (section 16.2). Hold is watched at
       every stage because the placement is denser.
     - The derivative's placement record, 69.0% of the free area at the
       start (runs/023); hold at FF at placement, global route and after
       routing (runs/023, runs/024).
   * - J1
     - The hand-off views are written in the flow's own mode, where scan_en
       is a false path, and the sign-off modes hold it constant, so no view
       has an arc on scan_en and an SoC cannot time the scan enable into
       the capture after a shift. Views written in shift mode would carry
       none either, since that mode holds scan_en at 1.
     - serious
     - Every hand-off folder, the released ones included, gets Liberty at
       SS, TT and FF written from the finished level in func with the case
       on scan_en lifted (flow/handoff_views.tcl), so scan_en has setup and
       hold arcs at det_clk, and the top's views read the engines' hand-off
       views. The views that the flow reads, and every released GDS, stay
       as they were. The check requires the arcs.
     - flow/check_handoff.py on every folder in make signoff. Its tests
       fail a view without the arcs, with one arc, or with arcs on another
       clock (tests/test_check_handoff.py), and a real folder's view with
       the arcs cut out fails (runs/026). make release-gds.
   * - J2
     - The ECO patch finds the released reset by four load pins that share
       one net and the first-step flag by three, and stitches a new flop
       only where the neighbour's output feeds the next scan input
       directly. In the compact engine the flag's loads lie on two nets
       and track_en's chain link passes a hold buffer, so the stage stops.
     - serious
     - Each signal is taken at one named load pin, and the other pins must
       trace back through buffers and inverters to the same driver with
       the same polarity (eco_traced_net in flow/eco_procs.tcl). A new
       flop goes in front of the scan input that its neighbour reaches
       through buffers.
     - The compact ECO stage, where both cases occur, and the lookup
       stopping on a pin of another signal (runs/026). The base ECO GDS
       against release 1.0's sums.
   * - J3
     - The ECO stage runs no hold repair and stops on a miss, and a buffer
       added in the shared layout script would also land in release 1.0's
       ECO engine and move its GDS.
     - minor
     - A hold step behind ECO_HOLD_REPAIR, set for the compact ECO alone,
       puts a hold buffer in front of each changed endpoint that misses at
       FF before routing, lists it with the patch's cells and counts it
       against the 75.
     - The compact ECO stage's hold reports before and after routing and
       engine_eco_compact's count goal. A trial with 22 ps more hold
       uncertainty, in which the step buffers the one endpoint that misses
       (runs/026).
