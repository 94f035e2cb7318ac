import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import capture
import code8b10b
import gen_cases
import lane as lane_model
import merge
import rs_code
import scramblers
import transmit
from lane import (ALIGN_DWORD, CONT_DWORD, NOTIFY_DWORD, DATA, EOF, JUNK, REDUNDANT, REPEATED, SINGLE, SOF, TRIPLE,
                  Dword, ErrorTagger, Stripper)


def line_string(char):
    return "".join(str((char >> k) & 1) for k in range(10))


# 8B/10B
def check_round_trip(encode):
    for negative in (True, False):
        for byte, is_k in [(b, False) for b in range(256)] + [(b, True) for b in code8b10b.K_CODES]:
            char, after = encode(byte, is_k, negative)
            decoded, received_after = code8b10b.decode_char(char, negative)
            assert (decoded.byte, decoded.is_k) == (byte, is_k), f"0x{byte:02X} K={is_k}"
            assert not decoded.code_error and not decoded.disp_error, f"0x{byte:02X} flagged"
            assert after == received_after, f"0x{byte:02X} disparity"
    rng = random.Random(1)
    negative = True
    receive = True
    for _ in range(4000):
        is_k = rng.random() < 0.1
        byte = rng.choice(code8b10b.K_CODES) if is_k else rng.randrange(256)
        char, negative = encode(byte, is_k, negative)
        decoded, receive = code8b10b.decode_char(char, receive)
        assert (decoded.byte, decoded.is_k, decoded.code_error, decoded.disp_error) == (byte, is_k, False, False)


KNOWN_CHARS = [
    (0xBC, True, True, "0011111010"),
    (0xBC, True, False, "1100000101"),
    (0x7C, True, True, "0011110011"),
    (0x4A, False, True, "0101010101"),
    (0xB5, False, False, "1010101010"),
    (0x00, False, True, "1001110100"),
    (0xF7, False, True, "1110100001"),
    (0xF1, False, True, "1000110111"),
    (0xF1, False, False, "1000110001"),
    (0xF7, True, True, "1110101000"),
]


def check_known_chars(encode):
    for byte, is_k, negative, expected in KNOWN_CHARS:
        char, _ = encode(byte, is_k, negative)
        assert line_string(char) == expected, f"0x{byte:02X}: {line_string(char)} is not {expected}"


def check_error_detection(decode):
    for negative in (True, False):
        for char in code8b10b.CODE_ERROR_CHARS:
            decoded, after = decode(char, negative)
            assert decoded.code_error and not decoded.is_k, line_string(char)
            assert after == code8b10b.disparity_after(char, negative)
        for char in set(code8b10b.COLUMNS[not negative]) - set(code8b10b.COLUMNS[negative]):
            decoded, _ = decode(char, negative)
            assert decoded.disp_error and not decoded.code_error, line_string(char)
            assert (decoded.byte, decoded.is_k) == code8b10b.COLUMNS[not negative][char]


def decode_ignoring_disparity(char, negative):
    decoded, after = code8b10b.decode_char(char, negative)
    decoded.disp_error = False
    return decoded, after


def check_unique(columns):
    for char in set(columns[True]) & set(columns[False]):
        assert columns[True][char] == columns[False][char], line_string(char)
    assert len(columns[True]) == len(columns[False]) == 268


K_LIKE_LINE = [
    "1100000000", "0011110000", "1100001000", "1000011000", "0100011000", "0010011000", "0001011000", "1100000100",
    "0011111100", "1100000010", "1100001110", "0011111110", "1100000001", "0011110001", "0011111101", "1100000011",
    "0011111011", "1110100111", "1101100111", "1011100111", "0111100111", "0011110111", "1100001111", "0011111111",
]


def check_k_like(decode):
    assert sorted(line_string(c) for c in code8b10b.K_LIKE_ERROR_CHARS) == sorted(K_LIKE_LINE)
    for negative in (True, False):
        for char in code8b10b.K_LIKE_ERROR_CHARS:
            decoded, after = decode(char, negative)
            assert decoded.code_error and not decoded.is_k, f"{line_string(char)} decodes as K"
            assert after == code8b10b.disparity_after(char, negative)


DECODE_CHAR = code8b10b.decode_char


def decode_k_from_groups(char, negative):
    """The K flag from the six and four bits alone, without the column check."""
    decoded, after = DECODE_CHAR(char, negative)
    six = line_string(char)[:6]
    four = line_string(char)[6:]
    x7_six = ("111010", "000101", "110110", "001001", "101110", "010001", "011110", "100001")
    if six in ("001111", "110000") or (six in x7_six and four in ("0111", "1000")):
        decoded.is_k = True
    return decoded, after


