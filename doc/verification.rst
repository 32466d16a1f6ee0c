Verification
============

The block is verified against a bit-exact reference model by a self-checking top-level testbench, written from
the specification apart from the RTL. The sign-off command runs the bench on the RTL and on the netlists, measures
coverage and draws mutants; the project's own scripts cover scan shift and unknown values after reset.

Reference model
---------------

model/hrp_model.py builds a frame's samples and CIR, places frames in the sample stream as the testbench plays
them, and decides each frame's expected outcome, including the late-SFD margin, a coarse combiner schedule for
ring overflow, the byte FIFO limit and the resets. Run on a case folder, it decodes every frame from the files and
compares the result with the case's expectations.

A ring overflow in the payload keeps the bytes of every RS block that was decoded before the abort, and the
frame is then closed as the interface describes (Byte stream). The interface bounds the time from the decision
that completes a block's bits to its bytes at 297 cycles (RS_BYTE_CYCLES in the model), and the fetch takes at
least 12 cycles a payload symbol. The model so takes a block's bytes as sent when the fetch has gone 25 symbols
past that decision, plus 4 for its lead over the decisions, and predicts nothing when the abort falls between the
decision and that point. The schedule brackets the abort between a slow and a fast combiner, and a frame whose
outcome differs between the two is not written.

==================  ==============================================================================================
module              contents
==================  ==============================================================================================
hrp_config.py       configuration registers and the loop defaults
hrp_fec.py          PHR SECDED, the K = 3 code, the register-exchange Viterbi decoder, RS(63,55) with
                    Berlekamp-Massey, Chien search and Forney
hrp_tx.py           scrambler, BPM-BPSK symbols and chip positions, code bits inverted as channel errors
hrp_channel.py      multipath with fractional delays, a raised-cosine pulse, carrier and sample-clock offsets,
                    noise, 8-bit I/Q samples and the 16-bit CIR
hrp_rx.py           the receiver, bit-exact to the plan: finger selection, combining, the arms, derotation,
                    decision, NCO, timing loop and soft values, with a per-symbol trace; the selector's read
                    order, for CIR writes that meet it; the CIR store and span peak across frames; the window
                    and crossbar position of every sample read
hrp_cases.py        reading and writing the case files
==================  ==============================================================================================

tests/gen_cases.py writes the cases in tests/cases (generated files, marked so in their first line), and
tests/test_model.py tests the model itself (``python3 -m pytest tests/test_model.py``). Besides the samples, CIR,
configuration and expectations, a case can hold CIR writes made at given cycles after an SFD event, or at given
rising edges of core_clk after smp_rst_n falls (cir_late.hex, where bit 31 of the cycle marks the second kind),
and, per frame, the number of bytes after which the MAC stops taking them, the beat from which core_clk runs at
the frame's own period, the number of bytes that an aborted frame sends before it is closed, and whether the frame
keeps the CIR that the frames before it left instead of writing its own. The model carries the CIR store and the
span peak from frame to frame, so writes after one frame's selection set the next frame's span.

The expected step counts and NCO_FREQ of a frame with a bad PHR are what PHR symbol 20 leaves. For every such
frame the generator checks that the model decided exactly the 21 PHR symbols, sums the model's phase errors and
timing errors by the plan's rules (Carrier loop, Timing loop) and stops if the sum differs from the model's result
or from the expectation. It also classifies the PHR by the plan's SECDED table and fields, as sent and as decoded,
apart from the model's decoder.

Bench runs
----------

Each run of tb/hrp_demod_tb.sv streams one case and checks every byte, mac_last and mac_err, the status registers at
each frame end (deltas of the step and RS counters, NCO_FREQ, LAST_STATUS, LAST_LENGTH, FRAME_COUNT, ERROR_COUNT,
SFD_IGNORED, PAY_SYMBOLS, COMB_CYCLES), the interrupt, the register reset values and that no output is unknown after
reset. The status registers are read as software reads them, when irq rises, back to back from the next falling edge
of hclk and NCO_FREQ first, and FRAME_COUNT must already show the frame in that read. A frame with a bad PHR or a
late SFD must leave PAY_SYMBOLS and COMB_CYCLES unchanged, and the bench stops on a case that gives no step counts
or NCO_FREQ for a bad PHR. After a frame that ends without payload, NCO_FREQ is read again back to back until the
next frame's SFD event or 2 us after irq, and every read must equal the one on irq. An aborted frame may close
after any prefix of its listed bytes unless the case gives the number that must leave first. Every run also offers
transfers on each port during its reset and at the first three edges after it, which must be ignored.

=================================  ============================================================  ==================
run                                what it checks                                                design review
=================================  ============================================================  ==================
test=basic                         two clean frames, register reset values                       
test=multipath +seed=11            dense channel with RS corrections, SPAN_PRE = 31 (the PHR     DR-2, DR-11
                                   leaves a chip out of the timing arms), random back-pressure
test=workload                      four 127-byte frames; prints FIGURE payload_symbol_cycles     DR-12, DR-14
test=idle_long                     120 us idle, then a 127-byte frame; smp_overflow never rises  DR-1
                                   (all runs); PAY_TE_THRESHOLD at its reset value, four
                                   127-byte frames on one path at tap 30 at +40 and -40 ppm
                                   with the triangular and the root-raised-cosine pulse, noise
                                   sigma 0.3, each decoded with no RS correction
test=timing_steps +seed=5          line of sight, finger 0 at delay 0, sample-clock offsets of   DR-2, DR-11
                                   both signs; step counts and NCO_FREQ equal the model's; a
                                   weak frame with finger 0 at delay 19 (span held at 480),
                                   whose early arm reads window row 2 through the crossbar; a
                                   weaker one at -20 ppm whose err stays near the dead zone's
                                   positive edge
test=smp_reset +seed=3             sample-domain reset in the payload: status 6, bytes closed;   DR-3, DR-4
                                   next beat at the fourth edge is sample 0; a good PHR ended
                                   by the reset before it is accepted
test=core_reset +early_core        core reset in the PHR; CIR writes at the first accepting      DR-3, DR-4, DR-5
                                   edge; gains reloaded after three writes
test=hclk_reset                    hclk reset in a frame: registers read defaults, frames keep   DR-3, DR-5
                                   the written gains; ID read in the first cycle after release
test=errors +seed=7                bad PHRs, uncorrectable and correctable RS blocks, late SFD,
                                   then a good frame; a frame whose soft values saturate, with
                                   inverted code bits that leave the decoder between paths of
                                   equal or nearly equal metric, so that its RS counts change
                                   with the tie rule or with a soft limit of 126 on either
                                   side; on one path at 3 ppm, an uncorrectable PHR, rates 0
                                   and 3 and L = 0, each followed by the payload symbols of 4
                                   bytes, then a good frame; two of these PHRs step the window
                                   (path 0.3 sample off the grid, sample-clock offset 40 ppm),
                                   18 more bad PHRs at core_clk 100 MHz, whose ends fall in
                                   each cycle of the status renewal, and four at 166.4 MHz
                                   that end in the cycle of payload symbol 0's decision
test=overflow                      ring overflow at a slow core clock, byte FIFO overflow with   DR-20
                                   mac_ready held low from the start, a good frame, a MAC that
                                   stops after 20 of 100 bytes (status 5, byte 83 closes the
                                   frame), then a good frame; a ring overflow in the payload
                                   (core_clk at 40 MHz from payload symbol 470) after the first
                                   RS block's 41 bytes have left, closed by 0x00 with mac_last
                                   and mac_err, then a good frame
test=carrier +seed=13              a large carrier offset tracked through the PHR into the       DR-9
                                   payload, NCO_FREQ exact
