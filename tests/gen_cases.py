#!/usr/bin/env python3
import argparse
import os
import sys
from dataclasses import dataclass, field, replace

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "model"))

import hrp_cases as cases
import hrp_channel as channel
import hrp_config as config
import hrp_fec as fec
import hrp_model as model
import hrp_rx as rx
import hrp_tx as tx

CASES = os.path.join(HERE, "cases")
NONE = cases.NONE

# gains that track the cases' offsets; the cases write them instead of relying on the reset values
TRACKING = [
    (config.PHR_LOOP, 0x0A0A150A),
    (config.PAY_LOOP, 0x07081407),
    (config.PHR_TE_THRESHOLD, 4),
    (config.PAY_TE_THRESHOLD, 4),
]


def nco_word(ppm):
    return int(round(ppm * channel.NCO_UNITS_PER_PPM)) & 0xFFFFFFFF


def payload_bytes(rng, length):
    return bytes(rng.integers(0, 256, length).tolist())


def phase(rng):
    return complex(np.exp(1j * rng.uniform(0.0, 2.0 * np.pi)))


# the strongest path is kept within 0.1 sample of a whole sample: the timing error is zero on the
# sample grid, so a path between samples makes the loop step away and back


def los_paths(rng, delay=30):
    return [(float(delay), 1.0),
            (delay + 3.0 + rng.uniform(0.0, 2.0), 0.25 * phase(rng)),
            (delay + 8.0 + rng.uniform(0.0, 4.0), 0.15 * phase(rng))]


def moderate_paths(rng):
    return channel.on_grid(channel.dense_paths(rng, 28.0, 6, 2.5, 6.0), rng.uniform(-0.1, 0.1))


def dense_paths(rng):
    return channel.on_grid(channel.dense_paths(rng, 40.0, 20, 1.2, 8.0, rise=5), rng.uniform(-0.1, 0.1))


@dataclass
class FrameRequest:
    length: int
    paths: object
    seed: int
    gap_beats: int = 2000
    cfo_ppm: float = 0.0
    sco_ppm: float = 0.0
    noise: float = 0.0
    amplitude: float = 48.0
    # chip pulse of the channel, one of channel.PULSES
    pulse: str = "raised_cosine"
    sfd_at_beat: int = 640
    sfd_latency: int = model.SFD_LATENCY
    phr_flips: tuple = ()
    # PHR fields instead of the payload's own (length, rate, ...), for a PHR that announces another payload
    phr_fields: dict = None
    rs_errors: tuple = ()
    coded_flips: tuple = ()
    smp_reset_symbol: int = None
    smp_reset_offset: int = 0
    # a sample-domain reset this many beats after the SFD event's beat, instead of one at a symbol
    smp_reset_after_sfd: int = None
    core_reset_symbol: int = None
    hclk_reset_symbol: int = None
    core_period_ps: int = 0
    period_from_symbol: int = None
    mac_hold: int = 0
    status: int = model.STATUS_OK
    seeds: int = 1
    accept: object = None
    late_writes: object = None
    # the carrier phase of the channel instead of a random one, the CIR as the frame writes it (a function of
    # the channel's CIR), and a frame that writes no CIR
    phase: float = None
    cir_edit: object = None
    cir_kept: bool = False


@dataclass
class Built:
    fields: cases.FrameFields
    beats: list
    cir: list
    expectation: cases.Expectation
    result: object
    store: object
    context: object
    synthesis: object
    seed: int = 0
    late: list = field(default_factory=list)


@dataclass
class CaseBuilder:
    name: str
    writes: list
    lanes: int
    frames: list = field(default_factory=list)

    def __post_init__(self):
        self.config = config.Config.from_writes(self.writes)
        self.timeline = model.Timeline()

    def beat_of_symbol(self, synthesis, k, span_start):
        return (synthesis.lead + span_start + tx.symbol_offset(k)) // model.BEAT_SAMPLES

    def build(self, request, seed):
        rng = np.random.default_rng(seed)
        paths = request.paths(rng) if callable(request.paths) else request.paths
        phase = rng.uniform(0, 6.28)
        if request.phase is not None:
            phase = request.phase
        link = channel.Channel(paths, cfo_ppm=request.cfo_ppm, sco_ppm=request.sco_ppm, phase=phase,
                               amplitude=request.amplitude, noise_sigma=request.noise, pulse=request.pulse)
        payload = payload_bytes(rng, request.length)
        synthesis = model.synthesize(payload, self.config, link, rng, sfd_at_beat=request.sfd_at_beat,
                                     sfd_latency=request.sfd_latency, phr_flips=request.phr_flips,
                                     rs_errors=request.rs_errors, phr_fields=request.phr_fields,
                                     coded_flips=request.coded_flips)
        cir = synthesis.cir
        if request.cir_edit:
            cir = request.cir_edit(list(cir))
        if request.cir_kept:
            cir = [(0, 0)] * len(cir)
        span_start = rx.select_fingers(synthesis.cir, self.config.span_pre).span_start
        n_beats = len(synthesis.sample_i) // model.BEAT_SAMPLES

        resets = {}
        for key in ("smp_reset", "core_reset", "hclk_reset"):
            symbol = getattr(request, key + "_symbol")
            resets[key] = NONE if symbol is None else self.beat_of_symbol(synthesis, symbol, span_start)
        if resets["smp_reset"] != NONE:
            resets["smp_reset"] += request.smp_reset_offset
        if request.smp_reset_after_sfd is not None:
            resets["smp_reset"] = request.sfd_at_beat + request.smp_reset_after_sfd
        if resets["core_reset"] != NONE:
            n_beats = resets["core_reset"] + 8
        period_from_beat = 0
        if request.period_from_symbol is not None:
            period_from_beat = self.beat_of_symbol(synthesis, request.period_from_symbol, span_start)

        first = self.timeline.count + model.BEAT_SAMPLES * request.gap_beats
        fields = cases.FrameFields(request.gap_beats, n_beats, request.sfd_at_beat, (first + synthesis.lead) & 0xFFFF,
                                   resets["smp_reset"], resets["core_reset"], resets["hclk_reset"],
                                   request.core_period_ps, request.mac_hold, period_from_beat,
                                   int(request.cir_kept))
        samples = n_beats * model.BEAT_SAMPLES
        sample_i = synthesis.sample_i[:samples]
        sample_q = synthesis.sample_q[:samples]
        context = model.FrameContext(first, self.timeline.history_start, self.lanes, self.timeline.port)
        store = rx.SampleStore(first, sample_i, sample_q)
        late = request.late_writes(cir, self.config.span_pre) if request.late_writes else []
        expectation, result = model.frame_outcome(self.config, fields, store, cir, context, late_writes=late)
        beats = [cases.pack_beat(sample_i[k:k + 4], sample_q[k:k + 4]) for k in range(0, samples, 4)]
        return Built(fields, beats, cir, expectation, result, store, context, synthesis, late=late)

    def add(self, request):
        """Build the frame from the first of its seeds that meets the request.

        Some multipath channels are lost to timing steps, so a request may try a few consecutive seeds.
        """
        reasons = []
        for seed in range(request.seed, request.seed + request.seeds):
            saved = (self.timeline.count, self.timeline.history_start, self.timeline.port)
            try:
                built = self.build(request, seed)
                problem = self.check(request, built)
            except model.ModelError as error:
                problem = str(error)
            if problem is None:
                built.seed = seed
                self.timeline.place(built.fields, self.config, built.cir, built.late)
                self.frames.append(built)
                return built
            reasons.append(f"seed {seed}: {problem}")
            self.timeline.count, self.timeline.history_start, self.timeline.port = saved
        raise SystemExit(f"{self.name} frame {len(self.frames)}: no seed meets the request\n  " + "\n  ".join(reasons))

    def check(self, request, built):
        expectation = built.expectation
        result = built.result
        if expectation.status != request.status:
            return f"status {expectation.status}, wanted {request.status}"
        sent = built.synthesis.frame.payload
        if expectation.status in (model.STATUS_OK, model.STATUS_FIFO_OVERFLOW, model.STATUS_SMP_RESET) and result:
            if result.payload != sent or result.rs_failed:
                return "payload not decoded"
        if expectation.status == model.STATUS_RS_FAIL:
            for block in result.rs_blocks:
                if block.locator_length != block.locator_degree:
                    return "error locator length and degree differ"
        if request.accept is not None:
            return request.accept(self, built)
        return None

    def case(self):
        late = [(index, cycle, address, tap) for index, b in enumerate(self.frames) for cycle, address, tap in b.late]
        return cases.Case([b.fields for b in self.frames], [w for b in self.frames for w in b.beats],
                          [b.cir for b in self.frames], list(self.writes), [b.expectation for b in self.frames], late)


# receiver names that differs_with can replace
RECEIVER_RULES = {"late_arm_last": "LATE_ARM_LAST", "weight": "weight", "references": "TimingReferences",
                  "timing_error": "timing_error"}


def differs_with(builder, built, **changes):
    """True when the frame's expected words change with another configuration, receiver rule or CIR port.

    writes are configuration writes, port is the CIR port at the frame's first beat, and the keys of
    RECEIVER_RULES replace those names of the receiver.
    """
    saved = {name: getattr(rx, name) for key, name in RECEIVER_RULES.items() if key in changes}
    for key, name in RECEIVER_RULES.items():
        if key in changes:
            setattr(rx, name, changes[key])
    alternative = builder.config
    for offset, value in changes.get("writes", []):
        alternative = alternative.write(offset, value)
    context = replace(built.context, port=changes["port"]) if "port" in changes else built.context
    try:
        expectation, _ = model.frame_outcome(alternative, built.fields, built.store, built.cir, context,
                                             late_writes=built.late)
    finally:
        for name, value in saved.items():
            setattr(rx, name, value)
    return expectation.words() != built.expectation.words() or expectation.byte_words != built.expectation.byte_words


def same_at_lanes(lanes_list):
    """Accept a frame whose expected words are the same at every one of these combiner widths."""
    def accept(builder, built):
        for lanes in lanes_list:
            context = model.FrameContext(built.context.first_sample, built.context.history_start, lanes)
            expectation, _ = model.frame_outcome(builder.config, built.fields, built.store, built.cir, context,
                                                 late_writes=built.late)
            if expectation.words() != built.expectation.words():
                return f"outcome at {lanes} lanes differs"
        return None
    return accept


# The decoder's Berlekamp-Massey runs without inversion, so its locator is the normalised one scaled by a
# product of discrepancies, and the Forney step inverts that scaled locator's odd part at each root. The
# helpers below follow it, so that the error patterns can be chosen to address most of the inverse table.


def berlekamp_massey_steps(received):
    """Locator and previous locator before each iteration, and the final locator."""
    syndromes = fec.rs_syndromes(received)
    locator = [1] + [0] * fec.RS_PARITY
    previous = [1] + [0] * fec.RS_PARITY
    gamma = 1
    length = 0
    steps = []
    for r in range(fec.RS_PARITY):
        steps.append((locator, previous))
        delta = 0
        for i in range(r + 1):
            delta ^= fec.gf_mul(locator[i], syndromes[r - i])
        change = delta != 0 and 2 * length <= r
        shifted = [0] + previous[:-1]
        updated = [fec.gf_mul(gamma, a) ^ fec.gf_mul(delta, b) for a, b in zip(locator, shifted)]
        previous = locator if change else shifted
        if change:
            length = r + 1 - length
            gamma = delta
        locator = updated
    return steps, locator


