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

# The trial's design description is the lane's with the changed RTL, so that sign-off compares the final
# netlist with the patched sources.
$(ECO_TRIAL)/design.json: designs/jam_lane.json $(ECO_TRIAL)/rtl/jam_lane.sv
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["files"] = [name.replace("rtl/", sys.argv[2] + "/rtl/", 1) for name in design["files"]]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' $< $(ECO_TRIAL) $@

.PHONY: eco-trial-synth

eco-trial-synth: $(ECO_TRIAL)/synth/synth.v

# FUNCTIONAL PATCH
# The base is read as its netlist, written from its routed database without taps and fill.
ECO_TRIAL_LIBS := $(EQUIVALENCE_LIBS)

$(ECO_TRIAL)/base.odb: $(ECO_TRIAL_BASE)/final.odb
	@mkdir -p $(ECO_TRIAL)
	cp $< $@

$(ECO_TRIAL)/base.def: $(ECO_TRIAL_BASE)/final.def
	@mkdir -p $(ECO_TRIAL)
	cp $< $@

$(ECO_TRIAL)/base.v: $(ECO_TRIAL)/base.odb scripts/write_netlist.tcl
	DATABASE=$< NETLIST=$@ $(PNR) scripts/write_netlist.tcl > $(ECO_TRIAL)/base_netlist.log 2>&1 \
	    || { tail -20 $(ECO_TRIAL)/base_netlist.log; exit 1; }

$(ECO_TRIAL)/patch.tsv: $(ECO_TRIAL)/base.v $(ECO_TRIAL)/synth/synth.v $(ECO_TRIAL_CASE)/clears.tsv scripts/eco_patch.py
	$(PYTHON) scripts/eco_patch.py --base $(ECO_TRIAL)/base.v --new $(ECO_TRIAL)/synth/synth.v \
	    --clears $(ECO_TRIAL_CASE)/clears.tsv --liberty $(ECO_TRIAL_LIBS) --out $@.new > $(ECO_TRIAL)/patch.log \
	    || { cat $(ECO_TRIAL)/patch.log; exit 1; }
	grep -vE '^  u_' $(ECO_TRIAL)/patch.log
	mv $@.new $@

# LAYOUT
# The patch goes onto spare cells of a copy of the base, and only the nets whose pins changed lose their
# wires. The router's own incremental route also moves some neighbours (routed.def), so the changed nets
# are routed again in a scratch layout in which every other net is a special net with the same shapes,
# and their wiring is spliced into the patched layout. The changes report fails on any cell added,
# removed or moved, and on a moved clock net, and lists every other net that moved.
ECO_TRIAL_SPARES ?= spare_*
ECO_TRIAL_HELD_CELLS = $(shell cut -f4 $(ECO_TRIAL)/patch.tsv | tail -n +2 | tr ' ' '\n' | sed 's:/[^/]*$$::' | sort -u)

$(ECO_TRIAL)/patched.def $(ECO_TRIAL)/routed.def $(ECO_TRIAL)/touched.txt &: $(ECO_TRIAL)/base.odb \
        $(ECO_TRIAL)/patch.tsv flow/eco_trial.tcl $(LANE_TIMED)
	rm -f $(ECO_TRIAL)/patched.def $(ECO_TRIAL)/routed.def
	$(call layout_stage,$(ECO_TRIAL),eco_trial.tcl,eco_trial,$(LANE_MODES_ENV) PATCH=$(ECO_TRIAL)/patch.tsv \
	    SPARES='$(ECO_TRIAL_SPARES)')
	cat $(ECO_TRIAL)/eco_trial.rpt

$(ECO_TRIAL)/scratch.def: $(ECO_TRIAL)/patched.def $(ECO_TRIAL)/touched.txt scripts/def_hold.py
	$(PYTHON) scripts/def_hold.py special --patched $< --touched $(ECO_TRIAL)/touched.txt --out $@

$(ECO_TRIAL)/scratch.routed.def: $(ECO_TRIAL)/scratch.def flow/eco_trial_route.tcl $(LAYOUT_COMMON)
	$(call layout_stage,$(ECO_TRIAL),eco_trial_route.tcl,eco_trial_route,LEVEL=lane)
	grep -E '^antenna|Number of violations' $(ECO_TRIAL)/eco_trial_route.log | tail -2

$(ECO_TRIAL)/final.def: $(ECO_TRIAL)/scratch.routed.def scripts/def_hold.py
	$(PYTHON) scripts/def_hold.py splice --patched $(ECO_TRIAL)/patched.def --touched $(ECO_TRIAL)/touched.txt \
	    --routed $< --out $@

$(ECO_TRIAL)/final.slack.tsv: $(ECO_TRIAL)/final.def flow/eco_trial_timing.tcl $(LANE_TIMED)
	$(call layout_stage,$(ECO_TRIAL),eco_trial_timing.tcl,eco_trial_timing,$(LANE_MODES_ENV) PATCH=$(ECO_TRIAL)/patch.tsv)
	cat $@

