"""Checks of the reference model."""

import random
import sys
import traceback

import bch_model as model

# Field tables from x^15 + x + 1 written out here, apart from the model
PRIMITIVE = (1 << 15) | (1 << 1) | 1
ORDER = 32767


def _field_tables():
    exp = []
    log = {}
    value = 1
    for power in range(ORDER):
        exp.append(value)
        log[value] = power
        value <<= 1
        if value & (1 << 15):
            value ^= PRIMITIVE
    assert value == 1 and len(log) == ORDER
    return exp, log


EXP, LOG = _field_tables()


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[(LOG[a] + LOG[b]) % ORDER]


def direct_syndromes(sector, count=32):
    received = int.from_bytes(sector, "big")
    positions = [p for p in range(received.bit_length()) if received >> p & 1]
    result = []
    for j in range(1, count + 1):
        value = 0
        for p in positions:
            value ^= EXP[j * p % ORDER]
        result.append(value)
    return result


def locator_product(indices):
    product = [1]
    for i in indices:
        root = EXP[(16623 - i) % ORDER]
        product = [a ^ mul(root, b) for a, b in zip(product + [0], [0] + product)]
    return product


def random_codeword(rng):
    data = bytes(rng.getrandbits(8) for _ in range(2048))
    return data + model.encode(data)


# Field, minimal polynomials and generator
def test_field_and_generator():
    assert model.GF_POLY == PRIMITIVE
    assert model.EXP[:ORDER] == EXP
    assert model.MINIMAL_POLYS[0] == PRIMITIVE
    assert len(set(model.MINIMAL_POLYS)) == 16
    assert all(poly.bit_length() == 16 for poly in model.MINIMAL_POLYS)

    generator = model.GENERATOR
    assert generator.bit_length() - 1 == 240
    for j in range(1, 33):
        value = 0
        for d in range(241):
            if generator >> d & 1:
                value ^= EXP[j * d % ORDER]
        assert value == 0, "g(alpha^%d) != 0" % j

    # Generator again, from the roots alpha^(j 2^k) over GF(2^15)
    roots = set()
    for j in range(1, 32, 2):
        power = j
        for _ in range(15):
            roots.add(power)
            power = 2 * power % ORDER
    assert len(roots) == 240
    coefficients = [1]
    for power in sorted(roots):
        coefficients = [mul(EXP[power], a) ^ b for a, b in zip(coefficients + [0], [0] + coefficients)]
    assert set(coefficients) <= {0, 1}
    assert sum(bit << d for d, bit in enumerate(coefficients)) == generator


# Encoder against direct evaluation
def test_codewords_have_zero_syndromes():
    rng = random.Random(11)
    sectors = [bytes(2048), bytes([0xFF]) * 2048, bytes([0x80]) + bytes(2047), bytes(2047) + b"\x01"]
    sectors += [bytes(rng.getrandbits(8) for _ in range(2048)) for _ in range(8)]
    for data in sectors:
        parity = model.encode(data)
        assert len(parity) == 30
        codeword = data + parity
        assert not any(direct_syndromes(codeword))
        assert not any(model.syndromes(codeword))
        assert model.decode_sector(codeword) == (data, 0)


def test_syndrome_paths_agree():
    rng = random.Random(12)
    for errors in (1, 2, 5, 16, 17, 40):
        codeword = random_codeword(rng)
        received = model.flip_bits(codeword, rng.sample(range(16624), errors))
        expected = direct_syndromes(received)[0::2]
        assert model.syndromes(received) == expected
        assert model.syndromes_direct(received) == expected


# Correctable sectors
def test_random_correctable_sectors():
    rng = random.Random(13)
    for errors in range(17):
        for trial in range(4):
            codeword = random_codeword(rng)
            if trial == 3:
                indices = sorted(rng.sample(range(16384, 16624), errors))
            else:
                indices = sorted(rng.sample(range(16624), errors))
            received = model.flip_bits(codeword, indices)

            data, status = model.decode_sector(received)
            assert data == codeword[:2048], "errors %d at %s" % (errors, indices)
            assert status == errors

            if errors:
                sigma, degree = model.berlekamp_massey(model.syndromes(received))
                assert degree == errors
                assert model.chien(sigma, degree) == indices


