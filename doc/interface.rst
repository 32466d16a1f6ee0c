Interface
=========

This document specifies what is seen at the ports and registers of ``hrp_demod``. The arithmetic and the frame
format are in the plan (HRP BPM-BPSK RAKE demodulator). Every budget counts from the mean clock arrival at the
block's registers. Inputs are driven by sg13g2_buf_4 and outputs see 20 fF.

Ports
-----

=====  =================  ===  =====  =========  ==============  ===============================================
edge   port               dir  width  clock      budget          function
=====  =================  ===  =====  =========  ==============  ===============================================
west   smp_clk            in   1                                 sample clock, 124.8 MHz
west   smp_rst_n          in   1      async                      sample domain reset, active low
west   smp_data           in   64     smp_clk    in 5.2 ns       four samples, sample k in bits 16k+15:16k
west   smp_valid          in   1      smp_clk    in 5.2 ns       smp_data holds a beat
west   smp_overflow       out  1      smp_clk    out 5.2 ns      the last beat overwrote an unreleased row
north  cir_wr_en          in   1      core_clk   in 3.75 ns      CIR write strobe
north  cir_wr_addr        in   9      core_clk   in 3.75 ns      CIR tap address
north  cir_wr_data        in   32     core_clk   in 3.75 ns      CIR tap, I in 15:0, Q in 31:16
north  cir_sfd            in   1      core_clk   in 3.75 ns      SFD event, one cycle per event
north  cir_sfd_sample     in   16     core_clk   in 3.75 ns      first PHR sample, valid with cir_sfd
east   mac_data           out  8      core_clk   out 3.3 ns      payload byte
east   mac_valid          out  1      core_clk   out 3.3 ns      mac_data, mac_last and mac_err are valid
east   mac_last           out  1      core_clk   out 3.3 ns      last byte of a frame
east   mac_err            out  1      core_clk   out 3.3 ns      the frame has an error, only with mac_last
east   mac_ready          in   1      core_clk   in 3.3 ns       the MAC takes the byte
east   hclk               in   1                                 AHB clock, 50 MHz
east   hresetn            in   1      hclk       in 10 ns        AHB reset, active low, released synchronously
east   hsel ... hready    in          hclk       in 10 ns        AHB-Lite slave inputs (hsel, haddr[11:0],
                                                                 htrans[1:0], hwrite, hsize[2:0], hwdata[31:0],
                                                                 hready)
east   hreadyout, hresp,  out         hclk       out 10 ns       AHB-Lite slave outputs and interrupt
       hrdata[31:0], irq                                       
south  core_clk           in   1                                 core clock, 120 MHz; 25 MHz in shift mode
south  core_rst_n         in   1      async                      core domain reset, active low
south  test_mode          in   1      static                     1 in scan modes; bypasses reset synchronizers
                                                                 and takes core_clk to every register
south  scan_en            in   1      core_clk   25% of period   scan shift enable, clock gate test enable
south  scan_in            in   8      per chain  25% of period   scan chain inputs
south  scan_out           out  8      per chain  25% of period   scan chain outputs
=====  =================  ===  =====  =========  ==============  ===============================================

Scan chains 0 to 5 are on core_clk, chain 6 on smp_clk and chain 7 on hclk. In shift mode every port is timed
against core_clk at 40 ns, with 25% of the period in and out.

Sample bus
----------

A beat is accepted at each rising edge of smp_clk at which smp_valid is high, from the fourth rising edge after
``smp_rst_n`` rises. The sender keeps smp_valid low until then. Sample k of beat m is sample ``4 m + k``. The ring
keeps the last 2,048 samples. smp_overflow is updated at each accepted beat and is high after a beat that
overwrote a row which the core had not released. It keeps its value between beats and is low after reset. The
compare is modulo 8,192 rows, so once the writes lead the release count by 4,096 rows or more, which only a
core_clk far below its rated frequency can cause (65.6 us of beats with core_clk stopped), smp_overflow is free
until the core has caught up. The block recovers by itself when the clock returns.

CIR write port and SFD event
----------------------------

