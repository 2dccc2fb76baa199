import math

from . import frames as fr
from . import registers as reg
from .timing import Clock, TransmitGrid, NOMINAL_PERIOD_FS

MIN_GAP = 9

# DESIGN PIPELINE
# A block is written into the elastic buffer three rx edges after the edge that samples the
# word completing it, and the decoder captures it three core cycles after the first core edge
# that samples the write pointer. The lane's reference turns valid six core cycles after the
# first core edge past the step that completes the 64 steps after a restart.
BLOCK_WRITE_WORDS = 3
BLOCK_CAPTURE_CYCLES = 3
WRITE_CYCLES = 4
SETTLE_STEPS = 64
REFERENCE_VALID_CYCLES = 6
CORE_PERIOD_NS = 1.0
HEX_MAGIC = 0x5A4A0001
HEADER_WORDS = 64

# LANE COMMANDS
COMMAND_IDLE = 0x1
COMMAND_FRAME = 0x2
COMMAND_RX_RESET = 0x3
COMMAND_BAD_HEADER = 0x4
COMMAND_BAD_TYPE = 0x5
COMMAND_END = 0xF

# GLOBAL EVENTS
EVENT_CORE_RESET = 0x1
EVENT_TX_RESET = 0x2
EVENT_BLIND = 0x3
EVENT_TEST_MODE = 0x4

# RECORD FLAGS
RECORD_FRAME = 1
RECORD_CUT = 2
FLAG_INVERTED = 1 << 4
FLAG_FCS_ANY = 1 << 5
FLAG_OPTIONAL = 1 << 8
FLAG_LATENCY = 1 << 9
FLAG_ERRORS = 1 << 10
FLAG_ALTERNATIVE = 1 << 11
FLAG_WORD16 = 1 << 12
FLAG_FRAMES_FIGURE = 1 << 13
FLAG_TWIN_BEHIND = 1 << 14

# RUN FLAGS
RUN_WORKLOAD_FIGURE = 1 << 0
RUN_ALIGNMENT_FIGURES = 1 << 1
RUN_LANE4_COVERAGE = 1 << 2
RUN_TWIN_LANES = 1 << 3


class Arrival:
    """One frame as the design receives it, with the pin times that the model needs."""

    def __init__(self, lane, frame, start):
        self.lane = lane
        self.frame = frame
        self.start = start
        self.lane4 = start % 8 == 4
        self.sync = 0
        self.flags = set()
        sent = frame.length if frame.cut_bytes is None else frame.cut_bytes
        self.sent_bytes = sent
        self.t_start = lane.char_time(start)
        self.t_end = lane.char_done(start + 8 + sent)
        self.t_word16 = lane.char_done(start + 8 + 135) if sent > 136 else self.t_end
        self.error_bytes = set()
        self.loss = None
        self.stall_cut = None

    def byte_done(self, index):
        return self.lane.char_done(self.start + 8 + index)

    def byte_block(self, index):
        return (self.start + 8 + index) // 8

    def block_bytes(self, block):
        first = block * 8 - self.start - 8
        return [index for index in range(first, first + 8) if 0 <= index < self.sent_bytes]


