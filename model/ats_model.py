#!/usr/bin/env python3
"""Foothill-ATS reference model."""

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

BURSTS = 256
SITES = 4
METRICS = 4
PARAM_WORDS = 256

MASK16 = 0xFFFF
MASK32 = 0xFFFF_FFFF
MASK48 = 0xFFFF_FFFF_FFFF
MASK64 = 0xFFFF_FFFF_FFFF_FFFF
COUNT_MAX = 0xFFFF
FIRST_FAIL_MAX = 0xFFFE
FIRST_FAIL_NONE = 0xFFFF

# Register map
REG_ID = 0x0000
REG_CTRL = 0x0001
REG_STATUS = 0x0002
REG_RETARGET = 0x0003
REG_COUNTERS = 0x0004
REG_SLOT_LO = 0x0005
REG_SLOT_HI = 0x0006
REG_SLOT_COMMIT = 0x0007
REG_SITE_FAILS = 0x0008
DESC_BASE = 0x1000
HIST_BASE = 0x2000
PARAM_LO_BASE = 0x3000
PARAM_HI_BASE = 0x4000
ID_VALUE = 0x4154_5300_0001_0000

# CTRL bits
CTRL_START = 1 << 0
CTRL_FILL_ARM = 1 << 1
CTRL_CLEAR = 1 << 2
CTRL_BIST = 1 << 3

# STATUS bits
STATUS_ABORT = 1 << 1
STATUS_DESC_REJECTED = 1 << 3
STATUS_SLOT_REJECTED = 1 << 5
STATUS_PARAM_SAT = 1 << 6
STATUS_BIST_DONE = 1 << 8
STATUS_BIST_PASS = 1 << 9
STATUS_W1C = STATUS_ABORT | STATUS_DESC_REJECTED | STATUS_SLOT_REJECTED | STATUS_PARAM_SAT

# Metric compares and slot actions
OP_IGNORE, OP_GREATER, OP_LESS, OP_EQUAL = range(4)
ACTION_SKIP, ACTION_JUMP, ACTION_REORDER, ACTION_RESERVED = range(4)
ACTION_NAMES = {ACTION_SKIP: "skip", ACTION_JUMP: "jump", ACTION_REORDER: "reorder"}

# Descriptor word, name, low bit, width
DESCRIPTOR_FIELDS = (
    ("last_line", 0, 11),
    ("next", 11, 8),
    ("repeat", 19, 8),
    ("wait", 27, 1),
    ("end", 28, 1),
    ("l1_start", 29, 7),
    ("l1_end", 36, 7),
    ("l1_count", 43, 3),
    ("l2_start", 46, 7),
    ("l2_end", 53, 7),
    ("l2_count", 60, 3),
    ("reserved", 63, 1),
)

# Rule slot, name, low bit, width
SLOT_FIELDS = (
    ("thr0", 0, 16),
    ("thr1", 16, 16),
    ("thr2", 32, 16),
    ("thr3", 48, 16),
    ("op", 64, 8),
    ("site_mask", 72, 4),
    ("all", 76, 1),
    ("enable", 77, 1),
    ("source", 78, 8),
    ("action", 86, 2),
    ("target", 88, 8),
)


class ModelError(Exception):
    pass


def pack(fields, values):
    names = {name for name, _, _ in fields}
    unknown = set(values) - names
    if unknown:
        raise ModelError(f"unknown fields {sorted(unknown)}")
    word = 0
    for name, low, width in fields:
        value = values.get(name, 0)
        if not 0 <= value < (1 << width):
            raise ModelError(f"field {name}={value} does not fit {width} bits")
        word |= value << low
    return word


def unpack(fields, word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in fields}


def encode_descriptor(**values):
    return pack(DESCRIPTOR_FIELDS, values)


def decode_descriptor(word):
    return unpack(DESCRIPTOR_FIELDS, word)


def encode_slot(**values):
    return pack(SLOT_FIELDS, values)