test=cir_span                      the strongest path 100 samples after cir_sfd_sample (span
                                   from tap 92), at tap 488 (span from 480) and at tap 500
                                   (span held at 480); CIR writes during finger selection at
                                   the event, on a read's own cycle, between the read phases
                                   and beside the reference reads, each changing the result if
                                   seen otherwise, and a junk tap in the selection's last cycle
                                   that would move the next frame's span if counted; the span
                                   written again unchanged over 64 cycles; eight taps that rise
                                   towards the peak in steps of 360, each entering the finger
                                   list at its head, ahead of nearly equal entries; then the
                                   span peak over the writes: a strong write in the first cycle
                                   after a selection, lowered by the next frame's own writes;
                                   an SFD event with no CIR writes, which keeps that peak; a
                                   tap of equal magnitude written after the peak at a lower
                                   address; a sample-domain reset 20 beats after an SFD event,
                                   with a junk write before the abort and a strong write after
                                   it; a finger tap raised after its span read (weight wraps);
                                   finger 0 turned before its reference read (negative P(0));
                                   a write in cycle 0 that becomes the peak kept for the next
                                   frame, which writes no CIR; a sample-domain reset and a core
                                   reset in frames that write no CIR, then a frame that takes
                                   its span from address 0 over the taps kept through both;
                                   writes timed from the fall of smp_rst_n in a selection that
                                   it aborts: a junk tap at the third core_clk edge and a
                                   strong tap at the fifth, then the junk tap alone, each
                                   followed by a frame that decodes only if the third edge
                                   counts towards no span and the fifth towards the next; the
                                   raised finger saturates, the turned finger 0 gives zero
                                   references and decodes, and two
                                   frames follow: fingers raised past both weight limits with
                                   both signs, and finger 0 turned in a frame that writes no
                                   CIR
=================================  ============================================================  ==================

The carrier loop's 7-cycle latency (DR-9) is an RTL assertion that any run with a frame would fail. Three more
assertions hold timing restructures to the logic that they replace, and each failed every bench run on a copy that
breaks it:

==========================================  ==============================================  ==============================
assertion                                   holds                                           broken copy
==========================================  ==============================================  ==============================
window fetch, window issued from a start    every issue reads win_start equal to start_now  win_start loaded only at frame
that has not settled                                                                        start
window fetch, samples judged from a start   avail, registered a cycle ahead, equals the     avail taken from the present
that has moved                              compare of W and win_start in a settled cycle   write count
timing loop, stages 3 and 4 in one cycle    the stage-3 sum and the stage-4 zone sums may   stage 4 also set by stage 2
                                            use separate adders
==========================================  ==============================================  ==============================

Payload timing at 40 ppm
~~~~~~~~~~~~~~~~~~~~~~~~

idle_long writes no PAY_TE_THRESHOLD, so its frames at 40 ppm check the threshold's reset value. The generator
writes such a frame only when the model decodes it without a correction and would need a correction, or lose a
block, with a payload threshold of 19. The bench, with its error limit raised to 1,000 in a copy, was run on the
RTL with the reset value of PAY_TE_THRESHOLD set back to 19 in a copy of rtl/hrp_pkg.sv. It failed on the reset
value and on every frame, and each frame at 40 ppm gave the model's outcome for a threshold of 19. The first frame
(10 ppm, no drift frame) failed on its step counts. With the reset value of 4 (f217821) the run passes.

=====  ========================  ==============================  ================================
frame  pulse, offset             model, threshold 19             RTL with a reset value of 19
=====  ========================  ==============================  ================================
1      triangular, +40 ppm       status 0, 2 corrections         2 RS symbols corrected
2      triangular, -40 ppm       status 0, 3 corrections         3 RS symbols corrected
3      root raised cosine, +40   status 2, 3 corrections, 1      LAST_STATUS 2, bytes 50 to 54
                                 block failed                    wrong, 3 corrected, 1 failed
4      root raised cosine, -40   status 0, 6 corrections         6 RS symbols corrected
=====  ========================  ==============================  ================================

Paths between samples at 40 ppm
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The generator adds four more 127-byte frames to idle_long, with the root-raised-cosine pulse, one path, noise
sigma 0.3 and the reset value of PAY_TE_THRESHOLD. The path lies 0.2 and 0.3 sample past a CIR tap at +40 ppm, and
0.8 and 0.7 past a tap at -40 ppm. A frame is accepted only when the model decodes it with status 0 and no RS
correction, and when every payload symbol is combined ahead of the fade on both sides. The fade is the timing
error at which the on-time value of an opposite-sign burst, summed over the frame's own fingers with their
weights, passes zero. For a single finger on a tap this is the plan's ``2 g(t) - g(t - 1) - g(t + 1)``. The
timing error of a symbol is the sample-clock drift at its first chip less its timing offset.

The four frames are accepted on their first seeds (2100, 2120, 2140 and 2160), each with four steps and no
correction. The check was seen to fail: the bench of the RTL before the half-weight rule (be46fb4) on these cases
fails idle_long on frames 5 to 8, where the first three need 5, 1 and 3 RS corrections and frame 8 ends with
another NCO_FREQ. For paths 0, 0.1, 0.2 and 0.3 sample past a tap the sum gives fades of 0.596, 0.512, 0.442
and 0.408. On a tap, finger 0 alone gives the plan's 0.615.

Frames ended before the PHR is accepted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Frame 4 of smp_reset has a good PHR, and smp_rst_n falls 187 beats after the first beat of PHR symbol 20. The
abort comes 77 to 79 core cycles after the read of the last PHR window ends, after payload symbol 0, read ahead,
is decided and before the PHR is accepted (LANES = 4, 120 MHz). The frame is expected with status 6,
LAST_LENGTH 0, no bytes, no RS counts, and the step counts and NCO_FREQ that PHR symbol 20 left. The bench holds
PAY_SYMBOLS and COMB_CYCLES unchanged in every status-6 frame with LAST_LENGTH 0. Frame 5 is a good 20-byte frame
after the reset.

The model predicts such a reset only for an abort 66 to 80 cycles after that read, taken to end 9 cycles after
the beat that holds the window's last sample, for the write count's synchronizer and six row reads. The generator
accepts the frame only in that window, when PHR symbol 20 moves NCO_FREQ, so that an end before its decision
would differ, and when counting payload symbol 0 at once would change NCO_FREQ.

Two copies of the RTL of 9daa36d were run on the bench with this frame. Without the carrier loop's return to the
NCO frequency, smp_reset failed with "MISMATCH frame 4: NCO_FREQ 0x0002b01b, expected 0x0002b21b". With
PAY_SYMBOLS and COMB_CYCLES counting the read-ahead at once, it failed with "PAY_SYMBOLS rose by 1 in a frame
without payload" and "COMB_CYCLES rose by 37". With the reset at 181 beats, as first written, the abort met the
decision of payload symbol 0, whose order the interface leaves free, and the copy without the NCO return passed.

The frame's timing holds only at LANES = 4 and 120 MHz. At LANES = 6 the PHR is accepted before the abort, and
at 93.5 MHz the abort falls at other cycles, so the trace check fails smp_reset in its ihp6, sky130 and ihp4_slow
configurations, and the reference check fails it on the sky130 netlist (signoff/pending). A probe of the accept
and end strobes in the trace check's ihp4 and ihp6 runs at 4a9e6dc placed the abort at core cycle 40,815 of the
run in both. PHR symbol 20 is decided at 40,798 and the PHR accepted at about 40,819 at LANES = 4, against 40,782
and 40,803 at LANES = 6. An end that leaves the PHR's state at both lane counts must fall after 40,800 (PHR
symbol 20's NCO update at LANES = 4) and before 40,803, which is narrower than the abort's spread.

Frames with a bad PHR
~~~~~~~~~~~~~~~~~~~~~

The generator accepts each of the errors case's frames 11 to 14 only when the model, made to accept its PHR,
would move NCO_FREQ with payload symbol 0. In each of the case's seven bad PHRs the fetch reads and decides
payload symbol 0 before the PHR is decoded. Two copies of the RTL of 1ec5d6f were run on the bench, one without
the carrier loop's return to the NCO frequency before the first payload update, and one in which PAY_SYMBOLS and
COMB_CYCLES count the payload read before the PHR at once. The errors run failed in each on all seven bad PHRs,
with the values below, and the other 16 runs passed. With the RTL as it stands all 17 runs pass. No run has a
timing step among the payload symbols read before the PHR is accepted, so the held step counts are not shown
to matter by these runs.

