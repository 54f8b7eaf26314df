#!/usr/bin/env python3
"""usage: lef_antenna.py LEF..."""
import re
import sys

FIGURE = re.compile(r"^(ANTENNAGATEAREA|ANTENNADIFFAREA) (\d+\.?\d*|\.\d+)( LAYER \S+)? ;$")
BLOCKS = {"MACRO": 2, "PIN": 2, "SITE": 2, "PORT": 1, "OBS": 1, "UNITS": 1, "PROPERTYDEFINITIONS": 1}
NEEDED = {"INPUT": "ANTENNAGATEAREA", "OUTPUT": "ANTENNADIFFAREA"}


def read_pins(path):
    pins = []
    stack = []
    pin = None
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        statement = " ".join(words)
        if words == ["END", "LIBRARY"] and not stack:
            continue
        if words[0] == "END":
            if not stack or (len(words) == 1) != (stack[-1] in ("PORT", "OBS")):
                raise ValueError(f"line {number}: unexpected '{statement}'")
            if stack.pop() == "PIN":
                pin = None
        elif BLOCKS.get(words[0]) == len(words):
            stack.append(words[0])
            if words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "figures": set()}
                pins.append(pin)
        elif words[-1] != ";":
            raise ValueError(f"line {number}: unexpected '{statement}'")
        elif pin is not None and stack[-1] == "PIN":
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                match = FIGURE.match(statement)
                if not match:
                    raise ValueError(f"line {number}: unexpected '{statement}'")
                if float(match.group(2)) > 0:
                    pin["figures"].add(words[0])
    if stack:
        raise ValueError(f"{stack[-1]} not closed at the end of the file")
    return pins


def check(path):
    try:
        pins = read_pins(path)
    except (OSError, ValueError) as error:
        print(f"FAIL lef_antenna {path} {error}")
        return False

    faults = []
    signal = 0
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signal += 1
        direction = pin["direction"]
        if direction == "INOUT":
            if not pin["figures"]:
                faults.append(f"pin {pin['name']} (inout) has neither ANTENNAGATEAREA nor ANTENNADIFFAREA")
        elif direction not in NEEDED:
            faults.append(f"pin {pin['name']} has direction {direction}")
        elif NEEDED[direction] not in pin["figures"]:
            faults.append(f"pin {pin['name']} ({direction.lower()}) has no {NEEDED[direction]}")
    if signal == 0:
        faults.append("no signal pins")

    for fault in faults:
        print(f"FAIL lef_antenna {path} {fault}")
    if not faults:
        print(f"pass lef_antenna {path} {signal} pins")
    return not faults


def main():
    if len(sys.argv) < 2:
        print("FAIL lef_antenna no LEF given")
        sys.exit(1)
    results = [check(path) for path in sys.argv[1:]]
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
