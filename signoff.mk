# SIGN-OFF
# `make signoff` builds both levels to GDS, runs the lane's whole sign-off and then the top's, never both at
# once, and then the project's own checks with their failing cases. A failing step does not stop the rest.
# A step that needs a level whose build failed is skipped, since it would judge an older layout. It ends
# with one line a step, and fails unless every step passed. A sign-off run that ends OPEN or PARTIAL has not
# passed.
SIGNOFF_STEPS_DIR := $(BUILD)/signoff_steps
LAYOUT_CHECKS := equiv-jam_lane eco-case scan-shift flat-timing clock-figures clock-figures-sram-fails check-views check-views-fails \
                 check-outline check-outline-fails check-spares check-spares-fails pin-latency
SOURCE_CHECKS := reset-sim scan-shift-fails reset-sim-fails flat-timing-fails clock-figures-fails pin-latency-fails \
                 trace-compare trace-compare-fails gate-activity gate-activity-fails mutant-cases \
                 prove-changed prove-changed-fails reset-readback reset-readback-fails reset-readback-mutant

# The steps call make through this name, so that `make -n signoff` prints them and runs nothing.
STEP_MAKE = $(MAKE) --no-print-directory

.PHONY: signoff build-jam_lane build-zaratite_jam

build-jam_lane: synth-jam_lane route-jam_lane gds-jam_lane views-jam_lane shift-views-jam_lane
build-zaratite_jam: synth-zaratite_jam route-zaratite_jam gds-zaratite_jam

signoff:
	$(if $(filter build,$(BUILD)),,$(error make signoff builds in build/, which the sign-off configurations read))
	@mkdir -p $(SIGNOFF_STEPS_DIR); summary=$(SIGNOFF_STEPS_DIR)/summary.txt; : > $$summary; \
	step() { \
	    name=$$1; needs=$$2; shift 2; log=$(SIGNOFF_STEPS_DIR)/$$name.log; \
	    for need in $$needs; do \
	        if ! grep -q "^PASS *$$need " $$summary; then \
	            printf '%-5s %-22s %7s  not run, %s did not pass\n' SKIP $$name - $$need >> $$summary; return; fi; \
	    done; \
	    echo "== $$name"; start=$$SECONDS; \
	    "$$@" 2>&1 | tee $$log; status=$${PIPESTATUS[0]}; \
	    result=PASS; [ $$status -eq 0 ] || result=FAIL; \
	    verdict=$$(grep -E '^SIGNOFF [A-Z]+' $$log | tail -1 | cut -d' ' -f1-2); \
	    [ $$result = FAIL ] || [ -z "$$verdict" ] || result=$${verdict#SIGNOFF }; \
	    case $$name in *-fails) ;; *) [ -n "$$verdict" ] || ! grep -qE '^(PASS|FAIL) ' $$log || \
	        verdict="$$(grep -c '^PASS ' $$log) PASS and $$(grep -c '^FAIL ' $$log) FAIL lines";; esac; \
	    printf '%-5s %-22s %5d s  %s\n' $$result $$name $$((SECONDS - start)) "$$verdict" >> $$summary; \
	}; \
	step build-jam_lane "" $(STEP_MAKE) build-jam_lane; \
	step build-zaratite_jam build-jam_lane $(STEP_MAKE) build-zaratite_jam; \
	step signoff-jam_lane build-jam_lane $(call signoff_run,jam_lane); \
	step signoff-zaratite_jam "build-jam_lane build-zaratite_jam" $(call signoff_run,zaratite_jam); \
	for check in $(LAYOUT_CHECKS); do \
	    step $$check "build-jam_lane build-zaratite_jam" $(STEP_MAKE) $$check; \
	done; \
	for check in $(SOURCE_CHECKS); do \
	    step $$check "" $(STEP_MAKE) $$check; \
	done; \
	commit=$$(git rev-parse --short HEAD); git diff --quiet HEAD || commit=$$commit+changes; \
	echo "== sign-off of commit $$commit"; cat $$summary; \
	! grep -qv '^PASS ' $$summary
