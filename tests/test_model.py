import itertools
import os
import shutil
import sys

import numpy as np
import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "model"))

import hrp_cases as cases
import hrp_channel as channel
import hrp_fec as fec
import hrp_model as model
import hrp_rx as rx
import hrp_tx as tx
from hrp_config import Config, PAY_LOOP, PAY_TE_THRESHOLD, PHR_LOOP


# galois field and rs code

def test_field_is_generated_by_x6_x_1():
    assert fec.gf_pow(6) == 0b000011
    assert fec.gf_pow(63) == 1
    assert sorted(fec.GF_EXP[:63]) == list(range(1, 64))


def test_generator_roots_are_alpha_1_to_8():
    assert len(fec.RS_GENERATOR) == 9 and fec.RS_GENERATOR[-1] == 1
    for i in range(1, 9):
        assert fec.poly_eval(fec.RS_GENERATOR, fec.gf_pow(i)) == 0
    assert fec.poly_eval(fec.RS_GENERATOR, fec.gf_pow(9)) != 0


def long_division_parity(message):
    remainder = list(message) + [0] * 8
    generator = fec.RS_GENERATOR[::-1]
    for i in range(len(message)):
        factor = remainder[i]
        if factor:
            for j, g in enumerate(generator):
                remainder[i + j] ^= fec.gf_mul(factor, g)
    return remainder[-8:]


def test_rs_known_answer():
    message = [(7 * i + 3) % 64 for i in range(55)]
    codeword = fec.rs_encode_block(message)
    assert codeword[:55] == message
    assert codeword[55:] == long_division_parity(message)
    assert codeword[55:] == [30, 40, 33, 25, 21, 6, 7, 2]
    assert not any(fec.rs_syndromes(codeword))


def test_rs_payload_layout():
    assert fec.payload_layout(12) == (16, 1, [16])
    assert fec.payload_layout(127) == (170, 4, [55, 55, 55, 5])
    assert fec.payload_symbols(127) == 1214
    assert fec.payload_symbols(20) == 212


@pytest.mark.parametrize("size", [55, 25, 5, 1])
def test_rs_corrects_up_to_four_errors(size):
    rng = np.random.default_rng(size)
    for trial in range(40):
        codeword = fec.rs_encode_block(rng.integers(0, 64, size).tolist())
        received = list(codeword)
        count = trial % 5
        for position in rng.choice(size + 8, count, replace=False):
            received[position] ^= int(rng.integers(1, 64))
        block = fec.rs_decode_block(received)
        assert not block.failed
        assert block.corrected == count
        assert block.symbols == codeword


def test_rs_five_or_more_errors_never_pass_silently():
    rng = np.random.default_rng(7)
    failed = 0
    for trial in range(200):
        codeword = fec.rs_encode_block(rng.integers(0, 64, 55).tolist())
        received = list(codeword)
        for position in rng.choice(63, 5 + trial % 3, replace=False):
            received[position] ^= int(rng.integers(1, 64))
        block = fec.rs_decode_block(received)
        if block.failed:
            failed += 1
            assert block.symbols == received
        else:
            assert not any(fec.rs_syndromes(block.symbols))
    assert failed > 180


def test_rs_payload_round_trip_with_errors():
    rng = np.random.default_rng(3)
    data = bytes(rng.integers(0, 256, 127).tolist())
    blocks = fec.rs_encode_payload(data)
    blocks[0][4] ^= 0x11
    blocks[2][60] ^= 0x3F
    blocks[3][1] ^= 0x01
    bits = fec.symbols_to_bits([s for b in blocks for s in b])
    decoded, results = fec.rs_decode_payload(bits, 127)
    assert decoded == data
    assert [b.corrected for b in results] == [1, 0, 1, 1]


# phr secded

def test_secded_clean_single_and_double():
    for data in itertools.islice(itertools.product((0, 1), repeat=13), 0, 8192, 97):
        word = fec.secded_encode(list(data))
        assert fec.secded_decode(word) == (list(data), fec.PHR_OK)
        for i in range(19):
            bad = list(word)
            bad[i] ^= 1
            fixed, outcome = fec.secded_decode(bad)
            assert fixed == list(data)
            assert outcome == (fec.PHR_DATA_FIXED if i < 13 else fec.PHR_CHECK_FIXED)
        for i, j in itertools.combinations(range(19), 2):
            bad = list(word)
            bad[i] ^= 1
            bad[j] ^= 1
            assert fec.secded_decode(bad)[1] == fec.PHR_UNCORRECTABLE


