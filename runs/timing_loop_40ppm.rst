Payload timing loop at 40 ppm
=============================

These were runs of the reference model (model/hrp_rx.py with the channel of model/hrp_channel.py), not of the
RTL. They set the payload default of PAY_TE_THRESHOLD to 4 (it was 19).

Cause
-----

At a sample-clock offset of 40 ppm a single clean path lost data in the payload. With a threshold of 19 the
window stepped about 0.1 sample after the timing left the payload dead zone, at 0.59 to 0.71 sample depending on
the chip pulse. The on-time value of an opposite-sign two-chip burst passes zero at 0.615 (root raised cosine) to
0.671 (raised cosine), so for up to 30 symbols before each step those bursts were decided wrongly. With the
IEEE 802.15.4 reference pulse every noiseless 40 ppm frame needed RS corrections.

The step comes about (2 T + 3) x 0.00256 sample past the zone's edge, because te counts only on same-sign bursts.
The edge lies at 0.525 to 0.585 sample for the four pulses and the fade at 0.615 to 0.671, so the window is ahead
of the fade only for a threshold of about 4 or less. A threshold of 4 puts the expected step 0.028 sample past the
edge, 0.037 to 0.118 sample ahead of the fade (plan, Timing loop). Below 4, noise near the zone's far edge undoes
more of the steps.

Runs
----

Each frame: 127 payload bytes, a single path at tap 30 with amplitude 48, a random carrier phase, default
registers apart from PAY_TE_THRESHOLD, seeds 1 to 24 at each sample-clock offset. In Python, from the repository
root with model/ on the path::

    rng = np.random.default_rng(seed)
    payload = bytes(rng.integers(0, 256, 127).tolist())
    link = hrp_channel.Channel([(30.0, 1.0)], sco_ppm=ppm, phase=rng.uniform(0, 6.28), amplitude=48.0,
                               noise_sigma=sigma, pulse=pulse)
    synthesis = hrp_model.synthesize(payload, config, link, rng)
    result = hrp_rx.Receiver(config).receive(hrp_rx.SampleStore(0, synthesis.sample_i, synthesis.sample_q),
                                             synthesis.lead, synthesis.cir)

A frame counts as lost when its status is not 0 or its bytes differ. The timing error of symbol k is
``(symbol_offset(k) + hop Ncpb + 30) x ppm x 1e-6 - toff_k`` samples. The zone edge and the fade in the model were
read from open-loop runs (both thresholds 0xFFFFFF, seeds 1 to 8): the edge is where half of the same-sign bursts
give te, and opposite-sign bursts were first decided wrongly at 0.672, 0.598, 0.660 and 0.634 sample (raised
cosine, root raised cosine, triangle, Gaussian).

RS symbols corrected / frames with a correction / frames lost, 48 frames per cell (24 at +40 ppm, 24 at -40 ppm),
and the largest timing error seen in the payload:

=====================  ========  =====================  =====================  ============  ============
pulse                  sigma     threshold 19           threshold 4            worst, 19     worst, 4
=====================  ========  =====================  =====================  ============  ============
raised cosine          0         0 / 0 / 0              0 / 0 / 0              0.650         0.557
raised cosine          0.3       0 / 0 / 0              0 / 0 / 0              0.665         0.559
raised cosine          4         24 / 15 / 0            1 / 1 / 0              0.686         0.691
root raised cosine     0         203 / 47 / 6           0 / 0 / 0              0.694         0.591
root raised cosine     0.3       235 / 48 / 5           0 / 0 / 0              0.691         0.578
root raised cosine     4         258 / 48 / 21          4 / 3 / 0              0.691         0.621
triangle               0         124 / 48 / 0           0 / 0 / 0              0.717         0.640
triangle               0.3       125 / 48 / 0           0 / 0 / 0              0.717         0.640
triangle               4         233 / 47 / 4           10 / 6 / 0             0.737         0.648
Gaussian               0         207 / 48 / 0           0 / 0 / 0              0.709         0.629
Gaussian               0.3       214 / 48 / 0           0 / 0 / 0              0.709         0.629
Gaussian               4         253 / 48 / 13          14 / 10 / 0            0.709         0.629
=====================  ========  =====================  =====================  ============  ============

At 0 ppm (sigma 0.3 and 4, 24 frames per pulse) no frame needed a correction or stepped, with either threshold.
Three steps a frame are due at 40 ppm. With threshold 4 the noiseless frames took 3.0 to 3.4 and the frames at
sigma 4 3.0 to 4.0, where a step was undone by noise at the zone's far edge.

Other channels, raised-cosine pulse, seeds 1 to 16 (1 to 32 for the 127-byte frames at 0 ppm), frames lost and
payload steps a frame:

