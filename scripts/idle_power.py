#!/usr/bin/env python3
"""Standard-cell power over the workload's idle and busy windows, and their ratio."""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
LIMIT_PCT = 15.0
FIGURES = ("busy_start_ns", "busy_end_ns", "idle_start_ns", "idle_end_ns")
SCOPE = "TOP/bch_decoder_tb/dut"


def fail(message):
    print(f"idle_power: {message}")
    print("idle_power: fail")
    sys.exit(1)


def run(command, log, timeout, env=None):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                  env=env, cwd=ROOT).returncode
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"


def read_figures(log):
    figures = {}
    for line in Path(log).read_text().splitlines():
        if match := re.match(r"^FIGURE (\w+) (-?\d+)$", line):
            figures[match.group(1)] = int(match.group(2))
    return figures


# SAIF subtraction
# Verilator writes one net per line, and two cuts of the same binary list the same nets in the
# same order. A window is the later cut less the earlier one, which also cancels the toggle
# that the writer counts for every net that is high when the file is opened.
NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")


def subtract_saif(earlier, later, start_ps, end_ps, out):
    duration = end_ps - start_ps
    nets = 0
    with open(earlier) as first, open(later) as second, open(out, "w") as result:
        for number, (line_a, line_b) in enumerate(zip(first, second), start=1):
            match_a = NET.match(line_a)
            match_b = NET.match(line_b)
            if match_a and match_b and match_a.group(2) == match_b.group(2):
                high = int(match_b.group(4)) - int(match_a.group(4))
                toggles = int(match_b.group(5)) - int(match_a.group(5))
                if high < 0 or high > duration or toggles < 0:
                    fail(f"{later}:{number}: counts go back against {earlier}")
                result.write(f"{match_b.group(1)}({match_b.group(2)} (T0 {duration - high}) (T1 {high}) "
                             f"(TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")
                nets += 1
            elif line_a.startswith("(DURATION") and line_b.startswith("(DURATION"):
                result.write(f"(DURATION {duration})\n")
            elif line_a == line_b and not match_a:
                result.write(line_b)
            else:
                fail(f"{earlier} and {later} differ at line {number}")
        if first.readline() or second.readline():
            fail(f"{earlier} and {later} differ in length")
    return nets


