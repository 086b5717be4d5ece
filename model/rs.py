import numpy as np

SYMBOL_BITS = 10
FIELD_SIZE = 1 << SYMBOL_BITS
ORDER = FIELD_SIZE - 1
PRIMITIVE = 0b100_0000_1001
CODE_LENGTH = 254
DATA_LENGTH = 250
PARITY_LENGTH = 4

CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2

EXP = [0] * (2 * ORDER)
LOG = [0] * FIELD_SIZE
_value = 1
for _k in range(ORDER):
    EXP[_k] = _value
    LOG[_value] = _k
    _value <<= 1
    if _value & FIELD_SIZE:
        _value ^= PRIMITIVE
for _k in range(ORDER, 2 * ORDER):
    EXP[_k] = EXP[_k - ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^10)")
    if a == 0:
        return 0
    return EXP[LOG[a] - LOG[b] + ORDER]


def square(a):
    return mul(a, a)


def alpha_power(n):
    return EXP[n % ORDER]


def trace(a):
    total = 0
    term = a
    for _ in range(SYMBOL_BITS):
        total ^= term
        term = square(term)
    return total


# one root of y^2 + y = c for every c of trace zero
HALF_ROOT = {}
for _y in range(FIELD_SIZE):
    HALF_ROOT.setdefault(square(_y) ^ _y, _y)


def _generator():
    poly = [1]
    for j in range(PARITY_LENGTH):
        root = alpha_power(j)
        shifted = poly + [0]
        scaled = [0] + [mul(root, c) for c in poly]
        poly = [a ^ b for a, b in zip(shifted, scaled)]
    return poly


GENERATOR = _generator()


def encode(data):
    if len(data) != DATA_LENGTH:
        raise ValueError("a codeword carries 250 data symbols")
    register = [0] * PARITY_LENGTH
    for symbol in data:
        feedback = symbol ^ register[0]
        register = register[1:] + [0]
        if feedback:
            for j in range(PARITY_LENGTH):
                register[j] ^= mul(feedback, GENERATOR[j + 1])
    return list(data) + register


# symbol i is the coefficient of x^(253-i), so its weight in S_j is alpha^(j(253-i))
_WEIGHT_LOG = np.array([[(j * (CODE_LENGTH - 1 - i)) % ORDER for i in range(CODE_LENGTH)]
                        for j in range(PARITY_LENGTH)], dtype=np.int64)
_EXP_ARRAY = np.array(EXP, dtype=np.int64)
_LOG_ARRAY = np.array(LOG, dtype=np.int64)


def syndromes(word):
    symbols = np.asarray(word, dtype=np.int64)
    nonzero = symbols != 0
    logs = _LOG_ARRAY[symbols]
    result = []
    for j in range(PARITY_LENGTH):
        terms = _EXP_ARRAY[(logs + _WEIGHT_LOG[j]) % ORDER]
        terms = terms[nonzero]
        result.append(int(np.bitwise_xor.reduce(terms)) if terms.size else 0)
    return result


def error_syndromes(errors):
    result = [0] * PARITY_LENGTH
    for position, value in errors:
        for j in range(PARITY_LENGTH):
            result[j] ^= mul(value, alpha_power(j * (CODE_LENGTH - 1 - position)))
    return result


def locator_position(locator):
    if locator == 0:
        return None
    k = LOG[locator]
    if k > CODE_LENGTH - 1:
        return None
    return CODE_LENGTH - 1 - k


def solve(syn):
    # return (status, [(position, value), ...]) for syndromes S0..S3
    s0, s1, s2, s3 = syn
    if not (s0 or s1 or s2 or s3):
        return CLEAN, []

    d = square(s1) ^ mul(s0, s2)
    if d == 0:
        if s0 and mul(s1, s3) == square(s2):
            position = locator_position(div(s1, s0))
            if position is not None:
                return CORRECTED, [(position, s0)]
        return UNCORRECTABLE, []

    n1 = mul(s0, s3) ^ mul(s1, s2)
    n2 = mul(s1, s3) ^ square(s2)
    if n1 == 0:
        return UNCORRECTABLE, []
    sigma1 = div(n1, d)
    c = div(mul(n2, d), square(n1))
    if trace(c):
        return UNCORRECTABLE, []
    x1 = mul(sigma1, HALF_ROOT[c])
    x2 = x1 ^ sigma1
    p1 = locator_position(x1)
    p2 = locator_position(x2)
    if p1 is None or p2 is None or p1 == p2:
        return UNCORRECTABLE, []
    y1 = div(mul(s1 ^ mul(s0, x2), d), n1)
    y2 = s0 ^ y1
    return CORRECTED, [(p1, y1), (p2, y2)]


def decode(word):
    # return (corrected word, status, corrections) by the decision rules of the decoder
    status, corrections = solve(syndromes(word))
    corrected = list(word)
    for position, value in corrections:
        corrected[position] ^= value
    return corrected, status, corrections
