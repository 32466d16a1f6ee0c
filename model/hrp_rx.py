import copy
import math

import numpy as np

import hrp_fec as fec
import hrp_tx as tx

FINGERS = 12
SPAN = 32
SPAN_START_MAX = 480
CIR_TAPS = 512
WINDOW = 48
LATE_ARM_LAST = WINDOW - 3
MASK32 = 0xFFFFFFFF

STATUS_OK = 0
STATUS_BAD_PHR = 1
STATUS_RS_FAIL = 2


def nco_table():
    """Cosine and sine entries for phase[31:24], rounded half away from zero."""
    cosine = []
    sine = []
    for a in range(256):
        angle = 2.0 * math.pi * a / 256.0
        cosine.append(_round(127.0 * math.cos(angle)))
        sine.append(_round(127.0 * math.sin(angle)))
    return cosine, sine


def _round(x):
    return int(math.floor(abs(x) + 0.5)) * (1 if x >= 0 else -1)


COS_TABLE, SIN_TABLE = nco_table()


class SampleStore:
    """Samples by absolute index; anything outside the stored range reads as zero."""

    def __init__(self, origin, sample_i, sample_q):
        self.origin = origin
        self.sample_i = np.asarray(sample_i, dtype=np.int64)
        self.sample_q = np.asarray(sample_q, dtype=np.int64)

    def read(self, index):
        index = np.asarray(index, dtype=np.int64) - self.origin
        valid = (index >= 0) & (index < len(self.sample_i))
        safe = np.where(valid, index, 0)
        return (np.where(valid, self.sample_i[safe], 0), np.where(valid, self.sample_q[safe], 0))


def weight(value, shift):
    """value >>> shift, limited to -128 to 127.

    A tap raised by a write after its span read can exceed the shift that finger 0's magnitude set, and its
    weight then saturates.
    """
    return max(-128, min(127, value >> shift))


class Fingers:
    def __init__(self, peak, span_start, entries, shift):
        self.peak = peak
        self.span_start = span_start
        self.entries = entries
        self.shift = shift
        self.delay = np.array([e[1] - span_start for e in entries], dtype=np.int64)
        self.weight_i = np.array([weight(e[2], shift) for e in entries], dtype=np.int64)
        self.weight_q = np.array([weight(e[3], shift) for e in entries], dtype=np.int64)


def first_peak(cir):
    """The first address of the largest magnitude, the peak that writes in address order leave."""
    magnitude = [abs(i) + abs(q) for i, q in cir]
    peak = 0
    for address, value in enumerate(magnitude):
        if value > magnitude[peak]:
            peak = address
    return peak


def span_of(peak, span_pre):
    return min(max(peak - span_pre, 0), SPAN_START_MAX)


def select_fingers(cir, span_pre, peak=None):
    """Peak, span and the twelve strongest taps; cir holds 512 (I, Q) pairs.

    peak is the address that the selector's peak search holds; by default the one that writing cir in address
    order leaves.
    """
    magnitude = [abs(i) + abs(q) for i, q in cir]
    if peak is None:
        peak = first_peak(cir)
    span_start = span_of(peak, span_pre)

    entries = []
    for address in range(span_start, span_start + SPAN):
        value = magnitude[address]
        if len(entries) < FINGERS or value > entries[-1][0]:
            place = sum(1 for e in entries if e[0] >= value)
            entries.insert(place, (value, address, cir[address][0], cir[address][1]))
            del entries[FINGERS:]

    shift = 0
    while entries[0][0] >> shift > 127:
        shift += 1
    return Fingers(peak, span_start, entries, shift)


# the selector's reads in core cycles after the SFD event: the span from cycle 2, the finger taps from six cycles
# after the last span read, the five reference taps from two cycles after the last finger read and four apart
SPAN_READ_FIRST = 2
FINGER_READ_GAP = 6
REFERENCE_READ_GAP = 2
REFERENCE_READ_PACE = 4

# the selection ends this many cycles after its last read, and writes until then count towards no span
SELECTION_TAIL = 16


