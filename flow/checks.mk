# PROJECT CHECKS
# Scan shift through every chain, a four-state reset simulation of the top, flat timing across both levels,
# the clock, Gray-bus and layout figures, and the activity of the top's clock gates. Each script prints PASS
# and FAIL lines and fails its target on any FAIL. Each also has a target that shows it failing on a bad case
# kept under tests/cases or made from the RTL.
CHECKS ?= $(BUILD)/checks
SIGNOFF_BUILD := $(BUILD)/signoff
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODEL := tb/models/fakeram_256x64.v
GATE_MODEL := tb/cells/ICGx1_ASAP7_75t_R.v
CHIP_RTL = $(strip $(call rtl_files,zaratite_jam))

# The simulator's commands (SIMULATE, and SIMULATE_NETLIST for gate-level netlists) come from tools/tools.mk.
require_simulator = $(if $(strip $($(1))),,$(error $(1) is not set, and belongs in tools/tools.mk))

# NETLISTS AND PARASITICS
# A level is read as routed where it can be: the sign-off run's own netlist and extraction once that run has
# finished (its report is written last), else one written here from the layout's final database, with the
# layout's extraction. A level that is not routed yet is read as placed, without parasitics. Nothing here
# rebuilds a layout, so the layout's own final.v, which may be older than its database, is not read.
# $(1) sign-off folder
signoff_done = $(and $(wildcard $(1)/report.json),$(wildcard $(1)/layout/final.v))

# $(1) level folder, $(2) sign-off folder
final_netlist = $(strip $(if $(call signoff_done,$(2)),$(2)/layout/final.v,\
    $(if $(wildcard $(1)/final.odb),$(CHECKS)/$(notdir $(1)).final.v,$(1)/placed.v)))

# $(1) level folder, $(2) sign-off folder, $(3) corner
final_parasitics = $(strip $(if $(call signoff_done,$(2)),$(2)/parasitics/$(3).spef,\
    $(if $(filter %/placed.v,$(call final_netlist,$(1),$(2))),,$(1)/final.spef)))

LANE_NETLIST := $(call final_netlist,$(LANE),$(SIGNOFF_BUILD)/jam_lane)
TOP_NETLIST := $(call final_netlist,$(TOP),$(SIGNOFF_BUILD)/zaratite_jam)
EXPORTED_NETLISTS := $(filter $(CHECKS)/%,$(LANE_NETLIST) $(TOP_NETLIST))

# The database is read afresh on every call, since the layout may have been redone since.
$(CHECKS)/%.final.v: FORCE
	@mkdir -p $(dir $@)
	DATABASE=$(BUILD)/$*/final.odb NETLIST=$@ $(PNR) scripts/write_netlist.tcl > $(@:.v=.log) 2>&1 \
	    || { tail -20 $(@:.v=.log); exit 1; }

# SCAN SHIFT
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --cells $(CELL_MODELS) --simulator "$(SIMULATE_NETLIST)"
SCAN_CASE := tests/cases/scan_chain_gap

.PHONY: scan-shift scan-shift-fails

scan-shift: | $(EXPORTED_NETLISTS)
	$(call require_simulator,SIMULATE_NETLIST)
	$(SCAN_SHIFT) lane --netlist $(LANE_NETLIST) --chains $(LANE)/scan_chains.tsv --work $(CHECKS)/scan/lane; \
	lane=$$?; \
	$(SCAN_SHIFT) top --netlist $(TOP_NETLIST) $(LANE_NETLIST) --models $(SRAM_MODEL) \
	    --chains $(TOP)/scan_chains.tsv --lane-chains $(LANE)/scan_chains.tsv --work $(CHECKS)/scan/top; \
	test $$lane -eq 0 -a $$? -eq 0

# The kept lane's chain 5 skips its middle flop. Its whole twin must pass, and the kept one must fail on
# chain 5 alone.
scan-shift-fails:
	$(call require_simulator,SIMULATE_NETLIST)
	@mkdir -p $(CHECKS)/scan_case
	$(PYTHON) $(SCAN_CASE)/generate.py --check --good $(CHECKS)/scan_case/whole.v
	$(SCAN_SHIFT) lane --netlist $(CHECKS)/scan_case/whole.v --chains $(SCAN_CASE)/scan_chains.tsv \
	    --work $(CHECKS)/scan_case/whole > $(CHECKS)/scan_case/whole.out
	! $(SCAN_SHIFT) lane --netlist $(SCAN_CASE)/placed.v --chains $(SCAN_CASE)/scan_chains.tsv \
	    --work $(CHECKS)/scan_case/gap > $(CHECKS)/scan_case/gap.out
	grep '^FAIL' $(CHECKS)/scan_case/gap.out
	test "$$(grep '^FAIL scan lane chain' $(CHECKS)/scan_case/gap.out | cut -d: -f1)" = "FAIL scan lane chain 5"

