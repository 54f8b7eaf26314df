#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)')


def read_nets(path):
    """NETS entries of a DEF, as name -> text, and the lines before and after the section."""
    head, tail, nets, order = [], [], {}, []
    part = head
    name = None
    with open(path) as file:
        for line in file:
            if part is head and line.startswith('NETS '):
                head.append(line)
                part = nets
                continue
            if part is nets:
                if line.startswith('END NETS'):
                    part = tail
                    tail.append(line)
                    continue
                if name is None:
                    match = re.match(r'\s*- (\S+)', line)
                    if not match:
                        sys.exit(f'metal_splice: {path}: cannot read NETS line {line.rstrip()}')
                    name = match.group(1)
                    order.append(name)
                    nets[name] = []
                nets[name].append(line)
                if line.rstrip().endswith(';'):
                    name = None
                continue
            part.append(line)
    if part is not tail:
        sys.exit(f'metal_splice: {path}: no complete NETS section')
    return head, tail, {name: ''.join(lines) for name, lines in nets.items()}, order


def pins(text):
    words = text.split('+', 1)[0].split(None, 2)
    if len(words) < 3:
        return []
    return sorted(' '.join(match.groups()[:2]) for match in POINT.finditer(words[2]))


def wires(text):
    """Routed elements of a net, with every '*' replaced by the coordinate it repeats."""
    found = []
    body = text.split('+ ROUTED', 1)
    if len(body) < 2:
        return found
    for element in re.split(r'\bNEW\b', body[1]):
        element = element.strip().rstrip(';').strip()
        if not element:
            continue
        x = y = None
        points = []
        for match in POINT.finditer(element):
            px, py = match.group(1), match.group(2)
            x = x if px == '*' else px
            y = y if py == '*' else py
            points.append(f'({x} {y}{" " + match.group(3) if match.group(3) else ""})')
        rest = POINT.sub('', element).split()
        found.append(' '.join(rest[:1] + points + rest[1:]))
    return sorted(found)


def length_by_layer(text):
    """Centre-line length of the net's paths per layer, in microns."""
    total = Counter()
    body = text.split('+ ROUTED', 1)
    if len(body) < 2:
        return total
    for element in re.split(r'\bNEW\b', body[1]):
        words = element.split()
        if not words or 'RECT' in words:
            continue
        layer = words[0]
        coordinates = []
        x = y = None
        for match in POINT.finditer(element):
            x = x if match.group(1) == '*' else int(match.group(1))
            y = y if match.group(2) == '*' else int(match.group(2))
            coordinates.append((x, y))
        for (x1, y1), (x2, y2) in zip(coordinates, coordinates[1:]):
            total[layer] += (abs(x2 - x1) + abs(y2 - y1)) / 1000
    return total


def read_list(path):
    """Nets of the stage by kind: routed, removed and free; those beside markers are not used here."""
    found = {'routed': [], 'removed': [], 'free': [], 'beside': []}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) == 2 and words[0] in found:
                found[words[0]].append(words[1])
            elif words:
                sys.exit(f'metal_splice: {path}: cannot read {line.rstrip()}')
    return found['routed'], found['removed'], found['free']


def splice(args):
    routed, removed, free = read_list(args.nets)
    head, tail, nets, order = read_nets(args.input)
    _, _, new_nets, _ = read_nets(args.routed)
    for name in removed:
        if name not in nets:
            sys.exit(f'metal_splice: removed net {name} is not in {args.input}')
        del nets[name]
        order.remove(name)
    for name in routed + free:
        # a net left with its driver alone has no wires to route
        alone = name in new_nets and len(POINT.findall(new_nets[name].split('+')[0])) < 2
        if name not in new_nets or '+ ROUTED' not in new_nets[name] and not alone:
            sys.exit(f'metal_splice: {args.routed} has no wires for {name}')
        if name in free and wires(new_nets[name]) == wires(nets[name]):
            continue
        if name not in nets:
            order.append(name)
        nets[name] = new_nets[name]
    count = re.sub(r'NETS \d+ ;', f'NETS {len(order)} ;', head[-1])
    with open(args.output, 'w') as file:
        file.writelines(head[:-1])
        file.write(count)
        file.writelines(nets[name] for name in order)
        file.writelines(tail)
    print(f'metal_splice: {len(routed) + len(free)} nets spliced, {len(removed)} removed, '
          f'{len(order)} nets written')


def read_shapes(path):
    found = defaultdict(list)
    with open(path) as file:
        for line in file:
            name, shape = line.rstrip('\n').split(' ', 1)
            found[name].append(shape)
    return {name: sorted(shapes) for name, shapes in found.items()}


def read_arrivals(path):
    found = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            found[words[0]] = [float(word) for word in words[1:]]
    return found


