#!/usr/bin/env python3
"""Holds the placed bch_decoder and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import math
import re
import sys

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
UTILIZATION = (46.0, 1.0)
ASPECT = (1.3, 0.01)
HALO_UM = 40.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CORNERS = {0: ("west", "north"), 1: ("east", "north"), 2: ("west", "south"), 3: ("east", "south")}
ORIENT = {"north": "N", "south": "FS"}


class CheckError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def read_settings(paths):
    settings = {}
    for path in paths:
        text = re.sub(r"\\\n", " ", read(path))
        for number, line in enumerate(text.splitlines(), 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            match = re.match(r"(?:export\s+)?([A-Z_0-9]+)\s*(\?|:|\+)?=\s*(.*)$", line)
            if match:
                name, operator, value = match.group(1), match.group(2), match.group(3).strip()
                if operator == "?" and name in settings:
                    continue
                if operator == "+" and name in settings:
                    value = (settings[name] + " " + value).strip()
                settings[name] = value
            elif not re.match(r"-?include\s|[a-zA-Z_]+\s*:?=", line):
                raise CheckError(f"{path}:{number}: unparsed line: {line}")
    return settings


def read_outline(path):
    values = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        match = re.match(r"^([a-z_0-9]+)\s+(-?[0-9.]+)$", line.strip())
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        values[match.group(1)] = float(match.group(2))
    for key in ("utilization_pct", "core_aspect", "core_width_um", "core_height_um"):
        if key not in values:
            raise CheckError(f"{path}: no {key}")
    return values


def read_scan(path):
    chains = {}
    flops = None
    lines = read(path).splitlines()
    if not lines or not lines[0].startswith("chain"):
        raise CheckError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        match = re.match(r"^(\d+)\s+(\w+)\s+(\d+)\s+(\S+) / (\S+)$", line.strip())
        total = re.match(r"^scan flops (\d+), synchronizer first stages (\d+)$", line.strip())
        if re.match(r"^first stage \S+$", line.strip()):
            continue
        if match:
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
        elif total:
            flops = int(total.group(1))
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if flops is None:
        raise CheckError(f"{path}: no total line")
    return chains, flops


def read_lef_size(path, macro):
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)" % macro, read(path), re.S)
    if not match:
        raise CheckError(f"{path}: no size of {macro}")
    return float(match.group(1)), float(match.group(2))


def read_pin_order_lef(path):
    """Signal pins of a block abstract by the centre of their first RECT, and its SIZE."""
    text = read(path)
    macros = list(re.finditer(r"^\s*MACRO\s+(\S+)", text, re.M))
    if len(macros) != 1:
        raise CheckError(f"{path}: {len(macros)} macros, one expected")
    size = re.compile(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", re.M).search(text, macros[0].end())
    if not size:
        raise CheckError(f"{path}: no SIZE of {macros[0].group(1)}")
    pins = {}
    name = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if name is None:
            if words[0] == "PIN":
                if len(words) != 2:
                    raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
                name, use, rect = words[1], "SIGNAL", None
            continue
        if words == ["END", name]:
            if use not in ("POWER", "GROUND"):
                if rect is None:
                    raise CheckError(f"{path}:{number}: pin {name} has no RECT")
                pins[name.replace("\\", "")] = rect
            name = None
        elif words[0] in ("PIN", "MACRO", "END") and len(words) <= 2 and words != ["END"]:
            raise CheckError(f"{path}:{number}: pin {name} has no END")
        elif words[0] == "USE":
            use = words[1].rstrip(";")
        elif words[0] == "RECT" and rect is None:
            match = re.match(r"RECT\s+(?:MASK\s+\d+\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*;$",
                             line.strip())
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
            lx, ly, ux, uy = [float(value) for value in match.groups()]
            rect = ((lx + ux) / 2, (ly + uy) / 2)
    if name is not None:
        raise CheckError(f"{path}: pin {name} has no END")
    if not pins:
        raise CheckError(f"{path}: no signal pins")
    width, height = float(size.group(1)), float(size.group(2))
    for name, (x, y) in sorted(pins.items()):
        if not edge_of(x, y, width, height):
            raise CheckError(f"{path}: pin {name} at ({x:.2f}, {y:.2f}) is on no edge")
    return (width, height), pins


def edge_of(x, y, width, height, tolerance=2.0):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    edge = min(distances, key=distances.get)
    return edge if abs(distances[edge]) <= tolerance else None


def pin_order(pins, width, height):
    """Pin names of each edge, west to east on north and south, south to north on west and east."""
    order = {"north": [], "south": [], "west": [], "east": []}
    for name, (x, y) in pins.items():
        edge = edge_of(x, y, width, height)
        if edge:
            order[edge].append(((x if edge in ("north", "south") else y), name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in order.items()}


def def_sections(text, path):
    """Statements of each section and the DEF header statements."""
    sections = {}
    header = []
    current = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "END" and current and len(words) >= 2 and words[1] == current:
            rest = words[2:]
            current = None
            if not rest:
                continue
            words = rest
        if current:
            sections[current].append(words)
            continue
        if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS", "VIAS",
                        "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "GROUPS", "REGIONS", "FILLS"):
            current = words[0]
            sections[current] = []
            if len(words) > 2 and words[2] == "-":
                sections[current].append(words[2:])
            continue
        header.append(words)
    if current:
        raise CheckError(f"{path}: section {current} has no END")
    return header, sections


def parse_def(path):
    text = read(path)
    header, sections = def_sections(text, path)
    result = {"units": None, "die": None, "components": {}, "pins": {}, "blockages": [], "layers": set()}
    for words in header:
        if words[0] == "UNITS":
            result["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
            result["die"] = numbers[:4]
    if result["units"] is None or result["die"] is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(result["units"])
    for name in ("COMPONENTS", "PINS", "BLOCKAGES"):
        if name not in sections:
            raise CheckError(f"{path}: no {name} section")
    for words in sections["COMPONENTS"]:
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: unparsed component: {' '.join(words[:6])}")
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5])
        result["components"][words[1].replace("\\", "")] = (words[2], place)
    for words in sections["PINS"]:
        if words[0] != "-":
            raise CheckError(f"{path}: unparsed pin: {' '.join(words[:6])}")
        layer = None
        place = None
        use = "SIGNAL"
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
            elif word in ("PLACED", "FIXED", "FIRM"):
                place = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
            elif word == "USE":
                use = words[index + 1]
        result["pins"][words[1].replace("\\", "")] = (layer, place, use)
    for words in sections["BLOCKAGES"]:
        if words[:2] == ["-", "PLACEMENT"]:
            numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
            if len(numbers) < 4:
                raise CheckError(f"{path}: unparsed blockage: {' '.join(words)}")
            result["blockages"].append([number / scale for number in numbers[-4:]])
    for name in ("NETS", "SPECIALNETS"):
        for words in sections.get(name, []):
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                    result["layers"].add((name, words[index + 1]))
    result["die"] = [value / scale for value in result["die"]]
    return result


def close(a, b, tolerance=0.006):
    return abs(a - b) <= tolerance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, action="append",
                        help="flow settings (config.mk), read in the order given")
    parser.add_argument("--outline-mk", required=True, help="outline settings (DIE_AREA, CORE_AREA)")
    parser.add_argument("--outline", required=True, help="floorplan report of the outline")
    parser.add_argument("--scan", required=True, help="scan stitching report")
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--pin-order-lef", help="abstract whose pin order every edge must keep")
    parser.add_argument("--off-chain", metavar="GLOB",
                        help="scan flops that no chain holds, such as unused spare flops")
    args = parser.parse_args()

    failures = []

    def check(condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    settings = read_settings(args.config + [args.outline_mk])
    outline = read_outline(args.outline)
    chains, scan_flops = read_scan(args.scan)
    sram_width, sram_height = read_lef_size(args.sram_lef, SRAM)
    layout = parse_def(args.def_file)

    # Outline
    utilization = outline["utilization_pct"]
    check(abs(utilization - UTILIZATION[0]) <= UTILIZATION[1],
          f"utilization at floorplan {utilization:.2f} % (46 +/- 1)")
    aspect = outline["core_aspect"]
    check(abs(aspect - ASPECT[0]) <= ASPECT[1], f"core aspect {aspect:.4f} (1.3 +/- 0.01)")
    die_lx, die_ly, die_ux, die_uy = layout["die"]
    die_aspect = (die_ux - die_lx) / (die_uy - die_ly)
    check(abs(die_aspect - ASPECT[0]) <= ASPECT[1], f"die aspect {die_aspect:.4f} (1.3 +/- 0.01)")
    for key in ("CORE_AREA", "DIE_AREA", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if key not in settings:
            raise CheckError(f"no {key} in the flow settings")
    core_lx, core_ly, core_ux, core_uy = [float(value) for value in settings["CORE_AREA"].split()]
    die_setting = [float(value) for value in settings["DIE_AREA"].split()]
    check(all(close(a, b) for a, b in zip(die_setting, layout["die"])), "die of the layout equals DIE_AREA")
    check(close(core_ux - core_lx, outline["core_width_um"], 0.5)
          and close(core_uy - core_ly, outline["core_height_um"], 4.0),
          "CORE_AREA matches the outline report within a row")

    # SRAMs in the corners
    srams = {name: place for name, (master, place) in layout["components"].items() if master == SRAM}
    check(len(srams) == 4, f"{len(srams)} SRAMs of {SRAM} (4)")
    channels = {}
    for name, place in srams.items():
        match = re.search(r"(\d+)", name)
        if not match:
            raise CheckError(f"no channel index in SRAM instance {name}")
        channels[int(match.group(1))] = (name, place)
    for channel, (side_x, side_y) in CORNERS.items():
        if channel not in channels:
            check(False, f"SRAM of channel {channel} present")
            continue
        name, place = channels[channel]
        if place is None:
            check(False, f"SRAM ch{channel} {name} is placed")
            continue
        x, y, orient = place
        at_x = close(x, core_lx) if side_x == "west" else close(x + sram_width, core_ux)
        at_y = close(y + sram_height, core_uy) if side_y == "north" else close(y, core_ly)
        check(at_x and at_y, f"SRAM ch{channel} flush in the {side_y}-{side_x} corner at ({x:.2f}, {y:.2f})")
        check(orient == ORIENT[side_y], f"SRAM ch{channel} orientation {orient} ({ORIENT[side_y]})")

        # Keep-out on the pin side
        if side_y == "north":
            want = (x, y - HALO_UM, x + sram_width, y)
        else:
            want = (x, y + sram_height, x + sram_width, y + sram_height + HALO_UM)
        covered = any(box[0] <= want[0] + 0.01 and box[1] <= want[1] + 0.01 and box[2] >= want[2] - 0.01
                      and box[3] >= want[3] - 0.01 for box in layout["blockages"])
        check(covered, f"SRAM ch{channel} has a {HALO_UM:.0f} um placement blockage on its pin side")

    # Pins by edge
    gap_lx = core_lx + sram_width
    gap_ux = core_ux - sram_width
    misplaced = []
    counts = {"north": 0, "south": 0, "west": 0}
    for name, (layer, place, use) in sorted(layout["pins"].items()):
        if use in ("POWER", "GROUND"):
            continue
        if re.match(r"ch[0-3]_", name):
            want = "north"
        elif re.match(r"(rel|sts)_", name):
            want = "south"
        else:
            want = "west"
        if place is None:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = place
        if close(y, die_uy, 2.0):
            side = "north"
        elif close(y, die_ly, 2.0):
            side = "south"
        elif close(x, die_lx, 2.0):
            side = "west"
        elif close(x, die_ux, 2.0):
            side = "east"
        else:
            side = "inside"
        if side != want:
            misplaced.append(f"{name} on {side}")
        elif want in ("north", "south") and not gap_lx <= x <= gap_ux:
            misplaced.append(f"{name} outside the centre gap")
        elif layer not in (("Metal4",) if want != "west" else ("Metal3",)):
            misplaced.append(f"{name} on {layer}")
        else:
            counts[want] += 1
    check(not misplaced, "pins on their edges (north %d, south %d, west %d)%s" % (
        counts["north"], counts["south"], counts["west"], "" if not misplaced else ": " + ", ".join(misplaced[:8])))

    # Pin order against the reference abstract
    # Only the order along each edge is compared, because the reference may have another outline.
    if args.pin_order_lef:
        (lef_width, lef_height), lef_pins = read_pin_order_lef(args.pin_order_lef)
        reference = pin_order(lef_pins, lef_width, lef_height)
        placed_pins = {name: (place[0] - die_lx, place[1] - die_ly)
                       for name, (layer, place, use) in layout["pins"].items()
                       if use not in ("POWER", "GROUND") and place is not None}
        actual = pin_order(placed_pins, die_ux - die_lx, die_uy - die_ly)
        lef_name = args.pin_order_lef.rsplit("/", 1)[-1]
        for edge in ("north", "south", "west", "east"):
            want, got = reference[edge], actual[edge]
            mismatch = ""
            for index in range(max(len(want), len(got))):
                expected = want[index] if index < len(want) else "no pin"
                found = got[index] if index < len(got) else "no pin"
                if expected != found:
                    mismatch = f": pin {index + 1} is {found}, {expected} in the reference"
                    break
            check(not mismatch, f"pin order on the {edge} edge as in {lef_name} ({len(want)} pins){mismatch}")

    # Routing layers
    check(settings["MIN_ROUTING_LAYER"] in ("Metal1", "Metal2"),
          f"MIN_ROUTING_LAYER {settings['MIN_ROUTING_LAYER']}")
    check(settings["MAX_ROUTING_LAYER"] == "Metal5", f"MAX_ROUTING_LAYER {settings['MAX_ROUTING_LAYER']}")
    high = sorted({layer for kind, layer in layout["layers"]
                   if (kind == "NETS" and layer not in SIGNAL_LAYERS) or layer == "TopMetal2"})
    check(not high, "no signal wire above Metal5 and nothing on TopMetal2" + (f": {high}" if high else ""))

    # Scan chains
    check(sorted(chains) == list(range(8)), f"{len(chains)} scan chains (8)")
    core = [chains[i][1] for i in range(7) if i in chains]
    check(len(core) == 7 and all(chains[i][0] == "clk" for i in range(7)) and max(core) - min(core) <= 1,
          f"chains 0 to 6 on clk, lengths {core} equal within one")
    check(7 in chains and chains[7][0] == "hclk", f"chain 7 on hclk, length {chains.get(7, ('', 0))[1]}")
    scan_names = [name for name, (master, _) in layout["components"].items() if master.startswith("sg13g2_sdf")]
    off_chain = [name for name in scan_names if args.off_chain and fnmatch.fnmatchcase(name, args.off_chain)]
    if args.off_chain:
        check(bool(off_chain), f"{len(off_chain)} scan flops off the chains ({args.off_chain})")
    placed_scan = len(scan_names) - len(off_chain)
    check(sum(length for _, length in chains.values()) == scan_flops == placed_scan,
          f"chains hold every scan flop of the layout ({placed_scan})")
    plain = sum(1 for master, _ in layout["components"].values() if re.match(r"sg13g2_dfr", master))
    check(plain == 0, f"{plain} plain flops left")

    print(f"{len(failures)} of the checks failed" if failures else "floorplan and scan targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL  {error}")
        sys.exit(1)
