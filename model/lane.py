from dataclasses import dataclass, field

import code8b10b
import rs_code
from scramblers import BlockScrambler, DWORD_SEED, dword_mask

# PRIMITIVES
ALIGN = 0x7B4A4ABC
NOTIFY = 0x7F7F7FBC
CONT = 0x9999AA7C
SOF_SATA = 0x3737B57C
SOF_SAS = 0xF0F018BC
EOF_SATA = 0xD5D5B57C
EOF_SAS = 0x9AF018BC
BROADCAST = 0xEFEFEFBC
CLOSE = 0x4A4AEFBC
HARD_RESET = 0x767676BC
K28_3 = 0x7C

# DWORD CLASSES
DATA = "data"
JUNK = "junk"
ALIGN_DWORD = "align"
NOTIFY_DWORD = "notify"
CONT_DWORD = "cont"
SOF = "sof"
EOF = "eof"
TRIPLE = "triple"
REDUNDANT = "redundant"
REPEATED = "repeated"
SINGLE = "single"

# ERROR CLASSES
CLASS_CODE = 0
CLASS_DISP = 1
CLASS_FEC_CORR = 2
CLASS_FEC_UNCORR = 3

RUN_COUNT_MAX = 63
RUN_GAP_CYCLES = 16
FRAME_MODULUS = 512
OFFSET_MAX = 1023

CODEWORD_BITS = 300
BLOCK_BITS = 130
HEADER_DATA = 0b01
HEADER_PRIMITIVE = 0b10
LOCK_GOOD_CODEWORDS = 8
LOCK_BAD_CODEWORDS = 4
WORD_BITS = 20
CODEWORD_WORDS = 15


def primitive_class(value):
    if value == ALIGN:
        return ALIGN_DWORD
    if value == NOTIFY:
        return NOTIFY_DWORD
    if value == CONT:
        return CONT_DWORD
    if value in (SOF_SATA, SOF_SAS):
        return SOF
    if value in (EOF_SATA, EOF_SAS):
        return EOF
    if value in (BROADCAST, CLOSE):
        return TRIPLE
    if value == HARD_RESET:
        return REDUNDANT
    if value & 0xFF == K28_3:
        return REPEATED
    return SINGLE


@dataclass
class LaneConfig:
    enable: bool = True
    line_150b: bool = False
    descramble: bool = True
    strip: bool = True
    capture: bool = True
    error_log: bool = True

    def register(self):
        flags = (self.enable, self.line_150b, self.descramble, self.strip, self.capture, self.error_log)
        return sum(int(flag) << bit for bit, flag in enumerate(flags))


@dataclass
class Dword:
    value: int
    mask: int                  # byte check mask
    primitive: bool
    ref: int                   # cycle of the word that completes the dword
    source: tuple              # (segment, line bit of byte 0) or (segment, codeword bit, index)
    code: int = 0
    disp: int = 0
    fec_corr: int = 0
    fec_uncorr: int = 0
    cls: str = DATA
    repeat: bool = False
    kept: bool = False
    frame: int = 0
    offset: int = 0


@dataclass
class Record:
    lane: int
    cls: int
    count: int
    frame: int
    offset: int
    ref: int
    last: int = 0

    def word(self, drop=False):
        return ((self.lane << 60) | (self.cls << 58) | (int(drop) << 57) | (self.count << 51)
                | (self.frame << 42) | (self.offset << 32) | (self.ref & 0xFFFFFFFF))


@dataclass
class Event:
    cycle: int
    lane: int
    cls: int
    count: int

    def word(self):
        return (self.count << 40) | (self.cls << 36) | (self.lane << 32) | self.cycle


@dataclass
class Counters:
    code: int = 0
    disp: int = 0
    fec_corr: int = 0
    fec_uncorr: int = 0
    dwords: int = 0
    kept: int = 0


@dataclass
class LaneResult:
    dwords: list
    kept: list
    records: list
    events: list
    counters: Counters
    align: int
    locks: list = field(default_factory=list)   # (segment, cycle, phase or bit position)


