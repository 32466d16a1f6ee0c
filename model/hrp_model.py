#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from dataclasses import dataclass, replace

import numpy as np

import hrp_cases as cases
import hrp_channel as channel
import hrp_fec as fec
import hrp_rx as rx
import hrp_tx as tx
from hrp_config import Config

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SAMPLE_RATE_HZ = channel.CHIP_RATE_HZ
BEAT_SAMPLES = 4
SFD_LATENCY = 256
FRAME_TAIL = 192
RING_SAMPLES = 2048
RING_HISTORY = 1024
FIFO_BYTES = 64
SELECT_CYCLES = 40
CORE_PERIOD_PS = 8333

STATUS_OK = 0
STATUS_BAD_PHR = 1
STATUS_RS_FAIL = 2
STATUS_LATE_SFD = 3
STATUS_RING_OVERFLOW = 4
STATUS_FIFO_OVERFLOW = 5
STATUS_SMP_RESET = 6
STATUS_DROPPED = 7

NONE = cases.NONE


class ModelError(Exception):
    """A frame whose outcome the model can't predict with margin."""


def kit_lanes():
    """LANES of the IHP kit package, which sets the combiner's speed."""
    with open(os.path.join(REPO, "rtl", "ihp", "hrp_kit_pkg.sv")) as stream:
        return int(re.search(r"LANES\s*=\s*(\d+)", stream.read()).group(1))


# transmitter side


@dataclass
class Synthesis:
    frame: tx.TxFrame
    sample_i: np.ndarray
    sample_q: np.ndarray
    cir: list
    lead: int
    sfd_at_beat: int


def synthesize(payload, config, link, rng, sfd_at_beat=640, sfd_latency=SFD_LATENCY, phr_flips=(),
               rs_errors=(), phr_fields=None, coded_flips=()):
    """Samples and CIR of one frame; its PHR starts sfd_latency samples before the SFD event."""
    frame = tx.build_frame(payload, config.scr_seed, phr_fields=phr_fields, phr_flips=phr_flips,
                           rs_errors=rs_errors, coded_flips=coded_flips)
    lead = BEAT_SAMPLES * sfd_at_beat - sfd_latency
    count = lead + frame.chip_span + int(max(d for d, _ in link.paths)) + FRAME_TAIL
    count += -count % BEAT_SAMPLES
    sample_i, sample_q = link.render(frame.chips(), count, lead, rng)
    return Synthesis(frame, sample_i, sample_q, link.cir(rng), lead, sfd_at_beat)


# receiver side and frame outcome


def late_sfd(base, event_sample, history_start):
    """True when sample base - 1 has left the ring by the time the fetch checks it."""
    oldest = max(history_start, event_sample - RING_HISTORY)
    if base - 1 >= oldest + 200:
        return False
    if base - 1 < oldest - 600:
        return True
    raise ModelError(f"SFD event too close to the late limit ({base - 1 - oldest} samples)")


class CoreClock:
    """core_clk of one frame as the testbench plays it: the nominal period up to the switch time (seconds),
    then period_ps; with no switch, period_ps holds throughout."""

    def __init__(self, period_ps, switch=None):
        self.nominal = CORE_PERIOD_PS * 1e-12
        self.period = (period_ps or CORE_PERIOD_PS) * 1e-12
        self.switch = switch

    def after(self, now, cycles):
        """The time at which the given number of cycles from now have passed."""
        if self.switch is None or now >= self.switch:
            return now + cycles * self.period
        end = now + cycles * self.nominal
        if end <= self.switch:
            return end
        left = cycles - (self.switch - now) / self.nominal
        return self.switch + left * self.period


