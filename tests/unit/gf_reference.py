"""GF(2^15) arithmetic for the unit testbench vectors, written apart from the reference model."""

import numpy as np

ORDER = 32767
CODE_BITS = 16624
DATA_BITS = 16384

EXP = np.zeros(2 * ORDER, dtype=np.int64)
LOG = np.zeros(ORDER + 1, dtype=np.int64)
_value = 1
for _power in range(ORDER):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x8000:
        _value ^= 0x8003
EXP[ORDER:] = EXP[:ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return int(EXP[(LOG[a] + LOG[b]) % ORDER])


def alpha(power):
    return int(EXP[power % ORDER])


def locator(positions, scale=1):
    """Coefficients of scale * prod (1 + alpha^e x), lowest degree first."""
    poly = [scale]
    for position in positions:
        root = alpha(position)
        product = poly + [0]
        for k in range(len(poly)):
            product[k + 1] ^= mul(poly[k], root)
        poly = product
    return poly


def roots(sigma):
    """Bit indices (0 = first data bit) where sigma vanishes, ascending."""
    positions = np.arange(CODE_BITS - 1, -1, -1, dtype=np.int64)
    value = np.zeros(CODE_BITS, dtype=np.int64)
    for k, coefficient in enumerate(sigma):
        if coefficient:
            value ^= EXP[(LOG[coefficient] - k * positions) % ORDER]
    return [int(i) for i in np.nonzero(value == 0)[0]]


def syndromes(positions):
    """Odd syndromes S1, S3, ..., S31 of an error pattern."""
    result = []
    for j in range(1, 32, 2):
        value = 0
        for position in positions:
            value ^= alpha(j * position)
        result.append(value)
    return result


def berlekamp_massey(odd):
    """Binary inversionless Berlekamp-Massey with 17-coefficient registers."""
    s = [0] * 33
    for index, value in enumerate(odd):
        s[2 * index + 1] = value
    for m in range(2, 33, 2):
        s[m] = mul(s[m // 2], s[m // 2])
    sigma = [1] + [0] * 16
    previous = [1] + [0] * 16
    gamma = 1
    length = 0
    for k in range(16):
        delta = 0
        for j in range(17):
            if 2 * k + 1 - j > 0:
                delta ^= mul(sigma[j], s[2 * k + 1 - j])
        shifted = [0] + previous[:16]
        new_sigma = [mul(gamma, sigma[j]) ^ mul(delta, shifted[j]) for j in range(17)]
        if delta != 0 and length <= k:
            previous = [0] + sigma[:16]
            length = 2 * k + 1 - length
            gamma = delta
        else:
            previous = [0, 0] + previous[:15]
        sigma = new_sigma
    return sigma, length


def pack(values, width=15):
    word = 0
    for index, value in enumerate(values):
        word |= value << (width * index)
    return word
