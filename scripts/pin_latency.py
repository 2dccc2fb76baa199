#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

LANES = 4
LATENCY_LINE = re.compile(r"^latency by lane, lowest to highest \(ns\): (.*)$", re.MULTILINE)
MISMATCH_LINE = re.compile(r"^FIGURE lane_mismatch_ns ([-0-9.]+)$", re.MULTILINE)
LANE_TERMS = ["rx_count_flight", "rx_count_sync_clock", "rx_count_offset", "rx_sampling", "tx_launch"]
TOP_TERMS = ["replica_flight", "replica_sync_clock", "replica_offset"]


class InputError(Exception):
    pass


def read_bench(folder):
    logs = sorted(Path(folder).glob("run.test=*.log"))
    alignment = Path(folder) / "run.test=alignment.log"
    if alignment not in logs:
        raise InputError(f"no bench log {alignment}")
    lowest = [None] * LANES
    highest = [None] * LANES
    mismatch = None
    sources = []
    for log in logs:
        text = log.read_text(errors="replace")
        lines = LATENCY_LINE.findall(text)
        if not lines:
            if log == alignment:
                raise InputError(f"{log} prints no latency by lane")
            continue
        if "BENCH PASS" not in text:
            raise InputError(f"{log} has no BENCH PASS, so its latency figures are not taken")
        figures = re.findall(r"([-0-9.]+) ([-0-9.]+)", lines[-1])
        if len(figures) != LANES:
            raise InputError(f"{log}: cannot read latency by lane from '{lines[-1]}'")
        for lane, (low, high) in enumerate(figures):
            low, high = float(low), float(high)
            lowest[lane] = low if lowest[lane] is None else min(lowest[lane], low)
            highest[lane] = high if highest[lane] is None else max(highest[lane], high)
        found = MISMATCH_LINE.findall(text)
        if not found:
            raise InputError(f"{log} prints latency by lane but no lane mismatch")
        mismatch = max(float(found[-1]), mismatch or 0.0)
        sources.append(log.name)
    return lowest, highest, mismatch, sources


def read_timing(path, corner):
    if not Path(path).is_file():
        raise InputError(f"no timing table {path}")
    terms = {}
    with open(path, newline="") as file:
        for row in csv.DictReader(file, delimiter="\t"):
            try:
                if row["corner"] != corner:
                    raise InputError(f"{path} holds corner {row['corner']}, not {corner}")
                terms[(row["term"], row["name"])] = (float(row["low_ps"]), float(row["high_ps"]))
            except (KeyError, TypeError, ValueError) as error:
                raise InputError(f"{path}: cannot read row {row}: {error}")
    wanted = [(term, f"u_lane{lane}") for term in LANE_TERMS for lane in range(LANES)]
    wanted += [(term, "top") for term in TOP_TERMS]
    missing = [f"{term} {name}" for term, name in wanted if (term, name) not in terms]
    if missing:
        raise InputError(f"{path} lacks {', '.join(missing)}")
    return terms


# A positive shift makes a start leave later than in the bench. The rx estimate reads late by its lane's
# offset, which delays the target, and the slot estimate reads late by the replica's offset, which brings
# every slot forward. A word then leaves the data pins after its launch from the tx_clk pin.
def lane_range(terms, lane, lowest, highest):
    name = f"u_lane{lane}"
    rx_low, rx_high = terms[("rx_count_offset", name)]
    tx_low, tx_high = terms[("replica_offset", "top")]
    launch_early, launch_late = terms[("tx_launch", name)]
    shift = ((rx_low - tx_high) / 1000.0, (rx_high - tx_low) / 1000.0)
    clock_pins = (lowest[lane] + shift[0], highest[lane] + shift[1])
    data_pins = (clock_pins[0] + launch_early / 1000.0, clock_pins[1] + launch_late / 1000.0)
    data_shift = (shift[0] + launch_early / 1000.0, shift[1] + launch_late / 1000.0)
    return shift, clock_pins, data_pins, data_shift


def main():
    parser = argparse.ArgumentParser(description="Latency of each lane at the block's pins, from the bench's "
                                                 "figures and the routed timing at each corner.")
    parser.add_argument("--bench", required=True, help="folder of the bench's run.test=*.log")
    parser.add_argument("--timing", nargs="+", required=True, metavar="CORNER=TABLE",
                        help="a table of scripts/pin_latency.tcl for each corner")
    parser.add_argument("--limit-ns", type=float, default=100.0)
    parser.add_argument("--match-ns", type=float, default=2.56)
    parser.add_argument("--summary", help="table of the figures to write")
    arguments = parser.parse_args()

    try:
        lowest, highest, bench_match, sources = read_bench(arguments.bench)
    except (InputError, OSError) as error:
        print(f"FAIL pin_latency bench: {error}")
        return 1
    print(f"bench {arguments.bench}: {', '.join(sources)}")
    print("  latency by lane (ns): " + ", ".join(f"{low:.3f} {high:.3f}" for low, high in zip(lowest, highest))
          + f", lane match {bench_match:.3f}")

    failed = False
    rows = []
    for item in arguments.timing:
        corner, _, path = item.partition("=")
        try:
            terms = read_timing(path, corner)
        except (InputError, OSError) as error:
            print(f"FAIL pin_latency {corner}: {error}")
            failed = True
            continue
        shifts = []
        for lane in range(LANES):
            shift, clock_pins, data_pins, data_shift = lane_range(terms, lane, lowest, highest)
            shifts.append((shift, data_shift))
            result = "PASS" if data_pins[1] <= arguments.limit_ns else "FAIL"
            failed |= result == "FAIL"
            print(f"{result} pin_latency {corner} lane {lane}: {data_pins[0]:.3f} to {data_pins[1]:.3f} ns at the data "
                  f"pins (at most {arguments.limit_ns:g})")
            print(f"  start moved {1000 * shift[0]:+.1f} to {1000 * shift[1]:+.1f} ps, "
                  f"{clock_pins[0]:.3f} to {clock_pins[1]:.3f} ns at the tx_clk pin")
            rows.append([corner, lane, f"{1000 * shift[0]:.1f}", f"{1000 * shift[1]:.1f}",
                         f"{clock_pins[0]:.3f}", f"{clock_pins[1]:.3f}", f"{data_pins[0]:.3f}", f"{data_pins[1]:.3f}"])

        # The bench's match is between lanes for the frames they send together, so it grows by the most that
        # one lane's shift can exceed another's.
        matches = []
        for where, index in (("tx_clk pin", 0), ("data pins", 1)):
            growth = max(shifts[one][index][1] - shifts[other][index][0]
                         for one in range(LANES) for other in range(LANES) if one != other)
            matches.append(bench_match + max(growth, 0.0))
            result = "PASS" if matches[-1] <= arguments.match_ns else "FAIL"
            failed |= result == "FAIL"
            print(f"{result} lane_match {corner} at the {where}: {matches[-1]:.3f} ns (at most {arguments.match_ns:g})")
        rows.append([corner, "match", "", "", "", f"{matches[0]:.3f}", "", f"{matches[1]:.3f}"])

    if arguments.summary:
        with open(arguments.summary, "w", newline="") as file:
            writer = csv.writer(file, delimiter="\t")
            writer.writerow(["corner", "lane", "shift_low_ps", "shift_high_ps", "clock_pin_low_ns",
                             "clock_pin_high_ns", "data_pin_low_ns", "data_pin_high_ns"])
            writer.writerows(rows)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
