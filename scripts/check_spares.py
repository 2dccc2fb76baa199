#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

from check_floorplan import (Report, Unreadable, component_box, is_std_cell, microns, number, read_def, read_lef,
                             read_settings, top_regions)

SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z][a-z0-9]*)_(\d+)$")
TIE_CLASSES = {"CORE TIELOW": "low", "CORE TIEHIGH": "high"}
RECORD_COLUMNS = ["cluster", "instance", "cell", "x_um", "y_um", "tie"]


# INPUTS
def read_record(path):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames != RECORD_COLUMNS:
                raise Unreadable(f"{path} has columns {reader.fieldnames}, not {RECORD_COLUMNS}")
            record = {}
            for line, row in enumerate(reader, start=2):
                if row["instance"] in record:
                    raise Unreadable(f"{path} line {line} lists {row['instance']} a second time")
                try:
                    record[row["instance"]] = {"cluster": row["cluster"], "cell": row["cell"],
                                               "x": float(row["x_um"]), "y": float(row["y_um"]), "tie": row["tie"]}
                except (TypeError, ValueError):
                    raise Unreadable(f"{path} line {line} is not a spare: {row}")
    except OSError as error:
        raise Unreadable(str(error))
    if not record:
        raise Unreadable(f"{path} lists no spares")
    return record


def cluster_plan(settings):
    words = settings["spare_cells"]
    if len(words) % 3 != 0:
        raise Unreadable("spare_cells is not a list of kind, cell and count")
    plan = {}
    for kind, cell, count in zip(words[0::3], words[1::3], words[2::3]):
        plan[kind] = (cell, int(count))
    return plan


def unescape(name):
    return name.replace("\\", "")


# CONNECTIONS
def pin_nets(design):
    nets = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance != "PIN":
                nets[(instance, pin)] = net
    return nets


def pins_of(macros, master, direction):
    return [pin for pin, way in macros[master]["pins"].items() if way == direction]


def tie_of(macros, master):
    return TIE_CLASSES.get(macros[master]["class"])


def listed(problems, limit=8):
    text = "; ".join(problems[:limit])
    return text + (f" and {len(problems) - limit} more" if len(problems) > limit else "")


# SPARES IN THE LAYOUT
def find_spares(design, macros):
    spares = {}
    for name, component in design["components"].items():
        if not name.startswith("spare_"):
            continue
        if component["master"] not in macros:
            raise Unreadable(f"no LEF holds {component['master']}, the cell of {name}")
        match = SPARE_NAME.match(name)
        spares[name] = {
            "cluster": match.group(1) if match else None,
            "kind": match.group(2) if match else None,
            "master": component["master"],
            "box": component_box(design, macros, name),
        }
    if not spares:
        raise Unreadable("the layout has no spare cells")
    return spares


def cluster_boxes(spares):
    boxes = {}
    for spare in spares.values():
        if spare["cluster"] is None:
            continue
        x1, y1, x2, y2 = spare["box"]
        if spare["cluster"] in boxes:
            bx1, by1, bx2, by2 = boxes[spare["cluster"]]
            boxes[spare["cluster"]] = (min(x1, bx1), min(y1, by1), max(x2, bx2), max(y2, by2))
        else:
            boxes[spare["cluster"]] = (x1, y1, x2, y2)
    return boxes


# CHECKS
def check_record(report, design, spares, record):
    missing = sorted(name for name in record if name not in spares)
    unrecorded = sorted(name for name in spares if name not in record)
    problems = [f"{name} is missing" for name in missing] + [f"{name} is not recorded" for name in unrecorded]
    report.result(not problems, "spares",
                  f"all {len(record)} recorded spares are in the layout, and no other" if not problems
                  else f"{len(missing)} missing, {len(unrecorded)} not recorded: {listed(problems)}")


def check_cells(report, spares, record):
    problems = [f"{name} is {spare['master']}, recorded as {record[name]['cell']}"
                for name, spare in sorted(spares.items()) if name in record and spare["master"] != record[name]["cell"]]
    report.result(not problems, "cells", "every spare is its recorded cell" if not problems else listed(problems))