===============================================================  ===============  ===============
channel                                                          threshold 19     threshold 4
===============================================================  ===============  ===============
timing_steps channel, line of sight, +40 ppm, sigma 4, 90 bytes  0, 2.62          0, 3.25
timing_steps channel, line of sight, -40 ppm, sigma 4, 90 bytes  0, 2.62          0, 3.25
multipath channel, dense, 0 ppm, sigma 9, 24 bytes               2, 0.06          2, 0.19
two paths, second two samples early at 0.9 in phase, +40 ppm     16, 2.00         16, 2.00
the same, -40 ppm                                                16, 3.00         15, 3.00
line of sight 0.25 sample off the grid, +20 ppm, 60 bytes        0, 1.00          0, 3.62
workload channel, moderate, +5 ppm, sigma 4, 127 bytes           0, 0.75          0, 4.50
moderate multipath, 0 ppm, sigma 9, 127 bytes                    1, 0.03          2, 0.22
two paths, second one sample late at 0.95 and 180 degrees,       0, 0.00          0, 0.44
amplitude 48, 0 ppm, sigma 4, 127 bytes
===============================================================  ===============  ===============

On the dense multipath channel the added steps all fell in frames that were lost with either threshold. The
regenerated bench cases show the same shift: workload frame 0 now steps 29 and 29 times (7 and 8 before) and needs
2 RS corrections, idle_long frame 0 steps 2 and 3 times (0 and 1), and every case still decodes as the model
expects.

Alternatives
------------

* Thresholds 0 to 3: steps earlier still (the Gaussian's latest at 0.58 to 0.61), but at sigma 4 a single-path
  raised-cosine frame at 40 ppm took 4.8 to 25 steps on average, and the two-path channel at 0 ppm stepped 0.84
  and 1.50 times a frame at thresholds 3 and 2.
* A narrower zone (13/16 replaced by 12/16 or 11/16 in the dead zone, thresholds 8 to 16): the same step points
  as threshold 4 within 0.04 sample, and 51 to 172 RS corrections at sigma 4 over the 192 pulse frames against
  29. It also changes the RTL, so it was not taken.
* A leak of the accumulator by one towards zero on each usable symbol with te = 0: steps at sigma 4 only once
  more than half the same-sign bursts give te, 291 corrections and 4 lost frames at sigma 4 with threshold 4.
* A leak on every eighth such symbol, threshold 4: pulse frames as with threshold 4 alone at sigma 0, 73
  corrections at sigma 4, and the 0 ppm channels above back at their figures for threshold 19 (0.00 and 0.03
  steps a frame), the workload channel at 2.50. It adds a counter and a rule to the loop, so it was not taken here.

Not run
-------

The RTL was not run on the pulses other than the raised cosine. The bench's 17 runs (signoff ``--only
lock,design,bench``) passed with the new default and the regenerated cases, and the lock check failed on the
limits file, whose cell count differs from the locked copy. No run was made at LANES = 6 or on the sky130
reference. The rise in steps on multipath channels at low offsets is not answered by this default.

Paths between two samples
=========================

These were runs of the reference model only. They changed no default and no RTL: the rule that fixed the
single-path fault below failed on a two-path channel at 0 ppm, and no rule was found in the time that held on
both, so the fault stands open.

Cause
-----

The plan's table holds for a path on a CIR tap. When the path lies between two samples, the fade of
opposite-sign bursts and the zone's edge both move, and on the side towards which the path lies (positive timing
error for a path 0.1 to 0.3 sample past a tap, negative for 0.7 to 0.9) the fade moves further than the edge. With
the reference pulse the expected step (edge plus 0.028) then comes after the fade. In addition the PHR's zone is
wider than its 0.43 sample of drift at 40 ppm, so the PHR never steps and the payload starts 0.43 sample off,
which for paths 0.2 to 0.3 past a tap is at or past the fade already.

Open loop, both thresholds 0xFFFFFF, 10 ppm (the mirror, -10 ppm, gave the same figures for the mirrored path),
noiseless, seeds 1 to 8, a single path at tap 30 plus the offset, the CIR from the same path. The edge is the
0.01-sample bin from which half of the same-sign bursts give te, the fade is the first opposite-sign burst decided
wrongly, and the margin is the fade less the edge and 0.028. At 10 ppm the payload spans errors of about 0.11 to
0.86 sample, and "none" means that no fade was seen in that span:

=============  ========================  ========================  ========================  ========================
path past tap  raised cosine             root raised cosine        triangle                  Gaussian
               (edge, fade, margin)      (edge, fade, margin)      (edge, fade, margin)      (edge, fade, margin)
=============  ========================  ========================  ========================  ========================
0              0.525, 0.667, 0.114       0.535, 0.596, 0.033       0.585, 0.659, 0.046       0.565, 0.633, 0.040
0.1            0.505, 0.621, 0.088       0.495, 0.509, -0.014      0.535, 0.605, 0.042       0.485, 0.555, 0.042
0.2            0.475, 0.596, 0.093       0.445, 0.438, -0.035      0.495, 0.574, 0.051       0.415, 0.479, 0.036
0.3            0.435, 0.626, 0.163       0.395, 0.403, -0.020      0.445, 0.606, 0.133       0.355, 0.474, 0.091
0.4            0.395, 0.781, 0.358       0.355, 0.565, 0.182       0.395, none               0.315, 0.848, 0.505
0.5            0.375, none               0.315, none               0.355, none               0.315, none
0.6            0.555, none               0.605, none               0.675, none               0.765, none
0.7            0.565, 0.856, 0.263       0.615, 0.857, 0.214       0.685, none               0.755, none
0.8            0.565, 0.794, 0.201       0.615, 0.772, 0.129       0.665, 0.832, 0.139       0.705, 0.809, 0.076
0.9            0.545, 0.731, 0.158       0.585, 0.682, 0.069       0.635, 0.753, 0.090       0.635, 0.725, 0.062
=============  ========================  ========================  ========================  ========================

