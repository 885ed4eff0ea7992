# ---------------------------------------------------------------------------
# bch.py  Extended BCH(512,484) encoder and decoder
# ---------------------------------------------------------------------------

from dataclasses import dataclass, field

from . import gf9

CODE_BITS    = 511
WORD_BITS    = 512
MESSAGE_BITS = 484
PARITY_BITS  = 27
PAYLOAD_BITS = 44
PAYLOAD_WORDS = 11
PHY_BITS     = 32
PHY_WORDS    = 16

MASK_PAYLOAD  = (1 << PAYLOAD_BITS) - 1
MASK_MESSAGE  = (1 << MESSAGE_BITS) - 1
MASK_CODE     = (1 << CODE_BITS) - 1
MASK_WORD     = (1 << WORD_BITS) - 1

# A codeword is held as an int with c[i] in bit i, so PHY word k of an aligned
# codeword is (word >> 32k) & 0xFFFFFFFF and payload word n is (word >> 44n).

# ---------------------------------------------------------------------------
# Generator polynomial
# ---------------------------------------------------------------------------


def minimal_polynomial(exponent):
    conjugates = []
    member = exponent % gf9.ORDER
    while member not in conjugates:
        conjugates.append(member)
        member = (member * 2) % gf9.ORDER

    coefficients = [1]
    for member in conjugates:
        root = gf9.alpha(member)
        product = [0] * (len(coefficients) + 1)
        for degree, coefficient in enumerate(coefficients):
            product[degree + 1] ^= coefficient
            product[degree] ^= gf9.multiply(coefficient, root)
        coefficients = product

    polynomial = 0
    for degree, coefficient in enumerate(coefficients):
        if coefficient not in (0, 1):
            raise ArithmeticError("minimal polynomial not binary")
        polynomial |= coefficient << degree
    return polynomial


def binary_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def binary_remainder(dividend, divisor):
    divisor_degree = divisor.bit_length() - 1
    while dividend.bit_length() - 1 >= divisor_degree:
        dividend ^= divisor << (dividend.bit_length() - 1 - divisor_degree)
    return dividend


M1 = minimal_polynomial(1)
M3 = minimal_polynomial(3)
M5 = minimal_polynomial(5)
GENERATOR = binary_multiply(binary_multiply(M1, M3), M5)
assert GENERATOR.bit_length() - 1 == PARITY_BITS

# ---------------------------------------------------------------------------
# Encoder
# ---------------------------------------------------------------------------

GENERATOR_LOW = GENERATOR & ((1 << PARITY_BITS) - 1)


def parity_bits(message):
    register = 0
    for index in range(MESSAGE_BITS):
        feedback = ((message >> index) & 1) ^ (register >> (PARITY_BITS - 1))
        register = (register << 1) & ((1 << PARITY_BITS) - 1)
        if feedback:
            register ^= GENERATOR_LOW
    return register


def encode(message):
    if message >> MESSAGE_BITS:
        raise ValueError("message wider than 484 bits")
    remainder = parity_bits(message)
    word = message
    for j in range(PARITY_BITS):
        word |= ((remainder >> (PARITY_BITS - 1 - j)) & 1) << (MESSAGE_BITS + j)
    word |= (bin(word).count("1") & 1) << CODE_BITS
    return word


def encode_payload(payload_words):
    if len(payload_words) != PAYLOAD_WORDS:
        raise ValueError("a codeword holds 11 payload words")
    message = 0
    for index, payload in enumerate(payload_words):
        message |= (payload & MASK_PAYLOAD) << (PAYLOAD_BITS * index)
    return encode(message)


def payload_words(word):
    return [(word >> (PAYLOAD_BITS * index)) & MASK_PAYLOAD for index in range(PAYLOAD_WORDS)]


def phy_words(word):
    return [(word >> (PHY_BITS * index)) & 0xFFFFFFFF for index in range(PHY_WORDS)]


def from_phy_words(words):
    word = 0
    for index, value in enumerate(words):
        word |= (value & 0xFFFFFFFF) << (PHY_BITS * index)
    return word


def code_polynomial(word):
    polynomial = 0
    for index in range(CODE_BITS):
        if (word >> index) & 1:
            polynomial |= 1 << (CODE_BITS - 1 - index)
    return polynomial


# ---------------------------------------------------------------------------
# Syndromes
# ---------------------------------------------------------------------------

# Byte tables: entry [k][v] packs S1 | S3 << 9 | S5 << 18 of byte value v at
# bits 8k..8k+7. Bit 511 is the overall parity and adds nothing.


def position_syndromes(index):
    exponent = CODE_BITS - 1 - index
    return (gf9.alpha(exponent)
            | gf9.alpha(3 * exponent) << 9
            | gf9.alpha(5 * exponent) << 18)


