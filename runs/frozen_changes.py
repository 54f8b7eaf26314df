#!/usr/bin/env python3
"""Cells of the ECO revision that the frozen check counts as changes, for its except list.

Reads the frozen check's two snapshots of a sign-off run (FOLDER/frozen/start.txt of the base and
FOLDER/frozen/final.txt of the ECO revision) and prints, as TOML strings, the instances that were
moved or removed (placement; fill and tap cells aside, since fill is placed anew) and the flops
that were added (each a new sink of the clock tree). Stops with exit 1 on a missing or unreadable
snapshot.

Usage: frozen_changes.py FOLDER
"""
import os
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAP|PHY)")
REGISTER = re.compile(r"^sg13g2_(s?df|dl[lh])")


def read(path):
    if not os.path.isfile(path):
        raise SystemExit("frozen changes: FAIL: no snapshot %s" % path)
    cells = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "inst":
            continue
        if len(fields) != 4:
            raise SystemExit("frozen changes: FAIL: %s:%d has %d fields" % (path, number, len(fields)))
        cells[fields[1]] = (fields[2], fields[3])
    if not cells:
        raise SystemExit("frozen changes: FAIL: %s holds no instance" % path)
    return cells


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    start = read(os.path.join(sys.argv[1], "frozen", "start.txt"))
    final = read(os.path.join(sys.argv[1], "frozen", "final.txt"))
    moved = sorted(name for name in start if name in final and start[name][1] != final[name][1])
    removed = sorted(name for name in start if name not in final and not PHYSICAL.match(name))
    sinks = sorted(name for name in final if name not in start and REGISTER.match(final[name][0]))
    print("# moved %d, removed %d, new clock sinks %d" % (len(moved), len(removed), len(sinks)))
    for name in removed + moved + sinks:
        print('    "%s",' % name.replace("\\", "\\\\"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
