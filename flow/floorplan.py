#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

# TARGETS
UTILIZATION = 0.63
DIE_ASPECT = 4.0
CORE_MARGIN = 10.0  # no ring: the TopMetal1 straps reach the die edge as the supply pins

# The outline was fixed at RTL freeze from the cells of run route-1 (1.527 mm2 with scan flops)
FROZEN_CORE = (5031.84, 1236.06)

# GRID
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_X = 0.48
TRACK_Y = 0.42
MANUFACTURING_GRID = 0.005

# SRAMS
PIN_EDGE_KEEPOUT = 10.0  # free rows in front of the signal pins for the router's fan-out
ROW_HALO = 2.0
MIN_GAP = 60.0  # least SRAM-free stretch east of an SRAM pair
REGION_CHANNEL = 10.0  # rows outside the unit regions for cells of no unit

# PINS
PIN_PITCH_TRACKS = 4
PIN_CLEARANCE = 20.0  # from a corner or an SRAM edge
PIN_LENGTH = 1.0
PIN_WIDTH = 0.2
SCAN_CHAINS = 16
PIN_ORDER = Path(__file__).resolve().parent / "nuc.pin_order"
LAYER_AXIS = {"Metal2": "x", "Metal3": "y", "Metal4": "x", "Metal5": "y"}  # the axis that a layer's pins line up along
SIDE_AXIS = {"north": "x", "south": "x", "east": "y", "west": "y"}
ANCHORS = re.compile(r"^(west_end|east_end|gap|middle|chains|before:(\w+):(\d+))$")

SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

WIDE_SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
NARROW_SRAM = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

WEST_UNITS = ["u_pix_in", "u_rd_stream", "u_apb", "u_regs"]
EAST_UNITS = ["u_out"]