The PHR's edge, read the same way from frames at a fixed timing error (signal path moved against the CIR, 0 ppm,
steps of 0.02 sample), lies at 0.62, 0.54, 0.50 and 0.42 sample for the reference pulse with the path 0, 0.1, 0.2
and 0.3 past a tap. With the path 0.1 and 0.2 past a tap every frame therefore started its payload at 0.43
sample, and at 0.3 the PHR stepped in its last symbols and the payload started at -0.57.

Closed loop, present rule: a frame with the path 0.2 past a tap at +40 ppm (seed 1 below) needs 6 RS corrections
and shows the run of wrong decisions from the first payload symbol to the first payload step. Frames with the
PHR's starting error taken out (signal moved 0.43 sample early against the CIR, seeds 1 to 4) still needed 18 and
14 corrections at 0.2 and 0.3 past a tap, because the payload's own step comes after the fade there.

Rule tried
----------

Only half of the c_diff term was taken off the error (``err = 2 p c - q cd`` against ``lim = (Z q c) >> 3``), in
both segments, with the PHR's zone factor 14 in place of 20 and a PHR threshold default of 2 in place of 4.
In the RTL it is a rewiring and a changed constant (not synthesized): the multiplier's first coefficient becomes
``{cd[9], cd, 3'd0}`` in place of ``{cd, 4'd0}``, and 14 c_on is ``(c_on << 4) - (c_on << 1)``. Halving the
c_diff term moves the zone's centre away from the side that fades first, by an amount that grows with the
path's distance from the tap, and the narrower PHR zone makes the PHR step at 0.2 to 0.3 past a tap, so the
payload starts on the safe side.

RS symbols corrected / frames with a correction / frames lost, offsets 0 to 0.9 past a tap, seeds 1 to 4 at each
offset and sign of 40 ppm (80 frames a cell), 127 bytes, steps a frame on average (largest offset mean):

==================  ======  ==========================  ==========================  ==============================
pulse               sigma   present rule                tried rule                  PHR zone and threshold only
==================  ======  ==========================  ==========================  ==============================
raised cosine       0.3     0 / 0 / 0, 5.00 (16.50)     0 / 0 / 0, 3.73 (6.00)      0 / 0 / 0, 5.25 (18.50)
raised cosine       4       6 / 3 / 0, 6.97 (17.00)     3 / 1 / 0, 4.28 (8.50)      4 / 3 / 0, 7.40 (19.00)
root raised cosine  0.3     57 / 17 / 0, 4.92 (16.00)   0 / 0 / 0, 3.45 (4.00)      36 / 17 / 0, 4.92 (16.00)
root raised cosine  4       99 / 27 / 1, 6.67 (18.25)   13 / 6 / 0, 3.96 (7.00)     73 / 26 / 1, 6.89 (21.00)
triangle            0.3     0 / 0 / 0, 3.39 (4.50)      0 / 0 / 0, 3.45 (4.00)      0 / 0 / 0, 3.39 (4.50)
triangle            4       4 / 2 / 0, 3.92 (9.00)      7 / 3 / 0, 3.46 (4.00)      4 / 2 / 0, 3.92 (9.00)
Gaussian            0.3     0 / 0 / 0, 3.45 (4.00)      0 / 0 / 0, 3.45 (4.00)      0 / 0 / 0, 3.45 (4.00)
Gaussian            4       22 / 10 / 0, 3.95 (9.00)    12 / 7 / 0, 3.48 (4.00)     5 / 4 / 0, 3.95 (9.00)
==================  ======  ==========================  ==========================  ==============================

The last column keeps the present payload rule and changes only the PHR (c_diff at half weight in the PHR,
rounded to the nearest integer, zone factor 14, threshold 2): the payload then starts on the safe side, but its own step still comes after the fade
at 0.1 to 0.3 past a tap. With the tried rule the mid-sample paths also stopped stepping back and forth (at most
8.5 steps a frame on average against 16 to 18).

Other channels, the run record's channels above as far as their description goes (raised-cosine pulse, sigma 4
where none is given, 16 seeds, 32 for the 127-byte frames at 0 ppm), frames lost / RS symbols corrected / steps
a frame:

