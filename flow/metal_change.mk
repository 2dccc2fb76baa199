# METAL-ONLY CHANGE
# This stage and its checks ran at commit 2d0911a. The Makefile does not include this file, so none of it is
# part of the build, make signoff or CI.

# The stage synthesizes the repository's RTL with the lane's own settings, finds the functional patch
# register by register against the routed base (build/jam_lane, built from flow/eco/base over rtl/), puts it
# on spare cells and routes only the nets whose pins changed, with every other net held. It adds, removes,
# resizes and moves no cell and repairs nothing.
METAL := $(BUILD)/jam_lane_metal
METAL_VIEWS := $(METAL)/views
METAL_CASE := tests/cases/metal_change
METAL_LIBS := $(EQUIVALENCE_LIBS)
METAL_SPARES ?= spare_*

# SYNTHESIS
# The repository's RTL, with the lane's constraints and script.
$(METAL)/synth/synth.hash: FORCE
	$(call hash_stamp,$@,$(LANE_RTL) $(RTL_HEADERS) constraints/jam_lane.func.sdc $(SYNTHESIS_INPUTS),$(SYNTHESIS_SETTINGS))

$(METAL)/synth/synth.v: $(METAL)/synth/synth.hash
	$(call synthesize,$(METAL)/synth,jam_lane,$(LANE_RTL),constraints/jam_lane.func.sdc,,,)

# FUNCTIONAL PATCH
# The base is read as its netlist, written from its routed database without taps and fill.
$(METAL)/base.hash: FORCE | $(LANE)/final.odb scripts/write_netlist.tcl
	$(call hash_stamp,$@,$|,$(LAYOUT_SETTINGS))

$(METAL)/base.v: $(METAL)/base.hash
	DATABASE=$(LANE)/final.odb NETLIST=$@ $(PNR) scripts/write_netlist.tcl > $(METAL)/base_netlist.log 2>&1 \
	    || { tail -20 $(METAL)/base_netlist.log; exit 1; }

$(METAL)/patch.hash: FORCE | $(METAL)/base.v $(METAL)/synth/synth.v $(METAL_CASE)/clears.tsv scripts/eco_patch.py
	$(call hash_stamp,$@,$|,)

$(METAL)/patch.tsv: $(METAL)/patch.hash
	$(PYTHON) scripts/eco_patch.py --base $(METAL)/base.v --new $(METAL)/synth/synth.v \
	    --clears $(METAL_CASE)/clears.tsv --liberty $(METAL_LIBS) --out $@.new > $(METAL)/patch.log \
	    || { cat $(METAL)/patch.log; exit 1; }
	grep -vE '^  u_' $(METAL)/patch.log
	mv $@.new $@

# LAYOUT
# The patch goes onto spare cells of the base, and only the nets whose pins changed lose their wires. The
# router's own incremental route also moves some neighbours (routed.def), so the changed nets are routed
# again in a scratch layout in which every other net is a special net with the same shapes, and their wiring
# is spliced into the patched layout. The changes report fails on any cell added, removed or moved, and on a
# moved clock net, and lists every other net that moved.
METAL_HELD_CELLS = $(shell cut -f4 $(METAL)/patch.tsv | tail -n +2 | tr ' ' '\n' | sed 's:/[^/]*$$::' | sort -u)

$(eval $(call layout_rules,$(METAL),metal_change.tcl,metal_change,$(LANE_MODES_ENV) BASE=$(LANE)/final.odb \
    PATCH=$(METAL)/patch.tsv SPARES=$(METAL_SPARES),$(METAL)/patched.def $(METAL)/routed.def $(METAL)/touched.txt \
    $(METAL)/used_spares.txt $(METAL)/metal_change.rpt,\
    $(LANE)/final.odb $(METAL)/patch.tsv $(LANE_TIMED)))

$(METAL)/scratch.hash: FORCE | $(METAL)/patched.def $(METAL)/touched.txt scripts/def_hold.py
	$(call hash_stamp,$@,$|,)

$(METAL)/scratch.def: $(METAL)/scratch.hash
	$(PYTHON) scripts/def_hold.py special --patched $(METAL)/patched.def --touched $(METAL)/touched.txt --out $@

$(eval $(call layout_rules,$(METAL),metal_change_route.tcl,metal_change_route,LEVEL=lane,$(METAL)/scratch.routed.def,\
    $(METAL)/scratch.def $(LAYOUT_COMMON)))

$(METAL)/final.hash: FORCE | $(METAL)/scratch.routed.def $(METAL)/patched.def $(METAL)/touched.txt scripts/def_hold.py
	$(call hash_stamp,$@,$|,)

