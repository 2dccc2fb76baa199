# HAND-OFF
# `make handoff` gathers each level's views into $(BUILD)/handoff/LEVEL/: GDS, final netlist without taps
# and fill, SPEF and the SDC of each mode, and for the lane also its LEF and a Liberty view for each corner.
# The top has no LEF or Liberty view of its own.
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

handoff-jam_lane: $(LANE)/final.gds $(LANE)/final.v $(LANE)/final.spef $(foreach mode,$(MODES),$(LANE)/final.$(mode).sdc) \
    $(LANE_VIEWS)/jam_lane.lef $(foreach corner,ss tt ff,$(LANE_VIEWS)/jam_lane_$(corner).lib)
	$(call hand_off,jam_lane,$(LANE))
	cp $(LANE_VIEWS)/jam_lane.lef $(foreach corner,ss tt ff,$(LANE_VIEWS)/jam_lane_$(corner).lib) $(HANDOFF)/jam_lane/
	$(call hand_off_sums,jam_lane)

handoff-zaratite_jam: $(TOP)/final.gds $(TOP)/final.v $(TOP)/final.spef $(foreach mode,$(MODES),$(TOP)/final.$(mode).sdc)
	$(call hand_off,zaratite_jam,$(TOP))
	$(call hand_off_sums,zaratite_jam)
