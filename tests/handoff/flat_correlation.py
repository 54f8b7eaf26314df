#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C", "typ": "typ_1p20V_25C"}
SIDES = ("max", "min")
TOLERANCE = 0.005


class Unreadable(Exception):
    pass


def lines_of(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path} does not end with its end line")
    return lines[:-1]


def slack_row(fields, path, number):
    side, role, is_port, slack, end, start = fields
    if side not in SIDES or is_port not in ("0", "1"):
        raise Unreadable(f"{path}:{number}: unparsed line")
    try:
        value = float(slack)
    except ValueError:
        raise Unreadable(f"{path}:{number}: unparsed slack {slack!r}") from None
    return side, role, is_port == "1", value, end, start


def read_flat(path):
    rows = []
    for number, line in enumerate(lines_of(path), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "slack" and len(fields) == 8 and fields[1] in ("ocv", "unit"):
            row = slack_row(fields[2:], path, number)
            if fields[1] == "ocv":
                rows.append(row)
        elif kind in ("clock_pin", "reference") and len(fields) == 6 and fields[1] == "unit":
            continue
        elif kind == "input" and len(fields) in (5, 6) and fields[1] in ("ocv", "unit"):
            continue
        else:
            raise Unreadable(f"{path}:{number}: unparsed line")
    return rows


# the sign-off's report holds many kinds of line, and only its slacks and ports are read
def read_signoff(path):
    rows = []
    ports = set()
    for number, line in enumerate(lines_of(path), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7:
                raise Unreadable(f"{path}:{number}: unparsed line")
            rows.append(slack_row(fields[1:], path, number))
        elif fields[0] == "port":
            if len(fields) < 3:
                raise Unreadable(f"{path}:{number}: unparsed line")
            ports.add(fields[1])
    return rows, ports


# An instance pin is named instance/pin, so a startpoint without a slash is a port.
def port_slacks(rows):
    found = {side: ({}, {}) for side in SIDES}
    for side, role, is_port, slack, end, start in rows:
        outputs, inputs = found[side]
        if is_port:
            outputs[end] = min(slack, outputs.get(end, slack))
        if "/" not in start:
            inputs[start] = min(slack, inputs.get(start, slack))
    return found


def port_rows(rows):
    return {(side, role, end, start): slack for side, role, is_port, slack, end, start in rows if is_port or "/" not in start}


def sample(names):
    names = sorted(names)
    return ", ".join(names[:5]) + (f" and {len(names) - 5} more" if len(names) > 5 else "")


def main():
    root = Path(__file__).resolve().parents[2]
    parser = argparse.ArgumentParser(description="Port slacks of a flat timing session against the sign-off's")
    parser.add_argument("flat", type=Path)
    parser.add_argument("config")
    parser.add_argument("mode")
    parser.add_argument("corner", choices=sorted(CORNERS))
    parser.add_argument("--signoff", type=Path, default=root / "build" / "signoff")
    arguments = parser.parse_args()
    label = f"flat_correlation {arguments.config} {arguments.mode} {arguments.corner}"
    report = arguments.signoff / arguments.config / "timing" / arguments.mode / CORNERS[arguments.corner] / "sta.tsv"

    try:
        flat_rows = read_flat(arguments.flat)
        signoff_rows, signoff_ports = read_signoff(report)
    except Unreadable as reason:
        print(f"FAIL {label}: {reason}")
        return 1

    reasons = []
    strays = {start for *_, start in signoff_rows if "/" not in start} - signoff_ports
    if strays:
        reasons.append(f"sign-off startpoints without a slash that are not its ports: {sample(strays)}")

    flat = port_slacks(flat_rows)
    signoff = port_slacks(signoff_rows)
    for side in SIDES:
        counts = []
        worst = (-1.0, "")
        for direction, flat_slacks, signoff_slacks in zip(("output", "input"), flat[side], signoff[side]):
            if flat_slacks.keys() != signoff_slacks.keys():
                if flat_slacks.keys() - signoff_slacks.keys():
                    reasons.append(f"{side} {direction} ports timed flat only: {sample(flat_slacks.keys() - signoff_slacks.keys())}")
                if signoff_slacks.keys() - flat_slacks.keys():
                    reasons.append(f"{side} {direction} ports timed at sign-off only: {sample(signoff_slacks.keys() - flat_slacks.keys())}")
            for port in sorted(flat_slacks.keys() & signoff_slacks.keys()):
                difference = abs(flat_slacks[port] - signoff_slacks[port])
                worst = max(worst, (difference, port))
                if difference > TOLERANCE:
                    reasons.append(f"{side} {direction} {port}: flat {flat_slacks[port]:.6f} ns, sign-off {signoff_slacks[port]:.6f} ns")
            counts.append(f"{len(flat_slacks)} {direction}")
        if worst[1]:
            print(f"{side}: {', '.join(counts)} ports, worst difference {worst[0]:.6f} ns at {worst[1]}")
        else:
            print(f"{side}: {', '.join(counts)} ports")
            reasons.append(f"no {side} port slacks found")

    flat_paths = port_rows(flat_rows)
    signoff_paths = port_rows(signoff_rows)
    matched = sum(1 for key, slack in flat_paths.items() if key in signoff_paths and abs(slack - signoff_paths[key]) <= TOLERANCE)
    print(f"rows through a port: {len(flat_paths)} flat, {len(signoff_paths)} sign-off, {matched} alike (not judged)")

    if reasons:
        for reason in reasons:
            print(f"  {reason}")
        more = f" and {len(reasons) - 3} more" if len(reasons) > 3 else ""
        print(f"FAIL {label}: " + "; ".join(reasons[:3]) + more)
        return 1
    print(f"pass {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
