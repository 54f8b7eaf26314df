#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys

BANKS = 8
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HELPER = os.path.join(ROOT, "runs", "sram_window.tcl")
SDC = os.path.join(ROOT, "constraints", "dsf_func.sdc")
CORNERS = ("slow", "fast")

MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
BANK = r"u_buffer\.g_bank\[(\d+)\]\.u_bank\.u_macro/"
BANK_INPUT = re.compile(BANK + r"(A_ADDR\[\d+\]|A_MEN|A_WEN|A_REN|A_DIN\[\d+\])$")
BANK_OUTPUT = re.compile(BANK + r"A_DOUT\[\d+\]$")
DERATE = re.compile(r"sdc\tset_timing_derate\t-(early|late)\t([0-9.]+)(\t.*)?$")
TIMER_LINE = re.compile(r"window (sram (\d+) (\S+) (-?[0-9.]+) (-?[0-9.]+)|registers (\d+) (-?[0-9.]+) (\d+)|done (\w+)|error (.*))$")


class Failure(Exception):
    pass


def need_file(path, what):
    if not os.path.isfile(path):
        raise Failure(f"no {what} {path}")
    return path


def corner_folder(signoff, corner):
    found = sorted(glob.glob(os.path.join(signoff, "timing", "func", corner + "_*")))
    if len(found) != 1:
        raise Failure(f"{len(found)} {corner} corner folders under {signoff}/timing/func, not one")
    return found[0]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# layout against the sign-off's record of its inputs
def check_layout(signoff, layout):
    record = need_file(os.path.join(signoff, "report.json"), "sign-off report")
    try:
        inputs = json.load(open(record))["inputs"]
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{record}: no inputs section")
    # the ECO revision's record also lists the base layout that its frozen check compares against
    digest = sha256(need_file(layout, "layout"))
    names = [name for name, recorded in inputs.items() if name.endswith(".odb") and recorded == digest]
    if len(names) != 1:
        raise Failure(f"{layout} is not the layout that {record} signed off")
    name, = names
    return name, digest


# worst slack of each bank at its inputs and read registers
def read_slacks(path):
    need_file(path, "timing table")
    derates = {}
    worst = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if line.startswith("sdc\tset_timing_derate"):
                match = DERATE.match(line)
                if not match:
                    raise Failure(f"{path}:{number}: cannot parse {line[:120]!r}")
                derates.setdefault(match.group(1), set()).add(float(match.group(2)))
                continue
            if not line.startswith("slack\t"):
                continue
            fields = line.split("\t")
            try:
                if len(fields) != 7 or fields[1] not in ("max", "min") or not fields[5]:
                    raise ValueError
                slack = float(fields[4])
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse {line[:120]!r}")
            check, kind, endpoint, startpoint = fields[1], fields[2], fields[5], fields[6]
            if kind not in ("setup", "hold"):
                continue
            match = BANK_INPUT.match(endpoint)
            if match:
                key = (int(match.group(1)), "input", check)
                pin = match.group(2)
            else:
                match = BANK_OUTPUT.match(startpoint)
                if not match or not endpoint.endswith("/D"):
                    continue
                key = (int(match.group(1)), "read", check)
                pin = endpoint
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, pin, startpoint)
    for side in ("early", "late"):
        if len(derates.get(side, ())) != 1:
            raise Failure(f"{path}: {len(derates.get(side, ()))} {side} derates, not one")
    for bank in range(BANKS):
        for group in ("input", "read"):
            for check in ("max", "min"):
                if (bank, group, check) not in worst:
                    raise Failure(f"{path}: no {'setup' if check == 'max' else 'hold'} slack "
                                  f"at the {group} pins of bank {bank}")
    return derates["early"].pop(), derates["late"].pop(), worst


def run_timer(corner, layout, spef, log, paths):
    environment = dict(os.environ, WINDOW_CORNER=corner, WINDOW_ODB=layout, WINDOW_SPEF=spef,
                       WINDOW_SDC=SDC, WINDOW_PATHS=paths, WINDOW_MACRO=MACRO)
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", HELPER]
    with open(log, "w") as stream:
        return subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, env=environment)


