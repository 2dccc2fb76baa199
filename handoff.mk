# HAND-OFF
# `make handoff` gathers each level's views into $(BUILD)/handoff/LEVEL/: GDS, final netlist without taps
# and fill, SPEF, the SDC of each mode, its LEF, a Liberty view for each mode and corner (SS, TT and FF) and
# its spare list. The top's list holds every lane's spares in the top's coordinates and then its own.
HANDOFF := $(BUILD)/handoff
MODES := func shift

# WRITTEN CONSTRAINTS
# Each mode's SDC as the routed level reads it.
# $(1) level folder, $(2) level, $(3) mode, $(4) further environment, $(5) further inputs
define sdc_rules
$(1)/sdc.$(3).hash: FORCE | $(1)/final.odb $(1)/final.spef constraints/$(2).$(3).sdc scripts/write_sdc.tcl \
    $(LAYOUT_COMMON) $(5)
	$$(call hash_stamp,$$@,$$|,$(LAYOUT_SETTINGS) $(PLATFORM_DIR) $(4))

$(1)/final.$(3).sdc: $(1)/sdc.$(3).hash
	FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(1)/final.odb SPEF=$(1)/final.spef \
	    SDC=constraints/$(2).$(3).sdc OUT=$$@ $(4) $(PNR) scripts/write_sdc.tcl > $(1)/sdc.$(3).log 2>&1 \
	    || { tail -20 $(1)/sdc.$(3).log; exit 1; }
endef

TOP_VIEWS_READ := $(LANE_VIEWS)/jam_lane.lef $(LANE_VIEWS)/jam_lane_ss.lib

$(foreach mode,$(MODES),$(eval $(call sdc_rules,$(LANE),jam_lane,$(mode),LEVEL=lane,)))
$(foreach mode,$(MODES),$(eval $(call sdc_rules,$(TOP),zaratite_jam,$(mode),LEVEL=top $(TOP_ROUTED_MACROS),\
    $(TOP_COMMON) $(TOP_VIEWS_READ))))

# TOP VIEWS
# The routed top with its four lanes, written as the lane's routed views are: from constraints without the
# driving cells, one corner a session. Each session reads the lanes' view of its own corner and mode, and the
# SRAMs' typical view at every corner.
TOP_VIEW_DIR := $(TOP)/views
TOP_VIEW_LEFS := MACRO_LEFS="$(LANE_VIEWS)/jam_lane.lef $(SRAM_LEF)"
TOP_ROUTED := $(TOP)/final.odb $(TOP)/final.spef $(TOP)/abstract.sdc $(LANE_VIEWS)/jam_lane.lef $(TOP_COMMON) \
    $(VIEW_SCRIPTS)

$(TOP)/abstract_sdc.hash: FORCE | $(TOP_SDC)
	$(call hash_stamp,$@,$|,)

$(TOP)/abstract.sdc: $(TOP)/abstract_sdc.hash
	grep -v '^ *set_driving_cell' $(TOP_SDC) > $@

CORNERS := ss tt ff
upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# $(1) corner, in small letters
top_view_env = LEVEL=top MODE=func CORNER=$(call upper,$(1)) ABSTRACT_SDC=$(TOP)/abstract.sdc VIEW_DIR=$(TOP_VIEW_DIR) \
    $(TOP_VIEW_LEFS) MACRO_LIBS_$(call upper,$(1))="$(LANE_VIEWS)/jam_lane_$(1).lib $(SRAM_LIB)"

$(eval $(call layout_rules,$(TOP),views.tcl,views.ss,$(call top_view_env,ss),\
    $(TOP_VIEW_DIR)/zaratite_jam_ss.lib $(TOP_VIEW_DIR)/zaratite_jam.lef,$(TOP_ROUTED) $(LANE_VIEWS)/jam_lane_ss.lib))

$(eval $(call layout_rules,$(TOP),views.tcl,views.tt,$(call top_view_env,tt),\
    $(TOP_VIEW_DIR)/zaratite_jam_tt.lib,$(TOP_ROUTED) $(LANE_VIEWS)/jam_lane_tt.lib))

