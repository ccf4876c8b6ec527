#!/usr/bin/env python3
"""Random sector stream and expected results for the syndrome unit testbench."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import bch_model as model  # noqa: E402


def sector_cases(rng):
    cases = []
    for kind in ["clean", "errors", "errors", "short", "long", "errors", "tiny", "parity_short",
                 "clean", "errors", "last_word_short", "errors"]:
        data = bytes(rng.randrange(256) for _ in range(model.DATA_BYTES))
        sector = data + model.encode(data)
        if kind == "errors":
            count = rng.randrange(1, 20)
            sector = model.flip_bits(sector, rng.sample(range(model.CODE_BITS), count))
        if kind == "short":
            cases.append((sector[:rng.randrange(10, 2000)], True))
        elif kind == "tiny":
            cases.append((sector[:1], True))
        elif kind == "parity_short":
            cases.append((sector[:2060], True))
        elif kind == "last_word_short":
            cases.append((sector[:2043], True))
        elif kind == "long":
            cases.append((sector, False))
        else:
            cases.append((sector, True))
    return cases


def main():
    out = sys.argv[1]
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    stream = []
    expect = []
    for sector, tlast_at_end in sector_cases(rng):
        for index, value in enumerate(sector):
            last = tlast_at_end and index == len(sector) - 1
            stream.append((1 << 8 if last else 0) | value)
        full = len(sector) == model.SECTOR_BYTES
        framing = not (full and tlast_at_end)
        syndromes = model.syndromes(sector) if full else [0] * 16
        clean = not framing and not any(syndromes)
        expect.append(int(clean) | int(framing) << 1)
        expect.extend(syndromes)
        data = bytes(sector[:model.DATA_BYTES]).ljust(model.DATA_BYTES, b"\0")
        expect.extend(model.beats(data))
    with open(os.path.join(out, "syndrome_stream.hex"), "w") as f:
        f.write("\n".join("%03x" % v for v in stream) + "\n")
    with open(os.path.join(out, "syndrome_expect.hex"), "w") as f:
        f.write("\n".join("%016x" % v for v in expect) + "\n")
    print(len(stream), len(expect) // 273)


main()
