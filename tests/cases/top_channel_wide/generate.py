#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# Four lanes stacked as in the top's floorplan, 6 um apart except lanes 1 and
# 2, which are 20 um apart.
UNITS = 1000
LANE = (181.008, 61.02)
CHANNELS = [6.036, 20.0, 6.036]
MARGIN = 2.016


def blocks_lef():
    return "\n".join(["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO lane_block",
                      "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {LANE[0]} BY {LANE[1]} ;", "END lane_block",
                      "END LIBRARY", ""])


def top_def():
    height = 2 * MARGIN + 4 * LANE[1] + sum(CHANNELS)
    width = 2 * MARGIN + LANE[0]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN zaratite_jam ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( 0 0 ) ( {round(width * UNITS)} {round(height * UNITS)} ) ;", "COMPONENTS 4 ;"]
    y = height - MARGIN
    for lane in range(4):
        y -= LANE[1]
        lines.append(f"    - u_lane{lane} lane_block + FIXED ( {round(MARGIN * UNITS)} {round(y * UNITS)} ) N ;")
        if lane < 3:
            y -= CHANNELS[lane]
    lines += ["END COMPONENTS", "END DESIGN", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Writes the top case with one channel 20 um wide.")
    parser.add_argument("--check", action="store_true", help="only compare the kept case with a new one")
    arguments = parser.parse_args()
    kept = {"top.def": top_def(), "blocks.lef": blocks_lef()}
    for name, text in kept.items():
        path = Path(__file__).with_name(name)
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                print(f"{path} differs from what {Path(__file__).name} writes")
                return 1
        else:
            path.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
