#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The top's Liberty view with rx_clk2's late insertion arc taken out, a word
# in place of the first number of core_clk's, rx_word0[4]'s rising setup
# 2 ps late, and a late and an early clock-to-output arc 2 and 1.5 ps early.


def block_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise ValueError("unbalanced braces")


def timing_group(text, pin_name, timing_type, related=None, early=None):
    pin = text.find(f'pin("{pin_name}")')
    if pin < 0:
        raise ValueError(f"no pin {pin_name}")
    end = block_end(text, pin)
    for match in re.finditer(r"timing\(\) \{", text[pin:end]):
        start = pin + match.start()
        stop = block_end(text, start)
        group = text[start:stop]
        if f"timing_type : {timing_type};" not in group:
            continue
        if related is not None and f'related_pin : "{related}";' not in group:
            continue
        if early is not None and ("sdf_cond" in group) != early:
            continue
        return start, stop
    raise ValueError(f"{pin_name} has no {timing_type} arc")


def shifted(arc, table, by):
    def moved(match):
        return ",".join(f"{float(value) + by:.2f}" for value in match.group(1).split(","))

    start = arc.index(table)
    stop = arc.index("}", start)
    body = re.sub(r'values\("([-0-9.,]+)"', lambda match: 'values("' + moved(match) + '"', arc[start:stop])
    body = re.sub(r'^ "([-0-9.,]+)"', lambda match: ' "' + moved(match) + '"', body, flags=re.M)
    return arc[:start] + body + arc[stop:]


def moved_arc(text, by, table, *group):
    start, stop = timing_group(text, *group)
    return text[:start] + shifted(text[start:stop], table, by) + text[stop:]


def edited(text):
    start, stop = timing_group(text, "rx_clk2", "max_clock_tree_path")
    text = text[:start] + text[stop:]
    start, stop = timing_group(text, "core_clk", "max_clock_tree_path")
    arc = re.sub(r'values\("[-0-9.]+', 'values("late', text[start:stop], count=1)
    text = text[:start] + arc + text[stop:]
    text = moved_arc(text, 2, "rise_constraint", "rx_word0[4]", "setup_rising", "rx_clk0")
    # Clock to output: 2 ps early on a late arc fails, 1.5 ps early on an early arc lies on the safe side.
    text = moved_arc(text, -2, "cell_rise", "tx_word1[17]", "rising_edge", "tx_clk", False)
    return moved_arc(text, -1.5, "cell_rise", "tx_word0[3]", "rising_edge", "tx_clk", True)


def main():
    parser = argparse.ArgumentParser(description="Writes the top's Liberty view with five arcs spoilt.")
    parser.add_argument("--liberty", required=True, help="a Liberty view of zaratite_jam")
    parser.add_argument("--out", required=True, help="the file to write, in the build folder")
    arguments = parser.parse_args()
    Path(arguments.out).write_text(edited(Path(arguments.liberty).read_text()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