=====  ==============  ==========  ===========  ===========  ===========
frame  PHR             NCO_FREQ    expected     PAY_SYMBOLS  COMB_CYCLES
=====  ==============  ==========  ===========  ===========  ===========
0      uncorrectable   0x0000d91b  0x0000d61b   +1           +45
4      uncorrectable   0x0000d31b  0x0000d61b   +1           +46
5      uncorrectable   0x0000d81b  0x0000da1b   +1           +46
11     uncorrectable   0x0002bd1b  0x0002c61b   +1           +45
12     rate 0          0x0003211b  0x0003261b   +1           +44
13     rate 3          0x0002ca1b  0x0002d21b   +1           +45
14     L = 0           0x00031d1b  0x0003221b   +1           +44
=====  ==============  ==========  ===========  ===========  ===========

The status snapshot that carries a frame end is taken in the core cycle after the end at the earliest, and it
must already hold the NCO_FREQ that the frame leaves (interface, Registers and Status copy). In a bad PHR's frame
payload symbol 0 has moved the carrier loop's own NCO register by then. The bench therefore reads the status on
irq. The first address phase comes one hclk cycle after irq rises, and the renewal repeats every 6 or 7 hclk
cycles at core_clk 120 MHz and every 8 at 100 MHz, so NCO_FREQ, FRAME_COUNT, TIMING_STEPS, PAY_SYMBOLS and
COMB_CYCLES were read from the renewal that set DONE at every frame end of the errors run (a probe of the
renewal's load beside the bench at 0a34d0d).

The snapshot falls in the cycle after the end only when the handshake is idle then, which happens in about one frame
in 16. Frames 16 to 33 of the errors case are bad PHRs at core_clk 100 MHz, where the samples hold the fetch back
through the PHR and the NCO register takes payload symbol 0's update 8 core cycles before the frame end at LANES = 4
(10 or 11 at LANES = 6). They take an uncorrectable PHR, rate 3, L = 0 and rate 0 in turn, on one path at tap 30
with a carrier offset of 3 ppm and no window step. Each is accepted only when payload symbol 0 would move NCO_FREQ.
The frames are equal in length and timing and start 4,794 beats apart, which is 9.5 ns more than 240 periods of the
RTL's renewal at these clocks (160 ns). The end so moves through the renewal by at most one core cycle a frame and
meets each of its 16 cycles. The generator stops when the frame length or the gap makes that step 10 ns or more, or
the sweep shorter than one renewal. The sweep rests on the renewal's period, so a design that renews at another
period may leave the cycle after the end unmet.

The errors run was made on a copy of the RTL of 336ffa1, before the NCO frequency was shown from the cycle after
the end, in the trace check's configurations at 0a34d0d. The frames of the sweep run at 100 MHz in every
configuration, and the nominal clock sets only the phase at which the sweep starts. Every value read is the
model's NCO_FREQ after payload symbol 0 (first_payload_frequency in the generator). With the RTL as it stands the
errors run passes in all five configurations.

=====================  ======  =============================================
configuration          frame   NCO_FREQ read on irq, expected
=====================  ======  =============================================
4 lanes, 120 MHz       23      0x00030b1b, 0x0003121b
6 lanes, 120 MHz       5       0x0000d81b, 0x0000da1b
                       23      0x00030b1b, 0x0003121b
4 lanes, 93.5 MHz      11      0x0002bd1b, 0x0002c61b
                       20      0x0002ee1b, 0x0002f61b
6 lanes, 93.5 MHz      20      0x0002ee1b, 0x0002f61b
sky130 ring, 120 MHz   20      0x0002ee1b, 0x0002f61b
=====================  ======  =============================================

The reference check was run on errors alone with the bench and cases of 0a34d0d and netlists synthesized from
each RTL. On the RTL of 336ffa1 the IHP netlist failed at frame 23 and the six-lane sky130 netlist at frame 20, with
the values above. On the present RTL both passed with equal byte streams.

Frames 5 and 11 run at the nominal clock and met the cycle after the end by chance. The bench of 47d02ca, which
polled FRAME_COUNT and then read one register at a time, passed the copy with these frames (its frame limit raised
to 40). The bench of 0a34d0d passed it with frames 0 to 15 alone. The bench stops when FRAME_COUNT does not show the
frame in the reads after irq, and it did so on a copy of the RTL that counts FRAME_COUNT one cycle after the end
("frame 6: FRAME_COUNT reads 0x00000006 with irq high, expected 7"). The generator's check of the step stopped on a
gap of 99 beats, a step of 17.5 ns.

Frame end in the cycle of a payload decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Frames 34 to 37 of the errors case are bad PHRs (uncorrectable, rate 3, L = 0 and rate 0) whose frame ends in the
cycle in which payload symbol 0 is decided, where the interface leaves the order free (Requests that meet).
NCO_FREQ must still keep one value from the end until the next frame starts (Frame control). The bench expects
PHR symbol 20's value, as for every bad PHR. In these frames that is stricter than the interface, which would also
allow the value after payload symbol 0, so it holds the RTL to the order it takes.

The frames run at core_clk 6.009 ns (166.4 MHz), at which the samples hold back the fetch at both windows that
set the two cycles. The bench starts core_clk 30 ns after the frame's first beat (bit 31 of the frame's period
word), so every core edge of the frame follows from the beats. From the beats the generator finds the edge at
which each window is issued, and it adds the RTL's latencies at LANES = 4, which a probe of the fetch, the decision
strobe and the frame end gave.

==========================================================================  ======
step                                                                        cycles
==========================================================================  ======
issue of a window, from the first core_clk edge after its beat count moves  3
frame end of a bad PHR, from the issue of PHR symbol 20's second window     84
decision of a payload symbol, from the issue of its second window           21
start of the lanes on a window, from its issue                              8
==========================================================================  ======

A frame is accepted only when the decision falls in the end cycle, when every beat count that sets an issue moves
at least 1 ns away from a core_clk edge, and when the lanes (48 cycles a PHR candidate, 6 a payload candidate) are
free at each issue. The generator stopped at 6.070 ns and at 5.900 ns, with the decision one cycle before and one
cycle after the end, and a probe of the RTL on frames written without that check gave the same cycles. At 6.009 ns
the probe saw dec_valid of payload symbol 0 in the frame end's cycle in all four frames.

The errors run of the bench and case of 1586882 gave these results. With the carrier_loop.sv of 47d02ca, payload
symbol 0's update reached the loop's register in the second cycle after the end, and the renewal that set DONE
came later than that in all four frames.

===========================  =====  ============================================================================
carrier_loop.sv              lanes  errors run
===========================  =====  ============================================================================
present                      4      pass (all 12 runs pass)
of 47d02ca                   4      fails on frames 34 to 37 in the read on irq, for example "MISMATCH frame 34:
                                    NCO_FREQ 0x0002ec1b, expected 0x0002f61b" (the other 11 runs pass)
present                      6      pass
of 47d02ca                   6      pass
===========================  =====  ============================================================================

At LANES = 6 a PHR candidate takes 32 lane cycles, and the frame ends 68 cycles after the issue of PHR symbol 20's
second window. That is 5 cycles after payload symbol 0's second window is issued and before any payload decision,
so these frames do not meet the free order at six lanes. The trace check on errors alone, in its ihp4 and ihp6
configurations, matched the model on every symbol.

The reads after irq were seen to fail on a copy of carrier_loop.sv that shows the loop's register again 64 cycles
after the end. The errors run failed on each bad PHR from frame 0 to frame 18, where the bench's limit of ten
errors stopped it, first with "MISMATCH frame 0: NCO_FREQ 0x0000d91b 560.0 ns after irq, 0x0000d61b on irq".

Byte latency
~~~~~~~~~~~~

