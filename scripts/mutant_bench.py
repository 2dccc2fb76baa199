#!/usr/bin/env python3
import argparse
import csv
import json
import re
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "zaratite_jam"

# RECIPES
# One source edit for each mutant that the sign-off draw leaves, keyed by level and number. "change" must be
# the row's text in mutants.csv word for word, so a draw that moved stops the script instead of running some
# other edit. "path" is the chain of instances from the top down to the module that gets the edit, and only
# that chain gets mutated copies. An entry "g_block[k].u_name" is the instance in index k of a generate loop.
# An "anchor" must stand on the row's line of the source, and every edit must match exactly once.
RECIPES = {
    ("jam_lane", 9): {
        "change": "rtl/delay_line.sv:181: u_delay_line.second_start inverted (Yosys's $bmux, pin Y, bit 61 of 62)",
        "path": ["u_lane0", "u_delay_line"],
        "edits": [("assign second_start = storage_low[second_pointer][61];",
                   "assign second_start = ~storage_low[second_pointer][61];")],
    },
    ("jam_lane", 11): {
        "change": "rtl/rx_gearbox.sv:83: u_rx_gearbox.bit_location[1] stuck at 1 in 'if (block_complete) begin', "
                  "in the logic of u_rx_gearbox.block_offset (Yosys's $mux, pin B, bit 1 of 6)",
        "path": ["u_lane0", "u_rx_gearbox"],
        "anchor": "if (block_complete) begin",
        "edits": [("        block_offset <= bit_location[5:0];\n",
                   "        block_offset <= bit_location[5:0] | 6'd2;\n")],
    },
    ("jam_lane", 27): {
        "change": "rtl/frame_decoder.sv:722: u_frame_decision.fw_valid stuck at 1 in 'fw_valid & (head_index != 11'd0)', "
                  "in the logic of u_frame_decoder.cfg_word",
        "path": ["u_lane0", "u_frame_decoder"],
        "edits": [("assign cfg_word = fw_valid & (head_index != 11'd0) & fw_cfg;",
                   "assign cfg_word = 1'b1 & (head_index != 11'd0) & fw_cfg;")],
    },
    ("jam_lane", 29): {
        "change": "rtl/frame_editor.sv:919: the value after 'if (capture_write & (word_count < 11'd256)) begin' stuck at 1 "
                  "in 'if (!rst_n) begin', in the logic of u_frame_editor.dup_ce",
        "path": ["u_lane0", "u_frame_editor"],
        # every branch of the update then gives 1
        "edits": [("    end else begin\n      dup_ce <= 1'b0;\n",
                   "    end else begin\n      dup_ce <= 1'b1;\n")],
    },
    # release 1.3's draw, kept as a case (--kept): caught by the reset values of make reset-readback
    ("jam_lane", 26): {
        "kept": True,
        "change": "rtl/frame_decoder.sv:577: u_frame_decision.g_matcher[0].u_matcher.rst_n inverted in '~rst_n', "
                  "in the logic of u_frame_decoder.u_start_gate.enable",
        "path": ["u_lane0", "u_frame_decoder"],
        "anchor": "(started | ~rst_n)",
        "edits": [("    .enable      (started | ~rst_n),\n", "    .enable      (started | rst_n),\n")],
    },
    # caught by test=reset_tx; kept as the failing case of the bounded proof of the delay line
    ("zaratite_jam", 1): {
        "change": "rtl/delay_line.sv:92: u_lane3.u_frame_decision.g_matcher[0].u_matcher.rst_n inverted as the "
                  "condition of 'write_pointer <= '0;', in the logic of u_lane3.u_delay_line.write_pointer",
        "path": ["u_lane3", "u_delay_line"],
        "edits": [("    if (!rst_n) begin\n      write_pointer <= '0;\n",
                   "    if (rst_n) begin\n      write_pointer <= '0;\n")],
    },
    # caught by test=twins; kept as the failing case of the proofs
    ("zaratite_jam", 22): {
        "change": "rtl/block_lock.sv:46: bit 1 of the value after 'if (!header_good) begin' stuck at 1 in "
                  "'if (!header_good) begin', in the logic of u_lane1.u_block_lock.hold_count (Yosys's $mux, pin A, "
                  "bit 1 of 2)",
        "path": ["u_lane1", "u_block_lock"],
        # hold_count is 0 on this path, so the good-header branches load 2
        "edits": [("          end else if (header_count == 6'd63) begin\n            locked <= 1'b1;\n",
                   "          end else if (header_count == 6'd63) begin\n            hold_count <= 2'b10;\n"
                   "            locked <= 1'b1;\n"),
                  ("          end else begin\n            header_count <= header_count + 6'd1;\n          end\n\n"
                   "        // LOCKED",
                   "          end else begin\n            hold_count <= 2'b10;\n"
                   "            header_count <= header_count + 6'd1;\n          end\n\n        // LOCKED")],
    },
    ("zaratite_jam", 23): {
        "change": "rtl/clock_gate.sv:9: u_config_decoder.g_parser[0].u_parser.u_write_queue.g_entry[0].u_gate.clk inverted "
                  "at pin CLK of u_lane2.u_delay_line.g_entry[3].u_high_gate.u_icg",
        "path": ["u_lane2", "u_delay_line"],
        "edits": [("      .clk         (clk),\n      .enable      (entry_write | entry_update | ~rst_n),",
                   "      .clk         ((i == 3) ? ~clk : clk),\n      .enable      (entry_write | entry_update | ~rst_n),")],
    },
    ("zaratite_jam", 91): {
        "change": "rtl/frame_editor.sv:480: u_lane3.u_delay_line.head_valid stuck at 1 in 'head_valid & ~head_start', "
                  "in the logic of u_lane3.u_delay_line.pop",
        "path": ["u_lane3", "u_frame_editor"],
        "anchor": "head_valid & ~head_start & head_due",
        "edits": [("      end else if (head_valid & ~head_start & head_due) begin\n        // A word without its start",
                   "      end else if (1'b1 & ~head_start & head_due) begin\n        // A word without its start")],
    },
    ("zaratite_jam", 99): {
        "change": "rtl/block_lock.sv:27: bit 1 of a constant inverted in 'if (!rst_n) begin', in the logic of "
                  "u_lane1.u_block_lock.hold_count (Yosys's $mux, pin A, bit 1 of 2)",
        "path": ["u_lane1", "u_block_lock"],
        "edits": [("      hold_count <= '0;\n", "      hold_count <= 2'b10;\n")],
    },
    ("zaratite_jam", 100): {
        "change": "rtl/frame_editor.sv:881: u_lane1.u_frame_editor.tx_active stuck at 1 as the condition of "
                  "'if (!tx_active) begin', in the logic of u_lane1.u_frame_editor.reader_words",
        "path": ["u_lane1", "u_frame_editor"],
        # reader_words alone takes the other branches while tx_active is low
        "edits": [("      if (!tx_active) begin\n        reader_active <= 1'b0;\n        read_pipe <= '0;\n",
                   "      if (!tx_active) begin\n        reader_active <= 1'b0;\n        read_pipe <= '0;\n"
                   "        if (ending_copy) begin\n          reader_words <= ending_words[8:0];\n"
                   "        end else if (start_template) begin\n"
                   "          reader_words <= 9'((template_length + 12'd7) >> 3);\n        end\n")],
    },
    # caught by test=reset_tx; kept as the failing case of the bounded proofs
    ("zaratite_jam", 104): {
        "change": "rtl/frame_editor.sv:799: 'consumer_emit & (consumer_kind == KIND_WORD)' stuck at 0 as the condition "
                  "of 'end else if (consumer_emit & (consumer_kind == KIND_WORD)) begin', in the logic of "
                  "u_lane2.u_frame_editor.word_count",
        "path": ["u_lane2", "u_frame_editor"],
        "edits": [("      end else if (consumer_emit & (consumer_kind == KIND_WORD)) begin\n"
                   "        word_count <= word_count + 11'd1;\n",
                   "      end else if (consumer_emit & (consumer_kind == KIND_WORD)) begin\n"
                   "        word_count <= word_count;\n")],
    },
    # caught by test=read_queue_wrap
    ("zaratite_jam", 31): {
        "change": "rtl/config_read_queue.sv:30: u_config_decoder.g_parser[1].u_parser.u_read_queue.g_entry[14]."
                  "u_gate.enable inverted",
        "path": ["u_config_decoder", "g_parser[1].u_parser", "u_read_queue"],
        "anchor": "(push & (tail[3:0] == index)) | ~rst_n",
        "edits": [("      .enable      ((push & (tail[3:0] == index)) | ~rst_n),\n",
                   "      .enable      ((index == 14) ? ~((push & (tail[3:0] == index)) | ~rst_n)\n"
                   "                                  : ((push & (tail[3:0] == index)) | ~rst_n)),\n")],
    },
    # caught by test=write_overflow
    ("zaratite_jam", 17): {
        "change": "rtl/config_parser.sv:216: '~write_blocked' stuck at 1, in the logic of "
                  "u_config_decoder.g_parser[3].u_parser.write_push",
        "path": ["u_config_decoder", "g_parser[3].u_parser"],
        "anchor": "~write_blocked",
        "edits": [("assign write_push = confirm & pending_write & ~write_blocked;",
                   "assign write_push = confirm & pending_write & 1'b1;")],
    },
    ("zaratite_jam", 109): {
        "change": "rtl/template_arbiter.sv:169: g_template[0].u_template_arbiter.hold_pop stuck at 0 in "
                  "'hold_pop & ~hold_push', in the logic of g_template[0].u_template_arbiter.hold_count",
        "path": ["g_template[0].u_template_arbiter"],
        "edits": [("      end else if (hold_pop & ~hold_push) begin\n",
                   "      end else if (1'b0 & ~hold_push) begin\n")],
    },
}