def decode_slot(word):
    return unpack(SLOT_FIELDS, word)


def encode_ops(*ops):
    return sum((op & 3) << (2 * metric) for metric, op in enumerate(ops))


def pattern_vector(burst, line, half):
    # A 24-bit mix of burst, line and half. The top byte makes the four bytes
    # XOR to the burst number, so every vector still names its burst.
    mixed = (burst & 0xFF) << 12 | (line & 0x7FF) << 1 | (half & 1)
    mixed = mixed * 0x9E3779 & 0xFFFFFF
    mixed ^= mixed >> 12
    mixed = mixed * 0x5BD1E9 & 0xFFFFFF
    mixed ^= mixed >> 11
    top = (burst ^ mixed ^ mixed >> 8 ^ mixed >> 16) & 0xFF
    return top << 24 | mixed


def vector_burst(vector):
    return (vector ^ vector >> 8 ^ vector >> 16 ^ vector >> 24) & 0xFF


def iter_lines(descriptor):
    # Walk one burst line by line
    inner_end = 16 * descriptor["l1_end"] + 15
    outer_end = 16 * descriptor["l2_end"] + 15
    inner_left = descriptor["l1_count"]
    outer_left = descriptor["l2_count"]
    plays_left = descriptor["repeat"]
    line = 0
    while True:
        yield line
        if line == inner_end and inner_left > 0:
            inner_left -= 1
            line = 16 * descriptor["l1_start"]
        elif line == outer_end and outer_left > 0:
            outer_left -= 1
            inner_left = descriptor["l1_count"]
            line = 16 * descriptor["l2_start"]
        elif line == descriptor["last_line"] and plays_left > 0:
            plays_left -= 1
            inner_left = descriptor["l1_count"]
            outer_left = descriptor["l2_count"]
            line = 0
        elif line == descriptor["last_line"]:
            return
        else:
            # A loop whose start group lies after last_line walks on through
            # line 2,047 and wraps to 0 like the 11-bit line counter.
            line = (line + 1) & 0x7FF


def iter_vectors(burst, descriptor):
    for line in iter_lines(descriptor):
        yield pattern_vector(burst, line, 0)
        yield pattern_vector(burst, line, 1)


def vector_count(descriptor):
    return 2 * sum(1 for _ in iter_lines(descriptor))


def param_fields(lo, hi):
    return {
        "minimum": lo & MASK16,
        "maximum": (lo >> 16) & MASK16,
        "sum": (lo >> 32) & MASK32,
        "count": hi & MASK16,
        "squares": (hi >> 16) & MASK48,
    }


def param_words(minimum, maximum, total, count, squares):
    lo = (minimum & MASK16) | (maximum & MASK16) << 16 | (total & MASK32) << 32
    hi = (count & MASK16) | (squares & MASK48) << 16
    return lo, hi


def param_update(lo, hi, value):
    """Apply one measurement. Returns (lo, hi, reached), reached when the count hits 65,535."""
    word = param_fields(lo, hi)

    # A cleared word has count 0, and its first measurement sets minimum and maximum.
    if word["count"] == 0:
        minimum = maximum = value
    else:
        minimum = min(word["minimum"], value)
        maximum = max(word["maximum"], value)

    # Stop count and sums at saturation
    count = word["count"]
    total = word["sum"]
    squares = word["squares"]
    reached = False
    if count < COUNT_MAX:
        count += 1
        total = (total + value) & MASK32
        squares = (squares + value * value) & MASK48
        reached = count == COUNT_MAX
    lo, hi = param_words(minimum, maximum, total, count, squares)
    return lo, hi, reached