The byte latency bound (Byte stream) starts at a payload decision, which no port shows, so it is checked by a
white-box monitor, tb/byte_latency.sv, which the trace check builds beside the testbench, as it does the symbol
probe. The monitor reads three things inside the design: the decision strobe (dec_valid with dec_phr low, counted
from frame_start), the accepted PHR length (phr_done with phr_ok), and the byte FIFO's write enable (accept in
byte_out). From the length it finds, for every RS block, the payload symbol that completes the block's bits and
the bytes whose last bit lies in its message symbols. Cycle 0 is the cycle in which that symbol's decision is
seen. A block whose last byte is written after cycle 296, or that still lacks a byte then, is reported through
the testbench's own error count, so the run ends in BENCH FAIL. An abort, or a byte that finds the FIFO full,
ends the checks of its frame.

When the simulation ends, after the testbench's verdict, the monitor prints the number of blocks checked, the
number that failed and the worst latency (``TRACE LATENCY``). The trace check fails a run whose log lacks this
line or has a failed block, and a run that checked no block or fewer than the model's complete frames (status 0
or 2) hold.

The sign-off command rejects a bench that reaches inside the design, and it also runs the bench on the netlists,
which lack these names. The monitor is therefore kept out of tb/hrp_demod_tb.sv, and the sign-off bench runs,
the gate-level runs and the reference check do not check the bound.

In the trace check at b8093be (87 runs: 17 cases in six configurations, less the 15 runs that it leaves out),
every block was within the bound, and each case gave the same worst latency in every configuration. The worst,
294 cycles, is cir_span's frame 3, a single block of 54 message symbols with three corrected errors, for which
the plan's sum (RS code) gives cycle 293.

=============  ==============  ======================
case           blocks checked  worst latency (cycles)
=============  ==============  ======================
basic          2               261
carrier        3               288
cir_span       13              294
core_reset     1               261
errors         18              288
hclk_reset     2               266
idle_long      4               276
multipath      3               277
overflow       7               276
smp_reset      3               276
timing_steps   7               276
workload       16              276
hop_steps      7               288
ring_even      12              276
ring_lap       3               256
ring_odd       12              276
sfd_margin     2               261
=============  ==============  ======================

The trace check at 039bfdd, with cir_span's frames 14 to 18 added, passed on all 17 cases in the six
configurations, and cir_span checked 16 blocks with the same worst latency of 294 cycles. At 8bd9e66, with
frames 19 to 22, it passed again on all 17 cases (87 runs), and cir_span checked 18 blocks, with the same worst
latency.

At bb99a37, with the bad PHRs of errors and the 40 ppm frames of idle_long, the trace check matched on 86 of its
87 runs and failed on sfd_margin at 4 lanes and 93.5 MHz. Its first frame ended with a ring overflow after 21
symbols (LAST_STATUS 4, smp_overflow raised), where the expectation decides 233. The run matched with the window
fetch of 8102f7b, which read payload windows before the PHR was decoded and so moved the hold on.

The overflow follows from the plan's rules at that clock (Sample ring, Combining, Frame control). A probe of the
window fetch on the trace check's ihp4 simulation at 99e90ca gave the figures below for that frame, with the ring's
occupancy W - H in samples taken at window reads.

==========================================  ===============  ==================
sfd_margin frame 0                          120 MHz          93.5 MHz
==========================================  ===============  ==================
first PHR read (cycle)                      1,265            1,038
W - H at the first PHR read                 1,148            1,424
highest W - H at a PHR read                 1,368            1,724
W - H at the last PHR read                  424              1,468
last PHR read to decoded length (cycles)    86               129 (frame 1)
W - H at the decoded length                 784              2,056 at the abort
==========================================  ===============  ==================

The SFD event comes 800 samples into the PHR, and at 93.5 MHz the testbench holds it another 178 samples until
the frame's 512 CIR writes are done. At 120 MHz a PHR symbol's 512 samples take 123.1 cycles and the lanes 96, so
the fetch reaches the samples by symbol 8. At 93.5 MHz the samples take 95.85 cycles, so the fetch, held to 96
cycles a symbol by the lanes, keeps its lag through the PHR. Its last PHR window is read while the lanes still
work on the candidate before it, and the decoded length comes 129 cycles after that read instead of 86 (measured
on the second frame of the same run, which completes). Those 129 cycles bring 689 samples
while H stays at symbol 20, and 1,468 + 689 = 2,157 exceeds the ring's 2,048. The RTL aborts at cycle 3073 with
W - H = 2,056, about 19 cycles before the length would have been decoded.

The trace check cannot predict this outcome, because it runs the 93.5 MHz configurations against the
expectations of the nominal clock (the case's expect.hex, and the model at the case's own core period). Asked at
10.7 ns, the model's coarse schedule does not bracket the frame either. Its slow combiner overflows at PHR symbol
10 and its fast one at payload symbol 90, so it raises a model error. The schedule compares the occupancy with the
hold of the symbol that the fetch starts, which during the wait is 512 samples short of the hold at symbol 20,
and its fast combiner takes 100 cycles a PHR symbol and 13 a payload symbol, where the RTL takes 96 and 12.02
when it is behind the samples. A prediction at that clock needs the held symbol in the occupancy, bounds that
bracket the RTL when the lanes or the reads set the pace, the testbench's hold of the SFD event behind the CIR
writes, and expectations computed at each configuration's period. Until the trace check has them, this run stands
as a miss.

