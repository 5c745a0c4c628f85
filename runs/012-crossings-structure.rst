.. ==========================================================================
.. 012-crossings-structure.rst -- register bus, restitching and spare gates
.. ==========================================================================

==============================================
012 Register bus, restitching and spare gates
==============================================

Three changes that the top's whole sign-off run of runs/009 called for,
then both levels rebuilt from synthesis to GDS and an engine's whole
sign-off run on the result (``build/main``), with the power grid of
runs/008 still in place.

Crossings
=========

Run 009 failed the top's crossing check on 105 crossings without an entry.
104 of them were bits 31 to 6 of the engines' cfg_rdata. The engine ties
them low, so its timing view gives them no arc, and the top reads an engine
output without an arc as asynchronous. The last one was the det domain's
reset state into the reg-domain synchronizer of PORT_STATUS, whose entry
named ``top_rst_n``, an RTL signal that the netlist does not keep::

    unlisted/func fail 105 crossings with no [[crossing]] entry:
      g_engine[3].u_engine.cfg_rdata[9] (asynchronous) to
      u_csr_det_domain.cross_rdata[9] (det_clk), u_reset_tree.leaf[4]
      (det_clk) to u_csr_reg_domain.u_running_sync.first_stage (reg_clk)

The engine register bus is now 6 bits wide, as wide as the engine's widest
register, and the top zero-extends read data to 32 bits (interface,
section 6). The entry names the reset-tree leaf. With the bus narrowed, bits
31 to 6 of csr_wdata reach no register, since no register of the map has a
writable bit above bit 5, and are listed as unread inputs.

Undriven buffers
================

Timing repair in global placement had buffered the synthesized scan
connection from engine 2 to engine 3. The stitch stage then moved both
engine pins to new nets and left 12 buffers with neither driver nor load::

    undriven fail 12 undriven nets and pins: rebuffer590.A, rebuffer591.A,
      rebuffer592.A, rebuffer593.A, rebuffer594.A and 7 more

Each pin that the stitch stage moves now prunes its old net, with the
buffers that drove only that net. Restitched from run 009's global
placement, the top keeps none of the 19 rebuffers that sat on scan nets.

Spare gates
===========

Each engine gets two groups of 24 spare gates with their inputs tied low,
at the centre of the register unit (2.6, 96.3 um) and of the forward unit's
branch-term pipeline (26.4, 97.4 um), before legalization (specification,
section 10.6).

Results
=======

=====================  ==================  ==================
Check                  Run 009             This run
=====================  ==================  ==================
top crossings          FAIL, 105 unlisted  PASS, 8 of 8
top structure          FAIL, 12 undriven   PASS, 7 of 7
engine setup, SS       +37.5 ps            +41.5 ps
engine hold, FF        +9.0 ps             +9.0 ps
engine power           58.3 mW             58.3 mW
engine static drop     2.69%               2.65%
engine instances       40,126              41,083
=====================  ==================  ==================

The engine's whole run passed 28 checks and left only the static drop open,
which runs/013 takes up. Its bench, coverage (99.8% of lines, 99.3% of
branches) and mutants (29 of 30 and 18 of 20) ran on this RTL, as did the
top's (99.9% and 99.7%, 29 of 30 and 17 of 20). The seven surviving mutants
are those of tb/README.rst.

The top's checks here ran with ``--only structure,crossings`` on the top
routed at this RTL. The engine's whole run read the database at its start;
a rebuild of the engine with a trial grid began in the same folder while
it ran, so its drop figure is from the grid of runs/008.
