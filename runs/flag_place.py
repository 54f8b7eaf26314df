#!/usr/bin/env python3
"""usage: flag_place.py DEF CHAINS

Place of the urgent flag in a final DEF: origin, neighbours, clock leaf, loads and scan chain."""
import re
import statistics
import sys

definition, chains = sys.argv[1:3]
text = open(definition).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

components = {}
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", section, re.M):
    components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)

nets = {}
section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
for statement in section.split(";"):
    match = re.match(r"\s*- (\S+)(.*)", statement, re.S)
    if not match:
        continue
    head = match.group(2).split("+")[0]
    pins = re.findall(r"\( (\S+) (\S+) \)", head)
    nets[match.group(1).replace("\\", "")] = [(cell.replace("\\", ""), pin) for cell, pin in pins]

flags = [name for name in components if re.match(r"(u_dsf\.)?u_framer\.row_urgent", name)]
if len(flags) != 1:
    sys.exit(f"expected one flag, found {flags}")
flag = flags[0]
master, x, y, orient = components[flag]
print(f"flag {flag} {master} origin ({x:.2f}, {y:.2f}) um {orient}")


def distance(a, b):
    return abs(components[a][1] - components[b][1]) + abs(components[a][2] - components[b][2])


# nets on the flag's pins
for net, pins in nets.items():
    for cell, pin in pins:
        if cell == flag:
            others = [other for other, _ in pins if other != flag and other in components]
            far = max((distance(flag, other) for other in others), default=0)
            xs = [components[other][1] for other in others] + [x]
            ys = [components[other][2] for other in others] + [y]
            box = (max(xs) - min(xs)) + (max(ys) - min(ys))
            print(f"  pin {pin}: net {net}, {len(others)} other cells, farthest {far:.1f} um, "
                  f"half-perimeter of the cells' origins {box:.1f} um")
            if pin == "Q":
                loads = others
            if pin == "CLK":
                driver = [other for other, other_pin in pins if other_pin == "X"]
                if driver:
                    print(f"    clock driver {driver[0]} at ({components[driver[0]][1]:.2f}, "
                          f"{components[driver[0]][2]:.2f}) um, {distance(flag, driver[0]):.1f} um away, "
                          f"{len(pins) - 1} sinks on the net")

# mean place of its loads
if loads:
    print(f"  mean place of the {len(loads)} loads on Q: ({statistics.mean(components[c][1] for c in loads):.1f}, "
          f"{statistics.mean(components[c][2] for c in loads):.1f}) um")

# reserves and nearest spare groups
for name in sorted(components):
    if name.startswith("spare_reserve_") and components[name][0].startswith("sg13g2_buf"):
        print(f"  reserve {name} {components[name][0]} at ({components[name][1]:.2f}, "
              f"{components[name][2]:.2f}) um, {distance(flag, name):.1f} um away")
groups = {}
for name in components:
    match = re.match(r"(spare_\d+)_", name)
    if match:
        groups.setdefault(match.group(1), []).append(name)
nearest = sorted((min(distance(flag, cell) for cell in cells), group) for group, cells in groups.items())[:2]
for reach, group in nearest:
    print(f"  spare group {group}: nearest cell {reach:.1f} um away")

# scan chain
chain = [line.split() for line in open(chains) if line.strip()]
for index, (number, cell) in enumerate(chain):
    if cell == flag:
        members = [c for n, c in chain if n == number]
        position = members.index(flag)
        before = members[position - 1] if position else "scan input"
        print(f"  chain {number}, {len(members)} flops, after {before} "
              f"({distance(flag, before):.1f} um away)" if before in components else f"  chain {number}")