With the bound set to 293 cycles, the cir_span run at b8093be failed on that block ("frame 3 block 0: 294 cycles
from symbol 373 to its last byte, bound 293", then BENCH FAIL). basic's log, with its ``TRACE LATENCY`` line
removed, garbled, or set to 0 or 1 of its 2 blocks, failed the trace check. The same monitor, built into the
testbench at 62a8573, failed basic on each block at its bound when the FIFO's writes were ignored.

At the ports, the overflow run's sixth frame must still send its first block's 41 bytes before it is closed. Its
abort comes 1,430 cycles after that block's last decision (measured with a probe), so this check alone would fail
only on a latency above that. The monitor measures 276 cycles for that block. A frame built like it, with the
model's margin cut to one symbol and core_clk slowed from payload symbol 380, expected 41 bytes and failed on the
RTL ("aborted without bytes, expected its first 41 bytes").

Finger selection order
~~~~~~~~~~~~~~~~~~~~~~

The finger selector's read order is not seen at the ports, and no bench assertion checks it directly. It is
checked through the cir_span run, whose expectations come from the model's copy of the interface's order (Finger
selection). Its fourth frame has 18 CIR writes timed against the reads: at the event, on a read's own cycle,
between the read phases and beside the reference reads. Each write to a tap that the selection reads is chosen so
that the frame's expected step counts, NCO_FREQ or bytes change if the read that it meets saw it when the order
says it does not, or the other way round, and the other writes move the reads after them. Its fifth frame writes
the span again, unchanged, in its first 64 cycles, which moves all 49 reads. A write in the selection's last cycle
must not move the next span, and frame 6 checks the other side.

Frames 6 to 22 of the cir_span run hold the span peak, the weights and the CIR store across resets to the
interface (Finger selection, Span peak, Resets). Each frame that shows a rule is written only when the model gives
a different outcome under the other rule. Frames 7 and 11 put a decoy tap (30,000) in their own CIR writes, far
from the paths, and frame 14 writes the CIR of three channels, so that a span taken from the wrong tap decodes a
bad PHR.

* Frame 6 writes a tap of magnitude 65,534 at frame 7's peak in cycle 84, the first cycle after its selection.
  Frame 7 writes that tap again with its path value and the decoy above the paths. Its span comes from the first
  write, which fails if cycle 84 counts towards no span or if the peak is taken over the final contents.
* Frame 8 writes no CIR. It keeps frame 7's peak, not the decoy nor address 0. After its selection it writes frame
  9's peak tap with its own value, and frame 9 writes a decoy of equal magnitude 60 taps lower, which the peak
  must not take.
* Frame 10 is aborted by a sample-domain reset 20 beats after its SFD event (status 6, no bytes). It writes a
  junk tap in cycle 15 and a strong tap at frame 11's peak in cycle 23, so frame 11 decodes only if the first
  counts towards no span and the second towards the next. At the nominal clock the junk write comes before the
  reset falls and the strong write at the fifth or sixth edge after it. At the trace check's 93.5 MHz and the
  sky130 reference's 85 MHz the junk write lies in the first three edges after the reset, so the model's
  expectations hold at all three clocks.
* Frame 12 writes its CIR at half scale (weight shift 7) and raises finger 1 to (-25,600, 11,943) between its
  span and finger reads, so its weight saturates at (-128, 93). NCO_FREQ differs if the weight wraps to (56, 93),
  as in release 1.4's RTL (Weight saturation and zero references, below).
* Frame 13 turns finger 0's tap by half a turn after its finger read, scaled by 0.999 so that bit 6 of the
  negative P(0) is set. Every reference is then zero and the frame decodes. Release 1.4's RTL took c_on 92 from
  the low bits of P(0), stepped the window late three times and lost an RS block.
* Frame 14 writes, beside its own channel (peak at tap 100), the CIR of frame 15's channel at 1.2 times the
  usual scale without its peak tap 220, and that of frame 18's channel at half scale around tap 12. Its write
  in cycle 0 puts tap 220 back (magnitude 28,799 against its own peak of 24,000). Its span must still start at
  92; a write that counted before S would move it to 212 and decode a bad PHR.
* Frame 15 writes no CIR. Its span starts at 212, from the peak that frame 14's cycle-0 write left, and its
  finger 0 is the tap that this write stored. A cycle-0 write that counts towards no span would keep the peak
  at 100 and decode a bad PHR.
* Frame 16 writes no CIR and is aborted by a sample-domain reset 20 beats after its SFD event (status 6, no
  bytes). Frame 17 writes no CIR and is dropped by a core reset in the PHR.
* Frame 18 writes no CIR. After the core reset its span starts at address 0 (finger 0 at delay 12), over the
  taps that frame 14 wrote. A peak kept through the core reset (span from 212), or a CIR store cleared by
  either reset, decodes a bad PHR.
* Frame 19 is aborted by a sample-domain reset 20 beats after its SFD event (status 6, no bytes). Counted from
  the fall of smp_rst_n, it writes a junk tap (32,767, 32,767) at tap 340 at the third rising core_clk edge and
  a strong tap (32,767, 0) at frame 20's peak, tap 140, at the fifth. Frame 20 writes its own CIR with a decoy
  (30,000) at tap 438. Its span starts at 132 only if the junk tap counts towards no span and the strong tap
  towards the next; otherwise the span comes from the junk tap or the decoy, and the PHR is bad.
* Frame 21 is aborted in the same way. Its own CIR is frame 22's channel (peak at tap 180), and its only late
  write is the junk tap at tap 380 at the third edge. Frame 22 writes no CIR and takes its span from 172, the
  address that the aborted selection started from. A junk tap that counted would have moved that address,
  even if the end of the selection had opened the peak after it, and frame 22 would decode a bad PHR. A
  selector that counted the junk tap and then opened the peak would pass frames 19 and 20, because there the
  strong tap at the fifth edge replaces the opened peak.

Each of these expectations was replaced, one at a time, by the model's outcome under the other rule, and the
bench failed on it: bad PHR instead of a good frame 7, 8, 9 or 11 (bytes where none were expected) for the peak
over the final contents, a cleared peak, cycle 84 not counting, and the write after the abort not counting or the
one before it counting; NCO_FREQ 0x0000e11b against 0x0000fb1b (unwrapped) and 0x0000f51b (saturated) in frame
12; and bytes of frame 13 against a model that keeps the sign of c_on. At 039bfdd the same was done for frames 14,
15 and 18: a bad PHR instead of a good frame for a cycle-0 write that counts before S (frame 14), one that counts
towards no span (frame 15), and a peak kept through the core reset (frame 18, whose expectation is the same for a
cleared CIR store). Each of these three runs ended in BENCH FAIL with bytes where none were expected.

At 8bd9e66 the model's rule for writes timed from the fall of smp_rst_n was changed in a copy, and the bench ran
the copy's expectations on the RTL. With the selection ending at the third edge, so that the junk tap counts,
frames 20 and 22 expect a bad PHR, and the run failed on frame 20 ("MISMATCH frame 20 (status 1) sends no
bytes, got 0x021"); with that expectation for frame 22 alone, it failed there ("MISMATCH frame 22 (status 1)
sends no bytes, got 0x0f4"). With the selection ending at the sixth edge, so that the strong tap counts towards
no span, it failed on frame 20 in the same way. With the junk tap counted and the peak opened at the fourth edge
after it, only frame 22's expectation changes, and the run failed on frame 22. The bench's own checks failed on
a case with frame 19's first write at the first edge ("the CIR write at edge 1 after smp_rst_n fell in frame 19
was missed"), on a bench copy that drops smp_rst_n at a rising edge of core_clk ("smp_rst_n fell on a rising
edge of core_clk in frame 19, so its edges are not counted"), on a case whose write waits for an edge that does
not come before the next SFD event ("the CIR write 90 of frame 19 was never made"), and on one whose last write
belongs to a frame without a reset ("1 CIR writes after SFD events were never made").

Reset edge
~~~~~~~~~~

The edge at which a sample-domain reset ends a selection (Finger selection) is checked on both sides by frames
19 to 22. The testbench counts the rising edges of core_clk after it drops smp_rst_n and drives a write that is
timed from the fall at the falling edge before its own edge. The write therefore meets that edge at any core_clk
period, including the trace check's and the reference check's, and the generator accepts the aborted frames only
when the reset aborts the selection at all three of the bench's clocks. No write falls on the fourth edge, so
the frames hold whether the synchronizer's first stage takes the first edge after the fall or misses it. The
fourth edge itself, at which the interface lets a write count or not, is not checked, and frame 10 keeps its
writes away from the fourth and fifth edges as before.

Only the first of the two cases occurs in the bench. The reset clears the flag behind the synchronizer at once,
and with no cell delays the first stage always takes the first rising edge after the fall, so the RTL ends the
selection at the fourth edge in every run. A fall at the time of a rising edge fails the run instead. With every
write of frames 19 and 21 moved one edge later in a bench copy, the junk tap at the fourth edge counted and
frames 20 and 22 decoded a bad PHR ("MISMATCH frame 20: LAST_STATUS 1, expected 0"). Moved one edge earlier,
the run passed with the strong tap counted at the fourth edge. A selection that ends at the fifth edge needs a
fall within the first stage's setup window, which neither the RTL simulation nor the netlist simulations (cells
without delay) model, so that case rests on the frames' construction and is not shown.

The sign-off bench at 8bd9e66 passed its 12 runs, and its coverage run reached 99.69% of lines (2,254 of 2,261)
and 99.14% of branches (925 of 933), the same points as before these frames. One of them is reached only by
chance. The bench's closing check of ENABLE writes the last frame's CIR again, and only when that CIR is all
zero do its reference reads fall outside 0 to 511 (rtl/finger_select.sv, line 463). cir_span therefore ends
with a frame that writes no CIR. With frames 21 and 22 of 6b8abad, which ended with a frame of its own CIR, that
branch was missed (924 of 933).

Weight saturation and zero references
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL saturates the finger weights and holds every reference at zero when P(0) is negative (interface, Finger
selection). These changes were first made as ECO 1 on release 1.4's routed database, whose configuration is
described here and runs at a047abc: ``make eco-src`` built it in build/eco1/src from release 1.4's rtl/, model/,
tb/ and tests/ with the patches eco/rtl.patch, eco/model.patch and eco/bench.patch applied, and wrote its bench
and schedule cases there with the patched generators. Since 8102f7b the patches are applied in rtl/, model/, tb/
and tests/ themselves. Only cir_span's files differ from tests/cases. Every bench run
of eco/design.json names these cases with ``+cases=``, because the testbench reads tests/cases otherwise, and
``make eco-src`` fails on a run that does not. The model's tests (57, as patched) pass on the copy, and the two
that the patch rewrites fail on release 1.4's model.

cir_span changes two frames and gains two, so the bench's case limit is raised to 32 frames.

======  ==============================================================================  =========================
frame   inputs                                                                          expected at the ports
======  ==============================================================================  =========================
12      as before, finger 1 raised to (-25,600, 11,943) at weight shift 7, so its       good frame, NCO_FREQ
        weight is (-128, 93)                                                            0x0000f51b
13      as before (seed 1601), finger 0 turned before its reference read, P(0) is       good frame, no steps,
        -1,149,860, so every reference is 0                                             NCO_FREQ 0x0000d41b
23      its own CIR at half scale (span from 92, weight shift 7); fingers 1 (tap 108)   good frame, NCO_FREQ
        and 2 (tap 104) raised to (25,600, -26,880) and (-25,600, 26,880) in cycles     0x0000b51b
        35 and 36, so that their weights are (127, -128) and (-128, 127), and put back
        in cycles 70 and 71, after the last reference read
24      no CIR of its own, so it keeps frame 23's (span from 92); finger 0 (tap 100)    good frame, no steps,
        turned to (9,555, -2,347) in cycle 58, P(0) is -768,426, so every reference     NCO_FREQ 0x0000c81b
        is 0, with a sample-clock offset of 20 ppm
======  ==============================================================================  =========================

The generator writes each of these frames only when the model's outcome changes under release 1.4's rule. For
frame 23 it also requires a change with unlimited weights and with a wrap at only one of the two limits, which
give NCO_FREQ 0x0000ed1b (wrapped), 0x0000b01b (unlimited), 0x0000fd1b (wrapped above 127) and 0x0000901b
(wrapped below -128). Under release 1.4's rule frame 13 loses an RS block and frame 24 decodes a bad PHR,
because c_on would be 92 and 86. Frame 24 ends the run with a frame that writes no CIR, which keeps the branch of
the closing check that frame 22 reached before.

The runs below were made at 3669969. The frozen RTL was built with Verilator and the trace check's flags from the
files of design.json, with the patched testbench build/eco1/src/tb/hrp_demod_tb.sv, and run as
``bench +verilator+seed+1 +test=cir_span +cases=build/eco1/src/tests/cases``. It failed at frame 12, and the
bench stopped after its limit of 10 errors within frame 13::

    ERROR at 766106.1 ns: MISMATCH frame 12: NCO_FREQ 0x0000e11b, expected 0x0000f51b
    ERROR at 835059.6 ns: MISMATCH frame 13 byte 0: expected 0x05b, got 0x022
    BENCH FAIL (10 errors)

With the error limit raised to 1,000 in a copy of that testbench, the same run reached the new frames, and no
other frame failed::

    ERROR at 836006.1 ns: MISMATCH frame 13: LAST_STATUS 2, expected 0
    ERROR at 836006.1 ns: MISMATCH frame 13: DR-2 late steps 3, expected 0
    ERROR at 1276666.1 ns: MISMATCH frame 23: NCO_FREQ 0x0000ed1b, expected 0x0000b51b
    ERROR at 1317726.1 ns: MISMATCH frame 24: LAST_STATUS 1, expected 0
    BENCH FAIL (35 errors)

Each frozen figure equals the model's outcome under release 1.4's rule. The patched RTL passed the same run
(BENCH PASS), and ``signoff run signoff/hrp_demod_eco1.toml --only design,bench`` passed its 17 bench items at
3669969, with bench_payload_symbol_cycles 12.02. The 12 runs took 32.3 s of simulation together in that sign-off
run and 20.7 s when run one at a time outside it.

Before ``+cases=`` was added, the same sign-off command ran the ECO's RTL on the frozen cases and failed
cir_span on frame 12 ("MISMATCH frame 12: NCO_FREQ 0x0000f51b, expected 0x0000e11b").

The sign-off coverage run of the ECO configuration reached 99.69% of lines (2,258 of 2,265) and 99.05% of
branches (934 of 943). It misses one branch that release 1.4's bench reaches (925 of 933 there, 8 missed, in a
coverage run beside it): a timing error that moves a nonzero accumulator towards zero (rtl/timing_loop.sv, line
550). Only release 1.4's frame 13 gave one, from the references of its negative P(0).

