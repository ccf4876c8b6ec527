"""Bit-exact reference model of the Kwango-BCH decoder."""

import sys

# Code parameters
GF_M = 15
GF_POLY = 0x8003
GF_ORDER = (1 << GF_M) - 1
T_CORR = 16
DATA_BYTES = 2048
PARITY_BYTES = 30
SECTOR_BYTES = DATA_BYTES + PARITY_BYTES
DATA_BITS = 8 * DATA_BYTES
PARITY_BITS = 8 * PARITY_BYTES
CODE_BITS = 8 * SECTOR_BYTES
SECTOR_WORDS = DATA_BYTES // 8
ODD_INDICES = tuple(range(1, 2 * T_CORR, 2))

# Status word fields
STATUS_COUNT_MASK = 0x1F
STATUS_UNCORRECTABLE = 1 << 5
STATUS_FRAMING = 1 << 6
STATUS_CHANNEL_SHIFT = 8


# Field tables
def _build_tables():
    exp = [0] * (2 * GF_ORDER)
    log = [0] * (1 << GF_M)
    value = 1
    for power in range(GF_ORDER):
        exp[power] = value
        exp[power + GF_ORDER] = value
        log[value] = power
        value <<= 1
        if value >> GF_M:
            value ^= GF_POLY
    return exp, log


EXP, LOG = _build_tables()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_pow_alpha(power):
    return EXP[power % GF_ORDER]


# Binary polynomials as integers, bit d holding the coefficient of x^d
def poly_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def poly_mod(a, divisor):
    degree = divisor.bit_length() - 1
    while a.bit_length() > degree:
        a ^= divisor << (a.bit_length() - 1 - degree)
    return a


def poly_eval(poly, element_log):
    value = 0
    power = 0
    while poly:
        if poly & 1:
            value ^= EXP[(element_log * power) % GF_ORDER]
        poly >>= 1
        power += 1
    return value


# Minimal polynomials and generator
def minimal_polynomial(j):
    coset = []
    power = j % GF_ORDER
    while power not in coset:
        coset.append(power)
        power = (2 * power) % GF_ORDER

    coefficients = [1]
    for power in coset:
        root = EXP[power]
        shifted = [0] + coefficients
        for d in range(len(coefficients)):
            shifted[d] ^= gf_mul(root, coefficients[d])
        coefficients = shifted

    poly = 0
    for d, coefficient in enumerate(coefficients):
        assert coefficient in (0, 1)
        poly |= coefficient << d
    return poly


MINIMAL_POLYS = tuple(minimal_polynomial(j) for j in ODD_INDICES)


def _generator():
    poly = 1
    for factor in MINIMAL_POLYS:
        poly = poly_mul(poly, factor)
    return poly


GENERATOR = _generator()
assert GENERATOR.bit_length() - 1 == PARITY_BITS


# Bit and byte mapping
def position(bit_index):
    return CODE_BITS - 1 - bit_index


def bit_index(poly_position):
    return CODE_BITS - 1 - poly_position


