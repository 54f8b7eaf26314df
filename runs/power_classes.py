#!/usr/bin/env python3
"""Workload power of a sign-off run, by class of cell.

Reads the sign-off's per-instance power table (power/instances.tsv of a run folder) and the
netlist that the run signed off, and writes a table of count and power for each class:

  clock tree      buffers and inverters on core_clk or cfg_clk nets, by kind (root and trunk,
                  leaf, below a clock gate, SRAM tap) and by level, counted in cells from the port (clock gates count as cells)
  clock gates     the integrated clock gates
  registers       flops and the scan lockup latch
  SRAMs           the eight banks
  repair          buffers and inverters that placement, timing and hold repair put in, and the
                  buffer trees of high-fanout nets, by kind
  ties            tie cells
  spares          the spare groups' cells and their ties (names spare_*), whose inputs are tied
  physical        fill, taps and antenna diodes (fill and diodes are in the layout, not the netlist)
  logic           everything else

The clock power of the class table counts the cells of the tree and the gates; the power of a
register includes its own clock pin. Every instance of the table must be found in the netlist and
every line must parse, or the script stops with exit 1 and writes no table.

Usage: power_classes.py RUN_FOLDER NETLIST.v [--levels] [-o TABLE.rst]
"""
import argparse
import collections
import math
import os
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_PORTS = ("core_clk",)
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
REPAIR_KINDS = [
    ("rebuffer", re.compile(r"(^|[./\\])rebuffer\d+")),
    ("hold", re.compile(r"(^|[./\\])hold\d+")),
    ("fanout", re.compile(r"(^|[./\\])fanout\d+")),
    ("load_slew", re.compile(r"(^|[./\\])load_slew\d+")),
    ("split", re.compile(r"(^|[./\\])split\d+")),
    ("wire", re.compile(r"(^|[./\\])wire\d+")),
    ("max_length", re.compile(r"(^|[./\\])max_length\d+")),
    ("port buffer", re.compile(r"^(input|output)\d+$")),
    ("buffer tree", re.compile(r"^tree_\d+_\d+_\d+$")),
]
DELAY_CELL = re.compile(r"^sg13g2_dlygate")


class Failure(Exception):
    pass


def read_power(path):
    if not os.path.isfile(path):
        raise Failure("no power table at %s" % path)
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        want = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != want:
            raise Failure("%s: header is %r, not %r" % (path, header, want))
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure("%s:%d: %d fields, not 6" % (path, number, len(fields)))
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Failure("%s:%d: a power field is not a number" % (path, number))
            if any(math.isnan(value) or math.isinf(value) for value in values):
                raise Failure("%s:%d: a power field is not finite" % (path, number))
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise Failure("%s:%d: total is not the sum of its parts" % (path, number))
            if fields[0] in rows:
                raise Failure("%s:%d: instance %s twice" % (path, number, fields[0]))
            rows[fields[0]] = (fields[1], values[3])
    if not rows:
        raise Failure("%s: no instance" % path)
    return rows


INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")


