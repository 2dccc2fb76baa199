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
TOP_RELEASE = "476427b"   # release 1.1, before the top's clock gates
LANE_RELEASE = "c41b4f0"  # release 1.2, whose lane is that of 1.1
HELD = {"scan_en": 0, "test_enable": 0}
SEARCH = 40  # half cycles of the bounded search after an induction step that fails


# PROOFS
# Every module of the top's own RTL that may change has a proof against its release copy. Gated registers
# need the clock on both edges, so every proof runs with --multiclock, and depths count half cycles.
# "shared" modules take their release copy in both designs, so the proof covers the scope's own logic.
# "changes" holds the options that a module of the scope needs once its RTL differs from the release.
# A module of the lane whose file differs from the lane's release gets a proof too, with DEFAULT where no
# entry is written, and with the parameters that its instances in the lane have.
def entries(gold, mutant, count, width):
    return [f"{{gold:{gold}}}[{width * index + width - 1}:{width * index}] == {{mutant:{mutant.format(index)}}}"
            for index in range(count)]


def slices(name, count, width, condition):
    return [f"{name}[{width * index + width - 1}:{width * index}]={condition.format(index)}" for index in range(count)]


# The return stages of the decoder: tag and address of stage s and source i agree while the stage is valid.
def return_stages():
    return [f"!{{gold:return_valid}}[{4 * stage + source}] || "
            f"({{gold:return_tag}}[{20 * stage + 5 * source + 4}:{20 * stage + 5 * source}] == "
            f"{{mutant:g_return[{source}].g_stage[{stage}].tag}} && "
            f"{{gold:return_address}}[{64 * stage + 16 * source + 15}:{64 * stage + 16 * source}] == "
            f"{{mutant:g_return[{source}].g_stage[{stage}].address}})"
            for stage in range(4) for source in range(4)]


READ_QUEUE = entries("entry", "g_entry[{}].stored", 16, 21)

PROOFS = {
    "sram_256x64": {"depth": 4, "reset": "", "sram_model": "tb/proofs/fakeram_access.v"},
    "config_read_queue": {"depth": 6, "changes": {"config_read_queue": {"invariants": READ_QUEUE}}},
    "config_write_queue": {"depth": 6},
    "template_arbiter": {
        "depth": 6,
        "changes": {"template_arbiter": {
            "invariants": entries("hold_address", "g_hold[{}].address", 2, 8)
            + entries("hold_data", "g_hold[{}].data", 2, 64)}},
    },
    "config_parser": {
        "depth": 6,
        "changes": {
            "config_read_queue": {"invariants": [re.sub(r"\{(gold|mutant):", r"{\1:u_read_queue.", invariant)
                                                 for invariant in READ_QUEUE]},
            "config_parser": {
                "differ": ["word_data"],
                "invariants": ["!{gold:word_valid} || {gold:word_data} == {mutant:word_data}"],
                "compare_when": ["template_address=template_valid", "template_data=template_valid",
                                 "template_length=template_end"]},
        },
    },
    # About 1,400 s on a loaded machine, so the decoder gets more than the common budget.
    "config_decoder": {
        "depth": 4,
        "wall": 2400,
        "shared": ["config_parser"],
        "changes": {"config_decoder": {
            "differ": ["top_write_address", "top_write_data"],
            "invariants": ["!{gold:top_write} || ({gold:top_write_address} == {mutant:top_write_address} && "
                           "{gold:top_write_data} == {mutant:top_write_data})"]
            + entries("accepted_count", "g_count[{}].accepted", 4, 32)
            + entries("rejected_count", "g_count[{}].rejected", 4, 32)
            + entries("refused_count", "g_count[{}].refused", 4, 32) + return_stages(),
            "compare_when": slices("reg_addr", 4, 12, "reg_rd_en[{0}] || reg_wr_en[{0}]")
            + slices("reg_wr_data", 4, 32, "reg_rd_en[{0}] || reg_wr_en[{0}]")
            + slices("cfg_rd_tag", 4, 5, "cfg_rd_valid[{0}]") + slices("cfg_rd_data", 4, 32, "cfg_rd_valid[{0}]")
            + ["time_write_data=time_lo_write || time_hi_write"]}},
    },
}

# The CRC's XOR trees stall the SMT solver's induction step, and dprove settles them.
PROOFS.update({
    "fcs_check": {"engine": "dprove"},
    "fcs_generator": {"engine": "dprove"},
})

