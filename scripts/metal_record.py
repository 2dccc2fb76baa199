#!/usr/bin/env python3
import argparse
import collections
import re
import sys


def fail(message):
    print(f"FAIL metal_record: {message}")
    sys.exit(1)


def lane_instances(path):
    """Each lane instance of the top with its place, orientation and the lane's size, in DEF units."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = re.findall(r"^\s*- (u_lane\d) jam_lane \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M)
    if len(found) != 4:
        fail(f"{path}: {len(found)} lane instances, not 4")
    return units, [(name, int(x) / units, int(y) / units, orient) for name, x, y, orient in found]


def main():
    parser = argparse.ArgumentParser(description="Record of the lane's metal-only change.")
    parser.add_argument("--report", required=True, help="the change stage's report")
    parser.add_argument("--changes", required=True, help="the changes report against the base")
    parser.add_argument("--layers", required=True, help="layers of the changed nets' wiring")
    parser.add_argument("--spares", required=True, help="the base's spare record")
    parser.add_argument("--lane-def", required=True, help="the base's DEF, for the lane's size")
    parser.add_argument("--top-def", required=True, help="the top's DEF, for the lane instances")
    parser.add_argument("--top-layer", required=True, help="the highest layer that the change may touch")
    parser.add_argument("--function", required=True, help="the change's function, one sentence")
    parser.add_argument("--slack", nargs=2, required=True, metavar=("BASE", "CHANGED"),
                        help="the layout flow's slack tables of the base and of the changed layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # SPARES USED
    used = []
    for line in open(arguments.report):
        match = re.match(r"^(\S+) (\w+): (spare_\S+) \((\S+)\) at (\S+) (\S+) um.*?; (\d+) loads(?:, through (spare_\S+) at (\S+) (\S+) um)?",
                         line)
        if match:
            gate, function, spare, master, x, y, loads, buffer, buffer_x, buffer_y = match.groups()
            used.append((spare, master, float(x), float(y), f"{gate} ({function}, {loads} loads)"))
            if buffer:
                used.append((buffer, "BUFx4", float(buffer_x), float(buffer_y), f"{gate} buffer"))
    if not used:
        fail(f"{arguments.report}: no spare used")
    rerouted = re.search(r"^nets rerouted: (\d+)", open(arguments.report).read(), re.M)
    summary = next((line for line in open(arguments.changes) if line.startswith("summary:")), "").strip()
    if rerouted is None or not summary:
        fail("no count of rerouted nets, or no summary in the changes report")

    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", open(arguments.lane_def).read())
    lane_units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(arguments.lane_def).read()).group(1))
    width, height = (int(die.group(3)) - int(die.group(1))) / lane_units, (int(die.group(4)) - int(die.group(2))) / lane_units
    _, instances = lane_instances(arguments.top_def)

    lines = [f"function: {arguments.function}", f"spares used: {len(used)}, centres in the lane and in each lane instance (um)"]
    for spare, master, x, y, role in used:
        places = []
        for name, left, bottom, orient in instances:
            chip_x = left + (width - x if orient in ("FN", "S", "MY", "R180") else x)
            chip_y = bottom + (height - y if orient in ("FS", "S", "MX", "R180") else y)
            places.append(f"{name} {chip_x:.2f} {chip_y:.2f}")
        lines.append(f"  {spare} {master} lane {x:.2f} {y:.2f}; " + "; ".join(places) + f"; {role}")
    lines.append(f"lane instances: " + ", ".join(f"{name} {orient}" for name, _, _, orient in instances))

    # NETS AND MASKS
    layers = [line.strip() for line in open(arguments.layers) if line.strip()]
    order = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
    if any(layer not in order for layer in layers):
        fail(f"unknown layer in {arguments.layers}: {' '.join(layers)}")
    limit = order.index(arguments.top_layer)
    above = sorted((layer for layer in layers if order.index(layer) > limit), key=order.index)
    lines.append(f"nets routed again: {rerouted.group(1)} ({summary[len('summary: '):]})")
    lines.append(f"masks that change: {' '.join(sorted(layers, key=order.index))}; every layer above "
                 f"{arguments.top_layer} unchanged" if not above else f"FAIL masks above {arguments.top_layer}: {' '.join(above)}")

    # FROZEN CELLS AND TIMING
    changed_cells = sum(1 for line in open(arguments.changes) if line.startswith(("cell added", "cell removed", "cell changed")))
    lines.append(f"cells added, removed, resized or moved: {changed_cells}")
    tables = []
    for path in arguments.slack:
        rows = [line.rstrip("\n").split("\t") for line in open(path)]
        if not rows or rows[0][:3] != ["scene", "clock", "setup_wns_ps"]:
            fail(f"{path} is not a slack table")
        tables.append({(row[0], row[1]): row for row in rows[1:]})
    lines.append("timing of the layout flow, base -> changed (setup and hold WNS in ps):")
    for key in sorted(tables[0]):
        if key not in tables[1]:
            fail(f"{key[0]} {key[1]} is missing from {arguments.slack[1]}")
        before, after = tables[0][key], tables[1][key]
        lines.append(f"  {key[0]} {key[1]}: setup {before[2]} -> {after[2]}, hold {before[5]} -> {after[5]}")

    # SPARES LEFT
    clusters = collections.OrderedDict()
    names = {spare for spare, *_ in used}
    for row in list(open(arguments.spares))[1:]:
        cluster, instance, cell = row.split("\t")[:3]
        kind = re.match(r"^([A-Z0-9]+?)x", cell).group(1) if re.match(r"^([A-Z0-9]+?)x", cell) else cell
        entry = clusters.setdefault(cluster, collections.Counter())
        if instance not in names:
            entry[kind] += 1
    unknown = names - {row.split("\t")[1] for row in list(open(arguments.spares))[1:]}
    if unknown:
        fail(f"spares used but not in {arguments.spares}: {' '.join(sorted(unknown))}")
    lines.append("spares left a cluster:")
    for cluster, kinds in clusters.items():
        lines.append(f"  {cluster}: {sum(kinds.values())} ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")

    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 1 if above else 0


if __name__ == "__main__":
    sys.exit(main())
