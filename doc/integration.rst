.. ==========================================================================
.. integration.rst -- placing the detector in the SoC
.. ==========================================================================

=======================================================
Two-Track Detector: Integration
=======================================================

1. Overview
===========

The detector is handed to the SoC as one hard block, ``detector``, of
524.502 x 131.220 um in ASAP7. It holds four hardened ``engine`` tiles in
lane order, lane 0 at the west end, between the sample buffer to the north
and the LDPC decoder to the south. Signals use M1 to M7, and M8 and M9
carry the power grid over the whole block. The abstract obstructs M1 to M9
over the whole die, so no SoC wire crosses it.

The block comes in two revisions, base and ECO, which share the top's
netlist, layout and pins and differ inside the engines (section 8). The
interface document gives the ports, transfers and registers, and the
specification the function. This document adds what placing and timing
the block in the SoC needs.

Release 1.1 adds a speed grade of the base revision with det_clk at
1.1 GHz, which differs from the base only in its layout and views
(section 10). Release 1.2 adds the grade's revision B, with a register
access one reg_clk cycle shorter, which is the 1.1 GHz part to integrate
(section 11). Release 1.3 adds the compact derivative, the base revision
in a 4:1 outline of 497.124 x 124.470 um (section 12).

2. Pins
=======

2.1 Signal pins
---------------

Every signal pin lies on the die's edge. The west pins are 84 x 24 nm on
M4, and the north and south pins 24 x 84 nm on M5. The table gives each
group's edge and its stretch along it, with x measured from the west edge.
The exact positions are in the abstract.

================================================  =====  =====  ==============================
Pins                                              Edge   Layer  Stretch
================================================  =====  =====  ==============================
det_clk, det_rst_n, reg_clk, reg_rst_n            west   M4     anywhere along the edge
csr_req, csr_write, csr_addr, csr_wdata,          west   M4     anywhere along the edge
csr_ack, csr_rdata
scan_en, scan_in[4:0], scan_out[4:0]              west   M4     anywhere along the edge
smp_data[28k+27:28k], lane k                      north  M5     above engine k
smp_data[127:112], smp_valid, smp_ready           north  M5     256.251 to 268.251 um
apr_data[16k+15:16k], ext_data[16k+15:16k],       south  M5     below engine k
lane k
apr_valid, apr_ready, apr_step, ext_valid,        south  M5     256.251 to 268.251 um
ext_ready, ext_step
================================================  =====  =====  ==============================

The middle 12 um of the north and south edges hold the handshakes, the
beat-control field and the step indices, and a lane that spans the middle
keeps its pins outside it. The engines stand at the x spans below.

======  ====================
Engine  Span
======  ====================
0       17.280 to 140.022 um
1       144.720 to 267.462 um
2       272.160 to 394.902 um
3       399.600 to 522.342 um
======  ====================

2.2 Supply pins
---------------

VDD and VSS are pins on M9 only. Each net has 96 straps, 1.7 um wide,
running north to south from y = 2.151 to 129.069 um. The straps of the two
nets alternate 2.7 um apart, so each net repeats every 5.4 um. Section 6
gives the sites where the SoC's bumps feed them.

3. Clocks and modes
===================

The block has two clocks, asynchronous to each other, each on its own pin.
The SoC needs no relation between them. The table gives the clocks as the
constraints set them.

=======  ===========================  ==============  ===================
Clock    Function mode                Shift mode      Domain
=======  ===========================  ==============  ===================
det_clk  1.05 GHz (0.952 ns)          100 MHz         engines, streams,
                                                      det side of the
                                                      register port
reg_clk  125 MHz (8 ns)               100 MHz         reg side of the
                                                      register port
=======  ===========================  ==============  ===================

Both clocks carry 30 ps of setup and 8 ps of hold uncertainty, with cell
and net delays derated by 5% early and late. In the function mode
``scan_en`` is held at 0, and in the shift mode at 1 with both clocks at
100 MHz. Both modes are signed off at SS, TT and FF.

