#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

COMBINATIONAL = {"", "combinational", "combinational_rise", "combinational_fall", "three_state_enable",
                 "three_state_disable", "three_state_enable_rise", "three_state_enable_fall",
                 "three_state_disable_rise", "three_state_disable_fall"}
SETUP = {"setup_rising", "setup_falling"}
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
BIT_NAME = re.compile(r"^(.*)\[(\d+)\]$")


class Report:
    def __init__(self):
        self.lines = []
        self.faults = 0

    def note(self, text):
        self.lines.append(text)

    def check(self, ok, text, details=()):
        details = list(details)
        self.lines.append("%s  %s" % ("PASS" if ok else "FAIL", text))
        if not ok and len(details) > 20:
            self.lines.append("      first 20 of %d:" % len(details))
        for detail in details[:20]:
            self.lines.append("      %s" % detail)
        if not ok:
            self.faults += 1


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [g for g in self.groups if g.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|\\\s*\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def read_liberty(path):
    tokens = [t for t in LIBERTY_TOKEN.findall(Path(path).read_text())
              if not t.startswith("/*") and not t.startswith("\\")]
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def parse_body(group):
        nonlocal position
        while position < len(tokens):
            word = tokens[position]
            if word == "}":
                position += 1
                return group
            position += 1
            if tokens[position] == ":":
                group.attrs[word] = value(tokens[position + 1])
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(value(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(parse_body(Group(word, args)))
                else:
                    group.attrs.setdefault(word, []).append(args)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ValueError("%s: cannot read near '%s'" % (path, word))
        return group

    try:
        root = parse_body(Group("file", []))
    except IndexError:
        raise ValueError("%s ends inside a group" % path)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError("%s: expected one library group" % path)
    return libraries[0]


def liberty_pins(cell):
    # Pins of a cell, bus members included, as {name: group}; a bus without member groups stands for its bits
    pins = {}
    for pin in cell.find("pin"):
        for name in pin.args:
            pins[name] = pin
    for bus in cell.find("bus"):
        members = bus.find("pin")
        if not members:
            for name in bus.args:
                pins[name] = bus
        for pin in members:
            for name in pin.args:
                pins[name] = pin
    return pins


def table(group):
    rows = [[float(v) for v in row.split(",")] for row in group.attrs["values"][0]]
    return rows


def timing_arcs(pin):
    for timing in pin.find("timing"):
        yield timing.attrs.get("related_pin", ""), timing.attrs.get("timing_type", ""), timing


def the_cell(library, path):
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError("%s: expected one cell, found %d" % (path, len(cells)))
    return cells[0]


# PORT LISTS
def bus_ports(bits):
    # {bit or port name: direction} to {port: (direction, width)}
    ports = {}
    for name, direction in bits.items():
        match = BIT_NAME.match(name)
        base = match.group(1) if match else name
        old = ports.get(base, (direction, 0))
        ports[base] = (old[0] if old[0] == direction else "mixed", old[1] + 1)
    return ports


def read_lef(path):
    macro = None
    size = None
    pins = {}
    shapes = defaultdict(list)
    obstructions = defaultdict(list)
    pin = None
    layer = None
    in_obs = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            if macro:
                raise ValueError("%s: more than one macro" % path)
            macro = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL"}
        elif words[0] == "DIRECTION" and pin:
            pins[pin]["direction"] = DIRECTIONS[words[1]]
        elif words[0] == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(v) for v in words[1:5])
            if in_obs:
                obstructions[layer].append(rect)
            elif pin:
                shapes[pin].append((layer, rect))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
    return macro, size, pins, shapes, obstructions


def read_def(path):
    # Die, pins and components of a DEF, without its wiring
    die = None
    units = None
    pins = {}
    components = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.match(r"^-?\d+(\.\d+)?$", w)]
                die = tuple(numbers[:4])
                continue
            if words[0] == "UNITS":
                units = float(words[3])
                continue
            if words[0] in ("PINS", "COMPONENTS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] in ("NETS", "SPECIALNETS") and pins and components:
                    break
                continue
            statement += words
            if not line.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                components[statement[1].replace("\\", "")] = statement[2]
            else:
                name = statement[1]
                fields = " ".join(statement)
                direction = re.search(r"\+ DIRECTION (\w+)", fields)
                use = re.search(r"\+ USE (\w+)", fields)
                placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", fields)
                layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", fields)
                pins[name] = {"direction": DIRECTIONS[direction.group(1)] if direction else None,
                              "use": use.group(1) if use else "SIGNAL",
                              "placed": (int(placed.group(1)), int(placed.group(2)), placed.group(3)) if placed else None,
                              "layers": [(l[0], tuple(int(v) for v in l[1:])) for l in layers]}
            statement = []
    if not die or not units or not pins or not components:
        raise ValueError("%s: no die, units, pins or components" % path)
    return die, units, pins, components


def def_pin_shapes(pin, units):
    # Absolute rectangles of a pin placed in orientation N, in microns
    x, y, orient = pin["placed"]
    if orient != "N":
        raise ValueError("pin orientation %s is not read" % orient)
    return [(layer, ((x + r[0]) / units, (y + r[1]) / units, (x + r[2]) / units, (y + r[3]) / units))
            for layer, r in pin["layers"]]


VERILOG_NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise ValueError("%s: no module" % path)
    body = module.group(3)
    ports = {}
    for kind, msb, lsb, names in re.findall(r"\b(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body):
        for name in names.split(","):
            name = clean(name.strip())
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            ports[name] = (kind, width, int(msb) if msb else None, int(lsb) if lsb else None)
    aliases = [(clean(a), clean(b)) for a, b in re.findall(r"\bassign\s+(%s)\s*=\s*(%s)\s*;" % (VERILOG_NAME, VERILOG_NAME), body)]
    instances = {}
    statement = re.compile(r"(%s)\s+(%s)\s*\((.*?)\)\s*;" % (VERILOG_NAME, VERILOG_NAME), re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
    for master, name, pins in statement.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        nets = {}
        for pin, net in connection.findall(pins):
            if net.startswith("{"):
                parts = [clean(p.strip()) for p in net[1:-1].split(",")]
                nets[pin] = parts
            elif net:
                nets[pin] = clean(net)
        instances[clean(name)] = (master, nets)
    return ports, aliases, instances


# CELL LIBRARIES
def read_cells(paths):
    # For each master: pin directions, setup-checked pins and the inputs that reach each output
    cells = {}
    for path in paths:
        for cell in read_liberty(path).find("cell"):
            pins = liberty_pins(cell)
            direction = {name: pin.attrs.get("direction", "") for name, pin in pins.items()}
            checked = set()
            through = defaultdict(set)
            for name, pin in pins.items():
                for related, kind, _ in timing_arcs(pin):
                    if kind in SETUP:
                        checked.add(name)
                    elif kind in COMBINATIONAL:
                        for source in related.split():
                            through[source].add(name)
            cells[cell.name()] = (direction, checked, through)
    return cells


def registered_inputs(ports, aliases, instances, cells, constant):
    # Inputs whose value reaches a setup-checked pin of a register, latch, clock gate or SRAM through logic
    loads = defaultdict(list)
    for name, (master, nets) in instances.items():
        if master not in cells:
            raise ValueError("no library cell %s (instance %s)" % (master, name))
        for pin, net in nets.items():
            bits = net if isinstance(net, list) else [net]
            if len(bits) > 1:
                width = len(bits)
                bits = [(b, "%s[%d]" % (pin, width - 1 - i)) for i, b in enumerate(bits)]
            else:
                bits = [(bits[0], pin)]
            for bit, pin_name in bits:
                loads[bit].append((name, master, pin_name))
    joined = defaultdict(set)
    for a, b in aliases:
        joined[a].add(b)
        joined[b].add(a)

    found = set()
    for port, (kind, width, msb, lsb) in ports.items():
        if kind != "input" or port in constant:
            continue
        bits = [port] if msb is None else ["%s[%d]" % (port, i) for i in range(min(msb, lsb), max(msb, lsb) + 1)]
        for bit in bits:
            seen = {bit}
            queue = deque([bit])
            while queue and bit not in found:
                net = queue.popleft()
                for other in joined[net]:
                    if other not in seen:
                        seen.add(other)
                        queue.append(other)
                for instance, master, pin in loads[net]:
                    direction, checked, through = cells[master]
                    if pin not in direction and BIT_NAME.match(pin):
                        pin = BIT_NAME.match(pin).group(1)
                    if pin in checked:
                        found.add(bit)
                        break
                    for output in through.get(pin, ()):
                        out_net = instances[instance][1].get(output)
                        if isinstance(out_net, str) and out_net not in seen:
                            seen.add(out_net)
                            queue.append(out_net)
    return found


def case_analysis_ports(sdc_path):
    names = set()
    for line in Path(sdc_path).read_text().splitlines():
        match = re.match(r"\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^}\]]+)\}?\]", line)
        if match:
            names.update(match.group(1).split())
    return names


# ARC TABLES
def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    i = 0
    while i < len(axis) - 2 and value > axis[i + 1]:
        i += 1
    return i, i + 1, (value - axis[i]) / (axis[i + 1] - axis[i])


def lookup(library, group, first, second):
    # Bilinear value of a delay table at input slew first and load second
    values = table(group)
    if group.args[0] == "scalar":
        return values[0][0]
    template = {t.name(): t for t in library.find("lu_table_template")}[group.args[0]]
    point = {"input_net_transition": first, "total_output_net_capacitance": second}
    axes = []
    for number in ("1", "2"):
        source = group.attrs.get("index_" + number) or template.attrs.get("index_" + number)
        if source:
            axes.append(([float(v) for v in source[0][0].split(",")], point[template.attrs["variable_" + number]]))
    if len(axes) == 1:
        i, j, t = interpolate(*axes[0])
        row = values[0] if len(values) == 1 else [r[0] for r in values]
        return row[i] + t * (row[j] - row[i])
    i, j, t = interpolate(*axes[0])
    k, l, u = interpolate(*axes[1])
    low = values[i][k] + u * (values[i][l] - values[i][k])
    high = values[j][k] + u * (values[j][l] - values[j][k])
    return low + t * (high - low)


def output_arcs(library, cell):
    # {(pin, clock, kind, early): {table: group}} for each clock-to-output arc
    arcs = {}
    for name, pin in liberty_pins(cell).items():
        if pin.attrs.get("direction") != "output":
            continue
        for related, kind, timing in timing_arcs(pin):
            if kind in ("rising_edge", "falling_edge"):
                key = (name, related, kind, "sdf_cond" in timing.attrs)
                arcs[key] = {g.kind: g for g in timing.groups if g.kind in ("cell_rise", "cell_fall")}
    return arcs


def setup_inputs(cell):
    return {name for name, pin in liberty_pins(cell).items()
            if any(kind in SETUP for _, kind, _ in timing_arcs(pin))}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--slow", required=True, help="Liberty view of the slow corner")
    parser.add_argument("--fast", required=True, help="Liberty view of the fast corner")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--plan", required=True, help="floorplan.json of the floorplan script")
    parser.add_argument("--sdc", required=True, help="functional constraints, for the ports under case analysis")
    parser.add_argument("--cell-lib", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        run_checks(args, report)
    except (OSError, ValueError, KeyError, IndexError) as error:
        report.check(False, "views could not be read: %s" % error)

    report.note("%s: %d fault(s)" % ("views differ" if report.faults else "views agree", report.faults))
    Path(args.report).write_text("\n".join(report.lines) + "\n")
    failing = False
    for line in report.lines:
        if not line.startswith("      "):
            failing = line.startswith("FAIL")
        if failing:
            print(line)
    print(report.lines[-1])
    sys.exit(1 if report.faults else 0)


def run_checks(args, report):
    macro, size, lef_pins, lef_shapes, obstructions = read_lef(args.lef)
    die, units, def_pins, components = read_def(args.def_path)
    slow = read_liberty(args.slow)
    fast = read_liberty(args.fast)
    slow_cell = the_cell(slow, args.slow)
    fast_cell = the_cell(fast, args.fast)
    net_ports, aliases, instances = read_netlist(args.netlist)

    # PORTS
    views = {
        "LEF": bus_ports({n: p["direction"] for n, p in lef_pins.items() if p["use"] not in ("POWER", "GROUND")}),
        "DEF": bus_ports({n: p["direction"] for n, p in def_pins.items() if p["use"] not in ("POWER", "GROUND")}),
        "slow Liberty": bus_ports({n: p.attrs.get("direction") for n, p in liberty_pins(slow_cell).items()}),
        "fast Liberty": bus_ports({n: p.attrs.get("direction") for n, p in liberty_pins(fast_cell).items()}),
        "netlist": {n: (k, w) for n, (k, w, _, _) in net_ports.items()},
    }
    reference = views["netlist"]
    report.note("ports: %d in the netlist, %d bits" % (len(reference), sum(w for _, w in reference.values())))
    for view, ports in views.items():
        if view == "netlist":
            continue
        faults = ["%s: %s in the netlist, %s in the %s" % (n, reference.get(n), ports.get(n), view)
                  for n in sorted(set(reference) | set(ports)) if reference.get(n) != ports.get(n)]
        report.check(not faults, "%s has the netlist's ports, directions and bus widths" % view, faults)

    for bus in slow_cell.find("bus") + fast_cell.find("bus"):
        name = bus.name()
        width = len(bus.find("pin"))
        if reference.get(name, (None, None))[1] != width:
            report.check(False, "Liberty bus %s has %d bits" % (name, width))

    # OUTLINE AND PINS
    die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    report.check(macro == "nuc" and size is not None and all(abs(a - b) < 1e-6 for a, b in zip(size, die_size)),
                 "LEF macro %s is %s um, the die %.3f x %.3f um" % (macro, size, *die_size))

    faults = []
    for name, pin in def_pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        expected = sorted(def_pin_shapes(pin, units))
        drawn = sorted(lef_shapes.get(name, []))
        if len(expected) != len(drawn) or any(a[0] != b[0] or any(abs(x - y) > 1e-6 for x, y in zip(a[1], b[1]))
                                              for a, b in zip(expected, drawn)):
            faults.append("%s: %s in the DEF, %s in the LEF" % (name, expected, drawn))
    report.check(not faults, "every signal pin has the DEF's layer and rectangle in the LEF", faults)

    for supply in ("VDD", "VSS"):
        layers = {layer for layer, _ in lef_shapes.get(supply, [])}
        report.check(lef_pins.get(supply, {}).get("use") in ("POWER", "GROUND") and layers == {"TopMetal1"},
                     "supply pin %s is on TopMetal1 alone (%d shapes)" % (supply, len(lef_shapes.get(supply, []))))
    closed = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
    report.check(all(obstructions.get(layer) for layer in closed) and "TopMetal2" not in obstructions,
                 "obstructions on %s, none on TopMetal2" % ", ".join(closed),
                 ["%s: %d rectangles" % (layer, len(obstructions.get(layer, []))) for layer in closed + ["TopMetal2"]])

    with open(args.pins) as stream:
        rows = list(csv.DictReader(line for line in stream if not line.startswith("#")))
    faults = []
    for row in rows:
        pin = def_pins.get(row["port"])
        if not pin:
            faults.append("%s is not a port of the DEF" % row["port"])
            continue
        layer, rect = def_pin_shapes(pin, units)[0]
        centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        if (row["layer"], row["direction"]) != (layer, pin["direction"]) or \
                abs(float(row["x_um"]) - centre[0]) > 1e-3 or abs(float(row["y_um"]) - centre[1]) > 1e-3:
            faults.append("%s: %s in the list, %s %s %s in the DEF" % (row["port"], row, layer, pin["direction"], centre))
    signal = {n for n, p in def_pins.items() if p["use"] not in ("POWER", "GROUND")}
    missing = sorted(signal - {row["port"] for row in rows})
    faults += ["%s is missing from the list" % n for n in missing]
    report.check(bool(rows) and not faults, "pin list holds every signal port of the DEF with its layer and centre (%d rows)"
                 % len(rows), faults)

    plan = {pin["name"]: pin for pin in json.loads(Path(args.plan).read_text())["pins"]}
    faults = []
    for row in rows:
        planned = plan.get(row["port"])
        if not planned or (planned["side"], planned["layer"]) != (row["side"], row["layer"]) or \
                abs(planned["x"] - float(row["x_um"])) > 1e-3 or abs(planned["y"] - float(row["y_um"])) > 1e-3:
            faults.append("%s: %s %s %s %s in the layout, planned %s" % (row["port"], row["side"], row["layer"],
                                                                        row["x_um"], row["y_um"], planned))
    faults += ["%s is planned but not in the layout" % n for n in sorted(set(plan) - {row["port"] for row in rows})]
    report.check(not faults, "every pin lies where the floorplan planned it, on its side and layer", faults)

    # NETLIST AGAINST DEF
    logical = {name for name, master in components.items() if name in instances}
    extra = sorted(set(instances) - set(components))
    left_out = sorted(set(components) - set(instances))
    left_masters = defaultdict(int)
    for name in left_out:
        left_masters[components[name]] += 1
    report.check(not extra, "every netlist instance is placed in the DEF (%d instances)" % len(logical), extra)
    report.note("DEF components left out of the netlist: %s" % dict(sorted(left_masters.items())))
    cells = read_cells(args.cell_lib)
    physical = [m for m in left_masters if m in cells and any(d == "output" for d in cells[m][0].values())]
    report.check(not physical, "the DEF components left out of the netlist drive nothing", physical)

    # CLOCK TO OUTPUT
    slow_arcs = output_arcs(slow, slow_cell)
    fast_arcs = output_arcs(fast, fast_cell)
    report.check(bool(slow_arcs) and set(slow_arcs) == set(fast_arcs),
                 "both views have the same %d clock-to-output arcs" % len(slow_arcs),
                 sorted(set(slow_arcs) ^ set(fast_arcs)))
    faults = []
    points = [(slew, load) for slew in (0.0, 0.1, 0.5) for load in (0.005, 0.02, 0.1)]
    worst = {}
    for key in sorted(set(slow_arcs) & set(fast_arcs)):
        for kind in ("cell_rise", "cell_fall"):
            if kind not in slow_arcs[key] or kind not in fast_arcs[key]:
                faults.append("%s %s is missing in one view" % (key, kind))
                continue
            for slew, load in points:
                late = lookup(slow, slow_arcs[key][kind], slew, load)
                early = lookup(fast, fast_arcs[key][kind], slew, load)
                if not early < late:
                    faults.append("%s %s at %.2f ns, %.3f pF: fast %.4f ns, slow %.4f ns" % (key, kind, slew, load, early, late))
                if (slew, load) == (0.0, 0.02):
                    clock = key[1]
                    worst[(clock, "slow")] = max(worst.get((clock, "slow"), 0.0), late)
                    worst[(clock, "fast")] = max(worst.get((clock, "fast"), 0.0), early)
    report.check(not faults, "every clock-to-output arc of the fast view is faster than the slow one's", faults)
    for (clock, corner), value in sorted(worst.items()):
        report.note("longest clock-to-output from %s, %s view, ideal clock edge, 20 fF: %.3f ns" % (clock, corner, value))

    # SETUP ARCS
    constant = case_analysis_ports(args.sdc)
    registered = registered_inputs(net_ports, aliases, instances, cells, constant)
    report.note("inputs that reach a register: %d bits (held by case analysis: %s)" % (len(registered), " ".join(sorted(constant))))
    for view, cell in (("slow", slow_cell), ("fast", fast_cell)):
        checked = setup_inputs(cell)
        missing = sorted(registered - checked)
        report.check(bool(registered) and not missing,
                     "%s view has a setup arc on each registered input (%d inputs with setup arcs)" % (view, len(checked)),
                     missing)


if __name__ == "__main__":
    main()
