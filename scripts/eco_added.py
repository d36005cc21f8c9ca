#!/usr/bin/env python3
"""Cells that one DEF has and another lacks, fill cells aside, one name a line."""
import sys


def components(path):
    names = set()
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.startswith("    - "):
            names.add(line.split()[1].replace("\\", ""))
    if not names:
        sys.exit("no components in %s" % path)
    return names


start, final = components(sys.argv[1]), components(sys.argv[2])
for name in sorted(final - start):
    if not name.startswith("FILLER_"):
        print(name)
