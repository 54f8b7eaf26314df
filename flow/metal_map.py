#!/usr/bin/env python3
"""usage: metal_map.py ROUTED_DEF LIBERTY EDITS REPORT

Maps the metal-only revision's change onto spare cells of the routed ECO revision and writes the
connection edits for the route stage:
  - the urgent flag loads (in_flight <= 5) from a NOR-NOR-AND-OR-NAND-MUX cone of one spare group;
  - STATUS bit 4: the flag through a spare buffer beside it to the read data register of bit 4,
    where D becomes old_D | (status_read & flag); the flag's gate loads move behind a second buffer
    beside it, so that the flag's net, which closes the arbiter loop, carries less than before.
status_read, a STATUS read accepted outside core reset, is the Boolean difference of bit 3's read
data with respect to limit_pending, which STATUS bit 3 reads; it is taken from one net of that cone,
or the AND of two. Values are simulated with every read address and random values elsewhere, and
both changes are checked on the edited netlist before the edits are written.
"""
import random
import re
import sys

PATTERNS = 65536
SEED = 1
LONG_WIRE_UM = 300.0


def read_liberty(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        end = text.find('\n  cell (', match.end())
        body = text[match.end():end if end > 0 else len(text)]
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            rest = body[pin.end():]
            nxt = re.search(r'\bpin\s*\(', rest)
            block = rest[:nxt.start()] if nxt else rest
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', block)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', block)
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        cells[name] = {'pins': pins, 'sequential': bool(re.search(r'\bff\s*\(|\blatch\s*\(', body))}
    return cells


def read_def(path):
    text = open(path).read()
    unit = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    components = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    insts = {}
    for entry in components.split(';'):
        match = re.search(r'-\s+(\S+)\s+(\S+)\b.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)',
                          entry, re.S)
        if match:
            insts[match.group(1)] = (match.group(2), int(match.group(3)) / unit, int(match.group(4)) / unit)
    nets_text = text[text.index('\nNETS'):text.index('END NETS')]
    pins = {}
    for entry in re.split(r';\s*\n', nets_text):
        match = re.search(r'^\s*-\s+(\S+)', entry, re.M)
        if not match:
            continue
        head = entry[match.end():].split('+')[0]
        pins[match.group(1)] = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
    return insts, pins


def unescape(name):
    return name.replace('\\', '')


