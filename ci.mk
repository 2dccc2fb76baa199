# CONTINUOUS INTEGRATION
# Each step is a make target; `make ci` runs them all and prints one summary line.

CI_STEPS = function-jam_lane function-zaratite_jam place-jam_lane equiv-placed-jam_lane \
           early-jam_lane early-zaratite_jam check-floorplan check-floorplan-fails flow-faults
CI_CORES ?= 8
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci $(CI_STEPS)

ci:
	@pass=0; fail=0; failed=""; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then pass=$$((pass+1)); \
	    else fail=$$((fail+1)); failed="$$failed $$step"; fi; \
	done; \
	[ -z "$$failed" ] || echo "failed steps:$$failed"; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

# Make finds no pattern rule for a phony target, so each level has its own.
function-jam_lane:
	signoff run signoff/jam_lane.toml -j $(CI_CORES) --only $(FUNCTION_CHECKS) --out build/signoff-ci/jam_lane.function

function-zaratite_jam:
	signoff run signoff/zaratite_jam.toml -j $(CI_CORES) --only $(FUNCTION_CHECKS) --out build/signoff-ci/zaratite_jam.function

early-jam_lane: build/jam_lane/placed.def
	signoff run signoff/jam_lane.toml -j $(CI_CORES) --early build/jam_lane/placed.def --out build/signoff-ci/jam_lane.early

early-zaratite_jam: build/zaratite_jam/synth.v abstract-jam_lane
	signoff run signoff/zaratite_jam.toml -j $(CI_CORES) -D lane_views=build/jam_lane --early build/zaratite_jam/synth.v --out build/signoff-ci/zaratite_jam.early

# FLOW FAULTS
# The floorplan stages stop on four faults: an endpoint without a constraint, a constraint that matches
# nothing, a macro that overlaps another and a supply pin left unconnected. The placed timing stage stops on a
# fifth, a register that is not a spare with its clock pin on a spare's tie-low net. flow-faults runs each
# stage once on a copy of the flow or constraints with one fault put in, and passes only when every run stops
# with its own message.
FAULTS := $(BUILD)/flow_faults

# $(1) case, $(2) level script, $(3) environment, $(4) message
define flow_fault
	@rm -rf $(FAULTS)/$(1)/out && mkdir -p $(FAULTS)/$(1)/out
	@if FLOW_DIR=$(CURDIR)/$(FAULTS)/$(1)/flow PLATFORM_DIR=$(PLATFORM_DIR) OUT_DIR=$(FAULTS)/$(1)/out $(3) \
	    $(PNR) $(FAULTS)/$(1)/flow/$(2) > $(FAULTS)/$(1)/stage.log 2>&1; then \
	    echo "FAIL $(1): the stage ran through"; exit 1; \
	elif ! grep -q '$(4)' $(FAULTS)/$(1)/stage.log; then \
	    echo "FAIL $(1): the stage stopped, but without '$(4)'"; tail -5 $(FAULTS)/$(1)/stage.log; exit 1; \
	else echo "PASS $(1): $$(grep -m1 '$(4)' $(FAULTS)/$(1)/stage.log)"; fi
endef

.PHONY: flow-faults

flow-faults: $(LANE)/synth.v $(TOP)/synth.v $(LANE)/jam_lane.lef $(LANE)/jam_lane_ss.lib $(LANE)/4_stitched.odb
	@rm -rf $(FAULTS) && for case in unconstrained unmatched overlap supply unclocked; do \
	    mkdir -p $(FAULTS)/$$case && cp -r flow $(FAULTS)/$$case/flow; done
	grep -v '^set_output_delay .*tx_word' $(LANE_SDC) > $(FAULTS)/unconstrained/lane.sdc
	{ cat $(LANE_SDC); echo 'set_false_path -to [get_ports no_such_port]'; } > $(FAULTS)/unmatched/lane.sdc
	sed -i 's/^set top_lane_channel .*/set top_lane_channel -4.0/' $(FAULTS)/overlap/flow/top_settings.tcl
	sed -i 's/add_global_connection -net VSS /&-inst_pattern {^u_rx_gearbox[.].*} /' \
	    $(FAULTS)/supply/flow/lane_floorplan.tcl
	$(call flow_fault,unconstrained,lane_floorplan.tcl,LEVEL=lane NETLIST=$(LANE)/synth.v \
	    SDC=$(FAULTS)/unconstrained/lane.sdc,no setup bound at tx_word)
	$(call flow_fault,unmatched,lane_floorplan.tcl,LEVEL=lane NETLIST=$(LANE)/synth.v \
	    SDC=$(FAULTS)/unmatched/lane.sdc,has constraints that match nothing)
	$(call flow_fault,overlap,top_floorplan.tcl,$(TOP_ENV),overlap with other macros)
	$(call flow_fault,supply,lane_floorplan.tcl,$(LANE_ENV),supply pins are not connected)
	sed -i -e 's|^read_db .*|read_db $(CURDIR)/$(LANE)/4_stitched.odb|' \
	    -e '/^read_db /r tests/cases/register_clock_tied/tie_clock.tcl' $(FAULTS)/unclocked/flow/timing.tcl
	$(call flow_fault,unclocked,timing.tcl,$(LANE_ENV) STAGE=4_stitched MODE=func,no clock at)
