#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import enable_mutants  # noqa: E402
import gate_activity  # noqa: E402
import mutant_bench  # noqa: E402

ROOT = mutant_bench.ROOT
TOP = mutant_bench.TOP
PROBE = ROOT / "tb" / "reset_value_probe.sv"
RUNS = ["test=reset_core", "test=reset_tx", "test=reset_rx", "test=reset_readback"]

# GATED REGISTERS
# The registers behind each clock gate that the lane gained in releases 1.3 and 1.5. Every one of them resets to zero,
# and must hold zero in every cycle of its module's reset, in every reset run. A {name} in the pattern
# matches a generate index, and {expression} in a register's name is worked out from it.
LANE = "u_lane{lane:[0-3]}"
REGISTERS = [
    (LANE + ".u_frame_decision.u_registers.g_event[{event}].u_gate", ["event_count[{event}]"]),
    (LANE + ".u_frame_decision.g_matcher[{match}].u_matcher.u_count_gate", ["hit_count"]),
    (LANE + ".u_fcs_check.u_input_gate", ["input_first", "input_last", "input_bytes", "input_data", "input_tag"]),
    (LANE + ".u_fcs_check.u_check_gate", ["check_state", "check_bytes", "check_tag"]),
    (LANE + ".u_fcs_check.u_word_gate", ["word_first", "word_last", "word_bytes", "word_part", "word_tag"]),
    (LANE + ".u_fcs_generator.u_word_gate",
     ["word_first", "word_last", "word_short", "word_quads", "word_invert", "word_part", "word_partial"]),
    (LANE + ".u_fcs_generator.u_fcs_gate", ["out_fcs"]),
    (LANE + ".u_frame_decoder.u_start_gate", ["frame_time_valid", "start_time"]),
    (LANE + ".u_frame_decoder.u_zero_gate", ["zero_last", "zero_data", "zero_bytes", "zero_tag"]),
    (LANE + ".u_frame_decoder.u_delayed_gate",
     ["delayed_data", "delayed_first", "delayed_last", "delayed_bytes", "delayed_tag"]),
    (LANE + ".u_frame_decision.u_word_gate", ["word_index", "word_data", "word_bytes", "word_cfg"]),
    (LANE + ".u_frame_editor.u_length_gate", ["template_length"]),
]
RESET_VALUE = "1024'd0"
BASE = "c41b4f0"


def fail(message):
    sys.exit(f"reset_readback: {message}")


# PROBES
def match_registers(gates, base_gates):
    rows = [(gate_activity.pattern_regex(pattern), pattern, names) for pattern, names in REGISTERS]
    probes, problems, used = [], [], set()
    for path, scope, gate in gates:
        hits = [(row, found) for row in rows if (found := row[0].match(gate))]
        if not hits:
            if gate not in base_gates:
                problems.append(f"FAIL reset_readback {gate}: new since {BASE}, and no row of registers")
            continue
        (_, pattern, names), found = hits[0]
        used.add(pattern)
        for name in names:
            register = gate_activity.indexed(name, found.groupdict())
            probes.append((f"{gate}:{register}", f"{scope}.clk", f"{scope}.rst_n", f"{scope}.{register}"))
    for pattern, names in REGISTERS:
        if pattern not in used:
            problems.append(f"FAIL reset_readback {pattern}: row of registers names no gate")
    return probes, problems


def write_probes(path, probes):
    lines = []
    for number, (name, clock, reset, register) in enumerate(probes):
        lines += [f"bind {TOP} reset_value_probe #(.NAME(\"{name}\")) u_reset_value_{number} (",
                  f"  .clk         ({clock}),", f"  .rst_n       ({reset}),", f"  .value       ({register}),",
                  f"  .reset_value ({RESET_VALUE})", ");", ""]
    path.write_text("\n".join(lines))


# RESULTS
def read_values(log):
    values = {}
    for line in log.read_text(errors="replace").splitlines():
        found = re.fullmatch(r"RESET VALUE (\S+) resets (\d+) from_other (\d+) cycles (\d+) wrong (\d+)", line.strip())
        if found:
            values[found.group(1)] = [int(number) for number in found.groups()[1:]]
    return values


