#!/usr/bin/env python3
import argparse
import filecmp
import math
import os
import random
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(os.path.dirname(HERE)))

from model import frames as fr                              # noqa: E402
from model import registers as reg                          # noqa: E402
from model import scenario as sc                            # noqa: E402
from model.jammer import Ambiguous, Model                   # noqa: E402
from model.timing import LATENCY_NS, NOMINAL_PERIOD_FS, SLOT_BITS  # noqa: E402

GENERATOR = "tests/cases/generate.py"
START_NS = 2600.0
KEY = reg.DEFAULT_KEY


# COMMAND HELPERS
def write(target, offset, value):
    return (reg.OPCODE_WRITE, reg.address(target, offset), value)


def read(target, offset):
    return (reg.OPCODE_READ, reg.address(target, offset), 0xDEADBEEF)


def matcher_writes(lane, index, offset, mask, value, enable=1):
    return [
        write(lane, reg.matcher(index, reg.MATCH_OFFSET), offset),
        write(lane, reg.matcher(index, reg.MATCH_MASK_HI), mask >> 32),
        write(lane, reg.matcher(index, reg.MATCH_MASK_LO), mask & 0xFFFFFFFF),
        write(lane, reg.matcher(index, reg.MATCH_VALUE_HI), value >> 32),
        write(lane, reg.matcher(index, reg.MATCH_VALUE_LO), value & 0xFFFFFFFF),
        write(lane, reg.matcher(index, reg.MATCH_ENABLE), enable),
    ]


def stage_writes(lane, index, and_select=0, or_select=0, threshold=1, action=0, next_stage=0):
    return [
        write(lane, reg.stage(index, reg.STAGE_AND), and_select),
        write(lane, reg.stage(index, reg.STAGE_OR), or_select),
        write(lane, reg.stage(index, reg.STAGE_THRESHOLD), threshold),
        write(lane, reg.stage(index, reg.STAGE_ACTION), action | next_stage << 4),
    ]


def byte_mask(offset, width=1):
    """Matcher mask and shift for window bytes offset to offset + width - 1."""
    mask = 0
    for index in range(offset, offset + width):
        mask |= 0xFF << (8 * (7 - index))
    return mask


def value_at(values):
    """Matcher value from a dict of window byte -> byte."""
    result = 0
    for index, byte in values.items():
        result |= byte << (8 * (7 - index))
    return result


def shadowed(commands):
    """Copy matchers 0 to 3 into matchers 4 to 11 and widen the stage selects to match.

    The lane has NUM_MATCHERS of 4 to 12 matchers. Writes to matchers that are not
    there do nothing, and copies hit exactly when their originals do, so every
    outcome is the same whatever NUM_MATCHERS is, while every matcher is in use.
    """
    selects = [reg.stage(index, register) for index in range(4)
               for register in (reg.STAGE_AND, reg.STAGE_OR)]
    result = []
    for opcode, address, value in commands:
        target, offset = address >> 12, address & 0xFFF
        if opcode == reg.OPCODE_WRITE and target < 4 and offset in selects:
            value = (value & 0xF) * 0x111
        result.append((opcode, address, value))
        if opcode == reg.OPCODE_WRITE and target < 4 and 0x100 <= offset < 0x120:
            for copy in (1, 2):
                result.append((opcode, reg.address(target, offset + 32 * copy), value))
    return result


def lane_readback(target):
    commands = [read(target, reg.COUNTER_ADDRESS[name]) for name in reg.COUNTERS]
    commands += [read(target, reg.STATUS), read(target, reg.CONTROL),
                 read(target, reg.TRUNCATE_LENGTH)]
    commands += [read(target, reg.matcher(index, reg.MATCH_HITS)) for index in range(4)]
    commands += [read(target, reg.stage(index, reg.STAGE_COUNT)) for index in range(4)]
    return commands


def top_readback():
    commands = [read(reg.TOP, reg.KEY), read(reg.TOP, reg.VERSION),
                read(reg.TOP, reg.DESKEW_STATUS)]
    for base in (reg.TEMPLATE_STATUS, reg.CFG_ACCEPTED, reg.CFG_REJECTED, reg.TEMPLATE_REFUSED):
        commands += [read(reg.TOP, base + index) for index in range(4)]
    return commands


def chunks(commands, size=15):
    """Split commands into frames, each ending with a harmless write so that it counts."""
    result = []
    for index in range(0, len(commands), size):
        part = list(commands[index:index + size])
        if not any(command[0] == reg.OPCODE_WRITE for command in part):
            part.append(write(5, 0x000, 0))
        result.append(part)
    return result


# RUN HELPERS
def configure(run, lane, commands, gap=sc.MIN_GAP, **options):
    last = None
    for part in chunks(commands, 16):
        last = lane.send(run.config(part, **options), gap)
    return last


def quiet_until(run, time):
    for lane in run.lanes:
        lane.idle_until(time)


def latest(run):
    return max(lane.now() for lane in run.lanes)


def readback(run, frames_figure=False, pause=400.0, reader=0, second=1):
    """Read every lane's registers and the top's, with no traffic on the lanes read."""
    quiet_until(run, latest(run) + pause)
    for target in range(4):
        if target == reader:
            continue
        for part in chunks(lane_readback(target)):
            arrival = run.lanes[reader].send(run.config(part), 12)
            if frames_figure:
                arrival.flags.add("frames_figure")
    for part in chunks(top_readback()):
        run.lanes[reader].send(run.config(part), 12)
    quiet_until(run, latest(run) + pause)
    for part in chunks(lane_readback(reader)):
        arrival = run.lanes[second].send(run.config(part), 12)
        if frames_figure:
            arrival.flags.add("frames_figure")
    quiet_until(run, latest(run) + 300.0)


def setup(run, per_lane, start=START_NS):
    """Program every lane from its own port, then leave time for the writes to land."""
    quiet_until(run, start)
    for lane in run.lanes:
        configure(run, lane, shadowed(per_lane(lane.index)))
    quiet_until(run, latest(run) + 300.0)


def template_bytes(lane, length, seed):
    rng = random.Random(seed)
    data = fr.header(0x02000000E000 + lane, 0x02000000E100 + lane, 0x0800)
    data += bytes(rng.randrange(256) for _ in range(length - len(data)))
    return data


def send_template(run, lane, length, seed, gap=sc.MIN_GAP, **options):
    template = template_bytes(lane.index, length, seed)
    frame = run.config(kind=reg.KIND_TEMPLATE, template=template, **options)
    return lane.send(frame, gap)


def build(name, builder, attempts=40):
    """Build a run, neutralizing frames whose outcome the model calls timing dependent."""
    overrides = {}
    for _ in range(attempts):
        run = builder(overrides)
        try:
            run.finish(run.end_ns)
            return run
        except Ambiguous as problem:
            if problem.frame is None:
                raise
            if problem.gap:
                overrides[problem.frame] = overrides.get(problem.frame, 0) + 4
            elif problem.frame in overrides:
                raise
            else:
                overrides[problem.frame] = "neutral"
    raise RuntimeError("%s: too many timing-dependent frames" % name)


class Traffic:
    """Frame sending with the gap overrides that build() hands back."""

    def __init__(self, run, overrides):
        self.run = run
        self.overrides = overrides
        self.group = 0

    def send(self, lane, length, explicit=b"", gap=sc.MIN_GAP, lane4=None, sync=0, flags=(),
             **options):
        override = self.overrides.get(self.run.next_id)
        if isinstance(override, int):
            gap += override
        if override == "neutral":
            explicit = body(lane.index, {})
        frame = self.run.frame(length, explicit, **options)
        arrival = lane.send(frame, gap, lane4, sync)
        arrival.flags.update(flags)
        return arrival

    def config(self, lane, commands, gap=sc.MIN_GAP, **options):
        override = self.overrides.get(self.run.next_id)
        if isinstance(override, int):
            gap += override
        return lane.send(self.run.config(commands, **options), gap)

    def together(self, length, marks=None, gap=sc.MIN_GAP, lane4=None, flags=(), **options):
        """One frame on every lane at the same time, as one lane-match group."""
        self.group += 1
        quiet_until(self.run, latest(self.run))
        arrivals = []
        for lane in self.run.lanes:
            explicit = body(lane.index, (marks(lane.index) if callable(marks) else marks) or {})
            arrivals.append(self.send(lane, length, explicit, gap, lane4, self.group, flags,
                                      **options))
        return arrivals


def body(lane, marks, source=0x020000000100):
    """Explicit frame bytes: a header, a zero class field and the given marks."""
    data = fr.header(0x020000000010 + lane, source + lane) + bytes(2)
    for offset, value in sorted(marks.items()):
        data = fr.place(data, offset, bytes(value))
    return data


