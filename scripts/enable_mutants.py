#!/usr/bin/env python3
import argparse
import contextlib
import io
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_activity  # noqa: E402
import mutant_bench  # noqa: E402

ROOT = mutant_bench.ROOT
BASE = "c41b4f0"  # release 1.2, whose gates are all but the lane's new ones


def fail(message):
    sys.exit(f"enable_mutants: {message}")


# GATE PATHS
# Instances are named u_*, generate blocks g_*. A gate path splits into the chain of instances that
# mutant_bench.py copies and the generate blocks inside the module that holds the gate.
def split_gate(gate, scope):
    steps = []
    prefix = []
    for part in scope.split(".") if scope else []:
        if part.startswith("g_"):
            prefix.append(part)
            continue
        if len(prefix) > 1:
            fail(f"{scope}: more than one generate block above {part}")
        steps.append(".".join(prefix + [part]))
        prefix = []
    inner = gate[len(scope) + 1:] if scope else gate
    *blocks, instance = inner.split(".")
    return steps, blocks, instance


def tie_edit(text, blocks, instance, value):
    # The enable of the chosen gate becomes a constant. Inside a loop only the chosen index is tied, so the
    # other gates of the loop keep their own enables.
    position = 0
    conditions = []
    for block in blocks:
        name, index = re.match(r"(\w+)(?:\[(\d+)\])?$", block).groups()
        header = re.compile(rf"(?:for \(genvar (\w+) = [^)]*\)|if \([^\n]*\)|else) begin : {name}\b")
        found = header.search(text, position)
        if not found:
            fail(f"generate block {name} not found")
        if index is not None:
            if not found.group(1):
                fail(f"generate block {name} has an index but is not a loop")
            conditions.append(f"({found.group(1)} == {index})")
        position = found.end()
    start = re.compile(rf"clock_gate\s+{re.escape(instance)}\s*\(").search(text, position)
    if not start:
        fail(f"clock gate {instance} not found")
    end = text.index(");", start.end()) + 2
    body = text[start.start():end]
    enable = re.search(r"(\.enable\s*)\((.*)\)(,?)[ \t]*$", body, re.M)
    if not enable:
        fail(f"no enable on one line in {instance}")
    constant = f"1'b{value}"
    new = f"({' & '.join(conditions)}) ? {constant} : ({enable.group(2)})" if conditions else constant
    tied = body[:enable.start()] + f"{enable.group(1)}({new}){enable.group(3)}" + body[enable.end():]
    return body, tied


def apply_tie(rtl, gate, scope, value):
    steps, blocks, instance = split_gate(gate, scope)
    parent = mutant_bench.TOP
    for step in steps:
        name = step.split(".")[-1]
        parent = mutant_bench.instance_module(mutant_bench.module_of(rtl, parent).read_text(), name)
    old, new = tie_edit(mutant_bench.module_of(rtl, parent).read_text(), blocks, instance, value)
    mutant_bench.mutate(rtl, steps, [(old, new)])


def copy_rtl(source, out):
    files, _ = mutant_bench.read_level(mutant_bench.TOP)
    if out.exists():
        shutil.rmtree(out)
    (out / "rtl").mkdir(parents=True)
    for file in files:
        shutil.copy(source / Path(file).name, out / file)
    return [out / file for file in files]


# NEW GATES
def gates_of(rtl, work):
    files = [rtl / Path(file).name for file in mutant_bench.read_level(mutant_bench.TOP)[0]]
    return gate_activity.discover(files, work)


def base_rtl(base, out):
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    archive = subprocess.run(["git", "archive", base, "rtl"], cwd=ROOT, capture_output=True, check=True).stdout
    subprocess.run(["tar", "-x", "-C", str(out)], input=archive, check=True)
    return out / "rtl"


def representatives(new_gates):
    # One gate for each loop: the lowest index of every generate block, and of the lanes that of lane 0.
    def key(gate):
        return re.sub(r"^u_lane\d\.", "u_lane*.", re.sub(r"\[\d+\]", "[*]", gate))

    chosen = {}
    for gate, scope in sorted(new_gates, key=lambda pair: gate_activity.natural(pair[0])):
        if key(gate) not in chosen:
            chosen[key(gate)] = (gate, scope, sum(1 for other, _ in new_gates if key(other) == key(gate)))
    return list(chosen.values())