# The held route's result must change nothing but the patch's nets. The router's own route is kept as a
# record of what it would have moved, a clock net among them, and fails nothing.
$(ECO_TRIAL)/%.changes.txt: $(ECO_TRIAL)/base.def $(ECO_TRIAL)/%.def scripts/def_changes.py
	$(PYTHON) scripts/def_changes.py $(ECO_TRIAL)/base.def $(ECO_TRIAL)/$*.def --cells '$(ECO_TRIAL_SPARES)' \
	    $(ECO_TRIAL_HELD_CELLS) --moved $(ECO_TRIAL)/$*.moved.txt > $@.new; status=$$?; \
	    echo "$*.def: $$(tail -1 $@.new)"; mv $@.new $@; test $* = routed || exit $$status

$(ECO_TRIAL)/final.gds: $(ECO_TRIAL)/final.def flow/gds.py
	$(PYTHON) flow/gds.py --def $< --top jam_lane --tech $(KLAYOUT_TECH) --lef $(CELL_LEFS) --gds $(CELL_GDS) \
	    --out $@ > $(ECO_TRIAL)/gds.log 2>&1 || { tail -20 $(ECO_TRIAL)/gds.log; exit 1; }

.PHONY: eco-trial

eco-trial: $(ECO_TRIAL)/final.gds $(ECO_TRIAL)/final.changes.txt $(ECO_TRIAL)/routed.changes.txt \
        $(ECO_TRIAL)/final.slack.tsv $(ECO_TRIAL)/design.json

# SIGN-OFF
# The groups that judge a layout change, in a run of its own.
ECO_TRIAL_CHECKS ?= logic,layout,decks,timing

.PHONY: eco-trial-signoff

eco-trial-signoff: eco-trial
	signoff run signoff/jam_lane_eco_trial.toml -j $(THREADS) --only $(ECO_TRIAL_CHECKS) --out $(ECO_TRIAL)/signoff

# FAILING CASES
# The patch derivation must refuse a clear table with stages 0 and 1 swapped, on exactly their 32 count
# registers, and the changes report must fail a copy of the base with a clock net moved by a track and a
# cell moved by a site, on those two alone.
.PHONY: eco-trial-fails

eco-trial-fails: $(ECO_TRIAL)/base.v $(ECO_TRIAL)/synth/synth.v $(ECO_TRIAL)/base.def
	@mkdir -p $(ECO_TRIAL)/cases
	! $(PYTHON) scripts/eco_patch.py --base $(ECO_TRIAL)/base.v --new $(ECO_TRIAL)/synth/synth.v \
	    --clears $(ECO_TRIAL_CASE)/clears_swapped.tsv --liberty $(ECO_TRIAL_LIBS) --out $(ECO_TRIAL)/cases/patch.tsv \
	    > $(ECO_TRIAL)/cases/swapped.out
	grep '^FAIL' $(ECO_TRIAL)/cases/swapped.out | tail -3
	test "$$(grep -c '^FAIL register u_frame_decision.u_sequencer.stage_count.*cleared by' $(ECO_TRIAL)/cases/swapped.out)" = 32
	test "$$(grep -c '^FAIL' $(ECO_TRIAL)/cases/swapped.out)" = 33
	$(PYTHON) $(ECO_TRIAL_CASE)/generate.py $(ECO_TRIAL)/base.def $(ECO_TRIAL)/cases/moved.def
	! $(PYTHON) scripts/def_changes.py $(ECO_TRIAL)/base.def $(ECO_TRIAL)/cases/moved.def > $(ECO_TRIAL)/cases/moved.out
	cat $(ECO_TRIAL)/cases/moved.out
	test "$$(grep -c '^cell changed: ' $(ECO_TRIAL)/cases/moved.out)" = 1
	test "$$(grep -c '^net moved (held): .* (clock)$$' $(ECO_TRIAL)/cases/moved.out)" = 1
	grep -q ', 2 faults$$' $(ECO_TRIAL)/cases/moved.out

# CLOCK FIGURES
# The chip's clock, SRAM and Gray-bus figures with the trial's lane in all four places: the lane's netlist
# and extraction from the trial's sign-off run, the top's from its own, as make clock-figures reads the base.
# Lane 3's SRAM offsets at FF read 4.6 ps further from their targets on the flow's netlists and extraction
# than on sign-off's, so both levels must be read from sign-off's.
.PHONY: eco-trial-clock-figures

eco-trial-clock-figures: $(ECO_TRIAL)/final.slack.tsv | $(EXPORTED_NETLISTS)
	test -f $(ECO_TRIAL)/signoff/layout/final.v || { echo "run make eco-trial-signoff first"; exit 1; }
	test -n "$(call signoff_done,$(SIGNOFF_BUILD)/zaratite_jam)" || { echo "run the top's sign-off first"; exit 1; }
	@mkdir -p $(ECO_TRIAL)/figures
	failed=0; \
	for corner in SS FF; do \
	    { $(call timing_session,clock_figures,func,$$corner,$(ECO_TRIAL)/figures/$$corner,\
	        $(call design_inputs,func,$$corner) LANE_NETLIST=$(ECO_TRIAL)/signoff/layout/final.v \
	        LANE_SPEF=$(ECO_TRIAL)/signoff/parasitics/$$corner.spef SRAM_OFFSETS=1); } || failed=1; \
	done; \
	test $$failed -eq 0