def check_places(report, design, spares, record):
    problems = []
    for name, spare in sorted(spares.items()):
        component = design["components"][name]
        if component["status"] != "FIXED":
            problems.append(f"{name} is {component['status']}")
        entry = record.get(name)
        if entry is None:
            continue
        place = (round(entry["x"] * design["units"]), round(entry["y"] * design["units"]))
        if (component["x"], component["y"]) != place:
            x, y = microns(design, component["x"]), microns(design, component["y"])
            problems.append(f"{name} at ({x:.3f}, {y:.3f}), recorded at ({entry['x']:.3f}, {entry['y']:.3f})")
    report.result(not problems, "places", "every spare is FIXED at its recorded place" if not problems
                  else listed(problems))


# The record's mix is the layout's once the spares, cells and places agree with it.
def check_mix(report, record, plan):
    clusters = {}
    problems = []
    for name, entry in record.items():
        match = SPARE_NAME.match(name)
        if match is None or match.group(1) != entry["cluster"]:
            problems.append(f"{name} is not named spare_{entry['cluster']}_<kind>_<n>")
            continue
        kind = match.group(2)
        if kind in plan and entry["cell"] != plan[kind][0]:
            problems.append(f"{name} is {entry['cell']}, not {plan[kind][0]}")
        clusters.setdefault(entry["cluster"], []).append((kind, int(match.group(3))))
    for cluster, cells in sorted(clusters.items()):
        wrong = []
        for kind in sorted({kind for kind, _ in cells} | set(plan)):
            indices = sorted(index for other, index in cells if other == kind)
            count = plan.get(kind, (None, 0))[1]
            if len(indices) != count:
                wrong.append(f"{len(indices)} {kind} for {count}")
            elif indices != list(range(1, count + 1)):
                wrong.append(f"{kind} numbered {indices}")
        if wrong:
            problems.append(f"cluster {cluster} has {', '.join(wrong)}")
    size = sum(count for _, count in plan.values())
    report.result(not problems, "mix",
                  f"{len(clusters)} clusters of {size} cells, each {' '.join(f'{c}x{k}' for k, (_, c) in plan.items())}"
                  if not problems else listed(problems))


def spare_ties(design, macros, spares, nets, settings):
    # Each spare input's tie as the layout gives it: low or high, open, or the foreign net it is on.
    high_kinds = settings["spare_high_kinds"]
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance in spares and pin in pins_of(macros, spares[instance]["master"], "OUTPUT"):
                drivers.setdefault(net, []).append(instance)
    ties = {}
    for name, spare in spares.items():
        if tie_of(macros, spare["master"]):
            continue
        wanted = "high" if spare["kind"] in high_kinds else "low"
        for pin in pins_of(macros, spare["master"], "INPUT"):
            net = nets.get((name, pin))
            if net is None:
                ties[(name, pin)] = (wanted, "open")
                continue
            sources = drivers.get(net, [])
            source = sources[0] if len(sources) == 1 else None
            if (net == f"spare_{spare['cluster']}_{wanted}" and source is not None
                    and spares[source]["cluster"] == spare["cluster"]
                    and tie_of(macros, spares[source]["master"]) == wanted):
                ties[(name, pin)] = (wanted, wanted)
            else:
                ties[(name, pin)] = (wanted, f"on {net}")
    return ties


def check_inputs(report, spares, record, ties, used):
    problems = []
    for (name, pin), (wanted, found) in sorted(ties.items()):
        if name in used:
            continue
        if found == "open":
            problems.append(f"{name} {pin} is floating")
        elif found != wanted:
            problems.append(f"{name} {pin} is {found}, not on its cluster's {wanted} tie")
        elif name in record and record[name]["tie"] != wanted:
            problems.append(f"{name} is tied {wanted}, recorded {record[name]['tie']}")
    count = len([key for key in ties if key[0] not in used])
    spared = f", {len(used)} used spares apart" if used else ""
    report.result(not problems, "inputs", f"all {count} inputs of the logic spares and flops on their cluster's "
                  f"tie{spared}" if not problems else listed(problems))


