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
