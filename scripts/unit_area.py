#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict, deque

LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
LIBERTY_PIN = re.compile(r'^\s*pin\s*\(\s*"?([\w$]+)"?\s*\)')
LIBERTY_AREA = re.compile(r'^\s*area\s*:\s*([0-9.eE+-]+)')
LIBERTY_DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
INSTANCE_START = re.compile(r'^\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\($')
CONNECTION = re.compile(r'\.(\w+)\s*\((.*)\)\s*,?\s*$')
NET = re.compile(r"\\\S+|(?<![\w'])[A-Za-z_][\w$.]*(?:\s*\[\d+\])?")


class Cell:
    def __init__(self):
        self.area = 0.0
        self.outputs = set()
        self.flop = False
        self.clock_gate = False


def read_liberty(path, cells):
    cell = None
    pin = None
    with open(path, errors="replace") as text:
        for line in text:
            found = LIBERTY_CELL.match(line)
            if found:
                cell = cells.setdefault(found.group(1), Cell())
                pin = None
                continue
            if cell is None:
                continue
            found = LIBERTY_PIN.match(line)
            if found:
                pin = found.group(1)
                continue
            found = LIBERTY_AREA.match(line)
            if found and pin is None:
                cell.area = float(found.group(1))
                continue
            found = LIBERTY_DIRECTION.match(line)
            if found and pin is not None and found.group(1) == "output":
                cell.outputs.add(pin)
                continue
            if re.match(r'^\s*ff\s*\(', line):
                cell.flop = True
            elif "clock_gating_integrated_cell" in line:
                cell.clock_gate = True


def read_netlist(path):
    """Yields (cell type, instance name, {pin: [nets]}) for each instance."""
    current = None
    with open(path) as text:
        for line in text:
            if current is None:
                found = INSTANCE_START.match(line)
                if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
                    current = (found.group(1), found.group(2).lstrip("\\"), {})
                continue
            if line.strip().startswith(");"):
                yield current
                current = None
                continue
            found = CONNECTION.search(line)
            if found:
                nets = [net.replace(" ", "").lstrip("\\") for net in NET.findall(found.group(2))]
                current[2][found.group(1)] = nets


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0].startswith("g_") and len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0]


def natural(key):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", key)]


def main():
    parser = argparse.ArgumentParser(description="Cells and area of each unit of a flat gate netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, once for each")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)

    # NETLIST
    instances = []
    driver = {}
    readers = defaultdict(list)
    for kind, name, pins in read_netlist(arguments.netlist):
        if kind not in cells:
            sys.exit(f"cell {kind} of {name} is in no Liberty file given")
        index = len(instances)
        instances.append((kind, name))
        for pin, nets in pins.items():
            for net in nets:
                if pin in cells[kind].outputs:
                    driver[net] = index
                else:
                    readers[net].append(index)
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for net, source in driver.items():
        for reader in readers.get(net, []):
            inputs[reader].append(source)
            outputs[source].append(reader)

    # UNITS
    # Registers and macros carry their unit in their names; logic goes to the
    # unit of the nearest register it feeds, else of the nearest one feeding it.
    unit = [unit_of(name) for _, name in instances]
    for neighbours in (inputs, outputs):
        queue = deque(index for index, owner in enumerate(unit) if owner is not None)
        while queue:
            index = queue.popleft()
            for other in neighbours[index]:
                if unit[other] is None:
                    unit[other] = unit[index]
                    queue.append(other)

    # TABLE
    rows = defaultdict(lambda: {"cells": 0, "flops": 0, "gates": 0, "area": 0.0, "macros": 0, "macro_area": 0.0})
    for (kind, _), owner in zip(instances, unit):
        row = rows[owner or "top level"]
        library = cells[kind]
        if kind.startswith("RM_"):
            row["macros"] += 1
            row["macro_area"] += library.area
            continue
        row["cells"] += 1
        row["area"] += library.area
        row["flops"] += library.flop
        row["gates"] += library.clock_gate

    order = sorted((key for key in rows if key != "top level"), key=natural)
    if "top level" in rows:
        order.append("top level")
    total = {field: sum(rows[key][field] for key in order) for field in rows[order[0]]}

    header = ("Unit", "Cells", "Flip-flops", "Clock gates", "Cell area (um2)", "SRAMs", "SRAM area (um2)")
    lines = [(key, f"{row['cells']}", f"{row['flops']}", f"{row['gates']}", f"{row['area']:.0f}",
              f"{row['macros']}", f"{row['macro_area']:.0f}") for key, row in ((k, rows[k]) for k in order)]
    lines.append(("total", f"{total['cells']}", f"{total['flops']}", f"{total['gates']}", f"{total['area']:.0f}",
                  f"{total['macros']}", f"{total['macro_area']:.0f}"))
    widths = [max(len(line[column]) for line in lines + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
