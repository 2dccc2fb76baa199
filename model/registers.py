CONFIG_ETHERTYPE = 0x88B5
DEFAULT_KEY = 0x5A4A414D
VERSION_VALUE = 0x00010000

KIND_REGISTERS = 0x01
KIND_TEMPLATE = 0x02

OPCODE_WRITE = 0x01
OPCODE_READ = 0x02

COMMAND_START = 24
MAX_COMMANDS = 16
TEMPLATE_MIN = 60
TEMPLATE_MAX = 2044
CAPTURE_MAX = 2048
OVERSIZE_LENGTH = 9216
WINDOW_OFFSET_MAX = 128

TOP = 4
NUM_MATCHERS = 4

# LANE REGISTERS
CONTROL = 0x000
TRUNCATE_LENGTH = 0x001
STATUS = 0x002

COUNTERS = [
    "FRAMES", "DROPPED", "TRUNCATED", "DUPLICATED", "REPLACED", "BAD_FCS", "CUT",
    "COPY_CANCELLED", "START_DROPPED", "NOT_SETTLED", "NO_TEMPLATE",
    "TRUNCATED_BAD_FCS", "BLOCK_ERRORS", "LOCK_LOSSES", "LATE", "SLOT_MOVED", "OVERSIZE",
]
COUNTER_ADDRESS = {name: 0x010 + index for index, name in enumerate(COUNTERS)}

MATCH_OFFSET = 0x100
MATCH_MASK_LO = 0x101
MATCH_MASK_HI = 0x102
MATCH_VALUE_LO = 0x103
MATCH_VALUE_HI = 0x104
MATCH_HITS = 0x105
MATCH_ENABLE = 0x106

STAGE_AND = 0x200
STAGE_OR = 0x201
STAGE_THRESHOLD = 0x202
STAGE_ACTION = 0x203
STAGE_COUNT = 0x204

ACTION_PASS = 0
ACTION_DROP = 1
ACTION_TRUNCATE = 2
ACTION_DUPLICATE = 3
ACTION_REPLACE = 4

# TOP REGISTERS
KEY = 0x000
TIME_LO = 0x001
TIME_HI = 0x002
VERSION = 0x003
TEMPLATE_STATUS = 0x010
CFG_ACCEPTED = 0x020
CFG_REJECTED = 0x024
TEMPLATE_REFUSED = 0x028
DESKEW_STATUS = 0x030


def address(target, offset):
    return (target << 12) | offset


def matcher(index, register):
    return register + 8 * index


def stage(index, register):
    return register + 8 * index


def lane_write_masks(matchers=NUM_MATCHERS):
    """Bits that each writable lane register keeps, by offset, in a lane of so many matchers."""
    masks = {CONTROL: 0x1, TRUNCATE_LENGTH: 0xFFF}
    for index in range(matchers):
        masks[matcher(index, MATCH_OFFSET)] = 0xFF
        masks[matcher(index, MATCH_MASK_LO)] = 0xFFFFFFFF
        masks[matcher(index, MATCH_MASK_HI)] = 0xFFFFFFFF
        masks[matcher(index, MATCH_VALUE_LO)] = 0xFFFFFFFF
        masks[matcher(index, MATCH_VALUE_HI)] = 0xFFFFFFFF
        masks[matcher(index, MATCH_ENABLE)] = 0x1
    for index in range(4):
        masks[stage(index, STAGE_AND)] = (1 << matchers) - 1
        masks[stage(index, STAGE_OR)] = (1 << matchers) - 1
        masks[stage(index, STAGE_THRESHOLD)] = 0xFFFF
        masks[stage(index, STAGE_ACTION)] = 0x37
    return masks