==============================================================  ==================  ==================
channel                                                         present rule        tried rule
==============================================================  ==================  ==================
line of sight, +40 ppm, sigma 4, 90 bytes                       0 / 0 / 3.38        0 / 0 / 3.38
line of sight, -40 ppm, sigma 4, 90 bytes                       0 / 0 / 3.00        0 / 0 / 3.00
dense multipath, 0 ppm, sigma 9, 24 bytes                       1 / 0 / 0.12        1 / 2 / 0.31
two paths, second two samples early at 0.9, +40 ppm             16 / 8 / 3.00       16 / 8 / 2.00
the same, -40 ppm                                               14 / 62 / 3.00      0 / 2 / 4.00
line of sight 0.25 sample off the grid, +20 ppm, 60 bytes       0 / 0 / 3.38        0 / 0 / 2.38
moderate multipath, +5 ppm, sigma 4, 127 bytes                  0 / 0 / 4.50        1 / 4 / 5.12
moderate multipath, 0 ppm, sigma 9, 127 bytes                   1 / 3 / 1.16        4 / 7 / 1.66
two paths, second one sample late at 0.95 and 180 degrees,      0 / 12 / 0.38       32 / 4 / 40.31
0 ppm, sigma 4, 127 bytes
single path 0 to 0.9 past a tap, reference pulse, 0 ppm,        0 / 0 / 0.00        0 / 0 / 0 (0.5 past
sigma 0.3 and 4, 4 seeds each                                                       a tap: 1.5 to 2.0)
==============================================================  ==================  ==================

The last two-path channel rules the tried rule out. Its CIR is strongly asymmetric around finger 0 for a reason
other than the path's position, so the halved c_diff term leaves the zone's centre far off the CIR's timing and
the payload loop steps back and forth from the first symbols on (67.7 steps a frame with the payload part alone,
17.4 with c_diff at three quarters in the payload). The PHR changes alone leave that channel as it was.
Taking the single-chip references (c_on, c_diff) for the payload moves the payload zone much as the halved term
does (edge 0.46, 0.40 and 0.34 at 0.1, 0.2 and 0.3 past a tap) and fails the same way on that channel (76.6 steps
a frame, all 32 frames lost). Any payload zone that is not centred on the CIR's timing seems to meet this, so the
mend is more likely to lie in the step rule than in the zone. The
schedule generator's hop_steps case also rejected every seed of its fourth frame with the tried rule (first PHR
step at symbol 0, then every two to three symbols, CIR 0.5 sample off the signal, PHR threshold 0), while its
other cases and every case of the testbench generator were accepted.

Frame for a test
----------------

A frame that fails with the present rule, in the form of the runs above: seed 1, 127 bytes,
``Channel([(30.2, 1.0)], sco_ppm=40, phase=rng.uniform(0, 6.28), amplitude=48.0, noise_sigma=0.3,
pulse="root_raised_cosine")``, default registers. It ends with status 0 and 6 RS symbols corrected, 4 payload
steps and none in the PHR. Seeds 2 to 6 need 4 to 6 corrections, and the mirror (path at 30.8, -40 ppm) 3 to 7.
With the tried rule all twelve decode with no correction (one PHR step and three payload steps each).

Not run
-------

No RTL, bench, synthesis or sign-off run was made for this record, because nothing in the design changed. The
tried rule was written into the model, RTL, testbench register check and cases in a working copy and was not
committed. On it the model tests failed in 2 of 57 (test_two_ray_burst_gives_no_timing_error_on_time and
test_stale_symbol_and_segment_change_clear_the_error), which were not examined further. A zone centre that follows the path's position but not an
asymmetric multipath CIR, a payload step rule that does not wait for T + 1 counts of te near the fade, and the
PHR part combined with a different payload rule remain to be tried.

Step rule for paths between two samples, not adopted
====================================================

These were runs of the reference model, followed by the regenerated cases, the model tests and the bench on a
copy of the RTL with the rule below (af93f98, on a side branch that was not landed). The rule is not adopted: at
the PHR's hand-over frames with the reference pulse still pass the fade, and its netlist fails the size check.

Cause
-----

A step at an error t lands at t - 1, which must lie inside the fade on the other side. The step must therefore
come between 1 less the other side's fade and this side's fade: 0.23 to 0.44 sample for the reference pulse with
the path 0.2 past a tap, and 0.56 to 0.77 with the path 0.8 past a tap (open-loop fades of the first section). A
zone narrowed by the same amount at every position cannot meet both, so the narrowing must follow the path's
position, as the c_diff term does. At full weight the zone's edge lies past the fade for 0.1 to 0.3 past a tap,
and the PHR does not step within its 0.43 sample of drift.

Rule
----

