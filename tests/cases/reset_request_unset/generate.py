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
    parser.add_argument("--out", required=True, help="the file to write, in the build folder")
    arguments = parser.parse_args()
    Path(arguments.out).write_text(edited())
    return 0


if __name__ == "__main__":
    sys.exit(main())
