#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mutant_bench  # noqa: E402

ROOT = mutant_bench.ROOT
TOP = mutant_bench.TOP
PROBE = ROOT / "tb" / "gate_activity_probe.sv"
ACTIVITY_RUN = "test=workload"
KINDS = ["sram", "queue", "counter", "stage", "register", "lane_entry", "lane_setting", "lane_counter", "lane_stage",
         "lane_register"]

# LOAD CONDITIONS
# One row for each clock gate of the top and of the lanes: instance pattern, kind and load condition. The
# condition is the group's load, access or valid as the release 1.1 RTL wrote it, or'ed with its reset. A
# {name} in the pattern matches the index of a generate loop ({name:regex} limits it), and {expression} in
# the condition is worked out from those indices. Names in the condition are those of the module that holds
# the gate, and braces are kept for indices, so the conditions use no concatenation.
PARSER = "u_config_decoder.g_parser[{lane}].u_parser"
DECODER = "u_config_decoder"
LANE = "u_lane{lane:[0-3]}"
LOADS = [
    # SRAMs: an access
    ("u_template_store{lane}.u_clock_gate", "sram", "ce"),
    ("u_dup_buffer{lane}.u_clock_gate", "sram", "ce"),

    # queues: a push into the entry, and a pop for the hold register's entry 0
    (PARSER + ".u_write_queue.g_entry[{entry}].u_gate", "queue", "(push & (tail[3:0] == 4'd{entry})) | ~rst_n"),
    (PARSER + ".u_read_queue.g_entry[{entry}].u_gate", "queue", "(push & (tail[3:0] == 4'd{entry})) | ~rst_n"),
    ("g_template[{lane}].u_template_arbiter.g_hold[{entry}].u_gate", "queue",
     "(hold_pop & ({entry} == 0)) | (hold_push & hold_pop & ((~hold_count[0]) == 1'b{entry}))"
     " | (hold_push & ~hold_pop & (hold_count != 2'd2) & (hold_count[0] == 1'b{entry})) | ~rst_n"),

    # counters: an increment
    (DECODER + ".g_count[{lane}].u_accepted_gate", "counter", "frame_accepted[{lane}] | ~rst_n"),
    (DECODER + ".g_count[{lane}].u_rejected_gate", "counter", "frame_rejected[{lane}] | ~rst_n"),
    (DECODER + ".g_count[{lane}].u_refused_gate", "counter", "template_rejected[{lane}] | ~rst_n"),

    # stages: the valid that is loaded with them
    (DECODER + ".g_bus[{target}].u_gate", "stage", "read_busy[{target}] | write_busy[{target}] | ~rst_n"),
    (DECODER + ".u_top_write_gate", "stage", "write_busy[4] | ~rst_n"),
    (DECODER + ".g_return[{source}].g_stage[0].u_gate", "stage", "read_pop[{source}] | ~rst_n"),
    (DECODER + ".g_return[{source}].g_stage[{stage:[1-9]}].u_gate", "stage",
     "return_valid[{stage - 1}][{source}] | ~rst_n"),
    (DECODER + ".g_read_data[{source}].u_gate", "stage", "read_done[{source}] | ~rst_n"),
    (PARSER + ".u_data_gate", "stage", "cfg_valid | ~rst_n"),
    (PARSER + ".u_template_gate", "stage",
     "(word_taken & template_frame & (word_index >= 12'd3) & (word_index <= 12'd258)) | ~rst_n"),
    (PARSER + ".u_length_gate", "stage", "(judge & judge_template & judge_started) | drop_template | ~rst_n"),

    # registers: a write, or a word of the frame that they follow
    (DECODER + ".u_key_gate", "register", "(top_write & (top_write_address == 12'h000)) | ~rst_n"),
    ("u_timestamp_counter.u_offset_gate", "register", "time_lo_write | ~rst_n"),
    (PARSER + ".u_word_gate", "register", "word_taken | ~rst_n"),
    (PARSER + ".u_key_gate", "register", "(word_taken & (word_index == 12'd1)) | ~rst_n"),
    (PARSER + ".u_command_gate", "register", "(word_taken & command_word) | ~rst_n"),
    (PARSER + ".u_last_gate", "register", "(word_taken & word_last) | ~rst_n"),

    # The lane's gates of release 1.1 have no ungated RTL to take a load from, so their rows are their
    # enables, and the check only shows that each opens with its enable.
    (LANE + ".u_elastic_buffer.g_entry[{entry}].u_clock_gate", "lane_entry",
     "(write_enable & (write_pointer[2:0] == 3'd{entry})) | ~wr_rst_n"),
    (LANE + ".u_tx_buffer.g_entry[{entry}].u_clock_gate", "lane_entry",
     "(write_enable & (write_pointer[3:0] == 4'd{entry})) | ~wr_rst_n"),
    (LANE + ".u_delay_line.g_entry[{entry}].u_low_gate", "lane_entry",
     "(write_enable & (write_pointer[4:0] == 5'd{entry})) | ~rst_n"),
    (LANE + ".u_delay_line.g_entry[{entry}].u_high_gate", "lane_entry",
     "(write_enable & (write_pointer[4:0] == 5'd{entry})) | (read_data_valid & (read_data_tag == 5'd{entry}))"
     " | ~rst_n"),
    (LANE + ".u_frame_decision.u_registers.u_control_gate", "lane_setting",
     "(bus_write & control_space & (bus_addr[7:0] == 8'h00)) | ~rst_n"),
    (LANE + ".u_frame_decision.u_registers.u_truncate_gate", "lane_setting",
     "(bus_write & control_space & (bus_addr[7:0] == 8'h01)) | ~rst_n"),
    (LANE + ".u_frame_decision.u_registers.g_match[{match}].g_field[{field}].u_gate", "lane_setting",
     "(bus_write & match_space & (match_select == 5'd{match}) & (field == 3'd{6 if field == 5 else field})) | ~rst_n"),
    (LANE + ".u_frame_decision.u_registers.g_stage[{stage}].g_field[{field}].u_gate", "lane_setting",
     "(bus_write & stage_space & (stage_select == 2'd{stage}) & (field == 3'd{field})) | ~rst_n"),

    # lane counters: an increment
    (LANE + ".u_frame_decision.u_registers.g_event[{event}].u_gate", "lane_counter", "event_pulse[{event}] | ~rst_n"),
    (LANE + ".u_frame_decision.g_matcher[{match}].u_matcher.u_count_gate", "lane_counter", "hit | ~rst_n"),

    # lane stages: the valid, last word or start that loads them
    (LANE + ".u_fcs_check.u_input_gate", "lane_stage", "in_valid | ~rst_n"),
    (LANE + ".u_fcs_check.u_check_gate", "lane_stage", "(word_valid & word_last) | ~rst_n"),
    (LANE + ".u_fcs_generator.u_fcs_gate", "lane_stage", "(word_valid & word_last) | ~rst_n"),
    (LANE + ".u_fcs_check.u_word_gate", "lane_stage", "input_valid | ~rst_n"),
    (LANE + ".u_fcs_generator.u_word_gate", "lane_stage", "in_valid | ~rst_n"),
    (LANE + ".u_frame_decoder.u_start_gate", "lane_register", "started | ~rst_n"),
    (LANE + ".u_frame_decoder.u_zero_gate", "lane_stage", "(fw_valid & (head_index == 11'd0)) | ~rst_n"),
    (LANE + ".u_frame_decoder.u_delayed_gate", "lane_stage",
     "(fw_valid & (head_index != 11'd0) & fw_cfg) | ~rst_n"),
    (LANE + ".u_frame_decision.u_word_gate", "lane_stage", "fw_valid | ~rst_n"),
    # a grant in STORE_WAIT (2'd1) without a refusal
    (LANE + ".u_frame_editor.u_length_gate", "lane_register", "((store_state == 2'd1) & ~tmpl_deny & tmpl_grant) | ~rst_n"),
]