class Test8b10b(unittest.TestCase):
    def test_round_trip(self):
        check_round_trip(code8b10b.encode_char)

        def wrong_column(byte, is_k, negative):
            return code8b10b.encode_char(byte, is_k, negative if byte != 0x03 else not negative)
        with self.assertRaises(AssertionError):
            check_round_trip(wrong_column)

    def test_known_characters(self):
        check_known_chars(code8b10b.encode_char)

        def primary_seven_only(byte, is_k, negative):
            char, after = code8b10b.encode_char(byte, is_k, negative)
            if byte == 0xF1 and not is_k and negative:
                char ^= 0x3C0
            return char, after
        with self.assertRaises(AssertionError):
            check_known_chars(primary_seven_only)

    def test_error_detection(self):
        self.assertGreater(len(code8b10b.CODE_ERROR_CHARS), 10)
        check_error_detection(code8b10b.decode_char)
        with self.assertRaises(AssertionError):
            check_error_detection(decode_ignoring_disparity)

    def test_k_like_code_errors(self):
        # A character in neither column decodes as a data byte, never K (specification, Alignment).
        check_k_like(code8b10b.decode_char)
        with self.assertRaises(AssertionError):
            check_k_like(decode_k_from_groups)

    def test_decoding_is_unique(self):
        check_unique(code8b10b.COLUMNS)
        tampered = {True: dict(code8b10b.COLUMNS[True]), False: dict(code8b10b.COLUMNS[False])}
        balanced = next(c for c in tampered[True] if c in tampered[False])
        tampered[False][balanced] = (0x55, False)
        with self.assertRaises(AssertionError):
            check_unique(tampered)


# RS(30,26)
def check_rs(decode, trials=150):
    rng = random.Random(2)
    for _ in range(trials):
        data = [rng.randrange(rs_code.FIELD_SIZE) for _ in range(rs_code.K)]
        codeword = rs_code.encode(data)
        assert codeword[:rs_code.K] == data
        assert not any(rs_code.syndromes(codeword))
        for errors in (1, 2):
            received = list(codeword)
            for position in rng.sample(range(rs_code.N), errors):
                received[position] ^= rng.randrange(1, rs_code.FIELD_SIZE)
            corrected, count, uncorrectable = decode(received)
            assert corrected == codeword and count == errors and not uncorrectable, f"{errors} errors"
        received = list(codeword)
        for position, xor in gen_cases.fec_pattern(rng, 3, False).items():
            received[position] ^= xor
        corrected, count, uncorrectable = decode(received)
        assert uncorrectable and corrected == received and count == 0, "3 errors not flagged"


def decode_single_only(received):
    corrected, count, uncorrectable = rs_code.decode(received)
    if count > 1:
        return list(received), 0, True
    return corrected, count, uncorrectable


def check_field(exp, generator):
    assert sorted(exp[:rs_code.FIELD_SIZE - 1]) == list(range(1, rs_code.FIELD_SIZE))
    for root in range(rs_code.PARITY):
        assert rs_code.poly_eval(generator, rs_code.power(root)) == 0, f"a^{root} is no root"


def check_miscorrections(decode):
    rng = random.Random(3)
    flagged = 0
    for _ in range(400):
        word = [0] * rs_code.N
        for position in rng.sample(range(rs_code.N), 3):
            word[position] = rng.randrange(1, rs_code.FIELD_SIZE)
        corrected, count, uncorrectable = decode(word)
        if uncorrectable:
            flagged += 1
        else:
            # a miscorrection must land on a codeword two symbols away
            assert not any(rs_code.syndromes(corrected)) and count == 2
    assert flagged > 390


def decode_without_root_check(received):
    corrected, count, uncorrectable = rs_code.decode(received)
    if uncorrectable:
        return list(received), 2, False
    return corrected, count, uncorrectable


class TestReedSolomon(unittest.TestCase):
    def test_field(self):
        check_field(rs_code.EXP, rs_code.GENERATOR)
        shifted = [rs_code.mul(c, rs_code.power(i)) for i, c in enumerate(rs_code.GENERATOR)]
        with self.assertRaises(AssertionError):
            check_field(rs_code.EXP, shifted)

    def test_correction(self):
        check_rs(rs_code.decode)
        with self.assertRaises(AssertionError):
            check_rs(decode_single_only, trials=5)

    def test_three_errors_never_pass_silently(self):
        check_miscorrections(rs_code.decode)
        with self.assertRaises(AssertionError):
            check_miscorrections(decode_without_root_check)


# SCRAMBLERS
class WrongTapScrambler(scramblers.BlockScrambler):
    def taps(self):
        return ((self.history >> 37) ^ (self.history >> 57)) & 1


def check_block_scrambler(descrambler_class):
    rng = random.Random(4)
    plain = [rng.getrandbits(1) for _ in range(2000)]
    line = scramblers.BlockScrambler().scramble(plain)
    assert line != plain
    assert descrambler_class().descramble(line) == plain

    # self-synchronizing: only the first 58 bits depend on the history
    history = rng.getrandbits(58)
    line = scramblers.BlockScrambler(history).scramble(plain)
    out = descrambler_class().descramble(line)
    assert out[58:] == plain[58:]


