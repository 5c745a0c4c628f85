.. ==========================================================================
.. specification.rst -- two-track detector, functional specification
.. ==========================================================================

=======================================================
Two-Track Timing-Tracking Soft-Output Detector
=======================================================

1. Design
=========

The detector runs windowed max-log BCJR on the joint 16-state trellis of two
adjacent tracks. Two readers on one head each sample their own track at twice
the bit rate, so both tracks share one timing offset. Every trellis state
carries its own estimate of that offset, which is updated along the state's
survivor in the forward recursion. The detector takes equalized samples from
the sample buffer and a priori LLRs from the LDPC decoder, and returns one
extrinsic LLR per bit of each track.

The detector has two levels. The top level ``detector`` holds the sample
distributor, the LLR merge, the register port and N_ENGINES copies of the
hardened partition ``engine``. Each engine owns ten SRAM macros and processes
one share of every sector. The engines run in lockstep at one trellis step
(one bit of each track) per det_clk cycle.

The main figures are given in the table below.

=============================  ===============================  ============
Item                           Value                            Section
=============================  ===============================  ============
det_clk                        1.05 GHz (0.952 ns)              8
reg_clk                        125 MHz, asynchronous            8
Engines (N_ENGINES)            4                                11
Throughput                     2 bits per engine per cycle,     11
                               8,403 Mb/s with four engines
Latency                        at most 210 cycles               7
Window                         64 steps                         5
Trellis                        16 states, 64 branches           2
Sample                         7 bits, two's complement         2
A priori and extrinsic LLR     6 bits, two's complement         2
=============================  ===============================  ============

2. Trellis and channel model
============================

2.1 Bits, states and branches
-----------------------------

Each track t (0 or 1) carries bits u_t[k]. A bit is mapped to x = +1 for
u = 0 and x = -1 for u = 1. The state entering step k holds the two previous
bits of each track:

=========  ===========
State bit  Meaning
=========  ===========
s[0]       u_0[k-1]
s[1]       u_0[k-2]
s[2]       u_1[k-1]
s[3]       u_1[k-2]
=========  ===========

A branch at step k leaves state s with the input pair a = (a_0, a_1) =
(u_0[k], u_1[k]) and enters state n with n[0] = a_0, n[1] = s[0],
n[2] = a_1, n[3] = s[2]. Every state has four successors and four
predecessors. The predecessors of n are the states s with s[0] = n[1] and
s[2] = n[3]; they are numbered j = s[1] + 2 s[3], and candidate j is the
branch from that predecessor. The branch index is b = 4 s + (a_0 + 2 a_1).

2.2 Samples and interpolation
-----------------------------

A lane word carries one step: two samples of each reader r, y_r0 and y_r1,
taken a quarter bit before and a quarter bit after the nominal bit centre.
Each sample is 7 bits, two's complement (-64 to 63).

The timing offset of a state is a 6-bit unsigned number o (0 to 63). Its phase
is p = o >> 3 (0 to 7), and its three low bits are the fraction. Phase p
selects the interpolated sample

    z_r(p) = (w0 * y_r0 + w1 * y_r1 + 32) >> 6,   w1 = 2p + 1,   w0 = 15 - 2p

where >> is an arithmetic shift (floor). z_r(p) lies in -16 to 16.

2.3 Branch metric
-----------------

Reader r sees a [1 2 1] partial-response target on its own track. Its target
level on a branch is

    t_r = (x_r[k] + 2 x_r[k-1] + x_r[k-2]) / 2,   t_r in {-2, -1, 0, 1, 2}

with x_r[k] from the branch input and x_r[k-1], x_r[k-2] from the start state.
The channel term of reader r at phase p is the correlation form of the
Euclidean distance to the level 6 t_r, scaled by 1/12:

    c_r = t_r * z_r(p) - 3 * t_r^2

c_r lies in -44 to 20. The phase p is the phase of the branch's start state,
so each branch metric depends on the offset chosen for that state one step
earlier.

The a priori term adds the effective a priori LLR L_t of each track whose
branch bit is 0:

    g_a = (a_0 == 0 ? L_0 : 0) + (a_1 == 0 ? L_1 : 0)

The branch metric is gamma = c_0 + c_1 + g_a. At any one step, gamma spans at
most 128 + 62 = 190 over all branches.

2.4 Effective a priori LLR
--------------------------

The a priori lane word carries a 6-bit LLR per track and four flags (section
4.2). L_t is formed from them as follows, in this order:

1. In a pass without a priori (step-control bit ``noapr``), L_t = 0.
2. If the track's erase flag is set, L_t = 0.
3. If the track's known flag is set, L_t = +31 for an LLR of 0 or more, and
   -31 otherwise.
4. Otherwise L_t is the LLR, with -32 read as -31.

A positive LLR favours bit 0.

2.5 Metric arithmetic
---------------------

Forward and backward metrics are 10-bit unsigned numbers taken modulo 1024
(modulo normalization, see *On a configurable hardware implementation of the
BCJR algorithm*, sections 3.5.1 and 4.1.6). Nothing is subtracted from them.
Two metrics are compared by the sign of their 10-bit difference, read as two's
complement. Every state is reachable from every other in two steps, so the
metrics of one step span at most 2 x 190 = 380, and two forward candidates
of one state differ by at most 380 + 128 = 508 < 512, since their a priori
terms are equal. The four successors of a state differ only in their newest
bits, so their paths merge after two steps and their backward metrics differ
by at most two steps of channel terms (256). Two backward candidates
therefore differ by at most 256 + 190 = 446. Every comparison is exact. The
reference model checks these bounds at every comparison.

The initial metric sets are:

=========  ==========================================================
Name       Metrics
=========  ==========================================================
EQUAL      0 for every state
KNOWN0     0 for state 0, 832 (-192 modulo 1024) for the other states
=========  ==========================================================

KNOWN0 keeps every candidate difference within 510 in the two steps after it.

2.6 Compare-select and tie rule
-------------------------------

The forward recursion at step k forms, for each state n and each candidate j,
the sum m_j + gamma_j (modulo 1024). The winner is the candidate whose sum
is not less than any other, and among equal sums the lowest j wins. The
backward recursion and the bit-LLR maxima use the same rule over their own
candidate order.

2.7 Offset update
-----------------

On each branch the forward recursion forms a timing error from the readers'
slopes. With sigma_r = (x_r[k] - x_r[k-2]) / 2 (in {-1, 0, 1}):

    e_r = sigma_r * (z_r(p) - 6 * x_r[k-1])        if tracking is enabled
    e_r = 0                                         otherwise
    delta = (e_0 + e_1 + 4) >> 3                    (delta in -5 to 6)
    o'   = min(63, max(0, o - delta))

o is the offset of the start state, p its phase, and o' the offset that the
branch carries into state n. Each state takes the metric and the offset o'
of its winning candidate. The tracking enable is the sector's
tracking-enable setting (section 9), applied where e_r is formed.

The gain of 1/8 offset step per unit of summed error follows from the error
detector and the drift to be followed (runs/014-timing-error-gain.rst):

