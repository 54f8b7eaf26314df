#!/usr/bin/env python3
import argparse
import collections
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dsf_model as model  # noqa: E402

GENERATOR = "model/gen_cases.py"
RELEASE = 8
SET_BYTES = model.SET_BITS // 8

WRITE, READ, CORE_RESET, CFG_RESET, STALL = 1, 2, 3, 4, 5
ID, CONTROL, SET_START, ROTATION_START, CREDIT_LIMIT = 0x00, 0x04, 0x08, 0x0C, 0x10
STATUS, SET_NUMBER, SETS_SENT, RECORDS, PAD_BYTES, DROP_BYTES, CREDITS = (
    0x14, 0x18, 0x1C, 0x20, 0x24, 0x28, 0x2C)
APPLY, FLUSH = 1, 2


class Stimulus:
    def __init__(self, seed, delay=4, slots=2):
        self.random = random.Random(seed)
        self.delay = delay
        self.slots = slots
        self.beats = []
        self.ops = []
        self.checks = []

    def record(self, length, sent=None, gap=0, beat_gap=0, junk=False):
        sent = length if sent is None else sent
        count = max(1, (sent + 7) // 8)
        for index in range(count):
            present = min(8, sent - 8 * index)
            keep = (1 << present) - 1
            last = index == count - 1
            data = self.random.getrandbits(64)
            if not junk:
                data &= (1 << (8 * present)) - 1
            user = length if index == 0 else (self.random.getrandbits(16) if junk else 0)
            self.beats.append((gap if index == 0 else beat_gap, (int(last) << 8) | keep, user, data))

    def records(self, total_bytes, shortest, longest, gap=0):
        sent = 0
        while sent < total_bytes:
            length = self.random.randint(shortest, longest)
            self.record(length, gap=gap)
            sent += length + 3

    def write(self, cycle, address, data, strobes=0xF, hold=0):
        self.ops.append((cycle, WRITE, address, (hold << 40) | (strobes << 32) | (data & 0xFFFFFFFF)))

    def read(self, cycle, address, hold=0):
        self.ops.append((cycle, READ, address, hold << 40))

    def core_reset(self, cycle, length):
        self.ops.append((cycle, CORE_RESET, 0, length))

    def cfg_reset(self, cycle, length, delay=0):
        self.ops.append((cycle, CFG_RESET, delay, length))

    def stall(self, cycle, length):
        self.ops.append((cycle, STALL, 0, length))

    def save(self, folder, last_cycle, expected_beats=0):
        os.makedirs(folder, exist_ok=True)
        config = [(RELEASE,), (self.delay,), (last_cycle,), (expected_beats,), (len(self.beats),), (len(self.ops),)]
        model.write_memh(os.path.join(folder, "config.memh"), config, GENERATOR)
        model.write_memh(os.path.join(folder, "beats.memh"), self.beats, GENERATOR)
        model.write_memh(os.path.join(folder, "ops.memh"), sorted(self.ops, key=lambda op: op[0]), GENERATOR)

    def simulate(self, folder, columns, **options):
        return model.simulate(model.Case(folder), columns, slots=self.slots, **options)


def run(stimulus, folder, last_cycle, columns, eco=False, metal=False, trace=None):
    stimulus.save(folder, last_cycle)
    return stimulus.simulate(folder, columns, trace=trace, eco=eco, metal=metal)


def last_beat_of_set(beats, count):
    # cycle of the parity beat of row 127 of the count-th complete sub data set
    rows = 0
    done = 0
    for cycle, data in beats:
        if (data >> 124) & 7 == 0 and (data >> 127) & 1:
            rows = 0
        if (data >> 124) & 7 == 4:
            rows += 1
            if rows == model.ROWS:
                done += 1
                if done == count:
                    return cycle
    return None


def record_ends(beats):
    return [index + 1 for index, beat in enumerate(beats) if (beat[1] >> 8) & 1]


def access_after_reset(release, beat_cycle):
    # an access offered in the first cycle after the reset ends, and a beat in beat_cycle
    # (seen to fail with the accesses of cfg_reset moved three cycles later)
    def check(result):
        errors = []
        if not any(release <= start <= release + 1 for start in result.access_starts):
            errors.append(f"no access offered in cycle {release} or {release + 1}")
        if beat_cycle not in result.offers:
            errors.append(f"no stream beat offered in cycle {beat_cycle}")
        return errors
    return check


def handshake_edge(s, columns, folder, cycle, address):
    # cfg_clk edge that accepts the first write to address from cycle on
    s.save(folder, 20000)
    writes = s.simulate(folder, columns).writes
    return min(edge for edge, to, _, _, _ in writes if to == address and edge > cycle)


def apply_ignored(result):
    # an APPLY answered OKAY whose command the cfg reset warning blocked
    # (seen to fail with the reset of cfg_reset delayed by one cycle more)
    if not result.ignored:
        return ["no APPLY met the cfg reset warning"]
    return []


def control_refused(result):
    # CONTROL writes refused and STATUS read as 1, both only possible during a core reset
    # (seen to fail with the core reset of csr_errors cut to four cycles)
    errors = []
    for name, bit in (("APPLY", APPLY), ("FLUSH", FLUSH)):
        if not any(address == CONTROL and data & bit and response == 2
                   for _, address, data, _, response in result.writes):
            errors.append(f"no {name} refused during the core reset")
    if not any(address == STATUS and data == 1 for _, address, data, _ in result.reads):
        errors.append("STATUS never read as 1 during the core reset")
    return errors


def finish(stimulus, folder, columns, sets, margin=16, horizon=20000, eco=False, metal=False):
    # The run ends a few cycles after the last sub data set it needs, and records that the stream
    # would not have finished by then are left out, so every beat of the case is taken.
    for _ in range(8):
        result = run(stimulus, folder, horizon, columns, eco, metal)
        end = last_beat_of_set(result.beats, sets)
        if end is None:
            raise SystemExit(f"{folder}: fewer than {sets} sub data sets within {horizon} cycles")
        last_cycle = end + margin
        result = run(stimulus, folder, last_cycle, columns, eco, metal)
        if result.stream_index == len(stimulus.beats) and result.ops_done:
            return last_cycle
        if not result.ops_done:
            raise SystemExit(f"{folder}: operations still running in cycle {last_cycle}")
        kept = max([0] + [end for end in record_ends(stimulus.beats) if end <= result.stream_index])
        stimulus.beats = stimulus.beats[:kept]
    raise SystemExit(f"{folder}: the stream does not settle")


def run_on(stimulus, folder, columns, last_cycle, margin=16):
    for _ in range(32):
        result = run(stimulus, folder, last_cycle, columns, metal=True)
        if result.stream_index == len(stimulus.beats) and result.ops_done:
            return last_cycle
        last_cycle += margin
    raise SystemExit(f"{folder}: the stream is not taken in the metal revision")


# cases

def workload(s):
    # records of 64 bytes or more back to back, credit limit 16 from reset
    s.records(int(4.4 * SET_BYTES), 64, 512)
    for cycle in (12, 400, 1200, 2000, 2900, 3800):
        s.read(cycle, STATUS)
    return 4


def short_records(s):
    s.records(int(3.3 * SET_BYTES * 56 / 36), 1, 8)
    return 3


def core_reset_case(s, columns, folder):
    s.records(int(2.6 * SET_BYTES), 64, 300)
    beats = run(s, folder, 4000, columns).beats
    # reset lands on beat 3 of the 40th row of the first set
    third = [cycle for cycle, data in beats if (data >> 124) & 7 == 3]
    reset_at = third[39] - 3
    length = 24
    release = reset_at + length
    s.core_reset(reset_at, length)
    s.read(reset_at + 1, STATUS)
    s.read(reset_at + 1, RECORDS)
    s.read(release, RECORDS)
    s.read(release + 40, SET_START)
    s.read(release + 40, CREDITS)
    # records follow with no gap, so the next one is offered in the first cycle the driver may
    s.checks.append(access_after_reset(release, release + 1))
    return 1


def cfg_reset_case(s, columns, folder):
    s.write(RELEASE + 1, SET_START, 1000)
    s.write(RELEASE + 1, ROTATION_START, 5)
    s.write(RELEASE + 1, CREDIT_LIMIT, 12)
    s.write(RELEASE + 1, CONTROL, APPLY)
    s.record(200, gap=60)
    s.records(int(3.4 * SET_BYTES), 64, 400)
    s.write(1500, ROTATION_START, 11)
    s.cfg_reset(1560, 10)
    s.read(1570, ROTATION_START)
    s.read(1570, CREDIT_LIMIT)
    s.read(1570, SET_NUMBER)
    s.write(1570, SET_START, 77)
    s.checks.append(access_after_reset(1570, 1570))

    # An APPLY whose command cycle meets the warning of a cfg reset must not load the new values.
    # The reset is delayed so that cfg_rst_n falls in the cycle of the write handshake.
    s.write(1700, ROTATION_START, 13)
    s.write(1700, CREDIT_LIMIT, 40)
    s.read(1700, STATUS)
    apply_at = 1760
    s.write(apply_at, CONTROL, APPLY)
    edge = handshake_edge(s, columns, folder, apply_at, CONTROL)
    s.ops.insert(len(s.ops) - 1, (apply_at, CFG_RESET, edge - 1 - apply_at, 10))
    s.read(apply_at + 40, ROTATION_START)
    s.read(apply_at + 40, STATUS)
    s.checks.append(apply_ignored)
    return 3


def credit_stall_case(s, columns, folder):
    s.records(int(3.4 * SET_BYTES), 64, 400)
    s.stall(1250, 150)
    s.read(1300, CREDITS)
    # the apply is moved until a row holds reserved credits when it acts
    base = 1500
    for offset in range(0, 40):
        trial = Stimulus(0, s.delay, s.slots)
        trial.beats = list(s.beats)
        trial.ops = list(s.ops)
        trial.write(base + offset, CREDIT_LIMIT, 8)
        trial.write(base + offset, CONTROL, APPLY)
        seen = {}

        def watch(cycle, core, csr, levels):
            if csr.cmd_apply and levels["cfg_tick"]:
                seen.setdefault("reserved", core.reserved)

        trial.save(folder, 1700)
        trial.simulate(folder, columns, trace=watch)
        if seen.get("reserved", 0) > 0:
            break
    s.write(base + offset, CREDIT_LIMIT, 8)
    s.write(base + offset, CONTROL, APPLY)
    s.read(base + offset + 2, CREDITS)
    s.read(base + offset + 2, STATUS)
    s.write(2600, CREDIT_LIMIT, 20)
    s.write(2600, CONTROL, APPLY)
    s.read(2700, CREDITS)
    return 3


def csr_errors_case(s):
    # every refused CREDIT_LIMIT write is read back, and 0x01000010 is out of range by bit 24 alone
    cycle = RELEASE + 1
    for value in (0, 1, 2, 3, 4, 256, 0x01000010):
        s.write(cycle, CREDIT_LIMIT, value)
        s.read(cycle, CREDIT_LIMIT)
    s.write(cycle, CREDIT_LIMIT, 0x105, strobes=0x3)
    s.read(cycle, CREDIT_LIMIT)
    s.write(cycle, CREDIT_LIMIT, 0x100, strobes=0x2)
    s.read(cycle, CREDIT_LIMIT)
    s.write(cycle, CREDIT_LIMIT, 0xFFFFFF05, strobes=0x1)
    s.read(cycle, CREDIT_LIMIT)
    s.write(cycle, CREDIT_LIMIT, 255)
    s.write(cycle, CONTROL, APPLY)
    for address in (0x30, 0x40, 0xFC):
        s.write(cycle, address, 0x12345678)
        s.read(cycle, address)
    for address in (ID, STATUS, SETS_SENT, CREDITS):
        s.write(cycle, address, 0xFFFFFFFF)

    # responses and read data left waiting for a few cfg_clk cycles
    s.write(cycle, SET_START, 0x00120034, hold=3)
    s.read(cycle, SET_START, hold=2)
    s.write(cycle, 0x30, 0, hold=1)
    s.read(cycle, 0x40, hold=4)
    s.write(cycle, CREDIT_LIMIT, 3, hold=2)
    s.read(cycle, CREDIT_LIMIT, hold=1)
    s.read(cycle, ID)
    s.read(cycle, CREDITS)
    s.read(cycle, STATUS)
    s.write(cycle, SET_START, 0xA5A5A5A5, strobes=0x5)
    s.read(cycle, SET_START)
    s.record(300, gap=300)
    s.records(int(1.3 * SET_BYTES), 64, 300)
    s.core_reset(600, 60)
    s.write(600, CONTROL, APPLY)
    s.write(600, CONTROL, FLUSH)
    s.read(600, STATUS)
    s.read(600, RECORDS)
    s.read(600, CREDITS)
    s.read(600, SET_START)
    s.checks.append(control_refused)
    s.read(700, RECORDS)
    s.write(700, CONTROL, FLUSH)
    for address in range(ID, CREDITS + 4, 4):
        s.read(720, address)
    return 1


def length_tlast_case(s):
    shapes = [(100, 40), (30, 50), (0, 0), (0, 5), (0, 20), (1000, 3), (8, 8), (9, 8), (16, 17),
              (64, 1), (7, 0), (200, 200), (13, 64)]
    for length, sent in shapes:
        s.record(length, sent)
    while sum(1 for beat in s.beats) < 1300:
        length = s.random.randint(0, 200)
        choice = s.random.random()
        if choice < 0.3:
            sent = s.random.randint(0, length)
        elif choice < 0.6:
            sent = length + s.random.randint(1, 20)
        else:
            sent = length
        s.record(length, sent, junk=True)
    s.write(1700, CONTROL, FLUSH)
    s.read(1800, PAD_BYTES)
    s.read(1800, DROP_BYTES)
    s.read(1800, RECORDS)
    return 2


def flush_case(s, columns, folder):
    # no slot open yet, so the first flush does nothing
    s.write(RELEASE + 1, CONTROL, FLUSH)
    s.record(100, gap=60)
    s.records(1500, 64, 200)
    s.record(3000)
    s.write(420, CONTROL, FLUSH)
    s.write(1100, CONTROL, FLUSH)
    s.record(100, gap=800)
    s.records(int(0.5 * SET_BYTES), 64, 200)
    s.write(2000, CONTROL, FLUSH)
    s.read(2010, STATUS)

    # In a fresh set, a header and 6,003 bytes end at bit 48,044, so the next record's first beat
    # (84 bits) and 88 full beats end exactly at bit 53,760 and complete the set in mid-record. A
    # flush during that record must close the following set behind its tail, with the host idle.
    s.record(6003, gap=600)
    s.record(800)
    records = sum(1 for beat in s.beats if (beat[1] >> 8) & 1)
    seen = {}

    def watch(cycle, core, csr, levels):
        if core.records == records:
            seen.setdefault("header", cycle)
        if any(core.flush_marks) and not core.open and core.packer_state != model.IDLE:
            seen.setdefault("across", cycle)

    s.save(folder, 6000)
    s.simulate(folder, columns, trace=watch)
    s.write(seen["header"] + 10, CONTROL, FLUSH)
    seen.clear()
    s.save(folder, 6000)
    s.simulate(folder, columns, trace=watch)
    if "across" not in seen:
        raise SystemExit(f"{folder}: no flush is pending across the end of a set in mid-record")
    return 4


def apply_sets_case(s):
    s.write(RELEASE + 1, SET_START, 0x00ABCDEF)
    s.write(RELEASE + 1, ROTATION_START, 9)
    s.write(RELEASE + 1, CONTROL, APPLY)
    s.record(150, gap=60)
    s.records(int(0.9 * SET_BYTES), 64, 300)
    s.write(900, CONTROL, FLUSH)
    s.read(920, SET_NUMBER)
    s.write(1300, SET_START, 0xFFFFFFFE)
    s.write(1300, ROTATION_START, 14)
    s.write(1300, CONTROL, APPLY)
    s.record(120, gap=700)
    s.records(int(3.2 * SET_BYTES), 64, 300)
    s.read(1500, SET_NUMBER)
    s.write(2000, ROTATION_START, 3)
    s.write(2000, CONTROL, APPLY)
    s.read(2700, SET_NUMBER)
    s.read(3600, SET_NUMBER)
    return 4


def random_mix_case(s):
    while len(s.beats) < 1900:
        length = s.random.randint(0, 400)
        choice = s.random.random()
        if choice < 0.1:
            sent = s.random.randint(0, length)
        elif choice < 0.2:
            sent = length + s.random.randint(1, 24)
        else:
            sent = length
        s.record(length, sent, gap=s.random.randint(0, 3), beat_gap=s.random.choice([0, 0, 0, 1, 2]), junk=True)
    s.stall(900, 60)
    s.stall(1700, 120)
    s.write(1800, CONTROL, FLUSH)
    s.write(2600, CONTROL, FLUSH)
    for cycle in (700, 1750, 1805, 2650):
        s.read(cycle, STATUS)
    return 2


# slots held, stream stops and slot wraps, from the model's state

# a stream stop is s_axis_tready low for this many cycles or more; at full rate it falls for a
# cycle or two at a time
STOP_CYCLES = 100
# the specification's bound on a parity word's wait with two lanes, with or without the urgent flag
# (Micro-architecture, Parity hand-off; ECO revision, Bounds under urgency)
PARITY_WAIT_BOUND = 6

# the packer as a FLUSH reaches it: records taken at the pins and not yet begun, slots held, and
# the fill of the open set in bits
FlushPoint = collections.namedtuple("FlushPoint", "cycle state pending open waiting held fill")
PACKER_STATES = ["idle", "in a record", "padding a record", "dropping bytes"]


class SlotWatch:
    def __init__(self, slots):
        self.slots = slots
        self.held = {}
        self.ready = set()
        self.sending = set()
        self.stops = []
        self.flushes = []
        self.flush_points = []
        self.filling = False
        self.set_opens = []
        self.was_open = 0
        self.applies = []
        self.loads = []
        self.core_resets = []
        self.cfg_resets = []
        self.wraps = {"packer": [], "encoder": [], "reader": []}
        self.urgent = {}
        self.spread = 0
        self.bank_spread = []
        self.low_from = None
        self.previous = None
        # parity words: each lane's request, row and cycles waited, and the longest wait of a
        # granted word as (cycles, lane, cycle of the grant, cycles of the wait with the flag set)
        self.parity_wait = None
        self.parity_longest = (0, None, None, 0)

    def __call__(self, cycle, core, csr, levels):
        running = levels["core_rst_sync_n"]
        held = sum(state != model.FREE for state in core.slot_state)
        self.held[cycle] = held
        self.urgent[cycle] = core.urgent
        if core.tready:
            self.ready.add(cycle)
        if core.wch_valid:
            self.sending.add(cycle)

        # stops, with the slots held in their first cycle
        if not core.tready and self.low_from is None:
            self.low_from = (cycle, held)
        elif core.tready and self.low_from is not None:
            if cycle - self.low_from[0] >= STOP_CYCLES:
                self.stops.append((self.low_from[0], cycle, self.low_from[1]))
            self.low_from = None

        # parity writes, packer writes and row reads on three slots, then in one bank
        if running and core.word_valid and core.row_active:
            if any(core.parity_active) and len({core.parity_slot, core.write_slot, core.read_slot}) == 3:
                self.spread += 1
            for bank in range(8):
                if core.write_bank != bank or (core.fetched >> bank) & 1:
                    continue
                encoder = set()
                for lane in range(core.lanes):
                    if core.column_active[lane] and core.column_bank[lane] == bank:
                        encoder.add(core.encode_slot)
                    if core.parity_active[lane] and core.parity_bank[lane] == bank:
                        encoder.add(core.parity_slot)
                if encoder - {core.write_slot, core.read_slot} and core.write_slot != core.read_slot:
                    self.bank_spread.append(cycle)

        self.parity_waits(cycle, core, running)

        # commands that reach the core
        live = running and levels["cfg_tick"] and not levels["cfg_rst_warn"]
        if live and csr.cmd_flush:
            self.flushes.append((cycle, held, core.open))
            self.flush_points.append(FlushPoint(cycle, core.packer_state, core.flush_pending, core.open,
                                                (core.stream_records - core.begun_records) % 4, held, core.fill))
        self.filling = model.FILLING in core.slot_state
        if core.open and not self.was_open:
            self.set_opens.append(cycle)
        self.was_open = core.open
        if live and csr.cmd_apply:
            self.applies.append((cycle, held))

        previous = self.previous
        if previous is not None:
            if previous["running"] and not running:
                self.core_resets.append((cycle, previous["held"], previous["urgent"]))
            if previous["cfg"] and not levels["cfg_rst_sync_n"]:
                self.cfg_resets.append(cycle)
            if previous["running"] and running:
                if core.limit != previous["limit"]:
                    self.loads.append((cycle, core.limit))
                pointers = {"packer": core.write_slot, "encoder": core.encode_slot, "reader": core.read_slot}
                for unit, slot in pointers.items():
                    if previous[unit] == self.slots - 1 and slot == 0:
                        self.wraps[unit].append(cycle)
        self.previous = {"running": running, "cfg": levels["cfg_rst_sync_n"], "held": held, "limit": core.limit,
                         "urgent": core.urgent,
                         "packer": core.write_slot, "encoder": core.encode_slot, "reader": core.read_slot}

    def parity_waits(self, cycle, core, running):
        # The watch sees the registers at the start of each cycle: a lane whose request was up in
        # the cycle before was granted there if its row has moved on since. A word granted in the
        # first cycle of its request waited 0 cycles.
        if not running:
            self.parity_wait = None
            return
        now = []
        for lane in range(core.lanes):
            active, row = core.parity_active[lane], core.parity_row[lane]
            waited, flagged = 0, 0
            if self.parity_wait is not None:
                was_active, was_row, was_waited, was_flagged, was_urgent = self.parity_wait[lane]
                if was_active and (row != was_row or not active):
                    if was_waited > self.parity_longest[0]:
                        self.parity_longest = (was_waited, lane, cycle - 1, was_flagged)
                elif was_active:
                    waited, flagged = was_waited + 1, was_flagged + was_urgent
            now.append((active, row, waited, flagged, core.urgent))
        self.parity_wait = now

    def open_stop(self, last_cycle):
        # a stop that lasts to the end of the run
        if self.low_from is not None and last_cycle + 1 - self.low_from[0] >= STOP_CYCLES:
            return self.low_from[0], None, self.low_from[1]
        return None

    def traffic(self, first, last, offers):
        # stream beats taken and output beats sent in cycles first to last
        cycles = range(first, last + 1)
        taken = sum(1 for cycle in cycles if cycle in offers and cycle in self.ready)
        sent = sum(1 for cycle in cycles if cycle in self.sending)
        return taken, sent


def watched(s, folder, columns, last_cycle, eco=False):
    watch = SlotWatch(s.slots)
    s.save(folder, last_cycle)
    result = s.simulate(folder, columns, trace=watch, eco=eco)
    return watch, result


def chain(*watches):
    def watch(cycle, core, csr, levels):
        for each in watches:
            each(cycle, core, csr, levels)
    return watch


def stall_until_held(s, folder, columns, start, dwell, eco=False):
    # a credit stall from start that ends dwell cycles after the stream stops with every slot held
    s.stall(start, 30000)
    watch, _ = watched(s, folder, columns, start + 1100 * (s.slots + 1), eco)
    s.ops.pop()
    stop = watch.open_stop(start + 1100 * (s.slots + 1))
    if stop is None or stop[2] != s.slots:
        raise SystemExit(f"{folder}: the stream does not stop with {s.slots} slots held during the stall")
    s.stall(start, stop[0] + dwell - start)
    return stop[0] + dwell


def held_stop(slots, stall_end, prefix):
    # the stream stops once during the stall, with every slot holding a set and none of them sent,
    # and resumes after the stall
    # (seen to fail with the stall of held_sets cut to 300 cycles)
    def check(result):
        watch = result.watch
        stops = watch.stops
        if len(stops) != 1:
            return [f"{len(stops)} stream stops of {STOP_CYCLES} cycles or more, one is needed"]
        first, resume, held = stops[0]
        errors = []
        if held != slots:
            errors.append(f"the stream stops in cycle {first} with {held} slots held, not {slots}")
        if resume <= stall_end:
            errors.append(f"the stream resumes in cycle {resume}, before the stall ends in cycle {stall_end}")
        sent = last_beat_of_set(result.beats, 1)
        if sent is not None and sent < first:
            errors.append(f"a sub data set is sent completely in cycle {sent}, before the stream stops")
        print(f"{prefix}: stream stops in cycle {first} with {held} slots held, stall ends in cycle "
              f"{stall_end}, stream resumes in cycle {resume}")
        return errors
    return check


def held_sets_case(s, columns, folder):
    # Records at full rate and a credit stall from the middle of the first set's data rows. The stall
    # ends 300 cycles after the stream stops, so the held sets are counted on a long stop.
    s.records(int((s.slots + 2) * SET_BYTES), 64, 512)
    stall_end = stall_until_held(s, folder, columns, 1200, 300)
    s.read(stall_end - 100, STATUS)
    s.read(stall_end - 100, CREDITS)
    s.checks.append(held_stop(s.slots, stall_end, "held_sets"))
    return s.slots


def slot_limits_case(s, columns, folder, eco=False):
    s.records(int(13 * SET_BYTES), 64, 512)

    # all slots held behind a credit stall, with a credit-limit load while they wait
    stall_end = stall_until_held(s, folder, columns, 1200, 200, eco)
    apply_at = stall_end - 500
    s.write(apply_at, CREDIT_LIMIT, 20)
    s.write(apply_at, CONTROL, APPLY)
    s.read(apply_at + 4, STATUS)
    s.read(stall_end + 100, CREDITS)

    # a flush with three slots held, one of them filling
    watch, result = watched(s, folder, columns, stall_end + 3000, eco)
    s.read(last_beat_of_set(result.beats, 1) + 20, SETS_SENT)
    candidates = [cycle for cycle in range(stall_end, stall_end + 3000)
                  if watch.held[cycle] == 3 and cycle >= stall_end + 200]
    for flush_at in candidates[:200]:
        s.write(flush_at, CONTROL, FLUSH)
        watch, _ = watched(s, folder, columns, flush_at + 40, eco)
        if watch.flushes and watch.flushes[-1][1:] == (3, 1):
            break
        s.ops.pop()
    else:
        raise SystemExit(f"{folder}: no FLUSH acts with three slots held")
    s.read(flush_at + 20, STATUS)

    # a cfg reset while beats go in and out
    cfg_at = flush_at + 700
    s.cfg_reset(cfg_at, 10)
    s.read(cfg_at + 2, STATUS)
    s.read(cfg_at + 10, CREDIT_LIMIT)
    s.read(cfg_at + 10, ROTATION_START)
    s.read(cfg_at + 10, SET_NUMBER)

    # After the second wrap of the row reader a second stall holds every slot again. It ends
    # shortly before a core reset, so beats leave and the host streams when the reset falls.
    watch, _ = watched(s, folder, columns, 16000, eco)
    if len(watch.wraps["reader"]) < 2:
        raise SystemExit(f"{folder}: the row reader wraps {len(watch.wraps['reader'])} times")
    second_start = watch.wraps["reader"][1] + 20
    s.stall(second_start, 30000)
    watch, _ = watched(s, folder, columns, second_start + 3000, eco)
    s.ops.pop()
    full = min(cycle for cycle in range(second_start, second_start + 3000) if watch.held[cycle] == s.slots)
    second_end = full + 40
    s.stall(second_start, second_end - second_start)
    watch, result = watched(s, folder, columns, second_end + 300, eco)

    # In the ECO revision the reset also meets the urgent flag set. The port falls in cycle c and
    # the core runs its last cycle in c + 2.
    reset_at = min(cycle for cycle in range(second_end + 20, second_end + 300)
                   if watch.held[cycle] == s.slots and cycle in watch.sending and cycle in result.offers
                   and (watch.urgent.get(cycle + 2) or not eco))
    length = 24
    release = reset_at + length
    s.core_reset(reset_at, length)
    s.read(reset_at + 1, STATUS)
    s.read(release, RECORDS)
    s.read(release + 40, CREDITS)
    s.checks.append(access_after_reset(release, release + 1))
    s.checks.append(slot_scenarios(s.slots, stall_end, apply_at, reset_at, cfg_at, eco))

    # one whole set after the reset
    sets = sum(1 for count in range(1, 20) if (last_beat_of_set(result.beats, count) or reset_at) < reset_at)
    return sets + 1


def slot_scenarios(slots, stall_end, apply_at, reset_at, cfg_at, eco=False):
    # (seen to fail with the FLUSH of slot_limits moved 1,000 cycles earlier)
    name = "urgent_slots" if eco else "slot_limits"

    def check(result):
        watch = result.watch
        errors = []
        facts = []

        # stall with every slot held
        stops = [stop for stop in watch.stops if stop[0] < stall_end]
        if not stops or stops[0][2] != slots or stops[0][1] <= stall_end:
            errors.append(f"no stream stop with {slots} slots held that outlasts the stall ending in cycle {stall_end}")
        else:
            facts.append(f"stream stops in cycle {stops[0][0]} with {stops[0][2]} slots held, resumes in cycle "
                         f"{stops[0][1]} after the stall ends in cycle {stall_end}")

        # credit-limit load while sets are held
        applies = [entry for entry in watch.applies if entry[0] >= apply_at and entry[0] < stall_end]
        loads = [entry for entry in watch.loads if entry[1] == 20]
        if not applies or applies[0][1] < 2 or not loads or loads[0][0] < stall_end:
            errors.append("no credit-limit load of 20 that waits for the stall with sets held")
        else:
            facts.append(f"APPLY acts in cycle {applies[0][0]} with {applies[0][1]} slots held, the limit of 20 "
                         f"loads in cycle {loads[0][0]}")

        # flush with three slots held
        flushes = [entry for entry in watch.flushes if entry[1] == 3 and entry[2]]
        if not flushes:
            errors.append("no FLUSH acts with three slots held and one of them open")
        else:
            facts.append(f"FLUSH acts in cycle {flushes[0][0]} with 3 slots held")

        # cfg reset in mid-traffic
        if not watch.cfg_resets:
            errors.append("no cfg reset")
        else:
            taken, sent = watch.traffic(cfg_at, cfg_at + 12, result.offers)
            if not taken or not sent:
                errors.append(f"cfg reset in cycle {cfg_at} with {taken} stream beats taken and {sent} beats sent")
            else:
                facts.append(f"cfg reset in cycles {cfg_at} to {cfg_at + 9}, {taken} stream beats taken and "
                             f"{sent} beats sent meanwhile")

        # core reset with every slot held
        resets = [entry for entry in watch.core_resets if entry[0] > reset_at]
        if not resets or resets[0][1] != slots:
            errors.append(f"core reset in cycle {reset_at} without {slots} slots held")
        else:
            taken, sent = watch.traffic(reset_at - 8, reset_at, result.offers)
            if not taken or not sent:
                errors.append(f"core reset in cycle {reset_at} with {taken} stream beats taken and {sent} beats sent "
                              f"in the eight cycles before it")
            facts.append(f"core reset in cycle {reset_at} with {resets[0][1]} slots held, {taken} stream beats taken "
                         f"and {sent} beats sent in the eight cycles before it")

        # the urgent flag, set at the core reset and clear while the stall holds the stream
        # (seen to fail on the ECO run of slot_limits, and with the flag that the watch records inverted)
        if eco:
            if not resets or not resets[0][2]:
                errors.append(f"core reset in cycle {reset_at} with the urgent flag clear")
            else:
                facts.append(f"the urgent flag is set in cycle {resets[0][0] - 1}, the core's last before the reset")
            if stops and watch.urgent[stops[0][0]]:
                errors.append(f"the urgent flag is set when the stream stops in cycle {stops[0][0]}")
            elif stops:
                facts.append(f"the urgent flag is clear when the stream stops in cycle {stops[0][0]}")

        # Contention that two slots cannot give: the protocol model at four slots found a parity
        # word waiting longer when the packer, the encoder and the row reader are on different slots.
        if not watch.spread or not watch.bank_spread:
            errors.append(f"{watch.spread} cycles with parity writes, packer writes and row reads on three slots, "
                          f"{len(watch.bank_spread)} of them meeting in one bank")
        else:
            facts.append(f"parity writes, packer writes and row reads on three slots in {watch.spread} cycles, "
                         f"and an encoder request meets a packer write and a row read of two other slots in one "
                         f"bank in cycles {', '.join(map(str, watch.bank_spread))}")

        # slot ring wraps before the core reset
        for unit, cycles in watch.wraps.items():
            early = [cycle for cycle in cycles if cycle < reset_at]
            if len(early) < 2:
                errors.append(f"the {unit} wraps from slot {slots - 1} to 0 {len(early)} times")
            facts.append(f"{unit} wraps from slot {slots - 1} to 0 in cycles {', '.join(map(str, early))}")
        for fact in facts:
            print(f"{name}: {fact}")
        return errors
    return check


# flushes that meet records already taken at the pins

def flush_check(name, scenarios):
    # Each FLUSH named by its index must meet the packer as its scenario requires, and no sub data
    # set may be left filling at the last cycle.
    def check(result):
        watch = result.watch
        errors = []
        for index, scenario in scenarios.items():
            if index >= len(watch.flush_points):
                errors.append(f"FLUSH {index + 1} never reaches the core")
                continue
            point = watch.flush_points[index]
            errors += [f"FLUSH {index + 1} in cycle {point.cycle}: {text}" for text in scenario(point, watch)]
            print(f"{name}: FLUSH {index + 1} reaches the core in cycle {point.cycle}, packer "
                  f"{PACKER_STATES[point.state]}, flush pending {point.pending}, set open {point.open} with "
                  f"{point.fill} bits, {point.waiting} records waiting in the buffer, {point.held} slots held")
        if watch.filling:
            errors.append("a sub data set is still filling at the last cycle")
        return errors
    return check


def unmet(point, **wanted):
    def shown(field, value):
        return PACKER_STATES[value] if field == "state" else value
    return [f"{field} is {shown(field, getattr(point, field))}, {shown(field, value)} needed"
            for field, value in wanted.items() if getattr(point, field) != value]


def flush_padding_case(s):
    # Record A and a FLUSH with the stream idle, so the packer pads A's set. Record B is taken into
    # the buffer about 20 cycles later, and a second FLUSH acts while the padding goes on.
    s.record(50, gap=20)
    s.write(100, CONTROL, FLUSH)
    s.record(10, gap=90)
    s.write(150, CONTROL, FLUSH)
    s.checks.append(flush_check("flush_padding", {
        0: lambda point, watch: unmet(point, state=model.IDLE, pending=0, open=1, waiting=0),
        1: lambda point, watch: unmet(point, state=model.IDLE, pending=1, open=1, waiting=1),
    }))
    return 2


def flush_slot_wait_case(s, columns, folder):
    # Two records fill each slot to its last bit (headers and 3,357 and 3,358 bytes make 53,760
    # bits) while the write channel returns no credits, so the header of record C waits in the
    # buffer for a slot. A FLUSH acts while it waits, and the stall ends 200 cycles later.
    for _ in range(s.slots):
        s.record(3357)
        s.record(3358)
    s.record(10)
    s.stall(100, 30000)
    waits = []

    def watch(cycle, core, csr, levels):
        if (core.packer_state == model.IDLE and not core.open and core.stream_records != core.begun_records
                and model.FREE not in core.slot_state):
            waits.append(cycle)

    s.save(folder, 1000 * (s.slots + 1))
    s.simulate(folder, columns, trace=watch)
    if not waits:
        raise SystemExit(f"{folder}: record C never waits for a slot")
    s.write(waits[0] + 50, CONTROL, FLUSH)
    watch, _ = watched(s, folder, columns, waits[0] + 100)
    if not watch.flush_points:
        raise SystemExit(f"{folder}: the FLUSH never reaches the core")
    stall_end = watch.flush_points[0].cycle + 200
    s.ops = [op for op in s.ops if op[1] != STALL]
    s.stall(100, stall_end - 100)
    s.checks.append(flush_check("flush_slot_wait", {
        0: lambda point, watch: unmet(point, state=model.IDLE, open=0, fill=0, waiting=1, held=s.slots),
    }))
    return s.slots + 1


def flush_slot_opens_case(s, columns, folder):
    # A first set closed by a FLUSH, then the packer idle with a slot free. A one-beat record is
    # taken at the edge before a second FLUSH acts, so its slot opens in the cycle of the FLUSH.
    s.records(2000, 64, 300)
    s.write(400, CONTROL, FLUSH)
    s.write(1400, CONTROL, FLUSH)
    watch, result = watched(s, folder, columns, 1500)
    if len(watch.flush_points) < 2:
        raise SystemExit(f"{folder}: the second FLUSH never reaches the core")
    taken = max(cycle for cycle in result.offers if cycle in watch.ready)
    s.record(5, gap=watch.flush_points[1].cycle - 2 - taken)

    def opens(point, watch):
        missing = unmet(point, state=model.IDLE, pending=0, open=0, waiting=1)
        if point.held == s.slots:
            missing.append(f"{point.held} slots held, one must be free")
        if point.cycle + 1 not in watch.set_opens:
            missing.append("no set opens in its cycle")
        return missing

    s.checks.append(flush_check("flush_slot_opens", {1: opens}))
    return 2


def flush_early_tlast_case(s):
    # Record A declares 3,461 bytes and ends on its first beat of 8, so the packer pads it for 432
    # cycles. Record B follows into the buffer, and a FLUSH acts during the padding.
    s.record(3461, sent=8)
    s.record(16)
    s.write(RELEASE + 20, CONTROL, FLUSH)
    s.checks.append(flush_check("flush_early_tlast", {
        0: lambda point, watch: unmet(point, state=model.PAD, pending=0, waiting=1),
    }))
    return 1


# cases of the ECO revision only

def slot_closes(s, columns, folder, last_cycle, metal=False):
    closes = []
    previous = [model.FREE] * s.slots

    def watch(cycle, core, csr, levels):
        for slot in range(s.slots):
            if core.slot_state[slot] == model.CLOSED and previous[slot] != model.CLOSED:
                closes.append(cycle)
            previous[slot] = core.slot_state[slot]

    s.save(folder, last_cycle)
    s.simulate(folder, columns, trace=watch, eco=True, metal=metal)
    return closes


def urgent_limits_case(s, columns, folder, metal=False):
    # Credits come back late, and in a burst after each stall, while the working limit moves from
    # 5 to 16 and 255. The host pauses between records while the limit is 16, so that the channel
    # drains before each slot closes and the first rows of the set are urgent.
    s.write(RELEASE + 1, CREDIT_LIMIT, 5)
    s.write(RELEASE + 1, CONTROL, APPLY)
    for cycle in range(400, 7500, 500):
        s.stall(cycle, 40)
    s.records(SET_BYTES, 64, 512)
    s.records(int(2.6 * SET_BYTES), 64, 512, gap=40)
    s.records(int(2.5 * SET_BYTES), 64, 512)

    # the move to 16 is placed where it acts during the fetch of a row whose flag changes a grant
    base = slot_closes(s, columns, folder, 2000, metal)[0] + 300
    for offset in range(300):
        trial = Stimulus(0, s.delay, s.slots)
        trial.beats = list(s.beats)
        trial.ops = list(s.ops)
        trial.write(base + offset, CREDIT_LIMIT, 16)
        trial.write(base + offset, CONTROL, APPLY)
        masked = run(trial, folder, base + offset + 100, columns, eco=True, metal=metal).masked
        if any(entry.pending and entry.decides and entry.cycle > base + offset for entry in masked):
            break
    else:
        raise SystemExit(f"{folder}: no APPLY acts while the flag changes a grant")
    s.write(base + offset, CREDIT_LIMIT, 16)
    s.write(base + offset, CONTROL, APPLY)
    s.read(base + offset + 2, CREDITS)

    # the move to 255 acts during the column phase of the fourth set
    apply_at = slot_closes(s, columns, folder, 12000, metal)[3] + 40
    s.write(apply_at, CREDIT_LIMIT, 255)
    s.write(apply_at, CONTROL, APPLY)
    s.read(apply_at + 2, CREDITS)
    s.read(apply_at + 400, CREDITS)
    return 5


def credit_pressure_case(s, metal=False):
    # Records as in the workload. The channel returns credits soon, but a short stall every 97
    # cycles returns them in bursts, so the beats in flight move around the flag's threshold.
    s.records(int(4.4 * SET_BYTES), 64, 512)
    for cycle in range(300, 4500, 97):
        s.stall(cycle, 10)
    for cycle in (1200, 2100, 3000):
        s.read(cycle, CREDITS)
        s.read(cycle, STATUS)

    # STATUS every 7 cycles, so that its flag bit is read on both sides of the threshold
    if metal:
        for cycle in range(STATUS_READS_FROM, 4500, 7):
            s.read(cycle, STATUS)
    return 4


def ring_pressure_case(s, columns, folder):
    # Four slots. The limit of 16 and the stalls of the two-slot case give grants at the edges of
    # the rule in the first set. The floor of 5 then makes every row read urgent until the row
    # reader has won every bank of every slot from an encoder request, and a last stretch at 16
    # gives the interval.
    s.records(int(9 * SET_BYTES), 64, 512)
    for cycle in range(300, 16000, 97):
        s.stall(cycle, 10)
    s.save(folder, 3000)
    edges = rule_edges(s.simulate(folder, columns, eco=True), model.ECO_THRESHOLD)
    missing = [edge for edge, found in edges.items() if not found]
    if missing:
        raise SystemExit(f"{folder}: no grant decided by {', '.join(missing)} at the limit of 16")
    floor_at = max(found[0].cycle for found in edges.values()) + 20
    s.write(floor_at, CREDIT_LIMIT, 5)
    s.write(floor_at, CONTROL, APPLY)
    s.read(floor_at + 2, STATUS)
    s.read(floor_at + 2, CREDITS)
    s.read(floor_at + 600, CREDITS)

    s.save(folder, 16000)
    wins = ring_wins(s.simulate(folder, columns, eco=True))
    if len(wins) < 8 * s.slots:
        raise SystemExit(f"{folder}: row reads win {len(wins)} of the {8 * s.slots} banks and slots at the floor")
    move_at = max(wins.values()) + 20
    s.write(move_at, CREDIT_LIMIT, 16)
    s.write(move_at, CONTROL, APPLY)
    s.read(move_at + 2, STATUS)
    s.read(move_at + 2, CREDITS)

    # two whole sets read at 16, and no stall left after the last of them
    s.save(folder, 16000)
    beats = s.simulate(folder, columns, eco=True).beats
    sets = 3 + sum(1 for count in range(1, 20) if (last_beat_of_set(beats, count) or move_at) < move_at)
    end = last_beat_of_set(beats, sets)
    s.read(end - 500, STATUS)
    s.read(end - 500, CREDITS)
    s.ops = [op for op in s.ops if op[1] != STALL or op[0] < end]
    return sets


def ring_wins(result):
    # first cycle in which the flag gives each bank and slot a row read that the base rule would not
    wins = {}
    for entry in result.contests:
        if entry.urgent and entry.decides and entry.kind == model.ROW:
            wins.setdefault((entry.bank, entry.slot), entry.cycle)
    return wins


def rule_edges(result, threshold):
    decided = [entry for entry in result.contests if entry.decides]
    return {
        f"a flag set by exactly {threshold} beats in flight":
            [c for c in decided if c.urgent and c.count == threshold],
        f"a flag clear with exactly {threshold + 1} beats in flight":
            [c for c in decided if not c.urgent and c.count == threshold + 1],
        "the flag's lag of one cycle": [c for c in decided if c.urgent != (c.count_now <= threshold)],
    }


# grants that the urgent flag changed, at least, for each working limit
MASKED_MINIMUM = {
    "urgent_limits": {5: 4, 16: 4, 255: 4},
    "credit_pressure": {16: 4},
}
DEEP_MASKED_MINIMUM = {
    "credit_pressure": {5: 4, 16: 4},
    "urgent_slots": {16: 4, 20: 4},
}

# cases that must have grants decided at the edges of the rule
EDGE_CASES = ["credit_pressure"]

# metal cases whose STATUS reads must show the flag at the edges of the rule
STATUS_EDGE_CASES = ["credit_pressure"]
STATUS_READS_FROM = 300


def masked_shortfall(name, result, threshold, slots=2):
    errors = []
    changed = {}
    for entry in result.masked:
        changed[entry.limit] = changed.get(entry.limit, 0) + entry.decides
    minimum = DEEP_MASKED_MINIMUM if slots == 4 else MASKED_MINIMUM
    for limit, least in minimum.get(name, {}).items():
        if changed.get(limit, 0) < least:
            errors.append(f"the urgent flag changes {changed.get(limit, 0)} grants at limit {limit}, "
                          f"fewer than {least}")
    if name in EDGE_CASES:
        edges = rule_edges(result, threshold)
        errors += [f"no grant decided by {edge}" for edge, found in edges.items() if not found]
    # every bank of every slot (seen to fail on the ECO run of workload at four slots)
    if slots == 4 and name == "credit_pressure":
        wins = ring_wins(result)
        missing = [pair for pair in ((bank, slot) for slot in range(slots) for bank in range(8)) if pair not in wins]
        if missing:
            errors.append("no row read won by the flag in " +
                          ", ".join(f"bank {bank} slot {slot}" for bank, slot in missing))
    return errors


def flag_samples(samples):
    # the flag, the count that set it and the count of its own cycle at each read that the slave takes
    def watch(cycle, core, csr, levels):
        if levels["cfg_tick"] and levels["cfg_rst_sync_n"] and csr.read_ready:
            samples.append((core.urgent, core.urgent_count, core.in_flight))
    return watch


def status_shortfall(result, samples, threshold):
    if len(samples) != len(result.reads):
        return [f"{len(samples)} reads taken by the slave, {len(result.reads)} answered"]
    flags = [sample for read, sample in zip(result.reads, samples) if read[1] == STATUS and not read[2] & 1]
    edges = {
        f"STATUS bit 4 set by exactly {threshold} beats in flight":
            [urgent for urgent, count, now in flags if urgent and count == threshold],
        f"STATUS bit 4 clear with exactly {threshold + 1} beats in flight":
            [urgent for urgent, count, now in flags if not urgent and count == threshold + 1],
        "STATUS bit 4 behind the count of its own cycle":
            [urgent for urgent, count, now in flags if urgent != (now <= threshold)],
    }
    return [f"no read of {edge}" for edge, found in edges.items() if not found]


def expect_status(ops, reads):
    # every STATUS read carries the model's value, so that bits 1 to 3 are checked too
    answers = iter(reads)
    marked = []
    for cycle, kind, address, data in ops:
        if kind == READ:
            _, read_address, value, _ = next(answers)
            assert read_address == address
            if address == STATUS:
                data = (data & ~0x1FFFFFFFF) | (1 << 32) | value
        marked.append((cycle, kind, address, data))
    return marked


def write_traces(folder, result, suffix):
    model.write_memh(os.path.join(folder, f"expect{suffix}.memh"),
                     [(cycle, data >> 64, data & ((1 << 64) - 1)) for cycle, data in result.beats], GENERATOR)
    model.write_memh(os.path.join(folder, f"grants{suffix}.memh"), result.grants, GENERATOR)


def judge(s, result):
    complete, errors = model.syndrome_check(result.beats, result.cuts)
    for check in s.checks:
        errors += check(result)
    return complete, result.checks + errors


def generate(name, folder, columns, eco=False, metal=False, slots=2):
    seeds = {"workload": 1, "short_records": 2, "core_reset": 3, "cfg_reset": 4, "credit_stall": 5,
             "csr_errors": 6, "length_tlast": 7, "flush": 8, "apply_sets": 9, "random_mix": 10,
             "urgent_limits": 11, "credit_pressure": 12, "held_sets": 13, "slot_limits": 14, "urgent_slots": 15,
             "flush_padding": 16, "flush_slot_wait": 17, "flush_slot_opens": 18, "flush_early_tlast": 19}
    delays = {"credit_stall": 6, "random_mix": 3, "urgent_limits": 20, "credit_pressure": 3, "urgent_slots": 2}
    eco_only = name in (DEEP_ECO_CASES if slots == 4 else ECO_CASES)
    s = Stimulus(seeds[name], delays.get(name, 4), slots)
    if name == "workload":
        sets = workload(s)
    elif name == "short_records":
        sets = short_records(s)
    elif name == "core_reset":
        sets = core_reset_case(s, columns, folder)
    elif name == "cfg_reset":
        sets = cfg_reset_case(s, columns, folder)
    elif name == "credit_stall":
        sets = credit_stall_case(s, columns, folder)
    elif name == "csr_errors":
        sets = csr_errors_case(s)
    elif name == "length_tlast":
        sets = length_tlast_case(s)
    elif name == "flush":
        sets = flush_case(s, columns, folder)
    elif name == "apply_sets":
        sets = apply_sets_case(s)
    elif name == "urgent_limits":
        sets = urgent_limits_case(s, columns, folder, metal)
    elif name == "credit_pressure" and slots == 4:
        sets = ring_pressure_case(s, columns, folder)
    elif name == "credit_pressure":
        sets = credit_pressure_case(s, metal)
    elif name == "held_sets":
        sets = held_sets_case(s, columns, folder)
    elif name == "slot_limits":
        sets = slot_limits_case(s, columns, folder)
    elif name == "urgent_slots":
        sets = slot_limits_case(s, columns, folder, eco=True)
    elif name == "flush_padding":
        sets = flush_padding_case(s)
    elif name == "flush_slot_wait":
        sets = flush_slot_wait_case(s, columns, folder)
    elif name == "flush_slot_opens":
        sets = flush_slot_opens_case(s, columns, folder)
    elif name == "flush_early_tlast":
        sets = flush_early_tlast_case(s)
    else:
        sets = random_mix_case(s)

    # The metal set keeps the stimulus of the other cases and runs each on until its own revision
    # has taken every beat. Only its ECO-only cases are shaped and ended in that revision.
    # length_tlast keeps its released last cycle, two cycles more than its zero fill now needs
    margin = 18 if name == "length_tlast" else 16
    last_cycle = finish(s, folder, columns, sets, margin=margin, eco=eco_only, metal=eco_only and metal)
    if metal and not eco_only:
        last_cycle = run_on(s, folder, columns, last_cycle)
    samples = []
    watch = SlotWatch(slots)
    result = run(s, folder, last_cycle, columns, eco_only, metal, chain(flag_samples(samples), watch))
    result.watch = watch
    s.ops = expect_status(sorted(s.ops, key=lambda op: op[0]), result.reads)
    if eco_only:
        threshold = model.METAL_THRESHOLD if metal else model.ECO_THRESHOLD
        shortfall = masked_shortfall(name, result, threshold, slots)
        if metal and name in STATUS_EDGE_CASES:
            shortfall += status_shortfall(result, samples, threshold)
        if shortfall:
            raise SystemExit(f"{name}: " + "; ".join(shortfall))
    s.save(folder, last_cycle, len(result.beats))
    write_traces(folder, result, "_eco" if eco_only and not metal else "")
    complete, errors = judge(s, result)
    if metal and (result.stream_index != len(s.beats) or not result.ops_done):
        errors.append("stream beats or operations left at the last cycle")
    for message in errors:
        print(f"{name}: error: {message}")
    print(f"{name}: {last_cycle + 1} cycles, {len(result.beats)} beats, {complete} complete sub data sets")
    if eco_only or metal:
        changed = sum(entry.decides for entry in result.masked)
        print(f"{name}: {len(result.masked)} bank cycles with masked requests, {changed} grants changed")
    if eco_only and slots == 4:
        print_urgent_facts(name, result)
    flags = [read[2] >> 4 & 1 for read in result.reads if read[1] == STATUS and not read[2] & 1]
    if metal and flags:
        print(f"{name}: {len(flags)} STATUS reads outside reset, {sum(flags)} with the urgent flag")
    if not eco or eco_only:
        return not errors

    # the same stimulus in the ECO revision, whose STATUS reads must agree with those of ops.memh
    watch = SlotWatch(slots)
    urgent = s.simulate(folder, columns, eco=True, trace=watch)
    urgent.watch = watch
    write_traces(folder, urgent, "_eco")
    complete, urgent_errors = judge(s, urgent)
    if urgent.stream_index != len(s.beats) or not urgent.ops_done:
        urgent_errors.append("stream beats or operations left at the last cycle")
    for base_read, urgent_read in zip(result.reads, urgent.reads):
        if base_read[1] == STATUS and base_read != urgent_read:
            urgent_errors.append(f"STATUS read in cycle {urgent_read[0]} is {urgent_read[2]:x}, "
                                 f"{base_read[2]:x} in the base revision")
    for message in urgent_errors:
        print(f"{name}: eco error: {message}")
    changed = sum(entry.decides for entry in urgent.masked)
    print(f"{name}: eco {len(urgent.beats)} beats, {complete} complete sub data sets, "
          f"{len(urgent.masked)} bank cycles with masked requests, {changed} grants changed")
    return not (errors or urgent_errors)


def print_urgent_facts(name, result):
    changed = {}
    for entry in result.masked:
        changed[entry.limit] = changed.get(entry.limit, 0) + entry.decides
    print(f"{name}: grants changed by the flag at each working limit: " +
          ", ".join(f"{count} at {limit}" for limit, count in sorted(changed.items())))
    print(f"{name}: working limit loads in cycles " +
          ", ".join(f"{cycle} ({limit})" for cycle, limit in result.watch.loads))
    waited, lane, granted, flagged = result.watch.parity_longest
    if waited > PARITY_WAIT_BOUND:
        raise SystemExit(f"{name}: a parity word of lane {lane} waited {waited} cycles, granted in cycle {granted}, "
                         f"the bound is {PARITY_WAIT_BOUND}")
    print(f"{name}: longest parity word wait {waited} cycles (bound {PARITY_WAIT_BOUND}), lane {lane}, granted in "
          f"cycle {granted}, the flag set in {flagged} of those cycles")
    if name != "credit_pressure":
        return
    for edge, found in rule_edges(result, model.ECO_THRESHOLD).items():
        print(f"{name}: {len(found)} grants decided by {edge}, the first in cycle {found[0].cycle}")
    wins = ring_wins(result)
    for slot in range(4):
        cycles = [wins[(bank, slot)] for bank in range(8)]
        print(f"{name}: slot {slot}: the flag wins banks 0 to 7 for the row reader first in cycles "
              f"{', '.join(map(str, cycles))}")
    ends = [end for end in (last_beat_of_set(result.beats, count) for count in range(1, 20)) if end]
    print(f"{name}: sub data sets end in cycles {', '.join(map(str, ends))}, the last two {ends[-1] - ends[-2]} "
          f"cycles apart")


CASES = ["workload", "short_records", "core_reset", "cfg_reset", "credit_stall", "csr_errors",
         "length_tlast", "flush", "apply_sets", "random_mix", "held_sets", "flush_padding", "flush_slot_wait",
         "flush_slot_opens", "flush_early_tlast"]
ECO_CASES = ["urgent_limits", "credit_pressure"]
DEEP_CASES = CASES + ["slot_limits"]
DEEP_ECO_CASES = ["credit_pressure", "urgent_slots"]


def main():
    parser = argparse.ArgumentParser(description="writes the test cases and their expected traces")
    parser.add_argument("names", nargs="*")
    parser.add_argument("--root", help="folder of the cases (default: tests/cases, tests/cases_metal with --metal, "
                                       "tests/cases/deep with --slots 4)")
    parser.add_argument("--columns", type=int, default=12, choices=(6, 12, 18))
    parser.add_argument("--eco", action="store_true",
                        help="also the ECO revision's traces (*_eco.memh) and its own cases")
    parser.add_argument("--metal", action="store_true",
                        help="the metal revision's own set: stimulus, STATUS values and traces")
    parser.add_argument("--slots", type=int, default=2, choices=model.SLOT_COUNTS,
                        help="sub data set slots; 4 writes the cases of the derivative")
    arguments = parser.parse_args()
    if arguments.eco and arguments.metal:
        parser.error("--eco and --metal write different sets")
    deep = arguments.slots != 2
    urgent = arguments.eco or arguments.metal
    if deep and arguments.metal:
        parser.error("the derivative has no metal revision")
    tests = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests")
    if deep:
        root = arguments.root or os.path.join(tests, "cases", "deep")
    else:
        root = arguments.root or os.path.join(tests, "cases_metal" if arguments.metal else "cases")
    eco_cases = DEEP_ECO_CASES if deep else ECO_CASES
    if deep:
        names = arguments.names or (DEEP_CASES + eco_cases if urgent else DEEP_CASES)
    else:
        names = arguments.names or (CASES + eco_cases if urgent else CASES)
    for name in names:
        if name not in DEEP_CASES + ECO_CASES + DEEP_ECO_CASES:
            parser.error(f"unknown case {name}")
        if name in eco_cases and not urgent:
            parser.error(f"{name} is a case of the ECO revision and needs --eco" + ("" if deep else " or --metal"))
        if deep and name not in DEEP_CASES + DEEP_ECO_CASES:
            parser.error(f"{name} is a case of the base's ECO revision and has two slots")
        if not deep and name not in CASES + ECO_CASES:
            parser.error(f"{name} is a case of the derivative and needs --slots 4")
    good = True
    for name in names:
        good &= generate(name, os.path.join(root, name), arguments.columns, arguments.eco, arguments.metal,
                         arguments.slots)
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
