.. ==========================================================================
.. 015-closure-and-freeze.rst -- base revision closed again, netlist freeze
.. ==========================================================================

======================================
015 Closure of the base and freeze
======================================

After RTL freeze (runs/013) the base revision took three changes: the
timing-error gain (runs/014), a third group of spare gates at the window
controller, and a keep attribute on the forward unit's step count. This run
rebuilt both levels in the fixed outline and ran ``make signoff THREADS=8
SIGNOFF_OPTIONS=--record`` on commit f7562f4, where the netlist is frozen
(specification, section 12).

Changes
=======

The gain raised delta's range from -3..3 to -5..6, formed in fwd_state as
(8 o - e + 3) >> 3 in place of (16 o - e + 7) >> 4, with one carry chain as
before. The loop's worst path at synthesis, without wires at SS, now ends in
a phase flop at 796 ps, 106 ps before the clock (make loop-budget,
specification section 3.1).

The spare group at the window controller is the third of 24 gates; each
engine now holds 72 spare gates and their tie cells (specification, section
10.6).

While the ECO patch was mapped onto a first routed engine of this round,
fwd_step was missing from the netlist: synthesis drops registers that
nothing reads, and only the ECO reads the step count. A keep attribute on
the port (commit f7562f4) holds its six flops and their increment. The
first run of this round, on commit c717bc4, was stopped for it before the
top's run ended.

Results
=======

The engine's figures from its whole sign-off run, runs/013 before and this
run after. Slack is in ps at every mode and corner.

===========================  ========  ========
Figure                       Before    After
===========================  ========  ========
Setup slack, func, SS (ps)   +39.0     +34.8   
Setup slack, func, TT (ps)   +212.8    +207.7  
Setup slack, func, FF (ps)   +299.5    +297.6  
Setup slack, shift, SS (ps)  +4748.8   +4760.8 
Setup slack, shift, TT (ps)  +4827.3   +4832.7 
Setup slack, shift, FF (ps)  +4861.8   +4869.3 
Hold slack, func, SS (ps)    +22.7     +25.1   
Hold slack, func, TT (ps)    +13.9     +14.9   
Hold slack, func, FF (ps)    +8.9      +8.3    
Hold slack, shift, SS (ps)   +22.7     +25.1   
Hold slack, shift, TT (ps)   +13.9     +14.9   
Hold slack, shift, FF (ps)   +8.9      +8.3    
Synthesized cells            37,368    37,528  
Placed instances             41,030    41,019  
Utilization (%)              68.0      67.9    
Power (mW)                   58.5      58.1    
Static drop (%)              0.35      0.35    
Clock skew (ps)              13.0      15.9    
Port skew (ps)               5.0       7.0     
Router violations            0         0       
DRC violations               0         0       
All levels cells             37,308    37,436  
===========================  ========  ========

The top's figures, in the same way.

===========================  ========  ========
Figure                       Before    After
===========================  ========  ========
Setup slack, func, SS (ps)   +36.8     +50.4   
Setup slack, func, TT (ps)   +158.7    +177.8  
Setup slack, func, FF (ps)   +213.8    +225.1  
Setup slack, shift, SS (ps)  +4670.6   +4668.9 
Setup slack, shift, TT (ps)  +4757.8   +4760.8 
Setup slack, shift, FF (ps)  +4807.5   +4813.5 
Hold slack, func, SS (ps)    +33.4     +27.2   
Hold slack, func, TT (ps)    +16.9     +17.2   
Hold slack, func, FF (ps)    +10.2     +10.3   
Hold slack, shift, SS (ps)   +33.4     +27.2   
Hold slack, shift, TT (ps)   +16.9     +17.2   
Hold slack, shift, FF (ps)   +10.2     +10.3   
Synthesized cells            5,227     5,224   
Placed instances             9,157     8,825   
Utilization (%)              88.9      88.9    
Power (mW)                   239.2     237.5   
Static drop (%)              0.93      0.93    
Clock skew (ps)              24.9      21.1    
Port skew (ps)               15.5      12.6    
Router violations            0         0       
DRC violations               0         0       
All levels cells             154,457   154,966 
===========================  ========  ========

The own scripts of make signoff, on the same layouts:

=================================  ==========================================
Script                             Result
=================================  ==========================================
check, engine                      tile 66.8%, SLVT 15.9% of 39,561 cells
check, top                         flat 57.7%, aspect 3.997, SLVT 6.6%
route gate, engine                 0 DRC, setup +28.6 ps SS, hold +8.2 ps FF
route gate, top                    0 DRC, setup +51.7 ps SS, hold +10.3 ps FF
equiv, engine and top              equivalent (33 s and 4 s)
scan shift, engine and top         every chain passes
flat timing                        setup +30.9 ps SS, hold +8.2 ps FF, port
                                   registers within 11.0 ps of their mean
summed drop                        1.27% (VSS) and 1.10% (VDD), against 2%
reset simulation                   pass, both resets from unknown and running
=================================  ==========================================

Both whole runs give SIGNOFF PASS: the engine with 28 checks passed, the
top with 29, its levels check behind the engine's run of the same GDS and
its goals on the outline (die 68,825 um2) met. The placed instances come to
4 x 41,019 + 8,825 = 172,901. The router's own hold figure at the engine,
+8.2 ps at FF, equals flat timing's; sign-off reads +8.3 ps.

DRC windows
===========

Sign-off's DRC checks a draw of windows on a die of this size: 36 of the
engine's 156 windows of about 10 um and 149 of the top's 742. More draws of
the frozen engine with ``signoff run --only drc --seed N`` passed, and
flow/drc_windows.py counts the distinct windows over them. The figures are
in the README.

Not run
=======

The runs of the stopped round on commit c717bc4 are not recorded.
