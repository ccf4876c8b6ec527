#!/usr/bin/env python3
"""Channel streams and expected release for the decoder smoke testbench."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import bch_model as model  # noqa: E402


def make_sector(rng, kind):
    data = bytes(rng.randrange(256) for _ in range(model.DATA_BYTES))
    sector = data + model.encode(data)
    if kind == "clean":
        return sector, True
    if kind.startswith("errors"):
        count = int(kind[6:])
        return model.flip_bits(sector, rng.sample(range(model.CODE_BITS), count)), True
    if kind == "adjacent":
        # errors in neighbouring bytes of one word and in every byte of another
        bits = [8 * 80 + 3, 8 * 81 + 6, 8 * 82]
        bits += [64 * 17 + 8 * b + rng.randrange(8) for b in range(8)]
        bits += [model.DATA_BITS + 5, model.CODE_BITS - 1]
        return model.flip_bits(sector, bits), True
    if kind == "heavy":
        return model.flip_bits(sector, rng.sample(range(model.CODE_BITS), 40)), True
    if kind == "short":
        return sector[:rng.randrange(1, 2000)], True
    if kind == "long":
        return sector, False
    raise ValueError(kind)


def expected(sector, tlast_at_end, channel):
    full = len(sector) == model.SECTOR_BYTES
    if full and tlast_at_end:
        data, status = model.decode_sector(sector)
    else:
        data = bytes(sector[:model.DATA_BYTES]).ljust(model.DATA_BYTES, b"\0")
        status = model.status_word(framing=True)
    return [status | channel << 8] + model.beats(data)


def main():
    out = sys.argv[1]
    mode = sys.argv[2]
    rng = random.Random(int(sys.argv[3]) if len(sys.argv) > 3 else 1)
    if mode == "smoke":
        kinds_by_channel = [["clean", "errors3"], [], [], []]
    else:
        kinds = ["clean", "errors1", "errors16", "errors5", "adjacent", "heavy", "errors17",
                 "short", "long", "clean", "errors2"]
        kinds_by_channel = [rng.sample(kinds, len(kinds))[:rng.randrange(4, 8)] for _ in range(4)]
    counts = []
    for channel in range(4):
        stream = []
        expect = []
        for kind in kinds_by_channel[channel]:
            sector, tlast_at_end = make_sector(rng, kind)
            for index, value in enumerate(sector):
                last = tlast_at_end and index == len(sector) - 1
                stream.append((1 << 8 if last else 0) | value)
            expect.extend(expected(sector, tlast_at_end, channel))
        stream.append(0x1ff0)
        with open(os.path.join(out, "decoder_stream%d.hex" % channel), "w") as f:
            f.write("\n".join("%04x" % v for v in stream) + "\n")
        with open(os.path.join(out, "decoder_expect%d.hex" % channel), "w") as f:
            f.write("\n".join("%016x" % v for v in expect) + "\n")
        counts.append(len(kinds_by_channel[channel]))
        print("channel %d: %s" % (channel, " ".join(kinds_by_channel[channel])))
    with open(os.path.join(out, "decoder_counts.hex"), "w") as f:
        f.write("\n".join("%02x" % c for c in counts) + "\n")


main()
