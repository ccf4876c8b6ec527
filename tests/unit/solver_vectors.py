#!/usr/bin/env python3
"""Syndrome sets and expected locators for the unit testbench bch_solver_tb."""

import os
import random
import sys

import gf_reference as gf

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
try:
    import bch_model
except ImportError:
    bch_model = None


def main():
    out = open(sys.argv[1], "w")
    rng = random.Random(2078)
    patterns = [[16623], [0], [16615, 300, 240, 239], list(range(16608, 16624))]
    for errors in list(range(0, 21)) * 4:
        patterns.append(rng.sample(range(gf.CODE_BITS), errors))
    checked = 0
    for positions in patterns:
        odd = gf.syndromes(positions)
        sigma, length = gf.berlekamp_massey(odd)
        if bch_model is not None:
            model_sigma, model_length = bch_model.berlekamp_massey(odd)
            assert (list(model_sigma), model_length) == (sigma, length), positions
            checked += 1
        if len(positions) <= 16:
            assert length == len(positions)
            assert sorted(gf.roots(sigma)) == sorted(gf.CODE_BITS - 1 - p for p in positions)
        out.write("%d %060x %d %064x\n" % (len(positions), gf.pack(odd), length, gf.pack(sigma)))
    out.close()
    print("%d syndrome sets, %d checked against the reference model" % (len(patterns), checked))


if __name__ == "__main__":
    main()
