# LAYOUT
# Each stage is one script run by the router, with its inputs and outputs in the environment. Stages save a
# database in the level's folder, and the later ones read it back.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON ?= python3

LAYOUT_COMMON := flow/settings.tcl flow/load.tcl
TOP_COMMON := $(LAYOUT_COMMON) flow/top_settings.tcl
LANE_SDC := constraints/jam_lane.func.sdc
LANE_SHIFT_SDC := constraints/jam_lane.shift.sdc
TOP_SDC := constraints/zaratite_jam.func.sdc
TOP_SHIFT_SDC := constraints/zaratite_jam.shift.sdc
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# $(1) level folder, $(2) script, $(3) log, $(4) further environment
define layout_stage
	@mkdir -p $(1)
	start=$$SECONDS; FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) OUT_DIR=$(1) $(4) \
	    $(PNR) flow/$(2) > $(1)/$(3).log 2>&1 || { tail -20 $(1)/$(3).log; exit 1; }; \
	    echo "$(1) $(3): $$((SECONDS - start)) s"
endef

# STAGE RULES
# Each stage is redone when the contents of its script, its inputs or its environment change (hash_stamp in
# the Makefile), never for their dates alone. The hash file stands beside the stage's log.
# $(1) level folder, $(2) script, $(3) log, $(4) further environment, $(5) outputs, $(6) inputs
define layout_rules
$(1)/$(3).hash: FORCE | flow/$(2) $(6)
	$$(call hash_stamp,$$@,$$|,$(LAYOUT_SETTINGS) $(PLATFORM_DIR) $(4))

$(5) &: $(1)/$(3).hash
	$$(call layout_stage,$(1),$(2),$(3),$(4))
endef

# LANE
LANE_ENV = LEVEL=lane NETLIST=$(LANE)/synth.v SDC=$(LANE_SDC)

$(eval $(call layout_rules,$(LANE),lane_floorplan.tcl,floorplan,$(LANE_ENV),$(LANE)/1_floorplan.odb,\
    $(LANE)/synth.v $(LANE_SDC) $(LAYOUT_COMMON)))

$(eval $(call layout_rules,$(LANE),scan_swap.tcl,scan_swap,$(LANE_ENV),$(LANE)/2_scan.odb,\
    $(LANE)/1_floorplan.odb $(LAYOUT_COMMON)))

$(eval $(call layout_rules,$(LANE),place.tcl,place,$(LANE_ENV) SHIFT_SDC=$(LANE_SHIFT_SDC),$(LANE)/3_place.odb,\
    $(LANE)/2_scan.odb $(LANE_SDC) $(LANE_SHIFT_SDC) $(LAYOUT_COMMON)))

# Spares are placed on the globally placed database and fixed before the stitch legalizes the rest.
$(eval $(call layout_rules,$(LANE),spares.tcl,spares,$(LANE_ENV),$(LANE)/3_spares.odb $(LANE)/spares.tsv,\
    $(LANE)/3_place.odb $(LAYOUT_COMMON)))

$(eval $(call layout_rules,$(LANE),scan_stitch.tcl,scan_stitch,$(LANE_ENV),\
    $(LANE)/4_stitched.odb $(LANE)/placed.def $(LANE)/placed.v $(LANE)/scan_chains.tsv $(LANE)/scan_unchained.tsv,\
    $(LANE)/3_spares.odb $(LANE_SDC) $(LAYOUT_COMMON)))

$(eval $(call layout_rules,$(LANE),timing.tcl,timing.func,$(LANE_ENV) STAGE=4_stitched MODE=func,\
    $(LANE)/timing.func.summary.tsv,$(LANE)/4_stitched.odb $(LANE_SDC) $(LAYOUT_COMMON)))

$(eval $(call layout_rules,$(LANE),timing.tcl,timing.shift,LEVEL=lane SDC=$(LANE_SHIFT_SDC) STAGE=4_stitched MODE=shift,\
    $(LANE)/timing.shift.summary.tsv,$(LANE)/4_stitched.odb $(LANE_SHIFT_SDC) $(LAYOUT_COMMON)))