def param_saturate(lo, hi, value, repeats):
    """Closed form of `repeats` identical measurements of `value`, for saturation runs."""
    if repeats <= 0:
        return lo, hi, False
    word = param_fields(lo, hi)
    if word["count"] == 0:
        minimum = maximum = value
    else:
        minimum = min(word["minimum"], value)
        maximum = max(word["maximum"], value)
    counted = min(repeats, COUNT_MAX - word["count"])
    count = word["count"] + counted
    total = (word["sum"] + counted * value) & MASK32
    squares = (word["squares"] + counted * value * value) & MASK48
    reached = counted > 0 and count == COUNT_MAX
    lo, hi = param_words(minimum, maximum, total, count, squares)
    return lo, hi, reached


def fail_count_metric(count):
    return min(count, COUNT_MAX)


def first_fail_metric(first_index):
    if first_index is None:
        return FIRST_FAIL_NONE
    return min(first_index, FIRST_FAIL_MAX)


def compare(op, value, threshold):
    if op == OP_GREATER:
        return value > threshold
    if op == OP_LESS:
        return value < threshold
    if op == OP_EQUAL:
        return value == threshold
    return True


def site_matches(slot, metrics):
    thresholds = (slot["thr0"], slot["thr1"], slot["thr2"], slot["thr3"])
    for metric in range(METRICS):
        op = (slot["op"] >> (2 * metric)) & 3
        if not compare(op, metrics[metric], thresholds[metric]):
            return False
    return True


def slot_applies(slot, burst):
    return (
        slot["enable"] == 1
        and slot["source"] == burst
        and slot["action"] != ACTION_RESERVED
        and slot["site_mask"] != 0
    )


def slot_matches(slot, burst, site_metrics):
    if not slot_applies(slot, burst):
        return False
    masked = [site for site in range(SITES) if slot["site_mask"] >> site & 1]
    results = [site_matches(slot, site_metrics[site]) for site in masked]
    return all(results) if slot["all"] else any(results)


def pick_winner(slots, burst, site_metrics):
    for index, slot in enumerate(slots):
        if slot_matches(slot, burst, site_metrics):
            return index
    return None


@dataclass
class BurstRun:
    """One burst as streamed in a device test, with its results."""

    burst: int
    occurrence: int
    start: int
    length: int
    descriptor: dict
    following: int
    fail_counts: list = field(default_factory=lambda: [0] * SITES)
    first_fails: list = field(default_factory=lambda: [None] * SITES)
    runs: list = field(default_factory=lambda: [0] * SITES)
    metrics: list = None
    winner: int = None
    action: str = None
    next_burst: int = None
    pending_after: int = None


@dataclass
class TestRun:
    stream: list = field(default_factory=list)
    fails: dict = field(default_factory=dict)
    measurements: list = field(default_factory=list)
    bursts: list = field(default_factory=list)
    pass_vector: int = 0xF


class RecordedTester:
    """Tester that replays fail and measurement files by global result index."""

    def __init__(self, fails, measurements):
        self.fails = fails
        self.measurements = measurements

    def fail(self, run, local):
        return self.fails.get(run.start + local, 0)

    def measurement(self, run, local):
        return self.measurements.get(run.start + local)


