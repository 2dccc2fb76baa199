#!/usr/bin/env python3
import argparse
import difflib
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RELEASE = "476427b"
HELD = {"scan_en": 0, "test_enable": 0}


# PROOFS
# Every module of the top's own RTL that may change has a proof against its release copy. Gated registers
# need the clock on both edges, so every proof runs with --multiclock, and depths count half cycles.
# "shared" modules take their release copy in both designs, so the proof covers the scope's own logic.
# "changes" holds the options that a module of the scope needs once its RTL differs from the release.
def entries(gold, mutant, count, width):
    return [f"{{gold:{gold}}}[{width * index + width - 1}:{width * index}] == {{mutant:{mutant.format(index)}}}"
            for index in range(count)]


PROOFS = {
    "sram_256x64": {"depth": 4, "reset": "", "memory_map": True},
    "config_read_queue": {"depth": 6},
    "config_write_queue": {"depth": 6},
    "template_arbiter": {"depth": 6},
    "config_parser": {"depth": 6},
    "config_decoder": {"depth": 4, "shared": ["config_parser"]},
}

# The top's own change is wiring, so its text is compared with the release instead: every added line must
# connect a held scan input, and no other line may change.
WIRING = {"zaratite_jam"}

# FAILING CASES
# A one-line edit of the working tree's RTL, proved against the release with the options of its scope.
CASES = {
    "write-queue-reset": {
        "scope": "config_parser",
        "file": "config_write_queue",
        "old": "      .enable      ((push & (tail[3:0] == index)) | ~rst_n),\n",
        "new": "      .enable      (push & (tail[3:0] == index)),\n",
    },
}


def fail(message):
    sys.exit(f"prove_changed: {message}")


# SOURCES
def design_files():
    with open(ROOT / "design.json") as handle:
        return [Path(file) for file in json.load(handle)["files"]]


def release_text(name):
    result = subprocess.run(["git", "-C", str(ROOT), "show", f"{RELEASE}:rtl/{name}.sv"], capture_output=True, text=True)
    return result.stdout if result.returncode == 0 else None


def modules_in(text, known):
    text = re.sub(r"//.*", "", text)
    return [name for name in known if re.search(rf"^\s*{name}\s+(?:#|\w+\s*\()", text, re.M)]


def subtree(top, read, known, stop=()):
    found = [top]
    for name in found:
        if name not in stop:
            found += [child for child in modules_in(read(name), known) if child not in found]
    return found


def renamed(text, names, suffix):
    for name in names:
        text = re.sub(rf"^module {name}\b", f"module {name}{suffix}", text, flags=re.M)
        text = re.sub(rf"^(\s*){name}(\s+(?:#|\w+\s*\())", rf"\g<1>{name}{suffix}\2", text, flags=re.M)
    return text


def changed_modules():
    names = []
    for path in sorted((ROOT / "rtl").glob("*.sv")):
        if release_text(path.stem) != path.read_text():
            names.append(path.stem)
    return names


# WIRING CHECK
def wiring(name):
    start = time.time()
    release = [re.sub(r"\s+", "", line) for line in release_text(name).splitlines()]
    current = [re.sub(r"\s+", "", line) for line in (ROOT / "rtl" / f"{name}.sv").read_text().splitlines()]
    connections = {f".{port}(scan_en)" for port in HELD}
    added = 0
    for kind, _, _, first, last in difflib.SequenceMatcher(None, release, current, autojunk=False).get_opcodes():
        if kind == "equal":
            continue
        if kind != "insert" or any(line.rstrip(",") not in connections for line in current[first:last]):
            return "UNKNOWN", f"text compare, changes beyond scan input connections at line {first + 1}, not proved"
        added += last - first
    return "PASS", f"text compare, {time.time() - start:.0f} s, {added} scan input connections added and nothing else"


