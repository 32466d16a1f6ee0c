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