def clocked_flops(netlist, saif):
    """Flops whose clock pin toggles in a window, by unit."""
    clock_of = {}
    for match in re.finditer(r"^\s*sg13g2_sdf\w+\s+(\S+)\s*\((.*?)\);", netlist, re.MULTILINE | re.DOTALL):
        if pin := re.search(r"\.CLK\(\s*(\S+?)\s*\)", match.group(2)):
            clock_of[match.group(1).lstrip("\\")] = pin.group(1).lstrip("\\")
    toggles = {}
    inside = False
    with open(saif) as lines:
        for line in lines:
            line = line.strip()
            if line == "(INSTANCE dut":
                inside = True
            elif inside and line.startswith("(INSTANCE"):
                break
            elif inside and (match := NET.match(line)):
                toggles[match.group(2).replace("\\", "")] = int(match.group(5))
    units = Counter()
    for flop, clock in clock_of.items():
        if toggles.get(clock, 0) > 0:
            unit = re.match(r"^(g_\w+\[\d+\]\.[^.]+|[^.]+)\.", flop)
            units[unit.group(1) if unit else "(top)"] += 1
    return len(clock_of), units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="gate netlist of the final layout")
    parser.add_argument("--sdc", type=Path, required=True, help="constraints written with the netlist")
    parser.add_argument("--spef", type=Path, help="extracted parasitics; without them the figures are estimates")
    parser.add_argument("--out", type=Path, default=ROOT / "build/power")
    parser.add_argument("--windows", type=int, nargs=4, metavar=FIGURES,
                        help="windows in ns in place of the workload's figures, for a run whose bench fails")
    parser.add_argument("--obj", type=Path, help="build folder of the gate-level bench, by default OUT/obj")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    cell_lib = pdk / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    sram_lib = pdk / f"sg13g2_sram/lib/{SRAM}_typ_1p20V_25C.lib"
    sram_models = pdk / "sg13g2_sram/verilog"
    bench = [ROOT / "rtl/bch_pkg.sv", ROOT / "tb/bch_tb_pkg.sv", ROOT / "tb/bch_decoder_tb.sv"]
    needed = [args.netlist, args.sdc, cell_lib, sram_lib, sram_models / f"{SRAM}.v", ROOT / "tests/cases"] + bench
    if args.spef:
        needed.append(args.spef)
    for path in needed:
        if not path.exists():
            fail(f"missing {path}")
    args.out.mkdir(parents=True, exist_ok=True)
    out = args.out.resolve()

    # Cell models from the Liberty
    cells = out / "cells.v"
    if not cells.exists() or cells.stat().st_mtime < cell_lib.stat().st_mtime:
        if run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {cell_lib}; write_verilog -noattr {cells}"],
               out / "cells.log", 300) != 0:
            fail(f"cell models not written, see {out / 'cells.log'}")

    # Gate-level build of the testbench
    obj = (args.obj or out / "obj").resolve()
    sources = [cells, ROOT / "scripts/gatesim/sg13g2_slgcp_1.v", sram_models / f"{SRAM}.v",
               sram_models / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", args.netlist.resolve()] + bench
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(args.threads),
               "--top-module", "bch_decoder_tb", "--Mdir", str(obj), "-o", "workload"]
    command += [str(source) for source in sources] + [str(ROOT / "scripts/idle_power_harness.cpp")]
    if run(command, out / "build.log", 3600) != 0:
        fail(f"gate-level build failed, see {out / 'build.log'}")
    binary = str(obj / "workload")
    # Flops start at zero. From a random start, a flop on a gated clock whose reset is already
    # low at time zero is never cleared, because the cell models reset on an edge.
    plusargs = ["+test=workload", "+verilator+rand+reset+0", "+period_ns=8.333"]

    # Whole run, for the windows and the verdict of the bench
    code = run([binary] + plusargs, out / "workload.log", 3600)
    text = (out / "workload.log").read_text()
    bench_passed = code == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text
    figures = read_figures(out / "workload.log")
    print(f"idle_power: gate-level workload {'passed' if bench_passed else 'FAILED'}, see {out / 'workload.log'}")
    if args.windows:
        windows = dict(zip(FIGURES, args.windows))
        print("idle_power: windows given on the command line: " + ", ".join(f"{k} {v}" for k, v in windows.items()))
    else:
        missing = [name for name in FIGURES if name not in figures]
        if missing:
            fail(f"the workload printed no {', '.join(missing)}")
        windows = {name: figures[name] for name in FIGURES}
    if not (0 < windows["busy_start_ns"] < windows["busy_end_ns"]
            and 0 < windows["idle_start_ns"] < windows["idle_end_ns"]):
        fail(f"windows out of order: {windows}")

    # Activity from time zero to each window edge, four runs at once
    cuts = {name: windows[name] * 1000 for name in FIGURES}

    def cut_run(name):
        (out / f"{name}.saif").unlink(missing_ok=True)
        return name, run([binary] + plusargs + [f"+saif={out / name}.saif", f"+saif_cut_ps={cuts[name]}"],
                         out / f"{name}.log", 3600)

    with ThreadPoolExecutor(max_workers=min(args.threads, 4)) as pool:
        for name, code in pool.map(cut_run, FIGURES):
            if code != 0 or not (out / f"{name}.saif").exists():
                fail(f"activity run to {name} failed ({code}), see {out / name}.log")

    # Activity of each window
    for window in ("busy", "idle"):
        nets = subtract_saif(out / f"{window}_start_ns.saif", out / f"{window}_end_ns.saif",
                             cuts[f"{window}_start_ns"], cuts[f"{window}_end_ns"], out / f"{window}.saif")
        print(f"idle_power: {window} window {windows[window + '_start_ns']} to {windows[window + '_end_ns']} ns, "
              f"{nets} net bits")

    # Power of each window
    def power_run(window):
        (out / f"{window}_power.json").unlink(missing_ok=True)
        env = dict(os.environ, POWER_CELL_LIB=str(cell_lib), POWER_SRAM_LIB=str(sram_lib),
                   POWER_NETLIST=str(args.netlist.resolve()), POWER_SDC=str(args.sdc.resolve()),
                   POWER_SPEF=str(args.spef.resolve()) if args.spef else "", POWER_SCOPE=SCOPE,
                   POWER_SAIF=str(out / f"{window}.saif"), POWER_JSON=str(out / f"{window}_power.json"),
                   POWER_OUT_SDC=str(out / f"{window}.sdc"))
        return window, run(["sta", "-no_splash", "-exit", str(ROOT / "scripts/idle_power.tcl")],
                           out / f"{window}_power.log", 1800, env)

    power = {}
    with ThreadPoolExecutor(max_workers=2) as pool:
        for window, code in pool.map(power_run, ("busy", "idle")):
            log = (out / f"{window}_power.log").read_text()
            if code != 0 or re.search(r"^(Error|\[ERROR)", log, re.MULTILINE):
                fail(f"power of the {window} window failed ({code}), see {out / window}_power.log")
            # The netlist leaves out the antenna diodes, which the SPEF still lists on their nets
            spef_warnings = re.findall(r"^Warning \d+: \S+\.spef line .*$", log, re.MULTILINE)
            diodes = [line for line in spef_warnings
                      if re.search(r"(instance|net) ANTENNA_\d+(:A)? not found\.$", line)]
            others = [line for line in spef_warnings if line not in diodes]
            if others:
                fail(f"{len(others)} warnings on the parasitics, the first: {others[0]}")
            if diodes:
                print(f"idle_power: {window} parasitics, {len(diodes)} references to antenna diodes "
                      f"that the netlist leaves out")
            power[window] = json.loads((out / f"{window}_power.json").read_text())
            pins = annotation(log)
            if pins is None:
                fail(f"no annotation summary in {out / window}_power.log")
            print(f"idle_power: {window} activity on {pins[0]} pins, {pins[1]} pins without")
            if pins[1] > 0.05 * (pins[0] + pins[1]):
                fail(f"{pins[1]} pins of the {window} window have no activity")

    # Figures
    if args.spef:
        print(f"idle_power: typical corner, parasitics from {args.spef}")
    else:
        print("idle_power: typical corner, no parasitics (pin loads only), so the figures are estimates")
    print("idle_power: standard cells are the sequential, combinational and clock groups, with the clock "
          "tree and the clock gates")
    print("idle_power: the SRAM figure is the internal and leakage power that the macro's Liberty gives, "
          "and it is left out of the ratio")
    cell_mw = {}
    for window in ("busy", "idle"):
        groups = power[window]
        cell_mw[window] = sum(groups[group]["total"] for group in ("Sequential", "Combinational", "Clock")) * 1e3
        print(f"idle_power: {window:4} standard cells {cell_mw[window]:8.3f} mW "
              f"(clock {groups['Clock']['total'] * 1e3:.3f}, sequential {groups['Sequential']['total'] * 1e3:.3f}, "
              f"combinational {groups['Combinational']['total'] * 1e3:.3f}), "
              f"SRAMs {groups['Macro']['total'] * 1e3:.3f} mW")
    if cell_mw["busy"] <= 0:
        fail("no busy power")
    ratio = 100.0 * cell_mw["idle"] / cell_mw["busy"]
    flops, units = clocked_flops(args.netlist.read_text(), out / "idle.saif")
    print(f"idle_power: {sum(units.values())} of {flops} flops are clocked in the idle window: "
          + ", ".join(f"{unit} {count}" for unit, count in units.most_common()))
    print(f"idle_power: idle / busy = {ratio:.2f} % (limit {LIMIT_PCT:.0f} %)")

    problems = []
    if ratio > LIMIT_PCT:
        problems.append(f"idle power is {ratio:.2f} % of busy power")
    if not bench_passed:
        problems.append("the gate-level workload did not pass, so these figures do not count")
    if args.windows:
        problems.append("the windows were not the workload's own")
    for problem in problems:
        print(f"idle_power: {problem}")
    print(f"idle_power: {'fail' if problems else 'pass'}")
    sys.exit(1 if problems else 0)


def annotation(log):
    """Pins annotated from the SAIF, and those left without activity."""
    annotated = re.search(r"^Annotated (\d+) pin activities", log, re.MULTILINE)
    unannotated = re.search(r"^unannotated\s+(\d+)$", log, re.MULTILINE)
    if not annotated or not unannotated:
        return None
    return int(annotated.group(1)), int(unannotated.group(1))


if __name__ == "__main__":
    main()
