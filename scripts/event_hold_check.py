#!/usr/bin/env python3
"""Check that no flop cleared by the core reset feeds the hold register of the event crossing."""

import argparse
import fnmatch
import json
import os
import subprocess
import sys
import tempfile

SEQUENTIAL = {
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$mem", "$mem_v2",
}

# asynchronous clear or load pins of each kind of flop
RESET_PINS = {
    "$adff": ["ARST"], "$adffe": ["ARST"], "$aldff": ["ALOAD"], "$aldffe": ["ALOAD"],
    "$dffsr": ["CLR", "SET"], "$dffsre": ["CLR", "SET"], "$adlatch": ["ARST"],
    "$dlatchsr": ["CLR", "SET"],
}


def fail(message):
    print(f"EVENT HOLD CHECK FAIL: {message}")
    sys.exit(1)


def elaborate(files, top, libraries, json_path):
    script = "".join(f"read_liberty -lib {library}; " for library in libraries)
    script += f"read_slang {' '.join(files)} --top {top}; hierarchy -top {top}; proc; flatten; "
    script += f"opt_clean; write_json {json_path}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail(f"elaboration of {top} stopped with code {result.returncode}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--rtl-root", default=".", help="folder that the design's file names count from")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--reset", required=True, help="top-level net of the core reset")
    parser.add_argument("--hold", required=True, help="name pattern of the hold register bits")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    files = [os.path.join(args.rtl_root, name) for name in design["files"]]
    for name in files + args.liberty:
        if not os.path.isfile(name):
            fail(f"missing input {name}")

    with tempfile.TemporaryDirectory() as folder:
        json_path = os.path.join(folder, "netlist.json")
        elaborate(files, design["top"], args.liberty, json_path)
        with open(json_path) as handle:
            netlist = json.load(handle)

    module = netlist["modules"].get(design["top"])
    if module is None:
        fail(f"top {design['top']} is not in the netlist")

    names = {}
    for name, net in module["netnames"].items():
        names[name] = net["bits"]
    if args.reset not in names or len(names[args.reset]) != 1:
        fail(f"no one-bit net {args.reset}")
    reset_bit = names[args.reset][0]

    # driver of every bit
    driver = {}
    for port, info in module["ports"].items():
        if info["direction"] == "input":
            for bit in info["bits"]:
                driver[bit] = ("port", port)
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for bit in bits:
                    driver[bit] = ("cell", cell_name)

    # the hold register's flops
    hold_bits = set()
    for name, bits in names.items():
        if fnmatch.fnmatchcase(name, args.hold):
            hold_bits.update(bit for bit in bits if isinstance(bit, int))
    hold_cells = {driver[bit][1] for bit in hold_bits if driver.get(bit, ("", ""))[0] == "cell"}
    hold_cells = {name for name in hold_cells if module["cells"][name]["type"] in SEQUENTIAL}
    if not hold_cells:
        fail(f"no flop drives a net matching {args.hold}")

    def reset_of(cell):
        return [bit for pin in RESET_PINS.get(cell["type"], []) for bit in cell["connections"][pin]]

    # back from the hold flops' inputs to the nearest flops
    sources = set()
    seen = set()
    pending = []
    for name in hold_cells:
        cell = module["cells"][name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input" and pin != "CLK":
                pending.extend(bits)
    while pending:
        bit = pending.pop()
        if not isinstance(bit, int) or bit in seen:
            continue
        seen.add(bit)
        kind, name = driver.get(bit, ("none", ""))
        if kind != "cell":
            continue
        cell = module["cells"][name]
        if cell["type"] in SEQUENTIAL or not cell["type"].startswith("$"):
            sources.add(name)
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                pending.extend(bits)

    cleared = sorted(name for name in sources | hold_cells
                     if reset_bit in reset_of(module["cells"][name]))
    print(f"hold register flops: {len(hold_cells)}, flops and macros that feed them: {len(sources)}")
    for name in sorted(sources):
        cell = module["cells"][name]
        mark = "cleared by the core reset" if name in cleared else "not cleared by the core reset"
        print(f"  {name} ({cell['type']}): {mark}")
    if cleared:
        fail(f"{len(cleared)} flops cleared by {args.reset} reach the hold register: {', '.join(cleared)}")
    print("EVENT HOLD CHECK PASS")


if __name__ == "__main__":
    main()