class Chip:
    """Register view and device test flow of one Foothill-ATS."""

    def __init__(self, rule_slots=16, vector_limit=1 << 24):
        self.rule_slots = rule_slots
        self.vector_limit = vector_limit
        self.tester = None
        self.last_run = None

        # SRAM contents are unknown at power-up and are kept by a core reset
        self.descriptors = [None] * BURSTS
        self.history = [None] * BURSTS
        self.param_lo = [None] * PARAM_WORDS
        self.param_hi = [None] * PARAM_WORDS
        self.reset_core()

    def reset_core(self):
        self.fill_arm = 0
        self.start_burst = 0
        self.status = STATUS_ABORT
        self.pass_vector = 0
        self.burst_now = 0
        self.dropped = 0
        self.fill_errors = 0
        self.meas_errors = 0
        self.staging = 0
        self.slots = [decode_slot(0) for _ in range(self.rule_slots)]
        self.site_fails = [0] * SITES
        # The latest measurement of each site is a core register, so a core
        # reset sets it to 0. Nothing else clears it.
        self.latest_measurement = [0] * SITES

    # SPI register access

    def spi_write(self, address, data):
        address &= 0x7FFF
        data &= MASK64
        if address == REG_CTRL:
            self.fill_arm = (data >> 1) & 1
            self.start_burst = (data >> 8) & 0xFF
            if data & CTRL_CLEAR:
                self.clear_memories()
            if data & CTRL_BIST:
                self.run_bist()
            # An abort while idle has nothing to end and sets no status bit.
            if data & CTRL_START:
                if self.tester is None:
                    raise ModelError("CTRL.start written with no tester attached")
                self.last_run = self.run_test(self.tester, self.start_burst)
        elif address == REG_STATUS:
            self.status &= ~(data & STATUS_W1C)
        elif address == REG_COUNTERS:
            self.dropped = 0
            self.fill_errors = 0
            self.meas_errors = 0
        elif address == REG_SLOT_LO:
            self.staging = (self.staging & ~MASK64) | data
        elif address == REG_SLOT_HI:
            self.staging = (self.staging & MASK64) | (data & MASK32) << 64
        elif address == REG_SLOT_COMMIT:
            # A slot number at or above RULE_SLOTS has no slot behind it and is ignored.
            index = data & 0x1F
            if index < self.rule_slots:
                self.slots[index] = decode_slot(self.staging)
        elif DESC_BASE <= address < DESC_BASE + BURSTS:
            self.descriptors[address - DESC_BASE] = data
        elif HIST_BASE <= address < HIST_BASE + BURSTS:
            self.history[address - HIST_BASE] = data
        elif PARAM_LO_BASE <= address < PARAM_LO_BASE + PARAM_WORDS:
            self.param_lo[address - PARAM_LO_BASE] = data
        elif PARAM_HI_BASE <= address < PARAM_HI_BASE + PARAM_WORDS:
            self.param_hi[address - PARAM_HI_BASE] = data

    def spi_read(self, address):
        """Register or memory word, or None where the model cannot know it."""
        address &= 0x7FFF
        if address == REG_ID:
            return ID_VALUE | self.rule_slots
        if address == REG_CTRL:
            return self.fill_arm << 1 | self.start_burst << 8
        if address == REG_STATUS:
            return self.status | self.pass_vector << 12 | self.burst_now << 16
        if address == REG_RETARGET:
            # Re-targeting counts are cycle figures, outside this model.
            return None
        if address == REG_COUNTERS:
            return self.dropped | self.fill_errors << 16 | self.meas_errors << 32
        if address == REG_SITE_FAILS:
            return sum(count << (16 * site) for site, count in enumerate(self.site_fails))
        if DESC_BASE <= address < DESC_BASE + BURSTS:
            return self.descriptors[address - DESC_BASE]
        if HIST_BASE <= address < HIST_BASE + BURSTS:
            return self.history[address - HIST_BASE]
        if PARAM_LO_BASE <= address < PARAM_LO_BASE + PARAM_WORDS:
            return self.param_lo[address - PARAM_LO_BASE]
        if PARAM_HI_BASE <= address < PARAM_HI_BASE + PARAM_WORDS:
            return self.param_hi[address - PARAM_HI_BASE]
        # SLOT_LO, SLOT_HI and SLOT_COMMIT are write-only and read 0
        return 0

    def clear_memories(self):
        self.history = [0] * BURSTS
        self.param_lo = [0] * PARAM_WORDS
        self.param_hi = [0] * PARAM_WORDS

    def run_bist(self):
        # March C- leaves the SRAMs holding its last background, which the
        # model does not follow, so every SRAM word becomes unknown.
        self.descriptors = [None] * BURSTS
        self.history = [None] * BURSTS
        self.param_lo = [None] * PARAM_WORDS
        self.param_hi = [None] * PARAM_WORDS
        self.status |= STATUS_BIST_DONE | STATUS_BIST_PASS

    def descriptor(self, burst):
        word = self.descriptors[burst]
        if word is None:
            raise ModelError(f"descriptor of burst 0x{burst:02x} is read but was never written")
        return decode_descriptor(word)

    # Parametric summarizer

    def measure(self, site, test, value):
        address = site << 6 | test
        self.latest_measurement[site] = value
        lo = self.param_lo[address]
        hi = self.param_hi[address]
        if lo is None or hi is None:
            self.param_lo[address] = None
            self.param_hi[address] = None
            return
        lo, hi, reached = param_update(lo, hi, value)
        self.param_lo[address] = lo
        self.param_hi[address] = hi
        if reached:
            self.status |= STATUS_PARAM_SAT

    # Device test

    def run_test(self, tester, start_burst):
        record = TestRun()
        occurrences = {}
        current = start_burst
        index = 0

        # A test starts with no pending resume burst, whatever an earlier test left.
        pending = None

        while True:
            descriptor = self.descriptor(current)
            following = pending if pending is not None else descriptor["next"]

            # Look-ahead read of the next burst at burst start
            look_ahead = self.descriptor(following)

            run = BurstRun(
                burst=current,
                occurrence=occurrences.get(current, 0),
                start=index,
                length=vector_count(descriptor),
                descriptor=descriptor,
                following=following,
            )
            occurrences[current] = run.occurrence + 1
            record.bursts.append(run)
            self.burst_now = current

            # History word as read at the first result
            word = self.history[current]
            if word is None:
                raise ModelError(f"history of burst 0x{current:02x} is read but was never written")
            run.runs = [(word >> (16 * site)) & MASK16 for site in range(SITES)]

            # Stream vectors and count results in order
            for local, vector in enumerate(iter_vectors(current, descriptor)):
                record.stream.append(vector)
                measurement = tester.measurement(run, local)
                if measurement is not None:
                    site, test, value = measurement
                    record.measurements.append((index, site, test, value))
                    self.measure(site, test, value)
                sites = tester.fail(run, local) & 0xF
                if sites:
                    record.fails[index] = sites
                for site in range(SITES):
                    if sites >> site & 1:
                        if run.first_fails[site] is None:
                            run.first_fails[site] = local
                        run.fail_counts[site] += 1
                index += 1
                if index > self.vector_limit:
                    raise ModelError("device test runs past the vector limit")

            # Write back history and site fail counts
            failed = [count > 0 for count in run.fail_counts]
            new_runs = [min(runs + 1, COUNT_MAX) if fail else runs for runs, fail in zip(run.runs, failed)]
            self.history[current] = sum(runs << (16 * site) for site, runs in enumerate(new_runs))
            self.site_fails = [fail_count_metric(count) for count in run.fail_counts]
            for site in range(SITES):
                if failed[site]:
                    record.pass_vector &= ~(1 << site)

            run.metrics = [
                (
                    fail_count_metric(run.fail_counts[site]),
                    first_fail_metric(run.first_fails[site]),
                    self.latest_measurement[site],
                    run.runs[site],
                )
                for site in range(SITES)
            ]

            # The end flag wins over wait, and the stream stops after this
            # burst whether or not it waits.
            if descriptor["end"]:
                run.action = "end"
                break

            # A burst that follows at once also uses up the pending resume burst.
            if not descriptor["wait"]:
                run.action = "follow"
                run.next_burst = following
                pending = None
            else:
                run.winner = pick_winner(self.slots, current, run.metrics)
                if run.winner is None:
                    run.action = "none"
                    run.next_burst = following
                    pending = None
                else:
                    slot = self.slots[run.winner]
                    run.action = ACTION_NAMES[slot["action"]]
                    if slot["action"] == ACTION_SKIP:
                        run.next_burst = look_ahead["next"]
                        pending = None
                    elif slot["action"] == ACTION_JUMP:
                        run.next_burst = slot["target"]
                        pending = None
                    else:
                        run.next_burst = slot["target"]
                        pending = following
            run.pending_after = pending
            current = run.next_burst

        self.pass_vector = record.pass_vector
        return record