$(METAL)/final.def: $(METAL)/final.hash
	$(PYTHON) scripts/def_hold.py splice --patched $(METAL)/patched.def --touched $(METAL)/touched.txt \
	    --routed $(METAL)/scratch.routed.def --out $@

# The changed layout as a database, its extraction and its timing, as the lane's own final stage writes them
$(eval $(call layout_rules,$(METAL),metal_change_timing.tcl,metal_change_timing,$(LANE_MODES_ENV) \
    PATCH=$(METAL)/patch.tsv,$(METAL)/final.odb $(METAL)/final.spef $(METAL)/final.slack.tsv,\
    $(METAL)/final.def $(METAL)/patch.tsv $(LANE_TIMED)))

$(METAL)/netlist.hash: FORCE | $(METAL)/final.odb scripts/write_netlist.tcl
	$(call hash_stamp,$@,$|,$(LAYOUT_SETTINGS))

$(METAL)/final.v: $(METAL)/netlist.hash
	DATABASE=$(METAL)/final.odb NETLIST=$@ $(PNR) scripts/write_netlist.tcl > $(METAL)/final_netlist.log 2>&1 \
	    || { tail -20 $(METAL)/final_netlist.log; exit 1; }

$(METAL)/gds.hash: FORCE | $(METAL)/final.def flow/gds.py
	$(call hash_stamp,$@,$|,$(KLAYOUT_TECH))

$(METAL)/final.gds: $(METAL)/gds.hash
	$(PYTHON) flow/gds.py --def $(METAL)/final.def --top jam_lane --tech $(KLAYOUT_TECH) --lef $(CELL_LEFS) \
	    --gds $(CELL_GDS) --out $@ > $(METAL)/gds.log 2>&1 || { tail -20 $(METAL)/gds.log; exit 1; }

# CHANGES AND RECORD
# The held route's result must change nothing but the patch's nets. The router's own route is kept as a
# record of what it would have moved, a clock net among them, and fails nothing. The record gives the spares
# used in each lane instance, the nets routed again, the layers whose masks change and the spares left in
# each cluster.
$(METAL)/final.changes.txt: $(METAL)/final.def $(LANE)/final.def scripts/def_changes.py
	$(PYTHON) scripts/def_changes.py $(LANE)/final.def $(METAL)/final.def --cells '$(METAL_SPARES)' \
	    $(METAL_HELD_CELLS) --moved $(METAL)/final.moved.txt --layers $(METAL)/final.layers.txt > $@.new; \
	    status=$$?; echo "final.def: $$(tail -1 $@.new)"; mv $@.new $@; exit $$status

$(METAL)/routed.changes.txt: $(METAL)/routed.def $(LANE)/final.def scripts/def_changes.py
	-$(PYTHON) scripts/def_changes.py $(LANE)/final.def $(METAL)/routed.def --cells '$(METAL_SPARES)' \
	    $(METAL_HELD_CELLS) --moved $(METAL)/routed.moved.txt > $@.new; echo "routed.def: $$(tail -1 $@.new)"
	mv $@.new $@

METAL_FUNCTION := a write to a stage's threshold clears that stage's occurrence count in the cycle of the write
METAL_RECORD = $(PYTHON) scripts/metal_record.py --report $(METAL)/metal_change.rpt --changes $(METAL)/final.changes.txt \
    --layers $(METAL)/final.layers.txt --spares $(LANE)/spares.tsv --lane-def $(LANE)/final.def --top-def $(TOP)/final.def \
    --function "$(METAL_FUNCTION)" --slack $(LANE)/final.slack.tsv $(METAL)/final.slack.tsv

$(METAL)/record.txt: $(METAL)/final.changes.txt $(METAL)/metal_change.rpt $(TOP)/final.def $(LANE)/spares.tsv \
        $(LANE)/final.slack.tsv $(METAL)/final.slack.tsv scripts/metal_record.py flow/settings.tcl
	$(METAL_RECORD) --top-layer $(shell sed -n 's/^set metal_change_top_layer *\([A-Z0-9]*\).*/\1/p' flow/settings.tcl) \
	    --out $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

.PHONY: metal-change

metal-change: $(METAL)/final.gds $(METAL)/final.v $(METAL)/final.slack.tsv $(METAL)/final.changes.txt \
    $(METAL)/routed.changes.txt

