#!/usr/bin/env python3

import argparse
import os
import random
import sys
from collections import Counter, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import psw_model as m  # noqa: E402

COMMAND = "python3 model/gen_cases.py"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# COMMAND WORDS
OP_END = 0x00
OP_BEAT = 0x01
OP_IDLE = 0x02
OP_CHECK = 0x03
OP_FLUSH_WAIT = 0x04
OP_G_RESET = 0x05
OP_F_RESET = 0x06
OP_BOTH_RESET = 0x07
OP_AXI = 0x08
OP_WSTALL = 0x09
OP_WINDOW = 0x0A
OP_FREEZE = 0x0B
OP_HEADER = 0xEE

MAGIC_STIMULUS = 0x50535753
MAGIC_WRITES = 0x50535757
MAGIC_RECORDS = 0x50535752

FLUSH_COMPLETE = 1
FLUSH_DECODE = 2
RESET_MID_BURST = 1
RESET_OFFER_NEXT = 2
RESET_BEFORE_EDGE = 4
RESET_INSIDE_BURST = 8
WINDOW_START = 1
WINDOW_END = 2
WINDOW_FIGURE = 4
WINDOW_STRICT = 8

STATUS_MASK = 0xF9
RESP_SLVERR = 2
RESP_DECERR = 3

# Two records a cycle carry 192 raw bits, so half of them is 0.75 beats a cycle, 48 in 64 cycles.
WINDOW_CYCLES = 64
WINDOW_BEATS = 48
CHECK_IDLE = 128
CHECK_IDLE_BACKPRESSURE = 600


class GenerationError(Exception):
    pass


def command(op, flags=0, arg=0, valid=0, record0=0, record1=0):
    return (op << 248) | (flags << 240) | ((arg & 0xFFFFFFFF) << 208) | (valid << 192) | (record1 << 96) | record0


