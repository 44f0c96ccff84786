# Smilax-SHP build, test and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
LEVELS = shaper_slice smilax_shp

include flow/flow.mk

.PHONY: all ci model units xcheck bench mutants coverage early signoff handoff clean

all: signoff

# checks that run at every landing
ci: model units xcheck bench slice_global_place early check_floorplan_ci

model:
	$(PYTHON) model/slice_model.py --selftest
	$(PYTHON) model/top_model.py --selftest

units:
	MODEL_ONLY=1 tests/time_window/run.sh
	tests/wheel_sizes/run.sh

xcheck:
	tests/xcheck/run

# sign-off groups on the sources, one output folder a level
bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) --only lock,design,bench \
	    --out build/signoff/bench_$$level || exit 1; \
	done

mutants:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) --only mutants \
	    --out build/signoff/mutants_$$level || exit 1; \
	done

coverage:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) --only coverage \
	    --out build/signoff/coverage_$$level || exit 1; \
	done

# constraints and taps before routing: the slice on its placed database, the
# top on its synthesized netlist
early: slice_global_place
	$(SIGNOFF) run signoff/shaper_slice.toml -j $(SIGNOFF_CORES) \
	  --early $(SLICE_RESULTS)/3_3_place_gp.odb --out build/signoff/early_shaper_slice
	$(MAKE) --no-print-directory top_synth_only
	$(SIGNOFF) run signoff/smilax_shp.toml -j $(SIGNOFF_CORES) \
	  --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/early_smilax_shp

check_floorplan_ci: slice_global_place
	$(PYTHON) scripts/check_floorplan.py shaper_slice $(SLICE_RESULTS)/3_3_place_gp.odb

# whole sign-off of both levels, slice first
signoff:
	$(SIGNOFF) run signoff/shaper_slice.toml -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/smilax_shp.toml -j $(SIGNOFF_CORES)

clean: clean_flow
	rm -rf build/signoff build/tests
