#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))

from check_floorplan import Unreadable, read_def, read_lef, read_settings, top_regions  # noqa: E402
from check_spares import (cluster_boxes, find_spares, reach, reach_limits, reach_points,  # noqa: E402
                          read_record)

# case, level, the one item of the spare check that must fail
CASES = [
    ("missing", "lane", "spares"),
    ("floating", "lane", "inputs"),
    ("untied", "lane", "inputs"),
    ("output", "lane", "outputs"),
    ("mix", "lane", "mix"),
    ("moved", "lane", "places"),
    ("resized", "lane", "cells"),
    ("register_far", "lane", "register reach"),
    ("cell_far", "lane", "cell reach"),
    ("port_column", "top", "band"),
    ("band_cell_far", "top", "cell reach"),
]
CLUSTER = "00"
SITE = 54  # dbu


# DEF EDITS
def count_section(text, section, change):
    return re.sub(rf"^{section} (\d+) ;", lambda match: f"{section} {int(match.group(1)) + change} ;", text,
                  count=1, flags=re.M)


def component_pattern(name):
    return re.compile(rf"^    - {re.escape(name)} (\S+) (.*)\n", re.M)


def remove_component(text, name):
    text, count = component_pattern(name).subn("", text, count=1)
    if count != 1:
        raise ValueError(f"no component {name}")
    return count_section(text, "COMPONENTS", -1)


def edit_component(text, name, master=None, shift=0):
    match = component_pattern(name).search(text)
    if match is None:
        raise ValueError(f"no component {name}")
    line = match.group(0)
    if master:
        line = line.replace(f" {match.group(1)} ", f" {master} ", 1)
    if shift:
        line = re.sub(r"\( (-?\d+) ", lambda place: f"( {int(place.group(1)) + shift} ", line, count=1)
    return text[:match.start()] + line + text[match.end():]


def remove_connection(text, instance, pin):
    token = f" ( {instance} {pin} )"
    if text.count(token) != 1:
        raise ValueError(f"{instance} {pin} is on {text.count(token)} nets")
    return text.replace(token, "", 1)


def add_connection(text, net, instance, pin):
    text, count = re.subn(rf"^(    - {re.escape(net)})( |\n)", rf"\1 ( {instance} {pin} )\2", text, count=1,
                          flags=re.M)
    if count != 1:
        raise ValueError(f"no net {net}")
    return text


def add_net(text, net, connections):
    pins = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
    text = re.sub(r"^(NETS \d+ ;\n)", rf"\1    - {net} {pins} + USE SIGNAL ;\n", text, count=1, flags=re.M)
    return count_section(text, "NETS", 1)


def remove_net(text, net):
    text, count = re.subn(rf"^    - {re.escape(net)}( |\n).*? ;\n", "", text, count=1, flags=re.M | re.S)
    if count != 1:
        raise ValueError(f"no net {net}")
    return count_section(text, "NETS", -1)


def remove_spare(text, design, name):
    for (instance, pin) in [(instance, pin) for connections in design["nets"].values()
                            for instance, pin in connections if instance == name]:
        text = remove_connection(text, instance, pin)
    return remove_component(text, name)


# CHOICES
def logic_net(design):
    for net, connections in sorted(design["nets"].items()):
        if not net.startswith("spare_") and "\\" not in net and len(connections) > 1 \
                and all(instance != "PIN" for instance, _ in connections):
            return net
    raise Unreadable("the layout has no net of logic alone")


def logic_load(design, spares):
    for name, component in sorted(design["components"].items()):
        if name not in spares and "\\" not in name and re.match(r"INVx\d+_", component["master"]):
            net = next((net for net, connections in design["nets"].items() if (name, "A") in connections), None)
            if net is not None:
                return name, net
    raise Unreadable("the layout has no connected inverter to load")


def cluster_to_drop(design, macros, settings, spares, level, group):
    # The cluster whose loss leaves its group farthest from the rest while the other group keeps its limit.
    # Each point keeps its nearest and second nearest cluster, which give its reach without any one cluster.
    boxes = cluster_boxes(spares)
    nearest = {"register": [], "cell": []}
    for kind, _, point in reach_points(design, macros, spares, level, settings):
        ranked = sorted((reach(point, [box]), cluster) for cluster, box in boxes.items())
        nearest[kind].append(ranked[:2])

    def without(points, cluster):
        return max(second[0] if first[1] == cluster else first[0] for first, second in points)

    limits = {kind: limit * design["units"] for kind, limit in reach_limits(level, settings).items()}
    other = "cell" if group == "register" else "register"
    best = None
    for cluster in sorted(boxes):
        if without(nearest[other], cluster) > limits[other]:
            continue
        far = without(nearest[group], cluster)
        if far > limits[group] and (best is None or far > best[1]):
            best = (cluster, far)
    if best is None:
        raise Unreadable(f"no single cluster's loss puts a {group} out of reach alone")
    return best[0], best[1] / design["units"]


