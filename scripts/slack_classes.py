#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MAX_CHECKS = {"setup", "latch setup", "output setup", "recovery"}
MIN_CHECKS = {"hold", "latch hold", "output hold", "removal"}

STAGE = r"^g_stage\[\d+\]\.u_stage\."
STAGE_RAM_READ = re.compile(STAGE + r"u_ram_[ab]\.u_macro/A_DOUT\[")
FRONT_RAM_READ = re.compile(r"^u_front\.u_ram[12]\.u_macro/A_DOUT\[")
MACRO_PIN = re.compile(r"^(.*\.u_macro)/([A-Z_]+)(\[\d+\])?$")
RESET_UNIT = re.compile(r"^u_rst_(p?clk)\.")
BRIDGE_UNIT = re.compile(r"^u_(apb|regs)\.")
RSQRT = re.compile(STAGE + r"u_rsqrt\.")
UPDATE = re.compile(STAGE + r"((divergence|weight|term|step|out_offset)(\[|\$|/)|u_(weighted|stepped)\.)")
PIXEL = re.compile(r"^(u_pix_in\.|u_out\.pix_out_)")
STREAM = re.compile(r"^(u_rd_stream|u_out)\.")
SCAN_PIN = re.compile(r"/(SCD|SCE)$")
CELL_SUFFIX = re.compile(r"\$_[A-Z0-9_]*?_(?=/)")

# Row order of the tables; a path takes the first class whose rule it meets
CLASSES = [
    ("sram_read_stage", "SRAM read, 1024x64 stage"),
    ("sram_read_front", "SRAM read, 1024x32 front"),
    ("sram_address", "SRAM address in"),
    ("sram_data", "SRAM data in"),
    ("sram_enable", "SRAM enables in"),
    ("clock_gate", "clock-gate enable"),
    ("reset", "reset, recovery"),
    ("scan", "scan chains and ports"),
    ("bridge", "APB, registers, crossings"),
    ("pixel", "pixel ports, input"),
    ("stream", "stream ports, FIFOs"),
    ("rsqrt", "stage rsqrt, Newton step"),
    ("update", "stage divergence, update"),
    ("stage", "stage, other logic"),
    ("front", "front end, dilation"),
    ("other", "other"),
]
LABELS = dict(CLASSES)


class InputError(Exception):
    pass


def port_name(name):
    return "" if "/" in name else name


def instance_of(name):
    return name.rsplit("/", 1)[0] if "/" in name else None


def classify(check, endpoint, startpoint, clocks):
    if STAGE_RAM_READ.match(startpoint):
        return "sram_read_stage"
    if FRONT_RAM_READ.match(startpoint):
        return "sram_read_front"
    pin = MACRO_PIN.match(endpoint)
    if pin:
        kind = pin.group(2)
        if kind == "A_ADDR":
            return "sram_address"
        if kind == "A_DIN":
            return "sram_data"
        if kind in ("A_MEN", "A_WEN", "A_REN"):
            return "sram_enable"
        return "other"
    if endpoint.endswith("/GATE"):
        return "clock_gate"
    if check in ("recovery", "removal"):
        return "reset"
    if port_name(startpoint).startswith("scan_in") or port_name(endpoint).startswith("scan_out") \
            or SCAN_PIN.search(endpoint) or "scan_lockup" in endpoint or "scan_lockup" in startpoint:
        return "scan"
    if port_name(startpoint) in ("rst_n", "presetn") or RESET_UNIT.match(startpoint) or RESET_UNIT.match(endpoint):
        return "reset"
    start_clock = clocks.get(instance_of(startpoint))
    end_clock = clocks.get(instance_of(endpoint))
    if BRIDGE_UNIT.match(endpoint) or BRIDGE_UNIT.match(startpoint) \
            or port_name(startpoint).startswith("apb_") or port_name(endpoint).startswith("apb_") \
            or (start_clock and end_clock and start_clock != end_clock):
        return "bridge"
    if port_name(startpoint).startswith("pix_") or port_name(endpoint).startswith("pix_") or PIXEL.match(endpoint):
        return "pixel"
    if re.match(r"^(s|m)_axis_", port_name(startpoint)) or re.match(r"^(s|m)_axis_", port_name(endpoint)) \
            or STREAM.match(endpoint):
        return "stream"
    if RSQRT.match(endpoint):
        return "rsqrt"
    if UPDATE.match(endpoint):
        return "update"
    if re.match(STAGE, endpoint):
        return "stage"
    if endpoint.startswith("u_front."):
        return "front"
    return "other"