``make eco-trace-check`` runs the trace check on the ECO configuration, with ``--design eco/design.json`` and
``--reference-design eco/sky130.json``, so that the RTL, testbench, probes, cases and model all come from the
copy. At e3434ce it passed on all 17 cases in the six configurations (87 runs, 2 minutes with three simulations
at a time). cir_span checked 20 RS blocks, with the same worst latency of 294 cycles. ``make trace-check``, whose
defaults are unchanged, passed on release 1.4's configuration at the same commit (87 runs, cir_span 18 blocks).
With a description that takes the frozen RTL beside the ECO's testbench, cases and model, the check failed on
cir_span::

    cir_span  ihp4          2567      2     -      12      294  FAIL (10712)
        bench: ERROR at 766106.1 ns: MISMATCH frame 12: NCO_FREQ 0x0000e11b, expected 0x0000f51b
        frame 12 symbol 0 candidate 0 cycle 85922: m_i expected -4768, got -168
    trace_check: FAIL (1 runs or streams)

The reference check of the ECO configuration has a run record of its own ("Reference check of the ECO
configuration").

``signoff run signoff/hrp_demod_eco1.toml --only mutants``, with the RTL, bench and cases of 3669969, caught 27 of 30 mutants (3 more proved equivalent) and 19 of 20 in control logic (one set aside). It drew the
same mutants as release 1.4's runs and left the same survivors (3, 10, 24 and 110, see Mutants). No mutant of
that draw lies in the lines that the RTL patch changes, so the changes were also mutated by hand in copies of
rtl/finger_select.sv and run on the ECO's bench.

=============================================  =================================================================
change in the copy                             result
=============================================  =================================================================
positive weights wrap, negative saturate       cir_span fails: "MISMATCH frame 23: NCO_FREQ 0x0000fd1b,
                                               expected 0x0000b51b"
negative weights wrap, positive saturate       cir_span fails on frame 12 (NCO_FREQ 0x0000e11b) and frame 23
c_on cleared by the sign of another            cir_span fails on frame 3 ("MISMATCH frame 3 byte 0: expected
projection (ring[3])                           0x0ca, got 0x0c2")
c_diff cleared by the sign of ring[0]          multipath and workload fail (early steps 1 and 8, expected 0
                                               and 7)
c_on_pay cleared by the sign of ring[1]        workload, idle_long, timing_steps and cir_span fail
c_diff_pay cleared by the sign of ring[2]      multipath, workload, timing_steps and cir_span fail
c_diff, c_on_pay and c_diff_pay never cleared  all 12 runs pass
=============================================  =================================================================

The last row is a part of the change that the ports do not show. When P(0) is negative, c_on is 0, so neither
set of references is valid and the values of c_diff, c_on_pay and c_diff_pay are never used. A selector that
cleared c_on alone would pass every run. Frame 23's bytes are the same under all four weight rules, and only
NCO_FREQ tells them apart.

Own checks
----------

================================  ===============================================================================
check                             what it does
================================  ===============================================================================
``make scan-sim``                 shifts a pseudo-random pattern through each of the eight chains of the netlist
                                  with scan, in shift mode, and checks each scan_out against the chain length
``make fourstate``                Icarus four-state simulation of the synthesized netlist with the three resets;
                                  no control output may be unknown after its reset has acted
``make fetch-fourstate``          Icarus four-state simulation of the window fetch's RTL over eight frames with
                                  a behavioural ring; no window row and no control output may be unknown after
                                  reset, and the windows must take all eight rotations
``make cdc-reset``                timed simulation of reg_cdc with the kit cell models through resets of
                                  core_rst_n or hresetn alone, 5 to 30 ns wide, at 200 offsets from the rise of
                                  either handshake's request, with synchronizer inputs on time and 7.5 ns late;
                                  no held value may be loaded within 8 ns of its change, every value taken must
                                  be loaded, and both copies must stay within 1 us
``make check-floorplan``          holds the placed design and the flow settings to the floorplan and scan targets
``make clock-report``             skew, insertion delay and fanout of each routed clock tree
``make reference-check``          the sky130 reference, with core_clk at 85 MHz, and the IHP netlist at the
                                  testbench's clocks on every case of tests/cases and tests/cases_schedule,
                                  byte streams compared
``make trace-check``              a per-symbol trace of the RTL (window start, offset, arms, theta, decisions,
                                  te, step and soft values) against the model on every case of tests/cases and
                                  tests/cases_schedule, at 4 and 6 lanes, at 120 and 93.5 MHz and with the
                                  sky130 ring, with a monitor of the sky130 row FIFO and of every sample that
                                  reaches a window buffer; the sky130 ring also runs basic, core_reset,
                                  hclk_reset and ring_lap at 85 MHz; the byte latency monitor of every RS
                                  block runs beside the testbench
``make eco-trace-check``          at a047abc: the same on ECO 1's configuration in build/eco1/src
``make eco-reference-check``      at a047abc: ECO 1's sky130 and IHP netlists at the testbench's clocks on
                                  every bench and schedule case of build/eco1/src, byte streams compared
================================  ===============================================================================

On the sky130 ring the trace check leaves out the symbols of a frame that runs below the row rate for any part of
it, because the row FIFO laps there (DR-19), and says so in a note.

tests/gen_schedule_cases.py writes the schedule cases: hop pairs next to timing steps (hop_steps), the sky130
ring's worst hop pattern at both parities (ring_odd, ring_even), three 16-byte frames at an odd base with that
pattern at payload symbol 60 (ring_lap), and a PHR 800 samples before its SFD event (sfd_margin). ring_lap is
short enough for the fetch at 85 MHz (plan, The sky130 reference). At that clock a sky130 ring that read every
straddling row on its read-write port lapped its FIFO in the first frame, and the trace check failed with wrong
samples in the window buffers.

The trace check counts a lap of the sky130 FIFO, or a wrong sample, as a failure when the core period is at most
13.355 ns (a clock of 74.9 MHz or more), at which the ring keeps up with any window pattern. Frames that the
bench runs at a slower clock, such as the first frame of the overflow case at 40 MHz, are reported and left out.
The reference check runs the sky130 netlist at 85 MHz, so cases with frames longer than about 30 bytes end in a
ring overflow there and differ from the IHP stream. sfd_margin ends as a late SFD at that clock, because the
bench holds each SFD event until its CIR writes are done, which takes longer. ``REF_PERIOD_NS=`` runs the check
at the testbench's clocks instead.

Icarus 13.0 cannot compile the RTL, so the four-state simulation runs the synthesized netlist, and must be
rerun when it changes. With the flags of ``make fourstate`` it stops on:

* the named struct pattern in rtl/ahb_regs.sv (line 230),
* packed-array parameters in rtl/gf64_inv.sv (line 36) and rtl/phr_decode.sv (line 14),
* the ``'{default: 1'b0}`` resets of the unpacked buffer-choice copies in rtl/rake_combiner.sv (lines 340
  and 341).

The window fetch compiles in Icarus on its own, so ``make fetch-fourstate`` runs its RTL with the package, the
clock gate wrapper and the kit cell models. Eight frames of 21 PHR symbols and 4 payload symbols start one sample
apart, so the PHR windows take each rotation once (400 windows, 2,400 rows). Every row that reaches a window
buffer must hold eight consecutive samples, and a PHR window must start at ``base - 1`` modulo 8. The check runs
in CI and fails on a missing tool, a compile error, a time-out or a log without its summary and verdict. It
passes on the RTL of 8102f7b. With the rotation index written as the signed ``3'(k + int'(pipe2_phase))`` in a
copy of rtl/window_fetch.sv, every one of the 2,400 rows held unknown lanes (the first read
``xxxxxxxxxxxxa41ba41aa419a418xxxx``) and the check failed.