# The views are written from constraints without the driving cells, which the top's timing would count
# twice, and each corner in a session of its own.
$(LANE)/abstract_sdc.hash: FORCE | $(LANE_SDC)
	$(call hash_stamp,$@,$|,)

$(LANE)/abstract.sdc: $(LANE)/abstract_sdc.hash
	grep -v '^ *set_driving_cell' $(LANE_SDC) > $@

$(eval $(call layout_rules,$(LANE),lane_abstract.tcl,abstract.ss,CORNER=SS ABSTRACT_SDC=$(LANE)/abstract.sdc,\
    $(LANE)/jam_lane_ss.lib $(LANE)/jam_lane.lef,$(LANE)/4_stitched.odb $(LANE)/abstract.sdc $(LAYOUT_COMMON)))

$(eval $(call layout_rules,$(LANE),lane_abstract.tcl,abstract.ff,CORNER=FF ABSTRACT_SDC=$(LANE)/abstract.sdc,\
    $(LANE)/jam_lane_ff.lib,$(LANE)/4_stitched.odb $(LANE)/abstract.sdc $(LAYOUT_COMMON)))

$(eval $(call layout_rules,$(LANE),lane_abstract.tcl,abstract.tt,CORNER=TT ABSTRACT_SDC=$(LANE)/abstract.sdc,\
    $(LANE)/jam_lane_tt.lib,$(LANE)/4_stitched.odb $(LANE)/abstract.sdc $(LAYOUT_COMMON)))

# TOP
TOP_MACROS = MACRO_LEFS="$(LANE)/jam_lane.lef $(SRAM_LEF)" MACRO_LIBS_SS="$(LANE)/jam_lane_ss.lib $(SRAM_LIB)"
TOP_ENV = LEVEL=top NETLIST=$(TOP)/synth.v SDC=$(TOP_SDC) $(TOP_MACROS)
TOP_VIEWS := $(LANE)/jam_lane.lef $(LANE)/jam_lane_ss.lib

$(eval $(call layout_rules,$(TOP),top_floorplan.tcl,floorplan,$(TOP_ENV),$(TOP)/1_floorplan.odb,\
    $(TOP)/synth.v $(TOP_SDC) $(TOP_VIEWS) $(TOP_COMMON)))

$(eval $(call layout_rules,$(TOP),scan_swap.tcl,scan_swap,$(TOP_ENV),$(TOP)/2_scan.odb,\
    $(TOP)/1_floorplan.odb $(TOP_VIEWS) $(TOP_COMMON)))

$(eval $(call layout_rules,$(TOP),place.tcl,place,$(TOP_ENV) SHIFT_SDC=$(TOP_SHIFT_SDC),$(TOP)/3_place.odb,\
    $(TOP)/2_scan.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_VIEWS) $(TOP_COMMON)))

$(eval $(call layout_rules,$(TOP),spares.tcl,spares,$(TOP_ENV),$(TOP)/3_spares.odb $(TOP)/spares.tsv,\
    $(TOP)/3_place.odb $(TOP_VIEWS) $(TOP_COMMON)))

$(eval $(call layout_rules,$(TOP),scan_stitch.tcl,scan_stitch,$(TOP_ENV),\
    $(TOP)/4_stitched.odb $(TOP)/placed.def $(TOP)/placed.v $(TOP)/scan_chains.tsv $(TOP)/scan_unchained.tsv,\
    $(TOP)/3_spares.odb $(TOP_SDC) $(TOP_VIEWS) $(TOP_COMMON)))

$(eval $(call layout_rules,$(TOP),timing.tcl,timing.func,$(TOP_ENV) STAGE=4_stitched MODE=func,\
    $(TOP)/timing.func.summary.tsv,$(TOP)/4_stitched.odb $(TOP_SDC) $(TOP_VIEWS) $(TOP_COMMON)))