# Release 1.4 clears a stage's count when its threshold is written. Without such writes the three modules
# must equal their reference: the sequencer's new input held at 0, the register bank's new output left open,
# and in the decision block the decode between the two assumed 0.
PROOFS.update({
    "trigger_sequencer": {"depth": 6, "changes": {"trigger_sequencer": {"hold": ["threshold_write=0"]}}},
    "lane_registers": {"depth": 6, "changes": {"lane_registers": {"new_outputs": ["threshold_write"]}}},
    "frame_decision": {"depth": 6, "changes": {"frame_decision": {
        "expose": ["threshold_write"], "assume": ["{mutant:threshold_write} == 4'd0"]}}},
})
DEFAULT = {"depth": 6}
LANE_TOP = "jam_lane"

# The top's own change is wiring, so its text is compared with the release instead: every added line must
# connect a held scan input or declare one, and no other line may change. A changed lane module without a
# written proof is compared in the same way first, and proved when its text has other changes.
WIRING = {"zaratite_jam"}

# FAILING CASES
# A one-line edit of the working tree's RTL, proved against the release with the options of its scope.
CASES = {
    "read-queue-reset": {
        "scope": "config_read_queue",
        "file": "config_read_queue",
        "old": "      .enable      ((push & (tail[3:0] == index)) | ~rst_n),\n",
        "new": "      .enable      (push & (tail[3:0] == index)),\n",
    },
    "sram-gate-write": {
        "scope": "sram_256x64",
        "file": "sram_256x64",
        "old": "    .enable      (ce),\n",
        "new": "    .enable      (we),\n",
    },
    "lane-counter-reset": {
        "scope": "lane_registers",
        "file": "lane_registers",
        "old": "      .enable      (event_pulse[i] | ~rst_n),\n",
        "new": "      .enable      (event_pulse[i]),\n",
    },
    "write-queue-reset": {
        "scope": "config_parser",
        "file": "config_write_queue",
        "old": "      .enable      ((push & (tail[3:0] == index)) | ~rst_n),\n",
        "new": "      .enable      (push & (tail[3:0] == index)),\n",
    },
    # the threshold write let free, so that the count clears
    "threshold-write-free": {"scope": "trigger_sequencer", "free": "threshold_write"},
    "threshold-decode-free": {"scope": "frame_decision", "free": "threshold_write"},
    # the decision block's assumption must still let a real difference fail
    "decision-counter-reset": {
        "scope": "frame_decision",
        "file": "lane_registers",
        "old": "      .enable      (event_pulse[i] | ~rst_n),\n",
        "new": "      .enable      (event_pulse[i]),\n",
    },
}


def fail(message):
    sys.exit(f"prove_changed: {message}")


# A module named with --base-module is read from the base commit instead of the working tree, for a module
# whose function changed since the release, so that the clock gates of its base text are still proved.
BASE_COMMIT = None
BASE_MODULES = set()
BASE_TEXTS = {}


def source_text(name):
    if name not in BASE_MODULES:
        return (ROOT / "rtl" / f"{name}.sv").read_text()
    if name not in BASE_TEXTS:
        result = subprocess.run(["git", "-C", str(ROOT), "show", f"{BASE_COMMIT}:rtl/{name}.sv"], capture_output=True,
                                text=True)
        if result.returncode != 0:
            fail(f"rtl/{name}.sv of {BASE_COMMIT} cannot be read: {result.stderr.strip()}")
        BASE_TEXTS[name] = result.stdout
    return BASE_TEXTS[name]


# SOURCES
def design_files():
    with open(ROOT / "design.json") as handle:
        return [Path(file) for file in json.load(handle)["files"]]


def lane_modules():
    with open(ROOT / "designs" / f"{LANE_TOP}.json") as handle:
        return {Path(file).stem for file in json.load(handle)["files"]}


def release_of(name):
    return LANE_RELEASE if name in lane_modules() else TOP_RELEASE


def release_text(name, commit=None):
    commit = commit or release_of(name)
    result = subprocess.run(["git", "-C", str(ROOT), "show", f"{commit}:rtl/{name}.sv"], capture_output=True, text=True)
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
        if release_text(path.stem) != source_text(path.stem):
            names.append(path.stem)
    return names


