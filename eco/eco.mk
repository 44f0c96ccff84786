# ECO 1, the policy table clear: the released sources stay as they are, and
# the change is a patch applied to a copy of them under build/eco1/source

ECO1_SOURCE = $(BUILD_DIR)/eco1/source
ECO1_PATCHES = $(PROJECT_ROOT)/eco/eco1_rtl.patch $(PROJECT_ROOT)/eco/eco1_bench.patch

.PHONY: eco1_source eco1_bench

# copy of the sources with both patches, made afresh each time
eco1_source:
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/tb $(PROJECT_ROOT)/model $(ECO1_SOURCE)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO1_SOURCE) < $$patch || exit 1; \
	done

# the patched design's bench, for the landing checks
eco1_bench: eco1_source
	$(SIGNOFF) run signoff/smilax_shp_eco1.toml -j $(SIGNOFF_CORES) --only lock,design,bench \
	  --out build/signoff/bench_smilax_shp_eco1

# synthesis of the patched RTL with the top's settings: the netlist that the
# ECO's equivalence check compares the ECO'd top with
ECO1_WORK = $(BUILD_DIR)/eco1
ECO1_SYNTH_WORK = $(ECO1_WORK)/synth_work
ECO1_SYNTH_RESULTS = $(ECO1_SYNTH_WORK)/results/asap7/smilax_shp/base
ECO1_STAMPS = $(ECO1_WORK)/stamps
.PHONY: eco1_synth
eco1_synth: eco1_source
	$(call staged,$(ECO1_STAMPS)/synth,$(sort $(wildcard $(ECO1_SOURCE)/rtl/*.sv)) $(TOP_SDC) $(TOP_CONFIG) $(SCRIPTS)/synth_blackbox.tcl, \
	  $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO1_SYNTH_WORK) NUM_CORES=1 RTL_DIR=$(ECO1_SOURCE)/rtl \
	    do-yosys-canonicalize do-yosys)
	mkdir -p $(ECO1_WORK)/synth
	cp $(ECO1_SYNTH_RESULTS)/1_2_yosys.v $(ECO1_WORK)/synth/1_2_yosys.v

# the change alone (eco/eco1_delta.sv), synthesized with the top's settings,
# and its cells and connections as a Tcl list for the layout ECO
ECO1_DELTA_WORK = $(ECO1_WORK)/delta
ECO1_DELTA_RESULTS = $(ECO1_DELTA_WORK)/results/asap7/eco1_delta/base
.PHONY: eco1_delta
eco1_delta:
	$(call staged,$(ECO1_STAMPS)/delta,$(PROJECT_ROOT)/eco/eco1_delta.sv $(PROJECT_ROOT)/eco/delta_cells.py $(TOP_SDC) $(TOP_CONFIG), \
	  $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO1_DELTA_WORK) NUM_CORES=1 RTL_DIR=$(PROJECT_ROOT)/eco \
	    DESIGN_NAME=eco1_delta DESIGN_NICKNAME=eco1_delta SYNTH_BLACKBOXES= do-yosys-canonicalize do-yosys && \
	  $(PYTHON) $(PROJECT_ROOT)/eco/delta_cells.py $(ECO1_DELTA_RESULTS)/1_2_yosys.v $(ECO1_WORK)/delta_cells.tcl)

# The layout ECO on the released top's routed database (by default this
# build's), in a work folder of its own: eco/eco1_layout.tcl adds, places
# and routes the change, eco/eco1_hold.tcl and eco/eco1_hold_apply.tcl
# buffer its short paths for hold, eco/eco1_finish.tcl fills, checks and writes
# 6_final.odb, .def and .v, then the GDS with the four slices merged in and
# one SPEF a corner follow, as for the released top.
ECO1_RESULTS = $(ECO1_WORK)/results/asap7/smilax_shp/base
ECO1_START ?= $(TOP_RESULTS)/6_final.odb
ECO1_START_SDC ?= $(TOP_RESULTS)/6_final.sdc
ECO1_SLICE_ABSTRACT ?= $(SLICE_ABSTRACT)
ECO1_SLICE_GDS ?= $(SLICE_RESULTS)/6_final.gds
ECO1_CORES ?= 4
ECO1_ORFS = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO1_WORK) NUM_CORES=$(ECO1_CORES) \
  SLICE_ABSTRACT=$(ECO1_SLICE_ABSTRACT) SLICE_GDS=$(ECO1_SLICE_GDS)
.PHONY: eco1_layout eco1_hold eco1_finish eco1_final
eco1_layout: eco1_delta
	$(call staged,$(ECO1_STAMPS)/layout,$(ECO1_START) $(ECO1_START_SDC) $(ECO1_WORK)/delta_cells.tcl $(TOP_CONFIG) $(TOP_SDC) \
	  $(PROJECT_ROOT)/eco/eco1_ports.tcl $(PROJECT_ROOT)/eco/eco1_layout.tcl $(SCRIPTS)/eco_patches.tcl \
	  $(ECO1_SLICE_ABSTRACT)/shaper_slice.lef $(ECO1_SLICE_ABSTRACT)/shaper_slice_slow.lib $(ECO1_SLICE_ABSTRACT)/shaper_slice_fast.lib, \
	  mkdir -p $(ECO1_RESULTS) && cp $(ECO1_START) $(ECO1_RESULTS)/eco1_start.odb && \
	  cp $(ECO1_START_SDC) $(ECO1_RESULTS)/eco1_start.sdc && \
	  $(ECO1_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/eco1_layout.tcl RUN_LOG_NAME_STEM=eco1_layout \
	    ECO1_CELLS=$(ECO1_WORK)/delta_cells.tcl ECO1_PORTS=$(PROJECT_ROOT)/eco/eco1_ports.tcl,$(ECO1_CORES))

# hold buffers on the change's own nets, chosen on the routed ECO's
# extraction and made on a fresh load, with their nets routed again
eco1_hold: eco1_layout
	$(call staged,$(ECO1_STAMPS)/hold,$(ECO1_RESULTS)/eco1_routed.odb $(ECO1_RESULTS)/eco1_snapshot.tcl $(ECO1_RESULTS)/eco1_start.sdc \
	  $(TOP_CONFIG) $(TOP_SDC) $(PROJECT_ROOT)/eco/eco1_hold.tcl $(PROJECT_ROOT)/eco/eco1_hold_apply.tcl, \
	  $(ECO1_ORFS) ECO_ROUND=1 run RUN_SCRIPT=$(PROJECT_ROOT)/eco/eco1_hold.tcl RUN_LOG_NAME_STEM=eco1_hold && \
	  $(ECO1_ORFS) ECO_ROUND=1 run RUN_SCRIPT=$(PROJECT_ROOT)/eco/eco1_hold_apply.tcl RUN_LOG_NAME_STEM=eco1_hold_apply,$(ECO1_CORES))

eco1_finish: eco1_hold
	$(call staged,$(ECO1_STAMPS)/finish,$(ECO1_RESULTS)/eco1_hold.odb $(ECO1_RESULTS)/eco1_snapshot.tcl $(ECO1_RESULTS)/eco1_hold_snapshot.tcl $(ECO1_RESULTS)/eco1_start.sdc \
	  $(TOP_CONFIG) $(TOP_SDC) $(PROJECT_ROOT)/eco/eco1_finish.tcl $(SCRIPTS)/eco_patches.tcl, \
	  $(ECO1_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/eco1_finish.tcl RUN_LOG_NAME_STEM=eco1_finish,$(ECO1_CORES))

eco1_final: eco1_finish
	$(call staged,$(ECO1_STAMPS)/final,$(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.def $(ECO1_SLICE_GDS) $(TOP_CONFIG) $(SCRIPTS)/top_spef.tcl, \
	  rm -f $(ECO1_RESULTS)/6_1_merged.gds $(ECO1_RESULTS)/6_final.gds && $(ECO1_ORFS) do-gds && \
	  for corner in slow fast typical; do \
	    $(ECO1_ORFS) run RUN_SCRIPT=$(SCRIPTS)/top_spef.tcl RUN_LOG_NAME_STEM=spef_$$corner SPEF_CORNER=$$corner || exit 1; \
	  done,$(ECO1_CORES))

# the ECO'd top's own checks: the scan shift simulation through its
# netlist, flat timing with the four slices and the rebudgeted port set
# unchanged, and the own target checks
.PHONY: scan_shift_eco1 flat_timing_eco1 own_checks_eco1 signoff_eco1
scan_shift_eco1:
	TOP_DB=$(ECO1_RESULTS)/6_final.odb SCAN_OUT=$(BUILD_DIR)/tests/scan_shift_eco1 tests/scan_shift/run.sh

flat_timing_eco1:
	$(PYTHON) scripts/flat_timing.py --slice-run $(SIGNOFF_RUNS)/shaper_slice \
	  --top-run $(SIGNOFF_RUNS)/smilax_shp_eco1 --out $(SIGNOFF_RUNS)/flat_eco1 --jobs 2

own_checks_eco1:
	$(PYTHON) scripts/check_targets.py shaper_slice $(SLICE_RESULTS)/6_final.odb
	$(PYTHON) scripts/check_targets.py smilax_shp $(ECO1_RESULTS)/6_final.odb
	$(PYTHON) scripts/check_ir_split.py $(SIGNOFF_RUNS)/shaper_slice/report.json \
	  $(SIGNOFF_RUNS)/smilax_shp_eco1/report.json

# the ECO'd top's sign-off alone, on a finished build
signoff_eco1:
	$(SIGNOFF) run signoff/smilax_shp_eco1.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_RECORD) | tee build/signoff_smilax_shp_eco1.log
	tail -n 1 build/signoff_smilax_shp_eco1.log | grep -q '^SIGNOFF PASS'