def flip_bits(sector, indices):
    flipped = bytearray(sector)
    for i in indices:
        flipped[i // 8] ^= 0x80 >> (i % 8)
    return bytes(flipped)


def word_lane(i):
    return i // 64, 8 * ((i // 8) % 8) + 7 - i % 8


def beats(data):
    return [int.from_bytes(data[8 * k:8 * k + 8], "little") for k in range(len(data) // 8)]


def status_word(count=0, uncorrectable=False, framing=False, channel=0):
    word = count & STATUS_COUNT_MASK
    if uncorrectable:
        word |= STATUS_UNCORRECTABLE
    if framing:
        word |= STATUS_FRAMING
    return word | (channel & 3) << STATUS_CHANNEL_SHIFT


# Encoder
def encode(data):
    if len(data) != DATA_BYTES:
        raise ValueError("encode takes %d data bytes, got %d" % (DATA_BYTES, len(data)))
    message = int.from_bytes(data, "big") << PARITY_BITS
    return poly_mod(message, GENERATOR).to_bytes(PARITY_BYTES, "big")


# Syndromes
def _remainder_tables():
    tables = []
    for poly in MINIMAL_POLYS:
        tables.append([poly_mod(top << GF_M, poly) for top in range(256)])
    return tables


REMAINDER_TABLES = _remainder_tables()


def remainders(sector):
    result = []
    for table in REMAINDER_TABLES:
        remainder = 0
        for byte in sector:
            shifted = remainder << 8 | byte
            remainder = (shifted & GF_ORDER) ^ table[shifted >> GF_M]
        result.append(remainder)
    return result


def syndromes(sector):
    return [poly_eval(remainder, j) for remainder, j in zip(remainders(sector), ODD_INDICES)]


def syndromes_direct(sector):
    received = int.from_bytes(sector, "big")
    bits = bin(received)[2:][::-1]
    positions = [p for p, bit in enumerate(bits) if bit == "1"]
    result = []
    for j in ODD_INDICES:
        value = 0
        for p in positions:
            value ^= EXP[(j * p) % GF_ORDER]
        result.append(value)
    return result


# Inversionless Berlekamp-Massey, binary form
def berlekamp_massey(odd_syndromes):
    count = len(ODD_INDICES)
    width = T_CORR + 1
    s = [0] * (2 * count + 1)
    for index, value in zip(ODD_INDICES, odd_syndromes):
        s[index] = value
    for m in range(2, 2 * count + 1, 2):
        s[m] = gf_mul(s[m // 2], s[m // 2])

    sigma = [1] + [0] * (width - 1)
    previous = [1] + [0] * (width - 1)
    gamma = 1
    length = 0
    for k in range(count):
        delta = 0
        for j in range(width):
            m = 2 * k + 1 - j
            if m > 0:
                delta ^= gf_mul(sigma[j], s[m])

        update = [gf_mul(gamma, sigma[j]) ^ gf_mul(delta, previous[j - 1] if j else 0)
                  for j in range(width)]

        if delta != 0 and length <= k:
            previous = [0] + sigma[:width - 1]
            length = 2 * k + 1 - length
            gamma = delta
        else:
            previous = [0, 0] + previous[:width - 2]
        sigma = update
    return sigma, length


# Chien search
def chien(sigma, degree):
    if degree == 0 or degree > T_CORR:
        return []
    terms = [(LOG[c], k) for k, c in enumerate(sigma) if c]

    roots = []
    for i in range(CODE_BITS):
        p = CODE_BITS - 1 - i
        value = 0
        for coefficient_log, k in terms:
            value ^= EXP[(coefficient_log - k * p) % GF_ORDER]
        if value == 0:
            roots.append(i)
            if len(roots) == degree:
                break
    return roots


# Sector decoder
def decode_sector(sector):
    if len(sector) != SECTOR_BYTES:
        raise ValueError("decode_sector takes %d bytes, got %d" % (SECTOR_BYTES, len(sector)))
    data = bytes(sector[:DATA_BYTES])

    syndrome_set = syndromes(sector)
    if not any(syndrome_set):
        return data, status_word()

    sigma, degree = berlekamp_massey(syndrome_set)
    if degree > T_CORR:
        return data, status_word(uncorrectable=True)
    roots = chien(sigma, degree)
    if len(roots) != degree:
        return data, status_word(uncorrectable=True)

    corrected = flip_bits(data, [i for i in roots if i < DATA_BITS])
    return corrected, status_word(count=len(roots))


# Framing
# A sector ends on the byte with tlast or on its last byte, whichever comes first, and the
# bytes after it start the next sector. Bytes that did not arrive read as zeros.
def frame_stream(stream):
    sectors = []
    received = []
    for value, last in stream:
        received.append(value)
        if last or len(received) == SECTOR_BYTES:
            framing = len(received) != SECTOR_BYTES or not last
            padded = bytes(received) + bytes(SECTOR_BYTES - len(received))
            sectors.append((padded, framing))
            received = []
    return sectors, len(received)


def release_stream(stream, channel=0):
    sectors, _ = frame_stream(stream)
    released = []
    for sector, framing in sectors:
        if framing:
            released.append((sector[:DATA_BYTES], status_word(framing=True, channel=channel)))
        else:
            data, status = decode_sector(sector)
            released.append((data, status | (channel << STATUS_CHANNEL_SHIFT)))
    return released


if __name__ == "__main__":
    if sys.argv[1:] != ["selftest"]:
        sys.exit("usage: bch_model.py selftest")
    import test_bch_model
    sys.exit(test_bch_model.main())