# 8B/10B FRONT END
class Front8b10b:
    """Comma search on the 40-bit window, decoding and dword assembly."""

    phase_delay = 2                    # cycles from the comma's word to the first word at its phase

    def __init__(self, lane, counters, events):
        self.lane = lane
        self.counters = counters
        self.events = events
        self.dwords = []
        self.locks = []
        self.segment = -1
        self.phase = 0
        self.negative = True
        self.partial = None
        self.restart()

    def restart(self):
        self.previous = 0
        self.word_index = 0
        self.aligned = False           # a phase has been decided
        self.applied = False           # words are decoded at self.phase
        self.decided = 0
        self.candidate = None
        self.pending = None            # (cycle of the comma's word, phase)
        self.partial = None

    def start_segment(self):
        self.segment += 1
        self.restart()

    def search(self, cycle, window):
        """Comma decisions in word order; a change takes effect two cycles on."""
        commas = [s for s in range(11, 31) if code8b10b.has_comma((window >> s) & 0x7F)]
        if not commas:
            return
        phase = commas[0] % 10
        if not self.aligned:
            self.aligned = True
        elif phase == self.decided:
            self.candidate = None
            return
        elif phase != self.candidate:
            self.candidate = phase
            return
        self.decided = phase
        self.candidate = None
        self.pending = (cycle, phase)

    def word(self, cycle, sym):
        window = self.previous | (sym << WORD_BITS)

        # A decision from two or more cycles back applies to this word, which
        # starts with negative running disparity and a new dword.
        if self.pending is not None and cycle >= self.pending[0] + self.phase_delay:
            self.phase = self.pending[1]
            self.pending = None
            self.applied = True
            self.negative = True
            self.partial = None
            self.locks.append((self.segment, cycle, self.phase))
        applied = self.applied

        self.search(cycle, window)

        if applied:
            for start in (s for s in range(11, 31) if s % 10 == self.phase):
                char = (window >> start) & 0x3FF
                position = WORD_BITS * (self.word_index - 1) + start
                self.character(cycle, char, position)

        self.previous = sym
        self.word_index += 1

    def character(self, cycle, char, position):
        decoded, self.negative = code8b10b.decode_char(char, self.negative)
        if decoded.code_error:
            self.counters.code += 1
            self.events.append(Event(cycle, self.lane, CLASS_CODE, 1))
        elif decoded.disp_error:
            self.counters.disp += 1
            self.events.append(Event(cycle, self.lane, CLASS_DISP, 1))

        if decoded.is_k:
            self.partial = {"bytes": [], "source": (self.segment, position)}
        if self.partial is None:
            return
        self.partial["bytes"].append(decoded)
        if len(self.partial["bytes"]) < 4:
            return

        value = 0
        mask = 0
        for index, byte in enumerate(self.partial["bytes"]):
            if not byte.code_error:
                value |= byte.byte << (8 * index)
                mask |= 1 << index
        chars = self.partial["bytes"]
        self.dwords.append(Dword(
            value=value,
            mask=mask,
            primitive=chars[0].is_k,
            ref=cycle,
            source=self.partial["source"],
            code=sum(c.code_error for c in chars),
            disp=sum(c.disp_error for c in chars),
        ))
        self.partial = {"bytes": [], "source": (self.segment, position + 10)}

    def run(self, words):
        locked = False
        for cycle, (lock, valid, sym) in enumerate(words):
            if not lock:
                locked = False
                continue
            if not locked:
                self.start_segment()
                locked = True
            if valid:
                self.word(cycle, sym)
        return self.dwords


