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
    arguments = parser.parse_args()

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


if __name__ == "__main__":
    main()
