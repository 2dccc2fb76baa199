#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys
from pathlib import Path

# CELL CLASSES
SEQUENTIAL = re.compile(r"(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"ICG")
SRAM = "fakeram_256x64"


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    lines = path.read_text().splitlines()
    # The file ends with the loop that applies the table.
    end = next((index for index, line in enumerate(lines) if line.startswith("foreach {objects setter}")), None)
    if end is None:
        fail(f"{path} has no closing loop")
    for line in lines[:end]:
        match = pattern.match(line)
        if not match:
            fail(f"unparsed activity line in {path}: {line[:80]}")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def clock_nets(instances):
    # Clock tree cells: buffers and inverters whose names the tree builder or the fishbone gave.
    return {row["instance"] for row in instances
            if re.search(r"clkbuf|clkload|core_clk_|tx_clk_|rx_clk_|_clk_delay|cts", row["instance"])
            and not SEQUENTIAL.match(row["cell"]) and not CLOCK_GATE.match(row["cell"])}


def read_lef_areas(paths):
    areas = {}
    for path in paths:
        text = Path(path).read_text()
        pattern = r"^MACRO\s+(\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)"
        for name, width, height in re.findall(pattern, text, re.M | re.S):
            areas[name] = float(width) * float(height)
    if not areas:
        fail("no cell sizes in the LEF files")
    return areas


def read_netlist(path):
    # Flat netlist of kit cells: each instance's cell and its pin to net map.
    instances = {}
    text = Path(path).read_text()
    pattern = r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);"
    for cell, name, body in re.findall(pattern, text, re.M | re.S):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"{path} holds no instances")
    return instances


OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN")


def load_cells(instances, areas):
    # A register's load cells are the cells within three levels of its data pin that read its own output,
    # directly or through an inverter or buffer: the per-bit load mux of a stage, and for a counter also its
    # incrementer. A cell shared by several registers is split among them.
    driver = {}
    readers = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                readers[net].append(name)
    found = {}
    for name, (cell, pins) in instances.items():
        if not SEQUENTIAL.match(cell) or "D" not in pins:
            continue
        output = pins.get("QN", pins.get("Q"))
        own = {output}
        for reader in readers.get(output, []):
            reader_cell, reader_pins = instances[reader]
            if reader_cell.startswith(("INV", "BUF")):
                own.add(reader_pins.get("Y"))
        cone = set()
        frontier = [pins["D"]]
        for _ in range(3):
            following = []
            for net in frontier:
                cell_name = driver.get(net)
                if cell_name is None or cell_name in cone:
                    continue
                cell_type, cell_pins = instances[cell_name]
                if SEQUENTIAL.match(cell_type) or CLOCK_GATE.match(cell_type):
                    continue
                cone.add(cell_name)
                following += [n for p, n in cell_pins.items() if p not in OUTPUT_PINS]
            frontier = following
        found[name] = {cell_name for cell_name in cone
                       if any(n in own for p, n in instances[cell_name][1].items() if p not in OUTPUT_PINS)}
    shares = collections.Counter(cell_name for cells in found.values() for cell_name in cells)
    per_register = {}
    for name, cells in found.items():
        missing = [instances[c][0] for c in cells if instances[c][0] not in areas]
        if missing:
            fail(f"no LEF size for {missing[0]}")
        per_register[name] = (len(cells) > 0, sum(areas[instances[c][0]] / shares[c] for c in cells))
    return per_register


