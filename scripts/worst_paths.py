#!/usr/bin/env python3
"""Tables of the worst paths by class, from the reports of scripts/worst_paths.tcl."""

import argparse
import re
import sys
from pathlib import Path

CLASSES = {
    "input": "input to register",
    "internal": "register to register",
    "output": "register to output",
    "sram_in": "into the SRAMs",
    "sram_out": "out of the SRAMs",
    "clock_gate": "clock-gate enables",
    "crossing": "crossings",
    "reset": "reset recovery and removal",
}

# Classes that a mode and check leave untimed, with the constraint that does it
UNTIMED_CROSSING = "set_false_path -hold between clk and hclk"
UNTIMED_TEST = {
    "crossing": UNTIMED_CROSSING,
    "reset": "rst_n and hresetn held at 1 by case analysis",
    "sram_in": "test_mode holds A_MEN low, and every SRAM input check applies only while A_MEN is high",
}
UNTIMED = {
    ("func", "min"): {"crossing": UNTIMED_CROSSING},
    ("shift", "min"): UNTIMED_TEST,
    ("capture", "min"): UNTIMED_TEST,
}

LINE = re.compile(r"^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)\s+(?:([\^v]) )?(.+?)\s*$")
PIN = re.compile(r"^(\S+) \(([^)]+)\)$")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+(?=/|$)")


class ParseError(Exception):
    pass


def short(name):
    """Register names without the synthesis suffix, and register starts without their pin."""
    name = SUFFIX.sub("", name)
    return re.sub(r"/(Q|Q_N)$", "", name)