def check_outputs(report, design, macros, spares, nets, used):
    problems = []
    for name, spare in sorted(spares.items()):
        if name in used:
            continue
        for pin in pins_of(macros, spare["master"], "OUTPUT"):
            net = nets.get((name, pin))
            if net is None:
                continue
            others = [(instance, other) for instance, other in design["nets"][net] if (instance, other) != (name, pin)]
            if tie_of(macros, spare["master"]):
                foreign = [f"{instance} {other}" for instance, other in others
                           if instance not in spares or spares[instance]["cluster"] != spare["cluster"]
                           or other not in pins_of(macros, spares[instance]["master"], "INPUT")]
                if foreign:
                    problems.append(f"tie {name} drives {', '.join(foreign[:3])}")
            elif others:
                problems.append(f"{name} {pin} drives {', '.join(f'{i} {p}' for i, p in others[:3])}")
    report.result(not problems, "outputs", "no spare output drives a net, but the ties' own" if not problems
                  else listed(problems))


def reach(point, boxes):
    x, y = point
    return min(max(0, x1 - x, x - x2) + max(0, y1 - y, y - y2) for x1, y1, x2, y2 in boxes)


# The cells that a level's reach rule measures, each with its group, name and centre: in the lane every cell,
# the listed registers apart, and at the top every cell whose south-west corner lies in the band between the
# port columns, its registers apart.
def reach_points(design, macros, spares, level, settings):
    masters = settings["spare_register_masters"]
    names = settings["spare_registers"] if level == "lane" else ["*"]
    band = top_regions(design, macros, settings)[3] if level == "top" else None
    points = []
    for name, component in design["components"].items():
        if name in spares or not is_std_cell(macros, component["master"]) or component["x"] is None:
            continue
        if band and not (band[0] <= component["x"] < band[2] and band[1] <= component["y"] < band[3]):
            continue
        x1, y1, x2, y2 = component_box(design, macros, name)
        plain = unescape(name)
        register = (any(fnmatch.fnmatchcase(plain, pattern) for pattern in names)
                    and any(fnmatch.fnmatchcase(component["master"], pattern) for pattern in masters))
        points.append(("register" if register else "cell", plain, ((x1 + x2) / 2, (y1 + y2) / 2)))
    if not any(group == "register" for group, _, _ in points):
        raise Unreadable("no register matches spare_registers" if level == "lane"
                         else "no register of the band matches spare_register_masters")
    return points


def reach_limits(level, settings):
    prefix = "" if level == "lane" else "top_"
    return {"register": number(settings, f"{prefix}spare_register_reach"),
            "cell": number(settings, f"{prefix}spare_reach")}


def check_reach(report, design, macros, spares, level, settings):
    boxes = list(cluster_boxes(spares).values())
    limits = reach_limits(level, settings)
    worst = {"register": (0.0, "-", 0), "cell": (0.0, "-", 0)}
    for group, name, point in reach_points(design, macros, spares, level, settings):
        distance = microns(design, reach(point, boxes))
        far, farthest, count = worst[group]
        worst[group] = (max(far, distance), name if distance > far else farthest, count + 1)
    labels = {"lane": ("listed registers", "other cells"), "top": ("registers of the band", "other cells of the band")}
    for group, label in zip(("register", "cell"), labels[level]):
        far, farthest, count = worst[group]
        report.result(far <= limits[group], f"{group} reach",
                      f"{count:,} {label} within {far:.2f} um of a cluster (at most {limits[group]:.1f}), "
                      f"farthest {farthest}")


