Timing error detector
=====================

These were runs of the reference model (model/hrp_rx.py with the channel of model/hrp_channel.py), not of the
RTL. They decided DR-11: the timing error of the plan was replaced before the RTL was frozen.

The plan's error, the magnitude of finger 0's early arm less that of its late arm, is zero when finger 0 sits on
the sample grid, not at the timing at which the CIR was taken. With the loop gains of the interface's reset values
and thresholds of 0x80000 (PHR) and 0x30000 (payload), the model lost frames on every multipath channel. With the
thresholds at their maximum, so that the loop never steps, multipath decoded but line of sight at a 40 ppm
sample-clock offset failed, because the window drifts by 3 samples over a 127-byte frame.

A first replacement (D) projected the early-late difference on an on-time arm against references from the CIR
taps beside finger 0, with a dead zone. A review of it showed that its payload references ignored the overlap of
the two chips of a payload burst (a two-ray channel with a ground bounce ran the window away), that the symbol
after a step and the PHR's remainder entered the accumulator, and that its gain grew with the square of the
amplitude. The second replacement (D2, now in the plan's Timing loop) answers these: own references for the
payload, only the sign of the excess counted, the symbol after a step left out, and the accumulator cleared at
each segment.

Failed frames, 16 seeds each (seeds 1 to 16), gains PHR_LOOP 0x0A0A150A and PAY_LOOP 0x07081407:

=============================================  ==========  ==========
channel                                        D           D2
=============================================  ==========  ==========
line of sight, +40 ppm, 127 bytes              1           0
line of sight, -40 ppm, 127 bytes              1           0
line of sight 0.25 sample off grid, +-20 ppm   0           0
moderate multipath, +10 ppm, 40 bytes          0           0
dense multipath, 0 ppm, 20 bytes               0           1
dense multipath, +20 ppm, 60 bytes             2           2
two-ray (0.95 at 180 degrees), three levels    48 of 48    0 of 48
stale step: line of sight, CIR 0.62 off        0           0
=============================================  ==========  ==========

The plan's error (A) lost 34 of 96 frames on the first six channels over seeds 1 to 16, against 3 of 96 for D2.
D2's thresholds, 4 symbols in the PHR and 19 in the payload, were set from the drift per symbol at 40 ppm (0.0205
sample a PHR symbol, about 0.0051 a same-sign payload symbol), so that the timing passes the dead zone's edge by
about 0.1 sample before a step. D's thresholds were adjusted after a failure on seeds 1 to 8, so its figures on
those seeds are not independent of them.

What is left:

* Dense multipath at +20 ppm, seeds 7 and 16: fingers 0 and 1 are nearly equal and adjacent, and the loop steps
  the wrong way at 0.42 sample of drift. Seed 7 also fails with stepping disabled.
* The sign counter random-walks on noise when the timing sits near half a sample at 0 ppm: it can step and step
  back 150 to 300 symbols later. The frames seen so still decoded. A leak towards zero stopped the dither but
  left offsets of 0.55 to 0.6 sample without a step and lost frames at low amplitude, so it was not adopted.