def scaled_locator(received):
    return berlekamp_massey_steps(received)[1]


def inverse_inputs(received):
    """Values that the Forney step inverts for one correctable block."""
    locator = scaled_locator(received)
    normal, _ = fec.berlekamp_massey(fec.rs_syndromes(received))
    scale = locator[0]
    if any(fec.gf_mul(scale, c) != locator[i] for i, c in enumerate(normal)) or any(locator[len(normal):]):
        raise SystemExit("scaled locator is not a multiple of the normalised one")
    values = []
    for p in range(len(received)):
        x = fec.gf_pow(-p)
        if fec.poly_eval(locator, x) == 0:
            values.append(fec.gf_mul(locator[1], x) ^ fec.gf_mul(locator[3], fec.gf_pow(-3 * p)))
    return values


def covering_errors(rng, length, counts, covered, tries=400):
    """RS symbol errors, counts[b] of them in block b, picked to reach inverse-table entries not yet used.

    The syndromes depend on the errors alone, so an all-zero block stands in for the payload's.
    """
    _, _, sizes = fec.payload_layout(length)
    errors = []
    for b, (size, count) in enumerate(zip(sizes, counts)):
        block = [0] * (size + fec.RS_PARITY)
        best = None
        for _ in range(tries):
            positions = sorted(rng.choice(len(block), count, replace=False).tolist())
            if b == 0:
                positions[-1] = len(block) - 1 - int(rng.integers(0, fec.RS_PARITY))
                positions = sorted(set(positions))
                if len(positions) != count:
                    continue
            patterns = rng.integers(1, 64, count).tolist()
            received = list(block)
            for position, pattern in zip(positions, patterns):
                received[position] ^= pattern
            gain = len(set(inverse_inputs(received)) - covered)
            if best is None or gain > best[0]:
                best = (gain, positions, patterns, received)
        _, positions, patterns, received = best
        covered |= set(inverse_inputs(received))
        errors += [(b, position, pattern) for position, pattern in zip(positions, patterns)]
    return tuple(errors)


def raw_errors(built):
    sent = built.synthesis.frame.symbols
    return sum((s.position != p) + (s.polarity != q) for s, (p, q, _, _) in zip(built.result.symbols, sent))


def rs_all_corrected(count):
    def accept(builder, built):
        if (built.result.rs_corrected, built.result.rs_failed) != (count, 0):
            return f"rs counts {built.result.rs_corrected}/{built.result.rs_failed}"
        return None
    return accept


# cases


def case_basic(lanes):
    builder = CaseBuilder("basic", [], lanes)
    paths = [(32.0, 1.0), (35.3, 0.3j), (41.7, -0.2 + 0.05j)]
    builder.add(FrameRequest(12, paths, seed=101, gap_beats=200))
    builder.add(FrameRequest(20, paths, seed=102))
    return builder


def case_multipath(lanes):
    # a low PHR threshold lets the one left-out chip move the step count, so the bench sees the exclusion
    writes = TRACKING + [(config.SPAN_PRE, 31), (config.NCO_FREQ_INIT, nco_word(2.7)), (config.PHR_TE_THRESHOLD, 0)]
    builder = CaseBuilder("multipath", writes, lanes)

    def accept(builder, built):
        if built.result.fingers.delay[0] != 31:
            return "finger 0 is not the last tap of the span"
        if not differs_with(builder, built, late_arm_last=rx.WINDOW - 2):
            return "outcome does not depend on the PHR's late-arm exclusion"
        return None

    for index, length in enumerate((16, 24, 32)):
        builder.add(FrameRequest(length, dense_paths, seed=200 + 100 * index, seeds=60, gap_beats=200 if index == 0 else 2000,
                                 cfo_ppm=3.0, noise=9.0, accept=accept))
    return builder


def case_workload(lanes):
    writes = TRACKING + [(config.NCO_FREQ_INIT, nco_word(1.0))]
    builder = CaseBuilder("workload", writes, lanes)
    for index in range(4):
        builder.add(FrameRequest(127, moderate_paths, seed=300 + 100 * index, seeds=30,
                                 gap_beats=200 if index == 0 else 1500, cfo_ppm=1.2, sco_ppm=5.0, noise=4.0))
    return builder


# the payload threshold keeps its reset value, which the frames at 40 ppm check
def case_idle_long(lanes):
    writes = [w for w in TRACKING if w[0] != config.PAY_TE_THRESHOLD] + [(config.NCO_FREQ_INIT, nco_word(2.0))]
    builder = CaseBuilder("idle_long", writes, lanes)
    builder.add(FrameRequest(127, los_paths, seed=400, seeds=20, gap_beats=16000, cfo_ppm=2.0, sco_ppm=10.0,
                             noise=4.0))
    add_drift_frames(builder)
    add_fade_frames(builder)
    return builder


# The crossbar ORs the eight samples of a window row into each unit's share in order, so a bit lost after
# the sixth term is lost for the row's first six samples. ArmRowBit reads the early and late arms with Q bit 6
# of window samples 16 to 21 taken as 0, a fault that the frame with finger 0 at delay 19 must show. Every
# negative Q value down to -64 has that bit set, so a weak signal meets it on about half the reads.
class ArmRowBit(rx.Receiver):
    def window_read(self, samples, index, first, arm=False):
        sample_i, sample_q = super().window_read(samples, index, first, arm)
        if arm:
            offset = np.asarray(index) - first
            hit = (offset >= 16) & (offset <= 21) & (sample_q & 0x40 != 0)
            sample_q = np.where(hit, sample_q - 64, sample_q)
        return sample_i, sample_q


def arm_row_bit_matters(builder, built):
    if built.result.fingers.delay[0] != 19:
        return f"finger 0 at delay {built.result.fingers.delay[0]}"
    expectation, _ = model.frame_outcome(builder.config, built.fields, built.store, built.cir, built.context,
                                         late_writes=built.late, receiver=ArmRowBit)
    if expectation.words() == built.expectation.words():
        return "outcome does not depend on Q bit 6 of the arms' samples 16 to 21"
    return None


# The dead zone's edge on the positive side. 16 err and Z q c are compared in one sum, so a fault in a low
# bit of that sum moves the edge by a small step and shows only where err lies that close to lim. The frame
# with a weak path keeps the timing at the edge: the generator counts the usable symbols whose err is not
# negative and lies within EDGE_MARGIN of lim, and moves the positive edge up and down by EDGE_MARGIN, which
# must change the outcome both ways. Both are in sixteenths, as the sum is.
EDGE_MARGIN = 1024
EDGE_SYMBOLS = 8


def error_above_limit(early, late, ontime, c_on, c_diff, shift, zone, half=False):
    """16 err and 16 err - Z q c of one candidate, by the plan's rules."""
    on = [fec.sat(x >> shift, 10) for x in ontime]
    delta = [fec.sat((e - l) >> shift, 10) for e, l in zip(early, late)]
    power = on[0] * on[0] + on[1] * on[1]
    error = 16 * (delta[0] * on[0] + delta[1] * on[1]) * c_on - (8 if half else 16) * power * c_diff
    return error, error - zone * power * c_on


def positive_edge_moved(move):
    """The model's timing error with the edge for err >= 0 at lim + move."""
    plain = rx.timing_error

    def timing_error(early, late, ontime, c_on, c_diff, shift, zone, half=False):
        error, above = error_above_limit(early, late, ontime, c_on, c_diff, shift, zone, half)
        if error < 0:
            return plain(early, late, ontime, c_on, c_diff, shift, zone, half)
        return 1 if above > move else 0
    return timing_error


def near_positive_edge(builder, built):
    result = built.result
    references = result.references
    scrambler = tx.Scrambler(builder.config.scr_seed)
    near = 0
    stepped = False
    frame_stepped = False
    for symbol in result.symbols:
        _, signs = scrambler.symbol(tx.segment_shape(symbol.k)[1])
        early, late, ontime = (symbol.e1, symbol.l1, symbol.o1) if symbol.position else (symbol.e0, symbol.l0,
                                                                                         symbol.o0)
        if symbol.phr:
            usable = references.phr_valid
            shift = builder.config.phr.pd_shift
        else:
            usable = references.pay_valid and signs[0] == signs[1]
            shift = builder.config.pay.pd_shift
        c_on, c_diff, zone, half = references.rule(symbol.phr, frame_stepped)
        error, above = error_above_limit(early, late, ontime, c_on, c_diff, shift, zone, half)
        if usable and not stepped and error >= 0 and abs(above) <= EDGE_MARGIN:
            near += 1
        stepped = symbol.step != 0
        frame_stepped = frame_stepped or stepped
    if near < EDGE_SYMBOLS:
        return f"{near} usable symbols within {EDGE_MARGIN} of the positive edge"
    for move in (EDGE_MARGIN, -EDGE_MARGIN):
        if not differs_with(builder, built, timing_error=positive_edge_moved(move)):
            return f"outcome does not change with the positive edge moved by {move}"
    return None


def case_timing_steps(lanes):
    writes = TRACKING + [(config.SPAN_PRE, 0), (config.NCO_FREQ_INIT, nco_word(1.5))]
    builder = CaseBuilder("timing_steps", writes, lanes)

    def steps(late):
        def accept(builder, built):
            result = built.result
            if result.fingers.delay[0] != 0:
                return "finger 0 is not the first tap of the span"
            wanted, other = (result.steps_late, result.steps_early) if late else (result.steps_early, result.steps_late)
            if wanted < 2 or other:
                return f"steps {result.steps_early} early, {result.steps_late} late"
            return None
        return accept

    builder.add(FrameRequest(90, los_paths, seed=500, seeds=30, gap_beats=200, cfo_ppm=1.5, sco_ppm=40.0,
                             noise=4.0, accept=steps(True)))
    builder.add(FrameRequest(90, los_paths, seed=550, seeds=30, cfo_ppm=1.5, sco_ppm=-40.0, noise=4.0,
                             accept=steps(False)))

    # the strongest path at tap 499 holds the span at 480, so finger 0 lies at delay 19 and a payload
    # window's early arm reads window samples 20 and 21, the late arm 22 and 23
    builder.add(FrameRequest(20, lambda rng: los_paths(rng, 499), seed=560, seeds=20, cfo_ppm=1.5, noise=4.0,
                             amplitude=24.0, sfd_latency=800, accept=arm_row_bit_matters))

    # a weak path on a tap, drifting at -20 ppm, whose timing error lingers at the dead zone's edges
    builder.add(FrameRequest(40, [(30.0, 1.0)], seed=580, seeds=20, cfo_ppm=1.5, sco_ppm=-20.0, noise=0.5,
                             amplitude=6.0, accept=near_positive_edge))
    return builder