The timing views count from the clock pins, without source latency. Each
carries the insertion delay of the block's clock tree as its clock tree
path arcs, so that the SoC's tree builder can balance the detector's clock
pins against its own registers.

The 1.1 GHz grade runs det_clk at 0.909 ns in the function mode. reg_clk,
the shift mode, the uncertainty and the derates are as above (section 10).

4. Port budgets
===============

Each budget is the share of the clock period that the SoC takes outside the
block, as an input or output delay on the port. It counts from the mean
arrival of the clock edge at the detector's registers, at each corner.
Sign-off holds every register on a port path within 30 ps of that mean, so
the budget also holds as counted from the edge at the port registers, to
within that skew. The flat timing of runs/015 found the top's port
registers within 11.0 ps of their mean at SS.

The table gives the budgets of the function mode. The earliest input and
output delay is 0 on every port.

===============================================  =======  ===========  ===========
Ports                                            Clock    Input, ps    Output, ps
===============================================  =======  ===========  ===========
smp_valid, smp_data, smp_ready                   det_clk  400          400
apr_valid, apr_data, apr_step, apr_ready         det_clk  450          450
ext_ready, ext_valid, ext_data, ext_step         det_clk  450          450
scan_en, scan_in[3:0], scan_out[3:0]             det_clk  476          476
csr_req, csr_write, csr_addr, csr_wdata,         reg_clk  4,000        4,000
csr_ack, csr_rdata
scan_in[4], scan_out[4]                          reg_clk  4,000        4,000
===============================================  =======  ===========  ===========

In the shift mode the stream and register ports keep these budgets, and
the scan ports take half the 10 ns period. The constraints drive every
input from a BUFx4_ASAP7_75t_L and load every output with 4 fF. det_rst_n
and reg_rst_n are bounded to one period of their own clock from the pin.

The 1.1 GHz grade keeps these budgets, apart from the det_clk scan ports
and the bound on det_rst_n, which follow its period (section 10.3).

5. Resets
=========

Each clock has its own reset pin, asynchronous and active low. The pin
clears its domain's two-stage synchronizer at once, and the synchronizer
releases the reset in step with the clock. det_rst_n also clears one flop
of the register port's reg_clk side, so that the port sees every det_clk
reset however short (specification, section 8). det_clk's reset then reaches the
four engines and the top's own registers through a registered tree, so
every engine leaves reset in the same cycle. Every other flop resets
synchronously at the edges that follow, and every clock gate is held open
while its domain's reset is low, so both clocks must run while a reset is
low. The testbench holds det_rst_n low for 16 det_clk cycles.

The table gives the effect of each reset alone.

=========  ==========================================================
Reset      Effect
=========  ==========================================================
det_rst_n  Sectors in flight are dropped, smp_ready, apr_ready and
           ext_valid are low from the second det_clk edge, and the
           det-domain registers take their reset values. A det-domain
           access raised before the fall and not yet done is
           acknowledged after the reset without being done. After the
           release, sample beats are dropped up to the next beat with
           ``first`` set and a priori beats up to apr_step 0.
reg_rst_n  csr_ack stays low and the detector runs on with its
           configuration. The host lowers csr_req while reg_rst_n is
           low.
=========  ==========================================================

The two resets need no order. Bring the block up as follows.

1. Start both clocks and hold both resets low.
2. Release both resets, in either order.
3. Read PORT_STATUS until bit 0 is clear. The reg side answers ID and
   PORT_STATUS while the det side is still in reset, and holds an access
   to a det-domain register until the det side is out of it and of its
   start-up state, which can add up to six cycles to the first accesses
   (interface, section 2.3).
4. Write TRACK_CTRL and INIT_OFFSET of each engine.
5. Start the sample and a priori sources at a sector's first beat.

After a det_clk reset alone, both sources restart at the same sector.

6. Power grid
=============

6.1 Straps
----------

Each engine's grid ends in M7 supply pins every 5.4 um. The top joins them
from M8 straps 2 um wide at a 6 um pitch, which run east to west, and ties
the M8 straps to the M9 straps of section 2.2. The channels and the west
column have their own M1 and M2 rails and M5 to M7 straps under M8. The
supply is 0.7 V.

