GATESYN := gatesyn
EQCHECK := eqcheck
LAYPNR := laypnr
GATESYN_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)
LAYPNR_VERSION := $(shell $(LAYPNR) --version 2>/dev/null)

# LAYOUT
# flow/layout.mk runs each stage as $(PNR) SCRIPT, with everything else in the environment. A new router
# version redoes every stage.
PNR := $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit
LAYOUT_SETTINGS := $(LAYPNR_VERSION) threads=$(THREADS)

ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# SYNTHESIS
# $(1) output folder, $(2) top, $(3) sources, $(4) SDC, $(5) black boxes, $(6) macros, $(7) parameters,
# $(8) constraints for synthesis alone
SYNTHESIS_INPUTS := tools/synth.tcl tools/tools.mk
SYNTHESIS_SETTINGS := $(GATESYN_VERSION) threads=$(THREADS)

define synthesize
	@mkdir -p $(1)
	rm -rf $(1)/stages $(1)/synth.v
	SYNTH_TOP=$(2) SYNTH_OUT=$(1) SYNTH_FILES="$(strip $(3))" SYNTH_SDC=$(4) \
	SYNTH_BLACKBOXES="$(strip $(5))" SYNTH_MACROS="$(strip $(6))" SYNTH_PARAMETERS="$(strip $(7))" SYNTH_EXTRA_SDC="$(strip $(8))" \
	TOOL_THREADS=$(THREADS) $(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 \
	    || { tail -20 $(1)/synth.log; exit 1; }
	@grep -E '^(Warning|ERROR)|FLOW-04[0-2]' $(1)/synth.log | sort | uniq -c | sort -rn | head -20
endef

# CELL COUNTS
# Appends level, NUM_MATCHERS, cells, flip-flops, area and commit to $(4), replacing a row of the same level,
# NUM_MATCHERS and commit. The commit gets +changes where the level's sources $(5) differ from it.
define count_cells
	@commit=$$(git rev-parse --short HEAD 2>/dev/null || echo none); \
	if ! git diff --quiet HEAD -- $(5) 2>/dev/null || [ -n "$$(git ls-files --others --exclude-standard $(5))" ]; then \
	    commit=$$commit+changes; fi; \
	row=$$(awk -v level=$(1) -v matchers=$(3) -v commit=$$commit ' \
	    $$3 == "cells" { cells = $$1; area = $$2 } \
	    $$3 ~ /^(DFF|SDF)/ { flops += $$1 } \
	    $$3 ~ /_SL$$/ { slvt += $$1 } \
	    END { printf "%s,%s,%d,%d,%.1f,%s\n", level, matchers, cells, flops, area, commit; \
	          printf "%s: %d cells, %d flip-flops, %.1f um2, SLVT %.1f%%\n", level, cells, flops, area, 100 * slvt / cells > "/dev/stderr" }' \
	    $(2)/synth_cells.txt); \
	[ -s $(4) ] || echo "level,NUM_MATCHERS,cells,flip-flops,area_um2,commit" > $(4); \
	key=$$(echo "$$row" | cut -d, -f1,2,6); \
	awk -F, -v key="$$key" '($$1 "," $$2 "," $$6) != key' $(4) > $(4).new; \
	echo "$$row" >> $(4).new; mv $(4).new $(4)
endef

# EQUIVALENCE
# eqcheck refuses a path through a link and inputs in its working folder, so it runs in the real folder
# $(1)/equiv with its inputs in in/. Scan outputs are taken off the reference and off a copy of the netlist.
# $(1) level folder, $(2) top, $(3) sources, $(4) netlist, $(5) clocks
EQUIVALENCE_INPUTS := tools/equiv.yaml tools/tools.mk
EQUIVALENCE_SETTINGS := $(GATESYN_VERSION) $(EQCHECK_VERSION) threads=$(THREADS)
EQUIVALENCE_WALL_S := 3600

EQUIVALENCE_LIBS := $(foreach vt,RVT LVT SLVT,$(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
        $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
        $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
        $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
        $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

define prove_equal
	rm -rf $(1)/equiv $(1)/equiv.pass
	mkdir -p $(1)/equiv/in
	$(GATESYN) ref --top $(2) --lib $(ASAP7_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib --remove-port scan_out \
	    -I rtl --threads $(THREADS) -o $(1)/equiv/in/reference.v --findings $(1)/equiv/in/reference.found \
	    $(3) > $(1)/equiv/reference.log 2>&1 || { tail -20 $(1)/equiv/reference.log; exit 1; }
	@perl -0777 -pe 's{(module\s+$(2)\s*\()(.*?)(\)\s*;)}{$$1 . join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$2)) . $$3}se; \
	    s{^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)scan_out\s*;}{$$1wire$$2scan_out;}m' $(4) > $(1)/equiv/in/netlist.v
	if [ -d $(dir $(4))stages ]; then cp -r $(dir $(4))stages $(1)/equiv/in/stages; else mkdir $(1)/equiv/in/stages; fi
	@golden_x=free; grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/equiv/in/reference.found && golden_x=dont_care; \
	sed -e 's|@TOP@|$(2)|g' -e "s|@LIBS@|$(EQUIVALENCE_LIB_LIST)|" -e 's|@CLOCKS@|$(subst $(space),$(comma) ,$(strip $(5)))|' \
	    -e "s|@GOLDEN_X@|$$golden_x|" -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL_S@|$(EQUIVALENCE_WALL_S)|' \
	    tools/equiv.yaml > $(1)/equiv/job.yaml
	cd $$(realpath $(1)/equiv) && start=$$SECONDS && { $(EQCHECK) --config job.yaml > equiv.log 2>&1; status=$$?; } ; \
	    tail -3 equiv.log; echo "equivalence: exit $$status after $$((SECONDS - start)) s"; exit $$status
	touch $@
endef

empty :=
space := $(empty) $(empty)
comma := ,
EQUIVALENCE_LIB_LIST := $(subst $(space),$(comma) ,$(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)'))


# SIMULATION
# The project's own checks (flow/checks.mk) run the simulator through these: four-state RTL runs, and
# gate-level netlists with the kit's cell models, specify paths and timing checks off. Each call appends
# "-f FILES.f --top TOP" and plusargs.
SIMULATE := poppy sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps
SIMULATE_NETLIST := $(SIMULATE) -nospecify
