#!/usr/bin/env python3
"""TopMetal2 lines wider than 5 um keep 5 um from their neighbours over parallel runs of more than 50 um."""

import argparse
import sys

import klayout.db as db

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def layer_numbers(layer_map, name):
    numbers = set()
    with open(layer_map) as lines:
        for line in lines:
            words = line.split()
            if len(words) == 4 and words[0] == name and words[1] != "NAME":
                numbers.add((int(words[2]), int(words[3])))
    return sorted(numbers)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # LAYERS
    # Every purpose of the layer counts (wires, pins, fill); the straps of TopMetal1 prove the read
    top_metal2 = layer_numbers(args.layer_map, "TopMetal2")
    top_metal1 = layer_numbers(args.layer_map, "TopMetal1")
    if not top_metal2 or not top_metal1:
        sys.exit("tm2 spacing: TopMetal1 or TopMetal2 missing from %s" % args.layer_map)

    # LAYOUT
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        sys.exit("tm2 spacing: cannot read %s: %s" % (args.gds, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("tm2 spacing: %s has %d top cells, expected one" % (args.gds, len(tops)))
    top = tops[0]

    def region(numbers):
        merged = db.Region()
        for layer, datatype in numbers:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                merged.insert(top.begin_shapes_rec(index))
        return merged.merged()

    metal1_shapes = region(top_metal1).count()
    if metal1_shapes == 0:
        sys.exit("tm2 spacing: no TopMetal1 shape in %s, so its layers were not read as expected" % args.gds)
    metal2 = region(top_metal2)

    # CHECK
    # Opening by half the width leaves the parts of each line that are wider than 5 um. A wide part
    # lies inside its own line, which must not shield it, so shielding is off.
    dbu = layout.dbu
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal2.sized(-half).sized(half)
    pairs = wide.separation_check(metal2, int(round(SPACE_UM / dbu)), False, db.Metrics.Euclidian,
                                  None, int(round(RUN_UM / dbu)) + 1, None, False)

    lines = [
        "TopMetal2 spacing of lines wider than %.1f um over runs of more than %.1f um: at least %.1f um"
        % (WIDE_UM, RUN_UM, SPACE_UM),
        "layout %s, top cell %s" % (args.gds, top.name),
        "TopMetal1 shapes read: %d" % metal1_shapes,
        "TopMetal2 shapes: %d, of which wider than %.1f um: %d" % (metal2.count(), WIDE_UM, wide.count()),
        "violations: %d" % pairs.count(),
    ]
    for pair in list(pairs.each())[:50]:
        box = pair.bbox()
        lines.append("  at (%.3f %.3f) to (%.3f %.3f) um, %.3f um apart"
                     % (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu, pair.distance() * dbu))
    verdict = "TM2 SPACING PASS" if pairs.count() == 0 else "TM2 SPACING FAIL"
    lines.append(verdict)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if pairs.count() == 0 else 1)


if __name__ == "__main__":
    main()
