#!/usr/bin/env python3
"""usage: grid_pattern.py REFERENCE.def LAYOUT.def

The derivative's power grid is the base revision's grid drawn on its own core: the same TopMetal1 stripes
(width and pitch of each net, VDD and VSS alternating, each across the core), one Metal1 follow-pin a row
edge, and as many Metal5 straps of each net over every SRAM bank. The base's final DEF is the reference.

To see it fail, drop one TopMetal1 stripe from a copy of the layout's DEF:
    sed '0,/NEW TopMetal1 3000 /{/NEW TopMetal1 3000 /d}' dsf_deep_top.def > dropped.def
"""
import os
import re
import sys

SHAPE = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
MACRO = re.compile(r"^\s*- (\S+) (RM_IHPSG13_\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;", re.M)


def fail(message):
    print(f"FAIL grid_pattern {message}")
    sys.exit(1)


def read(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not units or not die or not special:
        fail(f"no units, die area or SPECIALNETS section in {path}")
    scale = float(units.group(1))
    shapes = []
    for statement in special.group(1).split(";"):
        words = " ".join(statement.split())
        if not words.startswith("- "):
            continue
        net = words.split()[1]
        for layer, width, kind, x1, y1, x2, y2 in SHAPE.findall(words):
            if int(width) == 0:
                continue
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            shapes.append((net, layer, int(width), kind, int(x1), int(y1), int(x2), int(y2)))
    rows = len(re.findall(r"^ROW ", text, re.M))
    macros = [(name, master, int(x), int(y)) for name, master, x, y, _ in MACRO.findall(text)]
    if not shapes or not rows or not macros:
        fail(f"no supply shapes, rows or SRAM banks in {path}")
    return {"scale": scale, "die": [int(v) for v in die.groups()], "shapes": shapes, "rows": rows,
            "macros": macros}


def stripes(layout):
    """TopMetal1 stripes of each net: width and sorted x of their centre lines"""
    height = layout["die"][3] - layout["die"][1]
    found = {}
    for net, layer, width, kind, x1, y1, x2, y2 in layout["shapes"]:
        if layer == "TopMetal1" and x1 == x2 and abs(y2 - y1) > 0.9 * height:
            widths, xs = found.setdefault(net, (set(), []))
            widths.add(width)
            xs.append(x1)
    return {net: (widths, sorted(xs)) for net, (widths, xs) in found.items()}


def pitch(xs):
    steps = {b - a for a, b in zip(xs, xs[1:])}
    return steps.pop() if len(steps) == 1 else None


def followpins(layout):
    widths = set()
    count = 0
    for net, layer, width, kind, *_ in layout["shapes"]:
        if layer == "Metal1" and kind == "FOLLOWPIN":
            widths.add(width)
            count += 1
    return widths, count


def macro_size(master, scale):
    lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef", master + ".lef")
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", open(lef).read()) if os.path.isfile(lef) else None
    if not size:
        fail(f"no LEF size of {master}")
    return round(float(size.group(1)) * scale), round(float(size.group(2)) * scale)


def straps(layout):
    """Metal5 straps over each bank: {bank: (first offset, last offset, sorted (y, net, width))}"""
    found = {}
    for name, master, x, y in layout["macros"]:
        width, height = macro_size(master, layout["scale"])
        middle = x + width // 2
        bank = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
        over = sorted((y1, net, strap) for net, layer, strap, kind, x1, y1, x2, y2 in layout["shapes"]
                      if layer == "Metal5" and y1 == y2 and y <= y1 <= y + height and min(x1, x2) <= middle <= max(x1, x2))
        found[bank.group(1) if bank else name] = (over, y, y + height)
    return found


def strap_rule(over):
    """width set, pitch and alternation of the straps over one bank"""
    widths = {strap for _, _, strap in over}
    step = pitch([y for y, _, _ in over]) if len(over) > 1 else None
    alternate = all(a[1] != b[1] for a, b in zip(over, over[1:]))
    return widths, step, alternate


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    reference = read(sys.argv[1])
    layout = read(sys.argv[2])
    scale = layout["scale"]
    problems = []

    # TopMetal1 stripes
    want = stripes(reference)
    have = stripes(layout)
    if set(have) != set(want):
        problems.append(f"TopMetal1 stripes on nets {sorted(have)}, the reference has {sorted(want)}")
    for net in sorted(set(want) & set(have)):
        widths, xs = have[net]
        reference_widths, reference_xs = want[net]
        if widths != reference_widths:
            problems.append(f"{net} TopMetal1 widths {sorted(widths)}, the reference has {sorted(reference_widths)}")
        step = pitch(xs)
        if step is None or step != pitch(reference_xs):
            problems.append(f"{net} TopMetal1 stripes not at the reference pitch of "
                            f"{pitch(reference_xs) / scale:.2f} um")
    nets = sorted(have)
    if len(nets) == 2 and all(have[net][1] for net in nets):
        merged = sorted([(x, net) for net in nets for x in have[net][1]])
        if any(a[1] == b[1] for a, b in zip(merged, merged[1:])):
            problems.append("TopMetal1 stripes of VDD and VSS do not alternate")
        step = pitch(want[nets[0]][1]) if nets[0] in want else None
        ends = (merged[0][0] - layout["die"][0], layout["die"][2] - merged[-1][0])
        if step and max(ends) >= step:
            problems.append(f"TopMetal1 stripes leave {max(ends) / scale:.2f} um at an end of the die, "
                            f"one pitch or more")

    # follow-pins
    widths, count = followpins(layout)
    reference_widths, _ = followpins(reference)
    if widths != reference_widths:
        problems.append(f"Metal1 follow-pin widths {sorted(widths)}, the reference has {sorted(reference_widths)}")
    if count != layout["rows"] + 1:
        problems.append(f"{count} Metal1 follow-pins for {layout['rows']} rows")

    # straps over the banks
    reference_rules = {(frozenset(w), p, a) for w, p, a in (strap_rule(over) for over, _, _ in straps(reference).values())}
    if len(reference_rules) != 1:
        problems.append("the reference banks do not share one strap pattern")
    else:
        widths, step, alternate = next(iter(reference_rules))
        banks = straps(layout)
        if len(banks) != 8:
            problems.append(f"{len(banks)} SRAM banks")
        for bank, (over, bottom, top) in sorted(banks.items()):
            rule = strap_rule(over)
            if not over or (frozenset(rule[0]), rule[1], rule[2]) != (widths, step, alternate):
                problems.append(f"bank {bank} has {len(over)} Metal5 straps of widths {sorted(rule[0])} at pitch "
                                f"{(rule[1] or 0) / scale:.2f} um, not the reference's")
            elif over[0][0] - bottom >= step or top - over[-1][0] >= step:
                problems.append(f"bank {bank} has Metal5 straps that leave one pitch or more of it uncovered")
        strap_count = len(next(iter(banks.values()))[0]) if banks else 0

    if problems:
        for problem in problems[:5]:
            print(f"  {problem}")
        fail(f"{len(problems)} differences from the reference grid, the first: {problems[0]}")
    widths_text = ", ".join(f"{net} {min(have[net][0]) / scale:.1f} um every {pitch(have[net][1]) / scale:.2f} um"
                            for net in nets)
    print(f"pass grid_pattern TopMetal1 {widths_text}, {count} follow-pins for {layout['rows']} rows, "
          f"{strap_count} Metal5 straps at {step / scale:.2f} um over the first of 8 banks")


if __name__ == "__main__":
    main()