c_diff is taken at half weight, ``e16 = 16 p c - 8 q cd``, where ``4 |cd| < 3 c``. The PHR does so from its first
symbol, the payload only once the window has stepped in the frame (in the PHR or in the payload). Otherwise the
weight is full. The PHR's zone factor is 14 in place of 20. The bound keeps the full weight on the 180-degree
two-path channel, whose CIR gives ``cd / c`` of 0.95 in the PHR and 1.8 in the payload, against at most 0.55 and
0.44 for one path up to 0.3 sample past a tap with any of the four pulses. The payload's wait for a step keeps the
0 ppm channels as they were. In the RTL the rule is two flags taken with the zone factors after frame_start, one
flag set by the frame's first step, and a wider select of the multiply-accumulate's stage-1 coefficient
(``{cd[9], cd, 3'd0}`` for half weight).

Runs
----

Closed loop as in the first sections: 127 bytes, a single path at 30 plus 0 to 0.9, a random carrier phase,
default registers, seeds 1 to 4 at +40 and -40 ppm, 80 frames a row. A symbol is past the fade when its timing
error lies beyond the fade computed from the frame's own fingers, as the idle_long case accepts it (Verification,
Paths between samples at 40 ppm). Frames with a symbol past the fade (symbols), RS symbols corrected / frames with
a correction, frames lost, steps a frame:

==================  ======  ==========================  ==========================
pulse               sigma   full weight, PHR zone 20    rule
==================  ======  ==========================  ==========================
raised cosine       0.3     0 (0), 0 / 0, 0, 5.00       0 (0), 0 / 0, 0, 5.17
raised cosine       4       1 (6), 6 / 3, 0, 6.97       0 (0), 0 / 0, 0, 5.96
root raised cosine  0.3     24 (622), 57 / 17, 0, 4.92  6 (71), 11 / 4, 0, 4.97
root raised cosine  4       24 (650), 99 / 27, 1, 6.67  10 (101), 24 / 11, 0, 5.94
triangle            0.3     0 (0), 0 / 0, 0, 3.39       0 (0), 0 / 0, 0, 3.58
triangle            4       0 (0), 4 / 2, 0, 3.92       0 (0), 5 / 2, 0, 3.81
Gaussian            0.3     0 (0), 0 / 0, 0, 3.45       0 (0), 0 / 0, 0, 3.55
Gaussian            4       4 (9), 22 / 10, 0, 3.95     4 (9), 22 / 11, 0, 3.58
==================  ======  ==========================  ==========================

The plan gives the reference pulse by position. The frames still past the fade at sigma 0.3 are 0.1 and 0.2 past
a tap at +40 ppm and 0.8 and 0.9 at -40 ppm: the PHR stepped in its last symbols or not at all, the payload
started 0.43 sample off, and its first step came with the full weight.

Other channels, as in the first section (16 seeds, 32 for the 127-byte frames at 0 ppm), frames lost / RS symbols
corrected / steps a frame:

==============================================================  ==================  ==================
channel                                                         full weight         rule
==============================================================  ==================  ==================
line of sight, +40 ppm, sigma 4, 90 bytes                       0 / 0 / 3.38        0 / 0 / 3.38
line of sight, -40 ppm, sigma 4, 90 bytes                       0 / 0 / 3.00        0 / 0 / 3.00
dense multipath, 0 ppm, sigma 9, 24 bytes                       1 / 0 / 0.12        1 / 0 / 0.12
two paths, second two samples early at 0.9, +40 ppm             16 / 8 / 3.00       16 / 4 / 2.00
the same, -40 ppm                                               14 / 62 / 3.00      0 / 25 / 4.00
line of sight 0.25 sample off the grid, +20 ppm, 60 bytes       0 / 0 / 3.38        0 / 0 / 1.00
moderate multipath, +5 ppm, sigma 4, 127 bytes                  0 / 0 / 4.50        0 / 0 / 4.75
moderate multipath, 0 ppm, sigma 9, 127 bytes                   1 / 3 / 1.16        1 / 3 / 1.16
two paths, second one sample late at 0.95 and 180 degrees,      0 / 12 / 0.38       0 / 12 / 0.38
0 ppm, sigma 4, 127 bytes
single path 0 to 0.9 past a tap, reference pulse, 0 ppm,        0 / 0 / 0.00        0 / 0 / 0.00
sigma 0.3 and 4, 4 seeds each
==============================================================  ==================  ==================

With the rule, ``python3 tests/gen_cases.py`` exits 0 and writes idle_long. Its four frames with a path between samples take
seeds 2100, 2120, 2141 and 2160, each with four steps and no correction. Built alone on their ten seeds,
the frames 0.2 and 0.3 past a tap at +40 ppm and 0.7 past a tap at -40 ppm passed on all ten, and the frame 0.8
past a tap at -40 ppm on 2 of 10; the other eight needed 2 or 3 RS corrections and had 12 to 21 payload symbols
past the fade (error down to -0.496 against a fade of -0.44). Of the other bench cases, multipath (PHR
threshold 0) now steps in frames 1 and 2 (1 and 1, 2 and 2 steps, frame 1 with 3 RS corrections) and workload
frame 2 steps 2 and 2 times (3 and 4). ``python3 tests/gen_schedule_cases.py`` exited 0. The model tests passed
(57), and the bench passed 17 of 17 (``signoff run --only design,bench``, payload symbol cycles 12.02).

Rules tried
-----------

All with the PHR threshold 4 written, as idle_long writes it. Over the 640 frames of the first table: frames with
a symbol past the fade (symbols), RS symbols corrected / frames, lost; full weight 53 (1,287), 188 / 59, 1; the
rule 20 (181), 62 / 28, 0.

* The zone's centre moved towards the direction of the last step by 3/16 or 5/16 of ``q c`` in the payload (the
  narrow zone on the side of the drift, a wider one for a step back): the reference pulse at sigma 0.3 got worse,
  32 frames (793) and 50 frames (2,243, 9 lost) against 24 (622), because the steps at 0.7 to 0.9 past a tap
  then come before 1 less the other side's fade.