6.2 Bumps and feed points
-------------------------

The drop analysis feeds the grid at the SoC's bumps, as the sign-off
configuration ``signoff/detector.toml`` lists them. The bumps lie in three
rows on a 43.2 um grid, eight M9 strap pitches, with VDD and VSS on
alternate sites. Each bump is a 16 um pad over three M9 straps of its net
and feeds each of them at five points along the pad, 3.75 um apart. The
table gives the x of each pad's middle strap. The five points on each
strap span 15 um in y around the row's centre.

=========  ========  ==================================================
Row        Centre y  Net and pad centres x, um
=========  ========  ==================================================
south      22.275    VDD 30.36 + 86.4 n, VSS 70.86 + 86.4 n, n = 0 to 5
middle     65.475    VSS 27.66 + 86.4 n, VDD 73.56 + 86.4 n, n = 0 to 5
north      108.675   VDD 30.36 + 86.4 n, VSS 70.86 + 86.4 n, n = 0 to 5
=========  ========  ==================================================

An SoC whose bumps lie elsewhere, or feed the straps along their whole
length, needs the drop analysed again with its own sites.

6.3 Static drop
---------------

The static drop may take 2% of the supply, 14 mV, summed from the bump to
a cell inside an engine. The engine keeps 0.5% of it and the top 1.5%. The
top's analysis draws each engine's current from the engine's own sign-off
run. The table gives the budgets and the drop of runs/015, where the whole
block drew 237.5 mW in the workload, estimated with typical-only memory
views.

============  ======  ============================
Share         Limit   runs/015, worst net
============  ======  ============================
Engine        0.5%    0.35%
Top           1.5%    0.93%
Summed        2.0%    1.27% (VSS, 8.90 mV)
============  ======  ============================

7. Host rules
=============

7.1 Register writes during traffic
----------------------------------

A write to an engine register, TRACK_CTRL or INIT_OFFSET of one engine or
of all by broadcast, is held without csr_ack while a sector's first beat
waits in the sample skid buffer, and for 8 det_clk cycles after the
detector takes it. The sector thus keeps the settings it was offered
under. A write that is acknowledged before a sector's first beat is offered
applies from that sector. One raised before the beat is taken and
acknowledged after it is offered applies from that sector or the next,
which is free, since the det side does the write before its acknowledge.
One raised after the beat is taken applies from the next sector. Each
access takes seven reg_clk cycles, so a sector of 256 beats leaves room
for four writes (interface, sections 2.3, 3 and 4).

7.2 Order of the streams
------------------------

A sector that takes a priori input moves only when both its sample beat
and its a priori beat are there. A host that holds back a sector's a
priori beats until a register write is acknowledged therefore waits on
itself, since the write waits for that sector's first beat to be taken.
The order below avoids every such wait.

1. The a priori source offers each sector's beats without waiting for
   csr_ack.
2. A sector's a priori beats may wait for the extrinsic beats of the
   sectors before it. After a sector's last beat the detector starts a
   drain slot at each slot boundary where it cannot advance normally, also
   while the next sector's first sample beat waits for its a priori beat,
   so the earlier sector's extrinsic beats always leave (specification,
   section 5.4).
3. The extrinsic sink does not make ext_ready wait for the detector to
   take more input, since the detector advances only while its extrinsic
   skid FIFO has room (specification, section 5.3).
4. Settings for a sector are written before its first sample beat is
   offered.

8. Revisions
============

The ECO revision adds the 3-bit field N in bits 3 to 1 of each engine's
TRACK_CTRL. The engine then suspends its offset updates for the first 8N
steps of each share, as the specification, section 13, describes. The
change stays inside the engines and adds no pin. The table compares the
two revisions.

==========================  ==============================  ==============================
Item                        Base                            ECO
==========================  ==============================  ==============================
TRACK_CTRL bits 3:1         reserved, read as zero          N, read back as written
Engine layout               routed from the RTL             the base engine, patched in
                                                            its routed layout
