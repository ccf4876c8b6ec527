#!/usr/bin/env python3
"""Locators and expected Chien search results for the unit testbench bch_chien_tb."""

import random
import sys

import gf_reference as gf

DATA_END = gf.DATA_BITS
LAST = gf.CODE_BITS - 1


def expected(sigma, degree, parallelism):
    if degree > 16:
        return 0, 1, []
    found = gf.roots(sigma)[:degree] if degree else []
    entries = {}
    for i in found:
        base = parallelism * (i // parallelism)
        entries[base] = entries.get(base, 0) | (1 << (i - base))
    stored = [(base, mask) for base, mask in sorted(entries.items()) if base < DATA_END]
    return len(found), int(len(found) != degree), stored


def main():
    parallelism = int(sys.argv[1])
    out = open(sys.argv[2], "w")
    rng = random.Random(parallelism)
    tests = []

    def add(positions, degree=None, hold=0, extra=(), scale=None):
        scale = scale or rng.randrange(1, gf.ORDER + 1)
        sigma = gf.locator(list(positions) + list(extra), scale)
        sigma = (sigma + [0] * 17)[:17]
        tests.append((sigma, len(positions) + len(extra) if degree is None else degree, hold))

    # single errors at the edges of data and parity
    for position in (16623, 16622, 16615, 300, 240, 239, 0, 1, 16616):
        add([position])

    # random locators of degree 1 to 16
    for _ in range(40):
        add(rng.sample(range(gf.CODE_BITS), rng.randint(1, 16)))

    # clusters at both ends and across the data and parity boundary
    add(range(16608, 16624))
    add(range(0, 16))
    add(range(232, 248))
    add([16623, 16615, 300, 240, 239, 0])

    # fewer roots than L: some roots lie beyond the shortened code
    for _ in range(8):
        inside = rng.sample(range(gf.CODE_BITS), rng.randint(0, 10))
        outside = rng.sample(range(gf.CODE_BITS, gf.ORDER), rng.randint(1, 6))
        add(inside, extra=outside)

    # random coefficients, almost never L roots
    for _ in range(6):
        degree = rng.randint(2, 16)
        sigma = [rng.randrange(1, gf.ORDER + 1)] + [rng.randrange(gf.ORDER + 1) for _ in range(degree)]
        tests.append(((sigma + [0] * 17)[:17], degree, 0))

    # L above 16 and L of 0
    for degree in (17, 18, 24, 31):
        sigma = [rng.randrange(1, gf.ORDER + 1) for _ in range(17)]
        tests.append((sigma, degree, 0))
    tests.append(([rng.randrange(1, gf.ORDER + 1)] + [0] * 16, 0, 0))

    # list reuse: 16 spread errors held long by the correction, then one error in byte 0, then
    # 16 errors in bytes 0 to 15
    add(rng.sample(range(0, gf.CODE_BITS, 1039), 16), hold=400)
    add([LAST - 3])
    add([LAST - 8 * b - rng.randrange(8) for b in range(16)])
    add(rng.sample(range(gf.CODE_BITS), 16))

    for sigma, degree, hold in tests:
        count, uncorrectable, stored = expected(sigma, degree, parallelism)
        full = int(degree <= 16 and (uncorrectable or gf.roots(sigma)[degree - 1] // parallelism
                                     == (gf.CODE_BITS - 1) // parallelism if degree else False))
        out.write("%d %d %d %d %064x %d %d %d\n" % (degree, rng.randrange(4), rng.randrange(2), hold,
                                                  gf.pack(sigma), count, uncorrectable, len(stored)))
        for base, mask in stored:
            out.write("%d %x\n" % (base, mask))
        out.write("%d\n" % full)
    out.close()
    print("%d locators" % len(tests))


if __name__ == "__main__":
    main()