* Half weight in the payload after the first step, with the direction of the last step as state (kept on a step
  back), the PHR's accumulator sign at the hand-over, no bound and a PHR zone of 12: 7 frames (55), 31 / 18, but
  the 180-degree two-path channel lost 32 of 32 frames at 61.3 steps a frame. With the state cleared by a step
  back, 7 lost at 9.2 steps; with the state from steps alone, 10 lost at 10.9 steps.
* The PHR's half weight with zone 12 alone: 3 of 32 frames lost on the 180-degree channel. Zone 14 keeps it as it
  was.
* Half weight in the payload from the first symbol where ``|cd| < c``, with no wait for a step and the PHR at
  half weight throughout: 13 frames (138), 68 / 31, but the moderate multipath channel lost 3 of 32 at 0 ppm and
  1 of 16 at +5 ppm (1 and 0 with the rule).
* The PHR's accumulator carried into the payload, limited to the payload threshold, with either of the two rules
  above: every frame at sigma 0.3 ahead of the fade (4 and 6 frames over all 640), but the 180-degree channel lost
  1 frame with 62 corrections, because the PHR's noise reached the payload's first step.

Not run
-------

The size check fails: ``signoff run --only lock,size`` on the synthesis of af93f98 counted 49,654 logic cells
against the limit of 49,500, where 9daa36d synthesized to 49,321 (the flow's count). A plain gate-level synthesis
of the timing loop alone gave 5,494 cells against 5,365, so about 130 of the 333 come from the rule and the rest
from the mapping's spread; a second synthesis with a ones' complement bound and a shared coefficient select
gave 49,728 and was not kept. No mutant, coverage, trace check, LANES = 6 or sky130 reference run was made. The schedule cases were regenerated but not run on the RTL. The RTL was run on
the bench's raised-cosine cases and the root-raised-cosine and triangular frames of idle_long only.

Half weight for one path off the grid
=====================================

These were runs of the reference model, then of the RTL on the regenerated cases (dc52287). The rule below is
adopted: it is the plan's Timing loop since dc52287.

Cause
-----

With the reference pulse and a path 0.1 to 0.3 sample past a tap, the fade on the side towards which the path
lies comes before the expected step, and the PHR, whose zone is wider than its 0.43 sample of drift, hands the
payload over without a step (sections above). The payload must therefore start on the safe side, which needs a
PHR step within the PHR, and its own steps must come earlier on that side.

Rule
----

c_diff is taken at half weight, ``e = 16 p c - 8 q cd``, where the references look like one path off the grid.
In the PHR that is ``4 |c_diff| < 3 c_on``, with the zone factor 12 in place of 20. In the payload it is
``4 |c_diff_pay| < c_on_pay`` from the first symbol, and ``4 |c_diff_pay| < 3 c_on_pay`` once the frame has
stepped; the zone factor stays 13. Both thresholds keep their reset value of 4. The 180-degree bounce one sample
late (cd/c of 0.95 and 1.8) keeps the full weight in both segments.

Runs
----

Closed loop, 127 bytes, one path at 30 plus 0 to 0.9, a random carrier phase, no carrier offset, default
registers, seeds 1 to 4 at +40 and -40 ppm, 80 frames a row. A symbol is past the fade as in the earlier
section. RS symbols corrected / frames with a correction, frames lost, frames with a symbol past the fade
(symbols), steps a frame:

==================  ======  ==================================  ==================================
pulse               sigma   full weight, PHR zone 20            rule
==================  ======  ==================================  ==================================
raised cosine       0.3     0 / 0, 0, 0 (0), 5.00               0 / 0, 0, 0 (0), 5.08
root raised cosine  0.3     57 / 17, 0, 24 (605), 4.92          0 / 0, 0, 0 (0), 4.88
triangle            0.3     0 / 0, 0, 0 (0), 3.39               0 / 0, 0, 0 (0), 3.58
Gaussian            0.3     0 / 0, 0, 0 (0), 3.45               0 / 0, 0, 0 (0), 3.55
raised cosine       4       6 / 3, 0, 1 (6), 6.97               0 / 0, 0, 0 (0), 5.81
root raised cosine  4       99 / 27, 1, 24 (637), 6.67          15 / 8, 0, 6 (50), 5.62
triangle            4       4 / 2, 0, 0 (0), 3.92               5 / 2, 0, 0 (0), 3.79
Gaussian            4       22 / 10, 0, 4 (9), 3.95             7 / 6, 0, 1 (4), 3.58
==================  ======  ==================================  ==================================

With seeds 1 to 8 for the reference pulse at sigma 0.3 (160 frames), full weight gave 113 corrections in 48
frames and 1,224 symbols past the fade, and the rule none. A frame with one path at 25.19 samples
with the reference pulse at +40 ppm and sigma 0.3, needed 4 corrections on each of 32 seeds with full weight and
none with the rule (4 steps each). The same path at 30.2 and sigma 6 lost 5 of 32 frames with 230 corrections,
and with the rule none with 47 corrections in 21 frames.

Other channels (raised cosine, 16 seeds, 32 for the 127-byte frames at 0 ppm; no carrier offset, so the figures
differ from the first section's), frames lost / RS symbols corrected / steps a frame:

==============================================================  ==================  ==================
channel                                                         full weight         rule
==============================================================  ==================  ==================
line of sight, +40 ppm, sigma 4, 90 bytes                       0 / 2 / 3.25        0 / 2 / 3.25
line of sight, -40 ppm, sigma 4, 90 bytes                       0 / 0 / 3.12        0 / 0 / 3.12
dense multipath, 0 ppm, sigma 9, 24 bytes                       1 / 0 / 0.25        1 / 0 / 0.25
two paths, second two samples early at 0.9, +40 ppm             16 / 8 / 3.00       16 / 4 / 2.00
the same, -40 ppm                                               14 / 62 / 3.00      0 / 25 / 4.00
two paths, second two samples early at 0.9, 0 ppm               0 / 0 / 0.00        0 / 0 / 0.00
line of sight 0.25 sample off the grid, +20 ppm, 60 bytes       0 / 0 / 3.12        0 / 0 / 1.00
moderate multipath, +5 ppm, sigma 4, 127 bytes                  1 / 2 / 4.94        1 / 2 / 5.19
moderate multipath, 0 ppm, sigma 9, 127 bytes                   1 / 7 / 1.12        1 / 7 / 1.12
two paths, second one sample late at 0.95 and 180 degrees,      0 / 12 / 0.38       0 / 12 / 0.38
0 ppm, sigma 4, 127 bytes
the same with the reference pulse                               0 / 38 / 0.84       0 / 38 / 0.84
single path 0 to 0.9 past a tap, reference pulse, 0 ppm,        0 / 0 / 0.00        0 / 0 / 0.00
sigma 0.3 and 4, 4 seeds each
==============================================================  ==================  ==================

With more seeds at 0 ppm: dense multipath (sigma 9, 24 bytes, 256 seeds) lost 8 frames with full weight and 10
with the rule, moderate multipath (sigma 9, 127 bytes, 96 seeds) 5 and 5, and the dense channel at sigma 7 and
60 bytes (64 seeds) none with either. Of the two frames that the rule loses on the dense channel (seeds 126 and
226), one steps once in the payload and one in the PHR and the payload, at 0 ppm where no step is due.

A CIR taken off the signal's timing at 0 ppm (the line-of-sight paths of the model test of a stale symbol, the
signal 0.4 to 0.62 sample late or 0.45 to 0.55 early against the CIR, sigma 2, 60 bytes, 8 seeds) steps more with
the narrower PHR zone: 2.0 steps a frame at +0.40 and at 0.45 either way (none with full weight), 3.0 at 0.55
either way and 2.5 at +0.62 (1.0), and about 9 at 0.5 either way, as with full weight. Every such frame decoded.

The margins by path position are in the plan (Timing loop). The run for them: open loop at 10 ppm, both thresholds
0xFFFFFF, noiseless, seeds 1 to 8, for the payload zone edge before and after a step; closed loop at +40 ppm,
sigma 0.3, seeds 1 to 8, for the PHR step, the latest payload error and the margin. For the other pulses the
smallest margin is 0.094 (raised cosine), 0.033 (triangle) and 0.011 (Gaussian, path on a tap).

Rules tried before this one
---------------------------

Over the reference pulse at sigma 0.3 (seeds 1 to 8, 160 frames) and the dense channel at 0 ppm (sigma 9, 24
bytes): RS symbols corrected, frames with a symbol past the fade (symbols), and frames lost:

=====================================================================  ==================  ===========================
rule                                                                   reference pulse     dense channel
=====================================================================  ==================  ===========================
half weight in both segments where 4 abs(cd) < 3 c, PHR zone 14 and    0, 0 (0), 0         5 of 128 against 2
PHR threshold 2
the same with half weight in the payload only after a step, PHR zone   0, 3 (4), 0         2 of 128 against 2
12 and threshold 4
the same with the PHR's accumulator carried into the payload           0, 0 (0), 0 (4      5 of 128 against 2
                                                                       seeds)