# Case files

def read_hex(path):
    entries = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//", 1)[0].strip()
        if not text:
            continue
        for token in text.split():
            if token.startswith("@"):
                raise ModelError(f"{path}: address records are not used in case files")
            entries.append(int(token.replace("_", ""), 16))
    return entries


def load_case(folder):
    folder = Path(folder)
    setup = []
    for entry in read_hex(folder / "setup.hex"):
        address = entry >> 64
        if address == 0xFFFF:
            break
        setup.append((address, entry & MASK64))
    fails = {}
    for entry in read_hex(folder / "fails.hex"):
        index = entry >> 4
        if index == 0xFFFF_FFFF:
            break
        fails[index] = entry & 0xF
    measurements = {}
    for entry in read_hex(folder / "meas.hex"):
        index = entry >> 24
        if index == 0xFFFF_FFFF:
            break
        site_test = (entry >> 16) & 0xFF
        measurements[index] = (site_test >> 6, site_test & 0x3F, entry & MASK16)
    stream = read_hex(folder / "expect_stream.hex")
    registers = []
    for entry in read_hex(folder / "expect_regs.hex"):
        address = entry >> 64
        if address == 0xFFFF:
            break
        registers.append((address, entry & MASK64))
    info = read_hex(folder / "info.hex")
    return setup, fails, measurements, stream, registers, info


