from dataclasses import dataclass, field

import code8b10b
import rs_code
from lane import (ALIGN, BLOCK_BITS, CODEWORD_BITS, CONT, HEADER_DATA, HEADER_PRIMITIVE, NOTIFY, WORD_BITS,
                  Classifier, Dword, FrameScrambler)
from scramblers import BlockScrambler

FULL_DUTY = 15
SAS3_DUTY = 8
SATA_DUTY = 4
DUTY_PERIOD = 15
PREAMBLE_CODEWORDS = 48
PREAMBLE_PRIMITIVES = (ALIGN, NOTIFY, CONT)
PREAMBLE_DRAWS = 200
FALSE_RUN_LIMIT = 4                  # good codewords in a row at a wrong boundary, against the 8 of a lock
LEAD_IN_FIRST = 0x4A4A4ABC
LEAD_IN_BALANCED = 0x4A4A4A4A
LEAD_IN_DWORDS = 3
CODE_ERROR = "code"
DISP_ERROR = "disp"


@dataclass
class TxDword:
    value: int
    primitive: bool
    preamble: bool = False
    padding: bool = False
    in_frame: bool = False     # data dword of a frame, outside junk


@dataclass
class Segment:
    """One stretch of a lane between falls of ser_lock."""
    cycles: int                          # including the lock-low cycles
    lock_low: int
    offset: int
    dwords: list                         # traffic after the preamble
    preamble: int                        # ALIGN dwords (8b/10b) or codewords (128b/150b)
    char_errors: dict = field(default_factory=dict)      # dword index: [(byte, kind)]
    fec_errors: dict = field(default_factory=dict)       # codeword index: {symbol: xor}
    header_errors: dict = field(default_factory=dict)    # (codeword index, block): header
    error_chars: dict = field(default_factory=dict)      # (dword index, byte): character of a code error
    preamble_data: bool = False                          # 128b/150b preamble of kept data blocks
    # filled by the builder
    stream: list = field(default_factory=list)           # every TxDword sent, in order
    line_dwords: list = field(default_factory=list)      # value on the line before 8b/10b or blocks


def valid_pattern(duty, phase, cycle):
    return (cycle * duty + phase) % DUTY_PERIOD < duty


def filler(count, start=0):
    return [(start + index + 1) & 1 for index in range(count)]


def frame_scramble(stream):
    """Line values of a dword stream, scrambling data dwords of frames."""
    classifier = Classifier()
    frames = FrameScrambler()
    line = []
    for tx in stream:
        probe = Dword(value=tx.value, mask=0xF, primitive=tx.primitive, ref=0, source=())
        cls, _ = classifier.classify(probe)
        line.append(tx.value ^ frames.mask(cls))
    return line


# 8B/10B LINE
def encode_8b10b(line_values, stream, char_errors, error_choice, negative=True):
    """Characters of a segment, with injected errors.

    After an injected character the encoder carries on from the running
    disparity that a receiver takes from it, so each injection is one error.
    """
    chars = []
    carried = 0
    for index, (value, tx) in enumerate(zip(line_values, stream)):
        errors = dict(char_errors.get(index, []))
        for byte_index in range(4):
            byte = (value >> (8 * byte_index)) & 0xFF
            is_k = tx.primitive and byte_index == 0
            kind = errors.get(byte_index)
            if kind == CODE_ERROR:
                char = error_choice(len(chars))
                negative = code8b10b.disparity_after(char, negative)
                chars.append(char)
                continue
            normal, after = code8b10b.encode_char(byte, is_k, negative)
            other, _ = code8b10b.encode_char(byte, is_k, not negative)
            if kind == DISP_ERROR:
                carried += 1
            if carried and not is_k and other != normal:
                # A byte with one character for both columns passes its error on
                # to the next data byte whose columns differ, in this dword or a later one.
                carried -= 1
                chars.append(other)
                negative = code8b10b.disparity_after(other, negative)
            else:
                chars.append(normal)
                negative = after
    return chars


def char_bits(chars):
    return [(char >> k) & 1 for char in chars for k in range(10)]


