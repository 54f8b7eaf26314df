#!/usr/bin/env python3
"""Cells of a layout that the routed repair may size down to the family's smallest drive, from trial layouts.

Reads the slack tables of flow/size_down_slack.tcl for a trial layout and the revisions built on
it (the base, its ECO and its metal revision; the derivative and its ECO revision), and, with
--loop, the cells of the loop through the urgent flag in the metal revision. A cell is listed
where it stands in every layout with the same master, its worst setup slack in each is above the
margin, it is no clock, tie, spare or buffer-tree cell and not in the loop, and its family has a
smaller drive. With --before, the masters of the first layout where the routed repair
sizes down (ECO_MASTERS of flow/eco_electrical.tcl), a cell is listed only if the later steps left its
master as it was there, since the list is applied at that point. A missing or malformed table stops the script with exit 1.

Usage: size_down.py FIRST.tsv OTHER.tsv... [--loop LOOP.txt] [--before MASTERS.tsv] --margin NS --runs TEXT -o LIST
"""
import argparse
import os
import re
import sys

SKIP_NAME = re.compile(r"^(clkbuf_|clkload|clkinv|sram_clock_tap|spare_|tree_\d+_|eco_|metal_)")
SKIP_MASTER = re.compile(r"^sg13g2_(fill|decap|tap|antenna|tie|lgcp|slgcp|dllrq|dlygate|sighold)")
DRIVE = re.compile(r"^(sg13g2_\w+?)_(\d+)$")


class Failure(Exception):
    pass


def read_table(path):
    if not os.path.isfile(path):
        raise Failure("no slack table at %s" % path)
    cells = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            raise Failure("%s:%d: %d fields, not 3" % (path, number, len(fields)))
        name, master, slack = fields
        if slack == "none":
            cells[name] = (master, None)
            continue
        try:
            cells[name] = (master, float(slack))
        except ValueError:
            raise Failure("%s:%d: slack %r is not a number" % (path, number, slack))
    if not cells:
        raise Failure("%s: no cell" % path)
    return cells


def read_lef_masters():
    path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
    if not os.path.isfile(path):
        raise Failure("no LEF at %s" % path)
    sizes = {}
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--loop")
    parser.add_argument("--before")
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    try:
        if len(arguments.tables) < 2:
            raise Failure("one slack table; the list needs the layout and a revision built on it")
        layouts = [read_table(path) for path in arguments.tables]
        loop = set()
        if arguments.loop is not None:
            if not os.path.isfile(arguments.loop):
                raise Failure("no loop list at %s" % arguments.loop)
            loop = {line.strip().replace("\\", "") for line in open(arguments.loop) if line.strip()}
            if not loop:
                raise Failure("%s: the loop through the flag holds no cell" % arguments.loop)
        before = None
        if arguments.before is not None:
            if not os.path.isfile(arguments.before):
                raise Failure("no master table at %s" % arguments.before)
            before = {}
            for number, line in enumerate(open(arguments.before), 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 2:
                    raise Failure("%s:%d: %d fields, not 2" % (arguments.before, number, len(fields)))
                before[fields[0]] = fields[1]
            if not before:
                raise Failure("%s: no cell" % arguments.before)
        sizes = read_lef_masters()
    except Failure as failure:
        print("size down: FAIL: %s" % failure, file=sys.stderr)
        return 1

    base, others = layouts[0], layouts[1:]
    chosen = []
    gained = 0.0
    for name, (master, slack) in sorted(base.items()):
        if SKIP_NAME.match(name) or SKIP_MASTER.match(master) or name.replace("\\", "") in loop:
            continue
        if before is not None and before.get(name) != master:
            continue
        match = DRIVE.match(master)
        if not match or slack is None:
            continue
        slacks = [slack]
        for other in others:
            if name not in other or other[name][0] != master or other[name][1] is None:
                break
            slacks.append(other[name][1])
        if len(slacks) != len(layouts) or min(slacks) <= arguments.margin:
            continue
        family, drive = match.group(1), int(match.group(2))
        smaller = sorted(int(m.group(1)) for m in (re.match(re.escape(family) + r"_(\d+)$", cell) for cell in sizes)
                         if m and int(m.group(1)) < drive)
        if not smaller:
            continue
        target = "%s_%d" % (family, smaller[0])
        if sizes[target] >= sizes[master]:
            continue
        chosen.append((name, master, target, min(slacks)))
        gained += sizes[master] - sizes[target]

    with open(arguments.output, "w") as output:
        output.write("# generated by runs/size_down.py from %s; margin %.2f ns; %d cells, %.0f um2\n"
                     % (arguments.runs, arguments.margin, len(chosen), gained))
        for name, master, target, slack in chosen:
            output.write("%s %s %s %.3f\n" % (name, master, target, slack))
    print("size down: %d cells, %.0f um2 at most, margin %.2f ns" % (len(chosen), gained, arguments.margin))
    return 0


if __name__ == "__main__":
    sys.exit(main())
