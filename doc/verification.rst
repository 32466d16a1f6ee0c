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

==================  ==============================================================================================
module              contents
==================  ==============================================================================================
hrp_config.py       configuration registers and the loop defaults
hrp_fec.py          PHR SECDED, the K = 3 code, the register-exchange Viterbi decoder, RS(63,55) with
                    Berlekamp-Massey, Chien search and Forney
hrp_tx.py           scrambler, BPM-BPSK symbols and chip positions
hrp_channel.py      multipath with fractional delays, a raised-cosine pulse, carrier and sample-clock offsets,
                    noise, 8-bit I/Q samples and the 16-bit CIR
hrp_rx.py           the receiver, bit-exact to the plan: finger selection, combining, the arms, derotation,
                    decision, NCO, timing loop and soft values, with a per-symbol trace; the selector's read
                    order, for CIR writes that meet it
hrp_cases.py        reading and writing the case files
==================  ==============================================================================================

tests/gen_cases.py writes the cases in tests/cases (generated files, marked so in their first line), and
tests/test_model.py tests the model itself (``python3 -m pytest tests/test_model.py``). Besides the samples, CIR,
configuration and expectations, a case can hold CIR writes made at given cycles after an SFD event (cir_late.hex)
and, per frame, the number of bytes after which the MAC stops taking them.

Bench runs
----------

Each run of tb/hrp_demod_tb.sv streams one case and checks every byte, mac_last and mac_err, the status registers
after each frame end (deltas of the step and RS counters, NCO_FREQ, LAST_STATUS, LAST_LENGTH, FRAME_COUNT,
ERROR_COUNT, SFD_IGNORED, PAY_SYMBOLS), the interrupt, the register reset values and that no output is unknown
after reset. Every run also offers transfers on each port during its reset and at the first three edges after
it, which must be ignored.

=================================  ============================================================  ==================
run                                what it checks                                                design review
=================================  ============================================================  ==================
test=basic                         two clean frames, register reset values                       
test=multipath +seed=11            dense channel with RS corrections, SPAN_PRE = 31 (the PHR     DR-2, DR-11
                                   leaves a chip out of the timing arms), random back-pressure
test=workload                      four 127-byte frames; prints FIGURE payload_symbol_cycles     DR-12, DR-14
test=idle_long                     120 us idle, then a 127-byte frame; smp_overflow never rises  DR-1
test=timing_steps +seed=5          line of sight, finger 0 at delay 0, sample-clock offsets of   DR-2, DR-11
                                   both signs; step counts and NCO_FREQ equal the model's
test=smp_reset +seed=3             sample-domain reset in the payload: status 6, bytes closed;   DR-3, DR-4
                                   next beat at the fourth edge is sample 0
test=core_reset +early_core        core reset in the PHR; CIR writes at the first accepting      DR-3, DR-4, DR-5
                                   edge; gains reloaded after three writes
test=hclk_reset                    hclk reset in a frame: registers read defaults, frames keep   DR-3, DR-5
                                   the written gains; ID read in the first cycle after release
test=errors +seed=7                bad PHRs, uncorrectable and correctable RS blocks, late SFD,
                                   then a good frame
test=overflow                      ring overflow at a slow core clock, byte FIFO overflow with
                                   mac_ready held low from the start, a good frame, a MAC that
                                   stops after 20 of 100 bytes (status 5, byte 83 closes the
                                   frame), then a good frame
test=carrier +seed=13              a large carrier offset tracked through the PHR into the       DR-9
                                   payload, NCO_FREQ exact
test=cir_span                      the strongest path 100 samples after cir_sfd_sample (span
                                   from tap 92), at tap 488 (span from 480) and at tap 500
                                   (span held at 480); CIR writes during finger selection at
                                   the event, on a read's own cycle, between the read phases
                                   and beside the reference reads, each changing the result if
                                   seen otherwise, and a junk tap in the selection's last cycle
                                   that would move the next frame's span if counted; the span
                                   written again unchanged over 64 cycles
=================================  ============================================================  ==================

The carrier loop's 7-cycle latency (DR-9) is an RTL assertion that any run with a frame would fail.

Own checks
----------

================================  ===============================================================================
check                             what it does
================================  ===============================================================================
``make scan-sim``                 shifts a pseudo-random pattern through each of the eight chains of the netlist
                                  with scan, in shift mode, and checks each scan_out against the chain length
``make fourstate``                Icarus four-state simulation of the synthesized netlist with the three resets;
                                  no control output may be unknown after its reset has acted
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
                                  hclk_reset and ring_lap at 85 MHz
================================  ===============================================================================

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

Icarus cannot compile the RTL (named struct patterns in ahb_regs, packed-array parameters in gf64_inv and
phr_decode, a non-constant part-select in rake_lane), so the four-state simulation runs the synthesized netlist,
and must be rerun when it changes. Each check was seen to fail on a bad input: a netlist with two chain links
swapped, a chains file with a wrong length, an RTL copy with the mac_valid reset removed, a settings file with a
wrong macro orientation, a placed database without a clock tree, a saved trace with one theta changed, and the
sky130 ring that reads every straddling row on its read-write port (ring_lap at 85 MHz).

Mutants
-------

At 16d86ab, as at b70f007, the bench catches 25 of 30 mutants (26 are needed) and 18 of 20 in control logic. The survivors, and
why no port-level test sees them, are listed in signoff/pending.