SYNDROME_TABLE = []
for byte_index in range(WORD_BITS // 8):
    table = [0] * 256
    for value in range(1, 256):
        lowest = (value & -value).bit_length() - 1
        index = 8 * byte_index + lowest
        contribution = position_syndromes(index) if index < CODE_BITS else 0
        table[value] = table[value & (value - 1)] ^ contribution
    SYNDROME_TABLE.append(table)
del byte_index, table, value, lowest, index, contribution


def syndromes(word):
    packed = 0
    data = (word & MASK_CODE).to_bytes(WORD_BITS // 8, "little")
    for byte_index, value in enumerate(data):
        if value:
            packed ^= SYNDROME_TABLE[byte_index][value]
    return packed & 0x1FF, (packed >> 9) & 0x1FF, (packed >> 18) & 0x1FF


def syndromes_slow(word):
    s1 = s3 = s5 = 0
    for index in range(CODE_BITS):
        if (word >> index) & 1:
            exponent = CODE_BITS - 1 - index
            s1 ^= gf9.alpha(exponent)
            s3 ^= gf9.alpha(3 * exponent)
            s5 ^= gf9.alpha(5 * exponent)
    return s1, s3, s5


def overall_parity(word):
    return bin(word & MASK_WORD).count("1") & 1


def is_codeword(word):
    return syndromes(word) == (0, 0, 0) and overall_parity(word) == 0


# ---------------------------------------------------------------------------
# Error locator
# ---------------------------------------------------------------------------


def berlekamp_massey(s1, s3, s5):
    s2 = gf9.multiply(s1, s1)
    s4 = gf9.multiply(s2, s2)
    s6 = gf9.multiply(s3, s3)
    sequence = [s1, s2, s3, s4, s5, s6]

    locator  = [1]
    previous = [1]
    length   = 0
    shift    = 1
    previous_discrepancy = 1
    for step, syndrome in enumerate(sequence):
        discrepancy = syndrome
        for degree in range(1, length + 1):
            if degree < len(locator):
                discrepancy ^= gf9.multiply(locator[degree], sequence[step - degree])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf9.divide(discrepancy, previous_discrepancy)
        updated = locator + [0] * max(0, len(previous) + shift - len(locator))
        for degree, coefficient in enumerate(previous):
            updated[degree + shift] ^= gf9.multiply(scale, coefficient)
        if 2 * length <= step:
            previous = locator
            length = step + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = updated

    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


def peterson(s1, s3, s5, check_consistency=True):
    """Direct solution for t = 3; returns (locator, degree) or (None, None)."""
    if s1 == 0 and s3 == 0 and s5 == 0:
        return [1], 0

    s1_cubed = gf9.power(s1, 3)
    determinant = s1_cubed ^ s3
    if determinant == 0:
        if s1 == 0:
            return None, None
        if check_consistency and s5 != gf9.power(s1, 5):
            return None, None
        return [1, s1], 1

    sigma2 = gf9.divide(gf9.multiply(gf9.multiply(s1, s1), s3) ^ s5, determinant)
    sigma3 = determinant ^ gf9.multiply(s1, sigma2)
    if sigma3 == 0:
        return [1, s1, sigma2], 2
    return [1, s1, sigma2, sigma3], 3


# ---------------------------------------------------------------------------
# Chien search
# ---------------------------------------------------------------------------

ZEROS = [0] * CODE_BITS


def chien_search(locator):
    """Positions i in 0..510 with locator(alpha^(i+1)) = 0, i.e. X_i = alpha^(510-i)."""
    columns = []
    for degree in range(1, len(locator)):
        coefficient = locator[degree]
        if coefficient == 0:
            columns.append(ZEROS)
        else:
            start = gf9.LOG[coefficient] + degree
            columns.append(gf9.EXP[start:start + degree * CODE_BITS:degree])
    while len(columns) < 3:
        columns.append(ZEROS)
    first, second, third = columns
    return [index for index, (a, b, c) in enumerate(zip(first, second, third)) if a ^ b ^ c == 1]


def chien_search_slow(locator):
    roots = []
    for index in range(CODE_BITS):
        point = gf9.alpha(index + 1)
        value = 0
        for degree, coefficient in enumerate(locator):
            value ^= gf9.multiply(coefficient, gf9.power(point, degree))
        if value == 0:
            roots.append(index)
    return roots


# ---------------------------------------------------------------------------
# Decoder
# ---------------------------------------------------------------------------


@dataclass
class DecodeResult:
    received:  int
    word:      int
    fail:      bool
    corrected: int
    degree:    int
    roots:     list = field(default_factory=list)
    parity:    int = 0
    syndromes: tuple = (0, 0, 0)

    @property
    def payload(self):
        return payload_words(self.word)

    @property
    def error_mask(self):
        return self.word ^ self.received


def outcome(degree, root_count, parity):
    """Outcome rule: returns (fail, corrected bits, error in c[511])."""
    if degree is None or degree > 3 or root_count != degree:
        return True, 0, False
    if degree == 3 and parity == 0:
        return True, 0, False
    if degree <= 2 and parity != (degree & 1):
        return False, degree + 1, True
    return False, degree, False


def decode(received, force_fail=False, solver="bm"):
    received &= MASK_WORD
    syndrome_values = syndromes(received)
    parity = overall_parity(received)

    if solver == "bm":
        locator, degree = berlekamp_massey(*syndrome_values)
        if len(locator) - 1 != degree:
            degree = None
    elif solver == "peterson":
        locator, degree = peterson(*syndrome_values)
    elif solver == "peterson_unchecked":
        locator, degree = peterson(*syndrome_values, check_consistency=False)
    else:
        raise ValueError(solver)

    roots = chien_search(locator) if degree is not None and degree <= 3 else []
    fail, corrected, parity_error = outcome(degree, len(roots), parity)
    if force_fail:
        fail, corrected, parity_error = True, 0, False

    word = received
    if not fail:
        for index in roots:
            word ^= 1 << index
        if parity_error:
            word ^= 1 << CODE_BITS
    return DecodeResult(received, word, fail, corrected, degree, roots, parity, syndrome_values)


def decode_old_rule(received):
    """Architecture's first rule: fail whenever the error count and parity disagree."""
    received &= MASK_WORD
    syndrome_values = syndromes(received)
    parity = overall_parity(received)
    locator, degree = berlekamp_massey(*syndrome_values)
    if len(locator) - 1 != degree or degree > 3:
        return True
    roots = chien_search(locator)
    if len(roots) != degree:
        return True
    return parity != (degree & 1)