def check_dword_scrambler(mask_function):
    state = scramblers.DWORD_SEED
    for expected in (0xC2D2768D, 0x1F26B368):
        mask, state = mask_function(state)
        assert mask == expected, f"0x{mask:08X}"


def wrong_feedback_mask(state):
    mask = 0
    for step in range(32):
        out = (state >> 15) & 1
        state = ((state << 1) & 0xFFFF) ^ (0xA001 if out else 0)
        mask |= out << step
    return mask, state


class TestScramblers(unittest.TestCase):
    def test_block(self):
        check_block_scrambler(scramblers.BlockScrambler)
        with self.assertRaises(AssertionError):
            check_block_scrambler(WrongTapScrambler)

    def test_dword(self):
        # The first two outputs of the SATA scrambler from a seed of 0xFFFF.
        check_dword_scrambler(scramblers.dword_mask)
        with self.assertRaises(AssertionError):
            check_dword_scrambler(wrong_feedback_mask)


# STRIPPER
# The table of the specification, written out for every hold count.
def table_action(cls, repeat, hold):
    if cls == DATA:
        return True, 0
    if cls in (JUNK, ALIGN_DWORD, NOTIFY_DWORD, CONT_DWORD):
        return False, hold
    if cls in (SOF, EOF, SINGLE) or not repeat:
        return True, 0
    if cls == TRIPLE:
        return (True, 0) if hold == 2 else (False, (hold + 1) % 8)
    if cls == REDUNDANT:
        return (True, 0) if hold == 5 else (False, (hold + 1) % 8)
    return False, min(hold + 1, 7)


def check_stripper(stripper_class):
    classes = (DATA, JUNK, ALIGN_DWORD, NOTIFY_DWORD, CONT_DWORD, SOF, EOF, SINGLE, TRIPLE, REDUNDANT, REPEATED)
    for cls in classes:
        for repeat in (False, True):
            for hold in range(8):
                stripper = stripper_class()
                stripper.hold = hold
                keep = stripper.keep(cls, repeat)
                assert (keep, stripper.hold) == table_action(cls, repeat, hold), f"{cls} {repeat} {hold}"


class StripperKeepingFourthTriple(Stripper):
    def keep(self, cls, repeat):
        if cls == TRIPLE and repeat:
            if self.hold == 3:
                self.hold = 0
                return True
            self.hold += 1
            return False
        return super().keep(cls, repeat)


def strip_sequence(stream, classifier_class=lane_model.Classifier):
    classifier = classifier_class()
    stripper = Stripper()
    kept = []
    for value, primitive in stream:
        dword = Dword(value, 0xF, primitive, 0, ())
        cls, repeat = classifier.classify(dword)
        kept.append(int(stripper.keep(cls, repeat)))
    return kept


HOLD = gen_cases.HOLD
SYNC = gen_cases.SYNC
X_RDY = gen_cases.X_RDY
SEQUENCES = [
    ([(lane_model.BROADCAST, True)] * 6, [1, 0, 0, 1, 0, 0]),
    ([(lane_model.HARD_RESET, True)] * 12, [1, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0]),
    ([(SYNC, True)] * 5, [1, 0, 0, 0, 0]),
    ([(SYNC, True), (SYNC, True), (lane_model.CONT, True), (7, False), (8, False), (lane_model.ALIGN, True), (9, False),
      (SYNC, True), (X_RDY, True)], [1, 0, 0, 0, 0, 0, 0, 0, 1]),
    ([(lane_model.CLOSE, True), (5, False), (lane_model.CLOSE, True)], [1, 1, 1]),
    ([(lane_model.CLOSE, True), (lane_model.ALIGN, True), (lane_model.CLOSE, True), (lane_model.NOTIFY, True), (lane_model.CLOSE, True),
      (lane_model.CLOSE, True)], [1, 0, 0, 0, 0, 1]),
    ([(HOLD, True), (HOLD, True), (lane_model.CONT, True), (1, False), (HOLD, True), (2, False)], [1, 0, 0, 0, 0, 1]),
    ([(lane_model.SOF_SAS, True), (lane_model.SOF_SAS, True), (0x1F1F87BC, True), (0x1F1F87BC, True)], [1, 1, 1, 1]),
]


def check_sequences(classifier_class):
    for stream, expected in SEQUENCES:
        kept = strip_sequence(stream, classifier_class)
        assert kept == expected, f"{kept} is not {expected}"


class ClassifierResetByAlign(lane_model.Classifier):
    def classify(self, dword):
        result = super().classify(dword)
        if dword.primitive and dword.value == lane_model.ALIGN:
            self.last = None
        return result


class TestStripper(unittest.TestCase):
    def test_table(self):
        check_stripper(Stripper)
        with self.assertRaises(AssertionError):
            check_stripper(StripperKeepingFourthTriple)

    def test_sequences(self):
        check_sequences(lane_model.Classifier)
        with self.assertRaises(AssertionError):
            check_sequences(ClassifierResetByAlign)


