#!/usr/bin/env python3
import argparse
import json
import re
import resource
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    sys.exit(f"induct_mutant: {message}")


def sources(mutated, extras, sram_model):
    with open(ROOT / "design.json") as handle:
        files = [mutated / Path(file).name for file in json.load(handle)["files"]]
    files += [ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_R.v", ROOT / sram_model]
    for extra in extras:
        files.append(ROOT / extra)
        if (mutated / Path(extra).name).exists():
            files.append(mutated / f"{Path(extra).stem}_copy.sv")
            shutil.copy(mutated / Path(extra).name, files[-1])
    return files


def limit_memory(gigabytes):
    def apply():
        hard = resource.getrlimit(resource.RLIMIT_AS)[1]
        size = gigabytes * 1024 ** 3 if hard == resource.RLIM_INFINITY else min(hard, gigabytes * 1024 ** 3)
        resource.setrlimit(resource.RLIMIT_AS, (size, hard))
    return apply


# PREPARATION
# Both designs are flattened, and every register becomes an extra output, so the harness can state that
# the registers of the same name in both copies hold the same value, and invariants can name the rest.
def prepare(out, scope, candidate, files, memory_map, gigabytes, parameters, wires=()):
    reader = " ".join(str(path) for path in files)
    overrides = "".join(f"-G {parameter} " for parameter in parameters)
    script = [f"read_slang --top {scope} --top {candidate} {overrides}--single-unit --ignore-timing --ignore-assertions "
              f"-I {ROOT / 'rtl'} {reader}",
              "setattr -mod -unset top", "hierarchy", "proc", "flatten"]
    script += [f"expose {candidate}/w:{wire}" for wire in wires]
    if memory_map:
        script.append("memory_map")
    script += ["opt_clean", f"expose -dff {scope} {candidate}",
               f"write_rtlil {out / 'prepared.il'}", f"write_json {out / 'prepared.json'}"]
    (out / "prepare.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(out / "prepare.log"), "-s", str(out / "prepare.ys")],
                            capture_output=True, text=True, preexec_fn=limit_memory(gigabytes))
    if result.returncode != 0:
        fail(f"preparation failed, see {out / 'prepare.log'}\n{result.stderr[-2000:]}")
    with open(out / "prepared.json") as handle:
        modules = json.load(handle)["modules"]
    if scope not in modules or candidate not in modules:
        fail(f"{scope} or {candidate} missing after preparation")
    return modules[scope]["ports"], modules[candidate]["ports"]


# HARNESS
# An input that only one design has (a new scan enable) is driven in that design alone, and should be held.
# An output that only the candidate has is left open. An exposed wire of the candidate is named like one of
# its registers, so that an assumption can constrain it.
def harness(scope, candidate, ports, mutant_ports, original, mutant_original, clock, reset, reset_cycles, multiclock,
            holds, differ, invariants, compare_when, new_outputs=(), assumptions=()):
    registers = {"gold": [name for name in ports if name not in original],
                 "mutant": [name for name in mutant_ports if name not in mutant_original]}
    shared = [name for name in registers["gold"] if name in registers["mutant"]]
    design_ports = {"gold": ports, "mutant": mutant_ports}
    outputs = [name for name in original if ports[name]["direction"] == "output"]
    mutant_outputs = [name for name in mutant_original if mutant_ports[name]["direction"] == "output"]
    for name in new_outputs:
        if name not in mutant_outputs or name in outputs:
            fail(f"{name} is not an output of {candidate} alone")
    mutant_outputs = [name for name in mutant_outputs if name not in new_outputs]
    if set(outputs) != set(mutant_outputs):
        fail(f"outputs not in both designs: {sorted(set(outputs) ^ set(mutant_outputs))[:5]}")
    inputs = [name for name in original if ports[name]["direction"] == "input"]
    inputs += [name for name in mutant_original if mutant_ports[name]["direction"] == "input" and name not in inputs]
    for name in inputs + outputs:
        if name in ports and name in mutant_ports and len(ports[name]["bits"]) != len(mutant_ports[name]["bits"]):
            fail(f"port {name} has different widths")
    for name, _ in holds:
        if name not in inputs:
            fail(f"no input {name} to hold")

    def width(name):
        return len((ports if name in ports else mutant_ports)[name]["bits"])

    def wire(name, suffix):
        return f"{suffix}{registers[suffix].index(name)}_state"

    lines = ["module induct_miter ("]
    lines.append(",\n".join(f"  input logic [{width(name) - 1}:0] {name}" for name in inputs
                            if not multiclock or name != clock))
    lines.append(");")
    if multiclock:
        lines += [f"  reg {clock} = 1'b0;", f"  always @($global_clock) {clock} <= !{clock};"]
    for name in outputs:
        lines.append(f"  logic [{width(name) - 1}:0] {name}_gold, {name}_mutant;")
    for suffix in ("gold", "mutant"):
        for name in registers[suffix]:
            lines.append(f"  logic [{len(design_ports[suffix][name]['bits']) - 1}:0] {wire(name, suffix)};  // {name}")

    def escaped(name):
        return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "

    for design, suffix in ((scope, "gold"), (candidate, "mutant")):
        connections = [f"    .{name} ({name})" for name in inputs if name in design_ports[suffix]]
        connections += [f"    .{name} ({name}_{suffix})" for name in outputs]
        connections += [f"    .{escaped(name)}({wire(name, suffix)})" for name in registers[suffix]]
        lines.append(f"  {design} u_{suffix} (\n" + ",\n".join(connections) + "\n  );")

    lines += ["  reg [7:0] cycles = 8'd0;",
              f"  always @(posedge {clock}) if (cycles != 8'hFF) cycles <= cycles + 8'd1;"]
    for name in reset:
        if name not in inputs:
            fail(f"no input {name} to reset")
        lines.append(f"  always @* if (cycles < 8'd{reset_cycles}) assume (!{name});")
    for name, value in holds:
        lines.append(f"  always @* assume ({name} == {value});")

    # outputs after the reset, as in the bounded check, some only where their readers use them, a slice
    # (name[msb:lsb]) of a bus under a condition of its own
    conditions = {}
    for pair in compare_when:
        key, condition = pair.split("=", 1)
        match = re.fullmatch(r"(\w+)(?:\[(\d+):(\d+)\])?", key)
        if not match or match.group(1) not in outputs:
            fail(f"no output {key} to compare")
        conditions.setdefault(match.group(1), []).append((match.group(2), match.group(3), condition))
    for name in outputs:
        after = f"(cycles > 8'd{reset_cycles})"
        if name not in conditions:
            lines.append(f"  always @* if ({after}) assert ({name}_gold == {name}_mutant);")
            continue
        covered = set()
        for msb, lsb, condition in conditions[name]:
            msb, lsb = (int(msb), int(lsb)) if msb else (width(name) - 1, 0)
            covered |= set(range(lsb, msb + 1))
            condition = re.sub(r"\b(\w+)\b", lambda match: f"{match.group(1)}_gold" if match.group(1) in outputs
                               else match.group(1), condition)
            lines.append(f"  always @* if ({after} && ({condition})) "
                         f"assert ({name}_gold[{msb}:{lsb}] == {name}_mutant[{msb}:{lsb}]);")
        if covered != set(range(width(name))):
            fail(f"bits of {name} are not compared under any condition")

    # paired registers in every step, the strengthening that makes the outputs inductive
    paired = 0
    for name in shared:
        if any(re.fullmatch(pattern, name) for pattern in differ):
            continue
        lines.append(f"  always @* assert ({wire(name, 'gold')} == {wire(name, 'mutant')});")
        paired += 1

    def substitute(match):
        if match.group(2) not in registers[match.group(1)]:
            fail(f"no register {match.group(2)} in the {match.group(1)} design to use in an invariant")
        return wire(match.group(2), match.group(1))

    for invariant in invariants:
        expression = re.sub(r"\{(gold|mutant):([^}]+)\}", substitute, invariant)
        lines.append(f"  always @* assert ({expression});")
    for assumption in assumptions:
        expression = re.sub(r"\{(gold|mutant):([^}]+)\}", substitute, assumption)
        lines.append(f"  always @* assume ({expression});")
    lines.append("endmodule")
    alone = len(registers["gold"]) + len(registers["mutant"]) - 2 * len(shared)
    return "\n".join(lines) + "\n", len(shared), paired, alone


# ENGINES
def run_sby(out, name, mode, depth, multiclock, wall, gigabytes, jobs):
    (out / f"{name}.sby").write_text(
        f"[options]\nmode {mode}\ndepth {depth}\n"
        f"multiclock {'on' if multiclock else 'off'}\n"
        f"timeout {wall}\n\n"
        "[engines]\nsmtbmc yices\n\n"
        "[script]\n"
        "read_rtlil prepared.il\n"
        "read_verilog -formal -sv miter.sv\n"
        "hierarchy -top induct_miter\n"
        "proc\nflatten\nopt_clean\n"
        # Both designs power up with every register at 0, so that memories without a reset start alike.
        "setundef -undriven -init -zero\n\n"
        f"[files]\n{out / 'prepared.il'}\n{out / 'miter.sv'}\n"
    )
    try:
        result = subprocess.run(["sby", "-j", str(jobs), "-f", f"{name}.sby"], cwd=out, capture_output=True, text=True,
                                timeout=wall + 120, preexec_fn=limit_memory(gigabytes))
        log = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        log = (expired.stdout or b"").decode() + "\nwall budget used up\n"
    (out / ("sby.log" if name == "induct" else f"{name}.log")).write_text(log)
    status_file = out / name / "status"
    return status_file.read_text().split()[0] if status_file.exists() else "ERROR"


# An induction step that fails says only that the assertions are too weak to carry the proof. A longer
# bounded search then tells a real difference (FAIL) from a proof that needs more (UNKNOWN).
def k_induction(out, depth, multiclock, wall, gigabytes, jobs, search):
    status = run_sby(out, "induct", "prove", depth, multiclock, wall, gigabytes, jobs)
    if status in ("PASS", "FAIL") or search <= depth:
        return status
    return "FAIL" if run_sby(out, "search", "bmc", search, multiclock, wall, gigabytes, 1) == "FAIL" else status


# ABC's dprove finds the registers that stay equal by itself, which settles wide XOR logic such as the CRC,
# and wide storage, far faster than the SMT solver does. With two edges a cycle every register and latch is
# first rewritten onto the solver's step, as sby does for multiclock.
def signal_correspondence(out, multiclock, wall, gigabytes):
    script = ("read_rtlil prepared.il; read_verilog -formal -sv miter.sv; hierarchy -top induct_miter; proc; flatten; "
              f"opt_clean; setundef -undriven -init -zero; {'clk2fflogic; ' if multiclock else ''}"
              "chformal -lower; async2sync; dffunmap; techmap; opt -fast; "
              "dffunmap; abc -g AND; opt_clean; write_aiger -zinit miter.aig")
    result = subprocess.run(["yosys", "-q", "-l", str(out / "aiger.log"), "-p", script], cwd=out, capture_output=True,
                            text=True, preexec_fn=limit_memory(gigabytes))
    if result.returncode != 0:
        return "ERROR"
    try:
        result = subprocess.run(["yosys-abc", "-c", "read_aiger miter.aig; print_stats; fold; dprove -v"], cwd=out,
                                capture_output=True, text=True, timeout=wall, preexec_fn=limit_memory(gigabytes))
        log = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        log = (expired.stdout or b"").decode() + "\nwall budget used up\n"
    (out / "abc.log").write_text(log)
    if "Networks are equivalent" in log:
        return "PASS"
    if "networks are not equivalent" in log.lower():
        return "FAIL"
    return "UNKNOWN"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("scope", help="module or wrapper compared at its ports")
    parser.add_argument("mutated", help="mutated copy of rtl/ from mutant_bench.py --apply-only")
    parser.add_argument("depth", type=int, help="solver steps of the induction")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="rst_n",
                        help="held low after power-up, then free (comma separated for several, empty for none)")
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--multiclock", action="store_true")
    parser.add_argument("--parameter", action="append", default=[],
                        help="NAME=VALUE, a parameter of both designs as an instance in the level has it")
    parser.add_argument("--memory-map", action="store_true", help="memories become registers and are paired")
    parser.add_argument("--hold", nargs="*", default=[], help="inputs held, as name=value")
    parser.add_argument("--differ", nargs="*", default=[], help="registers left unpaired (regular expressions)")
    parser.add_argument("--invariant", action="append", default=[],
                        help="further assertion, registers written {gold:NAME} or {mutant:NAME}")
    parser.add_argument("--assume", action="append", default=[],
                        help="a constraint in every step, written as an invariant")
    parser.add_argument("--expose", nargs="*", default=[],
                        help="wires of the candidate that an assumption names, as {mutant:NAME}")
    parser.add_argument("--new-output", nargs="*", default=[], help="outputs of the candidate alone, left open")
    parser.add_argument("--candidate", help="module compared with the scope (default SCOPE_mutant)")
    parser.add_argument("--compare-when", nargs="*", default=[],
                        help="output or output slice compared only under a condition on the original's outputs, "
                             "as name=condition or name[msb:lsb]=condition")
    parser.add_argument("--extra", nargs="*", default=[], help="further sources, such as a wrapper or a model")
    parser.add_argument("--sram-model", default="tb/models/fakeram_256x64.v", help="model of the SRAM macro")
    parser.add_argument("--dprove", action="store_true", help="ABC's dprove in place of k-induction")
    parser.add_argument("--wall", type=int, default=1500, help="seconds")
    parser.add_argument("--memory", type=int, default=8, help="gigabytes of address space for each tool")
    parser.add_argument("--jobs", type=int, default=2, help="solver processes of the k-induction")
    parser.add_argument("--search", type=int, default=0,
                        help="solver steps of a bounded search for a difference when the induction fails")
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    mutated = Path(arguments.mutated).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    files = sources(mutated, arguments.extra, arguments.sram_model)
    text = "\n".join(path.read_text() for path in files)
    candidate = arguments.candidate or f"{arguments.scope}_mutant"
    if not re.search(rf"^module {candidate}\b", text, re.M):
        fail(f"no module {candidate} in the sources")

    def port_names(module):
        header = re.search(rf"^module {module}\b.*?\((.*?)\);", text, re.M | re.S)
        return re.findall(r"^\s*(?:input|output)\s+logic\s*(?:\[[^\]]*\]\s*)*(\w+)", header.group(1), re.M)

    original = port_names(arguments.scope)
    mutant_original = port_names(candidate)

    start = time.time()
    ports, mutant_ports = prepare(out, arguments.scope, candidate, files, arguments.memory_map, arguments.memory,
                                  arguments.parameter, arguments.expose)
    miter, exposed, paired, alone = harness(arguments.scope, candidate, ports, mutant_ports, original, mutant_original,
                                            arguments.clock, [name for name in arguments.reset.split(",") if name],
                                            arguments.reset_cycles,
                                            arguments.multiclock, [hold.split("=") for hold in arguments.hold],
                                            arguments.differ, arguments.invariant, arguments.compare_when,
                                            arguments.new_output, arguments.assume)
    (out / "miter.sv").write_text(miter)
    print(f"induct: {exposed} registers in both, {paired} paired, {alone} in one design only, "
          f"{len(arguments.invariant)} invariants, {len(arguments.assume)} assumptions")

    if arguments.dprove:
        status = signal_correspondence(out, arguments.multiclock, arguments.wall, arguments.memory)
    else:
        status = k_induction(out, arguments.depth, arguments.multiclock, arguments.wall, arguments.memory,
                             arguments.jobs, arguments.search)
    print(f"induct: {arguments.scope}, {'dprove' if arguments.dprove else f'depth {arguments.depth}'}, {status} "
          f"after {time.time() - start:.0f} s")
    sys.exit(0 if status == "PASS" else 1)


if __name__ == "__main__":
    main()
