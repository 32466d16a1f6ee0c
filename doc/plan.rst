HRP BPM-BPSK RAKE demodulator
=============================

The block ``hrp_demod`` demodulates the data part of an HRP UWB frame on IHP SG13G2. Samples arrive on the
west edge at chip rate and are held in a ring of eight two-port SRAMs. When the front end reports the SFD, twelve
RAKE fingers are taken from the channel impulse response (CIR) in a single-port SRAM, and both candidate bursts
of every symbol are combined over those fingers. A carrier loop and a timing loop track the signal. The 0.85 Mb/s
PHR and the 6.81 Mb/s payload are decoded (Viterbi, then RS(63,55) for the payload), and the payload bytes leave
on the east edge under valid/ready. Software sees an AHB-Lite register file.

The block is one flat level, closed at 120 MHz at the slow corner (slow_1p08V_125C) with hold also checked at
the fast corner (fast_1p32V_m40C). A sky130 netlist of the same RTL is synthesized as the reference and must give
the same byte stream on the same testbench. Ports, registers and the behaviour at each reset are specified in
the interface document (Interface, all sections). This document fixes the arithmetic, the schedule, the
floorplan and the clocking.

Numbers follow these conventions. Samples, weights and metrics are two's complement. ``x >>> n`` is an
arithmetic right shift (rounding towards minus infinity). ``sat_n(x)`` limits x to the range -(2^(n-1)-1) to
2^(n-1)-1. Sample indices are counted modulo 65,536 and ring rows modulo 8,192.

Clocks, resets and modes
------------------------

=========  ==========  ============  ======================  ==============================================
clock      port        period        setup / hold uncert.    contents
=========  ==========  ============  ======================  ==============================================
core_clk   core_clk    8.333 ns      0.250 / 0.050 ns        all logic not listed below, ring read ports,
                                                             CIR macro
smp_clk    smp_clk     8.012 ns      0.241 / 0.050 ns        sample input registers, ring write ports,
                                                             write pointer, overflow flag
hclk       hclk        20.0 ns       0.600 / 0.050 ns        AHB-Lite slave and register file
=========  ==========  ============  ======================  ==============================================

The three clocks are asynchronous to each other. Setup uncertainty is 3% of each period. Each domain has its
own active-low reset, asserted asynchronously. ``core_rst_n`` and ``smp_rst_n`` are released through a two-stage
reset synchronizer. ``hresetn`` is released synchronously to hclk, as AMBA requires, and resets the AHB block
directly. The outcome of each reset alone is given in the interface document (Resets).

=====  =========  =======  ===============================================================================
mode   test_mode  scan_en  clocking
=====  =========  =======  ===============================================================================
func   0          0        the three clocks above
shift  1          free     core_clk at 40 ns (25 MHz) clocks every register; the smp_clk and hclk trees take
                           it through scan clock muxes; uncertainty 1.2 / 0.05 ns
=====  =========  =======  ===============================================================================

In shift mode scan_en is left free, so that the shift paths and the capture paths are both timed. In a capture
cycle one core_clk edge clocks all three trees, and the paths between them, which cross clock domains in func
mode, are then timed for setup and hold like any other path. The flow repairs hold in this mode after building
the clock trees.

Signal format
-------------

The frame after the SFD follows the HRP UWB PHY of IEEE 802.15.4 (BPM-BPSK, a 0.85 Mb/s PHR with SECDED, a
6.81 Mb/s payload with RS(63,55)). Where the definitions below differ from the standard's, as for the
convolutional code's generators and the scrambler's use for hop positions and chip signs, the block receives the
format defined here.

One sample is taken per chip (499.2 Msample/s). Sample k of a beat (k = 0..3) is ``smp_data[16k+15:16k]``, with
I in the low byte and Q in the high byte. Sample 0 is the first beat accepted after ``smp_rst_n`` is released.

Frame layout
~~~~~~~~~~~~

The frame after the SFD has two segments, both coded with the same convolutional code and modulated with
BPM-BPSK.

=============================  =========  =========
                               PHR        payload
=============================  =========  =========
bit rate                       0.85 Mb/s  6.81 Mb/s
chips per symbol (Nsym)        512        64
chips per burst (Ncpb)         16         2
hop positions                  8          8
symbols                        21         6 (n + 8 b) + 2
=============================  =========  =========

A symbol has two halves of Nsym/2 chips. Each half has eight hop positions of Ncpb chips followed by eight guard
positions. The PHR has 19 bits and two zero tail bits. The payload is L bytes, RS coded into b blocks with n
message symbols in all (see RS code below), followed by two zero tail bits. Every segment starts the encoder
from state zero.

Symbol k of the frame is counted over both segments (PHR symbols 0 to 20, payload symbols from 21). Its chips
begin at

* ``symbol_start(k) = base + 512 k`` for the PHR, and
* ``symbol_start(k) = base + 21 * 512 + 64 (k - 21)`` for the payload,