Top netlist and layout      the top's own                   the base top's
Top GDS                     merged with the base engine     merged with the ECO engine
Top timing views            on the base engine's views      on the ECO engine's views
Sign-off runs               engine, detector                engine_eco, detector_eco
Hand-off folder             build/handoff/base              build/handoff/eco
==========================  ==============================  ==============================

ID reads the same in both, since the register port lies in the top.
Software tells the revisions apart by TRACK_CTRL. It writes 0x3 to
TRACK_CTRL of engine 0 at 0x0100, which sets TRACK_EN and, in the ECO
revision, N = 1, and reads it back. The base revision returns 0x1 and the ECO revision 0x3. The probe
is made after reset and before the first sector, so that the write is not
held, and is followed by the value wanted, so that no share of the ECO
revision starts with updates suspended by mistake. The broadcast address
reads as zero and cannot serve. The hand-off folders of the two revisions
carry the same file names, and each is told apart by its path and by the
run that its signoff.json names.

9. Hand-off
===========

9.1 Folders
-----------

``make handoff`` writes one folder for each revision and level from the
finished layouts and the sign-off runs, and ``make handoff REVISIONS=base``
writes one revision alone. A level whose layout, engine views or sign-off
report is missing fails and writes no folder, and a folder without
SHA256SUMS is incomplete. The folders are built in ``build/handoff/`` and
are never committed. The 1.1 GHz grade's folders stand under 1100
(section 10), and ``make handoff REVISIONS=1100`` writes them alone. Grade
revision B's stand under 1100b (section 11), the compact derivative's
under compact (section 12) and its ECO revision's under eco_compact
(section 12.4). Their layout is as follows::

    build/handoff/
      base/
        engine/      engine.gds, engine.lef, engine_SS.lib, ...
        detector/    detector.gds, detector.lef, detector_SS.lib, ...
      eco/
        engine/
        detector/
      1100/
        engine/
        detector/
      1100b/
        engine/      the grade's engine again
        detector/
      compact/
        engine/
        detector/
      eco_compact/
        engine/
        detector/

Each level's folder holds the files below, named after the level.

==========================  ========================================================
File                        Contents
==========================  ========================================================
LEVEL.gds                   layout, at the top merged with the engine's GDS
LEVEL.lef                   abstract with pins, supply pins and obstructions
LEVEL_SS.lib                timing view at the slow corner
LEVEL_TT.lib                timing view at the typical corner
LEVEL_FF.lib                timing view at the fast corner
LEVEL.v                     netlist without fillers, taps and decaps
LEVEL_power.v               the same netlist with supply pins
LEVEL_SS.spef, _TT, _FF     parasitics for each corner
LEVEL_func.sdc              constraints of the function mode
LEVEL_shift.sdc             constraints of the shift mode
signoff.json                the level's sign-off report
SHA256SUMS                  checksums of the files above, written after the checks
==========================  ========================================================

The SoC takes the detector's folder. The top's abstract and timing views
are of the whole block, and read each engine as a hardened block from the
engine's hand-off views of the same revision. The engine's folder serves
the flat timing of the block with its four engines.

9.2 Corners
-----------

The views are written in one layout session a corner, from the routed
database with extracted wires and the built clock tree. The table gives the
corners.

======  ===========  ======  ============
Corner  Cells        Supply  Temperature
======  ===========  ======  ============
SS      ASAP7 SS     0.63 V  100 C
TT      ASAP7 TT     0.70 V  25 C
FF      ASAP7 FF     0.77 V  0 C
======  ===========  ======  ============

``make handoff`` checks each level's views before it writes the
checksums. The abstract and the three views must name the same signal
pins, every output must have a clock-to-output arc at each corner, and at
every output that arc must be faster at FF than at TT and at TT than at
SS. In every view the input scan_en must have a setup_rising and a
hold_rising arc related to det_clk. A view written with several corners
loaded would carry the slow clock-to-output into the fast view and hide
hold misses in the SoC. The check also requires that the sign-off report
names the GDS of the folder, and at the top the engine's GDS, with their
present content.