# SRAM clock arrivals and the register mean of one corner
def read_timer(log, paths, corner):
    need_file(log, "timer log")
    clocks = {}
    registers = None
    done = False
    for number, line in enumerate(open(log), 1):
        line = line.rstrip("\n")
        if not line.startswith("window "):
            continue
        match = TIMER_LINE.match(line)
        if not match:
            raise Failure(f"{log}:{number}: cannot parse {line[:120]!r}")
        if match.group(10) is not None:
            raise Failure(f"{log}: {match.group(10)}")
        if match.group(2) is not None:
            bank = int(match.group(2))
            if bank in clocks or not 0 <= bank < BANKS:
                raise Failure(f"{log}:{number}: bank {bank} again or out of range")
            clocks[bank] = (float(match.group(4)) + float(match.group(5))) / 2
        elif match.group(6) is not None:
            registers = (int(match.group(6)), float(match.group(7)), int(match.group(8)))
        elif match.group(9) == corner:
            done = True
    if not done:
        raise Failure(f"{log}: the timer session of the {corner} corner did not finish")
    if registers is None or sorted(clocks) != list(range(BANKS)):
        raise Failure(f"{log}: register mean or SRAM clock pins missing")
    sections = open(need_file(paths, "path report")).read().split("\n== ")
    titled = [section for section in sections if re.match(r"(== )?\S+ (setup|hold) at the", section)]
    if len(titled) != 4 * BANKS or any("slack (" not in section for section in titled):
        raise Failure(f"{paths}: {len(titled)} path sections, not {4 * BANKS} each with a slack")
    return {bank: registers[1] - clocks[bank] for bank in clocks}, registers


def describe(bound, corner, slack, pin, startpoint):
    pin = pin.split("/")[-1] if BANK_INPUT.match(pin) else pin
    return f"{bound:+.3f} ns, {pin} {corner} slack {slack:+.3f} from {startpoint}"