def test_phr_fields_and_bad_phr_rules():
    bits = fec.phr_fields_to_bits(100, ranging=1, preamble=2)
    assert bits[:2] == [1, 0]
    assert sum(bits[2 + i] << i for i in range(7)) == 100
    assert fec.phr_decode(bits)[:2] == (True, 100)
    assert not fec.phr_decode(fec.phr_fields_to_bits(100, rate=2))[0]
    assert not fec.phr_decode(fec.phr_fields_to_bits(0))[0]


# scrambler and convolutional code

def test_scrambler_sequence_and_period():
    scrambler = tx.Scrambler(0x5A5A)
    register = [(0x5A5A >> i) & 1 for i in range(15)]
    for _ in range(200):
        out = register[13] ^ register[14]
        assert scrambler.step() == out
        register = [out] + register[:14]
    scrambler = tx.Scrambler(1)
    period = 1
    scrambler.step()
    while scrambler.state != 1:
        scrambler.step()
        period += 1
    assert period == 2 ** 15 - 1


def test_scrambler_symbol_fields():
    scrambler = tx.Scrambler(0x1234)
    outputs = [tx.Scrambler(0x1234) for _ in range(1)][0]
    bits = [outputs.step() for _ in range(19)]
    hop, signs = scrambler.symbol(16)
    assert hop == bits[0] + 2 * bits[1] + 4 * bits[2]
    assert signs == [-1 if b else 1 for b in bits[3:]]


def test_convolutional_code_generators():
    assert fec.conv_encode([1, 0, 0]) == [(1, 1), (1, 0), (1, 1)]
    assert fec.conv_encode([1, 1, 0, 0]) == [(1, 1), (0, 1), (0, 1), (1, 1)]


@pytest.mark.parametrize("length", [21, 56, 200])
def test_viterbi_noiseless(length):
    rng = np.random.default_rng(length)
    bits = rng.integers(0, 2, length - 2).tolist() + [0, 0]
    soft = [(100 if p else -100, 100 if q else -100) for p, q in fec.conv_encode(bits)]
    assert fec.viterbi_decode(soft) == bits[:-2]


def test_viterbi_corrects_scattered_errors():
    rng = np.random.default_rng(11)
    bits = rng.integers(0, 2, 298).tolist() + [0, 0]
    soft = [[100 if p else -100, 100 if q else -100] for p, q in fec.conv_encode(bits)]
    for k in range(5, 300, 37):
        soft[k][0] = -soft[k][0]
    assert fec.viterbi_decode(soft) == bits[:-2]


def test_viterbi_ties_and_output_count():
    decoder = fec.Viterbi()
    for k in range(30):
        decoder.step(0, 0, last=k == 29)
    assert len(decoder.bits) == 28
    assert decoder.bits == [0] * 28
    assert decoder.metrics == [0, 0, 0, 0]


# receiver pieces

def test_nco_table():
    assert (rx.COS_TABLE[0], rx.SIN_TABLE[0]) == (127, 0)
    assert (rx.COS_TABLE[64], rx.SIN_TABLE[64]) == (0, 127)
    assert (rx.COS_TABLE[128], rx.SIN_TABLE[128]) == (-127, 0)
    assert (rx.COS_TABLE[32], rx.SIN_TABLE[32]) == (90, 90)
    assert rx.SIN_TABLE[192] == -127


def test_finger_selection_rules():
    cir = [(0, 0)] * 512
    cir[100] = (3000, -1000)
    cir[101] = (-2000, 2000)
    cir[120] = (1000, 3000)
    cir[90] = (100, 0)
    for address in range(102, 112):
        cir[address] = (50, 50)
    fingers = rx.select_fingers(cir, 8)
    assert fingers.peak == 100
    assert fingers.span_start == 92
    addresses = [entry[1] for entry in fingers.entries]
    assert addresses[:3] == [100, 101, 120]
    assert addresses[3:] == list(range(102, 111))
    assert fingers.shift == 5
    assert (fingers.weight_i[0], fingers.weight_q[0]) == (93, -32)
    assert (fingers.weight_i[1], fingers.weight_q[1]) == (-63, 62)
    assert list(fingers.delay[:3]) == [8, 9, 28]


def test_span_limits():
    cir = [(0, 0)] * 512
    cir[3] = (500, 0)
    assert rx.select_fingers(cir, 8).span_start == 0
    cir[3] = (0, 0)
    cir[510] = (500, 0)
    assert rx.select_fingers(cir, 0).span_start == 480