def group_name(instance):
    name = instance.split("$")[0]
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def unit_name(group):
    parts = group.split(".")
    return re.sub(r"\[\]", "", parts[0]) if len(parts) > 1 else "(level)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run's folder of one level, such as build/signoff/zaratite_jam")
    parser.add_argument("--groups", type=int, default=25, help="register groups listed")
    parser.add_argument("--macro-mw", type=float, default=0.0, help="power that the limits add for each SRAM")
    parser.add_argument("--held", action="store_true",
                        help="list every group clocked on most core edges that changes on under 1%% of them")
    parser.add_argument("--netlist", help="synthesized netlist of the level, for each held group's load cells")
    parser.add_argument("--lef", nargs="+", default=[], help="cell LEF files that give the cells' areas")
    parser.add_argument("--witness", action="append", default=[], metavar="GROUP=REGISTER",
                        help="a register that is high in as many cycles as GROUP loads in")
    parser.add_argument("--also", action="append", default=[], metavar="GROUP",
                        help="list GROUP with the held groups, although it changes more often")
    arguments = parser.parse_args()
    if arguments.netlist and not arguments.lef:
        fail("--netlist needs --lef")

    run = Path(arguments.run)
    table = run / "power" / "instances.tsv"
    activity_file = run / "activity" / "activity.tcl"
    for path in (table, activity_file):
        if not path.exists():
            fail(f"{path} is missing")
    with open(table) as handle:
        instances = list(csv.DictReader(handle, delimiter="\t"))
    if not instances or "total_w" not in instances[0]:
        fail(f"{table} has no power table")
    activity = read_activity(activity_file)
    core_toggles = activity.get("core_clk")
    if core_toggles is None:
        fail("no activity on core_clk")
    tree = clock_nets(instances)

    # CAUSES
    causes = collections.Counter()
    srams = []
    groups = collections.defaultdict(lambda: {"mw": 0.0, "bits": 0, "changes": 0.0, "clock": 0.0})
    for row in instances:
        name, cell = row["instance"], row["cell"]
        internal, switching, total = (float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "total_w"))
        leakage = float(row["leakage_w"]) * 1e3
        causes["leakage"] += leakage
        if cell == SRAM:
            clock = activity.get(f"{name}.clk", (0.0, 0.0))[0]
            enable = activity.get(f"{name}.ce_in")
            if enable is None:
                fail(f"no activity on {name}.ce_in")
            srams.append((name, total, clock, enable[1]))
            causes["SRAM clock pins and accesses"] += internal
            causes["data toggles (nets)"] += switching
        elif SEQUENTIAL.match(cell):
            group = groups[group_name(name)]
            group["mw"] += total
            group["bits"] += 1
            output = activity.get(f"{name}.QN", activity.get(f"{name}.Q"))
            clock = activity.get(f"{name}.CLK", (0.0, 0.0))[0]
            if output is None or clock == 0.0:
                group["clock"] = max(group["clock"], clock)
            else:
                group["changes"] = max(group["changes"], output[0] / clock)
                group["clock"] = max(group["clock"], clock)
            causes["registers (clock pins and data)"] += internal
            causes["data toggles (nets)"] += switching
        elif CLOCK_GATE.match(cell) or name in tree:
            causes["clock trees and gates"] += internal + switching
        else:
            causes["combinational logic"] += internal
            causes["data toggles (nets)"] += switching
    total = sum(float(row["total_w"]) for row in instances) * 1e3

    print(f"run {run}: {len(instances)} instances, {total:.2f} mW in the level's own cells")
    print("\ncause\tmW")
    for cause, value in causes.most_common():
        print(f"{cause}\t{value:.3f}")

    if srams:
        print("\nSRAM\tmW\tclock edges per core edge\tshare of time with ce set")
        for name, power, clock, share in sorted(srams):
            print(f"{name}\t{power + arguments.macro_mw:.3f}\t{clock / core_toggles[0]:.4f}\t{share:.4f}")

    units = collections.Counter()
    bits = collections.Counter()
    for name, group in groups.items():
        units[unit_name(name)] += group["mw"]
        bits[unit_name(name)] += group["bits"]
    print("\nunit\tregisters\tregister mW")
    for unit, value in units.most_common():
        print(f"{unit}\t{bits[unit]}\t{value:.3f}")

    # A group's share of clock edges in which some bit changes is at least its busiest bit's share; a load
    # that keeps a value is not seen, so this is a lower bound on its share of loads.
    print("\nregister group\tbits\tmW\tclock edges per core edge\tchanges per own edge (busiest bit)")
    ordered = sorted(groups.items(), key=lambda item: -item[1]["mw"])
    for name, group in ordered[:arguments.groups]:
        print(f"{name}\t{group['bits']}\t{group['mw']:.3f}\t{group['clock'] / core_toggles[0]:.4f}\t"
              f"{group['changes']:.4f}")
    held = [group for group in groups.values() if group["changes"] < 0.01 and group["clock"] > 0.5 * core_toggles[0]]
    print(f"\nregisters clocked on most core edges and changing on under 1% of them: "
          f"{sum(group['bits'] for group in held)} bits, {sum(group['mw'] for group in held):.3f} mW")

    if arguments.held:
        print_held(arguments, instances, activity, groups, core_toggles[0])


def print_held(arguments, instances, activity, groups, core_edges):
    # HELD GROUPS
    # A gate opens in the cycles in which its group loads. That share is a witness register's time high where
    # one is named, else twice the busiest bit's changes per edge (two edges a cycle), which is exact for a
    # counter's lowest bit and a lower bound elsewhere (marked ~). The gain leaves out the gate and the tree
    # below it.
    witnesses = {}
    for item in arguments.witness:
        group, _, register = item.partition("=")
        instance = next((row["instance"] for row in instances if group_name(row["instance"]) == register), None)
        if instance is None:
            fail(f"no register {register} for --witness")
        inverted = activity.get(f"{instance}.QN")
        direct = activity.get(f"{instance}.Q")
        if inverted is None and direct is None:
            fail(f"no activity on the output of {instance}")
        witnesses[group] = 1.0 - inverted[1] if inverted is not None else direct[1]
    for group in list(witnesses) + arguments.also:
        if group not in groups:
            fail(f"no register group {group}")

    loads = {}
    if arguments.netlist:
        netlist = read_netlist(arguments.netlist)
        per_register = load_cells(netlist, read_lef_areas(arguments.lef))
        for name, (muxed, area) in per_register.items():
            entry = loads.setdefault(group_name(name), [0, 0.0])
            entry[0] += muxed
            entry[1] += area

    print("\nheld group\tbits\tmW\tchanges per edge\tloads per cycle\tgain mW\tbits with load cells\tload cells um2")
    held = [(name, group) for name, group in groups.items()
            if (group["changes"] < 0.01 and group["clock"] > 0.5 * core_edges) or name in arguments.also]
    for name, group in sorted(held, key=lambda item: -item[1]["mw"]):
        share = witnesses.get(name, min(1.0, 2 * group["changes"]))
        mark = "" if name in witnesses else "~"
        bits, area = loads.get(name, (0, 0.0))
        cells = f"\t{bits}\t{area:.2f}" if arguments.netlist else "\t-\t-"
        print(f"{name}\t{group['bits']}\t{group['mw']:.3f}\t{group['changes']:.4f}\t{mark}{share:.4f}\t"
              f"{group['mw'] * (1.0 - share):.3f}{cells}")


if __name__ == "__main__":
    main()
