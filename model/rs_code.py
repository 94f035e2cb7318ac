FIELD_BITS = 10
FIELD_SIZE = 1 << FIELD_BITS
FIELD_POLY = 0x409           # x^10 + x^3 + 1
N = 30
K = 26
PARITY = N - K
T = PARITY // 2

# FIELD TABLES
EXP = [0] * (2 * FIELD_SIZE)
LOG = [0] * FIELD_SIZE
_value = 1
for _power in range(FIELD_SIZE - 1):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & FIELD_SIZE:
        _value ^= FIELD_POLY
for _power in range(FIELD_SIZE - 1, 2 * FIELD_SIZE):
    EXP[_power] = EXP[_power - (FIELD_SIZE - 1)]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF division by zero")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % (FIELD_SIZE - 1)]


def power(exponent):
    return EXP[exponent % (FIELD_SIZE - 1)]


def poly_eval(coefficients, x):
    """Evaluate a polynomial given lowest coefficient first."""
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result


def _generator():
    poly = [1]
    for root in range(PARITY):
        term = power(root)
        shifted = [0] + poly
        scaled = [mul(c, term) for c in poly] + [0]
        poly = [a ^ b for a, b in zip(shifted, scaled)]
    return poly


GENERATOR = _generator()     # lowest coefficient first, degree 4


# ENCODER
# Symbol i of a codeword is the coefficient of x^(29 - i).
def encode(data):
    if len(data) != K:
        raise ValueError("RS(30,26) takes 26 data symbols")
    remainder = [0] * PARITY
    for symbol in data:
        feedback = symbol ^ remainder[PARITY - 1]
        for index in range(PARITY - 1, 0, -1):
            remainder[index] = remainder[index - 1] ^ mul(feedback, GENERATOR[index])
        remainder[0] = mul(feedback, GENERATOR[0])
    return list(data) + [remainder[index] for index in range(PARITY - 1, -1, -1)]


def syndromes(codeword):
    coefficients = list(reversed(codeword))
    return [poly_eval(coefficients, power(j)) for j in range(PARITY)]


# DECODER
def decode(received):
    """Return (corrected codeword, corrected symbols, uncorrectable).

    An uncorrectable codeword is returned as received.
    """
    syndrome = syndromes(received)
    if not any(syndrome):
        return list(received), 0, False

    # Berlekamp-Massey
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    last_discrepancy = 1
    for step in range(PARITY):
        discrepancy = syndrome[step]
        for index in range(1, length + 1):
            if index < len(locator):
                discrepancy ^= mul(locator[index], syndrome[step - index])
        if discrepancy == 0:
            shift += 1
            continue
        scale = div(discrepancy, last_discrepancy)
        update = [0] * shift + [mul(scale, c) for c in previous]
        candidate = [
            (locator[i] if i < len(locator) else 0) ^ (update[i] if i < len(update) else 0)
            for i in range(max(len(locator), len(update)))
        ]
        if 2 * length <= step:
            previous = locator
            length = step + 1 - length
            last_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = candidate
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    if length > T or len(locator) - 1 != length:
        return list(received), 0, True

    # Chien search over the 30 positions
    positions = [p for p in range(N) if poly_eval(locator, power(-p)) == 0]
    if len(positions) != length:
        return list(received), 0, True

    # Forney
    evaluator = [0] * PARITY
    for i, s in enumerate(syndrome):
        for j, c in enumerate(locator):
            if i + j < PARITY:
                evaluator[i + j] ^= mul(s, c)
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]
    corrected = list(received)
    for position in positions:
        inverse = power(-position)
        magnitude = mul(power(position), div(poly_eval(evaluator, inverse), poly_eval(derivative, inverse)))
        corrected[N - 1 - position] ^= magnitude
    if any(syndromes(corrected)):
        return list(received), 0, True
    return corrected, length, False


# BIT MAPPING
def symbols_from_bits(bits):
    return [sum(bits[FIELD_BITS * i + j] << j for j in range(FIELD_BITS)) for i in range(len(bits) // FIELD_BITS)]


def bits_from_symbols(symbols):
    return [(symbol >> j) & 1 for symbol in symbols for j in range(FIELD_BITS)]
