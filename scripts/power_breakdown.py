#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_fanout import read_lef  # noqa: E402

REGISTER = re.compile(r"^sg13g2_(s?dfr|dllrq)")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_(\d+)$")
GATE = re.compile(r"^sg13g2_s?lgcp")
SRAM = re.compile(r"^RM_IHPSG13")
DELAY = re.compile(r"^sg13g2_dlygate")
NOT_A_LOAD = re.compile(r"^sg13g2_(antennanp|fill|decap)")
REPAIR = re.compile(r"^(fanout|rebuffer|max_cap|max_length|load_slew|split|input|output|wire)\d*")
GROUP_BINS = [(1, 1), (2, 4), (5, 6), (7, 8), (9, 16), (17, 32), (33, 64), (65, 10**9)]


class DefError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def section(text, name):
    start = re.search(r"^\s*%s\s+\d+\s*;" % name, text, re.M)
    end = re.search(r"^\s*END\s+%s\b" % name, text, re.M)
    if not start or not end:
        raise DefError("no %s section" % name)
    return text[start.end():end.start()]


def read_def(path):
    text = Path(path).read_text()
    cells = {}
    for record in section(text, "COMPONENTS").split(";")[:-1]:
        words = record.split()
        if len(words) < 3 or words[0] != "-":
            raise DefError("component record not read: %s" % record.strip()[:80])
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        x, y = (int(place.group(1)), int(place.group(2))) if place else (None, None)
        cells[unescape(words[1])] = (words[2], x, y)
    nets = {}
    for record in section(text, "NETS").split(";")[:-1]:
        match = re.match(r"\s*-\s+(\S+)", record)
        if not match:
            raise DefError("net record not read: %s" % record.strip()[:80])
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0])
        nets[unescape(match.group(1))] = [(unescape(i), unescape(p)) for i, p in pins]
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    return cells, nets, int(units.group(1)) if units else 1000


def read_power(path):
    power = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        raise DefError("%s: no instance table" % path)
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise DefError("%s: line not read: %s" % (path, line[:80]))
        power[fields[0]] = [float(v) * 1e3 for v in fields[2:]]
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise DefError("%s: no activity read" % path)
    return activity


def unit_of(name):
    parts = name.split(".")
    if parts[0].startswith("g_") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else "(top)"