STAGE_NAME = re.compile(r"(?:^|[./])(?:u_stage\[(\d+)\]|g_stage\[(\d+)\]\.u_stage)(?=[./]|$)")
UNIT_NAME = re.compile(r"^(u_[a-z_]+)(?=[./]|$)")
CELL_LINE = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+(\\\S+|[\w$\[\].]+)\s*\(")


def unit_of(name):
    name = name.replace("\\", "")
    stage = STAGE_NAME.search(name)
    if stage:
        return "u_stage[%s]" % (stage.group(1) or stage.group(2))
    unit = UNIT_NAME.match(name)
    return unit.group(1) if unit else "top"


def snap(value, pitch, origin=0.0):
    return origin + round((value - origin) / pitch) * pitch


def snap_down(value, pitch, origin=0.0):
    return origin + math.floor((value - origin) / pitch + 1e-9) * pitch


def snap_up(value, pitch, origin=0.0):
    return origin + math.ceil((value - origin) / pitch - 1e-9) * pitch


def fixed(value):
    return round(round(value / MANUFACTURING_GRID) * MANUFACTURING_GRID, 3)


def read_lef_macros(paths):
    sizes = {}
    pin_edges = {}
    for path in paths:
        macro = None
        pin = None
        use_signal = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pin_edges[macro] = set()
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
                use_signal = False
            elif words[0] == "USE" and pin:
                use_signal = words[1].rstrip(";") == "SIGNAL"
            elif words[0] == "RECT" and pin and use_signal and macro in sizes:
                x0, y0, x1, y1 = map(float, words[1:5])
                width, height = sizes[macro]
                if y0 <= 0.0:
                    pin_edges[macro].add("bottom")
                elif y1 >= height:
                    pin_edges[macro].add("top")
                elif x0 <= 0.0:
                    pin_edges[macro].add("left")
                elif x1 >= width:
                    pin_edges[macro].add("right")
                else:
                    pin_edges[macro].add("inside")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, pin_edges


def read_netlist(path):
    cells = []
    for line in Path(path).open():
        match = CELL_LINE.match(line)
        if match:
            cells.append((match.group(1), match.group(2).lstrip("\\")))
    return cells


def read_unit_areas(path):
    # The synthesis report's table of units, in reStructuredText
    areas = {}
    header = None
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("="):
            continue
        fields = re.split(r"\s{2,}", line.strip())
        if header is None:
            header = fields
            continue
        row = dict(zip(header, fields))
        unit = row["Unit"]
        if unit == "total":
            continue
        unit = "top" if unit == "top level" else unit_of(unit + ".")
        areas[unit] = areas.get(unit, 0.0) + float(row["Cell area (um2)"])
    if not areas:
        sys.exit("floorplan: no units in %s" % path)
    return areas


def solve_columns(columns, core_width, core_height):
    # Equal logic density in every column; a column below its least width is pinned there
    pinned = {}
    while True:
        free = [c for c in columns if c["name"] not in pinned]
        free_width = core_width - sum(pinned.values())
        logic = sum(c["logic_area"] for c in free)
        blocked = sum(c["blocked_area"] for c in free)
        room = free_width * core_height - blocked
        if not free or room <= 0:
            sys.exit("floorplan: the columns' least widths take %.0f um of a core %.0f um wide"
                     % (sum(pinned.values()), core_width))
        density = logic / room
        widths = {}
        for column in free:
            widths[column["name"]] = (column["logic_area"] / density + column["blocked_area"]) / core_height
        short = [c for c in free if widths[c["name"]] < c["min_width"]]
        if not short:
            widths.update(pinned)
            return widths, density
        for column in short:
            pinned[column["name"]] = column["min_width"]


def pin_row(names, start, pitch, direction):
    return [(name, start + direction * i * pitch) for i, name in enumerate(names)]


def expand_ports(word):
    bits = re.match(r"^(\w+)\[(\d+):(\d+)\]$", word)
    if not bits:
        return [word]
    name, first, last = bits.group(1), int(bits.group(2)), int(bits.group(3))
    step = 1 if last >= first else -1
    return ["%s[%d]" % (name, i) for i in range(first, last + step, step)]


def read_pin_order(path):
    # One interface group a line: group, side, layer, anchor, then its ports in rising order along the edge
    groups = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) < 5:
            sys.exit("floorplan: %s:%d: expected group, side, layer, anchor and ports" % (path, number))
        name, side, layer, anchor = words[:4]
        anchor_match = ANCHORS.match(anchor)
        if side not in SIDE_AXIS or LAYER_AXIS.get(layer) != SIDE_AXIS[side] or not anchor_match:
            sys.exit("floorplan: %s:%d: side %s, layer %s or anchor %s is not known or does not fit"
                     % (path, number, side, layer, anchor))
        if anchor in ("west_end", "east_end", "gap") and SIDE_AXIS[side] != "x":
            sys.exit("floorplan: %s:%d: anchor %s lies on the north or south edge" % (path, number, anchor))
        if anchor_match.group(2) and anchor_match.group(2) not in [g["name"] for g in groups]:
            sys.exit("floorplan: %s:%d: group %s must come first" % (path, number, anchor_match.group(2)))
        ports = [bit for word in words[4:] for bit in expand_ports(word)]
        groups.append({"name": name, "side": side, "layer": layer, "anchor": anchor, "ports": ports})
    return groups


