#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# The lane's register bank with the reset term taken out of its event counters'
# clock gates, so that a reset clears a counter only in a cycle in which it counts.
ROOT = Path(__file__).resolve().parents[3]
ENABLE = "      .enable      (event_pulse[i] | ~rst_n),\n"


def edited():
    text = (ROOT / "rtl" / "lane_registers.sv").read_text()
    if text.count(ENABLE) != 1:
        raise ValueError("rtl/lane_registers.sv has no event counter gate opened by event_pulse[i] | ~rst_n")
    return text.replace(ENABLE, "      .enable      (event_pulse[i]),\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the lane's register bank whose counter gates have no reset.")
    parser.add_argument("--out", required=True, help="the file to write, in the build folder")
    arguments = parser.parse_args()
    Path(arguments.out).write_text(edited())
    return 0


if __name__ == "__main__":
    sys.exit(main())