``make cdc-reset`` runs reg_cdc in Icarus with the reset synchronizer in front of it, core_clk at 8.333 ns and
hclk at 20 ns, as the testbench phases them. The core's status changes in every cycle and a configuration write
comes every fifth hclk cycle, the first one at the second edge after hresetn rises, so both handshakes run
without pause and every value that they carry differs from the one before. Each of four sweeps times a reset of
one domain from the rise of one request: widths of 5 to 30 ns in steps of 2.5 ns, offsets of 0 to 99.5 ns in
steps of 0.5 ns, and 1.5 us between resets. core_rst_n is released at any time and hresetn 1 ns after an hclk
edge, because it is released synchronously. Every sweep runs twice, once with the synchronizers' inputs taken as
they change and once with them arriving 7.5 ns late (FLOP_INPUT_DELAY in tb/kit_models.sv), because the
crossings' maximum delay of 8 ns lets a request or an acknowledge arrive that late.

The check fails when a side loads a held value (the status snapshot or the configuration copy register) less than
8 ns after it changed, which the crossings' maximum delay does not cover, and when a value is replaced before it
was loaded. A snapshot cut off by a core reset is exempt, and so is a configuration copy cut off by either reset
or taken less than 100 ns after core_rst_n fell, since a copy is due again when the core leaves reset. At the end of each
point the register file's status must be at most 1 us old and the core's copy must hold every write made more
than 1 us before (Configuration copy, Status copy), and each handshake must have loaded in the 1 us after the
reset ended.

On the RTL of 8102f7b the check failed after core resets. The core took its first snapshot after the reset while
the register file still answered the request that the reset had cut off, so the new snapshot was dropped, and a
later one was loaded as little as 0.066 ns after it changed. With the late inputs the configuration copy was also
loaded within 8 ns of its change. Every hclk reset passed.

=====  ==================  ======  =======  ==========================  ==========================
input  reset, timed from   points  failing  status: loads within 8 ns,  configuration: loads
delay                                       snapshots never loaded      within 8 ns, never loaded
=====  ==================  ======  =======  ==========================  ==========================
0      core_rst_n, status  2,200   102      67, 102                     0, 0
0      core_rst_n, config  2,200   100      68, 100                     0, 0
0      hresetn, both       4,400   0        0, 0                        0, 0
7.5    core_rst_n, status  2,200   354      94, 1,582                   17, 0
7.5    core_rst_n, config  2,200   375      89, 1,731                   55, 0
7.5    hresetn, both       4,400   0        0, 0                        0, 0
=====  ==================  ======  =======  ==========================  ==========================

Without the input delay the failing points lie at every core reset width from 5 to 20 ns (27, 23, 20, 15, 10, 6
and 1 of 200 offsets when timed from the status request), with it at every width up to 30 ns. With hclk's status
request synchronizer left out of hresetn in a copy of rtl/reg_cdc.sv, the hresetn sweeps failed at 136 and 75
points (516 and 157 with the late inputs), so they see a stale request on the hclk side. The lag checks were not
seen to fail on their own. With the reg_cdc of f935f1e every sweep passed at both input delays. The check takes
about 40 s.

Each check was seen to fail on a bad input: a netlist with two chain links swapped, a chains file with a wrong
length, an RTL copy with the mac_valid reset removed, a settings file with a wrong macro orientation, a placed
database without a clock tree, a saved trace with one theta changed, a saved trace without the byte latency
monitor's line, and the sky130 ring that reads every straddling row on its read-write port (ring_lap at 85 MHz).

Mutants
-------

The draw of 2d2e91c (``--only lock,design,bench,mutants``) catches 28 of 30 mutants (26 are needed), and 3 more
were proved equivalent. In control logic it catches 20 of 20 (14 are needed), and 91 was set aside. Its survivors
are 3 and 10 below. Its mutant 26, which the bench of 84506e3 left standing, fails timing_steps. The draw of
99e90ca caught 28 of 30 and 19 of 20, with 110 among the survivors, and those of bd5629f and 8bd9e66 caught 27 of
30 and 19 of 20, with mutant 24 among the survivors, whose line the payload hold of 55614f6 removed. The frames
named below were added for survivors of the draws, and each was run against its mutant (numbers from the draw).