A CIR write is accepted at each rising edge of core_clk at which cir_wr_en is high, and an SFD event at each edge
at which cir_sfd is high, both from the fourth rising edge after ``core_rst_n`` rises. The sender keeps cir_wr_en
and cir_sfd low until then. Every accepted write is stored.

The CIR taps of a frame are written before its SFD event, with the strongest tap at least two taps from either
end of the CIR, and only the writes accepted before the event set the frame's span (Span peak). cir_sfd_sample is the sample,
counted as on the sample bus (modulo 65,536), at which the PHR's first chip arrives through tap 0, so a path at tap
a brings it a samples later and the frame is combined from ``cir_sfd_sample + span_start``. The span's 32 taps lie
within taps 0 to 511 (span_start is limited to 0 to 480) and never wrap. cir_sfd_sample must lie no more than
1,024 samples before the count of samples written when the event is taken, or the frame ends as a late SFD. The
history starts again when either reset ends, so a frame whose sample ``base - 1`` was written before that also
ends as a late SFD.

Finger selection
~~~~~~~~~~~~~~~~

An accepted SFD event starts a finger selection, which reads the CIR through the same single port as the writes.
Cycles are counted from the rising edge that takes the event (cycle 0), and a write is accepted in cycle c when
cir_wr_en is high at edge c. A write always takes the port. The selection makes 49 reads, numbered n = 0 to 48.
Read n has an earliest cycle e(n), and it is made in r(n), the first cycle at or after e(n) in which no write is
accepted. No write and no read is lost, and a read never shares its cycle with a write.

==========  ========  ==============================  ==================================================
reads       n         CIR address                     earliest cycle e(n)
==========  ========  ==============================  ==================================================
span        0 to 31   S + n                           2 for n = 0, else r(n - 1) + 1
fingers     32 to 43  the address of rank 43 - n      r(31) + 6 for n = 32, else r(n - 1) + 1
references  44 to 48  A + n - 46                      r(43) + 2 for n = 44, else r(n - 1) + 4
==========  ========  ==============================  ==================================================

The addresses follow from the writes alone:

* S, the span's first tap, is the address of the span peak as the writes accepted before cycle 0 leave it (Span
  peak), less SPAN_PRE, limited to 0 to 480.
* The ranks order the 32 values returned by the span reads by ``|I| + |Q|``, largest first, and equal magnitudes
  by address, lowest first. Ranks 0 to 11 are fingers 0 to 11, so the finger reads go from finger 11 to finger 0.
* A is the address of rank 0. A reference read of an address outside 0 to 511 returns zero and still takes its
  cycle.

A read returns the tap as written by every write accepted before its own cycle. A write accepted in a read's
earliest cycle, to any address, moves the read to the next cycle without a write, and the read then returns the
written value if the write was to its own address. The ranks and the weight shift K come from the span reads, the
weights from the finger reads and the references from the reference reads, projected on finger 0's weight (plan,
Finger selection). A write accepted in cycle 0 or 1 is therefore seen by every read. A write to an address outside
S - 2 to S + 33 is read by none, and it can change the fingers and references only by moving the reads after it.

