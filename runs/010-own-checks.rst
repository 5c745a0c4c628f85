.. ==========================================================================
.. 010-own-checks.rst -- scan shift and four-state reset simulation
.. ==========================================================================

==========================================
010 Scan shift and reset simulation
==========================================

Two checks of our own, run on the placed databases and on the RTL as they
stood. Neither rebuilds a stage.

Scan shift
==========

``make scan-shift LEVEL=engine`` and ``make scan-shift LEVEL=detector``
(flow/scan_shift.py, THREADS=3). Each copies the placed DEF and the stitch
record into ``build/own/scan_shift/LEVEL``, writes the netlist with
OpenROAD's write_verilog (flow/scan_netlist.tcl), compares the netlist's
chains with the record, and simulates it in Verilator with scan_en high,
both clocks at 100 MHz and a random start state. Each chain gets a walking
one, an alternating run and a walking zero, each 16 cycles longer than the
longest chain, and each chain a different gap between them.

=========  ======================  ===================
Level      DEF, sha256             Stitch record
=========  ======================  ===================
engine     913150764cc2d1e7        2f7402e2f598f50f
detector   64c75aa365ca1400        11fb25003ae451b2
=========  ======================  ===================

The combinational cells come from the kit's models in
``$FLOW_HOME/platforms/asap7/verilog/stdcell``, with the L and SL flavours
mapped onto the RVT models of the same function. The sequential cells come
from the kit's SEQ Liberty at run time. The kit's own flop models are table
primitives that change their output at once: in the first engine run every
chain raced through flops on the same edge and showed about half its length
(514, 518, 513 and 493 flops against 1009 and 1008).

The top's netlist with the four engine netlists linked in made 178 C++
files, of which Verilator had compiled 3 some six minutes later. The top
therefore runs with a behavioural stand-in for each engine, of the chain
lengths and inversions traced in the engine's own netlist; the output says
so. Each chain of that netlist is simulated in full at LEVEL=engine.

=========  ========  =========================  ========  =============  ========
Level      Chain     Elements                   Length    Polarity       Result
=========  ========  =========================  ========  =============  ========
engine     0         1009 flops                 1009      inverting      pass
engine     1         1008 flops                 1008      not inverting  pass
engine     2         1008 flops                 1008      not inverting  pass
engine     3         1008 flops                 1008      not inverting  pass
detector   0         422 flops, 4 engines       4458      not inverting  pass
detector   1         420 flops, 4 engines       4452      not inverting  pass
detector   2         420 flops, 4 engines       4452      not inverting  pass
detector   3         420 flops, 4 engines       4452      not inverting  pass
detector   4         91 flops (reg_clk)         91        inverting      pass
=========  ========  =========================  ========  =============  ========

Length and polarity were seen as expected on every chain, over 4,146 to
4,147 compared cycles of 5,154 at the engine and 17,950 to 22,317 of 22,407
at the top. The engine took 313 s, 303 s of it building; the top took 58 s
and 69 s in two runs.

tests/test_scan_shift.py reconnects the SI pin of the eleventh flop of top
chain 4 to the output of the ninth. The check then fails that chain alone::

    chain 4 reg_clk: 91 flops, expected 91 inverting, seen 90 not inverting,
    22317 cycles compared; netlist against the record: chain 4 breaks after
    u_csr_reg_domain.csr_rdata[21]$_SDFFE_PP0P_ ...: FAIL

Reset simulation
================

``make reset-sim`` (flow/reset_sim.py with flow/reset_bench.sv) runs the
RTL of design.json, the macro models and the kit's ICGx1_ASAP7_75t_R model
in four states, with every register and memory unknown at the start and
every input held known. det_rst_n falls at time zero with the reg domain
left unknown; reg_rst_n then falls on the still unknown reg domain; each
reset then comes once more on a running design. Each is held for six cycles
of its clock. Outputs are counted from the second edge after the reset
falls (interface, section 5) and for 24 cycles after release. The run takes
about a second.

===========  ========  ===========================================  ============================
Reset        Start     smp_ready, apr_ready, ext_valid, csr_ack     ext_step, ext_data
===========  ========  ===========================================  ============================
det_rst_n    unknown   low in reset, known throughout               unknown in 28 of 28 cycles
reg_rst_n    unknown   low in reset, known throughout               unknown in 254 of 254 cycles
det_rst_n    running   low in reset, known throughout               unknown in 30 of 30 cycles
reg_rst_n    running   low in reset, known throughout               unknown in 256 of 256 cycles
===========  ========  ===========================================  ============================

ext_valid was low in every counted cycle. The first run failed on the
unknown payload, since the interface then named no value for ext_step and
ext_data while ext_valid is low. They are data behind the extrinsic skid
FIFO, whose 571 storage flops carry no reset, so the interface now states
that the payload is undefined while ext_valid is low, as csr_rdata is
without csr_ack. The check prints the payload's count and passes on the
control outputs alone.

tests/test_reset_sim.py removes the reset of in_ready from a copy of
skid_buffer.sv under build/own. The first det_rst_n line then fails on the
control outputs as well::

    smp_ready unknown in 9 of 28 cycles; apr_ready unknown in 9 of 28 cycles;
    ... smp_ready not low in 4 of 4 reset cycles; apr_ready not low in 4 of 4
    reset cycles

What stays open
===============

- The extrinsic payload after reset, above.
- The top runs its engines as stand-ins; a linked run needs a faster build
  or more threads.
- The simulation checks each chain's length and polarity, and the netlist's
  order is compared with the stitch record; capture of functional data with
  scan_en low is not checked.
