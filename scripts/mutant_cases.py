#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def bench(label, options, runs, work, jobs):
    out = work / label.replace(" ", "-")
    command = [sys.executable, str(ROOT / "scripts" / "mutant_bench.py"), "zaratite_jam", *options,
               "--out", str(out), "--jobs", str(jobs)]
    for run in runs:
        command += ["--test", run]
    log = work / f"{out.name}.out"
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    verdicts = {}
    summary = out / "summary.txt"
    if status.returncode == 0 and summary.exists():
        for line in summary.read_text().splitlines():
            if line.startswith("test="):
                fields = line.split(None, 7)
                verdicts[fields[0].removeprefix("test=")] = (fields[1], fields[7] if len(fields) > 7 else "")
    return verdicts, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", required=True, help="the top's mutants.csv from a sign-off run")
    parser.add_argument("--expect", action="append", required=True, metavar="N:RUN",
                        help="mutant N must fail run RUN, and RUN must pass on the unmutated RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not Path(arguments.csv).exists():
        print(f"FAIL mutant cases: no mutants table {arguments.csv}")
        sys.exit(1)
    expected = {}
    for pair in arguments.expect:
        number, _, run = pair.partition(":")
        expected.setdefault(int(number), []).append(run)
    runs = sorted({run for names in expected.values() for run in names})

    passed = failed = 0

    def verdict(ok, text):
        nonlocal passed, failed
        print(("PASS " if ok else "FAIL ") + text)
        passed += ok
        failed += not ok

    # UNMUTATED RTL
    verdicts, log = bench("unmutated", ["none"], runs, work, arguments.jobs)
    for run in runs:
        result, first = verdicts.get(run, (None, ""))
        if result is None:
            verdict(False, f"unmutated {run}: no verdict, see {log}")
        else:
            verdict(result == "pass", f"unmutated {run}: {result} {first}".rstrip())

    # MUTANTS
    for number, names in expected.items():
        label = f"mutant {number}"
        verdicts, log = bench(label, [str(number), "--csv", str(Path(arguments.csv).resolve())], names, work,
                              arguments.jobs)
        for run in names:
            result, first = verdicts.get(run, (None, ""))
            if result is None:
                verdict(False, f"{label} {run}: no verdict, see {log}")
            else:
                verdict(result in ("fail", "hang"), f"{label} {run}: {result}, {first or 'not caught'}")

    print(f"mutant cases: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
