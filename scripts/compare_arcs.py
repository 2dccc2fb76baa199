#!/usr/bin/env python3
import argparse
import bisect
import csv
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
COLUMNS = ["arc", "pin", "related_pin", "timing_type", "edge", "side", "slew_ps", "load_ff", "value_ps", "note"]


class Unreadable(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# LIBERTY
def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Unreadable(f"line {line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        token = match.group()
        if not token.isspace() and token != "\\\n" and not token.startswith("/*"):
            yield token


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    stream = list(tokens(Path(path).read_text()))
    stream.append(None)
    index = 0

    def expect(token):
        nonlocal index
        if stream[index] != token:
            raise Unreadable(f"expected {token!r} at token {index}, found {stream[index]!r}")
        index += 1

    def statements(group):
        nonlocal index
        while stream[index] not in ("}", None):
            name = stream[index]
            index += 1
            if stream[index] == ":":
                value = stream[index + 1]
                if value in (";", "}", "{", "(", ")", ":", None):
                    raise Unreadable(f"attribute {name} has no value")
                index += 2
                if stream[index] == ";":
                    index += 1
                group.attributes[name] = unquote(value)
            elif stream[index] == "(":
                index += 1
                args = []
                while stream[index] != ")":
                    if stream[index] is None:
                        raise Unreadable(f"unclosed arguments of {name}")
                    if stream[index] != ",":
                        args.append(unquote(stream[index]))
                    index += 1
                index += 1
                if stream[index] == "{":
                    index += 1
                    child = Group(name, args)
                    statements(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    if stream[index] == ";":
                        index += 1
                    group.attributes[name] = args
            else:
                raise Unreadable(f"statement {name!r} is followed by {stream[index]!r}")

    root = Group("root", [])
    statements(root)
    if stream[index] is not None:
        raise Unreadable(f"unmatched {stream[index]!r} at token {index}")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Unreadable(f"{len(libraries)} library groups")
    return libraries[0]


def numbers(text, what):
    try:
        return [float(value) for value in text.replace(" ", "").split(",") if value != ""]
    except ValueError:
        raise Unreadable(f"{what} is not a list of numbers: {text[:40]!r}")


# TABLES
class Table:
    def __init__(self, library, group):
        templates = {template.args[0]: template for template in library.children("lu_table_template")}
        name = group.args[0] if group.args else ""
        self.variables = []
        self.axes = []
        if name != "scalar":
            if name not in templates:
                raise Unreadable(f"{group.kind} names no known template ({name!r})")
            template = templates[name]
            for number in (1, 2, 3):
                variable = template.attributes.get(f"variable_{number}")
                if variable is None:
                    break
                own = group.attributes.get(f"index_{number}")
                axis = own if own is not None else template.attributes.get(f"index_{number}")
                if not axis:
                    raise Unreadable(f"{group.kind} has no index_{number}")
                self.variables.append(variable)
                self.axes.append(numbers(axis[0], f"index_{number} of {group.kind}"))
        rows = group.attributes.get("values")
        if not rows:
            raise Unreadable(f"{group.kind} has no values")
        self.values = [numbers(row, f"values of {group.kind}") for row in rows]
        width = len(self.axes[1]) if len(self.axes) > 1 else (len(self.axes[0]) if self.axes else 1)
        height = len(self.axes[0]) if len(self.axes) > 1 else 1
        if len(self.axes) > 2 or len(self.values) != height or any(len(row) != width for row in self.values):
            raise Unreadable(f"{group.kind} has values that do not fit its axes")

    def at(self, point):
        try:
            where = [point[variable] for variable in self.variables]
        except KeyError as missing:
            raise Unreadable(f"table on {missing} cannot be read here")
        if not self.axes:
            return self.values[0][0]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.values[0], where[0])
        column = [interpolate(self.axes[1], row, where[1]) for row in self.values]
        return interpolate(self.axes[0], column, where[0])


# Linear between the two nearest points, and beyond the ends along the last two.
def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
    x0, x1 = axis[upper - 1], axis[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


# ARCS
CONSTRAINTS = ("setup", "hold", "recovery", "removal", "minimum_period", "min_pulse_width", "skew", "nochange")
TABLE_EDGES = {"cell_rise": "rise", "cell_fall": "fall", "rise_constraint": "rise", "fall_constraint": "fall"}
TRANSITIONS = ("rise_transition", "fall_transition")
# Arc kinds that the routed timing does not give, with the reason.
NOT_MEASURED = {
    "min_pulse_width": "the timer reports only the worst pulse-width check of a clock, not each edge's",
}


def side_of(timing_type, timing):
    if timing_type.endswith("_edge"):
        # Clock-to-output arcs come in pairs: the early one carries an sdf_cond.
        return "early" if "sdf_cond" in timing.attributes else "late"
    if timing_type.startswith(("hold", "removal", "min_clock_tree_path")):
        return "early"
    if timing_type.startswith(("setup", "recovery", "max_clock_tree_path", "minimum_period")):
        return "late"
    return "-"


def arc_name(pin, related, timing_type, edge, side):
    name = f"{pin} {timing_type} {edge}"
    if timing_type.endswith("_edge"):
        name += f" {side}"
    if related not in ("-", "", pin):
        name += f" from {related}"
    return name


def cell_pins(cell):
    for pin in cell.children("pin"):
        yield pin.args[0], pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            name = pin.args[0]
            yield (name if "[" in name else f"{bus.args[0]}[{name}]"), pin


# Every arc of the view, by pin, related pin, type, edge and side, with its table.
def view_arcs(cell):
    arcs = {}
    transitions = []
    for name, pin in cell_pins(cell):
        for timing in pin.children("timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "") or "-"
            side = side_of(timing_type, timing)
            for table in timing.groups:
                if table.kind in TRANSITIONS:
                    transitions.append(f"{arc_name(name, related, timing_type, table.kind.split('_')[0], side)} {table.kind}")
                    continue
                edge = TABLE_EDGES.get(table.kind)
                if edge is None:
                    continue
                key = (name, related, timing_type, edge, side)
                if key in arcs:
                    raise Unreadable(f"two arcs {arc_name(*key)}")
                arcs[key] = (table, float(pin.attributes.get("capacitance", 0)))
    return arcs, transitions


# An output's load axis is the whole net's: its first point is the block's own wire and pins, given as the
# pin's capacitance, so the outside load is read on top of that.
def liberty_value(library, arc, row):
    table, own_load = arc
    slew = float(row["slew_ps"])
    point = {
        "input_net_transition": slew,
        "related_pin_transition": slew,
        "constrained_pin_transition": slew,
        "total_output_net_capacitance": float(row["load_ff"]) + own_load,
    }
    return Table(library, table).at(point)


def read_measured(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            raise Unreadable(f"{path}: columns {reader.fieldnames}, not {COLUMNS}")
        rows = list(reader)
    if not any(row["value_ps"] != "-" for row in rows):
        raise Unreadable(f"{path}: no arcs")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compare every arc of a block's Liberty view with its own timing.")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--measured", required=True, help="arcs as the routed block times them (TSV)")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--safe-side", type=float, default=None,
                        help="ps that a clock-to-output arc may lie on the safe side: late higher, early lower")
    parser.add_argument("--skipped", required=True, help="the listing of arcs not compared, with the reason")
    options = parser.parse_args()
    title = f"{options.cell} in {options.liberty}"

    try:
        library = parse_liberty(options.liberty)
        rows = read_measured(options.measured)
        cells = [cell for cell in library.children("cell") if cell.args == [options.cell]]
        if len(cells) != 1:
            raise Unreadable(f"{len(cells)} cells {options.cell}")
        arcs, transitions = view_arcs(cells[0])
    except (OSError, Unreadable) as error:
        Path(options.skipped).write_text("")
        print(f"FAIL {title}: unreadable, {error}")
        return 1

    print(f"{'arc':<52} {'Liberty':>9} {'routed':>9} {'difference':>10}")
    bad = []
    skipped = []
    compared = 0
    worst = (0.0, "none")
    timed_pins = set()
    for row in rows:
        key = (row["pin"], row["related_pin"], row["timing_type"], row["edge"], row["side"])
        if row["value_ps"] == "-":
            continue
        timed_pins.add(row["pin"])
        table = arcs.pop(key, None)
        if table is None:
            bad.append((row["arc"], "missing from the view"))
            continue
        try:
            measured = float(row["value_ps"])
            modelled = liberty_value(library, table, row)
        except (ValueError, Unreadable) as error:
            bad.append((row["arc"], str(error)))
            continue
        compared += 1
        difference = round(modelled - measured, 2) + 0.0
        print(f"{row['arc']:<52} {modelled:9.2f} {measured:9.2f} {difference:+10.2f}")
        if abs(difference) > abs(worst[0]):
            worst = (difference, row["arc"])
        limit = options.tolerance
        safe = difference > 0 if row["side"] == "late" else difference < 0
        if row["timing_type"].endswith("_edge") and safe and options.safe_side is not None:
            limit = options.safe_side
        if abs(difference) > limit:
            bad.append((row["arc"], f"differs by {difference:+.2f} ps, more than {limit:g} ps"))

    # What the routed level does not time must have no arc in the view either: a whole port where the row
    # names no edge, else that one arc.
    for row in rows:
        if row["value_ps"] != "-":
            continue
        if row["edge"] == "-":
            if row["pin"] in timed_pins:
                continue
            own = [key for key in arcs if key[0] == row["pin"] and key[2] not in NOT_MEASURED]
        else:
            key = (row["pin"], row["related_pin"], row["timing_type"], row["edge"], row["side"])
            own = [key] if key in arcs else []
        if own:
            for key in own:
                bad.append((arc_name(*key), f"in the view, but the routed level has {row['note']}"))
                arcs.pop(key)
        else:
            skipped.append((row["arc"], f"neither the view nor the routed level has it: {row['note']}"))

    for key in sorted(arcs):
        if key[2] in NOT_MEASURED:
            skipped.append((arc_name(*key), NOT_MEASURED[key[2]]))
        else:
            bad.append((arc_name(*key), "in the view, but the routed level has no such path"))
    for name in transitions:
        skipped.append((name, "output transition tables are not compared; the arcs' delays are"))

    for name, reason in bad:
        print(f"BAD {name}: {reason}")
    Path(options.skipped).write_text("".join(f"{name}\t{reason}\n" for name, reason in skipped))
    uncompared = sum(1 for name, _ in skipped if not name.endswith(TRANSITIONS))
    verdict = "FAIL" if bad else "PASS"
    differing = sum(1 for _, reason in bad if reason.startswith("differs"))
    print(f"{verdict} {title}: {compared - differing} of {compared + len(bad) - differing} arcs agree, "
          f"worst {worst[0]:+.2f} ps ({worst[1]}); {uncompared} not compared and "
          f"{len(transitions)} transition tables, in {options.skipped}")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
