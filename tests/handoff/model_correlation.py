#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from model_harness import HarnessError, Model, interpolate  # noqa: E402

TOLERANCE = 0.020

GROUPS = [
    ("stream", r"s_axis_(tdata\[\d+\]|tkeep\[\d+\]|tlast|tuser\[\d+\]|tvalid|tready)"),
    ("write channel", r"wch_(data\[\d+\]|valid|credit)"),
    ("resets", r"(core|cfg)_rst_n"),
    ("phase", r"cfg_phase"),
    ("scan", r"scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\]"),
]
# timed on cfg_clk inside the block
AXI = ("axi4-lite", r"s_axil_\w+(\[\d+\])?")


def group_of(port):
    for name, pattern in GROUPS + [AXI]:
        if re.fullmatch(pattern, port):
            return name
    return None


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise HarnessError(f"{where}: '{text}' is not a number")
    return value


def read_lines(path):
    with open(path) as channel:
        lines = channel.read().splitlines()
    if not lines or lines[-1] != "end":
        raise HarnessError(f"{path}: does not end with an 'end' line")
    return [(number, line.split("\t")) for number, line in enumerate(lines[:-1], 1)]


def read_harness(path):
    ports = {}
    clock_port = None
    for line, fields in read_lines(path):
        where = f"{path}:{line}"
        if fields[0] == "clock_port" and len(fields) == 4:
            clock_port = (fields[1], number(fields[2], where), number(fields[3], where))
        elif fields[0] == "port" and len(fields) == 5 and fields[4] == "none":
            ports[fields[1]] = (fields[2], fields[3], None, "")
        elif fields[0] == "port" and len(fields) == 7 and fields[2] in ("input", "output"):
            ports[fields[1]] = (fields[2], fields[3], number(fields[4], where), f"{fields[5]}>{fields[6]}")
        else:
            raise HarnessError(f"{where}: line not parsed: {' '.join(fields)}")
    if clock_port is None:
        raise HarnessError(f"{path}: no clock_port line")
    if not ports:
        raise HarnessError(f"{path}: no port lines")
    return ports, clock_port


def read_flat(path):
    slacks = []
    inputs = []
    clock_pins = []
    for line, fields in read_lines(path):
        where = f"{path}:{line}"
        if fields[0] == "slack" and len(fields) == 8 and fields[1] in ("ocv", "unit") and fields[2] in ("max", "min") \
                and fields[4] in ("0", "1"):
            slacks.append((fields[1], fields[2], fields[3], fields[4] == "1", number(fields[5], where), fields[6],
                           fields[7]))
        elif fields[0] == "input" and len(fields) == 6 and fields[1] in ("ocv", "unit") and fields[2] in ("max", "min"):
            inputs.append((fields[1], fields[2], fields[3], number(fields[4], where)))
        elif fields[0] == "input" and len(fields) == 5 and fields[4] == "none":
            inputs.append((fields[1], fields[2], fields[3], None))
        elif fields[0] == "clock_pin" and len(fields) == 6 and fields[1] == "unit":
            clock_pins.append((fields[2], number(fields[3], where), number(fields[4], where), fields[5]))
        elif fields[0] == "reference" and len(fields) == 6 and fields[1] == "unit":
            number(fields[4], where)
            number(fields[5], where)
        else:
            raise HarnessError(f"{where}: line not parsed: {' '.join(fields)}")
    for tag in ("ocv", "unit"):
        if not any(slack[0] == tag for slack in slacks):
            raise HarnessError(f"{path}: no {tag} slack lines")
        if not any(entry[0] == tag for entry in inputs):
            raise HarnessError(f"{path}: no {tag} input lines")
    if not clock_pins:
        raise HarnessError(f"{path}: no clock_pin lines")
    return slacks, inputs, clock_pins


def worst(entries):
    found = [entry for entry in entries if entry[0] is not None]
    return min(found) if found else (None, "")


def flat_worst(slacks, inputs, derate, side, direction, ports):
    # an input's worst path from its own line, an output's from the row that ends at it
    if direction == "input":
        rows = [(slack, port) for tag, check, port, slack in inputs if tag == derate and check == side and port in ports]
    else:
        rows = [(slack, end) for tag, check, _, is_port, slack, end, _ in slacks
                if tag == derate and check == side and is_port and end in ports]
    return worst(rows)


def show(value):
    return "none" if value is None else f"{value:.4f}"