# Release 1.3's lane RTL moved the draw: the read queue entry's mutant is 30 there.
RECIPES[("zaratite_jam", 30)] = RECIPES[("zaratite_jam", 31)]


def fail(message):
    sys.exit(f"mutant_bench: {message}")


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        fail(f"{where}: the edit matches {count} times, not once:\n{old}")
    return text.replace(old, new)


# DESIGN AND ROW
def read_level(level):
    with open(ROOT / "signoff" / f"{level}.toml", "rb") as handle:
        config = tomllib.load(handle)
    with open(ROOT / config["design"]) as handle:
        design = json.load(handle)
    with open(ROOT / "design.json") as handle:
        top = json.load(handle)
    return top["files"], design["bench"]["plusargs"]


def read_row(csv_path, number):
    with open(csv_path, newline="") as handle:
        for row in csv.DictReader(handle):
            if int(row["number"]) == number:
                return row
    fail(f"mutant {number} is not in {csv_path}")


# MUTATED COPY OF THE RTL
def module_of(rtl, name):
    path = rtl / f"{name}.sv"
    if not path.exists():
        fail(f"no file for module {name}")
    return path


def instance_module(text, instance):
    found = re.findall(rf"^\s*(\w+)\s+(?:#\s*\([^;]*?\)\s*)?{re.escape(instance)}\s*\(", text, re.M)
    if len(found) != 1:
        fail(f"instance {instance} found {len(found)} times")
    return found[0]