$(eval $(call layout_rules,$(TOP),timing.tcl,timing.shift,$(TOP_ENV) SDC=$(TOP_SHIFT_SDC) STAGE=4_stitched MODE=shift,\
    $(TOP)/timing.shift.summary.tsv,$(TOP)/4_stitched.odb $(TOP_SHIFT_SDC) $(TOP_VIEWS) $(TOP_COMMON)))

# PICTURES
# The GUI runs off screen, so that cells can be coloured by unit: $(4) lists a name pattern for each colour,
# the last one for all other cells.
# $(1) DEF, $(2) picture, $(3) macro LEFs, $(4) highlights
define layout_picture
	@mkdir -p $(dir $(2))
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(1) IMAGE=$(2) WIDTH=640 MACRO_LEFS="$(3)" \
	    HIGHLIGHT="$(4)" $(OPENROAD) -gui -no_splash -threads $(THREADS) flow/picture.tcl > $(2:.png=.log) 2>&1 \
	    || { tail -20 $(2:.png=.log); exit 1; }
endef

LANE_HIGHLIGHT := ^u_(rx_gearbox|block_lock|rx_descrambler|elastic_buffer) ^u_tx_(buffer|scheduler|scrambler|gearbox) .
TOP_HIGHLIGHT := ^u_deskew_controller ^u_config_decoder .

$(LANE)/placed.hash: FORCE | $(LANE)/placed.def flow/picture.tcl
	$(call hash_stamp,$@,$|,$(PLATFORM_DIR) $(LANE_HIGHLIGHT))

$(LANE)/placed.png: $(LANE)/placed.hash
	$(call layout_picture,$(LANE)/placed.def,$@,,$(LANE_HIGHLIGHT))

$(TOP)/placed.hash: FORCE | $(TOP)/placed.def $(LANE)/jam_lane.lef flow/picture.tcl
	$(call hash_stamp,$@,$|,$(PLATFORM_DIR) $(TOP_HIGHLIGHT))

$(TOP)/placed.png: $(TOP)/placed.hash
	$(call layout_picture,$(TOP)/placed.def,$@,$(LANE)/jam_lane.lef $(SRAM_LEF),$(TOP_HIGHLIGHT))

# FLOORPLAN CHECK
# check-floorplan-fails passes only when the check accepts the lane case at the fixed outline with every pin on
# its side and a netlist that fills 57.95% of the core with the spares, and rejects the kept copy with one
# receive pin moved east, for that pin alone, the good case against a netlist that fills 58.05%, for
# utilization alone, and the good case one M5 pitch wider than the settings' core, for the outline alone.
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl flow/top_settings.tcl --platform $(PLATFORM_DIR)
BAD_PIN_CASE := tests/cases/floorplan_pin_side

# TARGETS
.PHONY: floorplan-jam_lane place-jam_lane abstract-jam_lane floorplan-zaratite_jam place-zaratite_jam \
        layout-images check-floorplan check-floorplan-fails

floorplan-jam_lane: $(LANE)/1_floorplan.odb
place-jam_lane: $(LANE)/placed.def $(LANE)/timing.func.summary.tsv $(LANE)/timing.shift.summary.tsv
abstract-jam_lane: $(LANE)/jam_lane.lef $(LANE)/jam_lane_ss.lib $(LANE)/jam_lane_ff.lib $(LANE)/jam_lane_tt.lib
floorplan-zaratite_jam: $(TOP)/1_floorplan.odb
place-zaratite_jam: $(TOP)/placed.def $(TOP)/timing.func.summary.tsv $(TOP)/timing.shift.summary.tsv

layout-images: $(LANE)/placed.png $(TOP)/placed.png
	mkdir -p doc/images
	cp $(LANE)/placed.png doc/images/jam_lane_placed.png
	cp $(TOP)/placed.png doc/images/zaratite_jam_placed.png