# CASES
def spoil(case, text, design, macros, settings, record):
    spares = find_spares(design, macros)
    name = f"spare_{CLUSTER}_{{}}"
    if case == "missing":
        text = remove_spare(text, design, name.format("inv_2"))
        return text, record, f"{name.format('inv_2')} taken out of the layout, kept in the record"
    if case == "floating":
        text = remove_connection(text, name.format("nor2_1"), "B")
        return text, record, f"{name.format('nor2_1')} B taken off its tie net"
    if case == "untied":
        net = logic_net(design)
        text = remove_connection(text, name.format("xor2_1"), "A")
        text = add_connection(text, net, name.format("xor2_1"), "A")
        return text, record, f"{name.format('xor2_1')} A moved from its tie net to {net}"
    if case == "output":
        load, net = logic_load(design, spares)
        text = remove_connection(text, load, "A")
        text = add_net(text, "spare_case_load", [(name.format("inv_1"), "Y"), (load, "A")])
        return text, record, f"{name.format('inv_1')} Y drives {load} A, taken off {net}"
    if case == "mix":
        text = remove_spare(text, design, name.format("nand2_2"))
        record = [row for row in record if row["instance"] != name.format("nand2_2")]
        return text, record, f"{name.format('nand2_2')} taken out of the layout and the record"
    if case == "moved":
        text = edit_component(text, name.format("xor2_1"), shift=2 * SITE)
        return text, record, f"{name.format('xor2_1')} moved two sites east in the layout alone"
    if case == "resized":
        master = design["components"][name.format("inv_2")]["master"]
        bigger = master.replace("INVx1_", "INVx2_")
        if bigger == master:
            raise Unreadable(f"{name.format('inv_2')} is {master}, not an INVx1")
        text = edit_component(text, name.format("inv_2"), master=bigger)
        return text, record, f"{name.format('inv_2')} made {bigger} in the layout alone"
    if case in ("register_far", "cell_far", "band_cell_far"):
        _, level, item = next(entry for entry in CASES if entry[0] == case)
        group = item.split()[0]
        cluster, far = cluster_to_drop(design, macros, settings, spares, level, group)
        for spare in [spare for spare in spares if spares[spare]["cluster"] == cluster]:
            text = remove_spare(text, design, spare)
        for tie in ("low", "high"):
            text = remove_net(text, f"spare_{cluster}_{tie}")
        record = [row for row in record if row["cluster"] != cluster]
        return text, record, (f"cluster {cluster} taken out of the layout and the record, which leaves a {group} "
                              f"{far:.2f} um from the nearest cluster")
    if case == "port_column":
        _, _, _, (west, _, _, _) = top_regions(design, macros, settings)
        boxes = cluster_boxes(spares)
        cluster = min(boxes, key=lambda key: boxes[key][0])
        width = boxes[cluster][2] - boxes[cluster][0]
        shift = round((west - width / 2 - boxes[cluster][0]) / SITE) * SITE
        for spare in [spare for spare in spares if spares[spare]["cluster"] == cluster]:
            text = edit_component(text, spare, shift=shift)
        for row in record:
            if row["cluster"] == cluster:
                row["x_um"] = f"{float(row['x_um']) + shift / design['units']:.3f}"
        return text, record, (f"cluster {cluster} moved {-shift / design['units']:.3f} um west into the port column, "
                              f"in the layout and the record")
    raise ValueError(f"no case {case}")


def main():
    parser = argparse.ArgumentParser(description="Writes a level's DEF and spare record with one spare fault.")
    parser.add_argument("case", nargs="?", choices=[case for case, _, _ in CASES])
    parser.add_argument("--cases", action="store_true", help="list each case with its level and the item to fail")
    parser.add_argument("--def", dest="def_file", help="the level's good DEF")
    parser.add_argument("--spares", help="the level's spare record")
    parser.add_argument("--settings", nargs="+", help="the flow's settings files (Tcl), read in order")
    parser.add_argument("--platform", help="the kit's platform folder")
    parser.add_argument("--lane-lef", help="the lane's LEF view, for the top")
    parser.add_argument("--used", help="the check's list of used spares, taken with its arguments and not read")
    parser.add_argument("--out", help="the case's files without suffix, in the build folder")
    arguments = parser.parse_args()
    if arguments.cases:
        for case, level, item in CASES:
            print(case, level, item)
        return 0
    if not (arguments.case and arguments.def_file and arguments.spares and arguments.settings
            and arguments.platform and arguments.out):
        parser.error("a case needs --def, --spares, --settings, --platform and --out")

    settings = {}
    for path in arguments.settings:
        settings.update(read_settings(path))
    macros = {}
    platform = Path(arguments.platform)
    lefs = [platform / "lef/asap7_tech_1x_201209.lef"]
    lefs += [platform / f"lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in settings["vt_flavors"]]
    if arguments.lane_lef:
        lefs += [platform / f"lef/{settings['sram_master']}.lef", Path(arguments.lane_lef)]
    for lef in lefs:
        read_lef(lef, macros, [])
    read_record(arguments.spares)
    with open(arguments.spares, newline="") as handle:
        record = list(csv.DictReader(handle, delimiter="\t"))
    design = read_def(arguments.def_file)
    text = Path(arguments.def_file).read_text()

    text, record, what = spoil(arguments.case, text, design, macros, settings, record)
    Path(f"{arguments.out}.def").write_text(text)
    with open(f"{arguments.out}.tsv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(record[0]), delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(record)
    print(what)
    return 0


if __name__ == "__main__":
    sys.exit(main())