# A reset that lands in the RS decoder's last Berlekamp-Massey iteration, after it has loaded coefficient 2
# of the previous locator into its carry (the payload symbol and extra beats were found on the RTL; the frame's
# outcome does not depend on them). The next frame's first block then has a single error whose first
# syndrome is the inverse of that coefficient, so a carry left over from the aborted block would cancel
# the new locator's constant term.
SMP_RESET_IN_DECODE = (396, 97)
SMP_RESET_ERRORS = ((0, 2, 0x11), (0, 20, 0x2B), (0, 41, 0x05), (0, 60, 0x3C))


def cancelling_error(aborted_errors, aborted_length, length, position):
    _, _, sizes = fec.payload_layout(aborted_length)
    block = [0] * (sizes[0] + fec.RS_PARITY)
    for _, symbol, pattern in aborted_errors:
        block[symbol] ^= pattern
    steps, _ = berlekamp_massey_steps(block)
    carry = steps[fec.RS_PARITY - 1][1][2]
    _, _, sizes = fec.payload_layout(length)
    top = sizes[0] + fec.RS_PARITY - 1
    return (0, position, fec.gf_div(1, fec.gf_mul(carry, fec.gf_pow(top - position))))


# the reset falls about 70 core cycles after the last PHR window's read
PHR_OPEN_RESET_BEATS = 187


def counted_at_once(builder, built):
    """The frame's expectation from a design that counts payload symbol 0 as soon as it is decided."""
    first = built.result.symbols[tx.PHR_SYMBOLS]
    frequency = (first.f + (first.error << builder.config.pay.ki_shift)) & 0xFFFFFFFF
    return replace(built.expectation, nco_freq=frequency)


def reset_before_phr_accepted(builder, built):
    first, last = model.abort_after_phr_read(built.fields, built.result, built.context)
    if not (model.PHR_RESET_CYCLES[0] <= first and last <= model.PHR_RESET_CYCLES[1]):
        return f"abort {first:.1f} to {last:.1f} cycles after the last PHR window's read"
    expectation = built.expectation
    if expectation.last_length or expectation.byte_words or not built.result.phr_ok:
        return "not a good PHR ended before its acceptance"
    _, _, before = model.phr_state(builder.config, built.result.symbols[:tx.PHR_SYMBOLS - 1])
    if before == expectation.nco_freq:
        return "PHR symbol 20 leaves NCO_FREQ unchanged"
    if counted_at_once(builder, built).words() == expectation.words():
        return "payload symbol 0 leaves NCO_FREQ unchanged"
    return None


def case_smp_reset(lanes):
    writes = TRACKING + [(config.NCO_FREQ_INIT, nco_word(1.0))]
    builder = CaseBuilder("smp_reset", writes, lanes)
    builder.add(FrameRequest(60, los_paths, seed=600, seeds=20, gap_beats=200, cfo_ppm=1.0, noise=4.0,
                             smp_reset_symbol=tx.PHR_SYMBOLS + 470, status=model.STATUS_SMP_RESET))
    builder.add(FrameRequest(20, los_paths, seed=650, seeds=20, gap_beats=300, cfo_ppm=1.0, noise=4.0))

    # a reset while the RS decoder works on the first block's four errors, then a frame whose first block
    # starts the decoder from the aborted one's state
    builder.add(FrameRequest(60, los_paths, seed=660, seeds=20, gap_beats=2000, cfo_ppm=1.0, noise=4.0,
                             rs_errors=SMP_RESET_ERRORS, smp_reset_symbol=tx.PHR_SYMBOLS + SMP_RESET_IN_DECODE[0],
                             smp_reset_offset=SMP_RESET_IN_DECODE[1], status=model.STATUS_SMP_RESET))
    builder.add(FrameRequest(20, los_paths, seed=680, seeds=20, gap_beats=300, cfo_ppm=1.0, noise=4.0,
                             rs_errors=(cancelling_error(SMP_RESET_ERRORS, 60, 20, 10),), accept=rs_all_corrected(1)))

    # a reset after the PHR's last decision and before its acceptance, then a frame that decodes
    builder.add(FrameRequest(20, los_paths, seed=690, seeds=20, gap_beats=2000, cfo_ppm=3.0, noise=4.0,
                             smp_reset_symbol=tx.PHR_SYMBOLS - 1, smp_reset_offset=PHR_OPEN_RESET_BEATS,
                             status=model.STATUS_SMP_RESET, accept=reset_before_phr_accepted))
    builder.add(FrameRequest(20, los_paths, seed=720, seeds=20, gap_beats=300, cfo_ppm=1.0, noise=4.0))
    return builder


# the last of three PAY_LOOP writes counts; it differs from the reset value and from TRACKING
CORE_RESET_PAY_LOOP = [0x07081407, 0x06091306, 0x07091307]


def case_core_reset(lanes):
    writes = [w for w in TRACKING if w[0] != config.PAY_LOOP] + [(config.PAY_LOOP, v) for v in CORE_RESET_PAY_LOOP]
    builder = CaseBuilder("core_reset", writes, lanes)

    def accept(builder, built):
        if not differs_with(builder, built, writes=[(config.PAY_LOOP, config.PAY_GAINS.register)]):
            return "outcome does not depend on PAY_LOOP"
        return None

    builder.add(FrameRequest(20, los_paths, seed=700, seeds=20, gap_beats=200, cfo_ppm=3.0, noise=4.0,
                             core_reset_symbol=10, status=model.STATUS_DROPPED))
    builder.add(FrameRequest(20, los_paths, seed=750, seeds=20, gap_beats=0, cfo_ppm=3.0, sco_ppm=20.0, noise=4.0,
                             accept=accept))
    return builder


HCLK_RESET_GAINS = [
    (config.PHR_LOOP, 0x0A09150A),
    (config.PAY_LOOP, 0x07091307),
    (config.PHR_TE_THRESHOLD, 3),
    (config.PAY_TE_THRESHOLD, 15),
    (config.NCO_FREQ_INIT, nco_word(2.5)),
]


def case_hclk_reset(lanes):
    builder = CaseBuilder("hclk_reset", list(HCLK_RESET_GAINS), lanes)
    defaults = [(config.PHR_LOOP, config.PHR_GAINS.register), (config.PAY_LOOP, config.PAY_GAINS.register),
                (config.PHR_TE_THRESHOLD, config.PHR_GAINS.te_threshold),
                (config.PAY_TE_THRESHOLD, config.PAY_GAINS.te_threshold), (config.NCO_FREQ_INIT, 0)]

    def accept(builder, built):
        if not differs_with(builder, built, writes=defaults):
            return "outcome does not depend on the written gains"
        return None

    builder.add(FrameRequest(24, los_paths, seed=800, seeds=20, gap_beats=200, cfo_ppm=3.0, sco_ppm=15.0, noise=4.0,
                             hclk_reset_symbol=tx.PHR_SYMBOLS + 60, accept=accept))
    builder.add(FrameRequest(20, los_paths, seed=850, seeds=20, cfo_ppm=3.0, sco_ppm=15.0, noise=4.0, accept=accept))
    return builder


# Code bits inverted in a frame whose soft values saturate. Each inverted group leaves the decoder between
# two paths whose metrics are equal or a few units apart, which it settles towards the sent bits; decoded with
# the other tie rule, or with any one soft value clipped at 126 instead of 127 on one side, some group comes
# out wrong and the RS counts change. A changed rule is "tie", or a soft value (0 soft_pos, 1 soft_pol) and
# the limit that replaces 127 or -127.
DECODER_RULES = ("tie", (0, 126), (0, -126), (1, 126), (1, -126))


class UpperWinsTies(fec.Viterbi):
    """The decoder with x = 1 winning a tie."""

    def step(self, soft_pos, soft_pol, last=False):
        metrics = [0] * 4
        survivors = [0] * 4
        for state in range(4):
            b = state >> 1
            c = state & 1
            best = None
            for x in (0, 1):
                branch = (soft_pos if b ^ c ^ x else -soft_pos) + (soft_pol if b ^ x else -soft_pol)
                candidate = self.metrics[2 * c + x] + branch
                if best is None or candidate >= best:
                    best = candidate
                    winner = 2 * c + x
            metrics[state] = best
            survivors[state] = ((self.survivors[winner] << 1) | b) & 0xFFFF
        self.metrics = [m - metrics[0] for m in metrics]
        self.survivors = survivors
        if self.symbol >= 15:
            best_state = max(range(4), key=lambda s: (self.metrics[s], -s))
            self.bits.append((self.survivors[best_state] >> 15) & 1)
        if last:
            self.bits += [(self.survivors[0] >> i) & 1 for i in range(14, 1, -1)]
        self.symbol += 1


def viterbi_bits(soft, rule=None):
    """Decoded bits of one segment's soft values, under the plan's rules or one rule changed."""
    decoder = UpperWinsTies() if rule == "tie" else fec.Viterbi()
    for index, values in enumerate(soft):
        values = list(values)
        if rule not in (None, "tie"):
            which, limit = rule
            values[which] = min(values[which], limit) if limit > 0 else max(values[which], limit)
        decoder.step(*values, last=index == len(soft) - 1)
    return decoder.bits


def payload_soft(result):
    return [(s.soft_pos, s.soft_pol) for s in result.symbols if not s.phr]


def decoder_flips(builder, request):
    """Groups of inverted code bits, chosen on the frame sent without them, that make every rule matter."""
    clean = builder.build(request, request.seed)
    soft = payload_soft(clean.result)
    sent = viterbi_bits(soft)
    rng = np.random.default_rng(request.seed)
    chosen = []
    covered = set()
    for _ in range(4000):
        if len(covered) == len(DECODER_RULES):
            break
        first = int(rng.integers(16, len(soft) - 48))
        if any(abs(first - k) < 48 for k, _ in chosen):
            continue
        size = int(rng.integers(2, 5))
        group = sorted({(first + int(rng.integers(0, 8)), int(rng.integers(0, 2))) for _ in range(size)})
        trial = [list(values) for values in soft]
        for k, bit in chosen + group:
            trial[k][bit] = -trial[k][bit]
        if viterbi_bits(trial) != sent:
            continue
        gained = {rule for rule in DECODER_RULES if rule not in covered and viterbi_bits(trial, rule) != sent}
        if gained:
            chosen += group
            covered |= gained
    if len(covered) != len(DECODER_RULES):
        raise SystemExit("errors: no inverted code bits make every decoder rule matter")
    return tuple((tx.PHR_SYMBOLS + k, bit) for k, bit in chosen)


def decoder_rules_matter(builder, built):
    result = built.result
    for rule in DECODER_RULES:
        payload, blocks = fec.rs_decode_payload(viterbi_bits(payload_soft(result), rule), result.length)
        outcome = (payload, sum(b.corrected for b in blocks), sum(1 for b in blocks if b.failed))
        if outcome == (result.payload, result.rs_corrected, result.rs_failed):
            return f"decoder rule {rule} leaves the outcome unchanged"
    if result.rs_corrected:
        return f"{result.rs_corrected} RS symbols corrected"
    return None


