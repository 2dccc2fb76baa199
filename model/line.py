import zlib

# CONTROL CHARACTERS
# Data characters are 0 to 255, control characters these codes.
START = 0x1FB
TERMINATE = 0x1FD
IDLE = 0x107
ERROR = 0x1FE
SEQUENCE = 0x19C

CONTROL_CODE = {IDLE: 0x00, ERROR: 0x1E}
CODE_CHARACTER = {0x00: IDLE, 0x1E: ERROR}

PREAMBLE = [0x55] * 6 + [0xD5]

SYNC_DATA = 0b10
SYNC_CONTROL = 0b01

TERMINATE_TYPES = [0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF]
BAD_BLOCK_TYPE = 0x11


def is_control(character):
    return character > 0xFF


# CRC-32
def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def fcs_bytes(data, invert=False):
    value = crc32(data)
    if invert:
        value ^= 0xFFFFFFFF
    return list(value.to_bytes(4, "little"))


def fcs_good(frame):
    return len(frame) >= 4 and fcs_bytes(frame[:-4]) == list(frame[-4:])


# 64B/66B BLOCKS
# A block is an int whose bit k is the k-th bit on the line: the sync header in
# bits 1:0 and payload byte i in bits 8i+9 to 8i+2.
def _pack(fields):
    value = 0
    position = 0
    for width, field in fields:
        value |= (field & ((1 << width) - 1)) << position
        position += width
    assert position == 64
    return value


def _control_codes(characters):
    return [(7, CONTROL_CODE[character]) for character in characters]


def encode_block(characters):
    """Return the 66-bit block for eight characters."""
    assert len(characters) == 8
    controls = [is_control(character) for character in characters]
    if not any(controls):
        payload = _pack([(8, character) for character in characters])
        return SYNC_DATA | payload << 2

    if characters[0] == START and not any(controls[1:]):
        fields = [(8, 0x78)] + [(8, character) for character in characters[1:]]
    elif characters[4] == START and not any(controls[5:]) and all(
            character == IDLE for character in characters[:4]):
        fields = [(8, 0x33)] + _control_codes(characters[:4]) + [(4, 0)]
        fields += [(8, character) for character in characters[5:]]
    elif characters[4] == START and characters[0] == SEQUENCE and not any(
            controls[5:]) and not any(controls[1:4]):
        fields = [(8, 0x66)] + [(8, character) for character in characters[1:4]]
        fields += [(4, 0), (4, 0)] + [(8, character) for character in characters[5:]]
    elif TERMINATE in characters:
        count = characters.index(TERMINATE)
        assert not any(controls[:count])
        fields = [(8, TERMINATE_TYPES[count])]
        fields += [(8, character) for character in characters[:count]]
        if count < 7:
            fields += [(7 - count, 0)] + _control_codes(characters[count + 1:])
    else:
        fields = [(8, 0x1E)] + _control_codes(characters)
    return SYNC_CONTROL | _pack(fields) << 2


def decode_block(block):
    """Return eight characters, or None for a bad header or block type."""
    header = block & 3
    payload = block >> 2
    data = [(payload >> (8 * index)) & 0xFF for index in range(8)]
    if header == SYNC_DATA:
        return data
    if header != SYNC_CONTROL:
        return None

    def codes(first_bit, count):
        result = []
        for index in range(count):
            code = (payload >> (first_bit + 7 * index)) & 0x7F
            if code not in CODE_CHARACTER:
                return None
            result.append(CODE_CHARACTER[code])
        return result

    block_type = data[0]
    if block_type == 0x1E:
        return codes(8, 8)
    if block_type == 0x78:
        return [START] + data[1:]
    if block_type == 0x33:
        first = codes(8, 4)
        return None if first is None else first + [START] + data[5:]
    if block_type == 0x66:
        return [SEQUENCE] + data[1:4] + [START] + data[5:]
    if block_type in TERMINATE_TYPES:
        count = TERMINATE_TYPES.index(block_type)
        rest = codes(8 + 8 * count + (7 - count), 7 - count) if count < 7 else []
        if rest is None:
            return None
        return data[1:count + 1] + [TERMINATE] + rest
    return None


# SCRAMBLER
class Scrambler:
    """Self-synchronizing x^58 + x^39 + 1 over the 64 payload bits."""

    def __init__(self, state=(1 << 58) - 1):
        self.state = state

    def scramble(self, payload):
        result = 0
        for bit in range(64):
            out = ((payload >> bit) ^ (self.state >> 38) ^ (self.state >> 57)) & 1
            self.state = ((self.state << 1) | out) & ((1 << 58) - 1)
            result |= out << bit
        return result

    def descramble(self, payload):
        result = 0
        for bit in range(64):
            line = (payload >> bit) & 1
            result |= ((line ^ (self.state >> 38) ^ (self.state >> 57)) & 1) << bit
            self.state = ((self.state << 1) | line) & ((1 << 58) - 1)
        return result

    def block(self, block, descramble=False):
        payload = block >> 2
        payload = self.descramble(payload) if descramble else self.scramble(payload)
        return (block & 3) | payload << 2


# GEARBOX
def blocks_to_words(blocks):
    """Pack 66-bit blocks into 64-bit words, first bit on the line in bit 0."""
    words = []
    buffer = 0
    count = 0
    for block in blocks:
        buffer |= block << count
        count += 66
        while count >= 64:
            words.append(buffer & ((1 << 64) - 1))
            buffer >>= 64
            count -= 64
    return words


def words_to_blocks(words, offset=0):
    """Unpack 64-bit words into 66-bit blocks starting at bit offset."""
    stream = 0
    for index, word in enumerate(words):
        stream |= word << (64 * index)
    total = 64 * len(words)
    blocks = []
    position = offset
    while position + 66 <= total:
        blocks.append((stream >> position) & ((1 << 66) - 1))
        position += 66
    return blocks


def encode_characters(characters, scrambler=None):
    """Encode and scramble a character stream whose length is a multiple of 8."""
    scrambler = scrambler or Scrambler()
    return [scrambler.block(encode_block(characters[index:index + 8]))
            for index in range(0, len(characters), 8)]


def frame_characters(frame, lane4=False):
    """Start, preamble, frame bytes and terminate, for a start at lane 0 or 4."""
    return [START] + PREAMBLE + list(frame) + [TERMINATE]
