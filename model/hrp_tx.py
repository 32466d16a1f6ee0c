import hrp_fec as fec

PHR_SYMBOLS = 21
PHR_NSYM = 512
PHR_NCPB = 16
PAY_NSYM = 64
PAY_NCPB = 2
HOPS = 8


class Scrambler:
    def __init__(self, seed):
        self.state = seed & 0x7FFF

    def step(self):
        out = ((self.state >> 13) ^ (self.state >> 14)) & 1
        self.state = ((self.state << 1) | out) & 0x7FFF
        return out

    def symbol(self, ncpb):
        """Hop position and chip signs (+1 or -1) of the next symbol."""
        hop = self.step() + 2 * self.step() + 4 * self.step()
        signs = [-1 if self.step() else 1 for _ in range(ncpb)]
        return hop, signs


def symbol_offset(k):
    """First chip of symbol k, counted from the first PHR chip."""
    if k < PHR_SYMBOLS:
        return PHR_NSYM * k
    return PHR_SYMBOLS * PHR_NSYM + PAY_NSYM * (k - PHR_SYMBOLS)


def segment_shape(k):
    return (PHR_NSYM, PHR_NCPB) if k < PHR_SYMBOLS else (PAY_NSYM, PAY_NCPB)


class TxFrame:
    """Everything the transmitter decided for one frame."""

    def __init__(self, payload, phr_bits, rs_blocks, symbols):
        self.payload = bytes(payload)
        self.phr_bits = phr_bits
        self.rs_blocks = rs_blocks
        self.symbols = symbols

    def chips(self):
        """(chip index from the first PHR chip, value) of every nonzero chip."""
        events = []
        for k, (position, polarity, hop, signs) in enumerate(self.symbols):
            nsym, ncpb = segment_shape(k)
            first = symbol_offset(k) + position * nsym // 2 + hop * ncpb
            value = 1 - 2 * polarity
            events += [(first + j, value * sign) for j, sign in enumerate(signs)]
        return events

    @property
    def chip_span(self):
        return symbol_offset(len(self.symbols))


def build_frame(payload, scr_seed, phr_fields=None, phr_flips=(), rs_errors=(), coded_flips=()):
    """Encode a frame.

    phr_flips inverts PHR codeword bits before the convolutional code. rs_errors holds
    (block, symbol, pattern) triples XORed into coded RS symbols. coded_flips holds (symbol, bit) pairs
    that invert a code bit as sent, bit 0 the position and bit 1 the polarity, as a channel error would.
    """
    fields = {"length": len(payload)}
    fields.update(phr_fields or {})
    phr_bits = fec.phr_fields_to_bits(**fields)
    for bit in phr_flips:
        phr_bits[bit] ^= 1

    rs_blocks = fec.rs_encode_payload(payload)
    for block, symbol, pattern in rs_errors:
        rs_blocks[block][symbol] ^= pattern
    pay_bits = fec.symbols_to_bits([s for block in rs_blocks for s in block])

    coded = fec.conv_encode(phr_bits + [0, 0]) + fec.conv_encode(pay_bits + [0, 0])
    for k, bit in coded_flips:
        position, polarity = coded[k]
        coded[k] = (position ^ int(bit == 0), polarity ^ int(bit == 1))
    scrambler = Scrambler(scr_seed)
    symbols = []
    for k, (position, polarity) in enumerate(coded):
        _, ncpb = segment_shape(k)
        hop, signs = scrambler.symbol(ncpb)
        symbols.append((position, polarity, hop, signs))
    return TxFrame(payload, phr_bits, rs_blocks, symbols)