def check_case(folder, rule_slots=16):
    """Replay one case folder through the model. Returns a list of mismatches."""
    setup, fails, measurements, stream, registers, info = load_case(folder)
    chip = Chip(rule_slots=rule_slots)
    chip.tester = RecordedTester(fails, measurements)
    ctrl = 0
    for address, data in setup:
        chip.spi_write(address, data)
        if address == REG_CTRL:
            ctrl = data
    chip.spi_write(REG_CTRL, ctrl | CTRL_START)
    run = chip.last_run

    problems = []
    if run.stream != stream:
        mismatch = next(
            (i for i, (got, want) in enumerate(zip(run.stream, stream)) if got != want),
            min(len(run.stream), len(stream)),
        )
        problems.append(f"stream differs from vector {mismatch} ({len(run.stream)} modelled, {len(stream)} expected)")
    if info[0] != len(stream):
        problems.append(f"info vector count {info[0]} but {len(stream)} vectors listed")
    if info[1] != run.pass_vector:
        problems.append(f"info pass 0x{info[1]:x} but model gives 0x{run.pass_vector:x}")
    stray = [i for i in list(fails) + list(measurements) if i >= len(run.stream)]
    if stray:
        problems.append(f"results listed past the last vector, first at {min(stray)}")
    for address, data in registers:
        got = chip.spi_read(address)
        if got != data:
            got_text = "unknown" if got is None else f"0x{got:016x}"
            problems.append(f"register 0x{address:04x}: model {got_text}, expected 0x{data:016x}")
    return problems


# Self-test