class Lane:
    def __init__(self, run, index, period_fs, phase_ps):
        self.run = run
        self.index = index
        self.clock = Clock(period_fs, phase_ps)
        self.period_fs = period_fs
        self.phase_ps = phase_ps
        self.changes = []
        self.chars = 0
        self.commands = []
        self.shifts = []
        self.last_terminate_block = -1
        self.arrivals = []
        self.bad_headers = []
        self.bad_types = []
        self.rx_resets = []
        self.lock_losses = []

    # POSITIONS AND TIMES
    def block_bit(self, block):
        return 66 * block + sum(extra for first, extra in self.shifts if block >= first)

    def bit_time(self, bit):
        word, offset = divmod(bit, 64)
        return self.clock.edge(word) + offset * self.clock.period(word) / 64

    def block_time(self, block):
        return self.bit_time(self.block_bit(block))

    def char_time(self, char):
        bit = self.block_bit(char // 8) + (33 if char % 8 >= 4 else 0)
        return self.bit_time(bit)

    def char_done(self, char):
        """Time at which the block holding char has been sampled whole."""
        return self.bit_time(self.block_bit(char // 8) + 65)

    def word_of_block(self, block):
        return self.block_bit(block) // 64

    def block_done_word(self, block):
        """Word whose rx edge samples the last bit of the block."""
        return (self.block_bit(block) + 65) // 64

    def block_written_word(self, block):
        """Word whose rx edge writes the block into the elastic buffer."""
        return self.block_done_word(block) + BLOCK_WRITE_WORDS

    def block_written(self, block):
        """Core edge that samples the elastic buffer's write of the block."""
        word = (self.block_bit(block) + 65) // 64
        return self.run.core_edge_after(self.clock.edge(word + BLOCK_WRITE_WORDS))

    def capture_edge(self, block):
        """Core edge at which the frame decoder captures the block."""
        return self.block_written(block) + BLOCK_CAPTURE_CYCLES * CORE_PERIOD_NS

    def word_age(self, block, release_block, half=False):
        """Age at the delay line of a word timed by block, written when release_block is decoded."""
        time = self.block_time(block) + (33 * self.clock.period(0) / 64 if half else 0.0)
        return self.block_written(release_block) + WRITE_CYCLES * CORE_PERIOD_NS - time

    def reference_rise(self, resume):
        """Core edge after which the decoder sees the reference valid again, after a clock stop."""
        first = next(edge for edge, time, _ in self.clock.segments if abs(time - resume) < 1e-6)
        step = self.clock.edge(first + SETTLE_STEPS - 1)
        return self.run.core_edge_after(step) + REFERENCE_VALID_CYCLES * CORE_PERIOD_NS

    def now(self):
        return self.block_time(math.ceil(self.chars / 8))

    # STREAM BUILDING
    def idle(self, count):
        if count <= 0:
            return
        if self.commands and self.commands[-1][0] == COMMAND_IDLE:
            self.commands[-1] = (COMMAND_IDLE, self.commands[-1][1] + count)
        else:
            self.commands.append((COMMAND_IDLE, count))
        self.chars += count

    def align_block(self):
        self.idle(-self.chars % 8)

    def start_position(self, gap=MIN_GAP, lane4=None):
        position = self.chars + gap
        while True:
            position += -position % 4
            ok = position // 8 > self.last_terminate_block
            if lane4 is not None:
                ok = ok and (position % 8 == 4) == lane4
            if ok:
                return position
            position += 4

    def send(self, frame, gap=MIN_GAP, lane4=None, sync=0):
        start = self.start_position(gap, lane4)
        if frame.sequence:
            assert start % 8 == 4
        self.idle(start - self.chars)
        if frame.cut_bytes is not None:
            frame.cut_bytes -= (start + 8 + frame.cut_bytes) % 8
        arrival = Arrival(self, frame, start)
        arrival.sync = sync
        self.commands.append((COMMAND_FRAME, frame.id))
        self.chars = start + 8 + arrival.sent_bytes
        if frame.cut_bytes is None:
            self.last_terminate_block = self.chars // 8
            self.chars += 1
        else:
            assert self.chars % 8 == 0
            self.last_terminate_block = self.chars // 8 - 1
        self.arrivals.append(arrival)
        self.run.register_arrival(arrival)
        return arrival

    def idle_until(self, time):
        self.align_block()
        block = self.chars // 8
        while self.block_time(block) < time:
            block += 1
        self.idle(block * 8 - self.chars)

    def idle_until_word(self, word):
        """Idles until the first block that starts in the given word or later."""
        self.align_block()
        block = self.chars // 8
        while self.block_bit(block) < 64 * word:
            block += 1
        self.idle(block * 8 - self.chars)

    def rx_reset(self, words, offset=0):
        """Reset the lane's receive side at the next block boundary for a number of words.

        The stream resumes at the given bit offset of the first word after the reset, behind
        zeros.
        """
        self.align_block()
        block = self.chars // 8
        old = self.block_bit(block)
        first_reset_word = math.ceil(old / 64)
        new = (first_reset_word + words) * 64 + offset
        self.shifts.append((block, new - old))
        self.commands.append((COMMAND_RX_RESET, words, offset))
        assert_time = self.clock.edge(first_reset_word) - self.clock.period(first_reset_word) / 2
        release_time = self.clock.edge(first_reset_word + words) - self.clock.period(
            first_reset_word + words) / 2
        self.rx_resets.append((block, assert_time, release_time))
        return assert_time, release_time

    def bad_header(self, block, count=1):
        self.commands.append((COMMAND_BAD_HEADER, block, count))
        self.bad_headers.append((block, count))

    def bad_type(self, block):
        self.commands.append((COMMAND_BAD_TYPE, block))
        self.bad_types.append(block)

    def stall(self, time, length_ns):
        """Stop the lane's clock for a while after its first edge past time."""
        edge = self.change_period(time, int(round(length_ns * 1e6)))
        resume = self.clock.edge(edge)
        self.change_period(resume + 1e-3, self.period_fs)
        self.run.stalls.append((self.index, self.clock.edge(edge - 1), resume))
        return resume

    def change_period(self, time, period_fs):
        """Change the lane's clock period from the first rising edge after time."""
        edge = self.clock.first_edge_after(time)
        self.clock.change(edge, period_fs)
        self.changes.append((edge, period_fs))
        return edge


class Run:
    def __init__(self, name, rx_ppm=(0, 0, 0, 0), rx_phase_ps=(1400, 1900, 2300, 2700),
                 tx_phase_ps=1700, core_phase_ps=300, tx_period_fs=NOMINAL_PERIOD_FS):
        from .timing import ppm_period
        self.name = name
        self.lanes = [Lane(self, index, ppm_period(rx_ppm[index]), rx_phase_ps[index])
                      for index in range(4)]
        self.tx_period_fs = tx_period_fs
        self.tx_phase_ps = tx_phase_ps
        self.core_phase_ps = core_phase_ps
        self.grid = TransmitGrid(tx_period_fs, tx_phase_ps)
        self.frames = {}
        self.next_id = 1
        self.events = []
        self.arrivals = []
        self.end_ns = None
        self.flags = 0
        self.window = [(0, 0)] * 4
        self.reset_release_ns = 60.0
        self.notes = []
        self.spans = []
        self.stalls = []

    # FRAMES
    def frame(self, length, explicit=b"", **options):
        frame = fr.Frame(self.next_id, length, explicit, **options)
        self.frames[frame.id] = frame
        self.next_id += 1
        return frame

    def config(self, commands=(), length=None, **options):
        explicit = fr.config_bytes(commands, **{key: value for key, value in options.items()
                                                if key in ("key", "kind", "template",
                                                           "destination", "pad_to")})
        frame_options = {key: value for key, value in options.items()
                         if key in ("bad_fcs", "sequence")}
        length = length or fr.config_length(explicit)
        explicit += bytes(max(0, length - 4 - len(explicit)))
        return self.frame(length, explicit, **frame_options)

    def register_arrival(self, arrival):
        self.arrivals.append(arrival)

    # GLOBAL EVENTS
    def core_reset(self, time_ns, length_ns=40.0):
        self.events.append((time_ns, EVENT_CORE_RESET, length_ns))

    def tx_reset(self, time_ns, length_ns=40.0):
        self.events.append((time_ns, EVENT_TX_RESET, length_ns))

    def blind(self, time_ns, length_ns):
        """Leave the output unjudged for a while, where the specification gives no outcome."""
        self.events.append((time_ns, EVENT_BLIND, length_ns))

    def test_mode(self, time_ns, length_ns):
        """Hold scan_mode high for a while, so that every reset pin bypasses its synchronizer."""
        self.events.append((time_ns, EVENT_TEST_MODE, length_ns))

    def core_edge_after(self, time_ns):
        phase = self.core_phase_ps * 1e-3
        return phase + (math.floor((time_ns - phase) / CORE_PERIOD_NS) + 1) * CORE_PERIOD_NS

    def tx_edge_after(self, time_ns):
        period = self.tx_period_fs * 1e-6
        phase = self.tx_phase_ps * 1e-3
        return phase + math.ceil((time_ns - phase) / period) * period

    def finish(self, end_ns):
        self.end_ns = end_ns
        from .jammer import Model
        self.model = Model(self)
        self.model.evaluate()
        return self.model

    # HEX FILE
    def write(self, path, generator):
        model = self.model
        words = [0] * HEADER_WORDS
        words[0] = HEX_MAGIC
        words[1] = self.core_phase_ps
        words[2] = self.tx_period_fs
        words[3] = self.tx_phase_ps
        for index, lane in enumerate(self.lanes):
            if len(lane.changes) > 2:
                raise ValueError("%s: lane %d has %d clock changes, the case file holds 2"
                                 % (self.name, index, len(lane.changes)))
            base = 4 + 6 * index
            words[base] = lane.period_fs
            words[base + 1] = lane.phase_ps
            changes = lane.changes + [(0xFFFFFFFF, lane.period_fs)] * 2
            words[base + 2], words[base + 3] = changes[0]
            words[base + 4], words[base + 5] = changes[1]
        sections = []

        def section(comment, body):
            sections.append((comment, body))

        for index, lane in enumerate(self.lanes):
            body = []
            for command in lane.commands + [(COMMAND_END,)]:
                body.extend(encode_command(command))
            section("lane %d commands" % index, body)

        body = []
        for time_ns, kind, length_ns in sorted(self.events):
            body += [int(round(time_ns * 1000)), kind, int(round(length_ns * 1000))]
        section("resets: time ps, kind, length ps", body)

        pool = bytearray()
        pool_index = {}
        frame_words = []
        for frame_id in range(self.next_id):
            frame = self.frames.get(frame_id)
            if frame is None:
                frame_words += [0, 0, 0]
                continue
            explicit = frame.explicit
            if explicit not in pool_index:
                pool_index[explicit] = len(pool)
                pool += explicit
            flags = (1 if frame.bad_fcs else 0) | (2 if frame.sequence else 0)
            cut = 0 if frame.cut_bytes is None else frame.cut_bytes
            frame_words += [frame.length | flags << 16, pool_index[explicit],
                            len(explicit) | cut << 16]
        section("frames: length and flags, pool offset, explicit length and cut", frame_words)
        pool += bytes(-len(pool) % 4)
        section("byte pool", [int.from_bytes(pool[index:index + 4], "little")
                              for index in range(0, len(pool), 4)])

        patches = []
        for index in range(4):
            body = []
            for record in model.records[index]:
                body += record.encode(patches)
            section("lane %d expected output" % index, body)
        body = []
        for offset, low, high, tag in patches:
            body += [offset, low & 0xFFFFFFFF, high & 0xFFFFFFFF, tag]
        section("read data checks: byte offset, low, high, tag", body)

        position = HEADER_WORDS
        offsets = []
        for comment, body in sections:
            offsets.append((position, len(body)))
            position += len(body)
        for index in range(4):
            words[28 + index], words[32 + index] = offsets[index]
        words[36], words[37] = offsets[4]
        words[38], words[39] = offsets[5]
        words[38 + 2], words[39 + 2] = offsets[6]
        for index in range(4):
            words[42 + index], words[46 + index] = offsets[7 + index]
        words[50], words[51] = offsets[11]
        words[52] = int(round(self.end_ns * 1000))
        words[53] = self.flags
        for index in range(4):
            words[54 + 2 * index], words[55 + 2 * index] = self.window[index]
        words[62] = int(round(self.reset_release_ns * 1000))

        with open(path, "w") as handle:
            handle.write("// Generated by %s from the reference model in model/; do not edit.\n"
                         % generator)
            handle.write("// run %s: %d words\n" % (self.name, position))
            handle.write("// header\n")
            for word in words:
                handle.write("%08x\n" % (word & 0xFFFFFFFF))
            for comment, body in sections:
                handle.write("// %s\n" % comment)
                for word in body:
                    handle.write("%08x\n" % (word & 0xFFFFFFFF))
        return position


def encode_command(command):
    kind = command[0]
    if kind in (COMMAND_IDLE, COMMAND_FRAME):
        return [kind << 28 | command[1]]
    if kind == COMMAND_RX_RESET:
        return [kind << 28 | command[2] << 20 | command[1]]
    if kind == COMMAND_BAD_HEADER:
        return [kind << 28 | command[2], command[1]]
    if kind == COMMAND_BAD_TYPE:
        return [kind << 28, command[1]]
    return [kind << 28]
