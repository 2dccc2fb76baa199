#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def fail(message):
    print(f"FAIL lib_arcs: {message}")
    sys.exit(2)


def parse(path):
    """The Liberty file as nested groups: (kind, arguments, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return kind, arguments, attributes, children
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                if tokens[position] == ";":
                    position += 1
                attributes[name] = value.strip('"')
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(name, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes.setdefault(name, []).append(values)
            else:
                fail(f"{path}: unexpected '{tokens[position]}' after '{name}'")
        fail(f"{path}: group {kind} not closed")

    if not tokens or tokens[0] != "library":
        fail(f"{path}: no library group")
    position = 5
    return group("library", [tokens[2].strip('"')])


def numbers(values):
    return [float(number) for row in values for number in row.replace('"', "").split(",") if number.strip()]


def arcs(library):
    """Every timing arc of the library's one cell, keyed by pin, related pin, type and table, with its values."""
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        fail(f"{len(cells)} cells in the library, not one")
    found = {}
    seen = {}

    # Groups alike in pin, related pin and type are told apart by their order, which the view writer keeps.
    def visit(node, pin):
        kind, arguments, attributes, children = node
        if kind in ("pin", "bus"):
            pin = arguments[0]
        if kind == "timing":
            key = (pin, attributes.get("related_pin", "-"), attributes.get("timing_type", "combinational"),
                   attributes.get("timing_sense", "-"), attributes.get("when", "-"))
            seen[key] = seen.get(key, 0) + 1
            key += (f"#{seen[key]}",)
            for table in children:
                values = table[2].get("values")
                if values:
                    found[key + (table[0],)] = numbers(values[0])
            return
        for child in children:
            visit(child, pin)

    visit(cells[0], "-")
    return found


def main():
    parser = argparse.ArgumentParser(description="Arc by arc comparison of two Liberty views of one cell.")
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--tolerance", type=float, default=0.05, help="ps (or the library's unit) treated as equal")
    arguments = parser.parse_args()

    base, changed = arcs(parse(arguments.base)), arcs(parse(arguments.changed))
    if not base:
        fail(f"{arguments.base}: no timing arcs")
    missing = sorted(set(base) - set(changed))
    added = sorted(set(changed) - set(base))
    for key in missing:
        print(f"FAIL arc {' '.join(key)} is gone")
    for key in added:
        print(f"FAIL arc {' '.join(key)} is new")

    moved = []
    for key in sorted(set(base) & set(changed)):
        before, after = base[key], changed[key]
        if len(before) != len(after):
            print(f"FAIL arc {' '.join(key)}: {len(before)} values against {len(after)}")
            missing.append(key)
            continue
        shift = max(after[index] - before[index] for index in range(len(before)))
        drop = min(after[index] - before[index] for index in range(len(before)))
        change = shift if abs(shift) >= abs(drop) else drop
        if abs(change) > arguments.tolerance:
            moved.append((key, change))
    for key, change in sorted(moved, key=lambda item: -abs(item[1])):
        print(f"MOVED {' '.join(key)} by {change:+.3f}")
    verdict = "FAIL" if missing or added else "PASS"
    print(f"{verdict} arcs: {len(base)} of the base compared, {len(moved)} moved by more than "
          f"{arguments.tolerance}, {len(missing)} gone or unlike, {len(added)} new")
    return 1 if missing or added else 0


if __name__ == "__main__":
    sys.exit(main())