def compare(args):
    routed, removed, free = read_list(args.nets)
    old_head, old_tail, before, _ = read_nets(args.input)
    new_head, new_tail, after, _ = read_nets(args.output)
    failures = 0

    # cells, pins, supplies and fill
    # Everything outside NETS must be the input's text, but for the net count.
    same = old_head[:-1] == new_head[:-1] and old_tail == new_tail
    print(f'lines outside NETS: {"same" if same else "differ"}')
    failures += not same

    # pins and wires of every net
    pins_changed = sorted(name for name in set(before) | set(after)
                          if name not in before or name not in after or pins(before[name]) != pins(after[name]))
    wires_changed = sorted(name for name in set(before) | set(after)
                           if name not in before or name not in after or wires(before[name]) != wires(after[name]))
    expected = sorted(routed + removed)
    print(f'nets in, out: {len(before)}, {len(after)}')
    print(f'nets with other pins: {len(pins_changed)}')
    print(f'nets with other wires: {len(wires_changed)}')
    print(f'nets changed by the edits: {len(expected)}')
    print(f'free nets: {len(free)}, {len(set(wires_changed) & set(free))} of them moved')
    for name in sorted(set(pins_changed) ^ set(expected)):
        print(f'  pins differ from the stage\'s list: {name}')
        failures += 1
    for name in sorted((set(wires_changed) - set(free)) ^ set(expected)):
        print(f'  wires differ from the stage\'s list: {name}')
        failures += 1
    rerouted = sorted(set(expected) | (set(wires_changed) & set(free)))

    # shapes of every net, as read back by the router
    if args.shapes:
        old_shapes, new_shapes = read_shapes(args.shapes[0]), read_shapes(args.shapes[1])
        moved = sorted(name for name in set(old_shapes) | set(new_shapes)
                       if old_shapes.get(name) != new_shapes.get(name))
        print(f'nets with other shapes read back: {len(moved)}')
        for name in sorted((set(moved) - set(free)) ^ set(expected)):
            print(f'  shapes differ from the stage\'s list: {name}')
            failures += 1

    # clock arrivals at the registers
    if args.arrivals:
        old_arrivals, new_arrivals = read_arrivals(args.arrivals[0]), read_arrivals(args.arrivals[1])
        if set(old_arrivals) != set(new_arrivals):
            print('registers differ between the arrival files')
            failures += 1
        shifts = [max(abs(a - b) for a, b in zip(old_arrivals[pin], new_arrivals[pin]))
                  for pin in set(old_arrivals) & set(new_arrivals)]
        moved = sum(shift > 0.0005 for shift in shifts)
        print(f'clock arrivals: {len(shifts)} registers, {moved} moved by more than 0.5 ps, '
              f'largest shift {max(shifts, default=0) * 1000:.1f} ps')

    # wire of the changed nets
    old_length = defaultdict(float)
    new_length = defaultdict(float)
    for name in rerouted:
        for layer, value in length_by_layer(before.get(name, '')).items():
            old_length[layer] += value
        for layer, value in length_by_layer(after.get(name, '')).items():
            new_length[layer] += value
    print(f'{"layer":10} {"before um":>10} {"after um":>10} {"added um":>10}')
    for layer in sorted(set(old_length) | set(new_length)):
        print(f'{layer:10} {old_length[layer]:10.1f} {new_length[layer]:10.1f} '
              f'{new_length[layer] - old_length[layer]:10.1f}')
    old_total, new_total = sum(old_length.values()), sum(new_length.values())
    print(f'{"total":10} {old_total:10.1f} {new_total:10.1f} {new_total - old_total:10.1f}')
    for name in rerouted:
        state = ('removed' if name not in after else 'new' if name not in before
                 else 'free, moved' if name in free else 'rerouted')
        length = sum(length_by_layer(after.get(name, '')).values())
        print(f'  {state} {name}: {len(pins(after[name])) if name in after else 0} pins, {length:.1f} um')
    print('metal_splice: compare ' + ('passes' if failures == 0 else f'fails with {failures} differences'))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    step = commands.add_parser('splice')
    step.add_argument('--input', required=True)
    step.add_argument('--routed', required=True)
    step.add_argument('--nets', required=True)
    step.add_argument('--output', required=True)
    step = commands.add_parser('compare')
    step.add_argument('--input', required=True)
    step.add_argument('--output', required=True)
    step.add_argument('--nets', required=True)
    step.add_argument('--shapes', nargs=2, metavar=('INPUT', 'OUTPUT'))
    step.add_argument('--arrivals', nargs=2, metavar=('INPUT', 'OUTPUT'))
    args = parser.parse_args()
    if args.command == 'splice':
        splice(args)
        return 0
    return compare(args)


if __name__ == '__main__':
    sys.exit(main())
