#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LIMIT = 32
SCOPE = ["g_stage[*].u_stage.*", "u_stage[*].*"]
REGISTER = re.compile(r"^sg13g2_s?df")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
NOT_A_LOAD = re.compile(r"^sg13g2_(antennanp|sighold)$")

TOKEN = re.compile(r"""\s*(?:
    //[^\n]* | /\*.*?\*/ | \(\*.*?\*\)
  | (\\\S+ | \d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+ | \d+ | [A-Za-z_][A-Za-z0-9_$]* | [()\[\]{},;:=.\#])
  | (\S))""", re.X | re.S)


class NetlistError(Exception):
    pass


class Parser:
    def __init__(self, text):
        self.text = text
        pairs = TOKEN.findall(text)
        self.values = [value for value, _ in pairs if value]
        self.values.extend([None] * 8)
        self.at = 0
        if any(bad for _, bad in pairs):
            for match in TOKEN.finditer(text):
                if match.group(2):
                    line = text.count("\n", 0, match.end()) + 1
                    raise NetlistError("line %d: unexpected character %r" % (line, match.group(2)))

    def fail(self, message):
        count = 0
        for match in TOKEN.finditer(self.text):
            if match.group(1):
                if count == self.at:
                    line = self.text.count("\n", 0, match.end()) + 1
                    raise NetlistError("line %d: %s" % (line, message))
                count += 1
        raise NetlistError("at the end: %s" % message)

    def peek(self):
        return self.values[self.at]

    def take(self, expected=None):
        value = self.values[self.at]
        if value is None:
            self.fail("file ends early")
        if expected is not None and value != expected:
            self.fail("expected %r, found %r" % (expected, value))
        self.at += 1
        return value

    def identifier(self):
        value = self.take()
        if value[0] == "\\":
            return value[1:]
        if not (value[0].isalpha() or value[0] == "_"):
            self.fail("expected a name, found %r" % value)
        return value

    def integer(self):
        value = self.take()
        if not value.isdigit():
            self.fail("expected a number, found %r" % value)
        return int(value)

    def skip_balanced(self):
        depth = 0
        while True:
            value = self.take()
            depth += value == "("
            depth -= value == ")"
            if depth == 0:
                return


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.aliases = []

    def declare(self, name, bits, direction=None):
        if bits is not None:
            self.ranges[name] = bits
        if direction:
            self.directions[name] = direction

    def bits_of(self, name, index=None, low=None):
        if index is None:
            if name in self.ranges:
                msb, lsb = self.ranges[name]
                step = -1 if msb >= lsb else 1
                return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
            return [name]
        if low is None:
            return ["%s[%d]" % (name, index)]
        step = -1 if index >= low else 1
        return ["%s[%d]" % (name, i) for i in range(index, low + step, step)]


def parse_range(parser):
    if parser.peek() != "[":
        return None
    parser.take("[")
    msb = parser.integer()
    parser.take(":")
    lsb = parser.integer()
    parser.take("]")
    return msb, lsb


def parse_expression(parser, module):
    if parser.peek() == "{":
        parser.take("{")
        bits = []
        while True:
            bits.extend(parse_expression(parser, module))
            if parser.peek() == ",":
                parser.take(",")
                continue
            parser.take("}")
            return bits
    value = parser.peek()
    if value is not None and (value[0].isdigit() or value[0] == "'"):
        parser.take()
        width = re.match(r"(\d*)'", value)
        return [None] * (int(width.group(1)) if width and width.group(1) else 1)
    name = parser.identifier()
    if parser.peek() == "[":
        parser.take("[")
        index = parser.integer()
        low = None
        if parser.peek() == ":":
            parser.take(":")
            low = parser.integer()
        parser.take("]")
        return module.bits_of(name, index, low)
    return module.bits_of(name)


def parse_declaration(parser, module, keyword):
    direction = keyword if keyword in ("input", "output", "inout") else None
    while parser.peek() in ("wire", "reg", "logic", "tri", "signed"):
        parser.take()
    bits = parse_range(parser)
    while True:
        module.declare(parser.identifier(), bits, direction)
        if parser.peek() == ",":
            parser.take(",")
            if parser.peek() in ("input", "output", "inout"):
                return
            continue
        return


def parse_header(parser, module):
    if parser.peek() == "#":
        parser.take("#")
        parser.skip_balanced()
    if parser.peek() == "(":
        parser.take("(")
        while parser.peek() != ")":
            word = parser.peek()
            if word in ("input", "output", "inout"):
                parser.take()
                parse_declaration(parser, module, word)
            else:
                parser.identifier()
                if parser.peek() == ",":
                    parser.take(",")
        parser.take(")")
    parser.take(";")


