.. ==========================================================================
.. interface.rst -- ports, transfers and registers
.. ==========================================================================

=======================================================
Two-Track Detector: Interface
=======================================================

1. Ports
========

The ports of ``detector`` are listed below by interface. Section 4 of the
specification gives the beat formats.

====================  =====  ======  =======  ========================================
Port                  Dir    Width   Edge     Description
====================  =====  ======  =======  ========================================
det_clk               in     1       west     detector clock, 1.05 GHz
det_rst_n             in     1       west     det_clk domain reset, asynchronous, low
reg_clk               in     1       west     register port clock, 125 MHz
reg_rst_n             in     1       west     reg_clk domain reset, asynchronous, low
smp_valid             in     1       north    sample beat offered
smp_ready             out    1       north    sample beat taken
smp_data              in     128     north    sample beat
apr_valid             in     1       south    a priori beat offered
apr_ready             out    1       south    a priori beat taken
apr_data              in     64      south    a priori lane words
apr_step              in     16      south    step index of the a priori beat
ext_valid             out    1       south    extrinsic beat offered
ext_ready             in     1       south    extrinsic beat taken
ext_data              out    64      south    extrinsic lane words
ext_step              out    16      south    step index of the extrinsic beat
csr_req               in     1       west     register request (level)
csr_write             in     1       west     1 for a write
csr_addr              in     16      west     byte address
csr_wdata             in     32      west     write data
csr_ack               out    1       west     one-cycle acknowledge
csr_rdata             out    32      west     read data, valid with csr_ack
scan_en               in     1       west     scan shift enable
scan_in               in     NS      west     scan chain inputs
scan_out              out    NS      west     scan chain outputs
====================  =====  ======  =======  ========================================

det_clk ports are sampled and driven on the rising edge of det_clk, and the
register port on the rising edge of reg_clk. A beat is transferred in a cycle
in which valid and ready are both high. valid must stay high, with the data
stable, until the beat is taken. ready may change in any cycle; it comes from
a flop and never depends combinationally on valid. ext_data and ext_step are
undefined while ext_valid is low and are not reset. csr_rdata is undefined
without csr_ack; reg_rst_n clears it.

2. Transfers
============

2.1 Samples and a priori LLRs
-----------------------------

A sector's beats arrive in step order. A sector whose pass takes a priori
input (``noapr`` clear) needs one a priori beat for every sample beat, with
apr_step equal to the step index of the sample beat within the share. The
detector compares apr_step with its own step count when it takes the pair.
A mismatch sets DET_STATUS.APR_STEP_ERR and bit 15 of every extrinsic lane
word of the window; the pair is still processed.

A priori beats may be offered at any time before they are needed. A sector
without a priori input never takes an a priori beat, so a priori beats
offered early for the next sector wait.

2.2 Extrinsic LLRs
------------------

One extrinsic beat leaves for every step at which at least one lane is valid,
in reverse step order within each window. ext_ready low stops the detector
within a few cycles; no beat is lost or repeated.

2.3 Register port
-----------------

The host raises csr_req with csr_write, csr_addr and csr_wdata stable, and
keeps them stable until csr_ack. The port answers with csr_ack high for one
cycle, with csr_rdata on a read, and the host lowers csr_req in the cycle
after csr_ack or later. The next request may be raised in the cycle after
csr_req is seen low. Accesses to det-domain registers cross to det_clk by a
four-phase handshake. The table gives the
length of an access from csr_req to the next possible csr_req, with the
host answering at once. Cycles count from the reg_clk cycle in which
csr_req rises, as cycle 0. The reg domain answers ID, PORT_STATUS and
unmapped addresses itself.

==============================  ==================  ===================  ==============
Access, revision                csr_ack in cycle    Access               Four writes
==============================  ==================  ===================  ==============
det domain, base, ECO, 1.1 GHz  5                   7 cycles, 56 ns      224 ns
det domain, grade revision B    4                   6 cycles, 48 ns      192 ns
reg domain, every revision      1                   3 cycles, 24 ns
==============================  ==================  ===================  ==============

After det_rst_n rises the det side stays in its start-up state for 32
det_clk cycles, and a det-domain access waits for its end. An access raised
within five reg_clk cycles after det_rst_n rises can take up to five cycles
more in the base, ECO and 1.1 GHz revisions, and one raised within six
cycles up to six cycles more in revision B, at either det_clk period
(runs/032). Later accesses take the cycles of the table.

A sector of 256 beats leaves room for four register writes at 1.05 GHz in
every revision, and at 1.1 GHz in revision B only.

