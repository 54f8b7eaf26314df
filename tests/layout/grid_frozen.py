#!/usr/bin/env python3
"""usage: grid_frozen.py BASE.def ECO.def

The ECO revision keeps the base's power grid. The check compares the shapes of the SPECIALNETS sections
of the two DEF files, each with its net.

To see it fail, move one stripe in a copy of the ECO DEF:
    sed '0,/ROUTED Metal5 /s/ROUTED Metal5 \\([0-9]*\\)/ROUTED Metal5 1\\1/' dsf_top.def > moved.def
"""
import re
import sys


def special_nets(path):
    text = open(path).read()
    match = re.search(r'^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS', text, re.S | re.M)
    if not match:
        sys.exit(f'FAIL grid_frozen no SPECIALNETS section in {path}')
    shapes = []
    for statement in match.group(1).split(';'):
        words = ' '.join(statement.split())
        if not words:
            continue
        net = words.split()[1]
        for shape in re.split(r' (?:\+ ROUTED|\+ FIXED|NEW) ', words)[1:]:
            shapes.append(f'{net} {shape}')
    if not shapes:
        sys.exit(f'FAIL grid_frozen empty SPECIALNETS section in {path}')
    return shapes


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    base = special_nets(sys.argv[1])
    eco = special_nets(sys.argv[2])
    lost = sorted(set(base) - set(eco))
    gained = sorted(set(eco) - set(base))
    if lost or gained or len(base) != len(eco):
        for line in lost[:5]:
            print(f'  only in base: {line[:160]}')
        for line in gained[:5]:
            print(f'  only in ECO:  {line[:160]}')
        sys.exit(f'FAIL grid_frozen {len(lost)} shapes lost and {len(gained)} gained of {len(base)}')
    print(f'pass grid_frozen {len(base)} shapes of the supply nets unchanged')


if __name__ == '__main__':
    main()
