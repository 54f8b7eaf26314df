#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan of the formatter.

Seen to fail on a bad input: with one SRAM turned to E (R90) in a copy of the DEF,
and with wch_valid moved to the north edge, each check named the fault and the
script exited 1. The one-site aspect check fails on a copy of the placed DEF
whose die is made release 1.9's 2,034.72 x 1,345.68 um (tests/floorplan/stops.sh, in CI).
"""
import argparse
import os
import re
import sys
import tomllib

UTILISATION = 0.56
REGION_DENSITY = 0.70
MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
FILLERS = re.compile(r"sg13g2_(fill|decap)_")
WEST_ORIENTS = {"N", "FS"}
EAST_ORIENTS = {"FN", "S"}
PINS_DOWN = {"N", "FN"}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "blockages": [], "groups": {}, "regions": {},
              "rows": [], "special_layers": set(), "net_layers": set(), "scan_chains": {}}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in box.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count, _, step, _ = match.groups()
        design["rows"].append((int(x), int(y), int(x) + int(count) * int(step)))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (PLACED|FIXED|FIRM|COVER)\s+\( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, status, int(x), int(y), orient)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        if name and place:
            design["pins"][name.group(1)] = (int(place.group(1)), int(place.group(2)), layers)
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for entry in blockages.group(1).split(";"):
            if "PLACEMENT" in entry and "SOFT" not in entry and "PARTIAL" not in entry:
                coords = [int(v) for v in re.findall(r"-?\d+", entry.split("RECT", 1)[1])] if "RECT" in entry else []
                if len(coords) == 4:
                    design["blockages"].append(tuple(coords))
    regions = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if regions:
        for entry in regions.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
                design["regions"][name.group(1)] = [tuple(int(v) for v in b) for b in boxes]
    groups = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.M | re.S)
    if groups:
        for entry in groups.group(1).split(";"):
            words = entry.split()
            if len(words) > 1 and words[0] == "-":
                region = re.search(r"\+ REGION (\S+)", entry)
                members = [w for w in words[2:] if not w.startswith("+")]
                if region:
                    members = members[:members.index(region.group(1))] if region.group(1) in members else members
                design["groups"][words[1]] = (region.group(1) if region else None, [m for m in members if m != "REGION"])
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED) (\S+) \d+", special.group(1)))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if nets:
        design["net_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+) ", nets.group(1)))
    chains = re.search(r"^SCANCHAINS \d+ ;(.*?)^END SCANCHAINS", text, re.M | re.S)
    if chains:
        for entry in chains.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                ordered = re.search(r"\+ (?:ORDERED|FLOATING)(.*)", entry, re.S)
                cells = re.findall(r"\( (\S+) \S+ \S+ \)", ordered.group(1)) if ordered else []
                cells += re.findall(r"^\s+(\S+) \( IN \S+ \) \( OUT \S+ \)", entry, re.M)
                design["scan_chains"][name.group(1)] = cells
    return design


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    global MACRO
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--limits", default="signoff/dsf.limits.toml")
    parser.add_argument("--chains", help="chain order written by the stitching, one 'chain instance' a line")
    parser.add_argument("--macro", default=MACRO, help="the banks' SRAM master")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/ihp-sg13g2"))
    args = parser.parse_args()
    MACRO = args.macro

    lefs = [os.path.join(args.platform, "lef", name) for name in ("sg13g2_stdcell.lef", f"{MACRO}.lef")]
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    if args.chains and os.path.exists(args.chains):
        for line in open(args.chains):
            words = line.split()
            if len(words) == 2:
                design["scan_chains"].setdefault(words[0], []).append(words[1])
    settings = read_settings(args.config)
    limits = tomllib.load(open(args.limits, "rb"))
    unit = design["units"]
    failures = []
    notes = []

    def um(value):
        return value / unit

    def cell_box(name):
        master, _, x, y, orient = design["components"][name]
        width, height = (round(v * unit) for v in sizes[master])
        if orient in {"E", "W", "FE", "FW"}:
            width, height = height, width
        return (x, y, x + width, y + height)

    # outline
    die = design["die"]
    die_width, die_height = um(die[2] - die[0]), um(die[3] - die[1])
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + round(3.78 * unit))
    core_width, core_height = um(core[2] - core[0]), um(core[3] - core[1])
    notes.append(f"die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um")
    # the die within one site of 3:2: width less 1.5 times height at most one site
    if abs(die_width - 1.5 * die_height) > 0.48 + 0.5 / unit:
        failures.append(f"die {die_width:.2f} x {die_height:.2f} um is {die_width - 1.5 * die_height:.2f} um "
                        f"off 3:2, more than one site")

    # utilisation
    missing = {c[0] for c in design["components"].values() if c[0] not in sizes}
    if missing:
        failures.append(f"no LEF size for {sorted(missing)[:5]}")
        missing_sizes = True
    else:
        missing_sizes = False
    cells = [n for n, c in design["components"].items() if not FILLERS.match(c[0]) and c[0] != MACRO]
    macros = sorted((n for n, c in design["components"].items() if c[0] == MACRO), key=natural)
    if not missing_sizes:
        cell_area = sum(sizes[design["components"][n][0]][0] * sizes[design["components"][n][0]][1] for n in cells)
        macro_area = sum(sizes[MACRO][0] * sizes[MACRO][1] for _ in macros)
        utilisation = (cell_area + macro_area) / (core_width * core_height)
        notes.append(f"utilisation {100 * utilisation:.1f}% ({len(cells)} cells, {cell_area:.0f} um2, {len(macros)} macros)")
        if utilisation > UTILISATION + 0.005:
            failures.append(f"utilisation {100 * utilisation:.1f}% over {100 * UTILISATION:.0f}%")

    # macros: two columns against the core edges, facing pairs, metal directions kept
    if len(macros) != 8:
        failures.append(f"{len(macros)} SRAM macros, not 8")
    boxes = {name: cell_box(name) for name in macros}
    for index, name in enumerate(macros):
        master, status, x, y, orient = design["components"][name]
        west = index < 4
        if status not in {"FIXED", "FIRM", "COVER"}:
            failures.append(f"{name} is {status}, not fixed")
        if orient not in (WEST_ORIENTS if west else EAST_ORIENTS):
            failures.append(f"{name} orientation {orient} on the {'west' if west else 'east'} column")
        edge = boxes[name][0] - core[0] if west else core[2] - boxes[name][2]
        if not 0 <= edge < round(0.48 * unit):
            failures.append(f"{name} is {um(edge):.2f} um off the {'west' if west else 'east'} core edge")
    for column in (macros[:4], macros[4:]):
        stack = sorted(column, key=lambda n: -boxes[n][1])
        faces = [design["components"][n][4] in PINS_DOWN for n in stack]
        if faces != [True, False, True, False]:
            failures.append(f"column {stack} does not form two facing pairs")
    if len(macros) == 8:
        stack_bottom = min(b[1] for b in boxes.values())
        stack_top = max(b[3] for b in boxes.values())
        bottom_strip, top_strip = um(stack_bottom - core[1]), um(core[3] - stack_top)
        notes.append(f"strips {bottom_strip:.1f} um below and {top_strip:.1f} um above the stacks")
        if abs(bottom_strip - top_strip) > 3.78 + 0.01:
            failures.append("macro stacks are not centred between the strips")
    else:
        stack_bottom, stack_top = core[1], core[3]

    # keep-outs: no cell on a macro or a hard blockage, and a keep-out along each pin edge
    keepouts = list(boxes.values()) + design["blockages"]
    for name in cells:
        if name not in design["components"] or missing_sizes:
            continue
        box = cell_box(name)
        for keepout in keepouts:
            if overlap(box, keepout):
                failures.append(f"{name} lies in a keep-out")
                break
    for name, box in boxes.items():
        pins_down = design["components"][name][4] in PINS_DOWN
        edge_y = box[1] if pins_down else box[3]
        if not any(b[0] <= box[0] and b[2] >= box[2] and b[1] <= edge_y <= b[3] and b[3] - b[1] > 0 and
                   (b[3] <= box[1] if pins_down else b[1] >= box[3]) for b in design["blockages"]):
            failures.append(f"{name} has no keep-out along its pin edge")

    # pin sides
    supply_layer = limits["routing"]["top_supply_layer"]
    supplies = {"VDD", "VSS"}
    for port in supplies:
        if port not in design["pins"] or set(design["pins"][port][2]) != {supply_layer}:
            failures.append(f"supply pin {port} not on {supply_layer} alone")
    for port, (x, y, layers) in design["pins"].items():
        if port in supplies:
            continue
        if port.startswith("s_axis_"):
            side = "west" if x <= die[0] + unit and y < stack_bottom else None
            wanted = "west"
        elif port.startswith("wch_"):
            side = "east" if x >= die[2] - unit and y < stack_bottom else None
            wanted = "east"
        else:
            side = "north" if y >= die[3] - unit else None
            wanted = "north"
        if side != wanted:
            failures.append(f"pin {port} at ({um(x):.1f}, {um(y):.1f}) is not on the {wanted} edge of its strip")
        if any(layer.startswith("TopMetal") for layer in layers):
            failures.append(f"pin {port} on {layers}")
    for bus in ("s_axis_tdata", "wch_data", "s_axil_wdata", "s_axil_rdata"):
        bits = sorted((int(re.search(r"\[(\d+)\]", p).group(1)), design["pins"][p])
                      for p in design["pins"] if p.startswith(bus + "["))
        along = [pin[1] if bus.startswith(("s_axis", "wch")) else pin[0] for _, pin in bits]
        if along != sorted(along) and along != sorted(along, reverse=True):
            failures.append(f"{bus} pins are not in bus order")

    # the plan's areas at 70% or less: strips, central channel, pin channels
    if len(macros) == 8 and not missing_sizes:
        west_right = max(boxes[n][2] for n in macros[:4])
        east_left = min(boxes[n][0] for n in macros[4:])
        levels = sorted({(boxes[n][1], boxes[n][3]) for n in macros})
        areas = {"bottom strip": [(core[0], core[1], core[2], stack_bottom)],
                 "top strip": [(core[0], stack_top, core[2], core[3])],
                 "central channel": [(west_right, stack_bottom, east_left, stack_top)],
                 "pin channels": [(x1, levels[i][1], x2, levels[i + 1][0]) for i in (0, 2)
                                  for x1, x2 in ((core[0], west_right), (east_left, core[2]))]}
        for label, parts in areas.items():
            room = sum(um(b[2] - b[0]) * um(b[3] - b[1]) for b in parts)
            room -= sum(um(max(0, min(b[2], k[2]) - max(b[0], k[0]))) * um(max(0, min(b[3], k[3]) - max(b[1], k[1])))
                        for b in parts for k in keepouts)
            used = 0.0
            for name in cells:
                box = cell_box(name)
                x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
                if any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in parts):
                    used += um(box[2] - box[0]) * um(box[3] - box[1])
            notes.append(f"{label}: density {100 * used / room:.0f}%")
            if used / room > REGION_DENSITY:
                failures.append(f"{label} at {100 * used / room:.0f}%, over {100 * REGION_DENSITY:.0f}%")

    # regions at 70% or less
    for group, (region, members) in design["groups"].items():
        region_boxes = design["regions"].get(region, [])
        area = sum(um(b[2] - b[0]) * um(b[3] - b[1]) for b in region_boxes)
        taken = sum(um(max(0, min(b[2], k[2]) - max(b[0], k[0]))) * um(max(0, min(b[3], k[3]) - max(b[1], k[1])))
                    for b in region_boxes for k in keepouts)
        used = sum(sizes[design["components"][m][0]][0] * sizes[design["components"][m][0]][1]
                   for m in members if m in design["components"] and not missing_sizes)
        density = used / (area - taken) if area > taken else 1.0
        notes.append(f"region {region}: {len(members)} cells, density {100 * density:.0f}%")
        if density > REGION_DENSITY:
            failures.append(f"region {region} at {100 * density:.0f}%, over {100 * REGION_DENSITY:.0f}%")

    # scan chains once stitched
    scan_flops = [n for n in cells if design["components"][n][0].startswith("sg13g2_sdf")]
    if design["scan_chains"]:
        lengths = sorted(len(c) for c in design["scan_chains"].values())
        notes.append(f"scan chains {len(lengths)}, lengths {lengths[0]} to {lengths[-1]}")
        if len(lengths) != 8 or lengths[-1] - lengths[0] > 1:
            failures.append(f"scan chains: {len(lengths)} of lengths {lengths[0]} to {lengths[-1]}")
    elif scan_flops:
        failures.append(f"{len(scan_flops)} scan flops but no scan chains")
    else:
        notes.append("no scan flops yet, chains not judged")

    # routing layers
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    if settings.get("MAX_ROUTING_LAYER") != top_layer:
        failures.append(f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, limit {top_layer}")
    if settings.get("MIN_ROUTING_LAYER") != "Metal2":
        failures.append(f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')}")
    if supply_layer not in design["special_layers"]:
        failures.append(f"no supply on {supply_layer}")
    above = {"TopMetal2"} | ({"TopMetal1"} if top_layer != "TopMetal1" else set())
    if design["special_layers"] & {"TopMetal2"}:
        failures.append("supply wires on TopMetal2")
    if design["net_layers"] & above:
        failures.append(f"signal wires on {sorted(design['net_layers'] & above)}")

    for note in notes:
        print(note)
    for failure in failures[:40]:
        print("FAIL", failure)
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    print("floorplan check", "failed" if failures else "passed")
    return 1 if failures else 0


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


if __name__ == "__main__":
    sys.exit(main())