# ONE PROOF
def prove(scope, out, edit=None, jobs=2, wall=1500, memory=8):
    start = time.time()
    recipe = PROOFS[scope]
    known = [path.stem for path in design_files()]
    shared = recipe.get("shared", [])
    current = (ROOT / "rtl").joinpath
    release_names = subtree(scope, release_text, known)
    if out.exists():
        shutil.rmtree(out)
    rtl = out / "rtl"
    rtl.mkdir(parents=True)

    # working tree, with the shared modules' release copies
    for path in design_files():
        shutil.copy(ROOT / path, rtl / path.name)
    if edit:
        target = rtl / f"{edit['file']}.sv"
        text = target.read_text()
        if text.count(edit["old"]) != 1:
            return "UNKNOWN", f"the edit matches {text.count(edit['old'])} times in {edit['file']}, not once"
        target.write_text(text.replace(edit["old"], edit["new"]))
    scope_text = (rtl / f"{scope}.sv").read_text()
    (rtl / f"{scope}.sv").write_text(renamed(scope_text, shared, "_release"))
    (out / "release.sv").write_text("\n".join(renamed(release_text(name), release_names, "_release")
                                              for name in release_names))

    # options, with those of every changed module below the scope
    options = [str(recipe["depth"]), "--multiclock", "--reset", recipe.get("reset", "rst_n"),
               "--candidate", scope, "--extra", str(out / "release.sv"), "--wall", str(wall),
               "--memory", str(memory), "--jobs", str(jobs)]
    if recipe.get("memory_map"):
        options.append("--memory-map")
    headers = release_text(scope) + scope_text
    holds = [f"{name}={value}" for name, value in HELD.items() if re.search(rf"input\s+logic\s+{name}\b", headers)]
    if holds:
        options += ["--hold"] + holds
    below = subtree(scope, lambda name: current(f"{name}.sv").read_text(), known, shared)
    differ, invariants, compare = [], [], []
    for name in below:
        if release_text(name) != current(f"{name}.sv").read_text():
            extra = recipe.get("changes", {}).get(name, {})
            differ += extra.get("differ", [])
            invariants += extra.get("invariants", [])
            compare += extra.get("compare_when", [])
    if differ:
        options += ["--differ"] + differ
    for invariant in invariants:
        options += ["--invariant", invariant]
    if compare:
        options += ["--compare-when"] + compare

    command = [sys.executable, str(ROOT / "scripts" / "induct_mutant.py"), str(out / "induct"), f"{scope}_release",
               str(rtl)] + options
    (out / "command.txt").write_text(shlex.join(command) + "\n")
    result = subprocess.run(command, capture_output=True, text=True)
    (out / "induct.log").write_text(result.stdout + result.stderr)
    seconds = time.time() - start
    summary = re.search(r"^induct: \d+ registers in both, (\d+) paired, (\d+) in one design only, (\d+) invariants",
                        result.stdout, re.M)
    verdict = re.search(r"^induct: \S+, depth \d+, (\w+) after", result.stdout, re.M)
    note = f"k-induction depth {recipe['depth']}, {seconds:.0f} s"
    if summary:
        note += f", {summary.group(1)} paired, {summary.group(2)} unpaired, {summary.group(3)} invariants"
    if not verdict:
        return "UNKNOWN", f"{note}, no verdict: {(result.stderr.strip().splitlines() or ['?'])[-1]}"
    status = verdict.group(1)
    if status == "FAIL":
        return "FAIL", f"{note}, {failed_assertion(out / 'induct')}"
    if status != "PASS":
        return "UNKNOWN", f"{note}, solver status {status}"
    return "PASS", note


# The first failed assertion of the basecase, as its line of the harness.
def failed_assertion(folder):
    log = (folder / "sby.log").read_text() if (folder / "sby.log").exists() else ""
    found = re.search(r"basecase: .*Assert failed in induct_miter: \S*miter\.sv:(\d+)", log)
    step = re.search(r"basecase: .*BMC failed!", log)
    if not found:
        return "counterexample" if step else "failed"
    line = (folder / "miter.sv").read_text().splitlines()[int(found.group(1)) - 1].strip()
    names = dict(re.findall(r"logic \[\d+:0\] (\w+);  // (.+)", (folder / "miter.sv").read_text()))
    line = re.sub(r"\b(gold\d+_state|mutant\d+_state)\b", lambda match: f"{match.group(1)[:4]}:{names[match.group(1)]}"
                  if match.group(1) in names else match.group(1), line)
    return f"basecase fails on {line}"


def main():
    parser = argparse.ArgumentParser(description="Proves each changed module of the top against its release copy.")
    parser.add_argument("modules", nargs="*", help="modules to prove (default: every proof, and every changed module)")
    parser.add_argument("--case", help="a failing case, proved in place of the modules")
    parser.add_argument("--out", default="build/prove_changed")
    parser.add_argument("--parallel", type=int, default=2, help="proofs side by side")
    parser.add_argument("--jobs", type=int, default=2, help="solver processes of each proof")
    parser.add_argument("--wall", type=int, default=1500, help="seconds for each proof")
    parser.add_argument("--memory", type=int, default=8, help="gigabytes for each tool")
    arguments = parser.parse_args()
    out = Path(arguments.out).resolve()

    if arguments.case:
        if arguments.case not in CASES:
            fail(f"no case {arguments.case}")
        case = CASES[arguments.case]
        work = [(case["scope"], out / f"case-{arguments.case}", case)]
    else:
        changed = changed_modules()
        names = arguments.modules or sorted(set(PROOFS) | WIRING | set(changed))
        print(f"release {RELEASE}, changed since: {' '.join(changed) or 'none'}")
        work = [(name, out / name, None) for name in names]

    def run(item):
        name, folder, edit = item
        if name in WIRING and not edit:
            return wiring(name)
        if name not in PROOFS:
            return "UNKNOWN", "no proof written for this module"
        return prove(name, folder, edit, arguments.jobs, arguments.wall, arguments.memory)

    statuses = []
    with ThreadPoolExecutor(max_workers=arguments.parallel) as pool:
        for (name, _, _), (status, note) in zip(work, pool.map(run, work)):
            print(f"{status:<8}{name:<20}{note}", flush=True)
            statuses.append(status)
    return 0 if all(status == "PASS" for status in statuses) else 1


if __name__ == "__main__":
    sys.exit(main())