def table(title, header, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    out = [title, "~" * len(title), "", rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        out.append("  ".join(str(v).ljust(w) for v, w in zip(row, widths)))
    out += [rule, ""]
    return "\n".join(out)


def mw(value):
    return "%.2f" % value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period", type=float, default=9.0)
    parser.add_argument("--slew-limit-sinks", type=int, default=6,
                        help="register clock pins that one gate drives within the slew limit")
    args = parser.parse_args()

    cells, nets, dbu = read_def(args.def_file)
    masters = read_lef(args.lef)
    power = read_power(args.instances)
    activity = read_activity(args.activity)
    missing = [name for name in cells if name not in power and not NOT_A_LOAD.match(cells[name][0])]
    if missing:
        print("error: %d placed cells have no power, such as %s" % (len(missing), missing[0]), file=sys.stderr)
        return 1

    def direction(cell, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        entry = masters.get(cell, {}).get(base)
        if entry is None:
            raise DefError("no LEF pin %s/%s" % (cell, pin))
        return entry[0]

    driver = {}
    loads = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            cell = cells[instance][0]
            if direction(cell, pin) == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    output_net = {}
    for net, (instance, pin) in driver.items():
        output_net.setdefault(instance, net)

    # CLOCK NETWORK
    clock_density = activity.get(args.clock, (2.0 / args.period * 1e9, 0.5))[0]
    buffers = {}     # name: (level, gate or None, loads by kind)
    gates = {}       # name: registers below, buffers below
    register_gate = {}
    srams = []
    other_sinks = collections.Counter()
    queue = collections.deque([(args.clock, 0, None)])
    while queue:
        net, level, gate = queue.popleft()
        for instance, pin in loads.get(net, []):
            cell = cells[instance][0]
            if NOT_A_LOAD.match(cell):
                continue
            if BUFFER.match(cell):
                buffers[instance] = [level + 1, gate, collections.Counter()]
                queue.append((output_net[instance], level + 1, gate))
            elif GATE.match(cell) and pin == "CLK":
                gates[instance] = {"registers": [], "buffers": [], "level": level}
                queue.append((output_net[instance], 0, instance))
            elif REGISTER.match(cell) and pin == "CLK":
                register_gate[instance] = gate
                if gate:
                    gates[gate]["registers"].append(instance)
            elif SRAM.match(cell):
                srams.append(instance)
            else:
                other_sinks[(cell, pin)] += 1
            if net in driver and driver[net][0] in buffers:
                kind = "buffer" if BUFFER.match(cell) else "gate" if GATE.match(cell) else \
                    "register" if REGISTER.match(cell) else "SRAM" if SRAM.match(cell) else "other"
                buffers[driver[net][0]][2][kind] += 1
    for name, (level, gate, _) in buffers.items():
        if gate:
            gates[gate]["buffers"].append(name)

    def total(name):
        return sum(power.get(name, [0, 0, 0, 0])[:3])

    # GROUPS
    groups = collections.OrderedDict((k, 0.0) for k in [
        "registers", "SRAMs", "clock buffers above gates", "clock buffers behind gates", "clock gates",
        "hold buffers", "repair buffers", "logic", "spare cells and ties", "antenna and fill"])
    counts = collections.Counter()
    for name, (cell, _, _) in cells.items():
        if name in buffers:
            group = "clock buffers behind gates" if buffers[name][1] else "clock buffers above gates"
        elif GATE.match(cell):
            group = "clock gates"
        elif name.startswith("eco1_spare") or "tie" in cell:
            group = "spare cells and ties"
        elif REGISTER.match(cell):
            group = "registers"
        elif SRAM.match(cell):
            group = "SRAMs"
        elif DELAY.match(cell) or name.startswith("hold"):
            group = "hold buffers"
        elif BUFFER.match(cell) and REPAIR.match(name):
            group = "repair buffers"
        elif NOT_A_LOAD.match(cell):
            group = "antenna and fill"
        else:
            group = "logic"
        groups[group] += total(name)
        counts[group] += 1
    overall = sum(groups.values())
    out = []
    out.append(table("Power by group", ["group", "cells", "mW", "share"],
                     [[g, counts[g], mw(v), "%.1f%%" % (100 * v / overall)] for g, v in groups.items()]
                     + [["total", sum(counts.values()), mw(overall), "100%"]]))

    # CLOCK BUFFERS BY LEVEL AND SIZE
    rows = []
    by_level = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
    for name, (level, gate, kinds) in buffers.items():
        key = ("behind gate" if gate else "above gates", level, cells[name][0].replace("sg13g2_", ""))
        entry = by_level[key]
        entry[0] += 1
        entry[1] += total(name)
        entry[2].update(kinds)
    for key in sorted(by_level):
        count, value, kinds = by_level[key]
        rows.append([key[0], key[1], key[2], count, mw(value), "%.1f" % (1e3 * value / count),
                     ", ".join("%d %s" % (n, k) for k, n in sorted(kinds.items()))])
    out.append(table("Clock buffers by level and size",
                     ["place", "level", "cell", "count", "mW", "uW each", "loads"], rows))

    # GATES BY GROUP SIZE
    rows = []
    slew_sinks = args.slew_limit_sinks
    for low, high in GROUP_BINS:
        members = [g for g, v in gates.items() if low <= len(v["registers"]) <= high]
        if not members:
            continue
        registers = sum(len(gates[g]["registers"]) for g in members)
        duty = [activity.get(g + ".GCLK", (0, 0))[0] / clock_density for g in members]
        gate_power = sum(total(g) for g in members)
        buffer_power = sum(total(b) for g in members for b in gates[g]["buffers"])
        register_power = sum(total(r) for g in members for r in gates[g]["registers"])
        clones = sum(math.ceil(len(gates[g]["registers"]) / slew_sinks) for g in members)
        rows.append(["%d-%d" % (low, high) if high < 10**9 else ">%d" % (low - 1), len(members), registers,
                     "%.3f" % (sum(duty) / len(duty)), mw(gate_power),
                     sum(len(gates[g]["buffers"]) for g in members), mw(buffer_power), mw(register_power), clones])
    sizes = sorted(len(v["registers"]) for v in gates.values())
    if sizes:
        out.append("%d gates drive %d to %d registers, %d in the middle\n" % (len(sizes), sizes[0], sizes[-1],
                                                                          sizes[len(sizes) // 2]))
    out.append(table("Clock gates by group size", ["registers a gate", "gates", "registers", "mean enable",
                     "gates mW", "buffers behind", "buffers mW", "registers mW",
                     "gates at %d sinks" % slew_sinks], rows))

    # ENABLE RATES
    rows = []
    for low, high in [(0.0, 0.05), (0.05, 0.2), (0.2, 0.5), (0.5, 0.8), (0.8, 0.95), (0.95, 1.01)]:
        members = [g for g in gates if low <= activity.get(g + ".GCLK", (0, 0))[0] / clock_density < high]
        if members:
            rows.append(["%.2f-%.2f" % (low, min(high, 1.0)), len(members),
                         sum(len(gates[g]["registers"]) for g in members),
                         mw(sum(total(g) for g in members)),
                         mw(sum(total(b) for g in members for b in gates[g]["buffers"])),
                         mw(sum(total(r) for g in members for r in gates[g]["registers"]))])
    out.append(table("Clock gates by enable rate on the workload",
                     ["enabled share of clocks", "gates", "registers", "gates mW", "buffers behind mW",
                      "registers mW"], rows))

    # REGISTERS BY UNIT
    rows = []
    units = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name, gate in register_gate.items():
        entry = units[unit_of(name)]
        if gate:
            entry[0] += 1
            entry[1] += total(name)
        else:
            entry[2] += 1
            entry[3] += total(name)
    for unit in sorted(units, key=lambda u: -(units[u][1] + units[u][3])):
        gated, gated_mw, free, free_mw = units[unit]
        rows.append([unit, gated, mw(gated_mw), "%.2f" % (1e3 * gated_mw / gated) if gated else "-",
                     free, mw(free_mw), "%.2f" % (1e3 * free_mw / free) if free else "-"])
    gated_all = [sum(v[i] for v in units.values()) for i in range(4)]
    rows.append(["total", gated_all[0], mw(gated_all[1]), "%.2f" % (1e3 * gated_all[1] / max(gated_all[0], 1)),
                 gated_all[2], mw(gated_all[3]), "%.2f" % (1e3 * gated_all[3] / max(gated_all[2], 1))])
    out.append(table("Registers by unit", ["unit", "gated", "gated mW", "uW each", "free", "free mW",
                                            "uW each"], rows))

    # SRAMS
    rows = []
    for name in sorted(srams):
        enable = activity.get(name + ".A_MEN", (0, 0))
        write = activity.get(name + ".A_WEN", (0, 0))
        internal, switching, leakage, _ = power[name]
        rows.append([name, cells[name][0].replace("RM_IHPSG13_1P_", ""), "%.3f" % enable[1],
                     "%.3f" % write[1], mw(internal), mw(switching), mw(internal + switching + leakage)])
    out.append(table("SRAMs", ["instance", "macro", "enabled share", "write share", "internal mW",
                               "switching mW", "total mW"], rows))

    # FRAME
    rows = []
    for port in ["pix_in_fv", "pix_in_lv", "s_axis_tvalid", "m_axis_tvalid"]:
        if port in activity:
            rows.append([port, "%.3f" % activity[port][1]])
    out.append(table("Workload", ["port", "high share of the run"], rows))

    if other_sinks:
        out.append("Other clock sinks: %s\n" % dict(other_sinks))
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except DefError as error:
        print("error: %s" % error, file=sys.stderr)
        sys.exit(1)
