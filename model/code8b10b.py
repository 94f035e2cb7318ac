from dataclasses import dataclass

# 5B/6B AND 3B/4B TABLES
# Codes are written in line order, first bit (a or f) on the left, for negative
# running disparity. The positive column is the complement where the code is
# unbalanced, and for D.07 and D.x.3.
SIX_BIT = [
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011",
]
SIX_BIT_K28 = "001111"
FOUR_BIT_DATA = ["1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"]
FOUR_BIT_DATA_A7 = "0111"
FOUR_BIT_K = ["1011", "0110", "1010", "1100", "1101", "0101", "1001", "0111"]

K_CODES = (0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE)


def _complement(code):
    return "".join("1" if bit == "0" else "0" for bit in code)


def _pick(code, negative):
    ones = code.count("1")
    if negative:
        return code
    if ones != len(code) // 2 or code in ("111000", "1100"):
        return _complement(code)
    return code


def _to_int(code):
    value = 0
    for index, bit in enumerate(code):
        value |= int(bit) << index
    return value


def ones(char):
    return bin(char).count("1")


def disparity_after(char, negative):
    """Running disparity after a received character, True for negative."""
    count = ones(char)
    if count > 5:
        return False
    if count < 5:
        return True
    return negative


def encode_char(byte, is_k, negative):
    """Return (10-bit character, negative disparity after it)."""
    low = byte & 0x1F
    high = byte >> 5
    if is_k and byte not in K_CODES:
        raise ValueError(f"no K character for 0x{byte:02X}")

    six = SIX_BIT_K28 if (is_k and low == 28) else SIX_BIT[low]
    six = _pick(six, negative)
    six_ones = six.count("1")
    middle = negative if six_ones == 3 else six_ones < 3

    if is_k:
        four = FOUR_BIT_K[high] if middle else _complement(FOUR_BIT_K[high])
    elif high == 7 and ((middle and low in (17, 18, 20)) or (not middle and low in (11, 13, 14))):
        four = FOUR_BIT_DATA_A7
    else:
        four = FOUR_BIT_DATA[high]
    if not is_k:
        four = _pick(four, middle)

    char = _to_int(six + four)
    return char, disparity_after(char, negative)


def _build_columns():
    columns = {True: {}, False: {}}
    for negative in (True, False):
        for byte in range(256):
            char, _ = encode_char(byte, False, negative)
            columns[negative][char] = (byte, False)
        for byte in K_CODES:
            char, _ = encode_char(byte, True, negative)
            columns[negative][char] = (byte, True)
    return columns


COLUMNS = _build_columns()


@dataclass
class Decoded:
    byte: int          # 0 for a code error
    is_k: bool
    code_error: bool
    disp_error: bool


def decode_char(char, negative):
    """Return (Decoded, negative disparity after the character)."""
    after = disparity_after(char, negative)
    if char in COLUMNS[negative]:
        byte, is_k = COLUMNS[negative][char]
        return Decoded(byte, is_k, False, False), after
    if char in COLUMNS[not negative]:
        byte, is_k = COLUMNS[not negative][char]
        return Decoded(byte, is_k, False, True), after
    return Decoded(0, False, True, False), after


def has_comma(bits7):
    return bits7 in (0b1111100, 0b0000011)


# CODE ERROR CHARACTERS
# In neither column and no K character under any decoder, so the decoded byte
# is the only unknown. Runs are at most three long inside and two at the ends,
# so two of them in a row never form a comma. The stimulus still checks every
# neighbour.
def _error_chars():
    chosen = []
    for char in range(1024):
        if char in COLUMNS[True] or char in COLUMNS[False]:
            continue
        six = char & 0x3F
        four = char >> 6
        if six in (_to_int("001111"), _to_int("110000")):
            continue
        if four in (_to_int("0111"), _to_int("1000")):
            continue
        runs = []
        run = 1
        for index in range(1, 10):
            if (char >> index) & 1 == (char >> (index - 1)) & 1:
                run += 1
            else:
                runs.append(run)
                run = 1
        runs.append(run)
        if max(runs) > 3 or runs[0] > 2 or runs[-1] > 2:
            continue
        chosen.append(char)
    return tuple(chosen)


CODE_ERROR_CHARS = _error_chars()


# K-LIKE CODE ERRORS
# Characters in neither column whose bit groups alone look like a K character:
# the six bits of K28 (001111 or 110000) with four bits that make no K28.y,
# and the six bits of D.23, D.27, D.29 or D.30 with the K.x.7 four bits of the
# other column. A decoder that takes the K flag from the bit groups alone
# reads them as K characters. There are 24.
def _k_like_chars():
    k28_six = (_to_int(SIX_BIT_K28), _to_int(_complement(SIX_BIT_K28)))
    x7_six = [_to_int(_pick(SIX_BIT[x], negative)) for x in (23, 27, 29, 30) for negative in (True, False)]
    x7_four = (_to_int(FOUR_BIT_K[7]), _to_int(_complement(FOUR_BIT_K[7])))
    chosen = []
    for char in range(1024):
        if char in COLUMNS[True] or char in COLUMNS[False]:
            continue
        six = char & 0x3F
        four = char >> 6
        if six in k28_six or (six in x7_six and four in x7_four):
            chosen.append(char)
    return tuple(chosen)


K_LIKE_ERROR_CHARS = _k_like_chars()