def window_beats_ok(beats_per_cycle, limit=WINDOW_BEATS, cycles=WINDOW_CYCLES):
    """True when every run of `cycles` consecutive saturated cycles causes at most `limit` W beats."""
    total = 0
    for index, beats in enumerate(beats_per_cycle):
        total += beats
        if index >= cycles:
            total -= beats_per_cycle[index - cycles]
        if total > limit:
            return False
    return True


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.model = m.Model()
        self.words = []
        self.bank_last = [None] * m.BANKS
        self.bank_new_before = [False] * m.BANKS
        self.saturated = False
        self.recent = deque()
        self.stretch_beats = []
        self.events = Counter()
        self.axi_error_pending = False
        self.uncertain = 0
        self.avoid = set()

    # RANDOM FIELDS
    def junk(self, bits):
        return self.random.getrandbits(bits)

    def zigzag_value(self, significant):
        if significant == 0:
            return 0
        return self.random.randrange(1 << (significant - 1), 1 << significant)

    def split(self, length, kind):
        width = m.FIELD_WIDTH[kind]
        extra = length - 17
        if not 0 <= extra <= 3 * width:
            raise GenerationError("length %d out of range for kind %d" % (length, kind))
        first = self.random.randint(max(0, extra - 2 * width), min(width, extra))
        second = self.random.randint(max(0, extra - first - width), min(width, extra - first))
        return first, second, extra - first - second

    def build(self, bin_index, kind, length):
        """Record of the bin whose code against the model's current state has the given length."""
        state = self.model.bins[bin_index]
        lengths = self.split(length, kind)
        width = m.FIELD_WIDTH[kind]
        if kind == m.VERTEX:
            previous = (state.last_x, state.last_y, state.last_z)
            values = [m.unzigzag(self.zigzag_value(L), p, width) for L, p in zip(lengths, previous)]
            return m.make_vertex(bin_index, *values, junk=self.junk(12))
        first = m.unzigzag(self.zigzag_value(lengths[0]), state.last_index, width)
        second = m.unzigzag(self.zigzag_value(lengths[1]), first, width)
        third = m.unzigzag(self.zigzag_value(lengths[2]), second, width)
        return m.make_primitive(bin_index, first, second, third, junk=self.junk(36))

    # NEW-BIN RATE
    def rate(self, bins):
        last = list(self.bank_last)
        news = [0] * m.BANKS
        for bin_index in bins:
            bank = bin_index & 3
            if last[bank] != bin_index:
                news[bank] += 1
                last[bank] = bin_index
        allowed = all(news[k] <= 1 and not (news[k] and self.bank_new_before[k]) for k in range(m.BANKS))
        return allowed, news, last

    def commit_rate(self, bins):
        allowed, news, last = self.rate(bins)
        self.bank_last = last
        self.bank_new_before = [count > 0 for count in news]
        return allowed

    # BEATS
    def emit_beat(self, valid, record0, record1, idle=0):
        self.words.append(command(OP_BEAT, arg=idle, valid=valid, record0=record0, record1=record1))

    def apply(self, slots, idle=0, budget=None):
        """Builds and applies one beat of (bin, kind, length) slots; undone when it breaks the W budget."""
        bins = [slot[0] for slot in slots]
        saved = self.model.save(set(bins))
        records = []
        results = []
        for bin_index, kind, length in slots:
            record = self.build(bin_index, kind, length)
            records.append(record)
            results.append(self.model.record(record))
        beats = sum(result.beats for result in results)
        if budget is not None and beats > budget:
            self.model.restore(saved)
            return None
        valid = 0b11 if len(records) == 2 else 0b01
        self.emit_beat(valid, records[0], records[1] if len(records) == 2 else self.junk(96), idle)
        self.commit_rate(bins)
        self.count(results)
        if self.saturated:
            self.recent.append(beats)
            self.stretch_beats.append(beats)
            if len(self.recent) > WINDOW_CYCLES - 1:
                self.recent.popleft()
        return results

    def count(self, results):
        placed_before = False
        for slot, result in enumerate(results):
            for kind in result.kinds:
                self.events[kind] += 1
            if result.dropped:
                self.events["dropped"] += 1
            if "seal" in result.kinds:
                self.events["seal_%d" % self.model.bins[result.bin].size_code] += 1
                if slot == 1 and placed_before:
                    self.events["seal_in_beat"] += 1
            placed_before = result.placed

    def budget(self):
        return WINDOW_BEATS - sum(self.recent) if self.saturated else None

    def cheap_beat(self):
        """A beat of zero-delta records that fits the W budget, on the banks' current bins if possible."""
        def usable(b):
            state = self.model.bins[b]
            if b in self.avoid or not state.open or state.full:
                return False
            return state.fill % 128 + 17 < 128 and state.fill + 17 <= state.payload_bits

        current = [b for b in self.bank_last if b is not None and usable(b)]
        self.random.shuffle(current)
        pairs = [(b, b) for b in current] + [(x, y) for x in current for y in current if x != y]
        others = [b for b in range(m.BINS) if usable(b) and b not in current]
        self.random.shuffle(others)
        pairs += [(x, y) for x in current + others[:16] for y in current + others[:16]]
        for budget in (0, self.budget()):
            for pair in pairs:
                if not self.rate(pair)[0]:
                    continue
                if self.apply([(b, m.VERTEX, 17) for b in pair], budget=budget) is not None:
                    self.events["cheap"] += 1
                    return
        raise GenerationError("%s: no bin left for a cheap beat" % self.name)

    def push(self, slots, idle=0):
        """Offers the wanted beat; inside a stretch it keeps the new-bin rate and the W budget."""
        if not self.saturated:
            return self.apply(slots, idle)
        if idle:
            raise GenerationError("idle cycles inside a stretch")
        for _ in range(400):
            allowed = self.rate([slot[0] for slot in slots])[0]
            if allowed:
                results = self.apply(slots, budget=self.budget())
                if results is not None:
                    return results
                shortened = [(bin_index, kind, 17) for bin_index, kind, _ in slots]
                results = self.apply(shortened, budget=self.budget())
                if results is not None:
                    self.events["shortened"] += 1
                    return results
            self.cheap_beat()
        raise GenerationError("%s: beat %s never fits" % (self.name, slots))

    def raw_beat(self, valid, record0, record1, idle=0):
        """A beat given as records, for configuration and malformed beats outside stretches."""
        if self.saturated:
            raise GenerationError("raw beat inside a stretch")
        results = self.model.beat(valid, record0, record1)
        bins = []
        if valid != 0b10:
            for slot, record in enumerate((record0, record1)):
                if valid >> slot & 1 and m.record_type(record) in (m.VERTEX, m.PRIMITIVE):
                    bins.append(m.record_bin(record))
        self.commit_rate(bins)
        self.count(results)
        self.emit_beat(valid, record0, record1, idle)
        return results

    def config(self, address, data, idle=0, beside=None, slot=0):
        record = m.make_config(address, data, junk=self.junk(54))
        if beside is None:
            return self.raw_beat(0b01, record, self.junk(96), idle)
        other = self.build(*beside)
        if slot == 0:
            return self.raw_beat(0b11, record, other, idle)
        return self.raw_beat(0b11, other, record, idle)

    # STRETCHES
    def start_stretch(self):
        self.saturated = True
        self.recent.clear()
        self.stretch_beats = []

    def end_stretch(self):
        self.saturated = False
        if not window_beats_ok(self.stretch_beats):
            raise GenerationError("%s: a stretch breaks the W-beat condition" % self.name)
        self.events["stretch_cycles"] += len(self.stretch_beats)
        self.events["max_window_beats"] = max(self.events["max_window_beats"], max_window(self.stretch_beats))

    def window(self, flags, identifier=0):
        self.words.append(command(OP_WINDOW, flags=flags, arg=identifier))

    # CONTROL
    def idle(self, cycles):
        self.words.append(command(OP_IDLE, arg=cycles))

    def check(self, mask=STATUS_MASK, flush_request=True, idle=CHECK_IDLE):
        mask &= ~self.uncertain & 0xFF
        expected = self.model.status & mask
        value = expected | (mask << 8) | (int(self.model.flush_request) << 16) | (int(flush_request) << 17)
        self.words.append(command(OP_CHECK, arg=idle, record0=value))

    def axi(self, awready=100, wready=100, b_min=0, b_max=0, error_after=0, response=0):
        value = awready | (wready << 8) | (b_min << 16) | (b_max << 24) | (error_after << 32) | (response << 48)
        self.words.append(command(OP_AXI, record0=value))
        if error_after:
            self.axi_error_pending = True
            self.uncertain |= m.AXI_ERROR

    def wstall(self, fclk_cycles):
        self.words.append(command(OP_WSTALL, arg=fclk_cycles))

    def freeze(self, gclk_cycles):
        self.words.append(command(OP_FREEZE, arg=gclk_cycles))

    def beats_so_far(self):
        return sum(len(epoch.writes) for epoch in self.model.epochs)

    def flush(self, beside=None, slot=0, complete=True, decode=True):
        if self.axi_error_pending:
            self.model.raise_status(m.AXI_ERROR)
            self.axi_error_pending = False
        self.config(m.REG_FLUSH, self.junk(32), beside=beside, slot=slot)
        epoch = self.model.epochs[-2]
        if not epoch.flushed:
            raise GenerationError("flush record did not flush")
        if self.model.flush_request or self.model.status != epoch.status_at_flush:
            raise GenerationError("the record beside the flush changes the status checked after it")
        if decode:
            m.check_epoch(epoch)
        flags = (FLUSH_COMPLETE if complete else 0) | (FLUSH_DECODE if decode else 0)
        config = epoch.config
        record0 = config.head_base | (config.heap_base << 32) | (epoch.status_at_flush << 64) | (STATUS_MASK << 72)
        record1 = sum(len(records) for records in epoch.kept.values()) | (len(epoch.writes) << 32)
        self.words.append(command(OP_FLUSH_WAIT, flags=flags, arg=epoch.index, record0=record0, record1=record1))
        self.uncertain = 0
        self.events["flushes"] += 1
        return epoch

    def reset_common(self):
        self.model.reset()
        self.bank_last = [None] * m.BANKS
        self.bank_new_before = [False] * m.BANKS
        self.axi_error_pending = False
        self.uncertain = 0

    def g_reset(self, cycles=6, flags=RESET_MID_BURST | RESET_OFFER_NEXT):
        self.words.append(command(OP_G_RESET, flags=flags, arg=cycles))
        self.reset_common()

    def both_reset(self, cycles=16, flags=RESET_MID_BURST | RESET_OFFER_NEXT):
        self.words.append(command(OP_BOTH_RESET, flags=flags, arg=cycles))
        self.reset_common()

    def f_reset(self, fclk_cycles=6, flags=RESET_MID_BURST):
        self.words.append(command(OP_F_RESET, flags=flags, arg=fclk_cycles))
        self.model.raise_status(m.DATA_LOST)

    # HELPERS FOR EXACT FILLS
    def drive_fill(self, bin_index, target, first_length=None):
        """Brings an open or closed bin to fill offset `target` in its current block with exact code lengths."""
        state = self.model.bins[bin_index]
        if not state.open:
            length = first_length or 45
            self.push([(bin_index, m.VERTEX, length)], idle=1)
            state = self.model.bins[bin_index]
        if target > state.payload_bits or target < state.fill:
            raise GenerationError("fill target %d not reachable from %d" % (target, state.fill))
        while state.fill < target:
            remaining = target - state.fill
            if remaining < 17:
                raise GenerationError("fill target %d leaves %d bits" % (target, remaining))
            if remaining <= 89:
                length = remaining
            elif remaining <= 106:
                length = remaining - 17
            else:
                length = 89
            pointer = state.pointer
            self.push([(bin_index, m.VERTEX, length)], idle=1)
            state = self.model.bins[bin_index]
            if state.pointer != pointer:
                raise GenerationError("fill crossed a block end")
        return state

    # OUTPUT
    def finish(self):
        self.words.append(command(OP_END))

    def write(self, directory):
        header = "// generated by %s; case %s" % (COMMAND, self.name)
        stimulus = [command(OP_HEADER, arg=len(self.words) + 1, record0=MAGIC_STIMULUS)] + self.words
        with open(os.path.join(directory, self.name + ".stim.hex"), "w") as handle:
            handle.write(header + "\n")
            for word in stimulus:
                handle.write("%064x\n" % word)

        writes = []
        for epoch in self.model.epochs:
            order = Counter()
            for write in epoch.writes:
                data = int.from_bytes(write.data, "little")
                rank = 0
                if write.kind in ("fill", "seal"):
                    order[write.bin] += 1
                    rank = order[write.bin]
                bin_field = write.bin if write.bin >= 0 else 0xFFFF
                writes.append((bin_field << 208) | (rank << 192) | (epoch.index << 184) | (write.address << 144)
                              | (write.strobe << 128) | data)
        with open(os.path.join(directory, self.name + ".writes.hex"), "w") as handle:
            handle.write(header + "\n")
            handle.write("%056x\n" % ((OP_HEADER << 184) | ((len(writes) + 1) << 32) | MAGIC_WRITES))
            for word in writes:
                handle.write("%056x\n" % word)

        records = []
        for epoch in self.model.epochs:
            if not epoch.flushed:
                continue
            for bin_index in sorted(epoch.kept):
                for record in epoch.kept[bin_index]:
                    records.append((epoch.index << 104) | record)
        with open(os.path.join(directory, self.name + ".records.hex"), "w") as handle:
            handle.write(header + "\n")
            handle.write("%032x\n" % ((OP_HEADER << 120) | ((len(records) + 1) << 32) | MAGIC_RECORDS))
            for word in records:
                handle.write("%032x\n" % word)
        return len(stimulus), len(writes), len(records)

    def summary(self):
        records = sum(epoch.records for epoch in self.model.epochs)
        writes = sum(len(epoch.writes) for epoch in self.model.epochs)
        return "%-12s records %6d  writes %6d  epochs %d  %s" % (
            self.name, records, writes, len(self.model.epochs),
            " ".join("%s=%d" % item for item in sorted(self.events.items())))