# PARAMETERS IN THE LANE
# Each instance's parameter overrides, followed down from the lane, whose own parameters keep their
# defaults since the top sets none. Values are worked out as integers from literals, other parameters,
# localparams, arithmetic and $clog2.
def value_of(expression, values):
    text = re.sub(r"//.*", "", expression).strip()
    text = re.sub(r"\d*'[sS]?([dDhHbBoO])([0-9a-fA-F_]+)", lambda found: str(int(found.group(2).replace("_", ""),
                  {"d": 10, "h": 16, "b": 2, "o": 8}[found.group(1).lower()])), text)
    text = text.replace("$clog2", "clog2")
    for name in set(re.findall(r"\b[A-Za-z_]\w*\b", text)) - {"clog2"}:
        if name not in values:
            return None
        text = re.sub(rf"\b{name}\b", str(values[name]), text)
    if not re.fullmatch(r"(?:[\d\s+\-*/()<>]|clog2)*", text):
        return None
    try:
        return int(eval(text.replace("/", "//"), {"__builtins__": {}}, {"clog2": lambda x: max(0, (x - 1).bit_length())}))
    except (SyntaxError, ZeroDivisionError, TypeError):
        return None


def parameter_values(text, given):
    values = {}
    for kind, name, expression in re.findall(r"\b(parameter|localparam)\s+(?:int\s+|integer\s+|logic\s+)?(?:\[[^\]]*\]\s*)?"
                                             r"(\w+)\s*=\s*([^,;\n]+)", re.sub(r"//.*", "", text)):
        if kind == "parameter" and name in given:
            values[name] = given[name]
            continue
        value = value_of(expression, values)
        if value is not None:
            values[name] = value
    return values


def instantiations(text, known):
    text = re.sub(r"//.*", "", text)
    for found in re.finditer(r"^\s*(\w+)\s*(#\s*\(|\w+\s*\()", text, re.M):
        if found.group(1) not in known:
            continue
        if not found.group(2).startswith("#"):
            yield found.group(1), {}
            continue
        depth, position = 1, found.end()
        while depth and position < len(text):
            depth += {"(": 1, ")": -1}.get(text[position], 0)
            position += 1
        yield found.group(1), dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", text[found.end():position - 1]))


def lane_parameters(name):
    known = {path.stem for path in design_files()}
    sets = []

    def walk(module, given):
        text = source_text(module)
        if module == name:
            if given not in sets:
                sets.append(given)
            return
        values = parameter_values(text, given)
        for child, overrides in instantiations(text, known):
            passed = {}
            for parameter, expression in overrides.items():
                passed[parameter] = value_of(expression, values)
                if passed[parameter] is None:
                    fail(f"parameter {parameter} of {child} in {module} is {expression.strip()}, which is not worked out")
            walk(child, passed)

    walk(LANE_TOP, {})
    return sets


# WIRING CHECK
def wiring(name):
    start = time.time()
    release = [re.sub(r"\s+", "", line) for line in release_text(name).splitlines()]
    current = [re.sub(r"\s+", "", line) for line in source_text(name).splitlines()]
    connections = {f".{port}(scan_en)" for port in HELD} | {f"inputlogic{port}" for port in HELD}
    added = 0
    for kind, _, _, first, last in difflib.SequenceMatcher(None, release, current, autojunk=False).get_opcodes():
        if kind == "equal":
            continue
        if kind != "insert" or any(line.rstrip(",") not in connections for line in current[first:last]):
            return "UNKNOWN", (f"text compare against {release_of(name)}, changes beyond scan input connections at "
                               f"line {first + 1}, not proved")
        added += last - first
    return "PASS", (f"text compare against {release_of(name)}, {time.time() - start:.0f} s, {added} scan input "
                    f"connections added and nothing else")