$(eval $(call layout_rules,$(TOP),views.tcl,views.ff,$(call top_view_env,ff),\
    $(TOP_VIEW_DIR)/zaratite_jam_ff.lib,$(TOP_ROUTED) $(LANE_VIEWS)/jam_lane_ff.lib))

TOP_VIEW_FILES := $(TOP_VIEW_DIR)/zaratite_jam.lef $(foreach corner,$(CORNERS),$(TOP_VIEW_DIR)/zaratite_jam_$(corner).lib)

.PHONY: views-zaratite_jam
views-zaratite_jam: $(TOP_VIEW_FILES)

# SHIFT VIEWS
# Each level's shift views come from its shift SDC without the driving cells and without the case analysis
# that holds scan_en, scan_mode and the resets. The level's own shift_view SDC times those ports instead.
# $(1) level folder, $(2) level, $(3) shift SDC
define shift_sdc_rules
$(1)/abstract_shift_sdc.hash: FORCE | $(3) constraints/$(2).shift_view.sdc
	$$(call hash_stamp,$$@,$$|,)

$(1)/abstract.shift.sdc: $(1)/abstract_shift_sdc.hash
	grep -v -e '^ *set_driving_cell' -e '^ *set_case_analysis' $(3) | cat - constraints/$(2).shift_view.sdc > $$@
endef

$(eval $(call shift_sdc_rules,$(LANE),jam_lane,$(LANE_SHIFT_SDC)))
$(eval $(call shift_sdc_rules,$(TOP),zaratite_jam,$(TOP_SHIFT_SDC)))

LANE_SHIFT_ROUTED := $(LANE)/final.odb $(LANE)/final.spef $(LANE)/abstract.shift.sdc $(LAYOUT_COMMON) $(VIEW_SCRIPTS)
TOP_SHIFT_ROUTED := $(TOP)/final.odb $(TOP)/final.spef $(TOP)/abstract.shift.sdc $(LANE_VIEWS)/jam_lane.lef $(TOP_COMMON) \
    $(VIEW_SCRIPTS)

$(foreach corner,$(CORNERS),$(eval $(call layout_rules,$(LANE),views.tcl,views.shift.$(corner),\
    LEVEL=lane MODE=shift CORNER=$(call upper,$(corner)) ABSTRACT_SDC=$(LANE)/abstract.shift.sdc VIEW_DIR=$(LANE_VIEWS),\
    $(LANE_VIEWS)/jam_lane_shift_$(corner).lib,$(LANE_SHIFT_ROUTED))))

$(foreach corner,$(CORNERS),$(eval $(call layout_rules,$(TOP),views.tcl,views.shift.$(corner),\
    LEVEL=top MODE=shift CORNER=$(call upper,$(corner)) ABSTRACT_SDC=$(TOP)/abstract.shift.sdc VIEW_DIR=$(TOP_VIEW_DIR) \
    $(TOP_VIEW_LEFS) MACRO_LIBS_$(call upper,$(corner))="$(LANE_VIEWS)/jam_lane_shift_$(corner).lib $(SRAM_LIB)",\
    $(TOP_VIEW_DIR)/zaratite_jam_shift_$(corner).lib,$(TOP_SHIFT_ROUTED) $(LANE_VIEWS)/jam_lane_shift_$(corner).lib)))

LANE_SHIFT_VIEW_FILES := $(foreach corner,$(CORNERS),$(LANE_VIEWS)/jam_lane_shift_$(corner).lib)
TOP_SHIFT_VIEW_FILES := $(foreach corner,$(CORNERS),$(TOP_VIEW_DIR)/zaratite_jam_shift_$(corner).lib)

.PHONY: shift-views-jam_lane shift-views-zaratite_jam
shift-views-jam_lane: $(LANE_SHIFT_VIEW_FILES)
shift-views-zaratite_jam: $(TOP_SHIFT_VIEW_FILES)

