# ---------------------------------------------------------------------------
# gf9.py  GF(2^9) arithmetic on p(x) = x^9 + x^4 + 1
# ---------------------------------------------------------------------------

PRIMITIVE = 0x211
ORDER     = 511

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

# EXP is four periods long so that sums of up to four logarithms index it
# directly, without a modulo in the Chien search.
EXP = [0] * (4 * ORDER)
LOG = [0] * (ORDER + 1)

value = 1
for exponent in range(ORDER):
    EXP[exponent] = value
    LOG[value] = exponent
    value <<= 1
    if value & 0x200:
        value ^= PRIMITIVE
for exponent in range(ORDER, 4 * ORDER):
    EXP[exponent] = EXP[exponent - ORDER]
del value, exponent

# ---------------------------------------------------------------------------
# Operations
# ---------------------------------------------------------------------------


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero in GF(2^9)")
    return EXP[(ORDER - LOG[a]) % ORDER]


def divide(a, b):
    return multiply(a, inverse(b))


def power(a, n):
    if a == 0:
        return 0 if n else 1
    return EXP[(LOG[a] * n) % ORDER]


def alpha(n):
    return EXP[n % ORDER]


def multiply_slow(a, b):
    product = 0
    for bit in range(9):
        if (b >> bit) & 1:
            product ^= a << bit
    for bit in range(16, 8, -1):
        if (product >> bit) & 1:
            product ^= PRIMITIVE << (bit - 9)
    return product
