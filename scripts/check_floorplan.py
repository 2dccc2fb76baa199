#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

# DEF orientation names of the settings' orientations
DEF_ORIENT = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E"}
LENGTH_TOLERANCE = 0.05  # um, on channels and gaps
OUTLINE_TOLERANCE = 0.001  # um, a database unit


class Unreadable(Exception):
    pass


# INPUTS
def read_settings(path):
    text = re.sub(r";?\s*#[^\n]*", "", Path(path).read_text())
    settings = {}
    for name, braced, word in re.findall(r"^set\s+(\w+)\s+(?:\{([^}]*)\}|(\S+))", text, re.M):
        settings[name] = braced.split() if braced or word == "" else word
    return settings


def number(settings, name):
    try:
        return float(settings[name])
    except (KeyError, ValueError):
        raise Unreadable(f"setting {name} is missing or not a number")


def read_lef(path, macros, layers):
    macro = None
    pin = None
    in_layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and macro is None and len(words) > 1:
            in_layer = words[1]
        elif words[0] == "TYPE" and in_layer and words[1] == "ROUTING":
            if in_layer not in layers:
                layers.append(in_layer)
        elif words[0] == "MACRO":
            macro = {"size": None, "class": "", "pins": {}}
            macros[words[1]] = macro
            in_layer = None
        elif macro is not None and words[0] == "CLASS" and pin is None:
            macro["class"] = " ".join(words[1:]).rstrip(" ;")
        elif macro is not None and words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif macro is not None and words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = "INPUT"
        elif pin is not None and words[0] == "DIRECTION":
            macro["pins"][pin] = words[1]
        elif words[0] == "END" and len(words) > 1:
            if pin is not None and words[1] == pin:
                pin = None
            elif macro is not None and words[1] in macros:
                macro = None


def statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "layers": set(), "die": None}
    section = None
    body = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                values = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), float(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                body = []
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body)
            section = None
        else:
            body.append(line)
    if design["die"] is None or "units" not in design:
        raise Unreadable(f"{path} has no die area or units")
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        if section == "COMPONENTS":
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            design["components"][name] = {
                "master": words[2],
                "status": placed.group(1) if placed else "UNPLACED",
                "x": int(placed.group(2)) if placed else None,
                "y": int(placed.group(3)) if placed else None,
                "orient": placed.group(4) if placed else None,
            }
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
            pin = {"net": re.search(r"\+ NET (\S+)", statement).group(1), "layer": None, "box": None,
                   "special": "+ SPECIAL" in statement}
            if layer and placed:
                x, y = int(placed.group(1)), int(placed.group(2))
                x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
                pin["layer"] = layer.group(1)
                pin["box"] = (x + x1, y + y1, x + x2, y + y2)
            design["pins"][name] = pin
            design["layers"].update(re.findall(r"\+ LAYER (\w+)", statement))
        elif section == "NETS":
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            design["layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
        elif section == "SPECIALNETS":
            design["layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))


# FIGURES
class Report:
    def __init__(self):
        self.failures = 0

    def result(self, passed, item, detail):
        print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
        if not passed:
            self.failures += 1


def microns(design, value):
    return value / design["units"]


def component_box(design, macros, name):
    component = design["components"][name]
    master = macros.get(component["master"])
    if master is None or master["size"] is None:
        raise Unreadable(f"no LEF size for {component['master']}")
    if component["x"] is None:
        raise Unreadable(f"{name} is not placed")
    width, height = (value * design["units"] for value in master["size"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def row_box(design, macros):
    if not design["rows"]:
        raise Unreadable("the design has no rows")
    x1 = min(row[0] for row in design["rows"])
    y1 = min(row[1] for row in design["rows"])
    x2 = max(row[0] + row[2] * row[3] for row in design["rows"])
    y2 = max(row[1] for row in design["rows"]) + design["row_height"]
    return (x1, y1, x2, y2)


def is_std_cell(macros, master):
    kind = macros.get(master, {}).get("class", "")
    return kind.startswith("CORE") and "WELLTAP" not in kind and "SPACER" not in kind


# CHECKS
def check_layers(report, design, layers, top_layer):
    if top_layer not in layers:
        raise Unreadable(f"layer {top_layer} is not in the technology LEF")
    limit = layers.index(top_layer)
    high = sorted(layer for layer in design["layers"] if layer in layers and layers.index(layer) > limit)
    report.result(not high, "routing layers", f"highest allowed {top_layer}, above it: {', '.join(high) or 'none'}")


def pin_side(design, box):
    die = design["die"]
    sides = []
    if box[0] <= die[0]:
        sides.append("west")
    if box[2] >= die[2]:
        sides.append("east")
    if box[1] <= die[1]:
        sides.append("south")
    if box[3] >= die[3]:
        sides.append("north")
    return sides


def check_pin_sides(report, design, expected):
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        if pin["box"] is None:
            wrong.append(f"{name} is not placed")
            continue
        want = expected(name)
        sides = pin_side(design, pin["box"])
        if want is not None and sides != [want]:
            wrong.append(f"{name} on {'/'.join(sides) or 'no edge'}, not {want}")
    report.result(not wrong, "pin side", f"{len(design['pins'])} pins" if not wrong
                  else "; ".join(wrong[:10]) + (f" and {len(wrong) - 10} more" if len(wrong) > 10 else ""))


def trace_clock(design, macros, drivers, net, seen=None):
    seen = seen or set()
    while net not in seen:
        seen.add(net)
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                return pin
        driver = drivers.get(net)
        if driver is None:
            return None
        component = design["components"][driver[0]]
        inputs = [pin for pin, direction in macros[component["master"]]["pins"].items()
                  if direction == "INPUT" and pin in ("CLK", "A")]
        if not inputs:
            return None
        net = design["pin_net"].get((driver[0], inputs[0]))
    return None


def trace_chains(design, macros, chain_clocks):
    drivers = {}
    design["pin_net"] = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            design["pin_net"][(instance, pin)] = net
            if instance != "PIN":
                master = macros.get(design["components"].get(instance, {}).get("master"), {})
                if master.get("pins", {}).get(pin) == "OUTPUT":
                    drivers[net] = (instance, pin)
    chains = {}
    for index in chain_clocks:
        start = design["pins"].get(f"scan_in[{index}]")
        finish = design["pins"].get(f"scan_out[{index}]")
        if start is None or finish is None:
            chains[index] = (None, f"scan_in[{index}] or scan_out[{index}] is missing")
            continue
        net = start["net"]
        flops = []
        while True:
            loads = [instance for instance, pin in design["nets"].get(net, [])
                     if pin == "SI" and instance != "PIN"]
            buffers = [instance for instance, pin in design["nets"].get(net, [])
                       if pin == "A" and instance != "PIN"
                       and design["components"][instance]["master"].startswith("BUF")]
            if net == finish["net"] or any(design["pin_net"].get((buffer, "Y")) == finish["net"]
                                           for buffer in buffers):
                break
            if len(loads) != 1 or len(flops) > 100000:
                chains[index] = (None, f"chain {index} breaks after {len(flops)} flops")
                break
            flops.append(loads[0])
            net = design["pin_net"].get((loads[0], "QN"))
        if index not in chains:
            clocks = {trace_clock(design, macros, drivers, design["pin_net"].get((flop, "CLK"))) for flop in flops}
            chains[index] = (flops, clocks)
    return chains


def check_scan(report, design, macros, settings, chain_setting, chains_file):
    chain_clocks = dict(zip(settings[chain_setting][0::2], settings[chain_setting][1::2]))
    limit = int(number(settings, "scan_max_length"))
    chains = trace_chains(design, macros, chain_clocks)
    scan_flops = {name for name, component in design["components"].items()
                  if component["master"].startswith("SDFH")}
    chained = []
    problems = []
    lengths = []
    for index, clock in chain_clocks.items():
        flops, clocks = chains[index]
        if flops is None:
            problems.append(clocks)
            continue
        lengths.append(f"{index}:{len(flops)}")
        chained.extend(flops)
        if not flops:
            problems.append(f"chain {index} is empty")
        if len(flops) > limit:
            problems.append(f"chain {index} has {len(flops)} flops, over {limit}")
        if clocks != {clock}:
            problems.append(f"chain {index} is clocked by {', '.join(sorted(str(c) for c in clocks))}, not {clock}")
    if len(chained) != len(set(chained)):
        problems.append("a flop lies on two chains")
    missing = scan_flops - set(chained)
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    report.result(not problems, "scan chains",
                  f"{len(chain_clocks)} chains, lengths {' '.join(lengths)}" if not problems else "; ".join(problems))
    if chains_file:
        listed = {}
        try:
            with open(chains_file, newline="") as handle:
                for row in csv.DictReader(handle, delimiter="\t"):
                    listed.setdefault(row["chain"], []).append(row["instance"])
        except (OSError, KeyError) as error:
            raise Unreadable(f"{chains_file}: {error}")
        differ = [index for index in chain_clocks if listed.get(index) != (chains[index][0] or [])]
        report.result(not differ, "scan chain list",
                      f"{chains_file} matches the layout" if not differ
                      else f"chains {' '.join(differ)} differ from the layout")


def netlist_area(path, macros, settings):
    if not path:
        raise Unreadable("the lane needs --netlist")
    pairs = settings["scan_flop_map"]
    scan = dict(zip(pairs[0::2], pairs[1::2]))
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(str(error))
    area = 0.0
    count = 0
    for master, name in re.findall(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master not in macros:
            if "_ASAP7_" in master:
                raise Unreadable(f"{path}: {name} is a {master}, which no LEF holds")
            continue
        base, _, flavor = master.partition("_")
        if base in scan:
            master = f"{scan[base]}_{flavor}"
        if not is_std_cell(macros, master):
            raise Unreadable(f"{path}: {name} is a {master}, which is no standard cell")
        cell_width, cell_height = macros[master]["size"]
        area += cell_width * cell_height
        count += 1
    if count == 0:
        raise Unreadable(f"{path} holds no cells of the library")
    return area


def check_lane(report, design, macros, layers, settings, chains_file, netlist):
    core = row_box(design, macros)
    width, height = microns(design, core[2] - core[0]), microns(design, core[3] - core[1])
    die_width, die_height = microns(design, design["die"][2]), microns(design, design["die"][3])
    core_width, core_height = number(settings, "lane_core_width"), number(settings, "lane_core_height")
    margin_x, margin_y = number(settings, "lane_margin_x"), number(settings, "lane_margin_y")
    origin = (microns(design, core[0] - design["die"][0]), microns(design, core[1] - design["die"][1]))
    outline = [(width, core_width), (height, core_height), (die_width, core_width + 2 * margin_x),
               (die_height, core_height + 2 * margin_y), (origin[0], margin_x), (origin[1], margin_y)]
    report.result(all(abs(found - wanted) <= OUTLINE_TOLERANCE for found, wanted in outline), "outline",
                  f"die {die_width:.3f} x {die_height:.3f} um, core {width:.3f} x {height:.3f} um at "
                  f"({origin[0]:.3f}, {origin[1]:.3f}) (settings: core {core_width:.3f} x {core_height:.3f} um, "
                  f"margins {margin_x:.3f} and {margin_y:.3f} um)")

    # The netlist's cells, scan flops counted, and the spares that placement adds must fit the fixed core.
    # Cells that the flow adds later are reported, not held.
    area = netlist_area(netlist, macros, settings)
    spares = [component["master"] for name, component in design["components"].items() if name.startswith("spare_")]
    if any(macros.get(master, {}).get("size") is None for master in spares):
        raise Unreadable("a spare's cell is in no LEF")
    spare_area = sum(macros[master]["size"][0] * macros[master]["size"][1] for master in spares)
    core_area = width * height
    utilization = 100.0 * (area + spare_area) / core_area
    limit = number(settings, "lane_utilization")
    room = limit - utilization
    report.result(room >= 0, "utilization",
                  f"{utilization:.2f}% of the core (at most {limit:.1f}%, {abs(room):.2f} points or "
                  f"{abs(room) * core_area / 100:.1f} um2 {'left' if room >= 0 else 'over'}), {area:.1f} um2 of the "
                  f"netlist's cells with scan flops and {spare_area:.1f} um2 of {len(spares)} spares")
    placed = 0.0
    for component in design["components"].values():
        if is_std_cell(macros, component["master"]):
            cell_width, cell_height = macros[component["master"]]["size"]
            placed += cell_width * cell_height
    print(f"NOTE placed utilization: {100.0 * placed / core_area:.1f}% of the core, "
          f"{placed:.1f} um2 of placed cells")

    west = settings["lane_west_pins"]
    east = settings["lane_east_pins"]

    def expected(name):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in west):
            return "west"
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in east):
            return "east"
        return "south"

    check_pin_sides(report, design, expected)
    check_layers(report, design, layers, settings["lane_top_layer"])
    check_scan(report, design, macros, settings, "lane_scan_chains", chains_file)


def lane_index(name):
    match = re.search(r"lane\\?\[?(\d+)", name)
    return int(match.group(1)) if match else None


def top_regions(design, macros, settings):
    lanes = {}
    srams = {}
    for name, component in design["components"].items():
        if component["master"] == "jam_lane":
            lanes[lane_index(name)] = name
        elif component["master"] == settings["sram_master"]:
            kind = "dup_buffer" if "dup_buffer" in name else "template_store"
            index = lane_index(name)
            if index is None:
                index = int(re.search(rf"{kind}(\d+)", name).group(1))
            srams[(kind, index)] = name
    if sorted(lanes) != [0, 1, 2, 3] or len(srams) != 8:
        raise Unreadable(f"found lanes {sorted(lanes)} and {len(srams)} SRAMs, not lanes 0 to 3 and 8 SRAMs")
    box = {name: component_box(design, macros, name) for name in list(lanes.values()) + list(srams.values())}

    # The band reaches its rows' margin beyond the SRAMs' keep-out. Rows lie on their own grid inside it.
    band_margin = (number(settings, "top_macro_halo") + number(settings, "top_band_rows")) * design["units"]
    band_top = max(box[name][3] for name in srams.values()) + band_margin
    band_bottom = min(box[name][1] for name in srams.values()) - band_margin

    # Port columns west and east of the lanes hold the port buffers. Every other row is the band's.
    lanes_west = min(box[name][0] for name in lanes.values())
    lanes_east = max(box[name][2] for name in lanes.values())
    return lanes, srams, box, (lanes_west, band_bottom, lanes_east, band_top)


def check_top(report, design, macros, layers, settings, chains_file):
    lanes, srams, box, (lanes_west, band_bottom, lanes_east, band_top) = top_regions(design, macros, settings)

    # Lanes
    orients = settings["top_lane_orients"]
    wrong = [f"{lanes[index]} is {design['components'][lanes[index]]['orient']}"
             for index in range(4) if design["components"][lanes[index]]["orient"] != DEF_ORIENT[orients[index]]]
    order = sorted(range(4), key=lambda index: -box[lanes[index]][1])
    report.result(not wrong and order == [0, 1, 2, 3], "lane orientation",
                  f"{' '.join(orients)} from north to south" if not wrong and order == [0, 1, 2, 3]
                  else "; ".join(wrong) + f"; north to south {order}")

    def gap(upper, lower):
        return microns(design, box[upper][1] - box[lower][3])

    channel = number(settings, "top_lane_channel")
    channels = [gap(lanes[0], lanes[1]), gap(lanes[2], lanes[3])]
    band_gap = number(settings, "top_band_gap")
    halo = number(settings, "top_macro_halo")

    def in_port_column(x1, x2):
        return x2 <= lanes_west or x1 >= lanes_east

    port_rows = [row for row in design["rows"] if in_port_column(row[0], row[0] + row[2] * row[3])]
    band_rows = [row for row in design["rows"] if row not in port_rows]
    gaps = [microns(design, box[lanes[1]][1] - band_top), microns(design, band_bottom - box[lanes[2]][3])]
    report.result(all(abs(value - channel) <= LENGTH_TOLERANCE for value in channels)
                  and all(abs(value - band_gap) <= LENGTH_TOLERANCE for value in gaps), "channels",
                  f"lanes 0/1 {channels[0]:.3f} um, lanes 2/3 {channels[1]:.3f} um ({channel}), "
                  f"lane 1 to band {gaps[0]:.3f} um, band to lane 2 {gaps[1]:.3f} um ({band_gap})")

    # Rows and cells stay in the band or the port columns
    outside = [name for name, component in design["components"].items()
               if is_std_cell(macros, component["master"]) and component["y"] is not None
               and not (band_bottom <= component["y"] and component["y"] + macros[component["master"]]["size"][1]
                        * design["units"] <= band_top)
               and not in_port_column(component["x"], component["x"] + macros[component["master"]]["size"][0]
                                      * design["units"])]
    rows_outside = [row for row in band_rows
                    if row[1] < band_bottom or row[1] + design["row_height"] > band_top]
    report.result(not outside and not rows_outside, "band",
                  f"rows and cells between {microns(design, band_bottom):.3f} and {microns(design, band_top):.3f} um, "
                  f"and {len(port_rows)} rows in the port columns"
                  if not outside and not rows_outside
                  else f"{len(rows_outside)} rows and {len(outside)} cells outside the band, such as "
                       f"{(outside or ['-'])[0]}")

    # SRAMs face each other across their pin channel, in the lane's row and at its end of the band
    sram_channel = number(settings, "top_sram_channel")
    dup_orient, template_orient = (DEF_ORIENT[orient] for orient in settings["top_sram_orients"])
    problems = []
    for index in range(4):
        dup, template = srams[("dup_buffer", index)], srams[("template_store", index)]
        if design["components"][dup]["orient"] != dup_orient:
            problems.append(f"{dup} is {design['components'][dup]['orient']}")
        if design["components"][template]["orient"] != template_orient:
            problems.append(f"{template} is {design['components'][template]['orient']}")
        between = microns(design, box[template][0] - box[dup][2])
        if abs(between - sram_channel) > LENGTH_TOLERANCE or box[template][1] != box[dup][1]:
            problems.append(f"lane {index}'s SRAMs are {between:.3f} um apart")
        end = settings["top_sram_ends"][index]
        middle = (design["die"][0] + design["die"][2]) / 2
        if (box[dup][0] < middle) != (end == "west"):
            problems.append(f"lane {index}'s SRAMs are not at the {end} end")
    north = [box[srams[(kind, index)]][1] for kind in ("dup_buffer", "template_store") for index in (0, 1)]
    south = [box[srams[(kind, index)]][1] for kind in ("dup_buffer", "template_store") for index in (2, 3)]
    if min(north) <= max(south):
        problems.append("the SRAMs of lanes 0 and 1 are not north of those of lanes 2 and 3")
    report.result(not problems, "macro orientation",
                  f"pairs {dup_orient}/{template_orient} across {sram_channel} um" if not problems
                  else "; ".join(problems))

    # Keep-outs: no cell centre within the halo of a macro
    margin = halo * design["units"]
    intruders = []
    for name, component in design["components"].items():
        if not is_std_cell(macros, component["master"]) or component["x"] is None:
            continue
        cell = component_box(design, macros, name)
        x = (cell[0] + cell[2]) / 2
        y = (cell[1] + cell[3]) / 2
        for macro, (x1, y1, x2, y2) in box.items():
            if x1 - margin < x < x2 + margin and y1 - margin < y < y2 + margin:
                intruders.append(f"{name} in {macro}")
                break
    report.result(not intruders, "keep-outs", f"no cell within {halo} um of a macro" if not intruders
                  else f"{len(intruders)} cells, such as {intruders[0]}")

    check_layers(report, design, layers, settings["top_top_layer"])
    check_scan(report, design, macros, settings, "top_scan_chains", chains_file)


def main():
    parser = argparse.ArgumentParser(description="Holds a placed lane or top to the floorplan and scan targets.")
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--settings", required=True, nargs="+", help="the flow's settings files (Tcl), read in order")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--lane-lef", help="the lane's LEF view, for the top")
    parser.add_argument("--chains", help="the chain list that the flow wrote, compared with the layout")
    parser.add_argument("--netlist", help="the lane's synthesized netlist, whose cells with the spares fill the core")
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = {}
        for path in arguments.settings:
            settings.update(read_settings(path))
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
        design = read_def(arguments.def_file)
        design["row_height"] = 0.27 * design["units"]
        if arguments.level == "lane":
            check_lane(report, design, macros, layers, settings, arguments.chains, arguments.netlist)
        else:
            check_top(report, design, macros, layers, settings, arguments.chains)
    except (Unreadable, KeyError, ValueError, AttributeError, IndexError) as error:
        print(f"ERROR cannot check {arguments.def_file}: {type(error).__name__} {error}")
        return 2
    print(f"{report.failures} failed" if report.failures else "all passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
