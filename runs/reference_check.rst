Reference check at b70f007
==========================

``make reference-check`` ran the testbench's eleven cases on two gate-level netlists of the RTL of b70f007: the
IHP synthesized netlist (build/flow/synth.v, LANES = 4) and the sky130 reference (build/sky130/reference.v,
LANES = 6, the sky130 kit wrappers of rtl/sky130). Both ran in Verilator with cell models made from each kit's
Liberty and the kits' SRAM models, at the testbench's clocks (core_clk at 120 MHz). The check compares the byte
stream that each run prints with ``+bytes``, byte for byte. It covers DR-7: the sky130 ring's window reads at odd
starts take the straddling row on the read-write port.

::

    case              bytes   IHP s  sky130 s  result
    basic                32       1         2  equal
    carrier             100       2         3  equal
    core_reset           20       1         2  equal
    errors              534      12        25  equal
    hclk_reset           44       1         3  equal
    idle_long           127       3         6  equal
    multipath            72       3         4  equal
    overflow             76       3         5  equal
    smp_reset            82       3         5  equal
    timing_steps        180       3         6  equal
    workload            508       6        15  equal

    instances                      IHP    sky130
    without buffers, ties        48117     62956
    with buffers, ties           49821     66857
    reference_check: PASS (11 cases)

Every run passed the bench on both netlists, and the streams are equal. The sky130 count is larger because of its
two extra lanes and the ring's row FIFO (64 rows of eight samples, 8,192 flip-flops), which takes the crossing from
smp_clk in front of the four single-clock macros.

The check was seen to fail on a copy of the reference with the D input of one mac_data[0] flip-flop tied to 0:
on basic, byte 5 read 0x097 on IHP and 0x096 on sky130.

The overflow case runs its first frame at a 40 MHz core clock, so that the ring overflows at every lane count
from 4 to 6; at 60 MHz, 6 lanes decoded the PHR before the overflow on both netlists. The IHP netlist here is
the synthesized one; the check has not yet run on a routed netlist.

At the frozen RTL
-----------------

``make reference-check`` at 16d86ab, with the new case cir_span, again found equal streams::

    case              bytes   IHP s  sky130 s  result
    cir_span             92       6         9  equal
    errors              534      14        25  equal
    overflow            172       6        12  equal
    workload            508      11        17  equal
    ...                                        (12 of 12 equal)

    instances                      IHP    sky130
    without buffers, ties        48156     62666
    with buffers, ties           49860     66493
    reference_check: PASS (12 cases)

The trace check's FIFO monitor shows that the sky130 ring's row FIFO laps throughout the overflow case's first
frame, whose 40 MHz core clock is below the 62.4 million rows a second that the macros must take. Wrong samples
are then combined until the frame is aborted, so the bytes agree only because both netlists abort it. The
schedule cases (tests/cases_schedule) are not among the default cases. On the netlists of the RTL before the
freeze, hop_steps, ring_odd and ring_even gave equal streams and sfd_margin failed on both (DR-23). On the frozen
netlists all four give equal streams::

    python3 scripts/reference_check.py --reference build/sky130/reference.v --ihp build/flow/synth.v \
      --cases tests/cases_schedule --build build/sky130/check
    reference_check: PASS (4 cases)

At the sky130 part's own clock
------------------------------

The sky130 part ran its core at 85 MHz, but the reference had only been simulated at the bench's 120 MHz. At
85 MHz its ring lost samples without a flag (DR-19). The trace check's FIFO monitor on ring_odd, with the bench
given ``+period_ns=11.765``, shows the first lap early in the payload of the first frame::

    TRACE LAP 0 3225 1 61 33 3 11765
    TRACE W 0 3244 16866 ff00 fdf7 11765
    TRACE FIFO 61 0 3225 193 0 61 61 61 61

Each straddling window held one macro's read-write port for all six of its reads, 12 of a payload symbol's 10.9
cycles, so that macro fell behind the FIFO. The wrapper now keeps the high half of the row that the read port
returned for the previous read, so only a window's first read uses the read-write port, and the FIFO shrinks from
64 rows to 16 (plan, The sky130 reference). A lap, now possible only below 74.9 MHz, aborts the frame as a ring
overflow. On the same run the monitor's worst backlog is 2 rows, with no lap and no wrong sample.

The new schedule case ring_lap has three 16-byte frames at an odd base with the scrambler's worst straddling
pattern at payload symbol 60, short enough for the fetch at 85 MHz. The trace check's new configuration
sky130_85 runs it with the sky130 ring at 85 MHz:

