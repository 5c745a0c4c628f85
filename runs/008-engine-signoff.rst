.. ==========================================================================
.. 008-engine-signoff.rst -- first whole sign-off runs of the engine
.. ==========================================================================

=======================
008 Engine sign-off
=======================

Two whole runs of ``signoff run signoff/engine.toml -j 8`` on the routed
engine of run 007, in func and shift at SS, TT and FF. Each took about
22 minutes, most of it in the bench and the mutants.

First run
=========

Slack, routing, antennas, DRC, LVS, equivalence, the RTL match, gate-level
simulation and power passed. Four checks failed on the layout itself::

    FAIL  structure   26 constant outputs: cfg_rdata[10], cfg_rdata[11], ... and 21 more
    FAIL  structure   26 unread inputs: cfg_wdata[10], cfg_wdata[11], ... and 21 more
    OPEN  electrical  4 ports meet logic with no buffer or pad between: scan_out[0] ... scan_out[3]
    OPEN  clocks      slew/func/TT: 79.47 ps (at most 60), u_forward.state[14].u_state.metric[2]$_SDFF_PP0_/CLK; 123 of 4033 pins over
    OPEN  ir          drop/VDD: 3.2384 % (at most 0.5), 22.7 mV at window[2].u_smp.u_macro (74.221, 112.224)

The slow clock pins shared leaf nets with the memories: each memory's clock
pin had joined the leaf of its nearest registers after the tree, and its
load slowed that leaf. Each memory now gets a leaf buffer of its own, of the
same cell and on the same parent net as that leaf, so it stays at the
registers' depth. The scan outputs are stitched after global placement,
where the other ports got their buffers; the tree stage now buffers them.
The register bus is 32 bits and the engine's registers 6, so bits 6 to 31
of cfg_rdata read zero and those of cfg_wdata are not read. Both are now
listed under ``[[allow]]`` with that reason.

The static drop is worst at the memories on the north and south edges. Their
M4 rails reach the M7 pins only through the M5 straps at 5.4 um and the M6
straps above. It stays open.

Second run
==========

The second run followed the leaf buffers, the scan output buffers, the
``[[allow]]`` lists and the wider gap between tiles of run 009, which made
the tile 1.6 um narrower. Every check passed but the static drop::

    OPEN  ir     drop/VDD: 2.6877 % (at most 0.5), 18.8 mV at window[0].u_apr.u_macro (47.575, 6.528)
    OPEN  ir     drop/VSS: 2.4981 % (at most 0.5), 17.5 mV at window[0].u_apr.u_macro (47.575, 6.528)

Clock slew at TT fell from 79.5 to 23.1 ps. The verdict still read FAIL,
since the pending rows of the checks that now pass were read at its start,
and each such check's only failing item was its row; those rows are gone.
The run wrote the engine's figures to runs/signoff.csv.

=========================  ===========  ===========
Figure                     First run    Second run
=========================  ===========  ===========
Setup WNS, func SS         +37.2 ps     +37.5 ps
Hold WNS, func FF          +8.7 ps      +9.0 ps
Hold WNS, shift FF         +8.7 ps      +9.0 ps
Clock latency              221.3 ps     206.3 ps
Clock skew                 45.6 ps      11.2 ps
Port skew                  5.4 ps       5.3 ps
Clock slew at TT           79.5 ps      23.1 ps
Static drop, VDD           3.24%        2.69%
Router violations          0            0
DRC violations             0            0
Utilization                67.3%        67.7%
Power                      58.1 mW      58.3 mW
=========================  ===========  ===========

What failed or went unchecked
=============================

The memories have typical views only, so paths through them are estimates,
and their power and drop are what Liberty and the configuration state.
LVS traced metal to the cells' pins and extracted no device; the memories
are black boxes in both decks. DRC ran on 36 of the die's 156 windows.
