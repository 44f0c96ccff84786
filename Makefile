# Smilax-SHP build, test and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
LEVELS = shaper_slice smilax_shp

include flow/flow.mk
include scripts/checks.mk

.PHONY: all ci model units xcheck bench mutants mutants_slice mutants_top coverage coverage_slice coverage_top early early_slice early_top signoff handoff clean

all: signoff

# checks that run at every landing, five at a time: the flow on its pinned
# thread count, the top's function run on 6, since its mutants are the
# longest check, the slice's early run on 6, since it waits for the flow
# and ends the run, the other sign-off runs on 3, the simulations on one. Each
# level's bench, coverage and mutants share one sign-off run, so nothing
# runs twice. The longest checks come first.
CI_CHECKS = function_top early function_slice check_floorplan_ci model units xcheck
FUNCTION_TOP_CORES ?= $(SIGNOFF_CORES)
EARLY_SLICE_CORES ?= $(SIGNOFF_CORES)
ci:
	$(MAKE) --no-print-directory -j5 --output-sync=target SIGNOFF_CORES=3 FUNCTION_TOP_CORES=6 EARLY_SLICE_CORES=6 $(CI_CHECKS)

.PHONY: function_slice function_top
function_slice:
	$(SIGNOFF) run signoff/shaper_slice.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/function_shaper_slice

function_top:
	$(SIGNOFF) run signoff/smilax_shp.toml -j $(FUNCTION_TOP_CORES) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/function_smilax_shp

model:
	$(PYTHON) model/slice_model.py --selftest
	$(PYTHON) model/top_model.py --selftest

units:
	MODEL_ONLY=1 tests/time_window/run.sh
	tests/wheel_sizes/run.sh
	tests/link/run.sh good 4 4 +seed=1
	tests/time_wrap/run.sh
	tests/policy_reset_skew/run.sh

xcheck:
	tests/xcheck/run

# sign-off groups on the sources, one output folder a level
bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) --only lock,design,bench \
	    --out build/signoff/bench_$$level || exit 1; \
	done

mutants: mutants_slice mutants_top

mutants_slice:
	$(SIGNOFF) run signoff/shaper_slice.toml -j $(SIGNOFF_CORES) --only mutants \
	  --out build/signoff/mutants_shaper_slice

mutants_top:
	$(SIGNOFF) run signoff/smilax_shp.toml -j $(SIGNOFF_CORES) --only mutants \
	  --out build/signoff/mutants_smilax_shp

coverage: coverage_slice coverage_top

coverage_slice:
	$(SIGNOFF) run signoff/shaper_slice.toml -j $(SIGNOFF_CORES) --only coverage \
	  --out build/signoff/coverage_shaper_slice

coverage_top:
	$(SIGNOFF) run signoff/smilax_shp.toml -j $(SIGNOFF_CORES) --only coverage \
	  --out build/signoff/coverage_smilax_shp

# constraints and taps before routing: the slice on its placed database, the
# top on its synthesized netlist
early: early_slice early_top

early_slice: slice_global_place
	$(SIGNOFF) run signoff/shaper_slice.toml -j $(EARLY_SLICE_CORES) \
	  --early $(SLICE_RESULTS)/3_3_place_gp.odb --out build/signoff/early_shaper_slice

early_top: top_synth_only
	$(SIGNOFF) run signoff/smilax_shp.toml -j $(SIGNOFF_CORES) \
	  --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/early_smilax_shp

check_floorplan_ci: slice_global_place
	$(PYTHON) scripts/check_floorplan.py shaper_slice $(SLICE_RESULTS)/3_3_place_gp.odb

# Every level from its sources to GDS, then sign-off of both levels, flat
# timing, the scan shift simulation and the own target checks. The slice's
# sign-off runs beside the top's flow, which needs only the slice's views;
# the top's sign-off waits for it, since it reads the slice's verdict, and
# the scan shift simulation runs beside the top's sign-off, the own target
# checks beside flat timing. Every step runs,
# and the target fails unless each passes and both verdicts are SIGNOFF
# PASS.
SIGNOFF_SLICE_CORES ?= 6
SIGNOFF_TOP_CORES ?= 12
# SIGNOFF_RECORD=--record renews runs/signoff.csv from this run's figures,
# after a change that moves them; a release run compares against the file.
SIGNOFF_RECORD ?=
signoff:
	$(MAKE) --no-print-directory slice_abstract
	status=0; \
	$(SIGNOFF) run signoff/shaper_slice.toml -j $(SIGNOFF_SLICE_CORES) $(SIGNOFF_RECORD) > build/signoff_shaper_slice.log 2>&1 & \
	slice=$$!; \
	$(MAKE) --no-print-directory top_final || status=1; \
	wait $$slice; \
	cat build/signoff_shaper_slice.log; \
	tail -n 1 build/signoff_shaper_slice.log | grep -q '^SIGNOFF PASS' || status=1; \
	$(MAKE) --no-print-directory scan_shift > build/scan_shift.log 2>&1 & \
	scan=$$!; \
	$(SIGNOFF) run signoff/smilax_shp.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_RECORD) | tee build/signoff_smilax_shp.log; \
	tail -n 1 build/signoff_smilax_shp.log | grep -q '^SIGNOFF PASS' || status=1; \
	wait $$scan || status=1; \
	cat build/scan_shift.log; \
	$(MAKE) --no-print-directory own_checks > build/own_checks.log 2>&1 & \
	own=$$!; \
	$(MAKE) --no-print-directory flat_timing || status=1; \
	wait $$own || status=1; \
	cat build/own_checks.log; \
	exit $$status

clean: clean_flow
	rm -rf build/signoff build/tests