# ERROR TAGGING
def tag(tagger_class, errors):
    """errors: (cycle, class attribute, count, SOF)"""
    tagger = tagger_class(3)
    for cycle, attribute, count, sof in errors:
        dword = Dword(0, 0xF, sof, cycle, ())
        dword.cls = SOF if sof else DATA
        if attribute:
            setattr(dword, attribute, count)
        tagger.dword(dword)
    tagger.close()
    return [(r.cls, r.count, r.frame, r.offset, r.ref) for r in tagger.records]


def check_tagging(tagger_class):
    burst = [(0, None, 0, True)] + [(4 * i + 4, "code", 4, False) for i in range(20)]
    assert tag(tagger_class, burst) == [(0, 63, 1, 1, 4), (0, 17, 1, 16, 64)]

    runs = [(0, None, 0, True), (10, "disp", 1, False), (26, "disp", 2, False), (43, "disp", 1, False),
            (44, "code", 1, False), (45, "fec_corr", 2, False), (46, "fec_uncorr", 1, False),
            (47, None, 0, True), (48, "fec_corr", 1, False), (50, "code", 1, False)]
    assert tag(tagger_class, runs) == [
        (1, 3, 1, 1, 10), (1, 1, 1, 3, 43), (0, 1, 1, 4, 44), (2, 2, 1, 5, 45),
        (3, 1, 1, 6, 46), (2, 1, 2, 1, 48), (0, 1, 2, 2, 50)]

    exact = [(0, None, 0, True)] + [(i + 1, "code", 3, False) for i in range(22)]
    assert tag(tagger_class, exact) == [(0, 63, 1, 1, 1), (0, 3, 1, 22, 22)]


class TaggerDroppingExcess(ErrorTagger):
    def dword(self, dword):
        super().dword(dword)
        if self.open is not None and self.records and self.open.ref == dword.ref and self.records[-1].count == 63:
            self.open = None


class TestErrorTagging(unittest.TestCase):
    def test_runs(self):
        check_tagging(ErrorTagger)
        with self.assertRaises(AssertionError):
            check_tagging(TaggerDroppingExcess)


# LANE ROUND TRIP
def lane_round_trip(line_150b, offset, duty, corrupt=None):
    rng = random.Random(offset * 31 + duty)
    granule = 4 if line_150b else 1
    traffic = gen_cases.Traffic(rng, granule).mixture(120, gen_cases.ALL_KINDS)
    if line_150b:
        traffic = gen_cases.pad_150b(traffic)
        preamble = transmit.PREAMBLE_CODEWORDS
        cycles = 1400
    else:
        preamble = 8
        cycles = 2600 if duty == transmit.SATA_DUTY else 1300
    segment = transmit.Segment(cycles, 3, offset, traffic, preamble)
    config = lane_model.LaneConfig(line_150b=line_150b)
    words = transmit.build_lane([segment], duty, 0, cycles, line_150b, rng)
    if corrupt is not None:
        lock, valid, sym = words[corrupt[0]]
        words[corrupt[0]] = (lock, valid, sym ^ corrupt[1])
    result = lane_model.run_lane(0, config, words)

    expected = strip_sequence([(d.value, d.primitive) for d in segment.stream if not d.preamble])
    kept_sent = [d for d, keep in zip([d for d in segment.stream if not d.preamble], expected) if keep]
    assert [(d.value, d.primitive) for d in result.kept] == [(d.value, d.primitive) for d in kept_sent]
    assert result.counters.code == result.counters.disp == result.counters.fec_uncorr == 0
    assert result.counters.fec_corr == 0
    assert len(result.locks) == 1
    return result


class TestLane(unittest.TestCase):
    def test_8b10b_every_offset(self):
        for offset in range(20):
            result = lane_round_trip(False, offset, transmit.SATA_DUTY if offset % 2 else transmit.SAS3_DUTY)
            self.assertEqual(result.align, offset % 10)
        with self.assertRaises(AssertionError):
            lane_round_trip(False, 5, transmit.SAS3_DUTY, corrupt=(300, 1 << 7))

    def test_150b(self):
        for offset in (0, 7, 19):
            result = lane_round_trip(True, offset, transmit.FULL_DUTY)
            self.assertEqual(result.align, offset)
        with self.assertRaises(AssertionError):
            lane_round_trip(True, 3, transmit.FULL_DUTY, corrupt=(1000, 0xFFFFF))

    def test_generated_case_checks(self):
        case = gen_cases.span_case("span_check", transmit.FULL_DUTY, 96, 12)
        case.lanes = case.lanes[:2]
        spec = case.lanes[1]
        gen_cases.build_lane(case, 1, spec)
        spec.segments[3].stream[14].value ^= 1
        with self.assertRaises(gen_cases.CaseError):
            gen_cases.check_lane(case, 1, spec)