# VIEWS
# The shipped lane's views in both modes and every corner, from its own database, written as the base's are.
METAL_ROUTED := $(METAL)/final.odb $(METAL)/final.spef $(LANE)/abstract.sdc $(LAYOUT_COMMON) $(VIEW_SCRIPTS)
METAL_SHIFT_ROUTED := $(METAL)/final.odb $(METAL)/final.spef $(LANE)/abstract.shift.sdc $(LAYOUT_COMMON) $(VIEW_SCRIPTS)

$(eval $(call layout_rules,$(METAL),views.tcl,views.ss,LEVEL=lane MODE=func CORNER=SS ABSTRACT_SDC=$(LANE)/abstract.sdc \
    VIEW_DIR=$(METAL_VIEWS),$(METAL_VIEWS)/jam_lane_ss.lib $(METAL_VIEWS)/jam_lane.lef,$(METAL_ROUTED)))

$(eval $(call layout_rules,$(METAL),views.tcl,views.ff,LEVEL=lane MODE=func CORNER=FF ABSTRACT_SDC=$(LANE)/abstract.sdc \
    VIEW_DIR=$(METAL_VIEWS),$(METAL_VIEWS)/jam_lane_ff.lib,$(METAL_ROUTED)))

$(eval $(call layout_rules,$(METAL),views.tcl,views.tt,LEVEL=lane MODE=func CORNER=TT ABSTRACT_SDC=$(LANE)/abstract.sdc \
    VIEW_DIR=$(METAL_VIEWS),$(METAL_VIEWS)/jam_lane_tt.lib,$(METAL_ROUTED)))

$(eval $(call layout_rules,$(METAL),views.tcl,views.shift_ss,LEVEL=lane MODE=shift CORNER=SS \
    ABSTRACT_SDC=$(LANE)/abstract.shift.sdc VIEW_DIR=$(METAL_VIEWS),$(METAL_VIEWS)/jam_lane_shift_ss.lib,$(METAL_SHIFT_ROUTED)))

$(eval $(call layout_rules,$(METAL),views.tcl,views.shift_tt,LEVEL=lane MODE=shift CORNER=TT \
    ABSTRACT_SDC=$(LANE)/abstract.shift.sdc VIEW_DIR=$(METAL_VIEWS),$(METAL_VIEWS)/jam_lane_shift_tt.lib,$(METAL_SHIFT_ROUTED)))

$(eval $(call layout_rules,$(METAL),views.tcl,views.shift_ff,LEVEL=lane MODE=shift CORNER=FF \
    ABSTRACT_SDC=$(LANE)/abstract.shift.sdc VIEW_DIR=$(METAL_VIEWS),$(METAL_VIEWS)/jam_lane_shift_ff.lib,$(METAL_SHIFT_ROUTED)))

METAL_VIEW_FILES := $(METAL_VIEWS)/jam_lane.lef $(foreach corner,ss tt ff,$(METAL_VIEWS)/jam_lane_$(corner).lib \
    $(METAL_VIEWS)/jam_lane_shift_$(corner).lib)

.PHONY: views-jam_lane_metal

views-jam_lane_metal: $(METAL_VIEW_FILES)

# Every arc of the shipped lane's views against the base's, in both modes and every corner. An arc that moves
# is named.
.PHONY: metal-arcs

metal-arcs: $(METAL_VIEW_FILES) $(LANE_VIEWS)/jam_lane_ss.lib $(LANE_VIEWS)/jam_lane_tt.lib $(LANE_VIEWS)/jam_lane_ff.lib \
        $(foreach corner,ss tt ff,$(LANE_VIEWS)/jam_lane_shift_$(corner).lib) scripts/lib_arcs.py
	@mkdir -p $(CHECKS)/metal_arcs
	failed=0; for view in ss tt ff shift_ss shift_tt shift_ff; do \
	    $(PYTHON) scripts/lib_arcs.py $(LANE_VIEWS)/jam_lane_$$view.lib $(METAL_VIEWS)/jam_lane_$$view.lib \
	        > $(CHECKS)/metal_arcs/$$view.txt || failed=1; \
	    grep -E '^(PASS|FAIL|MOVED)' $(CHECKS)/metal_arcs/$$view.txt; \
	done; test $$failed -eq 0

# FAILING CASES
# The patch derivation must refuse a clear table with stages 0 and 1 swapped, on exactly their 32 count
# registers, and one that takes each clear as its gate's whole enable, on the four clears that the reset
# input reaches. The changes report must fail a copy of the base with a clock net moved by a track and a
# cell moved by a site, on those two alone. The arc comparison must fail a view without one timing group,
# and the record a change held below M3, which its M4 wiring breaks.
.PHONY: metal-change-fails

