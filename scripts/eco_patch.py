#!/usr/bin/env python3
"""Functional ECO patch: what the routed layout must take from a resynthesized netlist.

The start is the routed layout's own netlist, so every net that the patch takes from it carries in the
layout the function that it has here. Registers, ports and macros keep their names in both.
Every endpoint (a register's or macro's input pin, a clock gate's enable, an output port) gets a
structural signature of its fan-in cone, taken through buffers up to registers, macros, ports and
constants. An endpoint whose signature differs, or that is new, gets the new netlist's cone. Within
that cone, a net whose signature the start netlist already has is taken from the layout as it is, so
only logic that really changed is copied. The plan is written as JSON for the layout's ECO script.
"""
import argparse
import hashlib
import json
import random
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d$")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
CLOCK_GATE = "sg13g2_slgcp_1"
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
REGISTER_SUFFIX = re.compile(r"\$_\w+_$")


def read_liberty_pins(paths):
    directions = {}
    functions.clear()
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            words = line.strip()
            match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", words)
            if match:
                cell = match.group(1)
                directions.setdefault(cell, {})
                continue
            match = re.match(r"(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", words)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r"direction\s*:\s*\"?(\w+)\"?\s*;", words)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
                continue
            match = re.match(r"function\s*:\s*\"(.*)\"\s*;", words)
            if match and cell and pin:
                functions[(cell, pin)] = match.group(1)
    return directions


functions = {}
compiled = {}
WIDTH = 1 << 14
MASK = (1 << WIDTH) - 1


def compile_function(text):
    """A Liberty function as Python over bit vectors of WIDTH random patterns."""
    code = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    code = re.sub(r"\b0\b", " 0 ", code)
    code = re.sub(r"\b1\b", " MASK ", code)
    names = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", code)) - {"MASK"})
    return names, eval("lambda %s: (%s) & MASK" % (", ".join(["MASK"] + names), code))


EXHAUSTIVE_LEAVES = 20


def exhaustive_patterns(leaves):
    """Every assignment of up to EXHAUSTIVE_LEAVES leaves, one pattern bit each."""
    count = len(leaves)
    width = 1 << count
    mask = (1 << width) - 1
    patterns = {}
    for index, leaf in enumerate(sorted(leaves, key=repr)):
        half = 1 << index
        pattern = ((1 << half) - 1) << half
        length = 2 * half
        while length < width:
            pattern |= pattern << length
            length *= 2
        patterns[leaf] = pattern & mask
    return patterns, mask