# ONE PROOF
def prove(scope, out, edit=None, jobs=2, wall=1500, memory=8, parameters=None):
    start = time.time()
    recipe = PROOFS.get(scope) or DEFAULT
    known = [path.stem for path in design_files()]
    shared = recipe.get("shared", [])
    commit = release_of(scope)
    release_names = subtree(scope, lambda name: release_text(name, commit), known)
    if out.exists():
        shutil.rmtree(out)
    rtl = out / "rtl"
    rtl.mkdir(parents=True)

    # working tree, with the shared modules' release copies
    for path in design_files():
        if path.parent.name == "rtl":
            (rtl / path.name).write_text(source_text(path.stem))
        else:
            shutil.copy(ROOT / path, rtl / path.name)
    if edit and "file" in edit:
        target = rtl / f"{edit['file']}.sv"
        text = target.read_text()
        if text.count(edit["old"]) != 1:
            return "UNKNOWN", f"the edit matches {text.count(edit['old'])} times in {edit['file']}, not once"
        target.write_text(text.replace(edit["old"], edit["new"]))
    scope_text = (rtl / f"{scope}.sv").read_text()
    (rtl / f"{scope}.sv").write_text(renamed(scope_text, shared, "_release"))
    (out / "release.sv").write_text("\n".join(renamed(release_text(name, commit), release_names, "_release")
                                              for name in release_names))

    # options, with those of every changed module below the scope
    dprove = recipe.get("engine") == "dprove"
    header = re.search(rf"^module {scope}\b.*?\);", scope_text, re.M | re.S).group(0)
    resets = [name for name in re.findall(r"input\s+logic\s+(\w+)", header) if re.fullmatch(r"\w*rst_n\w*", name)]
    options = [str(recipe.get("depth", 0)), "--multiclock", "--reset", recipe.get("reset", ",".join(resets)),
               "--candidate", scope, "--extra", str(out / "release.sv"), "--wall", str(wall),
               "--memory", str(memory), "--jobs", str(jobs), "--search", str(SEARCH)]
    if recipe.get("memory_map"):
        options.append("--memory-map")
    if recipe.get("sram_model"):
        options += ["--sram-model", recipe["sram_model"]]
    if dprove:
        options.append("--dprove")
    for name, value in sorted((parameters or {}).items()):
        options += ["--parameter", f"{name}={value}"]
    headers = release_text(scope, commit) + scope_text
    holds = [f"{name}={value}" for name, value in HELD.items() if re.search(rf"input\s+logic\s+{name}\b", headers)]
    below = subtree(scope, source_text, known, shared)
    differ, invariants, compare, new_holds, new_outputs, exposed, assumptions = [], [], [], [], [], [], []
    for name in below:
        if release_text(name, commit) != source_text(name):
            extra = recipe.get("changes", {}).get(name, {})
            differ += extra.get("differ", [])
            invariants += extra.get("invariants", [])
            compare += extra.get("compare_when", [])
            new_holds += extra.get("hold", [])
            new_outputs += extra.get("new_outputs", [])
            exposed += extra.get("expose", [])
            assumptions += extra.get("assume", [])

    # a failing case lets a held or assumed signal free
    free = (edit or {}).get("free")
    if free:
        kept = [hold for hold in new_holds if hold.split("=")[0] != free]
        kept_assumptions = [assumption for assumption in assumptions if f":{free}}}" not in assumption]
        if len(kept) == len(new_holds) and len(kept_assumptions) == len(assumptions):
            return "UNKNOWN", f"nothing holds {free} in the proof of {scope}, so it cannot be let free"
        new_holds, assumptions = kept, kept_assumptions
    holds += new_holds
    if holds:
        options += ["--hold"] + holds
    if new_outputs:
        options += ["--new-output"] + new_outputs
    if exposed:
        options += ["--expose"] + exposed
    for assumption in assumptions:
        options += ["--assume", assumption]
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
    verdict = re.search(r"^induct: \S+, (?:depth \d+|dprove), (\w+) after", result.stdout, re.M)
    note = f"{'dprove' if dprove else 'k-induction depth ' + str(recipe['depth'])} against {commit}, {seconds:.0f} s"
    if parameters:
        note += ", " + " ".join(f"{name}={value}" for name, value in sorted(parameters.items()))
    if summary:
        note += f", {summary.group(1)} paired, {summary.group(2)} unpaired, {summary.group(3)} invariants"
    if not verdict:
        return "UNKNOWN", f"{note}, no verdict: {(result.stderr.strip().splitlines() or ['?'])[-1]}"
    status = verdict.group(1)
    if status == "FAIL":
        return "FAIL", f"{note}, {'counterexample' if dprove else failed_assertion(out / 'induct')}"
    if status != "PASS":
        return "UNKNOWN", f"{note}, solver status {status}"
    return "PASS", note