where ``base = cir_sfd_sample + span_start`` and span_start is the first CIR address of the finger span
(Finger selection). A symbol with position bit p, polarity bit q and hop position h sends Ncpb chips of value
``(1 - 2 q) * sign_j`` starting at chip ``p * Nsym/2 + h * Ncpb`` of the symbol, and nothing elsewhere.

Scrambler
~~~~~~~~~

A 15-bit LFSR with polynomial 1 + x^14 + x^15 gives the hop positions and chip signs. Its state s[14:0] is loaded
with SCR_SEED before PHR symbol 0 and runs on without reload to the end of the frame. Each step outputs
``o = s[13] ^ s[14]`` and then shifts, ``s = {s[13:0], o}``. Symbol k takes 3 + Ncpb steps: the first three
outputs give the hop position ``h = o0 + 2 o1 + 4 o2``, and output 3 + j gives the sign of chip j
(``sign_j = -1`` when it is 1, else +1).

Convolutional code
~~~~~~~~~~~~~~~~~~

The code has rate 1/2 and constraint length 3. For input bit b_k and state (b_{k-1}, b_{k-2}), the position bit is
``p_k = b_k ^ b_{k-1} ^ b_{k-2}`` (generator 111) and the polarity bit is ``q_k = b_k ^ b_{k-2}`` (generator 101).

PHR
~~~

The PHR bits are numbered in the order sent.

========  ===========================================================
bits      field
========  ===========================================================
0, 1      rate, ``d0 + 2 d1``; only 1 (6.81 Mb/s payload) is accepted
2 to 8    payload length L in bytes, least significant bit first
9         ranging
10        header extension
11, 12    preamble duration
13 to 17  check bits C0 to C4
18        check bit C5
========  ===========================================================

Data bits d0 to d12 (PHR bits 0 to 12) take the Hamming positions 3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17 and
18. Check bit Ci (i = 0..4) is the XOR of the data bits whose position has bit i set. C5 is the XOR of d0 to d12
and C0 to C4. The decoder forms the syndrome s (bit i set when the received Ci differs from the one recomputed
from the received data) and the parity of all 19 received bits.

=========  ==============================  =========================================
parity     syndrome                        outcome
=========  ==============================  =========================================
even       zero                            no error
odd        zero, or a power of two         a check bit is wrong, data accepted
odd        a data bit's position           that data bit is inverted
odd        any other value                 uncorrectable
even       not zero                        uncorrectable
=========  ==============================  =========================================

A PHR that is uncorrectable, has a rate other than 1, or has L = 0 is a bad PHR.

RS code
~~~~~~~

The payload uses RS(63,55) over GF(64), with the field generated by x^6 + x + 1 (alpha a root) and the code
generator ``g(x) = (x - alpha)(x - alpha^2) ... (x - alpha^8)``. The L bytes are sent least significant bit first.
The bit stream is cut into 6-bit symbols, the first bit being the symbol's least significant bit, and the last
symbol is padded with zero bits, giving ``n = ceil(8 L / 6)`` message symbols. They are split into
``b = ceil(n / 55)`` blocks of 55 symbols, the last block holding the remainder (a shortened code). A block of k
message symbols is sent as its k message symbols followed by 8 parity symbols. Its first symbol is the
coefficient of x^(k+7); the parity is ``m(x) x^8 mod g(x)``, highest coefficient first.

The decoder corrects up to four symbol errors in a block. A block is uncorrectable when the Berlekamp-Massey
length of its error locator is above four, or when the number of the locator's roots among the block's k + 8
positions differs from that length. A locator whose top coefficient cancels has a degree below its length and is
refused.
An uncorrectable block is passed on as received. The bytes are cut from the corrected message bits, and the pad
bits are dropped.

The decoder takes a block when its last symbol has arrived and works on one block at a time, one step a cycle.
For a block of k message symbols in which the Chien search finds r roots, the table counts the cycles from the
decision of the payload symbol that completes the block's bits (cycle 0) to the cycle at whose end the byte FIFO
takes the block's last byte.

====================================================  ==========================================================
step                                                  cycles
====================================================  ==========================================================
soft values from the decision                         3
Viterbi decoder to the block's last bit               3, or 16 for the payload's last block, whose last 13 bits
                                                      leave in the flush after its last symbol
6-bit symbol, syndromes and start of the decoder      3
Berlekamp-Massey, iteration i in i + 1 and 9 cycles   108
error evaluator, iteration i in i + 1 cycles          36
length check                                          1
Chien search with Forney values                       k + 8, and 2 more for each root
decision                                              1
a short block moved to the end of its buffer          56 - k (1 for a full block)
message symbols out                                   k
byte register                                         1
====================================================  ==========================================================

