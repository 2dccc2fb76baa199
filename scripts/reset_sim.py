#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

TOP = "zaratite_jam_reset_tb"


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the top through every reset.")
    parser.add_argument("--rtl", nargs="+", required=True, help="the top's RTL files")
    parser.add_argument("--models", nargs="*", default=[], help="models of the SRAM and the clock gate cell")
    parser.add_argument("--replace", nargs="*", default=[], help="files that stand in for RTL files of their name")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs, without files")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # INPUTS
    replaced = {Path(path).name: path for path in arguments.replace}
    unmatched = set(replaced) - {Path(path).name for path in arguments.rtl}
    if unmatched:
        print(f"FAIL reset: no RTL file to replace by {', '.join(sorted(unmatched))}")
        return 1
    rtl = [replaced.get(Path(path).name, path) for path in arguments.rtl]
    harness = Path(__file__).resolve().parent.parent / "tb" / "reset" / f"{TOP}.sv"
    missing = [path for path in [*rtl, *arguments.models, harness] if not Path(path).is_file()]
    if missing:
        print(f"FAIL reset: cannot read {', '.join(map(str, missing))}")
        return 1
    print(f"read {len(rtl)} RTL files, {' '.join(arguments.models)}"
          + (f", with {' '.join(arguments.replace)} in place of the RTL" if arguments.replace else ""))
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in [*rtl, *arguments.models, harness]))

    # SIMULATION
    log = work / "simulation.log"
    command = shlex.split(arguments.simulator) + ["-f", str(file_list), "--top", TOP]
    with log.open("w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode

    # RESULTS
    failed = 0
    checked = 0
    done = False
    for line in log.read_text().splitlines():
        if line.startswith("RESET NOTE"):
            print(line[len("RESET NOTE "):])
        elif match := re.match(r"RESET CLEAN (\S+)", line):
            checked += 1
            print(f"PASS reset {match.group(1)}: never unknown after reset")
        elif match := re.match(r"RESET UNKNOWN (\S+) first (\S+) ns samples (\d+)", line):
            checked += 1
            failed += 1
            print(f"FAIL reset {match.group(1)}: unknown from {match.group(2)} ns, in {match.group(3)} samples")
        elif line.startswith("RESET DONE"):
            done = True
    if status != 0 or not done:
        failed += 1
        print(f"FAIL reset: the simulation ended early (exit {status}), see {log}")
    print(f"{'FAIL' if failed else 'PASS'} reset: {checked} control signals, {failed} failures")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