# RESET SIMULATION
RESET_SIM = $(PYTHON) scripts/reset_sim.py --rtl $(CHIP_RTL) --models $(SRAM_MODEL) $(GATE_MODEL) \
    --simulator "$(SIMULATE)"
RESET_CASE := tests/cases/reset_request_unset

.PHONY: reset-sim reset-sim-fails

reset-sim:
	$(call require_simulator,SIMULATE)
	$(RESET_SIM) --work $(CHECKS)/reset

# The kept frame editor leaves tmpl_req without a reset, which every lane must show.
reset-sim-fails:
	$(call require_simulator,SIMULATE)
	@mkdir -p $(CHECKS)/reset_case
	$(PYTHON) $(RESET_CASE)/generate.py --out $(CHECKS)/reset_case/frame_editor.sv
	! $(RESET_SIM) --replace $(CHECKS)/reset_case/frame_editor.sv --work $(CHECKS)/reset_case \
	    > $(CHECKS)/reset_case/result.out
	grep '^FAIL' $(CHECKS)/reset_case/result.out
	for lane in 0 1 2 3; do grep -q "^FAIL reset u_lane$$lane.tmpl_req:" $(CHECKS)/reset_case/result.out || exit 1; done

# FLAT TIMING AND CLOCK FIGURES
# One session of the router's timer for each mode and corner. The lane's netlist is linked under every
# instance, each with its own parasitics. $(1) script, $(2) mode, $(3) corner, $(4) report prefix, $(5) inputs
define timing_session
mkdir -p $(dir $(4)); \
FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS=$(SRAM_LEF) MACRO_LIBS_SS=$(SRAM_LIB) \
    MACRO_LIBS_FF=$(SRAM_LIB) MODE=$(2) CORNER=$(3) REPORT=$(4) $(5) $(PNR) scripts/$(1).tcl > $(4).log 2>&1; \
status=$$?; \
grep -E '^(PASS|FAIL|note|worst|lane exceptions|  )' $(4).log; \
if grep -E '^(Error|\[ERROR)' $(4).log; then echo "FAIL $(1) $(2) $(3): stopped, see $(4).log"; fi; \
test $$status -eq 0
endef