class TestGeneratorChecks(unittest.TestCase):
    def test_every_kind(self):
        case = gen_cases.prims_8b10b()
        gen_cases.build_lane(case, 0, case.lanes[0])
        gen_cases.check_kinds(case, 0, case.lanes[0])
        span = gen_cases.span_case("span_check", transmit.FULL_DUTY, 96, 12)
        gen_cases.build_lane(span, 0, span.lanes[0])
        with self.assertRaises(gen_cases.CaseError):
            gen_cases.check_kinds(span, 0, span.lanes[0])

    def test_k_like_case(self):
        case = gen_cases.klike_8b10b()
        spec = case.lanes[0]
        gen_cases.build_lane(case, 0, spec)
        self.assertEqual(spec.result.counters.kept, gen_cases.KLIKE_DATA + 2)
        self.assertEqual(spec.result.counters.code, 3)
        errors = [d for d in spec.result.dwords if d.code]
        self.assertEqual([d.primitive for d in errors], [False] * 3)
        self.assertEqual(sorted(bin(d.mask).count("1") for d in errors), [3, 3, 3])

        # A decoder that reads them as K characters cuts the frame, and the generator refuses the case.
        decode = code8b10b.decode_char
        lane_model.code8b10b.decode_char = decode_k_from_groups
        try:
            with self.assertRaises(gen_cases.CaseError):
                gen_cases.build_lane(case, 0, spec)
        finally:
            lane_model.code8b10b.decode_char = decode

    def test_latency_independence(self):
        case = gen_cases.span_case("span_check", transmit.SATA_DUTY, 256, 32)
        case.lanes = case.lanes[:2]
        for k, spec in enumerate(case.lanes):
            gen_cases.build_lane(case, k, spec)
        self.assertEqual(gen_cases.timing_conflicts(case), set())

        # an error two dwords after another, about 15 cycles at SATA duty
        case.lanes[1].segments[2].char_errors[7] = [(2, transmit.CODE_ERROR)]
        gen_cases.build_lane(case, 1, case.lanes[1])
        with self.assertRaises(gen_cases.CaseError):
            gen_cases.timing_conflicts(case)


