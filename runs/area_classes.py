#!/usr/bin/env python3
"""Standard-cell area of a final layout, by class of cell, by unit and by buffer tree.

Masters are sized from the kit's LEF under $FLOW_HOME. A master missing from the LEF, an instance
in only one of DEF and netlist (physical cells aside), or a component line that does not parse
stops the script with exit 1 and no table.

Usage: area_classes.py DEF NETLIST.v [-o TABLE.rst]
"""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_classes import (DELAY_CELL, PHYSICAL, REPAIR_KINDS, Failure, classify, is_register,
                           read_netlist, trace_clocks)

LEF_FILES = ("sg13g2_stdcell.lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef")
TREE = re.compile(r"^tree_(\d+)_(\d+)_(\d+)$")
PORT_ROOTS = ("scan_en", "test_mode", "core_rst_n", "cfg_rst_n")
WIDE_FANOUT = 500
TIE_PINS = ("L_HI", "L_LO")
ORDER = ["function flops", "other logic", "repair buffers", "buffer trees", "clock tree", "ties", "spares"]

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s*(.*);\s*$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(FN|FS|FE|FW|N|S|E|W)\b")


def read_lef(paths):
    sizes = {}
    spots = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure("no LEF at %s" % path)
        macro = pin = None
        for number, line in enumerate(open(path), 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro, pin = words[1], None
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = pin = None
            elif macro and words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise Failure("%s:%d: SIZE of %s does not parse" % (path, number, macro))
                try:
                    sizes[macro] = (float(words[1]), float(words[3]))
                except ValueError:
                    raise Failure("%s:%d: SIZE of %s does not parse" % (path, number, macro))
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif macro and pin and words[0] == "RECT" and (macro, pin) not in spots:
                numbers = [word for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                if words[1] == "MASK":
                    numbers = numbers[1:]
                if len(numbers) == 4:
                    left, bottom, right, top = (float(value) for value in numbers)
                    spots[(macro, pin)] = ((left + right) / 2, (bottom + top) / 2)
    return sizes, spots


def read_def(path):
    if not os.path.isfile(path):
        raise Failure("no DEF at %s" % path)
    scale = None
    declared = None
    components = {}
    with open(path) as layout:
        number = 0
        for number, line in enumerate(layout, 1):
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                scale = float(words[3])
            elif words[:1] == ["COMPONENTS"]:
                if len(words) < 2 or not words[1].isdigit():
                    raise Failure("%s:%d: COMPONENTS has no count" % (path, number))
                declared = int(words[1])
                break
        if declared is None:
            raise Failure("%s: no COMPONENTS section" % path)
        if not scale:
            raise Failure("%s: no UNITS DISTANCE MICRONS before COMPONENTS" % path)

        closed = False
        for number, line in enumerate(layout, number + 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if text == "END COMPONENTS":
                closed = True
                break
            match = COMPONENT.match(line)
            placement = PLACEMENT.search(match.group(3)) if match else None
            if not placement:
                raise Failure("%s:%d: component line does not parse: %s" % (path, number, text[:100]))
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            if name in components:
                raise Failure("%s:%d: component %s twice" % (path, number, name))
            components[name] = (match.group(2), int(placement.group(2)) / scale,
                                int(placement.group(3)) / scale, placement.group(4))
        if not closed:
            raise Failure("%s: COMPONENTS has no END" % path)
    if len(components) != declared:
        raise Failure("%s: %d components, not the %d that COMPONENTS declares" % (path, len(components), declared))
    return components


def is_physical(cell):
    return PHYSICAL.match(cell) is not None or cell.startswith("sg13g2_tap")


def is_buffer(cell, pin):
    if pin != "A":
        return False
    return cell.startswith("sg13g2_buf_") or cell.startswith("sg13g2_inv_") or DELAY_CELL.match(cell) is not None


def buffer_output(connections):
    return connections.get("X") or connections.get("Y")


def area_class(name, cell, kinds, gates):
    group, kind = classify(name, cell, kinds, gates)
    if group == "registers":
        return "function flops", cell
    if group == "logic":
        return "other logic", "logic"
    if group == "repair" and kind == "buffer tree":
        return "buffer trees", "level %s" % TREE.match(name).group(2)
    if group == "repair" and kind == "delay cell":
        # classify counts unnamed delay cells as repair; here they stay with the logic
        return "other logic", "delay cell, not repair"
    if group == "repair":
        return "repair buffers", kind
    if group == "clock gates":
        return "clock tree", "clock gate"
    return group, kind


def unit_of(name, prefix=""):
    if prefix and name.startswith(prefix):
        name = name[len(prefix):]
    if "." in name or "/" in name:
        return re.split(r"[./]", name, 1)[0]
    return None


def pin_spot(component, pin, sizes, spots):
    master, x, y, orient = component
    width, height = sizes[master]
    spot = spots.get((master, pin))
    if spot is None:
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2
    across, up = spot
    placed = {
        "N": (across, up),
        "S": (width - across, height - up),
        "FN": (width - across, up),
        "FS": (across, height - up),
        "W": (height - up, across),
        "E": (up, width - across),
        "FE": (height - up, width - across),
        "FW": (up, across),
    }[orient]
    return x + placed[0], y + placed[1]


def buffer_kind(name, kinds):
    if TREE.match(name):
        return "tree"
    for kind, pattern in REPAIR_KINDS:
        if pattern.search(name):
            return kind
    if name in kinds:
        return "clock"
    if name.startswith("spare_"):
        return "spare"
    if re.match(r"^_\d+_$", name):
        return "synthesis"
    return "other"


def trace_tree(root, cells, pins, loads, kinds):
    parents = {}
    depth = {}
    kinds_here = collections.Counter()
    sinks = 0
    registers = 0
    deepest = (0, None, None)
    stack = [(root, None)]
    while stack:
        net, above = stack.pop()
        for name, pin in loads.get(net, []):
            if is_buffer(cells[name], pin):
                if name in parents:
                    continue
                parents[name] = above
                depth[name] = depth[above] + 1 if above else 1
                kinds_here[buffer_kind(name, kinds)] += 1
                stack.append((buffer_output(pins[name]), name))
                continue
            sinks += 1
            registers += is_register(cells[name])
            level = depth[above] if above else 0
            if level > deepest[0]:
                deepest = (level, above, name)
    path = []
    cursor = deepest[1]
    while cursor:
        path.append(cursor)
        cursor = parents[cursor]
    return sinks, registers, len(parents), kinds_here, deepest[0], path[::-1], deepest[2]


def tree_root(net, cells, pins, drivers):
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        name, pin = drivers[net]
        if pin not in ("X", "Y") or not is_buffer(cells[name], "A"):
            break
        upstream = pins[name].get("A")
        if not upstream:
            break
        net = upstream
    return net


def simple_table(header, rows, align):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.rjust(widths[column]) if align[column] == ">" else text.ljust(widths[column]))
        return "  ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def literal(name):
    return "``%s``" % name


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("layout", metavar="DEF")
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output")
    parser.add_argument("--macro", default=LEF_FILES[1][:-4], help="the banks' SRAM master")
    parser.add_argument("--prefix", default="", help="instance path above the units, such as u_dsf.")
    arguments = parser.parse_args()
    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise Failure("FLOW_HOME is not set, so the kit's LEF files cannot be found")
        lef_folder = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef")
        sizes, spots = read_lef([os.path.join(lef_folder, name) for name in (LEF_FILES[0], arguments.macro + ".lef")])
        components = read_def(arguments.layout)
        cells, pins, drivers, loads = read_netlist(arguments.netlist)

        # cross-checks
        unknown = sorted(name for name, entry in components.items() if entry[0] not in sizes)
        if unknown:
            raise Failure("no LEF defines the master of %d components, such as %s (%s)"
                          % (len(unknown), unknown[0], components[unknown[0]][0]))
        unplaced = sorted(name for name in cells if name not in components)
        if unplaced:
            raise Failure("the DEF lacks %d instances of the netlist, such as %s" % (len(unplaced), unplaced[0]))
        extra = sorted(name for name, entry in components.items() if name not in cells and not is_physical(entry[0]))
        if extra:
            raise Failure("the netlist lacks %d components of the DEF, such as %s (%s)"
                          % (len(extra), extra[0], components[extra[0]][0]))
        differ = sorted(name for name in cells if cells[name] != components[name][0])
        if differ:
            raise Failure("DEF and netlist differ in the master of %d instances, such as %s (%s, %s)"
                          % (len(differ), differ[0], cells[differ[0]], components[differ[0]][0]))

        kinds, gates, clock_sinks, _ = trace_clocks(cells, pins, loads)
        if not clock_sinks.get("core_clk"):
            raise Failure("no register found on core_clk")
    except Failure as failure:
        print("area classes: FAIL: %s" % failure, file=sys.stderr)
        return 1

    # classes
    classes = collections.defaultdict(lambda: [0, 0.0])
    subclasses = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0])
    top_level = collections.defaultdict(lambda: [0, 0.0])
    excluded = collections.defaultdict(lambda: [0, 0.0])
    for name, (master, _, _, _) in components.items():
        width, height = sizes[master]
        area = width * height
        group, kind = area_class(name, master, kinds, gates)
        if group in ("physical", "SRAMs"):
            excluded[group][0] += 1
            excluded[group][1] += area
            continue
        if group not in ORDER:
            print("area classes: FAIL: %s (%s) falls in no class (%s)" % (name, master, group), file=sys.stderr)
            return 1
        classes[group][0] += 1
        classes[group][1] += area
        subclasses[(group, kind)][0] += 1
        subclasses[(group, kind)][1] += area
        unit = unit_of(name, arguments.prefix)
        tally = units[unit] if unit else top_level[group]
        tally[0] += 1
        tally[1] += area

    # ties and their loads
    tie_fanout = {}
    tie_span = {}
    sram_ties = [0, 0.0, 0]
    for name, cell in cells.items():
        if "tie" not in cell:
            continue
        sinks = []
        for pin in TIE_PINS:
            if pins[name].get(pin):
                sinks.extend((load, load_pin) for load, load_pin in loads.get(pins[name][pin], []))
        tie_fanout[name] = len(sinks)
        spots_here = [pin_spot(components[name], pin, sizes, spots) for pin in TIE_PINS if pins[name].get(pin)]
        spots_here += [pin_spot(components[load], load_pin, sizes, spots) for load, load_pin in sinks]
        xs = [spot[0] for spot in spots_here] or [0.0]
        ys = [spot[1] for spot in spots_here] or [0.0]
        tie_span[name] = max(xs) - min(xs) + max(ys) - min(ys)
        on_sram = sum(1 for load, _ in sinks if cells[load].startswith("RM_"))
        if on_sram and not name.startswith("spare_"):
            width, height = sizes[cell]
            sram_ties[0] += 1
            sram_ties[1] += width * height
            sram_ties[2] += len(sinks)

    # buffer trees
    roots = set(PORT_ROOTS)
    for name, cell in cells.items():
        if TREE.match(name) and is_buffer(cell, "A") and pins[name].get("A"):
            roots.add(tree_root(pins[name]["A"], cells, pins, drivers))
    traced = {}
    for net, net_loads in loads.items():
        if net in drivers and is_buffer(cells[drivers[net][0]], "A"):
            continue
        if not any(is_buffer(cells[name], pin) for name, pin in net_loads):
            continue
        traced[net] = trace_tree(net, cells, pins, loads, kinds)
        if traced[net][0] > WIDE_FANOUT:
            roots.add(net)
    for net in roots:
        if net not in traced:
            traced[net] = trace_tree(net, cells, pins, loads, kinds)

    # class table
    total_cells = sum(classes[group][0] for group in ORDER)
    total_area = sum(classes[group][1] for group in ORDER)

    def share(area):
        return "%.1f%%" % (100 * area / total_area) if total_area else "-"

    rows = []
    for group in ORDER:
        count, area = classes.get(group, [0, 0.0])
        rows.append([group, count, "%.0f" % area, share(area)])
        subrows = sorted(((kind, tally) for (sub_group, kind), tally in subclasses.items() if sub_group == group),
                         key=lambda item: (-item[1][1], item[0]))
        if group == "buffer trees":
            subrows.sort(key=lambda item: int(item[0].split()[-1]))
        if group == "other logic" and len(subrows) < 2:
            subrows = []
        for kind, (count, area) in subrows:
            rows.append(["  " + kind, count, "%.0f" % area, share(area)])
        if group == "ties":
            rows.append(["  on SRAM pins (%d pins)" % sram_ties[2], sram_ties[0], "%.0f" % sram_ties[1],
                         share(sram_ties[1])])
    rows.append(["total without fill", total_cells, "%.0f" % total_area, "100.0%"])
    physical = excluded["physical"]
    srams = excluded["SRAMs"]
    rows.append(["physical (not in total)", physical[0], "%.0f" % physical[1], ""])
    rows.append(["SRAM macros (not in total)", srams[0], "%.0f" % srams[1], ""])

    lines = []
    lines.append("Standard-cell area of the layout %s and the netlist %s (generated by runs/area_classes.py)."
                 % (arguments.layout, arguments.netlist))
    lines.append("")
    lines.append("Cell sizes are the kit's LEF sizes; physical cells are fill, decap, antenna diodes and taps, "
                 "except the spare groups' diodes, which count as spares.")
    lines.append("")
    lines.extend(simple_table(["Class", "Cells", "Area (um2)", "Share"], rows, "<>>>"))

    # unit table
    rows = []
    for unit, (count, area) in sorted(units.items(), key=lambda item: (-item[1][1], item[0])):
        rows.append([unit, count, "%.0f" % area, share(area)])
    top_cells = sum(tally[0] for tally in top_level.values())
    top_area = sum(tally[1] for tally in top_level.values())
    rows.append(["top level (repair, trees, ties, spares, clock)", top_cells, "%.0f" % top_area, share(top_area)])
    for group in ORDER:
        if group in top_level:
            count, area = top_level[group]
            rows.append(["  " + group, count, "%.0f" % area, share(area)])
    rows.append(["total without fill", total_cells, "%.0f" % total_area, "100.0%"])
    lines.append("")
    lines.append("By unit, the first part of the instance name; the synthesized logic without a unit prefix "
                 "counts at the top level.")
    lines.append("")
    lines.extend(simple_table(["Unit", "Cells", "Area (um2)", "Share"], rows, "<>>>"))

    # tree table
    rows = []
    order = sorted(roots, key=lambda net: (-traced[net][0], net))
    for net in order:
        sinks, registers, buffers, kinds_here, depth, _, _ = traced[net]
        by_kind = ", ".join("%s %d" % item for item in sorted(kinds_here.items(), key=lambda item: (-item[1], item[0])))
        rows.append([literal(net), sinks, registers, buffers, depth, by_kind or "none"])
    lines.append("")
    lines.append("Buffer trees of high-fanout nets: the roots of the placement trees (tree_*), the ports %s, and "
                 "every net that reaches more than %d sinks through buffers, inverters and delay cells. "
                 "Depth counts the buffers on the deepest path from the root to a sink."
                 % (", ".join(PORT_ROOTS), WIDE_FANOUT))
    lines.append("")
    lines.extend(simple_table(["Root net", "Sinks", "Registers", "Buffers", "Depth", "Buffers by kind"], rows,
                                "<>>>><"))
    lines.append("")
    lines.append("Deepest path of each tree, from the root to the sink:")
    lines.append("")
    for net in order:
        _, _, _, _, depth, path, sink = traced[net]
        if not path:
            lines.append("- %s (0): every sink sits on the root net" % literal(net))
            continue
        lines.append("- %s (%d): %s, to %s" % (literal(net), depth, ", ".join(literal(name) for name in path),
                                              literal(sink)))

    # tie table
    histogram = collections.defaultdict(lambda: [0, 0])
    for name, fanout in tie_fanout.items():
        histogram[fanout][1 if name.startswith("spare_") else 0] += 1
    rows = []
    for fanout in sorted(histogram):
        ties, spare_ties = histogram[fanout]
        rows.append([fanout, ties, spare_ties, fanout * (ties + spare_ties)])
    rows.append(["total", sum(entry[0] for entry in histogram.values()), sum(entry[1] for entry in histogram.values()),
                 sum(tie_fanout.values())])
    lines.append("")
    lines.append("Tie cells by fanout (pins each tie drives):")
    lines.append("")
    lines.extend(simple_table(["Fanout", "Ties", "Spare ties", "Pins"], rows, ">>>>"))
    if tie_fanout:
        widest = max(tie_fanout, key=lambda name: (tie_fanout[name], name))
        longest = max(tie_span, key=lambda name: (tie_span[name], name))
        lines.append("")
        widest_count = sum(1 for fanout in tie_fanout.values() if fanout == tie_fanout[widest])
        lines.append("Largest tie fanout: %d, on %d ties such as %s. Longest tie net, half-perimeter of its pins: "
                     "%.1f um, %s (fanout %d)."
                     % (tie_fanout[widest], widest_count, literal(widest), tie_span[longest], literal(longest),
                        tie_fanout[longest]))
        lines.append("")
        lines.append("Pin places are the LEF pin shapes' centres on the placed components; "
                     "a pin the LEF lacks counts at its cell's centre.")

    text = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as output:
            output.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
