# Implementation flow rules, included by the project's Makefile

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_ROOT
export RTL_DIR ?= $(PROJECT_ROOT)/rtl
BUILD_DIR ?= $(PROJECT_ROOT)/build
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow

# The platform assigns DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin and must not be mapped.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' TMPDIR=/tmp

# shaper_slice
SLICE_WORK = $(BUILD_DIR)/shaper_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/shaper_slice/base
SLICE_ABSTRACT = $(SLICE_WORK)/abstract
SLICE_ORFS = $(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/shaper_slice/config.mk \
  WORK_HOME=$(SLICE_WORK)

.PHONY: slice_synth slice_floorplan slice_global_place slice_place slice_abstract
slice_synth:
	$(SLICE_ORFS) synth

slice_floorplan:
	$(SLICE_ORFS) floorplan

slice_global_place:
	$(SLICE_ORFS) 3_3_place_gp

slice_place:
	$(SLICE_ORFS) place

# Abstract for the top, from the placed slice: one LEF and one Liberty view
# a corner, each corner written in its own session.
SLICE_VIEWS = $(SLICE_ABSTRACT)/shaper_slice.lef $(SLICE_ABSTRACT)/shaper_slice_slow.lib \
  $(SLICE_ABSTRACT)/shaper_slice_fast.lib $(SLICE_ABSTRACT)/shaper_slice_typical.lib

slice_abstract: slice_place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(SLICE_VIEWS)

$(SLICE_VIEWS) &: $(SLICE_RESULTS)/3_place.odb $(PROJECT_ROOT)/flow/scripts/slice_abstract.tcl
	mkdir -p $(SLICE_ABSTRACT)
	for view in lef slow fast typical; do \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/slice_abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$view ABSTRACT_VIEW=$$view ABSTRACT_DIR=$(SLICE_ABSTRACT) || exit 1; \
	done

# smilax_shp
TOP_WORK = $(BUILD_DIR)/smilax_shp
TOP_RESULTS = $(TOP_WORK)/results/asap7/smilax_shp/base
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/smilax_shp/config.mk \
  WORK_HOME=$(TOP_WORK) SLICE_ABSTRACT=$(SLICE_ABSTRACT)

.PHONY: top_synth_only top_synth top_floorplan top_place
# The netlist alone needs no slice views, since the slice is a black box.
top_synth_only:
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v

top_synth: slice_abstract
	$(TOP_ORFS) synth

top_floorplan: top_synth
	$(TOP_ORFS) floorplan

top_place: top_floorplan
	$(TOP_ORFS) place

# floorplan and scan targets on the placed databases
.PHONY: check_floorplan
check_floorplan:
	$(PROJECT_ROOT)/scripts/check_floorplan.py shaper_slice $(SLICE_RESULTS)/3_place.odb
	$(PROJECT_ROOT)/scripts/check_floorplan.py smilax_shp $(TOP_RESULTS)/3_place.odb

.PHONY: clean_flow
clean_flow:
	rm -rf $(SLICE_WORK) $(TOP_WORK)