metal-change-fails: $(METAL)/base.v $(METAL)/synth/synth.v $(LANE)/final.def $(LANE_VIEWS)/jam_lane_ss.lib \
        $(METAL)/record.txt
	@mkdir -p $(METAL)/cases
	! $(PYTHON) scripts/eco_patch.py --base $(METAL)/base.v --new $(METAL)/synth/synth.v \
	    --clears $(METAL_CASE)/clears_swapped.tsv --liberty $(METAL_LIBS) --out $(METAL)/cases/patch.tsv \
	    > $(METAL)/cases/swapped.out
	grep '^FAIL' $(METAL)/cases/swapped.out | tail -3
	test "$$(grep -c '^FAIL register u_frame_decision.u_sequencer.stage_count.*cleared by' $(METAL)/cases/swapped.out)" = 32
	test "$$(grep -c '^FAIL' $(METAL)/cases/swapped.out)" = 33
	! $(PYTHON) scripts/eco_patch.py --base $(METAL)/base.v --new $(METAL)/synth/synth.v \
	    --clears $(METAL_CASE)/clears_port.tsv --liberty $(METAL_LIBS) --out $(METAL)/cases/patch.tsv \
	    > $(METAL)/cases/port.out
	grep 'fan-out of input' $(METAL)/cases/port.out
	test "$$(grep -c '^FAIL clear pin .* lies in the fan-out of input core_rst_n_sync$$' $(METAL)/cases/port.out)" = 4
	$(PYTHON) $(METAL_CASE)/generate.py $(LANE)/final.def $(METAL)/cases/moved.def
	! $(PYTHON) scripts/def_changes.py $(LANE)/final.def $(METAL)/cases/moved.def > $(METAL)/cases/moved.out
	cat $(METAL)/cases/moved.out
	test "$$(grep -c '^cell changed: ' $(METAL)/cases/moved.out)" = 1
	test "$$(grep -c '^net moved (held): .* (clock)$$' $(METAL)/cases/moved.out)" = 1
	grep -q ', 2 faults$$' $(METAL)/cases/moved.out
	$(PYTHON) $(METAL_CASE)/drop_arc.py $(LANE_VIEWS)/jam_lane_ss.lib $(METAL)/cases/dropped.lib
	! $(PYTHON) scripts/lib_arcs.py $(LANE_VIEWS)/jam_lane_ss.lib $(METAL)/cases/dropped.lib > $(METAL)/cases/arcs.out
	grep '^FAIL arcs' $(METAL)/cases/arcs.out
	grep -q '^FAIL arcs: .*, [1-9][0-9]* gone or unlike' $(METAL)/cases/arcs.out
	! $(METAL_RECORD) --top-layer M3 --out $(METAL)/cases/record.txt
	grep '^FAIL masks above M3: V3 M4$$' $(METAL)/cases/record.txt

# CLOCK ARRIVALS
# No clock net is touched, so every register's clock arrival in the shipped lane must equal the base's, each
# on its own extraction, at SS and FF.
.PHONY: metal-clock

metal-clock: $(METAL)/final.v $(METAL)/final.spef $(METAL)/base.v $(LANE)/final.spef scripts/lane_clock.tcl \
        scripts/clock_equal.py
	@mkdir -p $(CHECKS)/metal_clock
	failed=0; for corner in SS FF; do \
	    for level in base metal; do \
	        if [ $$level = base ]; then netlist=$(METAL)/base.v; spef=$(LANE)/final.spef; \
	        else netlist=$(METAL)/final.v; spef=$(METAL)/final.spef; fi; \
	        FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=lane CORNER=$$corner NETLIST=$$netlist \
	            SDC=$(LANE_SDC) SPEF=$$spef REPORT=$(CHECKS)/metal_clock/$$level.$$corner.tsv \
	            ARRIVALS=$(CHECKS)/metal_clock/$$level.$$corner.arrivals $(PNR) scripts/lane_clock.tcl \
	            > $(CHECKS)/metal_clock/$$level.$$corner.log 2>&1 || { tail -20 $(CHECKS)/metal_clock/$$level.$$corner.log; exit 1; }; \
	    done; \
	    $(PYTHON) scripts/clock_equal.py $(CHECKS)/metal_clock/base.$$corner.arrivals \
	        $(CHECKS)/metal_clock/metal.$$corner.arrivals --label "at $$corner" || failed=1; \
	done; test $$failed -eq 0

# The kept case shifts one register's arrival in a copy of the base's SS arrivals by 1 ps, which must fail.
.PHONY: metal-clock-fails