# VIEW CHECK
# Each level is timed routed in each mode and corner as its views are written, and every arc of each view
# must give the same within 1 ps. The model's clock-to-output arcs always lie on the safe side of the routed
# timing, late ones higher and early ones lower, by up to 1.04 ps on the release layouts, so they may lie up
# to 2 ps that way. Arcs not compared are listed, with the reason, in view_check/LEVEL.MODE.CORNER.skipped.
VIEW_CHECK := $(BUILD)/view_check
COMPARE_ARCS = $(PYTHON) scripts/compare_arcs.py --tolerance 1 --safe-side 2
ARCS_CASE := tests/cases/top_view_arcs

# $(1) level, $(2) mode, $(3) corner
view_file = $(if $(filter top,$(1)),$(TOP_VIEW_DIR)/zaratite_jam,$(LANE_VIEWS)/jam_lane)$(if $(filter shift,$(2)),_shift)_$(3).lib

VIEW_CHECK_INPUTS := $(foreach level,lane top,$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
    $(call view_file,$(level),$(mode),$(corner))))) $(LANE_ROUTED) $(TOP_ROUTED) $(LANE)/abstract.shift.sdc \
    $(TOP)/abstract.shift.sdc scripts/view_arcs.tcl scripts/compare_arcs.py

# Shell variables level, mode and corner name the view. Its routed arcs go to $(VIEW_CHECK)/level.mode.corner.tsv.
define view_arcs
mkdir -p $(VIEW_CHECK); name=$$level.$$mode.$$corner; shift=$$([ $$mode = shift ] && echo _shift); \
folder=$(LANE); cell=jam_lane; view=$(LANE_VIEWS)/jam_lane$${shift}_$$corner.lib; macros=(); \
if [ $$level = top ]; then folder=$(TOP); cell=zaratite_jam; view=$(TOP_VIEW_DIR)/zaratite_jam$${shift}_$$corner.lib; \
    macros=($(TOP_VIEW_LEFS) "MACRO_LIBS_$${corner^^}=$(LANE_VIEWS)/jam_lane$${shift}_$$corner.lib $(SRAM_LIB)"); fi; \
env FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$$level MODE=$$mode CORNER=$${corner^^} "$${macros[@]}" \
    DATABASE=$$folder/final.odb SPEF=$$folder/final.spef SDC=$$folder/abstract$${shift/_/.}.sdc OUT=$(VIEW_CHECK)/$$name.tsv \
    $(PNR) scripts/view_arcs.tcl > $(VIEW_CHECK)/$$name.log 2>&1 \
    || { tail -20 $(VIEW_CHECK)/$$name.log; echo "FAIL $$cell $$mode $$corner: routed timing stopped"; false; }
endef

.PHONY: check-views check-views-fails

check-views: $(VIEW_CHECK_INPUTS)
	failed=0; start=$$SECONDS; \
	for level in lane top; do for mode in $(MODES); do for corner in $(CORNERS); do \
	    { $(view_arcs); } || { failed=1; continue; }; \
	    $(COMPARE_ARCS) --cell $$cell --liberty $$view --measured $(VIEW_CHECK)/$$name.tsv \
	        --skipped $(VIEW_CHECK)/$$name.skipped > $(VIEW_CHECK)/$$name.out || failed=1; \
	    grep -E '^(PASS|FAIL) ' $(VIEW_CHECK)/$$name.out; \
	done; done; done; \
	echo "view check: $$((SECONDS - start)) s"; \
	test $$failed -eq 0