class CirPort:
    """The CIR store and the selector's peak search, as the writes accepted at the north port leave them.

    A write that counts towards a span replaces the peak when the peak is open or when its magnitude is larger,
    and closes it. A selection's end opens the peak and keeps its address, and a core reset sets it to address 0.
    """

    def __init__(self):
        self.taps = [(0, 0)] * CIR_TAPS
        self.reset()

    def reset(self):
        self.peak = 0
        self.peak_magnitude = 0
        self.peak_open = True

    def copy(self):
        other = copy.copy(self)
        other.taps = list(self.taps)
        return other

    def write(self, address, tap, counts=True):
        self.taps[address] = tap
        magnitude = abs(tap[0]) + abs(tap[1])
        if counts and (self.peak_open or magnitude > self.peak_magnitude):
            self.peak = address
            self.peak_magnitude = magnitude
            self.peak_open = False

    def end_selection(self):
        self.peak_open = True


class SelectionReads:
    """The selector's reads of a CIR that is also written from the SFD event on.

    writes holds (cycle, address, (I, Q)) with one write a cycle. A read takes the first cycle at or after its
    earliest one in which no write is taken, and returns the tap with every write of an earlier cycle.
    """

    def __init__(self, cir, writes):
        self.taps = list(cir)
        self.writes = sorted(writes)
        self.busy = {cycle for cycle, _, _ in self.writes}
        if len(self.busy) != len(self.writes):
            raise ValueError("two CIR writes in one cycle")
        self.applied = 0
        self.cycles = []

    def read(self, earliest, address):
        cycle = earliest
        while cycle in self.busy:
            cycle += 1
        while self.applied < len(self.writes) and self.writes[self.applied][0] < cycle:
            _, written, tap = self.writes[self.applied]
            self.taps[written] = tap
            self.applied += 1
        self.cycles.append((cycle, address))
        return cycle, (self.taps[address] if 0 <= address < len(self.taps) else (0, 0))


def select_with_writes(cir, span_pre, writes, peak=None):
    """Fingers and references of a selection whose reads meet CIR writes taken from the SFD event on.

    cir holds the taps at the event and peak the address of the peak search (as for select_fingers). Ranks come
    from the span reads, weights from the finger reads and the references from their own reads. Returns
    (fingers, references, read cycles).
    """
    plain = select_fingers(cir, span_pre, peak)
    span_start = plain.span_start
    reads = SelectionReads(cir, writes)

    entries = []
    cycle = SPAN_READ_FIRST - 1
    for address in range(span_start, span_start + SPAN):
        cycle, (tap_i, tap_q) = reads.read(cycle + 1, address)
        value = abs(tap_i) + abs(tap_q)
        if len(entries) < FINGERS or value > entries[-1][0]:
            place = sum(1 for e in entries if e[0] >= value)
            entries.insert(place, (value, address, tap_i, tap_q))
            del entries[FINGERS:]

    shift = 0
    while entries[0][0] >> shift > 127:
        shift += 1

    cycle += FINGER_READ_GAP - 1
    weighted = list(entries)
    for f in reversed(range(FINGERS)):
        cycle, (tap_i, tap_q) = reads.read(cycle + 1, entries[f][1])
        weighted[f] = (entries[f][0], entries[f][1], tap_i, tap_q)
    fingers = Fingers(plain.peak, span_start, weighted, shift)

    view = list(cir)
    earliest = cycle + REFERENCE_READ_GAP
    for n in range(-2, 3):
        address = entries[0][1] + n
        cycle, tap = reads.read(earliest, address)
        if 0 <= address < len(view):
            view[address] = tap
        earliest = cycle + REFERENCE_READ_PACE
    return fingers, cir_references(view, fingers), reads.cycles


# timing detector: reference floors and dead zones in sixteenths of q c_on
ON_MIN = 64
ON_PAY_MIN = 16
ZONE_PHR = 20
ZONE_PHR_HALF = 12
ZONE_PAY = 13