# 128B/150B LINE
def _block_bits(values, primitive, header=None):
    if header is None:
        header = HEADER_PRIMITIVE if primitive else HEADER_DATA
    payload = [(value >> k) & 1 for value in values for k in range(32)]
    return header, payload


def preamble_primitives(rng):
    """ALIGN, NOTIFY and CONT in a random order, with at least one CONT."""
    while True:
        values = [rng.choice(PREAMBLE_PRIMITIVES) for _ in range(4)]
        if CONT in values:
            return values


def zero_tail_block(scrambler, rng):
    """Plain dwords and line payload of a data block whose scrambled payload ends in 58 zeros.

    A descrambler that starts with zero history after such a block decodes
    the next one exactly.
    """
    free = 128 - 58
    plain = [rng.getrandbits(1) for _ in range(free)]
    line = scrambler.scramble(plain)
    for _ in range(58):
        # Choosing the plain bit equal to the taps puts a zero on the line.
        tap = scrambler.taps()
        plain.append(tap)
        line += scrambler.scramble([tap])
    values = [sum(plain[32 * i + k] << k for k in range(32)) for i in range(4)]
    return values, line


def preamble_codeword(scrambler, rng):
    """A primitive block that ends in junk, then a junk block whose scrambled payload ends in 58 zeros."""
    dwords = [TxDword(value, True, True) for value in preamble_primitives(rng)]
    header, payload = _block_bits([d.value for d in dwords], True)
    line0 = scrambler.scramble(payload)
    values, line1 = zero_tail_block(scrambler, rng)
    junk = [TxDword(value, False, True) for value in values]
    data = [header & 1, header >> 1] + line0 + [HEADER_DATA & 1, HEADER_DATA >> 1] + line1
    return dwords + junk, data


def preamble_data_codeword(scrambler, rng):
    """Two blocks of data dwords, which are kept, the second with a scrambled payload that ends in 58 zeros.

    Every codeword of such a preamble is captured once the lane decodes it,
    so the first captured row shows which codeword was decoded first.
    """
    first = [rng.getrandbits(32) for _ in range(4)]
    header, payload = _block_bits(first, False)
    line0 = scrambler.scramble(payload)
    second, line1 = zero_tail_block(scrambler, rng)
    dwords = [TxDword(value, False, True) for value in first + second]
    data = [header & 1, header >> 1] + line0 + [HEADER_DATA & 1, HEADER_DATA >> 1] + line1
    return dwords, data


def blocks_150b(stream):
    """Group a dword stream into blocks of four of one kind."""
    blocks = []
    index = 0
    while index < len(stream):
        group = stream[index:index + 4]
        if len(group) < 4 or any(d.primitive != group[0].primitive for d in group):
            raise ValueError(f"dwords {index} to {index + 3} do not form a block")
        blocks.append(group)
        index += 4
    return blocks


def pad_primitive_runs(stream):
    """Pad every run of primitives with ALIGNs to a multiple of four."""
    out = []
    run = 0
    for tx in stream:
        if not tx.primitive and run % 4:
            out += [TxDword(ALIGN, True, padding=True)] * (4 - run % 4)
            run = 0
        if tx.primitive:
            run += 1
        else:
            run = 0
        out.append(tx)
    if run % 4:
        out += [TxDword(ALIGN, True, padding=True)] * (4 - run % 4)
    return out


def encode_codeword(data_bits, fec_errors):
    symbols = rs_code.encode(rs_code.symbols_from_bits(data_bits))
    for symbol, xor in fec_errors.items():
        symbols[symbol] ^= xor
    return rs_code.bits_from_symbols(symbols)


# SEGMENT BUILDERS
def lead_in_8b10b():
    """K28.5 and eleven D10.2, the first part of every 8b/10b preamble.

    The receiver decodes from the first valid word two or more cycles after
    the word that ends the first comma, with negative running disparity. The
    K28.5 goes out in the form that leaves the line negative, and D10.2 is
    balanced and the same in both columns, so decoding starts without an error
    wherever it falls among them.
    """
    return ([TxDword(LEAD_IN_FIRST, True, True)]
            + [TxDword(LEAD_IN_BALANCED, False, True) for _ in range(LEAD_IN_DWORDS - 1)])


