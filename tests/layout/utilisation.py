#!/usr/bin/env python3
import os
import re
import sys

TARGET = 56.0
# Seen to fail on a copy of the final DEF without its top 20 rows (core 1,251.18 um tall), at 59.4%,
# and at 0.3 points on release 1.3's final DEF, at 56.82%.
TOLERANCE = 0.3
LEFS = ("sg13g2_stdcell.lef", os.environ.get("LAYOUT_MACRO", "RM_IHPSG13_1P_256x64_c2_bm_bist") + ".lef")


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = kind = None
        for line in open(path):
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]):
                kind, name = words[:2]
            elif words[:1] == ["CLASS"] and kind == "MACRO":
                masters.setdefault(name, {})["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[:1] == ["SIZE"] and name:
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    masters.setdefault(name, {})["size"] = size
                else:
                    sites[name] = size
            elif words[:1] == ["END"] and words[1:2] == [name]:
                name = kind = None
    return masters, sites


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: utilisation.py DEF")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")
    masters, sites = read_lef([os.path.join(platform, name) for name in LEFS])

    text = open(sys.argv[1]).read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # core from the rows
    rows = [(site, int(x), int(y), int(x) + int(count) * int(step)) for site, x, y, count, step in re.findall(
        r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not rows or rows[0][0] not in sites:
        print("FAIL utilisation no rows of a known site in the DEF")
        return 1
    core_width = (max(row[3] for row in rows) - min(row[1] for row in rows)) / unit
    core_height = (max(row[2] for row in rows) - min(row[2] for row in rows)) / unit + sites[rows[0][0]][1]
    core = core_width * core_height

    # cells and macros, without fill, decap and taps
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    cell_area = macro_area = 0.0
    cells = macros = 0
    unknown = set()
    for master in re.findall(r"^\s*- \S+ (\S+)", section, re.M):
        view = masters.get(master)
        if not view or "size" not in view:
            unknown.add(master)
            continue
        kind = view.get("class", "")
        if kind in ("CORE SPACER", "CORE WELLTAP"):
            continue
        area = view["size"][0] * view["size"][1]
        if kind.startswith("BLOCK"):
            macro_area += area
            macros += 1
        else:
            cell_area += area
            cells += 1
    if unknown:
        print(f"FAIL utilisation no LEF view of {', '.join(sorted(unknown)[:5])}")
        return 1

    utilisation = 100 * (cell_area + macro_area) / core
    figure = (f"{utilisation:.2f}% ({cells} cells of {cell_area:,.0f} um2 and {macros} macros of "
              f"{macro_area:,.0f} um2 in a core of {core_width:.2f} x {core_height:.2f} um)")
    if abs(utilisation - TARGET) > TOLERANCE:
        print(f"FAIL utilisation {figure}, outside {TARGET:.1f}% +- {TOLERANCE:.1f}")
        return 1
    print(f"pass utilisation {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