============================================  ==============================================================================
mutant                                        change, and the run and check that fail
============================================  ==============================================================================
symbol_metric, soft_pos saturation (5)        soft_pos saturates at 126 instead of 127; errors, the saturated frame: RS
                                              symbols corrected 1, expected 0
finger_select, list entry 1 (30)              the compare with list entry 1 reads its bit 10 as 1; cir_span, the rising
                                              taps: NCO_FREQ 0x0000d01b, expected 0x0000cb1b
finger_select, list entry 6 (96, control)     the compare with list entry 6 loses bit 13 of the new magnitude; cir_span, the
                                              rising taps: NCO_FREQ 0x0000cc1b, expected 0x0000cb1b
rake_combiner, crossbar row 2 (28)            Q bit 6 of the arm unit's share in window row 2 stuck at 0, which clears it
                                              for the row's first six samples (16 to 21); timing_steps, the third frame:
                                              LAST_STATUS 2, early steps 1, NCO_FREQ 0x00014b28, expected status 0, no steps
                                              and 0x00014528
timing_loop, dead-zone sum (26)               bit 10 of ~acc ^ mac_save[0] in zone_rows_pos stuck at 0, which moves the
                                              dead zone's positive edge by 64 in err wherever the bit is 1;
                                              timing_steps, the fourth frame: NCO_FREQ 0x00014e28, expected 0x00015228
============================================  ==============================================================================

The arm unit carries the early and late reads of finger 0. At the usual finger delay of 8 the arm reads of a
payload window (samples 9 to 12) miss row 2, and in the PHR the fault moves the arms of about 20 symbols a
frame. With the fault modelled, no frame of the bench before this one changed its outcome, and at most one
timing error value per frame changed. The third frame of timing_steps puts the strongest path at tap 499,
which holds the span at 480 and finger 0 at delay 19. Only the early reads of a payload window then fall in
samples 16 to 21. Its weak signal (amplitude 24) keeps every Q value between -37 and 36, so every negative one
has bit 6 set. The generator models the fault in the receiver (ArmRowBit in tests/gen_cases.py) and accepts
the frame only when its outcome changes, which rejected seeds 560 to 563. Under the fault the model gives
status 2, one early step, NCO_FREQ 0x00014b28 and one failed RS block, exactly as the mutated RTL did.

For a 16 err that is not negative, the dead zone is passed when the sum of its complement and Z q c falls
below -1, and that sum is formed from acc and the carry-save rows of Z q c by a 3:2 compressor. Mutant 26 holds
bit 10 of the compressor's first XOR at 0. Where that bit is 1 the sum moves by 1,024 up or down, so the edge
moves by 64 in err, and only a symbol whose err lies within 64 of lim can change its te. In the payload of
timing_steps' first frame the medians of q and lim are 2,845 and 226,533, so few symbols come that close, and
the bench of 84506e3 passed every run on the mutant.

The fourth frame of timing_steps carries 40 bytes on one weak path on a tap (amplitude 6, noise sigma 0.5) at
-20 ppm. Over its payload symbols the medians of q and lim are 26 and 1,711, and c_diff_pay is 0, so each step
of p moves err by c_on_pay (81). The generator accepts the frame only when at least 8 usable symbols have an
err that is not negative and lies within 64 of lim, and when moving the positive edge 64 up and 64 down each
changes the outcome. Seed 581 has 10 such symbols. Seed 580 was rejected with 6, and with the count's bar
at 0 the moved edges rejected seeds 582 and 587. The check does not model the fault, so the frame was run
against it on a scratch copy of the RTL that holds the bit at 0 in the compress() call of zone_rows_pos. The
bench of the commit before the frame passed all 12 runs on that copy. With the frame, timing_steps failed with
"MISMATCH frame 3: NCO_FREQ 0x00014e28, expected 0x00015228" and the other 11 runs passed. The trace check on
timing_steps alone, in its ihp4 and ihp6 configurations, first differed at symbol 244, whose window started one
sample early. A model of the fault, not kept, finds the bit at 1 in 146 of the frame's 272 symbols with
err >= 0. It gave te = +1 at symbol 221, where err lies 5 below lim, the first step at symbol 242 instead of 262,
and the NCO_FREQ that the mutated RTL gave. On the present RTL the 12 runs pass at LANES = 4, and the trace
check passes timing_steps in the five configurations that run it.

The check that an aborted frame sends its first bytes before it is closed failed on a copy of the overflow case
whose sixth frame lists 42 bytes ("closed by byte 41, before its first 42 bytes had left").

The survivors are left standing because no input reaches them at the ports.

============================================  ==============================================================================
survivor                                      change, why no run fails, and the runs that meet it
============================================  ==============================================================================
finger_select, finger_wi (3)                  finger_wi has no reset. Every selection shifts in all 12 weights before the
                                              combiner or the projection reads one, and a core reset restarts the selection.
                                              Every run with a frame, and core_reset in mid-PHR, meet it.
sync_cell, core-state synchronizer (10)       its second stage runs on the falling edge of hclk. The configuration copy that
                                              a core reset makes due starts half an hclk cycle earlier, and the interface
                                              bounds the copy only from above. core_reset and hclk_reset meet it.
rs_decode, previous locator (110, control)    bit 3 of previous[5], the x^5 coefficient of B(x), is never written and
                                              keeps the 0 loaded at the start of the block. It is equivalent at the
                                              ports, as shown below. No run sets the bit in the unmutated decoder.
============================================  ==============================================================================

Mutant 110 clears select bit 21 of the $bwmux that writes previous. That bit comes from output 10 of the index
decode, whose outputs Yosys numbers by the inverted index, so it is entry 5 and not entry 10. The decoder reads
previous only as carry, which adds delta times x B(x) to the locator, so coefficient 5 reaches only locator
coefficient 6. Before iteration r (0 to 7) of Berlekamp-Massey, B(x) has a degree of at most r - L, where L is the
locator length. The mutant only clears bits of coefficient 5 and of the coefficients it shifts into, so its B(x)
has no term that the unmutated one lacks. Coefficient 5 therefore reaches the locator only in an iteration with a
nonzero delta and r - L of at least 5, which means L is at most 2 and 2L is at most r. That iteration raises the
length to r + 1 - L, which is at least 6, and the length never falls. Up to that iteration both designs hold the
same locator, deltas and length. A block whose locator the mutant changes so ends with L of at least 6 in both
designs and fails in both, with no correction and a block_fixed of 0. The Chien search, the error values and omega
are used only when L is at most 4. In a block that ends with L of at most 4 the bit can differ after it is
written, but it is never multiplied by a nonzero delta. No frame can kill the mutant.

A unit testbench of rs_decode, which is not kept in the repository, ran the RTL of 93d4df9 beside a copy with the
mutation on 90,000 frames (185,340 blocks). The frames held 1 to 4 random symbol errors a block, 5 to 12, or
syndromes built for chosen patterns of zero and nonzero deltas, and the unmutated decoder matched the model on
every frame. The ports of the two decoders never differed. The unmutated decoder read the bit as 1 in 7,004 frames
of the first set. The third set held blocks built for L = 1 after S1, L = 2 after S3, zero deltas at S5 to S7 and
a nonzero one at S8, the only pattern in which a set bit 3 of coefficient 5 meets a nonzero delta. The locators
differed in 15,760 blocks of that set, and every one of them ended with L of at least 6 in both designs. With bit
3 of previous[3] held instead, the same testbench saw the ports differ in 10,336 frames of the first set. A probe
on the 12 bench runs of 93d4df9 saw previous[5] read 655 times, never with bit 3 set.

Set aside by rule, not proved: 91 (control), rtl/timing_loop.sv:521 ``dec_seen <= 1'b0;``, with bit 0 of the
constant inverted. The sign-off command sets a survivor aside, without a proof, and draws another in its place
when all that it changes is a RAM's pins while idle, reads that no output uses, or one address bit inverted at
every access, or when it shows only while a clock gate's test pin is raised, which the sign-off configuration
holds at 0 (its ``[[inserted]]`` table). Its note does not say which of these it found for 91, and no run was
made to tell.