def owner(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def parse_path(text, sram_cell):
    """Terms of one path report from report_checks -format full -fields input_pins."""
    path = {"launch_latency": 0.0, "capture_latency": 0.0, "external": 0.0, "uncertainty": 0.0,
            "pessimism": 0.0, "library": 0.0, "bound": None, "pins": []}
    found = re.search(r"^Startpoint: (\S+)", text, re.M)
    ending = re.search(r"^Endpoint: (\S+)", text, re.M)
    kind = re.search(r"^Path Type: (max|min)$", text, re.M)
    slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$", text, re.M)
    if not (found and ending and kind and slack):
        raise ParseError("no startpoint, endpoint, path type or slack")
    path["side"] = kind.group(1)
    path["slack"] = float(slack.group(1))
    section = "arrival"
    for raw in text.splitlines():
        if not raw.strip() or raw.startswith(("Startpoint", "Endpoint", "Path ", "    Delay", "-----", "CLASS")):
            continue
        match = LINE.match(raw)
        if not match:
            if raw.strip().startswith("("):
                continue
            raise ParseError(f"unparsed line: {raw.strip()}")
        delay, time, edge, what = match.groups()
        delay = float(delay) if delay is not None else None
        if what == "data arrival time":
            path.setdefault("arrival", float(time))
            section = "required"
            continue
        if what.startswith("slack ("):
            continue
        if what == "data required time":
            path.setdefault("required", float(time))
            continue
        if what.startswith("clock ") and what.endswith("edge)"):
            path[f"{section}_edge"] = float(time)
        elif what.startswith("clock network delay"):
            path["launch_latency" if section == "arrival" else "capture_latency"] = delay
        elif what == "clock source latency":
            pass
        elif what in ("input external delay", "output external delay"):
            path["external"] = abs(delay)
        elif what == "clock uncertainty":
            path["uncertainty"] = delay
        elif what == "clock reconvergence pessimism":
            path["pessimism"] = delay
        elif what.startswith(("library ", "clock gating ")):
            path["library"] = delay
            path["check"] = what
        elif what in ("max_delay", "min_delay"):
            path["bound"] = delay
        elif section == "arrival":
            pin = PIN.match(what)
            if not pin:
                raise ParseError(f"unparsed point: {what}")
            path["pins"].append((pin.group(1), pin.group(2), delay))
        elif PIN.match(what) and delay is None:
            continue
        else:
            raise ParseError(f"unexpected term in the required time: {what}")
    if "arrival" not in path or "required" not in path or not path["pins"]:
        raise ParseError("no data arrival or required time")

    # Launch arc, then cell arcs within an instance and wire arcs between them
    pins = path["pins"]
    path["start"], path["end"] = found.group(1), ending.group(1)
    path["start_pin"], path["end_pin"] = pins[0][0], pins[-1][0]
    path["launch_cell"] = pins[0][1]
    path["launch_arc"] = 0.0
    path["drive"] = 0.0
    path["cells"] = 0
    path["buffers"] = 0
    path["logic"] = 0.0
    path["wire"] = 0.0
    first = 1
    if pins[0][1] == "in":
        path["drive"] = pins[0][2]
    elif len(pins) > 1 and owner(pins[1][0]) == owner(pins[0][0]):
        path["launch_arc"] = pins[1][2]
        path["start_pin"] = pins[1][0]
        first = 2
    for (previous, _, _), (pin, cell, delay) in zip(pins[first - 1:], pins[first:]):
        if owner(pin) == owner(previous):
            path["cells"] += 1
            path["buffers"] += bool(re.match(r"sg13g2_(buf|inv)_", cell))
            path["logic"] += delay
        else:
            path["wire"] += delay
    path["sram_start"] = path["launch_cell"] == sram_cell
    path["sram_end"] = pins[-1][1] == sram_cell
    return path


def limit(path, role):
    """The term that holds the path back, in words with its figure."""
    skew = path["launch_latency"] - path["capture_latency"]
    port = path["external"]
    chain = path["cells"] and path["buffers"] >= 0.75 * path["cells"]
    if path["side"] == "max":
        if path["bound"] is not None:
            if port:
                return f"port budget {port:.2f} of the {path['bound']:.3f} bound"
            return f"bound {path['bound']:.3f}, data {path['arrival']:.2f}"
        terms = {
            "port": port,
            "skew": skew,
            "sram": path["launch_arc"] if path["sram_start"] else 0.0,
            "cells": path["logic"],
        }
        main = max(terms, key=terms.get)
        if main == "port":
            text = f"port budget {port:.2f}"
        elif main == "skew":
            text = f"capture clock {skew:.2f} early"
        elif main == "sram":
            text = f"SRAM clock to output {path['launch_arc']:.2f}"
        elif chain:
            text = f"buffer chain over {path['span']:.0f} um"
        else:
            text = "logic depth"
        if role == "clock_gate" and skew > 0.5:
            text += f", gate cluster clocked {skew:.2f} ahead"
        elif main != "skew" and skew > 0.2:
            text += f", capture clock {skew:.2f} early"
        return text
    late = -skew
    if path["sram_end"] and path["library"] >= max(late, 0.0):
        return f"SRAM hold time {path['library']:.2f}"
    if late > 0.05:
        return f"capture clock {late:.2f} late"
    if path["launch_cell"] == "in":
        return "port minimum delay 0"
    return "short path"


def read_analysis(folder, sram_cell):
    name = folder.name
    parts = name.split("_")
    if len(parts) != 3 or parts[2] not in ("max", "min"):
        raise ParseError(f"{folder}: folder is not named MODE_CORNER_SIDE")
    mode, corner, side = parts
    table = folder / "classes.tsv"
    report = folder / "paths.rpt"
    if not table.is_file() or not report.is_file():
        raise ParseError(f"{folder}: classes.tsv or paths.rpt is missing")
    counts, rows = {}, []
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "count" and len(fields) == 3:
            counts[fields[1]] = int(fields[2])
        elif fields[0] == "path" and len(fields) == 10:
            rows.append(fields[1:])
        else:
            raise ParseError(f"{table}: unparsed line: {line}")
    blocks = re.split(r"^CLASS (\w+)\n", report.read_text(), flags=re.M)[1:]
    if len(blocks) != 2 * len(rows):
        raise ParseError(f"{report}: {len(blocks) // 2} reports for {len(rows)} paths")
    paths = {}
    for (category, slack, start, end, role, launch, capture, bounded, span), (marked, text) in zip(
            rows, zip(blocks[0::2], blocks[1::2])):
        if marked != category:
            raise ParseError(f"{report}: report of class {marked} where {category} was listed")
        try:
            path = parse_path(text, sram_cell)
        except ParseError as error:
            raise ParseError(f"{report}: {start} to {end}: {error}") from None
        if abs(path["slack"] - float(slack)) > 0.00015:
            raise ParseError(f"{report}: {start} to {end}: slack {path['slack']} reported, {slack} found")
        path.update(category=category, role=role, launch=launch, capture=capture, span=float(span))
        paths.setdefault(category, []).append(path)
    return mode, corner, side, counts, paths


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", type=Path, help="MODE_CORNER_SIDE folders of worst_paths.tcl")
    parser.add_argument("--sram-cell", required=True)
    parser.add_argument("--rst", type=Path, help="tables for a run record")
    arguments = parser.parse_args()

    failures = []
    analyses = []
    for folder in arguments.folders:
        try:
            analyses.append(read_analysis(folder, arguments.sram_cell))
        except ParseError as error:
            failures.append(str(error))

    summary = []
    details = {category: [] for category in CLASSES}
    for mode, corner, side, counts, paths in analyses:
        check = "setup" if side == "max" else "hold"
        label = f"{mode} {check} {corner}"
        untimed = UNTIMED.get((mode, side), {})
        print(f"== {label}")
        row = [label]
        for category, title in CLASSES.items():
            found = paths.get(category, [])
            if category not in counts:
                failures.append(f"{label}: class {category} missing from the table")
                row.append("missing")
                continue
            if len(found) != min(3, counts[category]):
                failures.append(f"{label}: {len(found)} reports for class {category} of {counts[category]} endpoints")
            if not found:
                if category in untimed:
                    print(f"{title:28} not timed: {untimed[category]}")
                    row.append("not timed")
                else:
                    print(f"{title:28} NO PATH")
                    failures.append(f"{label}: no path of class '{title}'")
                    row.append("none")
                continue
            print(f"{title:28} {counts[category]:6d} endpoints, worst {found[0]['slack']:+.3f} ns")
            row.append(f"{found[0]['slack']:+.3f}")
            for path in found:
                text = limit(path, category)
                data = path["launch_arc"] + path["drive"] + path["logic"] + path["wire"]
                print(f"    {path['slack']:+8.4f}  {short(path['start_pin'])} -> {short(path['end_pin'])}  "
                      f"[cells {path['cells']}, data {data:.2f}, nets {path['wire']:.2f}, {path['span']:.0f} um: {text}]")
                details[category].append([label, f"``{short(path['start_pin'])}``", f"``{short(path['end_pin'])}``",
                                       f"{path['slack']:+.3f}", str(path["cells"]), f"{data:.2f}",
                                       f"{path['span']:.0f}", text])
        summary.append(row)

    if arguments.rst:
        by_class = [[title] + [row[index + 1] for row in summary] for index, title in enumerate(CLASSES.values())]
        parts = [list_table("Worst slack by class (ns)", ["Class"] + [row[0] for row in summary], by_class)]
        for category, title in CLASSES.items():
            if details[category]:
                header = ["Check", "Startpoint", "Endpoint", "Slack (ns)", "Cells", "Data (ns)", "Span (um)", "Limit"]
                parts.append(list_table(title[0].upper() + title[1:], header, details[category]))
        arguments.rst.write_text("\n".join(parts))

    for failure in failures:
        print(f"worst_paths: {failure}", file=sys.stderr)
    if failures:
        print(f"WORST PATHS FAIL: {len(failures)} problem{'s' if len(failures) != 1 else ''}", file=sys.stderr)
        return 1
    print(f"WORST PATHS PASS: {len(analyses)} analyses, every class timed where the mode times it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