def read_scene(path):
    """Slack rows and register clocks of one sta.tsv; any unreadable row stops the run."""
    if not path.is_file():
        raise InputError("%s: no such file" % path)
    rows = []
    clocks = {}
    worst = {}
    ended = False
    with open(path, encoding="utf-8") as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if ended and line.strip():
                raise InputError("%s:%d: text after the end row" % (path, number))
            kind = fields[0]
            if kind == "end":
                ended = True
            elif kind == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    raise InputError("%s:%d: slack row with %d fields: %r" % (path, number, len(fields), line[:120]))
                check = fields[2]
                if check not in (MAX_CHECKS if fields[1] == "max" else MIN_CHECKS):
                    raise InputError("%s:%d: unknown %s check %r" % (path, number, fields[1], check))
                try:
                    slack = float(fields[4])
                except ValueError:
                    raise InputError("%s:%d: slack %r is no number" % (path, number, fields[4]))
                if not fields[5] or not fields[6]:
                    raise InputError("%s:%d: slack row without endpoint or startpoint" % (path, number))
                rows.append((fields[1], check, slack, fields[5], fields[6]))
            elif kind == "sink":
                if len(fields) < 4:
                    raise InputError("%s:%d: sink row with %d fields" % (path, number, len(fields)))
                clocks[instance_of(fields[2])] = fields[1]
            elif kind == "worst":
                try:
                    worst[fields[1]] = float(fields[2])
                except (IndexError, ValueError):
                    raise InputError("%s:%d: unreadable worst row %r" % (path, number, line[:120]))
    if not ended:
        if path.stat().st_size == 0:
            raise InputError("%s: empty file" % path)
        raise InputError("%s: no end row, the file is cut short" % path)
    if not rows:
        raise InputError("%s: no slack rows" % path)
    return rows, clocks, worst


def endpoint_worst(rows, side):
    """The worst row of every endpoint on one side (max or min)."""
    found = {}
    for row_side, check, slack, endpoint, startpoint in rows:
        if row_side != side:
            continue
        if endpoint not in found or slack < found[endpoint][1]:
            found[endpoint] = (check, slack, startpoint)
    return found


def summarize(rows, clocks, side):
    classes = {key: {"count": 0, "failing": 0, "tns": 0.0, "worst": None} for key, _ in CLASSES}
    for endpoint, (check, slack, startpoint) in endpoint_worst(rows, side).items():
        entry = classes[classify(check, endpoint, startpoint, clocks)]
        entry["count"] += 1
        if slack < 0:
            entry["failing"] += 1
            entry["tns"] += slack
        if entry["worst"] is None or slack < entry["worst"][0]:
            entry["worst"] = (slack, endpoint, startpoint, check)
    return classes


def short(name, full):
    return name if full else CELL_SUFFIX.sub("", name)


