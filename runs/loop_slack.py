#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

BANKS = 8
SRAM_PINS = ["A_ADDR[%d]" % bit for bit in range(8)] + ["A_MEN", "A_WEN", "A_REN"]
SRAM = re.compile(r"u_buffer\.g_bank\[(\d+)\]\.u_bank\.u_macro/(A_ADDR\[\d+\]|A_MEN|A_WEN|A_REN)$")

COUNTERS = [
    ("column row", r"column_row\[\d+\]\[\d+\]"),
    ("column position", r"column_position\[\d+\]\[\d+\]"),
    ("parity row", r"parity_row\[\d+\]\[\d+\]"),
    ("parity position", r"parity_position\[\d+\]\[\d+\]"),
    ("write row", r"write_row\[\d+\]"),
    ("write group", r"write_group\[\d+\]"),
    ("write bank", r"write_bank\[\d+\]"),
    ("pointer", r"g_bank\[\d+\]\.pointer\[\d+\]"),
    ("fetch mask", r"fetched\[\d+\]"),
]
COUNTER = re.compile(r"u_bank_arb\.(?:%s)(?:\$\S*)?" % "|".join(pattern for _, pattern in COUNTERS))


class Failure(Exception):
    pass


def read_slacks(path):
    if not os.path.isfile(path):
        raise Failure(f"no timing table {path}")
    slacks = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            try:
                if len(fields) != 7 or fields[1] not in ("max", "min") or not fields[5]:
                    raise ValueError
                slack = float(fields[4])
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse {line.strip()[:120]!r}")
            if fields[1] == "max" and fields[2] == "setup":
                slacks.append((slack, fields[5], fields[6]))
    if not slacks:
        raise Failure(f"{path}: no setup slack section")
    return slacks


def name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


# The counters are clock-gated, so the grant also reaches them at the enable pins of their gates.
def counter_gates(netlist):
    if not os.path.isfile(netlist):
        raise Failure(f"no netlist {netlist}")
    text = open(netlist).read()
    driver = {}
    clock_pin = {}
    kinds = {}
    for cell, inst, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        inst = name(inst)
        kinds[inst] = cell
        pins = {pin: name(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        for pin in ("X", "Y", "GCLK"):
            if pins.get(pin):
                driver[pins[pin]] = inst
        clock_pin[inst] = pins.get("CLK") or pins.get("A")
    gates = set()
    for inst, cell in kinds.items():
        if not cell.startswith("sg13g2_sdf") or not COUNTER.fullmatch(inst):
            continue
        net = clock_pin[inst]
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                break
            if kinds[source].startswith("sg13g2_slgcp"):
                gates.add(source)
                break
            if not re.match(r"sg13g2_(buf|inv)_", kinds[source]):
                break
            net = clock_pin[source]
    return gates


def worst(entries):
    return min(entries) if entries else None


def main():
    global SRAM_PINS, SRAM, COUNTER
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="sign-off folder")
    parser.add_argument("--prefix", default="", help="instance path above the design's units, such as u_dsf.")
    parser.add_argument("--address-bits", type=int, default=8, help="bank address width")
    arguments = parser.parse_args()
    folder = arguments.signoff
    prefix = re.escape(arguments.prefix)
    SRAM_PINS = ["A_ADDR[%d]" % bit for bit in range(arguments.address_bits)] + ["A_MEN", "A_WEN", "A_REN"]
    SRAM = re.compile(prefix + SRAM.pattern)
    COUNTER = re.compile(prefix + COUNTER.pattern)
    try:
        corners = sorted(glob.glob(os.path.join(folder, "timing", "func", "slow_*")))
        if len(corners) != 1:
            raise Failure(f"{len(corners)} slow corners of mode func in {folder}/timing, not 1")
        slacks = read_slacks(os.path.join(corners[0], "sta.tsv"))
        gates = counter_gates(os.path.join(folder, "layout", "final.v"))
        if not gates:
            raise Failure("no clock gate of the counter registers in the netlist")

        # sram address and enables
        kinds = {"A_ADDR": [], "A_MEN": [], "A_WEN": [], "A_REN": []}
        seen = set()
        for entry in slacks:
            match = SRAM.match(entry[1])
            if match:
                kinds[match.group(2).split("[")[0]].append(entry)
                seen.add((int(match.group(1)), match.group(2)))
        missing = [f"bank {bank} {pin}" for bank in range(BANKS) for pin in SRAM_PINS if (bank, pin) not in seen]
        if missing:
            raise Failure(f"no setup slack at {', '.join(missing[:6])}")
        groups = list(kinds.items())

        # counter registers and their gates
        for label, pattern in COUNTERS:
            rule = re.compile(prefix + r"u_bank_arb\.%s(?:\$\S*)?/D$" % pattern)
            groups.append((label, [entry for entry in slacks if rule.match(entry[1])]))
        groups.append(("counter gates", [entry for entry in slacks if entry[1].rsplit("/", 1)[0] in gates
                                         and entry[1].endswith("/GATE")]))
        empty = [label for label, entries in groups if not entries]
        if empty:
            raise Failure(f"no setup slack at the {', '.join(empty)} endpoints")
    except Failure as failure:
        print(f"FAIL loop_slack {failure}")
        return 1

    for label, entries in groups:
        slack, endpoint, startpoint = worst(entries)
        print(f"{label:16s} {slack:+.3f} ns  {endpoint}  from {startpoint}")
    sram = worst([worst(entries) for label, entries in groups[:4]])
    counters = worst([worst(entries) for label, entries in groups[4:]])
    print(f"sram pins        {sram[0]:+.3f} ns  {sram[1]}  from {sram[2]}")
    print(f"counters         {counters[0]:+.3f} ns  {counters[1]}  from {counters[2]}")
    print(f"loop_slack_ns {min(sram[0], counters[0]):.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
