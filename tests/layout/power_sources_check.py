#!/usr/bin/env python3
import os
import shutil
import subprocess
import sys
import tempfile
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
WRITER = os.path.join(ROOT, "flow", "power_sources.py")
SHOWN = 5


def fail(layout, message):
    print(f"FAIL power_sources {layout} {message}")
    sys.exit(1)


def feed_points(path):
    with open(path, "rb") as stream:
        settings = tomllib.load(stream)
    sources = settings.get("power", {}).get("sources", {})
    points = {}
    for net, entries in sources.items():
        found = points.setdefault(net, [])
        for entry in entries:
            layer, x, y = entry
            found.append((layer, round(float(x) * 100), round(float(y) * 100)))
    return points


def show(point):
    layer, x, y = point
    return f"{layer} ({x / 100:.2f}, {y / 100:.2f})"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_sources_check.py DEF TOML")
    definition, toml = sys.argv[1:3]
    for path in (definition, toml, WRITER):
        if not os.path.isfile(path):
            fail(definition, f"missing {path}")

    try:
        committed = feed_points(toml)
    except (tomllib.TOMLDecodeError, ValueError, TypeError) as error:
        fail(definition, f"{toml} not read: {error}")
    if not any(committed.values()):
        fail(definition, f"no feed points under [power] in {toml}")

    # the writer rewrites its TOML in place, so it runs on a copy
    with tempfile.TemporaryDirectory() as work:
        copy = os.path.join(work, os.path.basename(toml))
        shutil.copyfile(toml, copy)
        try:
            run = subprocess.run([sys.executable, WRITER, definition, copy], capture_output=True, text=True,
                                 timeout=120)
        except subprocess.TimeoutExpired:
            fail(definition, "power_sources.py ran past 120 s")
        if run.returncode != 0:
            last = (run.stderr.strip().splitlines() or ["no message"])[-1]
            fail(definition, f"power_sources.py exit {run.returncode}: {last}")
        expected = feed_points(copy)

    # compare net by net, each point to 0.01 um
    differences = []
    for net in sorted(set(expected) | set(committed)):
        want = expected.get(net, [])
        have = committed.get(net, [])
        missing = sorted(set(want) - set(have))
        extra = sorted(set(have) - set(want))
        if net not in committed:
            differences.append(f"{net} not in the TOML")
        elif net not in expected:
            differences.append(f"{net} has no stripes in the DEF")
        if len(want) != len(have):
            differences.append(f"{net} {len(have)} points in the TOML, {len(want)} from the DEF")
        differences += [f"{net} missing {show(point)}" for point in missing]
        differences += [f"{net} extra {show(point)}" for point in extra]

    if differences:
        shown = "; ".join(differences[:SHOWN])
        more = f" (and {len(differences) - SHOWN} more)" if len(differences) > SHOWN else ""
        fail(definition, f"{len(differences)} differences from {toml}: {shown}{more}")

    counts = ", ".join(f"{net} {len(points)}" for net, points in sorted(committed.items()))
    total = sum(len(points) for points in committed.values())
    print(f"pass power_sources {definition} {total} points ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
