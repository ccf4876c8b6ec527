#!/usr/bin/env python3
"""Change list of the functional ECO against the release layout, with slack and scan chains."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

FILL = re.compile(r"^sg13g2_(fill|decap)_")


def fail(message):
    print(f"functional_eco_report: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    """Cells as name: (master, x, y) and each net's wiring as a digest."""
    if not path.is_file():
        fail(f"missing {path}")
    cells = {}
    nets = {}
    section = None
    record = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            record.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(record)
            record = []
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if not match:
                    fail(f"{path}: cannot read component {text[:80]!r}")
                cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
            else:
                match = re.match(r"-\s+(\S+)", text)
                if not match:
                    fail(f"{path}: cannot read net {text[:80]!r}")
                wiring = text[text.find("+ ROUTED"):] if "+ ROUTED" in text else ""
                nets[match.group(1)] = hashlib.sha256(wiring.encode()).hexdigest()
    if not cells or not nets:
        fail(f"{path}: no components or nets")
    return cells, nets


def read_timing(path):
    """mode, corner: setup WNS, failing ends, hold WNS, failing ends."""
    if not path.is_file():
        fail(f"missing {path}")
    timing = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if len(words) != 15 or words[3] != "setup" or words[6] != "hold":
            fail(f"{path}: cannot read {line!r}")
        timing[(words[1], words[2])] = (float(words[4]), int(words[5]), float(words[7]), int(words[8]))
    return timing


def read_chains(path):
    if not path.is_file():
        fail(f"missing {path}")
    chains = {}
    for line in path.read_text().splitlines():
        if match := re.match(r"^(\d+)\s+(\w+)\s+(\d+)\s", line):
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if sorted(chains) != list(range(8)):
        fail(f"{path}: chains {sorted(chains)}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", type=Path, required=True, help="folder of the release layout")
    parser.add_argument("--functional", type=Path, required=True, help="folder of the functional ECO")
    parser.add_argument("--layout", type=Path, required=True, help="folder of the final layout")
    parser.add_argument("--release-scan", type=Path, required=True)
    parser.add_argument("--design", default="bch_decoder")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    old_cells, old_nets = read_def(args.release / f"{args.design}.def")
    new_cells, new_nets = read_def(args.layout / f"{args.design}.def")

    # Cells
    changes = []
    counts = {"added": 0, "removed": 0, "resized": 0, "moved": 0}
    fill = {"added": 0, "removed": 0}
    for name in sorted(set(old_cells) | set(new_cells)):
        old = old_cells.get(name)
        new = new_cells.get(name)
        if old and new and old == new:
            continue
        if FILL.match((old or new)[0]) or FILL.match((new or old)[0]):
            fill["removed"] += old is not None
            fill["added"] += new is not None
            continue
        if old is None or new is None:
            kind = "added" if old is None else "removed"
            master = (new or old)[0]
            place = new or old
        elif old[0] != new[0]:
            kind, master, place = "resized", f"{old[0]} > {new[0]}", new
        else:
            kind, master, place = "moved", new[0], new
        counts[kind] += 1
        changes.append(f"{kind:8s} {name:56s} {master:36s} {place[1] / 1000:9.2f} {place[2] / 1000:9.2f}")

    # Nets
    rerouted = sorted(name for name in set(old_nets) & set(new_nets) if old_nets[name] != new_nets[name])
    touched = set()
    for path in (args.functional / "changes.rpt", args.layout / "eco_changes.rpt"):
        if not path.is_file():
            fail(f"missing {path}")
    chain_moves = []
    for line in (args.functional / "changes.rpt").read_text().splitlines():
        if line.startswith("rerouted "):
            touched.add(line.split()[1])
        elif line.startswith("chain "):
            chain_moves.append(line.split(maxsplit=3)[1:])
    for line in (args.layout / "eco_changes.rpt").read_text().splitlines():
        if line.split():
            touched.add(line.split()[1])
    neighbours = [name for name in rerouted if name not in touched]
    nets_added = sorted(set(new_nets) - set(old_nets))
    nets_removed = sorted(set(old_nets) - set(new_nets))

    # Slack
    states = {
        "release": read_timing(args.release / "after/timing.txt"),
        "functional": read_timing(args.layout / "before/timing.txt"),
        "final": read_timing(args.layout / "after/timing.txt"),
    }
    keys = sorted(states["final"], key=lambda key: (["func", "shift", "capture"].index(key[0])
                                                  if key[0] in ("func", "shift", "capture") else 9, key[1] != "slow"))
    for state, timing in states.items():
        if sorted(timing) != sorted(keys):
            fail(f"{state} timing covers {sorted(timing)}, not {sorted(keys)}")

    # Scan chains
    old_chains = read_chains(args.release_scan)
    new_chains = read_chains(args.layout / "scan_chains.rpt")

    lines = ["Functional ECO 1 against the release layout", ""]
    lines.append("Cells (fill cells not counted)")
    for kind, count in counts.items():
        lines.append(f"  {kind:10s} {count:6d}")
    lines.append(f"  fill cells {fill['removed']} taken out and {fill['added']} put in")
    lines.append("")
    lines.append("Nets")
    lines.append(f"  rerouted   {len(rerouted):6d}, of them {len(neighbours)} that the router moved aside")
    lines.append(f"  added      {len(nets_added):6d}")
    lines.append(f"  removed    {len(nets_removed):6d}")
    lines.append("")
    lines.append("Worst slack in ns (failing ends) at the sign-off's parasitics")
    lines.append(f"{'mode':8s} {'corner':6s} {'setup release':>14s} {'functional':>14s} {'final':>14s}"
                 f" {'hold release':>14s} {'functional':>14s} {'final':>14s}")
    misses = 0
    for key in keys:
        row = [f"{key[0]:8s} {key[1]:6s}"]
        for index in (0, 2):
            for state in ("release", "functional", "final"):
                values = states[state][key]
                row.append(f"{values[index]:9.3f} ({values[index + 1]})")
        final = states["final"][key]
        misses += final[0] < 0 or final[2] < 0 or final[1] > 0 or final[3] > 0
        lines.append(row[0] + "".join(f" {cell:>14s}" for cell in row[1:]))
    lines.append("release: the release layout; functional: after the functional ECO; "
                 "final: after the timing ECO")
    lines.append("")
    lines.append("Scan chains")
    lines.append(f"  {'chain':6s} {'clock':6s} {'release':>8s} {'ECO':>8s}")
    for chain in range(8):
        lines.append(f"  {chain:<6d} {new_chains[chain][0]:6s} {old_chains[chain][1]:8d} {new_chains[chain][1]:8d}")
    lines.append(f"  total         {sum(c[1] for c in old_chains.values()):8d} "
                 f"{sum(c[1] for c in new_chains.values()):8d}")
    for chain, way, name in chain_moves:
        lines.append(f"  chain {chain} {'takes' if way == 'in' else 'drops'} {name}")
    lines.append("")
    lines.append("Changes (kind, instance, master, x and y in um)")
    lines += changes
    lines.append("")
    lines.append("Nets added")
    lines += [f"  {name}" for name in nets_added]
    lines.append("Nets removed")
    lines += [f"  {name}" for name in nets_removed]
    lines.append("Nets rerouted")
    lines += [f"  {name}" + ("  (moved aside)" if name in neighbours else "") for name in rerouted]

    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:lines.index("Changes (kind, instance, master, x and y in um)")]))
    if misses:
        fail(f"{misses} modes and corners miss after the ECO")


if __name__ == "__main__":
    main()
