.. ==========================================================================
.. 011-flat-timing.rst -- hand-off views, flat timing and summed drop
.. ==========================================================================

==============================================
011 Hand-off views, flat timing, summed drop
==============================================

The routed engine and top, as copies of their final databases in
``build/h_flat``. Their DEFs are the ones that the whole sign-off runs
cited in runs/009 read (sha256 a2b7ea9bdc3255f7 for the engine and
c3f563512199fb71 for the top). No stage was rebuilt.

Hand-off views
==============

``make LEVEL=engine handoff`` and ``make LEVEL=detector handoff`` (stage
``13_handoff``, flow/handoff.tcl, BUILD=build/h_flat, THREADS=4, with
``-o finish`` so that the copied databases stand). Each writes into
``handoff/`` the netlist without fillers and taps, the same with supply
pins, one SPEF for each of SS, FF and TT, and the SDC of the func and shift
modes. The extraction rules hold a single model, so one extraction serves
all three corners and the three SPEFs are equal. The SDCs are read once the
timer sees the extracted wires. Each came out equal, line for line, to the
SDC written by a session that reads the SPEF before its only read_sdc.

=========  ============  ==================  ========  =======
Level      Nets in SPEF  Netlist instances   Session   Memory
=========  ============  ==================  ========  =======
engine     45,993        40,136              13.6 s    673 MB
detector   11,047        10,564 (4 engines)  5.4 s     453 MB
=========  ============  ==================  ========  =======

Flat timing
===========

``make -f Makefile -f flow/own.mk BUILD=build/h_flat THREADS=4
flat-timing`` (flow/flat_timing.tcl). Each session reads the cells and
memories at one corner, the top's netlist and the engine's netlist, which
all four engine instances link to, the top's SPEF and the engine's SPEF for
each instance (read_spef -path), and constraints/detector.sdc in one mode.
The SDC comes after the parasitics, so that its port delays count from the
routed tree, and the top's SPEF is read once more for its set_load.

==========  ======  =========  =========  =======  =============  ========
Mode        Corner  Check      WNS        TNS      Failing ends   Session
==========  ======  =========  =========  =======  =============  ========
func        SS      setup      +13.93 ps  0        0              15.0 s
shift       SS      setup      +4655 ps   0        0              16.8 s
func        FF      hold       +9.14 ps   0        0              15.3 s
shift       FF      hold       +9.14 ps   0        0              17.0 s
==========  ======  =========  =========  =======  =============  ========

The four sessions took 69 s with make, on a machine that other jobs kept
at a load of about 14. In every session 194,102 drivers carried parasitics
and none with a load lacked them. 637 drivers reach nothing and need none.
They are unused adder and memory outputs and 30 buffers on dangling nets at
the top, among them the 12 undriven rebuffers of runs/009. The only
endpoints without a check are the reserved inputs smp_data[127:124], which
reach nothing and are counted apart.

The worst setup path runs from apr_step[9] into the a priori skid buffer,
13.9 ps against 17.2 ps in the top's own sign-off, which reads the engines
by their views. The worst hold path is a scan shift pair inside an engine,
9.1 ps, as in the engine's own sign-off (9.0 ps).

det_clk arrives at the sinks as below, midway between early and late
arrival. On average the engines' flops are clocked between 8 ps before
and 11 ps after the top's at SS, and between 0 and 13 ps after them at
FF.

=====================  ======  ======================  ======================
Sinks                  Count   SS min / mean / max     FF min / mean / max
=====================  ======  ======================  ======================
top flops              1,684   448.4 / 459.0 / 474.5   275.1 / 282.9 / 291.7
engine 0 flops         4,033   464.2 / 469.9 / 476.0   292.3 / 296.2 / 300.7
engine 1 flops         4,033   461.8 / 467.5 / 473.7   289.4 / 293.3 / 297.9
engine 2 flops         4,033   445.3 / 451.0 / 457.1   279.1 / 283.1 / 287.6
engine 3 flops         4,033   452.3 / 458.0 / 464.1   286.3 / 290.2 / 294.7
memories               40      455.7 / 470.5 / 481.6   284.7 / 295.1 / 302.6
=====================  ======  ======================  ======================