- Slope. On the correct branch, the mean of e_0 + e_1 rises by 0.51 for each
  phase (1/16 bit) around the bit centre, that is S = 0.064 per offset step,
  both without noise and at noise 10 (the model's drift test). Its spread
  there is 1.84 per step.
- Loop. An update of K offset steps per unit of error closes a first-order
  loop with a gain of K S per step. A 0.2-bit sinusoidal drift over 4,000
  bits moves at most 0.040 offset steps per bit, so the loop lags by
  0.040 / (K S) offset steps, and the noise moves the offset by about
  sqrt(K x 1.84^2 / (2 S)) steps (one standard deviation).
- Choice. K = 1/8 lags by 5 offset steps (0.6 of a phase) and wanders by
  about 2 steps; it takes some 125 bits to close a start error (time
  constant 1 / (K S)). The former K = 1/16, with its rounding, left the
  update at zero unless the summed error reached 8, about four times its
  spread, so the offset hardly moved. Larger gains follow faster, but each
  state's offset then adapts to its own survivor's bits, which makes wrong
  survivors more competitive: in the model K = 1/4 and above lose bit
  errors against K = 1/8 with and without drift.
- Range. The 6-bit offset spans half a bit: phase p interpolates at
  (p + 1/2) / 16 - 1/4 bit from the bit centre, from -0.22 to +0.22 bit.
  A 0.2-bit drift needs offsets from about 6 to 58. Beyond the range the
  offset stays at its rail (0 or 63) and the interpolator sits at its
  outermost phase; the residual timing error then costs bit errors, and the
  offset never wraps. delta is at most 6 in size, so a state moves by at
  most 6 offset steps a step.

3. Recursions
=============

3.1 Forward recursion
---------------------

Forward metrics alpha_k(s) and offsets o_k(s) are those entering step k. At a
step whose ``valid`` bit is clear, the forward recursion holds its metrics and
offsets. At a valid step k:

1. If ``first`` is set, alpha_k is KNOWN0 when ``known`` is set and EQUAL
   otherwise, and every o_k(s) is the sector's initial offset.
2. Forward word k is written with alpha_k and o_k (after step 1).
3. alpha_{k+1}(n) and o_{k+1}(n) follow from sections 2.6 and 2.7.

Forward words of invalid steps hold whatever the recursion held and are never
read for an output.

Forward word k holds state s in bits 16s+15 to 16s: the metric in bits 9 to
0 and the offset in bits 15 to 10.

The forward step is one merged loop, so a single cycle holds the whole
add-compare-select. The interpolated samples of all eight phases and the
gated timing-error terms are registered one step ahead. In the loop each
state selects its terms by its one-hot phase, forms one carry-save row per
candidate and resolves only the signs of the six pair compares, while the
candidate sums and updated offsets are formed beside them. The worst loop
paths, read from the synthesized engine at the slow corner without wires
(make loop-budget, at the timing-error gain of section 2.7), run from a
phase flop through the winner select into the next state's phase and
metric flops. Their stages are as follows.

==========================================  ======  =======
Stage                                       ps      Arrival
==========================================  ======  =======
Phase flop, clock to output                 57      57
Phase fan-out to the selects                70      127
One-hot 8:1 select of z                     83      210
Candidate carry-save row and compressor     160     370
10-bit sign network                         244     614
Winner decode with the tie rule             81      695
Next-state select into the phase flop       101     796
Setup and uncertainty (30 ps)               50      846
==========================================  ======  =======

The path into a metric flop is 13 ps shorter. The 106 ps left is for the
scan flop, which costs about 18 ps, and the wires of the placed array. The
macro write word comes from a copy register loaded beside the loop's own
flops, so the 256-bit write bus does not load the loop. The pre-loop stage
needs the macro read data by about 330 ps after the clock.

3.2 Backward warm-up
--------------------

The warm-up runs over window v in reverse, starting from EQUAL at the window's
end, and gives the backward metrics at the window's start. It uses one phase
P_w(v) for every branch of the window:

- if window v is the first window of its share, the phase of the sector's
  initial offset;
- otherwise the phase of state 0 in forward word 0 of window v - 1.

The forward recursion reaches window v only one slot after the warm-up, so
this phase comes from 64 steps before the window's first step.

3.3 Backward recursion
----------------------

The backward recursion runs over window v in reverse. beta_{k+1} entering step
k from the right is:

- KNOWN0 when step k has ``last`` and ``known`` set, EQUAL when step k has
  ``last`` set and ``known`` clear;
- for k = 63 of the window otherwise, the warm-up result of window v + 1;
- the result of step k + 1 otherwise.

At a valid step k, beta_k(s) is the maximum over the four successors n of
beta_{k+1}(n) + gamma_k(s, n), with the successors in the order a_0 + 2 a_1.
gamma_k uses the phase of state s in forward word k. At a step whose
``valid`` bit is clear, beta is held.

The warm-up follows the same rules for ``last`` and ``valid``, with EQUAL in
place of the warm-up result at the window's end.

3.4 Bit LLRs
------------

At each valid step k, for every branch b from s to n:

    lambda_b = alpha_k(s) + gamma_k(b) + beta_{k+1}(n)

Before the sum, alpha_k and beta_{k+1} are each taken relative to their
state 0 (a 10-bit difference, read as two's complement), so lambda_b is exact
in 12 bits. For track t:

    A_t = max over branches with a_t = 0 of lambda_b
    B_t = max over branches with a_t = 1 of lambda_b
    E_t = min(31, max(-31, A_t - B_t - L_t))

E_t is the extrinsic LLR of track t at step k.

4. Data formats
===============

4.1 Sample beat
---------------

A sample beat carries one step of every share. Lane k (0 to 3) sits in bits
28k+27 to 28k, and the beat-control field in bits 127 to 112. A lane word
holds the four samples as follows.

=========  =======
Bits       Sample
=========  =======
6:0        y_00
13:7       y_01
20:14      y_10
27:21      y_11
=========  =======

The beat-control field is assigned as follows.

=======  ============  =====================================================
Bits     Name          Meaning
=======  ============  =====================================================
3:0      lane_valid    lane k holds a step of its share
7:4      lane_last     lane k holds the last valid step of its share
8        first         first beat of a sector
9        last          last beat of a sector
10       noapr         the sector's pass takes no a priori input
11       terminated    the sector starts and ends in state 0
15:12    reserved      ignored
=======  ============  =====================================================

4.2 A priori and extrinsic beats
--------------------------------

An a priori or extrinsic beat holds four 16-bit lane words, lane k in bits
16k+15 to 16k, and the step index of the beat within the share in a separate
16-bit port.

=====  =====================  ===================================
Bits   A priori lane word     Extrinsic lane word
=====  =====================  ===================================
5:0    LLR of track 0         E_0
11:6   LLR of track 1         E_1
12     erase, track 0         valid
13     erase, track 1         first window of the share
14     known, track 0         last window of the share
15     known, track 1         a priori step error in the window
=====  =====================  ===================================

The a priori macro word (21 bits) holds the a priori lane word in bits 15 to
0 (zero in a pass without a priori) and five step-control bits.

=====  ======  ==================================================
Bit    Name    Meaning
=====  ======  ==================================================
16     valid   lane_valid of this lane
17     first   first
18     last    lane_last of this lane
19     known   terminated, with first in lane 0, or with the lane's
               own lane_last in the sector's last share
20     noapr   noapr
=====  ======  ==================================================

The sector's last share is the highest lane whose lane_valid is set in the
sector's first beat.

5. Window rotation
==================

5.1 Shares and windows
----------------------

A sector is split into N_ENGINES contiguous shares of whole 64-step windows.
The first (W mod N_ENGINES) shares take one window more than the rest, where W
is the sector's window count. A sector whose length is not a multiple of 64
ends in a partial window, padded with invalid steps. Every beat carries step
i of every share, so a sector takes 64 x ceil(W / N_ENGINES) beats. A lane
whose share has ended carries invalid steps. The sample buffer makes this
split; the detector only follows the control bits and does not check that
a sector is a whole number of windows. A sector of another length would
start the next one off a slot boundary.

5.2 Slots
---------

Each engine processes its windows in a four-slot rotation. A slot is 64
advancing cycles. In the slot in which window w is written:

=========================  ==========  ====================================
Unit                       Window      Memories
=========================  ==========  ====================================
write                      w           sample and a priori macro w mod 4
backward warm-up           w - 1       reads macro (w - 1) mod 4, reverse
forward recursion          w - 2       reads macro (w - 2) mod 4, forward;
                                       writes forward buffer (w - 2) mod 2
backward recursion, LLRs   w - 3       reads macro (w - 3) mod 4, reverse;
                                       reads forward buffer (w - 3) mod 2
=========================  ==========  ====================================

Every macro sees at most one access per cycle. The forward recursion writes
forward word k d cycles after it reads sample word k. The backward recursion
delays its own sample and a priori reads by d registers and reads its forward
buffer d cycles after them, so no forward buffer is read and written in one
cycle, and words 62 and 63 are written before they are read.

5.3 Advance
-----------

The rotation moves only when the detector advances. Every register and macro
of the engines' datapath is clocked only in advancing cycles, so a stall holds
every unit exactly. The detector advances in a cycle in which one of the
following holds, and the extrinsic skid FIFO has room:

- normal: a sample beat is at the head of the sample skid buffer, and, unless
  its sector takes no a priori, an a priori beat is at the head of the a
  priori skid buffer;
- drain: a drain slot is in progress.

5.4 Drain
---------

After the last beat of a sector, three windows of every share are still
inside the rotation, and the last of them leaves the engines' output
registers only some cycles into the fourth slot (section 7). At each slot
boundary after a sector's last beat, while any extrinsic output of that
sector is still inside the engines, the detector starts a drain slot unless a
normal advance is possible in that cycle. This includes a sample beat that is
waiting for its a priori beat. A drain slot advances for 64 cycles with the
write slot idle (all steps invalid), and the next sector then starts at a slot
boundary. After four drain slots, or fewer if the next sector pushes the tail
out, nothing of the sector is left.

A slot boundary without the ``last`` marker never starts a drain, so a pause
in the samples inside a sector stalls the rotation without inserting idle
windows.

6. Outputs
==========

The backward recursion produces one extrinsic lane word per step, in reverse
step order within each window. The merge sends one extrinsic beat for each
step at which at least one lane is valid. ext_step is the step index within
the share. Lanes whose step is invalid carry a zero lane word.

7. Pipeline and latency
=======================

Latency is counted from the cycle in which a window's last sample beat is
accepted to the cycle in which the beat with that window's last extrinsic LLR
(step 0 of the window) is accepted, with gapless samples and no back-pressure.
The rotation takes 192 cycles of it, so the stages outside the recursions may
take at most 18. The budget is as follows.

======================================  ======
Stage                                   Cycles
======================================  ======
Sample skid buffer head register        1
North lane register and forward stage   2
Engine input register                   1
Macro write                             1
Backward read, d alignment, metrics     5
Bit-LLR sums, maxima and extrinsic      3
Engine output register                  1
South lane register and skid FIFO       2
======================================  ======

The total is 16. Of it, the engine takes 11 cycles from its input ports to
its output ports beyond the 192 of the rotation, and the top level at most 5. The testbench measures the latency of every window of
the sustained workload and reports the maximum.

Throughput is twice the number of valid lane steps in the workload's sample
beats, divided by the time from the first to the last accepted sample beat
plus one period, with ext_ready high. Gapless input of full lanes gives
8 bits per cycle, 8,403 Mb/s at 0.952 ns.

8. Clocks, resets and modes
===========================

det_clk clocks the engines, the distributor, the merge and the det side of
the register port. reg_clk clocks the reg side of the register port and is
asynchronous to det_clk. In scan shift both clocks run at 100 MHz from their
own ports with scan_en high.

Each domain has an asynchronous, active-low reset port (det_rst_n, reg_rst_n)
released through a two-stage synchronizer in its own domain. det_rst_n also
clears one flop of the register port's reg side (det_clear, below). Every
other flop resets synchronously. The det reset reaches the engines through a registered
tree, so every engine leaves reset in the same cycle. Every clock gate is
forced open while its domain's reset is asserted and while scan_en is high.

A det_clk reset alone:

- drops every sector in flight and holds smp_ready, apr_ready and ext_valid
  low;
- resets the engines, the skid buffers and every det-domain register to its
  reset value;
- after release, drops sample beats up to the next beat with ``first`` set,
  and a priori beats up to the next beat with apr_step equal to zero.

The macros are not cleared by a reset. Each engine marks the windows written
since the reset, and the step-control bits of a window not written are read
as zero, so its steps are invalid.

The sources must restart at the same sector after a det_clk reset. A priori
step 0 of a sector can already sit in the skid buffer when the reset drops it,
so the a priori rule alone can pair a sector with the a priori of a later one.

A det-domain register access raised before det_rst_n falls and not yet
done by the det side is dropped by the reset, however short the reset is
and whatever the access waits for. It is acknowledged after the reset, a
read with zero. After release the det side stays in its start-up state for
32 det_clk cycles with cross_idle and cross_live low, and acknowledges
without doing a request that is high at its end. The reg side reads the det
side's idle level through its synchronizer, so it can raise a request
across up to two reg_clk edges after cross_idle falls, before it sees the
reset. With a 10 ns reg_clk (shift) that request reaches the det side's
synchronizer within 24 ns of the fall, and the start-up state ends at
least 34 cycles (30.9 ns at 0.909 ns) after it. A request raised later has
seen the det side in reset and waits for cross_idle. It is done unless a
further det_clk reset meets it first.

An access that waits in PENDING has not been raised across, and after a
reset the det side cannot tell it from a new one. The reg side drops it at
a det_clk reset and acknowledges it with zero data once it has seen
cross_live low and then high again. Two levels show the reset there.
cross_live falls with every reset and stays low through the start-up
state, so the reg side sees it fall before it can see the det side idle
again. det_rst_n also clears det_clear on the reg side at once, and
det_released samples it at reg_clk, so every reset shows at one reg_clk
edge at least, also one that falls while the det side still starts up from
the reset before and cross_live stays low throughout. det_clear has an
asynchronous clear and stays out of the scan chains. det_released rises at
the second reg_clk edge after det_rst_n rises, and the reg side takes its
level at the edge that takes the access. An access raised more than two
reg_clk cycles after det_rst_n rises has therefore seen the release, and a
further reset that falls before the request goes across drops it. An
access raised while the reset is seen waits for the det side, and is
dropped only by a reset that falls after det_released has risen.

A det-domain register access whose request rises within two reg_clk
cycles after det_rst_n falls counts as in flight at the reset, in every
revision. It is acknowledged after the reset ends and is done or not done,
which is free (interface, section 3). Where it is not done, the reg side
has raised the request across before its synchronizer showed the reset.
The outcome is free in the same way for an access raised within two
reg_clk cycles after det_rst_n rises, and for one raised before the fourth
reg_clk edge after reg_rst_n rises, where a det_clk reset meets it before
csr_ack. It is free as well for an access raised while det_clk is in
reset, where a further reset falls within two reg_clk cycles after
det_rst_n rises, because det_released has not yet risen and the two resets
look like one. In each the reg side cannot yet see the det domain.

The reg side loads the read data two reg_clk edges after its synchronizer
first catches the acknowledge, and a det_clk reset can clear or renew the
acknowledge meanwhile. cross_rdata is therefore not reset. It is loaded
only with the rising acknowledge of an access that was done, and cleared
only while the det side sees the request low, so it cannot change at the
edge where the reg side loads it. A read that the det side finished before
the reset returns its value. Its csr_ack comes within about four reg_clk
cycles after the fall, or, where the reset cleared the acknowledge before
the reg side caught it, at the end of the start-up state.

A reg_clk reset alone leaves the detector running on its configuration and
holds csr_ack low. The register crossing uses a four-phase handshake on
levels, so a reset on either side completes or drops only the one access in
flight.

9. Configuration
================

The datapath settings are the initial offset and the tracking enable of each
engine. A sector uses the values written before its first beat is accepted.
The det side does a write before its acknowledge, so a write raised before
a sector's first beat is taken and acknowledged after that beat is offered
applies from that sector or from the next one, which is free. A write
raised after the first beat is taken applies from the next sector.
The write unit takes the values with the sector's first beat, and they travel
with the sector's windows, so every unit uses them at its own first step of
the sector and keeps the previous sector's values until then.

The tracking-control register reserves a 3-bit field (bits 3 to 1) for the
suspension of offset updates at the start of each share. The base revision
decodes the register in each engine and ignores the field, which the ECO
revision uses (section 13).

10. Floorplan, power and test
=============================

10.1 Outline
------------

The outline is the 4:1 rectangle whose core holds every level's cells,
taps and macros at 57% at the start. flow/floorplan.tcl derives it from the
engine's synthesized area, each flop counted at the size of its scan flop.
The channels and the west column count against the 57%, so they are kept
narrow and the engine tiles run above it. The outline was fixed at RTL
freeze (section 12) at the engine core below, which flow/common.mk sets as
2,233 sites by 424 rows (ENGINE_CORE_SITES), so the top's die follows from
it.

=============================  ===========================
Item                           Size
=============================  ===========================
Top die                        524.502 x 131.220 um (4:1)
Top core margin                2.16 um
West column                    15.1 um
North and south channels       about 5 um each
Engine tile                    122.742 x 116.640 um
Engine core                    120.582 x 114.480 um
Gap between tiles              4.3 um
Engine cells at the start      5,277 um2, with 3,710 um2 of macros
Engine core utilization        67.9% after routing
Outline utilization (flat)     57.7% after placement
=============================  ===========================

The utilization figures come from the engine's whole sign-off run and the
floorplan check at netlist freeze (runs/015). The gap between tiles is 4.32 um, since 176 nets of the
register port, resets and scan come down it beside engine 0 and a 2.16 um
gap gave only 171 tracks.

10.2 Engine tile
----------------

The four sample macros sit along the tile's north edge, where the lane
words arrive, and the four a priori macros along its south edge. The two
forward-metric macros face each other across a central column that holds
the forward array, the backward recursion and the bit-LLR stage, since the
forward recursion writes both and the backward recursion reads both. All
macro pins lie on one edge of the view. The sample and a priori macros stand
upright in their rows, the west half mirrored, so that every pin edge faces
the middle of the tile. A macro turned by 90 degrees would bring its M4 pins
onto its edge between its own M4 rails, where the router cannot reach them
(runs/007). Each macro keeps a halo on its pin edge with room for about five
hold buffers per input. Samples and step control enter on the north edge, the a priori and
extrinsic lane words on the south edge, and clock, reset, configuration and
scan inputs on the west edge. Scan outputs leave on the east edge, facing the
next tile's scan inputs.

10.3 Top strip
--------------

The engines stand in one row in lane order, lane 0 at the west end. The
north channel holds the sample skid buffer and the lane registers above each
engine, the south channel the a priori distribution, the extrinsic lane
registers and the skid FIFO, and the west column the register port, the
clock and reset entry and the scan ports. Each lane's sample pins sit on the
north edge above its engine and its LLR pins on the south edge below it.

10.4 Power grid and static drop
-------------------------------

The engine's grid has M1 and M2 rails, M5 straps at 2.7 um pitch, and M6 and
M7 straps at 5.4 um pitch, with its supply pins on M7. The sample and a
priori memories have M5 and M6 straps of their own over their M4 rails. The
top adds M8 straps 2 um wide at 6 um, the widest that the deck allows, and
M9 straps 1.7 um wide at 5.4 um over the whole strip. The static drop is
shared as 0.5% inside the engine and 1.5% at the top, counting 3 mW for each
64x256 macro and 1 mW for each smaller one. At the top each engine draws the
power of its own sign-off run (58.1 mW, 38.3 mW of it in its memories), so
the top's analysis carries the engines' current through M8 and M9. The feed points are
the SoC's bumps on M9, VDD and VSS on alternate sites of a 43.2 um grid
(eight M9 strap pitches) in three rows. Each is a 16 um pad over three M9
straps of its net and feeds them at five points along the pad, never along
the whole strap.

10.5 Scan
---------

Every flop is a scan flop except the two flops of each reset synchronizer.
Each engine has four chains, stitched by location after global placement.
At the top, det_clk chains 0 to 3 run through the four engines' chains of
the same index in lane order and then through the top's own det_clk flops;
chain 4 holds the reg_clk flops alone, so no chain mixes domains. No chain
ends on a synchronizer's first stage. scan_en reaches the flops through a
buffer tree, and the clock gates take scan_en on their test enable.

10.6 ECO readiness
------------------

The base design holds what the suspension of offset updates needs, so that
the change stays inside the engine and adds no pin:

- a tracking-enable flop in the forward unit's pre-loop stage, which gates
  the timing-error terms where they are formed, outside the loop;
- the forward unit's own count of steps since the share's first step
  (fwd_step, saturating at 63), which runs 128 steps behind the write count;
- the tracking-control register decoded in each engine, with bits 3 to 1
  captured from the configuration bus and ignored.

Three groups of 24 spare gates stand in each engine: spare_1 at the centre
of the register unit, where the field is captured; spare_2 at the centre of
the window controller, where the field travels with the sector through the
window table; and spare_3 at the centre of the forward unit's branch-term
pipeline, where the update gate will go. Each group holds four
each of INV, NAND2 and NOR2 and two each of AND2, OR2, XOR2, AO21, OAI22 and
AO221, in RVT, with their inputs tied low by one tie cell for every six
gates. They are added at placement, before legalization.

11. Size
========

N_ENGINES is 4. The requirements fix 40 SRAM macros, ten in each engine, and
8.4 Gb/s, which carries a 2.8 Gb/s two-track stream through three passes.
Two engines would hold 20 macros and give 4.2 Gb/s. The plan's first
estimate of 18,000 cells an engine and 80,000 placed instances in all was
made before synthesis, and the planned size is the measured count below.

The counts of the closing run (runs/015, make signoff on commit f7562f4) are
as follows.

=================================  ===========  ====================
Item                               Engine       Top's own logic
=================================  ===========  ====================
Synthesized cells                  37,528       5,224
Registers                          4,039        1,699
Placed instances                   41,019       8,825
=================================  ===========  ====================

Four engines and the top come to 172,901 placed instances.

The first synthesis counted the units as follows (runs/001), before the
spare gates, the raised timing-error gain and the kept step count.

=================================  ======  =====
Unit                               Cells   Flops
=================================  ======  =====
Forward recursion                  14,900    949
Backward recursion                  9,808  1,327
Backward warm-up                    5,445    428
Bit LLRs                            5,203    807
Controller, registers, capture      1,675    222
Engine                             37,031  3,733
Top level, without engines          5,519  1,772
=================================  ======  =====

Four engines give 2,100 Mb/s each and 8,403 Mb/s in all at 0.952 ns.

12. Freeze
==========

The RTL of both levels was frozen at commit de94877, which narrowed the
engine register bus to 6 bits. The outline of section 10.1 was fixed with
it. Two changes followed, each for a named reason:

- the timing-error gain of section 2.7 (commit 8c0632e), for the failing
  tracking test of the reference model (runs/014);
- the keep attribute on the forward unit's step count (commit f7562f4),
  which synthesis had removed as unread, although the ECO needs it
  (section 10.6).

The netlist is frozen at commit f7562f4, where both levels gave SIGNOFF
PASS in the fixed outline (runs/015). From then on the base revision's
RTL, constraints and scripts stay as they are, and make rebuilds its
database from them. The functional change of section 10.6 is made as an
ECO on the routed database, not in rtl/.

After the freeze, csr_reg_domain.sv, csr_det_domain.sv and detector.sv
changed for the register port's outcomes at a det_clk reset (section 8),
with comments in reset_sync.sv and in the det_rst_n exception of
detector.sdc, and revision B's patch was rebased on them. The engine's RTL
stays frozen and its GDS files are rebuilt byte for byte. Every top was
laid out again from the changed RTL with the same scripts, and revision B's
ECO stage applies to it unchanged (runs/029, runs/031 and runs/032).

13. Functional ECO revision
===========================

The ECO revision lets each engine suspend its offset updates at the start of
every share of a sector. It is delivered beside the base revision, which ships
without it. Its RTL, reference model and testbench are those of the base with
the patches in eco/, which ``make eco-source`` applies to a copy under
build/eco/source. The change stays inside the engine partition, so the top
level, the macros, the pins and the forward word are those of the base
revision.

13.1 Suspension field
---------------------

In the ECO revision, bits 3 to 1 of each engine's TRACK_CTRL register hold
the suspension field N (SUSPEND). The register is laid out as follows.

======  ========  =====  ====================================================
Bits    Name      Reset  Meaning
======  ========  =====  ====================================================
0       TRACK_EN  1      timing-error terms enabled (section 2.7)
3:1     SUSPEND   0      offset updates suspended for the first 8 N steps of
                         each share
31:4    reserved  0      read as zero
======  ========  =====  ====================================================

SUSPEND reads back as written. It is a sector setting like TRACK_EN
(section 9). The write unit takes it with the sector's first beat, so a write
during a sector acts from the next sector, and a read during the sector
returns the pending value. The broadcast address writes the field of every
engine.

13.2 Step rule
--------------

The steps of a share are counted from the share's first step in every
sector, starting at 0. At steps 0 to 8N - 1 the timing errors e_0 and e_1 of
section 2.7 are zero, so delta is zero on every branch and each state carries
its offset unchanged. Every state therefore enters steps 0 to 8N with the
sector's initial offset, and step 8N is the first to update it. Branch
metrics, compare-select and forward metrics are formed as in the base
revision. N = 0 suspends nothing, and the ECO revision then gives the base
revision's output bit for bit.

The forward unit clears the gated timing-error terms in its pre-loop stage,
where TRACK_EN acts, so no gate is added inside the loop. A step k of 1 or
more is suspended when bits 5 to 3 of fwd_step, the unit's count of steps
since the share's first step, are below N. At a share's first step fwd_step
still holds the previous share's count, which is 63 after a share of 63 steps
or more, the share's length after a shorter one and 0 after reset. That step
is therefore suspended by the first-step flag whenever N is not zero, and not
by the count, so a sector's output never depends on the sector before it.

13.3 Travel of the field
------------------------

The field matters only in the first window of a share, since 8N - 1 is at
most 55. The forward unit reads that window two slots after the write unit
takes the field. A sector of up to four windows takes one slot, so up to two
later sectors can start in between, and three fields are in flight at once.
The window controller holds exactly these three copies, which shift at the
first step of every window: the field as the write unit takes it, the field
of the window before, and the copy that the forward unit uses for its own
window. A copy taken for a window that opens no sector is never used,
because fwd_step has reached 63 in every later window of a share. No copy is
kept per table slot or per sector. The copies are not reset. After a det_clk
reset the first sector starts at slot position 0, and its field reaches the
forward unit before that sector's first step.

13.4 Outcomes at the limits
---------------------------

The outcome of each limit case is given in the table below.

=====================================  ==========================================================
Case                                   Outcome
=====================================  ==========================================================
N = 1                                  Steps 0 to 7 are suspended, and step 8 is the first update.
N = 7                                  Steps 0 to 55 are suspended. The first update is that of
                                       step 56, still in the share's first window.
Share shorter than 8N steps            Every step of the share is suspended, and each state keeps
                                       the initial offset to the end of the share, as with
                                       TRACK_EN clear.
Idle-padded windows                    Invalid steps neither update nor count. The next valid step
                                       is the first step of the next sector, which restarts the
                                       count.
TRACK_EN clear                         No step updates, whatever N is.
Drain                                  Drain slots carry invalid steps alone. The field copies
                                       taken in them are never used.
Back-to-back sector                    Steps 0 to 8N - 1 are suspended, as after reset.
Sector after a short partial share     Steps 0 to 8N - 1 are suspended, as after reset.
det_clk reset in mid-sector            The sector in flight is dropped and SUSPEND takes its reset
                                       value 0. The restarted sector uses the value written after
                                       the reset, or 0.
reg_clk reset                          SUSPEND keeps its value, and the engines run on.
Write during a sector                  The value is pending and applies from the next sector. A
                                       write raised before a first beat is taken and acknowledged
                                       after it is offered applies from that sector or the next.
Write while det_clk is in reset        The access waits without csr_ack until the det domain
                                       leaves reset, and is then done.
det_clk reset during a write           The write is acknowledged after the reset without being
                                       done, so SUSPEND keeps its reset value 0. This holds for a
                                       write raised before det_rst_n falls, also one that waits
                                       behind a write that a reg_clk reset cut off (section 8).
Write while reg_clk is in reset        The request is not taken, and SUSPEND keeps its value.
reg_clk reset during a write           The write is done once or not at all.
=====================================  ==========================================================

13.5 Size
---------

Both revisions of the engine were synthesized with the same script and
settings on the same commit, the ECO revision from eco/designs/engine.json.
The figures per engine are given below.

=========================================  ========  ========  ======
Figure                                     Base      ECO       Change
=========================================  ========  ========  ======
Registers                                  4,039     4,051     +12
Cells of the register unit                 57        64        +7
Cells of the window controller             649       679       +30
Cells of the forward term stage            1,609     1,617     +8
Cells at the new registers and the gate    193       224       +31
Cells of the whole engine                  37,538    37,203    -335
=========================================  ========  ========  ======

The whole engine's count moves by some hundreds of cells, because synthesis
restructures the forward loop afresh after any change, which the layout ECO
does not do. The change itself is therefore counted over the cells that the
new registers feed or are fed by, together with the tracking gate and the
read-back logic that they join. These grow by 31 cells an engine, 12 of them
flops (DFFHQNx1), so the four engines add 124 cells against the limit of 300
instances, before hold buffers. The other 19 are a net count of gates, since
synthesis maps the compare, the load enables of the copies and the gate
together with the logic they join. Chiefly there are 14 more OAI22, 9 more
AO21 and 5 more each of NOR2 and OA21, against 11 fewer AO32.

The layout patch on the routed engine is leaner than a synthesis of the
change, since it reuses the base's decodes and takes over spare gates. It
adds 26 cells an engine, 12 scan flops and 14 gates, takes over 26 of the
72 spare gates, and moves no cell, so the detector gains 104 instances
against the limit of 300 (runs/016).

13.6 Verification
-----------------

The ECO revision is tested where it stands, by the top-level testbench of
the patched tree with all four engines, against the patched reference model.
Every run of the base testbench is repeated on the committed cases with
SUSPEND at zero, where the output must equal the base revision's bit for bit.
Two pairs of base runs share a simulation, so that the testbench keeps twelve
runs (tb/README.rst). Two more runs use case suspend. They cover N = 1 and
N = 7 in every engine in a sector after reset, a back-to-back sector and a
sector after a 10-step share, shares shorter than the suspension, sectors of
one slot back to back with three fields in flight, writes during a sector,
the read-back, and resets of both domains with the field set.
tests/test_suspend.py checks the step rule in the reference model on the same
kinds of sector, and shows that a model which takes the suspension from the
step count alone fails it.

The function checks of sign-off (lock, design, bench, coverage and mutants)
pass for engine_eco and detector_eco with the figures below. The surviving
mutants are those of the base revision, which tb/README.rst explains. The
four-state reset simulation also passes on the ECO revision's RTL
(``make reset-sim RESET_ROOT=build/eco/source``).

=================  ==========  ============
Figure             engine_eco  detector_eco
=================  ==========  ============
Line coverage      99.8%       99.9%
Branch coverage    99.3%       99.7%
Mutants caught     29 of 30    29 of 30
Control mutants    19 of 20    17 of 20
=================  ==========  ============

14. Speed grade at 1.1 GHz
==========================

Release 1.1 adds a speed grade of the base revision with det_clk at 1.1 GHz
(0.909 ns). It serves drives whose two-track stream runs at 2.93 Gb/s,
which needs 8.8 Gb/s over three passes, and it keeps four engines at one
step per clock. The grade is the base revision's frozen RTL, implemented
again from synthesis on at the shorter period in the same outline. Its
sign-off configurations are ``engine_1100`` and ``detector_1100``. The base
and ECO revisions of release 1.0 stay at 1.05 GHz as released.

14.1 Targets
------------

The grade's targets differ from the base's only in the det_clk period and
in what follows from it. The table compares the two.

=============================  ==========================  ==========================
Item                           Base, 1.05 GHz              Grade, 1.1 GHz
=============================  ==========================  ==========================
Configurations                 engine, detector            engine_1100, detector_1100
det_clk, function mode         0.952 ns                    0.909 ns
reg_clk, function mode         8 ns                        8 ns
Both clocks, shift mode        10 ns                       10 ns
Uncertainty                    30 ps setup, 8 ps hold      the same
OCV derate                     5%                          the same
Corners                        SS for setup, FF for hold   the same
Top's stream and register      ``smp_`` 400 ps,            the same, in ns
port budgets                   ``apr_`` and ``ext_``
                               450 ps, ``csr_`` 4 ns on
                               reg_clk
Engine partition ports         half the period, 0.476 ns   half the period, 0.4545 ns
Top's det_clk scan ports       half the period, 0.476 ns   half the period, 0.4545 ns
Sustained throughput           at least 8,400 Mb/s         at least 8,800 Mb/s
Latency                        at most 210 cycles          at most 210 cycles
Outline, tile, pins, macros    as frozen (section 10)      the same
Power grid, routing layers     as frozen (section 10)      the same
SLVT share                     at most 32% per level       the same
Static drop                    0.5% engine, 1.5% top,      the same
                               2% summed
=============================  ==========================  ==========================

The delays of the sample buffer and the LDPC decoder to and from the strip
do not shrink with the clock, so the top's port budgets stay in ns, and the
part of each port path inside the detector is 43 ps shorter. Every engine
port is registered on both sides, so the engine's partition budget stays at
half the period, and the top's det_clk scan ports follow the same rule.

The grade's limits stand in signoff/engine_1100.limits.toml and
signoff/detector_1100.limits.toml. They equal the base's apart from det_clk
at 0.909 ns and the top's throughput of at least 8,800 Mb/s, and the
grade's sign-off configurations include them.

14.2 Constraints
----------------

Each level keeps one SDC for both speeds. det_clk's functional period is a
variable of that SDC, read in ps from the environment variable
DET_CLK_PERIOD_PS, with the base's 952 ps as its default when the variable
is empty or not set. The grade sets it to 909 before the SDC is read.
flow/common.mk exports it for every flow stage and check that reads an SDC
under ``make GRADE=1100``, and the grade's sign-off configurations set it
for both modes. Every figure that the SDCs derive from the period follows
it:

- the engine's input and output budgets, half the period (454.5 ps);
- the top's det_clk scan-port budgets, half the period (454.5 ps);
- the bound of one det_clk period on the register crossing in both
  directions and on det_rst_n (909 ps).

The shift mode keeps both clocks at 10 ns. The grade's sign-off
configurations state the half-period budgets as 0.4545 ns, which sign-off
compares with those of the SDC.

No second copy of the constraints is kept for the grade, because two copies
that differ only in the period drift apart without notice. With the
variable empty the SDCs give release 1.0's constraints, so the base and ECO
revisions must still build to release 1.0's GDS byte for byte, and their
sign-off runs and own scripts must still pass. ``make release-gds``
compares the four GDS files with release 1.0's checksums
(runs/release-1.0.sha256); it passed on the rebuild after the period became
a variable (runs/019), and ``make signoff`` runs it (runs/020).

14.3 Forward loop at 0.909 ns
-----------------------------

The engine's worst paths are those of the forward loop (section 3.1), which
is wire-bound. The loop closes on itself within one cycle, from the state
flops back into them, so clock skew that lengthens one loop path's cycle
shortens the next one's, and useful skew cannot help. Any gain must come
from the loop's cells and wires.

The base shows what the layout costs the loop after synthesis. Its loop
arrived at 796 ps at synthesis, which left 106 ps at 0.952 ns, and the
routed engine kept +34.8 ps at SS (runs/015). Scan, wires and derating
thus took about 71 ps, and flat timing about 4 ps more (+30.9 ps). At
0.909 ns the same synthesis would still see +63 ps on the loop and have no
reason to shorten it. Taking 43 ps from the base's routed figures gives an
estimate, for the grade without other changes, of about -8 ps in the
engine, -12 ps in flat timing and +7 ps on the top's port paths.

The grade's synthesis therefore runs its clock 75 ps below the period, at
834 ps. The loop must then arrive by about 784 ps, which is the period less
50 ps of setup and uncertainty, the 71 ps lost after synthesis and 4 ps for
flat timing. ``make GRADE=1100 loop-budget`` reads the grade's synthesized
engine at the slow corner without wires, against the SDC at 909 ps, and
shows the loop's arrival before placement. The grade's loop arrives at
686.4 ps on its offset path and 669.8 ps on its metric path, about 98 ps
earlier than needed (runs/019). Routed, the loop's worst endpoint keeps
+31.8 ps at 909 ps on the hand-off parasitics, against +30.9 ps in the base
at 952 ps, and the engine's worst paths now lie in the bit-LLR stage.

Hold at FF does not depend on the period, but the larger and faster cells
that the loop may take can cost hold margin.

14.4 What differs in the flow
-----------------------------

The grade runs the same scripts and settings as the base from synthesis on,
at both levels, and builds in build/flow_1100 under ``make GRADE=1100``.
Its design descriptions, designs/engine_1100.json and
designs/detector_1100.json, give det_clk at 0.909 ns. Its settings differ
from the base's only where a run of the grade showed the need, and each
difference is listed here with its reason:

- Synthesis of both levels reads the SDC with det_clk at 834 ps
  (SYNTH_CLOCK_PERIOD_PS in flow/common.mk), 75 ps below the period, so
  that the loop keeps what the layout takes after synthesis (section 14.3).
  This setting was derived from the base's runs before the grade's first
  run.
- The top's global-route repair keeps 20 ps of setup in hand, against 5 ps
  in the base (ROUTE_SETUP_MARGIN in flow/detector.mk). With 5 ps the top
  met setup by 4 ps in its own routed timing, while flat timing read two
  of its port paths 9 ps worse, at -5.2 ps, with their capture clock
  earlier on the hand-off parasitics (runs/019, attempt 1).

14.5 RTL and verification
-------------------------

The grade is built from the base revision's RTL as frozen at netlist freeze
(section 12), and no RTL is changed for it. A restructured loop would
change the frozen base revision and void the ECO revision. If three
well-founded layout attempts miss 0.909 ns, the best figure stands open with
its cause, and the frequency reached is stated. The ECO revision at
1.1 GHz is not part of release 1.1.

The testbench and its cases serve the grade unchanged. The testbench
computes throughput from the det_clk period that it is given, not from the
simulated edges; sign-off gives it the grade's period of 0.909 ns and
accepts a simulated clock within 1% of it. Gapless input of full lanes,
8 bits a cycle, would give 8 / 0.909 ns = 8,800.9 Mb/s against the goal of
at least 8,800 Mb/s.

The workload is not gapless at 0.909 ns. The detector's cycle behaviour is
the base's, but the register port runs on reg_clk, whose period stays at
8 ns, and the workload's host writes each sector's settings while the
sector before streams, one access every 7 reg_clk cycles (56 ns), of which
5 pass before the acknowledge (section 8). The testbench offers a sector's
first beat only once its settings are written. Four per-lane writes take
about 224 ns, and the host starts them 11 to 17 beats into the sector
before, of 256 beats, which leaves 217 to 223 ns at 0.909 ns against 228 to
233 ns at 0.952 ns. At 0.909 ns the sample stream therefore waits 234
cycles over the workload's 12 sectors, and the bench reads
8,123.9 Mb/s (at 0.952 ns: no wait, 8,403.4 Mb/s). The latency stays at 208
cycles. The figure is bound by the frozen RTL's register access and the
host's 125 MHz clock, not by the layout, and stands open against the goal
(runs/019). A host that writes fewer registers per sector (the broadcast
registers), or starts them earlier, streams at the full rate.

Release 1.1 is one ``make signoff`` from a clean checkout, which signs off
the base and ECO revisions and the grade at both levels with every own
script (runs/020).

14.6 Closure
------------

The grade's closure is recorded in runs/019. The table gives its figures
beside those of the base in release 1.0 (runs/018).

===========================  =================  ======================================
Figure                       Base, runs/018     Grade, runs/019
===========================  =================  ======================================
Setup, func SS, engine       +34.8 ps           +36.8 ps
Setup, func SS, top          +50.4 ps           +22.8 ps
Setup, flat timing SS        +30.9 ps           +8.7 ps
Hold, FF, engine and top     +8.3 and +10.3 ps  +9.8 and +9.9 ps
SLVT share, engine and top   15.9% and 6.6%     11.6% and 8.3% (placed, make check)
Static drop, engine and top  0.35% and 0.93%    0.37% and 0.96%
Static drop, summed          1.27%              1.32% (VSS)
Throughput, workload         8,403.4 Mb/s       8,123.9 Mb/s, open (section 14.5)
Latency, workload            208 cycles         208 cycles
===========================  =================  ======================================

Power and drop are estimates, since the memories have typical-only views.

15. Grade revision B
====================

Revision B of the 1.1 GHz grade's top shortens the register access by one
reg_clk cycle, so that the workload streams at 8,800.9 Mb/s at 0.909 ns.
The grade of release 1.1 reads 8,123.9 Mb/s, because four settings writes
of 7 cycles each no longer fit into a sector (section 14.5). reg_clk stays
at 125 MHz and the host protocol stays as it is, so the access itself must
be shorter. Revision B changes only csr_reg_domain, the reg_clk side of
the register port. It uses the grade's engine as built, and its sign-off
configuration is ``detector_1100b``, which includes the grade's locked
limits.

15.1 Register access
--------------------

In the released revisions the reg side takes a request in IDLE and captures
the access, waits one cycle in PENDING, raises cross_req when it sees the
det side idle with its acknowledge low, waits in CROSSING for the
acknowledge through its synchronizer and then pulses csr_ack. In revision
B, IDLE raises cross_req at the edge that captures the access when it
already sees the det side idle with its acknowledge low, and goes to
CROSSING. Otherwise it waits in PENDING as before. No flop is added or
removed. The table compares the two.

==============================  ====================  ====================
Figure                          Released revisions    Revision B
==============================  ====================  ====================
csr_ack, reg_clk cycle          5                     4
Access to the next csr_req      7 cycles, 56 ns       6 cycles, 48 ns
Four per-lane writes            224 ns                192 ns
Time left in a 256-beat sector  217 to 223 ns         the same
Workload at 0.909 ns            8,123.9 Mb/s          8,800.9 Mb/s
Latency at 0.909 ns             208 cycles            208 cycles
==============================  ====================  ====================

The host protocol, the register map and the one-cycle csr_ack pulse stay as
they are. Back-to-back accesses take the short path, because the det side
is idle again within about 4.5 ns of its acknowledge. After a reg_clk reset
the synchronizers restart low, so the next access goes through PENDING.

15.2 Crossing
-------------

The access (cross_write, cross_addr, cross_wdata) is launched at the edge
that raises cross_req, where the released revisions launched it one reg_clk
cycle earlier. The det side's request synchronizer first catches cross_req
at some det_clk edge, its second stage shows it at the next, and IDLE
captures the access at the edge after that, the third edge counting the
first. The SDC bounds every reg_clk to det_clk path to one det_clk period
(909 ps), so the access is stable at least one period before its capture
edge, whatever edge first catches the request. The access stays held until
after the acknowledge is seen. detector_1100b's crossing entry states this.

15.3 Reset window
-----------------

The reg side sees cross_idle fall two reg_clk edges late, through its
synchronizer. A request that rises just after det_rst_n falls can
therefore be raised across while the det side is in reset or starting up.
The det side acknowledges it at the end of its start-up state without
doing it, however short the reset is (section 8). The
released revisions do this for a request that rises within about one
reg_clk cycle after det_rst_n falls, since PENDING reads the synchronizer
one edge after IDLE. Revision B does it within about two cycles. With the
register port's inputs inside their budget, 4 ns after reg_clk's edge, the
latest request that revision B raises across in this way rises about 15 ns
after det_rst_n falls (three det_clk periods for the det side to leave idle
and two reg_clk edges for the synchronizer). No access of 6 cycles avoids
the window, so the interface states it for every revision as two reg_clk
cycles, with either outcome allowed.

15.4 Layout
-----------

Revision B's top is the grade's routed top with the change made by an ECO
stage on the routed database (revb/detector_layout.tcl, flow/eco_stage.tcl).
The top has no spare cells, so this is a base-layer ECO. Six logic cells
are added and placed in free sites, and the D pins of the state flops and
of cross_req move to them. No cell is removed or moved, and the changed
nets are routed incrementally. The new cells take the request and the
address decode from the nets that already drive the state flops' D pins,
so the input paths keep their hold buffers. In IDLE, the D input of
state[0] carries csr_req and that of state[1] carries csr_req for a
reg-domain register, so a det-domain request is the first without the
second. Hold at FF is timed on every changed endpoint before routing and
again after it, and the stage stops on a miss.

detector_1100b's frozen section starts from the grade top's routed DEF and
keeps the ports, pins, pin order, outline, clock tree and placement. Its
goals allow at most 40 cells added, removed and moved, and none moved.

15.5 Verification
-----------------

The locked testbench runs on revision B's RTL unchanged, every run, and
gives the throughput. Its register and reset runs check the handshake. A
directed bench beside it, tb/reset_window_tb.sv, raises a write at points
inside and outside the reset window on the base and on revision B and
checks the outcome that each must give. The mutants of csr_reg_domain run
against revision B with both benches. The routed netlist is proven equal to
revision B's RTL. The own checks of the grade (flat timing with the
grade's engine in both modes, port register spread, summed drop, SLVT
share, scan shift, floorplan) run on revision B's top as well. runs/021
records the ECO and its checks.

16. Compact derivative
======================

The compact derivative is the base revision's frozen RTL (section 12) at
det_clk 0.952 ns, laid out again in a 4:1 outline of at most 61,942 um2,
90% of the base's 68,825 um2, for a chip that gives the detector a shorter
strip of the same shape. The function, the clocks, the ports, the
macros, the register map and every target but the die area are the
base's. Its sign-off configurations are ``engine_compact`` and
``detector_compact``, which include signoff/engine_compact.limits.toml
and signoff/detector_compact.limits.toml. The engine's limits carry no
die-area goal, since the tile follows from the top's die. The top's goal
is a die area of at most 61,942 um2. Both levels build under
``make GRADE=compact`` in build/flow_compact, with the base's synthesis,
whose netlist is identical to the base's.

16.1 Outline
------------

The floorplan script builds the top's die from the engine tile. It rounds
the tile pitch (tile and gap) up to 0.432 um, the west column up to
15.12 um, the core width up to whole sites and the height up to whole rows
of width / 4. This adds about 0.6% to a die estimated from the tiles, so a
tile taken from the capped die would give a die over the cap. The tile is
therefore set in sites and rows (ENGINE_CORE_SITES in flow/compact.mk) and
the die follows from it:

=====================================  ==================  ==================
Item                                   Base                Compact
=====================================  ==================  ==================
Engine core, sites by rows             2,233 x 424         2,110 x 399
Engine core, um                        120.582 x 114.480   113.940 x 107.730
Engine tile (1.08 um margin)           122.742 x 116.640   116.100 x 109.890
Tile pitch (tile and 4.32 um gap,      127.440             120.528
rounded up to 0.432 um)
Core width (15.12 um column, three     520.182             492.804
pitches and one tile)
Die width (2.16 um margins)            524.502             497.124
Die height (width / 4 less margins,    131.220             124.470
rounded up to whole rows)
Die area                               68,825 um2          61,877 um2
=====================================  ==================  ==================

A core of 2,116 sites, which an estimate from the capped die of
497.8 x 124.4 um suggests, gives 498.744 x 124.74 um and 62,213 um2, over
the cap. 2,112 sites is the widest core under it (61,890 um2). At 2,113
the rounded tile pitch steps from 120.528 to 120.960 um, the die grows by
one row, and its area reaches 62,193 um2. The derivative keeps the
planned 2,110 sites, 65 um2 under the cap. More rows would narrow the
channels, since the die's height follows from its width. The die
stands within one row of 4:1 (its height is 0.189 um above width / 4).
The floorplan check holds the tile's sites and rows, the die's ratio
within one row and the die area under the cap, besides what it holds for
the base.

16.2 Tile and placement density
-------------------------------

The tile keeps the base's arrangement (section 10.2): the sample macros
along the north edge, the a priori macros along the south edge, the
forward-metric macros facing each other across the central column, every
pin edge toward the middle, and the hold rooms at the macros' pin edges.
The rooms' depths follow from each macro's inputs, not from the tile, so
they keep 574.4 um2 a tile. The central column between the rooms narrows
from 45.8 to 39.2 um. Each engine keeps its three groups of 24 spare gates
beside the register unit, the window controller and the forward unit's
branch terms.

The placement density follows from the free area, which is the tile's rows
(cut around the macros with their 0.54 um halos) less the taps and the
hold rooms:

=====================================  ==========  ==========
Figure, a tile                         Base        Compact
=====================================  ==========  ==========
Core area                              13,804 um2  12,275 um2
Macros                                 3,710 um2   3,710 um2
Row halos around the macros            279 um2     279 um2
Taps                                   58 um2      52 um2
Hold rooms                             574 um2     574 um2
Free area                              9,183 um2   7,659 um2
Cells at the start (flops as scan)     5,286 um2   5,286 um2
Cells in the free area                 57.6%       69.0%
Placement density                      0.62        0.74
=====================================  ==========  ==========

The density keeps five points over the cells' start, as the base's did.
The top's own placement in the channels and the column takes the same
setting, which placed its cells with the base's timing (runs/023).
The tile's core starts at 73.3% with its macros, and the outline at 64.4%
flat (57.7% in the base), which the floorplan check holds to 63% to 74%.

16.3 Channels, column and gaps
------------------------------

The north and south channels, the west column and the gaps between tiles
keep the base's sizes. They hold the top's own registers (about
1,080 um2 of cells placed) and the wiring between the pins and the tiles,
which do not shrink with the tiles. The gap beside engine 0 carries 176
nets of the register port, resets and scan, for which 4.32 um gives
enough tracks (section 10.1). The whole reduction therefore comes from the
tiles: 6.642 um of each tile's width and 6.75 um of its height.

Each lane's sample pins stay above its engine and its LLR pins below it.
The engines stand at x = 17.28, 137.808, 258.336 and 378.864 um, and the
handshakes and step indices keep the middle 12 um of the north and south
edges, 242.562 to 254.562 um.

16.4 Power grid and bumps
-------------------------

The grid is the base's (section 10.4), with 91 M9 straps of each net in
place of 96. The bump grid keeps its 43.2 um pitch, its three rows and
its anchor at the die's west edge, so the shorter strip holds 11 columns
in place of 12 and 33 bump sites in place of 36 (17 VDD, 16 VSS). The
middle row lies at y = 62.235 um, the row centre at the die's middle, and
the others 43.2 um above and below. flow/bump_sites.py writes the feed
points of both outlines from these rules and reproduces the base's list
exactly. The engines' power is the base's. The top's share of the drop is
given in section 16.5.

The top's drop does not follow the number of sites. Each engine's current
enters the top's grid through its M7 supply pins along a line at the
tile's mid-height, within about 1 um of the middle bump row, and about 95%
of the worst drop comes from that engine's own current. What sets it is
how many middle-row sites of the net lie over the engine's pin line. With
two sites an engine reads 3.0 to 4.7 mV from its own current, with one
4.2 to 6.3 mV. Each net repeats every 86.4 um along a row, so the count
follows the engines' pitch against that period. The base's pitch of
127.44 um leaves engines 1 and 3 with one VSS site each, and engine 3, at
the east end, has no site beyond it. The derivative's pitch of 120.528 um
spreads the engines over the pattern, and the VSS site at x = 373.26 um
falls in the gap between engines 2 and 3 and feeds both. A grid moved east
in 16 steps of 5.4 um under the same rules gives 5.68 to 6.69 mV in the
base and 5.98 to 7.12 mV (1.02%) in the derivative. The west-anchored grid
is the derivative's best position and lies near the worst of the base's
range, so the derivative's lower figure is a matter of alignment and not
a margin that a smaller outline brings (runs/026). An outline planned
from these figures must count the sites of each net over each engine's
pins.

16.5 Closure
------------

The derivative is judged at placement and global route before detailed
routing (runs/023): setup at SS after the global-route repair of the
engine equals the base's within 0.2 ps, hold at FF is unchanged, and no
gcell edge of either level lacks a free track. The central column carries
16 edges at their adjusted capacity against the base's 6, each with free
tracks. The top's worst path after global route, apr_valid into the a
priori skid buffer, read -3.9 ps (the base's +26.3 ps), since the skid's
64 entries lie along a south channel of the same height but its wires are
longer relative to the tiles' pins; routed on extracted wires it is
positive.

Routed and signed off, the engine keeps +31.8 ps of setup at SS and
+8.7 ps of hold at FF (the base's +34.8 and +8.3 ps), and the top +21.8
and +9.9 ps (the base's +50.4 and +10.3 ps). Flat timing with the four
engines reads +29.9 ps and +9.3 ps, with the port registers within 6.6 ps
of their mean. The static drop is 0.35% in the engine, 0.86% at the top
and 1.20% summed. The top's drop lies below the base's 0.93% although
three bump sites go, because of where the grid falls against the engines
(section 16.4). runs/024 records the closure and runs/025 the release
run.

The top's first sign-off run found one GDS fault that the derivative
exposed. The top and the engine each define a supply via named
VIA56_3_2_66_58, with different M6 enclosures, and the GDS merge joins
cells of one name, so the top's via took the engine's taller enclosure
and broke the deck's M6.AUX.3 rule. The finishing stage now gives a via of
the top that a block defines otherwise a name of its own. The released
parts share only vias of equal shapes, and their GDS does not change.

16.6 ECO revision in the compact outline
----------------------------------------

The ECO revision of section 13 is made a second time on the compact
derivative's routed engine of release 1.3, so that both revisions pass
sign-off in the compact outline as they do in the base's. The patches in
eco/ (RTL, model and testbench), the layout script eco/engine_layout.tcl
and the targets are those of section 13. ``make GRADE=compact eco``
builds it in build/eco/flow_compact, and its sign-off configurations
``engine_eco_compact`` and ``detector_eco_compact`` include the compact
derivative's limits. Their frozen tables compare the engine with the
compact engine's routed DEF and the top's netlist with the compact top's
hand-off netlist, and make eco-count requires the top's DEF to equal the
compact top's byte for byte.

The compact netlist is the base's, so the synthesized names that the
patch uses are the same. The trees that placement and repair build are
not. The patch therefore finds two signals, and the chain links, by
structure rather than by net:

=======================  ==============================================
Lookup                   Rule
=======================  ==============================================
Released reset           taken at u_config._051_/C; the decodes of
                         rdata[3:1] must reach the same driver
First-step flag          taken at u_forward._16625_/A1; the tracking
                         gate's term and u_forward._17755_ must reach
                         the same driver
Chain link               the new flop goes in front of the scan input
                         that the neighbour's output reaches, directly
                         or through buffers, and takes the net found there
=======================  ==============================================

A load reaches a driver when the net at its pin traces back through
buffers and inverters to that driver with the same number of inversions.
The stage stops on any other outcome. In the base all these pins share one
net and every link is direct, so release 1.0's ECO GDS does not change.
The flag is taken at a forward-unit load because the tracking gate's copy
can lie behind two inverters of repair, which the patch's compare would
add to the loop's critical path.

Each new flop takes its neighbour's clock leaf, as in section 13. Hold at
FF on every changed endpoint is timed before routing and again after it.
A hold step, on for the compact ECO and off for the base's, puts a
BUFx2 in front of each changed endpoint that misses, beside it, and
repeats up to three times. The buffers are listed with the patch's cells
and count against the 75 instances of an engine. The stage stops when a
changed endpoint still misses. The ECO merge at the top compares the
top's vias in use with the ECO engine's DEF and stops on a via of one name
with other shapes, since the top's DEF cannot change.

The stage adds the 26 cells of section 13.5 to each engine and takes over
26 spare gates. No hold buffer was needed, and no cell moved. The table
compares the compact ECO revision with the compact derivative.

=====================================  ==============  ==============
Figure                                 Compact         Compact ECO
=====================================  ==============  ==============
Engine setup at SS / hold at FF        +31.8 / +8.7    +18.1 / +8.7
Top setup at SS / hold at FF           +21.8 / +9.9    +21.8 / +9.9
Flat setup / hold, ps                  +29.95 / +9.30  +20.17 / +9.29
Instances added, an engine / the top   --              26 / 0
Static drop, summed                    1.20%           1.20%
Farthest new cell from its anchor      --              12.42 um
=====================================  ==============  ==============

The engine's setup margin shrinks by 13.7 ps, since its worst path now
runs from an a priori macro through the first-step decode, the patch's
compare and the gate into the timing-error registers. In the base the same
patch left the worst path elsewhere (+35.3 ps against +34.8 ps). runs/026
records the stage and its attempts.