The sum is 220 + k + 2 r, or 233 + k + 2 r for the payload's last block. Its largest value, 296 for a last block
of 55 message symbols with four corrected errors, is the bound that the interface states (Byte stream). An
uncorrectable block takes no longer, because its search finds fewer roots or is left out. A block never waits for
the one before it. Even the shortest block, 54 bits, needs at least 41 decisions after the previous block's last
one, and the lanes take at least 8 cycles a payload symbol (LANES = 6), so the decoder is idle again when it
arrives. Two RTL assertions in the decoder check this.

Sample ring
-----------

Sample n (counted from sample 0, modulo 2,048) lives in bank ``n mod 8`` at address ``(n div 8) mod 256``. A beat
writes banks 0 to 3 or 4 to 7 in turn, all at one address. The write pointer counts beats (14 bits), is Gray
coded in smp_clk and crosses to core_clk through a two-stage synchronizer. ``W``, four times the synchronized
beat count, is the count of written samples seen by the core.

The core releases rows of eight samples through a release count R (13 bits), Gray coded in core_clk and crossing
to smp_clk. R advances by at most one row per cycle, and only towards its target T while ``(T - R) mod 8192`` lies
between 1 and 4,095.

* Between frames, ``T = (W div 8) - 128``, so 1,024 samples of history stay in the ring for the SFD event.
* From an accepted SFD event until the fetch takes its frame, ``T = (W div 8) - 240``. R so holds through finger
  selection and moves only to keep the ring 16 rows short of an overflow.
* In a frame, ``T = H div 8``, where the hold sample ``H = symbol_start(k) - 16`` of the symbol k that the fetch
  is working on.

The smp_clk side flags an overflow when it writes a beat whose row lies 256 or more rows past the synchronized R,
while the core's ring-ready flag is set (interface document, Resets). The core aborts a frame with a ring
overflow when ``(W div 8) - (H div 8)``, taken modulo 8,192 and read as unsigned below 4,096, reaches 256.

While the PHR is decoded, the fetch reads on into the payload (Frame control, step 3), so H moves on from
symbol 20 as in any other symbol. The PHR fetch reads each window as soon as it is written, because the lanes take
96 cycles a PHR symbol at LANES = 4 while its 512 samples take 123.1 cycles to arrive, so the 1,920 samples that R
can leave behind at the SFD event are made up within 18 symbols.

This holds at 120 MHz. At a core period of 10.683 ns or more (93.6 MHz or less), 96 cycles last at least the
1,025.6 ns of a PHR symbol, so the fetch makes up none of the lag that it has at the SFD event, and a frame keeps
that lag into its payload.

A window that starts at sample s reads six rows. Read r (r = 0..5) addresses bank b at
``(s + 8 r)[10:3] + (b < (s + 8 r)[2:0])`` and returns samples ``s + 8 r`` to ``s + 8 r + 7``, which a rotation by
s[2:0] puts in order. A window is read only when ``W - (s + 48)``, taken modulo 65,536, is below 32,768, so a
beat that is being written is never read.

Finger selection
----------------

CIR tap a (a = 0..511) is written to CIR address a, with I in bits 15:0 and Q in bits 31:16. Tap a is the
channel's response at a delay of a samples from ``cir_sfd_sample``. Its magnitude is ``|I| + |Q|`` (17 bits).

While the CIR is written, the selector keeps the address of the largest magnitude written since the last
selection (the first write of the largest value wins). The span starts at that address less SPAN_PRE, limited to
0 to 480.

After ``cir_sfd`` the selector reads the 32 taps of the span in address order. It keeps the 12 strongest in a list
ordered by magnitude. A tap enters while the list has fewer than 12 entries or when its magnitude is strictly
larger than the smallest kept one, and it is placed after every entry of equal or larger magnitude. Finger 0 is
the strongest. Each finger keeps its delay ``d = a - span_start`` (0 to 31) and its weight. With m0 the magnitude
of finger 0, the weight shift K is the smallest value for which ``m0 >> K`` is at most 127, and the weight is
``(I >>> K, Q >>> K)`` in 8 bits each, each component limited to -128 to 127. Only a tap raised by a CIR write
after its span read reaches a limit.

The timing loop needs references from the CIR around finger 0, whose address is ``a0 = span_start + d0``. After
the list is complete, the selector reads the five taps a0 - 2 to a0 + 2 (a tap outside 0 to 511 reads as zero) and
projects each on finger 0's weight, ``P(n) = w0I I(a0 + n) + w0Q Q(a0 + n)`` (24 bits, two's complement).
P(0) is negative only after a CIR write during the selection (interface, Finger selection). R is the smallest r
(0 to 16) for which ``P(0) >> r`` is at most 127. When P(0) is negative, R is 0 and c_on, c_diff, c_on_pay and
c_diff_pay are all 0. Otherwise the references are