# $(1) mode, $(2) corner
design_inputs = LANE_NETLIST=$(LANE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
    LANE_SPEF=$(call final_parasitics,$(LANE),$(SIGNOFF_BUILD)/jam_lane,$(2)) \
    TOP_SPEF=$(call final_parasitics,$(TOP),$(SIGNOFF_BUILD)/zaratite_jam,$(2)) \
    TOP_SDC=constraints/zaratite_jam.$(1).sdc LANE_SDC=constraints/jam_lane.$(1).sdc

DETOUR_CASE := tests/cases/rx_count_detour
DETOUR_INPUTS := LANE_NETLIST=$(DETOUR_CASE)/jam_lane.v TOP_NETLIST=$(DETOUR_CASE)/zaratite_jam.v \
    LANE_SPEF=$(DETOUR_CASE)/jam_lane.spef TOP_SPEF= TOP_SDC=$(DETOUR_CASE)/zaratite_jam.sdc \
    LANE_SDC=$(DETOUR_CASE)/jam_lane.sdc

# The figures come from the routed databases where they exist, else from the placed ones.
LANE_DATABASE := $(or $(wildcard $(LANE)/final.odb),$(LANE)/4_stitched.odb)
TOP_DATABASE := $(or $(wildcard $(TOP)/final.odb),$(TOP)/4_stitched.odb)

# $(1) level, $(2) database, $(3) log, $(4) further environment
define layout_session
FLOW_DIR=$(CURDIR)/flow LEVEL=$(1) DATABASE=$(2) $(4) $(PNR) scripts/layout_figures.tcl > $(3) 2>&1; \
status=$$?; \
echo "read $(2)"; \
grep -E '^(PASS|FAIL|  )' $(3); \
if grep -E '^(Error|\[ERROR)' $(3); then echo "FAIL figures $(1): stopped, see $(3)"; fi; \
test $$status -eq 0
endef

CHANNEL_CASE := tests/cases/top_channel_wide

.PHONY: flat-timing flat-timing-fails clock-figures clock-figures-fails

LANE_PARASITICS_READ = $(or $(call final_parasitics,$(LANE),$(SIGNOFF_BUILD)/jam_lane,CORNER),no parasitics)
TOP_PARASITICS_READ = $(or $(call final_parasitics,$(TOP),$(SIGNOFF_BUILD)/zaratite_jam,CORNER),no parasitics)

define show_inputs
@echo "read $(LANE_NETLIST) under every lane, with $(LANE_PARASITICS_READ)"
@echo "read $(TOP_NETLIST), with $(TOP_PARASITICS_READ)"
endef

flat-timing: | $(EXPORTED_NETLISTS)
	$(show_inputs)
	failed=0; \
	for mode in func shift; do \
	    for corner in SS FF; do \
	        { $(call timing_session,flat_timing,$$mode,$$corner,$(CHECKS)/flat/$$mode.$$corner,\
	            $(call design_inputs,$$mode,$$corner)); } || failed=1; \
	    done; \
	done; \
	test $$failed -eq 0

# The kept case sends one bit of lane 2's receive count through 60 buffers, which must miss its 800 ps bound.
flat-timing-fails:
	@mkdir -p $(CHECKS)
	$(PYTHON) $(DETOUR_CASE)/generate.py --check
	! { $(call timing_session,flat_timing,func,SS,$(CHECKS)/flat_case/func.SS,$(DETOUR_INPUTS)); } \
	    > $(CHECKS)/flat_case.out
	cat $(CHECKS)/flat_case.out
	grep -q '^FAIL flat timing func SS setup' $(CHECKS)/flat_case.out
	grep '^worst setup' $(CHECKS)/flat_case.out | head -1 | grep -q 'u_lane2/u_rx_gearbox.word_count_gray\[1\]'

clock-figures: | $(EXPORTED_NETLISTS)
	$(show_inputs)
	@mkdir -p $(CHECKS)/figures
	failed=0; \
	for corner in SS FF; do \
	    { $(call timing_session,clock_figures,func,$$corner,$(CHECKS)/figures/$$corner,\
	        $(call design_inputs,func,$$corner) SRAM_OFFSETS=1); } || failed=1; \
	done; \
	{ $(call layout_session,lane,$(LANE_DATABASE),$(CHECKS)/figures/lane.log); } || failed=1; \
	{ $(call layout_session,top,$(TOP_DATABASE),$(CHECKS)/figures/top.log); } || failed=1; \
	test $$failed -eq 0

# The SRAM case puts a buffer ahead of u_dup_buffer0's clock pin in a copy of the routed top's netlist,
# which must fail that SRAM's clock offset and nothing else.
SRAM_LATE_CASE := tests/cases/sram_clock_late

.PHONY: clock-figures-sram-fails

clock-figures-sram-fails: | $(EXPORTED_NETLISTS)
	@mkdir -p $(CHECKS)/sram_case
	$(PYTHON) $(SRAM_LATE_CASE)/generate.py $(TOP_NETLIST) $(CHECKS)/sram_case/zaratite_jam.v
	! { $(call timing_session,clock_figures,func,SS,$(CHECKS)/sram_case/SS,\
	    $(call design_inputs,func,SS) TOP_NETLIST=$(CHECKS)/sram_case/zaratite_jam.v SRAM_OFFSETS=1); } \
	    > $(CHECKS)/sram_case.out
	grep '^FAIL' $(CHECKS)/sram_case.out
	test "$$(grep -c '^FAIL' $(CHECKS)/sram_case.out)" = 1
	grep -q '^FAIL sram_offset_change SS u_dup_buffer0:' $(CHECKS)/sram_case.out

# The detour case must fail lane 2's count bus on its delay and its bit skew, and the lanes' match, and
# nothing else. The channel case has lanes 1 and 2 20 um apart, which must fail the channel width.
clock-figures-fails:
	@mkdir -p $(CHECKS)
	$(PYTHON) $(DETOUR_CASE)/generate.py --check
	$(PYTHON) $(CHANNEL_CASE)/generate.py --check
	! { $(call timing_session,clock_figures,func,SS,$(CHECKS)/figures_case/SS,$(DETOUR_INPUTS)); } \
	    > $(CHECKS)/figures_case.out
	grep '^FAIL' $(CHECKS)/figures_case.out
	test "$$(grep -c '^FAIL' $(CHECKS)/figures_case.out)" = 3
	grep -q '^FAIL gray_delay SS u_lane2/rx_count_gray:' $(CHECKS)/figures_case.out
	grep -q '^FAIL gray_skew SS u_lane2/rx_count_gray:' $(CHECKS)/figures_case.out
	grep -q '^FAIL rx_count_spread SS lanes:' $(CHECKS)/figures_case.out
	! { $(call layout_session,top,$(CHANNEL_CASE)/top.def,$(CHECKS)/figures_case/top.log,\
	    LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CHANNEL_CASE)/blocks.lef"); } \
	    > $(CHECKS)/channel_case.out
	cat $(CHECKS)/channel_case.out
	grep -q '^FAIL channels zaratite_jam: widest 20.000 um' $(CHECKS)/channel_case.out

# PIN LATENCY
# The bench's lowest and highest latency of each lane, moved by the routed clocks and count buses at SS and
# FF, must stay within 100 ns at the data pins and the lanes within 2.56 ns of each other. The bench's figures
# are those of the top's sign-off run.
BENCH_LOGS ?= $(SIGNOFF_BUILD)/zaratite_jam/bench
PIN_LATENCY = $(PYTHON) scripts/pin_latency.py --limit-ns 100 --match-ns 2.56
LATENCY_CASE := tests/cases/bench_latency_high

.PHONY: pin-latency pin-latency-fails

pin-latency: | $(EXPORTED_NETLISTS)
	$(show_inputs)
	@mkdir -p $(CHECKS)/pin_latency
	rm -f $(CHECKS)/pin_latency/*.tsv
	failed=0; \
	for corner in SS FF; do \
	    { $(call timing_session,pin_latency,func,$$corner,$(CHECKS)/pin_latency/$$corner,\
	        $(call design_inputs,func,$$corner) THREADS=$(THREADS)); } || failed=1; \
	done; \
	$(PIN_LATENCY) --bench $(BENCH_LOGS) --timing $(foreach corner,SS FF,$(corner)=$(CHECKS)/pin_latency/$(corner).tsv) \
	    --summary $(CHECKS)/pin_latency/summary.tsv || failed=1; \
	test $$failed -eq 0

# The case's bench gives lane 2 a highest latency of 99.9 ns, which must fail that lane alone at both
# corners. A bench folder without its logs must fail as a missing input.
pin-latency-fails:
	@mkdir -p $(CHECKS)/latency_case
	$(PYTHON) $(LATENCY_CASE)/generate.py --out $(CHECKS)/latency_case
	! $(PIN_LATENCY) --bench $(CHECKS)/latency_case/bench \
	    --timing $(foreach corner,SS FF,$(corner)=$(CHECKS)/latency_case/$(corner).tsv) > $(CHECKS)/latency_case/high.out
	cat $(CHECKS)/latency_case/high.out
	test "$$(grep '^FAIL' $(CHECKS)/latency_case/high.out | cut -d: -f1 | tr '\n' ,)" = \
	    "FAIL pin_latency SS lane 2,FAIL pin_latency FF lane 2,"
	test "$$(grep -c '^PASS' $(CHECKS)/latency_case/high.out)" = 10
	rm -rf $(CHECKS)/latency_case/empty && mkdir $(CHECKS)/latency_case/empty
	! $(PIN_LATENCY) --bench $(CHECKS)/latency_case/empty \
	    --timing $(foreach corner,SS FF,$(corner)=$(CHECKS)/latency_case/$(corner).tsv) > $(CHECKS)/latency_case/missing.out
	cat $(CHECKS)/latency_case/missing.out
	grep -q '^FAIL pin_latency bench: no bench log .*run.test=alignment.log$$' $(CHECKS)/latency_case/missing.out

# GATE ACTIVITY
# Every clock gate of the top and of the four lanes must open in exactly the cycles in which its group loads
# or is accessed, in every bench run, and open at least once in test=workload where its group loads there.
GATE_ACTIVITY = $(PYTHON) scripts/gate_activity.py --jobs $(THREADS)
GATE_CASE := u_dup_buffer2.u_clock_gate

.PHONY: gate-activity gate-activity-fails

gate-activity:
	$(GATE_ACTIVITY) --work $(CHECKS)/gate_activity

# A copy of the RTL with the enable of one SRAM's gate tied to 1, which the bench cannot see, must fail on
# that gate alone.
gate-activity-fails:
	@mkdir -p $(CHECKS)/gate_case
	$(PYTHON) scripts/enable_mutants.py --apply-only --gate $(GATE_CASE) --value 1 --out $(CHECKS)/gate_case/tied
	! $(GATE_ACTIVITY) --rtl $(CHECKS)/gate_case/tied/rtl --work $(CHECKS)/gate_case/work > $(CHECKS)/gate_case/check.out
	grep '^FAIL' $(CHECKS)/gate_case/check.out
	test "$$(grep '^FAIL gate_activity ' $(CHECKS)/gate_case/check.out | cut -d' ' -f3 | sort -u)" = "$(GATE_CASE):"

# CELL GROWTH
# Splits the lane's cell area that the clock tree, repair and port buffers add after placement by source,
# from the placed, clock tree, routed and final databases. A report, not a check.
GROWTH_STAGES := 4_stitched 5_cts 7_route final

.PHONY: cell-growth

cell-growth: $(foreach stage,$(GROWTH_STAGES),$(LANE)/$(stage).odb)
	@mkdir -p $(CHECKS)/growth
	for stage in $(GROWTH_STAGES); do \
	    PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(LANE)/$$stage.odb OUT=$(CHECKS)/growth/$$stage.tsv \
	        $(PNR) scripts/stage_cells.tcl > $(CHECKS)/growth/$$stage.log 2>&1 \
	        || { tail -20 $(CHECKS)/growth/$$stage.log; exit 1; }; \
	done
	$(PYTHON) scripts/cell_growth.py --rows $$(sed -n 's/^rows \([0-9.]*\) um2$$/\1/p' $(CHECKS)/growth/final.log) \
	    $(foreach stage,$(GROWTH_STAGES),$(stage)=$(CHECKS)/growth/$(stage).tsv) | tee $(CHECKS)/growth/summary.txt

# OUTLINES
# Every shape of each level's GDS and LEF must lie inside the die of its DEF. The kept case moves one of the
# lane's obstructions 9 nm past its north edge, which must fail on that shape alone.
OUTLINE_CHECK = $(PYTHON) scripts/check_outline.py
OUTLINE_CASE := tests/cases/outline_shape_out
TOP_LEF := $(TOP)/views/zaratite_jam.lef

.PHONY: check-outline check-outline-fails

check-outline: $(LANE)/final.def $(LANE)/final.gds $(LANE_VIEWS)/jam_lane.lef $(TOP)/final.def $(TOP)/final.gds $(TOP_LEF)
	failed=0; \
	$(OUTLINE_CHECK) --def $(LANE)/final.def --top jam_lane --gds $(LANE)/final.gds --lef $(LANE_VIEWS)/jam_lane.lef \
	    || failed=1; \
	$(OUTLINE_CHECK) --def $(TOP)/final.def --top zaratite_jam --gds $(TOP)/final.gds --lef $(TOP_LEF) || failed=1; \
	test $$failed -eq 0

check-outline-fails: $(LANE)/final.def $(LANE_VIEWS)/jam_lane.lef
	@mkdir -p $(CHECKS)/outline_case
	$(PYTHON) $(OUTLINE_CASE)/generate.py --lef $(LANE_VIEWS)/jam_lane.lef --out $(CHECKS)/outline_case/jam_lane.lef
	! $(OUTLINE_CHECK) --def $(LANE)/final.def --top jam_lane --lef $(CHECKS)/outline_case/jam_lane.lef \
	    > $(CHECKS)/outline_case/check.out
	cat $(CHECKS)/outline_case/check.out
	test "$$(grep -c '^  outside: ' $(CHECKS)/outline_case/check.out)" = 1
	grep -q '^  outside: OBS layer [A-Z0-9]* line [0-9]*: .* 61.029$$' $(CHECKS)/outline_case/check.out
	grep -q '^FAIL LEF .*: 1 shapes outside the die' $(CHECKS)/outline_case/check.out

# SPARES
# Every spare of each level against the record that placement wrote: present, of its recorded cell, FIXED at
# its recorded place, each cluster of the settings' mix, every input on its cluster's tie of the kind's
# polarity, no output driving a net but a tie's own, the lane's listed registers and other cells within reach
# of a cluster, and the top's clusters in the band and the band's registers and other cells within reach of
# one. SPARE_STAGE=placed checks the placed DEFs instead.
SPARE_STAGE ?= final
SPARE_INPUTS = --settings flow/settings.tcl flow/top_settings.tcl --platform $(PLATFORM_DIR)
SPARE_CHECK = $(PYTHON) scripts/check_spares.py $(SPARE_INPUTS)
SPARE_CASE := tests/cases/spare_faults
SPARE_LANE_LEF = $(if $(filter placed,$(SPARE_STAGE)),$(LANE)/jam_lane.lef,$(LANE_VIEWS)/jam_lane.lef)
SPARE_DEFS = $(LANE)/$(SPARE_STAGE).def $(LANE)/spares.tsv $(TOP)/$(SPARE_STAGE).def $(TOP)/spares.tsv $(SPARE_LANE_LEF)

# Shell variable level names the level. Sets def, spares and lef for it.
define spare_level
def=$(LANE)/$(SPARE_STAGE).def; spares=$(LANE)/spares.tsv; lef=(); \
if [ $$level = top ]; then def=$(TOP)/$(SPARE_STAGE).def; spares=$(TOP)/spares.tsv; \
    lef=(--lane-lef $(SPARE_LANE_LEF)); fi
endef

.PHONY: check-spares check-spares-fails

check-spares: $(SPARE_DEFS)
	@mkdir -p $(CHECKS)/spares
	failed=0; for level in lane top; do \
	    $(spare_level); \
	    $(SPARE_CHECK) $$level $$def --spares $$spares "$${lef[@]}" > $(CHECKS)/spares/$$level.out || failed=1; \
	    grep -v '^  ' $(CHECKS)/spares/$$level.out; \
	done; \
	echo "spare lists in $(CHECKS)/spares/lane.out and top.out"; \
	test $$failed -eq 0

# Each case spoils a copy of a level's DEF, and where it needs to the record, with one fault, and must fail on
# its own item alone (the generator lists each case's level and item). The copies are removed once checked.
check-spares-fails: $(SPARE_DEFS)
	@mkdir -p $(CHECKS)/spare_case
	failed=0; \
	while read -r name level item; do \
	    $(spare_level); out=$(CHECKS)/spare_case/$$name; \
	    $(PYTHON) $(SPARE_CASE)/generate.py $$name --def $$def --spares $$spares $(SPARE_INPUTS) "$${lef[@]}" \
	        --out $$out > $$out.made || { cat $$out.made; echo "FAIL $$name: the case was not made"; failed=1; continue; }; \
	    $(SPARE_CHECK) $$level $$out.def --spares $$out.tsv "$${lef[@]}" > $$out.out; status=$$?; \
	    rm -f $$out.def; \
	    found="$$(grep -E '^(FAIL|ERROR)' $$out.out | cut -d: -f1 | tr '\n' ,)"; \
	    if [ $$status -eq 1 ] && [ "$$found" = "FAIL $$item," ]; then echo "PASS $$name: $$(cat $$out.made)"; \
	    else echo "FAIL $$name: status $$status, '$$found' for 'FAIL $$item'"; failed=1; fi; \
	    grep -E '^(FAIL|ERROR)' $$out.out | sed 's/^/    /'; \
	done < <($(PYTHON) $(SPARE_CASE)/generate.py --cases); \
	test $$failed -eq 0

# TRANSMIT TRACES
# Every bench run must give the same transmit words on every lane, cycle for cycle, on the working tree's RTL
# as on that of release 1.3, which is read from the repository's history. A run that holds cases whose
# outcome changed since then is compared only up to the first of them: the tx cycle near which that case's
# first frame leaves, as the generator's check prints it for each case (config's threshold case, where
# release 1.4's rule parts the two). A case line must therefore come at or before the first word that a
# release changes in its run. TRACE_FLAGS="--random-start SEED" starts the working tree's side from random
# values instead of zeros, which a register left out of reset shows.
TRACE_COMPARE = $(PYTHON) scripts/trace_compare.py --builds $(CHECKS)/trace_builds --jobs $(THREADS)
TRACE_REFERENCE ?= f6af833
TRACE_FLAGS ?=

# Sets the shell variable until to one --until option for each run for which the generator prints a case.
define case_cycles
$(PYTHON) tests/cases/generate.py --check > $(CHECKS)/trace_cases.out || { cat $(CHECKS)/trace_cases.out; exit 1; }; \
until=$$(awk '/^[^ ]/ { run = $$1 } \
    /: first frame leaves near tx cycle [0-9]+$$/ && !(run in cycle && cycle[run] <= $$NF) { cycle[run] = $$NF } \
    END { for (run in cycle) printf " --until %s:%d", run, cycle[run] }' $(CHECKS)/trace_cases.out); \
test -n "$$until" || { echo "FAIL trace-compare: no case in $(CHECKS)/trace_cases.out"; exit 1; }; \
echo "runs compared up to their first case:$$until"
endef

.PHONY: trace-compare trace-compare-fails

trace-compare:
	@mkdir -p $(CHECKS)
	$(case_cycles); \
	$(TRACE_COMPARE) --reference $(TRACE_REFERENCE) $$until --work $(CHECKS)/trace $(TRACE_FLAGS)

# Both sides run release 1.1's RTL. Bit 0 of lane 2's word at cycle 3000 of the config run is inverted in the
# new trace, and the twins run's new trace loses its last cycle. Those two runs must fail, config on that word.
trace-compare-fails:
	@mkdir -p $(CHECKS)
	$(case_cycles); \
	! $(TRACE_COMPARE) --reference 476427b --work $(CHECKS)/trace_case --new-commit 476427b $$until \
	    --alter config:2:3000 --drop alignment > $(CHECKS)/trace_case.out
	cat $(CHECKS)/trace_case.out
	test "$$(grep -c '^PASS ' $(CHECKS)/trace_case.out)" = 10
	test "$$(grep -c '^FAIL' $(CHECKS)/trace_case.out)" = 2
	grep -q '^FAIL alignment: trace lengths differ:' $(CHECKS)/trace_case.out
	words=$$(sed -n 's/^FAIL config: lane 2 cycle 3000: 1.1 \([0-9a-f]\{16\}\) new \([0-9a-f]\{16\}\)$$/\1 \2/p' \
	    $(CHECKS)/trace_case.out); \
	test -n "$$words" && test $$(( 0x$${words% *} ^ 0x$${words#* } )) -eq 1

# MUTANT CASES
# Two runs that are not in the sign-off's list catch top mutants that its twelve runs leave: read_queue_wrap
# mutant 30 (entry 14 of lane 1's read queue, 31 in release 1.2's draw) and write_overflow mutant 17 (lane 3's
# writes into a full queue). Both runs must pass on the working RTL and each mutant must fail its own run, so
# the check shows both outcomes itself. The rows come from the top's mutants.csv of a sign-off run, and a draw whose rows
# have moved stops the check.
TOP_MUTANTS ?= $(SIGNOFF_BUILD)/zaratite_jam/mutants/mutants.csv

.PHONY: mutant-cases

mutant-cases:
	$(PYTHON) scripts/mutant_cases.py --csv $(TOP_MUTANTS) --expect 30:read_queue_wrap --expect 17:write_overflow \
	    --work $(CHECKS)/mutant_cases

# PROOFS AGAINST THE RELEASE
# Each module of the top that may change is proved by induction against its copy in release 1.1, and each
# lane module whose file differs from release 1.2 against that copy, with the clock gate cell's latch, the
# reset free after 4 cycles and the scan inputs at 0. An undecided proof fails the target. In the kept cases
# an entry gate of the read queue, one of the parser's write queue and the lane's event counter gates have
# lost their reset term, and the SRAM's gate opens on we alone. Each must fail.
PROVE_CHANGED = $(PYTHON) scripts/prove_changed.py --parallel 2 --jobs 2
PROVE_CASES := read-queue-reset write-queue-reset sram-gate-write lane-counter-reset

# Release 1.5 changes the lane's function after a core reset, at a receive clock stop inside a copy and at a
# duplicate's start dropped inside a copy, in the modules listed here. Their proofs against release 1.2 would
# fail on that by design, so they are read from release 1.4 (commit 5688857), whose text holds release 1.3's
# clock gates and none of the new function, which the bench covers. The threshold rule's three modules are
# read from rtl/, with the threshold write held off as their proofs say.
PROVE_BASE_COMMIT := 5688857
PROVE_BASE_MODULES := jam_lane rx_gearbox frame_decoder frame_editor tx_scheduler
PROVE_BASE = --base-commit $(PROVE_BASE_COMMIT) $(addprefix --base-module=,$(PROVE_BASE_MODULES))

.PHONY: prove-changed prove-changed-fails

prove-changed:
	$(PROVE_CHANGED) $(PROVE_BASE) --out $(CHECKS)/prove_changed

prove-changed-fails:
	@mkdir -p $(CHECKS)/prove_case
	for case in $(PROVE_CASES); do \
	    ! $(PROVE_CHANGED) $(PROVE_BASE) --case $$case --out $(CHECKS)/prove_case > $(CHECKS)/prove_case/$$case.out \
	        || exit 1; \
	    cat $(CHECKS)/prove_case/$$case.out; \
	    grep -q '^FAIL .*, fails on ' $(CHECKS)/prove_case/$$case.out || exit 1; \
	done

# LANE CLOCK
# The lane's own core_clk, rx_clk and tx_clk arrivals behind its pins at SS and FF on the layout's extraction:
# mean, earliest, latest and spread over all registers, the gated ones and the free ones. The top's clock
# constants rest on the core_clk mean. A report, not a check: the clock figures judge the whole chip.
.PHONY: lane-clock

lane-clock: $(LANE)/final.odb $(LANE)/final.spef
	@mkdir -p $(CHECKS)/lane_clock
	DATABASE=$(LANE)/final.odb NETLIST=$(CHECKS)/lane_clock/jam_lane.v $(PNR) scripts/write_netlist.tcl \
	    > $(CHECKS)/lane_clock/netlist.log 2>&1 || { tail -20 $(CHECKS)/lane_clock/netlist.log; exit 1; }
	for corner in SS FF; do \
	    FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=lane CORNER=$$corner \
	        NETLIST=$(CHECKS)/lane_clock/jam_lane.v SDC=$(LANE_SDC) SPEF=$(LANE)/final.spef \
	        REPORT=$(CHECKS)/lane_clock/$$corner.tsv $(PNR) scripts/lane_clock.tcl > $(CHECKS)/lane_clock/$$corner.log 2>&1 \
	        || { tail -20 $(CHECKS)/lane_clock/$$corner.log; exit 1; }; \
	done
	cat $(CHECKS)/lane_clock/SS.tsv; tail -n +2 $(CHECKS)/lane_clock/FF.tsv

# RESET READ-BACK
# The reset runs and test=reset_readback, which reads every lane register back right after a reset of the
# core, of lane 2's receive side and of the transmit side, each alone in mid-traffic. Every run must pass,
# and every register behind a gate that the lanes gained in release 1.3 must hold its reset value in each
# cycle of its reset.
RESET_READBACK = $(PYTHON) scripts/reset_readback.py --jobs $(THREADS)
READBACK_CASE := tests/cases/counter_gate_unreset

.PHONY: reset-readback reset-readback-fails

reset-readback:
	$(RESET_READBACK) --work $(CHECKS)/reset_readback

# The kept register bank's event counter gates open on their pulses alone, so a reset leaves the counts.
# test=reset_readback must fail, and so must the counters' reset values.
reset-readback-fails:
	@mkdir -p $(CHECKS)/readback_case
	$(PYTHON) $(READBACK_CASE)/generate.py --out $(CHECKS)/readback_case/lane_registers.sv
	! $(RESET_READBACK) --replace $(CHECKS)/readback_case/lane_registers.sv --work $(CHECKS)/readback_case/work \
	    > $(CHECKS)/readback_case/check.out
	grep '^FAIL' $(CHECKS)/readback_case/check.out | head -20
	grep -q '^FAIL reset_readback bench test=reset_readback: fail' $(CHECKS)/readback_case/check.out
	grep -q '^FAIL reset_readback u_lane0.u_frame_decision.u_registers.g_event\[0\].u_gate:event_count\[0\]: ' \
	    $(CHECKS)/readback_case/check.out
	test -z "$$(grep '^FAIL reset_readback u_' $(CHECKS)/readback_case/check.out | grep -v ':event_count\[')"

# Two mutants of the frame decoder's start gate that every run passes: lane mutant 26 of release 1.3's draw,
# whose gate opens in every cycle out of reset and stays shut in it, and the gate's enable tied to 0 in
# lane 0. On each, every run must pass, and lane 0's frame start registers must fail their reset values and
# nothing else. Mutant 26 is kept as a case (scripts/mutant_bench.py --kept), since release 1.5's changes to
# the lane's RTL move every row of the draw.
START_GATE := u_lane0.u_frame_decoder.u_start_gate
START_FAILS := $(START_GATE):frame_time_valid: $(START_GATE):start_time:

# $(1) folder of the mutated RTL, $(2) work folder
define start_gate_case
! $(RESET_READBACK) --rtl $(1) --work $(2)/work > $(2)/check.out
grep -E '^(run|FAIL)' $(2)/check.out
! grep -q '^FAIL reset_readback bench ' $(2)/check.out
test "$$(grep '^FAIL reset_readback u_' $(2)/check.out | cut -d' ' -f3 | sort -u | tr '\n' ' ')" = "$(START_FAILS) "
endef

.PHONY: reset-readback-mutant

reset-readback-mutant:
	@mkdir -p $(CHECKS)/readback_mutant $(CHECKS)/readback_tied
	$(PYTHON) scripts/mutant_bench.py jam_lane 26 --kept --apply-only --out $(CHECKS)/readback_mutant/apply
	$(call start_gate_case,$(CHECKS)/readback_mutant/apply/rtl,$(CHECKS)/readback_mutant)
	$(PYTHON) scripts/enable_mutants.py --apply-only --gate $(START_GATE) --value 0 --out $(CHECKS)/readback_tied/apply
	$(call start_gate_case,$(CHECKS)/readback_tied/apply/rtl,$(CHECKS)/readback_tied)

# WORD AGES
# A measurement for lane mutant 26: the age of every timed entry at the delay line's write, against the
# line's fallback age, and the rises of the receive reference that find a frame open, over every run file.
.PHONY: word-ages

word-ages:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/word_ages.py --jobs $(THREADS) --work $(CHECKS)/word_ages