def test_selection_reads_move_past_writes():
    cir = [(0, 0)] * 512
    cir[100] = (3000, -1000)
    plain, plain_references, cycles = rx.select_with_writes(cir, 8, [])
    assert [cycle for cycle, _ in cycles[:3]] == [2, 3, 4]
    assert len(cycles) == 32 + 12 + 5
    assert cycles[32][0] == cycles[31][0] + 6
    assert cycles[44][0] == cycles[43][0] + 2
    assert [b[0] - a[0] for a, b in zip(cycles[44:], cycles[45:])] == [4, 4, 4, 4]

    # a write in a span read's cycle pushes that read and every later one by a cycle
    fingers, references, moved = rx.select_with_writes(cir, 8, [(3, 300, (5, 5))])
    assert moved[0][0] == 2 and moved[1][0] == 4
    assert [a[0] + 1 for a in cycles[1:]] == [b[0] for b in moved[1:]]
    assert fingers.entries == plain.entries

    # finger 0's weight comes from its finger read, which follows a write made just before it
    finger0_read = cycles[43][0]
    fingers, _, _ = rx.select_with_writes(cir, 8, [(finger0_read - 1, 100, (-3000, 1000))])
    assert (fingers.weight_i[0], fingers.weight_q[0]) == (-3000 >> plain.shift, 1000 >> plain.shift)


# the north port's peak search across frames

def port_fields(**values):
    return cases.FrameFields(0, 0, 640, 0, **values)


def port_frame(port, cir, late_writes=(), span_pre=8, **values):
    context = model.FrameContext(0, 0, 4, port)
    return model.cir_frame(Config().write(0x00C, span_pre), port_fields(**values), cir, context, late_writes)


def test_peak_is_the_first_write_of_the_largest_magnitude():
    port = rx.CirPort()
    port.write(100, (20000, -5000))
    port.write(300, (12000, 0))
    port.write(100, (900, 100))
    assert (port.peak, port.peak_magnitude) == (100, 25000)

    # a later write of equal magnitude at a lower address leaves the peak where it is
    port = rx.CirPort()
    port.write(140, (3000, 4000))
    port.write(80, (7000, 0))
    assert port.peak == 140

    # the span comes from the writes, not from the store's final contents
    before = rx.CirPort()
    before.write(100, (32767, 32767))
    cir = [(0, 0)] * 512
    cir[100] = (10000, 0)
    cir[300] = (20000, 0)
    fingers, _ = port_frame(before, cir).selection
    assert (fingers.peak, fingers.span_start) == (100, 92)
    assert rx.select_fingers(cir, 8).span_start == 292


def test_sfd_event_without_writes_keeps_the_peak():
    cir = [(0, 0)] * 512
    cir[100] = (10000, 0)
    cir[300] = (20000, 0)
    first = port_frame(rx.CirPort(), cir)
    assert first.port.peak == 300 and first.port.peak_open

    # the kept peak with the SPAN_PRE of the new event, over the taps as they stand
    kept = port_frame(first.port, [(0, 0)] * 512, span_pre=20, cir_kept=1)
    fingers, _ = kept.selection
    assert (fingers.peak, fingers.span_start) == (300, 280)
    assert fingers.entries[0][1] == 300

    # after a selection the first write replaces the peak, however weak
    port = kept.port.copy()
    port.write(7, (1, 0))
    assert (port.peak, port.peak_open) == (7, False)

    # a core reset leaves address 0
    port = kept.port.copy()
    port.reset()
    assert port_frame(port, [(0, 0)] * 512, cir_kept=1).selection[0].span_start == 0


def test_writes_during_a_selection_count_towards_no_span():
    cir = [(0, 0)] * 512
    cir[100] = (10000, 0)
    end = rx.select_with_writes(cir, 8, [])[2][-1][0] + rx.SELECTION_TAIL
    assert end == 84

    # the write in cycle 0 comes after the span is taken, but stays as the peak of an event with no writes
    frame = port_frame(rx.CirPort(), cir, [(0, 200, (20000, 0)), (1, 300, (30000, 0)), (end - 1, 400, (30000, 0))])
    assert frame.selection[0].span_start == 92
    assert (frame.port.peak, frame.port.peak_open) == (200, True)

    # the first cycle after the selection counts
    frame = port_frame(rx.CirPort(), cir, [(end, 400, (5, 0))])
    assert (frame.port.peak, frame.port.peak_open) == (400, False)