def main():
    parser = argparse.ArgumentParser(description="port slacks of a block timing model against flat timing")
    parser.add_argument("--model", required=True, help="the block's .lib")
    parser.add_argument("--harness", required=True, help="TSV of the harness session")
    parser.add_argument("--flat", required=True, help="TSV of the flat session with its unit lines")
    parser.add_argument("--label", required=True, help="configuration and corner, for the verdict line")
    arguments = parser.parse_args()
    misses = []
    try:
        model = Model(arguments.model)
        ports, clock_port = read_harness(arguments.harness)
        slacks, inputs, clock_pins = read_flat(arguments.flat)
        sides = {side for _, side, _, _ in ports.values()}
        if len(sides) != 1:
            raise HarnessError(f"{arguments.harness}: ports checked for {sorted(sides)}, expected one side")
        side = sides.pop()
        members = {}
        for port, (direction, _, slack, clocks) in ports.items():
            group = group_of(port)
            if group is None:
                raise HarnessError(f"port {port} belongs to no group")
            members.setdefault((group, direction), {})[port] = (slack, clocks)
        expected = {name for name, _, _ in model.buses()} - set(model.clocks)
        missing = {port for port in expected if not any(name == port or name.startswith(port + "[") for name in ports)}
        if missing:
            raise HarnessError(f"harness has no line for {sorted(missing)}")

        print(f"{'group':14} {'side':7} {'model':>8} {'flat':>8} {'diff':>8} {'ocv':>8}  worst ports (model, flat)")
        print(f"{'':14} {'':7} {'ns':>8} {'ns':>8} {'ns':>8} {'margin':>8}")
        for name, _ in GROUPS + [AXI]:
            for direction in ("input", "output"):
                if (name, direction) not in members:
                    continue
                group_ports = members[(name, direction)]
                model_slack, model_port = worst([(slack, port) for port, (slack, _) in group_ports.items()])
                flat_slack, flat_port = flat_worst(slacks, inputs, "unit", side, direction, group_ports)
                ocv_slack, _ = flat_worst(slacks, inputs, "ocv", side, direction, group_ports)
                margin = "" if ocv_slack is None or flat_slack is None else f"{ocv_slack - flat_slack:.4f}"
                difference = "" if model_slack is None or flat_slack is None else f"{model_slack - flat_slack:+.4f}"
                verdict = ""
                if model_slack is None and flat_slack is None:
                    verdict = "no timed path on either side"
                elif model_slack is None or flat_slack is None:
                    verdict = "MISS timed on one side only"
                    misses.append(f"{name} {direction} timed on one side only")
                elif abs(model_slack - flat_slack) > TOLERANCE:
                    verdict = "MISS"
                    misses.append(f"{name} {direction} differs by {model_slack - flat_slack:+.4f} ns")
                if name == AXI[0] and model_slack is not None:
                    verdict = f"{verdict} model path {group_ports[model_port][1]}".strip()
                print(f"{name:14} {direction:7} {show(model_slack):>8} {show(flat_slack):>8} {difference:>8} {margin:>8}"
                      f"  {model_port or '-'}, {flat_port or '-'}  {verdict}".rstrip())

        # The clock tree figures are the model's rise tables read at the slew that the port's driving cell
        # gives the clock pin, plus that cell's own delay, which the flat arrivals also hold.
        pin, driver_delay, slew = clock_port
        clock = pin.split("/")[-1]
        for timing_type, flat_value, flat_pin in (
                ("min_clock_tree_path",) + min((early, name) for name, early, _, _ in clock_pins),
                ("max_clock_tree_path",) + max((late, name) for name, _, late, _ in clock_pins)):
            slews, values = model.table(clock, timing_type, "cell_rise")
            model_value = driver_delay + interpolate(slews, values, slew)
            verdict = ""
            if abs(model_value - flat_value) > TOLERANCE:
                verdict = "MISS"
                misses.append(f"{timing_type} differs by {model_value - flat_value:+.4f} ns")
            print(f"{timing_type:20} model {model_value:.4f} (driver {driver_delay:.4f} at slew {slew:.4f}) "
                  f"flat {flat_value:.4f} at {flat_pin} diff {model_value - flat_value:+.4f} {verdict}".rstrip())
    except (HarnessError, OSError) as error:
        print(f"FAIL model_correlation {arguments.label}: {error}")
        return 1
    if misses:
        print(f"FAIL model_correlation {arguments.label}: {'; '.join(misses)}")
        return 1
    print(f"pass model_correlation {arguments.label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