# ALIGNMENT
def first_decoded_cycle(front_class, offset, duty):
    """(cycle of the first word at the new phase, cycle the specification gives)."""
    rng = random.Random(offset)
    segment = transmit.Segment(400, 3, offset, [transmit.TxDword(lane_model.ALIGN, True)] * 4, 8)
    words = transmit.build_lane([segment], duty, 0, 400, False, rng)
    front = front_class(0, lane_model.Counters(), [])
    front.run(words)
    valid_cycles = [c for c, (_, valid, _) in enumerate(words) if valid]
    comma_end = transmit.lead_bits(segment, False) + 9
    comma_word = valid_cycles[comma_end // lane_model.WORD_BITS]
    expected = next(c for c in valid_cycles if c >= comma_word + 2)
    return front.locks[0][1], expected


def check_phase_timing(front_class):
    for offset in range(20):
        for duty in (transmit.FULL_DUTY, transmit.SAS3_DUTY, transmit.SATA_DUTY):
            got, expected = first_decoded_cycle(front_class, offset, duty)
            assert got == expected, f"offset {offset} duty {duty}: first word at cycle {got}, not {expected}"


class PhaseOneCycleOn(lane_model.Front8b10b):
    phase_delay = 1


def comma_window(*starts):
    window = 0
    for start in starts:
        window |= 0b1111100 << start
    return window


# (cycle, comma starts in the window, decided phase, cycle of the last decision)
PHASE_STEPS = [
    (0, (13,), 3, 0),
    (1, (25,), 3, 0),          # candidate 5
    (2, (), 3, 0),             # a word without a comma keeps the candidate
    (3, (15,), 5, 3),          # second comma at 5 moves the phase
    (4, (27,), 5, 3),          # candidate 7
    (5, (15,), 5, 3),          # a comma at the current phase cancels it
    (6, (17,), 5, 3),          # candidate 7 again
    (7, (12, 27), 5, 3),       # the first comma in line order, at 2, is the new candidate
    (8, (22,), 2, 8),
]


def check_phase_moves(front_class):
    front = front_class(0, lane_model.Counters(), [])
    front.start_segment()
    for cycle, starts, decided, decided_at in PHASE_STEPS:
        if starts:
            front.search(cycle, comma_window(*starts))
        assert front.aligned and front.decided == decided, f"cycle {cycle}: phase {front.decided}, not {decided}"
        assert front.pending[0] == decided_at, f"cycle {cycle}: last decision in cycle {front.pending[0]}"


class MoveOnOneComma(lane_model.Front8b10b):
    def search(self, cycle, window):
        commas = [s for s in range(11, 31) if code8b10b.has_comma((window >> s) & 0x7F)]
        if commas and self.aligned and commas[0] % 10 != self.decided:
            self.decided = commas[0] % 10
            self.pending = (cycle, self.decided)
            return
        super().search(cycle, window)


def alignment_errors():
    errors = 0
    for offset in range(20):
        for duty in (transmit.FULL_DUTY, transmit.SAS3_DUTY, transmit.SATA_DUTY):
            rng = random.Random(offset)
            segment = transmit.Segment(300, 3, offset, [transmit.TxDword(lane_model.ALIGN, True)] * 4, 8)
            words = transmit.build_lane([segment], duty, 0, 300, False, rng)
            counters = lane_model.run_lane(0, lane_model.LaneConfig(), words).counters
            errors += counters.code + counters.disp
    return errors


class TestAlignment8b10b(unittest.TestCase):
    def test_phase_timing(self):
        check_phase_timing(lane_model.Front8b10b)
        with self.assertRaises(AssertionError):
            check_phase_timing(PhaseOneCycleOn)

    def test_phase_moves(self):
        check_phase_moves(lane_model.Front8b10b)
        with self.assertRaises(AssertionError):
            check_phase_moves(MoveOnOneComma)

    def test_clean_alignment(self):
        self.assertEqual(alignment_errors(), 0)

        # ALIGNs from negative disparity, with no lead-in, meet the restarted disparity wrongly.
        lead_in = transmit.lead_in_8b10b
        encode = transmit.encode_8b10b
        transmit.lead_in_8b10b = lambda: [transmit.TxDword(lane_model.ALIGN, True, True)] * transmit.LEAD_IN_DWORDS
        transmit.encode_8b10b = lambda *args, negative=True: encode(*args, negative=True)
        try:
            self.assertGreater(alignment_errors(), 0)
        finally:
            transmit.lead_in_8b10b = lead_in
            transmit.encode_8b10b = encode


# BLOCK LOCK
def longest_false_run(seeds):
    longest = 0
    for seed in seeds:
        offset = seed % 20
        rng = random.Random(seed)
        segment = transmit.Segment(1000, 3, offset, [transmit.TxDword(lane_model.ALIGN, True)] * 8,
                                   transmit.PREAMBLE_CODEWORDS)
        bits = transmit.filler(offset) + transmit.build_segment_150b(segment, 20 * 900, rng)
        end = offset + transmit.PREAMBLE_CODEWORDS * lane_model.CODEWORD_BITS
        longest = max(longest, max(transmit.false_lock_runs(bits, offset, end).values()))
    return longest


def relock_position(extra_bad):
    """Lock position after four bad codewords, and where the hunt from the lost boundary gives it."""
    rng = random.Random(5)
    traffic = gen_cases.pad_150b(gen_cases.Traffic(rng, 4).mixture(600, gen_cases.FRAMES_ONLY))
    offset = 7
    segment = transmit.Segment(2400, 3, offset, traffic, transmit.PREAMBLE_CODEWORDS)
    for codeword in range(20, 24 + extra_bad):
        segment.header_errors[(codeword, 0)] = 0b00
    words = transmit.build_lane([segment], transmit.FULL_DUTY, 0, 2400, True, rng)
    result = lane_model.run_lane(0, lane_model.LaneConfig(line_150b=True), words)
    assert result.counters.code == 4, "the four codewords that lose lock are not decoded alone"
    assert len(result.locks) == 2, f"{len(result.locks)} locks"
    # eight good codewords from the one after the fourth bad, then the first decoded
    expected = offset + (transmit.PREAMBLE_CODEWORDS + 24 + 8) * lane_model.CODEWORD_BITS
    assert result.locks[1][2] == expected, f"relock at bit {result.locks[1][2]}, not {expected}"


def hunt_from_bit_one(duty):
    """Lock position and first kept dwords of a hunt from bit 1, with a preamble of data blocks.

    The candidate at bit 0 takes the filler bit and the first header bit, 11,
    so it slips once; eight good codewords from bit 1 follow, and the first
    decoded codeword is the tenth.
    """
    rng = random.Random(duty)
    traffic = gen_cases.pad_150b(gen_cases.Traffic(rng, 4).mixture(60, gen_cases.FRAMES_ONLY))
    cycles = 1600 * transmit.DUTY_PERIOD // duty
    segment = transmit.Segment(cycles, 3, 1, traffic, 12, preamble_data=True)
    words = transmit.build_lane([segment], duty, 0, cycles, True, rng)
    result = lane_model.run_lane(0, lane_model.LaneConfig(line_150b=True), words)
    first = 1 + 9 * lane_model.CODEWORD_BITS
    assert [lock[2] for lock in result.locks] == [first], f"lock at {result.locks}, not bit {first}"
    assert result.align == 1, f"ALIGN {result.align:03X}"
    assert [d.value for d in result.kept[:16]] == [d.value for d in segment.stream[72:88]]


class TestBlockLock(unittest.TestCase):
    def test_hunt_at_every_duty(self):
        for duty in (transmit.FULL_DUTY, transmit.SAS3_DUTY, transmit.SATA_DUTY):
            hunt_from_bit_one(duty)

        # A lock after seven good codewords passes one codeword too early.
        good = lane_model.LOCK_GOOD_CODEWORDS
        lane_model.LOCK_GOOD_CODEWORDS = 7
        try:
            with self.assertRaises(AssertionError):
                hunt_from_bit_one(transmit.SATA_DUTY)
        finally:
            lane_model.LOCK_GOOD_CODEWORDS = good

    def test_no_false_lock(self):
        self.assertLessEqual(longest_false_run(range(12)), transmit.FALSE_RUN_LIMIT)

        # The same primitive block in every codeword, with no redraws, leaves wrong boundaries that look locked.
        primitives = transmit.preamble_primitives
        limit = transmit.FALSE_RUN_LIMIT
        transmit.preamble_primitives = lambda rng: [lane_model.ALIGN] * 3 + [lane_model.CONT]
        transmit.FALSE_RUN_LIMIT = 1000
        try:
            self.assertGreaterEqual(longest_false_run(range(12)), lane_model.LOCK_GOOD_CODEWORDS)
        finally:
            transmit.preamble_primitives = primitives
            transmit.FALSE_RUN_LIMIT = limit

    def test_hunt_after_lock_loss(self):
        relock_position(0)
        with self.assertRaises(AssertionError):
            relock_position(1)


# DWORD SCRAMBLER AND JUNK
def check_junk(frame_class):
    rng = random.Random(6)
    plain = [rng.getrandbits(32) for _ in range(10)]
    stream = ([transmit.TxDword(lane_model.SOF_SAS, True)]
              + [transmit.TxDword(v, False, in_frame=True) for v in plain[:3]]
              + [transmit.TxDword(gen_cases.HOLD, True), transmit.TxDword(lane_model.CONT, True)]
              + [transmit.TxDword(v, False) for v in plain[3:7]]
              + [transmit.TxDword(gen_cases.HOLD, True)]
              + [transmit.TxDword(v, False, in_frame=True) for v in plain[7:]]
              + [transmit.TxDword(lane_model.EOF_SAS, True)])
    line = transmit.frame_scramble(stream)

    # Junk goes out as it is, and the data after it take the LFSR where it stood before the CONT.
    assert line[6:10] == plain[3:7]
    state = scramblers.DWORD_SEED
    for _ in range(4):
        mask, state = scramblers.dword_mask(state)
    assert line[11] == plain[7] ^ mask

    classifier = lane_model.Classifier()
    frames = frame_class()
    for tx, value in zip(stream, line):
        cls, _ = classifier.classify(Dword(value, 0xF, tx.primitive, 0, ()))
        assert value ^ frames.mask(cls) == tx.value, f"0x{tx.value:08X} received as 0x{value ^ frames.mask(cls):08X}"


class FramesSteppedByJunk(lane_model.FrameScrambler):
    def mask(self, cls):
        if cls == JUNK and self.in_frame:
            _, self.state = scramblers.dword_mask(self.state)
            return 0
        return super().mask(cls)


class TestJunk(unittest.TestCase):
    def test_junk_keeps_the_lfsr(self):
        check_junk(lane_model.FrameScrambler)
        with self.assertRaises(AssertionError):
            check_junk(FramesSteppedByJunk)


# MERGE
def random_sources(seed, lanes=8, cycles=3000, boundaries=(900, 2000)):
    rng = random.Random(seed)
    entries = [[] for _ in range(lanes)]
    intervals = [([], None) for _ in range(len(boundaries) + 1)]
    for lane in range(lanes):
        cycle = rng.randrange(20)
        last_send = -1
        marks = list(boundaries)
        while cycle < cycles:
            while marks and marks[0] <= cycle:
                boundary = marks.pop(0)
                number = boundaries.index(boundary)
                marker = merge.Item(lane, True, sequence=number + 1, clear=True)
                last_send = max(last_send + 1, boundary)
                entries[lane].append((boundary, last_send, marker))
                intervals[number] = (intervals[number][0], merge.Item(0, True, sequence=number + 1, clear=True))
            interval = sum(1 for b in boundaries if b <= cycle)
            start = max([0] + [b for b in boundaries if b <= cycle])
            record = merge.Item(lane, False, time=cycle - start, tag=(lane, cycle))
            send = cycle + rng.randrange(1, 40)
            following = [b for b in boundaries if cycle < b <= send]
            if following:
                send = following[0] - 1
            last_send = max(last_send + 1, send)
            entries[lane].append((cycle, last_send, record))
            intervals[interval][0].append(record)
            cycle += rng.choice((1, 3, 8, 30, 120)) if lane != 2 else rng.choice((1, 1, 2))
    return entries, intervals


def check_merge(node_class, seed):
    original = merge.Node
    merge.Node = node_class
    try:
        entries, intervals = random_sources(seed)
        out = merge.merge(entries, boundaries=(900, 2000))
    finally:
        merge.Node = original
    expected = merge.expected_order(intervals)
    strip = [(i.marker, i.lane if not i.marker else 0, i.time, i.sequence) for i in out]
    assert strip == [(i.marker, i.lane if not i.marker else 0, i.time, i.sequence) for i in expected]


def check_sequence_compare(before):
    assert before(0xFFFF, 0x0001)
    assert not before(0x0001, 0xFFFF)
    assert not before(5, 5)
    assert before(5, 6)


class NodeHigherLaneFirst(merge.Node):
    def choose(self):
        low, high = self.queues
        if low and high and not low[0].marker and not high[0].marker and low[0].time == high[0].time:
            return 1, (1,)
        return super().choose()


class TestMerge(unittest.TestCase):
    def test_order(self):
        for seed in range(3):
            check_merge(merge.Node, seed)
        with self.assertRaises(AssertionError):
            check_merge(NodeHigherLaneFirst, 0)

    def test_sequence_compare(self):
        check_sequence_compare(merge.sequence_before)
        with self.assertRaises(AssertionError):
            check_sequence_compare(lambda a, b: a < b)


# CAPTURE
class CaptureReadFirst(capture.Capture):
    def step(self):
        read_ready = self.burst_left > 0 and self.credits > 0
        if read_ready:
            self.read_row()
        elif self.full:
            self.write_entry(self.full.popleft())


def run_capture(capture_class, eb_entries, rate, cycles=6000, after=8, length=64):
    model = capture_class(eb_entries, after, length)
    stream = []
    accumulator = 0
    triggered = False
    for cycle in range(cycles):
        accumulator += rate
        if accumulator >= 1:
            accumulator -= 1
            value = len(stream)
            stream.append(value)
            model.dword(value, value % 5 == 0, cycle)
        if cycle == 1000 and not triggered:
            model.trigger()
            triggered = True
        if model.pending():
            model.grant()
        model.credit()
        model.step()
        model.credits = min(model.credits, 2)
    return model, stream


def check_capture(capture_class, eb_entries):
    model, stream = run_capture(capture_class, eb_entries, 1.0)
    assert model.eb_overflow == 0, f"{model.eb_overflow} dwords lost"
    beats = model.beats
    assert len(beats) == 64
    assert beats[0].sideband & capture.SIDEBAND_FIRST and beats[-1].sideband & capture.SIDEBAND_LAST
    assert beats[31].last and beats[63].last and not beats[30].last
    triggered = [b for b in beats if b.sideband & capture.SIDEBAND_TRIGGER]
    assert len(triggered) == 1 and beats.index(triggered[0]) == 64 - 8 - 1
    for beat in beats:
        first = beat.dwords[0]
        assert beat.dwords == list(range(first, first + 8))
        flags = (beat.sideband >> capture.SIDEBAND_PRIMITIVE_SHIFT) & 0xFF
        assert flags == sum(int((first + i) % 5 == 0) << i for i in range(8))
    for before, after in zip(beats, beats[1:]):
        assert after.dwords[0] == before.dwords[0] + 8


class TestCapture(unittest.TestCase):
    def test_window_and_port(self):
        for depth in (4, 8, 16):
            check_capture(capture.Capture, depth)
        with self.assertRaises(AssertionError):
            check_capture(CaptureReadFirst, 4)

    def test_protection(self):
        check_protection(capture.Capture)
        with self.assertRaises(AssertionError):
            check_protection(CaptureWithoutProtection)


def check_protection(capture_class):
    model = capture_class(8, after=0, length=256)
    total = capture.ROW_DWORDS * 600
    trigger_at = capture.ROW_DWORDS * 300 + 3
    for value in range(total):
        model.dword(value, False, value)
        if value == trigger_at:
            model.trigger()
        model.step()
    assert model.pending()
    waiting = len(model.filling.dwords) + capture.ENTRY_DWORDS * len(model.full)
    assert model.refused + waiting == total - capture.ROW_DWORDS * 301
    assert model.eb_overflow == 0

    # The window is the last 256 rows written, oldest first, trigger row last.
    while model.pending():
        model.grant()
        model.credit()
        model.step()
    beats = model.beats
    assert len(beats) == capture.ROWS
    assert beats[0].dwords[0] == capture.ROW_DWORDS * 45
    for before, after in zip(beats, beats[1:]):
        assert after.dwords[0] == before.dwords[0] + capture.ROW_DWORDS
    assert [i for i, b in enumerate(beats) if b.sideband & capture.SIDEBAND_TRIGGER] == [capture.ROWS - 1]

    # the first row written after the upload carries the loss flag
    row = model.write_row
    for value in range(capture.ROW_DWORDS * 3):
        model.dword(value, False, value)
        model.step()
    model.step()
    assert model.sideband[row] & capture.SIDEBAND_LOSS
    assert not model.sideband[(row + 1) % capture.ROWS] & capture.SIDEBAND_LOSS


class CaptureWithoutProtection(capture.Capture):
    def write_entry(self, entry):
        self.protected = set()
        super().write_entry(entry)


if __name__ == "__main__":
    unittest.main()