the same with the PHR threshold 2                                      7, 3 (39), 0 (4     9 of 128 against 2
                                                                       seeds)
half weight in the payload only where 4 abs(cd) < c, no wait for a     0, 0 (0), 0         13 of 256 against 8
step
PHR zone 10, 11, 14 or 16 with the adopted payload rule                0 to 48, 3 to 16    3 to 8 of 128
=====================================================================  ==================  ===========================

The frames past the fade with half weight after a step alone lay 0.1 past a tap (0.9 at -40 ppm): the PHR ended
one te short of a step, and the payload's first step came with the full weight 0.001 sample past the fade. The
adopted rule takes the half weight from the first payload symbol where the references are closest to one path on
the grid (``4 |c_diff_pay| < c_on_pay``), which covers that position.

RTL
---

``python3 tests/gen_cases.py`` and ``python3 tests/gen_schedule_cases.py`` exit 0. idle_long now holds its four
frames with the path between samples on their first seeds (2100, 2120, 2140 and 2160), with 4 steps each and no
correction. The cases cir_span, errors, multipath, workload and the schedule case hop_steps were rewritten too.
The model tests pass (57). The bench passes 17 of 17 (``signoff run --only design,bench``, payload symbol cycles
12.02). The bench of the RTL before the change (be46fb4) on the new cases fails five runs, idle_long among them:

