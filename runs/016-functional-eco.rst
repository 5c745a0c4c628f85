.. ==========================================================================
.. 016-functional-eco.rst -- suspension field patched into the routed engine
.. ==========================================================================

==============================
016 Functional ECO
==============================

The ECO revision adds the suspension field N to each engine (specification,
section 13). It is made on the base's routed engine of commit f7562f4
(runs/015) by a scripted stage, ``make eco``, with no new placement: the
RTL, model and testbench change as patches in eco/, synthesis of the
patched RTL gives the reference, and flow/eco_stage.tcl applies the netlist
patch eco/engine_layout.tcl to the routed database. The top's netlist and
layout are the base's, merged with the ECO engine's GDS.

Patch
=====

The patch was mapped by hand onto the base netlist, from the registers
that drive each net and a few decodes read back to their registers: the
TRACK_CTRL write enable, a register read, the reset release, the
first-step flag and the tracking gate. The engine gets the following.

=====================================  =====  ==========================================
Logic                                  Cells  Of which spare gates
=====================================  =====  ==========================================
Field register, 3 flops, load and      17     9 of spare_1 (2 OAI22, 2 AND2, 2 OR2,
reset, read-back in TRACK_CTRL 3:1                 3 NOR2)
Three copies of the field, 9 flops,    24     8 of spare_2 (3 NAND2, 2 OR2, 1 INV,
taken at each window's first step                  2 OAI22)
Suspension compare and update gate     11     9 of spare_3 (4 INV, 2 OR2, 2 AND2,
                                                   1 AO21)
=====================================  =====  ==========================================

In all 26 cells are new (12 SDFHx1 scan flops, 8 OAI22, 2 MAJ, 2 OR2, one
AND2 and one NAND3) and 26 spare gates are taken over, so the patch uses 52
cells. The spare gates keep their places and masters; only their inputs
leave the tie cells. Four pins change nets: the D inputs of rdata[3:1], which
now take the field's read-back through an OR, and the output of the
tracking gate's driver, which now feeds the AND with the suspension.

Each new flop takes the clock leaf of the neighbour it stands by and joins
that neighbour's scan chain right after it: the field after track_en, the
window copies after sector_track, and the forward copy after the forward
unit's track_enable. The chains grow from 1,010, 1,010, 1,010 and 1,009 to
1,013, 1,016, 1,013 and 1,009 flops.

Every placed cell of the base is locked while the new cells are legalized
into free sites, so nothing of the base moves; four new cells went more
than 12 rows from their neighbour. Only the 126 nets whose pins changed lose
their wires before the incremental global and detailed route. The stage
takes about half a minute.

Results
=======

The engine's whole sign-off runs of the release (make signoff with
--release on commit 41da478), base before and ECO after. The synthesized
count of the ECO column is that of the resynthesized ECO RTL, which serves
as the reference of the equivalence check; the layout keeps the base's
netlist with the patch.

===========================  ========  ========
Figure                       Before    After
===========================  ========  ========
Setup slack, func, SS (ps)   +34.8     +35.3   
Setup slack, func, TT (ps)   +207.7    +208.0  
Setup slack, func, FF (ps)   +297.6    +297.8  
Setup slack, shift, SS (ps)  +4760.8   +4759.2 
Setup slack, shift, TT (ps)  +4832.7   +4831.4 
Setup slack, shift, FF (ps)  +4869.3   +4869.1 
Hold slack, func, SS (ps)    +25.1     +25.1   
Hold slack, func, TT (ps)    +14.9     +14.9   
Hold slack, func, FF (ps)    +8.3      +8.3    
Hold slack, shift, SS (ps)   +25.1     +25.1   
Hold slack, shift, TT (ps)   +14.9     +14.9   
Hold slack, shift, FF (ps)   +8.3      +8.3    
Synthesized cells            37,528    37,193  
Placed instances             41,019    41,045  
Utilization (%)              67.9      67.9    
Power (mW)                   58.1      58.1    
Static drop (%)              0.35      0.35    
Clock skew (ps)              15.9      15.9    
Port skew (ps)               7.0       6.8     
Router violations            0         0       
DRC violations               0         0       
All levels cells             37,436    37,102  
===========================  ========  ========

Sign-off's frozen check of engine_eco against the base's routed DEF::

    pass ports: 0 changes       pass placement: 0 changes
    pass pins: 0 changes        pass clock_tree: 0 changes
    pass pin_order: 0 changes   pass listed: 0 frozen.except names that
    pass outline: 0 changes          match no change
    note: clock_tree: frozen.except allows 12 changes
    figures: cells_added 26, cells_moved 0, cells_removed 0,
             cells_resized 0, nets_rerouted 128

The twelve excepted changes are the new flops on their clock leaves. The
engine's goal of at most 75 added or moved instances holds at 26, and the
top's frozen check (netlist, placement, clock tree, pins and outline
against the base top) finds no change, so the detector gains 4 x 26 = 104
instances (make eco-count). The equivalence check of sign-off and of
make eco-equiv proves the patched engine equal to the resynthesized ECO
RTL.

The own scripts on the ECO revision, run with the release:

==========================  ================================================
Script                      Result
==========================  ================================================
eco-equiv                   equivalent to the ECO RTL (69 s)
eco-scan-shift, engine      chains of 1,013, 1,016, 1,013 and 1,009 flops,
                            each passes
eco-scan-shift, top         five chains through the four ECO engines pass
eco-flat-timing             setup +30.4 ps SS, hold +8.2 ps FF, port
                            registers within 11.0 ps (base +30.9 and +8.2)
eco-reset-sim               pass, both resets from unknown and running
==========================  ================================================

Spare gates used, per group of 24: spare_1 9, spare_2 8, spare_3 9. The
rest stay tied for a later change.

Not run
=======

No hold buffer was needed or added: the patched engine met hold at every
corner as routed. The top's own layout was not rebuilt, only merged.