def test_sample_domain_reset_in_the_selection():
    cir = [(0, 0)] * 512
    cir[100] = (10000, 0)
    reset = {"smp_reset_at_beat": 660}
    first, last = model.reset_edges(port_fields(**reset))
    assert (first, last) == (18, 19)

    # writes up to the third edge after smp_rst_n falls count towards no span, from the fifth towards the next
    unseen = first + model.ABORT_CYCLES[0] - 1
    seen = last + model.ABORT_CYCLES[1]
    frame = port_frame(rx.CirPort(), cir, [(unseen, 200, (30000, 0)), (seen, 300, (20000, 0))], **reset)
    assert frame.selection is None
    assert (frame.port.peak, frame.port.peak_magnitude) == (300, 20000)

    # the fourth edge's write may count or not, so the model predicts nothing
    with pytest.raises(model.ModelError, match="too close to the abort"):
        port_frame(rx.CirPort(), cir, [(seen - 1, 200, (30000, 0))], **reset)

    # a reset after the selection leaves it alone, one near its end is not predicted
    assert port_frame(rx.CirPort(), cir, smp_reset_at_beat=740).selection is not None
    with pytest.raises(model.ModelError, match="end of the selection"):
        port_frame(rx.CirPort(), cir, smp_reset_at_beat=724)

    synthesis, _ = clean_frame(12, 12)
    store = rx.SampleStore(0, synthesis.sample_i, synthesis.sample_q)
    fields = cases.FrameFields(0, len(synthesis.sample_i) // 4, synthesis.sfd_at_beat, synthesis.lead,
                               smp_reset_at_beat=synthesis.sfd_at_beat + 20)
    expectation, result = model.frame_outcome(Config(), fields, store, synthesis.cir, model.FrameContext(0, 0, 4))
    assert result is None
    assert expectation.words()[:3] == [model.STATUS_SMP_RESET, 0, 0]


def test_writes_timed_from_the_reset_fall():
    cir = [(0, 0)] * 512
    cir[100] = (10000, 0)
    reset = {"smp_reset_at_beat": 660}

    def at_edge(edge):
        return model.RESET_EDGE | edge

    # the third edge counts towards no span, the fifth towards the next, in the order of the edges
    frame = port_frame(rx.CirPort(), cir, [(at_edge(3), 200, (30000, 0)), (at_edge(5), 300, (20000, 0)),
                                           (at_edge(6), 400, (10000, 0))], **reset)
    assert frame.selection is None
    assert (frame.port.peak, frame.port.peak_magnitude) == (300, 20000)
    frame = port_frame(rx.CirPort(), cir, [(at_edge(5), 300, (20000, 0)), (at_edge(6), 400, (25000, 0))], **reset)
    assert (frame.port.peak, frame.port.peak_magnitude) == (400, 25000)

    # with writes only before the fourth edge the peak stays open at the address the selection started from
    frame = port_frame(rx.CirPort(), cir, [(at_edge(2), 200, (30000, 0)), (at_edge(3), 300, (30000, 0))], **reset)
    assert (frame.port.peak, frame.port.peak_open) == (100, True)
    assert frame.port.taps[200] == (30000, 0) and frame.port.taps[300] == (30000, 0)

    # the fourth edge may count or not, the first lies before the testbench's reach
    with pytest.raises(model.ModelError, match="where the selection may end"):
        port_frame(rx.CirPort(), cir, [(at_edge(4), 200, (30000, 0))], **reset)
    with pytest.raises(model.ModelError, match="before the testbench's reach"):
        port_frame(rx.CirPort(), cir, [(at_edge(1), 200, (30000, 0))], **reset)

    # writes timed from the event may precede them only when they surely come before the fall
    first, _ = model.reset_edges(port_fields(**reset))
    frame = port_frame(rx.CirPort(), cir, [(first - 1, 200, (30000, 0)), (at_edge(5), 300, (20000, 0))], **reset)
    assert frame.port.peak == 300
    with pytest.raises(model.ModelError, match="beside writes timed from the fall"):
        port_frame(rx.CirPort(), cir, [(first, 200, (5, 0)), (at_edge(5), 300, (20000, 0))], **reset)

    # a reset that aborts no selection, or none at all, leaves the edges undefined
    with pytest.raises(model.ModelError, match="aborts no selection"):
        port_frame(rx.CirPort(), cir, [(at_edge(5), 300, (20000, 0))], smp_reset_at_beat=740)
    with pytest.raises(model.ModelError, match="aborts no selection"):
        port_frame(rx.CirPort(), cir, [(at_edge(5), 300, (20000, 0))])