# WORKLOAD
# Line rate on every lane at +-100 and +-50 ppm, with latency and output gaps checked
# on every start (R4, R8).
def workload(overrides):
    run = sc.Run("workload", rx_ppm=(100, -100, 50, -50), rx_phase_ps=(1300, 2100, 1750, 2450))
    run.flags |= sc.RUN_WORKLOAD_FIGURE
    rng = random.Random(11)

    def per_lane(index):
        commands = [write(index, reg.TRUNCATE_LENGTH, 128 + 64 * index)]
        for matcher in range(3):
            commands += matcher_writes(index, matcher, 14, byte_mask(0) | byte_mask(2),
                                       value_at({0: 0xA0 + matcher, 2: 0x5A}))
        commands += matcher_writes(index, 3, 15, byte_mask(0, 2), value_at({0: 0xA3, 1: 0x5A}))
        commands += stage_writes(index, 0, or_select=0b0001, action=reg.ACTION_DROP, next_stage=1)
        commands += stage_writes(index, 1, or_select=0b0010, action=reg.ACTION_TRUNCATE,
                                 next_stage=2)
        commands += stage_writes(index, 2, or_select=0b0100, threshold=2,
                                 action=reg.ACTION_DUPLICATE, next_stage=3)
        commands += stage_writes(index, 3, and_select=0b1001, or_select=0b0000,
                                 action=reg.ACTION_REPLACE, next_stage=0)
        commands += [write(index, reg.CONTROL, 1)]
        return commands

    quiet_until(run, START_NS)
    for lane in run.lanes:
        send_template(run, lane, 90 + 40 * lane.index, 100 + lane.index)
    setup(run, per_lane, latest(run) + 300.0)

    sizes = [64, 64, 64, 72, 128, 256, 512, 594, 1024, 1518]
    begin = latest(run)
    finish = begin + 10000.0
    for lane in run.lanes:
        lane.idle_until(begin)
        first_block = lane.chars // 8
        while lane.now() < finish:
            length = rng.choice(sizes)
            marker = rng.choice([0, 0, 0, 0, 0xA0, 0xA1, 0xA2, 0xA2, 0xA3, 0xA3])
            gap = rng.choice([9, 9, 10, 12, 12, 16, 24])
            sequence = rng.random() < 0.1
            frame_id = run.next_id
            if overrides.get(frame_id) == "neutral":
                marker = 0x00
            if isinstance(overrides.get(frame_id), int):
                gap += overrides[frame_id]
            explicit = fr.header(0x020000001000 + lane.index, 0x020000002000 + frame_id)
            second = rng.randrange(256)
            tail = 0x5A if rng.random() < 0.8 else 0x5B
            if marker == 0xA3:
                marker, second = 0xA0, 0xA3
            explicit += bytes([marker, second, tail])
            frame = run.frame(length, explicit, sequence=False)
            position = lane.start_position(gap)
            if sequence and position % 8 == 4:
                frame.sequence = True
            lane.send(frame, gap)
        run.window[lane.index] = (first_block, lane.chars // 8)
    readback(run, frames_figure=True)
    run.end_ns = latest(run) + 200.0
    return run


# ACTIONS
B0 = {14: [0xB0]}
B1 = {15: [0xB1]}
BOTH = {14: [0xB0], 15: [0xB1]}
C2 = {56: [0xC2] * 4}
P57 = {57: [0x57] * 3}


def reprogram(run, traffic, per_lane, pause=300.0):
    quiet_until(run, latest(run) + 150.0)
    for lane in run.lanes:
        for part in chunks(shadowed(per_lane(lane.index)), 16):
            traffic.config(lane, part)
    quiet_until(run, latest(run) + pause)


def sequencer_reads(run, traffic):
    """Read every lane's stage and occurrence counts while the lanes are quiet."""
    quiet_until(run, latest(run) + 300.0)
    for target in (1, 2, 3):
        commands = [read(target, reg.STATUS)]
        commands += [read(target, reg.stage(index, reg.STAGE_COUNT)) for index in range(4)]
        traffic.config(run.lanes[0], commands + [write(5, 0, 0)], 12)
    quiet_until(run, latest(run) + 200.0)
    commands = [read(0, reg.STATUS)]
    commands += [read(0, reg.stage(index, reg.STAGE_COUNT)) for index in range(4)]
    traffic.config(run.lanes[1], commands + [write(5, 0, 0)], 12)
    quiet_until(run, latest(run) + 300.0)


def actions(overrides):
    run = sc.Run("actions", rx_ppm=(20, -20, 60, -60), rx_phase_ps=(1500, 1800, 2200, 2400))
    traffic = Traffic(run, overrides)

    def base(index):
        commands = [write(index, reg.TRUNCATE_LENGTH, 100)]
        commands += matcher_writes(index, 0, 14, byte_mask(0), value_at({0: 0xB0}))
        commands += matcher_writes(index, 1, 15, byte_mask(0), value_at({0: 0xB1}))
        commands += matcher_writes(index, 2, 56, byte_mask(0, 4),
                                   value_at({0: 0xC2, 1: 0xC2, 2: 0xC2, 3: 0xC2}))
        commands += matcher_writes(index, 3, 57, byte_mask(0, 3),
                                   value_at({0: 0x57, 1: 0x57, 2: 0x57}))
        commands += stage_writes(index, 0, or_select=0b0001, action=reg.ACTION_DROP)
        commands += [write(index, reg.CONTROL, 1)]
        return commands

    quiet_until(run, START_NS)
    for lane in run.lanes:
        send_template(run, lane, 300, 200 + lane.index)
    setup(run, base, latest(run) + 300.0)

    # drop
    traffic.together(64, B0)
    traffic.together(64)
    traffic.together(300, B0, lane4=True)
    traffic.together(1518, B0)
    traffic.together(128, lane4=True)
    traffic.together(72, B0, gap=20)
    traffic.together(90)

    # truncate, and the 64-byte floor of TRUNCATE_LENGTH
    reprogram(run, traffic, lambda index: [
        write(index, reg.stage(0, reg.STAGE_ACTION), reg.ACTION_TRUNCATE)])
    traffic.together(100, B0)
    traffic.together(101, B0)
    traffic.together(64, B0, lane4=True)
    traffic.together(1518, B0)
    traffic.together(200)
    reprogram(run, traffic, lambda index: [write(index, reg.TRUNCATE_LENGTH, 0xFFFF0000 | 10)])
    traffic.together(65, B0)
    traffic.together(64, B0)
    traffic.together(700, B0, lane4=True)

    # duplicate, with minimum-gap frames falling inside the copy (R8)
    reprogram(run, traffic, lambda index: [
        write(index, reg.stage(0, reg.STAGE_ACTION), reg.ACTION_DUPLICATE)])
    traffic.together(200, B0)
    for _ in range(5):
        traffic.together(64)
    traffic.together(2052, B0, gap=400)
    traffic.together(2053, B0, gap=2000)
    traffic.together(64, B0, gap=800, lane4=True)
    traffic.together(300, gap=800)

    # replace, with minimum-gap frames falling inside the template (R8)
    reprogram(run, traffic, lambda index: [
        write(index, reg.stage(0, reg.STAGE_ACTION), reg.ACTION_REPLACE)])
    traffic.together(64, B0)
    for _ in range(5):
        traffic.together(64)
    traffic.together(1518, B0, gap=400)
    traffic.together(80, gap=400)
    traffic.together(400, B0, gap=400, lane4=True)

    # sequencer: AND and OR selects, thresholds, next stages
    def sequencer(index):
        commands = [write(index, reg.TRUNCATE_LENGTH, 100)]
        commands += stage_writes(index, 0, and_select=0b0011, threshold=2,
                                 action=reg.ACTION_DROP, next_stage=1)
        commands += stage_writes(index, 1, or_select=0b1100, threshold=0,
                                 action=reg.ACTION_TRUNCATE, next_stage=2)
        commands += stage_writes(index, 2, or_select=0b0001, threshold=3,
                                 action=reg.ACTION_DUPLICATE, next_stage=3)
        commands += stage_writes(index, 3, and_select=0b0010, action=5, next_stage=0)
        commands += [write(index, reg.CONTROL, 3)]
        return commands

    reprogram(run, traffic, sequencer)
    traffic.together(64, BOTH)
    traffic.together(200, B0)
    traffic.together(200, BOTH)
    traffic.together(200, B0)
    traffic.together(200, C2)
    traffic.together(300, B0)
    traffic.together(300, B0)
    sequencer_reads(run, traffic)
    traffic.together(300, B0)
    traffic.together(100, B1, gap=500)
    traffic.together(65, P57, gap=200)
    traffic.together(64, P57)
    traffic.together(64, BOTH)
    sequencer_reads(run, traffic)

    # jam enable clear: every frame passes and the sequencer holds
    reprogram(run, traffic, lambda index: [write(index, reg.CONTROL, 0)])
    traffic.together(64, BOTH)
    traffic.together(64, BOTH)
    traffic.together(200, C2)
    sequencer_reads(run, traffic)
    reprogram(run, traffic, lambda index: [write(index, reg.CONTROL, 1)])
    traffic.together(64, BOTH)
    sequencer_reads(run, traffic)
    reprogram(run, traffic, lambda index: [write(index, reg.CONTROL, 3)])
    sequencer_reads(run, traffic)

    # AND selects of two matchers on every stage, each met only where the OR select of the
    # same matchers would already fire, and a last stage with no select that never fires
    def and_selects(index):
        commands = stage_writes(index, 0, and_select=0b0011, action=reg.ACTION_DROP,
                                next_stage=1)
        commands += stage_writes(index, 1, and_select=0b0101, action=reg.ACTION_TRUNCATE,
                                 next_stage=2)
        commands += stage_writes(index, 2, and_select=0b1010, action=reg.ACTION_DROP,
                                 next_stage=3)
        commands += stage_writes(index, 3, action=reg.ACTION_DROP)
        return commands + [write(index, reg.CONTROL, 3)]

    reprogram(run, traffic, and_selects)
    for marks in (B0, B1, BOTH, B0, C2, {**B0, **C2}, B1, P57, {**B1, **P57}, {**BOTH, **C2}):
        traffic.together(200, marks)
    sequencer_reads(run, traffic)

    # matcher limits: offset 129 never hits, a disabled matcher never hits, and offset 128
    # needs 136 bytes
    def limits(index):
        commands = matcher_writes(index, 0, 129, 0, 0)
        commands += matcher_writes(index, 1, 0, 0, 0, enable=0)
        commands += matcher_writes(index, 2, 128, 0, 0)
        commands += stage_writes(index, 0, or_select=0b0111, action=reg.ACTION_DROP)
        return commands + [write(index, reg.CONTROL, 3)]

    reprogram(run, traffic, limits)
    traffic.together(1518)
    traffic.together(135)
    traffic.together(136)
    traffic.together(137, lane4=True)
    # The read-back before the case holds the COPY_CANCELLED read that the counting rule moves.
    first_id = run.next_id
    readback(run)
    run.spans.append(("capture limits read-back", [0, 1], first_id, run.next_id - 1))
    duplicates_inside_copy(run, traffic)
    run.end_ns = latest(run) + 200.0
    return run


# A duplicate whose start falls inside the copy of the frame before it is dropped at its start, and
# its own copy counts in neither DUPLICATED nor COPY_CANCELLED. One lane duplicates every frame.
# Each pair is a 273-byte frame and a second frame whose start is asked for 60 + 5k ns after the
# first one's, or at the minimum gap behind it where that comes later. The copy of the first frame
# is read from about 160 to 250 ns after its start, so the later second frames are decided while it
# is read and the rest before. Release 1.4 counts the first kind in COPY_CANCELLED.
INSIDE_COPY_LANE = 2
INSIDE_COPY_PAIRS = [(87, step) for step in range(20)] + [(2100, step) for step in range(6)]


def duplicates_inside_copy(run, traffic):
    lane = run.lanes[INSIDE_COPY_LANE]
    first_id = run.next_id
    commands = matcher_writes(lane.index, 0, 0, 0, 0)
    commands += stage_writes(lane.index, 0, or_select=0b0001, action=reg.ACTION_DUPLICATE)
    for part in chunks(shadowed(commands + [write(lane.index, reg.CONTROL, 3)]), 16):
        traffic.config(lane, part)
    quiet_until(run, latest(run) + 300.0)
    spacing = {}
    for length, step in INSIDE_COPY_PAIRS:
        first = traffic.send(lane, 273, body(lane.index, {}), gap=12)
        position = lane.start_position(sc.MIN_GAP)
        while lane.char_time(position) < first.t_start + 60.0 + 5.0 * step:
            position += 4
        second = traffic.send(lane, length, body(lane.index, {}), gap=position - lane.chars,
                              flags=("inside_copy",))
        spacing.setdefault(length, []).append(second.t_start - first.t_start)
        lane.idle_until(first.t_start + 300.0)
    for length, starts in spacing.items():
        run.notes.append("inside copy: %d-byte second frames %s ns after the first"
                         % (length, " ".join("%.1f" % start for start in starts)))
    run.spans.append(("duplicates inside a copy", [lane.index], first_id, run.next_id - 1))
    readback(run)


# CONFIGURATION
def every_lane_register(target):
    commands = [read(target, reg.CONTROL), read(target, reg.TRUNCATE_LENGTH)]
    for index in range(4):
        for offset in (reg.MATCH_OFFSET, reg.MATCH_MASK_LO, reg.MATCH_MASK_HI,
                       reg.MATCH_VALUE_LO, reg.MATCH_VALUE_HI, reg.MATCH_ENABLE):
            commands.append(read(target, reg.matcher(index, offset)))
    for index in range(4):
        for offset in (reg.STAGE_AND, reg.STAGE_OR, reg.STAGE_THRESHOLD, reg.STAGE_ACTION):
            commands.append(read(target, reg.stage(index, offset)))
    return commands


def pattern_writes(target, seed):
    rng = random.Random(seed)
    commands = [write(target, reg.TRUNCATE_LENGTH, rng.randrange(64, 4096))]
    for index in range(4):
        commands.append(write(target, reg.matcher(index, reg.MATCH_OFFSET), rng.randrange(129)))
        for offset in (reg.MATCH_MASK_LO, reg.MATCH_MASK_HI, reg.MATCH_VALUE_LO,
                       reg.MATCH_VALUE_HI):
            commands.append(write(target, reg.matcher(index, offset), rng.getrandbits(32)))
        commands.append(write(target, reg.matcher(index, reg.MATCH_ENABLE), rng.randrange(2)))
    for index in range(4):
        commands.append(write(target, reg.stage(index, reg.STAGE_AND), rng.randrange(16)))
        commands.append(write(target, reg.stage(index, reg.STAGE_OR), rng.randrange(16)))
        commands.append(write(target, reg.stage(index, reg.STAGE_THRESHOLD),
                              rng.randrange(65536)))
        commands.append(write(target, reg.stage(index, reg.STAGE_ACTION),
                              rng.randrange(8) | rng.randrange(4) << 4))
    return commands


UNMAPPED_LANE = [0x003, 0x00F, 0x021, 0x0FF, 0x107, 0x11F, 0x205, 0x207, 0x220, 0x3FF, 0xFFF]
UNMAPPED_TOP = [0x004, 0x00F, 0x014, 0x01F, 0x02C, 0x02F, 0x031, 0x100, 0xFFF]


def config(overrides):
    run = sc.Run("config", rx_ppm=(-30, 30, -80, 80), rx_phase_ps=(2000, 1500, 2600, 1800))
    traffic = Traffic(run, overrides)
    quiet_until(run, START_NS)

    # defaults, read from another lane than the one read
    for target in range(4):
        reader = run.lanes[(target + 1) % 4]
        for part in chunks(every_lane_register(target) + lane_readback(target)):
            traffic.config(reader, part, 12)
    quiet_until(run, latest(run) + 300.0)
    for part in chunks(top_readback() + [read(reg.TOP, offset) for offset in (
            reg.TIME_HI, reg.TEMPLATE_STATUS)]):
        traffic.config(run.lanes[2], part, 12)
    reads = [read(target, offset) for target in range(4) for offset in UNMAPPED_LANE]
    reads += [read(reg.TOP, offset) for offset in UNMAPPED_TOP]
    reads += [read(target, 0x010) for target in (5, 9, 15)]
    for part in chunks(reads):
        traffic.config(run.lanes[3], part, 12)
    quiet_until(run, latest(run) + 300.0)

    # every writable lane register, written from another lane and read back
    for target in range(4):
        writer = run.lanes[(target + 2) % 4]
        for part in chunks(pattern_writes(target, 40 + target), 16):
            traffic.config(writer, part, 12)
    quiet_until(run, latest(run) + 300.0)
    for target in range(4):
        for part in chunks(every_lane_register(target)):
            traffic.config(run.lanes[(target + 1) % 4], part, 12)
    quiet_until(run, latest(run) + 300.0)

    # writes to nothing change nothing, writes to read-only registers are ignored
    junk = [write(target, offset, 0xFFFFFFFF) for target in range(4)
            for offset in (0x0FF, 0x107, 0x205, 0x3FF, reg.STATUS, reg.COUNTER_ADDRESS["FRAMES"])]
    junk += [write(reg.TOP, offset, 0xFFFFFFFF) for offset in (reg.VERSION, 0x0FF, 0x031,
                                                               reg.DESKEW_STATUS)]
    junk += [write(target, 0x000, 0xFFFFFFFF) for target in (5, 8, 15)]
    for part in chunks(junk, 16):
        traffic.config(run.lanes[0], part, 12)
    quiet_until(run, latest(run) + 300.0)
    for target in range(4):
        for part in chunks(every_lane_register(target)[:14] + [read(reg.TOP, reg.VERSION),
                                                                read(reg.TOP, reg.KEY)]):
            traffic.config(run.lanes[(target + 1) % 4], part, 12)
    quiet_until(run, latest(run) + 300.0)

    # a read returns the value before a write of the same frame
    traffic.config(run.lanes[1], [
        write(2, reg.TRUNCATE_LENGTH, 0x123), read(2, reg.TRUNCATE_LENGTH),
        write(2, reg.TRUNCATE_LENGTH, 0x456), read(2, reg.TRUNCATE_LENGTH)])
    quiet_until(run, latest(run) + 300.0)
    traffic.config(run.lanes[3], [read(2, reg.TRUNCATE_LENGTH), write(5, 0, 0)])
    quiet_until(run, latest(run) + 300.0)

    # bad FCS: reads return data, writes are dropped and the frame is counted
    traffic.config(run.lanes[2], [read(1, reg.TRUNCATE_LENGTH), write(1, reg.TRUNCATE_LENGTH, 77),
                                  read(reg.TOP, reg.VERSION)], bad_fcs=True)
    quiet_until(run, latest(run) + 300.0)

    # a command that runs into the FCS, and a seventeenth command, are ignored
    explicit = fr.config_bytes([write(5, 0, 0)] * 3 + [read(3, reg.TRUNCATE_LENGTH)])
    explicit = explicit + bytes([reg.OPCODE_WRITE, 0x30, 0x01, 0])
    traffic.send(run.lanes[0], 64, explicit)
    commands = [write(5, 0, 0)] * 16 + [write(3, reg.CONTROL, 1)]
    traffic.config(run.lanes[1], commands)
    traffic.config(run.lanes[2], [write(0, reg.matcher(0, reg.MATCH_VALUE_LO), index)
                                  for index in range(16)])
    quiet_until(run, latest(run) + 300.0)
    traffic.config(run.lanes[1], [read(3, reg.TRUNCATE_LENGTH), read(3, reg.CONTROL),
                                  read(0, reg.matcher(0, reg.MATCH_VALUE_LO)), write(5, 0, 0)])
    quiet_until(run, latest(run) + 300.0)

    # a new key: frames with the old key do nothing, other kinds do nothing
    new_key = 0x13579BDF
    traffic.config(run.lanes[3], [write(reg.TOP, reg.KEY, new_key)])
    quiet_until(run, latest(run) + 300.0)
    traffic.config(run.lanes[0], [read(reg.TOP, reg.KEY), write(2, reg.CONTROL, 1)])
    traffic.config(run.lanes[0], [read(reg.TOP, reg.KEY), write(2, reg.TRUNCATE_LENGTH, 500)],
                   key=new_key)
    traffic.config(run.lanes[1], [read(reg.TOP, reg.KEY), write(2, reg.CONTROL, 1)],
                   key=new_key, kind=0x03)
    traffic.config(run.lanes[2], [read(reg.TOP, reg.KEY)], key=new_key, bad_fcs=True)
    quiet_until(run, latest(run) + 300.0)
    traffic.config(run.lanes[3], [read(2, reg.CONTROL), read(2, reg.TRUNCATE_LENGTH),
                                  write(reg.TOP, reg.KEY, KEY)], key=new_key)
    quiet_until(run, latest(run) + 300.0)

    # two lanes write one register, the later or higher lane's value stays
    quiet_until(run, latest(run))
    traffic.config(run.lanes[0], [write(3, reg.matcher(1, reg.MATCH_VALUE_HI), 0x1111)])
    traffic.config(run.lanes[1], [write(3, reg.matcher(1, reg.MATCH_VALUE_HI), 0x2222)],
                   pad_to=80)
    quiet_until(run, latest(run) + 300.0)
    traffic.config(run.lanes[2], [read(3, reg.matcher(1, reg.MATCH_VALUE_HI)), write(5, 0, 0)])
    quiet_until(run, latest(run) + 300.0)

    # configuration frames at lane 4, behind an ordered set, and never jammed
    def jam_all(index):
        commands = matcher_writes(index, 0, 0, 0, 0)
        commands += stage_writes(index, 0, or_select=1, action=reg.ACTION_DROP)
        return commands + [write(index, reg.CONTROL, 1)]

    for lane in run.lanes:
        traffic.config(lane, jam_all(lane.index))
    quiet_until(run, latest(run) + 300.0)
    for lane in run.lanes:
        traffic.send(lane, 64, body(lane.index, {}))
        frame = run.config([read((lane.index + 1) % 4, reg.CONTROL), write(5, 0, 0)],
                           sequence=True)
        lane.send(frame, 12, lane4=True)
        traffic.config(lane, [read((lane.index + 2) % 4, reg.CONTROL), write(5, 0, 0)], 12)
    quiet_until(run, latest(run) + 300.0)
    for lane in run.lanes:
        traffic.config(lane, [write(lane.index, reg.CONTROL, 0)])

    # a receive clock that stops for 1.5 us: its estimate is not valid meanwhile
    quiet_until(run, latest(run) + 300.0)
    resume = run.lanes[2].stall(latest(run), 1500.0)
    run.lanes[0].idle_until(resume - 900.0)
    traffic.config(run.lanes[0], [read(reg.TOP, reg.DESKEW_STATUS), read(2, reg.STATUS),
                                  read(1, reg.STATUS), write(5, 0, 0)])
    quiet_until(run, resume + 800.0)
    traffic.config(run.lanes[3], [read(reg.TOP, reg.DESKEW_STATUS), read(2, reg.STATUS),
                                  write(5, 0, 0)])

    # the timestamp: set in-band while other lanes carry frames about to leave (C1)
    quiet_until(run, latest(run) + 300.0)
    for part in range(3):
        for lane in run.lanes[1:]:
            traffic.send(lane, 512, body(lane.index, {}))
    when = run.lanes[1].arrivals[-2].t_start + 40.0
    run.lanes[0].idle_until(when)
    traffic.config(run.lanes[0], [write(reg.TOP, reg.TIME_HI, 0x0000BEEF),
                                  write(reg.TOP, reg.TIME_LO, 0x40000000)])
    for part in range(3):
        for lane in run.lanes[1:]:
            traffic.send(lane, 512, body(lane.index, {}))
    quiet_until(run, latest(run) + 500.0)
    traffic.config(run.lanes[2], [read(reg.TOP, reg.TIME_HI), read(reg.TOP, reg.TIME_LO),
                                  read(reg.TOP, reg.TIME_HI), write(5, 0, 0)])
    quiet_until(run, latest(run) + 300.0)
    threshold_clear(run, traffic)
    readback(run)
    clock_stop_in_duplicate(run, traffic)
    run.end_ns = latest(run) + 200.0
    return run


# A receive clock that stops inside a duplicated frame after its decision and returns 300 ns later,
# with the word stream going on where it stopped. The frame is cut: it leaves the bytes that reached
# the lane before the stop, closed by an error block, counts in CUT, and its copy is cancelled and
# counted. The rest of it arrives after the return and is discarded. Twelve plain frames follow at
# a gap of 12 once the estimate is valid again and must leave at their latency. The lanes duplicate
# frames whose byte 0 has bit 1 set, and each lane's clock gives no edge from its own point in the
# frame on, counted from the start. Lane 2 is left out, since its one clock stop of the run is used.
STOP_CASE = {3: 71.0, 0: 93.0, 1: 136.0}
STOP_MASK = 0x02 << 56


def clock_stop_in_duplicate(run, traffic):
    first_id = run.next_id

    def duplicate_on_bit(index):
        commands = matcher_writes(index, 0, 0, STOP_MASK, STOP_MASK)
        commands += stage_writes(index, 0, or_select=0b0001, action=reg.ACTION_DUPLICATE)
        return shadowed(commands + [write(index, reg.CONTROL, 3)])

    quiet_until(run, latest(run) + 150.0)
    for index in STOP_CASE:
        for part in chunks(duplicate_on_bit(index), 16):
            traffic.config(run.lanes[index], part)
    quiet_until(run, latest(run) + 300.0)
    for index, after in STOP_CASE.items():
        lane = run.lanes[index]
        start = lane.start_position(12)
        lane.stall(lane.char_time(start) + after, 300.0)
        traffic.send(lane, 1495, body(index, {}), gap=12)
        for _ in range(12):
            traffic.send(lane, 100, body(index, {0: [0x00]}), gap=12)
    run.spans.append(("clock stop in a duplicate", sorted(STOP_CASE), first_id, run.next_id - 1))
    readback(run, reader=2, second=3)


# A threshold write clears its stage's count in the cycle of the write (release 1.4). Lane 1 lowers
# stage 0's threshold from 5 to 2 at a count of 3, and lane 3 raises it from 2 to 3 at a count of 1.
# Writes of the stage's other fields and of stage 1's threshold come first and leave both counts. Each
# lane reads its own count and sends as many frames that meet the stage as the new threshold, and only
# the last is dropped. Release 1.3 drops an earlier one, so it fails on the first frame that differs
# in each lane.
THRESHOLD_CASE = {1: (5, 3, 2), 3: (2, 1, 3)}   # old threshold, count at the write, new threshold
THRESHOLD_MARK = {14: [0xA7]}


def threshold_clear(run, traffic):
    first = run.next_id

    def on_case_lanes(commands):
        for index in THRESHOLD_CASE:
            for part in chunks(commands(index), 16):
                traffic.config(run.lanes[index], part)
        quiet_until(run, latest(run) + 150.0)

    def count_stage(index):
        commands = matcher_writes(index, 0, 14, byte_mask(0), value_at({0: 0xA7}))
        commands += stage_writes(index, 0, or_select=0b0001, threshold=THRESHOLD_CASE[index][0],
                                 action=reg.ACTION_DROP)
        return shadowed(commands + [write(index, reg.CONTROL, 3)])

    def meeting_frames(count):
        for index in THRESHOLD_CASE:
            lane = run.lanes[index]
            for _ in range(THRESHOLD_CASE[index][count]):
                traffic.send(lane, 100, body(index, THRESHOLD_MARK))
            traffic.send(lane, 64, body(index, {}))
        quiet_until(run, latest(run) + 150.0)

    def count_read(index):
        return read(index, reg.stage(0, reg.STAGE_COUNT))

    # count, then the other fields and another stage's threshold, then the threshold
    on_case_lanes(count_stage)
    meeting_frames(1)
    on_case_lanes(lambda index: shadowed([
        write(index, reg.stage(0, reg.STAGE_AND), 0),
        write(index, reg.stage(0, reg.STAGE_OR), 0b0001),
        write(index, reg.stage(0, reg.STAGE_ACTION), reg.ACTION_DROP),
        write(index, reg.stage(1, reg.STAGE_THRESHOLD), 7)]))
    on_case_lanes(lambda index: [
        count_read(index), write(index, reg.stage(0, reg.STAGE_THRESHOLD), THRESHOLD_CASE[index][2])])
    on_case_lanes(lambda index: [count_read(index), write(5, 0, 0)])

    # counted again from zero, then a restart with the jam off, so that both releases end alike
    meeting_frames(2)
    on_case_lanes(lambda index: [count_read(index), write(index, reg.CONTROL, 2)])
    run.spans.append(("threshold case", sorted(THRESHOLD_CASE), first, run.next_id - 1))


# QUEUE LIMITS
# Plain registers of a lane that no traffic changes, and their values in both cases.
def held_registers(target):
    offsets = [reg.TRUNCATE_LENGTH]
    for index in range(4):
        offsets += [reg.matcher(index, offset) for offset in (
            reg.MATCH_OFFSET, reg.MATCH_MASK_LO, reg.MATCH_MASK_HI, reg.MATCH_VALUE_LO,
            reg.MATCH_VALUE_HI)]
    offsets += [reg.stage(index, reg.STAGE_THRESHOLD) for index in range(4)]
    return offsets


def held_value(offset, seed):
    value = random.Random(seed * 4096 + offset).getrandbits(32) & reg.lane_write_masks()[offset]
    if offset in [reg.matcher(index, reg.MATCH_OFFSET) for index in range(4)]:
        value %= reg.WINDOW_OFFSET_MAX + 1
    return value


# Every lane reads lane 2's registers at line rate, two frames of 16 reads each. The bus
# serves one read a cycle, so reads wait in every lane's read queue, and lane 1's queue,
# empty since reset, passes all 16 entries with most reads served several cycles after
# their push.
def read_queue_wrap(overrides):
    run = sc.Run("read_queue_wrap", rx_ppm=(-30, 30, -80, 80),
                 rx_phase_ps=(2000, 1500, 2600, 1800))
    traffic = Traffic(run, overrides)
    target = 2
    offsets = held_registers(target)
    quiet_until(run, START_NS)
    traffic.config(run.lanes[target], [write(target, offset, held_value(offset, 1))
                                       for offset in offsets[:16]])
    traffic.config(run.lanes[target], [write(target, offset, held_value(offset, 1))
                                       for offset in offsets[16:]])
    quiet_until(run, latest(run) + 300.0)

    for round in range(2):
        for lane in run.lanes:
            first = 4 * lane.index + 7 * round
            reads = [read(target, offsets[(first + index) % len(offsets)]) for index in range(16)]
            traffic.config(lane, reads)
    readback(run)
    run.end_ns = latest(run) + 200.0
    return run


# Lanes 0 to 2 each commit 16 writes to lane 1, to addresses that hold no register, and
# lane 3 commits 16 writes to lane 1 just after them. Writes to one lane go one a cycle,
# lowest lane first, so lane 3's queue stays full for the 48 writes ahead of it. Its next
# frame carries 16 writes to the same registers and arrives while the queue is still full,
# so that frame overflows, commits nothing and counts in CFG_REJECTED.
OVERFLOW_MARGIN_NS = 10.0


def write_overflow(overrides):
    run = sc.Run("write_overflow", rx_ppm=(20, -20, 40, -40),
                 rx_phase_ps=(1400, 1900, 2300, 2700))
    traffic = Traffic(run, overrides)
    target = 1
    offsets = held_registers(target)[:16]
    quiet_until(run, START_NS)
    blockers = []
    for lane, nowhere in zip(run.lanes[:3], (0x0FF, 0x3FF, 0xFFF)):
        blockers.append(traffic.config(lane, [write(target, nowhere, index)
                                              for index in range(16)]))

    # Lane 3 commits after every blocker, so no write of its own goes before theirs.
    writer = run.lanes[3]
    writer.idle_until(START_NS + 10.0)
    kept = traffic.config(writer, [write(target, offset, held_value(offset, 2))
                                   for offset in offsets])
    refused = traffic.config(writer, [write(target, offset, held_value(offset, 3))
                                      for offset in offsets])
    refused.flags.add("write_overflow")
    first_write = refused.byte_done(reg.COMMAND_START + 15)
    queue_full_until = min(blocker.t_end for blocker in blockers) + 48.0
    assert kept.t_end > max(blocker.t_end for blocker in blockers) + 2.0
    assert first_write + OVERFLOW_MARGIN_NS < queue_full_until, (first_write, queue_full_until)

    # the queue is free again for a frame after the others' writes
    quiet_until(run, latest(run) + 300.0)
    traffic.config(writer, [write(target, reg.stage(0, reg.STAGE_THRESHOLD), 0x55)])
    quiet_until(run, latest(run) + 300.0)
    reader = run.lanes[0]
    traffic.config(reader, [read(target, offset) for offset in offsets], 12)
    traffic.config(reader, [read(target, offset) for offset in held_registers(target)[16:]], 12)
    readback(run)
    run.end_ns = latest(run) + 200.0
    return run


# ERRORS
def frame_block(lane, length, gap, byte):
    """Block of the lane's stream that will hold a frame byte, for a frame sent next."""
    start = lane.start_position(gap)
    return (start + 8 + byte) // 8


def errors(overrides):
    run = sc.Run("errors", rx_ppm=(50, -50, 0, 90), rx_phase_ps=(1700, 2300, 1400, 2000))
    traffic = Traffic(run, overrides)

    def base(index):
        commands = [write(index, reg.TRUNCATE_LENGTH, 64)]
        commands += matcher_writes(index, 0, 14, byte_mask(0), value_at({0: 0xD1}))
        commands += matcher_writes(index, 1, 14, byte_mask(0), value_at({0: 0xD2}))
        commands += matcher_writes(index, 2, 14, byte_mask(0), value_at({0: 0xD3}))
        commands += stage_writes(index, 0, or_select=0b0001, action=reg.ACTION_TRUNCATE)
        commands += stage_writes(index, 1, or_select=0b0010, action=reg.ACTION_DUPLICATE)
        commands += stage_writes(index, 2, or_select=0b0100, action=reg.ACTION_REPLACE)
        return commands + [write(index, reg.CONTROL, 1)]

    truncate = {14: [0xD1]}
    duplicate = {14: [0xD2]}
    replace = {14: [0xD3]}

    def stage_to(stage):
        return lambda index: [
            write(index, reg.stage(0, reg.STAGE_OR), 1 << stage),
            write(index, reg.stage(0, reg.STAGE_ACTION),
                  [reg.ACTION_TRUNCATE, reg.ACTION_DUPLICATE, reg.ACTION_REPLACE][stage])]

    quiet_until(run, START_NS)
    for lane in run.lanes:
        send_template(run, lane, 200, 300 + lane.index)
    setup(run, base, latest(run) + 300.0)

    # bad FCS passes with an inverted FCS, and a bad-FCS truncate keeps a good FCS (R3)
    traffic.together(64, bad_fcs=True)
    traffic.together(1518, bad_fcs=True, lane4=True)
    traffic.together(1518, truncate, bad_fcs=True)
    traffic.together(300, truncate)

    # single block errors: a bad sync header and a bad block type inside frames, and one between
    for lane in run.lanes:
        lane.idle_until(latest(run) + 100.0)
        lane.bad_header(frame_block(lane, 400, sc.MIN_GAP, 200))
        traffic.send(lane, 400, body(lane.index, {}))
        traffic.send(lane, 100, body(lane.index, {}), lane4=True)
        lane.bad_type(frame_block(lane, 600, sc.MIN_GAP, 300))
        traffic.send(lane, 600, body(lane.index, {}), lane4=True)
        traffic.send(lane, 100, body(lane.index, {}), lane4=False)
        lane.idle(200)
        lane.align_block()
        lane.bad_header(lane.chars // 8 + 3)
        lane.bad_type(lane.chars // 8 + 10)
        lane.idle(200)
        traffic.send(lane, 300, body(lane.index, {}))
    quiet_until(run, latest(run) + 300.0)

    # oversize frames are cut at 9,216 bytes on lanes 0 and 1, while lanes 2 and 3
    # replace a jumbo frame (R3)
    reprogram(run, traffic, stage_to(2))
    quiet_until(run, latest(run))
    for lane in run.lanes:
        if lane.index < 2:
            traffic.send(lane, 9300, body(lane.index, {}))
        else:
            traffic.send(lane, 9000, body(lane.index, replace))
    traffic.together(128, gap=40)

    # jumbo duplicate (copy cancelled) and a bad-FCS duplicate (C4)
    reprogram(run, traffic, stage_to(1))
    traffic.together(2200, duplicate)
    traffic.together(200, duplicate, bad_fcs=True, gap=400)
    traffic.together(100, gap=400)

    # loss of lock in the middle of a frame, plain on lanes 0 and 2 and under a duplicate
    # on lanes 1 and 3 (R3, C4)
    # Block lock's windows count from the lock taken at start-up, which release 1.5's lane takes before the
    # core reset ends, so the bad header that loses lock can fall at another block: the span marks where the
    # transmit words of the two releases part.
    quiet_until(run, latest(run) + 100.0)
    first_id = run.next_id
    for lane in run.lanes:
        lane.bad_header(frame_block(lane, 1500, sc.MIN_GAP, 700 + 100 * lane.index), 40)
        traffic.send(lane, 1500, body(lane.index, duplicate if lane.index % 2 else {}))
    run.spans.append(("loss of lock", [0, 1, 2, 3], first_id, run.next_id - 1))
    quiet_until(run, latest(run) + 2700.0)
    traffic.together(100)
    traffic.together(120, duplicate)

    # two bad sync headers in a row, so that every lane gets one 00 and one 11 (the bench
    # sends 11 on odd blocks)
    quiet_until(run, latest(run) + 100.0)
    for lane in run.lanes:
        lane.bad_header(frame_block(lane, 300, sc.MIN_GAP, 100), 2)
        traffic.send(lane, 300, body(lane.index, {}))

    # a register frame with a good FCS and a bad sync header after its commands commits
    # nothing
    for lane in run.lanes:
        lane.bad_header(frame_block(lane, 200, sc.MIN_GAP, 160))
        traffic.config(lane, [read(lane.index, reg.TRUNCATE_LENGTH),
                              write(lane.index, reg.TRUNCATE_LENGTH, 0x2C0 + lane.index)],
                       pad_to=196)
    traffic.together(100, gap=200)
    readback(run)
    run.end_ns = latest(run) + 200.0
    return run


# TEMPLATES
def templates(overrides):
    run = sc.Run("templates", rx_ppm=(-70, 70, 10, -10), rx_phase_ps=(2400, 1600, 1900, 2200))
    traffic = Traffic(run, overrides)
    replace = {14: [0xE4]}

    def base(index):
        commands = matcher_writes(index, 0, 14, byte_mask(0), value_at({0: 0xE4}))
        commands += stage_writes(index, 0, or_select=0b0001, action=reg.ACTION_REPLACE)
        return commands + [write(index, reg.CONTROL, 1)]

    def template_status(reader):
        traffic.config(run.lanes[reader], [read(reg.TOP, reg.TEMPLATE_STATUS + index)
                                           for index in range(4)] + [write(5, 0, 0)], 12)

    setup(run, base)

    # no template yet: the frame passes and counts in NO_TEMPLATE
    traffic.together(100, replace)
    template_status(0)

    # shortest and longest legal templates, and one byte outside each limit
    for length, seed in ((59, 1), (60, 2), (2045, 3), (2044, 4)):
        quiet_until(run, latest(run) + 300.0)
        for lane in run.lanes:
            send_template(run, lane, length, seed * 10 + lane.index)
        quiet_until(run, latest(run) + 300.0)
        template_status(1)
        traffic.together(64, replace, gap=100)
        traffic.together(64, gap=3000 if length == 2044 else 100)
    quiet_until(run, latest(run) + 300.0)

    # a bad-FCS template leaves no template, and the replace passes (R5)
    for lane in run.lanes:
        send_template(run, lane, 120, 50 + lane.index, bad_fcs=True)
    quiet_until(run, latest(run) + 300.0)
    template_status(2)
    traffic.together(300, replace)
    quiet_until(run, latest(run) + 300.0)

    # a template frame right behind a replace that finds no template: the replace passes and
    # the template is written, as close to the replace's reads as the line allows
    for lane in run.lanes:
        traffic.send(lane, 64, body(lane.index, replace))
        send_template(run, lane, 200, 55 + lane.index)
    quiet_until(run, latest(run) + 300.0)
    traffic.together(64, replace)
    quiet_until(run, latest(run) + 800.0)

    # a template frame while the lane sends its template is refused whole (R5)
    for lane in run.lanes:
        send_template(run, lane, 1500, 60 + lane.index)
    quiet_until(run, latest(run) + 300.0)
    traffic.together(64, replace)
    for lane in run.lanes:
        lane.idle_until(lane.arrivals[-1].t_start + 250.0)
        send_template(run, lane, 200, 70 + lane.index)
    quiet_until(run, latest(run) + 400.0)
    template_status(3)
    traffic.together(64, replace)
    quiet_until(run, latest(run) + 800.0)

    # a template frame after the replace is decided and before it leaves (C3)
    for lane in run.lanes:
        send_template(run, lane, 400, 80 + lane.index)
    quiet_until(run, latest(run) + 300.0)
    quiet_until(run, latest(run))
    for lane in run.lanes:
        first = traffic.send(lane, 64, body(lane.index, replace), sync=0)
        first.flags.add("either_replace")
        template = send_template(run, lane, 600, 90 + lane.index, gap=32)
        template.flags.add("may_refuse")
    quiet_until(run, latest(run) + 800.0)
    for lane in run.lanes:
        send_template(run, lane, 160, 100 + lane.index)
    quiet_until(run, latest(run) + 300.0)
    template_status(0)
    traffic.together(1000, replace)
    traffic.together(64, gap=60)
    readback(run)
    run.end_ns = latest(run) + 200.0
    return run


# RESETS
def steady(traffic, until, lengths=(64, 128, 300, 700, 1518), marks=None, gap=sc.MIN_GAP,
           seed=0):
    """Frames on every lane at once, one lane-match group each, until a time."""
    rng = random.Random(seed)
    run = traffic.run
    while latest(run) < until:
        traffic.together(rng.choice(lengths), marks, gap=gap)


def drop_on_class(index):
    commands = matcher_writes(index, 0, 14, byte_mask(0), value_at({0: 0xF1}))
    commands += stage_writes(index, 0, or_select=0b0001, action=reg.ACTION_DROP)
    return commands + [write(index, reg.CONTROL, 1)]


def class_action(index, mark, action):
    commands = matcher_writes(index, 0, 14, byte_mask(0), value_at({0: mark}))
    commands += stage_writes(index, 0, or_select=0b0001, action=action)
    return commands + [write(index, reg.CONTROL, 1)]


def access_after(run, traffic, release, length=64):
    """A frame on every lane in the first receive cycle after a reset ends."""
    for lane in run.lanes:
        lane.idle_until_word(lane.clock.first_edge_after(release))
        traffic.send(lane, length, body(lane.index, {}), gap=0)


def reset_core(overrides):
    run = sc.Run("reset_core", rx_ppm=(40, -40, 80, -80), rx_phase_ps=(1900, 2500, 1350, 2100))
    traffic = Traffic(run, overrides)
    setup(run, drop_on_class)
    steady(traffic, latest(run) + 1500.0, seed=1)
    traffic.together(64, {14: [0xF1]})
    steady(traffic, latest(run) + 400.0, seed=2)

    # core reset alone in mid-traffic, with a frame in the first cycle after it ends (R7)
    at = latest(run) - 20.0
    run.core_reset(at, 40.0)
    access_after(run, traffic, at + 40.0)
    quiet_until(run, at + 40.0 + 1600.0)
    readback(run)
    setup(run, drop_on_class, latest(run) + 100.0)
    traffic.together(200, {14: [0xF1]})
    steady(traffic, latest(run) + 1500.0, seed=3)
    traffic.together(300, {14: [0xF1]})
    steady(traffic, latest(run) + 300.0, seed=4)

    # core reset released 20 ps before a tx_clk edge (C2), then lanes must still match
    release = run.tx_edge_after(latest(run) + 20.0) - 0.020
    run.core_reset(release - 40.0, 40.0)
    quiet_until(run, release + 1600.0)
    setup(run, drop_on_class, latest(run) + 100.0)
    steady(traffic, latest(run) + 2500.0, seed=5)
    readback(run)
    core_reset_under_lock(run, traffic)
    run.end_ns = latest(run) + 200.0
    return run


# Block lock, the gearbox's block position and the descrambler's state belong to the receive domain
# and survive a core reset, while the rx word counts restart. Every lane is locked on an idle line
# through a 20 ns core reset, and from 306 ns after the release a 64-byte frame arrives on every lane
# every 60 ns, ten times. Each must leave at its latency, and FRAMES counts them all. A second reset
# adds a frame 80 ns after the release, which is decided before the estimates are valid again and is
# dropped and counted in FRAMES and NOT_SETTLED.
#
# Each release is placed where every lane's block boundaries lie 40 bits or more after the start of
# the words that follow it. A lane that wrongly searched for lock again from a word boundary would
# need that many slips and would lose the first frames, whatever the lane's phase.
RELEASE_WORDS = range(1, 5)                 # words from the first rx edge after the release


def boundary_distance(lane, release):
    block = lane.chars // 8
    first = lane.clock.first_edge_after(release)
    return min((lane.block_bit(block) - 64 * (first + words)) % 66 for words in RELEASE_WORDS)


def release_far_from_boundaries(run, earliest, span=200.0, step=0.25):
    best = None
    for index in range(int(span / step)):
        release = earliest + index * step
        distance = min(boundary_distance(lane, release) for lane in run.lanes)
        if best is None or distance > best[0]:
            best = (distance, release)
    assert best[0] >= 40, best
    return best[1]


def core_reset_under_lock(run, traffic):
    for early in (None, 80.0):
        first_id = run.next_id
        quiet_until(run, latest(run) + 300.0)
        release = release_far_from_boundaries(run, latest(run) + 20.0)
        run.core_reset(release - 20.0, 20.0)
        run.notes.append("core reset released at %.3f ns, block boundaries %d bits or more after "
                         "each word start" % (release, min(boundary_distance(lane, release)
                                                           for lane in run.lanes)))
        if early is not None:
            for lane in run.lanes:
                lane.idle_until(release + early)
                traffic.send(lane, 64, body(lane.index, {}), gap=0)
        for step in range(10):
            traffic.group += 1
            for lane in run.lanes:
                lane.idle_until(release + 306.0 + 60.0 * step)
                traffic.send(lane, 64, body(lane.index, {}), gap=0, sync=traffic.group)
        label = "core reset" if early is None else "core reset, early frame"
        run.spans.append((label, [0, 1, 2, 3], first_id, run.next_id - 1))
        readback(run)


def reset_tx(overrides):
    run = sc.Run("reset_tx", rx_ppm=(-60, 60, 20, -20), rx_phase_ps=(2250, 1450, 2650, 1650))
    traffic = Traffic(run, overrides)
    setup(run, drop_on_class)
    steady(traffic, latest(run) + 1500.0, seed=6)
    traffic.together(64, {14: [0xF1]})
    steady(traffic, latest(run) + 400.0, seed=7)

    # tx reset alone in mid-traffic, and the frame right after it is decided unsettled (R7)
    at = latest(run) - 20.0
    run.tx_reset(at, 40.0)
    access_after(run, traffic, at + 40.0)
    quiet_until(run, at + 40.0 + 500.0)
    steady(traffic, latest(run) + 2000.0, seed=8)
    traffic.together(64, {14: [0xF1]})
    steady(traffic, latest(run) + 300.0, seed=9)

    # a second, longer one released near a tx_clk edge
    release = run.tx_edge_after(latest(run) + 20.0) - 0.020
    run.tx_reset(release - 80.0, 80.0)
    access_after(run, traffic, release, 300)
    quiet_until(run, release + 500.0)
    steady(traffic, latest(run) + 2000.0, seed=10)

    # a tx reset while every lane reads a copy, then duplicates that must leave whole
    setup(run, lambda index: class_action(index, 0xD1, reg.ACTION_DUPLICATE), latest(run) + 100.0)
    originals = traffic.together(1000, {14: [0xD1]}, flags=("reset_copy",))
    copy_middle = originals[0].t_start + LATENCY_NS + 2 * Model.duration(1000) - 150.0
    run.tx_reset(copy_middle, 40.0)
    quiet_until(run, copy_middle + 40.0 + 500.0)
    traffic.together(64)
    traffic.together(300, {14: [0xD1]})
    traffic.together(64, gap=600)
    traffic.together(700, {14: [0xD1]})
    steady(traffic, latest(run) + 1000.0, lengths=(64, 128, 300), gap=200, seed=11)

    # tx resets swept in 1 ns steps across the end of a duplicated frame, where the copy is set up
    for step in range(6):
        originals = traffic.together(64, {14: [0xD1]}, flags=("reset_copy",))
        at = originals[0].t_start + LATENCY_NS + Model.duration(64) - 31.0 + step
        run.tx_reset(at, 40.0)
        quiet_until(run, at + 40.0 + 500.0)
        traffic.together(300, {14: [0xD1]})
        quiet_until(run, latest(run) + 200.0)

    # the same while every lane reads its template, then replaces that must send it whole
    setup(run, lambda index: class_action(index, 0xE4, reg.ACTION_REPLACE), latest(run) + 100.0)
    for lane in run.lanes:
        send_template(run, lane, 1500, 110 + lane.index)
    quiet_until(run, latest(run) + 300.0)
    originals = traffic.together(64, {14: [0xE4]}, flags=("reset_copy",))
    template_middle = originals[0].t_start + LATENCY_NS + 250.0
    run.tx_reset(template_middle, 40.0)
    quiet_until(run, template_middle + 40.0 + 500.0)
    traffic.together(64)
    traffic.together(64, {14: [0xE4]})
    traffic.together(64, gap=1500)
    traffic.together(300, {14: [0xE4]})
    steady(traffic, latest(run) + 1000.0, lengths=(64, 128, 300), gap=200, seed=12)
    readback(run)
    run.end_ns = latest(run) + 200.0
    return run


def reset_rx(overrides):
    run = sc.Run("reset_rx", rx_ppm=(70, -30, 30, -70), rx_phase_ps=(1650, 2350, 2050, 1450))
    traffic = Traffic(run, overrides)
    setup(run, drop_on_class)
    rng = random.Random(12)
    for victim in range(4):
        steady(traffic, latest(run) + 600.0, seed=20 + victim)
        quiet_until(run, latest(run))
        lane = run.lanes[victim]

        # cut a frame in progress, then send a long frame in the first cycle after the reset,
        # which must not leave even if lock returns inside it (R7)
        traffic.send(lane, 1500, body(victim, {}), cut_bytes=600)
        assert_time, release = lane.rx_reset(6)
        traffic.send(lane, 1500, body(victim, {}), gap=0)

        # the other lanes carry on, untouched
        for other in run.lanes:
            if other is not lane:
                other.idle_until(assert_time - 300.0)
                while other.now() < release + 2700.0:
                    traffic.send(other, rng.choice((64, 200, 600)), body(other.index, {}))
        lane.idle_until(release + 2700.0)
    steady(traffic, latest(run) + 800.0, seed=30)

    # the same on every lane at once in test mode, where each reset pin acts directly
    quiet_until(run, latest(run))
    begin = latest(run)
    releases = []
    for lane in run.lanes:
        traffic.send(lane, 1500, body(lane.index, {}), cut_bytes=600)
        releases.append(lane.rx_reset(6)[1])
        traffic.send(lane, 1500, body(lane.index, {}), gap=0)
    run.test_mode(begin - 100.0, max(releases) + 600.0 - begin)
    quiet_until(run, max(releases) + 2700.0)
    steady(traffic, latest(run) + 400.0, seed=31)

    # link-up under traffic: each clock returns into a frame inside which the reference turns
    # valid, and the next frame follows at the minimum gap with its latency checked
    quiet_until(run, latest(run) + 100.0)
    for lane in run.lanes:
        clock_return(traffic, lane, rise_inside=True, largest=True)
    quiet_until(run, latest(run) + 600.0)
    steady(traffic, latest(run) + 400.0, seed=32)
    readback(run)
    run.end_ns = latest(run) + 200.0
    return run


# RESET READ-BACK
# Every lane register is read back right after a reset of each domain alone in mid-traffic: the
# core first, then the receive side of lane 2, then the transmit side. The counters, match hits
# and settings stand away from their reset values before each reset, so that a register that a
# reset clears, or fails to clear, shows in the read-back.
READBACK_LANE = 2


def counting_settings(index, seed):
    commands = []
    for matcher in range(4):
        commands += matcher_writes(index, matcher, 14, byte_mask(0), value_at({0: 0xF1 + matcher}))
    commands += stage_writes(index, 0, or_select=0b0001, action=reg.ACTION_DROP)
    commands += stage_writes(index, 1, or_select=0b0010, threshold=5 + seed, next_stage=2)
    return commands + [write(index, reg.TRUNCATE_LENGTH, 200 + 16 * seed + index),
                       write(index, reg.CONTROL, 1)]


# Written without shadowed(), so that the stage selects read back as written. Matchers past 3 stay
# disabled, so every outcome is still the same whatever NUM_MATCHERS is.
def program(run, seed, start):
    quiet_until(run, start)
    for lane in run.lanes:
        configure(run, lane, counting_settings(lane.index, seed))
    quiet_until(run, latest(run) + 300.0)


def counted_traffic(traffic, until, seed):
    rng = random.Random(seed)
    while latest(traffic.run) < until:
        mark = rng.choice((None, 0xF1, 0xF2, 0xF3, 0xF4))
        traffic.together(rng.choice((64, 128, 300, 700)), {14: [mark]} if mark else None)


# Bad FCS and a bad sync header inside a frame on every lane, so that BAD_FCS and BLOCK_ERRORS count too.
def error_traffic(traffic):
    run = traffic.run
    traffic.together(300, bad_fcs=True)
    traffic.together(128, {14: [0xF3]}, bad_fcs=True)
    for lane in run.lanes:
        lane.idle_until(latest(run) + 100.0)
        lane.bad_header(frame_block(lane, 400, sc.MIN_GAP, 200))
        traffic.send(lane, 400, body(lane.index, {}))
    quiet_until(run, latest(run) + 100.0)


def every_register_readback(run, traffic, readers, pause=400.0):
    quiet_until(run, latest(run) + pause)
    for target in range(4):
        reader = run.lanes[readers[target]]
        for part in chunks(lane_readback(target) + every_lane_register(target)):
            traffic.config(reader, part, 12)
        quiet_until(run, latest(run) + 100.0)
    quiet_until(run, latest(run) + 300.0)


def reset_readback(overrides):
    run = sc.Run("reset_readback", rx_ppm=(50, -50, 90, -90), rx_phase_ps=(2150, 1550, 2450, 1750))
    traffic = Traffic(run, overrides)
    readers = (1, 2, 3, 0)

    # core reset
    program(run, 1, START_NS)
    counted_traffic(traffic, latest(run) + 1000.0, seed=40)
    error_traffic(traffic)
    counted_traffic(traffic, latest(run) + 500.0, seed=44)
    at = latest(run) - 20.0
    run.core_reset(at, 40.0)
    quiet_until(run, at + 40.0 + 1600.0)
    every_register_readback(run, traffic, readers)

    # receive reset of one lane, the others carrying frames throughout
    program(run, 2, latest(run) + 100.0)
    counted_traffic(traffic, latest(run) + 1500.0, seed=41)
    quiet_until(run, latest(run))
    rng = random.Random(42)
    lane = run.lanes[READBACK_LANE]
    traffic.send(lane, 1500, body(READBACK_LANE, {14: [0xF2]}), cut_bytes=600)
    assert_time, release = lane.rx_reset(6)
    for other in run.lanes:
        if other is not lane:
            other.idle_until(assert_time - 300.0)
            while other.now() < release + 2700.0:
                mark = rng.choice((None, 0xF1, 0xF3))
                traffic.send(other, rng.choice((64, 200, 600)), body(other.index, {14: [mark]} if mark else {}))
    lane.idle_until(release + 2700.0)
    every_register_readback(run, traffic, (1, 0, 3, 0))

    # transmit reset
    counted_traffic(traffic, latest(run) + 1000.0, seed=43)
    error_traffic(traffic)
    counted_traffic(traffic, latest(run) + 500.0, seed=45)
    at = latest(run) - 20.0
    run.tx_reset(at, 40.0)
    quiet_until(run, at + 40.0 + 500.0)
    every_register_readback(run, traffic, readers)
    run.end_ns = latest(run) + 200.0
    return run


# ALIGNMENT
# Four receive phases and +-100 ppm, with latency and lane match checked on every
# start and every output gap held to 5 characters (R1, R4, R8).
def alignment(overrides):
    run = sc.Run("alignment", rx_ppm=(100, -100, 100, -100), rx_phase_ps=(1250, 1900, 2550, 3100),
                 tx_phase_ps=1234, core_phase_ps=170)
    run.flags |= sc.RUN_ALIGNMENT_FIGURES
    traffic = Traffic(run, overrides)
    setup(run, lambda index: [write(index, reg.CONTROL, 1)])
    rng = random.Random(13)
    end = latest(run) + 17000.0
    while latest(run) < end:
        traffic.together(rng.choice((64, 64, 65, 66, 67, 68, 69, 70, 71, 128, 200, 333, 800,
                                     1518)), gap=rng.choice((9, 10, 12, 15, 20)),
                         lane4=rng.choice((None, True, False)))

    # age ends: lanes 1 and 3 resume at odd bit offsets, so that blocks take every offset of a
    # word, then short frames at both start lanes sweep the offsets against the core clock
    quiet_until(run, latest(run) + 300.0)
    releases = [lane.rx_reset(6, offset=1 + 32 * (lane.index // 2))[1] for lane in run.lanes[1::2]]
    quiet_until(run, max(releases) + 2700.0)
    end = latest(run) + 4000.0
    while latest(run) < end:
        traffic.together(rng.choice((64, 65, 66, 67, 68, 69, 70, 71, 128, 200)),
                         gap=rng.choice((9, 10, 12)), lane4=rng.choice((True, False)))

    # a frame dropped before the reference turns valid again, and the next one at the minimum
    # gap, with the last word of the first and the start of the second at the largest age on
    # the odd lanes and at the smallest on the even ones (the case file holds one clock stop a lane)
    quiet_until(run, latest(run) + 100.0)
    for lane in run.lanes:
        clock_return(traffic, lane, rise_inside=False, largest=lane.index % 2 == 1)
    quiet_until(run, latest(run) + 600.0)
    readback(run)
    run.end_ns = latest(run) + 200.0
    return run


# CLOCK RETURN
# A receive clock stops and returns with the lane still in block lock, as when a link comes
# back up under traffic. The lane's reference turns valid again 64 word steps later, and
# every frame whose start block is decoded before then is dropped and counted in NOT_SETTLED.
# The frames around that moment are placed from the design's pipeline (model/scenario.py),
# with a core cycle of margin on either side.
def planned_start(lane, chars, last_block, gap, lane4):
    kept = lane.chars, lane.last_terminate_block
    lane.chars, lane.last_terminate_block = chars, last_block
    try:
        return lane.start_position(gap, lane4)
    finally:
        lane.chars, lane.last_terminate_block = kept


def last_word_age(lane, start, length):
    """Age at the delay line of a frame's last timed word, from its start and length."""
    end = start + 8 + length
    terminate = end // 8
    if start % 8 == 0:
        if end % 8 == 0:
            return lane.word_age(terminate - 1, terminate)
        return lane.word_age(terminate, terminate)
    if end % 8 > 4:
        return lane.word_age(terminate, terminate, half=True)
    return lane.word_age(terminate - 1, terminate, half=True)


def clock_return(traffic, lane, rise_inside, largest, stop_ns=200.0):
    """Stop the lane's clock, then send a frame decoded before its reference turns valid and the
    next one at the minimum gap behind it, with the reference turning valid inside the first
    (rise_inside) or between the two. The first frame's last word is at the largest or the
    smallest age that the placement allows, and the second's start with it."""
    run = traffic.run
    resume = lane.stall(lane.now(), stop_ns)
    rise = lane.reference_rise(resume)
    lane.idle_until(resume + 5.0)
    lane4 = not largest
    lengths = range(256, 1200, 8) if rise_inside else range(64, 520, 8)
    best = None
    for idle in range(0, 8 * 40, 8):
        first = planned_start(lane, lane.chars + idle, lane.last_terminate_block, sc.MIN_GAP, lane4)
        if lane.capture_edge(first // 8) > rise - 0.5:
            break
        for length in lengths:
            length += 3 if lane4 else 0
            end = first + 8 + length
            second = planned_start(lane, end + 1, end // 8, sc.MIN_GAP, lane4)
            closing = lane.capture_edge(end // 8)
            if rise_inside and closing < rise + 1.5:
                continue
            if not rise_inside and closing > rise - 0.5:
                continue
            if lane.capture_edge(second // 8) < rise + 1.5:
                continue
            age = last_word_age(lane, first, length)
            start_age = lane.word_age(second // 8, second // 8, half=lane4)
            score = (age, start_age) if largest else (-age, -start_age)
            if best is None or score > best[0]:
                best = (score, idle, length, age, start_age)
    if best is None:
        raise RuntimeError("no frame pair for lane %d around its reference" % lane.index)
    _, idle, length, age, start_age = best
    lane.idle(idle)
    dropped = traffic.send(lane, length, body(lane.index, {}), lane4=lane4)
    kept = traffic.send(lane, 64 + 8 * lane.index, body(lane.index, {}), lane4=lane4)
    run.notes.append("lane %d clock return: reference valid at %.1f ns, frame %d (%d bytes) "
                     "last word %.2f ns old, frame %d start %.2f ns old"
                     % (lane.index, rise, dropped.frame.id, length, age, kept.frame.id, start_age))
    return dropped, kept


# CAPACITY
# The fast lanes run 1 ps under the core period, so their phase against the core clock
# slips a whole cycle every 1 us and the burst meets every phase of the elastic buffer's
# pointer crossings.
FAST_PERIOD_FS = 999000


def capacity_phase(run, traffic, fast, readers):
    """Run some lanes near the core period with frames, then read their counters from others."""
    start = latest(run) + 100.0
    for lane in fast:
        lane.idle_until(start)
        lane.change_period(start, FAST_PERIOD_FS)
        lane.idle(64)
    begin = max(lane.now() for lane in fast)
    for lane in fast:
        while lane.now() < begin + 2500.0:
            traffic.send(lane, 216, body(lane.index, {}), gap=560)
    stop = latest(run) + 200.0
    for lane in fast:
        lane.idle_until(stop)
        lane.change_period(stop, NOMINAL_PERIOD_FS)
    run.blind(begin - 50.0, stop - begin + 1500.0)
    quiet_until(run, stop + 2700.0)
    for reader, target in readers:
        commands = [read(target, reg.COUNTER_ADDRESS[name])
                    for name in ("FRAMES", "BAD_FCS", "BLOCK_ERRORS", "CUT", "LOCK_LOSSES",
                                 "NOT_SETTLED", "LATE")] + [read(target, reg.STATUS)]
        traffic.config(run.lanes[reader], commands + [write(5, 0, 0)], 12)
    quiet_until(run, latest(run) + 300.0)


def capacity(overrides):
    run = sc.Run("capacity", rx_ppm=(0, 0, 0, 0), rx_phase_ps=(1300, 1500, 1700, 1900))
    traffic = Traffic(run, overrides)
    setup(run, lambda index: [write(index, reg.TRUNCATE_LENGTH, 64)])
    capacity_phase(run, traffic, run.lanes[1:], [(0, 1), (0, 2), (0, 3)])
    capacity_phase(run, traffic, run.lanes[:1], [(1, 0), (2, 0), (3, 0)])
    run.end_ns = latest(run) + 200.0
    return run


# DECISIONS ON WORD 16
# Windows at offset 128 decide drop, truncate, replace and duplicate on lane-4 starts
# over every receive phase against the core clock (R2, C5).
def decision(overrides):
    run = sc.Run("decision", rx_ppm=(15, -15, 25, -25), rx_phase_ps=(1300, 1940, 2580, 3220),
                 tx_phase_ps=900, core_phase_ps=450)
    run.flags |= sc.RUN_LANE4_COVERAGE
    traffic = Traffic(run, overrides)
    values = [0x1122334455667788 ^ (0x0101010101010101 * matcher) for matcher in range(4)]
    offsets = [[128 - 3 * lane, 100 + lane, 9 + 2 * lane, 30 + 3 * lane] for lane in range(4)]
    actions_by_lane = [reg.ACTION_DROP, reg.ACTION_TRUNCATE, reg.ACTION_REPLACE,
                       reg.ACTION_DUPLICATE]

    def base(index):
        commands = [write(index, reg.TRUNCATE_LENGTH, 160)]
        for matcher in range(4):
            commands += matcher_writes(index, matcher, offsets[index][matcher],
                                       0xFFFFFFFFFFFFFFFF, values[matcher])
        commands += stage_writes(index, 0, and_select=0b1111, action=actions_by_lane[index])
        return commands + [write(index, reg.CONTROL, 1)]

    quiet_until(run, START_NS)
    for lane in run.lanes:
        send_template(run, lane, 100, 400 + lane.index)
    setup(run, base, latest(run) + 300.0)
    rng = random.Random(14)

    # Four windows, one of them at or near offset 128, all across a word boundary. The first
    # half selects them by AND and the second by OR, so that copies that never hit and copies
    # that always hit are both seen. A miss differs in one bit of one window byte, a different
    # one each time.
    def windows(hits, flip):
        def marks(lane):
            result = {}
            for matcher in range(4):
                value = values[matcher] if matcher in hits else values[matcher] ^ flip
                result[offsets[lane][matcher]] = list(value.to_bytes(8, "big"))
            return result
        return marks

    for index in range(48):
        flip = 1 << (8 * (index // 2 % 8) + index % 7)
        if index == 24:
            reprogram(run, traffic, lambda lane: stage_writes(
                lane, 0, or_select=0b1111, action=actions_by_lane[lane]))
        if index < 24:
            hits = range(4) if index % 2 == 0 else [m for m in range(4) if m != index // 2 % 4]
        else:
            hits = [index // 2 % 4] if index % 2 == 0 else []
        length = rng.choice((137, 200, 260, 400, 600))
        traffic.together(length, windows(hits, flip), gap=rng.choice((9, 12, 40, 300)),
                         lane4=index % 4 in (0, 1), flags=("word16",))

    # a start with no gap after a terminate in lane 7 moves to the first slot that clears it
    for length in (71, 79, 135):
        quiet_until(run, latest(run) + 300.0)
        for lane in run.lanes:
            traffic.send(lane, length, body(lane.index, {}), lane4=False)
            traffic.send(lane, 64, body(lane.index, {}), gap=0)
            traffic.send(lane, 64, body(lane.index, {}), gap=40)
    readback(run)
    run.end_ns = latest(run) + 200.0
    return run


# TWIN LANES
class TwinLanes:
    """Lanes 0 and 1, and lanes 2 and 3, as two pairs that get each frame alike."""

    def __init__(self, run, overrides, seed):
        self.run = run
        self.overrides = overrides
        self.rng = random.Random(seed)
        self.pairs = [run.lanes[0:2], run.lanes[2:4]]
        self.groups = 0

    def send(self, pair, flags, word_end=False):
        self.groups += 1
        rng = self.rng
        override = self.overrides.get(self.run.next_id)
        gap = rng.choice((9, 10, 12, 15, 20)) + (override if isinstance(override, int) else 0)
        if "relock" in flags:
            frame = self.run.frame(rng.choice((64, 65, 66, 67, 68, 69, 70, 71)),
                                   body(2 * pair, {}))
            lane4 = None
        else:
            frame = self.run.frame(rng.choice((64, 65, 66, 67, 68, 69, 70, 71, 128, 333)),
                                   body(2 * pair, {}))
            lane4 = rng.choice((None, True, False))

        # A lane-4 start in a block that begins at bit 62 of a word and so ends with the next
        # word. The twin's block, one bit later, ends a word later and is read a cycle later,
        # against the next rx count step. Blocks move 2 bits a block, so the offset must be even.
        if word_end:
            first = self.pairs[pair][0]
            lane4 = True
            for _ in range(32):
                if first.block_bit(first.start_position(gap, lane4) // 8) % 64 == 62:
                    break
                gap += 8
            else:
                raise RuntimeError("%s: no block at bit 62 of a word" % self.run.name)
        for lane in self.pairs[pair]:
            arrival = lane.send(frame, gap, lane4, self.groups)
            arrival.flags.update(flags)

    def traffic(self, until, relock, behind=False, word_end=False):
        """Frames on both pairs until a time, optional where a pair may not have lock yet."""
        pairs = self.pairs
        while min(pair[0].now() for pair in pairs) < until:
            pair = 0 if pairs[0][0].now() <= pairs[1][0].now() else 1
            flags = ("relock",) if relock[pair] else ()
            if behind and pair == 0:
                flags += ("twin_behind",)
            self.send(pair, flags, word_end and pair == 0)

    # Idles are counted on the first lane of a pair and repeated on its twin. Counted on
    # each lane, a twin one bit behind gets one idle block less whenever the time falls
    # within that bit, and its stream is then a block ahead of the first lane's.
    def idle_until(self, pair, time):
        first, twin = self.pairs[pair]
        first.idle_until(time)
        twin.idle(first.chars - twin.chars)

    def quiet_until(self, time):
        for pair in range(2):
            self.idle_until(pair, time)

    def rx_reset(self, pair, offsets, words=6, slot_bit=None):
        """Reset both lanes of a pair in the same words, each resuming at its own offset.

        With slot_bit, the reset lasts 6 to 38 words, so that the first lane's starts reach
        their target (arrival plus L) at that bit of a nominal transmit slot.
        """
        lanes = self.pairs[pair]
        for lane in lanes:
            lane.align_block()

        # A twin one bit behind a lane whose stream ends on a word boundary would take its
        # reset a word later. One more idle block moves both off the boundary.
        if len({math.ceil(lane.block_bit(lane.chars // 8) / 64) for lane in lanes}) > 1:
            for lane in lanes:
                lane.idle(8)
        if slot_bit is not None:
            words = next(words for words in range(6, 39)
                         if self.slot_bit(lanes[0], words, offsets[0]) == slot_bit)
        releases = [lane.rx_reset(words, offset)[1] for lane, offset in zip(lanes, offsets)]
        self.idle_until(pair, releases[0] + 100.0)
        return releases[0]

    def slot_bit(self, lane, words, offset):
        """Bit of the nominal transmit slot at which a stream resumed so reaches its target.

        Starts lie 33 bits apart or a multiple of that, so on a clock at the tx frequency
        every start of the stream has the same bit.
        """
        grid = self.run.grid
        word = math.ceil(lane.block_bit(lane.chars // 8) / 64) + words
        target = lane.bit_time(64 * word + offset) + LATENCY_NS
        return math.floor((target - grid.origin) / grid.slot_ns() % 1.0 * SLOT_BITS)

    def check(self):
        """Both lanes of each pair must carry the same stream, apart from reset offsets."""
        for first, twin in self.pairs:
            ours = [command[:2] for command in first.commands]
            theirs = [command[:2] for command in twin.commands]
            if ours != theirs:
                index = next(index for index, (a, b) in enumerate(zip(ours, theirs)) if a != b)
                raise RuntimeError("%s: lanes %d and %d differ at command %d: %s and %s"
                                   % (self.run.name, first.index, twin.index, index,
                                      first.commands[index], twin.commands[index]))


# Lanes 0 and 1, and lanes 2 and 3, get the same stream on the same clock, so each pair must
# send the same frames in the same slots. Lanes 0 and 1 run at the tx frequency with their
# starts close to a slot edge, where a small error of a start's time moves it by a slot.
# Lock is taken at start-up and after a receive reset that resumes the stream at a bit
# offset, with frames all through the time in which lock may return.
def twins(overrides):
    run = sc.Run("twins", rx_ppm=(0, 0, 40, 40), rx_phase_ps=(2100, 2100, 1500, 1500))
    run.flags |= sc.RUN_TWIN_LANES
    twin_lanes = TwinLanes(run, overrides, 15)

    # start-up lock. Release 1.5's lane keeps the lock that it takes before the core reset ends, so frames
    # that release 1.3's lost at start-up leave: the span marks where the transmit words of the two part.
    quiet_until(run, run.reset_release_ns + 200.0)
    first_id = run.next_id
    twin_lanes.traffic(run.reset_release_ns + 2600.0, (True, True))
    run.spans.append(("start-up", [0, 1, 2, 3], first_id, run.next_id - 1))

    # each pair in turn takes a receive reset while the other carries on
    for pair, offset in ((1, 22), (0, 45)):
        twin_lanes.quiet_until(latest(run) + 100.0)
        release = twin_lanes.rx_reset(pair, (offset, offset))
        twin_lanes.traffic(release + 2600.0, (pair == 0, pair == 1))
    twin_lanes.traffic(latest(run) + 300.0, (False, False))

    # Pair 0 resumes with lane 1 one bit behind lane 0. Offset 21 puts some starts within
    # that bit of a slot edge, where lane 1 leaves one slot after lane 0.
    twin_lanes.quiet_until(latest(run) + 100.0)
    release = twin_lanes.rx_reset(0, (21, 22))
    twin_lanes.traffic(release + 2600.0, (True, False), behind=True)
    twin_lanes.traffic(latest(run) + 1800.0, (False, False), behind=True)

    # The same at more offsets. After the resets at 38 and 104 the idles end at a time that
    # falls within the bit between the two lanes' block edges, where idles counted on each
    # lane apart give lane 1 one block less.
    for offset in (38, 31, 63, 64, 104):
        twin_lanes.quiet_until(latest(run) + 100.0)
        release = twin_lanes.rx_reset(0, (offset, offset + 1))
        twin_lanes.traffic(release + 2600.0, (True, False), behind=True)
        twin_lanes.traffic(latest(run) + 800.0, (False, False), behind=True)

    # Lane 1 one bit behind again. Every lane-0 start of pair 0 is in a block that ends on a
    # word boundary, and the reset length puts the starts' targets at bit 3 of a nominal slot,
    # where the start-up frames leave in either of two slots. Lane 1 then leaves a slot
    # earlier than lane 0 for some frames, and a slot later for others.
    for offset in (0, 32, 66, 98):
        twin_lanes.quiet_until(latest(run) + 100.0)
        release = twin_lanes.rx_reset(0, (offset, offset + 1), slot_bit=3)
        twin_lanes.traffic(release + 2600.0, (True, False), behind=True, word_end=True)
        twin_lanes.traffic(latest(run) + 800.0, (False, False), behind=True, word_end=True)
    twin_lanes.check()
    run.end_ns = latest(run) + 300.0
    return run


RUNS = {
    "workload": workload,
    "actions": actions,
    "config": config,
    "errors": errors,
    "templates": templates,
    "reset_core": reset_core,
    "reset_tx": reset_tx,
    "reset_rx": reset_rx,
    "alignment": alignment,
    "capacity": capacity,
    "decision": decision,
    "twins": twins,
    "read_queue_wrap": read_queue_wrap,
    "write_overflow": write_overflow,
    "reset_readback": reset_readback,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="runs to write, all by default")
    parser.add_argument("--check", action="store_true",
                        help="write into a scratch folder and compare with the kept files")
    arguments = parser.parse_args()
    names = arguments.names or list(RUNS)
    unknown = [name for name in names if name not in RUNS]
    if unknown:
        sys.exit("generate.py: no run named %s" % ", ".join(unknown))
    scratch = tempfile.TemporaryDirectory()
    differ = []
    for name in names:
        run = build(name, RUNS[name])
        kept = os.path.join(HERE, name + ".hex")
        path = os.path.join(scratch.name, name + ".hex") if arguments.check else kept
        size = run.write(path, GENERATOR)
        records = sum(len(records) for records in run.model.records)
        verdict = ""
        if arguments.check:
            same = os.path.exists(kept) and filecmp.cmp(path, kept, shallow=False)
            verdict = "  same" if same else "  DIFFERS from the kept file"
            if not same:
                differ.append(name)
        print("%-15s %6d words %5d frames %5d expected, ends at %.1f us%s"
              % (name, size, len(run.frames), records, run.end_ns / 1000, verdict))
        for label, lanes, first, last in run.spans:
            for lane in lanes:
                inside = [index for index, record in enumerate(run.model.records[lane])
                          if first <= record.source <= last]
                print("    %s: lane %d output frames %d to %d"
                      % (label, lane, inside[0], inside[-1]))
                for index in inside:
                    record = run.model.records[lane][index]
                    if record.kind == "cut":
                        print("    %s: lane %d output frame %d cut after %d to %d bytes"
                              % (label, lane, index, *record.cut_range))
            start = min(arrival.t_start for arrival in run.arrivals
                        if first <= arrival.frame.id <= last)
            end = max(arrival.t_end for arrival in run.arrivals
                      if first <= arrival.frame.id <= last)
            leaves = (start + LATENCY_NS - run.tx_phase_ps / 1000) / (run.tx_period_fs / 1e6)
            print("    %s: frames arrive from %.3f to %.3f us" % (label, start / 1000, end / 1000))
            print("    %s: first frame leaves near tx cycle %d" % (label, leaves))
        for note in run.notes:
            print("    " + note)
    scratch.cleanup()
    if differ:
        sys.exit("generate.py: %s differ from what the model writes" % ", ".join(differ))


if __name__ == "__main__":
    main()