# payload length and symbol errors in each of its blocks
RS_CORRECTABLE = [(127, (4, 3, 4, 1)), (127, (2, 4, 4, 4)), (100, (4, 4, 3)), (100, (1, 4, 4))]


def case_errors(lanes):
    writes = TRACKING + [(config.NCO_FREQ_INIT, nco_word(1.0))]
    builder = CaseBuilder("errors", writes, lanes)

    # the two inverted bits are L bits 0 and 1 of L = 3, so the received length is 0 however it is read
    builder.add(FrameRequest(3, los_paths, seed=900, seeds=10, gap_beats=200, cfo_ppm=1.0, noise=4.0,
                             phr_flips=(2, 3), status=model.STATUS_BAD_PHR))

    def rs_counts(builder, built):
        if (built.result.rs_corrected, built.result.rs_failed) != (2, 1):
            return f"rs counts {built.result.rs_corrected}/{built.result.rs_failed}"
        return None

    errors = tuple((0, symbol, pattern) for symbol, pattern in
                   ((3, 0x15), (11, 0x3F), (19, 0x01), (27, 0x22), (40, 0x0C), (52, 0x31))) + ((1, 5, 0x2A), (1, 17, 0x07))
    builder.add(FrameRequest(60, los_paths, seed=920, seeds=10, cfo_ppm=1.0, noise=4.0, rs_errors=errors,
                             status=model.STATUS_RS_FAIL, accept=rs_counts))
    builder.add(FrameRequest(20, los_paths, seed=940, seeds=10, cfo_ppm=1.0, noise=4.0, sfd_latency=1900,
                             status=model.STATUS_LATE_SFD))
    builder.add(FrameRequest(20, los_paths, seed=960, seeds=10, cfo_ppm=1.0, noise=4.0))

    # double errors that pass for single ones: L bits 0 and 1 (Hamming positions 6 and 7) give syndrome 1,
    # a check-bit error, and L bit 0 with the header extension bit (positions 6 and 15) give syndrome 9,
    # L bit 2; taken as single errors they would give L = 15 and L = 9
    for flips, seed in (((2, 3), 1000), ((2, 10), 1010)):
        builder.add(FrameRequest(12, los_paths, seed=seed, seeds=10, cfo_ppm=1.0, noise=4.0, phr_flips=flips,
                                 status=model.STATUS_BAD_PHR))

    # every block with one to four symbol errors, message and parity, together addressing most of the
    # decoder's inverse table
    covered = set()
    for index, (length, counts) in enumerate(RS_CORRECTABLE):
        errors = covering_errors(np.random.default_rng(1100 + index), length, counts, covered)
        builder.add(FrameRequest(length, los_paths, seed=1200 + 20 * index, seeds=10, cfo_ppm=1.0, noise=4.0,
                                 rs_errors=errors, accept=rs_all_corrected(sum(counts))))
    print(f"errors: the correctable RS frames invert {len(covered)} of the 63 nonzero values")

    # at this amplitude the soft values lie at or next to their limit of 127
    saturated = FrameRequest(40, los_paths, seed=1280, gap_beats=300, cfo_ppm=1.0, noise=2.0, amplitude=115.0,
                             accept=decoder_rules_matter)
    builder.add(replace(saturated, coded_flips=decoder_flips(builder, saturated)))
    add_bad_phr_frames(builder)
    add_renewal_sweep(builder)
    add_end_cycle_frames(builder)
    return builder


# A bad PHR ends the frame after PHR symbol 20 (plan, Frame control), so it decides no payload symbol: PAY_SYMBOLS
# and COMB_CYCLES keep their values, and NCO_FREQ and TIMING_STEPS are what symbol 20 left. That state is summed
# here by the plan's rules from the decisions in the model's trace and held against the frame's expectations.
PHR_POSITIONS = (3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17, 18)


def phr_kind(bits):
    """Why 19 PHR bits make a bad PHR by the plan's SECDED table and fields, or None for a good PHR."""
    data = list(bits[:13])
    syndrome = 0
    for i in range(5):
        recomputed = 0
        for bit, position in zip(data, PHR_POSITIONS):
            if position >> i & 1:
                recomputed ^= bit
        syndrome |= (recomputed ^ bits[13 + i]) << i
    odd = sum(bits) % 2
    if syndrome and not odd:
        return "uncorrectable"
    if odd and syndrome & (syndrome - 1):
        if syndrome not in PHR_POSITIONS:
            return "uncorrectable"
        data[PHR_POSITIONS.index(syndrome)] ^= 1
    if data[0] + 2 * data[1] != 1:
        return "rate"
    if not any(data[2:9]):
        return "length"
    return None


def phr_end_state(config, built):
    """Early steps, late steps and NCO frequency after PHR symbol 20 of a frame with a bad PHR."""
    result = built.result
    if [s.k for s in result.symbols] != list(range(tx.PHR_SYMBOLS)):
        raise SystemExit(f"the model decides symbols {[s.k for s in result.symbols]} of a frame with a bad PHR")
    early, late, frequency = model.phr_state(config, result.symbols)
    state = (early, late, frequency)
    expected = (built.expectation.steps_early, built.expectation.steps_late, built.expectation.nco_freq)
    if state != (result.steps_early, result.steps_late, result.nco_freq) or state != expected:
        model_state = (result.steps_early, result.steps_late, result.nco_freq)
        raise SystemExit(f"PHR end state {state} by the plan, {model_state} by the model, {expected} expected")
    return state


def check_phr_ends(builder):
    for built in builder.frames:
        if built.expectation.status == model.STATUS_BAD_PHR:
            phr_end_state(builder.config, built)


def accepted_result(builder, built):
    """The model's result of the frame as if its PHR had been accepted.

    The frame is run at the nominal core_clk, whose schedule keeps a whole payload from the ring's limit.
    """
    length = len(built.synthesis.frame.payload)
    decode = fec.phr_decode
    fec.phr_decode = lambda bits: (True, length, fec.PHR_OK)
    try:
        _, result = model.frame_outcome(builder.config, replace(built.fields, core_period_ps=0, period_from_beat=0),
                                        built.store, built.cir, built.context, late_writes=built.late)
    finally:
        fec.phr_decode = decode
    return result


def first_payload_frequency(builder, built):
    """NCO_FREQ after payload symbol 0 decided with the payload gains, as if the PHR had been accepted."""
    first = accepted_result(builder, built).symbols[tx.PHR_SYMBOLS]
    return (first.f + (first.error << builder.config.pay.ki_shift)) & 0xFFFFFFFF


def bad_phr(kind, stepped=False):
    """Accept a frame whose PHR is bad for this reason as sent and as decoded, whose NCO_FREQ would move if
    payload symbol 0 were decided, and, when stepped, whose PHR steps the window."""
    def accept(builder, built):
        sent = phr_kind(built.synthesis.frame.phr_bits)
        received = phr_kind(built.result.phr_bits)
        if (sent, received) != (kind, kind):
            return f"PHR sent as {sent}, decoded as {received}"
        early, late, frequency = phr_end_state(builder.config, built)
        if stepped and not early + late:
            return "no step in the PHR"
        if first_payload_frequency(builder, built) == frequency:
            return "payload symbol 0 leaves NCO_FREQ unchanged"
        return None
    return accept


# one path with a carrier offset, so that every decision moves the NCO; each PHR is followed
# by the 4 payload bytes that it would announce if it were good. Two frames put the path 0.3 sample off the grid
# with a sample-clock offset of 40 ppm, so that the PHR steps the window.
BAD_PHR_PATHS = [(30.0, 1.0)]
BAD_PHR_DRIFT = dict(paths=[(30.3, 1.0)], sco_ppm=40.0)


def add_bad_phr_frames(builder):
    frame = FrameRequest(4, BAD_PHR_PATHS, seed=0, seeds=10, cfo_ppm=3.0, noise=1.0, status=model.STATUS_BAD_PHR)

    # L bit 2 and the ranging bit inverted: even parity, syndrome 9 ^ 14
    builder.add(replace(frame, seed=1800, phr_flips=(4, 9), accept=bad_phr("uncorrectable")))
    builder.add(replace(frame, seed=1820, phr_fields={"length": 4, "rate": 0}, **BAD_PHR_DRIFT,
                        accept=bad_phr("rate", stepped=True)))
    builder.add(replace(frame, seed=1840, phr_fields={"length": 4, "rate": 3}, accept=bad_phr("rate")))
    builder.add(replace(frame, seed=1860, phr_fields={"length": 0}, **BAD_PHR_DRIFT,
                        accept=bad_phr("length", stepped=True)))
    builder.add(replace(frame, seed=1880, status=model.STATUS_OK))


# Bad PHRs at core_clk 100 MHz, where the samples hold the fetch back through the PHR and payload symbol 0, read
# ahead, is decided before the verdict. The renewal that carries the frame end must show PHR symbol 20's NCO_FREQ,
# and the bench reads it on irq. Its snapshot can be taken in the cycle after the end, and at these clocks the RTL
# takes one every 160 ns. The frames are equal in length and timing, and each starts 9.5 ns later against that
# period than the one before, so that the sweep puts the end once in each of its 16 cycles.
SWEEP_FRAMES = 18
SWEEP_GAP_BEATS = 98
SWEEP_CORE_PS = 10000
RENEWAL_PS = 160000
SWEEP_KINDS = (("uncorrectable", dict(phr_flips=(4, 9))), ("rate", dict(phr_fields={"length": 4, "rate": 3})),
               ("length", dict(phr_fields={"length": 0})), ("rate", dict(phr_fields={"length": 4, "rate": 0})))


def last_phr_offset(built):
    return built.result.symbols[tx.PHR_SYMBOLS - 1].start - built.context.first_sample


def swept(kind, first):
    """A bad PHR as bad_phr accepts it, with no step and the sweep's length and last PHR window."""
    def accept(builder, built):
        problem = bad_phr(kind)(builder, built)
        if problem:
            return problem
        if built.result.steps_early or built.result.steps_late:
            return "the PHR steps the window"
        if first and (built.fields.n_beats, last_phr_offset(built)) != (first.fields.n_beats, last_phr_offset(first)):
            return "length or last PHR window differs from the sweep's first frame"
        return None
    return accept


def add_renewal_sweep(builder):
    first = None
    for index in range(SWEEP_FRAMES):
        kind, fields = SWEEP_KINDS[index % len(SWEEP_KINDS)]
        built = builder.add(FrameRequest(4, BAD_PHR_PATHS, seed=3000 + 20 * index, seeds=10,
                                         gap_beats=SWEEP_GAP_BEATS, cfo_ppm=3.0, noise=1.0,
                                         core_period_ps=SWEEP_CORE_PS, status=model.STATUS_BAD_PHR,
                                         accept=swept(kind, first), **fields))
        first = first or built
    step = round((first.fields.n_beats + SWEEP_GAP_BEATS) * model.SMP_PERIOD_NS * 1000) % RENEWAL_PS
    if not 0 < step < SWEEP_CORE_PS or (SWEEP_FRAMES - 1) * step < RENEWAL_PS:
        raise SystemExit(f"errors: the sweep steps {step} ps a frame against the status renewal")