def parse_instance(parser, module, master):
    if parser.peek() == "#":
        parser.take("#")
        parser.skip_balanced()
    name = parser.identifier()
    parser.take("(")
    pins = []
    values = parser.values
    ranges = module.ranges
    while parser.peek() != ")":
        # Plain scalar nets take a shortcut, which keeps a large netlist to seconds
        at = parser.at
        net = values[at + 3]
        if net is not None and net[0] == "\\":
            net = net[1:]
        elif net is not None and not (net[0].isalpha() or net[0] == "_"):
            net = None
        if (net is not None and values[at] == "." and values[at + 2] == "(" and values[at + 4] == ")"
                and values[at + 1][0] != "\\" and net not in ranges):
            pins.append((values[at + 1], [net]))
            parser.at = at + 5
            if values[parser.at] == ",":
                parser.at += 1
            continue
        if parser.peek() is None:
            parser.fail("file ends inside instance %s" % name)
        if parser.peek() != ".":
            parser.fail("instance %s connects by position" % name)
        parser.take(".")
        pin = parser.identifier()
        parser.take("(")
        bits = [] if parser.peek() == ")" else parse_expression(parser, module)
        parser.take(")")
        pins.append((pin, bits))
        if parser.peek() == ",":
            parser.take(",")
    parser.take(")")
    parser.take(";")
    module.instances.append((name, master, pins))


def parse_netlist(text):
    parser = Parser(text)
    modules = {}
    while parser.peek() is not None:
        parser.take("module")
        module = Module(parser.identifier())
        modules[module.name] = module
        parse_header(parser, module)
        while parser.peek() != "endmodule":
            word = parser.peek()
            if word is None:
                parser.fail("module %s has no endmodule" % module.name)
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                parser.take()
                parse_declaration(parser, module, word)
                parser.take(";")
            elif word == "assign":
                parser.take()
                while True:
                    left = parse_expression(parser, module)
                    parser.take("=")
                    right = parse_expression(parser, module)
                    if len(left) != len(right):
                        parser.fail("assign of %d bits from %d" % (len(left), len(right)))
                    module.aliases.extend(zip(left, right))
                    if parser.peek() != ",":
                        break
                    parser.take(",")
                parser.take(";")
            elif word[0] == "\\" or word[0].isalpha() or word[0] == "_":
                parse_instance(parser, module, parser.identifier())
            else:
                parser.fail("statement starting with %r is not read" % word)
        parser.take("endmodule")
    return modules


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def def_section(text, name):
    start = re.search(r"^\s*%s\s+\d+\s*;" % name, text, re.M)
    if not start:
        raise NetlistError("no %s section" % name)
    end = re.search(r"^\s*END\s+%s\b" % name, text[start.end():], re.M)
    if not end:
        raise NetlistError("%s section has no end" % name)
    return text[start.end():start.end() + end.start()]


def parse_def(text, top):
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not design or design.group(1) != top:
        raise NetlistError("the DEF holds no design %s" % top)
    module = Module(top)
    names = {}
    for record in def_section(text, "COMPONENTS").split(";")[:-1]:
        words = record.split()
        if len(words) < 3 or words[0] != "-":
            raise NetlistError("component record not read: %s" % record.strip()[:80])
        names[words[1]] = len(module.instances)
        module.instances.append((unescape(words[1]), words[2], []))
    for record in def_section(text, "PINS").split(";")[:-1]:
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", record)
        if not match:
            raise NetlistError("pin record not read: %s" % record.strip()[:80])
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", record)
        port = unescape(match.group(1))
        module.directions[port] = direction.group(1).lower() if direction else "input"
        module.aliases.append((port, unescape(match.group(2))))
    for record in def_section(text, "NETS").split(";")[:-1]:
        match = re.match(r"\s*-\s+(\S+)", record)
        if not match:
            raise NetlistError("net record not read: %s" % record.strip()[:80])
        net = unescape(match.group(1))
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0]):
            if instance == "PIN":
                continue
            if instance not in names:
                raise NetlistError("net %s names no component %s" % (net, instance))
            module.instances[names[instance]][2].append((unescape(pin), [net]))
    return {top: module}


def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        direction = use = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {}
            elif master and words[0] == "PIN":
                pin = words[1]
                direction = use = None
            elif master and pin and words[0] == "DIRECTION":
                direction = words[1]
            elif master and pin and words[0] == "USE":
                use = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        base = re.sub(r"\[\d+\]$", "", pin)
                        entry = masters[master].setdefault(base, [direction or "INPUT", 0])
                        entry[1] += 1
                    pin = None
                elif words[1] == master:
                    master = None
    return masters


