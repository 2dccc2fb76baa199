#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HEADER_WORDS = 64
RECORD_WORDS = 12
FIRST_PATCH = 6
IDLE = 0x1
CLOCKS = 4
UNUSED = 0xFFFFFFFF
FIXED_HEADER = [0, 1, 2, 3] + list(range(53, 63))    # clocks, flags, windows, release


# CASE FILE
def parse(text):
    words = [int(line, 16) for line in text.splitlines() if not line.startswith("//")]
    header = words[:HEADER_WORDS]
    lanes = [words[header[28 + lane]:header[28 + lane] + header[32 + lane]] for lane in range(4)]
    events = words[header[36]:header[36] + header[37]]
    frames = words[header[38]:header[38] + header[39]]
    pool = words[header[40]:header[40] + header[41]]
    records = [words[header[42 + lane]:header[42 + lane] + header[46 + lane]] for lane in range(4)]
    patches = words[header[50]:header[50] + header[51]]
    return {"header": header, "lanes": lanes, "events": events, "frames": frames, "pool": pool,
            "records": records, "patches": patches}


def explicit(case, frame):
    _, offset, explicit_word = case["frames"][3 * frame:3 * frame + 3]
    size = explicit_word & 0xFFFF
    data = b"".join(word.to_bytes(4, "little") for word in case["pool"])
    return data[offset:offset + size]


def record_view(case, lane, index):
    record = case["records"][lane][RECORD_WORDS * index:RECORD_WORDS * (index + 1)]
    first, count = record[FIRST_PATCH], record[FIRST_PATCH + 1]
    patches = [tuple(case["patches"][4 * entry:4 * entry + 4]) for entry in range(first, first + count)]
    return record[:FIRST_PATCH] + record[FIRST_PATCH + 1:], patches


# COMPARISON
def compare(old, new):
    problems = []
    # Idles sent after the old end join the old stream's last idle command.
    for lane in range(4):
        kept = old["lanes"][lane][:-1]
        now = new["lanes"][lane][:len(kept)]
        if kept and kept[-1] >> 28 == IDLE and now[:-1] == kept[:-1] and now[-1] >> 28 == IDLE:
            now = now[:-1] + [min(now[-1], kept[-1])]
        if now != kept:
            problems.append(f"lane {lane} commands differ before the old end")
    if new["events"][:len(old["events"])] != old["events"]:
        problems.append("resets differ")

    # A lane's header entry holds its period, its phase and two clock changes, unused at edge 0xFFFFFFFF
    for word in FIXED_HEADER:
        if old["header"][word] != new["header"][word]:
            problems.append(f"header word {word} differs")
    for lane in range(4):
        base = CLOCKS + 6 * lane
        if old["header"][base:base + 2] != new["header"][base:base + 2]:
            problems.append(f"lane {lane} clock differs")
        for change in range(2):
            entry = base + 2 + 2 * change
            if old["header"][entry] != UNUSED and old["header"][entry:entry + 2] != new["header"][entry:entry + 2]:
                problems.append(f"lane {lane} clock change {change} differs")
    frame_count = len(old["frames"]) // 3
    for frame in range(frame_count):
        if old["frames"][3 * frame] != new["frames"][3 * frame] \
                or old["frames"][3 * frame + 2] != new["frames"][3 * frame + 2] \
                or explicit(old, frame) != explicit(new, frame):
            problems.append(f"frame {frame} differs")
    for lane in range(4):
        count = len(old["records"][lane]) // RECORD_WORDS
        if len(new["records"][lane]) // RECORD_WORDS < count:
            problems.append(f"lane {lane} has fewer expected frames")
            continue
        for index in range(count):
            old_record, old_patches = record_view(old, lane, index)
            new_record, new_patches = record_view(new, lane, index)
            if old_record != new_record:
                problems.append(f"lane {lane} expected frame {index} differs")
            for patch, (before, after) in enumerate(zip(old_patches, new_patches)):
                if before != after:
                    problems.append(f"lane {lane} expected frame {index} read {patch} at byte {before[0]}: "
                                    f"{before[1]:08x} to {before[2]:08x} before, {after[1]:08x} to "
                                    f"{after[2]:08x} now")
            if len(old_patches) != len(new_patches):
                problems.append(f"lane {lane} expected frame {index} has another number of reads")
    return problems


def main():
    parser = argparse.ArgumentParser(description="check that a run file starts with the whole of an older one")
    parser.add_argument("commit", help="commit of the older run files")
    parser.add_argument("runs", nargs="+")
    arguments = parser.parse_args()
    failed = False
    for name in arguments.runs:
        path = f"tests/cases/{name}.hex"
        shown = subprocess.run(["git", "-C", str(ROOT), "show", f"{arguments.commit}:{path}"],
                               capture_output=True, text=True)
        if shown.returncode != 0:
            sys.exit(f"case_prefix: no {path} at {arguments.commit}")
        old = parse(shown.stdout)
        new = parse((ROOT / path).read_text())
        problems = compare(old, new)
        added = [len(new["records"][lane]) // RECORD_WORDS - len(old["records"][lane]) // RECORD_WORDS
                 for lane in range(4)]
        print(f"{name}: {len(new['frames']) // 3 - len(old['frames']) // 3} frames and "
              f"{', '.join(str(count) for count in added)} expected frames by lane added, "
              f"{'same before them' if not problems else 'DIFFERS before them'}")
        for problem in problems:
            print(f"    {problem}")
        failed |= bool(problems)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