def build_segment_8b10b(segment, available_bits, rng):
    dwords_fit = available_bits // 40
    if segment.preamble <= LEAD_IN_DWORDS:
        raise ValueError(f"a preamble of {segment.preamble} dwords leaves no ALIGN after the lead-in")
    aligns = [TxDword(ALIGN, True, True) for _ in range(segment.preamble - LEAD_IN_DWORDS)]
    stream = lead_in_8b10b() + aligns + list(segment.dwords)
    if len(stream) > dwords_fit:
        raise ValueError(f"segment needs {len(stream)} dwords and has room for {dwords_fit}")
    stream += [TxDword(ALIGN, True, padding=True) for _ in range(dwords_fit - len(stream))]
    segment.stream = stream
    segment.line_dwords = frame_scramble(stream)
    shifted = {index + segment.preamble: errors for index, errors in segment.char_errors.items()}
    choices = code8b10b.CODE_ERROR_CHARS
    picks = {}

    def error_choice(position):
        dword, byte = divmod(position, 4)
        chosen = segment.error_chars.get((dword - segment.preamble, byte))
        picks[position] = chosen if chosen is not None else choices[rng.randrange(len(choices))]
        return picks[position]

    chars = encode_8b10b(segment.line_dwords, stream, shifted, error_choice, negative=False)
    return char_bits(chars)


class FalseLockGuard:
    """Runs of good headers at every wrong boundary, extended as codewords are added."""

    def __init__(self, lead, offset):
        self.bits = list(lead)
        self.offset = offset
        self.runs = {r: 0 for r in range(CODEWORD_BITS) if r != offset % CODEWORD_BITS}
        self.next = {r: r for r in self.runs}

    def extend(self, bits, limit):
        """Add bits; False, with nothing changed, if a run would pass limit."""
        total = self.bits + bits
        runs = dict(self.runs)
        following = dict(self.next)
        for residue in runs:
            position = following[residue]
            while position + BLOCK_BITS + 1 < len(total):
                runs[residue] = runs[residue] + 1 if good_header_pair(total, position) else 0
                if runs[residue] > limit:
                    return False
                position += CODEWORD_BITS
            # A candidate whose second header comes with the next codeword must
            # not depend on that codeword's draw.
            if position + 1 < len(total) and total[position] != total[position + 1] and runs[residue] == limit:
                return False
            following[residue] = position
        self.bits = total
        self.runs = runs
        self.next = following
        return True


