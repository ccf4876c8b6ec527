#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a stitched gate netlist."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from pathlib import Path

CHAINS = 8
ROOT = Path(__file__).resolve().parents[2]
REPORT = "build/flow/orfs/reports/ihp-sg13g2/bch_decoder/base/scan_chains.rpt"
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def fail(message):
    print(f"scan: {message}")
    print("scan: 0 passed, 1 failed")
    sys.exit(1)


def read_report(path):
    """Chain lengths from the stitching report, which must parse line by line."""
    if not path.is_file():
        fail(f"no stitching report {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "clock", "length", "first", "/", "last"]:
        fail(f"{path}: unexpected header {lines[0] if lines else '(empty)'!r}")

    chains = {}
    total = None
    chain_line = re.compile(r"^(\d+)\s+(clk|hclk)\s+(\d+)\s+(\S+) / (\S+)$")
    total_line = re.compile(r"^scan flops (\d+), synchronizer first stages (\d+)$")
    for number, line in enumerate(lines[1:], start=2):
        if match := chain_line.match(line):
            chain = int(match.group(1))
            if chain in chains or chain >= CHAINS:
                fail(f"{path}:{number}: chain {chain} repeated or out of range")
            chains[chain] = (match.group(2), int(match.group(3)))
        elif match := total_line.match(line):
            total = int(match.group(1))
        elif line.startswith("first stage ") and len(line.split()) == 3:
            continue
        elif line.strip():
            fail(f"{path}:{number}: cannot parse {line!r}")

    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    if total is None:
        fail(f"{path}: no line with the scan flop count")
    if sum(length for _, length in chains.values()) != total:
        fail(f"{path}: chain lengths add up to {sum(l for _, l in chains.values())}, not {total}")
    return chains, total


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="gate netlist with stitched chains")
    parser.add_argument("--report", type=Path, default=ROOT / REPORT, help="stitching report")
    parser.add_argument("--out", type=Path, default=ROOT / "build/scan")
    parser.add_argument("--swap-inputs", type=int, nargs=2, metavar=("A", "B"),
                        help="exchange scan_in[A] and scan_in[B] in a copy of the netlist")
    parser.add_argument("--off-chain", metavar="GLOB",
                        help="scan flops that no chain holds, such as unused spare flops")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    liberty = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    sram_models = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    for path in (args.netlist, liberty, sram_models / f"{SRAM}.v"):
        if not path.exists():
            fail(f"missing {path}")

    chains, total = read_report(args.report)
    netlist = args.netlist.read_text()
    names = re.findall(r"^\s*sg13g2_sdf\w+\s+(\S+)", netlist, re.MULTILINE)
    off_chain = [name for name in names if args.off_chain and fnmatch.fnmatchcase(name, args.off_chain)]
    if args.off_chain:
        if not off_chain:
            fail(f"no scan flop of {args.netlist} matches {args.off_chain}")
        print(f"scan: {len(off_chain)} flops off the chains ({args.off_chain})")
    flops = len(names) - len(off_chain)
    if flops != total:
        fail(f"{args.netlist} has {flops} scan flops on chains, the report {total}")

    args.out.mkdir(parents=True, exist_ok=True)
    variant = "stitched"

    # Broken copy
    # Only the bit selects in connections are swapped, not the port declarations.
    if args.swap_inputs:
        first, second = args.swap_inputs
        names = {f"scan_in[{first}]": f"scan_in[{second}]", f"scan_in[{second}]": f"scan_in[{first}]"}
        pattern = re.compile(r"\(\s*(scan_in\[[0-7]\])\s*\)")
        swapped = 0

        def exchange(match):
            nonlocal swapped
            if match.group(1) in names:
                swapped += 1
                return f"({names[match.group(1)]})"
            return match.group(0)

        netlist = pattern.sub(exchange, netlist)
        if swapped < 2:
            fail(f"found {swapped} connections of scan_in[{first}] and scan_in[{second}] to swap")
        variant = f"swap_{first}_{second}"
        copy = args.out / f"{variant}.v"
        copy.write_text(netlist)
        args.netlist = copy
        print(f"scan: {swapped} connections of scan_in[{first}] and scan_in[{second}] swapped in {copy}")

    # Cell models from the Liberty
    cells = args.out / "cells.v"
    if not cells.exists() or cells.stat().st_mtime < liberty.stat().st_mtime:
        if run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
               args.out / "cells.log", 300) != 0:
            fail(f"cell models not written, see {args.out / 'cells.log'}")

    # Build
    build = args.out / f"obj_{variant}"
    sources = [cells, ROOT / "scripts/gatesim/sg13g2_slgcp_1.v", sram_models / f"{SRAM}.v",
               sram_models / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", args.netlist,
               ROOT / "tests/scan/scan_shift_tb.sv"]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "-DFUNCTIONAL", "-O1",
               "-j", str(args.threads), "--top-module", "scan_shift_tb", "--Mdir", str(build),
               "-o", "scan_shift"] + [str(source) for source in sources]
    log = args.out / f"build_{variant}.log"
    if run(command, log, 1800) != 0:
        fail(f"build failed, see {log}")

    # Shift
    # The flops start from random values, so only the bits after each chain's length are judged.
    command = [str(build / "scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}",
               f"+seed={args.seed}"] + [f"+length{chain}={chains[chain][1]}" for chain in range(CHAINS)]
    log = args.out / f"shift_{variant}.log"
    code = run(command, log, 600)

    results = {}
    for line in log.read_text().splitlines():
        if match := re.match(r"^SCAN chain (\d+) (pass|fail): (.*)$", line):
            results[int(match.group(1))] = (match.group(2), match.group(3))
    passed = 0
    for chain in range(CHAINS):
        clock, length = chains[chain]
        verdict, detail = results.get(chain, ("fail", "no result"))
        print(f"chain {chain} ({clock}, {length} flops): {verdict}, {detail}")
        passed += verdict == "pass"
    failed = CHAINS - passed
    if code != 0:
        print(f"scan: simulation exited with {code}, see {log}")
        failed += 1
    print(f"scan: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
