#!/usr/bin/env python3
"""Picture of an ECO: the die, its macros, the cells the ECO added (red) and its spare cells (blue)."""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--added", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros")
args = parser.parse_args()

added = set(line.strip() for line in open(args.added) if line.strip())
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("nuc")
die = layout.layer(1, 0)
macro = layout.layer(2, 0)
eco = layout.layer(3, 0)
spare = layout.layer(4, 0)
rows = layout.layer(5, 0)

sizes = {}
for path in args.lef:
    macro_name = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro_name = words[1]
        elif words[:1] == ["SIZE"] and macro_name:
            sizes[macro_name] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
if not sizes:
    sys.exit("no macro sizes in the LEFs")
placement = re.compile(r"^    - (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
inside = False
for line in open(args.def_file):
    if line.startswith("DIEAREA"):
        numbers = [int(n) for n in re.findall(r"-?\d+", line)]
        top.shapes(die).insert(db.Box(numbers[0], numbers[1], numbers[2], numbers[3]))
    if line.startswith("COMPONENTS"):
        inside = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    if not inside:
        continue
    match = placement.match(line)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    x, y = int(x), int(y)
    name = name.replace("\\", "")
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(macro).insert(db.Box(x, y, x + width, y + height))
    elif name in added:
        layer = spare if "_spare_" in name else eco
        top.shapes(layer).insert(db.Box(x - 6000, y - 6000, x + 6000, y + 6000))
if top.shapes(die).is_empty():
    sys.exit("no DIEAREA in %s" % args.def_file)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for layer, fill, frame in ((die, "#f0f0f0", "#000000"), (macro, "#b8d8a0", "#4a7a30"), (spare, "#3050ff", "#3050ff"),
                           (eco, "#ff2020", "#ff2020")):
    props = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    props.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
    props.fill_color = int(fill[1:], 16)
    props.frame_color = int(frame[1:], 16)
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(args.png, 1600, 420)
print("picture: %d ECO cells, %d spares" % (sum(1 for n in added if "_spare_" not in n), sum(1 for n in added if "_spare_" in n)))