def build_segment_150b(segment, available_bits, rng):
    codewords_fit = available_bits // CODEWORD_BITS
    scrambler = BlockScrambler()
    stream = []
    bits = []

    # Each preamble codeword is drawn again until no wrong boundary shows a
    # run of good headers that could grow to a false lock.
    guard = FalseLockGuard(filler(segment.offset), segment.offset)
    for _ in range(segment.preamble):
        for _ in range(PREAMBLE_DRAWS):
            history = scrambler.history
            if segment.preamble_data:
                dwords, data = preamble_data_codeword(scrambler, rng)
            else:
                dwords, data = preamble_codeword(scrambler, rng)
            codeword_bits = encode_codeword(data, {})
            if guard.extend(codeword_bits, FALSE_RUN_LIMIT):
                break
            scrambler.history = history
        else:
            raise ValueError("no preamble codeword keeps the wrong boundaries apart")
        stream += dwords
        bits += codeword_bits

    traffic = pad_primitive_runs(segment.dwords)
    if len(traffic) % 8:
        traffic += [TxDword(ALIGN, True, padding=True)] * (8 - len(traffic) % 8)
    needed = segment.preamble + len(traffic) // 8
    if needed > codewords_fit:
        raise ValueError(f"segment needs {needed} codewords and has room for {codewords_fit}")
    traffic += [TxDword(ALIGN, True, padding=True)] * (8 * (codewords_fit - needed))
    line_values = frame_scramble(stream + traffic)[len(stream):]

    blocks = blocks_150b(traffic)
    for codeword in range(len(blocks) // 2):
        data = []
        for block in range(2):
            group = blocks[2 * codeword + block]
            values = line_values[8 * codeword + 4 * block:8 * codeword + 4 * block + 4]
            header, payload = _block_bits(values, group[0].primitive,
                                          segment.header_errors.get((codeword, block)))
            data += [header & 1, header >> 1] + scrambler.scramble(payload)
        bits += encode_codeword(data, segment.fec_errors.get(codeword, {}))
    segment.stream = stream + traffic
    segment.line_dwords = [d.value for d in stream] + line_values
    return bits


def lead_bits(segment, line_150b):
    """Filler bits ahead of the stream in the first valid words of a segment.

    An 8b/10b stream gets a whole word of filler more, so the first comma
    never lies next to the cleared previous word of a restart.
    """
    return segment.offset if line_150b else segment.offset + WORD_BITS


def build_lane(segments, duty, phase, total_cycles, line_150b, rng):
    """Cycle list of (lock, valid, sym) for one lane."""
    words = []
    cycle = 0
    for number, segment in enumerate(segments):
        last = number == len(segments) - 1
        end = total_cycles if last else cycle + segment.cycles
        for _ in range(segment.lock_low):
            words.append((0, 0, 0))
        cycle += segment.lock_low
        valid = [valid_pattern(duty, phase, c) for c in range(cycle, end)]
        available = WORD_BITS * sum(valid) - lead_bits(segment, line_150b)
        if line_150b:
            bits = build_segment_150b(segment, available, rng)
        else:
            bits = build_segment_8b10b(segment, available, rng)
        bits = filler(lead_bits(segment, line_150b)) + bits
        bits += filler(WORD_BITS * sum(valid) - len(bits), len(bits))
        position = 0
        for flag in valid:
            if flag:
                sym = sum(bits[position + k] << k for k in range(WORD_BITS))
                words.append((1, 1, sym))
                position += WORD_BITS
            else:
                words.append((1, 0, 0))
        cycle = end
    if len(words) != total_cycles:
        raise ValueError(f"lane has {len(words)} cycles, expected {total_cycles}")
    return words


# COMMA CHECK
def stray_commas(words, segments):
    """Commas that a receiver could find at another phase than the stream's.

    The receiver's previous word is 0 at every rise of ser_lock.
    """
    found = []
    previous = 0
    segment_index = -1
    word_index = 0
    locked = False
    for cycle, (lock, valid, sym) in enumerate(words):
        if not lock:
            locked = False
            continue
        if not locked:
            locked = True
            segment_index += 1
            word_index = 0
            previous = 0
        if not valid:
            continue
        offset = lead_bits(segments[segment_index], False)
        window = previous | (sym << WORD_BITS)
        for start in range(11, 31):
            if not code8b10b.has_comma((window >> start) & 0x7F):
                continue
            position = WORD_BITS * (word_index - 1) + start
            if position < offset or (position - offset) % 10:
                found.append((cycle, segment_index, position))
        previous = sym
        word_index += 1
    return found


# BLOCK LOCK CHECK
def good_header_pair(bits, position):
    return (bits[position] != bits[position + 1]
            and bits[position + BLOCK_BITS] != bits[position + BLOCK_BITS + 1])


def false_lock_runs(bits, offset, end):
    """Longest run of codewords with good headers at each wrong boundary before bit end.

    Returns {bit position mod 300: run length} for every other boundary than offset.
    """
    runs = {}
    for residue in range(CODEWORD_BITS):
        if residue == offset % CODEWORD_BITS:
            continue
        longest = 0
        run = 0
        position = residue
        while position + CODEWORD_BITS <= end:
            run = run + 1 if good_header_pair(bits, position) else 0
            longest = max(longest, run)
            position += CODEWORD_BITS
        runs[residue] = longest
    return runs