def selftest():
    failures = 0

    def check(name, got, want):
        nonlocal failures
        if got == want:
            print(f"selftest: {name}: ok")
        else:
            print(f"selftest: {name}: FAIL, got {got!r}, expected {want!r}")
            failures += 1

    # Pattern formula
    # Steps for b=3 l=5 h=1: 0x00300B, times 0x9E3779 is 0x331233, xor >> 12 gives 0x331102,
    # times 0x5BD1E9 is 0x131CD2, xor >> 11 gives 0x131EB1, top 0x03 ^ 0x13 ^ 0x1E ^ 0xB1 = 0xBF
    check("pattern vector b=3 l=5 h=1", pattern_vector(3, 5, 1), 0xBF13_1EB1)
    # Steps for b=255 l=2047 h=0: 0x0FFFFE, 0x53910E, 0x539437, 0x9FCD0F, 0x9FDEF6, top 0x48
    check("pattern vector b=255 l=2047 h=0", pattern_vector(255, 2047, 0), 0x489F_DEF6)
    check("burst read back from a vector", vector_burst(pattern_vector(0xA5, 17, 1)), 0xA5)

    # Line order
    plain = decode_descriptor(encode_descriptor(last_line=3, repeat=1))
    check("repeat 1 of four lines", list(iter_lines(plain)), [0, 1, 2, 3, 0, 1, 2, 3])
    nested = decode_descriptor(
        encode_descriptor(last_line=35, l1_start=1, l1_end=1, l1_count=1, l2_start=0, l2_end=1, l2_count=1)
    )
    check("nested loops, 100 lines", sum(1 for _ in iter_lines(nested)), 100)
    same = decode_descriptor(encode_descriptor(last_line=15, l1_count=1, l2_count=1))
    check("both loops on group 0, 64 lines", sum(1 for _ in iter_lines(same)), 64)
    beyond = decode_descriptor(encode_descriptor(last_line=10, l1_count=7, l2_start=1, l2_end=1, l2_count=7))
    check("loops beyond last_line", list(iter_lines(beyond)), list(range(11)))
    check("vector count of a single line", vector_count(decode_descriptor(0)), 2)

    # Parametric words
    lo, hi, _ = param_update(0, 0, 100)
    lo, hi, _ = param_update(lo, hi, 50)
    check(
        "min max sum after 100, 50",
        param_fields(lo, hi),
        {"minimum": 50, "maximum": 100, "sum": 150, "count": 2, "squares": 12500},
    )
    lo, hi = param_words(10, 20, 1000, 65534, 5000)
    lo, hi, first = param_update(lo, hi, 2)
    lo, hi, second = param_update(lo, hi, 30)
    check("saturation on the 65,535th", (first, second), (True, False))
    check(
        "sums stop, max goes on",
        param_fields(lo, hi),
        {"minimum": 2, "maximum": 30, "sum": 1002, "count": 65535, "squares": 5004},
    )
    preload = param_words(1000, 2500, 65530 * 2000, 65530, 65530 * 2000 * 2000)
    closed_lo, closed_hi, _ = param_saturate(*preload, 3000, 8)
    check(
        "closed form of 8 x 3000 from count 65,530",
        param_fields(closed_lo, closed_hi),
        {"minimum": 1000, "maximum": 3000, "sum": 131_075_000, "count": 65535, "squares": 262_165_000_000},
    )
    step_lo, step_hi = preload
    for _ in range(8):
        step_lo, step_hi, _ = param_update(step_lo, step_hi, 3000)
    check("closed form equals steps", (closed_lo, closed_hi), (step_lo, step_hi))

    # Rule compare
    ops = encode_ops(OP_GREATER, OP_LESS)
    slot = decode_slot(
        encode_slot(thr0=5, thr1=20, op=ops, site_mask=0b0101, enable=1, source=7, action=ACTION_JUMP, target=9)
    )
    hit = [(6, 19, 0, 0), (0, 0, 0, 0), (0, 0, 0, 0), (6, 19, 0, 0)]
    check("any masked site matches", slot_matches(slot, 7, hit), True)
    check("boundary is not greater", slot_matches(slot, 7, [(5, 19, 0, 0)] + hit[1:]), False)
    check("unmasked site is ignored", slot_matches(slot, 7, [(0, 0, 0, 0)] * 3 + [(6, 19, 0, 0)]), False)
    check("other source does not apply", slot_matches(slot, 8, hit), False)
    every = dict(slot, all=1)
    half = [(6, 19, 0, 0), (0, 0, 0, 0), (5, 19, 0, 0), (0, 0, 0, 0)]
    check("all needs every masked site", slot_matches(every, 7, half), False)

    # Metric saturation
    check("fail count saturates", fail_count_metric(70000), 65535)
    check("first fail saturates below none", (first_fail_metric(70000), first_fail_metric(65535)), (65534, 65534))
    check("first fail none", first_fail_metric(None), 65535)

    # Register view after reset
    chip = Chip(rule_slots=16)
    check("ID with 16 slots", chip.spi_read(REG_ID), 0x4154_5300_0001_0010)
    check("abort set after reset", chip.spi_read(REG_STATUS), STATUS_ABORT)
    chip.spi_write(REG_STATUS, STATUS_ABORT)
    check("abort cleared by W1C", chip.spi_read(REG_STATUS), 0)

    # Skip through the look-ahead burst
    chip.spi_write(REG_CTRL, CTRL_CLEAR)
    chip.spi_write(DESC_BASE + 1, encode_descriptor(wait=1, next=2))
    chip.spi_write(DESC_BASE + 2, encode_descriptor(next=3))
    chip.spi_write(DESC_BASE + 3, encode_descriptor(end=1, next=3))
    skip = encode_slot(thr0=0, op=encode_ops(OP_GREATER), site_mask=1, enable=1, source=1, action=ACTION_SKIP)
    chip.spi_write(REG_SLOT_LO, skip & MASK64)
    chip.spi_write(REG_SLOT_HI, skip >> 64)
    chip.spi_write(REG_SLOT_COMMIT, 0)

    class FailFirst:
        def fail(self, run, local):
            return 1 if run.burst == 1 and local == 1 else 0

        def measurement(self, run, local):
            return None

    chip.tester = FailFirst()
    chip.spi_write(REG_CTRL, CTRL_START | 1 << 8)
    check("skip passes over burst 2", [run.burst for run in chip.last_run.bursts], [1, 3])
    check("first fail of site 0", chip.last_run.bursts[0].metrics[0][1], 1)
    check("history of burst 1", chip.spi_read(HIST_BASE + 1), 1)
    check("pass vector", chip.spi_read(REG_STATUS) >> 12 & 0xF, 0b1110)

    # Reorder, then resume where the sequence would have gone
    chip = Chip(rule_slots=16)
    chip.spi_write(REG_CTRL, CTRL_CLEAR)
    chip.spi_write(DESC_BASE + 1, encode_descriptor(wait=1, next=2))
    chip.spi_write(DESC_BASE + 2, encode_descriptor(end=1, next=2))
    chip.spi_write(DESC_BASE + 5, encode_descriptor(next=6))
    chip.spi_write(DESC_BASE + 6, encode_descriptor(end=1, next=6))
    reorder = encode_slot(site_mask=1, enable=1, source=1, action=ACTION_REORDER, target=5)
    chip.spi_write(REG_SLOT_LO, reorder & MASK64)
    chip.spi_write(REG_SLOT_HI, reorder >> 64)
    chip.spi_write(REG_SLOT_COMMIT, 3)
    chip.tester = FailFirst()
    chip.spi_write(REG_CTRL, CTRL_START | 1 << 8)
    check("reorder runs 5, resumes at 2", [run.burst for run in chip.last_run.bursts], [1, 5, 2])
    check("vectors streamed", len(chip.last_run.stream), 6)

    if failures:
        print(f"selftest: {failures} check(s) FAILED")
        return 1
    print("selftest: all checks passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Foothill-ATS reference model")
    parser.add_argument("--selftest", action="store_true", help="run the hand-computed checks")
    parser.add_argument("--check", nargs="+", metavar="CASE", help="replay case folders and compare with their expected files")
    parser.add_argument("--rule-slots", type=int, default=16)
    arguments = parser.parse_args()

    status = 0
    if arguments.selftest:
        status |= selftest()
    for folder in arguments.check or []:
        problems = check_case(folder, arguments.rule_slots)
        for problem in problems:
            print(f"{folder}: {problem}")
        print(f"{folder}: {'FAIL' if problems else 'ok'}")
        status |= 1 if problems else 0
    if not arguments.selftest and not arguments.check:
        parser.print_help()
        return 2
    return status


if __name__ == "__main__":
    sys.exit(main())