9.3 Caveats
-----------

The memories in the engines have typical timing views only. Every corner
times them from that view, derated by 10% early and late in place of the
5% of the cells, and the power figures are estimates on that view.

The extraction rules hold a single model, so the three SPEF files of a
level carry the same parasitics.

The timing views of a folder are written in the function mode with the
case on scan_en lifted, so that scan_en is timed at det_clk like the other
det_clk inputs. Each view at SS, TT and FF carries a setup and a hold arc
on scan_en related to det_clk, and the top's views take in the engines'
own arcs. The top's views also carry scan_en arcs on reg_clk, from the
reg_clk flops that scan_en reaches. The flow reads views of its own,
written in its layout mode with scan_en untimed, and these are not handed
off. The shift mode is timed from the netlist, the SPEF and its own
constraints.

The flow buffers scan_en for slew and load only, so its setup at det_clk
is long. The SoC must settle scan_en at the pin that long before the
first capture edge after a shift, which at SS is more than one det_clk
period at the top. The table gives the largest value of the scan_en arcs
at SS over input and clock slew in each hand-off folder (runs/032).

===========  =================  ================  =================  ================
Folder       Engine setup, ps   Engine hold, ps   Top setup, ps      Top hold, ps
===========  =================  ================  =================  ================
base         782.4              60.2              2,023.7            443.7
eco          792.9              60.2              2,036.9            443.1
1100         819.8              85.4              1,701.8            453.1
1100b        819.8              85.4              1,701.8            453.1
compact      1,266.6            149.8             2,407.8            469.6
eco_compact  1,266.7            150.0             2,408.0            469.6
===========  =================  ================  =================  ================

The views are written from constraints without driving cells, so the SoC's
own drivers set the input slews.

10. Speed grade at 1.1 GHz
==========================

Release 1.1 adds a speed grade of the base revision with det_clk at
1.1 GHz (0.909 ns), which carries a two-track stream of 2.93 Gb/s over
three passes (specification, section 14). The grade is the base revision's
frozen RTL, laid out again at the shorter period in the same outline.
Release 1.1 has no ECO revision at 1.1 GHz.

10.1 What differs
-----------------

Only the layout and the views differ. The grade is handed off with the same
files as the base (section 9.1): GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF for each corner, SDC for each mode and the sign-off report,
in a folder for each level under the grade's name. The function, the ports,
the pin positions, the outline, the registers and the register map are
those of the base revision, so the interface document and sections 2, 5,
6.1, 6.2 and 7 apply unchanged. The table compares the grade with the base
revision.

==========================  ==============================  ==============================
Item                        Base                            1.1 GHz grade
==========================  ==============================  ==============================
det_clk, function mode      1.05 GHz (0.952 ns)             1.1 GHz (0.909 ns)
reg_clk and shift mode      as section 3                    the same
Sustained throughput        at least 8,400 Mb/s             at least 8,800 Mb/s
RTL and register map        frozen at release 1.0           the same
Ports, pins and outline     as sections 1 and 2             the same
Engine and top layout       routed at 0.952 ns              routed again at 0.909 ns
Sign-off runs               engine, detector                engine_1100, detector_1100
Hand-off folder             build/handoff/base              build/handoff/1100
==========================  ==============================  ==============================

The grade's static drop is held to the shares of section 6.3. Its power
rises with the clock: the workload's estimate is 247.1 mW against the
base's 237.5 mW, and the static drop is 0.37% in the engine, 0.96% at the
top and 1.32% summed (runs/019).

10.2 Telling the grade from the base
------------------------------------

The grade's layout differs from the base's, while its RTL and register map
do not. Software therefore cannot tell the two apart, and it must not need
to. ID reads the same in both, and TRACK_CTRL behaves as in the base
revision (section 8). The hand-off tells them apart in three places:

- the folder, build/handoff/1100 against build/handoff/base;
- det_clk's period in LEVEL_func.sdc, 909 ps against 952 ps;
- the sign-off report, signoff.json, which names the configuration
  engine_1100 or detector_1100 and gives the period figure (period_ns)
  as 0.909 against 0.952.

