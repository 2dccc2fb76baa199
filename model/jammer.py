import math
from collections import defaultdict

from . import registers as reg
from .timing import LATENCY_NS

# EVENT WINDOWS (ns after the pin time of the last byte needed)
PIPE_EARLY = 5.0
PIPE_LATE = 60.0
COMMIT_LATE = 150.0
OUTPUT_LATE = 100.0
RELOCK_NS = 2500.0
LOCK_MIN_NS = 150.0
TX_SETTLE_NS = 400.0
CHAR_NS = 2.482 * 66 / 64 / 8
GAP_MARGIN = 8
DUPLICATE_SPACING_NS = 120.0

# CORE RESETS AND CLOCK STOPS
# A core reset restarts the word counts, so no estimate is valid until 64 word steps (159 ns) after
# its release. A frame decided within 150 ns of the release is not settled, and one that arrives
# 300 ns or more after it leaves as usual. A decision comes at most 21 ns after the pin time of
# the block it needs: the block after it, and the decision budget of the specification.
CORE_UNSETTLED_NS = 150.0
CORE_SETTLE_NS = 300.0
DECIDE_NS = 21.0

# A frame cut by a clock stop may leave up to 48 bytes fewer than it received before the stop: three
# words ahead of the elastic buffer, the word that the decoder holds for the next block, the word
# that the editor holds for the next, and the word that the error block takes the place of.
STOP_CUT_SLACK = 48

SELECTS = [reg.stage(index, register) for index in range(4)
           for register in (reg.STAGE_AND, reg.STAGE_OR)]
THRESHOLDS = {reg.stage(index, reg.STAGE_THRESHOLD): index for index in range(4)}


class Ambiguous(Exception):
    """A scenario whose outcome depends on timing that the specification leaves open."""

    def __init__(self, message, frame=None, gap=False):
        super().__init__(message)
        self.frame = frame
        self.gap = gap


class Record:
    """One frame expected on a lane's output."""

    def __init__(self, kind, source, offset, length):
        self.kind = kind
        self.source = source
        self.offset = offset
        self.length = length
        self.cut_range = None
        self.inverted = False
        self.fcs_any = False
        self.optional = False
        self.latency_ref = 0
        self.errors = False
        self.patches = []
        self.alternative = None
        self.sync = 0
        self.word16 = False
        self.twin_behind = False
        self.start_char = None
        self.end_char = None
        self.note = ""

    def encode(self, patches):
        from . import scenario as sc
        flags = sc.RECORD_CUT if self.kind == "cut" else sc.RECORD_FRAME
        flags |= sc.FLAG_INVERTED if self.inverted else 0
        flags |= sc.FLAG_FCS_ANY if self.fcs_any else 0
        flags |= sc.FLAG_OPTIONAL if self.optional else 0
        flags |= sc.FLAG_LATENCY if self.latency_ref else 0
        flags |= sc.FLAG_ERRORS if self.errors else 0
        flags |= sc.FLAG_ALTERNATIVE if self.alternative else 0
        flags |= sc.FLAG_WORD16 if self.word16 else 0
        flags |= sc.FLAG_TWIN_BEHIND if self.twin_behind else 0
        first = len(patches)
        patches.extend(self.patches)
        if self.kind == "cut":
            length, second = self.cut_range
        else:
            length, second = self.length, 0
        alternative = self.alternative or (0, 0, 0)
        if self.alternative:
            second = alternative[2]
        return [flags, self.source, self.offset, length, second, self.latency_ref,
                first, len(self.patches), alternative[0], alternative[1], self.sync, 0]


class Template:
    def __init__(self):
        self.valid = False
        self.length = 0
        self.field = 0
        self.source = 0
        self.unknown = False
        self.writing = []
        self.holds = []