def max_window(beats_per_cycle):
    best = total = 0
    for index, beats in enumerate(beats_per_cycle):
        total += beats
        if index >= WINDOW_CYCLES:
            total -= beats_per_cycle[index - WINDOW_CYCLES]
        best = max(best, total)
    return best


# LENGTH MIXES
def length_mix(case, short=0.2, long=0.3):
    draw = case.random.random()
    if draw < short:
        return case.random.randint(17, 23)
    if draw < short + long:
        return case.random.randint(46, 70)
    return case.random.randint(28, 45)


def kind_mix(case, primitive=0.25):
    return m.PRIMITIVE if case.random.random() < primitive else m.VERTEX


def slot(case, bin_index, length=None, kind=None):
    kind = kind_mix(case) if kind is None else kind
    length = length_mix(case) if length is None else length
    if kind == m.PRIMITIVE:
        length = min(length, 65)
    return (bin_index, kind, length)


def open_bins(case, bins, length=45, idle=2):
    """Opens bins one at a time outside a stretch, so their head writes stay out of the windows."""
    for bin_index in bins:
        case.push([(bin_index, m.VERTEX, length)], idle=idle)


def settle(case, cycles=96):
    case.idle(cycles)


# RUNS
def gen_workload():
    case = Case("workload", 101)
    pool = case.random.sample(range(16, 1024), 64)
    r4_bins = [0, 4, 8]
    small_bins = [1, 2, 3, 7]
    open_bins(case, pool + r4_bins, idle=1)
    open_bins(case, small_bins, length=20, idle=1)
    settle(case)

    case.start_stretch()
    phases = ["same", "r4", "newbins", "blockend", "mixed"]
    measured = False
    r4_position = 0
    for cycle in range(1700):
        if cycle == 128:
            case.window(WINDOW_START | WINDOW_STRICT, 1)
            measured = True
        phase = phases[(cycle // 90) % len(phases)]
        if phase == "same":
            if cycle % 90 == 0 or case.random.random() < 0.04:
                current = case.random.choice(pool)
            case.push([slot(case, current), slot(case, current)])
        elif phase == "r4":
            sequence = [r4_bins[(r4_position + i) // 5 % 3] for i in range(2)]
            r4_position += 2
            case.push([slot(case, b, kind=m.VERTEX) for b in sequence])
        elif phase == "newbins":
            banks = (0, 1) if cycle % 2 == 0 else (2, 3)
            choice = [case.random.choice([b for b in pool if b & 3 == bank and b != case.bank_last[bank]])
                      for bank in banks]
            case.push([slot(case, choice[0]), slot(case, choice[1])])
        elif phase == "blockend":
            bin_index = small_bins[(cycle // 30) % len(small_bins)]
            case.push([slot(case, bin_index, case.random.randint(17, 23), m.VERTEX)] * 2)
        else:
            first = case.bank_last[cycle % 4] if case.bank_last[cycle % 4] is not None else pool[0]
            second = case.random.choice([b for b in pool if b & 3 == first & 3 and b != first])
            case.push([slot(case, first), slot(case, second)])
    case.window(WINDOW_END | WINDOW_FIGURE | WINDOW_STRICT, 1)
    case.end_stretch()
    assert measured
    case.flush()
    case.finish()
    require(case, seal_in_beat=10, seal_1=10, seal_3=5)
    return case


def gen_same_bin():
    case = Case("same_bin", 202)
    plan = [(5, 20), (6, 34), (7, 44), (9, 19), (10, 30), (11, 42)]
    for bin_index, length in plan:
        case.push([(bin_index, m.VERTEX, length)] * 2, idle=1)
    settle(case)
    case.start_stretch()
    case.window(WINDOW_START | WINDOW_STRICT, 2)
    for bin_index, length in plan * 2:
        for _ in range(case.random.randint(90, 140)):
            low = max(17, 8 * (length // 8))
            wanted = min(max(length + case.random.randint(-3, 3), low), 8 * (length // 8) + 7)
            case.push([(bin_index, m.VERTEX, wanted), (bin_index, m.VERTEX, wanted)])
    case.window(WINDOW_END | WINDOW_STRICT, 2)
    case.end_stretch()
    case.flush()
    case.finish()
    require(case, seal_in_beat=20, seal_1=10, seal_2=10, seal_3=5)
    return case


def filler_slot(case, banks_busy):
    """A record on some other bank's current bin, never a new bin."""
    for bank in case.random.sample(range(m.BANKS), m.BANKS):
        if bank in banks_busy or case.bank_last[bank] is None:
            continue
        return slot(case, case.bank_last[bank], case.random.randint(20, 40))
    return None


def gen_reopen():
    case = Case("reopen", 303)
    others = [1, 2, 3, 13, 14, 15]
    open_bins(case, others, idle=1)
    settle(case, 32)
    events = 0
    case.start_stretch()
    case.window(WINDOW_START, 3)
    for round_index in range(24):
        bank = round_index % 4
        a, b = case.random.sample([x for x in range(bank, 1024, 4) if x not in others], 2)
        # A near a block end, so that its first record fills a chunk and seals its block
        case.push([(a, m.VERTEX, 60)] + [filler_slot(case, {bank})])
        state = case.model.bins[a]
        while state.payload_bits - state.fill > 130 + 2 * 89:
            case.push([(a, m.VERTEX, 60), (a, m.VERTEX, 60)])
            state = case.model.bins[a]
        extra = state.payload_bits - state.fill - 130
        if extra >= 34:
            half = extra // 2
            case.push([(a, m.VERTEX, half), (a, m.VERTEX, extra - half)])
        elif extra >= 17:
            case.push([(a, m.VERTEX, extra), filler_slot(case, {bank})])
        case.avoid = {a}
        while case.budget() < 2:
            case.cheap_beat()
        case.avoid = set()
        state = case.model.bins[a]
        room = state.payload_bits - state.fill
        gap = 2 + round_index % 2
        first = min(89, room - 40)
        results = case.push([(a, m.VERTEX, first), (a, m.VERTEX, 89)])
        if "fill" in results[0].kinds and "seal" in results[1].kinds:
            events += 1
        for _ in range(gap - 1):
            case.push([filler_slot(case, {bank}), filler_slot(case, {bank})])
        case.push([(b, m.VERTEX, 40), filler_slot(case, {bank})])
        for _ in range(gap - 1):
            case.push([filler_slot(case, {bank}), filler_slot(case, {bank})])
        case.push([(a, m.VERTEX, 50), (a, m.PRIMITIVE, 40)])
        for _ in range(4):
            case.push([filler_slot(case, {bank}), filler_slot(case, {bank})])
    # A, B, A, C, D, E two cycles apart in one bank, then A again
    for round_index in range(8):
        bank = round_index % 4
        chosen = case.random.sample([x for x in range(bank, 1024, 4) if x not in others], 5)
        a = chosen[0]
        order = [a, chosen[1], a, chosen[2], chosen[3], chosen[4], a, chosen[1], a]
        for position, bin_index in enumerate(order):
            case.push([(bin_index, m.VERTEX, case.random.randint(30, 70)), filler_slot(case, {bank})])
            case.push([filler_slot(case, {bank}), filler_slot(case, {bank})])
    case.window(WINDOW_END, 3)
    case.end_stretch()
    case.flush()
    case.finish()
    if events < 12:
        raise GenerationError("reopen: only %d block ends in the first A" % events)
    case.events["reopen_block_ends"] = events
    return case


def gen_new_bins():
    case = Case("new_bins", 404)
    per_bank = {bank: case.random.sample(range(bank, 1024, 4), 12) for bank in range(m.BANKS)}
    everyone = [b for bank in range(m.BANKS) for b in per_bank[bank]]
    open_bins(case, everyone, length=40, idle=1)
    settle(case)
    case.start_stretch()
    for cycle in range(800):
        if cycle == 64:
            case.window(WINDOW_START | WINDOW_STRICT, 4)
        banks = (0, 1) if cycle % 2 == 0 else (2, 3)
        choice = [case.random.choice([b for b in per_bank[bank] if b != case.bank_last[bank]]) for bank in banks]
        case.push([slot(case, choice[0], case.random.randint(24, 56)),
                   slot(case, choice[1], case.random.randint(24, 56))])
    case.window(WINDOW_END | WINDOW_STRICT, 4)
    case.end_stretch()
    case.flush()
    case.finish()
    return case


def gen_heap_end():
    case = Case("heap_end", 505)
    case.config(m.REG_HEAP_BUDGET, 400 | (case.junk(10) << 22), idle=2)
    case.config(m.REG_HEAP_END, 520, idle=2)

    # flush-time fills: (bin, first length, target fill)
    shapes = [
        (21, 45, 511),        # 256-byte block, f mod 128 = 127, zero chunk t + 1
        (22, 20, 383),        # 64-byte block, f mod 128 = 127, t + 1 is the link chunk
        (23, 30, 127),        # 128-byte block, f = 127
        (25, 45, 2015),       # 256-byte block, f = P - 1
        (26, 20, 480),        # 64-byte block, f = P
        (27, 45, 768),        # 256-byte block, f on a chunk boundary
        (29, 30, 300),        # 128-byte block, ordinary tail
    ]
    for bin_index, first, target in shapes:
        case.drive_fill(bin_index, target, first_length=first)
    # bins left with 17 to 88 bits of room, to be refused a block and then offered a fitting record
    refused = [33, 34, 35, 37]
    for bin_index in refused:
        case.drive_fill(bin_index, 2016 - 60, first_length=45)
    settle(case)
    case.check()
    case.avoid = {shape[0] for shape in shapes} | set(refused)

    pool = case.random.sample([b for b in range(64, 1024)], 160)
    case.start_stretch()
    case.window(WINDOW_START | WINDOW_STRICT, 5)
    cycle = 0
    while case.model.projected_use < 380:
        banks = (0, 1) if cycle % 2 == 0 else (2, 3)
        choice = [case.random.choice([b for b in pool if b & 3 == bank and b != case.bank_last[bank]])
                  for bank in banks]
        case.push([slot(case, choice[0], case.random.randint(40, 60)),
                   slot(case, choice[1], case.random.randint(40, 60))])
        cycle += 1
    case.window(WINDOW_END | WINDOW_STRICT, 5)
    case.end_stretch()
    if case.model.flush_request:
        raise GenerationError("heap_end: budget crossed too early")
    case.check()

    case.start_stretch()
    case.window(WINDOW_START | WINDOW_STRICT, 6)
    for cycle in range(500):
        banks = (0, 1) if cycle % 2 == 0 else (2, 3)
        choice = [case.random.choice([b for b in pool if b & 3 == bank and b != case.bank_last[bank]])
                  for bank in banks]
        case.push([slot(case, choice[0], case.random.randint(40, 70)),
                   slot(case, choice[1], case.random.randint(40, 70))])
    case.window(WINDOW_END | WINDOW_STRICT, 6)
    case.end_stretch()
    if not (case.model.flush_request and case.model.status & m.OVERFLOW):
        raise GenerationError("heap_end: heap end not reached")
    case.check()

    # refused grant at a block end, then a record that would still fit is dropped
    for bin_index in refused:
        state = case.model.bins[bin_index]
        if state.payload_bits - state.fill != 60:
            raise GenerationError("heap_end: bin %d moved" % bin_index)
        results = case.push([(bin_index, m.VERTEX, 89)], idle=1)
        if not results[0].dropped or not case.model.bins[bin_index].full:
            raise GenerationError("heap_end: bin %d was not refused" % bin_index)
        results = case.push([(bin_index, m.VERTEX, 40)], idle=1)
        if not results[0].dropped:
            raise GenerationError("heap_end: full bin %d kept a record" % bin_index)
        case.events["dropped_fitting"] += 1
    # a bin that was never opened is refused its first block
    fresh = [b for b in range(1024) if not case.model.bins[b].open and not case.model.bins[b].seen][:3]
    for bin_index in fresh:
        results = case.push([(bin_index, m.VERTEX, 30), (bin_index, m.VERTEX, 30)], idle=1)
        if not all(result.dropped for result in results):
            raise GenerationError("heap_end: unopened bin %d kept a record" % bin_index)
    case.check()
    for bin_index, _, target in shapes:
        if case.model.bins[bin_index].fill != target:
            raise GenerationError("heap_end: bin %d moved" % bin_index)
    case.flush()
    case.check()

    # second epoch: the bump pointer starts again at zero
    for bin_index, first, target in [(41, 45, 127 + 128 * 5), (42, 20, 255), (43, 30, 640)]:
        case.drive_fill(bin_index, target, first_length=first)
    case.flush(beside=(44, m.VERTEX, 40), slot=1)
    case.finish()
    return case


def gen_config():
    case = Case("config", 606)
    case.config(m.REG_HEAP_BUDGET, 12, idle=3, beside=(100, m.VERTEX, 40), slot=1)
    case.config(m.REG_SIZE_LIMITS, 0x42 | (case.junk(24) << 8), beside=(101, m.VERTEX, 20), slot=0)
    for bin_index in (102, 103, 104, 105, 106):
        case.push([(bin_index, m.VERTEX, 22), (bin_index, m.PRIMITIVE, 40)], idle=1)
    case.raw_beat(0b11, m.make_reserved(case.junk(94)), case.build(107, m.VERTEX, 50), idle=2)
    case.check()
    case.raw_beat(0b11, case.build(108, m.VERTEX, 50), m.make_reserved(case.junk(94)), idle=0)
    case.raw_beat(0b10, case.build(109, m.VERTEX, 50), case.build(110, m.VERTEX, 50), idle=1)
    case.config(0x07, case.junk(32), beside=(111, m.VERTEX, 30), slot=0)
    case.config(0x80, case.junk(32), beside=(112, m.VERTEX, 30), slot=1)
    case.config(0xFF, case.junk(32), idle=1)
    case.check()
    case.config(m.REG_STATUS_CLEAR, m.TYPE_ERROR, beside=(113, m.VERTEX, 30), slot=1)
    case.check()
    case.config(m.REG_HEAP_END, 0x3FFFF0, beside=(114, m.PRIMITIVE, 30), slot=0)
    case.config(m.REG_SIZE_LIMITS, 0x0053)
    for bin_index in range(120, 140):
        case.push([(bin_index, m.VERTEX, 45), (bin_index, m.VERTEX, 45)], idle=0)
    case.check()

    # HEAP_END moved below the bump pointer refuses every grant
    case.config(m.REG_HEAP_END, 2, idle=1)
    for bin_index in (142, 143):
        results = case.push([(bin_index, m.VERTEX, 30)], idle=1)
        if not results[0].dropped:
            raise GenerationError("config: bin %d was granted a block above HEAP_END" % bin_index)
    case.check()
    case.config(m.REG_STATUS_CLEAR, m.OVERFLOW)
    case.config(m.REG_HEAP_END, 0x3FFFFF)

    # with room again, the full bins still drop their records and take no block
    for bin_index in (142, 143):
        results = case.push([(bin_index, m.VERTEX, 60), (bin_index, m.VERTEX, 60)], idle=1)
        if not all(result.dropped for result in results):
            raise GenerationError("config: full bin %d kept a record" % bin_index)
    case.push([(144, m.VERTEX, 60), (144, m.VERTEX, 60)], idle=1)
    case.check()
    case.flush(beside=(141, m.VERTEX, 33), slot=1)
    case.check()

    # a new head table and heap before the epoch's first record
    case.raw_beat(0b11, m.make_config(m.REG_HEAD_BASE, 0x123 | (case.junk(4) << 28), case.junk(54)),
                  m.make_config(m.REG_HEAP_BASE, 0x00200000 >> 8, case.junk(54)), idle=1)
    for bin_index in (0, 1, 2, 3, 512, 1023):
        case.push([(bin_index, m.VERTEX, 60), (bin_index, m.VERTEX, 60)], idle=1)
    case.config(m.REG_STATUS_CLEAR, m.FLUSH_DONE | m.REG_ERROR)
    case.check()
    case.config(m.REG_SIZE_LIMITS, 0x26, beside=(5, m.VERTEX, 60), slot=1)
    for bin_index in (6, 7, 8, 9):
        case.push([(bin_index, m.VERTEX, 30), (bin_index, m.VERTEX, 60)], idle=1)
    case.raw_beat(0b01, m.make_reserved(case.junk(94)), case.junk(96), idle=1)
    case.config(m.REG_STATUS_CLEAR, 0xFF, idle=1)
    case.check()

    # the flush in slot 0, with the next epoch's first record beside it
    case.flush(beside=(10, m.VERTEX, 40), slot=0)
    case.config(m.REG_HEAP_BUDGET, 0x3FFFFF, idle=1)
    for bin_index in (11, 12, 13):
        case.push([(bin_index, m.PRIMITIVE, 40), (bin_index, m.VERTEX, 70)], idle=1)
    case.flush()
    case.check()

    # C0 timing (specification, Pipeline; interface, Status): a beat taken at a gclk edge into an empty
    # pipeline is in the input register C0 until the next edge, where a reserved record is dropped and a
    # configuration write takes effect; the status bits are registers, so each effect shows right after that
    # next edge (CHECK with one idle cycle). A beat held back in the skid buffer would show one cycle later.
    case.raw_beat(0b01, m.make_reserved(case.junk(94)), case.junk(96), idle=8)
    case.check(idle=1)
    case.config(m.REG_STATUS_CLEAR, m.TYPE_ERROR, idle=8)
    case.check(idle=1)
    case.config(0x40, case.junk(32), idle=8)
    case.check(idle=1)
    case.config(m.REG_STATUS_CLEAR, m.REG_ERROR | m.FLUSH_DONE, idle=8)
    case.check(idle=1)

    # A reserved record in slot 0 and a STATUS_CLEAR of TYPE_ERROR in slot 1 of one beat, taken into an
    # empty pipeline. Slot 0 is older (interface, Binner link) and the configuration record takes effect
    # after it (interface, Configuration registers), so the clear leaves TYPE_ERROR at 0.
    clear = m.make_config(m.REG_STATUS_CLEAR, m.TYPE_ERROR, junk=case.junk(54))
    case.raw_beat(0b11, m.make_reserved(case.junk(94)), clear, idle=8)
    case.check()
    case.check(idle=200)
    case.finish()
    return case


def traffic(case, bins, beats, idle_chance=0.0, idle_max=0):
    for _ in range(beats):
        idle = case.random.randint(1, idle_max) if idle_max and case.random.random() < idle_chance else 0
        first = case.random.choice(bins)
        second = first if case.random.random() < 0.5 else case.random.choice(bins)
        case.push([slot(case, first), slot(case, second)], idle=idle)


def gen_g_reset():
    case = Case("g_reset", 707)
    everywhere = [4, 5, 6, 7, 40, 41, 42, 43, 300, 301, 302, 303]
    traffic(case, everywhere, 120)
    # banks 2 and 3 go idle, so their regional gates close before the reset
    traffic(case, [b for b in everywhere if b & 3 in (0, 1)], 80)
    case.wstall(300)
    traffic(case, [b for b in everywhere if b & 3 in (0, 1)], 40)
    case.g_reset(cycles=6, flags=RESET_MID_BURST | RESET_OFFER_NEXT | RESET_BEFORE_EDGE)

    # a clean epoch in another region, on the bins whose banks were idle
    case.config(m.REG_HEAD_BASE, 0x40)
    case.config(m.REG_HEAP_BASE, 0x00500000 >> 8)
    traffic(case, everywhere, 200)
    case.flush()
    case.check()

    # reset with every bank idle and the AXI side idle, then a clean epoch at the reset addresses
    traffic(case, everywhere, 60)
    case.idle(200)
    case.g_reset(cycles=10, flags=RESET_OFFER_NEXT)
    traffic(case, everywhere, 150)
    case.flush()
    case.finish()
    return case


def gen_f_reset():
    case = Case("f_reset", 808)
    bins = [8, 9, 10, 11, 200, 201, 202, 203, 600, 601]
    traffic(case, bins, 150)
    case.axi(awready=100, wready=40, b_min=0, b_max=3)
    traffic(case, bins, 30)
    for _ in range(40):
        case.push([slot(case, 600, 70, m.VERTEX), slot(case, 600, 70, m.VERTEX)])
    case.f_reset(fclk_cycles=6, flags=RESET_MID_BURST | RESET_INSIDE_BURST)
    traffic(case, bins, 120)
    case.axi()
    case.check(idle=CHECK_IDLE_BACKPRESSURE)
    case.flush(complete=False, decode=False)

    case.config(m.REG_STATUS_CLEAR, m.DATA_LOST | m.FLUSH_DONE)
    traffic(case, bins, 200)
    case.flush()

    # a second reset while the AXI side is idle
    case.idle(100)
    case.f_reset(fclk_cycles=8, flags=0)
    case.idle(40)
    case.config(m.REG_STATUS_CLEAR, m.DATA_LOST)
    traffic(case, bins, 150)
    case.flush()
    case.finish()
    return case


def gen_both_resets():
    case = Case("both_resets", 909)
    bins = [12, 13, 14, 15, 500, 501, 502, 503]
    traffic(case, bins, 150)
    case.wstall(200)
    traffic(case, bins, 40)
    case.both_reset(cycles=16)
    case.config(m.REG_HEAD_BASE, 0x80)
    case.config(m.REG_HEAP_BASE, 0x00900000 >> 8)
    traffic(case, bins, 200)
    case.flush()
    case.idle(50)
    case.both_reset(cycles=12, flags=RESET_OFFER_NEXT)
    traffic(case, bins, 150)
    case.flush()
    case.finish()
    return case


def gen_backpressure():
    case = Case("backpressure", 1010)
    bins = case.random.sample(range(1024), 40)
    case.axi(awready=50, wready=60, b_min=0, b_max=20)
    traffic(case, bins, 300, idle_chance=0.1, idle_max=4)
    case.freeze(40)
    case.axi(awready=100, wready=100, b_min=2, b_max=30)
    flush_with_stall(case, 700)
    case.check(idle=CHECK_IDLE_BACKPRESSURE)

    case.axi(awready=70, wready=80, b_min=0, b_max=10, error_after=5, response=RESP_SLVERR)
    traffic(case, bins, 200)
    case.flush()
    case.check(idle=CHECK_IDLE_BACKPRESSURE)

    case.config(m.REG_STATUS_CLEAR, m.AXI_ERROR)
    case.axi(awready=30, wready=100, b_min=5, b_max=40, error_after=3, response=RESP_DECERR)
    traffic(case, bins, 200, idle_chance=0.2, idle_max=3)
    case.flush()
    case.check(idle=CHECK_IDLE_BACKPRESSURE)
    fill_data_fifo(case)
    case.finish()
    return case


def fill_data_fifo(case):
    """Fills the 128-beat data FIFO while its read pointer is in the upper quarter of its 8-bit range."""
    case.config(m.REG_STATUS_CLEAR, 0xFF)
    case.axi()
    runs = [700, 701, 702, 703]
    while not 196 <= case.beats_so_far() % 256 <= 250:
        case.push([(runs[0], m.VERTEX, 89)], idle=1)
    case.idle(200)
    start = case.beats_so_far()
    case.wstall(500)
    for bin_index in runs:
        for _ in range(40):
            case.push([(bin_index, m.VERTEX, 89), (bin_index, m.VERTEX, 89)])
    if case.beats_so_far() - start < 180:
        raise GenerationError("backpressure: only %d beats behind the W stall" % (case.beats_so_far() - start))
    # new bins while the full FIFO holds the pipeline on and off
    case.axi(wready=20)
    traffic(case, [bin_index + 4 * step for bin_index in range(704, 708) for step in range(4)], 80)
    case.axi()
    case.events["fifo_fill_pointer"] = start % 256
    case.flush()
    case.check(idle=CHECK_IDLE_BACKPRESSURE)


def flush_with_stall(case, fclk_cycles):
    """Flush with axi_wready held low for a while just after the flush record."""
    epoch_words = len(case.words)
    case.flush()
    wait = case.words.pop()
    case.words.append(command(OP_WSTALL, arg=fclk_cycles))
    case.words.append(wait)
    return epoch_words


def gen_seal_burst():
    case = Case("seal_burst", 1111)
    per_bank = {bank: case.random.sample(range(bank, 1024, 4), 12) for bank in range(m.BANKS)}
    group = [b for bank in range(m.BANKS) for b in per_bank[bank]]
    for index, bin_index in enumerate(group):
        case.push([(bin_index, m.VERTEX, 20 if index % 3 == 0 else 45)], idle=1)
    settle(case)

    order = []
    for step in range(12):
        order.append((per_bank[0][step], per_bank[1][step]))
        order.append((per_bank[2][step], per_bank[3][step]))

    case.start_stretch()
    case.window(WINDOW_START | WINDOW_STRICT, 11)
    for _ in range(4):
        # bring every bin to 20 to 40 bits below its next chunk or block end, causing no beat
        for _ in range(3):
            for pair in order:
                slots = []
                for bin_index in pair:
                    state = case.model.bins[bin_index]
                    boundary = min(128 * (state.fill // 128 + 1), state.payload_bits)
                    room = boundary - state.fill
                    wanted = room - 30
                    slots.append((bin_index, m.VERTEX, max(17, min(89, wanted)) if wanted >= 17 else 17))
                case.push(slots)
        # every bin crosses in lockstep
        for pair in order:
            slots = []
            for bin_index in pair:
                state = case.model.bins[bin_index]
                boundary = min(128 * (state.fill // 128 + 1), state.payload_bits)
                room = boundary - state.fill
                slots.append((bin_index, m.VERTEX, min(89, max(17, room + 10))))
            case.push(slots)
        for _ in range(40):
            case.cheap_beat()
    case.window(WINDOW_END | WINDOW_STRICT, 11)
    case.end_stretch()
    case.flush()
    case.finish()
    if case.events["max_window_beats"] < 40:
        raise GenerationError("seal_burst: densest window has only %d beats" % case.events["max_window_beats"])
    return case


def gen_random():
    case = Case("random", 1212)
    for epoch in range(3):
        if epoch == 1:
            case.config(m.REG_SIZE_LIMITS, case.random.choice([0x53, 0x64, 0x31, 0x75]))
            case.config(m.REG_HEAP_BUDGET, 150)
        if epoch == 2:
            case.config(m.REG_HEAP_END, 400)
        bins = case.random.sample(range(1024), case.random.choice([4, 24, 120]))
        case.axi(awready=case.random.randint(40, 100), wready=case.random.randint(40, 100),
                 b_min=0, b_max=case.random.randint(0, 25))
        for _ in range(250):
            draw = case.random.random()
            if draw < 0.02:
                case.raw_beat(0b01, m.make_reserved(case.junk(94)), case.junk(96))
            elif draw < 0.04:
                case.config(0x10 + case.random.randint(0, 0xEF), case.junk(32))
            elif draw < 0.10:
                bank = case.random.randrange(4)
                two = [b for b in bins if b & 3 == bank]
                if len(two) >= 2:
                    pair = case.random.sample(two, 2)
                    case.push([slot(case, pair[0]), slot(case, pair[1])])
            else:
                idle = case.random.choice([0, 0, 0, 1, 2, 5])
                first = case.random.choice(bins)
                if case.random.random() < 0.2:
                    case.push([slot(case, first)], idle=idle)
                else:
                    second = first if case.random.random() < 0.4 else case.random.choice(bins)
                    case.push([slot(case, first), slot(case, second)], idle=idle)
        case.check(idle=CHECK_IDLE_BACKPRESSURE)
        case.flush(beside=(case.random.choice(bins), m.VERTEX, 40), slot=case.random.randrange(2))
    case.axi()
    case.flush()
    case.finish()
    return case


def require(case, **minimum):
    for name, count in minimum.items():
        if case.events[name] < count:
            raise GenerationError("%s: %s occurs %d times, wanted %d" % (case.name, name, case.events[name], count))


GENERATORS = [gen_workload, gen_same_bin, gen_reopen, gen_new_bins, gen_heap_end, gen_config, gen_g_reset,
              gen_f_reset, gen_both_resets, gen_backpressure, gen_seal_burst, gen_random]


def main():
    parser = argparse.ArgumentParser(description="Writes the testbench case files.")
    parser.add_argument("--out", default=CASES)
    parser.add_argument("--only", nargs="*")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    for generator in GENERATORS:
        case = generator()
        if options.only and case.name not in options.only:
            continue
        case.write(options.out)
        print(case.summary())


if __name__ == "__main__":
    main()