def test_raised_finger_weight_saturates():
    cir = [(0, 0)] * 512
    cir[100] = (12000, 0)
    cir[104] = (3000, 1000)
    cir[106] = (2000, -1000)
    plain, _, cycles = rx.select_with_writes(cir, 8, [])
    assert plain.shift == 7
    between = cycles[rx.SPAN - 1][0] + 2
    writes = [(between, 104, (25600, -30000)), (between + 1, 106, (-17000, 16500))]
    fingers, _, _ = rx.select_with_writes(cir, 8, writes)
    assert [e[1] for e in fingers.entries[1:3]] == [104, 106]
    assert (fingers.weight_i[1], fingers.weight_q[1]) == (127, -128)
    assert (fingers.weight_i[2], fingers.weight_q[2]) == (-128, 127)
    assert [rx.weight(v, 7) for v in (16383, 16384, -16384, -16385, 32767, -32768)] == [127, 127, -128, -128, 127,
                                                                                         -128]
    assert [rx.weight(v, 0) for v in (127, 128, -128, -129)] == [127, 127, -128, -128]


def test_negative_center_projection_clears_references():
    for projections in ([0, 5000, -1000, 3000, 0], [0, 0, -960, 0, 0], [900, 5000, -1, -3000, -900]):
        references = rx.TimingReferences(projections, 0)
        assert (references.c_on, references.c_diff, references.c_on_pay, references.c_diff_pay) == (0, 0, 0, 0)
        assert not references.phr_valid and not references.pay_valid

    # P(0) = 0 keeps the plan's references with R = 0
    references = rx.TimingReferences([0, 5000, 0, 3000, 0], 0)
    assert (references.c_on, references.c_diff, references.c_on_pay) == (0, 511, 511)
    assert not references.phr_valid

    # finger 0 turned between its finger read and its reference read
    cir = [(0, 0)] * 512
    cir[100] = (12000, 0)
    cir[101] = (3000, 0)
    _, _, cycles = rx.select_with_writes(cir, 8, [])
    center = next(c for c, a in cycles[rx.SPAN + rx.FINGERS:] if a == 100)
    _, references, _ = rx.select_with_writes(cir, 8, [(center - 2, 100, (-12000, 0))])
    assert references.projections[2] == -93 * 12000
    assert references.projections[3] == 93 * 3000
    assert (references.shift, references.c_on, references.c_diff, references.c_on_pay,
            references.c_diff_pay) == (0, 0, 0, 0, 0)


def clean_frame(length, seed, config=Config(), **link):
    rng = np.random.default_rng(seed)
    paths = [(30.0, 1.0), (34.0, 0.3j), (40.0, -0.2)]
    synthesis = model.synthesize(bytes(rng.integers(0, 256, length).tolist()), config,
                                 channel.Channel(paths, phase=0.9, **link), rng)
    store = rx.SampleStore(0, synthesis.sample_i, synthesis.sample_q)
    return synthesis, rx.Receiver(config).receive(store, synthesis.lead, synthesis.cir)


@pytest.mark.parametrize("length", [1, 12, 55, 127])
def test_receiver_clean_frame(length):
    synthesis, result = clean_frame(length, length)
    assert result.status == rx.STATUS_OK
    assert result.payload == synthesis.frame.payload
    assert (result.steps_early, result.steps_late, result.rs_corrected, result.rs_failed) == (0, 0, 0, 0)
    assert len(result.symbols) == tx.PHR_SYMBOLS + fec.payload_symbols(length)
    for record, (position, polarity, hop, _) in zip(result.symbols, synthesis.frame.symbols):
        assert (record.position, record.polarity, record.hop) == (position, polarity, hop)


def test_receiver_tracks_carrier_offset():
    config = Config().write(PHR_LOOP, 0x0A0A150A).write(PAY_LOOP, 0x07081407)
    synthesis, result = clean_frame(40, 5, config, cfo_ppm=4.0)
    assert result.payload == synthesis.frame.payload
    assert abs(fec.wrap_signed(result.nco_freq, 32) / channel.NCO_UNITS_PER_PPM - 4.0) < 0.3


def test_receiver_bad_phr():
    rng = np.random.default_rng(2)
    synthesis = model.synthesize(b"\x55" * 3, Config(), channel.Channel([(30.0, 1.0)]), rng, phr_flips=(2, 3))
    store = rx.SampleStore(0, synthesis.sample_i, synthesis.sample_q)
    result = rx.Receiver(Config()).receive(store, synthesis.lead, synthesis.cir)
    assert result.status == rx.STATUS_BAD_PHR
    assert len(result.symbols) == tx.PHR_SYMBOLS


