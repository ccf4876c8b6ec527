#!/usr/bin/env python3
"""SHA-256 of the release's build products, without the dates that each build writes into them."""

import argparse
import hashlib
import struct
import sys
from pathlib import Path

# GDSII records whose twelve 2-byte words are modification and access dates
DATED_RECORDS = {0x0102, 0x0502}


def gds_digest(path):
    data = Path(path).read_bytes()
    digest = hashlib.sha256()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"release_sums: {path} ends inside a record header")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"release_sums: {path} has a bad record at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
        if kind == 0x0400:
            break
    else:
        sys.exit(f"release_sums: {path} has no end of library")
    return digest.hexdigest()


def spef_digest(path):
    lines = Path(path).read_bytes().splitlines(keepends=True)
    dated = [line for line in lines[:20] if line.startswith(b"*DATE")]
    if len(dated) != 1:
        sys.exit(f"release_sums: {path} has {len(dated)} *DATE lines in its header")
    return hashlib.sha256(b"".join(line for line in lines if line not in dated)).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", nargs="+", required=True)
    args = parser.parse_args()

    print(f"{gds_digest(args.gds)}  {args.gds} (date records zeroed)")
    print(f"{hashlib.sha256(Path(args.netlist).read_bytes()).hexdigest()}  {args.netlist}")
    for spef in args.spef:
        print(f"{spef_digest(spef)}  {spef} (*DATE line left out)")


if __name__ == "__main__":
    main()