* for the PHR, ``c_on = P(0) >> R`` (0 to 127, unsigned) and ``c_diff = sat_10((P(-1) - P(1)) >>> R)``;
* for the payload, whose two-chip bursts overlap through the channel,
  ``c_on_pay = sat_10((2 P(0) + P(-1) + P(1)) >>> (R + 1))`` and
  ``c_diff_pay = sat_10((2 (P(-1) - P(1)) + P(-2) - P(2)) >>> (R + 1))``.

The PHR references are valid when c_on is at least 64, and the payload's when that holds and c_on_pay is at least
16. A negative P(0) therefore leaves both sets invalid.

Combining
---------

Candidate c (c = 0, 1) of symbol k starts at ``start = symbol_start(k) + c Nsym/2 + h_k Ncpb + toff_k``, and its
window holds the 48 samples from ``start - 1``. The combined metric is

``M = sum over j < Ncpb, f < 12 of sign_j * conj(w_f) * r[start + j + d_f]``

with ``conj(w) r = (wI rI + wQ rQ) + i (wI rQ - wQ rI)``, summed exactly in 26 bits. The early and late arms use
finger 0 alone:

``E = sum over j in J of sign_j * conj(w_0) * r[start + j + d_0 - 1]``,
``L = sum over j in J of sign_j * conj(w_0) * r[start + j + d_0 + 1]``,

where J holds the chips j < Ncpb with ``j + d_0 <= 45``. Only a PHR candidate whose finger 0 lies at delay 31
leaves a chip out (its last), because the late sample of that chip lies beyond the window. The on-time arm
``O = sum over j in J of sign_j * conj(w_0) * r[start + j + d_0]`` is finger 0's own share of M over the same chips,
kept apart for the timing loop. All three arms are 26-bit sums.

LANES complex multiply-accumulate lanes share the work. Each cycle lane l takes finger ``g LANES + l`` of chip j,
for ``g = 0 .. ceil(12 / LANES) - 1``, through a crossbar from the window buffer. A PHR candidate takes
``16 ceil(12 / LANES)`` lane cycles and a payload candidate ``2 ceil(12 / LANES)``. Two window buffers are used in
turn, so the fetch fills one while the lanes work on the other.

Carrier loop
------------

The NCO holds a 32-bit phase theta (2^32 is one turn) and a 32-bit frequency f in phase units per chip. At the
start of a frame ``theta_0 = 0`` and ``f_0 = NCO_FREQ_INIT``. Both candidates of symbol k are derotated by
``theta_k``. With ``a = theta_k[31:24]``, ``C = round(127 cos(2 pi a / 256))`` and
``S = round(127 sin(2 pi a / 256))`` from a generated table, the derotated metric D of M is

``D_I = (M_I C + M_Q S) >>> 7`` and ``D_Q = (M_Q C - M_I S) >>> 7`` (27 bits each).

The decision takes both candidates of the symbol.

* Position metric ``P = |D1_I| - |D0_I|``. The position bit is 1 when P > 0.
* The decided candidate Dd is D1 when the position bit is 1, else D0. The polarity bit is 1 when Dd_I < 0.
* Phase error ``e = sat_12((Dd_Q * sgn(Dd_I)) >>> PD_SHIFT)``, where sgn(x) is -1 for x < 0 and +1 otherwise.
* ``theta_{k+1} = theta_k + (f_k << log2(Nsym)) + (e << KP_SHIFT)`` and ``f_{k+1} = f_k + (e << KI_SHIFT)``, both
  modulo 2^32, with e sign-extended and the gains and Nsym of symbol k's segment.

So the NCO's state carries from the PHR into the payload unchanged. The loop closes in at most 7 cycles, counted
from the cycle in which the later candidate's combined metric is registered to the cycle in which theta_{k+1} is
registered. An assertion in the RTL checks it, and the derotation of symbol k+1 waits for theta_{k+1}.

Timing loop
-----------

The timing error of symbol k is formed from the arms of its decided candidate. S is the PD_SHIFT of the symbol's
segment, and (c, cd) is (c_on, c_diff) in the PHR and (c_on_pay, c_diff_pay) in the payload.

* ``o = sat_10(O >>> S)`` and ``delta = sat_10((E - L) >>> S)``, each component.
* ``p = delta_I o_I + delta_Q o_Q`` (21 bits) and ``q = o_I^2 + o_Q^2`` (19 bits, unsigned).
* ``e = 16 p c - w q cd`` and the dead zone ``lim = Z q c``, both in sixteenths of the error, where the weight w
  of cd is 16 (full) or 8 (half) and Z is the zone factor.
* te is +1 when e > lim, -1 when e < -lim, and 0 otherwise.

te is forced to 0 when the segment's references are not valid, for a payload symbol whose two chips have opposite
signs, and for the symbol after a step, which was combined at the old offset.

