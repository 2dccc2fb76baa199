#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The lane's LEF with its first obstruction moved 9 nm past the die's north
# edge, as the top's M7 straps once ended.


def edited(text):
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", text)
    if not size:
        raise ValueError("no SIZE")
    height = float(size.group(2))
    obstruction = text.index("\n  OBS")
    rect = re.compile(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;")
    match = rect.search(text, obstruction)
    if not match:
        raise ValueError("no RECT in OBS")
    x1, y1, x2, y2 = (float(value) for value in match.groups())
    shift = height + 0.009 - y2
    moved = f"RECT  {x1:g} {y1 + shift:g} {x2:g} {y2 + shift:g} ;"
    return text[:match.start()] + moved + text[match.end():], moved


def main():
    parser = argparse.ArgumentParser(description="Writes the lane's LEF with one obstruction past its die.")
    parser.add_argument("--lef", required=True, help="the lane's LEF")
    parser.add_argument("--out", required=True, help="the file to write, in the build folder")
    arguments = parser.parse_args()
    text, moved = edited(Path(arguments.lef).read_text())
    Path(arguments.out).write_text(text)
    print(f"moved: {moved}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