# ONE MUTANT
def run_mutant(gate, scope, value, out, jobs, limit):
    copy_rtl(ROOT / "rtl", out)
    apply_tie(out / "rtl", gate, scope, value)
    diff = subprocess.run(["diff", "-ru", str(ROOT / "rtl"), str(out / "rtl")], capture_output=True, text=True)
    (out / "mutant.diff").write_text(diff.stdout)
    report = io.StringIO()
    with contextlib.redirect_stdout(report):
        passed, failures, results = gate_activity.check(out / "rtl", out / "work", None, jobs, limit)
    (out / "activity.txt").write_text(report.getvalue())

    caught = [name for name, verdict, *_ in results if verdict in ("fail", "hang")]
    crashed = [name for name, verdict, *_ in results if verdict == "crash"]
    gates = sorted({line.split()[2].rstrip(":") for line in failures
                    if not line.startswith(("FAIL gate_activity bench", "FAIL gate_activity:"))},
                   key=gate_activity.natural)
    bench = "crash " + ",".join(crashed) if crashed else \
        f"{len(caught)} of {len(results)} fail" + (f" ({','.join(name[5:] for name in caught)})" if caught else "")
    activity = "pass" if not gates else ("fails on this gate alone" if gates == [gate] else
                                         f"fails on {len(gates)} gates: {' '.join(gates[:3])}")

    # A tie to 0 must fail the bench. A tie to 1 costs only power where the group has a load condition of
    # its own, and must then fail the activity check alone. Where the gate is the group's only load
    # enable, a tie to 1 changes what the group holds, and the bench may catch it too.
    if crashed:
        result = "FINDING: a run crashed"
    elif value == 0:
        result = "caught by the bench" if caught else "FINDING: passes the bench"
    elif gates != [gate]:
        result = "FINDING: not caught by the activity check alone"
    else:
        result = "caught by the bench and the activity check" if caught else "power only, activity check"
    return bench, activity, result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", default=BASE, help="commit of the RTL whose gates are not new")
    parser.add_argument("--out", default=str(ROOT / "build" / "enable_mutants"))
    parser.add_argument("--gate", action="append", help="tie only this gate (a path under the top)")
    parser.add_argument("--value", choices=["0", "1"], action="append", help="tie to this value (default both)")
    parser.add_argument("--apply-only", action="store_true", help="write the tied copy of rtl/ into --out and stop")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--limit", type=float, default=120.0)
    arguments = parser.parse_args()
    out = Path(arguments.out).resolve()
    values = [int(value) for value in arguments.value or ["0", "1"]]

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                            text=True).stdout.strip()
    if subprocess.run(["git", "diff", "--quiet", "HEAD", "--", "rtl", "tb", "scripts"], cwd=ROOT).returncode:
        commit += "+changes"
    current = [(gate, scope) for _, scope, gate in gates_of(ROOT / "rtl", out / "current")]
    scopes = dict(current)
    if arguments.gate:
        unknown = [gate for gate in arguments.gate if gate not in scopes]
        if unknown:
            fail(f"no clock gate {unknown[0]} in the top")
        chosen = [(gate, scopes[gate], 1) for gate in arguments.gate]
    else:
        old = {gate for _, _, gate in gates_of(base_rtl(arguments.base, out / "base"), out / "base")}
        new = [(gate, scope) for gate, scope in current if gate not in old]
        if not new:
            fail(f"no clock gate of the top is new since {arguments.base}")
        chosen = representatives(new)
        print(f"{len(new)} clock gates are new since {arguments.base}, {len(chosen)} mutated (one per loop), "
              f"on commit {commit}")

    if arguments.apply_only:
        if len(chosen) != 1 or len(values) != 1:
            fail("--apply-only takes one --gate and one --value")
        copy_rtl(ROOT / "rtl", out)
        apply_tie(out / "rtl", chosen[0][0], chosen[0][1], values[0])
        print(out / "rtl")
        return

    rows = []
    for gate, scope, copies in chosen:
        for value in values:
            name = re.sub(r"[^\w]+", "_", gate).strip("_") + f"-{value}"
            bench, activity, result = run_mutant(gate, scope, value, out / name, arguments.jobs, arguments.limit)
            row = f"{gate}\t{copies}\t{value}\t{bench}\t{activity}\t{result}"
            print(row, flush=True)
            rows.append(row)
    summary = out / "summary.tsv"
    summary.write_text(f"# commit {commit}\ngate\tcopies\ttie\tbench\tactivity\tresult\n" + "\n".join(rows) + "\n")
    print(f"wrote {summary}")


if __name__ == "__main__":
    main()