def test_locator_matches_error_positions():
    rng = random.Random(14)
    for errors in (1, 2, 3, 8, 15, 16):
        for _ in range(3):
            codeword = random_codeword(rng)
            indices = rng.sample(range(16624), errors)
            sigma, degree = model.berlekamp_massey(model.syndromes(model.flip_bits(codeword, indices)))
            expected = locator_product(indices) + [0] * (16 - errors)
            scale = sigma[0]
            assert scale != 0 and degree == errors
            assert sigma == [mul(scale, c) for c in expected]


def test_single_errors_from_review():
    rng = random.Random(15)
    codeword = random_codeword(rng)
    clean_beats = model.beats(codeword[:2048])
    for poly_position in (16623, 16622, 16615, 300, 240, 239, 0):
        i = 16623 - poly_position
        assert model.bit_index(poly_position) == i and model.position(i) == poly_position
        received = model.flip_bits(codeword, [i])
        assert int.from_bytes(received, "big") ^ int.from_bytes(codeword, "big") == 1 << poly_position

        sigma, degree = model.berlekamp_massey(model.syndromes(received))
        assert degree == 1
        assert model.chien(sigma, degree) == [i]
        assert model.decode_sector(received) == (codeword[:2048], 1)

        # Flipped bit as seen on the release stream
        if i < 16384:
            word, lane = model.word_lane(i)
            difference = [a ^ b for a, b in zip(model.beats(received[:2048]), clean_beats)]
            assert difference[word] == 1 << lane
            assert sum(1 for d in difference if d) == 1


# Beyond the correction capability
def test_beyond_capability():
    rng = random.Random(16)
    for errors in (17, 20):
        flagged = 0
        long_locator = 0
        miscorrected = 0
        for _ in range(20):
            codeword = random_codeword(rng)
            indices = rng.sample(range(16624), errors)
            received = model.flip_bits(codeword, indices)
            data, status = model.decode_sector(received)

            if status == model.STATUS_UNCORRECTABLE:
                assert data == received[:2048]
                flagged += 1
                if model.berlekamp_massey(model.syndromes(received))[1] > 16:
                    long_locator += 1
                continue

            # A miscorrection must land on another codeword at least 33 bits from the first
            count = status & model.STATUS_COUNT_MASK
            assert status == count and 1 <= count <= 16
            sigma, degree = model.berlekamp_massey(model.syndromes(received))
            roots = model.chien(sigma, degree)
            assert len(roots) == degree == count
            other = model.flip_bits(received, roots)
            assert not any(direct_syndromes(other))
            assert other != codeword and data == other[:2048]
            assert errors + count >= 33
            miscorrected += 1
        print("%d errors: %d flagged uncorrectable (%d with L > 16), %d decoded to another codeword"
              % (errors, flagged, long_locator, miscorrected))
        assert flagged + miscorrected == 20


# Locator length for known syndromes
def test_known_locator_lengths():
    zero = model.berlekamp_massey([0] * 16)
    assert zero == ([1] + [0] * 16, 0)

    # Only S3 set, worked by hand through both branches
    sigma, degree = model.berlekamp_massey([0, 1] + [0] * 14)
    assert degree == 15
    assert sigma == [1 if k in (0, 3, 9, 12, 15) else 0 for k in range(17)]

    # Only S31 set, so the update above degree 16 is dropped
    sigma, degree = model.berlekamp_massey([0] * 15 + [1])
    assert degree == 31
    assert sigma == [1] + [0] * 16
    assert model.chien(sigma, degree) == []

    for errors in (1, 2, 16):
        indices = list(range(0, 1000 * errors, 1000))
        received = model.flip_bits(bytes(2078), indices)
        sigma, degree = model.berlekamp_massey(model.syndromes(received))
        assert degree == errors
        assert model.chien(sigma, degree) == indices