def rst_table(header, body):
    widths = [max(len(row[i]) for row in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def class_table(classes, full):
    header = ["Class", "Endpoints", "Failing", "Worst ns", "TNS ns", "Worst endpoint", "Startpoint"]
    body = []
    total = {"count": 0, "failing": 0, "tns": 0.0, "worst": None}
    for key, label in CLASSES:
        entry = classes[key]
        total["count"] += entry["count"]
        total["failing"] += entry["failing"]
        total["tns"] += entry["tns"]
        if entry["worst"] and (total["worst"] is None or entry["worst"][0] < total["worst"][0]):
            total["worst"] = entry["worst"]
        body.append(table_row(label, entry, full))
    body.append(table_row("all", total, full))
    return rst_table(header, body)


def table_row(label, entry, full):
    if not entry["count"]:
        return [label, "0", "0", "n/a", "n/a", "n/a", "n/a"]
    slack, endpoint, startpoint, _ = entry["worst"]
    return [label, "{:,}".format(entry["count"]), "{:,}".format(entry["failing"]), "%+.3f" % slack,
            "%.2f" % entry["tns"], short(endpoint, full), short(startpoint, full)]


def sram_table(setup_rows, hold_rows, full):
    """Per SRAM: reads and inputs at setup, inputs and read registers at hold."""
    srams = {}

    def entry(macro):
        return srams.setdefault(macro, {})

    def keep(values, key, slack):
        if key not in values or slack < values[key]:
            values[key] = slack

    for endpoint, (check, slack, startpoint) in endpoint_worst(setup_rows, "max").items():
        start = MACRO_PIN.match(startpoint)
        if start and start.group(2) == "A_DOUT":
            values = entry(start.group(1))
            keep(values, "read", slack)
            values["failing"] = values.get("failing", 0) + (slack < 0)
            values["reads"] = values.get("reads", 0) + 1
        end = MACRO_PIN.match(endpoint)
        if end:
            kind = {"A_ADDR": "address", "A_DIN": "data"}.get(end.group(2), "enable")
            keep(entry(end.group(1)), kind, slack)
    for endpoint, (check, slack, startpoint) in endpoint_worst(hold_rows, "min").items():
        start = MACRO_PIN.match(startpoint)
        if start and start.group(2) == "A_DOUT":
            keep(entry(start.group(1)), "read hold", slack)
        end = MACRO_PIN.match(endpoint)
        if end:
            keep(entry(end.group(1)), "input hold", slack)
    if not srams:
        raise InputError("no SRAM pin in the slack rows")

    header = ["SRAM", "Reads", "Failing", "Read ns", "Address ns", "Data ns", "Enables ns",
              "Inputs hold ns", "Read hold ns"]
    body = []
    for macro in sorted(srams, key=lambda name: (not name.startswith("u_front"), name)):
        values = srams[macro]
        cells = [short(macro, full).replace(".u_macro", ""), "{:,}".format(values.get("reads", 0)),
                 "{:,}".format(values.get("failing", 0))]
        for key in ("read", "address", "data", "enable", "input hold", "read hold"):
            cells.append("%+.3f" % values[key] if key in values else "n/a")
        body.append(cells)
    return rst_table(header, body)


def corner_folder(mode_dir, corner):
    if (mode_dir / corner).is_dir():
        return mode_dir / corner
    matches = sorted(path for path in mode_dir.glob(corner + "_*") if path.is_dir()) if mode_dir.is_dir() else []
    if len(matches) != 1:
        raise InputError("%s: no single corner folder for %r" % (mode_dir, corner))
    return matches[0]


def main():
    parser = argparse.ArgumentParser(description="Slack by path class from a sign-off timing folder.")
    parser.add_argument("timing", type=Path, help="sign-off timing folder, holding MODE/CORNER/sta.tsv")
    parser.add_argument("--scene", action="append", metavar="MODE:CORNER:max|min",
                        help="scenes to tabulate (default func:slow:max func:fast:min shift:slow:max shift:fast:min)")
    parser.add_argument("--srams", action="store_true",
                        help="also a table per SRAM: reads and inputs at func slow, hold at func fast")
    parser.add_argument("--paths", type=Path, help="write the worst path of each class and scene here (TSV)")
    parser.add_argument("--full-names", action="store_true", help="keep the cell-type suffixes of register names")
    args = parser.parse_args()

    scenes = args.scene or ["func:slow:max", "func:fast:min", "shift:slow:max", "shift:fast:min"]
    cache = {}
    worst_paths = []
    try:
        if not args.timing.is_dir():
            raise InputError("%s: no such folder" % args.timing)

        def load(mode, corner):
            folder = corner_folder(args.timing / mode, corner)
            if folder not in cache:
                cache[folder] = read_scene(folder / "sta.tsv")
            return folder, cache[folder]

        for scene in scenes:
            parts = scene.split(":")
            if len(parts) != 3 or parts[2] not in ("max", "min"):
                raise InputError("scene %r is not MODE:CORNER:max|min" % scene)
            mode, corner, side = parts
            folder, (rows, clocks, worst) = load(mode, corner)
            classes = summarize(rows, clocks, side)
            lowest = min(entry["worst"][0] for entry in classes.values() if entry["worst"])
            if side in worst and abs(worst[side] - lowest) > 0.0005:
                raise InputError("%s: worst %s slack %.3f of the rows differs from the file's %.3f"
                                 % (folder, side, lowest, worst[side]))
            title = "%s, %s, %s" % (mode, folder.name, "setup" if side == "max" else "hold")
            print(title)
            print("-" * len(title))
            print()
            print(class_table(classes, args.full_names))
            print()
            for key, _ in CLASSES:
                if classes[key]["worst"]:
                    slack, endpoint, startpoint, check = classes[key]["worst"]
                    worst_paths.append([mode, folder.name, side, key, check, "%.6f" % slack, endpoint, startpoint,
                                        LABELS[key]])

        if args.srams:
            _, (setup_rows, _, _) = load("func", "slow")
            _, (hold_rows, _, _) = load("func", "fast")
            title = "SRAMs, func, setup slow, hold fast"
            print(title)
            print("-" * len(title))
            print()
            print(sram_table(setup_rows, hold_rows, args.full_names))
            print()
    except (InputError, OSError, UnicodeDecodeError) as error:
        print("slack classes: FAIL, %s" % error, file=sys.stderr)
        return 1

    if args.paths:
        with open(args.paths, "w", encoding="utf-8") as out:
            out.write("mode\tcorner\tside\tclass\tcheck\tslack\tendpoint\tstartpoint\tlabel\n")
            for row in worst_paths:
                out.write("\t".join(row) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