class TimingReferences:
    def __init__(self, projections, shift):
        p = projections
        self.projections = p
        self.shift = shift
        # P(0) is negative only when a write turned finger 0's tap between its finger and reference reads;
        # every reference is then 0, so none is valid
        if p[2] < 0:
            self.c_on = self.c_diff = self.c_on_pay = self.c_diff_pay = 0
        else:
            self.c_on = p[2] >> shift
            self.c_diff = fec.sat((p[1] - p[3]) >> shift, 10)
            self.c_on_pay = fec.sat((2 * p[2] + p[1] + p[3]) >> (shift + 1), 10)
            self.c_diff_pay = fec.sat((2 * (p[1] - p[3]) + p[0] - p[4]) >> (shift + 1), 10)
        self.phr_valid = self.c_on >= ON_MIN
        self.pay_valid = self.phr_valid and self.c_on_pay >= ON_PAY_MIN
        # c_diff is taken at half weight where the taps around finger 0 look like one path off the sample
        # grid; a strong neighbour of another path keeps the full weight
        self.phr_half = 4 * abs(self.c_diff) < 3 * self.c_on
        self.pay_half = 4 * abs(self.c_diff_pay) < 2 * self.c_on_pay
        self.pay_half_stepped = 4 * abs(self.c_diff_pay) < 3 * self.c_on_pay

    def rule(self, phr, stepped):
        """(c_on, c_diff, dead zone, half weight) of a symbol; stepped tells whether the frame has stepped."""
        if phr:
            return self.c_on, self.c_diff, ZONE_PHR_HALF if self.phr_half else ZONE_PHR, self.phr_half
        half = self.pay_half or (stepped and self.pay_half_stepped)
        return self.c_on_pay, self.c_diff_pay, ZONE_PAY, half


def cir_references(cir, fingers):
    """Taps a0-2 to a0+2 projected on finger 0's weight, normalised by their own shift.

    The payload pair describes a burst of two chips of one sign, whose chips overlap through the channel.
    """
    address = fingers.entries[0][1]
    w0i = int(fingers.weight_i[0])
    w0q = int(fingers.weight_q[0])

    def project(a):
        if not 0 <= a < len(cir):
            return 0
        i, q = cir[a]
        return w0i * i + w0q * q

    projections = [project(address + n) for n in range(-2, 3)]
    shift = 0
    while projections[2] >> shift > 127:
        shift += 1
    return TimingReferences(projections, shift)


def timing_error(early, late, ontime, c_on, c_diff, shift, zone, half=False):
    """Sign of the CIR-referenced early-late error outside a dead zone of zone/16 q c_on, in sixteenths."""
    on = [fec.sat(x >> shift, 10) for x in ontime]
    delta = [fec.sat((e - l) >> shift, 10) for e, l in zip(early, late)]
    projected = delta[0] * on[0] + delta[1] * on[1]
    power = on[0] * on[0] + on[1] * on[1]
    error = 16 * projected * c_on - (8 if half else 16) * power * c_diff
    limit = zone * power * c_on
    if error > limit:
        return 1
    if error < -limit:
        return -1
    return 0


def sgn(x):
    return -1 if x < 0 else 1


class SymbolRecord:
    __slots__ = ("k", "phr", "hop", "toff", "start", "m0", "m1", "e0", "l0", "e1", "l1", "o0", "o1", "theta", "f",
                 "d0", "d1", "position", "polarity", "error", "te", "accumulator", "step", "soft_pos",
                 "soft_pol")

    def __init__(self, **values):
        for key, value in values.items():
            setattr(self, key, value)


class RxResult:
    def __init__(self):
        self.status = STATUS_OK
        self.length = 0
        self.phr_ok = False
        self.phr_bits = []
        self.payload = b""
        self.pay_bits = []
        self.rs_blocks = []
        self.steps_early = 0
        self.steps_late = 0
        self.nco_freq = 0
        self.rs_corrected = 0
        self.rs_failed = 0
        self.symbols = []
        self.fingers = None
        self.base = 0
        self.references = None

    @property
    def byte_words(self):
        """expect.hex words: bit 9 mac_err, bit 8 mac_last, bits 7:0 data."""
        words = list(self.payload)
        if words:
            words[-1] |= 0x100 | (0x200 if self.status == STATUS_RS_FAIL else 0)
        return words


