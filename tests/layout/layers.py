#!/usr/bin/env python3
import os
import re
import sys

# Seen to fail on a copy of the final DEF with one signal segment lifted to TopMetal1, one signal via
# swapped for the Metal5 to TopMetal1 via and a TopMetal2 stripe added to VDD.
TOP_SIGNAL = "Metal5"
CHIP_LAYER = "TopMetal2"
SUPPLY_USES = {"POWER", "GROUND"}


def read_technology(path):
    routing = []
    vias = {}
    layer = via = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        keyword = words[0].upper()
        if keyword == "LAYER" and len(words) == 2 and via is None:
            layer = words[1]
        elif keyword == "TYPE" and layer and words[1].upper() == "ROUTING":
            routing.append(layer)
        elif keyword == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = set()
        elif keyword == "LAYER" and via is not None:
            vias[via].add(words[1].rstrip(";"))
        elif keyword == "END" and words[1:2] in ([via], [layer]):
            layer = via = None
    return routing, vias


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        return []
    return [entry for entry in re.split(r"^\s*- ", match.group(1), flags=re.M) if entry.strip()]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: layers.py DEF")
    technology = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    routing, vias = read_technology(technology)
    text = open(sys.argv[1]).read()

    # generated vias of the DEF
    for entry in statements(text, "VIAS"):
        name = entry.split()[0]
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", entry)
        vias[name] = set(layers.groups()) if layers else set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", entry))

    def touched(entry):
        layers = set(re.findall(r"(?:ROUTED|FIXED|COVER|SHIELD \S+|NEW|\+ LAYER|\+ RECT|\+ POLYGON) (\w+)", entry))
        for name in set(re.findall(r"\) (\w+)", entry)) & vias.keys():
            layers |= vias[name]
        return {layer for layer in layers if layer in routing}

    top = routing.index(TOP_SIGNAL)
    signal_layers, supply_layers = set(), set()
    high, chip = [], []

    # signal and supply wires, then pins
    for section in ("NETS", "SPECIALNETS", "PINS"):
        for entry in statements(text, section):
            name = entry.split()[0]
            use = re.search(r"\+ USE (\w+)", entry)
            supply = bool(use) and use.group(1) in SUPPLY_USES
            layers = touched(entry)
            (supply_layers if supply else signal_layers).update(layers)
            if not supply and any(routing.index(layer) > top for layer in layers):
                high.append(f"{name} on {max(layers, key=routing.index)}")
            if CHIP_LAYER in layers:
                chip.append(f"{section.lower()} {name}")
    for entry in statements(text, "FILLS"):
        if CHIP_LAYER in touched(entry):
            chip.append("fill")

    def span(layers):
        ordered = sorted(layers, key=routing.index)
        return f"{ordered[0]} to {ordered[-1]}" if ordered else "none"

    figure = f"signals on {span(signal_layers)}, supply on {span(supply_layers)}"
    failures = []
    if not signal_layers or not supply_layers:
        failures.append("no routed signal or supply wire found")
    if high:
        failures.append(f"{len(high)} signal nets or pins above {TOP_SIGNAL} ({', '.join(high[:3])})")
    if chip:
        failures.append(f"{len(chip)} shapes on {CHIP_LAYER} ({', '.join(chip[:3])})")
    if failures:
        print(f"FAIL layers {'; '.join(failures)}; {figure}")
        return 1
    print(f"pass layers {figure}, nothing on {CHIP_LAYER}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
