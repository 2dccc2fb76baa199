#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from compare_arcs import Unreadable, liberty_value, parse_liberty, read_measured, view_arcs

CONSTRAINT_TABLES = {"rise": "rise_constraint", "fall": "fall_constraint"}


def block_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise Unreadable("unbalanced braces")


def table_span(text, pin, related, timing_type, edge):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise Unreadable(f"no pin {pin}")
    end = block_end(text, start)
    for match in re.finditer(r"timing\(\) \{", text[start:end]):
        timing_start = start + match.start()
        timing_end = block_end(text, timing_start)
        body = text[timing_start:timing_end]
        if f'related_pin : "{related}";' in body and f"timing_type : {timing_type};" in body:
            table = body.find(f"{CONSTRAINT_TABLES[edge]}(")
            if table < 0:
                raise Unreadable(f"{pin} {timing_type} from {related} has no {CONSTRAINT_TABLES[edge]}")
            return timing_start + table, block_end(text, timing_start + table)
    raise Unreadable(f"{pin} has no {timing_type} arc from {related}")


def shifted(table, delta):
    def add(match):
        values = [f"{float(value) + delta:.2f}".rstrip("0").rstrip(".") for value in match.group(1).split(",")]
        return '"' + ",".join(values) + '"'
    return re.sub(r'"([-0-9.,e]+)"', add, table)


def main():
    parser = argparse.ArgumentParser(description="Raise a view's setup and hold arcs that fall short of the level's own timing.")
    parser.add_argument("--liberty", required=True, help="the view, rewritten in place")
    parser.add_argument("--measured", required=True, help="input margins as the level times them (TSV)")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    options = parser.parse_args()

    try:
        library = parse_liberty(options.liberty)
        cells = [cell for cell in library.children("cell") if cell.args == [options.cell]]
        if len(cells) != 1:
            raise Unreadable(f"{len(cells)} cells {options.cell}")
        arcs, _ = view_arcs(cells[0])
        rows = read_measured(options.measured)
        text = Path(options.liberty).read_text()
        raised = 0
        for row in rows:
            if row["value_ps"] == "-" or not row["timing_type"].startswith(("setup", "hold")):
                continue
            key = (row["pin"], row["related_pin"], row["timing_type"], row["edge"], row["side"])
            if key not in arcs:
                raise Unreadable(f"{row['arc']}: missing from the view")
            modelled = liberty_value(library, arcs[key], row)
            delta = float(row["value_ps"]) - modelled
            if delta <= options.tolerance:
                continue
            start, end = table_span(text, row["pin"], row["related_pin"], row["timing_type"], row["edge"])
            text = text[:start] + shifted(text[start:end], delta) + text[end:]
            print(f"raised {row['arc']} from {modelled:.2f} to {float(row['value_ps']):.2f} ps")
            raised += 1
    except (OSError, ValueError, Unreadable) as error:
        print(f"FAIL {options.liberty}: {error}")
        return 1
    Path(options.liberty).write_text(text)
    print(f"{raised} arcs raised in {options.liberty}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
