#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# LIMITS
UTILIZATION_RANGE = (0.62, 0.72)
COLUMN_DENSITY_MAX = 0.55
UNIT_CONTAINMENT_MIN = 0.90
CHAIN_COUNT = 16
CHAIN_SPREAD_MAX = 1.02
ROUTING_LAYERS = ("Metal2", "Metal5")
PIN_LAYERS = {"north": "Metal2", "south": "Metal2", "east": "Metal3", "west": "Metal3"}
ORIENTATION = {"R0": "N", "MX": "FS"}
MANUFACTURING_GRID = 5
DENSITY_BINS = (48, 8)

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d$")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
FIRST_STAGE = re.compile(r"[./]stage1(\\\[|\$|$)")
STAGE_NAME = re.compile(r"^(?:u_stage\\?\[(\d+)\\?\]|g_stage\\?\[(\d+)\\?\]\.u_stage)[./]")
UNIT_NAME = re.compile(r"^(u_[a-z_]+)[./]")


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, text):
        if not ok:
            self.items.append(text)
        return ok


def unit_of(name):
    stage = STAGE_NAME.match(name)
    if stage:
        return "u_stage[%s]" % (stage.group(1) or stage.group(2))
    unit = UNIT_NAME.match(name)
    return unit.group(1) if unit else None