check-floorplan: $(LANE)/placed.def $(LANE)/jam_lane.lef $(TOP)/placed.def
	$(FLOORPLAN_CHECK) lane $(LANE)/placed.def --netlist $(LANE)/synth.v --chains $(LANE)/scan_chains.tsv; lane=$$?; \
	$(FLOORPLAN_CHECK) top $(TOP)/placed.def --lane-lef $(LANE)/jam_lane.lef --chains $(TOP)/scan_chains.tsv; \
	test $$lane -eq 0 -a $$? -eq 0

check-floorplan-fails:
	@mkdir -p $(BUILD)/floorplan_check
	$(PYTHON) $(BAD_PIN_CASE)/generate.py --check --good $(BUILD)/floorplan_check/good.def \
	    --large $(BUILD)/floorplan_check/large.v --wide $(BUILD)/floorplan_check/wide.def --platform $(PLATFORM_DIR)
	$(FLOORPLAN_CHECK) lane $(BUILD)/floorplan_check/good.def --netlist $(BUILD)/floorplan_check/good.v
	! $(FLOORPLAN_CHECK) lane $(BAD_PIN_CASE)/placed.def --netlist $(BAD_PIN_CASE)/synth.v > $(BUILD)/floorplan_check/bad.out
	cat $(BUILD)/floorplan_check/bad.out
	test "$$(grep '^FAIL' $(BUILD)/floorplan_check/bad.out | cut -d: -f1)" = "FAIL pin side"
	! $(FLOORPLAN_CHECK) lane $(BUILD)/floorplan_check/good.def --netlist $(BUILD)/floorplan_check/large.v \
	    > $(BUILD)/floorplan_check/large.out
	cat $(BUILD)/floorplan_check/large.out
	test "$$(grep '^FAIL' $(BUILD)/floorplan_check/large.out | cut -d: -f1)" = "FAIL utilization"
	! $(FLOORPLAN_CHECK) lane $(BUILD)/floorplan_check/wide.def --netlist $(BUILD)/floorplan_check/good.v \
	    > $(BUILD)/floorplan_check/wide.out
	cat $(BUILD)/floorplan_check/wide.out
	test "$$(grep '^FAIL' $(BUILD)/floorplan_check/wide.out | cut -d: -f1)" = "FAIL outline"

# LANE CLOCK TREE, ROUTING, ECO AND FINISH
# Each of these stages repairs and reports both modes at the slow and the fast corner (flow/corners.tcl).
LANE_MODES_ENV = $(LANE_ENV) SHIFT_SDC=$(LANE_SHIFT_SDC)
LANE_TIMED := $(LANE_SDC) $(LANE_SHIFT_SDC) flow/corners.tcl $(LAYOUT_COMMON)

$(eval $(call layout_rules,$(LANE),cts.tcl,cts,$(LANE_MODES_ENV),$(LANE)/5_cts.odb,\
    $(LANE)/4_stitched.odb $(LANE_TIMED)))

$(eval $(call layout_rules,$(LANE),route.tcl,route,$(LANE_MODES_ENV),$(LANE)/6_grt.odb $(LANE)/7_route.odb,\
    $(LANE)/5_cts.odb $(LANE_TIMED)))

# The ECO stage times the routed lane on extracted wires, repairs what sign-off would fail and routes the
# changes. Its change file holds later metal-only edits.
$(eval $(call layout_rules,$(LANE),eco.tcl,eco,$(LANE_MODES_ENV) ECO_CHANGES=flow/eco/jam_lane.tcl,\
    $(LANE)/8_eco.odb $(LANE)/eco.rpt,$(LANE)/7_route.odb flow/eco/jam_lane.tcl $(LANE_TIMED)))

# ECO CASE
# The ECO stage on a copy of the routed lane whose change file bypasses 20 hold buffers: the changed layout
# must miss hold somewhere, and the stage must leave no miss in any scene.
ECO_CASE := $(BUILD)/eco_case

.PHONY: eco-case