Insertion delay over all 17,856 sinks is 445.3 to 481.6 ps at SS and
275.1 to 302.6 ps at FF. The port registers are the top's registers that
the ``smp_``, ``apr_`` and ``ext_`` ports reach through logic alone. There
are 991 of them, 252 in the sample skid buffer, 166 in the a priori skid
buffer, 571 in the extrinsic FIFO and 2 in the advance control. They lie
within 16.3 ps of their mean arrival at SS and 9.1 ps at FF, against the
30 ps that the check allows, and within 15.4 ps and 8.5 ps of the mean
over all the top's flops.

Summed drop
===========

``make -f Makefile -f flow/own.mk BUILD=build/h_flat summed-drop`` with
ENGINE_IR=build/snap/engine_ir, DETECTOR_IR=build/snap/detector_ir and the
report.json of each level's whole sign-off run under build/pd2/so_engine and
build/pd2/so_detector (flow/summed_drop.py). The
worst drop in each CSV equals the figure that its report gives, to the
fourth decimal.

=====  ===========  ==============================  ========  ===========
Net    Engine       Top at the engines              Sum       Budget
=====  ===========  ==============================  ========  ===========
VDD    18.81 mV     31.65 mV at g_engine[2]         50.46 mV  14.00 mV
VSS    17.49 mV     32.56 mV at g_engine[3]         50.05 mV  14.00 mV
=====  ===========  ==============================  ========  ===========

The sums are 7.21% and 7.15% of 0.7 V against 2%, so the check fails, as
the drops of either level alone already do (engine 2.69% and 2.50% against
its 0.5%, top 4.52% and 4.65% against its 1.5%).

The checks on bad inputs
========================

tests/test_flat_timing.py and tests/test_summed_drop.py ran with
FLAT_BUILD=build/h_flat (24 passed). Flat timing failed on each of these
spoiled copies of the views and the SDC.

- det_clk cut from 952.0 to 900.0 ps in a copied SDC. ::

    func   SS  setup  wns   -38.07 ps  tns -12791.20 ps  failing  1713  ...
    FAIL, negative slack, 1713 failing endpoints

- both set_output_delay lines of smp_ready left out of a copied SDC.
  Every session reads ``FAIL, 1 unconstrained endpoints``.
- the first loaded net, driven by u_config.rdata[0], taken out of the
  engine's SPEF. Every session reads ``FAIL, drivers without parasitics``
  with 194,098 annotated drivers, and the log names that driver in each of
  the four engines.
- the resistance of the top's clock leaf net of
  u_sample_skid.entry[0][0] multiplied by 200. SS reads ``FAIL, a port
  register 106.0 ps from the mean``, and FF 123.1 ps with 21 hold failures.
- the engine's FF SPEF missing. The run stops at ``flat_func_FF: missing
  input`` and writes no verdict.

By hand, without its SS SPEF the run stopped at ``flat_func_SS: missing
input``, and a top SPEF cut short ended the first session with STA-1670
and exit code 1.

The verdict on written summaries fails a negative slack, failing or
unconstrained endpoints, unannotated drivers, no annotated driver, no port
register, a port register 30.4 ps from the mean, a field without a number
or without its equals sign, a missing summary, a summary of two lines and
one session's summary in the place of another.
The first version counted no failing endpoints in the cut-period case,
since the report's lines carry the cell and a VIOLATED mark. The session
now stops on a line that it cannot read, and on a negative slack without a
failing endpoint.

The summed drop ran on made-up results, each level written with a
matching report. 3.00 mV in the engine and 6.50 mV at the engines pass,
and 11.50 mV at g_engine[1] on VSS gives 14.50 mV and fails. A CSV whose
worst drop its report does not give, a missing CSV, a voltage of ``nan``
and a top CSV without g_engine[2] each fail and name the file. On the real
copies,
g_engine[1] raised to a 40 mV drop on VDD fails with ``the CSV gives
5.7143 %, its report 4.5216 %``, and a voltage of ``0.7x`` on line 1000 of
the top's VSS CSV with ``line 1000 cannot be read``.

What stays open
===============

- The summed drop fails by more than three times its budget.
- The engine's worst drop counts wherever it lies in the engine, not only
  beside the pins where the top's drop is worst, so the sum is an upper
  bound.
- The three SPEFs of a level are one extraction, since the rules hold one
  model. The corners differ only in their Liberty.
- TT is written but not timed flat, and neither are setup at FF nor hold
  at SS.
- The port registers are found through the netlist. A port path through
  an engine pin would end at the engine's edge and is not counted.
