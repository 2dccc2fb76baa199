# ECO TRIAL
# A metal-only change on a scratch copy of the routed lane: a write to a stage's threshold clears that stage's
# count. The RTL change lives as a patch, applied here to a copy of the lane's RTL and never to rtl/. The
# trial is judged by its own sign-off configuration and is no part of make signoff.
ECO_TRIAL := $(BUILD)/eco_trial
ECO_TRIAL_CASE := tests/cases/eco_trial
ECO_TRIAL_BASE ?= $(LANE)
ECO_TRIAL_RTL := $(patsubst rtl/%,$(ECO_TRIAL)/rtl/%,$(LANE_RTL))

# PATCHED RTL
$(ECO_TRIAL)/rtl.hash: FORCE
	$(call hash_stamp,$@,$(LANE_RTL) $(RTL_HEADERS) $(ECO_TRIAL_CASE)/threshold_clear.patch,)

$(ECO_TRIAL)/rtl/jam_lane.sv: $(ECO_TRIAL)/rtl.hash
	rm -rf $(ECO_TRIAL)/rtl && mkdir -p $(ECO_TRIAL)/rtl
	cp $(LANE_RTL) $(RTL_HEADERS) $(ECO_TRIAL)/rtl/
	patch -p1 -d $(ECO_TRIAL) < $(ECO_TRIAL_CASE)/threshold_clear.patch

# SYNTHESIS
# As the lane's own, with the same constraints and script.
$(ECO_TRIAL)/synth/synth.hash: FORCE | $(ECO_TRIAL)/rtl/jam_lane.sv
	$(call hash_stamp,$@,$(ECO_TRIAL_RTL) constraints/jam_lane.func.sdc $(SYNTHESIS_INPUTS),$(SYNTHESIS_SETTINGS))

$(ECO_TRIAL)/synth/synth.v: $(ECO_TRIAL)/synth/synth.hash
	$(call synthesize,$(ECO_TRIAL)/synth,jam_lane,$(ECO_TRIAL_RTL),constraints/jam_lane.func.sdc,,,)

.PHONY: eco-trial-synth

eco-trial-synth: $(ECO_TRIAL)/synth/synth.v
