# CONTINUOUS INTEGRATION
# Each step is a make target; `make ci` runs them all and prints one summary line.

CI_STEPS = function-jam_lane function-zaratite_jam place-jam_lane route-jam_lane equiv-jam_lane \
           early-jam_lane early-zaratite_jam check-floorplan check-floorplan-fails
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