eco-case: $(LANE)/7_route.odb
	rm -rf $(ECO_CASE) && mkdir -p $(ECO_CASE) && cp $(LANE)/7_route.odb $(ECO_CASE)/
	$(call layout_stage,$(ECO_CASE),eco.tcl,eco,$(LANE_MODES_ENV) ECO_CHANGES=tests/cases/eco_hold_bypass/changes.tcl)
	cat $(ECO_CASE)/eco.rpt
	awk -F'\t' 'NR > 1 && $$6 != "-" && $$6 < 0 { missed = 1 } END { exit !missed }' $(ECO_CASE)/eco.changed.slack.tsv
	awk -F'\t' 'NR > 1 && (($$3 != "-" && $$3 < 0) || ($$6 != "-" && $$6 < 0)) { print "left:", $$0; left = 1 } \
	    END { exit left }' $(ECO_CASE)/eco.after.slack.tsv
	test -f $(ECO_CASE)/8_eco.odb

$(eval $(call layout_rules,$(LANE),finish.tcl,finish,$(LANE_MODES_ENV),\
    $(LANE)/final.odb $(LANE)/final.def $(LANE)/final.spef $(LANE)/final.slack.tsv,\
    $(LANE)/8_eco.odb $(LANE_TIMED)))

# GDS
# KLayout merges the DEF with the cells' own layout, under the platform's layer map (pins on datatype 251).
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LANE)/gds.hash: FORCE | $(LANE)/final.def flow/gds.py
	$(call hash_stamp,$@,$|,$(KLAYOUT_TECH) $(CELL_LEFS) $(CELL_GDS))

$(LANE)/final.gds: $(LANE)/gds.hash
	start=$$SECONDS; $(PYTHON) flow/gds.py --def $(LANE)/final.def --top jam_lane --tech $(KLAYOUT_TECH) \
	    --lef $(CELL_LEFS) --gds $(CELL_GDS) --out $@ > $(LANE)/gds.log 2>&1 || { tail -20 $(LANE)/gds.log; exit 1; }; \
	    echo "$(LANE) gds: $$((SECONDS - start)) s"

# ROUTED VIEWS
# As the placed views, from the routed lane and its extracted wires, one corner a session.
LANE_VIEWS := $(LANE)/views

# Every view session also raises the input arcs that the model leaves short.
VIEW_SCRIPTS := flow/input_margins.tcl scripts/raise_arcs.py scripts/compare_arcs.py
LANE_ROUTED := $(LANE)/final.odb $(LANE)/final.spef $(LANE)/abstract.sdc $(LAYOUT_COMMON) $(VIEW_SCRIPTS)

$(eval $(call layout_rules,$(LANE),views.tcl,views.ss,LEVEL=lane MODE=func CORNER=SS ABSTRACT_SDC=$(LANE)/abstract.sdc VIEW_DIR=$(LANE_VIEWS),\
    $(LANE_VIEWS)/jam_lane_ss.lib $(LANE_VIEWS)/jam_lane.lef,$(LANE_ROUTED)))

$(eval $(call layout_rules,$(LANE),views.tcl,views.ff,LEVEL=lane MODE=func CORNER=FF ABSTRACT_SDC=$(LANE)/abstract.sdc VIEW_DIR=$(LANE_VIEWS),\
    $(LANE_VIEWS)/jam_lane_ff.lib,$(LANE_ROUTED)))

$(eval $(call layout_rules,$(LANE),views.tcl,views.tt,LEVEL=lane MODE=func CORNER=TT ABSTRACT_SDC=$(LANE)/abstract.sdc VIEW_DIR=$(LANE_VIEWS),\
    $(LANE_VIEWS)/jam_lane_tt.lib,$(LANE_ROUTED)))

# FINAL NETLIST
# Written from the routed database without taps and fill, for equivalence and the hand-off.
# $(1) level folder
define write_netlist
	DATABASE=$(1)/final.odb NETLIST=$(1)/final.v $(PNR) scripts/write_netlist.tcl > $(1)/netlist.log 2>&1 \
	    || { tail -20 $(1)/netlist.log; exit 1; }