def split_generate(text, instance, block, index, old_module, new_module):
    # The instance sits in a generate loop, so the loop body gets an if on its index and only the chosen copy
    # takes the mutated module.
    loop = re.search(rf"for \(genvar (\w+) = [^)]*\) begin : {re.escape(block)}\n", text)
    if not loop:
        fail(f"generate block {block} not found")
    genvar = loop.group(1)
    start = text.index(f"    {old_module} {instance} (", loop.end())
    end = text.index("    );\n", start) + len("    );\n")
    body = text[start:end]
    mutated = body.replace(f"{old_module} {instance} (", f"{new_module} {instance} (", 1)
    wrapped = (f"    if ({genvar} == {index}) begin : g_mutant\n{mutated}    end else begin : g_kept\n{body}    end\n")
    return text[:start] + wrapped + text[end:]


def apply(level, number, row, rtl):
    recipe = RECIPES.get((level, number))
    if recipe is None:
        fail(f"no edit is written for mutant {number} of {level}")
    if row["change"] != recipe["change"]:
        fail(f"mutant {number} of {level} reads\n  {row['change']}\nbut the edit was written for\n  {recipe['change']}")
    place = re.match(r"(rtl/\w+\.sv):(\d+): ", row["change"])
    if not place:
        fail(f"no place in {row['change']}")
    source = (ROOT / place.group(1)).read_text().splitlines()
    line = int(place.group(2))
    if "anchor" in recipe and recipe["anchor"] not in source[line - 1]:
        fail(f"{place.group(1)}:{line} does not hold {recipe['anchor']}")
    mutate(rtl, recipe["path"], recipe["edits"])
    return recipe


