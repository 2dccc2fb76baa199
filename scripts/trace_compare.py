#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
import tarfile
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH_TOP = "zaratite_jam_tb"
MODELS = ["tb/models/fakeram_256x64.v", "tb/cells/ICGx1_ASAP7_75t_R.v"]
BENCH = ["tb/zaratite_jam_tb.sv", "tb/tx_word_trace.sv"]
RECORD = re.compile(r"(\d+) ([0-9a-f]{16}) ([0-9a-f]{16}) ([0-9a-f]{16}) ([0-9a-f]{16})")
RUN_LIMIT_S = 120
RELEASES = {"476427b": "1.1", "c41b4f0": "1.2", "f6af833": "1.3"}


class Stop(Exception):
    pass


def git(*arguments):
    result = subprocess.run(["git", "-C", str(ROOT), *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise Stop(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


# SOURCES
def reference_tree(commit, folder):
    if shutil.which("git") is None:
        raise Stop(f"git is not installed, so the RTL of {commit} cannot be read")
    try:
        full = git("rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}").strip()
    except Stop:
        raise Stop(f"commit {commit} is not in this repository's history, so its RTL cannot be read")
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    archive = folder / "rtl.tar"
    with archive.open("wb") as output:
        status = subprocess.run(["git", "-C", str(ROOT), "archive", "--format=tar", full, "rtl", "design.json"],
                                stdout=output, stderr=subprocess.PIPE, text=False)
    if status.returncode != 0:
        raise Stop(f"git archive of {commit} failed: {status.stderr.decode().strip()}")
    with tarfile.open(archive) as tar:
        tar.extractall(folder, filter="data")
    archive.unlink()
    return full


def design_files(tree):
    with open(tree / "design.json") as handle:
        design = json.load(handle)
    files = [tree / name for name in design["files"]]
    if not design["bench"]["plusargs"]:
        raise Stop(f"design.json of {tree} names no bench runs")
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise Stop(f"design.json of {tree} names missing files: {', '.join(missing)}")
    return files, design["bench"]["plusargs"]


def working_tree_name():
    commit = git("rev-parse", "--short", "HEAD").strip()
    changed = subprocess.run(["git", "-C", str(ROOT), "diff", "--quiet", "HEAD", "--", "rtl", "design.json"]).returncode
    untracked = git("ls-files", "--others", "--exclude-standard", "rtl").strip()
    return commit + ("+changes" if changed or untracked else "")


# BUILD
# A binary is kept in a folder named by the hash of its sources and command, so an unchanged RTL is not
# built again and two trees with the same sources share one build.
def build(rtl_files, builds, jobs):
    sources = [ROOT / name for name in MODELS] + rtl_files + [ROOT / name for name in BENCH]
    command = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "-DUNIT_DELAY=", "--top-module", BENCH_TOP, "--prefix", "Vbench", "-o", "bench", "--x-initial", "unique",
               "--x-assign", "unique", "--output-groups", str(jobs), "--output-split-cfuncs", "1000",
               "--verilate-jobs", "1"]
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    digest = hashlib.sha256()
    digest.update((version + "\n" + " ".join(command) + "\n").encode())
    for path in sources:
        digest.update(path.name.encode() + b"\n" + path.read_bytes())
    folder = builds / digest.hexdigest()[:16]
    binary = folder / "obj" / "bench"
    if binary.is_file() and (folder / "done").is_file():
        return binary, False
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    log = folder / "build.log"
    make = ["make", "-s", "-C", str(folder / "obj"), "-f", "Vbench.mk", f"-j{jobs}", "OPT_FAST=-O1", "OPT_GLOBAL=-O1",
            "OBJCACHE="]
    with log.open("w") as output:
        for step in (command + ["--Mdir", str(folder / "obj")] + [str(path) for path in sources], make):
            output.write(" ".join(step) + "\n")
            output.flush()
            if subprocess.run(step, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode != 0:
                raise Stop(f"the bench did not build, see {log}")
    (folder / "done").write_text(version + "\n")
    return binary, True


# RUNS
def run(binary, plusargs, folder, start):
    single = re.fullmatch(r"\+test=(\w+)", plusargs)
    name = single.group(1) if single else plusargs.lstrip("+").replace(" +", ",")
    trace = folder / f"{name}.trace"
    log = folder / f"{name}.log"
    trace.unlink(missing_ok=True)
    command = [str(binary), *start, *plusargs.split(), "+period_ns=1", f"+tx_trace={trace}"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_LIMIT_S)
        text, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired:
        text, code = "", None
    seconds = time.monotonic() - start
    log.write_text(" ".join(command) + "\n" + text)
    lines = [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    faults = [line for line in lines if "BENCH FAIL" in line or "TRACE FAIL" in line or "%Error" in line]
    if code is None:
        problem = f"no end within {RUN_LIMIT_S} s"
    elif faults:
        problem = faults[0]
    elif code != 0 or not lines or lines[-1] != "BENCH PASS":
        problem = f"exit {code}, last line '{lines[-1] if lines else ''}'"
    else:
        problem = None
    return name, trace, problem, seconds


# COMPARISON
def read_trace(path, side):
    if not path.is_file():
        raise Stop(f"{side} trace missing")
    records = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = RECORD.fullmatch(line)
        if not match:
            raise Stop(f"{side} trace line {number} unparsed: '{line[:60]}'")
        cycle = int(match.group(1))
        if records and cycle != records[-1][0] + 1:
            raise Stop(f"{side} trace line {number}: cycle {cycle} after {records[-1][0]}")
        records.append((cycle, match.groups()[1:]))
    if not records:
        raise Stop(f"{side} trace empty")
    return records


def compare(reference, new, label, until=None):
    if until is not None:
        for side, records in ((label, reference), ("new", new)):
            if records[-1][0] < until - 1:
                raise Stop(f"{side} trace ends at cycle {records[-1][0]}, before cycle {until}")
        reference = [record for record in reference if record[0] < until]
        new = [record for record in new if record[0] < until]
    for (cycle, old_words), (new_cycle, new_words) in zip(reference, new):
        if cycle != new_cycle:
            raise Stop(f"cycle {cycle} in {label} stands against cycle {new_cycle} in new")
        for lane in range(4):
            if old_words[lane] != new_words[lane]:
                raise Stop(f"lane {lane} cycle {cycle}: {label} {old_words[lane]} new {new_words[lane]}")
    if len(reference) != len(new):
        raise Stop(f"trace lengths differ: {label} cycles {reference[0][0]} to {reference[-1][0]}, "
                   f"new cycles {new[0][0]} to {new[-1][0]}")
    return 4 * len(reference)


# Bad inputs for the failing case, applied to a copy of the new trace.
def spoil(trace, alter, drop, name):
    lines = trace.read_text().splitlines(keepends=True) if trace.is_file() else []
    notes = []
    for run, lane, cycle in alter:
        if run != name:
            continue
        for index, line in enumerate(lines):
            fields = line.split()
            if fields and fields[0] == str(cycle):
                word = int(fields[1 + lane], 16) ^ 1
                fields[1 + lane] = f"{word:016x}"
                lines[index] = " ".join(fields) + "\n"
                notes.append(f"lane {lane} cycle {cycle} bit 0 inverted")
                break
        else:
            raise Stop(f"cycle {cycle} is not in the new trace, so it cannot be altered")
    if name in drop and lines:
        lines.pop()
        notes.append("last record dropped")
    if not notes:
        return trace, notes
    spoilt = trace.with_suffix(".spoilt.trace")
    spoilt.write_text("".join(lines))
    return spoilt, notes


# The first word that differs at or after a cycle, for a run whose RTLs part there by design.
def first_difference(reference, new, until):
    for (cycle, old_words), (_, new_words) in zip(reference, new):
        if cycle < until:
            continue
        for lane in range(4):
            if old_words[lane] != new_words[lane]:
                return f"first difference at lane {lane} cycle {cycle}"
    return "no difference after it"


def alteration(text):
    match = re.fullmatch(r"([\w,=]+):([0-3]):(\d+)", text)
    if not match:
        raise argparse.ArgumentTypeError("expected RUN:LANE:CYCLE")
    return match.group(1), int(match.group(2)), int(match.group(3))


def limit(text):
    match = re.fullmatch(r"(\w+):(\d+)", text)
    if not match:
        raise argparse.ArgumentTypeError("expected RUN:CYCLE")
    return match.group(1), int(match.group(2))


def main():
    parser = argparse.ArgumentParser(description="Transmit words of every bench run, on this RTL and on a release's.")
    parser.add_argument("--reference", default="476427b",
                        help="commit of the reference RTL (release 1.1, whose words release 1.2 gives in every run)")
    parser.add_argument("--new-commit", help="take the new RTL from this commit instead of the working tree")
    parser.add_argument("--new-rtl", help="take the new RTL from this folder, such as a mutated copy of rtl/")
    parser.add_argument("--work", required=True)
    parser.add_argument("--builds", help="folder of the built benches, kept between calls (default WORK/builds)")
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side, and build jobs")
    parser.add_argument("--alter", type=alteration, action="append", default=[],
                        help="RUN:LANE:CYCLE, invert bit 0 of that word in a copy of the new trace")
    parser.add_argument("--drop", action="append", default=[], help="RUN, drop the last record of its new trace")
    parser.add_argument("--until", type=limit, action="append", default=[],
                        help="RUN:CYCLE, compare that run's words only before CYCLE, where the two RTLs part by "
                             "design; its bench verdicts are then only printed")
    parser.add_argument("--random-start", type=int, metavar="SEED",
                        help="start every variable of the new side from random values of this seed, not from zeros")
    arguments = parser.parse_args()
    work = Path(arguments.work).resolve()
    builds = Path(arguments.builds).resolve() if arguments.builds else work / "builds"

    # SOURCES AND BUILDS
    try:
        reference_commit = reference_tree(arguments.reference, work / "reference")
        reference_files, _ = design_files(work / "reference")
        if arguments.new_commit:
            new_name = git("rev-parse", "--short", arguments.new_commit).strip()
            reference_tree(arguments.new_commit, work / "new_source")
            new_files, plusargs = design_files(work / "new_source")
        elif arguments.new_rtl:
            new_name = arguments.new_rtl
            _, plusargs = design_files(ROOT)
            new_files = [Path(arguments.new_rtl).resolve() / path.name for path in design_files(ROOT)[0]]
            missing = [str(path) for path in new_files if not path.is_file()]
            if missing:
                raise Stop(f"{arguments.new_rtl} has no {', '.join(missing)}")
        else:
            new_name = working_tree_name()
            new_files, plusargs = design_files(ROOT)
        label = RELEASES.get(reference_commit[:7], reference_commit[:7])
        print(f"{label} RTL from commit {reference_commit[:7]}, new RTL from {new_name}")
        binaries = {}
        for side, files in ((label, reference_files), ("new", new_files)):
            start = time.monotonic()
            binaries[side], built = build(files, builds, arguments.jobs)
            print(f"{side} bench {'built' if built else 'unchanged'}: {binaries[side]}"
                  + (f" ({time.monotonic() - start:.0f} s)" if built else ""))
    except Stop as stop:
        print(f"FAIL trace-compare: {stop}")
        return 1

    # RUNS
    starts = {label: ["+verilator+seed+1"], "new": ["+verilator+seed+1"]}
    if arguments.random_start is not None:
        starts["new"] = [f"+verilator+seed+{arguments.random_start}", "+verilator+rand+reset+2"]
        print(f"new side from random values of seed {arguments.random_start}")
    tasks = []
    for side in (label, "new"):
        folder = work / side
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        tasks += [(side, entry, folder) for entry in plusargs]
    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [(side, pool.submit(run, binaries[side], entry, folder, starts[side])) for side, entry, folder in tasks]
        results = [(side, *future.result()) for side, future in futures]
    runs = {}
    for side, name, trace, problem, seconds in results:
        runs.setdefault(name, {})[side] = (trace, problem, seconds)
    print(f"{len(results)} runs in {time.monotonic() - start:.0f} s, "
          f"longest {max(result[4] for result in results):.1f} s")

    # COMPARISON
    passed = failed = words = 0
    untils = dict(arguments.until)
    for name, sides in runs.items():
        bench = [f"bench failed on {side}: {sides[side][1]}" for side in (label, "new") if sides[side][1]]
        until = untils.get(name)
        if until is not None:
            for line in bench:
                print(f"note: {name} {line}")
            bench = []
        try:
            new_trace, notes = spoil(sides["new"][0], arguments.alter, arguments.drop, name)
            for note in notes:
                print(f"note: {name} new trace spoilt, {note}")
            reference_records, new_records = read_trace(sides[label][0], label), read_trace(new_trace, "new")
            count = compare(reference_records, new_records, label, until)
            if bench:
                raise Stop(", ".join(bench) + f", {count} words equal")
            if until is None:
                print(f"PASS {name}: {count} words on 4 lanes equal")
            else:
                print(f"PASS {name}: {count} words on 4 lanes equal before cycle {until}, "
                      f"{first_difference(reference_records, new_records, until)}")
            passed += 1
            words += count
        except Stop as stop:
            print(f"FAIL {name}: {stop}" + "".join(f", {line}" for line in bench if line not in str(stop)))
            failed += 1
    unknown = {altered for altered, _, _ in arguments.alter} | set(arguments.drop) | set(untils)
    if unknown - set(runs):
        print(f"FAIL trace-compare: no run named {', '.join(sorted(unknown - set(runs)))}")
        failed += 1
    print(f"trace-compare: {passed} of {len(runs)} runs equal ({words} words), {failed} failed, "
          f"{label} at {reference_commit[:7]}, new at {new_name}")
    return 1 if failed or passed != len(runs) else 0


if __name__ == "__main__":
    sys.exit(main())
