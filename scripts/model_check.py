#!/usr/bin/env python3
"""Compare the port slack of a Liberty model of bch_decoder with flat timing of the routed layout."""

import argparse
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?(?:e-?\d+)?"
PORT_LINE = re.compile(rf"^port (\S+) (input|output) (\w+) (none|{NUMBER}) (none|{NUMBER})$")
CAPACITANCE_LINE = re.compile(rf"^capacitance (\S+) ({NUMBER})$")
OFFSET_LINE = re.compile(rf"^offset (\w+) ({NUMBER})$")
SIDE_LINE = re.compile(r"^side (layout|model)$")

# Port and clock pairs that the layout times and the model must not, with the reason
LAYOUT_ONLY = {
    ("rst_n", "clk"): "bound into the core reset synchronizer, met inside the macro",
    ("hresetn", "clk"): "bound into the fabric reset synchronizer, met inside the macro",
}


def fail(message):
    print(f"MODEL CHECK FAIL: {message}")
    sys.exit(1)


def write_wrapper(netlist, top, wrapper_top, instance, path):
    declarations = []
    names = []
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);", line)
            if match:
                declarations.append(line.strip())
                names.append(match.group(3))
            elif re.match(r"^\s*(wire|endmodule)\b", line) and names:
                break
    if not names:
        fail(f"no port declarations of {top} in {netlist}")
    with open(path, "w") as handle:
        handle.write(f"module {wrapper_top} ({', '.join(names)});\n")
        for declaration in declarations:
            handle.write(f"  {declaration}\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        handle.write(f"\n  {top} {instance} (\n    {connections}\n  );\nendmodule\n")
    print(f"{path}: {len(names)} ports")


def read_report(path, side):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines:
        fail(f"{path} is empty")
    report = {"side": None, "offsets": {}, "slacks": {}, "capacitance": {}}
    for number, line in enumerate(lines, 1):
        if match := PORT_LINE.match(line):
            port, direction, clock, setup, hold = match.groups()
            report["slacks"][(port, clock)] = (direction, setup, hold)
        elif match := CAPACITANCE_LINE.match(line):
            report["capacitance"][match.group(1)] = float(match.group(2))
        elif match := OFFSET_LINE.match(line):
            report["offsets"][match.group(1)] = float(match.group(2))
        elif match := SIDE_LINE.match(line):
            report["side"] = match.group(1)
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    if report["side"] != side:
        fail(f"{path} is not a report of the {side} side")
    if not report["slacks"]:
        fail(f"{path} holds no port")
    if set(report["offsets"]) != {"clk", "hclk"}:
        fail(f"{path} lacks the clock offsets")
    ports = {port for port, clock in report["slacks"]}
    if ports != set(report["capacitance"]):
        fail(f"{path} gives no capacitance for {sorted(ports ^ set(report['capacitance']))}")
    return report


def compare(args):
    layout_only = dict(LAYOUT_ONLY)
    for entry in args.layout_only:
        port, separator, clock = entry.partition(":")
        if not separator or not port or not clock:
            fail(f"--layout-only takes PORT:CLOCK, not {entry}")
        layout_only[(port, clock)] = f"bound into the reset synchronizer of {port} on {clock}, met inside the macro"
    layout = read_report(args.layout, "layout")
    model = read_report(args.model, "model")
    for clock, offset in layout["offsets"].items():
        if abs(model["offsets"][clock] - offset) > 1e-4:
            fail(f"the model was timed with a {clock} offset of {model['offsets'][clock]} ns, "
                 f"the layout with {offset} ns")

    failures = 0
    directions = {port: slacks[0] for (port, clock), slacks in layout["slacks"].items()}
    for port, capacitance in sorted(layout["capacitance"].items()):
        pin = model["capacitance"].get(port)
        if directions[port] == "input" and pin is not None and abs(pin - capacitance) > max(0.01 * capacitance, 1e-4):
            print(f"{port}: pin capacitance {pin} pF in the model, {capacitance} pF on the layout")
            failures += 1

    checked = 0
    worst = {"setup": (0.0, "none", 0.0), "hold": (0.0, "none", 0.0)}
    for key in sorted(set(layout["slacks"]) | set(model["slacks"])):
        port, clock = key
        if key not in model["slacks"] or key not in layout["slacks"]:
            side = "model" if key not in model["slacks"] else "layout"
            print(f"{port} {clock}: missing from the {side}'s report")
            failures += 1
            continue
        direction = layout["slacks"][key][0]
        if model["slacks"][key][0] != direction:
            print(f"{port}: {direction} on the layout, {model['slacks'][key][0]} in the model")
            failures += 1
            continue

        # Each input is one lumped capacitance in the model, which its driver sees without the
        # shielding of the wire's resistance. Both grow with the wire's length, so the tolerance
        # grows with the square of the port net's capacitance.
        tolerance = args.base_tolerance
        if direction == "input":
            tolerance += args.tolerance_per_pf2 * layout["capacitance"][port] ** 2

        for check, index in (("setup", 1), ("hold", 2)):
            flat = layout["slacks"][key][index]
            abstract = model["slacks"][key][index]
            if key in layout_only:
                if abstract != "none":
                    print(f"{port} {clock} {check}: the model times the {layout_only[key]} ({abstract} ns)")
                    failures += 1
                continue
            if flat == "none" and abstract == "none":
                continue
            if flat == "none" or abstract == "none":
                print(f"{port} {clock} {check}: layout {flat}, model {abstract}")
                failures += 1
                continue
            checked += 1
            difference = float(abstract) - float(flat)
            if abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, port, tolerance)
            if abs(difference) > tolerance:
                print(f"{port} {clock} {check}: layout {flat} ns, model {abstract} ns, "
                      f"difference {difference:+.4f} ns over {tolerance:.4f} ns")
                failures += 1

    if checked == 0:
        fail("no slack was compared")
    for check, (difference, port, tolerance) in worst.items():
        print(f"worst {check} difference: {difference:+.4f} ns at {port}, tolerance {tolerance:.4f} ns")
    ports = len(directions)
    if failures:
        fail(f"{failures} mismatch{'es' if failures != 1 else ''} in {ports} ports")
    print(f"MODEL CHECK PASS: {checked} slacks of {ports} ports")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="write a top that holds the macro as one cell")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--wrapper-top", required=True)
    wrapper.add_argument("--instance", required=True)
    wrapper.add_argument("--out", required=True)
    check = commands.add_parser("compare", help="compare the reports of the layout and the model")
    check.add_argument("--layout", required=True)
    check.add_argument("--model", required=True)
    check.add_argument("--base-tolerance", type=float, required=True, help="ns")
    check.add_argument("--layout-only", action="append", default=[], metavar="PORT:CLOCK",
                       help="a further port and clock that the layout times and the model must not")
    check.add_argument("--tolerance-per-pf2", type=float, required=True,
                       help="ns per pF squared of an input's net")
    args = parser.parse_args()
    if args.command == "wrapper":
        write_wrapper(args.netlist, args.top, args.wrapper_top, args.instance, args.out)
    else:
        compare(args)


if __name__ == "__main__":
    main()