class Netlist:
    def __init__(self, insts, net_pins, library):
        self.insts = insts
        self.library = library
        self.pin_net = {}
        self.loads = {}
        self.driver = {}
        for net, pins in net_pins.items():
            for inst, pin in pins:
                self.connect(inst, pin, net)

    def direction(self, inst, pin):
        if inst == 'PIN':
            return 'input'
        cell = self.library.get(self.insts[inst][0])
        if not cell or pin not in cell['pins']:
            return None
        return cell['pins'][pin][0]

    def connect(self, inst, pin, net):
        self.pin_net[(inst, pin)] = net
        if self.direction(inst, pin) == 'output' or inst == 'PIN' and self.is_input_port(pin):
            self.driver[net] = (inst, pin)
        else:
            self.loads.setdefault(net, set()).add((inst, pin))

    def disconnect(self, inst, pin):
        net = self.pin_net.pop((inst, pin))
        if self.driver.get(net) == (inst, pin):
            del self.driver[net]
        else:
            self.loads[net].discard((inst, pin))
        return net

    def is_input_port(self, pin):
        return not pin.startswith(('s_axis_tready', 's_axil_awready', 's_axil_wready', 's_axil_b', 's_axil_arready',
                                   's_axil_r', 'wch_data', 'wch_valid', 'cfg_phase', 'scan_out'))

    def find_inst(self, pattern):
        found = [name for name in self.insts if re.fullmatch(pattern, unescape(name))]
        if len(found) != 1:
            sys.exit(f'metal map: {len(found)} cells match {pattern}')
        return found[0]

    def value(self, net, leaves, overrides, memo):
        if net in overrides:
            return overrides[net]
        if net in memo:
            return memo[net]
        driver = self.driver.get(net)
        result = None
        if driver and driver[0] != 'PIN':
            inst, pin = driver
            cell = self.library[self.insts[inst][0]]
            function = cell['pins'][pin][1]
            if cell['sequential'] or not function:
                function = None
            if function == '0' or self.insts[inst][0] == 'sg13g2_tielo':
                result = 0
            elif function == '1' or self.insts[inst][0] == 'sg13g2_tiehi':
                result = leaves['mask']
            elif function:
                names = set(re.findall(r'[A-Za-z_]\w*', function))
                env = {}
                for name in names:
                    source = self.pin_net.get((inst, name))
                    env[name] = 0 if source is None else self.value(source, leaves, overrides, memo)
                expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
                result = eval(expression, {}, env) & leaves['mask']
        if result is None:
            if net not in leaves:
                leaves[net] = random.getrandbits(PATTERNS)
            result = leaves[net]
        memo[net] = result
        return result


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.splitlines()[0])
    random.seed(SEED)
    library = read_liberty(sys.argv[2])
    insts, net_pins = read_def(sys.argv[1])
    netlist = Netlist(insts, net_pins, library)
    inputs_of = {}
    for (inst, pin), net in netlist.pin_net.items():
        if inst != 'PIN' and netlist.direction(inst, pin) == 'input':
            inputs_of.setdefault(inst, []).append((pin, net))

    def output_net(inst, pins=('Q', 'X', 'Y')):
        for pin in pins:
            if (inst, pin) in netlist.pin_net:
                return netlist.pin_net[(inst, pin)]
        sys.exit(f'metal map: {inst} drives no net')

    def place(inst):
        master, x, y = netlist.insts[inst]
        return x, y

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # the cells of the change
    flag = netlist.find_inst(r'u_framer\.row_urgent\$.*')
    in_flight = [output_net(netlist.find_inst(rf'u_framer\.in_flight\[{bit}\]\$.*')) for bit in range(8)]
    flag_q = output_net(flag)
    read4 = netlist.find_inst(r'u_csr\.s_axil_rdata\[4\]\$.*')
    read3 = netlist.find_inst(r'u_csr\.s_axil_rdata\[3\]\$.*')
    pending = output_net(netlist.find_inst(r'u_framer\.limit_pending\$.*'))
    old_read4 = netlist.pin_net[(read4, 'D')]
    read3_d = netlist.pin_net[(read3, 'D')]

    # STATUS read: the Boolean difference of bit 3's read data with respect to limit_pending
    def start_values():
        values = {'mask': (1 << PATTERNS) - 1}
        for bit in range(8):
            pattern = int(''.join('1' if (index >> bit) & 1 else '0' for index in range(255, -1, -1)), 2)
            values[f's_axil_araddr[{bit}]'] = int(f'{pattern:0256b}' * (PATTERNS // 256), 2)
        return values

    leaves = start_values()
    mask = leaves['mask']
    memo_one = {}
    memo_zero = {}
    one = netlist.value(read3_d, leaves, {pending: mask}, memo_one)
    zero = netlist.value(read3_d, leaves, {pending: 0}, memo_zero)
    status_read = one ^ zero
    if not (status_read and status_read != mask):
        sys.exit('metal map: the STATUS read of bit 3 is constant on the simulated values')
    cone = [net for net in memo_one if net in memo_zero and memo_one[net] == memo_zero[net] and net != pending]
    singles = [net for net in cone if memo_one[net] == status_read]
    pairs = [(first, second) for first in cone for second in cone if first < second
             and memo_one[first] & memo_one[second] == status_read]
    if singles:
        status_terms = [min(singles, key=lambda net: (len(netlist.loads.get(net, ())), net))]
    elif pairs:
        status_terms = list(min(pairs))
    else:
        sys.exit('metal map: no net or pair of nets of bit 3\'s read data gives the STATUS read')

    # spares
    groups = {}
    for name, (master, x, y) in netlist.insts.items():
        match = re.fullmatch(r'spare_(\d+|reserve_\d+)_(\w+)', unescape(name))
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = name
    if not groups:
        sys.exit('metal map: no spare cells in the layout')
    used = set()

    def group_place(members):
        points = [place(inst) for inst in members.values()]
        return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)

    def take_group(kinds, near):
        ranked = sorted(groups, key=lambda key: distance(group_place(groups[key]), near))
        for key in ranked:
            members = groups[key]
            if all(kind in members and members[kind] not in used for kind in kinds):
                picked = [members[kind] for kind in kinds]
                used.update(picked)
                return picked
        sys.exit(f'metal map: no spare group with {kinds} left')

    def take_buffer(near):
        names = [inst for inst in netlist.insts if re.fullmatch(r'spare_\w+_buf(_\d+)?', unescape(inst))
                 and inst not in used]
        best = min(names, key=lambda inst: distance(place(inst), near))
        used.add(best)
        return best

    edits = []

    def rewire(inst, pin, net):
        if (inst, pin) in netlist.pin_net:
            netlist.disconnect(inst, pin)
            edits.append(f'disconnect {inst} {pin}')
        if net not in netlist.driver and net not in netlist.loads:
            edits.append(f'create_net {net}')
        netlist.connect(inst, pin, net)
        edits.append(f'connect {inst} {pin} {net}')

    # urgent flag: in_flight <= 5, that is none of bits 7 to 3 and not both of bits 2 and 1
    counter = tuple(sum(c) / len(in_flight) for c in zip(*[place(netlist.driver[net][0]) for net in in_flight]))
    midpoint = ((counter[0] + place(flag)[0]) / 2, (counter[1] + place(flag)[1]) / 2)
    nor_high, nor_mid, low, any_high, select = take_group(['nor2_0', 'nor2_1', 'a21oi', 'nand2_0', 'mux2'], midpoint)
    rewire(nor_high, 'A', in_flight[7])
    rewire(nor_high, 'B', in_flight[6])
    rewire(nor_high, 'Y', 'metal_flight_76_zero')
    rewire(nor_mid, 'A', in_flight[5])
    rewire(nor_mid, 'B', in_flight[4])
    rewire(nor_mid, 'Y', 'metal_flight_54_zero')
    rewire(low, 'A1', in_flight[2])
    rewire(low, 'A2', in_flight[1])
    rewire(low, 'B1', in_flight[3])
    rewire(low, 'Y', 'metal_flight_low')
    rewire(any_high, 'A', 'metal_flight_76_zero')
    rewire(any_high, 'B', 'metal_flight_54_zero')
    rewire(any_high, 'Y', 'metal_flight_high')
    rewire(select, 'A0', 'metal_flight_low')
    rewire(select, 'S', 'metal_flight_high')
    rewire(select, 'X', 'metal_row_urgent_next')
    old_flag_d = netlist.pin_net[(flag, 'D')]
    rewire(flag, 'D', 'metal_row_urgent_next')

    # The ECO's cone of the flag now drives nothing. Its inputs from live nets over the fanout limit of 8
    # with the new cone's loads move to tie nets, which takes their load off the counter bits.
    outputs_of = {}
    for (inst, pin), net in netlist.pin_net.items():
        if inst != 'PIN' and netlist.direction(inst, pin) == 'output':
            outputs_of.setdefault(inst, []).append(net)
    dead = set()
    if old_flag_d in netlist.driver and not netlist.loads.get(old_flag_d):
        dead.add(netlist.driver[old_flag_d][0])
    grown = True
    while grown:
        grown = False
        for inst in list(dead):
            for pin, net in inputs_of.get(inst, []):
                source = netlist.driver.get(netlist.pin_net.get((inst, pin)))
                if not source or source[0] == 'PIN' or source[0] in dead:
                    continue
                cell = library[netlist.insts[source[0]][0]]
                if cell['sequential'] or unescape(source[0]).startswith('spare_'):
                    continue
                if all(load[0] in dead for out in outputs_of.get(source[0], []) for load in netlist.loads.get(out, ())):
                    dead.add(source[0])
                    grown = True
    # A dead gate's value does not matter, so each such input goes to the tie net, high or low, that stays
    # shortest with it, up to eight pins a tie, within the tie bound of 100 um (floorplan document,
    # section Tie cells), measured here on the cells' origins with 10 um in hand. The new cone's own
    # group, which run 88m's first map used, put them 201 to 252 um from their ties, and no spare group's
    # tie is within 90 um of all of them.
    ties = [net for net, (inst, _) in netlist.driver.items()
            if inst != 'PIN' and netlist.insts[inst][0] in ('sg13g2_tielo', 'sg13g2_tiehi')]

    def span_with(net, inst):
        points = [place(load[0]) for load in netlist.loads.get(net, ()) if load[0] != 'PIN']
        points += [place(netlist.driver[net][0]), place(inst)]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    # An input whose live net keeps to the fanout limit with it stays where it is.
    tied = []
    kept = []
    for inst in sorted(dead):
        for pin, _ in sorted(inputs_of.get(inst, [])):
            net = netlist.pin_net.get((inst, pin))
            source = netlist.driver.get(net)
            if source and source[0] in dead:
                continue
            if len(netlist.loads.get(net, ())) <= 8:
                kept.append(f'{unescape(inst)}/{pin}')
                continue
            free = [name for name in ties if len(netlist.loads.get(name, ())) < 8]
            if not free:
                sys.exit('metal map: no room on the tie nets for the old cone of the flag')
            tie = min(free, key=lambda name: (span_with(name, inst), name))
            if span_with(tie, inst) > 90:
                sys.exit(f'metal map: no tie within 90 um of {unescape(inst)}/{pin}')
            rewire(inst, pin, tie)
            tied.append(f'{unescape(inst)}/{pin}')

    # STATUS bit 4: the flag leaves its net through a buffer beside it
    tap = take_buffer(place(flag))
    rewire(tap, 'A', flag_q)
    rewire(tap, 'X', 'metal_status_urgent')

    # The flag's own gate loads move behind a second buffer beside it, so that its net carries less than
    # in the ECO revision. The repair buffers on the net drive the arbiter loop's worst paths and stay.
    moved = sorted(load for load in netlist.loads.get(flag_q, ()) if load[0] != tap
                   and not re.match(r'sg13g2_(buf|inv|dlygate)', netlist.insts[load[0]][0])
                   and not library[netlist.insts[load[0]][0]]['sequential'])
    if moved:
        splitter = take_buffer(place(flag))
        rewire(splitter, 'A', flag_q)
        rewire(splitter, 'X', 'metal_row_urgent_gates')
        for inst, pin in moved:
            rewire(inst, pin, 'metal_row_urgent_gates')
    # old_D | (terms & flag): a21oi and inv for one term; for two, a mux2 selects that on the second
    combine, invert, select_read = take_group(['a21oi', 'inv_0', 'mux2'], place(read4))
    urgent = 'metal_status_urgent'
    if distance(place(tap), place(combine)) > LONG_WIRE_UM:
        repeater = take_buffer(place(combine))
        rewire(repeater, 'A', urgent)
        rewire(repeater, 'X', 'metal_status_urgent_far')
        urgent = 'metal_status_urgent_far'
    rewire(combine, 'A1', status_terms[0])
    rewire(combine, 'A2', urgent)
    rewire(combine, 'B1', old_read4)
    rewire(combine, 'Y', 'metal_status_bit4_n')
    rewire(invert, 'A', 'metal_status_bit4_n')
    if len(status_terms) == 1:
        used.discard(select_read)
        rewire(invert, 'Y', 'metal_status_bit4')
    else:
        rewire(invert, 'Y', 'metal_status_bit4_read')
        rewire(select_read, 'A0', old_read4)
        rewire(select_read, 'A1', 'metal_status_bit4_read')
        rewire(select_read, 'S', status_terms[1])
        rewire(select_read, 'X', 'metal_status_bit4')
    rewire(read4, 'D', 'metal_status_bit4')

    # the edited netlist against the intended functions
    leaves = start_values()
    memo = {}
    failures = 0
    for count in range(256):
        overrides = {net: (mask if (count >> bit) & 1 else 0) for bit, net in enumerate(in_flight)}
        value = netlist.value('metal_row_urgent_next', dict(leaves), overrides, {})
        if value != (mask if count <= 5 else 0):
            print(f'metal map: the flag input differs at count {count}')
            failures += 1
    read4_next = netlist.value('metal_status_bit4', leaves, {}, memo)
    status_now = (netlist.value(read3_d, leaves, {pending: mask}, {}) ^ netlist.value(read3_d, leaves, {pending: 0}, {}))
    expected = netlist.value(old_read4, leaves, {}, memo) | (status_now & netlist.value(flag_q, leaves, {}, memo))
    if read4_next != expected:
        print(f'metal map: bit 4 differs on {bin(read4_next ^ expected).count("1")} values')
        failures += 1
    if failures:
        sys.exit(f'metal map: the edited netlist differs from the change in {failures} checks')

    with open(sys.argv[3], 'w') as out:
        out.write('\n'.join(edits) + '\n')
    spare_cells = sorted(used)
    kinds = {}
    for inst in spare_cells:
        kinds[netlist.insts[inst][0]] = kinds.get(netlist.insts[inst][0], 0) + 1
    with open(sys.argv[4], 'w') as out:
        out.write(f'STATUS read: {" & ".join(unescape(net) for net in status_terms)} '
                  f'({len(singles)} single nets, {len(pairs)} pairs found)\n')
        out.write(f'old flag input net: {unescape(old_flag_d)}\n')
        out.write(f'old cone of the flag: {len(dead)} gates, inputs tied: {" ".join(tied) or "none"}; '
                  f'inputs kept on their nets: {" ".join(kept) or "none"}\n')
        out.write(f'old bit 4 input net: {unescape(old_read4)}\n')
        for inst in spare_cells:
            out.write(f'spare used: {unescape(inst)} {netlist.insts[inst][0]} at {place(inst)[0]:.2f} {place(inst)[1]:.2f}\n')
        for cell, count in sorted(kinds.items()):
            out.write(f'spares by kind: {cell} {count}\n')
        out.write(f'flag at {place(flag)[0]:.2f} {place(flag)[1]:.2f}, buffer beside it at '
                  f'{distance(place(flag), place(tap)):.1f} um\n')
        out.write(f'read data register of bit 4 at {place(read4)[0]:.2f} {place(read4)[1]:.2f}\n')
        out.write(f'edits: {len(edits)}; checks passed on all 256 counts and {PATTERNS} values with every read address\n')
    print(open(sys.argv[4]).read(), end='')


if __name__ == '__main__':
    main()
