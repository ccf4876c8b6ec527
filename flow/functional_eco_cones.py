#!/usr/bin/env python3
"""Patch that rebuilds the changed registers of a new netlist in a routed one."""

import argparse
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

# Bits of the random signatures that tell functions apart
WIDTH = 4096
MASK = (1 << WIDTH) - 1

SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
SCAN_PINS = {"SCD", "SCE"}


def fail(message):
    print(f"functional_eco_cones: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.stateful = False

    def output_function(self, pin):
        """Python expression of a combinational output, or None for a state or macro output."""
        function = self.outputs.get(pin)
        if self.stateful or function is None:
            return None
        names = set(re.findall(r"[A-Za-z_]\w*", function))
        if not names <= self.inputs:
            return None
        return liberty_to_python(function)


def liberty_to_python(function):
    """Liberty's ! * + ^ and parentheses as a Python expression on integers."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()']|&|\|", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"(MASK ^ {primary()})"
        elif token == "(":
            value = expression()
            if take() != ")":
                fail(f"unbalanced function {function!r}")
        elif token == "1":
            value = "MASK"
        elif token == "0":
            value = "0"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = f"({value} ^ {product()})"
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    result = expression()
    if position != len(tokens):
        fail(f"cannot read function {function!r}")
    return result


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(direction|function|clock_gating_integrated_cell)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        stack = []
        cell = None
        for line in Path(path).read_text().splitlines():
            if match := group.match(line):
                kind, name = match.groups()
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                elif kind in ("ff", "latch", "statetable") and cell is not None:
                    cell.stateful = True
                stack.append((kind, re.sub(r"\[.*", "", name.strip())))
                line = line[match.end():]
            elif cell is not None and (match := attribute.match(line)):
                key, value = match.group(1), match.group(2).strip()
                pins = [name for kind, name in stack if kind in ("pin", "bus")]
                if key == "clock_gating_integrated_cell":
                    cell.stateful = True
                elif pins and key == "direction":
                    if value == "output":
                        cell.outputs.setdefault(pins[-1], None)
                    elif value == "input":
                        cell.inputs.add(pins[-1])
                elif pins and key == "function":
                    cell.outputs[pins[-1]] = value
            depth_change = line.count("{") - line.count("}")
            while depth_change < 0 and stack:
                kind, _ = stack.pop()
                if kind == "cell":
                    cell = None
                depth_change += 1
            while depth_change > 0:
                stack.append(("other", ""))
                depth_change -= 1
    return cells


# Netlist

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{},;.:])")


def odb_name(escaped):
    """The name that the layout database gives an escaped Verilog identifier."""
    return escaped.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.insts = {}
        self.parse(Path(path).read_text())
        self.index()

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = []
        for match in TOKEN.finditer(text):
            escaped, word, constant, number, punctuation = match.groups()
            if escaped is not None:
                tokens.append(("id", odb_name(escaped)))
            elif word is not None:
                tokens.append(("id", word))
            elif constant is not None:
                tokens.append(("const", constant))
            elif number is not None:
                tokens.append(("num", number))
            else:
                tokens.append(("p", punctuation))
        self.tokens = tokens
        self.position = 0
        while self.position < len(tokens):
            kind, value = self.take()
            if value == "module":
                self.skip_to(";")
            elif value in ("input", "output", "inout", "wire"):
                self.declaration(value)
            elif value == "endmodule":
                break
            elif kind == "id":
                self.instance(value)
        del self.tokens

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position][1]

    def skip_to(self, mark):
        while self.take()[1] != mark:
            pass

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.take()
            high = int(self.take()[1])
            self.take()
            low = int(self.take()[1])
            self.take()
            width = (high, low)
        names = []
        while True:
            names.append(self.take()[1])
            if self.take()[1] == ";":
                break
        if kind == "wire":
            return
        for name in names:
            if width is None:
                self.ports[name] = kind
            else:
                high, low = width
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = kind

    def net_expression(self):
        """Bits of a connection, most significant first."""
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits += self.net_expression()
                if self.take()[1] == "}":
                    return bits
        if kind == "const":
            return [("const", value)]
        if self.peek() == "[":
            self.take()
            bit = self.take()[1]
            self.take()
            return [f"{value}[{bit}]"]
        return [value]

    def instance(self, master):
        name = self.take()[1]
        pins = {}
        self.take()
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take()
            pin = self.take()[1]
            self.take()
            bits = [] if self.peek() == ")" else self.net_expression()
            self.take()
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        self.take()
        self.take()
        if any(isinstance(net, tuple) for net in pins.values()):
            fail(f"{self.path}: a constant drives a pin of {name}")
        self.insts[name] = (master, pins)

    def is_output(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            fail(f"{self.path}: no Liberty cell {master}")
        return re.sub(r"\[.*", "", pin) in cell.outputs

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_state(self, name):
        """Registers, clock gates and macros. Fill, tap and diode cells have no output and count as none."""
        master = self.insts[name][0]
        cell = self.cells[master]
        if not cell.outputs:
            return False
        return cell.stateful or any(
            cell.output_function(pin) is None for pin in cell.outputs)

    def is_register(self, name):
        master = self.insts[name][0]
        return self.cells[master].stateful and "CLK" in self.cells[master].inputs \
            and not self.cells[master].name.startswith("sg13g2_slgcp") \
            and not self.cells[master].name.startswith("sg13g2_lgcp")

    def is_buffer(self, name):
        master = self.insts[name][0]
        cell = self.cells[master]
        return not cell.stateful and len(cell.outputs) == 1 \
            and next(iter(cell.outputs.values())) in ("A", "(A)")

    def is_inverter(self, name):
        master = self.insts[name][0]
        cell = self.cells[master]
        return not cell.stateful and len(cell.outputs) == 1 \
            and next(iter(cell.outputs.values())) in ("!A", "!(A)")


# Signatures
# Ports, register outputs and macro outputs get the same random words in both netlists, keyed by
# name, so a net has the same signature in both exactly when it computes the same function.

def leaf_word(key):
    seed = hashlib.sha256(repr(key).encode()).digest()
    word = 0
    counter = 0
    while word.bit_length() < WIDTH:
        word = (word << 256) | int.from_bytes(hashlib.sha256(seed + counter.to_bytes(4, "big")).digest(), "big")
        counter += 1
    return word & MASK


class Signatures:
    def __init__(self, netlist):
        self.netlist = netlist
        self.values = {}
        self.compiled = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            expression = self.netlist.cells[master].output_function(pin)
            self.compiled[key] = None if expression is None else eval(f"lambda v: {expression}", {"MASK": MASK})
        return self.compiled[key]

    def of(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        waiting = set()
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                waiting.discard(current)
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            inst, pin = driver
            if inst == "port":
                self.values[current] = leaf_word(("port", pin))
                stack.pop()
                continue
            master, pins = self.netlist.insts[inst]
            function = self.function(master, pin)
            if function is None:
                self.values[current] = leaf_word(("state", inst, pin))
                stack.pop()
                continue
            inputs = {name: pins.get(name) for name in self.netlist.cells[master].inputs}
            missing = [n for n in inputs.values() if n is not None and n not in self.values]
            if missing:
                if waiting & set(missing):
                    fail(f"{self.netlist.path}: combinational loop through {current}")
                waiting.add(current)
                stack.extend(missing)
                continue
            values = {name: (self.values[n] if n is not None else 0) for name, n in inputs.items()}
            self.values[current] = function(values)
            stack.pop()
            waiting.discard(current)
        return self.values[net]


# Clock domains and synchronizer first stages, by the rule of the scan stitching

def clock_domain(netlist, net):
    """Port at the root of a clock net, through buffers, inverters and clock gates."""
    for _ in range(1000):
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        inst, pin = driver
        if inst == "port":
            return pin
        master, pins = netlist.insts[inst]
        if netlist.is_buffer(inst) or netlist.is_inverter(inst):
            net = pins.get("A")
        elif "CLK" in netlist.cells[master].inputs and not netlist.is_register(inst):
            net = pins.get("CLK")
        else:
            return None
    return None


def source_through_buffers(netlist, net):
    for _ in range(1000):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port" or not netlist.is_buffer(driver[0]):
            return driver
        net = netlist.insts[driver[0]][1].get("A")
    return None


def first_stages(netlist, domains):
    """First stage of each synchronizer, with the flop that it feeds."""
    stages = {}
    for name in sorted(domains):
        pins = netlist.insts[name][1]
        q_net = pins.get("Q")
        if q_net is None:
            continue
        loads = netlist.loads.get(q_net, [])
        if len(loads) != 1 or loads[0][0] == "port":
            continue
        next_inst, next_pin = loads[0]
        if next_pin != "D" or domains.get(next_inst) != domains[name]:
            continue
        source = source_through_buffers(netlist, pins.get("D"))
        if source is None:
            continue
        if source[0] == "port" or netlist.insts[source[0]][0].startswith("sg13g2_tie") \
                or (source[0] in domains and domains[source[0]] != domains[name]):
            stages[name] = next_inst
    return stages


# Patch

class Patch:
    def __init__(self, release, new, prefix):
        self.release = release
        self.prefix = prefix
        self.new = new
        self.old_signatures = Signatures(release)
        self.new_signatures = Signatures(new)
        self.lines = []
        self.created_nets = {}
        self.created_insts = {}
        self.tie_count = 0

    def compare(self):
        old_state = {n for n in self.release.insts if self.release.is_state(n)}
        new_state = {n for n in self.new.insts if self.new.is_state(n)}
        self.added = sorted(new_state - old_state)
        self.removed = sorted(old_state - new_state)
        self.changed = []
        for name in sorted(old_state & new_state):
            old_pins = self.release.insts[name][1]
            new_master, new_pins = self.new.insts[name]
            for pin in sorted(self.new.cells[new_master].inputs):
                if pin in SCAN_PINS:
                    continue
                old_value = self.old_signatures.of(old_pins[pin]) if pin in old_pins else 0
                new_value = self.new_signatures.of(new_pins[pin]) if pin in new_pins else 0
                if old_value != new_value:
                    self.changed.append((name, pin))
        # The RTL ties the scan outputs low, and the layout drives them from the chains.
        self.changed_ports = []
        for port, direction in sorted(self.new.ports.items()):
            if direction == "output" and not port.startswith("scan_out["):
                if self.old_signatures.of(port) != self.new_signatures.of(port):
                    self.changed_ports.append(port)
        if self.changed_ports:
            fail(f"outputs changed, which this patch does not rebuild: {' '.join(self.changed_ports)}")

    def release_leaf(self, inst, pin):
        """Net of a kept state element's output in the release, created if unused."""
        net = self.release.insts[inst][1].get(pin)
        if net is None:
            net = f"{self.prefix}_{inst}_{pin}"
            self.emit("net", net)
            self.emit("connect", inst, pin, net)
            self.release.insts[inst][1][pin] = net
        return net

    def release_port(self, port):
        """Port net, or the output of its input buffer, as the layout flow buffers ports."""
        loads = self.release.loads.get(port, [])
        if len(loads) == 1 and loads[0][0] != "port" and self.release.is_buffer(loads[0][0]):
            return self.release.insts[loads[0][0]][1]["X"]
        return port

    def new_name(self, name, kind):
        plain = re.fullmatch(r"_(\d+)_", name)
        if plain:
            return f"{self.prefix}_{kind}{plain.group(1)}"
        taken = self.release.insts if kind == "cell" else self.release.driver
        if name in taken or name in self.release.loads:
            return f"{self.prefix}_{name}"
        return name

    def emit(self, *words):
        self.lines.append(words)

    def build(self, net):
        """Net in the patched layout that carries the new netlist's net to one load."""
        driver = self.new.driver.get(net)
        if driver is None:
            fail(f"net {net} of the new netlist has no driver")
        inst, pin = driver
        if inst == "port":
            return self.release_port(pin)
        master = self.new.insts[inst][0]
        if master.startswith("sg13g2_tie"):
            self.tie_count += 1
            tie = f"{self.prefix}_tie{self.tie_count}"
            self.emit("add", tie, master)
            self.emit("net", f"{tie}_{pin}")
            self.emit("connect", tie, pin, f"{tie}_{pin}")
            self.created_insts[tie] = master
            return f"{tie}_{pin}"
        if self.new.is_state(inst) and inst in self.release.insts and inst not in self.removed:
            return self.release_leaf(inst, pin)
        if net in self.created_nets:
            return self.created_nets[net]
        created = self.new_name(net, "net")
        self.created_nets[net] = created
        self.emit("net", created)
        if self.new.is_state(inst):
            return created
        name = self.new_name(inst, "cell")
        self.created_insts[name] = master
        self.emit("add", name, master)
        self.emit("connect", name, pin, created)
        for input_pin, input_net in sorted(self.new.insts[inst][1].items()):
            if input_pin in self.new.cells[master].inputs:
                self.emit("connect", name, input_pin, self.build(input_net))
        return created

    def write(self, domains, stages):
        # Removed registers, their dead logic and the chain repair come first
        dead, chain_links = self.sweep()
        for name in sorted(dead):
            self.emit("remove", name)
        for (inst, pin), net in sorted(chain_links.items()):
            self.emit("connect", inst, pin, net)

        # New registers, as scan flops
        for name in self.added:
            master = self.new.insts[name][0]
            if not self.new.is_register(name):
                fail(f"new state element {name} ({master}) is not a flop")
            if master not in SCAN_TWIN:
                fail(f"new flop {name} ({master}) has no scan twin")
            self.emit("add", name, SCAN_TWIN[master])
            self.created_insts[name] = SCAN_TWIN[master]
        for name in self.added:
            for pin, net in sorted(self.new.insts[name][1].items()):
                if self.new.is_output(self.new.insts[name][0], pin):
                    if net in self.new.loads or net in self.new.ports:
                        if net not in self.created_nets:
                            self.created_nets[net] = self.new_name(net, "net")
                            self.emit("net", self.created_nets[net])
                        self.emit("connect", name, pin, self.created_nets[net])

        # Input cones of the changed pins; clock pins join the existing tree
        targets = [(name, pin) for name in self.added for pin in sorted(self.new.insts[name][1])
                   if not self.new.is_output(self.new.insts[name][0], pin)] + self.changed
        for name, pin in targets:
            net = self.new.insts[name][1][pin]
            if pin == "CLK":
                self.emit("clock", name, pin, *self.clock_candidates(net))
            else:
                self.emit("connect", name, pin, self.build(net))

        # A cone must not start from a cell that the sweep removes
        for words in self.lines:
            if words[0] == "connect":
                driver = self.release.driver.get(words[3])
                if driver is not None and driver[0] in dead:
                    fail(f"{words[1]}/{words[2]} would be driven by the removed cell {driver[0]}")

        # Verilog keeps cells and nets in one name space
        nets = {words[1] for words in self.lines if words[0] == "net"} | set(self.release.driver) \
            | set(self.release.loads)
        for name in sorted(set(self.created_insts) & nets):
            fail(f"the name {name} would be both a cell and a net")
        for name in sorted({words[1] for words in self.lines if words[0] == "net"} & set(self.release.insts)):
            fail(f"the name {name} would be both a cell and a net")

        # Scan chains
        for name in self.added:
            if domains.get(name) is None:
                fail(f"new flop {name} has no clock domain")
            self.emit("scan", name, domains[name], stages.get(name, "-"))
        for name in sorted(stages):
            self.emit("first_stage", name)
        return dead

    def clock_candidates(self, net):
        """Kept flops of the release whose clock pin carries the same clock."""
        value = self.new_signatures.of(net)
        candidates = []
        for name in sorted(self.release.insts):
            if name in self.removed or not self.release.is_register(name):
                continue
            clock = self.release.insts[name][1].get("CLK")
            if clock is not None and self.old_signatures.of(clock) == value:
                candidates.append(name)
        if not candidates:
            fail(f"no flop of the release is clocked like {net}")
        return candidates

    def sweep(self):
        """Cells of the release that only fed removed registers or the rewired pins."""
        release = self.release
        removed = set(self.removed)
        cut = set(self.changed)

        # Chain links of removed scan flops go to the nearest kept predecessor
        def predecessor(name):
            for _ in range(len(removed) + 1):
                net = release.insts[name][1].get("SCD")
                driver = release.driver.get(net)
                if driver is None or driver[0] not in removed:
                    return net
                name = driver[0]
            fail("chain of removed flops loops")

        # A link may pass buffers and inverters of the repairs. It is cut at the first of them.
        def scan_only(inst):
            net = release.insts[inst][1].get("X", release.insts[inst][1].get("Y"))
            for load in release.loads.get(net, []):
                if load[0] == "port":
                    if not load[1].startswith("scan_out["):
                        return False
                elif load[1] != "SCD" and not ((release.is_buffer(load[0]) or release.is_inverter(load[0]))
                                               and scan_only(load[0])):
                    return False
            return True

        chain_links = {}
        for name in sorted(removed):
            q_net = release.insts[name][1].get("Q")
            for inst, pin in release.loads.get(q_net, []):
                if inst == "port" or inst in removed:
                    continue
                if pin == "SCD" or ((release.is_buffer(inst) or release.is_inverter(inst)) and scan_only(inst)):
                    chain_links[(inst, pin)] = predecessor(name)
                    cut.add((inst, pin))

        dead = set(removed)
        changed = True
        while changed:
            changed = False
            for name in sorted(release.insts):
                if name in dead or release.is_state(name):
                    continue
                master, pins = release.insts[name]
                outputs = [net for pin, net in pins.items() if release.is_output(master, pin)]
                if not outputs:
                    continue
                live = False
                for net in outputs:
                    for load in release.loads.get(net, []):
                        if load[0] == "port" or (load[0] not in dead and load not in cut):
                            live = True
                if not live:
                    dead.add(name)
                    changed = True
        return dead, chain_links


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", type=Path, required=True, help="netlist of the routed layout")
    parser.add_argument("--new", type=Path, required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", type=Path, nargs="+", required=True)
    parser.add_argument("--patch", type=Path, help="patch for the layout script")
    parser.add_argument("--summary", type=Path)
    parser.add_argument("--prefix", default="eco1", help="start of the names of new cells and nets")
    parser.add_argument("--check", action="store_true",
                        help="fail unless every register and output already matches the new netlist")
    args = parser.parse_args()
    if not args.check and (args.patch is None or args.summary is None):
        fail("--patch and --summary are needed unless --check is given")

    cells = read_liberty(args.liberty)
    release = Netlist(args.release, cells)
    new = Netlist(args.new, cells)

    for port in sorted(set(release.ports) ^ set(new.ports)):
        fail(f"port {port} is in only one netlist")

    patch = Patch(release, new, args.prefix)
    patch.compare()

    # Same registers and the same function at every register pin and output
    if args.check:
        differences = [f"added {name}" for name in patch.added] + [f"removed {name}" for name in patch.removed] \
            + [f"changed {name}/{pin}" for name, pin in patch.changed]
        for line in differences:
            print(f"functional_eco_cones: {line}")
        print(f"functional_eco_cones: {len(differences)} differences from {args.new}")
        sys.exit(1 if differences else 0)

    domains = {}
    for name in new.insts:
        if new.is_register(name):
            domains[name] = clock_domain(new, new.insts[name][1].get("CLK"))
    stages = first_stages(new, domains)

    dead = patch.write(domains, stages)

    with open(args.patch, "w") as file:
        for words in patch.lines:
            file.write(" ".join("{" + word + "}" if not isinstance(word, str) or not word
                                or re.search(r"[\s{}\\\[\]$;\"]", word) else word for word in words) + "\n")

    summary = [
        f"registers added    {len(patch.added)}",
        *[f"  {name}" for name in patch.added],
        f"registers removed  {len(patch.removed)}",
        *[f"  {name}" for name in patch.removed],
        f"pins changed       {len(patch.changed)}",
        *[f"  {name}/{pin}" for name, pin in patch.changed],
        f"cells added        {len(patch.created_insts)}",
        *[f"  {name} {master}" for name, master in sorted(patch.created_insts.items())],
        f"cells removed      {len(dead)}",
        *[f"  {name} {release.insts[name][0]}" for name in sorted(dead)],
        f"synchronizer first stages {len(stages)}",
    ]
    args.summary.write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
