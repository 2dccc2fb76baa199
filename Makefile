SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := all

BUILD := build
THREADS := 4

# RTL FILES
# One module per file, so a level's sources are found by following module names from its top. Packages are
# read first. A module named in the second argument of rtl_files is taken without the modules it holds.
RTL_MODULES := $(basename $(notdir $(wildcard rtl/*.sv)))
RTL_HEADERS := $(wildcard rtl/*.svh)

rtl_uses = $(filter-out $(1),$(filter $(RTL_MODULES),$(shell sed 's://.*$$::' rtl/$(1).sv | grep -ow '[A-Za-z_][A-Za-z0-9_]*' | sort -u)))

define rtl_walk
$(foreach module,$(1),$(if $(filter $(module),$(RTL_SEEN)),,$(eval RTL_SEEN += $(module))$(if $(filter $(module),$(2)),,$(call rtl_walk,$(call rtl_uses,$(module)),$(2)))))
endef

rtl_sorted = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))
rtl_files = $(eval RTL_SEEN :=)$(strip $(call rtl_walk,$(1),$(2)))$(call rtl_sorted,$(addprefix rtl/,$(addsuffix .sv,$(RTL_SEEN))))

LANE_RTL := $(call rtl_files,jam_lane)
TOP_RTL := $(call rtl_files,zaratite_jam,jam_lane)

# The lane's default comes from its RTL. NUM_MATCHERS=N builds a trial lane in a folder of its own.
MATCHERS_DEFAULT := $(shell sed -n 's/.*NUM_MATCHERS *= *\([0-9][0-9]*\).*/\1/p' rtl/jam_lane.sv 2>/dev/null | head -1)
NUM_MATCHERS ?=
LANE := $(BUILD)/jam_lane$(if $(NUM_MATCHERS),.matchers$(NUM_MATCHERS))
LANE_PARAMETERS := $(if $(NUM_MATCHERS),NUM_MATCHERS=$(NUM_MATCHERS))
TOP := $(BUILD)/zaratite_jam

# HASH STAMPS
# A stage depends on the hash of its inputs' contents and settings. The hash file is rewritten only when that
# hash changes, so dates alone never redo a stage. Inputs that other stages make are order-only prerequisites
# of the hash rule, so that they are brought up to date before they are hashed.
define hash_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(sort $(2)) /dev/null; echo '$(strip $(3))'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(1:.hash=) changed"; fi
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk

# LAYOUT
-include flow/layout.mk

# SYNTHESIS
.PHONY: all synth-jam_lane synth-zaratite_jam

all: synth-jam_lane synth-zaratite_jam

synth-jam_lane: $(LANE)/synth.v
synth-zaratite_jam: $(TOP)/synth.v

$(LANE)/synth.hash: FORCE
	$(call hash_stamp,$@,$(LANE_RTL) $(RTL_HEADERS) constraints/jam_lane.func.sdc $(SYNTHESIS_INPUTS),$(SYNTHESIS_SETTINGS) $(LANE_PARAMETERS))

$(LANE)/synth.v: $(LANE)/synth.hash
	$(call synthesize,$(LANE),jam_lane,$(LANE_RTL),constraints/jam_lane.func.sdc,,,$(LANE_PARAMETERS))

$(TOP)/synth.hash: FORCE
	$(call hash_stamp,$@,$(TOP_RTL) $(RTL_HEADERS) constraints/zaratite_jam.func.sdc constraints/zaratite_jam.synth.sdc \
	    $(SYNTHESIS_INPUTS),$(SYNTHESIS_SETTINGS))

# The lane is a hardened block at the top, so synthesis keeps it as an instance.
$(TOP)/synth.v: $(TOP)/synth.hash
	$(call synthesize,$(TOP),zaratite_jam,$(TOP_RTL),constraints/zaratite_jam.func.sdc,jam_lane,fakeram_256x64,,\
	    constraints/zaratite_jam.synth.sdc)

# CELL COUNTS
.PHONY: cells

cells: synth-jam_lane synth-zaratite_jam
	@mkdir -p runs
	$(call count_cells,jam_lane,$(LANE),$(or $(NUM_MATCHERS),$(MATCHERS_DEFAULT)),runs/synthesis_cells.csv,$(LANE_RTL))
	$(call count_cells,zaratite_jam,$(TOP),$(or $(NUM_MATCHERS),$(MATCHERS_DEFAULT)),runs/synthesis_cells.csv,$(TOP_RTL))
	@column -s, -t runs/synthesis_cells.csv

# EQUIVALENCE
# The lane's routed netlist, written without taps and fill, is proved against its RTL. Without the layout's
# stages the synthesized netlist stands in.
.PHONY: equiv-jam_lane

LANE_LAST_NETLIST ?= $(if $(wildcard flow/layout.mk),$(BUILD)/jam_lane/final.v,$(BUILD)/jam_lane/synth.v)

$(BUILD)/jam_lane/equiv.hash: FORCE | $(LANE_LAST_NETLIST)
	$(call hash_stamp,$@,$(LANE_RTL) $(RTL_HEADERS) $(LANE_LAST_NETLIST) $(EQUIVALENCE_INPUTS),$(EQUIVALENCE_SETTINGS) $(LANE_LAST_NETLIST))

$(BUILD)/jam_lane/equiv.pass: $(BUILD)/jam_lane/equiv.hash
	$(call prove_equal,$(BUILD)/jam_lane,jam_lane,$(LANE_RTL),$(LANE_LAST_NETLIST),core_clk rx_clk tx_clk)

equiv-jam_lane: $(BUILD)/jam_lane/equiv.pass

# CI stops at placement, so the placed and stitched netlist stands in there for the routed one.
.PHONY: equiv-placed-jam_lane

$(BUILD)/jam_lane/placed/equiv.hash: FORCE | $(BUILD)/jam_lane/placed.v
	$(call hash_stamp,$@,$(LANE_RTL) $(RTL_HEADERS) $(BUILD)/jam_lane/placed.v $(EQUIVALENCE_INPUTS),$(EQUIVALENCE_SETTINGS))

$(BUILD)/jam_lane/placed/equiv.pass: $(BUILD)/jam_lane/placed/equiv.hash
	$(call prove_equal,$(BUILD)/jam_lane/placed,jam_lane,$(LANE_RTL),$(BUILD)/jam_lane/placed.v,core_clk rx_clk tx_clk)

equiv-placed-jam_lane: $(BUILD)/jam_lane/placed/equiv.pass

# CONTINUOUS INTEGRATION
-include ci.mk

# SIGN-OFF
-include signoff.mk

# HAND-OFF
-include handoff.mk

.PHONY: clean
clean:
	rm -rf $(BUILD)/jam_lane $(BUILD)/jam_lane.matchers* $(BUILD)/zaratite_jam