def read_ports(path):
    ports = []
    for _, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                            Path(path).read_text(), re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                ports += ["%s[%d]" % (name, i) for i in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
            else:
                ports.append(name)
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--areas", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--sram-lef", required=True, nargs="+")
    parser.add_argument("--pin-order", default=str(PIN_ORDER))
    parser.add_argument("--wide-sram", default=WIDE_SRAM, help="SRAM master of the stages' RAM A and RAM B")
    parser.add_argument("--narrow-sram", default=NARROW_SRAM, help="SRAM master of the front end's two RAMs")
    parser.add_argument("--core", nargs="+", default=FROZEN_CORE, metavar="SIZE",
                        help="fixed core width and height in um, or 'derive' to size it from this netlist")
    parser.add_argument("--end-columns", choices=("square", "pins"), default="square",
                        help="least width of the end regions: their pins and a square of one unit, or their pins alone")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.core == ["derive"]:
        args.core = None
    elif args.core is not FROZEN_CORE:
        try:
            args.core = tuple(float(size) for size in args.core)
        except ValueError:
            args.core = ()
        if len(args.core) != 2:
            parser.error("--core takes a width and a height in um, or 'derive'")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # INPUTS
    cell_sizes, _ = read_lef_macros([args.cell_lef])
    sram_sizes, sram_pin_edges = read_lef_macros(args.sram_lef)
    cells = read_netlist(args.netlist)
    unit_areas = read_unit_areas(args.areas)
    pin_groups = read_pin_order(args.pin_order)

    ordered = [port for group in pin_groups for port in group["ports"]]
    netlist_ports = read_ports(args.netlist)
    faults = ["%s is placed twice" % port for port in sorted({p for p in ordered if ordered.count(p) > 1})]
    faults += ["%s has no place" % port for port in sorted(set(netlist_ports) - set(ordered))]
    faults += ["%s is no port of the netlist" % port for port in sorted(set(ordered) - set(netlist_ports))]
    if faults:
        sys.exit("floorplan: %s: %s" % (args.pin_order, ", ".join(faults)))

    wide_sram, narrow_sram = args.wide_sram, args.narrow_sram
    for master in (wide_sram, narrow_sram):
        if master not in sram_sizes:
            sys.exit("floorplan: no LEF given holds %s" % master)
        if sram_pin_edges.get(master) != {"bottom"}:
            sys.exit("floorplan: %s has signal pins on %s, expected the bottom edge only"
                     % (master, sorted(sram_pin_edges.get(master, []))))

    netlist_area = sum(cell_sizes[m][0] * cell_sizes[m][1] for m, _ in cells if m in cell_sizes)
    table_area = sum(unit_areas.values())
    if abs(table_area - netlist_area) > 0.02 * netlist_area:
        sys.exit("floorplan: unit areas add up to %.0f um2, the netlist holds %.0f um2"
                 % (table_area, netlist_area))

    # SCAN FLOPS
    scan_extra = {}
    for master, name in cells:
        if master in SCAN_TWIN:
            plain = cell_sizes[master]
            twin = cell_sizes[SCAN_TWIN[master]]
            unit = unit_of(name)
            scan_extra[unit] = scan_extra.get(unit, 0.0) + twin[0] * twin[1] - plain[0] * plain[1]
    for unit, extra in scan_extra.items():
        unit_areas[unit] = unit_areas.get(unit, 0.0) + extra
    cell_area = sum(unit_areas.values())

    # SRAMS BY ROLE
    srams = {}
    for master, name in cells:
        if master not in (wide_sram, narrow_sram):
            continue
        unit = unit_of(name)
        if unit.startswith("u_stage[") and master == wide_sram:
            ram = re.search(r"[./]u_ram_([ab])[./]", name)
            if not ram:
                sys.exit("floorplan: stage SRAM %s is neither RAM A nor RAM B" % name)
            srams[(unit, ram.group(1))] = (master, name)
        elif unit == "u_front" and master == narrow_sram:
            srams.setdefault(("u_front", "list"), []).append(name)
        else:
            sys.exit("floorplan: SRAM %s (%s) has no place in the plan" % (name, master))
    front = sorted(srams.pop(("u_front", "list"), []))
    if len(front) != 2:
        sys.exit("floorplan: u_front holds %d SRAMs, expected 2" % len(front))
    srams[("u_front", "a")] = (narrow_sram, front[0])
    srams[("u_front", "b")] = (narrow_sram, front[1])
    stages = sorted({u for u, _ in srams if u.startswith("u_stage[")}, key=lambda u: int(u[8:-1]))
    for stage in stages:
        if (stage, "a") not in srams or (stage, "b") not in srams:
            sys.exit("floorplan: %s lacks RAM A or RAM B" % stage)
    sram_area = sum(sram_sizes[m][0] * sram_sizes[m][1] for m, _ in srams.values())

    # CORE AND DIE
    # The core is sized first; the die height h solves (DIE_ASPECT * h - 2 m) (h - 2 m) = core area.
    # The core's corner sits on the site grid in x and the row grid in y, where the floorplan would snap it.
    core_target = (cell_area + sram_area) / UTILIZATION
    a = DIE_ASPECT
    b = -2 * CORE_MARGIN * (DIE_ASPECT + 1)
    c = 4 * CORE_MARGIN ** 2 - core_target
    die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    margin_x = snap_up(CORE_MARGIN, SITE_WIDTH)
    margin_y = snap_up(CORE_MARGIN, ROW_HEIGHT)
    core_height = snap(die_height - 2 * margin_y, ROW_HEIGHT)
    core_width = snap(core_target / core_height, SITE_WIDTH)
    if args.core:
        print("core at %.0f%% of this netlist: %.2f x %.2f um; the frozen core stays %.2f x %.2f um"
              % (100 * UTILIZATION, core_width, core_height, args.core[0], args.core[1]))
        core_width, core_height = args.core
    die_width = core_width + 2 * margin_x
    die_height = core_height + 2 * margin_y
    core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
    die = (0.0, 0.0, die_width, die_height)

    # COLUMNS
    column_units = [("west", WEST_UNITS, None), ("front", ["u_front"], "u_front")]
    column_units += [("stage%s" % s[8:-1], [s], s) for s in stages]
    column_units += [("east", EAST_UNITS, None)]
    named = [u for _, units, _ in column_units for u in units]
    spread = sum(a for u, a in unit_areas.items() if u not in named)
    named_area = sum(unit_areas.get(u, 0.0) for u in named)

    # The end regions hold the groups at the ends of the north and south edges
    pitch = {"x": PIN_PITCH_TRACKS * TRACK_X, "y": PIN_PITCH_TRACKS * TRACK_Y}
    end_pins = {end: max([len(g["ports"]) for g in pin_groups if g["anchor"] == end and SIDE_AXIS[g["side"]] == "x"]
                         or [0]) for end in ("west_end", "east_end")}
    west_pin_span = end_pins["west_end"] * pitch["x"] + 2 * PIN_CLEARANCE
    east_pin_span = end_pins["east_end"] * pitch["x"] + 2 * PIN_CLEARANCE

    # An end region is at least as wide as its pins need, and as the side of a square that holds one
    # of its units at the logic density, so its units stacked along the edge do not stretch
    columns = []
    for name, units, owner in column_units:
        logic = sum(unit_areas.get(u, 0.0) for u in units)
        logic += spread * logic / named_area
        blocked = 0.0
        min_width = 0.0
        if owner:
            north = sram_sizes[srams[(owner, "a")][0]]
            south = sram_sizes[srams[(owner, "b")][0]]
            blocked = (north[0] + 2 * ROW_HALO) * (north[1] + PIN_EDGE_KEEPOUT)
            blocked += (south[0] + 2 * ROW_HALO) * (south[1] + PIN_EDGE_KEEPOUT)
            min_width = max(north[0], south[0]) + MIN_GAP
        columns.append({"name": name, "units": units, "owner": owner, "logic_area": logic, "blocked_area": blocked, "min_width": min_width})
    logic_density = UTILIZATION
    for _ in range(5):
        for column in columns:
            if not column["owner"]:
                pins_width = west_pin_span if column["name"] == "west" else east_pin_span
                unit_square = math.sqrt(column["logic_area"] / len(column["units"]) / logic_density)
                column["min_width"] = max(pins_width, unit_square) if args.end_columns == "square" else pins_width
        widths, logic_density = solve_columns(columns, core_width, core_height)

    x = core[0]
    for column in columns:
        column["x0"] = x
        if column is columns[-1]:
            x = core[2]
        else:
            x = snap(x + widths[column["name"]], SITE_WIDTH, core[0])
        column["x1"] = x
        free = (column["x1"] - column["x0"]) * core_height - column["blocked_area"]
        column["logic_density"] = column["logic_area"] / free

    # SRAM PLACEMENT
    # North row R0 flush with the core top, south row MX flush with the core bottom: pins face the band
    placed = []
    for column in columns:
        owner = column["owner"]
        if not owner:
            continue
        for role, row in (("a", "north"), ("b", "south")):
            master, name = srams[(owner, role)]
            width, height = sram_sizes[master]
            left = snap_up(column["x0"] + ROW_HALO, SITE_WIDTH, core[0])
            if row == "north":
                bottom, orient = fixed(core[3] - height), "R0"
                keepout = (left, bottom - PIN_EDGE_KEEPOUT, left + width, bottom)
            else:
                bottom, orient = core[1], "MX"
                keepout = (left, bottom + height, left + width, bottom + height + PIN_EDGE_KEEPOUT)
            placed.append({"name": name, "master": master, "unit": owner, "role": role, "row": row,
                           "x": fixed(left), "y": fixed(bottom), "width": width, "height": height,
                           "orient": orient, "keepout": [fixed(v) for v in keepout]})

    # SRAM-FREE STRETCHES OF EACH LONG EDGE
    def free_stretches(row):
        blocks = sorted((m["x"], m["x"] + m["width"]) for m in placed if m["row"] == row)
        stretches = []
        x = core[0]
        for left, right in blocks:
            if left - x > 0:
                stretches.append((x, left))
            x = right
        stretches.append((x, core[2]))
        return stretches

    # PINS
    pins = []

    def add_edge_pins(side, layer, names_and_positions):
        for name, position in names_and_positions:
            if side in ("north", "south"):
                px = snap(position, TRACK_X)
                py = die[3] - PIN_LENGTH / 2 if side == "north" else PIN_LENGTH / 2
                size = (PIN_WIDTH, PIN_LENGTH)
            else:
                py = snap(position, TRACK_Y)
                px = die[2] - PIN_LENGTH / 2 if side == "east" else PIN_LENGTH / 2
                size = (PIN_LENGTH, PIN_WIDTH)
            pins.append({"name": name, "side": side, "layer": layer,
                         "x": fixed(px), "y": fixed(py), "size": list(size)})

    # Each group is placed from its anchor: forward from a first port, backward from a last one
    free = {side: free_stretches(side) for side in ("north", "south")}
    extent = {"x": (core[0], core[2], core_width), "y": (core[1], core[3], core_height)}
    first_position = {}
    gap = None
    for group in pin_groups:
        side, ports, anchor = group["side"], group["ports"], group["anchor"]
        along = SIDE_AXIS[side]
        step = pitch[along]
        low, high, length = extent[along]
        before = ANCHORS.match(anchor).group(2)
        if anchor == "west_end":
            row = pin_row(ports, free[side][0][0] + PIN_CLEARANCE, step, 1)
        elif anchor == "east_end":
            row = pin_row(list(reversed(ports)), free[side][-1][1] - PIN_CLEARANCE, step, -1)
        elif anchor == "gap":
            middle = (low + high) / 2
            inner = free[side][1:-1] or free[side]
            gap = min(inner, key=lambda s: abs((s[0] + s[1]) / 2 - middle))
            row = pin_row(list(reversed(ports)), (gap[0] + gap[1]) / 2, step, -1)
        elif anchor == "middle":
            row = pin_row(ports, (low + high) / 2 - (len(ports) - 1) * step / 2, step, 1)
        elif before:
            distance = int(ANCHORS.match(anchor).group(3))
            row = pin_row(list(reversed(ports)), first_position[before] - distance * step, step, -1)
        else:
            band = length / len(ports)
            taken = [(p[along] - step, p[along] + step) for p in pins if p["side"] == side]
            row = []
            for i, name in enumerate(ports):
                position = low + (i + 0.5) * band
                while any(bottom < position < top for bottom, top in taken):
                    position -= step
                row.append((name, position))
        first_position[group["name"]] = min(position for _, position in row)
        add_edge_pins(side, group["layer"], row)

    # CHECKS
    for pin in pins:
        if pin["side"] not in ("north", "south"):
            continue
        for sram in placed:
            if sram["row"] == pin["side"] and sram["x"] - PIN_CLEARANCE / 2 < pin["x"] < sram["x"] + sram["width"] + PIN_CLEARANCE / 2:
                sys.exit("floorplan: pin %s at x = %.2f lies over %s" % (pin["name"], pin["x"], sram["name"]))
        if not core[0] <= pin["x"] <= core[2]:
            sys.exit("floorplan: pin %s at x = %.2f lies outside the core span" % (pin["name"], pin["x"]))
    for side in ("north", "south", "east", "west"):
        along = "x" if side in ("north", "south") else "y"
        spots = sorted(p[along] for p in pins if p["side"] == side)
        least = 2 * (TRACK_X if along == "x" else TRACK_Y)
        if any(b - a < least - 1e-6 for a, b in zip(spots, spots[1:])):
            sys.exit("floorplan: pins on the %s edge stand closer than two tracks" % side)

    # WRITE
    figures = {
        "generator": "flow/floorplan.py",
        "utilization_target": UTILIZATION,
        "core_margin": [margin_x, margin_y],
        "die": [fixed(v) for v in die],
        "core": [fixed(v) for v in core],
        "cell_area_um2": round(cell_area, 1),
        "scan_extra_um2": round(sum(scan_extra.values()), 1),
        "sram_area_um2": round(sram_area, 1),
        "utilization": round((cell_area + sram_area) / (core_width * core_height), 4),
        "logic_density": round(logic_density, 4),
        "pin_edge_keepout": PIN_EDGE_KEEPOUT,
        "row_halo": ROW_HALO,
        "scan_chains": SCAN_CHAINS,
        "clock_gap": [fixed(gap[0]), fixed(gap[1])] if gap else None,
        "columns": [{k: (round(v, 3) if isinstance(v, float) else v) for k, v in c.items()} for c in columns],
        "srams": placed,
        "pins": pins,
    }
    (out / "floorplan.json").write_text(json.dumps(figures, indent=1) + "\n")

    make_lines = [
        "# Generated by flow/floorplan.py from the synthesized unit areas",
        "export DIE_AREA = %.3f %.3f %.3f %.3f" % die,
        "export CORE_AREA = %.3f %.3f %.3f %.3f" % core,
    ]
    (out / "floorplan.mk").write_text("\n".join(make_lines) + "\n")

    def tcl_name(name):
        return "{%s}" % name.replace("[", "\\[").replace("]", "\\]")

    tcl = ["# Generated by flow/floorplan.py from the synthesized unit areas", ""]
    tcl.append("# SRAMS")
    for sram in placed:
        tcl.append("place_inst -name %s -location {%.3f %.3f} -orientation %s -status FIRM"
                   % (tcl_name(sram["name"]), sram["x"], sram["y"], sram["orient"]))
    tcl += ["", "# ROWS", "cut_rows -halo_width_x %.2f -halo_width_y %.2f" % (ROW_HALO, ROW_HALO), ""]
    tcl.append("# PIN-EDGE KEEP-OUTS")
    for sram in placed:
        tcl.append("create_blockage -region {%.3f %.3f %.3f %.3f}" % tuple(sram["keepout"]))
    tcl += ["", "# PINS"]
    for pin in pins:
        tcl.append("place_pin -pin_name %s -layer %s -location {%.3f %.3f} -pin_size {%.2f %.2f}"
                   % (tcl_name(pin["name"]), pin["layer"], pin["x"], pin["y"], pin["size"][0], pin["size"][1]))
    tcl += ["", "# UNIT REGIONS"]
    tcl.append("set region_channel %.1f" % REGION_CHANNEL)
    tcl.append("set unit_columns {}")
    for column in columns:
        pattern = "|".join(unit_pattern(u) for u in column["units"])
        tcl.append("lappend unit_columns %s {%.3f %.3f %.3f %.3f} {%s}"
                   % (column["name"], column["x0"], core[1], column["x1"], core[3], pattern))
    tcl.append("source %s" % (Path(__file__).resolve().parent / "unit_regions.tcl"))
    (out / "floorplan.tcl").write_text("\n".join(tcl) + "\n")

    print("die %.2f x %.2f um (%.3f mm2), core %.2f x %.2f um, utilization %.1f%%"
          % (die_width, die_height, die_width * die_height / 1e6, core_width, core_height,
             100 * figures["utilization"]))
    print("cells %.0f um2 (scan %.0f), SRAMs %.0f um2, logic density %.1f%%"
          % (cell_area, figures["scan_extra_um2"], sram_area, 100 * logic_density))
    for column in columns:
        print("  %-7s x %8.2f .. %8.2f  width %7.2f  logic %8.0f um2  density %.1f%%"
              % (column["name"], column["x0"], column["x1"], column["x1"] - column["x0"],
                 column["logic_area"], 100 * column["logic_density"]))
    if gap:
        print("clock pins in the gap %.2f .. %.2f" % gap)


def unit_pattern(unit):
    if unit.startswith("u_stage["):
        index = unit[8:-1]
        return r"^(u_stage\\\[%s\\\]|g_stage\\\[%s\\\]\.u_stage)[./]" % (index, index)
    return r"^%s[./]" % unit


if __name__ == "__main__":
    main()
