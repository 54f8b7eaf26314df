#!/usr/bin/env python3
"""Spares within reach of a real change.

Reads the frozen check's snapshots of an ECO sign-off run (FOLDER/frozen/start.txt and final.txt),
takes the cells that the ECO added, and counts how many find an unused spare of their function
within the reach (150 um, Manhattan, between the cells' origins) in a layout with spares (its DEF).
Each spare serves one added cell, nearest first. Function is the cell name without its drive
strength; buffers of any strength serve a buffer, and a spare scan flop serves any added flop.
Stops with exit 1 on a missing or unreadable input.

Usage: spare_reach.py FOLDER SPARES.def [--reach UM]
"""
import argparse
import os
import re
import sys


def function(cell):
    name = re.sub(r"^sg13g2_", "", cell)
    name = re.sub(r"_\d+$", "", name)
    if re.match(r"s?df", name):
        return "flop"
    return name


def read_snapshot(path):
    if not os.path.isfile(path):
        raise SystemExit("spare reach: FAIL: no snapshot %s" % path)
    cells = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "inst":
            continue
        place = fields[3].split() if len(fields) == 4 else []
        if len(place) != 3:
            raise SystemExit("spare reach: FAIL: %s:%d cannot be read" % (path, number))
        cells[fields[1]] = (fields[2], float(place[0]), float(place[1]))
    if not cells:
        raise SystemExit("spare reach: FAIL: no cells in %s" % path)
    return cells


def read_spares(path):
    if not os.path.isfile(path):
        raise SystemExit("spare reach: FAIL: no DEF %s" % path)
    text = open(path).read()
    unit = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not unit:
        raise SystemExit("spare reach: FAIL: no units in %s" % path)
    spares = {}
    for name, cell, x, y in re.findall(r"^\s*- (spare_\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", text, re.M):
        spares[name] = (cell, int(x) / int(unit.group(1)), int(y) / int(unit.group(1)))
    if not spares:
        raise SystemExit("spare reach: FAIL: no spare cells in %s" % path)
    return spares


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("folder")
    parser.add_argument("spares")
    parser.add_argument("--reach", type=float, default=150.0)
    arguments = parser.parse_args()

    start = read_snapshot(os.path.join(arguments.folder, "frozen", "start.txt"))
    final = read_snapshot(os.path.join(arguments.folder, "frozen", "final.txt"))
    spares = read_spares(arguments.spares)
    added = {name: entry for name, entry in final.items()
             if name not in start and not re.match(r"^(FILLER|TAP|PHY|ANTENNA)", name)}
    if not added:
        raise SystemExit("spare reach: FAIL: the ECO added no cell")

    # nearest pairs first, so that a spare goes to the closest added cell
    pairs = []
    for name, (cell, x, y) in added.items():
        for spare, (spare_cell, spare_x, spare_y) in spares.items():
            if function(spare_cell) == function(cell) and not re.search(r"_tie_\d+$", spare):
                distance = abs(spare_x - x) + abs(spare_y - y)
                if distance <= arguments.reach:
                    pairs.append((distance, name, spare))
    served = {}
    taken = set()
    for distance, name, spare in sorted(pairs):
        if name not in served and spare not in taken:
            served[name] = (spare, distance)
            taken.add(spare)

    by_function = {}
    for name, (cell, x, y) in added.items():
        total, found = by_function.get(function(cell), (0, 0))
        by_function[function(cell)] = (total + 1, found + (name in served))
    print("%d of %d added cells find a spare of their function within %.0f um" %
          (len(served), len(added), arguments.reach))
    print("function     added  served")
    for key, (total, found) in sorted(by_function.items(), key=lambda item: (-item[1][0], item[0])):
        print("%-12s %5d  %6d" % (key, total, found))
    return 0


if __name__ == "__main__":
    sys.exit(main())
