import random

from . import line
from .frames import Frame


def characters_of(frames, gap=12):
    stream = []
    for frame, lane4 in frames:
        stream += [line.IDLE] * gap
        while len(stream) % 8 != (4 if lane4 else 0):
            stream.append(line.IDLE)
        stream += line.frame_characters(frame.bytes)
    stream += [line.IDLE] * (-len(stream) % 8 + 16)
    return stream


def main():
    rng = random.Random(1)

    # CRC-32 residue over a frame with its FCS
    data = bytes(rng.randrange(256) for _ in range(100))
    assert line.crc32(data + bytes(line.fcs_bytes(data))) == 0x2144DF1C

    # every terminate position, lane-0 and lane-4 starts, through scrambler and gearbox
    frames = [(Frame(index + 1, 64 + index), index % 2 == 1) for index in range(16)]
    stream = characters_of(frames)
    blocks = line.encode_characters(stream, line.Scrambler())
    words = line.blocks_to_words(blocks)
    received = line.words_to_blocks(words)
    descrambler = line.Scrambler(0)
    decoded = []
    for index, block in enumerate(received):
        characters = line.decode_block(descrambler.block(block, descramble=True))
        if index > 0:
            assert characters is not None, index
            decoded += characters
    assert decoded == stream[8:len(decoded) + 8]

    # bad headers and block types are refused
    assert line.decode_block(line.encode_block([0] * 8) & ~3) is None
    assert line.decode_block(line.SYNC_CONTROL | line.BAD_BLOCK_TYPE << 2) is None

    # configuration frames are recognised by their EtherType
    assert Frame(99, 64, bytes(12) + b"\x88\xb5").is_config
    assert not Frame(99, 64, bytes(12) + b"\x08\x00").is_config
    print("model self-test passed")


if __name__ == "__main__":
    main()