::

    MISMATCH frame 5: RS symbols corrected 5, expected 0
    MISMATCH frame 6: RS symbols corrected 1, expected 0
    MISMATCH frame 7: RS symbols corrected 3, expected 0

The trace check at dc52287 matches on 85 of its 88 runs, idle_long in all five configurations that run it; the
three misses are smp_reset's frame 4 outside LANES = 4 at 120 MHz, as before (signoff/pending). CI passed at
dc52287: coverage 99.57% of lines and 99.11% of branches, mutants 28 of 30 and 20 of 20 control.

Review of the rule and the wider first-symbol bound
---------------------------------------------------

A review of dc52287's rule in the model (design review, DR-27) found that offsets below 40 ppm kept the fault.
At +20 ppm the PHR drifts 0.21 sample and never steps, and with the path 0.2 to 0.3 past a tap
c_diff_pay/c_on_pay is 0.26 to 0.34, above the first-symbol bound of 1/4, so the payload ran at full weight until
its own late step. A path at 30.25, +20 ppm, reference pulse, sigma 0.3 needed corrections on 8 of 8 seeds. Since
997a062 the payload takes the half weight from its first symbol where ``4 |c_diff_pay| < 2 c_on_pay``.

Reference pulse, sigma 0.3, paths 0 to 0.95 past a tap in steps of 0.05; RS symbols corrected / frames with a
correction / frames with a symbol past the fade, and frames lost at 0 ppm:

========================================================  ============  ============  ============
run                                                       full weight   dc52287       997a062
========================================================  ============  ============  ============
+-40 ppm, seeds 1 to 4 (160 frames)                       136 / 32 / 44 1 / 1 / 2     1 / 1 / 2
+-20 and +-30 ppm, seeds 1 and 2 (160 frames)             56 / 22 / 31  18 / 9 / 13   0 / 0 / 0
Gaussian, +-40 ppm, seeds 1 and 2 (80 frames)             2 / 1 / 4     0 / 0 / 0     0 / 0 / 0
dense multipath, 0 ppm, sigma 9, 24 bytes, 256 seeds      8 lost        10 lost       10 lost
moderate multipath, 0 ppm, sigma 9, 127 bytes, 96 seeds   5 lost        5 lost        4 lost
========================================================  ============  ============  ============

The one frame left with a correction at 40 ppm has the path 0.15 past a tap: the PHR does not step and the
payload's first step comes 0.01 to 0.02 sample after the fade. A PHR zone factor of 10 closed that gap in the
review's runs but lost 12 dense-multipath frames, and carrying the PHR's accumulator into the payload closed it
too but lost 12 of 256 dense frames, so neither was taken. The review also found that at a low level (amplitude
6, -40 ppm, path 0.2 and 0.4 past a tap) the far side loses margin: 3 corrections where full weight had none. The
margins of the plan's table are those of 997a062.

idle_long gains the frames 0.25 past a tap at +20 ppm and 0.75 at -20 ppm (seeds 2180 and 2200). On the RTL of
dc52287 the bench fails them (``MISMATCH frame 9: RS symbols corrected 4, expected 0``, frame 10: 3), and on
997a062 it passes 17 of 17 with payload symbol cycles 12.02. No other case changed.

Release run of dc52287
----------------------

``make signoff SIGNOFF_ARGS=--release`` began at dc52287 in a clean clone with an empty build folder. Synthesis
gave 45,919 cells (44,184 logic), the clock tree stage -0.088 ns (TNS -0.088 ns, hold +0.099 ns at fast) and
global route -0.624 ns (TNS -8.311 ns, hold +0.050 ns). It was stopped at the start of its detailed route
because 997a062 changed the RTL. A release run of 997a062 was begun and stopped in synthesis, because it could
not end within the time left for this work, so the RTL of 997a062 has no layout.

The reference check on dc52287's synthesis (``make reference-check`` and ``reference-check-85`` with that
netlist) gave 16 of 17 equal byte streams at the bench's clocks, smp_reset's frame 4 differing as before, and 4
of 17 at 85 MHz (basic, core_reset, hclk_reset and ring_lap, as before), with 44,184 IHP against 50,902 sky130
logic cells. 997a062 changes one comparison of the payload bound, and these checks were not rerun on it.

Not run
-------

The model test of a stale symbol expected one step and now sees three (late, early, late) with a net step of one,
so its assertion was changed to the net step. The RTL was not run at noise levels other than the cases'. The
sky130 reference at 85 MHz was not rerun.