def read_netlist(path):
    """Instances with their cell and pin-to-net map; nets with driver and loads."""
    if not os.path.isfile(path):
        raise Failure("no netlist at %s" % path)
    text = open(path).read()
    body = text.split(";")
    cells = {}
    pins = {}
    for statement in body:
        statement = statement.strip()
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cell, name = match.group(1), match.group(2).strip()
        name = name[1:] if name.startswith("\\") else name
        cells[name] = cell
        connections = {}
        for pin, net in PIN.findall(statement):
            if not net:
                continue
            net = net.strip()
            if net.startswith("{"):
                # a bus pin: each bit's net, most significant first
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    bit = bit[1:] if bit.startswith("\\") else bit
                    connections["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            else:
                connections[pin] = net[1:] if net.startswith("\\") else net
        pins[name] = connections
    if not cells:
        raise Failure("%s: no instance" % path)
    drivers = {}
    loads = collections.defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT") or pin.startswith("B_DOUT"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, pins, drivers, loads


def is_register(cell):
    # flops and latches; the delay cells (sg13g2_dlygate*) are repair's
    return re.match(r"sg13g2_(s?df|dl[lh])", cell) is not None


def is_gate(cell):
    return "lgcp" in cell


def is_tree_cell(cell):
    return cell.startswith("sg13g2_buf_") or cell.startswith("sg13g2_inv_")


def trace_clocks(cells, pins, loads):
    """Level (cells from the port) and kind of every cell of the clock networks."""
    tree = {}
    gates = {}
    sinks = collections.Counter()
    depths = []
    for port in CLOCK_PORTS:
        frontier = [(port, 0, False)]
        while frontier:
            net, level, gated = frontier.pop()
            for name, pin in loads.get(net, []):
                cell = cells[name]
                if is_tree_cell(cell) and pin == "A":
                    if name in tree:
                        continue
                    output = pins[name].get("X") or pins[name].get("Y")
                    tree[name] = [level + 1, gated, output, port]
                    frontier.append((output, level + 1, gated))
                elif is_gate(cell) and pin == "CLK":
                    gates[name] = level + 1
                    frontier.append((pins[name].get("GCLK"), level + 1, True))
                elif is_register(cell) or cell.startswith("RM_"):
                    sinks[port] += 1
                    depths.append(level)
    kinds = {}
    for name, (level, gated, output, port) in tree.items():
        loads_here = [cells[load] for load, _ in loads.get(output, [])]
        if name.startswith("sram_clock_tap"):
            kind = "SRAM tap"
        elif any(is_register(cell) for cell in loads_here):
            kind = "leaf below a gate" if gated else "leaf"
        elif gated:
            kind = "inner below a gate"
        else:
            kind = "root and trunk"
        kinds[name] = (kind, level)
    return kinds, gates, sinks, depths


def classify(name, cell, kinds, gates):
    if name.startswith("spare_"):
        return "spares", cell
    if name in kinds:
        return "clock tree", kinds[name][0]
    if name in gates or is_gate(cell):
        return "clock gates", cell
    if cell.startswith("RM_"):
        return "SRAMs", cell
    if is_register(cell):
        return "registers", cell
    if "tie" in cell:
        return "ties", cell
    if PHYSICAL.match(cell) or cell.startswith("sg13g2_tap"):
        return "physical", cell
    for kind, pattern in REPAIR_KINDS:
        if pattern.search(name):
            return "repair", kind
    if DELAY_CELL.match(cell):
        return "repair", "delay cell"
    return "logic", "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("run")
    parser.add_argument("netlist")
    parser.add_argument("--levels", action="store_true", help="add the clock tree by level")
    parser.add_argument("-o", "--output")
    arguments = parser.parse_args()
    try:
        power = read_power(os.path.join(arguments.run, "power", "instances.tsv"))
        cells, pins, drivers, loads = read_netlist(arguments.netlist)
        # fill, decap and antenna cells are in the layout only
        missing = [name for name in power if name not in cells and not PHYSICAL.match(power[name][0])]
        if missing:
            raise Failure("%d instances of the power table are not in the netlist, such as %s"
                          % (len(missing), missing[0]))
        unpowered = [name for name in cells if name not in power]
        if unpowered:
            raise Failure("%d instances of the netlist have no power, such as %s"
                          % (len(unpowered), unpowered[0]))
        kinds, gates, sinks, depths = trace_clocks(cells, pins, loads)
        if not sinks.get("core_clk"):
            raise Failure("no register found on core_clk")
        classes = collections.defaultdict(lambda: [0, 0.0])
        subclasses = collections.defaultdict(lambda: [0, 0.0])
        levels = collections.defaultdict(lambda: [0, 0.0])
        total = 0.0
        for name, (cell, watts) in power.items():
            if name not in cells:
                cells[name] = cell
            if cells[name] != cell:
                raise Failure("%s is %s in the power table and %s in the netlist" % (name, cell, cells[name]))
            group, kind = classify(name, cell, kinds, gates)
            classes[group][0] += 1
            classes[group][1] += watts
            subclasses[(group, kind)][0] += 1
            subclasses[(group, kind)][1] += watts
            if name in kinds:
                levels[kinds[name][1]][0] += 1
                levels[kinds[name][1]][1] += watts
            total += watts
    except Failure as failure:
        print("power classes: FAIL: %s" % failure, file=sys.stderr)
        return 1

    order = ["clock tree", "clock gates", "registers", "SRAMs", "repair", "ties", "spares", "logic", "physical"]
    lines = []
    lines.append("Workload power by class, from %s" % os.path.join(arguments.run, "power", "instances.tsv"))
    lines.append("and the netlist %s (generated by runs/power_classes.py)." % arguments.netlist)
    lines.append("")
    lines.append("=========================  =======  ==========  =======")
    lines.append("Class                      Cells    Power (mW)  Share")
    lines.append("=========================  =======  ==========  =======")
    for group in order:
        count, watts = classes.get(group, [0, 0.0])
        lines.append("%-25s  %7d  %10.3f  %6.1f%%" % (group, count, watts * 1e3, 100 * watts / total))
        for (sub_group, kind), (sub_count, sub_watts) in sorted(subclasses.items(), key=lambda item: -item[1][1]):
            if sub_group == group and group in ("clock tree", "repair", "registers", "clock gates"):
                lines.append("%-25s  %7d  %10.3f  %6.1f%%" % ("  " + kind, sub_count, sub_watts * 1e3,
                                                            100 * sub_watts / total))
    lines.append("%-25s  %7d  %10.3f  %6.1f%%" % ("total", len(power), total * 1e3, 100.0))
    lines.append("=========================  =======  ==========  =======")
    lines.append("")
    clock = classes["clock tree"][1] + classes["clock gates"][1]
    lines.append("Clock network (tree and gates): %.3f mW; clock sinks: %s; clock gates: %d; "
                 "cells from the port to a register or bank: %d to %d."
                 % (clock * 1e3, ", ".join("%s %d" % item for item in sorted(sinks.items())), len(gates),
                    min(depths), max(depths)))
    if arguments.levels:
        lines.append("")
        lines.append("=====  =====  ==========")
        lines.append("Level  Cells  Power (mW)")
        lines.append("=====  =====  ==========")
        for level in sorted(levels):
            lines.append("%5d  %5d  %10.3f" % (level, levels[level][0], levels[level][1] * 1e3))
        lines.append("=====  =====  ==========")
    text = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as output:
            output.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
