import numpy as np

CHIP_RATE_HZ = 499.2e6
CARRIER_HZ = 6489.6e6
PULSE_ROLLOFF = 0.5
PULSE_SPAN = 6
PULSE_GAUSSIAN_FWHM = 1.0
CIR_TAPS = 512
NCO_UNITS_PER_PPM = CARRIER_HZ * 1e-6 / CHIP_RATE_HZ * 2.0 ** 32


def raised_cosine_pulse(t):
    """Raised-cosine pulse (roll-off 0.5, one chip period, about 2 ns wide); t in chips."""
    t = np.asarray(t, dtype=float)
    beta = PULSE_ROLLOFF
    denominator = 1.0 - (2.0 * beta * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    value = np.sinc(t) * np.cos(np.pi * beta * t) / safe
    limit = np.pi / 4.0 * np.sinc(1.0 / (2.0 * beta))
    value = np.where(singular, limit, value)
    return np.where(np.abs(t) <= PULSE_SPAN, value, 0.0)


def root_raised_cosine_pulse(t):
    """IEEE 802.15.4 HRP reference pulse (root raised cosine, roll-off 0.5, one chip), peak 1."""
    t = np.asarray(t, dtype=float)
    beta = PULSE_ROLLOFF
    peak = 1.0 - beta + 4.0 * beta / np.pi
    scaled = 4.0 * beta * t
    singular = np.abs(np.abs(scaled) - 1.0) < 1e-9
    centre = np.abs(t) < 1e-9
    safe_t = np.where(centre | singular, 1.0, t)
    value = (np.sin(np.pi * safe_t * (1.0 - beta)) + 4.0 * beta * safe_t * np.cos(np.pi * safe_t * (1.0 + beta))) \
        / (np.pi * safe_t * (1.0 - (4.0 * beta * safe_t) ** 2))
    edge = beta / np.sqrt(2.0) * ((1.0 + 2.0 / np.pi) * np.sin(np.pi / (4.0 * beta))
                                  + (1.0 - 2.0 / np.pi) * np.cos(np.pi / (4.0 * beta)))
    value = np.where(singular, edge, value)
    value = np.where(centre, peak, value)
    return np.where(np.abs(t) <= PULSE_SPAN, value / peak, 0.0)


def triangular_pulse(t):
    """Triangle two samples wide at its base, peak 1."""
    t = np.asarray(t, dtype=float)
    return np.clip(1.0 - np.abs(t), 0.0, None)


def gaussian_pulse(t):
    """Gaussian pulse of one chip full width at half maximum, peak 1."""
    t = np.asarray(t, dtype=float)
    sigma = PULSE_GAUSSIAN_FWHM / (2.0 * np.sqrt(2.0 * np.log(2.0)))
    value = np.exp(-0.5 * (t / sigma) ** 2)
    return np.where(np.abs(t) <= PULSE_SPAN, value, 0.0)


PULSES = {
    "raised_cosine": raised_cosine_pulse,
    "root_raised_cosine": root_raised_cosine_pulse,
    "triangular": triangular_pulse,
    "gaussian": gaussian_pulse,
}


class Channel:
    """Paths as (delay in samples from the CIR reference, complex gain).

    pulse names the chip pulse, one of PULSES.
    """

    def __init__(self, paths, cfo_ppm=0.0, sco_ppm=0.0, phase=0.0, amplitude=48.0, noise_sigma=0.0,
                 cir_peak=24000.0, cir_noise_sigma=0.0, pulse="raised_cosine"):
        self.paths = [(float(delay), complex(gain)) for delay, gain in paths]
        self.cfo_ppm = cfo_ppm
        self.sco_ppm = sco_ppm
        self.phase = phase
        self.amplitude = amplitude
        self.noise_sigma = noise_sigma
        self.cir_peak = cir_peak
        self.cir_noise_sigma = cir_noise_sigma
        self.pulse = PULSES[pulse]

    @property
    def nco_freq(self):
        """The NCO frequency word that matches the carrier offset."""
        return int(round(self.cfo_ppm * NCO_UNITS_PER_PPM)) & 0xFFFFFFFF

    def response(self, delays):
        """Noiseless complex response at the given delays in samples (no carrier)."""
        delays = np.asarray(delays, dtype=float)
        total = np.zeros(delays.shape, dtype=complex)
        for delay, gain in self.paths:
            total += gain * self.pulse(delays - delay)
        return total

    def render(self, chips, count, origin, rng):
        """Quantized samples 0..count-1 of a frame whose first PHR chip is due at sample origin.

        chips holds (chip index, value) pairs. Returns (I, Q) int arrays.
        """
        stretch = 1.0 + self.sco_ppm * 1e-6
        signal = np.zeros(count, dtype=complex)
        if chips:
            chip_index = np.array([c for c, _ in chips], dtype=float)
            chip_value = np.array([v for _, v in chips], dtype=float)
            offsets = np.arange(-PULSE_SPAN - 1, PULSE_SPAN + 2)
            for delay, gain in self.paths:
                centre = (chip_index + delay) * stretch
                samples = np.floor(centre)[:, None] + offsets[None, :]
                t = samples / stretch - chip_index[:, None] - delay
                contribution = gain * chip_value[:, None] * self.pulse(t)
                index = samples.astype(np.int64) + origin
                keep = (index >= 0) & (index < count)
                np.add.at(signal, index[keep], contribution[keep])

        elapsed = (np.arange(count) - origin) / stretch / CHIP_RATE_HZ
        carrier = np.exp(1j * (self.phase + 2.0 * np.pi * self.cfo_ppm * 1e-6 * CARRIER_HZ * elapsed))
        signal = signal * carrier * self.amplitude
        if self.noise_sigma > 0.0:
            signal += self.noise_sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
        sample_i = np.clip(np.round(signal.real), -128, 127).astype(np.int64)
        sample_q = np.clip(np.round(signal.imag), -128, 127).astype(np.int64)
        return sample_i, sample_q

    def cir(self, rng):
        """The 512 taps as the preamble accumulator writes them, carrier phase at the PHR start."""
        taps = self.response(np.arange(CIR_TAPS)) * np.exp(1j * self.phase)
        peak = np.max(np.abs(taps.real) + np.abs(taps.imag))
        taps = taps * (self.cir_peak / peak)
        if self.cir_noise_sigma > 0.0:
            taps += self.cir_noise_sigma * (rng.standard_normal(CIR_TAPS) + 1j * rng.standard_normal(CIR_TAPS))
        tap_i = np.clip(np.round(taps.real), -32767, 32767).astype(np.int64)
        tap_q = np.clip(np.round(taps.imag), -32767, 32767).astype(np.int64)
        return [(int(i), int(q)) for i, q in zip(tap_i, tap_q)]


def dense_paths(rng, first_delay, count, spacing, decay, rise=0):
    """Random paths with exponential inter-arrival and power decay.

    The first rise paths grow towards the strongest one, as in a channel without line of sight.
    """
    delays = first_delay + np.concatenate([[0.0], np.cumsum(rng.exponential(spacing, count - 1))])
    power = np.exp(-(delays - delays[min(rise, count - 1)]) / decay)
    if rise:
        power[:rise] = np.linspace(0.15, 0.6, rise)
    magnitude = np.sqrt(power) * rng.rayleigh(1.0 / np.sqrt(2.0) * 1.2, count).clip(0.3, 1.6)
    phases = rng.uniform(0.0, 2.0 * np.pi, count)
    gains = magnitude * np.exp(1j * phases)
    strongest = np.max(np.abs(gains))
    return [(float(d), complex(g / strongest)) for d, g in zip(delays, gains)]


def on_grid(paths, offset=0.0):
    """Shift every path so that the strongest one lies offset samples from a whole sample."""
    strongest = max(paths, key=lambda path: abs(path[1]))[0]
    shift = round(strongest) - strongest + offset
    return [(delay + shift, gain) for delay, gain in paths]