def test_late_arm_leaves_out_last_phr_chip_at_delay_31():
    cir = [(0, 0)] * 512
    cir[131] = (10000, 0)
    fingers = rx.select_fingers(cir, 31)
    assert fingers.delay[0] == 31
    sample_i = np.zeros(400, dtype=np.int64)
    sample_i[100 + 31 + 16] = 100
    store = rx.SampleStore(0, sample_i, np.zeros(400, dtype=np.int64))
    receiver = rx.Receiver(Config())
    _, _, late, _ = receiver.combine(store, 100, [1] * 16, fingers, 16)
    assert late == (0, 0)
    sample_i[100 + 31 + 15] = 100
    _, _, late, _ = receiver.combine(store, 100, [1] * 16, fingers, 16)
    assert late[0] != 0


def test_cir_references_of_a_symmetric_pulse():
    cir = [(0, 0)] * 512
    cir[99] = (3000, 0)
    cir[100] = (10000, 0)
    cir[101] = (3000, 0)
    fingers = rx.select_fingers(cir, 8)
    references = rx.cir_references(cir, fingers)
    assert fingers.shift == 7
    assert references.projections == [0, 78 * 3000, 78 * 10000, 78 * 3000, 0]
    assert references.shift == 13
    assert (references.c_on, references.c_diff) == ((78 * 10000) >> 13, 0)
    assert (references.c_on_pay, references.c_diff_pay) == ((78 * 26000) >> 14, 0)
    assert references.phr_valid and references.pay_valid
    cir[101] = (1000, 0)
    cir[102] = (-500, 0)
    references = rx.cir_references(cir, fingers)
    assert references.c_diff == (78 * 2000) >> 13
    assert references.c_diff_pay == (78 * 4500) >> 14
    assert references.c_on_pay == (78 * 24000) >> 14


def test_cir_references_floors():
    cir = [(0, 0)] * 512
    cir[100] = (7, 3)
    references = rx.cir_references(cir, rx.select_fingers(cir, 8))
    assert references.shift == 0 and references.c_on == 58
    assert not references.phr_valid and not references.pay_valid
    cir[100] = (8, 3)
    cir[101] = (-8, -3)
    cir[99] = (-7, -3)
    references = rx.cir_references(cir, rx.select_fingers(cir, 8))
    assert references.c_on == 73 and references.phr_valid
    assert references.c_on_pay == (146 - 73 - 65) >> 1
    assert not references.pay_valid


def test_cir_reference_of_the_strongest_tap_reaches_127():
    cir = [(0, 0)] * 512
    cir[100] = (181, 0)
    references = rx.cir_references(cir, rx.select_fingers(cir, 8))
    assert references.projections[2] == 90 * 181
    assert (references.shift, references.c_on) == (7, 127)


def test_timing_error_is_the_sign_outside_the_dead_zone():
    ontime = (100 << 7, 0)
    assert rx.timing_error((0, 0), (0, 0), ontime, 64, 0, 7, 13) == 0
    assert rx.timing_error((81 << 7, 0), (0, 0), ontime, 64, 0, 7, 13) == 0
    assert rx.timing_error((82 << 7, 0), (0, 0), ontime, 64, 0, 7, 13) == 1
    assert rx.timing_error((0, 0), (82 << 7, 0), ontime, 64, 0, 7, 13) == -1
    assert rx.timing_error((82 << 7, 0), (0, 0), ontime, 64, 0, 7, 20) == 0
    assert rx.timing_error((82 << 7, 0), (0, 0), ontime, 64, 64, 7, 13) == 0
    assert rx.timing_error((0, 0), (0, 0), (0, 0), 64, 30, 7, 13) == 0


def test_timing_error_does_not_scale_with_amplitude():
    for scale in (1, 4, 16):
        ontime = (scale * 20 << 7, scale * 5 << 7)
        early = (scale * 24 << 7, scale * 6 << 7)
        assert rx.timing_error(early, (0, 0), ontime, 100, 0, 7, 13) == 1
        assert rx.timing_error(early, (0, 0), ontime, 100, 110, 7, 13) == 0