def pattern_of(text):
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--top", default="nuc")
    parser.add_argument("--scope", nargs="+", default=SCOPE)
    parser.add_argument("--limit", type=int, default=LIMIT)
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()

    # READ
    try:
        text = Path(args.netlist).read_text()
        modules = parse_def(text, args.top) if args.netlist.endswith(".def") else parse_netlist(text)
        masters = read_lef(args.lef)
    except (OSError, NetlistError) as error:
        print("fanout check: FAIL, input not read: %s" % error)
        return 1
    if args.top not in modules:
        print("fanout check: FAIL, no module %s in %s" % (args.top, args.netlist))
        return 1
    top = modules[args.top]
    problems = []
    for name, master, _ in top.instances:
        if master in modules:
            problems.append("instance %s of %s is a module of the netlist, which this check does not flatten" % (name, master))
        elif master not in masters:
            problems.append("instance %s has no LEF master %s" % (name, master))
    if problems:
        print("\n".join("FAIL " + p for p in problems[:10]))
        print("fanout check: FAIL, %d instances not understood" % len(problems))
        return 1

    # NETS
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    for left, right in top.aliases:
        if left is not None and right is not None:
            a, b = root(left), root(right)
            if a != b:
                parent[a] = b

    loads = {}
    outputs = {}
    for index, (name, master, pins) in enumerate(top.instances):
        cell = masters[master]
        for pin, bits in pins:
            bus_bit = re.match(r"(.+)\[(\d+)\]$", pin)
            if pin in cell:
                direction, width = cell[pin]
            elif bus_bit and bus_bit.group(1) in cell:
                direction, width = cell[bus_bit.group(1)][0], 1
            else:
                problems.append("instance %s: %s has no pin %s" % (name, master, pin))
                continue
            if not bits:
                continue
            if len(bits) != width:
                problems.append("instance %s: pin %s of %s has %d bits, its connection %d" % (name, pin, master, width, len(bits)))
                continue
            for net in bits:
                if net is None:
                    continue
                net = root(net)
                if direction.startswith("OUTPUT"):
                    outputs[(index, pin)] = net
                else:
                    loads.setdefault(net, []).append(index)
    for port, direction in top.directions.items():
        if direction == "output":
            for net in top.bits_of(port):
                loads.setdefault(root(net), []).append(None)
    if problems:
        print("\n".join("FAIL " + p for p in problems[:10]))
        print("fanout check: FAIL, %d connections not understood" % len(problems))
        return 1

    # COUNT
    def count(start):
        total = 0
        buffers = 0
        seen = {start}
        stack = [start]
        while stack:
            for index in loads.get(stack.pop(), []):
                if index is None:
                    total += 1
                    continue
                master = top.instances[index][1]
                if NOT_A_LOAD.match(master):
                    continue
                if PASS_THROUGH.match(master):
                    buffers += 1
                    for out_pin in ("X", "Y"):
                        net = outputs.get((index, out_pin))
                        if net is not None and net not in seen:
                            seen.add(net)
                            stack.append(net)
                    continue
                total += 1
        return total, buffers

    scopes = [pattern_of(s) for s in args.scope]
    inside = []
    outside = []
    for index, (name, master, _) in enumerate(top.instances):
        if not REGISTER.match(master):
            continue
        total = 0
        buffers = 0
        for pin in ("Q", "Q_N"):
            net = outputs.get((index, pin))
            if net is not None:
                loaded, passed = count(net)
                total += loaded
                buffers += passed
        entry = (total, buffers, name, master)
        (inside if any(s.match(name) for s in scopes) else outside).append(entry)

    # REPORT
    if not inside:
        print("fanout check: FAIL, no register matches %s" % " ".join(args.scope))
        return 1
    inside.sort(reverse=True)
    outside.sort(reverse=True)
    over = [e for e in inside if e[0] > args.limit]
    print("%5s %7s  %-24s %s" % ("loads", "buffers", "cell", "register"))
    for total, buffers, name, master in inside[:args.worst]:
        print("%5d %7d  %-24s %s" % (total, buffers, master, name))
    print("%d registers in %s, worst %d loads, %d over %d"
          % (len(inside), " ".join(args.scope), inside[0][0], len(over), args.limit))
    if outside:
        print("outside that scope (not judged): %d registers, worst %d loads at %s"
              % (len(outside), outside[0][0], outside[0][2]))
    print("fanout check: %s" % ("FAIL" if over else "PASS"))
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