def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {"size": (0.0, 0.0), "class": "", "outputs": set()}
            elif master and words[0] == "CLASS" and pin is None:
                masters[master]["class"] = words[1].rstrip(";")
            elif master and words[0] == "SIZE":
                masters[master]["size"] = (float(words[1]), float(words[3]))
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION" and words[1].startswith("OUTPUT"):
                masters[master]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return masters


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
        start = re.search(r"^%s \d+ ;" % name, text, re.M)
        if start:
            end = text.index("END %s" % name, start.end())
            found[name] = text[start.end():end]
    return found


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(int(x), int(y), int(n) * int(step)) for x, y, n, step in
            re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    parts = sections(text)
    components = {}
    for record in parts["COMPONENTS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", record, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = {"master": master, "status": status,
                                "x": int(x) if x else None, "y": int(y) if y else None, "orient": orient}
    pins = {}
    for record in parts["PINS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", record)
        if not match:
            continue
        layer = re.search(r"LAYER\s+(\S+)", record)
        place = re.search(r"(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        direction = re.search(r"DIRECTION\s+(\S+)", record)
        pins[match.group(1)] = {"net": match.group(2), "layer": layer.group(1) if layer else None,
                                "direction": direction.group(1) if direction else None,
                                "x": int(place.group(1)) if place else None,
                                "y": int(place.group(2)) if place else None}
    nets = {}
    wire_layers = set()
    for record in parts["NETS"].split(";"):
        match = re.match(r"\s*-\s+(\S+)", record)
        if not match:
            continue
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0])
        wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", record))
    special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", parts.get("SPECIALNETS", "")))
    blockages = [tuple(int(v) for v in box) for box in
                 re.findall(r"PLACEMENT\s+RECT\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", parts.get("BLOCKAGES", ""))]
    return {"units": units, "die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "wire_layers": wire_layers, "special_layers": special_layers, "blockages": blockages}


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--config", required=True, nargs="+", help="flow settings; a later file overrides an earlier one")
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--report")
    parser.add_argument("--outline", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um that the layout and the floorplan must keep")
    parser.add_argument("--macros", nargs="+", help="the only SRAM masters that the floorplan may place")
    args = parser.parse_args()

    plan = json.loads(Path(args.floorplan).read_text())
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    dbu = design["units"]
    components = design["components"]
    failures = Failures()
    lines = []

    def um(value):
        return value / dbu

    def box_of(name):
        comp = components[name]
        width, height = masters[comp["master"]]["size"]
        if comp["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (um(comp["x"]), um(comp["y"]), um(comp["x"]) + width, um(comp["y"]) + height)

    # OUTLINE
    die = [um(v) for v in design["die"]]
    failures.check(all(abs(a - b) < 1e-3 for a, b in zip(die, plan["die"])),
                   "die %s differs from the floorplan's %s" % (die, plan["die"]))
    core = plan["core"]
    row_box = (min(um(x) for x, _, _ in design["rows"]), min(um(y) for _, y, _ in design["rows"]),
               max(um(x + w) for x, _, w in design["rows"]), max(um(y) for _, y, _ in design["rows"]) + 3.78)
    failures.check(all(abs(a - b) < 0.01 for a, b in zip(row_box, core)),
                   "rows span %s, the floorplan's core is %s" % (row_box, core))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    failures.check(3.9 <= ratio <= 4.1, "die aspect ratio %.3f is not 4:1" % ratio)
    if args.outline:
        held = [0.0, 0.0] + args.outline
        failures.check(all(abs(a - b) < 1e-3 for a, b in zip(die, held)) and
                       all(abs(a - b) < 1e-3 for a, b in zip(plan["die"], held)),
                       "die %s or the floorplan's %s is not the fixed outline %s" % (die, plan["die"], held))
    lines.append("die %.2f x %.2f um (%.3f mm2, %.3f:1), core %.2f x %.2f um"
                 % (die[2], die[3], die[2] * die[3] / 1e6, ratio, core[2] - core[0], core[3] - core[1]))
    if args.outline:
        lines.append("fixed outline %.2f x %.2f um" % tuple(args.outline))

    # MACROS
    sram_boxes = []
    for sram in plan["srams"]:
        name = sram["name"].replace("[", "\\[").replace("]", "\\]")
        if not failures.check(name in components, "SRAM %s is missing" % sram["name"]):
            continue
        comp = components[name]
        if args.macros:
            failures.check(comp["master"] == sram["master"] and comp["master"] in args.macros,
                           "SRAM %s is %s, the floorplan has %s and allows only %s"
                           % (sram["name"], comp["master"], sram["master"], " or ".join(args.macros)))
        failures.check(comp["status"] in ("FIXED", "FIRM"), "SRAM %s is %s, not fixed" % (sram["name"], comp["status"]))
        failures.check(comp["orient"] == ORIENTATION[sram["orient"]],
                       "SRAM %s is %s, the floorplan has %s" % (sram["name"], comp["orient"], sram["orient"]))
        failures.check(abs(um(comp["x"]) - sram["x"]) < 1e-3 and abs(um(comp["y"]) - sram["y"]) < 1e-3,
                       "SRAM %s moved from the floorplan's place" % sram["name"])
        failures.check(comp["x"] % MANUFACTURING_GRID == 0 and comp["y"] % MANUFACTURING_GRID == 0,
                       "SRAM %s is off the manufacturing grid" % sram["name"])
        sites = (um(comp["x"]) - core[0]) / 0.48
        failures.check(abs(sites - round(sites)) < 1e-6, "SRAM %s is off the site grid" % sram["name"])
        box = box_of(name)
        sram_boxes.append((sram, box))
        facing = "south" if comp["orient"] == "N" else "north"
        failures.check((sram["row"] == "north" and facing == "south" and abs(box[3] - core[3]) < 1e-3)
                       or (sram["row"] == "south" and facing == "north" and abs(box[1] - core[1]) < 1e-3),
                       "SRAM %s does not sit flush on its long edge with its pins towards the band" % sram["name"])
    for i, (first, a) in enumerate(sram_boxes):
        for second, b in sram_boxes[i + 1:]:
            failures.check(not overlap(a, b), "SRAMs %s and %s overlap" % (first["name"], second["name"]))

    # CELLS
    cells = []
    unplaced = 0
    for name, comp in components.items():
        master = masters.get(comp["master"])
        if master is None:
            failures.check(False, "cell %s has no LEF master %s" % (name, comp["master"]))
            continue
        if master["class"] != "CORE":
            continue
        if comp["x"] is None:
            unplaced += 1
            continue
        cells.append((name, comp, box_of(name)))
    failures.check(unplaced == 0, "%d cells are not placed" % unplaced)
    cell_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, _, b in cells)
    sram_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, b in sram_boxes)
    utilization = (cell_area + sram_area) / core_area
    failures.check(UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1],
                   "utilization %.1f%% is outside %.0f%% to %.0f%%" % (100 * utilization, 100 * UTILIZATION_RANGE[0], 100 * UTILIZATION_RANGE[1]))
    lines.append("cells %d, %.0f um2; SRAMs %.0f um2; utilization %.1f%% (floorplan %.1f%%)"
                 % (len(cells), cell_area, sram_area, 100 * utilization, 100 * plan["utilization"]))

    # KEEP-OUTS
    keepouts = [tuple(s["keepout"]) for s in plan["srams"]]
    intruders = [name for name, _, box in cells
                 if any(overlap(box, k) for k in keepouts) or any(overlap(box, b) for _, b in sram_boxes)]
    failures.check(not intruders, "%d cells lie on an SRAM or its pin-edge keep-out, such as %s"
                   % (len(intruders), intruders[:3]))
    blocked = {tuple(round(um(v), 3) for v in b) for b in design["blockages"]}
    for k in keepouts:
        failures.check(tuple(round(v, 3) for v in k) in blocked, "keep-out %s is not a placement blockage" % (k,))

    # COLUMNS
    lines.append("")
    lines.append("%-7s %9s %9s %9s %8s  %s" % ("column", "x0", "x1", "cells um2", "density", "units inside"))
    unit_home = {}
    for column in plan["columns"]:
        for unit in column["units"]:
            unit_home[unit] = column["name"]
    unit_total = defaultdict(int)
    unit_inside = defaultdict(int)
    column_area = defaultdict(float)
    for name, comp, box in cells:
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        column = next((c for c in plan["columns"] if c["x0"] <= centre[0] < c["x1"]), plan["columns"][-1])
        column_area[column["name"]] += (box[2] - box[0]) * (box[3] - box[1])
        unit = unit_of(name)
        if unit in unit_home and SCAN_FLOP.match(comp["master"]):
            unit_total[unit] += 1
            unit_inside[unit] += unit_home[unit] == column["name"]
    for column in plan["columns"]:
        free = (column["x1"] - column["x0"]) * (core[3] - core[1])
        free -= sum((min(b[2], column["x1"]) - max(b[0], column["x0"])) * (b[3] - b[1])
                    for _, b in sram_boxes if b[0] < column["x1"] and b[2] > column["x0"])
        density = column_area[column["name"]] / free
        shares = []
        for unit in column["units"]:
            if unit_total[unit]:
                share = unit_inside[unit] / unit_total[unit]
                shares.append("%s %.0f%%" % (unit, 100 * share))
                failures.check(share >= UNIT_CONTAINMENT_MIN, "only %.0f%% of %s's registers lie in its column %s"
                               % (100 * share, unit, column["name"]))
        failures.check(density <= COLUMN_DENSITY_MAX, "column %s is %.1f%% full, over %.0f%%"
                       % (column["name"], 100 * density, 100 * COLUMN_DENSITY_MAX))
        lines.append("%-7s %9.2f %9.2f %9.0f %7.1f%%  %s" % (column["name"], column["x0"], column["x1"],
                                                          column_area[column["name"]], 100 * density, ", ".join(shares)))

    # DENSITY MAP
    columns_count, rows_count = DENSITY_BINS
    bin_width = (core[2] - core[0]) / columns_count
    bin_height = (core[3] - core[1]) / rows_count
    used = [[0.0] * columns_count for _ in range(rows_count)]
    for _, _, box in cells:
        i = min(columns_count - 1, int(((box[0] + box[2]) / 2 - core[0]) / bin_width))
        j = min(rows_count - 1, int(((box[1] + box[3]) / 2 - core[1]) / bin_height))
        used[j][i] += (box[2] - box[0]) * (box[3] - box[1])
    lines.append("")
    lines.append("density of cells in %d x %d bins of the free area, tenths (# is a bin under an SRAM)" % DENSITY_BINS)
    for j in reversed(range(rows_count)):
        row = ""
        for i in range(columns_count):
            bin_box = (core[0] + i * bin_width, core[1] + j * bin_height,
                       core[0] + (i + 1) * bin_width, core[1] + (j + 1) * bin_height)
            covered = sum(max(0.0, min(b[2], bin_box[2]) - max(b[0], bin_box[0])) *
                          max(0.0, min(b[3], bin_box[3]) - max(b[1], bin_box[1])) for _, b in sram_boxes)
            free = bin_width * bin_height - covered
            row += "#" if free < 0.2 * bin_width * bin_height else str(min(9, int(10 * used[j][i] / free)))
        lines.append("  " + row)

    # PINS
    for pin in plan["pins"]:
        placed = design["pins"].get(pin["name"])
        if not failures.check(placed is not None and placed["x"] is not None, "pin %s is not placed" % pin["name"]):
            continue
        x, y = um(placed["x"]), um(placed["y"])
        side = {"west": abs(x - die[0]) < 2, "east": abs(x - die[2]) < 2,
                "south": abs(y - die[1]) < 2, "north": abs(y - die[3]) < 2}
        failures.check(side[pin["side"]], "pin %s is not on the %s edge" % (pin["name"], pin["side"]))
        failures.check(placed["layer"] == PIN_LAYERS[pin["side"]],
                       "pin %s is on %s, not %s" % (pin["name"], placed["layer"], PIN_LAYERS[pin["side"]]))
        if pin["side"] in ("north", "south"):
            failures.check(not any(s["row"] == pin["side"] and b[0] <= x <= b[2] for s, b in sram_boxes),
                           "pin %s lies where an SRAM blocks the %s edge" % (pin["name"], pin["side"]))
    gap = plan["clock_gap"]
    for name in ("clk", "rst_n"):
        placed = design["pins"].get(name)
        if placed and placed["x"] is not None:
            failures.check(gap[0] < um(placed["x"]) < gap[1], "pin %s is outside the clock gap %s" % (name, gap))

    # ROUTING LAYERS AND GRID
    configs = [Path(path).read_text() for path in args.config]
    for variable, layer in zip(("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"), ROUTING_LAYERS):
        settings = [s for s in (re.search(r"^export %s\s*\??=\s*(\S+)" % variable, c, re.M) for c in configs) if s]
        setting = settings[-1] if settings else None
        failures.check(setting is not None and setting.group(1) == layer, "%s is not %s" % (variable, layer))
    above = design["wire_layers"] & {"TopMetal1", "TopMetal2"}
    failures.check(not above, "signal wires on %s" % sorted(above))
    failures.check("TopMetal2" not in design["special_layers"], "the power grid uses TopMetal2")
    failures.check("TopMetal1" in design["special_layers"], "the power grid has no TopMetal1 straps")

    # SCAN CHAINS
    drivers = {}
    loads = defaultdict(list)
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            comp = components.get(inst)
            if comp is None:
                continue
            if pin in masters[comp["master"]]["outputs"]:
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    net_of = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            net_of[terminal] = net

    def source(inst, pin):
        net = net_of.get((inst, pin))
        while net is not None:
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN":
                return driver[1] if driver else None
            master = components[driver[0]]["master"]
            if PASS_THROUGH.match(master):
                net = net_of.get((driver[0], "A"))
            elif "lgcp" in master:
                net = net_of.get((driver[0], "CLK"))
            else:
                return driver[0]
        return None

    def next_links(net):
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                master = components[inst]["master"]
                if PASS_THROUGH.match(master) and pin == "A":
                    out = net_of.get((inst, "X")) or net_of.get((inst, "Y"))
                    if out:
                        stack.append(out)
                elif (SCAN_FLOP.match(master) and pin == "SCD") or (master == "sg13g2_dllrq_1" and pin == "D"):
                    found.append((inst, pin))
        return found

    scan_flops = {name for name, comp in components.items() if SCAN_FLOP.match(comp["master"])}
    plain_flops = [name for name, comp in components.items() if re.match(r"^sg13g2_dfrbpq?_\d$", comp["master"])]
    failures.check(not plain_flops, "%d registers are not scan flops, such as %s" % (len(plain_flops), plain_flops[:2]))
    chained = set()
    lengths = []
    lines.append("")
    lines.append("%-5s %6s %7s %8s %8s  %s" % ("chain", "flops", "lockups", "x first", "x last", "clock"))
    for c in range(CHAIN_COUNT):
        port = "scan_in[%d]" % c
        net = design["pins"].get(port, {}).get("net")
        chain = []
        lockups = 0
        clocks = []
        ended = None
        while net is not None:
            links = next_links(net)
            if len(links) != 1:
                failures.check(False, "chain %d forks or stops after %d flops (%s)" % (c, len(chain), links[:3]))
                break
            inst, pin = links[0]
            if inst == "PIN":
                ended = pin
                break
            if pin == "D":
                lockups += 1
                net = net_of.get((inst, "Q"))
                continue
            if inst in chained:
                failures.check(False, "chain %d loops back to %s" % (c, inst))
                break
            chained.add(inst)
            chain.append(inst)
            clock = source(inst, "CLK")
            if not clocks or clocks[-1] != clock:
                if clocks:
                    failures.check(lockups > 0, "chain %d changes clock without a lockup latch" % c)
                clocks.append(clock)
            net = net_of.get((inst, "Q"))
        failures.check(ended == "scan_out[%d]" % c, "chain %d ends at %s, not scan_out[%d]" % (c, ended, c))
        if chain:
            failures.check(not FIRST_STAGE.search(chain[-1]), "chain %d ends on the first stage %s" % (c, chain[-1]))
            x_first = um(components[chain[0]]["x"])
            x_last = um(components[chain[-1]]["x"])
            failures.check(x_first < core[0] + 0.25 * (core[2] - core[0]) and x_last > core[0] + 0.75 * (core[2] - core[0]),
                           "chain %d does not run from west to east (%.0f to %.0f um)" % (c, x_first, x_last))
            lines.append("%-5d %6d %7d %8.0f %8.0f  %s" % (c, len(chain), lockups, x_first, x_last, " then ".join(map(str, clocks))))
        lengths.append(len(chain))
    failures.check(chained == scan_flops, "%d scan flops are on no chain" % len(scan_flops - chained))
    if lengths and min(lengths) > 0:
        failures.check(max(lengths) / min(lengths) <= CHAIN_SPREAD_MAX,
                       "chain lengths spread from %d to %d" % (min(lengths), max(lengths)))
    enables = defaultdict(int)
    for name in scan_flops:
        enables[source(name, "SCE")] += 1
    failures.check(set(enables) == {"scan_en"}, "scan enables come from %s" % dict(enables))
    root_loads = loads.get(design["pins"].get("scan_en", {}).get("net"), [])
    failures.check(0 < len(root_loads) <= 8, "scan_en drives %d loads, not a buffer tree" % len(root_loads))
    gates = [name for name, comp in components.items() if comp["master"] == "sg13g2_slgcp_1"]
    tied = [name for name in gates if source(name, "SCE") != "test_mode"]
    failures.check(not tied, "%d clock gates have SCE off test_mode, such as %s" % (len(tied), tied[:2]))
    lines.append("scan: %d flops in %d chains of %d to %d, %d clock gates on test_mode"
                 % (len(chained), CHAIN_COUNT, min(lengths or [0]), max(lengths or [0]), len(gates) - len(tied)))

    # VERDICT
    lines.append("")
    for item in failures.items:
        lines.append("FAIL " + item)
    lines.append("floorplan check: %s (%d failures)" % ("FAIL" if failures.items else "PASS", len(failures.items)))
    text = "\n".join(lines) + "\n"
    if args.report:
        Path(args.report).write_text(text)
    sys.stdout.write(text)
    sys.exit(1 if failures.items else 0)


if __name__ == "__main__":
    main()
