#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SPAN = re.compile(r"^\s+(.+): lane (\d) output frames (\d+) to (\d+)$")
FRAME = re.compile(r"BENCH FAIL lane (\d): output frame (\d+) at [\d.]+ ns: ")
READ = re.compile(r"BENCH FAIL lane (\d): read of ([0-9a-f]{4}) returned ")
TOTAL = re.compile(r"BENCH FAIL \d+ errors")


def main():
    parser = argparse.ArgumentParser(description="A bench run must fail on the frames of one case and nowhere else.")
    parser.add_argument("--generated", required=True, help="what generate.py --check printed for the run")
    parser.add_argument("--case", required=True, help="the case's label in that printout")
    parser.add_argument("--log", required=True, help="the run's bench log")
    parser.add_argument("--reads", nargs="*", default=[],
                        help="registers whose reads may fail on the case's lanes, as the bench prints them (1204)")
    arguments = parser.parse_args()

    # CASE'S OUTPUT FRAMES
    spans = {}
    generated = Path(arguments.generated)
    if not generated.is_file():
        print(f"FAIL case_failures: no generator printout {generated}")
        return 1
    for line in generated.read_text().splitlines():
        match = SPAN.match(line)
        if match and match.group(1) == arguments.case:
            spans[int(match.group(2))] = (int(match.group(3)), int(match.group(4)))
    if not spans:
        print(f"FAIL case_failures: {generated} names no output frames of '{arguments.case}'")
        return 1

    # FAILURES
    log = Path(arguments.log)
    if not log.is_file():
        print(f"FAIL case_failures: no bench log {log}")
        return 1
    lines = [line.strip() for line in log.read_text().splitlines() if "BENCH FAIL" in line]
    failed = 0
    first_frames = {}
    for line in lines:
        frame = FRAME.match(line)
        read = READ.match(line)
        if frame:
            lane, index = int(frame.group(1)), int(frame.group(2))
            if lane in spans and spans[lane][0] <= index <= spans[lane][1] and lane not in first_frames:
                first_frames[lane] = index
                print(f"PASS {line}")
                continue
        elif read and int(read.group(1)) in spans and read.group(2) in arguments.reads:
            print(f"PASS {line}")
            continue
        elif TOTAL.fullmatch(line):
            continue
        print(f"FAIL outside {arguments.case}: {line}")
        failed += 1

    # every lane of the case shows it
    for lane, (first, last) in sorted(spans.items()):
        if lane not in first_frames:
            print(f"FAIL {arguments.case}: no failing frame on lane {lane} among its output frames {first} to {last}")
            failed += 1
    if not any(TOTAL.fullmatch(line) for line in lines):
        print(f"FAIL {arguments.case}: no closing BENCH FAIL line, so the run passed or stopped")
        failed += 1
    print(f"case_failures: {len(lines)} BENCH FAIL lines in {log.name}, {failed} outside '{arguments.case}' or missing")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