def mutate(rtl, instance_path, edits):
    # leaf module
    parent = TOP
    chain = []
    for step in instance_path:
        generate = re.match(r"(\w+)\[(\d+)\]\.(\w+)$", step)
        instance = generate.group(3) if generate else step
        child = instance_module(module_of(rtl, parent).read_text(), instance)
        chain.append((parent, child, instance, generate))
        parent = child
    leaf = parent
    leaf_path = module_of(rtl, leaf)
    text = leaf_path.read_text()
    for old, new in edits:
        text = replace_once(text, old, new, leaf)
    if leaf == TOP:
        leaf_path.write_text(text)
        return
    text = replace_once(text, f"module {leaf} ", f"module {leaf}_mutant ", leaf)
    with open(leaf_path, "a") as handle:
        handle.write("\n" + text)

    # mutated copies of every module on the path, the top edited in place
    for parent, child, instance, generate in reversed(chain):
        path = module_of(rtl, parent)
        text = path.read_text()
        if generate:
            text = split_generate(text, instance, generate.group(1), generate.group(2), child, f"{child}_mutant")
        else:
            text, count = re.subn(rf"^(\s*){child}(\s+(?:#\s*\([^;]*?\)\s*)?{re.escape(instance)}\s*\()",
                                  rf"\1{child}_mutant\2", text, count=1, flags=re.M)
            if count != 1:
                fail(f"instance {instance} of {child} not found in {parent}")
        if parent == TOP:
            path.write_text(text)
        else:
            text = replace_once(text, f"module {parent} ", f"module {parent}_mutant ", parent)
            with open(path, "a") as handle:
                handle.write("\n" + text)


def wrap(source, rtl):
    # A wrapper of a proof gets a copy that instantiates the mutated copies in place of the originals.
    mutated = set(re.findall(r"^module (\w+)_mutant\b", "\n".join(path.read_text() for path in rtl.glob("*.sv")),
                             re.M))
    text = source.read_text()
    name = re.search(r"^module (\w+)", text, re.M).group(1)
    changed = 0
    for module in mutated:
        text, count = re.subn(rf"^(\s*){module}(\s+(?:#\s*\([^;]*?\)\s*)?u_\w+\s*\()", rf"\1{module}_mutant\2", text,
                              flags=re.M)
        changed += count
    if changed == 0:
        fail(f"{source} holds no instance of a mutated module")
    text = replace_once(text, f"module {name} ", f"module {name}_mutant ", name)
    (rtl / source.name).write_text(text)