def main():
    parser = argparse.ArgumentParser(description="The lane's gated registers through a reset of each domain.")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL to check")
    parser.add_argument("--replace", nargs="*", default=[], help="files that stand in for RTL files of their name")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "reset_readback"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--limit", type=float, default=120.0, help="wall seconds before a run counts as hung")
    arguments = parser.parse_args()
    rtl = Path(arguments.rtl).resolve()
    work = Path(arguments.work).resolve()

    # SOURCES
    files, _ = mutant_bench.read_level(TOP)
    if work.exists():
        shutil.rmtree(work)
    (work / "rtl").mkdir(parents=True)
    for file in files:
        shutil.copy(rtl / Path(file).name, work / file)
    for path in arguments.replace:
        if not (work / "rtl" / Path(path).name).exists():
            fail(f"no RTL file to replace by {path}")
        shutil.copy(path, work / "rtl" / Path(path).name)
    missing = [run for run in RUNS if not (ROOT / "tests" / "cases" / f"{run.split('=')[1]}.hex").exists()]
    if missing:
        fail(f"no run file for {', '.join(missing)}")

    gates = gate_activity.discover([work / file for file in files], work)
    base_rtl = enable_mutants.base_rtl(BASE, work / "base")
    base = gate_activity.discover([base_rtl / Path(file).name for file in files], work / "base")
    probes, problems = match_registers(gates, {gate for _, _, gate in base})
    write_probes(work / "reset_probes.sv", probes)
    print(f"read {len(gates)} clock gates from {rtl}" + (f", with {' '.join(arguments.replace)} in place" if
                                                         arguments.replace else "")
          + f", {len(probes)} gated registers of the lanes' new gates probed")

    # RUNS
    binary = mutant_bench.build(work, files, [PROBE, work / "reset_probes.sv"])
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda entry: mutant_bench.run(binary, work, f"+{entry}", arguments.limit), RUNS))

    failures = list(problems)
    totals = {}
    for name, verdict, seconds, count, first in results:
        values = read_values(work / f"{name}.log")
        wrong = {probe: numbers for probe, numbers in values.items() if numbers[3]}
        missing = [probe for probe, *_ in probes if probe not in values]
        print(f"run {name:20s} bench {verdict:5s} {count:4d} BENCH FAIL  {seconds:5.1f} s  "
              f"registers {len(values)}, wrong in reset {len(wrong)}")
        if verdict != "pass":
            failures.append(f"FAIL reset_readback bench {name}: {verdict} {first}".rstrip())
        if missing:
            failures.append(f"FAIL reset_readback bench {name}: no result for {len(missing)} registers, "
                            f"first {missing[0]}")
        for probe, (resets, from_other, cycles, wrong_cycles) in sorted(wrong.items()):
            failures.append(f"FAIL reset_readback {probe}: {name} holds another value in {wrong_cycles} of {cycles} "
                            f"reset cycles")
        for probe, numbers in values.items():
            total = totals.setdefault(probe, [0, 0, 0])
            total[0] += numbers[1]
            total[1] += numbers[2]
            total[2] += numbers[3]

    # Registers that no later reset found away from their reset value were not shown to be cleared.
    unshown = {}
    for probe, (from_other, _, _) in sorted(totals.items(), key=lambda item: gate_activity.natural(item[0])):
        if from_other == 0:
            lane = re.match(r"u_lane(\d)\.", probe)
            unshown.setdefault(re.sub(r"^u_lane\d\.", "u_laneN.", probe), []).append(lane.group(1) if lane else "-")
    print(f"{len(totals) - sum(len(lanes) for lanes in unshown.values())} of {len(totals)} gated registers held "
          f"another value when a later reset began, and were cleared by it")
    for probe, lanes in unshown.items():
        print(f"note: {probe} held its reset value whenever a later reset began, in lanes {','.join(lanes)}")
    for line in failures:
        print(line)
    if failures:
        print(f"FAIL reset_readback: {len(failures)} FAIL lines")
        return 1
    print(f"PASS reset_readback: {len(probes)} registers over {len(RUNS)} runs, every run passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