endef

$(LANE)/netlist.hash: FORCE | $(LANE)/final.odb scripts/write_netlist.tcl
	$(call hash_stamp,$@,$|,$(LAYOUT_SETTINGS))

$(LANE)/final.v: $(LANE)/netlist.hash
	$(call write_netlist,$(LANE))

# ROUTED PICTURE
$(LANE)/routed.hash: FORCE | $(LANE)/final.def flow/routed_picture.tcl
	$(call hash_stamp,$@,$|,$(PLATFORM_DIR))

$(LANE)/routed.png: $(LANE)/routed.hash
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(LANE)/final.def IMAGE=$@ WIDTH=640 \
	    $(OPENROAD) -gui -no_splash -threads $(THREADS) flow/routed_picture.tcl > $(@:.png=.log) 2>&1 \
	    || { tail -20 $(@:.png=.log); exit 1; }

.PHONY: cts-jam_lane eco-jam_lane route-jam_lane gds-jam_lane views-jam_lane netlist-jam_lane routed-image-jam_lane \
        signoff-jam_lane

cts-jam_lane: $(LANE)/5_cts.odb
eco-jam_lane: $(LANE)/8_eco.odb
route-jam_lane: $(LANE)/final.def $(LANE)/final.slack.tsv
gds-jam_lane: $(LANE)/final.gds
views-jam_lane: $(LANE_VIEWS)/jam_lane.lef $(LANE_VIEWS)/jam_lane_ss.lib $(LANE_VIEWS)/jam_lane_ff.lib $(LANE_VIEWS)/jam_lane_tt.lib
netlist-jam_lane: $(LANE)/final.v

routed-image-jam_lane: $(LANE)/routed.png
	mkdir -p doc/images
	cp $< doc/images/jam_lane_routed.png

# WHOLE SIGN-OFF
# The configurations name build/, which these runs judge.
# $(1) level
SIGNOFF_CORES ?= 8
# SIGNOFF_FLAGS=--record writes the level's figures into runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff_run = signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$(1)

signoff-jam_lane: $(BUILD)/jam_lane/synth.v $(BUILD)/jam_lane/final.def $(BUILD)/jam_lane/final.gds
	$(call signoff_run,jam_lane)

-include flow/checks.mk

# TOP CLOCK TREES, ROUTING AND FINISH
# From the clock tree on, the top reads the lane's views written from its routed layout, and repairs and
# reports both modes at the slow and the fast corner (flow/top_corners.tcl).
TOP_ROUTED_MACROS = MACRO_LEFS="$(LANE_VIEWS)/jam_lane.lef $(SRAM_LEF)" \
    MACRO_LIBS_SS="$(LANE_VIEWS)/jam_lane_ss.lib $(SRAM_LIB)" MACRO_LIBS_FF="$(LANE_VIEWS)/jam_lane_ff.lib $(SRAM_LIB)"
TOP_ROUTED_ENV = LEVEL=top NETLIST=$(TOP)/synth.v SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) $(TOP_ROUTED_MACROS)
TOP_TIMED := $(TOP_SDC) $(TOP_SHIFT_SDC) flow/corners.tcl flow/top_corners.tcl flow/top_fishbone.tcl $(TOP_COMMON) \
    $(LANE_VIEWS)/jam_lane.lef $(LANE_VIEWS)/jam_lane_ss.lib $(LANE_VIEWS)/jam_lane_ff.lib

$(eval $(call layout_rules,$(TOP),top_cts.tcl,cts,$(TOP_ROUTED_ENV),$(TOP)/5_cts.odb,\
    $(TOP)/4_stitched.odb $(TOP_TIMED)))

$(eval $(call layout_rules,$(TOP),top_route.tcl,route,$(TOP_ROUTED_ENV),$(TOP)/6_grt.odb $(TOP)/7_route.odb,\
    $(TOP)/5_cts.odb $(TOP_TIMED)))