def overflow_symbol(base, event_sample, symbols, clock, lanes, phr_extra, pay_cycles):
    """First symbol at which the ring runs 2,048 samples ahead of the fetch, or None.

    A coarse schedule of the combiner: only its throughput matters here.
    """
    groups = -(-rx.FINGERS // lanes)
    now = clock.after(event_sample / SAMPLE_RATE_HZ, SELECT_CYCLES)
    for k in range(symbols):
        nsym, ncpb = tx.segment_shape(k)
        if k < tx.PHR_SYMBOLS:
            cycles = 2 * ncpb * groups + phr_extra
        else:
            cycles = max(2 * ncpb * groups + 1, pay_cycles)
        start = base + tx.symbol_offset(k)
        now = max(now, (start + 7 * ncpb + rx.WINDOW) / SAMPLE_RATE_HZ)
        if now * SAMPLE_RATE_HZ - (start - 16) >= RING_SAMPLES:
            return k
        now = clock.after(now, cycles)
        now = max(now, clock.after((start + nsym // 2 + 7 * ncpb + rx.WINDOW) / SAMPLE_RATE_HZ, cycles / 2))
    return None


# The bytes of an RS block enter the byte FIFO after the decision of the last payload symbol that its bits
# need (VITERBI_DEPTH symbols later, or the segment's end) and the block's decoding. The interface bounds that
# time at RS_BYTE_CYCLES core cycles, and the fetch reads 12 ring rows a payload symbol, at most one a cycle, so
# the bytes are in the FIFO RS_DECODE_SYMBOLS fetched symbols after the decision. The model predicts only an
# abort that comes that much after a block's last decision, or before it. The fetch runs at most DECISION_LAG
# symbols ahead of the decisions.
VITERBI_DEPTH = 15
DECISION_LAG = 4
RS_BYTE_CYCLES = 297
RS_DECODE_SYMBOLS = -(-RS_BYTE_CYCLES // 12)


def entered_bytes(result, first, last):
    """Bytes that enter the FIFO before a ring overflow found at the fetch of symbol first to last."""
    _, _, sizes = fec.payload_layout(result.length)
    count = fec.payload_symbols(result.length)
    coded = 0
    message = 0
    entered = 0
    for size in sizes:
        coded += 6 * (size + fec.RS_PARITY)
        message += 6 * size
        decided = tx.PHR_SYMBOLS + min(coded - 1 + VITERBI_DEPTH, count - 1)
        if decided + DECISION_LAG + RS_DECODE_SYMBOLS <= first:
            entered = min(message // 8, result.length)
        elif decided < last:
            raise ModelError("ring overflow too close to the decoding of an RS block")
        else:
            break
    return list(result.payload[:entered])


@dataclass
class FrameContext:
    first_sample: int
    history_start: int
    lanes: int
    # the CIR store and peak search at the frame's first beat (an empty store after core reset when None)
    port: object = None


# A sample-domain reset as the testbench times it: cir_sfd is driven at the first falling core_clk edge after
# the beat that raises the event and taken at the next rising edge, and smp_rst_n falls 1 ns after the edge
# that takes the reset beat.
SMP_PERIOD_NS = 8.012
RESET_DELAY_NS = 1.0

# The selection that a sample-domain reset aborts ends at the fourth rising core_clk edge after smp_rst_n
# falls, or at the fifth when the synchronizer's first stage misses the first edge: 3 or 4 cycles after the
# first edge.
ABORT_CYCLES = (3, 4)

# A late write whose cycle has this bit set is timed from the fall of smp_rst_n instead of the SFD event: the
# low bits give the rising core_clk edge after the fall (1 for the first), which the testbench counts itself,
# so the write meets the same edge at every core_clk period and phase. The testbench drives it at the falling
# edge before, which for the first edge can come before the fall, so writes start at the second.
RESET_EDGE = 1 << 31


def frame_period_ns(fields):
    if fields.core_period_ps and not fields.period_from_beat:
        return (fields.core_period_ps & ~cases.CORE_ALIGNED) / 1000.0
    return CORE_PERIOD_PS / 1000.0


def reset_edges(fields, period_ns=None):
    """Earliest and latest cycle, counted from the edge that takes the SFD event, of the first rising core_clk
    edge after smp_rst_n falls."""
    period = period_ns or frame_period_ns(fields)
    after = (fields.smp_reset_at_beat - fields.sfd_at_beat) * SMP_PERIOD_NS + RESET_DELAY_NS
    return math.floor((after - 1.5 * period) / period) + 1, math.floor((after - 0.5 * period) / period) + 1


@dataclass
class CirFrame:
    """The north port through one frame: its selection's fingers and references (None when a sample-domain
    reset aborted it) and the CIR port as the frame leaves it."""
    selection: object
    port: object


def cir_frame(config, fields, cir, context, late_writes=()):
    """The frame's CIR writes, its finger selection and the writes from its SFD event on.

    A write in cycle 0 counts towards the peak after the span has been taken from it, writes during the
    selection count towards no span, and later ones towards the next. In a selection that a sample-domain
    reset aborts, a write timed from the reset counts from the fifth edge after the fall, and towards no span
    before the fourth.
    """
    port = (context.port or rx.CirPort()).copy()
    if not fields.cir_kept:
        for address, tap in enumerate(cir):
            port.write(address, tap)
    writes = sorted(late_writes)
    if fields.core_reset_at_beat != NONE:
        if writes:
            raise ModelError("CIR writes after the SFD event of a frame with a core reset")
        port.reset()
        return CirFrame(None, port)

    timed = [write for write in writes if not write[0] & RESET_EDGE]
    from_reset = len(timed) < len(writes)
    fingers, references, cycles = rx.select_with_writes(port.taps, config.span_pre, timed, port.peak)
    selection = (fingers, references)
    end = cycles[-1][0] + rx.SELECTION_TAIL
    if fields.smp_reset_at_beat != NONE:
        first, last = reset_edges(fields)
        if last + ABORT_CYCLES[1] < end:
            if first < 2:
                raise ModelError("sample domain reset too close to the SFD event")
            for cycle, _, _ in timed:
                if first + ABORT_CYCLES[0] <= cycle < last + ABORT_CYCLES[1]:
                    raise ModelError(f"CIR write in cycle {cycle} too close to the abort of the selection")
                if from_reset and cycle >= first:
                    raise ModelError(f"CIR write in cycle {cycle} after smp_rst_n may fall, beside writes timed "
                                     f"from the fall")
            for cycle, _, _ in writes[len(timed):]:
                edge = cycle & ~RESET_EDGE
                if edge < 2:
                    raise ModelError(f"CIR write at edge {edge} after smp_rst_n falls, before the testbench's reach")
                if ABORT_CYCLES[0] < edge <= ABORT_CYCLES[1]:
                    raise ModelError(f"CIR write at edge {edge} after smp_rst_n falls, where the selection may end")
            selection = None
            end = last + ABORT_CYCLES[1]
        elif first + ABORT_CYCLES[0] < end:
            raise ModelError("sample domain reset too close to the end of the selection")
    if from_reset and selection is not None:
        raise ModelError("CIR writes timed from a sample-domain reset that aborts no selection")

    ended = False
    for cycle, address, tap in writes:
        if cycle & RESET_EDGE:
            later = (cycle & ~RESET_EDGE) > ABORT_CYCLES[1]
        else:
            later = cycle >= end
        if later and not ended:
            port.end_selection()
            ended = True
        port.write(address, tap, counts=cycle == 0 or later)
    if not ended:
        port.end_selection()
    return CirFrame(selection, port)


# A frame that ends between the PHR's last decision and the PHR's acceptance leaves the counters, NCO_FREQ and
# TIMING_STEPS as PHR symbol 20 left them (plan, Frame control), although the fetch has read on into the payload.
# A sample-domain reset is predicted there only when its abort falls in PHR_RESET_CYCLES, counted in core cycles
# from the last PHR window's read (LANES = 4). The read is taken to end ROW_READ_CYCLES after the beat that holds
# the window's last sample: the write count's synchronizer, then one cycle a row. With the fetch reading on into
# the payload from cycle 38, payload symbol 0 (hop 0 at the reset value of SCR_SEED) is decided by about cycle 65
# and symbol 1 not before about cycle 78, and the PHR is accepted at about cycle 86.
PHR_RESET_CYCLES = (66, 80)
ROW_READ_CYCLES = 3 + rx.WINDOW // 8


def phr_state(config, symbols):
    """Early steps, late steps and NCO frequency after these PHR decisions, summed by the plan's rules."""
    gains = config.phr
    frequency = config.nco_freq_init
    accumulator = 0
    early = 0
    late = 0
    for s in symbols:
        if s.f != frequency:
            raise ModelError(f"symbol {s.k}: the model's f {s.f:08x} differs from the plan's {frequency:08x}")
        frequency = (frequency + (s.error << gains.ki_shift)) & 0xFFFFFFFF
        accumulator += s.te
        if accumulator > gains.te_threshold:
            early += 1
            accumulator = 0
        elif accumulator < -gains.te_threshold:
            late += 1
            accumulator = 0
    return early, late, frequency


def beat_ready_ns(context, sample):
    """Time from the frame's first beat at which the beat holding this sample has been taken."""
    return ((sample - context.first_sample) // BEAT_SAMPLES + 1) * SMP_PERIOD_NS


def abort_after_phr_read(fields, result, context):
    """Earliest and latest core cycle of the reset's abort, counted from the end of the last PHR window's read."""
    last = result.symbols[tx.PHR_SYMBOLS - 1]
    window_end = last.start + tx.PHR_NSYM // 2 - 1 + rx.WINDOW - 1
    read_ns = beat_ready_ns(context, window_end) + ROW_READ_CYCLES * CORE_PERIOD_PS / 1000.0
    fall_ns = fields.smp_reset_at_beat * SMP_PERIOD_NS + RESET_DELAY_NS
    cycles = (fall_ns - read_ns) / (CORE_PERIOD_PS / 1000.0)
    return cycles + ABORT_CYCLES[0], cycles + ABORT_CYCLES[1] + 1


def frame_outcome(config, fields, store, cir, context, trace=None, title="", late_writes=(), receiver=rx.Receiver):
    """Expectation and receiver result of one frame as the testbench plays it.

    cir holds the taps that the frame writes at its first beat, unless it keeps the CIR (context.port holds the
    store before them). late_writes holds the CIR writes taken from the frame's SFD event on, as (cycle,
    address, (I, Q)). receiver is the receiver's class, which a test may replace with one that models a fault.
    """
    if fields.core_reset_at_beat != NONE:
        return cases.Expectation(STATUS_DROPPED, 0, []), None

    selection = cir_frame(config, fields, cir, context, late_writes).selection
    if selection is None:
        return cases.Expectation(STATUS_SMP_RESET, 0, [], 0, 0, NONE, 0, 0), None

    sfd_sample = context.first_sample + ((fields.sfd_sample - context.first_sample) & 0xFFFF)
    event_sample = context.first_sample + BEAT_SAMPLES * fields.sfd_at_beat
    result = receiver(config).receive(store, sfd_sample, cir, selection)
    if trace is not None:
        rx.write_trace(trace, result, title)

    if late_sfd(result.base, event_sample, context.history_start):
        return cases.Expectation(STATUS_LATE_SFD, 0, [], 0, 0, NONE, 0, 0), result

    symbols = len(result.symbols)
    switch = None
    if fields.period_from_beat:
        switch = (context.first_sample + BEAT_SAMPLES * fields.period_from_beat) / SAMPLE_RATE_HZ
    clock = CoreClock(fields.core_period_ps & ~cases.CORE_ALIGNED, switch)
    slow = overflow_symbol(result.base, event_sample, symbols, clock, context.lanes, 20, 14)
    fast = overflow_symbol(result.base, event_sample, symbols, clock, context.lanes, 4, 12)
    if slow is not None or fast is not None:
        if slow is None or fast is None:
            raise ModelError("ring overflow depends on the combiner's overhead")
        decoded = [k > tx.PHR_SYMBOLS for k in (slow, fast)]
        if decoded[0] != decoded[1] or min(slow, fast) == tx.PHR_SYMBOLS:
            raise ModelError("ring overflow too close to the end of the PHR")
        if not (decoded[0] and result.phr_ok):
            return cases.Expectation(STATUS_RING_OVERFLOW, 0, []), result
        entered = entered_bytes(result, slow, fast)
        return cases.Expectation(STATUS_RING_OVERFLOW, result.length, entered, entered=len(entered)), result

    if result.status == rx.STATUS_BAD_PHR:
        return cases.Expectation(STATUS_BAD_PHR, 0, [], result.steps_early, result.steps_late, result.nco_freq,
                                 0, 0), result

    words = result.byte_words
    if fields.smp_reset_at_beat != NONE:
        reset_sample = context.first_sample + BEAT_SAMPLES * fields.smp_reset_at_beat
        payload_start = result.base + tx.symbol_offset(tx.PHR_SYMBOLS)
        payload_end = result.base + tx.symbol_offset(symbols)
        if not payload_start + 64 * 64 <= reset_sample <= payload_end - 64 * 64:
            return reset_before_acceptance(config, fields, store, cir, context, trace, title, late_writes, receiver)
        return cases.Expectation(STATUS_SMP_RESET, result.length, words), result

    if fields.mac_hold & cases.HOLD and result.length - fields.mac_hold // cases.HOLD_TAKEN > FIFO_BYTES:
        return cases.Expectation(STATUS_FIFO_OVERFLOW, result.length, words), result

    return cases.Expectation(result.status, result.length, words, result.steps_early, result.steps_late,
                             result.nco_freq, result.rs_corrected, result.rs_failed), result


def reset_before_acceptance(config, fields, store, cir, context, trace, title, late_writes, receiver):
    """Outcome of a good PHR's frame whose sample-domain reset aborts it before the PHR is accepted."""
    plain = replace(fields, smp_reset_at_beat=cases.NONE)
    expectation, result = frame_outcome(config, plain, store, cir, context, trace, title, late_writes, receiver)
    if result is None or expectation.status not in (STATUS_OK, STATUS_RS_FAIL):
        raise ModelError("sample domain reset is not well inside the payload")
    first, last = abort_after_phr_read(fields, result, context)
    if not (PHR_RESET_CYCLES[0] <= first and last <= PHR_RESET_CYCLES[1]):
        raise ModelError("sample domain reset is neither well inside the payload nor before the PHR's acceptance")
    early, late, frequency = phr_state(config, result.symbols[:tx.PHR_SYMBOLS])
    return cases.Expectation(STATUS_SMP_RESET, 0, [], early, late, frequency, 0, 0), result


class Timeline:
    """Sample counts and the CIR port across the frames of a case, as the testbench sends them."""

    def __init__(self):
        self.count = 0
        self.history_start = 0
        self.port = rx.CirPort()

    def place(self, fields, config, cir, late_writes=()):
        """The frame's context; the timeline then stands after the frame."""
        first = self.count + BEAT_SAMPLES * fields.gap_beats
        context = FrameContext(first, self.history_start, 0, self.port)
        self.port = cir_frame(config, fields, cir, context, late_writes).port
        if fields.smp_reset_at_beat != NONE:
            self.count = 0
            self.history_start = 0
        else:
            self.count = first + BEAT_SAMPLES * fields.n_beats
        if fields.core_reset_at_beat != NONE:
            self.history_start = first + BEAT_SAMPLES * (fields.core_reset_at_beat + 8)
        return context


def frame_store(context, beats):
    sample_i = []
    sample_q = []
    for word in beats:
        i, q = cases.unpack_beat(word)
        sample_i += i
        sample_q += q
    return rx.SampleStore(context.first_sample, sample_i, sample_q)


def run_case(folder, trace_path=None, only=None, lanes=None):
    """Demodulate every frame of a case and compare with its expect.hex; returns the mismatch count."""
    case = cases.read_case(folder)
    config = Config.from_writes(case.config_writes)
    lanes = lanes or kit_lanes()
    timeline = Timeline()
    trace = open(trace_path, "w") if trace_path else None
    position = 0
    misses = 0
    name = os.path.basename(os.path.normpath(folder))
    for index, fields in enumerate(case.frames):
        late = [(cycle, address, tap) for frame, cycle, address, tap in case.late_writes if frame == index]
        context = timeline.place(fields, config, case.cirs[index], late)
        context.lanes = lanes
        beats = case.beats[position:position + fields.n_beats]
        position += fields.n_beats
        if only is not None and index != only:
            continue
        store = frame_store(context, beats)
        expected, result = frame_outcome(config, fields, store, case.cirs[index], context,
                                         trace=trace, title=f"{name} frame {index}", late_writes=late)
        recorded = case.expectations[index]
        same = expected.words() == recorded.words() and expected.byte_words == recorded.byte_words
        misses += not same
        detail = ""
        if result is not None:
            detail = (f" L {result.length} steps {result.steps_early}/{result.steps_late} "
                      f"nco {result.nco_freq:08x} rs {result.rs_corrected}/{result.rs_failed}")
        print(f"{name} frame {index}: status {expected.status}{detail} {'match' if same else 'MISMATCH'}")
    if trace:
        trace.close()
    return misses


def main():
    parser = argparse.ArgumentParser(description="Demodulate a test case and compare with its expect.hex.")
    parser.add_argument("case", help="case folder, e.g. tests/cases/basic")
    parser.add_argument("--trace", nargs="?", const="", help="write per-symbol values (default build/model/CASE.trace)")
    parser.add_argument("--frame", type=int, help="only this frame")
    parser.add_argument("--lanes", type=int, help="combiner lanes (default: the IHP kit package)")
    args = parser.parse_args()

    trace_path = args.trace
    if trace_path == "":
        os.makedirs(os.path.join(REPO, "build", "model"), exist_ok=True)
        name = os.path.basename(os.path.normpath(args.case))
        trace_path = os.path.join(REPO, "build", "model", f"{name}.trace")
    misses = run_case(args.case, trace_path, args.frame, args.lanes)
    if trace_path:
        print(f"trace written to {trace_path}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
