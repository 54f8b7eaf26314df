#!/usr/bin/env python3
"""usage: power_sources.py DEF TOML"""
import re
import sys

# the chip's TopMetal2 straps, VDD and VSS alternating, each net every 150 um
PITCH = 150.0
OFFSET = {"VDD": 37.5, "VSS": 112.5}


def stripes(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    found = {}
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        for x1, y1, x2, y2 in re.findall(
                r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
            if x1 == x2 and float(y2) - float(y1) > 0.9 * die[3] * units:
                found.setdefault(net, set()).add(float(x1) / units)
    return {net: sorted(xs) for net, xs in found.items()}, die[3]


def main():
    definition, toml = sys.argv[1:3]
    found, height = stripes(definition)
    if set(found) != {"VDD", "VSS"}:
        sys.exit(f"expected TopMetal1 stripes of VDD and VSS, found {sorted(found)}")
    lines = open(toml).read().split("\n")
    marker = next(i for i, line in enumerate(lines) if line.startswith("# feed points below"))
    out = lines[:marker + 1] + ["[power]"]
    for net in ("VDD", "VSS"):
        ys = []
        y = OFFSET[net]
        while y < height:
            ys.append(y)
            y += PITCH
        points = [f'["TopMetal1", {x:.2f}, {y:.2f}]' for x in found[net] for y in ys]
        out.append(f"sources.{net} = [")
        out += [f"    {point}," for point in points]
        out.append("]")
        print(f"{net}: {len(found[net])} stripes, {len(ys)} straps, {len(points)} feed points")
    open(toml, "w").write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