# BENCH
def build(out, files, extra=()):
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "zaratite_jam_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "--x-initial", "unique", "--x-assign", "unique", "-j", "4", "--Mdir", str(out / "obj"),
               "-O1", "-f", str(ROOT / "tb" / "files.f"), str(ROOT / "tb" / "models" / "fakeram_256x64.v"),
               str(ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_R.v")]
    command += [str(out / file) for file in files] + [str(file) for file in extra]
    with open(out / "build.log", "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if status.returncode != 0:
        fail(f"build failed, see {out / 'build.log'}")
    return out / "obj" / "Vzaratite_jam_tb"


def run(binary, out, plusargs, limit):
    name = plusargs.lstrip("+").replace(" +", ",")
    log_path = out / f"{name}.log"
    command = [str(binary), "+verilator+seed+1", "+verilator+rand+reset+1"] + plusargs.split() + ["+period_ns=1"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=limit)
        text = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        code = None
    seconds = time.monotonic() - start
    log_path.write_text(" ".join(command) + "\n" + text)
    # GATE, RESET VALUE, WORD AGE and REFERENCE RISE lines come from the probes' final blocks, after the verdict.
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith(("- ", "GATE ", "RESET VALUE ", "WORD AGE ", "REFERENCE RISE "))]
    failures = [line for line in text.splitlines() if "BENCH FAIL" in line]
    if code is None:
        verdict = "hang"
    elif code == 0 and lines and lines[-1].strip() == "BENCH PASS" and not failures:
        verdict = "pass"
    elif failures and code == 0:
        verdict = "fail"
    else:
        verdict = "crash"
    first = failures[0].strip() if failures else (lines[-1].strip() if lines and verdict == "crash" else "")
    return name, verdict, seconds, len(failures), first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["jam_lane", "zaratite_jam"])
    parser.add_argument("number", help="mutant number, or 'none' for the unmutated design")
    parser.add_argument("--csv", help="the level's mutants.csv from a sign-off run")
    parser.add_argument("--out", help="build folder (default build/mutants/LEVEL-NUMBER)")
    parser.add_argument("--only", help="run only these plusargs entries' names, comma separated")
    parser.add_argument("--test", action="append",
                        help="a run file of tests/cases to run as +test=NAME, also one outside the level's list")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--limit", type=float, default=60.0, help="wall seconds before a run counts as hung")
    parser.add_argument("--commit", help="take rtl/ from this commit instead of the working tree (unmutated only)")
    parser.add_argument("--base-dir", help="replace the modules of rtl/ that this folder holds by its copies "
                                           "(unmutated only)")
    parser.add_argument("--apply-only", action="store_true")
    parser.add_argument("--kept", action="store_true",
                        help="apply the written edit of a mutant of an earlier draw that is kept as a case")
    parser.add_argument("--wrapper", action="append", help="a module around the mutated one, copied with the copies")
    arguments = parser.parse_args()

    files, plusargs = read_level(arguments.level)
    out = Path(arguments.out or ROOT / "build" / "mutants" / f"{arguments.level}-{arguments.number}").resolve()
    if out.exists():
        shutil.rmtree(out)
    (out / "rtl").mkdir(parents=True)
    for file in files:
        shutil.copy(ROOT / file, out / file)
    if arguments.commit:
        if arguments.number != "none":
            fail("--commit runs the unmutated RTL of that commit only")
        shutil.rmtree(out / "rtl")
        archive = subprocess.run(["git", "archive", arguments.commit, "rtl"], cwd=ROOT, capture_output=True)
        if archive.returncode != 0:
            fail(f"git archive {arguments.commit} rtl: {archive.stderr.decode().strip()}")
        subprocess.run(["tar", "-x", "-C", str(out)], input=archive.stdout, check=True)
        missing = [file for file in files if not (out / file).exists()]
        if missing:
            fail(f"{arguments.commit} has no {', '.join(missing)}")
    if arguments.base_dir:
        if arguments.number != "none":
            fail("--base-dir runs the unmutated RTL only")
        base = Path(arguments.base_dir)
        replaced = sorted(base.glob("*.sv"))
        if not replaced:
            fail(f"{base} holds no module")
        for path in replaced:
            if not (out / "rtl" / path.name).exists():
                fail(f"{path.name} of {base} is not a source of {arguments.level}")
            shutil.copy(path, out / "rtl" / path.name)
        print(f"rtl/ with {' '.join(path.name for path in replaced)} from {base}")

    if arguments.number != "none" and arguments.kept:
        # A mutant of an earlier draw, kept as a case: its written edit alone, with no row to check it against.
        number = int(arguments.number)
        recipe = RECIPES.get((arguments.level, number))
        if recipe is None or not recipe.get("kept"):
            fail(f"mutant {number} of {arguments.level} is not kept as a case")
        mutate(out / "rtl", recipe["path"], recipe["edits"])
        print(f"kept mutant {number} of {arguments.level}: {recipe['change']}")
        diff = subprocess.run(["diff", "-ru", str(ROOT / "rtl"), str(out / "rtl")], capture_output=True, text=True)
        (out / "mutant.diff").write_text(diff.stdout)
    elif arguments.number != "none":
        if not arguments.csv:
            fail("--csv is needed to apply a mutant")
        number = int(arguments.number)
        row = read_row(arguments.csv, number)
        if row["verdict"] != "survived":
            print(f"note: mutant {number} was {row['verdict']} in that run")
        apply(arguments.level, number, row, out / "rtl")
        print(f"mutant {number} of {arguments.level}: {row['change']}")
        diff = subprocess.run(["diff", "-ru", str(ROOT / "rtl"), str(out / "rtl")], capture_output=True, text=True)
        (out / "mutant.diff").write_text(diff.stdout)
    for wrapper in arguments.wrapper or []:
        wrap(Path(wrapper), out / "rtl")
    if arguments.apply_only:
        print(out / "rtl")
        return

    for name in arguments.test or []:
        if not (ROOT / "tests" / "cases" / f"{name}.hex").exists():
            fail(f"no run file tests/cases/{name}.hex")
    binary = build(out, files)
    if arguments.only:
        wanted = set(arguments.only.split(","))
        plusargs = [entry for entry in plusargs if entry.lstrip("+").replace(" +", ",") in wanted]
        if not plusargs:
            fail(f"no plusargs entry is named {arguments.only}")
    if arguments.test:
        # alone they replace the level's list, and with --only they are run besides the chosen entries
        plusargs = (plusargs if arguments.only else []) + [f"+test={name}" for name in arguments.test]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda entry: run(binary, out, entry, arguments.limit), plusargs))

    summary = []
    for name, verdict, seconds, failures, first in results:
        line = f"{name:24s} {verdict:6s} {seconds:6.1f} s  {failures:4d} BENCH FAIL  {first}"
        summary.append(line)
        print(line)
    total = sum(result[2] for result in results)
    caught = [result[0] for result in results if result[1] in ("fail", "hang")]
    summary.append(f"runs {len(results)}, failed or hung {len(caught)}, {total:.1f} s in all")
    print(summary[-1])
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    if any(result[1] == "crash" for result in results):
        fail("a run crashed, see its log in " + str(out))


if __name__ == "__main__":
    main()
