#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# The frame editor with the reset of its template request taken out, so that
# tmpl_req stays unknown after reset until the first replace.
ROOT = Path(__file__).resolve().parents[3]
RESET_LINES = "      store_state <= STORE_IDLE;\n      tmpl_req <= 1'b0;\n"


def edited():
    text = (ROOT / "rtl" / "frame_editor.sv").read_text()
    if text.count(RESET_LINES) != 1:
        raise ValueError("rtl/frame_editor.sv no longer resets tmpl_req beside store_state")
    return text.replace(RESET_LINES, "      store_state <= STORE_IDLE;\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the frame editor whose template request has no reset.")
    parser.add_argument("--check", action="store_true", help="only compare the kept case with a new one")
    arguments = parser.parse_args()
    kept = Path(__file__).with_name("frame_editor.sv")
    text = edited()
    if arguments.check:
        if not kept.exists() or kept.read_text() != text:
            print(f"{kept} differs from what {Path(__file__).name} writes")
            return 1
        return 0
    kept.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
