#!/bin/bash
# usage: scripts/induct_survivors.sh LANE_CSV TOP_CSV [NAME...]
# Runs the induction proofs of the surviving mutants and their failing cases. Exit 0 only if every proof passes
# and every failing case fails.
set -u
lane_csv=$1
top_csv=$2
shift 2
wanted=${*:-"top23 top1 top23-halfcycle lane29 top104-read top100 top104-editor encoder-masked encoder-cleared"}
cd "$(dirname "$0")/.."
ulimit -v 8000000

# MUTATED COPIES
apply() {
    python3 scripts/mutant_bench.py "$@" --apply-only > /dev/null || exit 5
}
apply zaratite_jam 23 --csv "$top_csv" --out build/mutants/apply-23 --wrapper tb/proofs/delay_line_sampled.sv
apply zaratite_jam 1 --csv "$top_csv" --out build/mutants/apply-1 --wrapper tb/proofs/delay_line_sampled.sv
apply jam_lane 29 --csv "$lane_csv" --out build/mutants/apply-29 --wrapper tb/proofs/duplicate_read.sv
apply zaratite_jam 104 --csv "$top_csv" --out build/mutants/apply-104 --wrapper tb/proofs/duplicate_read.sv
apply zaratite_jam 100 --csv "$top_csv" --out build/mutants/apply-100
apply zaratite_jam none --out build/mutants/apply-none

# DELAY LINE, ENTRY 3 CLOCKED ON THE FALLING EDGE
# Bytes 4 to 7 of entry 3 agree after every rising edge, and the line holds 0 to 32 entries.
high='u_delay_line.g_entry[3].high'
delay_line() {
    python3 scripts/induct_mutant.py "build/induct/$1" delay_line_sampled "$2" 6 --multiclock --hold scan_en=0 \
        --extra tb/proofs/delay_line_sampled.sv \
        --differ 'u_delay_line\.g_entry\[3\]\.high' 'u_delay_line\.g_entry\[3\]\.u_high_gate\.u_icg\.enable_latched' \
        --invariant "!clk || {gold:$high} == {mutant:$high}" \
        --invariant "6'({gold:u_delay_line.write_pointer} - {gold:u_delay_line.read_pointer}) <= 6'd32" \
        --invariant "!{gold:u_delay_line.head_valid} || {gold:u_delay_line.write_pointer} != {gold:u_delay_line.read_pointer}"
}
# The same register paired in every step, which must fail: the mutant loads it half a cycle early.
halfcycle() {
    python3 scripts/induct_mutant.py "build/induct/$1" delay_line_sampled "$2" 26 --multiclock --hold scan_en=0 \
        --extra tb/proofs/delay_line_sampled.sv \
        --differ 'u_delay_line\.g_entry\[3\]\.u_high_gate\.u_icg\.enable_latched'
}

# FRAME EDITOR WITH THE DUPLICATE BUFFER'S READ PORT
editor=u_frame_editor
duplicate_read() {
    python3 scripts/induct_mutant.py "build/induct/$1" duplicate_read "$2" 10 --extra tb/proofs/duplicate_read.sv \
        --differ 'u_frame_editor\.dup_ce' 'dup_rdata' \
        --invariant "!{gold:$editor.dup_we} || {gold:$editor.dup_ce}" \
        --invariant "!{mutant:$editor.dup_we} || {mutant:$editor.dup_ce}" \
        --invariant "!{gold:$editor.read_pending_dup} || ({gold:$editor.dup_ce} && {mutant:$editor.dup_ce})" \
        --invariant "!{gold:$editor.read_arriving_dup} || {gold:dup_rdata} == {mutant:dup_rdata}"
}

# FRAME EDITOR, BYTE COUNT AND LAST FLAG ON VALID DATA WORDS
word="out_valid && out_kind == 2'd1"
frame_editor() {
    python3 scripts/induct_mutant.py "build/induct/$1" frame_editor "$2" 10 --memory-map \
        --compare-when "out_bytes=$word" "out_last=$word" \
        --differ reader_words read_pipe_last read_pipe_bytes \
        --invariant "!{gold:reader_active} || {gold:reader_words} == {mutant:reader_words}"
}

# FCS GENERATOR AND BLOCK ENCODER READ THE TWO FIELDS ONLY ON VALID DATA WORDS
# Side word: valid 81, kind 80:79, byte count 6:3, last 2
encoder() {
    local checks=()
    for side in u_fcs_generator.word_side u_fcs_generator.out_side; do
        gold="{gold:$side}"
        masked="{mutant:$side}"
        checks+=(--invariant "$gold[81:7] == $masked[81:7] && $gold[1:0] == $masked[1:0]
            && (!($gold[81] && $gold[80:79] == 2'd1) || $gold[6:2] == $masked[6:2])")
    done
    python3 scripts/induct_mutant.py "build/induct/$1" edit_encoder build/mutants/apply-none/rtl 0 --dprove \
        --candidate "$2" --extra tb/proofs/edit_encoder.sv \
        --differ 'u_fcs_generator\.word_side' 'u_fcs_generator\.out_side' "${checks[@]}"
}

# RUNS
declare -A runs=(
    [top23]="pass delay_line zaratite_jam-23 build/mutants/apply-23/rtl"
    [top1]="fail delay_line zaratite_jam-1 build/mutants/apply-1/rtl"
    [top23-halfcycle]="fail halfcycle zaratite_jam-23-halfcycle build/mutants/apply-23/rtl"
    [lane29]="pass duplicate_read jam_lane-29 build/mutants/apply-29/rtl"
    [top104-read]="fail duplicate_read zaratite_jam-104-read build/mutants/apply-104/rtl"
    [top100]="pass frame_editor zaratite_jam-100 build/mutants/apply-100/rtl"
    [top104-editor]="fail frame_editor zaratite_jam-104-editor build/mutants/apply-104/rtl"
    [encoder-masked]="pass encoder edit_encoder-masked edit_encoder_masked"
    [encoder-cleared]="fail encoder edit_encoder-cleared edit_encoder_cleared"
)
status=0
for name in $wanted; do
    read -r expected proof out input <<< "${runs[$name]}"
    start=$(date +%s)
    result=$($proof "$out" "$input" 2>&1 | tail -1)
    seconds=$(( $(date +%s) - start ))
    case "$expected:$result" in
        pass:*", PASS after"*|fail:*", FAIL after"*) verdict=as-expected ;;
        *) verdict=WRONG; status=1 ;;
    esac
    printf '%-16s %-5s %-12s %5d s  %s\n' "$name" "$expected" "$verdict" "$seconds" "$result"
done
exit $status