class Receiver:
    def __init__(self, config):
        self.config = config

    def window_read(self, samples, index, first, arm=False):
        """Samples at absolute indices, read from the window whose first sample is first.

        arm marks the early and late reads, which the crossbar serves through a unit of their own. The window
        and the unit do not change the samples; they let a test model a fault of the crossbar.
        """
        return samples.read(index)

    def combine(self, samples, start, signs, fingers, ncpb, first=None):
        """Metric and arms of one candidate; the window starts at first (default start - 1)."""
        if first is None:
            first = start - 1
        chips = np.arange(ncpb, dtype=np.int64)
        sign = np.array(signs, dtype=np.int64)
        index = start + chips[:, None] + fingers.delay[None, :]
        rx_i, rx_q = self.window_read(samples, index, first)
        wi = fingers.weight_i[None, :]
        wq = fingers.weight_q[None, :]
        metric_i = int(np.sum(sign[:, None] * (wi * rx_i + wq * rx_q)))
        metric_q = int(np.sum(sign[:, None] * (wi * rx_q - wq * rx_i)))

        d0 = int(fingers.delay[0])
        w0i = int(fingers.weight_i[0])
        w0q = int(fingers.weight_q[0])

        def arm(chosen, offset):
            arm_i, arm_q = self.window_read(samples, start + chosen + d0 + offset, first, arm=offset != 0)
            return (int(np.sum(sign[chosen] * (w0i * arm_i + w0q * arm_q))),
                    int(np.sum(sign[chosen] * (w0i * arm_q - w0q * arm_i))))

        used = chips[chips + d0 <= LATE_ARM_LAST]
        early = arm(used, -1)
        late = arm(used, 1)
        ontime = arm(used, 0)
        for value in (metric_i, metric_q) + early + late + ontime:
            if not -(1 << 25) <= value < (1 << 25):
                raise OverflowError("combined metric outside 26 bits")
        return (metric_i, metric_q), early, late, ontime

    def receive(self, samples, sfd_sample, cir, selection=None):
        """Demodulate one frame whose SFD event gave sfd_sample (absolute sample index).

        selection, when given, holds the fingers and references of a selection that met CIR writes.
        """
        config = self.config
        result = RxResult()
        if selection is None:
            fingers = select_fingers(cir, config.span_pre)
            references = cir_references(cir, fingers)
        else:
            fingers, references = selection
        result.fingers = fingers
        result.references = references
        base = sfd_sample + fingers.span_start
        result.base = base

        scrambler = tx.Scrambler(config.scr_seed)
        theta = 0
        freq = config.nco_freq_init & MASK32
        accumulator = 0
        steps = []

        def run_segment(first, count, gains):
            nonlocal theta, freq, accumulator
            viterbi = fec.Viterbi()
            accumulator = 0
            for k in range(first, first + count):
                nsym, ncpb = tx.segment_shape(k)
                hop, signs = scrambler.symbol(ncpb)
                toff = sum(steps[:k - 1]) if k >= 2 else 0
                start0 = base + tx.symbol_offset(k) + hop * ncpb + toff

                # a payload window is fetched before the step of symbol k-2 is known, so it starts two samples
                # ahead of the offset without that step, and the step moves the reads within it instead
                lead = 1
                if ncpb == tx.PAY_NCPB:
                    lead = 2 + (steps[k - 2] if k >= 2 else 0)
                m0, e0, l0, o0 = self.combine(samples, start0, signs, fingers, ncpb, start0 - lead)
                m1, e1, l1, o1 = self.combine(samples, start0 + nsym // 2, signs, fingers, ncpb,
                                              start0 + nsym // 2 - lead)

                angle = theta >> 24
                cosine = COS_TABLE[angle]
                sine = SIN_TABLE[angle]
                d0 = ((m0[0] * cosine + m0[1] * sine) >> 7, (m0[1] * cosine - m0[0] * sine) >> 7)
                d1 = ((m1[0] * cosine + m1[1] * sine) >> 7, (m1[1] * cosine - m1[0] * sine) >> 7)

                pos_metric = abs(d1[0]) - abs(d0[0])
                position = 1 if pos_metric > 0 else 0
                decided = d1 if position else d0
                early, late, ontime = (e1, l1, o1) if position else (e0, l0, o0)
                polarity = 1 if decided[0] < 0 else 0
                error = fec.sat((decided[1] * sgn(decided[0])) >> gains.pd_shift, 12)

                theta_k = theta
                freq_k = freq
                theta = (theta + (freq << int(math.log2(nsym))) + (error << gains.kp_shift)) & MASK32
                freq = (freq + (error << gains.ki_shift)) & MASK32

                phr = ncpb == tx.PHR_NCPB
                if phr:
                    usable = references.phr_valid
                else:
                    usable = references.pay_valid and signs[0] == signs[1]
                c_on, c_diff, zone, half = references.rule(phr, any(steps))
                te = timing_error(early, late, ontime, c_on, c_diff, gains.pd_shift, zone, half)

                # a symbol right after a step was combined at the old offset, so it is left out
                if not usable or (steps and steps[-1]):
                    te = 0
                accumulator = fec.wrap_signed(accumulator + te, 32)
                step = 0
                if accumulator > gains.te_threshold:
                    step = -1
                    accumulator = 0
                elif accumulator < -gains.te_threshold:
                    step = 1
                    accumulator = 0
                steps.append(step)

                soft_pos = fec.sat(pos_metric >> gains.soft_shift, 8)
                soft_pol = fec.sat((-decided[0]) >> gains.soft_shift, 8)
                viterbi.step(soft_pos, soft_pol, last=k == first + count - 1)

                result.symbols.append(SymbolRecord(
                    k=k, phr=k < tx.PHR_SYMBOLS, hop=hop, toff=toff, start=start0, m0=m0, m1=m1,
                    e0=e0, l0=l0, e1=e1, l1=l1, o0=o0, o1=o1, theta=theta_k, f=freq_k, d0=d0, d1=d1,
                    position=position, polarity=polarity, error=error, te=te,
                    accumulator=accumulator, step=step, soft_pos=soft_pos, soft_pol=soft_pol))
            return viterbi.bits

        result.phr_bits = run_segment(0, tx.PHR_SYMBOLS, config.phr)
        ok, length, _ = fec.phr_decode(result.phr_bits)
        result.phr_ok = ok
        if ok:
            result.length = length
            result.pay_bits = run_segment(tx.PHR_SYMBOLS, fec.payload_symbols(length), config.pay)
            result.payload, result.rs_blocks = fec.rs_decode_payload(result.pay_bits, length)
            result.rs_corrected = sum(b.corrected for b in result.rs_blocks)
            result.rs_failed = sum(1 for b in result.rs_blocks if b.failed)
            result.status = STATUS_RS_FAIL if result.rs_failed else STATUS_OK
        else:
            result.status = STATUS_BAD_PHR

        result.steps_early = steps.count(-1)
        result.steps_late = steps.count(1)
        result.nco_freq = freq
        return result


TRACE_COLUMNS = ("k", "seg", "hop", "toff", "start", "m0_i", "m0_q", "m1_i", "m1_q", "e0_i", "e0_q", "l0_i",
                 "l0_q", "e1_i", "e1_q", "l1_i", "l1_q", "o0_i", "o0_q", "o1_i", "o1_q", "theta", "f", "d0_i", "d0_q", "d1_i", "d1_q", "pos",
                 "pol", "e", "te", "acc", "step", "soft_pos", "soft_pol")


def write_trace(stream, result, title):
    """Per-symbol values of one frame; theta and f in hex, everything else in decimal."""
    fingers = result.fingers
    stream.write(f"# {title}\n")
    stream.write(f"# peak {fingers.peak} span_start {fingers.span_start} shift {fingers.shift} "
                 f"base {result.base} (mod 65536: {result.base & 0xFFFF})\n")
    refs = result.references
    if refs is not None:
        stream.write(f"# references shift {refs.shift} c_on {refs.c_on} c_diff {refs.c_diff} c_on_pay {refs.c_on_pay} "
                     f"c_diff_pay {refs.c_diff_pay} phr_valid {int(refs.phr_valid)} pay_valid {int(refs.pay_valid)}\n")
    for f, entry in enumerate(fingers.entries):
        stream.write(f"# finger {f} address {entry[1]} delay {fingers.delay[f]} magnitude {entry[0]} "
                     f"tap {entry[2]} {entry[3]} weight {fingers.weight_i[f]} {fingers.weight_q[f]}\n")
    stream.write(f"# status {result.status} length {result.length} steps_early {result.steps_early} "
                 f"steps_late {result.steps_late} nco_freq {result.nco_freq:08x} "
                 f"rs_corrected {result.rs_corrected} rs_failed {result.rs_failed}\n")
    stream.write(" ".join(TRACE_COLUMNS) + "\n")
    for s in result.symbols:
        row = [s.k, "phr" if s.phr else "pay", s.hop, s.toff, s.start & 0xFFFF, *s.m0, *s.m1, *s.e0,
               *s.l0, *s.e1, *s.l1, *s.o0, *s.o1, f"{s.theta:08x}", f"{s.f:08x}", *s.d0, *s.d1, s.position,
               s.polarity, s.error, s.te, s.accumulator, s.step, s.soft_pos, s.soft_pol]
        stream.write(" ".join(str(v) for v in row) + "\n")
