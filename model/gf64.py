"""GF(64) arithmetic in the polynomial basis of x^6 + x + 1, alpha = 2."""

POLYNOMIAL = 0b1000011
ORDER = 63

EXP = [0] * (2 * ORDER)
LOG = [0] * 64

value = 1
for power in range(ORDER):
    EXP[power] = value
    EXP[power + ORDER] = value
    LOG[value] = power
    value <<= 1
    if value & 0x40:
        value ^= POLYNOMIAL
del value, power


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("GF(64) inverse of 0")
    return EXP[(ORDER - LOG[a]) % ORDER]


def div(a, b):
    return mul(a, inv(b))


def power(exponent):
    return EXP[exponent % ORDER]


# Byte tables for bytes.translate, one per scalar, used by the row operations
# of the elimination.
MUL_TABLE = [bytes(mul(scalar, x) for x in range(64)) + bytes(192)
             for scalar in range(64)]