class Model:
    """Expected output of every lane for a scenario of receive frames.

    Times are nominal. Every event that the design may place a few tens of ns
    earlier or later gets a window. Where two windows that matter overlap the
    model raises Ambiguous, so that the scenario is changed rather than checked
    loosely, and counters read while a window is open get a range.
    """

    def __init__(self, run):
        self.run = run
        self.increments = defaultdict(list)
        self.core_resets = sorted((time, time + length) for time, kind, length in run.events
                                  if kind == 1)
        self.tx_resets = sorted((time, time + length) for time, kind, length in run.events
                                if kind == 2)
        self.blind = sorted((time, time + length) for time, kind, length in run.events
                            if kind == 3)
        self.commits = defaultdict(list)
        self.last_writes = {}
        self.decision_windows = defaultdict(list)
        self.count_windows = defaultdict(list)
        self.threshold_windows = defaultdict(list)
        self.records = [[] for _ in range(4)]
        self.reset_state(0.0, run.reset_release_ns)

    # STATE
    def reset_state(self, start, release):
        self.lane_registers = [defaultdict(int) for _ in range(4)]
        for registers in self.lane_registers:
            registers[reg.TRUNCATE_LENGTH] = 64
        self.top_registers = defaultdict(int)
        self.top_registers[reg.KEY] = reg.DEFAULT_KEY
        self.sequencer = [{"stage": 0, "counts": [0, 0, 0, 0]} for _ in range(4)]
        self.templates = [Template() for _ in range(4)]
        self.time_base = (release, release + 10.0, 0)
        self.time_hi_staged = 0
        self.time_hi_latched = (0, 0)
        for target in range(5):
            self.commits[target].append((start, release + 50.0))

    def count(self, key, early, late, certain=True):
        self.increments[key].append((early, late, certain))

    def lane_count(self, lane, name, early, late, certain=True):
        self.count(("lane", lane, name), early, late, certain)

    def counter_read(self, key, early, late):
        """Counters are read after the whole run is known, since later events may fall in."""
        return ("counter", key, early, late)

    def counter_range(self, key, early, late):
        base_start, base_end = -math.inf, -math.inf
        for start, end in self.core_resets:
            if start <= late:
                base_start, base_end = start, end
                if end + PIPE_LATE >= early:
                    raise Ambiguous("counter %s read during a core reset" % (key,))
        low = high = 0
        for first, last, certain in self.increments[key]:
            if last < base_start:
                continue
            if first <= base_end + PIPE_LATE:
                high += 1
            elif last < early:
                low += certain
                high += 1
            elif first <= late:
                high += 1
        return low, high

    def stable(self, target, early, late, what):
        for first, last in self.commits[target]:
            if first <= late and last >= early:
                raise Ambiguous("%s at %.1f-%.1f ns meets a write to target %d at %.1f-%.1f ns"
                                % (what, early, late, target, first, last))

    # READ AND WRITE
    def read(self, target, offset, early, late, requester):
        if target < 4:
            return self.read_lane(target, offset, early, late)
        if target == reg.TOP:
            return self.read_top(offset, early, late, requester)
        return 0, 0

    def read_lane(self, lane, offset, early, late):
        registers = self.lane_registers[lane]
        masks = reg.lane_write_masks()
        for name, address in reg.COUNTER_ADDRESS.items():
            if offset == address:
                return self.counter_read(("lane", lane, name), early, late)
        if offset == reg.STATUS:
            self.sequencer_quiet(lane, early, late)
            value = 0x7 | self.sequencer[lane]["stage"] << 4
            if not self.rx_valid(lane, early, late):
                value &= ~0x2
            return value, value
        for index in range(4):
            if offset == reg.matcher(index, reg.MATCH_HITS):
                return self.counter_read(("lane", lane, "MATCH_HITS", index), early, late)
            if offset == reg.stage(index, reg.STAGE_COUNT):
                self.sequencer_quiet(lane, early, late)
                self.threshold_quiet(lane, index, early, late)
                value = self.sequencer[lane]["counts"][index]
                return value, value
        if offset in masks:
            matcher_index = (offset - 0x100) // 8 if 0x100 <= offset < 0x200 else 0
            if matcher_index >= 4:
                raise Ambiguous("matcher %d may not exist" % matcher_index)
            self.stable(lane, early, late, "read of lane %d register %03x" % (lane, offset))
            value = registers[offset] & masks[offset]
            if offset in SELECTS and registers[offset] & ~0xF:
                raise Ambiguous("select bits past matcher 3 depend on NUM_MATCHERS")
            return value, value
        if 0x100 <= offset < 0x200 and (offset - 0x100) // 8 >= 4:
            raise Ambiguous("matcher registers past matcher 3 depend on NUM_MATCHERS")
        return 0, 0

    def sequencer_quiet(self, lane, early, late):
        for first, last in self.decision_windows[lane]:
            if first <= late and last >= early:
                raise Ambiguous("sequencer of lane %d read while it decides" % lane)

    def threshold_quiet(self, lane, stage, early, late):
        for first, last, written in self.threshold_windows[lane]:
            if written == stage and first <= late and last >= early:
                raise Ambiguous("STAGE_COUNT(%d) of lane %d read while its threshold is written"
                                % (stage, lane))

    def read_top(self, offset, early, late, requester):
        if offset == reg.KEY:
            self.stable(reg.TOP, early, late, "read of KEY")
            value = self.top_registers[reg.KEY]
            return value, value
        if offset == reg.TIME_LO:
            first, last, value = self.time_base
            low = value + int(math.floor(early - last))
            high = value + int(math.ceil(late - first))
            if (low >> 32) != (high >> 32):
                raise Ambiguous("TIME_LO read across a carry into bit 32")
            self.time_hi_latched = ((low >> 32) & 0xFFFF, (high >> 32) & 0xFFFF)
            return low & 0xFFFFFFFF, high & 0xFFFFFFFF
        if offset == reg.TIME_HI:
            return self.time_hi_latched
        if offset == reg.VERSION:
            return reg.VERSION_VALUE, reg.VERSION_VALUE
        if reg.TEMPLATE_STATUS <= offset < reg.TEMPLATE_STATUS + 4:
            template = self.templates[offset - reg.TEMPLATE_STATUS]
            self.template_quiet(offset - reg.TEMPLATE_STATUS, early, late)
            if template.unknown:
                raise Ambiguous("template state unknown")
            if template.valid:
                value = 1 << 31 | template.length
                return value, value
            return 0, template.field
        for base, name in ((reg.CFG_ACCEPTED, "CFG_ACCEPTED"), (reg.CFG_REJECTED, "CFG_REJECTED"),
                           (reg.TEMPLATE_REFUSED, "TEMPLATE_REFUSED")):
            if base <= offset < base + 4:
                return self.counter_read(("top", offset - base, name), early, late)
        if offset == reg.DESKEW_STATUS:
            value = 0x1F
            for lane in range(4):
                if not self.rx_valid(lane, early, late):
                    value &= ~(1 << lane)
            return value, value
        return 0, 0

    def rx_valid(self, lane, early, late):
        """The rx estimate is not valid while the lane's count stops."""
        for index, start, end in self.run.stalls:
            if index != lane:
                continue
            if start + 200.0 <= early and late <= end:
                return False
            if early <= end + 500.0 and late >= start:
                raise Ambiguous("lane %d estimate read as its clock stops or starts" % lane)
        return True

    def template_quiet(self, lane, early, late):
        template = self.templates[lane]
        for first, last in template.writing + template.holds:
            if first <= late and last >= early:
                raise Ambiguous("TEMPLATE(%d) read while it changes" % lane)

    def write(self, target, offset, value, early, late, lane):
        previous = self.last_writes.get((target, offset))
        if previous and previous[1] >= early and previous[0] > lane:
            raise Ambiguous("two lanes write %d:%03x close together" % (target, offset))
        self.last_writes[(target, offset)] = (late, lane)
        if target < 4:
            self.commits[target].append((early, late))
            masks = reg.lane_write_masks()
            if 0x100 <= offset < 0x200 and (offset - 0x100) // 8 >= 4:
                return
            if offset == reg.CONTROL and value & 2:
                self.sequencer[target] = {"stage": 0, "counts": [0, 0, 0, 0]}
            if offset in THRESHOLDS:
                self.clear_count(target, THRESHOLDS[offset], early, late)
            if offset in SELECTS:
                self.lane_registers[target][offset] = value & 0xFFF
            elif offset in masks:
                self.lane_registers[target][offset] = value & masks[offset]
        elif target == reg.TOP:
            self.commits[reg.TOP].append((early, late))
            if offset == reg.KEY:
                self.top_registers[reg.KEY] = value
            elif offset == reg.TIME_HI:
                self.time_hi_staged = value & 0xFFFF
            elif offset == reg.TIME_LO:
                self.time_base = (early, late, self.time_hi_staged << 32 | value)

    # A threshold write clears its stage's count in the cycle in which it commits. A decision that
    # counts on that stage inside the write's window may come before or after the clear.
    def clear_count(self, lane, stage, early, late):
        for first, last, counted, frame in self.count_windows[lane]:
            if counted == stage and first <= late and last >= early:
                raise Ambiguous("threshold write of lane %d stage %d meets frame %d counting there"
                                % (lane, stage, frame), frame)
        self.threshold_windows[lane].append((early, late, stage))
        self.sequencer[lane]["counts"][stage] = 0

    # RECEIVE SIDE
    def classify(self):
        """Mark frames lost, cut or caught by a reset, and count receive errors."""
        for lane in self.run.lanes:
            losses = []
            headers = sorted(lane.bad_headers)
            runs = []
            for block, count in headers:
                if runs and runs[-1][0] + runs[-1][1] == block:
                    runs[-1] = (runs[-1][0], runs[-1][1] + count)
                else:
                    runs.append((block, count))
            for block, count in runs:
                if count >= 31:
                    early = lane.block_time(block + 15)
                    late = lane.block_time(block + 30) + PIPE_LATE
                    losses.append((block, early, late))
                    self.lane_count(lane.index, "LOCK_LOSSES", early, late)
                    for index in range(31):
                        self.lane_count(lane.index, "BLOCK_ERRORS", lane.block_time(block + index),
                                        late, index < 16)
                elif count >= 16:
                    raise Ambiguous("a run of %d bad headers may or may not lose lock" % count)
                else:
                    for index in range(count):
                        time = lane.block_time(block + index)
                        self.lane_count(lane.index, "BLOCK_ERRORS", time, time + PIPE_LATE)
            single = [block for block, count in runs if count < 16]
            for block in single:
                near = sum(count for other, count in runs
                           if count < 16 and abs(other - block) < 64)
                if near >= 16:
                    raise Ambiguous("bad headers within 64 blocks may lose lock")
            for block in lane.bad_types:
                time = lane.block_time(block)
                self.lane_count(lane.index, "BLOCK_ERRORS", time, time + PIPE_LATE)
            lane.lock_losses = losses
            for block, assert_time, release in lane.rx_resets:
                self.lane_count(lane.index, "LOCK_LOSSES", assert_time - 10.0, release + 100.0,
                                False)
                self.lane_count(lane.index, "BLOCK_ERRORS", assert_time - 10.0, release + 100.0,
                                False)

            for arrival in lane.arrivals:
                arrival.state = "normal"
                frame = arrival.frame
                first_block = arrival.start // 8
                last_block = (arrival.start + 8 + arrival.sent_bytes) // 8
                for block, count in runs:
                    for index in range(count):
                        if first_block < block + index <= last_block:
                            arrival.error_bytes.update(arrival.block_bytes(block + index))
                        if block + index == first_block:
                            raise Ambiguous("bad header on a start block")
                for block in lane.bad_types:
                    if first_block < block < last_block:
                        arrival.error_bytes.update(arrival.block_bytes(block))
                for block, early, late in losses:
                    if first_block < block <= last_block:
                        arrival.loss = (block, early, late)
                        arrival.cut_first_bad = min(arrival.block_bytes(block) or [0])
                    loss_time = lane.block_time(block)
                    if loss_time < arrival.t_start < late + LOCK_MIN_NS:
                        arrival.state = "lost"
                    elif late + LOCK_MIN_NS <= arrival.t_start < late + RELOCK_NS:
                        raise Ambiguous("frame %d may arrive before lock returns" % frame.id)
                for start, end in self.blind:
                    if start <= arrival.t_start <= end:
                        arrival.state = "blind"
                for index, stop, resume in self.run.stalls:
                    if index != lane.index:
                        continue
                    if arrival.t_start < stop:
                        self.stopped_inside(arrival, stop)
                        continue
                    rise = lane.reference_rise(resume)
                    seen = lane.capture_edge(first_block)
                    if seen < rise - 0.5:
                        arrival.state = "rx_unsettled"
                    elif seen < rise + 1.5:
                        raise Ambiguous("frame %d starts as lane %d's reference turns valid"
                                        % (frame.id, lane.index))
                for block, assert_time, release in lane.rx_resets:
                    if frame.cut_bytes is not None and last_block + 1 >= block > first_block:
                        arrival.rx_cut = (assert_time, release)
                    if assert_time <= arrival.t_start < release + LOCK_MIN_NS:
                        arrival.state = "lost"
                    elif release + LOCK_MIN_NS <= arrival.t_start < release + RELOCK_NS:
                        if "relock" not in arrival.flags:
                            raise Ambiguous("frame %d may arrive before lock returns" % frame.id)
                        arrival.state = "relock"
                if arrival.t_start < self.run.reset_release_ns + RELOCK_NS:
                    if "relock" not in arrival.flags:
                        raise Ambiguous("frame %d before the lanes lock" % frame.id)
                    arrival.state = "relock"

                duration = self.duration(frame.length)
                if "reset_copy" in arrival.flags:
                    duration += max(duration, self.duration(reg.TEMPLATE_MAX + 4))
                for start, end in self.core_resets:
                    if end <= arrival.t_start <= end + 30.0:
                        arrival.state = "core_access"
                    # Block lock survives the reset, so the frame is decoded, but too early
                    elif (end + 30.0 < arrival.t_start
                          and self.decision_input(arrival) + DECIDE_NS < end + CORE_UNSETTLED_NS):
                        arrival.state = "core_unsettled"
                    elif end + 30.0 < arrival.t_start < end + CORE_SETTLE_NS:
                        raise Ambiguous("frame %d too soon after a core reset" % frame.id)
                    elif arrival.t_start < end and (
                            arrival.t_start + LATENCY_NS + duration >= start - 30.0):
                        arrival.state = "core_flight"
                for start, end in self.tx_resets:
                    decided = self.decision_input(arrival)
                    if start <= decided <= end + 50.0:
                        arrival.state = "tx_unsettled"
                    elif (arrival.t_start + LATENCY_NS + duration >= start - 30.0
                          and arrival.t_start < end + TX_SETTLE_NS):
                        arrival.state = "tx_window"
                if arrival.state in ("core_flight", "tx_window", "core_access", "tx_unsettled"):
                    if frame.is_config:
                        raise Ambiguous("configuration frame %d near a reset" % frame.id)

    # A receive clock that stops inside a frame. Blocks written into the elastic buffer before the
    # stop go on through the core and the rest wait for the clock, so a frame that is not whole in
    # the core by then is cut, and what arrives of it after the return is discarded. Only a frame
    # decided before the stop is accepted, since the estimate turns invalid soon after it.
    def stopped_inside(self, arrival, stop):
        lane = arrival.lane
        frame = arrival.frame
        last_word = lane.clock.first_edge_after(stop)
        first_block = arrival.start // 8
        last_block = (arrival.start + 8 + arrival.sent_bytes) // 8
        decided = self.decision_input(arrival) + DECIDE_NS <= stop
        if lane.block_written_word(last_block) + 2 <= last_word and decided:
            return
        if lane.block_written_word(first_block) + 2 > last_word or not decided:
            raise Ambiguous("frame %d on lane %d meets a clock stop" % (frame.id, lane.index))
        if lane.block_written_word(last_block) <= last_word:
            raise Ambiguous("frame %d on lane %d ends as its clock stops" % (frame.id, lane.index))
        received = 0
        while (received < arrival.sent_bytes
               and lane.block_done_word(arrival.byte_block(received)) <= last_word):
            received += 1
        arrival.stall_cut = (max(0, received - STOP_CUT_SLACK), received)

    def is_cut(self, arrival):
        return (arrival.frame.cut_bytes is not None or arrival.loss
                or arrival.frame.length > reg.OVERSIZE_LENGTH or arrival.stall_cut is not None)

    def decision_input(self, arrival):
        if arrival.frame.cut_bytes is not None or arrival.loss:
            return min(arrival.t_word16, arrival.t_end)
        if arrival.frame.length > reg.OVERSIZE_LENGTH:
            return arrival.t_word16
        return min(arrival.t_word16, arrival.t_end)

    @staticmethod
    def duration(length):
        return (length + 9) * CHAR_NS

    # EVENTS
    def evaluate(self):
        self.classify()
        events = []
        for start, end in self.core_resets:
            events.append((start, 0, "core_reset", (start, end)))
        for arrival in self.run.arrivals:
            if arrival.state == "lost":
                continue
            events.append((arrival.t_start + 20, 1, "start", arrival))
            if arrival.frame.is_config:
                events.append((arrival.byte_done(17) + 20, 2, "config_start", arrival))
                events.append((arrival.t_end + 80, 5, "config_end", arrival))
            else:
                events.append((self.decision_input(arrival) + 30, 3, "decide", arrival))
                events.append((arrival.t_end + 40, 4, "frame_end", arrival))
        events.sort(key=lambda event: (event[0], event[1]))
        for time, order, kind, item in events:
            getattr(self, "on_" + kind)(item)
        self.place()
        for records in self.records:
            for record in records:
                record.patches = [self.resolve(patch) for patch in record.patches]

    def resolve(self, patch):
        offset, result, tag = patch
        if result[0] == "counter":
            low, high = self.counter_range(*result[1:])
        else:
            low, high = result
        return offset, low, high, tag

    def on_core_reset(self, window):
        start, end = window
        self.reset_state(start, end)

    def on_start(self, arrival):
        lane = arrival.lane.index
        time = arrival.t_start
        certain = arrival.state not in ("core_access", "relock")
        if arrival.state == "core_flight":
            return
        self.lane_count(lane, "FRAMES", time, time + PIPE_LATE, certain)

    def on_frame_end(self, arrival):
        lane = arrival.lane.index
        frame = arrival.frame
        time = arrival.t_end
        if arrival.state in ("core_flight", "core_access"):
            return
        cut = self.is_cut(arrival)
        if cut:
            late = arrival.t_start + LATENCY_NS + self.duration(
                min(frame.length, reg.OVERSIZE_LENGTH)) + OUTPUT_LATE
            if arrival.stall_cut:
                self.lane_count(lane, "CUT", arrival.t_start, max(late, time + PIPE_LATE))
            else:
                self.lane_count(lane, "CUT", time - 200.0, late)
            if frame.length > reg.OVERSIZE_LENGTH:
                self.lane_count(lane, "OVERSIZE", arrival.byte_done(reg.OVERSIZE_LENGTH - 1), late)
            return
        if frame.bad_fcs:
            self.lane_count(lane, "BAD_FCS", time, time + PIPE_LATE)
        elif arrival.error_bytes:
            self.lane_count(lane, "BAD_FCS", time, time + PIPE_LATE, False)
        if getattr(arrival, "truncated", False) and frame.bad_fcs:
            self.lane_count(lane, "TRUNCATED_BAD_FCS", time, time + OUTPUT_LATE)

    # DECISIONS
    def matcher_hit(self, lane, index, arrival):
        registers = self.lane_registers[lane]
        if not registers[reg.matcher(index, reg.MATCH_ENABLE)] & 1:
            return False
        offset = registers[reg.matcher(index, reg.MATCH_OFFSET)]
        received = arrival.sent_bytes
        if arrival.loss:
            received = arrival.cut_first_bad
        if arrival.stall_cut:
            received = arrival.stall_cut[1]
        received = min(received, reg.OVERSIZE_LENGTH)
        if offset > reg.WINDOW_OFFSET_MAX or offset + 8 > received:
            return False
        window = arrival.frame.field(offset, 8)
        mask = registers[reg.matcher(index, reg.MATCH_MASK_HI)] << 32 | registers[
            reg.matcher(index, reg.MATCH_MASK_LO)]
        value = registers[reg.matcher(index, reg.MATCH_VALUE_HI)] << 32 | registers[
            reg.matcher(index, reg.MATCH_VALUE_LO)]
        if arrival.error_bytes & set(range(offset, offset + 8)):
            raise Ambiguous("matcher window over a block error")
        return (window & mask) == (value & mask)

    def on_decide(self, arrival):
        lane = arrival.lane.index
        frame = arrival.frame
        decided = self.decision_input(arrival)
        early, late = decided + PIPE_EARLY, decided + PIPE_LATE
        arrival.decided = (early, late)
        arrival.action = reg.ACTION_PASS
        arrival.outcome = "pass"
        if arrival.state in ("core_flight",):
            arrival.outcome = "optional"
            return
        if arrival.state == "normal":
            self.stable(lane, early, late, "decision on frame %d" % frame.id)
        self.decision_windows[lane].append((early, late))
        hits = [index for index in range(4) if self.matcher_hit(lane, index, arrival)]
        for index in hits:
            self.count(("lane", lane, "MATCH_HITS", index), early, late)
        out_late = arrival.t_start + LATENCY_NS + self.duration(frame.length) + OUTPUT_LATE
        if arrival.state == "blind":
            if hits and self.lane_registers[lane][reg.CONTROL] & 1:
                raise Ambiguous("frame %d in a blind window hits a matcher" % frame.id)
            for name in ("NOT_SETTLED", "LATE", "SLOT_MOVED", "START_DROPPED"):
                self.lane_count(lane, name, early, out_late + 1000.0, False)
            arrival.outcome = "none"
            return
        # A duplicate or replace decided before a tx reset that may cut its copy or template:
        # the sequencer acts as usual, and what the frame sends may leave or not.
        in_flight = (arrival.state == "tx_window" and "reset_copy" in arrival.flags
                     and any(late < start for start, end in self.tx_resets))
        if arrival.state in ("core_access", "tx_unsettled", "rx_unsettled", "core_unsettled",
                             "tx_window", "relock") and not in_flight:
            if hits and self.lane_registers[lane][reg.CONTROL] & 1:
                raise Ambiguous("frame %d near a reset hits a matcher" % frame.id)
            certain = arrival.state in ("tx_unsettled", "rx_unsettled", "core_unsettled")
            self.lane_count(lane, "NOT_SETTLED", early, out_late, certain)
            if arrival.state == "relock":
                arrival.outcome = "optional"
            elif arrival.state == "tx_window":
                self.lane_count(lane, "LATE", early, out_late, False)
                arrival.outcome = "optional"
            else:
                arrival.outcome = "none"
            return

        action = reg.ACTION_PASS
        registers = self.lane_registers[lane]
        if registers[reg.CONTROL] & 1:
            sequencer = self.sequencer[lane]
            stage = sequencer["stage"]
            and_select = registers[reg.stage(stage, reg.STAGE_AND)] & 0xF
            or_select = registers[reg.stage(stage, reg.STAGE_OR)] & 0xF
            every = and_select != 0 and all(index in hits for index in range(4)
                                            if and_select >> index & 1)
            some = any(index in hits for index in range(4) if or_select >> index & 1)
            if every or some:
                for first, last, written in self.threshold_windows[lane]:
                    if written == stage and first <= late and last >= early:
                        raise Ambiguous("frame %d counts on lane %d stage %d as its threshold is "
                                        "written" % (frame.id, lane, stage), frame.id)
                self.count_windows[lane].append((early, late, stage, frame.id))
                sequencer["counts"][stage] = (sequencer["counts"][stage] + 1) & 0xFFFF
                threshold = registers[reg.stage(stage, reg.STAGE_THRESHOLD)] or 1
                if sequencer["counts"][stage] >= threshold:
                    setting = registers[reg.stage(stage, reg.STAGE_ACTION)]
                    action = setting & 7
                    sequencer["counts"][stage] = 0
                    sequencer["stage"] = setting >> 4 & 3
        arrival.action = action
        if in_flight:
            copy_late = out_late + self.duration(frame.length)
            if action == reg.ACTION_DUPLICATE:
                arrival.copy_optional = True
                counters = ("DUPLICATED", "NOT_SETTLED", "LATE", "START_DROPPED")
            elif action == reg.ACTION_REPLACE:
                template = self.templates[lane]
                written = template.writing and template.writing[-1][1] >= early
                if not template.valid or template.unknown or written:
                    raise Ambiguous("replace %d in flight at a tx reset without a settled template"
                                    % frame.id)
                arrival.template = (template.source, template.length)
                copy_late = out_late + self.duration(template.length + 4)
                template.holds.append((early, copy_late))
                counters = ("REPLACED", "NOT_SETTLED", "LATE", "START_DROPPED")
            else:
                raise Ambiguous("frame %d in flight at a tx reset has no copy or template"
                                % frame.id)
            for name in counters:
                self.lane_count(lane, name, early, copy_late, False)
            arrival.outcome = "optional"
            return
        self.apply_action(arrival, action, early, late, out_late)

    def apply_action(self, arrival, action, early, late, out_late):
        lane = arrival.lane.index
        frame = arrival.frame
        cut = self.is_cut(arrival)
        if action == reg.ACTION_DROP:
            arrival.outcome = "drop"
            self.lane_count(lane, "DROPPED", early, out_late)
        elif action == reg.ACTION_TRUNCATE:
            length = max(64, self.lane_registers[lane][reg.TRUNCATE_LENGTH] & 0xFFF)
            if frame.length > length and not cut:
                arrival.outcome = "truncate"
                arrival.truncated = True
                arrival.truncate_length = length
                self.lane_count(lane, "TRUNCATED", early, out_late)
            elif cut:
                raise Ambiguous("truncate of a cut frame")
        elif action == reg.ACTION_DUPLICATE:
            if arrival.error_bytes and not cut:
                raise Ambiguous("duplicate of a frame with a block error")
            # Counted when the start is placed, since a start dropped inside a copy counts in
            # neither
            if cut or frame.length - 4 > reg.CAPTURE_MAX:
                arrival.copy_count = ("COPY_CANCELLED", early, out_late)
            else:
                arrival.outcome = "duplicate"
                arrival.copy_count = ("DUPLICATED", early, out_late)
        elif action == reg.ACTION_REPLACE:
            self.replace(arrival, early, late, out_late)

    def replace(self, arrival, early, late, out_late):
        lane = arrival.lane.index
        template = self.templates[lane]
        if "either_replace" in arrival.flags:
            arrival.outcome = "either"
            arrival.template = (template.source, template.length)
            template.holds.append((early, out_late))
            self.lane_count(lane, "REPLACED", early, out_late, False)
            self.lane_count(lane, "NO_TEMPLATE", early, out_late, False)
            return
        if template.unknown:
            raise Ambiguous("replace with an unknown template on lane %d" % lane,
                            arrival.frame.id)
        for first, last in template.holds:
            if first <= late and last >= early:
                raise Ambiguous("replace on lane %d while the template is held" % lane,
                                arrival.frame.id)
        # Without a valid template the store denies the request, written or not
        for first, last in template.writing:
            if first <= late and last >= early:
                if first <= early and last >= late or not template.valid:
                    template.denied = True
                    break
                raise Ambiguous("replace on lane %d meets a template write" % lane,
                                arrival.frame.id)
        else:
            template.denied = False
        if template.valid and not template.denied:
            arrival.outcome = "replace"
            arrival.template = (template.source, template.length)
            hold_end = arrival.t_start + LATENCY_NS + self.duration(template.length + 4)
            template.holds.append((early, hold_end))
            self.lane_count(lane, "REPLACED", early, out_late)
        else:
            self.lane_count(lane, "NO_TEMPLATE", early, out_late)

    # CONFIGURATION FRAMES
    def on_config_start(self, arrival):
        lane = arrival.lane.index
        frame = arrival.frame
        arrival.outcome = "config"
        arrival.decided = (arrival.t_end, arrival.t_end + PIPE_LATE)
        arrival.patches = []
        arrival.writes = []
        key_time = arrival.byte_done(17)
        self.stable(reg.TOP, key_time, key_time + PIPE_LATE, "key check of frame %d" % frame.id)
        arrival.key_good = frame.field(14, 4) == self.top_registers[reg.KEY]
        arrival.kind = frame.bytes[18]
        if not arrival.key_good:
            return
        if arrival.kind == reg.KIND_TEMPLATE:
            self.template_first_word(arrival)
            return
        if arrival.kind != reg.KIND_REGISTERS:
            return
        for index in range(reg.MAX_COMMANDS):
            offset = reg.COMMAND_START + 8 * index
            if offset + 8 > frame.length - 4:
                break
            opcode = frame.bytes[offset]
            address = frame.field(offset + 1, 2)
            data = frame.field(offset + 4, 4)
            target, register = address >> 12, address & 0xFFF
            done = arrival.byte_done(offset + 7)
            if opcode == reg.OPCODE_READ:
                result = self.read(target, register, done + PIPE_EARLY, done + PIPE_LATE, lane)
                tag = 0
                if (target < 4 and register == reg.COUNTER_ADDRESS["FRAMES"]
                        and "frames_figure" in arrival.flags):
                    tag = 0x100 | target
                arrival.patches.append((offset + 4, result, tag))
            elif opcode == reg.OPCODE_WRITE:
                arrival.writes.append((target, register, data))

    def on_config_end(self, arrival):
        lane = arrival.lane.index
        frame = arrival.frame
        good = not frame.bad_fcs and not arrival.error_bytes
        early, late = arrival.t_end + PIPE_EARLY, arrival.t_end + COMMIT_LATE
        if frame.bad_fcs:
            self.lane_count(lane, "BAD_FCS", arrival.t_end, arrival.t_end + PIPE_LATE)
        if not arrival.key_good:
            return
        if arrival.kind == reg.KIND_TEMPLATE:
            self.template_end(arrival, good)
            return
        if arrival.kind != reg.KIND_REGISTERS:
            if frame.bad_fcs:
                self.count(("top", lane, "CFG_REJECTED"), early, late)
            return
        if not good:
            self.count(("top", lane, "CFG_REJECTED"), early, late)
            return
        # The model keeps no queue, so a case that fills its lane's write queue on purpose
        # marks the frame whose writes find it full.
        if "write_overflow" in arrival.flags and arrival.writes:
            self.count(("top", lane, "CFG_REJECTED"), early, late)
            return
        self.count(("top", lane, "CFG_ACCEPTED"), early, late, bool(arrival.writes))
        for target, register, data in arrival.writes:
            self.write(target, register, data, early, late, lane)

    def template_first_word(self, arrival):
        lane = arrival.lane.index
        template = self.templates[lane]
        first = arrival.byte_done(31) + PIPE_EARLY
        last = arrival.byte_done(31) + PIPE_LATE
        arrival.refused = False
        if "may_refuse" in arrival.flags:
            arrival.maybe_refused = True
            template.unknown = True
            template.writing.append((first, arrival.t_end + COMMIT_LATE))
            return
        for hold_first, hold_last in template.holds:
            if hold_first <= last and hold_last >= first:
                if hold_first <= first and hold_last >= last:
                    arrival.refused = True
                    return
                raise Ambiguous("template frame %d meets a replace" % arrival.frame.id)
        template.valid = False
        template.unknown = False
        template.writing.append((first, arrival.t_end + COMMIT_LATE))

    def template_end(self, arrival, good):
        lane = arrival.lane.index
        template = self.templates[lane]
        early, late = arrival.t_end + PIPE_EARLY, arrival.t_end + COMMIT_LATE
        length = arrival.frame.length - 4 - reg.COMMAND_START
        legal = reg.TEMPLATE_MIN <= length <= reg.TEMPLATE_MAX
        if arrival.frame.bad_fcs:
            self.count(("top", lane, "CFG_REJECTED"), early, late)
        if getattr(arrival, "maybe_refused", False):
            self.count(("top", lane, "TEMPLATE_REFUSED"), early, late, False)
            self.count(("top", lane, "CFG_ACCEPTED"), early, late, False)
            return
        if arrival.refused:
            self.count(("top", lane, "TEMPLATE_REFUSED"), early, late)
            return
        if good and legal:
            template.valid = True
            template.length = length
            template.field = length
            template.source = arrival.frame.id
            self.count(("top", lane, "CFG_ACCEPTED"), early, late)
        else:
            template.valid = False
            self.count(("top", lane, "TEMPLATE_REFUSED"), early, late)
            if good:
                self.count(("top", lane, "CFG_ACCEPTED"), early, late, False)

    # TRANSMIT SIDE
    def place(self):
        grid = self.run.grid
        restarts = sorted(end for start, end in self.tx_resets + self.core_resets)
        starts = sorted(start for start, end in self.tx_resets + self.core_resets)
        for lane in self.run.lanes:
            records = self.records[lane.index]
            last_end = None
            last_kind = None
            last_copy = -math.inf
            last_time = -math.inf
            previous = None
            for arrival in sorted(lane.arrivals, key=lambda item: item.t_start):
                if arrival.state == "lost":
                    continue
                following, previous = previous, None
                outcome = getattr(arrival, "outcome", "pass")
                frame = arrival.frame
                target = arrival.t_start + LATENCY_NS
                if any(last_time < start <= target for start in starts):
                    last_end = None
                    last_kind = None
                    release = max(end for start, end in self.tx_resets + self.core_resets
                                  if start <= target)
                    grid.restart(release)
                last_time = target
                if outcome in ("drop", "none"):
                    continue
                slot = grid.slot_at_or_after(target)
                start = 4 * slot
                moved = False
                in_gap = None
                if following is not None:
                    in_gap = arrival.start - (following.start + 8 + following.frame.length) - 1
                if last_end is not None and outcome != "optional":
                    need = last_end + 6
                    if start - GAP_MARGIN >= need:
                        pass
                    elif last_kind == "frame" and in_gap is not None and in_gap >= 9:
                        pass
                    elif start + 4 < need:
                        decided = arrival.decided
                        window = (decided[0], target + self.duration(frame.length) + OUTPUT_LATE)
                        # A duplicate dropped here is expected only where the case marks it.
                        # Elsewhere the generator changes the frame, as it did before this was
                        # modelled, so that older runs keep their stimulus.
                        if last_kind in ("copy", "template"):
                            if outcome not in ("pass", "config") and not (
                                    outcome == "duplicate" and "inside_copy" in arrival.flags):
                                raise Ambiguous("frame %d with an action starts inside a copy"
                                                % frame.id, frame.id)
                            self.lane_count(lane.index, "START_DROPPED", *window)
                            continue
                        start = need + (-need % 4)
                        moved = True
                        self.lane_count(lane.index, "SLOT_MOVED", *window)
                    else:
                        raise Ambiguous("frame %d starts %d characters from the gap limit"
                                        % (frame.id, start - need), frame.id, gap=True)
                if getattr(arrival, "copy_count", None):
                    self.lane_count(lane.index, *arrival.copy_count)
                record = self.main_record(arrival, outcome)
                record.start_char = start
                if outcome in ("pass", "config") and not moved and record.kind == "frame":
                    previous = arrival
                if moved or outcome == "optional":
                    record.latency_ref = 0
                records.append(record)
                length = record.length if record.kind == "frame" else record.cut_range[1] + 16
                if record.alternative:
                    length = max(length, record.alternative[2])
                record.end_char = start + 8 + length
                last_end = record.end_char
                last_kind = "template" if outcome in ("replace", "either") else "frame"
                if getattr(arrival, "copy_optional", False):
                    copy = self.main_record(arrival, "optional")
                    copy.latency_ref = 0
                    copy.sync = 0
                    copy.start_char = record.end_char + 6 + (-(record.end_char + 6) % 4)
                    copy.end_char = copy.start_char + 8 + copy.length
                    copy.note = "copy"
                    records.append(copy)
                    last_copy = target + self.duration(frame.length) * 2
                if outcome == "optional":
                    last_end = None
                if outcome == "duplicate":
                    if target - last_copy < DUPLICATE_SPACING_NS:
                        raise Ambiguous("duplicate of frame %d too soon after a copy" % frame.id,
                                        frame.id)
                    copy = self.main_record(arrival, "pass")
                    copy.latency_ref = 0
                    copy.sync = 0
                    copy.start_char = last_end + 6 + (-(last_end + 6) % 4)
                    copy.end_char = copy.start_char + 8 + copy.length
                    copy.note = "copy"
                    records.append(copy)
                    last_end = copy.end_char
                    last_kind = "copy"
                    last_copy = target + self.duration(frame.length) * 2
                if outcome in ("replace", "either"):
                    last_copy = max(last_copy, target + self.duration(record.length))

    def main_record(self, arrival, outcome):
        frame = arrival.frame
        errors = bool(arrival.error_bytes)
        if outcome == "replace":
            source, length = arrival.template
            record = Record("frame", source, reg.COMMAND_START, length + 4)
            record.latency_ref = frame.id
            record.sync = arrival.sync
            record.word16 = "word16" in arrival.flags
            record.twin_behind = "twin_behind" in arrival.flags
            return record
        cut = self.is_cut(arrival)
        if cut:
            record = Record("cut", frame.id, 0, frame.length)
            if arrival.loss:
                first = arrival.cut_first_bad
                record.cut_range = (max(0, first - 16), first)
            elif frame.cut_bytes is not None:
                record.cut_range = (max(0, frame.cut_bytes - 160), frame.cut_bytes)
            elif arrival.stall_cut:
                record.cut_range = arrival.stall_cut
            else:
                record.cut_range = (reg.OVERSIZE_LENGTH - 16, reg.OVERSIZE_LENGTH)
            record.latency_ref = frame.id
            record.errors = True
            return record
        length = frame.length
        inverted = frame.bad_fcs or errors
        if outcome == "truncate":
            length = arrival.truncate_length
            inverted = bool(arrival.error_bytes & set(range(length - 4)))
            if arrival.error_bytes & set(range(length - 12, length + 8)):
                raise Ambiguous("block error at the truncation point")
        record = Record("frame", frame.id, 0, length)
        record.inverted = inverted
        record.errors = errors and (outcome != "truncate" or inverted)
        record.fcs_any = record.errors
        record.latency_ref = frame.id
        record.sync = arrival.sync
        record.word16 = "word16" in arrival.flags
        record.twin_behind = "twin_behind" in arrival.flags
        if outcome == "config":
            record.patches = list(arrival.patches)
        if outcome == "optional":
            record.optional = True
            if getattr(arrival, "template", None) is not None:
                source, template_length = arrival.template
                record.alternative = (source, reg.COMMAND_START, template_length + 4)
        if outcome == "either":
            source, template_length = arrival.template
            record.alternative = (source, reg.COMMAND_START, template_length + 4)
        return record