$(eval $(call layout_rules,$(TOP),eco.tcl,eco,$(TOP_ROUTED_ENV) ECO_CHANGES=flow/eco/zaratite_jam.tcl,\
    $(TOP)/8_eco.odb $(TOP)/eco.rpt,$(TOP)/7_route.odb flow/eco/zaratite_jam.tcl $(TOP_TIMED)))

$(eval $(call layout_rules,$(TOP),top_finish.tcl,finish,$(TOP_ROUTED_ENV),\
    $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.spef $(TOP)/final.slack.tsv,\
    $(TOP)/8_eco.odb $(TOP_TIMED)))

# TOP GDS
# The lane's GDS goes in as a macro. The SRAMs have no layout in the kit, so their cells stay empty and
# sign-off takes them as black boxes with their LEF pins.
$(TOP)/gds.hash: FORCE | $(TOP)/final.def $(LANE)/final.gds $(LANE_VIEWS)/jam_lane.lef flow/top_gds.py
	$(call hash_stamp,$@,$|,$(KLAYOUT_TECH) $(CELL_LEFS) $(CELL_GDS) $(SRAM_LEF))

$(TOP)/final.gds: $(TOP)/gds.hash
	start=$$SECONDS; $(PYTHON) flow/top_gds.py --def $(TOP)/final.def --top zaratite_jam --tech $(KLAYOUT_TECH) \
	    --lef $(CELL_LEFS) $(LANE_VIEWS)/jam_lane.lef $(SRAM_LEF) --gds $(CELL_GDS) --block $(LANE)/final.gds \
	    --allow-empty 'fakeram_.*' --out $@ > $(TOP)/gds.log 2>&1 || { tail -20 $(TOP)/gds.log; exit 1; }; \
	    echo "$(TOP) gds: $$((SECONDS - start)) s"

$(TOP)/netlist.hash: FORCE | $(TOP)/final.odb scripts/write_netlist.tcl
	$(call hash_stamp,$@,$|,$(LAYOUT_SETTINGS))

$(TOP)/final.v: $(TOP)/netlist.hash
	$(call write_netlist,$(TOP))

$(TOP)/routed.hash: FORCE | $(TOP)/final.def $(LANE_VIEWS)/jam_lane.lef flow/top_routed_picture.tcl
	$(call hash_stamp,$@,$|,$(PLATFORM_DIR))

$(TOP)/routed.png: $(TOP)/routed.hash
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(TOP)/final.def IMAGE=$@ WIDTH=480 \
	    MACRO_LEFS="$(LANE_VIEWS)/jam_lane.lef $(SRAM_LEF)" \
	    $(OPENROAD) -gui -no_splash -threads $(THREADS) flow/top_routed_picture.tcl > $(@:.png=.log) 2>&1 \
	    || { tail -20 $(@:.png=.log); exit 1; }

.PHONY: cts-zaratite_jam eco-zaratite_jam route-zaratite_jam gds-zaratite_jam netlist-zaratite_jam routed-image-zaratite_jam \
        signoff-zaratite_jam

cts-zaratite_jam: $(TOP)/5_cts.odb
eco-zaratite_jam: $(TOP)/8_eco.odb
route-zaratite_jam: $(TOP)/final.def $(TOP)/final.slack.tsv
gds-zaratite_jam: $(TOP)/final.gds
netlist-zaratite_jam: $(TOP)/final.v

routed-image-zaratite_jam: $(TOP)/routed.png
	mkdir -p doc/images
	cp $< doc/images/zaratite_jam_routed.png

# The levels check needs the lane's own whole run in build/signoff/jam_lane.
signoff-zaratite_jam: $(TOP)/synth.v $(TOP)/final.def $(TOP)/final.gds $(LANE_VIEWS)/jam_lane_tt.lib
	$(call signoff_run,zaratite_jam)