The files in each folder carry the same names in both.

10.3 Port budgets
-----------------

The SoC's budgets on the stream and register ports stay in ns, because the
delays of the neighbouring blocks do not shrink with the clock. Only the
budgets that the constraints derive from the det_clk period change. The
table gives those of the function mode.

=====================================  =======  ===========  ===========
Ports                                  Clock    Base, ps     Grade, ps
=====================================  =======  ===========  ===========
scan_en, scan_in[3:0], scan_out[3:0]   det_clk  476          454.5
Every engine port, partition boundary  det_clk  476          454.5
det_rst_n, bound from the pin          det_clk  952          909
=====================================  =======  ===========  ===========

The ``smp_`` ports keep 400 ps, the ``apr_`` and ``ext_`` ports 450 ps,
and the register port with scan_in[4] and scan_out[4] keeps 4,000 ps on
reg_clk. The shift mode keeps the budgets of section 4. The SoC's own paths to and
from the block thus keep the time in ns that section 4 gives them, while
the part inside the block is 43 ps shorter. The engine's budgets lie
inside the detector; the SoC meets them only where it reads the engine's
own hand-off views.

Sign-off requires the grade's port registers to lie within 30 ps of their
mean clock arrival, as in the base. The grade's flat timing found them
within 12.5 ps of their mean at SS and 7.2 ps at FF (runs/019).

10.4 Hand-off
-------------

The grade's folders are written as in section 9 from the layouts in
build/flow_1100 and the sign-off runs engine_1100 and detector_1100, and
go through the same checks. The grade's top reads the grade's engine views.
The caveats of section 9.3 hold for the grade as well. The SoC takes grade
revision B, build/handoff/1100b/detector, as its 1.1 GHz part (section 11).

11. Grade revision B, the 1.1 GHz part
======================================

Revision B of the 1.1 GHz grade shortens the register access by one
reg_clk cycle, so that the host's per-sector settings fit into a sector at
0.909 ns and the workload streams at the full rate (specification,
section 15). It is the 1.1 GHz part to integrate, from
build/handoff/1100b. The grade of release 1.1 stays as released.

11.1 What changes
-----------------

Only the reg_clk side of the register port changes. The engines, the ports,
the pins, the outline, the clock tree, the register map and the host
protocol are those of the grade, and its hand-off files carry the same
names. The table lists what a host and its firmware see.

=================================  ===============================  ===============================
Item                               1.1 GHz grade                    Grade revision B
=================================  ===============================  ===============================
Det-domain access, csr_ack         in cycle 5, csr_req rising in    in cycle 4, csr_req rising in
                                   cycle 0                          cycle 0
Access to the next csr_req         7 cycles, 56 ns                  6 cycles, 48 ns
Four settings writes               224 ns                           192 ns
Workload throughput at 0.909 ns    8,123.9 Mb/s (open)              8,800.9 Mb/s
Request within two reg_clk cycles  in flight at the reset, done or  in flight at the reset, done or
after det_rst_n falls              not (free); not done within      not (free); not done within
                                   about the first cycle            about both cycles
Sign-off runs                      engine_1100, detector_1100       engine_1100, detector_1100b
Hand-off folder                    build/handoff/1100               build/handoff/1100b
=================================  ===============================  ===============================

A host that waits for csr_ack needs no change. Firmware that counts
reg_clk cycles in place of waiting for csr_ack must allow for an
acknowledge one cycle earlier. Firmware that asserts det_rst_n and then
writes settings must raise the write more than two reg_clk cycles after
det_rst_n falls, or read the register back, before it relies on the write
(interface, section 3). This holds for every revision, and revision B
widens the window from about one cycle to about two.

11.2 Telling revision B from the grade
--------------------------------------

ID reads the same in both, and no register tells them apart. The hand-off
does, by the folder name and by signoff.json, which names the
configuration detector_1100b. The engine of revision B is the grade's
engine, with the same GDS and views, handed off again in
build/handoff/1100b/engine with engine_1100's report.