Each weight component is the finger read's I or Q shifted right arithmetically by K and limited to -128 to 127
(8 bits, two's complement). This equals the plan's weight unless a write raised the tap after its span read, so
that the shifted value lies outside that range. The component is then held at the nearer limit. At K = 7 a tap
with I = -25,600 gives -200, and the weight's I component is -128. A held weight keeps the sign of its tap, so
P(0) can be negative only when a write changed finger 0's tap between its finger read and its reference read, or
when finger 0's weight is held at -128 in I and in Q and its reference tap is -32,768 in both. P(n) is a 24-bit
two's complement sum, and that one sum, 2^23, wraps to a negative value. R runs from 0 to 16, and when P(0) is
negative R is 0, and c_on, c_diff, c_on_pay and c_diff_pay are all 0, so neither the PHR nor the payload references
count as valid. When P(0) is 0, c_on is 0 and the other references follow the plan with R = 0.

Release 1.4's database keeps the earlier outcome of both cases. There each weight component is the low 8 bits of
the shifted value, which wraps (the tap above gives -200, held as 56), and a negative P(0), which a wrapped weight
of finger 0 can also cause, leaves c_on with the low 7 bits of P(0) while the other references follow the plan
with R = 0. The PHR references then count as valid whenever bit 6 of P(0) is set.

The selection ends in cycle r(48) + 16, and each write accepted during it delays its end by one cycle at most.
With no write during the selection, the reads take cycles 2 to 33, 39 to 50 and 52 to 68 (every fourth), and the
selection ends in cycle 84. When smp_rst_n falls before the selection has ended, the core aborts the frame
(Resets), and the selection ends in the cycle of the fourth rising edge of core_clk after the fall, or of the
fifth when the first stage of the synchronizer misses the first edge, unless it has already ended. A write
accepted at the fourth edge may therefore count towards the next span or towards none, and writes from the fifth
edge on count towards the next span.

Span peak
~~~~~~~~~

The selector keeps a span peak, a CIR address with its magnitude ``|I| + |Q|``. A write counts towards a span
unless it is accepted during a selection, from cycle 1 to the cycle before the selection ends. A counting write
replaces the peak when the peak is open or when its magnitude is larger than the peak's, and it closes the peak.
The end of a selection, finished or aborted, opens the peak and keeps its address. core_rst_n sets the peak to
address 0 and opens it.

When writes have counted since the previous selection ended, the peak that a selection starts from is the first
of them with the largest magnitude, in the order they were accepted. Every write of a tap counts, so a tap written
strongly and then lowered stays the peak, and of two taps of equal magnitude the one written first is the peak,
whatever their addresses. A write accepted in cycle 0 is stored and seen by every read, but it reaches the peak
only after S has been taken. An SFD event that finds no counting write since the previous selection ended takes S
from the kept address, with the SPAN_PRE of its own configuration, and reads the taps as they stand. That address
is the one the previous selection started from, unless a write in that selection's cycle 0 replaced it, and 0
after core_rst_n. The CIR store keeps its taps through a reset of either domain.

Byte stream
-----------

A byte is transferred at each rising edge of core_clk at which mac_valid and mac_ready are both high. While
mac_valid is high and mac_ready low, mac_data, mac_last and mac_err hold. mac_err is high only together with
mac_last. mac_valid is low while the core domain is in reset and until a byte is ready.

The payload's bytes enter the byte FIFO one RS block at a time. Decoded bit i of the payload, counted from 0 over
the message and parity bits in the order sent, is known once payload symbol i + 15 is decided, or once the
payload's last symbol is decided if that comes first. A block's bytes are those whose last bit lies in its message
symbols. Take as cycle 0 the cycle in which the payload symbol that completes a block's bits is decided. Every byte
of the block is then in the FIFO by the end of cycle 296, within 297 core_clk cycles. The payload's last block
takes the whole bound when it holds 55 message symbols and four corrected errors (plan, RS code). mac_ready has no
effect on this timing.

The byte FIFO holds 64 bytes. A frame that completes sends exactly L bytes, the last with mac_last, and with
mac_err when one of its RS blocks was uncorrectable. A frame that is aborted after some of its bytes have entered
the FIFO is closed: the newest of its bytes still in the FIFO gets mac_last and mac_err, or, when the MAC has
already taken them all, one byte 0x00 with mac_last and mac_err follows. A byte shown on mac_data has left the FIFO
and keeps its flags, so when it is the aborted frame's newest byte, one byte 0x00 with mac_last and mac_err follows
it. A frame aborted before any of its bytes entered the FIFO sends nothing. A frame whose next byte finds the FIFO
full (mac_ready held low for longer than the FIFO covers) is aborted in this way, with status 5. The decoder never
waits for the FIFO, so a stalled MAC cannot hold back the ring: the sample count runs on and the next frame is
decoded as usual.

AHB-Lite slave
--------------

The slave has no wait states and always answers OKAY (hreadyout and hresp are 1 and 0). A transfer is taken when
hsel, htrans[1] and hready are high at a rising edge of hclk. The register is selected by haddr[11:2]. Only word
transfers are supported; a transfer of another size reads or writes the whole register. A write takes effect at
the end of its data phase, so a read that follows at once returns the new value. Unmapped addresses read 0 and
ignore writes, and reserved bits read 0. While hresetn is low no transfer is taken and hreadyout is 1. A transfer
in the first cycle after hresetn rises is taken.

irq is high while a bit of IRQ_STATUS and the same bit of IRQ_ENABLE are both set.

Registers
---------

=======  ================  ======  ===========  ================================================================
offset   name              access  reset        fields
=======  ================  ======  ===========  ================================================================
0x000    ID                RO      0x48524430   block identifier
0x004    CTRL              RW      0x00000001   [0] ENABLE: SFD events start frames
0x008    SCR_SEED          RW      0x00005A5A   [14:0] scrambler seed
0x00C    SPAN_PRE          RW      0x00000008   [4:0] taps kept ahead of the CIR peak
0x010    PHR_LOOP          RW      0x0A0A150A   [3:0] PD_SHIFT, [12:8] KP_SHIFT, [20:16] KI_SHIFT,
                                                [27:24] SOFT_SHIFT, for the PHR
0x014    PAY_LOOP          RW      0x07081407   the same fields for the payload
0x018    PHR_TE_THRESHOLD  RW      0x00000004   [23:0] timing step threshold in symbols, PHR
0x01C    PAY_TE_THRESHOLD  RW      0x00000004   [23:0] timing step threshold in symbols, payload
0x020    NCO_FREQ_INIT     RW      0x00000000   [31:0] NCO frequency at the start of a frame
0x024    IRQ_ENABLE        RW      0x00000000   [0] DONE, [1] ERROR
0x028    IRQ_STATUS        RW1C    0x00000000   [0] DONE: a frame ended, [1] ERROR: a frame ended with an error
0x030    STATUS            RO      0x00000000   [2:0] LAST_STATUS, [14:8] LAST_LENGTH, [16] BUSY
0x034    FRAME_COUNT       RO      0x00000000   [15:0] frames ended
0x038    ERROR_COUNT       RO      0x00000000   [15:0] frames ended with an error
0x03C    SFD_IGNORED       RO      0x00000000   [15:0] SFD events that started no frame
0x040    COMB_CYCLES       RO      0x00000000   [31:0] combiner cycles spent on payload symbols
0x044    PAY_SYMBOLS       RO      0x00000000   [31:0] payload symbols decided
0x048    TIMING_STEPS      RO      0x00000000   [15:0] EARLY steps, [31:16] LATE steps
0x04C    RS_COUNTS         RO      0x00000000   [15:0] symbols corrected, [31:16] uncorrectable blocks
0x050    NCO_FREQ          RO      0x00000000   [31:0] NCO frequency of the carrier loop
=======  ================  ======  ===========  ================================================================

The reset values of the loop registers are the defaults of the plan's loops (PHR: PD_SHIFT 10, KP_SHIFT 21,
KI_SHIFT 10, SOFT_SHIFT 10; payload: 7, 20, 8, 7). LAST_STATUS codes are 0 ok, 1 bad PHR, 2 RS block
uncorrectable, 3 late SFD, 4 ring overflow, 5 byte FIFO overflow, 6 sample domain reset. A frame whose last byte
enters the FIFO ends with 0 or 2, even when a cause of abort arises in the same cycle. When causes of abort meet
in one cycle, the code is the first of 6, 3, 4, 1 and 5. LAST_LENGTH is the PHR's L when the PHR was accepted,
otherwise 0. A frame ends with an error when its LAST_STATUS is not 0, and ERROR_COUNT and IRQ_STATUS.ERROR count
those frames. Counters count in the core domain from its reset and wrap. Payload symbols decided before the PHR
is accepted, their combiner cycles and their timing steps enter COMB_CYCLES, PAY_SYMBOLS and TIMING_STEPS when
the PHR is accepted. A frame that ends before then leaves these counters, and NCO_FREQ, as its PHR symbols left
them.