# The first failed assertion of the basecase or of the bounded search, as its line of the harness.
def failed_assertion(folder):
    found = None
    for name, prefix in (("sby.log", "basecase: "), ("search.log", "")):
        log = (folder / name).read_text() if (folder / name).exists() else ""
        found = found or re.search(rf"{prefix}.*Assert failed in induct_miter: \S*miter\.sv:(\d+)", log)
    if not found:
        return "counterexample"
    text = (folder / "miter.sv").read_text()
    names = dict(re.findall(r"logic \[\d+:0\] (\w+);  // (.+)", text))
    line = text.splitlines()[int(found.group(1)) - 1].strip()
    line = re.sub(r"\b((?:gold|mutant)\d+_state)\b", lambda match: f"{{{match.group(1).split('_')[0].rstrip('0123456789')}:"
                  f"{names[match.group(1)]}}}" if match.group(1) in names else match.group(1), line)
    return f"fails on {line}"


def main():
    global LANE_RELEASE, BASE_COMMIT, BASE_MODULES
    parser = argparse.ArgumentParser(description="Proves each changed module against its release copy.")
    parser.add_argument("modules", nargs="*", help="modules to prove (default: every proof, and every changed module)")
    parser.add_argument("--case", help="a failing case, proved in place of the modules")
    parser.add_argument("--out", default="build/prove_changed")
    parser.add_argument("--parallel", type=int, default=2, help="proofs side by side")
    parser.add_argument("--jobs", type=int, default=2, help="solver processes of each proof")
    parser.add_argument("--wall", type=int, default=1500, help="seconds for each proof")
    parser.add_argument("--memory", type=int, default=8, help="gigabytes for each tool")
    parser.add_argument("--lane-release", default=LANE_RELEASE, help="commit of the lane modules' reference")
    parser.add_argument("--base-commit", help="commit from which the --base-module modules are read")
    parser.add_argument("--base-module", action="append", default=[],
                        help="a module read from the base commit instead of rtl/, one option a module")
    arguments = parser.parse_args()
    out = Path(arguments.out).resolve()
    LANE_RELEASE = arguments.lane_release
    if arguments.base_module and not arguments.base_commit:
        fail("--base-module needs --base-commit")
    BASE_COMMIT = arguments.base_commit
    BASE_MODULES = set(arguments.base_module)
    unknown = BASE_MODULES - {path.stem for path in design_files()}
    if unknown:
        fail(f"no module {', '.join(sorted(unknown))} in the design")

    lane = lane_modules()

    def proofs_of(name, folder, edit=None):
        if name not in lane:
            return [(name, name, folder, edit, None)]
        sets = lane_parameters(name) or [{}]
        if len(sets) == 1:
            return [(name, name, folder, edit, sets[0])]
        return [(f"{name} ({' '.join(f'{key}={value}' for key, value in sorted(values.items()))})", name,
                 folder.with_name(f"{folder.name}-{index}"), edit, values) for index, values in enumerate(sets)]

    if arguments.case:
        if arguments.case not in CASES:
            fail(f"no case {arguments.case}")
        case = CASES[arguments.case]
        work = proofs_of(case["scope"], out / f"case-{arguments.case}", case)[:1]
    else:
        changed = changed_modules()
        names = arguments.modules or sorted(set(PROOFS) | WIRING | set(changed))
        base = f", {' '.join(sorted(BASE_MODULES))} from {BASE_COMMIT}" if BASE_MODULES else ""
        print(f"top against {TOP_RELEASE}, lane against {LANE_RELEASE}{base}, changed since: {' '.join(changed) or 'none'}")
        work = [item for name in names for item in proofs_of(name, out / name)]

    def run(item):
        label, name, folder, edit, parameters = item
        if name in WIRING and not edit:
            return wiring(name)
        if PROOFS.get(name) is None and name not in lane:
            return "UNKNOWN", "no proof written for this module"
        if PROOFS.get(name) is None and not edit:
            status, note = wiring(name)
            if status == "PASS":
                return status, note
        wall = (PROOFS.get(name) or DEFAULT).get("wall", arguments.wall)
        return prove(name, folder, edit, arguments.jobs, wall, arguments.memory, parameters)

    statuses = []
    with ThreadPoolExecutor(max_workers=arguments.parallel) as pool:
        for (label, *_), (status, note) in zip(work, pool.map(run, work)):
            print(f"{status:<8}{label:<19} {note}", flush=True)
            statuses.append(status)
    return 0 if all(status == "PASS" for status in statuses) else 1


if __name__ == "__main__":
    sys.exit(main())