12. Compact derivative
======================

The compact derivative is the base revision in a shorter strip of the same
4:1 shape, 497.124 x 124.470 um (61,877 um2, 89.9% of the base's), for a
chip that gives the detector less length (specification, section 16). It
is the base's frozen RTL at 1.05 GHz laid out again. From release 1.4 the
ECO revision of section 8 is also delivered in the compact outline
(section 12.4).

12.1 What differs
-----------------

The function, the ports and their order along each edge, the clocks, the
port budgets, the resets, the register map and the host rules are the
base's, so the interface document and sections 3, 4, 5 and 7 apply
unchanged. The outline, the pin positions, the bump sites and the views
differ. The table compares the derivative with the base revision.

==========================  ==============================  ==============================
Item                        Base                            Compact derivative
==========================  ==============================  ==============================
Die                         524.502 x 131.220 um            497.124 x 124.470 um
Engine tile                 122.742 x 116.640 um            116.100 x 109.890 um
Engines at x                17.28, 144.72, 272.16, 399.6    17.28, 137.808, 258.336,
                                                            378.864
Middle 12 um of the north   256.251 to 268.251 um           242.562 to 254.562 um
and south edges
M9 straps of each net       96, y = 2.151 to 129.069 um     91, y = 2.151 to 122.319 um
Bump sites                  36, 12 columns                  33, 11 columns
Sign-off runs               engine, detector                engine_compact,
                                                            detector_compact
Hand-off folder             build/handoff/base              build/handoff/compact
==========================  ==============================  ==============================

Each engine's tile holds its lane's pins as in section 2.1, above and below
the engine's span, and the west pins lie anywhere along the shorter west
edge. The exact positions are in the derivative's abstract. Software cannot
tell the derivative from the base, and need not. The hand-off tells them
apart by the folder and by signoff.json, which names engine_compact or
detector_compact.

12.2 Bumps
----------

The bumps keep the base's 43.2 um grid and its anchor at the die's west
edge (section 6.2). The shorter strip drops the east column, so each row
has 11 sites. The middle row lies at the row centre at the die's middle,
62.235 um, and the other two 43.2 um from it. The table gives each pad's
middle strap, as in section 6.2.

=========  ========  ==================================================
Row        Centre y  Net and pad centres x, um
=========  ========  ==================================================
south      19.035    VDD 30.36 + 86.4 n, n = 0 to 5, VSS 70.86 + 86.4 n,
                     n = 0 to 4
middle     62.235    VSS 27.66 + 86.4 n, n = 0 to 5, VDD 73.56 + 86.4 n,
                     n = 0 to 4
north      105.435   VDD 30.36 + 86.4 n, n = 0 to 5, VSS 70.86 + 86.4 n,
                     n = 0 to 4
=========  ========  ==================================================

signoff/detector_compact.toml lists the feed points, written by
flow/bump_sites.py. With these sites the static drop is 0.35% in the
engine, 0.86% at the top and 1.20% summed (VSS), within the shares of
section 6.3 (runs/024). An SoC whose bumps lie elsewhere needs the drop
analysed again with its own sites.

12.3 Hand-off
-------------

The derivative's folders are written as in section 9 from the layouts in
build/flow_compact and the sign-off runs engine_compact and
detector_compact, and go through the same checks. Its top reads its own
engine's views. The caveats of section 9.3 hold for it as well.

12.4 ECO revision in the compact outline
----------------------------------------

The ECO revision in the compact outline is the compact derivative with the
suspension field of section 8, patched into the compact engine's routed
layout as the base's ECO revision is into the base engine (specification,
section 16.6). Its pins, abstract outline, bumps and top layout are those
of the compact derivative, and software tells it from the compact base by
the TRACK_CTRL probe of section 8. Its hand-off folder
build/handoff/eco_compact is written and checked as in section 9, from the
layouts in build/eco/flow_compact and the sign-off runs engine_eco_compact
and detector_eco_compact. The top reads the ECO engine's hand-off views.