3. Outcomes where requests meet
===============================

The outcome is defined, or stated to be free, for each case below.

==========================================  ====================================================
Case                                        Outcome
==========================================  ====================================================
Register write raised after a sector's      the value is pending; it applies from the next
first beat is taken                         sector
Register write raised before a sector's     applies from that sector or from the next one;
first beat is taken and acknowledged after  which is free (the det side does the write before
that beat is offered                        csr_ack)
Two writes before a sector                  the last one applies
Read of a register written during a         returns the pending (last written) value
sector
Access to a det-domain register while       waits without csr_ack until the det domain is out
det_clk is in reset, raised more than two   of reset, then completes
reg_clk cycles after det_rst_n falls
Det-domain access raised before det_rst_n   acknowledged after the reset ends without being
falls and not done by then                  done, however short the reset is and whatever the
                                            access waits for: a read returns zero and a
                                            written register keeps its reset value
Det-domain access done by the det side      csr_ack comes within about four reg_clk cycles
just before det_rst_n falls                 after the fall, or after the reset ends; a read
                                            returns the value before the reset
Det-domain access raised within two         counts as in flight at the reset: acknowledged
reg_clk cycles after det_rst_n falls        after the reset ends, and either done as after
                                            the reset or not done; which is free
Det-domain access raised within two         acknowledged after that further reset, and done
reg_clk cycles after det_rst_n rises, met   or not done; which is free
by a further det_clk reset before csr_ack
Det-domain access raised while det_clk is   acknowledged after that further reset, and done
in reset, met by a further det_clk reset    or not done; which is free
that falls within two reg_clk cycles after
det_rst_n rises
Det-domain access raised before the fourth  acknowledged after that reset, and done or not
reg_clk edge after reg_rst_n rises, met by  done; which is free
a det_clk reset before csr_ack
Access to ID or PORT_STATUS while           completes normally
det_clk is in reset
Access while reg_clk is in reset            not taken; csr_ack stays low
reg_clk reset with an access in flight      the access is completed or not done at all in the
                                            det domain; it is never done twice, provided the
                                            host lowers csr_req while reg_rst_n is low
Det-domain access after a reg_clk reset     waits until the det side has finished the access
                                            that the reset cut off, a read as well as a
                                            write, or until a det_clk reset drops that one;
                                            an engine write held by a first beat holds it as
                                            long
A priori beat offered before its sector     waits in the a priori skid buffer
A priori beat with a wrong step index       taken and used; APR_STEP_ERR and the window's
                                            status bit are set
A priori beats after a det_clk reset        dropped up to the next beat with apr_step zero;
                                            a beat offered in place of step 0 with another
                                            step index is dropped too, with its sector's
                                            later a priori beats, and sets no step error
Sample beats after a det_clk reset          dropped until a beat with ``first`` set
ext_ready low during a drain                the drain stops with the rotation and resumes
Sample beat of the next sector waiting      a drain slot starts at the slot boundary
for its a priori beat at a sector's end
Pause in the samples inside a sector        the rotation stalls; no idle window is inserted
Order of a priori and sample beats of one   free
step
==========================================  ====================================================

The reg side sees the det domain's reset through a two-stage synchronizer,
so it can raise a request across shortly after det_rst_n has fallen. Such a
request reaches the det domain in reset or just after a short one, and is
acknowledged after it without being done. The base, ECO and 1.1 GHz grade
revisions do this for a request that rises within about one reg_clk cycle
after det_rst_n falls, and grade revision B for one that rises within about
two, because it raises its request one cycle sooner. A host that must know
whether such a write took effect reads the register back.

4. Registers
============

Registers are 32 bits at byte addresses. Unmapped addresses read as zero,
ignore writes and are acknowledged by the reg domain, also while det_clk is
in reset. Reserved bits read as zero.

A write to an engine register waits while a sector's first beat is in the
sample skid buffer and for 8 det_clk cycles after it is taken, so that the
sector keeps the settings it was offered under. The host must therefore
never make the a priori beats of a sector wait for the acknowledge of a
register write, or the two wait for each other. The same holds for any
det-domain access raised after a reg_clk reset that cut off such a write,
since that access waits until the write is done (section 3).

================  =============  ======  ======  =============================================
Address           Name           Domain  Access  Description
================  =============  ======  ======  =============================================
0x0000            ID             reg     R       0x4454_01NN, NN = N_ENGINES
0x0004            PORT_STATUS    reg     R       bit 0: det domain in reset, det_rst_n through
                                                 synchronizers, within 4 det_clk and 3 reg_clk
                                                 cycles of either edge