# The spoilt copy of the top's slow functional view lacks rx_clk2's late insertion arcs, has a word in
# core_clk's rising one, one setup arc 2 ps late, and a late and an early clock-to-output arc 2 and 1.5 ps
# early. It must fail those arcs, but for the early clock-to-output arc, which lies on the safe side.
check-views-fails: $(TOP_VIEW_DIR)/zaratite_jam_ss.lib $(TOP_ROUTED) $(LANE_VIEWS)/jam_lane_ss.lib scripts/view_arcs.tcl
	level=top; mode=func; corner=ss; $(view_arcs)
	$(PYTHON) $(ARCS_CASE)/generate.py --liberty $(TOP_VIEW_DIR)/zaratite_jam_ss.lib --out $(VIEW_CHECK)/spoilt_ss.lib
	! $(COMPARE_ARCS) --cell zaratite_jam --liberty $(VIEW_CHECK)/spoilt_ss.lib --measured $(VIEW_CHECK)/top.func.ss.tsv \
	    --skipped $(VIEW_CHECK)/spoilt.skipped > $(VIEW_CHECK)/spoilt.out
	grep -E '^(BAD|FAIL|PASS) ' $(VIEW_CHECK)/spoilt.out
	test "$$(grep -E '^(BAD|FAIL|PASS) ' $(VIEW_CHECK)/spoilt.out | cut -d: -f1 | sort | tr '\n' ,)" = \
	    "BAD core_clk max_clock_tree_path rise,BAD rx_clk2 max_clock_tree_path fall,BAD rx_clk2 max_clock_tree_path rise,BAD rx_word0[4] setup_rising rise from rx_clk0,BAD tx_word1[17] rising_edge rise late from tx_clk,FAIL zaratite_jam in $(VIEW_CHECK)/spoilt_ss.lib,"

# VIEWS
# $(1) level, $(2) level folder
define hand_off
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(2)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/final.v $(HANDOFF)/$(1)/$(1).v
	cp $(2)/final.spef $(HANDOFF)/$(1)/$(1).spef
	for mode in $(MODES); do cp $(2)/final.$$mode.sdc $(HANDOFF)/$(1)/$(1).$$mode.sdc; done
endef

# $(1) level
define hand_off_sums
	git rev-parse --short HEAD > $(HANDOFF)/$(1)/commit
	git diff --quiet HEAD || sed -i 's/$$/+changes/' $(HANDOFF)/$(1)/commit
	cd $(HANDOFF)/$(1) && sha256sum $(1)* > sha256sums
	ls -l $(HANDOFF)/$(1)
endef

.PHONY: handoff handoff-jam_lane handoff-zaratite_jam

handoff: handoff-jam_lane handoff-zaratite_jam

SPARE_LIST = $(PYTHON) scripts/spare_list.py --settings flow/settings.tcl flow/top_settings.tcl --platform $(PLATFORM_DIR)

handoff-jam_lane: $(LANE)/final.gds $(LANE)/final.v $(LANE)/final.spef $(foreach mode,$(MODES),$(LANE)/final.$(mode).sdc) \
    $(LANE_VIEWS)/jam_lane.lef $(foreach corner,$(CORNERS),$(LANE_VIEWS)/jam_lane_$(corner).lib) $(LANE_SHIFT_VIEW_FILES) \
    $(LANE)/final.def
	$(call hand_off,jam_lane,$(LANE))
	cp $(LANE_VIEWS)/jam_lane.lef $(foreach corner,$(CORNERS),$(LANE_VIEWS)/jam_lane_$(corner).lib) $(LANE_SHIFT_VIEW_FILES) \
	    $(HANDOFF)/jam_lane/
	$(SPARE_LIST) lane $(LANE)/final.def --out $(HANDOFF)/jam_lane/jam_lane.spares.tsv
	$(call hand_off_sums,jam_lane)

handoff-zaratite_jam: $(TOP)/final.gds $(TOP)/final.v $(TOP)/final.spef $(foreach mode,$(MODES),$(TOP)/final.$(mode).sdc) \
    $(TOP_VIEW_FILES) $(TOP_SHIFT_VIEW_FILES) $(TOP)/final.def $(LANE)/final.def $(LANE_VIEWS)/jam_lane.lef
	$(call hand_off,zaratite_jam,$(TOP))
	cp $(TOP_VIEW_FILES) $(TOP_SHIFT_VIEW_FILES) $(HANDOFF)/zaratite_jam/
	$(SPARE_LIST) top $(TOP)/final.def --lane-def $(LANE)/final.def --lane-lef $(LANE_VIEWS)/jam_lane.lef \
	    --out $(HANDOFF)/zaratite_jam/zaratite_jam.spares.tsv
	$(call hand_off_sums,zaratite_jam)
