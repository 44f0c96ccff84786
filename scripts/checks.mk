# The project's own checks: targets the sign-off command does not measure,
# flat timing across both levels, the scan shift simulation, and their
# self-test on bad inputs

SLICE_RESULTS ?= $(PROJECT_ROOT)/build/shaper_slice/results/asap7/shaper_slice/base
TOP_RESULTS ?= $(PROJECT_ROOT)/build/smilax_shp/results/asap7/smilax_shp/base
SIGNOFF_RUNS ?= $(PROJECT_ROOT)/build/signoff

.PHONY: own_checks flat_timing scan_shift own_checks_selftest eco_guard_selftest

own_checks:
	$(PYTHON) scripts/check_targets.py shaper_slice $(SLICE_RESULTS)/6_final.odb
	$(PYTHON) scripts/check_targets.py smilax_shp $(TOP_RESULTS)/6_final.odb
	$(PYTHON) scripts/check_ir_split.py $(SIGNOFF_RUNS)/shaper_slice/report.json \
	  $(SIGNOFF_RUNS)/smilax_shp/report.json

flat_timing:
	$(PYTHON) scripts/flat_timing.py --slice-run $(SIGNOFF_RUNS)/shaper_slice \
	  --top-run $(SIGNOFF_RUNS)/smilax_shp --out $(SIGNOFF_RUNS)/flat --jobs 2

scan_shift:
	tests/scan_shift/run.sh

own_checks_selftest:
	tests/own_checks/run.sh

# the slice ECO's reroute guard, on the flow's own gcd example
eco_guard_selftest:
	tests/eco_guard/run.sh