def frame_through(paths, cir_paths, length=30, amplitude=80.0, seed=5):
    rng = np.random.default_rng(seed)
    link = channel.Channel(paths, phase=0.4, amplitude=amplitude)
    reference = channel.Channel(cir_paths, phase=0.4)
    frame = tx.build_frame(bytes(rng.integers(0, 256, length).tolist()), Config().scr_seed)
    lead = 2304
    sample_i, sample_q = link.render(frame.chips(), lead + frame.chip_span + 300, lead, rng)
    result = rx.Receiver(Config()).receive(rx.SampleStore(0, sample_i, sample_q), lead, reference.cir(rng))
    return frame, result


class WindowReads(rx.Receiver):
    def __init__(self, config):
        super().__init__(config)
        self.offsets = []

    def window_read(self, samples, index, first, arm=False):
        self.offsets.append(np.asarray(index) - first)
        return super().window_read(samples, index, first, arm)


@pytest.mark.parametrize("sco_ppm", [60.0, -60.0])
def test_payload_reads_move_with_the_step_of_symbol_k_minus_2(sco_ppm):
    config = Config().write(PHR_LOOP, 0x0A0A150A).write(PAY_LOOP, 0x07081407).write(PAY_TE_THRESHOLD, 2)
    rng = np.random.default_rng(3)
    paths = [(30.0, 1.0), (34.0, 0.3j), (40.0, -0.2)]
    synthesis = model.synthesize(bytes(rng.integers(0, 256, 40).tolist()), config,
                                 channel.Channel(paths, phase=0.9, sco_ppm=sco_ppm), rng)
    receiver = WindowReads(config)
    result = receiver.receive(rx.SampleStore(0, synthesis.sample_i, synthesis.sample_q), synthesis.lead,
                              synthesis.cir)
    steps = [s.step for s in result.symbols]
    assert any(steps[tx.PHR_SYMBOLS - 2:])
    assert all(o.min() >= 0 and o.max() < rx.WINDOW for o in receiver.offsets)

    # four reads a candidate (lanes, early, late, on time), two candidates a symbol
    nearest = int(result.fingers.delay.min())
    for k in range(tx.PHR_SYMBOLS, len(steps)):
        shift = 1 + steps[k - 2]
        assert receiver.offsets[8 * k].min() == nearest + 1 + shift
        assert receiver.offsets[8 * k + 1].min() == int(result.fingers.delay[0]) + shift


def test_two_ray_burst_gives_no_timing_error_on_time():
    # a bounce one sample late at 0.95 and 180 degrees: the single-chip references bias every
    # same-sign payload burst, and the loop runs away from the right timing
    paths = [(30.0, 1.0), (31.0, -0.95)]
    frame, result = frame_through(paths, paths)
    references = result.references
    assert references.c_diff_pay > references.c_on_pay > 0
    assert all(s.te == 0 for s in result.symbols)
    assert result.steps_early == result.steps_late == 0
    assert result.status == rx.STATUS_OK and result.payload == frame.payload


def test_stale_symbol_and_segment_change_clear_the_error():
    paths = [(30.0, 1.0), (34.6, 0.25j), (40.2, -0.15)]
    late_paths = [(d + 0.62, g) for d, g in paths]
    frame, result = frame_through(late_paths, paths, length=20)
    steps = [s.k for s in result.symbols if s.step]
    assert steps and steps[0] < tx.PHR_SYMBOLS
    moves = [s.step for s in result.symbols if s.step]
    assert moves[0] == 1 and sum(moves) == 1
    for s in result.symbols[1:]:
        if result.symbols[s.k - 1].step:
            assert s.te == 0
    first_payload = result.symbols[tx.PHR_SYMBOLS]
    assert first_payload.accumulator == first_payload.te
    assert result.status == rx.STATUS_OK and result.payload == frame.payload


# ring overflow in the payload

def test_core_clock_switch():
    clock = model.CoreClock(25000, switch=1e-6)
    assert clock.after(0.0, 12) == pytest.approx(12 * 8.333e-9)
    assert clock.after(1e-6 - 8.333e-9, 3) == pytest.approx(1e-6 + 2 * 25e-9)
    assert clock.after(2e-6, 4) == pytest.approx(2e-6 + 4 * 25e-9)
    assert model.CoreClock(25000).after(0.0, 2) == pytest.approx(50e-9)