metal-clock-fails:
	test -f $(CHECKS)/metal_clock/base.SS.arrivals || { echo "run make metal-clock first"; exit 1; }
	awk -F'\t' -v OFS='\t' 'NR == 1 { $$3 = $$3 + 1.0 } { print }' $(CHECKS)/metal_clock/base.SS.arrivals \
	    > $(CHECKS)/metal_clock/shifted.arrivals
	! $(PYTHON) scripts/clock_equal.py $(CHECKS)/metal_clock/base.SS.arrivals $(CHECKS)/metal_clock/shifted.arrivals \
	    --label "with one arrival 1 ps late" > $(CHECKS)/metal_clock/shifted.out
	cat $(CHECKS)/metal_clock/shifted.out
	grep -q 'largest difference 1.000 ps' $(CHECKS)/metal_clock/shifted.out

# CHIP GDS
# The top as built against the base, with the shipped lane's GDS in place of the base's.
$(METAL)/chip_gds.hash: FORCE | $(TOP)/final.def $(METAL)/final.gds $(METAL_VIEWS)/jam_lane.lef flow/top_gds.py
	$(call hash_stamp,$@,$|,$(KLAYOUT_TECH) $(CELL_LEFS) $(CELL_GDS) $(SRAM_LEF))

$(TOP)/shipped.gds: $(METAL)/chip_gds.hash
	$(PYTHON) flow/top_gds.py --def $(TOP)/final.def --top zaratite_jam --tech $(KLAYOUT_TECH) \
	    --lef $(CELL_LEFS) $(METAL_VIEWS)/jam_lane.lef $(SRAM_LEF) --gds $(CELL_GDS) --block $(METAL)/final.gds \
	    --allow-empty 'fakeram_.*' --out $@ > $(METAL)/chip_gds.log 2>&1 || { tail -20 $(METAL)/chip_gds.log; exit 1; }

.PHONY: metal-record

metal-record: $(METAL)/record.txt

# THRESHOLD RULE
# Release 1.4 clears a stage's count when its threshold is written, and the config run's last case rests on
# that rule. The lane of release 1.3, rebuilt from its three modules in flow/eco/base, must fail that run on
# the case's own frames and nowhere else: its output frames on lanes 1 and 3, which the generator prints,
# and each lane's read of its stage 0 count. The generator's check also keeps the run file current.
THRESHOLD_BASE := flow/eco/base
THRESHOLD_WORK := $(CHECKS)/threshold_case

.PHONY: threshold-case-base

threshold-case-base:
	@mkdir -p $(THRESHOLD_WORK)
	$(PYTHON) tests/cases/generate.py --check config > $(THRESHOLD_WORK)/generated.out \
	    || { cat $(THRESHOLD_WORK)/generated.out; exit 1; }
	cat $(THRESHOLD_WORK)/generated.out
	$(PYTHON) scripts/mutant_bench.py jam_lane none --base-dir $(THRESHOLD_BASE) --only test=config \
	    --out $(THRESHOLD_WORK)/bench
	$(PYTHON) scripts/case_failures.py --generated $(THRESHOLD_WORK)/generated.out --case "threshold case" \
	    --log '$(THRESHOLD_WORK)/bench/test=config.log' --reads 1204 3204

# THRESHOLD RULE PROOFS
# The three modules that release 1.4 changes, each proved against its release 1.3 copy with no threshold
# write: the sequencer's new input held at 0, the register bank's new output left open, and in the decision
# block the decode between them assumed 0. In the failing cases the hold or the assumption is dropped, and the
# counter gates lose their reset term in the register bank, alone and under the decision block's assumption.
PROVE_THRESHOLD := trigger_sequencer lane_registers frame_decision
PROVE_THRESHOLD_CASES := threshold-write-free threshold-decode-free lane-counter-reset decision-counter-reset

.PHONY: prove-threshold prove-threshold-fails

prove-threshold:
	$(PROVE_CHANGED) --lane-release f6af833 --out $(CHECKS)/prove_threshold $(PROVE_THRESHOLD)

prove-threshold-fails:
	@mkdir -p $(CHECKS)/prove_threshold_case
	for case in $(PROVE_THRESHOLD_CASES); do \
	    ! $(PROVE_CHANGED) --lane-release f6af833 --case $$case --out $(CHECKS)/prove_threshold_case \
	        > $(CHECKS)/prove_threshold_case/$$case.out || exit 1; \
	    cat $(CHECKS)/prove_threshold_case/$$case.out; \
	    grep -q '^FAIL .*, fails on ' $(CHECKS)/prove_threshold_case/$$case.out || exit 1; \
	done