def test_sector_with_long_locator():
    # Parity pattern that is 1 mod m_31 and 0 mod the other minimal polynomials
    factor = model.MINIMAL_POLYS[15]
    cofactor = 0
    remainder = model.GENERATOR
    while remainder.bit_length() >= factor.bit_length():
        shift = remainder.bit_length() - factor.bit_length()
        cofactor |= 1 << shift
        remainder ^= factor << shift
    assert remainder == 0

    inverse = 1
    base = model.poly_mod(cofactor, factor)
    for bit in bin(ORDER - 1)[2:]:
        inverse = model.poly_mod(model.poly_mul(inverse, inverse), factor)
        if bit == "1":
            inverse = model.poly_mod(model.poly_mul(inverse, base), factor)
    pattern = model.poly_mod(model.poly_mul(cofactor, inverse), model.GENERATOR)

    rng = random.Random(18)
    codeword = random_codeword(rng)
    parity = bytes(a ^ b for a, b in zip(codeword[2048:], pattern.to_bytes(30, "big")))
    received = codeword[:2048] + parity
    assert direct_syndromes(received)[0::2] == [0] * 15 + [1]
    assert model.berlekamp_massey(model.syndromes(received))[1] == 31
    assert model.decode_sector(received) == (codeword[:2048], model.STATUS_UNCORRECTABLE)


def test_full_search_matches_early_stop():
    rng = random.Random(17)
    for errors in (3, 16):
        indices = sorted(rng.sample(range(16624), errors))
        sigma, degree = model.berlekamp_massey(model.syndromes(model.flip_bits(bytes(2078), indices)))
        roots = []
        for i in range(16624):
            value = 0
            for k, c in enumerate(sigma):
                if c:
                    value ^= EXP[(LOG[c] - k * (16623 - i)) % ORDER]
            if value == 0:
                roots.append(i)
        assert roots == indices == model.chien(sigma, degree)


# Packing helpers
def test_status_and_beat_packing():
    assert model.status_word(16, channel=3) == 0x310
    assert model.status_word(uncorrectable=True) == 0x020
    assert model.status_word(framing=True, channel=1) == 0x140

    data = bytes(k % 256 for k in range(2048))
    words = model.beats(data)
    assert len(words) == 256
    assert words[0] == 0x0706050403020100
    assert words[255] == 0xFFFEFDFCFBFAF9F8

    assert model.word_lane(0) == (0, 7)
    assert model.word_lane(7) == (0, 0)
    assert model.word_lane(8) == (0, 15)
    assert model.word_lane(63) == (0, 56)
    assert model.word_lane(64) == (1, 7)
    assert model.word_lane(16383) == (255, 56)


def test_framing():
    rng = random.Random(11)
    codeword = random_codeword(rng)

    def stream(data, last_at):
        return [(value, k in last_at) for k, value in enumerate(data)]

    # a whole sector with tlast on its last byte
    sectors, rest = model.frame_stream(stream(codeword, {2077}))
    assert sectors == [(codeword, False)] and rest == 0

    # tlast early: zeros in place of the bytes that did not arrive
    sectors, rest = model.frame_stream(stream(codeword[:1001], {1000}))
    assert len(sectors) == 1 and rest == 0
    assert sectors[0] == (codeword[:1001] + bytes(1077), True)

    # one byte too many with tlast on it: the sector ends on byte 2,077 without tlast, and
    # the last byte is a sector of its own
    tail = bytes([0x5A])
    sectors, rest = model.frame_stream(stream(codeword + tail, {2078}))
    assert [framing for _, framing in sectors] == [True, True] and rest == 0
    assert sectors[0][0] == codeword
    assert sectors[1][0] == tail + bytes(2077)
    released = model.release_stream(stream(codeword + tail, {2078}), channel=2)
    assert [status for _, status in released] == [0x240, 0x240]

    # no tlast at all: the next sector starts after byte 2,077
    sectors, rest = model.frame_stream(stream(codeword + codeword[:10], set()))
    assert [framing for _, framing in sectors] == [True] and rest == 10

    # a framing sector is not decoded even with errors in it
    damaged = model.flip_bits(codeword, [5, 900])
    released = model.release_stream(stream(damaged[:2000], {1999}))
    assert released[0] == (damaged[:2000] + bytes(48), 0x040)


def main():
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc(limit=2)
        else:
            passed += 1
            print("ok   %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
