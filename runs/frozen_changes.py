#!/usr/bin/env python3
"""Cells of the ECO revision that the frozen check counts as changes, for its except list.

Reads the frozen check's two snapshots of a sign-off run (FOLDER/frozen/start.txt of the base and
FOLDER/frozen/final.txt of the ECO revision) and prints, as TOML strings, the instances that were
moved or removed (placement; fill and tap cells aside, since fill is placed anew), the flops
that were added (each a new sink of the clock tree), and, from the snapshots' netlists
(FOLDER/frozen/start.v and final.v), the clock pins whose driver changed and the new cells that
drive a clock pin (clock tree). Stops with exit 1 on a missing or unreadable snapshot.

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


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


# the driver of each clock pin: instance name to the name of the cell that drives its CLK net
def clock_drivers(path):
    if not os.path.isfile(path):
        raise SystemExit("frozen changes: FAIL: no netlist %s" % path)
    drivers = {}
    clocks = {}
    for cell, name, pins in INSTANCE.findall(open(path).read()):
        if not cell.startswith("sg13g2_") and not cell.startswith("RM_"):
            continue
        name = name.lstrip("\\").replace("[", "\\[").replace("]", "\\]")
        for pin, net in PIN.findall(pins):
            if pin in ("X", "Y", "Q", "GCLK"):
                drivers[net] = name
            elif pin in ("CLK", "A_CLK"):
                clocks[name] = net
    if not clocks:
        raise SystemExit("frozen changes: FAIL: %s holds no clock pin" % path)
    return {name: drivers.get(net, net).lstrip("\\").replace("[", "\\[").replace("]", "\\]")
            for name, net in clocks.items()}


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    start = read(os.path.join(sys.argv[1], "frozen", "start.txt"))
    final = read(os.path.join(sys.argv[1], "frozen", "final.txt"))
    moved = sorted(name for name in start if name in final and start[name][1] != final[name][1])
    removed = sorted(name for name in start if name not in final and not PHYSICAL.match(name))
    sinks = sorted(name for name in final if name not in start and REGISTER.match(final[name][0]))
    start_clocks = clock_drivers(os.path.join(sys.argv[1], "frozen", "start.v"))
    final_clocks = clock_drivers(os.path.join(sys.argv[1], "frozen", "final.v"))
    reclocked = sorted(name for name in final_clocks if name in start_clocks and name not in sinks
                       and final_clocks[name] != start_clocks[name])
    tree = sorted(set(driver for driver in final_clocks.values() if driver in final and driver not in start)
                  | set(name for name in final_clocks if name not in start and name not in sinks))
    print("# moved %d, removed %d, new clock sinks %d, clock pins on another driver %d, new clock tree cells %d"
          % (len(moved), len(removed), len(sinks), len(reclocked), len(tree)))
    for name in removed + moved + sinks + reclocked + tree:
        print('    "%s",' % name.replace("\\", "\\\\"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