Configuration copy
~~~~~~~~~~~~~~~~~~

The registers from CTRL to NCO_FREQ_INIT are the configuration. The core works from its own copy, which a
request and acknowledge handshake loads from the register file. A write to any configuration register marks a copy
as due. The copy takes the register values at the time it starts and is loaded only while the core is idle, so a
frame never sees a change. A copy is also due when the core domain leaves reset. With the core idle, a write
reaches the core's copy within 1 us. A write made during a frame is loaded after that frame ends.

Status copy
~~~~~~~~~~~

The registers from STATUS to NCO_FREQ are a copy of the core's status, renewed by a second handshake that repeats
without pause. Each renewal loads all of them in one hclk cycle, so a read never mixes two renewals. The copy lags
the core by at most 1 us. A renewal that carries a frame end sets IRQ_STATUS.DONE, and ERROR as well when the
frame had an error. Each frame end sets these bits once.

Requests that meet
------------------

==============================================  ================================================================
case                                            outcome
==============================================  ================================================================
a CIR write while the finger selector reads     the write is stored and the read moves to the next cycle without
                                                a write; what each read returns is given under Finger
                                                selection
CIR writes between cir_sfd and the end of       stored, and seen by the reads that follow them; they count
finger selection                                towards no span, except a write in cycle 0 (Span peak)
two CIR writes to one address, or writes out    the later value is stored, and the peak is the first write of
of address order, before an SFD event           the largest magnitude (Span peak)
an SFD event with no CIR write since the        S from the kept peak address (Span peak)
previous selection
a CIR write that raises a finger's tap between  the weight is held at -128 or 127 (Finger selection)
its span read and its finger read
a CIR write that turns finger 0's tap between   a negative P(0) sets every reference to 0, and none is valid
its finger read and its reference read          (Finger selection)
smp_rst_n falling during finger selection       the selection ends at the fourth or fifth core_clk edge after the
                                                fall (Finger selection)