With full weight, e is zero when finger 0 keeps the timing at which the CIR was taken, not merely when it sits on
the sample grid, so a single path between two samples does not bias it. On a single path the dead zone is then
about half a sample wide, so a whole-sample step lands inside it and is not undone. Its width follows the channel,
and on some two-path channels it is much wider or narrower (design review, DR-13). Because te is only a sign, the
loop's speed does not depend on the signal level. In a payload burst of two chips with opposite signs the on-time
arm fades from about 0.4 sample on (table below), so those bursts are left out.

The opposite-sign bursts fade first on the side towards which the path lies from its nearest tap. Half weight
moves the zone's centre away from that side, by an amount that grows with the path's distance from the tap. It is
used only where the taps beside finger 0 look like one path off the grid, which a bound on cd against c tells. A
strong neighbouring path, such as a bounce one sample late at 0.95 and 180 degrees (cd/c of 0.95 in the PHR and
1.8 in the payload), keeps the full weight. The weights and zone factors are fixed per frame from the references:

=======  =================================================  ======  ===============
segment  condition                                          w       Z
=======  =================================================  ======  ===============
PHR      4 abs(c_diff) < 3 c_on                             8       12
PHR      otherwise                                          16      20
payload  4 abs(c_diff_pay) < 2 c_on_pay                     8       13
payload  4 abs(c_diff_pay) < 3 c_on_pay, after a step in    8       13
         the frame (PHR or payload)
payload  otherwise                                          16      13
=======  =================================================  ======  ===============

The PHR's narrower zone makes it step within its 0.43 sample of drift at 40 ppm for a path 0.2 to 0.4 sample
past a tap, so the payload starts on the safe side. At lower offsets the PHR drifts too little to step, and the
payload's own half weight from its first symbol keeps its window ahead of the fade. The payload's wider bound
waits for a step because on multipath channels at 0 ppm, where no step is due, the shifted zone would add steps
and lose frames. The rule still costs some frames there: the model loses 10 of 256 dense-multipath frames at 0 ppm
and noise sigma 9, against 8 with full weight.

A 25-bit accumulator adds te. It is cleared at the start of the PHR, at the start of the payload and after each
step. te_k is added before the comparison, so step_k follows from the sum that includes te_k. When the sum
exceeds TE_THRESHOLD of the symbol's segment, step_k = -1 (a step early), and when it falls below
-TE_THRESHOLD, step_k = +1 (a step late). Otherwise step_k = 0. The timing offset of symbol k is
``toff_k = step_0 + ... + step_{k-2}`` (toff_0 = toff_1 = 0), so a step decided on symbol k moves the windows from
symbol k+2 on, and combining symbol k+2 waits for the decision of symbol k. In the PHR the fetch of symbol k+2
waits for it too. A payload window has room to spare, so the fetch reads symbol k+2's window
one sample early with the offset of symbol k+1, and the step of symbol k moves the crossbar's index instead. The
ring reads then never wait for a decision. To keep the lanes' wait short, the terms of te are formed for each
candidate as its arms arrive, and the decision only selects one. The flag of a step in the frame is set in the
cycle after the decision, so it is in place for the terms of the symbol after next, and the next symbol's te is
dropped anyway.

The defaults (4 in the PHR and 4 in the payload) are set for a sample-clock offset of 40 ppm, at which the timing
drifts 0.0205 sample a PHR symbol and 0.00256 sample a payload symbol. In the PHR every symbol gives te, so a step
comes about 6 symbols, or 0.12 sample, after the timing leaves the dead zone. The PHR's 16-chip bursts do not fade.
In the payload only the same-sign bursts give te, about every second symbol, so a step comes about
(2 T + 3) x 0.00256 sample past the zone's edge: T + 1 counts of te, and the two symbols before a step reaches the
windows. With T = 4 that is 0.028 sample.