def pin_direction(pins, pin):
    return pins.get(pin, pins.get(re.sub(r"\[\d+\]$", "", pin)))


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self, path, directions, inserted=()):
        self.inserted = inserted
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        alias = {}
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        for statement in text.split(";"):
            statement = statement.strip()
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output"):
                match = re.match(r"(?:input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
                if not match:
                    sys.exit("cannot read the port declaration: %s" % statement)
                high, low, name = match.groups()
                if high is None:
                    self.ports[name] = words[0]
                else:
                    for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                        self.ports["%s[%d]" % (name, bit)] = words[0]
            elif words[0] == "assign":
                match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
                if not match:
                    sys.exit("cannot read the assignment: %s" % statement)
                alias[clean(match.group(1))] = clean(match.group(2))
            elif words[0].startswith(("sg13g2_", "RM_")):
                match = re.match(r"(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)$", statement, re.S)
                if not match:
                    sys.exit("cannot read the cell: %s" % statement[:200])
                cell = {"name": clean(match.group(2)), "master": match.group(1), "pins": {}}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", match.group(3)):
                    net = net.strip()
                    if net.startswith("{"):
                        bits = [clean(b) for b in net.strip("{} ").split(",")]
                        for index, bit in enumerate(bits):
                            cell["pins"]["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
                    else:
                        cell["pins"][pin] = clean(net) if net else None
                self.cells[cell["name"]] = cell
            elif words[0] not in ("module", "wire", "endmodule"):
                sys.exit("cannot read the statement: %s" % statement[:200])

        # An assignment makes its left side another name of the right side's net
        def canonical(net):
            seen = 0
            while net in alias and seen < 100:
                net = alias[net]
                seen += 1
            return net

        for cell in self.cells.values():
            for pin, net in cell["pins"].items():
                if net is not None:
                    cell["pins"][pin] = canonical(net)
        self.port_nets = {port: canonical(port) for port in self.ports}
        for cell in self.cells.values():
            pins = directions.get(cell["master"])
            if pins is None:
                sys.exit("no Liberty view for %s" % cell["master"])
            for pin, net in cell["pins"].items():
                if net is None:
                    continue
                if pin_direction(pins, pin) is None:
                    sys.exit("pin %s of %s is not in its Liberty view" % (pin, cell["master"]))
                if pin_direction(pins, pin) == "output":
                    if net in self.driver:
                        sys.exit("net %s has two drivers" % net)
                    self.driver[net] = (cell["name"], pin)
                else:
                    self.loads[net].append((cell["name"], pin))
        self.directions = directions
        self.memo = {}
        self.values = {}

    def kind(self, cell):
        master = self.cells[cell]["master"]
        if FLOP.match(master):
            return "register"
        if master.startswith("RM_"):
            return "macro"
        if master == CLOCK_GATE:
            return "gate"
        if master in ("sg13g2_tiehi", "sg13g2_tielo"):
            return "tie"
        if master.startswith("sg13g2_dll"):
            return "latch"
        return "logic"

    def inputs(self, cell):
        master = self.cells[cell]["master"]
        return sorted((pin, net) for pin, net in self.cells[cell]["pins"].items()
                      if net is not None and pin_direction(self.directions[master], pin) != "output")

    def signature(self, net):
        """Hash of what drives a net, through buffers, down to registers, macros, ports and constants."""
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            if top in ("1'b0", "1'h0"):
                self.memo[top] = ("const", 0)
                stack.pop()
                continue
            if top in ("1'b1", "1'h1"):
                self.memo[top] = ("const", 1)
                stack.pop()
                continue
            if top not in self.driver:
                if self.ports.get(top) == "input":
                    self.memo[top] = ("port", top)
                else:
                    self.memo[top] = ("undriven", top)
                stack.pop()
                continue
            cell, pin = self.driver[top]
            kind = self.kind(cell)
            if kind == "register":
                self.memo[top] = ("register", REGISTER_SUFFIX.sub("", cell), pin)
                stack.pop()
                continue
            if kind in ("macro", "latch"):
                self.memo[top] = (kind, cell, pin)
                stack.pop()
                continue
            if kind == "tie":
                self.memo[top] = ("const", 1 if self.cells[cell]["master"] == "sg13g2_tiehi" else 0)
                stack.pop()
                continue
            needed = [n for _, n in self.inputs(cell) if n not in self.memo]
            if needed:
                stack.extend(needed)
                continue
            if BUFFER.match(self.cells[cell]["master"]):
                self.memo[top] = self.memo[self.inputs(cell)[0][1]]
            else:
                parts = [self.cells[cell]["master"], pin] + [(p, self.memo[n]) for p, n in self.inputs(cell)]
                self.memo[top] = ("logic", hashlib.sha1(repr(parts).encode()).hexdigest())
            stack.pop()
        return self.memo[net]

    def leaves(self, net):
        """Signatures of the registers, macros, ports and constants that a net's cone starts from."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            if top not in self.driver or self.kind(self.driver[top][0]) != "logic":
                found.add(self.signature(top))
                continue
            stack.extend(n for _, n in self.inputs(self.driver[top][0]))
        return found

    def value(self, net, patterns=None, mask=None):
        """The net's values over WIDTH random patterns of the cone's leaves, which both netlists share,
        or over given patterns for each leaf."""
        values = self.values if patterns is None else {}
        mask = MASK if mask is None else mask
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            leaf = self.signature(top) if top not in self.driver or self.kind(self.driver[top][0]) != "logic" else None
            if leaf is not None:
                if leaf[0] == "const":
                    values[top] = mask if leaf[1] else 0
                elif leaf[0] == "undriven":
                    sys.exit("undriven net %s in a cone" % top)
                elif patterns is not None:
                    values[top] = patterns[leaf]
                else:
                    values[top] = random.Random(repr(leaf)).getrandbits(WIDTH)
                stack.pop()
                continue
            cell, pin = self.driver[top]
            needed = [n for _, n in self.inputs(cell) if n not in values]
            if needed:
                stack.extend(needed)
                continue
            master = self.cells[cell]["master"]
            if (master, pin) not in compiled:
                if (master, pin) not in functions:
                    sys.exit("no function for %s/%s" % (master, pin))
                compiled[(master, pin)] = compile_function(functions[(master, pin)])
            names, function = compiled[(master, pin)]
            pins = self.cells[cell]["pins"]
            values[top] = function(mask, *[values[pins[n]] for n in names])
            stack.pop()
        return values[net]

    def endpoints(self):
        """Every input that ends a cone, keyed by a name that both netlists share."""
        points = {}
        for name, cell in self.cells.items():
            kind = self.kind(name)
            if kind == "register":
                base = REGISTER_SUFFIX.sub("", name)
                for pin, net in self.inputs(name):
                    if pin != "CLK":
                        points[("register", base, pin)] = net
            elif kind == "macro":
                for pin, net in self.inputs(name):
                    points[("macro", name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output" and not any(re.match(p, port) for p in self.inserted):
                points[("port", port, "")] = self.port_nets[port]
        return points


def read_def_nets(path):
    names = set()
    inside = False
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside and line.startswith("    - "):
            names.add(line.split()[1].replace("\\", ""))
    if not names:
        sys.exit("no nets in %s" % path)
    return names


def tcl_word(value):
    """A value as one Tcl word: a dict or list as a list of words, None as null."""
    if value is None:
        return "null"
    if isinstance(value, dict):
        return "{%s}" % " ".join("%s %s" % (tcl_word(k), tcl_word(v)) for k, v in sorted(value.items()))
    if isinstance(value, list):
        return "{%s}" % " ".join(tcl_word(v) for v in value)
    text = str(value)
    if text and not re.search(r"[\s{}\[\]$\"\\;]", text):
        return text
    if "{" in text or "}" in text or "\\" in text:
        sys.exit("cannot quote %r for Tcl" % text)
    return "{%s}" % text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--start", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="DEF of the start layout, whose nets can be taken")
    parser.add_argument("--inserted-port", action="append", default=[],
                        help="pattern of output ports that the layout adds or rewires, such as scan outputs")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--plan-tcl", required=True)
    args = parser.parse_args()

    directions = read_liberty_pins(args.liberty)
    layout_nets = read_def_nets(args.layout)
    start = Netlist(args.start, directions, args.inserted_port)
    new = Netlist(args.new, directions, args.inserted_port)

    # Nets of the start netlist by signature, and by value where the values tell functions apart; the
    # first name found stands for all equal ones
    def informative(vector):
        ones = bin(vector).count("1")
        return 64 <= ones <= WIDTH - 64

    start_nets = {}
    start_by_value = {}
    for net in list(start.driver) + [p for p, d in start.ports.items() if d == "input"]:
        if net in start.driver and start.kind(start.driver[net][0]) == "gate":
            continue
        if net not in layout_nets and start.ports.get(net) != "input":
            continue
        start_nets.setdefault(start.signature(net), net)
        vector = start.value(net)
        if informative(vector):
            start_by_value.setdefault(vector, net)

    def settle(vector, start_nets_, new_nets_, combine):
        """Equal random values decide only where they tell functions apart; below that, every input
        pattern is tried where the cones start from few enough leaves."""
        if informative(vector):
            return True
        if all(start.signature(a) == new.signature(b) for a, b in zip(start_nets_, new_nets_)):
            return True
        leaves = set()
        for net in start_nets_:
            leaves |= start.leaves(net)
        for net in new_nets_:
            leaves |= new.leaves(net)
        leaves = {leaf for leaf in leaves if leaf[0] != "const"}
        if len(leaves) > EXHAUSTIVE_LEAVES:
            return False
        patterns, mask = exhaustive_patterns(leaves)
        before = combine([start.value(n, patterns, mask) for n in start_nets_], mask)
        after = combine([new.value(n, patterns, mask) for n in new_nets_], mask)
        return before == after

    def same_function(start_net, new_net):
        vector = start.value(start_net)
        if vector != new.value(new_net):
            return False
        return settle(vector, [start_net], [new_net], lambda values, mask: values[0])

    start_registers = {REGISTER_SUFFIX.sub("", c): c for c in start.cells if start.kind(c) == "register"}
    new_registers = {REGISTER_SUFFIX.sub("", c): c for c in new.cells if new.kind(c) == "register"}

    # CHANGED ENDPOINTS
    start_points = start.endpoints()
    new_points = new.endpoints()
    # A register's data is judged with its clock enable, as the value it takes at a clock edge
    def enable_net(netlist, cell):
        """The enable of the clock gate ahead of a register, through the clock tree's buffers."""
        net = netlist.cells[cell]["pins"].get("CLK")
        while net in netlist.driver:
            driver = netlist.driver[net][0]
            if netlist.kind(driver) == "gate":
                return netlist.cells[driver]["pins"]["GATE"], driver
            if not BUFFER.match(netlist.cells[driver]["master"]):
                sys.exit("register %s is clocked through %s" % (cell, driver))
            net = netlist.inputs(driver)[0][1]
        return None, None

    def state_nets(netlist, cell):
        enable, _ = enable_net(netlist, cell)
        pins = netlist.cells[cell]["pins"]
        return [pins["D"]] if enable is None else [pins["D"], enable, pins["Q"]]

    def next_state(values, mask):
        if len(values) == 1:
            return values[0]
        data, gate, held = values
        return (gate & data) | ((mask ^ gate) & held)

    changed = []
    state_changed = set()
    for key, net in sorted(new_points.items()):
        if key in start_points:
            if key[0] == "register" and key[2] == "D":
                start_state = state_nets(start, start_registers[key[1]])
                new_state = state_nets(new, new_registers[key[1]])
                before = next_state([start.value(n) for n in start_state], MASK)
                after = next_state([new.value(n) for n in new_state], MASK)
                if before == after and settle(before, start_state, new_state, next_state):
                    continue
                state_changed.add(key[1])
                if same_function(start_points[key], net):
                    continue
            elif same_function(start_points[key], net):
                continue
        changed.append(key)
    changed_registers = state_changed | {k[1] for k in changed if k[0] == "register" and k[2] == "D"}
    removed_registers = sorted(set(start_registers) - set(new_registers))
    added_registers = sorted(set(new_registers) - set(start_registers))
    removed_points = sorted(k for k in start_points if k not in new_points and k[1] not in removed_registers)

    # CLOCKS
    # A changed register whose clock enable changed hangs on a gate of the start layout with the new
    # enable, else its gate's enable is rewired when all of that gate's registers move together, else
    # it gets a new gate

    start_gates = {}
    start_gate_members = defaultdict(set)
    for base, cell in start_registers.items():
        enable, gate = enable_net(start, cell)
        if gate:
            start_gates[gate] = enable
            start_gate_members[gate].add(base)
    new_gate_members = defaultdict(set)
    for base, cell in new_registers.items():
        enable, gate = enable_net(new, cell)
        if gate:
            new_gate_members[gate].add(base)

    def start_gate_with(enable):
        for gate, start_enable in sorted(start_gates.items()):
            if same_function(start_enable, enable):
                return gate
        return None

    clock_actions = []      # registers to hang on another gate's tree
    gate_enables = []       # start gates whose enable is rewired
    new_gates = []          # gates to create
    for new_gate, members in sorted(new_gate_members.items()):
        enable = new.cells[new_gate]["pins"]["GATE"]
        moved = []
        for base in sorted(members):
            if base in start_registers and base not in changed_registers:
                continue
            if base in start_registers:
                start_enable, _ = enable_net(start, start_registers[base])
                if start_enable is not None and same_function(start_enable, enable):
                    continue
            moved.append(base)
        if not moved:
            continue
        target = start_gate_with(enable)
        if target is not None:
            clock_actions += [{"register": b, "gate": target} for b in moved]
            continue
        old_gates = {enable_net(start, start_registers[b])[1] for b in moved if b in start_registers}
        if len(old_gates) == 1 and None not in old_gates:
            old_gate = old_gates.pop()
            if start_gate_members[old_gate] <= set(moved):
                gate_enables.append({"gate": old_gate, "enable": enable})
                clock_actions += [{"register": b, "gate": old_gate} for b in moved if b not in start_registers]
                continue
        name = "%s_%s" % (args.prefix, new_gate.replace("$", "_"))
        new_gates.append({"name": name, "enable": enable})
        clock_actions += [{"register": b, "gate": name} for b in moved]

    # Registers on the free clock that were gated, and new ones
    for base, cell in sorted(new_registers.items()):
        enable, gate = enable_net(new, cell)
        if gate is not None:
            continue
        if base not in start_registers or (base in changed_registers and enable_net(start, start_registers[base])[1] is not None):
            clock_actions.append({"register": base, "gate": None, "port": new.cells[cell]["pins"]["CLK"]})

    # CONES
    # Copy backwards from each changed endpoint and rewired enable, stopping at nets that the start
    # layout has
    nets = {}
    cells = []
    copied = set()

    def reference(net):
        if net in nets:
            return nets[net]
        signature = new.signature(net)
        if signature[0] == "const":
            nets[net] = {"kind": "const", "value": signature[1]}
        elif signature[0] == "port":
            nets[net] = {"kind": "port", "name": signature[1]}
        elif informative(new.value(net)) and new.value(net) in start_by_value:
            nets[net] = {"kind": "start", "name": start_by_value[new.value(net)]}
        elif signature in start_nets:
            nets[net] = {"kind": "start", "name": start_nets[signature]}
        elif signature[0] == "register" and signature[1] in added_registers:
            nets[net] = {"kind": "new", "name": "%s_%s" % (args.prefix, net), "register": signature[1]}
        elif signature[0] == "logic":
            cell, _ = new.driver[net]
            if BUFFER.match(new.cells[cell]["master"]):
                nets[net] = reference(new.inputs(cell)[0][1])
            else:
                nets[net] = {"kind": "new", "name": "%s_%s" % (args.prefix, net)}
                pending.append(cell)
        else:
            sys.exit("no way to take net %s (%s) into the layout" % (net, signature))
        return nets[net]

    pending = []
    patch_pins = []
    for key in changed:
        kind, name, pin = key
        if kind == "register":
            cell = new_registers[name]
            patch_pins.append({"kind": kind, "name": name, "pin": pin, "net": reference(new.cells[cell]["pins"][pin])})
        elif kind == "macro":
            patch_pins.append({"kind": kind, "name": name, "pin": pin, "net": reference(new.cells[name]["pins"][pin])})
        else:
            patch_pins.append({"kind": kind, "name": name, "pin": "", "net": reference(new_points[key])})
    for entry in gate_enables + new_gates:
        entry["enable"] = reference(entry["enable"])

    while pending:
        cell = pending.pop()
        if cell in copied:
            continue
        copied.add(cell)
        master = new.cells[cell]["master"]
        pins = {}
        for pin, net in sorted(new.cells[cell]["pins"].items()):
            if net is None:
                continue
            if pin_direction(directions[master], pin) == "output":
                if net not in nets:
                    nets[net] = {"kind": "new", "name": "%s_%s" % (args.prefix, net)}
                pins[pin] = nets[net]["name"]
            else:
                pins[pin] = reference(net)
        cells.append({"name": "%s_%s" % (args.prefix, cell), "master": master, "pins": pins})

    # New registers: a scan flop each, with its data, reset and clock as the new netlist has them
    registers = []
    for base in added_registers:
        cell = new_registers[base]
        master = new.cells[cell]["master"]
        pins = {}
        for pin, net in sorted(new.cells[cell]["pins"].items()):
            if net is None or pin == "CLK":
                continue
            pins[pin] = reference(net) if pin_direction(directions[master], pin) != "output" else None
        registers.append({"name": cell, "base": base, "master": SCAN_TWIN[master], "pins": pins,
                          "q": nets.get(new.cells[cell]["pins"]["Q"], {"name": None})["name"]})

    plan = {
        "changed_endpoints": ["%s %s %s" % k for k in changed],
        "removed_endpoints": ["%s %s %s" % k for k in removed_points],
        "added_registers": added_registers,
        "removed_registers": removed_registers,
        "patch_pins": patch_pins,
        "cells": cells,
        "registers": registers,
        "clock_actions": clock_actions,
        "gate_enables": gate_enables,
        "new_gates": new_gates,
        "start_register_names": {b: start_registers[b] for b in start_registers
                                 if any(p["name"] == b for p in patch_pins) or any(a["register"] == b for a in clock_actions)},
    }
    json.dump(plan, open(args.plan, "w"), indent=1, sort_keys=True)
    with open(args.plan_tcl, "w") as out:
        out.write("# Generated by scripts/eco_patch.py from the start and the new netlist\n")
        out.write("set plan %s\n" % tcl_word(plan))
    print("eco plan: %d changed endpoints, %d new registers, %d removed registers, %d copied cells, "
          "%d clock moves, %d rewired gate enables, %d new gates"
          % (len(changed), len(added_registers), len(removed_registers), len(cells), len(clock_actions),
             len(gate_enables), len(new_gates)))


if __name__ == "__main__":
    main()