def window(signoff, layout, work, reuse):
    name, digest = check_layout(signoff, layout)
    os.makedirs(work, exist_ok=True)
    stamp = os.path.join(work, "layout.sha256")

    # timer sessions, one thread each
    folders = {corner: corner_folder(signoff, corner) for corner in CORNERS}
    files = {}
    for corner in CORNERS:
        spef = need_file(os.path.join(signoff, "parasitics", os.path.basename(folders[corner]) + ".spef"),
                         "sign-off SPEF")
        files[corner] = (spef, os.path.join(work, f"timer_{corner}.log"), os.path.join(work, f"paths_{corner}.rpt"))
    if not reuse:
        sessions = [run_timer(corner, os.path.abspath(layout), *files[corner]) for corner in CORNERS]
        for corner, session in zip(CORNERS, sessions):
            try:
                code = session.wait(timeout=900)
            except subprocess.TimeoutExpired:
                session.kill()
                raise Failure(f"the timer session of the {corner} corner ran past 15 minutes")
            if code != 0:
                raise Failure(f"the timer session of the {corner} corner ended with exit {code} ({files[corner][1]})")
        with open(stamp, "w") as stream:
            stream.write(digest + "\n")
    elif open(need_file(stamp, "layout stamp")).read().strip() != digest:
        raise Failure(f"the timer logs in {work} belong to another layout")

    leads = {}
    means = {}
    for corner in CORNERS:
        leads[corner], means[corner] = read_timer(files[corner][1], files[corner][2], corner)
    slacks = {corner: read_slacks(os.path.join(folders[corner], "sta.tsv")) for corner in CORNERS}

    print(f"SRAM clock window of {signoff} (layout {name})")
    for corner in CORNERS:
        count, mean, unclocked = means[corner]
        print(f"  register mean, {corner}: {mean:.3f} ns over {count} core_clk pins "
              f"({unclocked} register clock pins without a clock)")

    # bounds of each bank, slow-corner leads
    results = []
    for bank in range(BANKS):
        slow, fast = leads["slow"][bank], leads["fast"][bank]
        if fast <= 0 or slow <= 0:
            raise Failure(f"bank {bank} lead {slow:.3f} ns slow, {fast:.3f} ns fast: no ratio to scale by")
        ratio = slow / fast
        terms = {"lower": [], "upper": [], "read": [], "read hold": []}
        for corner in CORNERS:
            early, late, worst = slacks[corner]
            scale = 1.0 if corner == "slow" else ratio
            lead = leads[corner][bank]
            for group, check, key, sign, derate in (("input", "max", "upper", 1, early),
                                                    ("input", "min", "lower", -1, late),
                                                    ("read", "max", "read", -1, late),
                                                    ("read", "min", "read hold", 1, early)):
                slack, pin, startpoint = worst[(bank, group, check)]
                bound = (lead + sign * slack / derate) * scale
                terms[key].append((bound, corner, slack, pin, startpoint))
        lower = max(terms["lower"])
        upper = min(terms["upper"] + terms["read hold"])
        read = max(terms["read"])
        results.append((bank, slow, fast, ratio, lower, upper, read))
        print(f"bank {bank}: lead {slow:.3f} ns slow ({fast:.3f} fast, ratio {ratio:.2f})")
        print(f"  lower bound {describe(*lower)}")
        print(f"  upper bound {describe(*upper)}")
        print(f"  read path   {describe(*read)}")
        print(f"  read hold   {describe(*min(terms['read hold']))}")

    low = max(results, key=lambda result: max(result[4][0], result[6][0]))
    high = min(results, key=lambda result: result[5][0])
    common = (max(low[4][0], low[6][0]), high[5][0])
    print(f"common window {common[0]:.3f} to {common[1]:.3f} ns ahead of the register mean "
          f"(lower bank {low[0]}, upper bank {high[0]})")

    # measured leads against each bank's window
    outside = []
    for bank, slow, _, _, lower, upper, read in results:
        floor = max(lower[0], read[0])
        print(f"  bank {bank}: lead {slow:.3f} ns, {slow - floor:+.3f} above its lower bound, "
              f"{upper[0] - slow:+.3f} below its upper bound")
        if not floor <= slow <= upper[0]:
            outside.append(f"bank {bank}")
    leads_slow = [result[1] for result in results]
    figure = (f"leads {min(leads_slow):.3f} to {max(leads_slow):.3f} ns, "
              f"window {common[0]:.3f} to {common[1]:.3f} ns")
    if outside:
        print(f"FAIL sram_window {', '.join(outside)} outside the window; {figure}")
        return 1
    print(f"pass sram_window {figure}")
    return 0


def main():
    global MACRO, BANK_INPUT, BANK_OUTPUT
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="sign-off folder")
    parser.add_argument("layout", help="final layout database of that sign-off")
    parser.add_argument("--work", help="folder for the timer logs and path reports")
    parser.add_argument("--reuse", action="store_true", help="read the timer logs already in --work")
    parser.add_argument("--prefix", default="", help="instance path above the banks' u_buffer, such as u_dsf.")
    parser.add_argument("--macro", default=MACRO, help="the banks' SRAM master")
    arguments = parser.parse_args()
    MACRO = arguments.macro
    bank = re.escape(arguments.prefix) + BANK
    BANK_INPUT = re.compile(bank + r"(A_ADDR\[\d+\]|A_MEN|A_WEN|A_REN|A_DIN\[\d+\])$")
    BANK_OUTPUT = re.compile(bank + r"A_DOUT\[\d+\]$")
    work = arguments.work or os.path.join("build", "sram_window", os.path.basename(os.path.normpath(arguments.signoff)))
    try:
        return window(arguments.signoff, arguments.layout, work, arguments.reuse)
    except (Failure, OSError) as error:
        print(f"FAIL sram_window {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