# 128B/150B FRONT END
class Front150b:
    """Block lock hunt, RS decoding, headers and the block descrambler."""

    def __init__(self, lane, config, counters, events):
        self.lane = lane
        self.config = config
        self.counters = counters
        self.events = events
        self.dwords = []
        self.locks = []
        self.align = 0

    def segment(self, index, bits, cycles):
        position = 0
        good = 0
        bad = 0
        locked = False
        descrambler = None
        while position + CODEWORD_BITS <= len(bits):
            header0 = bits[position] | (bits[position + 1] << 1)
            header1 = bits[position + BLOCK_BITS] | (bits[position + BLOCK_BITS + 1] << 1)
            good_headers = header0 in (HEADER_DATA, HEADER_PRIMITIVE) and header1 in (HEADER_DATA, HEADER_PRIMITIVE)

            if not locked:
                if not good_headers:
                    good = 0
                    position += CODEWORD_BITS + 1
                    continue
                good += 1
                position += CODEWORD_BITS
                if good == LOCK_GOOD_CODEWORDS:
                    locked = True
                    bad = 0
                    descrambler = BlockScrambler()
                    self.align = (position % WORD_BITS) | (((position // WORD_BITS) % CODEWORD_WORDS) << 5)
                    self.locks.append((index, cycles[position // WORD_BITS], position))
                continue

            self.codeword(index, bits[position:position + CODEWORD_BITS], position,
                          cycles[(position + CODEWORD_BITS - 1) // WORD_BITS], descrambler)
            bad = 0 if good_headers else bad + 1
            if bad == LOCK_BAD_CODEWORDS:
                # The hunt goes on from the lost boundary, so the next codeword is its first candidate.
                locked = False
                good = 0
            position += CODEWORD_BITS

    def codeword(self, segment, bits, position, end_cycle, descrambler):
        received = rs_code.symbols_from_bits(bits)
        corrected, symbols, uncorrectable = rs_code.decode(received)
        data = rs_code.bits_from_symbols(corrected[:rs_code.K])
        if uncorrectable:
            self.counters.fec_uncorr += 1
            self.events.append(Event(end_cycle, self.lane, CLASS_FEC_UNCORR, 1))
        elif symbols:
            self.counters.fec_corr += symbols
            self.events.append(Event(end_cycle, self.lane, CLASS_FEC_CORR, symbols))

        for block in range(2):
            block_bits = data[BLOCK_BITS * block:BLOCK_BITS * (block + 1)]
            header = block_bits[0] | (block_bits[1] << 1)
            payload = block_bits[2:]
            if self.config.descramble:
                payload = descrambler.descramble(payload)
            else:
                descrambler.descramble(payload)
            bad_header = header not in (HEADER_DATA, HEADER_PRIMITIVE)
            if bad_header:
                self.counters.code += 1
                self.events.append(Event(end_cycle, self.lane, CLASS_CODE, 1))
            for index in range(4):
                value = sum(payload[32 * index + k] << k for k in range(32))
                dword = Dword(
                    value=value,
                    mask=0xF,
                    primitive=header == HEADER_PRIMITIVE,
                    ref=end_cycle,
                    source=(segment, position, 4 * block + index),
                )
                if index == 0 and bad_header:
                    dword.code = 1
                if block == 0 and index == 0:
                    dword.fec_corr = 0 if uncorrectable else symbols
                    dword.fec_uncorr = int(uncorrectable)
                self.dwords.append(dword)

    def run(self, words):
        segment = -1
        bits = []
        cycles = []
        locked = False
        for cycle, (lock, valid, sym) in enumerate(words):
            if not lock:
                if locked:
                    self.segment(segment, bits, cycles)
                locked = False
                continue
            if not locked:
                segment += 1
                bits = []
                cycles = []
                locked = True
            if valid:
                bits.extend((sym >> k) & 1 for k in range(WORD_BITS))
                cycles.append(cycle)
        if locked:
            self.segment(segment, bits, cycles)
        return self.dwords


# CLASSES, DESCRAMBLING AND STRIPPING
class Classifier:
    def __init__(self):
        self.junk = False
        self.last = None

    def classify(self, dword):
        if not dword.primitive:
            if self.junk:
                return JUNK, False
            self.last = None
            return DATA, False
        cls = primitive_class(dword.value)
        if cls in (ALIGN_DWORD, NOTIFY_DWORD):
            return cls, False
        if cls == CONT_DWORD:
            self.junk = True
            return cls, False
        self.junk = False
        repeat = self.last == dword.value
        self.last = dword.value
        return cls, repeat


class FrameScrambler:
    """Dword scrambler state: on from SOF to EOF, stepped by data dwords."""

    def __init__(self):
        self.in_frame = False
        self.state = DWORD_SEED

    def mask(self, cls):
        if cls == SOF:
            self.in_frame = True
            self.state = DWORD_SEED
        elif cls == EOF:
            self.in_frame = False
        elif cls == DATA and self.in_frame:
            mask, self.state = dword_mask(self.state)
            return mask
        return 0


class Stripper:
    def __init__(self):
        self.hold = 0

    def keep(self, cls, repeat):
        if cls == DATA:
            self.hold = 0
            return True
        if cls in (JUNK, ALIGN_DWORD, NOTIFY_DWORD, CONT_DWORD):
            return False
        if cls in (SOF, EOF, SINGLE) or not repeat:
            self.hold = 0
            return True
        if cls in (TRIPLE, REDUNDANT):
            target = 2 if cls == TRIPLE else 5
            if self.hold == target:
                self.hold = 0
                return True
            self.hold = (self.hold + 1) & 7
            return False
        self.hold = min(self.hold + 1, 7)
        return False


def byte_mask_bits(mask):
    return sum(0xFF << (8 * i) for i in range(4) if (mask >> i) & 1)


def error_of(dword):
    if dword.code:
        return CLASS_CODE, dword.code
    if dword.disp:
        return CLASS_DISP, dword.disp
    if dword.fec_uncorr:
        return CLASS_FEC_UNCORR, 1
    if dword.fec_corr:
        return CLASS_FEC_CORR, dword.fec_corr
    return None


class ErrorTagger:
    def __init__(self, lane):
        self.lane = lane
        self.frame = 0
        self.offset = 0
        self.open = None
        self.records = []

    def close(self):
        if self.open is not None:
            self.records.append(self.open)
            self.open = None

    def dword(self, dword):
        if dword.cls == SOF:
            self.frame = (self.frame + 1) % FRAME_MODULUS
            self.offset = 0
        else:
            self.offset = min(self.offset + 1, OFFSET_MAX)
        dword.frame = self.frame
        dword.offset = self.offset

        error = error_of(dword)
        if error is None:
            return
        cls, count = error
        current = self.open
        if current is not None and current.cls == cls and dword.ref - current.last <= RUN_GAP_CYCLES:
            total = current.count + count
            if total < RUN_COUNT_MAX:
                current.count = total
                current.last = dword.ref
                return
            current.count = RUN_COUNT_MAX
            self.close()
            count = total - RUN_COUNT_MAX
            if count == 0:
                return
        else:
            self.close()
        self.open = Record(self.lane, cls, count, self.frame, self.offset, dword.ref, dword.ref)


def run_lane(lane, config, words):
    """Run one lane over its cycle list of (lock, valid, sym)."""
    counters = Counters()
    events = []
    if config.line_150b:
        front = Front150b(lane, config, counters, events)
    else:
        front = Front8b10b(lane, counters, events)
    dwords = front.run(words)

    classifier = Classifier()
    frames = FrameScrambler()
    stripper = Stripper()
    tagger = ErrorTagger(lane)
    kept = []
    for dword in dwords:
        dword.cls, dword.repeat = classifier.classify(dword)
        mask = frames.mask(dword.cls)
        if config.descramble and mask:
            dword.value = (dword.value ^ mask) & byte_mask_bits(dword.mask)
        dword.kept = stripper.keep(dword.cls, dword.repeat) if config.strip else True
        counters.dwords += 1
        if dword.kept:
            counters.kept += 1
            kept.append(dword)
        tagger.dword(dword)
    tagger.close()

    if config.line_150b:
        align = front.align
    else:
        align = front.decided
    return LaneResult(dwords, kept, tagger.records, events, counters, align, front.locks)