# Bad PHRs whose frame ends in the very cycle in which payload symbol 0 is decided, the order that the interface
# leaves free (Requests that meet). NCO_FREQ must still hold one value from the end to the next frame. The
# bench starts core_clk CORE_ALIGN_PS after the frame's first beat, so every core_clk edge of the frame follows
# from the beats. At this period the samples hold back the fetch at both windows that set the two cycles: the
# second window of PHR symbol 20, which sets the end, and the second window of payload symbol 0, which sets the
# decision.
END_CYCLE_CORE_PS = 6009
CORE_ALIGN_PS = 30000
SMP_PS = 8012
EDGE_MARGIN_PS = 1000

# RTL latencies at LANES = 4, measured with a probe of the fetch, the decision and the frame end: a window is
# issued at the fourth rising core_clk edge after the beat count that completes it moves, which is one sample
# clock after its last beat is taken; a bad PHR ends its frame 84 cycles after the issue of PHR symbol 20's
# second window; a payload symbol whose second window is issued with the lanes free is decided 21 cycles later,
# and the lanes start on a window 8 cycles after its issue.
ISSUE_RISE = 4
END_AFTER_ISSUE = 84
DECIDED_AFTER_ISSUE = 21
COMBINE_AFTER_ISSUE = 8
END_CYCLE_LANES = 4

# the SFD event can leave the fetch this many samples behind (Sample ring)
SFD_LAG_SAMPLES = 1920


