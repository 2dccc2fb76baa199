#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from check_floorplan import Unreadable, read_def, read_lef, read_settings
from check_spares import SPARE_NAME, find_spares, pin_nets, spare_ties, tie_of

COLUMNS = ["instance", "cell", "kind", "x_um", "y_um", "orient", "tie"]

# A cell's orientation in its parent, by the block's orientation and then the cell's own in the block
PLACED_IN = {
    "N": {"N": "N", "FS": "FS", "FN": "FN", "S": "S"},
    "FS": {"N": "FS", "FS": "N", "FN": "S", "S": "FN"},
    "FN": {"N": "FN", "FS": "S", "FN": "N", "S": "FS"},
    "S": {"N": "S", "FS": "FN", "FN": "FS", "S": "N"},
}


def level_spares(design, macros, settings, used=frozenset()):
    spares = find_spares(design, macros)
    ties = {}
    for (name, _), (_, tie) in spare_ties(design, macros, spares, pin_nets(design), settings).items():
        ties.setdefault(name, set()).add(tie)
    rows = []
    for name, spare in sorted(spares.items(), key=lambda item: (item[1]["cluster"] or "", item[1]["box"][1::-1])):
        component = design["components"][name]
        found = sorted(ties.get(name, []))
        if name in used:
            found = ["used"]
        elif len(found) > 1 or (found and found[0] not in ("low", "high")):
            raise Unreadable(f"{name} has inputs {' '.join(found)}, not on one tie (make check-spares)")
        match = SPARE_NAME.match(name)
        rows.append({
            "instance": name,
            "cell": spare["master"],
            "kind": match.group(2) if match else "-",
            "x": component["x"] - design["die"][0],
            "y": component["y"] - design["die"][1],
            "size": (spare["box"][2] - spare["box"][0], spare["box"][3] - spare["box"][1]),
            "orient": component["orient"],
            "tie": "-" if tie_of(macros, spare["master"]) else found[0] if found else "-",
        })
    return rows


# A cell at (x, y) in a block of the given size, placed at (left, bottom) in orient, as its parent sees it
def placed(row, block, left, bottom, orient, prefix):
    width, height = block
    cell_width, cell_height = row["size"]
    if orient not in PLACED_IN:
        raise Unreadable(f"{prefix} is placed {orient}, which the list does not turn")
    x = width - row["x"] - cell_width if orient in ("FN", "S") else row["x"]
    y = height - row["y"] - cell_height if orient in ("FS", "S") else row["y"]
    return dict(row, instance=f"{prefix}/{row['instance']}", x=left + x, y=bottom + y,
                orient=PLACED_IN[orient][row["orient"]])


def write(rows, units, path):
    with open(path, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write(f"{row['instance']}\t{row['cell']}\t{row['kind']}\t{row['x'] / units:.3f}\t"
                         f"{row['y'] / units:.3f}\t{row['orient']}\t{row['tie']}\n")


def main():
    parser = argparse.ArgumentParser(description="Lists a level's spare cells for the hand-off, the top's with "
                                     "every lane's own in the top's coordinates.")
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lane-def", help="the lane's DEF, for the top")
    parser.add_argument("--lane-lef", help="the lane's LEF view, for the top")
    parser.add_argument("--settings", required=True, nargs="+", help="the flow's settings files (Tcl), read in order")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--out", required=True, help="the list to write")
    parser.add_argument("--used", help="the lane's spares that a metal-only change used, marked so in the list")
    arguments = parser.parse_args()

    try:
        settings = {}
        for path in arguments.settings:
            settings.update(read_settings(path))
        macros = {}
        platform = Path(arguments.platform)
        lefs = [platform / f"lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in settings["vt_flavors"]]
        if arguments.level == "top":
            if not (arguments.lane_def and arguments.lane_lef):
                raise Unreadable("the top needs --lane-def and --lane-lef")
            lefs += [platform / f"lef/{settings['sram_master']}.lef", Path(arguments.lane_lef)]
        for lef in lefs:
            try:
                read_lef(lef, macros, [])
            except OSError as error:
                raise Unreadable(str(error))
        design = read_def(arguments.def_file)
        used = frozenset()
        if arguments.used:
            try:
                used = frozenset(line.strip() for line in open(arguments.used) if line.strip())
            except OSError as error:
                raise Unreadable(str(error))
        rows = level_spares(design, macros, settings, used if arguments.level == "lane" else frozenset())
        lanes = 0
        if arguments.level == "top":
            lane = read_def(arguments.lane_def)
            if lane["units"] != design["units"]:
                raise Unreadable("the lane's DEF and the top's have different units")
            die = lane["die"]
            block = (die[2] - die[0], die[3] - die[1])
            size = tuple(value * design["units"] for value in macros["jam_lane"]["size"])
            if any(abs(found - wanted) > 1 for found, wanted in zip(block, size)):
                raise Unreadable(f"the lane's DEF die {block} differs from its LEF's size {size}")
            lane_rows = level_spares(lane, macros, settings, used)
            own = rows
            rows = []
            for name, component in sorted(design["components"].items()):
                if component["master"] == "jam_lane":
                    rows += [placed(row, block, component["x"], component["y"], component["orient"], name)
                             for row in lane_rows]
                    lanes += 1
            if lanes == 0:
                raise Unreadable(f"{arguments.def_file} places no jam_lane")
            rows += own
        write(rows, design["units"], arguments.out)
    except (Unreadable, KeyError, ValueError, AttributeError, IndexError) as error:
        print(f"ERROR cannot list the spares of {arguments.def_file}: {type(error).__name__} {error}")
        return 2
    print(f"{arguments.out}: {len(rows)} spares" + (f", {lanes} lanes' and the top's own" if lanes else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