def check_band(report, design, macros, spares, settings):
    _, _, _, (x1, y1, x2, y2) = top_regions(design, macros, settings)
    boxes = cluster_boxes(spares)
    outside = []
    for cluster, (bx1, by1, bx2, by2) in sorted(boxes.items()):
        if bx1 < x1 or bx2 > x2:
            outside.append(f"cluster {cluster} at x {microns(design, bx1):.3f} to {microns(design, bx2):.3f} "
                           f"reaches a port column")
        elif by1 < y1 or by2 > y2:
            outside.append(f"cluster {cluster} at y {microns(design, by1):.3f} lies outside the band")
    report.result(not outside, "band",
                  f"{len(boxes)} clusters in the band, {microns(design, x1):.3f} to {microns(design, x2):.3f} um by "
                  f"{microns(design, y1):.3f} to {microns(design, y2):.3f} um, none in a port column"
                  if not outside else listed(outside))


# LIST
def list_spares(design, macros, spares, ties, path, used):
    found = {}
    for (name, _), (_, tie) in ties.items():
        found.setdefault(name, set()).add(tie)
    print(f"spares of {path}: cluster, instance, cell, x and y in um, orientation, tie")
    for name, spare in sorted(spares.items(), key=lambda item: (item[1]["cluster"] or "", item[1]["box"][1::-1])):
        component = design["components"][name]
        tie = tie_of(macros, spare["master"])
        text = f"drives {tie}" if tie else "used" if name in used else " ".join(sorted(found.get(name, []))) or "-"
        print(f"  {spare['cluster'] or '-':>3} {name:<22} {spare['master']:<22} {microns(design, component['x']):9.3f} "
              f"{microns(design, component['y']):9.3f} {component['orient']:<3} {text}")


def main():
    parser = argparse.ArgumentParser(description="Holds a level's spare cells to their record and their rules.")
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--spares", required=True, help="the spare record that the placement wrote (spares.tsv)")
    parser.add_argument("--settings", required=True, nargs="+", help="the flow's settings files (Tcl), read in order")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--lane-lef", help="the lane's LEF view, for the top")
    parser.add_argument("--used", help="spares that a metal-only change used, one a line")
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = {}
        for path in arguments.settings:
            settings.update(read_settings(path))
        plan = cluster_plan(settings)
        macros = {}
        layers = []
        platform = Path(arguments.platform)
        lefs = [platform / "lef/asap7_tech_1x_201209.lef"]
        lefs += [platform / f"lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in settings["vt_flavors"]]
        if arguments.level == "top":
            if not arguments.lane_lef:
                raise Unreadable("the top needs --lane-lef")
            lefs += [platform / f"lef/{settings['sram_master']}.lef", Path(arguments.lane_lef)]
        for lef in lefs:
            try:
                read_lef(lef, macros, layers)
            except OSError as error:
                raise Unreadable(str(error))
        record = read_record(arguments.spares)
        design = read_def(arguments.def_file)
        spares = find_spares(design, macros)
        nets = pin_nets(design)
        ties = spare_ties(design, macros, spares, nets, settings)
        used = set()
        if arguments.used:
            try:
                used = {line.strip() for line in open(arguments.used) if line.strip()}
            except OSError as error:
                raise Unreadable(str(error))
            if not used or used - set(spares):
                raise Unreadable(f"{arguments.used} names no spare, or names cells that are not spares")

        list_spares(design, macros, spares, ties, arguments.def_file, used)
        area = sum(macros[spare["master"]]["size"][0] * macros[spare["master"]]["size"][1] for spare in spares.values())
        print(f"NOTE {len(cluster_boxes(spares))} clusters, {len(spares)} spares, {area:.2f} um2")
        check_record(report, design, spares, record)
        check_cells(report, spares, record)
        check_places(report, design, spares, record)
        check_mix(report, record, plan)
        check_inputs(report, spares, record, ties, used)
        check_outputs(report, design, macros, spares, nets, used)
        if arguments.level == "top":
            check_band(report, design, macros, spares, settings)
        check_reach(report, design, macros, spares, arguments.level, settings)
    except (Unreadable, KeyError, ValueError, AttributeError, IndexError) as error:
        print(f"ERROR cannot check {arguments.def_file}: {type(error).__name__} {error}")
        return 2
    print(f"{report.failures} failed" if report.failures else "all passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