def issue_rise(built, window_start, period_ps):
    """Rising core_clk edge of the frame (0 for the aligned one) at which a window waiting for its samples is
    issued, or None when the beat count moves within EDGE_MARGIN_PS of an edge."""
    beats = -(-(window_start + rx.WINDOW) // model.BEAT_SAMPLES) - built.context.first_sample // model.BEAT_SAMPLES
    after = beats * SMP_PS - CORE_ALIGN_PS
    first = after // period_ps + 1
    if min(after - (first - 1) * period_ps, first * period_ps - after) < EDGE_MARGIN_PS:
        return None
    return first + ISSUE_RISE - 1


def decided_at_end(kind):
    """A bad PHR as swept accepts it, whose frame ends in the cycle of payload symbol 0's decision."""
    def accept(builder, built):
        problem = swept(kind, None)(builder, built)
        if problem:
            return problem
        if builder.lanes != END_CYCLE_LANES:
            return f"the latencies are measured at LANES = {END_CYCLE_LANES}"
        period = built.fields.core_period_ps & ~cases.CORE_ALIGNED
        if not built.fields.core_period_ps & cases.CORE_ALIGNED:
            return "core_clk is not aligned to the first beat"

        # the fetch makes up the SFD event's lag in 18 PHR symbols, so it waits for samples from symbol 19 on
        symbol_ps = tx.PHR_NSYM // model.BEAT_SAMPLES * SMP_PS
        phr_lanes = 16 * -(-rx.FINGERS // builder.lanes)
        pay_lanes = 2 * -(-rx.FINGERS // builder.lanes)
        if 18 * (symbol_ps - 2 * phr_lanes * period) < SFD_LAG_SAMPLES // model.BEAT_SAMPLES * SMP_PS:
            return "the fetch may still lag the samples at PHR symbol 20"

        phr = built.result.symbols[tx.PHR_SYMBOLS - 1]
        pay = accepted_result(builder, built).symbols[tx.PHR_SYMBOLS]
        rises = [issue_rise(built, phr.start - 1, period),
                 issue_rise(built, phr.start + tx.PHR_NSYM // 2 - 1, period),
                 issue_rise(built, pay.start - 2, period),
                 issue_rise(built, pay.start + tx.PAY_NSYM // 2 - 2, period)]
        if None in rises:
            return "a window's beat count moves too close to a core_clk edge"
        phr_first, phr_second, pay_first, pay_second = rises

        # the lanes are free at each issue: PHR symbol 20's first window is done before its second is issued, and
        # both windows before payload symbol 0's second one
        if phr_second < phr_first + COMBINE_AFTER_ISSUE + phr_lanes:
            return "PHR symbol 20's second window waits for the lanes"
        lanes_free = max(phr_second + COMBINE_AFTER_ISSUE + phr_lanes, pay_first + COMBINE_AFTER_ISSUE) + pay_lanes
        if pay_second + COMBINE_AFTER_ISSUE < lanes_free:
            return "payload symbol 0's second window waits for the lanes"

        end = phr_second + END_AFTER_ISSUE
        decided = pay_second + DECIDED_AFTER_ISSUE
        if decided != end:
            return f"payload symbol 0 is decided {decided - end} cycles after the frame end"
        return None
    return accept


def add_end_cycle_frames(builder):
    period = END_CYCLE_CORE_PS | cases.CORE_ALIGNED
    for index, (kind, fields) in enumerate(SWEEP_KINDS):
        builder.add(FrameRequest(4, BAD_PHR_PATHS, seed=3400 + 20 * index, seeds=10, gap_beats=SWEEP_GAP_BEATS,
                                 cfo_ppm=3.0, noise=1.0, core_period_ps=period, status=model.STATUS_BAD_PHR,
                                 accept=decided_at_end(kind), **fields))


def case_overflow(lanes):
    writes = TRACKING + [(config.NCO_FREQ_INIT, nco_word(1.0))]
    builder = CaseBuilder("overflow", writes, lanes)
    # at 40 MHz the CIR writes take about 1,600 beats, so the SFD event comes later; the outcome must not
    # depend on the combiner's width, which differs between the netlists of this RTL
    builder.add(FrameRequest(12, los_paths, seed=1000, seeds=10, gap_beats=200, sfd_at_beat=1700, cfo_ppm=1.0,
                             noise=4.0, core_period_ps=25000, status=model.STATUS_RING_OVERFLOW,
                             accept=same_at_lanes((4, 5, 6))))
    # at 40 MHz the release count advances more slowly than the samples arrive, even between frames, so it
    # falls about 10,000 samples behind by the next frame's first beat; at the normal clock it catches up in
    # about 2,700 beats, before the SFD event
    builder.add(FrameRequest(100, los_paths, seed=1020, seeds=10, gap_beats=200, sfd_at_beat=3400, cfo_ppm=1.0,
                             noise=4.0, mac_hold=1, status=model.STATUS_FIFO_OVERFLOW))
    builder.add(FrameRequest(12, los_paths, seed=1040, seeds=10, gap_beats=3000, cfo_ppm=1.0, noise=4.0))

    # the MAC stops in mid-payload after 20 bytes: the decoder never waits for the FIFO, so the frame ends on
    # the 85th byte as a FIFO overflow, and the next frame must still find its samples where they were
    builder.add(FrameRequest(100, los_paths, seed=1060, seeds=10, gap_beats=200, cfo_ppm=1.0, noise=4.0,
                             mac_hold=cases.HOLD + 20 * cases.HOLD_TAKEN, status=model.STATUS_FIFO_OVERFLOW))
    builder.add(FrameRequest(12, los_paths, seed=1080, seeds=10, gap_beats=3000, cfo_ppm=1.0, noise=4.0))

    # core_clk falls to 40 MHz at payload symbol 470, after the first RS block's 41 bytes have left, and the
    # ring overflows about 20 symbols later, long before the second block is decoded; the 41 bytes stay sent
    # and a 0x00 byte with mac_last and mac_err closes the frame. The next SFD event waits at the normal clock
    # until the release count has caught up.
    def first_block_sent(builder, built):
        if built.expectation.entered != 41:
            return f"{built.expectation.entered} bytes leave before the overflow"
        return same_at_lanes((4, 5, 6))(builder, built)

    builder.add(FrameRequest(60, los_paths, seed=1400, seeds=10, gap_beats=200, cfo_ppm=1.0, noise=4.0,
                             core_period_ps=25000, period_from_symbol=tx.PHR_SYMBOLS + 470,
                             status=model.STATUS_RING_OVERFLOW, accept=first_block_sent))
    builder.add(FrameRequest(12, los_paths, seed=1420, seeds=10, gap_beats=200, sfd_at_beat=1700, cfo_ppm=1.0,
                             noise=4.0))
    return builder


# One clean path at a sample-clock offset of 40 ppm, the plan's design point for the payload timing loop, with the
# chip pulses whose opposite-sign two-chip bursts fade earliest. The window must step before they fade, so that every
# 127-byte frame decodes with no RS correction. The payload threshold keeps its reset value, and a frame is written
# only when a threshold of 19 would need a correction or lose it.
DRIFT_PULSES = (("triangular", 40.0), ("triangular", -40.0), ("root_raised_cosine", 40.0),
                ("root_raised_cosine", -40.0))
DRIFT_OLD_THRESHOLD = 19


def threshold_outcome(builder, built, threshold):
    alternative = builder.config.write(config.PAY_TE_THRESHOLD, threshold)
    expectation, _ = model.frame_outcome(alternative, built.fields, built.store, built.cir, built.context,
                                         late_writes=built.late)
    return expectation


def steps_before_fade(builder, built):
    if built.result.rs_corrected or built.result.rs_failed:
        return f"rs counts {built.result.rs_corrected}/{built.result.rs_failed}"
    if any(offset == config.PAY_TE_THRESHOLD for offset, _ in builder.writes):
        raise SystemExit(f"{builder.name}: the frames at 40 ppm need the reset value of PAY_TE_THRESHOLD")
    if builder.config.pay.te_threshold == DRIFT_OLD_THRESHOLD:
        return f"the payload threshold is {DRIFT_OLD_THRESHOLD}"
    old = threshold_outcome(builder, built, DRIFT_OLD_THRESHOLD)
    if old.status == model.STATUS_OK and not old.rs_corrected:
        return f"a payload threshold of {DRIFT_OLD_THRESHOLD} decodes it without a correction too"
    return None


def add_drift_frames(builder):
    for index, (pulse, sco_ppm) in enumerate(DRIFT_PULSES):
        builder.add(FrameRequest(127, [(30.0, 1.0)], seed=2000 + 20 * index, seeds=10, gap_beats=1500, cfo_ppm=1.0,
                                 sco_ppm=sco_ppm, noise=0.3, pulse=pulse, accept=steps_before_fade))


# The same frames with the path between two samples, where the fade comes earlier: 0.2 and 0.3 sample past a tap
# at +40 ppm, the mirror positions at -40 ppm, and 0.25 past a tap at +20 ppm with its mirror at -20 ppm, where the
# PHR drifts too little to step. The fade is the timing error at which the on-time value of an
# opposite-sign burst, combined over the frame's own fingers, passes zero. Every payload symbol must be combined
# ahead of it, and the frame must decode with no RS correction.
FADE_PATHS = ((30.2, 40.0), (30.3, 40.0), (30.8, -40.0), (30.7, -40.0), (30.25, 20.0), (30.75, -20.0))


def opposite_burst(pulse, distance):
    return 2.0 * pulse(distance) - pulse(distance - 1.0) - pulse(distance + 1.0)


def fade_errors(fingers, delay, pulse):
    """Timing errors, late and early, at which an opposite-sign burst over these fingers fades."""
    address = fingers.span_start + fingers.delay
    weight = fingers.weight_i + 1j * fingers.weight_q
    projected = np.real(weight * np.conj(weight[0])) / abs(weight[0])
    errors = np.arange(0.0, 1.5, 0.001)
    fades = []
    for sign in (1.0, -1.0):
        value = np.array([np.sum(projected * opposite_burst(pulse, address - delay - sign * t)) for t in errors])
        passed = np.nonzero(value <= 0.0)[0]
        if not len(passed):
            raise SystemExit(f"no fade within {errors[-1]} sample for a path at {delay}")
        fades.append(sign * errors[passed[0]])
    return tuple(fades)


def payload_errors(result, delay, sco_ppm):
    """Timing error of each payload symbol's windows against the CIR, in samples (positive: signal late)."""
    errors = []
    for s in result.symbols[tx.PHR_SYMBOLS:]:
        chip = s.start - result.base - s.toff
        errors.append((chip + delay) * sco_ppm * 1e-6 - s.toff)
    return np.array(errors)


def ahead_of_fade(delay, sco_ppm, pulse):
    def accept(builder, built):
        result = built.result
        late, early = fade_errors(result.fingers, delay, channel.PULSES[pulse])
        errors = payload_errors(result, delay, sco_ppm)
        problems = []
        if result.status != rx.STATUS_OK or result.rs_corrected or result.rs_failed:
            problems.append(f"status {result.status}, rs counts {result.rs_corrected}/{result.rs_failed}")
        beyond = np.nonzero((errors >= late) | (errors <= early))[0]
        if len(beyond):
            problems.append(f"{len(beyond)} payload symbols past the fade ({early:.3f}, {late:.3f}) from payload "
                            f"symbol {beyond[0]}, error {errors.min():.3f} to {errors.max():.3f}")
        return "; ".join(problems) or None
    return accept


def add_fade_frames(builder):
    for index, (delay, sco_ppm) in enumerate(FADE_PATHS):
        builder.add(FrameRequest(127, [(delay, 1.0)], seed=2100 + 20 * index, seeds=10, gap_beats=1500, cfo_ppm=1.0,
                                 sco_ppm=sco_ppm, noise=0.3, pulse="root_raised_cosine",
                                 accept=ahead_of_fade(delay, sco_ppm, "root_raised_cosine")))


def case_carrier(lanes):
    writes = TRACKING + [(config.NCO_FREQ_INIT, nco_word(9.0))]
    builder = CaseBuilder("carrier", writes, lanes)
    builder.add(FrameRequest(40, los_paths, seed=1100, seeds=20, gap_beats=200, cfo_ppm=12.0, sco_ppm=8.0, noise=4.0))
    builder.add(FrameRequest(60, moderate_paths, seed=1150, seeds=30, cfo_ppm=11.0, sco_ppm=-8.0, noise=4.0))
    return builder


# CIR writes that meet the finger selector's reads. Each write is placed against the read schedule of the
# writes before it: at the SFD event, on a read's own cycle, in the idle cycles between the phases and just
# before or after a reference read. Taps are turned by a quarter turn or scaled down, so that no weight leaves
# 8 bits, and the junk taps lie outside every tap that the selection reads.
JUNK = (32767, 32767)


def rotated(tap):
    return (-tap[1], tap[0])


def scaled(tap, factor):
    return (int(tap[0] * factor), int(tap[1] * factor))


def outside(span_start, index):
    return (span_start + 200 + 7 * index) % 512


def colliding_writes(cir, span_pre):
    writes = []

    def cycles():
        return rx.select_with_writes(cir, span_pre, writes)[2]

    fingers = rx.select_fingers(cir, span_pre)
    span_start = fingers.span_start
    finger_taps = [e[1] for e in fingers.entries]
    a0 = finger_taps[0]
    weak = next(a for a in range(span_start + 31, span_start, -1) if a not in finger_taps)

    # at the event and the cycle after, ahead of every read; then four writes that hold the span reads
    writes.append((0, weak, scaled(rotated(cir[a0]), 0.3)))
    writes.append((1, finger_taps[1], rotated(cir[finger_taps[1]])))
    writes += [(cycle, outside(span_start, cycle), JUNK) for cycle in range(6, 10)]

    # on the cycle of a span read, which then waits and sees it
    cycle = next(c for c, a in cycles() if a == finger_taps[2])
    writes.append((cycle, finger_taps[2], rotated(cir[finger_taps[2]])))

    # between the span reads and the finger reads: the rank stays, the weight changes
    last_span = cycles()[rx.SPAN - 1][0]
    writes.append((last_span + 2, finger_taps[3], rotated(cir[finger_taps[3]])))

    # every other cycle through the finger reads
    first_finger = last_span + rx.FINGER_READ_GAP
    writes += [(first_finger + 2 * k, outside(span_start, 20 + k), JUNK) for k in range(6)]

    # reference reads: just after the read of a0 - 1, just before that of a0 + 1, and on the cycle of a0 + 2
    references = cycles()[rx.SPAN + rx.FINGERS:]
    writes.append((references[1][0] + 1, a0 - 1, scaled(cir[a0], 0.15)))
    writes.append((references[3][0] - 1, a0 + 1, scaled(cir[a0], 0.15)))
    references = cycles()[rx.SPAN + rx.FINGERS:]
    writes.append((references[4][0], a0 + 2, scaled(cir[a0], 0.15)))

    # the last cycle of the selection, whose write counts towards no span; counted, it would outweigh the
    # next frame's peak
    last = cycles()[-1][0]
    writes.append((last + rx.SELECTION_TAIL - 1, outside(span_start, 40), JUNK))
    return sorted(writes)


def seen_by_selection(cir, span_pre, writes, write):
    """True when the selection reads the tap of this write after it."""
    _, _, cycles = rx.select_with_writes(cir, span_pre, writes)
    return any(address == write[1] and cycle > write[0] for cycle, address in cycles)


def repeated_writes(cir, span_pre):
    """The span and the taps beside it written again, unchanged, from the first read's cycle on."""
    span_start = rx.select_fingers(cir, span_pre).span_start
    first = max(span_start - 16, 0)
    return [(rx.SPAN_READ_FIRST + k, first + k, cir[first + k]) for k in range(64)]


def case_cir_span(lanes):
    writes = TRACKING + [(config.NCO_FREQ_INIT, nco_word(1.0))]
    builder = CaseBuilder("cir_span", writes, lanes)

    def span(start, delay):
        def accept(builder, built):
            fingers = built.result.fingers
            if (fingers.span_start, int(fingers.delay[0])) != (start, delay):
                return f"span starts at {fingers.span_start}, finger 0 at delay {fingers.delay[0]}"
            return None
        return accept

    # the strongest path 100 samples after cir_sfd_sample, then at the top of the span range and beyond it
    builder.add(FrameRequest(16, lambda rng: los_paths(rng, 100), seed=1300, seeds=20, gap_beats=200, cfo_ppm=1.0,
                             noise=4.0, accept=span(92, 8)))
    builder.add(FrameRequest(12, lambda rng: los_paths(rng, 488), seed=1320, seeds=20, cfo_ppm=1.0, noise=4.0,
                             sfd_latency=800, accept=span(480, 8)))
    builder.add(FrameRequest(12, lambda rng: los_paths(rng, 500), seed=1340, seeds=20, cfo_ppm=1.0, noise=4.0,
                             sfd_latency=800, accept=span(480, 20)))

    # CIR writes during the selection; the frame's result changes if any one of them is seen when the
    # schedule says it is not, or the other way round
    def collide(builder, built):
        for write in built.late:
            if write[2] == JUNK:
                continue
            others = [w for w in built.late if w != write]
            cir = list(built.cir)
            if not seen_by_selection(built.cir, builder.config.span_pre, built.late, write):
                cir[write[1]] = write[2]
            flipped, _ = model.frame_outcome(builder.config, built.fields, built.store, cir, built.context,
                                             late_writes=others)
            if flipped.words() == built.expectation.words():
                return f"the write {write[:2]} has no effect of its own"
        return None

    builder.add(FrameRequest(40, los_paths, seed=1360, seeds=40, cfo_ppm=1.0, sco_ppm=60.0, noise=4.0,
                             late_writes=colliding_writes, accept=collide))
    builder.add(FrameRequest(12, lambda rng: los_paths(rng, 100), seed=1380, seeds=20, cfo_ppm=1.0, noise=4.0,
                             late_writes=repeated_writes))

    # eight paths of one phase rise towards the strongest in steps of 360 (tap magnitudes 9,000 to 11,520
    # against 24,000), so that each enters the list at its head, just ahead of nearly equal entries, and moves
    # them down the list as far as its seventh entry
    def rising(rng):
        ramp = [(92.0 + k, 0.375 + 0.015 * k) for k in range(8)]
        return ramp + [(100.0, 1.0), (104.0 + rng.uniform(0.0, 2.0), 0.2 * phase(rng))]

    def ranked(builder, built):
        taps = [e[1] for e in built.result.fingers.entries[:9]]
        if taps != list(range(100, 91, -1)):
            return f"fingers 0 to 8 at taps {taps}"
        return None

    builder.add(FrameRequest(12, rising, seed=1390, seeds=20, gap_beats=300, cfo_ppm=1.0, noise=2.0, amplitude=24.0,
                             accept=ranked))
    add_peak_frames(builder)
    add_kept_frames(builder)
    add_abort_edge_frames(builder)
    add_limit_frames(builder)
    return builder


# The peak search over the CIR writes, the peak that an SFD event without writes keeps, the writes that a
# sample-domain reset in the selection leaves to the next span, and the weights and references of taps that
# writes change during the selection. Each frame that shows a rule is accepted only when its outcome changes
# under the other rule. The decoys are taps stronger than any path, far from the paths, which the frame's own
# writes put in the CIR, so that a span taken from them finds no signal.
DECOY = (30000, 0)
STRONG = (32767, 0)
PEAK_PATHS = los_paths(np.random.default_rng(1500), 100)
PEAK_PHASE = 1.1
TIED_PATHS = los_paths(np.random.default_rng(1510), 140)
TIED_PHASE = 2.3
RESET_PATHS = los_paths(np.random.default_rng(1520), 100)
RESET_PHASE = 4.0

# core_clk periods at which the bench runs the cases: nominal, the trace check's slow clock and the sky130
# reference's own; the writes around a sample-domain reset hold at all three
BENCH_PERIODS_NS = (model.CORE_PERIOD_PS / 1000.0, 10.7, 11.765)


def channel_cir(paths, phase):
    return channel.Channel(paths, phase=phase).cir(None)


def with_taps(taps):
    """A CIR edit that puts these (address, tap) pairs into the frame's writes."""
    def edit(cir):
        for address, tap in taps:
            cir[address] = tap
        return cir
    return edit


def selection_end(cir, span_pre, writes=()):
    """The first cycle after the SFD event whose write counts towards the next span."""
    return rx.select_with_writes(cir, span_pre, list(writes))[2][-1][0] + rx.SELECTION_TAIL


class ContentsPeak(rx.CirPort):
    """A peak taken from the store's first largest tap after every write, as from the final CIR contents."""

    def write(self, address, tap, counts=True):
        super().write(address, tap, counts)
        if counts:
            self.peak = rx.first_peak(self.taps)


def contents_peak(port):
    other = ContentsPeak()
    other.__dict__.update(port.copy().__dict__)
    other.peak = rx.first_peak(other.taps)
    return other


def port_with(port, **values):
    other = port.copy()
    for key, value in values.items():
        setattr(other, key, value)
    return other


def changed_by(*alternatives):
    """Accept a frame whose outcome changes under each (name, differs_with keywords) alternative."""
    def accept(builder, built):
        for name, changes in alternatives:
            if not differs_with(builder, built, **changes(built)):
                return f"outcome does not depend on {name}"
        return None
    return accept


def unwrapped_weight(value, shift):
    return value >> shift


def wrapped_weight(value, shift):
    return ((value >> shift) + 128) % 256 - 128


def saturated_weight(value, shift):
    return max(-128, min(127, value >> shift))


def wrapped_above(value, shift):
    return wrapped_weight(value, shift) if value >> shift > 127 else saturated_weight(value, shift)


def wrapped_below(value, shift):
    return wrapped_weight(value, shift) if value >> shift < -128 else saturated_weight(value, shift)


class NegativeCenterLowBits(rx.TimingReferences):
    """References of release 1.4: a negative P(0) leaves c_on with its low seven bits and the others by the plan
    with R = 0."""

    def __init__(self, projections, shift):
        super().__init__(projections, shift)
        p = projections
        if p[2] < 0:
            self.c_on = p[2] & 0x7F
            self.c_diff = fec.sat(p[1] - p[3], 10)
            self.c_on_pay = fec.sat((2 * p[2] + p[1] + p[3]) >> 1, 10)
            self.c_diff_pay = fec.sat((2 * (p[1] - p[3]) + p[0] - p[4]) >> 1, 10)
            self.phr_valid = self.c_on >= rx.ON_MIN
            self.pay_valid = self.phr_valid and self.c_on_pay >= rx.ON_PAY_MIN


def reset_writes(sfd_at_beat, after_sfd, late_tap, late_address):
    """A junk tap written in the last cycle that surely counts towards no span, and a tap written once the abort
    has surely ended the selection, at every clock of BENCH_PERIODS_NS.

    At the nominal clock the junk tap comes before smp_rst_n falls, and at the two slower clocks in the first
    three edges after it.
    """
    fields = cases.FrameFields(0, 0, sfd_at_beat, 0, smp_reset_at_beat=sfd_at_beat + after_sfd)
    edges = [model.reset_edges(fields, period) for period in BENCH_PERIODS_NS]
    unseen = min(first for first, _ in edges) + model.ABORT_CYCLES[0] - 1
    seen = max(last for _, last in edges) + model.ABORT_CYCLES[1]
    if not all(unseen >= last for _, last in edges[1:]):
        raise SystemExit(f"cir_span: the junk write in cycle {unseen} comes before the reset at a slower clock")

    def writes(cir, span_pre):
        junk = (outside(rx.select_fingers(cir, span_pre).span_start, 0), JUNK)
        return [(unseen, *junk), (seen, late_address, late_tap)]
    return writes


def raised_finger(cir, span_pre):
    """Finger 1's tap raised between the span and finger reads, so that its weight leaves eight bits."""
    fingers = rx.select_fingers(cir, span_pre)
    address = fingers.entries[1][1]
    cycle = rx.select_with_writes(cir, span_pre, [])[2][rx.SPAN - 1][0] + 2
    tap_i, tap_q = cir[address]
    factor = (200 << fingers.shift) / max(abs(tap_i), abs(tap_q))
    return [(cycle, address, (int(round(tap_i * factor)), int(round(tap_q * factor))))]


def turned_center(cir, span_pre):
    """Finger 0's tap turned between its finger read and its reference read, and scaled by the first factor
    below 1 that leaves bit 6 of the negative P(0) set, so that its low seven bits would pass as a valid c_on."""
    fingers = rx.select_fingers(cir, span_pre)
    address = fingers.entries[0][1]
    cycles = rx.select_with_writes(cir, span_pre, [])[2]
    cycle = next(c for c, a in cycles[rx.SPAN + rx.FINGERS:] if a == address) - 2
    for step in range(1, 100):
        tap = scaled(cir[address], -(1.0 - 0.001 * step))
        center = int(fingers.weight_i[0]) * tap[0] + int(fingers.weight_q[0]) * tap[1]
        if center & 0x40:
            return [(cycle, address, tap)]
    raise SystemExit("cir_span: no scale of finger 0's tap sets bit 6 of P(0)")


def negative_center(builder, built):
    references = built.result.references
    if references.projections[2] >= 0 or references.phr_valid:
        return f"P(0) {references.projections[2]}, c_on {references.c_on}"
    return changed_by(("the low seven bits of P(0)", lambda b: {"references": NegativeCenterLowBits}))(builder, built)


def raised_fingers(cir, span_pre):
    """Fingers 1 and 2 raised between the span and finger reads until each part of their weights leaves eight
    bits, finger 1 as (+, -) and finger 2 as (-, +), and both put back after the reference reads."""
    fingers = rx.select_fingers(cir, span_pre)
    cycles = rx.select_with_writes(cir, span_pre, [])[2]
    raised = cycles[rx.SPAN - 1][0] + 2
    restored = cycles[-1][0] + 2
    writes = []
    for index, (sign_i, sign_q) in enumerate(((1, -1), (-1, 1))):
        address = fingers.entries[1 + index][1]
        tap = ((sign_i * (200 << fingers.shift)), (sign_q * (210 << fingers.shift)))
        writes.append((raised + index, address, tap))
        writes.append((restored + index, address, cir[address]))
    return sorted(writes)


def saturated_fingers(builder, built):
    entries = built.result.fingers.entries
    weights = [(int(built.result.fingers.weight_i[f]), int(built.result.fingers.weight_q[f])) for f in (1, 2)]
    if weights != [(127, -128), (-128, 127)]:
        return f"weights of fingers 1 and 2 {weights}, taps {[entries[f][2:] for f in (1, 2)]}"
    return changed_by(("the weight limits", lambda b: {"weight": wrapped_weight}),
                      ("the weight limits", lambda b: {"weight": unwrapped_weight}),
                      ("the limit at 127", lambda b: {"weight": wrapped_above}),
                      ("the limit at -128", lambda b: {"weight": wrapped_below}))(builder, built)


def add_peak_frames(builder):
    peak_cir = channel_cir(PEAK_PATHS, PEAK_PHASE)
    tied_cir = channel_cir(TIED_PATHS, TIED_PHASE)
    reset_cir = channel_cir(RESET_PATHS, RESET_PHASE)
    peak = rx.first_peak(peak_cir)
    tied = rx.first_peak(tied_cir)
    reset_peak = rx.first_peak(reset_cir)
    contents = ("a peak over the final contents", lambda b: {"port": contents_peak(b.context.port)})

    # a strong tap at the next frame's peak in the first cycle that counts after the selection
    def before_peak(cir, span_pre):
        return [(selection_end(cir, span_pre), peak, JUNK)]

    builder.add(FrameRequest(12, los_paths, seed=1500, seeds=10, gap_beats=200, cfo_ppm=1.0, noise=4.0,
                             late_writes=before_peak))

    # its own writes lower that tap and put a decoy at 300, stronger than the paths but weaker than the first
    # write; the peak stays at the first write
    late_write = ("the write in the first cycle after the selection",
                  lambda b: {"port": port_with(b.context.port, peak_open=True)})
    builder.add(FrameRequest(12, PEAK_PATHS, seed=1530, seeds=10, phase=PEAK_PHASE, cfo_ppm=1.0, noise=4.0,
                             cir_edit=with_taps([(300, DECOY)]), accept=changed_by(contents, late_write)))

    # an SFD event with no writes since the last selection keeps that peak, not the decoy and not address 0;
    # after the selection, the next frame's peak tap is written with its own value
    def before_tie(cir, span_pre):
        return [(selection_end(cir, span_pre) + 5, tied, tied_cir[tied])]

    builder.add(FrameRequest(12, PEAK_PATHS, seed=1540, seeds=10, phase=PEAK_PHASE, cfo_ppm=1.0, noise=4.0,
                             cir_kept=True, late_writes=before_tie,
                             accept=changed_by(contents, ("a peak cleared by the selection",
                                                          lambda b: {"port": port_with(b.context.port, peak=0)}))))

    # a tap of equal magnitude at a lower address, written after the one at the peak, does not take the peak
    decoy = (sum(abs(v) for v in tied_cir[tied]), 0)
    builder.add(FrameRequest(12, TIED_PATHS, seed=1550, seeds=10, phase=TIED_PHASE, cfo_ppm=1.0, noise=4.0,
                             cir_edit=with_taps([(tied - 60, decoy)]), accept=changed_by(contents)))

    # a sample-domain reset 20 beats after the SFD event aborts the selection: the junk tap written in the
    # edges before the abort counts towards no span, the strong tap written after it towards the next
    builder.add(FrameRequest(12, los_paths, seed=1560, seeds=10, sfd_at_beat=900, cfo_ppm=1.0, noise=4.0,
                             smp_reset_after_sfd=20, status=model.STATUS_SMP_RESET,
                             late_writes=reset_writes(900, 20, STRONG, reset_peak)))
    junk = next(address for _, address, tap in builder.frames[-1].late if tap == JUNK)
    builder.add(FrameRequest(12, RESET_PATHS, seed=1570, seeds=10, phase=RESET_PHASE, cfo_ppm=1.0, noise=4.0,
                             cir_edit=with_taps([(350, DECOY)]),
                             accept=changed_by(("the write after the abort",
                                                lambda b: {"port": port_with(b.context.port, peak_open=True)}),
                                               ("the write before the abort",
                                                lambda b: {"port": port_with(b.context.port, peak=junk,
                                                                             peak_magnitude=2 * JUNK[0])}))))

    # at half the usual CIR scale the weight shift is 7, so finger 1, raised after its span read until its
    # larger part is 200 << 7, saturates at -128
    def halved(cir):
        return [scaled(tap, 0.5) for tap in cir]

    builder.add(FrameRequest(20, los_paths, seed=1580, seeds=20, cfo_ppm=1.0, noise=4.0, cir_edit=halved,
                             late_writes=raised_finger,
                             accept=changed_by(("the weight limit", lambda b: {"weight": unwrapped_weight}),
                                               ("the weight limit", lambda b: {"weight": wrapped_weight}))))

    # finger 0's tap turned after its finger read: P(0) is negative and every reference is 0, where the low seven
    # bits of P(0) would step the window late and lose an RS block; seed 1601 keeps release 1.4's frame
    builder.add(FrameRequest(20, los_paths, seed=1601, seeds=39, cfo_ppm=1.0, sco_ppm=20.0, noise=4.0,
                             late_writes=turned_center, accept=negative_center))


# The CIR kept across frames. One frame writes the CIR of two later channels beside its own: the next
# frame's at 1.2 times the usual scale without its peak tap, and the last frame's at half scale in taps 0 to 31.
# Its write in cycle 0 puts back the missing peak, stronger than the frame's own, so the next frame, which writes
# no CIR, starts from it. Two frames that write no CIR follow, one aborted by a sample-domain reset and one
# dropped by a core reset, and the last frame, which writes no CIR either, takes its span from address 0 and
# decodes from the taps that the first wrote.
KEPT_PATHS = los_paths(np.random.default_rng(1610), 220)
KEPT_PHASE = 0.7
KEPT_SCALE = 1.2
LOW_PATHS = los_paths(np.random.default_rng(1620), 12)
LOW_PHASE = 5.2
LOW_SCALE = 0.5


def add_kept_frames(builder):
    kept_cir = [scaled(tap, KEPT_SCALE) for tap in channel_cir(KEPT_PATHS, KEPT_PHASE)]
    low_cir = [scaled(tap, LOW_SCALE) for tap in channel_cir(LOW_PATHS, LOW_PHASE)]
    kept = rx.first_peak(kept_cir)
    kept_magnitude = abs(kept_cir[kept][0]) + abs(kept_cir[kept][1])

    def three_channels(cir):
        own = rx.first_peak(cir)
        if own <= rx.SPAN or abs(own - kept) <= 2 * rx.SPAN:
            raise SystemExit(f"cir_span: the frame's own peak {own} meets another channel")
        merged = [(a[0] + b[0] + c[0], a[1] + b[1] + c[1]) for a, b, c in zip(cir, kept_cir, low_cir)]
        merged[kept] = cir[kept]
        return merged

    def peak_in_cycle_0(cir, span_pre):
        return [(0, kept, kept_cir[kept])]

    before_span = ("a write in cycle 0 that counts before S",
                   lambda b: {"port": port_with(b.context.port, peak=kept, peak_magnitude=kept_magnitude,
                                                peak_open=False)})
    builder.add(FrameRequest(12, lambda rng: los_paths(rng, 100), seed=1610, seeds=10, cfo_ppm=1.0, noise=4.0,
                             cir_edit=three_channels, late_writes=peak_in_cycle_0, accept=changed_by(before_span)))
    own_peak = builder.frames[-1].result.fingers.peak

    # no counting write since the selection: the span comes from the write in its cycle 0
    cycle_0 = ("a write in cycle 0 that counts towards no span",
               lambda b: {"port": port_with(b.context.port, peak=own_peak)})
    builder.add(FrameRequest(12, KEPT_PATHS, seed=1630, seeds=10, phase=KEPT_PHASE, cfo_ppm=1.0, noise=4.0,
                             cir_kept=True, accept=changed_by(cycle_0)))

    # a reset of each domain, with no CIR writes
    builder.add(FrameRequest(12, KEPT_PATHS, seed=1640, seeds=10, phase=KEPT_PHASE, cfo_ppm=1.0, noise=4.0,
                             cir_kept=True, smp_reset_after_sfd=20, status=model.STATUS_SMP_RESET))
    builder.add(FrameRequest(12, KEPT_PATHS, seed=1650, seeds=10, gap_beats=300, phase=KEPT_PHASE, cfo_ppm=1.0,
                             noise=4.0, cir_kept=True, core_reset_symbol=10, status=model.STATUS_DROPPED))

    # span from address 0 over the taps as the first frame left them
    kept_peak = ("a peak kept through the core reset", lambda b: {"port": port_with(b.context.port, peak=kept)})
    cleared = ("a CIR cleared by a reset",
               lambda b: {"port": port_with(b.context.port, taps=[(0, 0)] * channel.CIR_TAPS)})
    builder.add(FrameRequest(12, LOW_PATHS, seed=1660, seeds=10, gap_beats=200, phase=LOW_PHASE, cfo_ppm=1.0,
                             noise=4.0, cir_kept=True, accept=changed_by(kept_peak, cleared)))


# Writes around a sample-domain reset, timed in rising core_clk edges from the fall of smp_rst_n, which the
# testbench counts, so that they meet the same edges at every core_clk period. The aborted selection ends at
# the fourth edge, or at the fifth when the synchronizer's first stage misses the first, and no write falls on
# the fourth. One aborted frame writes a junk tap at the third edge and a strong tap at the next frame's peak
# at the fifth, and the next frame writes a decoy: it decodes only if the junk tap counts towards no span and
# the strong tap towards its own. The other aborted frame writes the next frame's channel as its own CIR and
# only the junk tap, at the third edge. The next frame writes no CIR and takes its span from the address that
# the aborted selection started from, which a junk tap that counted, even one that the end then opened, would
# have replaced.
EDGE_PATHS = los_paths(np.random.default_rng(1670), 140)
EDGE_PHASE = 3.3
OPEN_PATHS = los_paths(np.random.default_rng(1690), 180)
OPEN_PHASE = 5.6


def after_fall(*writes):
    """Late writes given as (edge after smp_rst_n falls, address, tap)."""
    def late(cir, span_pre):
        return [(model.RESET_EDGE | edge, address, tap) for edge, address, tap in writes]
    return late


def aborted_at_every_clock(builder, built):
    """Accept a frame whose selection the reset aborts at every clock of BENCH_PERIODS_NS."""
    end = selection_end(built.cir, builder.config.span_pre)
    for period in BENCH_PERIODS_NS:
        first, last = model.reset_edges(built.fields, period)
        if first < 2 or last + model.ABORT_CYCLES[1] >= end:
            return f"at {period} ns the reset's first edge is cycle {first} to {last}, the selection ends in {end}"
    return None


def add_abort_edge_frames(builder):
    edge_peak = rx.first_peak(channel_cir(EDGE_PATHS, EDGE_PHASE))
    junk = outside(edge_peak, 0)
    decoy = outside(edge_peak, 14)

    builder.add(FrameRequest(12, los_paths, seed=1670, seeds=10, sfd_at_beat=900, cfo_ppm=1.0, noise=4.0,
                             smp_reset_after_sfd=20, status=model.STATUS_SMP_RESET,
                             late_writes=after_fall((3, junk, JUNK), (5, edge_peak, STRONG)),
                             accept=aborted_at_every_clock))
    third = ("the write at the third edge",
             lambda b: {"port": port_with(b.context.port, peak=junk, peak_magnitude=2 * JUNK[0])})
    fifth = ("the write at the fifth edge", lambda b: {"port": port_with(b.context.port, peak_open=True)})
    builder.add(FrameRequest(12, EDGE_PATHS, seed=1680, seeds=10, phase=EDGE_PHASE, cfo_ppm=1.0, noise=4.0,
                             cir_edit=with_taps([(decoy, DECOY)]), accept=changed_by(third, fifth)))

    open_peak = rx.first_peak(channel_cir(OPEN_PATHS, OPEN_PHASE))
    open_junk = outside(open_peak, 0)
    builder.add(FrameRequest(12, OPEN_PATHS, seed=1700, seeds=10, sfd_at_beat=900, phase=OPEN_PHASE, cfo_ppm=1.0,
                             noise=4.0, smp_reset_after_sfd=20, status=model.STATUS_SMP_RESET,
                             late_writes=after_fall((3, open_junk, JUNK)), accept=aborted_at_every_clock))
    counted = ("the write at the third edge",
               lambda b: {"port": port_with(b.context.port, peak=open_junk, peak_magnitude=2 * JUNK[0],
                                            peak_open=False)})
    opened = ("the write at the third edge, counted and then opened",
              lambda b: {"port": port_with(b.context.port, peak=open_junk, peak_magnitude=2 * JUNK[0])})
    builder.add(FrameRequest(12, OPEN_PATHS, seed=1710, seeds=10, phase=OPEN_PHASE, cfo_ppm=1.0, noise=4.0,
                             cir_kept=True, accept=changed_by(counted, opened)))


# Weights at both limits and a negative P(0) in a frame that writes no CIR. The first frame writes its channel
# at half scale (weight shift 7) and raises fingers 1 and 2 past both limits with both signs, then puts them back
# after the reference reads, so that its writes count towards no span. The second keeps that CIR and turns finger
# 0 before its reference read. It ends the run with no CIR of its own, which the bench's closing check needs.
LIMIT_PATHS = los_paths(np.random.default_rng(1720), 100)
LIMIT_PHASE = 2.9


def add_limit_frames(builder):
    limit_cir = [scaled(tap, 0.5) for tap in channel_cir(LIMIT_PATHS, LIMIT_PHASE)]

    def halved(cir):
        return [scaled(tap, 0.5) for tap in cir]

    builder.add(FrameRequest(12, LIMIT_PATHS, seed=1720, seeds=20, phase=LIMIT_PHASE, cfo_ppm=1.0, noise=4.0,
                             cir_edit=halved, late_writes=raised_fingers, accept=saturated_fingers))
    if builder.frames[-1].cir != limit_cir:
        raise SystemExit("cir_span: the frame with weights at their limits wrote another CIR")

    def turned_kept(cir, span_pre):
        return turned_center(limit_cir, span_pre)

    builder.add(FrameRequest(12, LIMIT_PATHS, seed=1740, seeds=40, phase=LIMIT_PHASE, cfo_ppm=1.0, sco_ppm=20.0,
                             noise=4.0, cir_kept=True, late_writes=turned_kept, accept=negative_center))


CASE_BUILDERS = {
    "basic": case_basic,
    "multipath": case_multipath,
    "workload": case_workload,
    "idle_long": case_idle_long,
    "timing_steps": case_timing_steps,
    "smp_reset": case_smp_reset,
    "core_reset": case_core_reset,
    "hclk_reset": case_hclk_reset,
    "errors": case_errors,
    "overflow": case_overflow,
    "carrier": case_carrier,
    "cir_span": case_cir_span,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=CASES, help="folder of the cases")
    args = parser.parse_args()

    # a case with a frame that no seed meets is left as it stands, and the others are still written
    lanes = model.kit_lanes()
    missed = []
    for name in args.names or CASE_BUILDERS:
        try:
            builder = CASE_BUILDERS[name](lanes)
        except SystemExit as stop:
            print(f"{name}: NOT WRITTEN: {stop}")
            missed.append(name)
            continue
        folder = os.path.join(args.out, name)
        check_phr_ends(builder)
        cases.write_case(folder, builder.case())
        for index, built in enumerate(builder.frames):
            e = built.expectation
            print(f"{name} frame {index}: status {e.status} L {e.last_length} bytes {len(e.byte_words)} "
                  f"beats {built.fields.n_beats} seed {built.seed} raw errors {raw_errors(built) if built.result else '-'}")
        misses = model.run_case(folder, lanes=lanes)
        if misses:
            raise SystemExit(f"{name}: the written files do not reproduce the expectations")
    if missed:
        print(f"cases not written: {', '.join(missed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