def slowed_frame_outcome(from_payload_symbol):
    """A 60-byte frame whose core_clk falls to 40 MHz at the given payload symbol."""
    synthesis, result = clean_frame(60, 60)
    store = rx.SampleStore(0, synthesis.sample_i, synthesis.sample_q)
    first = synthesis.lead + result.fingers.span_start + tx.symbol_offset(tx.PHR_SYMBOLS + from_payload_symbol)
    fields = cases.FrameFields(0, len(synthesis.sample_i) // 4, synthesis.sfd_at_beat, synthesis.lead,
                               core_period_ps=25000, period_from_beat=first // 4)
    expectation, _ = model.frame_outcome(Config(), fields, store, synthesis.cir, model.FrameContext(0, 0, 4))
    return synthesis.frame.payload, expectation


def test_ring_overflow_after_the_first_rs_block_keeps_its_bytes():
    payload, expectation = slowed_frame_outcome(470)
    assert (expectation.status, expectation.last_length) == (model.STATUS_RING_OVERFLOW, 60)
    assert expectation.byte_words == list(payload[:41])
    assert expectation.entered == 41


def test_ring_overflow_before_the_first_rs_block_sends_nothing():
    _, expectation = slowed_frame_outcome(300)
    assert (expectation.status, expectation.last_length) == (model.STATUS_RING_OVERFLOW, 60)
    assert (expectation.byte_words, expectation.entered) == ([], 0)


def test_ring_overflow_near_an_rs_block_is_not_predicted():
    with pytest.raises(model.ModelError, match="RS block"):
        slowed_frame_outcome(400)


def test_entered_bytes_by_rs_block():
    result = rx.RxResult()
    result.length = 127
    result.payload = bytes(range(127))
    block = 6 * (55 + fec.RS_PARITY)
    decided = tx.PHR_SYMBOLS + block - 1 + model.VITERBI_DEPTH
    margin = model.DECISION_LAG + model.RS_DECODE_SYMBOLS
    assert model.entered_bytes(result, decided + margin, decided + margin + 5) == list(range(41))
    assert model.entered_bytes(result, decided + block + margin, decided + block + margin) == list(range(82))
    assert model.entered_bytes(result, decided - 10, decided) == []
    with pytest.raises(model.ModelError):
        model.entered_bytes(result, decided + margin - 1, decided + margin)


def test_coded_flips_invert_one_code_bit_each():
    plain = tx.build_frame(b"\x5a" * 4, 0x5A5A)
    flipped = tx.build_frame(b"\x5a" * 4, 0x5A5A, coded_flips=((3, 0), (30, 1)))
    changed = [(k, a[:2], b[:2]) for k, (a, b) in enumerate(zip(plain.symbols, flipped.symbols)) if a != b]
    assert [k for k, _, _ in changed] == [3, 30]
    assert changed[0][2] == (1 - changed[0][1][0], changed[0][1][1])
    assert changed[1][2] == (changed[1][1][0], 1 - changed[1][1][1])


# case files

def test_case_files_round_trip(tmp_path):
    frame = cases.FrameFields(10, 2, 600, 1234, core_period_ps=16667, period_from_beat=1, cir_kept=1)
    expectation = cases.Expectation(2, 5, [0x12, 0x334], 1, 2, 0xDEADBEEF, 3, 1, 1)
    case = cases.Case([frame], [0x0123456789ABCDEF, 0xFEDCBA9876543210], [[(i - 256, -i) for i in range(512)]],
                      [(0x14, 0x07081407)], [expectation])
    cases.write_case(tmp_path, case)
    again = cases.read_case(tmp_path)
    assert again == case
    assert cases.unpack_beat(cases.pack_beat([-128, 127, -1, 0], [1, -2, 3, -4])) == ([-128, 127, -1, 0], [1, -2, 3, -4])


def test_committed_basic_case_matches_model():
    assert model.run_case(os.path.join(HERE, "cases", "basic")) == 0


def test_altered_case_is_reported(tmp_path):
    folder = tmp_path / "basic"
    shutil.copytree(os.path.join(HERE, "cases", "basic"), folder)
    path = folder / "expect.hex"
    lines = path.read_text().splitlines()
    index = len(lines) - 1
    lines[index] = f"{int(lines[index], 16) ^ 1:08x}"
    path.write_text("\n".join(lines) + "\n")
    assert model.run_case(str(folder)) == 1


def test_trace_has_one_row_per_symbol(tmp_path):
    trace = tmp_path / "basic.trace"
    model.run_case(os.path.join(HERE, "cases", "basic"), str(trace), only=0)
    rows = [line for line in trace.read_text().splitlines() if not line.startswith("#")]
    assert rows[0].split() == list(rx.TRACE_COLUMNS)
    assert len(rows) == 1 + tx.PHR_SYMBOLS + fec.payload_symbols(12)