0x0010            DET_STATUS     det     R/W1C   bit 0 APR_STEP_ERR, bit 1 APR_DROPPED,
                                                 bit 2 SMP_DROPPED; bits 31:16 sector count (R)
0x0100 + 0x10 k   TRACK_CTRL k   det     R/W     bit 0 TRACK_EN (reset 1); bits 3:1 reserved
0x0100 + 0x10 k   TRACK_CTRL k   det     R/W     bit 0 TRACK_EN (reset 1); bits 3:1 SUSPEND
                  ECO revision                   (reset 0)
0x0104 + 0x10 k   INIT_OFFSET k  det     R/W     bits 5:0 initial offset (reset 28)
0x01F0            TRACK_CTRL     det     W       writes TRACK_CTRL of every engine
                  broadcast
0x01F4            INIT_OFFSET    det     W       writes INIT_OFFSET of every engine
                  broadcast
================  =============  ======  ======  =============================================

APR_DROPPED and SMP_DROPPED are set when a beat is dropped after a det_clk
reset. The sector count counts, modulo 65,536, the first beats that the
detector takes from the sample skid buffer, so a first beat that waits
there for its a priori beat is not yet counted. After a reg_clk reset,
PORT_STATUS bit 0 reads 1 for an access raised before the fourth reg_clk
edge after reg_rst_n rises, while its synchronizer restarts from low.
Engine registers for k of N_ENGINES or more are unmapped. The broadcast
addresses read as zero.

SUSPEND exists only in the ECO revision, where it suspends the engine's
offset updates for the first 8 x SUSPEND steps of each share (specification,
section 13). It is a sector setting like TRACK_EN and INIT_OFFSET. ID reads
the same in both revisions. Software tells them apart by writing a nonzero
SUSPEND to a TRACK_CTRL register and reading it back. The base revision
returns zero in bits 3:1, since they are reserved there, and the ECO revision
returns the value written. The probe must be undone by writing the intended
value before the next sector's first beat is offered, because the ECO
revision would apply it to that sector.

5. Reset of one domain
======================

=================  ============================================================
Reset              Effect
=================  ============================================================
det_rst_n          sectors in flight are dropped; smp_ready, apr_ready and
                   ext_valid are low from the second det_clk edge after
                   det_rst_n falls; det-domain registers take their reset
                   values; a det-domain access raised before the fall and
                   not yet done is dropped; after release, beats are dropped
                   as section 3 states
reg_rst_n          csr_ack is low; the detector runs on with its configuration;
                   PORT_STATUS reads 1 for an access raised before the fourth
                   reg_clk edge after reg_rst_n rises
=================  ============================================================

The sources must restart at the same sector after a det_clk reset.

6. Engine partition ports
=========================

Every engine input is captured by a flop inside the engine, and every output
comes straight from a flop. The exceptions are the scan ports. All ports are
on det_clk. The register bus is 6 bits wide, as wide as the engine's widest
register, and the top zero-extends read data to 32 bits.

===========  =====  =====  ===========================================================
Port         Dir    Width  Description
===========  =====  =====  ===========================================================
det_clk      in     1      detector clock
det_rst_n    in     1      synchronous reset from the top's reset tree, low active
ctl_advance  in     1      the detector advances in this cycle
ctl_step     in     5      step-control bits of the lane's step: valid, first, last,
                           known, noapr (bits 0 to 4)
ctl_apr_err  in     1      a priori step mismatch at this step
smp_word     in     28     sample lane word
apr_word     in     16     a priori lane word, zero in a pass without a priori
ext_word     out    16     extrinsic lane word
ext_step     out    16     step index of ext_word within the share
ext_strobe   out    1      ext_word and ext_step hold a new output step in this cycle;
                           high one cycle after every advance, also for invalid steps
cfg_valid    in     1      one-cycle register access strobe
cfg_write    in     1      1 for a write
cfg_sel      in     1      the access is for this engine (own address or broadcast)
cfg_addr     in     2      register index: 0 TRACK_CTRL, 1 INIT_OFFSET
cfg_wdata    in     6      write data, bits 5 to 0 of the register write
cfg_rdata    out    6      read data, two cycles after cfg_valid, held until the next
                           access
scan_en      in     1      scan shift enable
scan_in      in     4      scan chain inputs
scan_out     out    4      scan chain outputs
===========  =====  =====  ===========================================================

ctl_advance, ctl_step, ctl_apr_err, smp_word and apr_word belong together:
the lane word and its control bits are valid in the cycle in which
ctl_advance is high. In a drain slot ctl_advance is high with ctl_step zero.
