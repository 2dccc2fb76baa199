#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

LANES = 4
LANE_CHAINS = 16
HARNESSES = {"lane": ("jam_lane_scan_tb", 16), "top": ("zaratite_jam_scan_tb", 76)}


def chain_lengths(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "clock", "position", "instance"]:
        raise ValueError(f"{path} is not a scan chain table")
    positions = {}
    for line in lines[1:]:
        chain, _clock, position, _instance = line.split("\t")
        positions.setdefault(int(chain), set()).add(int(position))
    for chain, seen in positions.items():
        if seen != set(range(len(seen))):
            raise ValueError(f"{path}: the positions of chain {chain} do not run from 0 without a gap")
    return {chain: len(seen) for chain, seen in positions.items()}


# The kit's models are RVT alone. The other flavours have the same functions under their own suffix, so each
# gets a copy with its names changed. Flip-flops are RVT only, so the sequential models are not copied.
def cell_models(kit, work):
    originals = sorted(Path(kit).glob("asap7sc7p5t_*_RVT_*.v"))
    if not originals:
        raise ValueError(f"no cell models in {kit}")
    models = []
    for path in originals:
        models.append(path)
        if "_SEQ_" in path.name:
            continue
        text = path.read_text()
        for flavour, suffix in (("LVT", "L"), ("SLVT", "SL")):
            copy = work / path.name.replace("RVT", flavour)
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            models.append(copy)
    return models


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist.")
    parser.add_argument("level", choices=HARNESSES)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then any it holds")
    parser.add_argument("--chains", required=True, help="the level's scan chain table")
    parser.add_argument("--lane-chains", help="the lane's table, whose chain k is the top's 16N+k")
    parser.add_argument("--models", nargs="*", default=[], help="models of macros in the netlists")
    parser.add_argument("--cells", required=True, help="the kit's cell models")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs, without files")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    top, chain_count = HARNESSES[arguments.level]
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # INPUTS
    try:
        lengths = chain_lengths(arguments.chains)
        if arguments.lane_chains:
            lane = chain_lengths(arguments.lane_chains)
            for index in range(LANES):
                lengths.update({LANE_CHAINS * index + chain: flops for chain, flops in lane.items()})
        models = cell_models(arguments.cells, work)
    except (OSError, ValueError) as error:
        print(f"FAIL scan {arguments.level}: {error}")
        return 1
    missing = sorted(set(range(chain_count)) - set(lengths))
    if missing:
        print(f"FAIL scan {arguments.level}: no flops listed for chains {missing}")
        return 1
    print(f"read {' '.join(arguments.netlist)} with chains from {arguments.chains}"
          + (f" and {arguments.lane_chains}" if arguments.lane_chains else ""))

    chains_file = work / "chains.txt"
    chains_file.write_text("".join(f"{chain} {flops}\n" for chain, flops in sorted(lengths.items())))
    harness = Path(__file__).resolve().parent.parent / "tb" / "scan"
    files = [*models, *arguments.models, *arguments.netlist, harness / "scan_shifter.sv", harness / f"{top}.sv"]
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))

    # SIMULATION
    log = work / "simulation.log"
    command = shlex.split(arguments.simulator) + ["-f", str(file_list), "--top", top, f"+chains={chains_file}"]
    with log.open("w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode

    # RESULTS
    failed = 0
    reported = set()
    done = False
    for line in log.read_text().splitlines():
        match = re.match(r"SCAN (PASS|FAIL) chain (\d+): (.*)", line)
        if match:
            verdict, chain, detail = match.groups()
            reported.add(int(chain))
            failed += verdict == "FAIL"
            print(f"{verdict} scan {arguments.level} chain {chain}: {detail}")
        elif line.startswith("SCAN ERROR"):
            failed += 1
            print(f"FAIL scan {arguments.level}: {line[len('SCAN ERROR '):]}")
        elif line.startswith("SCAN DONE"):
            done = True
    if status != 0 or not done or reported != set(range(chain_count)):
        failed += 1
        print(f"FAIL scan {arguments.level}: the simulation ended early (exit {status}), see {log}")
    print(f"{'FAIL' if failed else 'PASS'} scan {arguments.level}: {len(reported)} chains, {failed} failures")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
