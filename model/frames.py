from . import line
from . import registers as reg


def payload_byte(frame_id, index):
    """Filler byte of a frame past its explicit bytes; the testbench computes the same."""
    value = (frame_id * 0x9E3779B1 + index * 0x85EBCA77) & 0xFFFFFFFF
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & 0xFFFFFFFF
    value ^= value >> 12
    value = (value * 0x297A2D39) & 0xFFFFFFFF
    value ^= value >> 15
    return value & 0xFF


class Frame:
    """A frame as sent on one receive lane."""

    def __init__(self, frame_id, length, explicit=b"", bad_fcs=False, sequence=False,
                 cut_bytes=None, name=""):
        assert 64 <= length < 65536
        self.id = frame_id
        self.length = length
        self.explicit = bytes(explicit[:length - 4])
        self.bad_fcs = bad_fcs
        self.sequence = sequence
        self.cut_bytes = cut_bytes
        self.name = name
        data = list(self.explicit)
        data += [payload_byte(frame_id, index) for index in range(len(data), length - 4)]
        self.data = data
        fcs = line.fcs_bytes(data)
        if bad_fcs:
            fcs[1] ^= 0x01
        self.bytes = data + fcs

    @property
    def is_config(self):
        return self.length >= 14 and (self.bytes[12] << 8 | self.bytes[13]) == reg.CONFIG_ETHERTYPE

    def field(self, offset, width):
        value = 0
        for index in range(width):
            value = value << 8 | self.bytes[offset + index]
        return value


def header(destination=0x020000000001, source=0x020000000002, ethertype=0x0800):
    return (destination.to_bytes(6, "big") + source.to_bytes(6, "big")
            + ethertype.to_bytes(2, "big"))


def place(explicit, offset, value_bytes):
    """Return explicit bytes with value_bytes written at offset, padding with zeros."""
    data = bytearray(explicit)
    if len(data) < offset + len(value_bytes):
        data += bytes(offset + len(value_bytes) - len(data))
    data[offset:offset + len(value_bytes)] = value_bytes
    return bytes(data)


def config_bytes(commands=(), key=reg.DEFAULT_KEY, kind=reg.KIND_REGISTERS, template=None,
                 destination=0x02000000C0F1, pad_to=0):
    """Explicit bytes of a configuration frame (without FCS).

    commands is a list of (opcode, address, data) triples.
    """
    data = bytearray(header(destination, 0x02000000C0F2, reg.CONFIG_ETHERTYPE))
    data += key.to_bytes(4, "big")
    data += bytes([kind, 0, 0, 0, 0, 0])
    if template is not None:
        data += bytes(template)
    for opcode, address, value in commands:
        data += bytes([opcode]) + address.to_bytes(2, "big") + bytes([0])
        data += (value & 0xFFFFFFFF).to_bytes(4, "big")
    if len(data) < pad_to:
        data += bytes(pad_to - len(data))
    return bytes(data)


def config_length(explicit):
    return max(64, len(explicit) + 4)