The payload window must step before the on-time value of an opposite-sign burst, ``2 g(t) - g(t - 1) - g(t + 1)``
summed over the fingers for a chip pulse g and a timing error of t samples, passes zero. After the step the error
is t - 1, which must lie inside the zone and ahead of the fade on the other side. For the IEEE 802.15.4
reference pulse (root raised cosine, roll-off 0.5) and a single path at +40 ppm (run record "Payload timing loop
at 40 ppm", Half weight for one path off the grid), in samples, with -40 ppm mirroring the path's position:

=============  =======  =====================  =============  ==============  ==============
path past a    fade     payload zone edge,     PHR step at    latest error    margin
tap                     before / after a step                 in the payload
=============  =======  =====================  =============  ==============  ==============
0              0.596    0.535 / 0.535          none           0.561           0.037
0.1            0.512    0.465 / 0.465          none           0.506           0.008
0.2            0.442    0.395 / 0.395          0.374          0.431           0.011
0.3            0.408    0.325 / 0.325          0.251          0.356           0.048
0.4            0.578    0.355 / 0.255          0.329          0.293           0.275
0.5            0.964    0.315 / 0.315          none           0.500           0.466
0.6            0.934    0.605 / 0.785          none           0.839           0.095
0.7            0.860    0.735 / 0.735          none           0.777           0.083
0.8            0.774    0.675 / 0.675          none           0.711           0.065
0.9            0.686    0.615 / 0.615          none           0.649           0.035
=============  =======  =====================  =============  ==============  ==============

The fade is summed over the frame's fingers, the zone edge is the error at which half of the same-sign bursts
give te (open loop, 10 ppm, noiseless), and the latest error and the margin (fade less the latest error) are the
worst of eight frames at noise sigma 0.3. The raised cosine, triangular and Gaussian pulses keep a margin of at
least 0.011 at every position, and where the PHR steps it does so at 0.25 to 0.42 sample. Between the rows, a path
0.12 to 0.17 past a tap can still pass the fade by up to 0.02 sample, because the PHR does not step and the
payload's first step comes late (1 RS correction in 160 frames of the model at sigma 0.3). With full weight alone
the margin was -0.035 to -0.014 for a path 0.1 to 0.3 past a tap. A lower threshold steps earlier, but on
channels whose zone is narrower than a sample (design review, DR-13) it makes a step and its return more likely.

Symbol metrics and Viterbi decoder
----------------------------------

The soft inputs of symbol k are ``soft_pos = sat_8(P >>> SOFT_SHIFT)`` and ``soft_pol = sat_8((-Dd_I) >>> SOFT_SHIFT)``,
with the segment's shift. A positive value favours bit 1.

The Viterbi decoder has four states ``s = 2 b_{k-1} + b_{k-2}``. The branch metric of the branch with bits (p, q)
is ``(p ? soft_pos : -soft_pos) + (q ? soft_pol : -soft_pol)``. Path metrics are 16 bits, start at
(0, -4096, -4096, -4096) at the start of each segment, and after each step the new metric of state 0 is
subtracted from all four. State ``s' = 2 b + c`` has the predecessors ``2 c + x`` for x = 0, 1. The larger sum wins,
and x = 0 wins a tie. Each state keeps a 16-bit survivor register, shifted left with b entered at bit 0.

After symbol i of a segment (counted from 0) and from i = 15 on, bit i - 15 of the segment is bit 15 of the
survivor of the state with the largest metric (the lowest state number on a tie). After the last symbol of a
segment of N symbols, the bits N - 15 to N - 3 are bits 14 down to 2 of the survivor of state 0, and the two tail
bits are dropped. A segment of N symbols so gives N - 2 bits.

Frame control
-------------

An SFD event starts a frame when the block is idle and ENABLE is set. Otherwise it is counted in SFD_IGNORED and
has no other effect. A frame runs through these steps.

1. Finger selection reads the span and the taps beside finger 0 (about 85 cycles, at most 100).
2. The fetch checks that sample ``base - 1`` is not older than the release count (row ``(base - 1) div 8`` at or
   after R). Otherwise the frame ends as a late SFD.
3. The 21 PHR symbols are combined and decoded. A bad PHR ends the frame. Otherwise the payload symbol count
   ``6 (n + 8 b) + 2`` follows from L. While the PHR is decoded, the fetch reads on into the payload, up to 61
   payload symbols, fewer than any accepted PHR gives, and those symbols are combined and decided and move both
   loops. Until the PHR is accepted, their counts are held apart from PAY_SYMBOLS, COMB_CYCLES and
   TIMING_STEPS, which take them in the cycle in which the PHR is accepted. A frame that ends before then drops
   them, and NCO_FREQ shows the carrier loop's frequency from before the frame's first payload update until the
   next frame starts, so the frame leaves the counters, NCO_FREQ and TIMING_STEPS as its PHR symbols left them.
4. The payload symbols are combined and decoded, and the bytes enter the byte FIFO.
5. The frame ends when its last byte enters the FIFO, with mac_err set on that byte if an RS block was
   uncorrectable.

A frame is aborted by a late SFD, a bad PHR, a ring overflow, a byte offered to a full byte FIFO, or a reset of
the smp_clk domain. The bytes already sent are then closed as the interface document describes (Byte stream).

Performance counters
--------------------

COMB_CYCLES counts the core cycles from the first ring read of a frame's first payload window to the decision of
its last payload symbol, less the cycles in which the fetch has its next ring read ready but the samples of that
read are not yet written. Stalls for a buffer, for a decision or for the carrier loop are counted. PAY_SYMBOLS
counts the payload symbols decided. Both count the payload read before the PHR is accepted only once it is
accepted (Frame control). An abort that meets a payload symbol being decided leaves the order of its
count, carrier update and timing step free (interface, Requests that meet). The ratio of COMB_CYCLES to PAY_SYMBOLS is
the cost of one payload symbol when samples are waiting, which
must not exceed 15.38 cycles (120 MHz over 7.8 Msymbol/s). At LANES = 4 the lanes take 12 cycles and the fetch 12
reads, overlapped, and the payload's ring reads never wait for a decision.

Timing budgets
--------------

Every port budget counts from the mean clock arrival at the block's registers. The uncertainty is taken off every
budget.

==============================================  ==============================================================
path                                            budget
==============================================  ==============================================================
smp_data pin to input register                  8.012 - 5.2 - 0.241 = 2.57 ns
input register to ring write pins               one smp_clk period, less about 0.85 ns of macro setup
ring read data to capture register              8.333 - 0.25 - 1.05 x 5.2 = 2.62 ns, less setup
CIR read data to capture register               8.333 - 0.25 - 1.05 x 6.45 = 1.31 ns, less setup
window address register to eight address pins   about 6.8 ns, of which about 1 ns is wire to the far channel
overflow register to smp_overflow               8.012 - 5.2 - 0.241 = 2.57 ns
``cir_`` pins to registers                        8.333 - 3.75 - 0.25 = 4.33 ns
``mac_`` pins to and from registers               8.333 - 3.3 - 0.25 = 4.78 ns
AHB pins to and from registers                  20.0 - 10.0 - 0.6 = 9.4 ns
scan ports, func mode                           75% of the chain's clock period, less its uncertainty
==============================================  ==============================================================

The read access times (about 5.2 ns for the ring macros, about 6.45 ns for the CIR macro at the slow corner)
leave no room for logic between a macro's read data and its register, so both are captured by bare registers and
the CIR magnitude is formed in the next cycle. The macros' address and control pins need about 0.85 ns of hold at
the slow corner, which the hold repair provides. Placed timing at the slow corner, with scan flops, clock gates,
5% OCV and uncertainty in, must be within 5% of the period (0.42 ns on core_clk, 0.40 ns on smp_clk) before
routing starts.

Each crossing between clocks has a ``set_max_delay -ignore_clock_latency`` of 8.0 ns and a
``set_false_path -hold``. There are no clock groups.

=============================  =============  ====================================================================
from                           to             what and how
=============================  =============  ====================================================================
smp_clk                        core_clk       write beat count, Gray coded, two-stage synchronizer
core_clk                       smp_clk        release row count, Gray coded, and ring-ready, synchronizers
smp_clk                        core_clk       sample domain in reset, synchronizer
hclk                           core_clk       configuration, held registers qualified by a request and
                                              acknowledge handshake
core_clk                       hclk           status, counters and events, the same handshake; core domain in
                                              reset, synchronizer
hclk                           core_clk       core reset seen with both handshakes idle, synchronizer
core_rst_n, smp_rst_n          own domain     reset synchronizer, bypassed by test_mode
=============================  =============  ====================================================================

Floorplan
---------

The outline is a rectangle whose height is 1.5 times its width, with the long side west. The core is sized from
the synthesized cell area and the macro area at 52% utilization, ``width = sqrt((cells + macros) / 0.52 / 1.5)``,
with a 10 um margin to the die edge, rounded up to whole sites and rows. The macros cover 539,884 um2.

The RTL was frozen at commit 16d86ab. Its netlist has 48,156 logic cells of 819,394 um2, which with the macros
give a core of 1,320.00 x 1,980.72 um at 52.0% and a die of 1,340.16 x 2,003.40 um (2.685 mm2), long side west.
This outline is now fixed in the flow settings. After the freeze an RTL change needs a reason from a report, a
review or a failing test, given with the change.

The ring macros (419.95 x 136.97 um) form one column against the west edge, in four pairs. Pair p holds bank p,
flipped (MX) so that its pins face up, and bank p+4 above it in R0, so that both face one channel of 70 um. A pair
is ``2 x 136.97 + 70 = 343.94`` um tall, and with 20 um between pairs the column is ``4 x 343.94 + 3 x 20 = 1,435.76``
um tall, centred on the west edge. Beat data for sample lane p goes to banks p and p+4 only, so the pins of
``smp_data[16p+15:16p]`` sit at the west mouth of channel p, next to its input registers. Each channel also holds
the read capture registers of its two banks, and a placement blockage of 50% density keeps room for them. The
window address registers sit east of the column at mid-height, so their eight buses reach the four channels over
about the same distance. Window buffers, crossbar and lanes follow to the east, then the loops and symbol metrics,
then the FEC and byte output near the east edge, where the AHB block also sits.

The CIR macro (416.64 x 191.34 um) lies against the north edge in R0 with its pins facing south, and the finger
selector below it. The ``cir_`` pins are on the north edge beside the macro, not over it. Scan and test pins, core_clk
and core_rst_n are on the south edge, smp_clk and smp_rst_n on the west edge. Every macro has a 10 um keep-out.

Signals use Metal1 to Metal5. The grid has Metal1 rails and vertical TopMetal1 straps, 6 um wide at a 100 um
pitch, which are the block's supply pins. Metal5 straps, 4 um wide at a 50 um pitch, run across each SRAM, where
they cross the macros' Metal4 supply pins and rise to TopMetal1. Over the logic, horizontal Metal5 straps would run
parallel to the Metal1 rails without joining them, so the rails reach TopMetal1 through via stacks and Metal5 stays
free for signals there. TopMetal2 is left to the chip. At an assumed 150 mW the estimated static drop is below
2 mV of the 36 mV (3%) allowed per rail, leaving nearly all of the budget to the chip's grid, which feeds the
block where its TopMetal2 straps cross the TopMetal1 straps.

Sizing
------

The lane count sets the size, from 4 to 6. The first synthesis at LANES = 4 counted 47,086 cells without buffers
and ties, above the estimate of about 33,000, so LANES stays at 4, the setting nearest the estimate. More lanes
would shorten the PHR (96 cycles a symbol at 4 lanes, 64 at 6) but not the payload, whose 12 ring reads a symbol
bound it. The counts are in the run records.

Scan and clock gating
---------------------

Every functional register is scanned. The eight chains follow the clock domains: chains 0 to 5 on core_clk
(balanced), chain 6 on smp_clk and chain 7 on hclk. In func mode each scan port is timed against its chain's
clock. Synchronizer stages are stitched in order, so that each stage feeds only the next, and no chain ends on a
first stage. Register groups with a common enable of eight bits or more are clocked through the clock_gate
wrapper, whose test enable is scan_en. Reset synchronizers are bypassed by test_mode.

The sky130 reference
--------------------

The reference netlist is the same RTL with the sky130 kit wrappers (rtl/sky130) and LANES = 6, synthesized for
sky130_fd_sc_hd with the constraints of the sky130 part, whose core clock runs at 85 MHz (11.765 ns). Only the
ring differs in structure. It is built from four sky130_sram_1kbyte_1rw1r_32x256_8 macros on core_clk, each with
a read-write port and a read port, behind a row FIFO that takes the crossing from smp_clk.

Row r of macro m holds samples 8r + 2m in its low half and 8r + 2m + 1 in its high half. The FIFO joins two beats
into a row, and each macro writes its word of the row in one cycle of its read-write port. The FIFO's row count
crosses to core_clk in Gray code, and the core sees as written only the rows that all four macros hold.

A window read takes one row from each macro on its read port. When s[2:0] is odd, macro m = (s[2:0] - 1) / 2
straddles two rows: bank 2m needs row q + 1 and bank 2m + 1 needs row q, where q = (s + 8r)[10:3]. The read port
reads row q + 1, and the high half of row q is the one that the read port returned for the previous read of the
window, which the wrapper keeps with its row address. So only the first read of a window reads row q on the
read-write port, and that macro's row write waits one cycle. A write to the kept row discards it.

At 85 MHz a payload symbol (128.2 ns) lasts 10.90 core cycles. In that time each macro takes 8 rows from the
FIFO, and the symbol's two windows can take its read-write port for two first reads, 10 cycles in all (92%). A
window holds the read ports for 6 cycles, so at most one first read falls in any 6 cycles, and the sustained load
is at most 8 + 10.90 / 6 = 9.8 cycles a symbol (90%). Writes keep up while 62.4 M rows/s plus f / 6 first reads
stay below the core clock f, which holds down to 74.9 MHz (13.355 ns). A ring that reads every straddling row on
the read-write port needs 8 + 12 = 20 cycles a symbol on one macro, and its FIFO laps below about 110 MHz
(design review, DR-19).

A row completed on smp_clk reaches the core after two synchronizer stages and a conversion register, and in those
3 core cycles up to 3 more rows complete (a row takes 16.03 ns). A first read delays a macro's writes by one
cycle, and in the 5 cycles before the next first read at most 4 rows arrive, so no macro is more than 2 rows
behind the count that it sees. With the row being filled, at most 6 of the FIFO's slots are in use. The FIFO has
16 rows, and a macro whose backlog passes 12 rows (16 less those that the crossing can hide) has lapped.

Below 74.9 MHz the FIFO can lap a macro. Its write pointer then jumps to the oldest intact slot, and the rows that
it skips keep the samples of the ring's previous turn. While the core's ring is ready, the wrapper keeps the
range of skipped rows until the release count passes it. A window read that addresses a row in that range shows
the core a write count 256 rows ahead for one cycle, so the fetch aborts the frame with a ring overflow
(status 4). A lap while the ring is not ready, after a reset, only moves the pointers, because the core then seeds
its counts afresh.

The fetch itself does not keep the payload rate at 85 MHz. It reads 12 rows a payload symbol, one a cycle, which
takes 141.2 ns against the symbol's 128.2 ns (design review, DR-7). It falls behind by about 0.8 rows a symbol and
aborts a frame with a ring overflow after about 290 payload symbols, so at its own clock the reference decodes
frames of up to about 30 bytes. At the testbench's clocks (core_clk at 120 MHz) it keeps up with every frame.