=========================  ======================  ==========================================================
sky130 ring                FIFO backlog (rows)     trace check, ring_lap at 85 MHz
=========================  ======================  ==========================================================
64-row FIFO, every         61 (lapped)             FAIL (3,028 problems): laps from cycle 3,241, wrong samples
straddling read on the                             in the window buffers, the bench fails on NCO_FREQ
read-write port
16-row FIFO, kept row      2                       match, 609 symbols
=========================  ======================  ==========================================================

``make reference-check`` now runs every bench and schedule case and gives the sky130 netlist core_clk at
85 MHz (``REF_PERIOD_NS``, empty for the bench's clocks). The IHP netlist is build/flow/synth.v of c26fc2d. The
runs were made on c26fc2d with the new ring, before it was committed::

    reference_check: sky130 netlist at core_clk at 11.765 ns
    case              bytes   IHP s  sky130 s  result
    basic                32       1         2  equal
    carrier           100/0       2         2  byte 0: stream lengths 100 and 0; sky130 run fails: ...
    ...
    ring_lap             48       1         2  equal
    sfd_margin         40/4       2         2  byte 0 (frame 0 byte 0): IHP 0x055, sky130 0x076; ...

    instances                      IHP    sky130
    without buffers, ties        48156     50701
    with buffers, ties           49860     53544
    reference_check: FAIL (13 of 17 cases)

===================================  ===============  =======================  ===================
sky130 ring                          sky130 logic     85 MHz                   bench's clocks
                                     cells
===================================  ===============  =======================  ===================
64-row FIFO, every straddling read   62,666           ring_lap fails           16 of 16 equal
on the read-write port                                                         (16d86ab)
16-row FIFO, kept row                50,701           4 of 17 equal,           17 of 17 equal
                                                      ring_lap among them
===================================  ===============  =======================  ===================

The old netlist was run at 85 MHz on ring_lap alone. Its 48 bytes equal IHP's, because the decoder corrects the
damage, but its bench run fails on NCO_FREQ in all three frames and on smp_overflow rising outside an overflow
frame::

    ring_lap         48       1         3  sky130 run fails: ERROR at 58186.8 ns: DR-1: smp_overflow rose ...
    reference_check: FAIL (1 of 1 cases)

At 85 MHz only basic, core_reset, hclk_reset and ring_lap are equal. In the other cases, every sky130 frame of
more than 290 payload symbols ends in a ring overflow (status 4) after 290 to 293 of them. That limit is the
fetch's, not the ring's: it reads 12 rows a payload symbol, one a cycle, which takes 141.2 ns at 85 MHz against
128.2 ns (DR-7). sfd_margin ends as a late SFD instead, because the bench holds each SFD event until its 512 CIR
writes are done, which at 85 MHz puts the event 896 ns later and the PHR 1,248 samples before it, beyond the
1,024 samples of history. The miss stands in signoff/pending. The IHP netlist was not run at 85 MHz. A run of the
IHP RTL on ring_odd at that clock ended both long frames in the PHR with a ring overflow, since four lanes take
96 cycles for a PHR symbol of 87.

The counts come from the synthesized netlists. ``make reference`` now writes the reference netlist and its SDC
to build/views/reference and prints the same two counts. OpenSTA reads that SDC on the netlist without an error,
but it reports 2,745 register clock pins of the sample and AHB domains with two clocks, because the test_mode
case analysis does not prune core_clk at the sky130 clock muxes. The reference is not timed, so this was left.

The overflow case at 85 MHz
---------------------------

With the sky130 netlist at 85 MHz the overflow case stops at frame 1's SFD event, with the six-read fetch and
with the five-read fetch of fetch5. The trace check's sky130 simulation (RTL with the sky130 ring), given
``+period_ns=11.765``, stops on the same line at the same time, and so does the IHP RTL at that clock::

    frame 1: first beat at 60101.7 ns
    frame 1: SFD at 87350.6 ns
    ERROR at 87358.5 ns: DR-1: smp_overflow rose outside a frame with a ring overflow

smp_overflow does not rise there. A temporary probe of the ring counts (sampled at each falling smp_clk edge, in
rows of eight samples) shows it high without a break from 10.1 us, in frame 0's 40 MHz stretch, until 109.7 us.
The bench allows the flag from the first beat of a frame that is expected to overflow until the next frame's SFD
event, and the first smp_clk edge after frame 1's event finds it still high. ``lead`` is the written row count
less the release count R as seen in smp_clk, and the flag is set while it is 256 or more::

    PROBE S 60089.7 beat_rows 3557 rel_smp 2182 lead 1375 ovf 1 ... | W_rows 3537 R 2184 T 3409 ... period 25000
    PROBE D 87354.5 beat_rows 5259 rel_smp 4498 lead 761 ovf 1 ... | W_rows 5254 R 4500 T 5126 ... period 11765
      ... | rows_ready 5257 written 5256 5256 5256 5256 rows_all 5256 lap 0000 lost 0
    PROBE FALL 109740.1 beat_rows 6656 rel_smp 6400 lead 256 ovf 0 ... | W_rows 6652 R 6403 T 6627 ...

From frame 0's first beat (4,674.7 ns) to frame 1's (60,101.7 ns) core_clk runs at 40 MHz. R then steps one row
every cycle (the probe counts no cycle with R short of its target and not stepping), 40 M rows/s against the
62.4 M rows/s written, so the lead grows by 22.4 M rows/s over 55.43 us, to 128 + 1,242 = 1,370 rows (1,375
measured). At the full clock R gains f - 62.4 M rows/s until the lead is below 256. At 85 MHz that is 22.6 M
rows/s (571 rows in the 25.25 us from 62.09 us to the event, as measured), so the 1,120 rows take 49.6 us and end
at 109.7 us. Frame 1's event comes 27.25 us after the clock returns, which suffices only above
62.4 + 1,120 / 27.25 = 103.5 MHz. At 120 MHz the flag falls at 79,614.9 ns, 7.7 us before the event.

The sky130 ring is not the cause. Its FIFO laps all through the 40 MHz stretch, which puts its W about 17 rows
behind the IHP ring's and adds 11 rows to the lead (761 against 750 at the event, 0.5 us of catch-up at 85 MHz).
At 85 MHz its worst backlog is 3 rows, without a lap (``TRACE FIFO 3 0 2657 0 2807 3 3 3 3``), and its range of
lost rows was cleared once R passed row 3,549. The release is the shared window_fetch logic and moves as the plan
states (Sample ring). The cause is the case's timing: the bench ends the slow frame's allowance at the next SFD
event, on the premise that the release catches up within a few microseconds at full clock, and this case meets
that premise only above 103.5 MHz. The trace check already leaves overflow out at 93.5 MHz for this reason.

Runs at 0bcb54c, overflow case, sky130 ring unless named:

=====================  ===========  ===============  ==================  ========================================
core_clk               R's gain     flag low again   frame 1 SFD event   bench
=====================  ===========  ===============  ==================  ========================================
120 MHz (8.333 ns)     57.6 M/s     79,614.9 ns      87,345.9 ns         pass
104 MHz (9.615 ns)     41.6 M/s     87,082.1 ns      87,343.3 ns         pass; netlist pass, 226 bytes equal
102 MHz (9.804 ns)     39.6 M/s     88,428.1 ns      87,343.2 ns         DR-1 at 87,350.5 ns; netlist the same
93.5 MHz (10.7 ns)     31.1 M/s     96,215.8 ns      87,349.8 ns         DR-1 at 87,350.5 ns only
85 MHz (11.765 ns)     22.6 M/s     109,740.1 ns     87,350.6 ns         DR-1 at 87,358.5 ns, then frames 1, 3
                                                                         and 5 end at the fetch's limit (311
                                                                         symbols); netlist the same four errors
85 MHz, IHP RTL        22.6 M/s     109,259.3 ns     87,350.6 ns         DR-1 at 87,358.5 ns, then frames 1 to 3
                                                                         end in a ring overflow in the PHR
                                                                         (96 cycles a symbol at four lanes)
=====================  ===========  ===============  ==================  ========================================

No file was changed. The RTL is frozen and does what the plan states, and the case's timing is right for the
bench's clocks. An allowance that lasts until the flag has been low for 64 beats was tried on a copy of the bench
outside the repository. On the six-read fetch the overflow case then still fails at 85 MHz, on frames 1, 3 and 5
(``ERROR at 148642.3 ns: DR-1 ...``, the fetch's limit of about 290 payload symbols), and with the five-read fetch
of fetch5 it ends ``BENCH PASS``. Such an allowance has no bound, so a release that never caught up would pass, and
the result of the 85 MHz check would not change. ``make reference-check-85`` at 0bcb54c (IHP synthesized netlist
of 49,720 logic cells, sky130 of 50,012) gives ``reference_check: FAIL (13 of 17 cases)``, with basic, core_reset,
hclk_reset and ring_lap equal as before. The full trace check, the check at the bench's clocks and the sign-off
bench were not rerun, because nothing that they read was changed.