def fail(message):
    sys.exit(f"gate_activity: {message}")


# GATE INSTANCES
# The gates are read from the elaborated design, the four lanes' included.
def discover(rtl_files, work):
    out = work / "discover"
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    command = ["verilator", "--json-only", "--top-module", TOP, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MODDUP", "--Mdir", str(out)] + [str(file) for file in rtl_files] + \
              [str(ROOT / "tb" / "models" / "fakeram_256x64.v"), str(ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_R.v")]
    with open(out / "discover.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if status.returncode != 0:
        fail(f"elaboration failed, see {out / 'discover.log'}")
    with open(out / f"V{TOP}.tree.json") as handle:
        tree = json.load(handle)
    modules = {module["addr"]: module for module in tree["modulesp"]}
    top = [module for module in tree["modulesp"] if module.get("origName") == TOP]
    if len(top) != 1:
        fail(f"{TOP} found {len(top)} times in the elaborated design")

    gates = []

    def walk(node, path, scope):
        if isinstance(node, list):
            for item in node:
                walk(item, path, scope)
            return
        if not isinstance(node, dict):
            return
        if node.get("type") == "CELL":
            child = modules.get(node["modp"])
            instance = path + [node["name"]]
            if child is None:
                return
            if child.get("origName") == "clock_gate":
                gates.append((".".join(instance), ".".join(scope), named(instance)))
                return
            walk(child.get("stmtsp", []), instance, instance)
            return
        if node.get("type") == "GENBLOCK":
            walk(node.get("itemsp", []), path + [node["name"]], scope)
            return
        for key, value in node.items():
            if key not in ("modp", "pinsp", "paramsp") and isinstance(value, (list, dict)):
                walk(value, path, scope)

    walk(top[0].get("stmtsp", []), [], [])
    return sorted(set(gates), key=lambda gate: natural(gate[2]))


def named(instance):
    # mutant_bench.py puts the mutated copy in a loop into a block g_mutant and the others into g_kept. The
    # gate keeps the name it has in the unmutated design.
    return ".".join(part for part in instance if part not in ("g_mutant", "g_kept"))


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# TABLE AGAINST GATES
def pattern_regex(pattern):
    regex = ""
    position = 0
    for field in re.finditer(r"\{(\w+)(?::([^{}]+))?\}", pattern):
        regex += re.escape(pattern[position:field.start()]) + f"(?P<{field.group(1)}>" + (field.group(2) or r"\d+") + ")"
        position = field.end()
    return re.compile(regex + re.escape(pattern[position:]) + "$")


def indexed(condition, indices):
    values = {name: int(value) for name, value in indices.items()}
    return re.sub(r"\{([^{}]+)\}", lambda field: str(eval(field.group(1), {"__builtins__": {}}, values)), condition)


def scoped(expression, scope):
    # Every name in the condition is prefixed with the path of the module that holds the gate. Sized and
    # unsized literals are kept as they are.
    token = re.compile(r"\d*'[sS]?[bBdDhHoO][0-9a-fA-F_xXzZ]+|'[01xXzZ]|\d+|[A-Za-z_][\w$]*(?:\.[A-Za-z_][\w$]*)*")
    prefix = f"{scope}." if scope else ""
    return token.sub(lambda match: prefix + match.group(0) if re.match(r"[A-Za-z_]", match.group(0))
                     else match.group(0), expression)


def match_table(gates, table):
    rows = [(pattern_regex(pattern), pattern, kind, condition) for pattern, kind, condition in table]
    matched = {}
    problems = []
    used = set()
    for path, scope, gate in gates:
        hits = [(row, found) for row in rows if (found := row[0].match(gate))]
        if not hits:
            problems.append(f"FAIL gate_activity {gate}: no row in the load table")
            continue
        if len(hits) > 1:
            problems.append(f"FAIL gate_activity {gate}: matches {len(hits)} rows of the load table")
            continue
        (regex, pattern, kind, condition), found = hits[0]
        used.add(pattern)
        matched[gate] = (kind, scoped(indexed(condition, found.groupdict()), scope))
    for pattern, kind, condition in table:
        if pattern not in used:
            problems.append(f"FAIL gate_activity {pattern}: row of the load table names no gate")
    return matched, problems


# PROBES
def write_probes(probe_file, gates, matched):
    lines = []
    for number, (path, scope, gate) in enumerate(gates):
        kind, load = matched.get(gate, ("none", "1'b0"))
        lines += [f"bind {TOP} gate_activity_probe #(.GATE(\"{gate}\"), .KIND(\"{kind}\")) u_gate_activity_{number} (",
                  f"  .clk         ({path}.clk),",
                  f"  .test_enable ({path}.test_enable),",
                  f"  .gated_clk   ({path}.gated_clk),",
                  f"  .load        ({load})",
                  ");", ""]
    probe_file.write_text("\n".join(lines))


# RESULTS
def read_counts(log, gates):
    counts = {}
    for line in log.read_text(errors="replace").splitlines():
        fields = line.split()
        if len(fields) == 15 and fields[0] == "GATE":
            values = dict(zip(fields[3::2], (int(value) for value in fields[4::2])))
            counts[fields[1]] = values
    missing = [gate for _, _, gate in gates if gate not in counts]
    return counts, missing


def share(open_cycles, total):
    return 100.0 * open_cycles / total if total else 0.0


def report(results, gates, matched, problems):
    failures = list(problems)
    names = [name for name, *_ in results]
    for name, verdict, seconds, bench_failures, first, counts, missing in results:
        if verdict != "pass":
            failures.append(f"FAIL gate_activity bench {name}: {verdict} {first}".rstrip())
        if missing:
            failures.append(f"FAIL gate_activity bench {name}: no counts for {len(missing)} gates, "
                            f"first {missing[0]}")
        for _, _, gate in gates:
            if gate not in counts or gate not in matched:
                continue
            count = counts[gate]
            if count["open_idle"]:
                failures.append(f"FAIL gate_activity {gate}: {name} opens in {count['open_idle']} cycles "
                                f"without a load")
            if count["closed_load"]:
                failures.append(f"FAIL gate_activity {gate}: {name} closed in {count['closed_load']} load cycles")
            if name == ACTIVITY_RUN and count["open"] == 0 and count["load"] > 0:
                failures.append(f"FAIL gate_activity {gate}: never open in {name}, where it loads "
                                f"{count['load']} times")

    # workload table
    activity = next((result for result in results if result[0] == ACTIVITY_RUN), results[0])
    counts = activity[5]
    print(f"activity in {activity[0]}")
    print(f"{'gate':72s} {'kind':13s} {'open':>8s} {'load':>8s} {'total':>8s} {'open %':>7s}")
    sums = {}
    for _, _, gate in gates:
        if gate not in counts:
            continue
        count = counts[gate]
        kind = matched.get(gate, ("none",))[0]
        print(f"{gate:72s} {kind:13s} {count['open']:8d} {count['load']:8d} {count['total']:8d} "
              f"{share(count['open'], count['total']):7.2f}")
        total = sums.setdefault(kind, [0, 0, 0, 0])
        for index, value in enumerate((1, count["open"], count["load"], count["total"])):
            total[index] += value
    print()
    print(f"{'kind':13s} {'gates':>6s} {'open':>10s} {'load':>10s} {'total':>10s} {'open %':>7s}")
    for kind in KINDS + sorted(set(sums) - set(KINDS)):
        if kind in sums:
            gates_of_kind, open_cycles, load_cycles, total = sums[kind]
            print(f"{kind:13s} {gates_of_kind:6d} {open_cycles:10d} {load_cycles:10d} {total:10d} "
                  f"{share(open_cycles, total):7.2f}")
    print()

    # every run
    for name, verdict, seconds, bench_failures, first, counts, missing in results:
        idle = sum(count["open_idle"] for gate, count in counts.items() if gate in matched)
        closed = sum(count["closed_load"] for gate, count in counts.items() if gate in matched)
        opened = sum(count["open"] for count in counts.values())
        loaded = sum(count["load"] for count in counts.values())
        print(f"run {name:20s} bench {verdict:5s} open {opened:9d} load {loaded:9d} "
              f"open without load {idle:6d} closed in load {closed:6d}")
    print()
    for line in failures:
        print(line)
    failed_gates = sorted({line.split()[2].rstrip(":") for line in failures
                           if not line.startswith("FAIL gate_activity bench")}, key=natural)
    if failures:
        print(f"FAIL gate_activity: {len(failed_gates)} of {len(gates)} gates failed, "
              f"{len(failures)} FAIL lines over {len(names)} runs")
    else:
        print(f"PASS gate_activity: {len(gates)} gates over {len(names)} runs")
    return failures


def check(rtl, work, runs, jobs, limit):
    files, plusargs = mutant_bench.read_level(TOP)
    if work.exists():
        shutil.rmtree(work)
    (work / "rtl").mkdir(parents=True)
    for file in files:
        shutil.copy(rtl / Path(file).name, work / file)

    gates = discover([work / file for file in files], work)
    if not gates:
        fail("no clock gate found in the top")
    matched, problems = match_table(gates, LOADS)
    write_probes(work / "gate_probes.sv", gates, matched)
    print(f"read {len(gates)} clock gates of {TOP} from {rtl}, {len(matched)} with a row of the load table")

    binary = mutant_bench.build(work, files, [PROBE, work / "gate_probes.sv"])
    if runs:
        wanted = set(runs.split(","))
        plusargs = [entry for entry in plusargs if entry.lstrip("+").replace(" +", ",") in wanted]
        if not plusargs:
            fail(f"no plusargs entry is named {runs}")

    def one(entry):
        name, verdict, seconds, failures, first = mutant_bench.run(binary, work, entry, limit)
        counts, missing = read_counts(work / f"{name}.log", gates)
        return name, verdict, seconds, failures, first, counts, missing

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(one, plusargs))
    failures = report(results, gates, matched, problems)
    return not failures, failures, results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL to check")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "gate_activity"))
    parser.add_argument("--runs", help="plusargs entries' names, comma separated (default all)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--limit", type=float, default=120.0, help="wall seconds before a run counts as hung")
    arguments = parser.parse_args()
    passed, _, _ = check(Path(arguments.rtl).resolve(), Path(arguments.work).resolve(), arguments.runs, arguments.jobs,
                   arguments.limit)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