cir_sfd during a frame, while ENABLE is 0 or    ignored and counted in SFD_IGNORED
while the sample domain is in reset
a ring read of a beat being written             never happens: a window is read only after its last beat is
                                                counted as written
an AHB write to IRQ_STATUS in the cycle in      the event's bit is set; a written 1 clears only bits with no
which a renewal sets a bit                      event in that cycle
an AHB write to a configuration register        the running copy keeps the values it started with, and the write
while a copy is under way                       makes another copy due
an AHB read while a status renewal loads        the read returns the old or the new renewal whole
mac_ready low for long                          see Byte stream
an SFD event during finger selection            ignored and counted
an abort in the cycle in which a payload        the order is free: PAY_SYMBOLS, NCO_FREQ and TIMING_STEPS may each
symbol is decided                               include or leave out that symbol
==============================================  ================================================================

Resets
------

No port accepts a transfer while the logic behind it is in reset.

================  ==========================================================================================
reset alone       outcome
================  ==========================================================================================
smp_rst_n         The sample domain clears its write count and smp_overflow. Sample 0 is the first beat taken
                  after release. The core sees the reset through a synchronizer: it aborts the frame in progress
                  (status 6, bytes closed as under Byte stream, a finger selection ended as under Finger
                  selection), clears its written count W and its release count R, and holds its ring-ready flag
                  low until the sample domain has left reset. While ring-ready is low the sample domain flags no
                  overflow.
core_rst_n        The core domain clears everything it holds: the frame in progress and the byte FIFO are
                  dropped and mac_valid falls at once, the counters clear, and the configuration copy returns to
                  its defaults until a copy from the register file arrives, which is due when the core leaves
                  reset. The span peak returns to address 0, and the CIR store keeps its taps. The core then seeds
                  W from the synchronized write count and R from W (holding no row) before it raises ring-ready.
                  The register file keeps its last status copy until the next renewal. A renewal under way when
                  the reset falls is loaded whole or not at all. The core takes its next status snapshot and its
                  configuration copy only after the register file has seen the reset with neither handshake
                  under way.
hresetn           The register file returns to its reset values and irq falls. The core keeps its configuration
                  copy, and no copy is due until the next configuration write. The status renewal resumes once
                  hresetn rises, and the next one brings the core's current status back.
================  ==========================================================================================
