# Implementation flow rules, included by the project's Makefile

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_ROOT
export RTL_DIR ?= $(PROJECT_ROOT)/rtl
BUILD_DIR ?= $(PROJECT_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR = $(PROJECT_ROOT)/flow
SCRIPTS = $(FLOW_DIR)/scripts

# The platform assigns DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin and must not be mapped. The flow's own make
# runs serially (-j1): under a parallel caller it looks for a stage's .sdc
# before the step that writes it has run.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' TMPDIR=/tmp

# Thread counts per level. Placement and routing results depend on them, so
# they are fixed and stamped with each stage.
SLICE_CORES ?= 8
TOP_CORES ?= 8

# Content stamps. A stamped stage hashes its inputs (RTL, configuration,
# scripts, SDC, the previous stage's result and the settings given on the
# flow's command line) and runs only when the hash differs from the stamp
# left beside its results, so file dates never matter. This file itself is
# not hashed, so that a new rule does not rebuild finished stages.
# $(1) stamp file, $(2) input files, $(3) command, $(4) settings
define staged
@mkdir -p $(dir $(1))
@cat $(2) > /dev/null || exit 1; \
hash=$$( { cat $(2); echo '$(FLOW_DONT_USE) $(strip $(4))'; } | sha1sum | cut -d' ' -f1); \
if [ "$$(cat $(1) 2>/dev/null)" = "$$hash" ]; then \
  echo "$(notdir $(1)): inputs unchanged, kept"; \
else \
  rm -f $(1); \
  $(strip $(3)) && echo $$hash > $(1); \
fi
endef

# Post-route ECO between route and final. The routed database stays in
# 5_3_fillcell.odb, and 5_route.odb, which final reads, takes the ECO's
# 5_4_eco.odb. With the level's skip setting at 1 the plain routed database
# goes back instead. A choose session (eco_choose.tcl) picks changes on
# extracted parasitics, and an apply session (eco_apply.tcl) makes them on
# a fresh load of the database, rerouting only the nets of new and resized
# cells. An apply whose route stops on an untouched net's pin (FLW-1025)
# runs again in a new session with that net rerouted, up to three sessions. The slice splits nets over the slew limit, then sizes cells and
# swaps flavours, then swaps flavours alone on the extracted wires. The top
# repairs with buffers and routes every net again (eco.tcl), then splits
# the nets that its new wires leave over the slew limit, then sizes cells
# and swaps flavours, then puts delay buffers in front of data pins under
# the hold margin. Each level's rounds after the first are in eco_rounds.tcl
# beside its config.mk, which its ECO stage alone hashes.
SLICE_SKIP_ECO ?= 0
SLICE_ECO_RUNS = eco_choose.tcl:1 eco_apply.tcl:1 eco_choose.tcl:2 eco_apply.tcl:2 eco_choose.tcl:3 eco_apply.tcl:3
TOP_SKIP_ECO ?= 0
TOP_ECO_RUNS = eco.tcl:1 eco_choose.tcl:2 eco_apply.tcl:2 eco_choose.tcl:3 eco_apply.tcl:3 \
  eco_choose.tcl:4 eco_apply.tcl:4

# $(1) results folder, $(2) stamp file, $(3) input files, $(4) ORFS call,
# $(5) settings, $(6) skip, $(7) script:round pairs, run in turn
define eco_stage
$(if $(filter 1,$(6)),rm -f $(2); cp $(1)/5_3_fillcell.odb $(1)/5_route.odb,
$(call staged,$(2),$(1)/5_3_fillcell.odb $(3), \
  rm -f $(1)/5_4_eco_reroute_* $(1)/5_4_eco_retry_*; \
  $(foreach s,$(7),{ attempt=1; until $(4) run RUN_SCRIPT=$(SCRIPTS)/$(firstword $(subst :, ,$(s))) \
    ECO_ROUND=$(lastword $(subst :, ,$(s))) RUN_LOG_NAME_STEM=5_4_$(subst .tcl:,_,$(s)); do \
    test $$attempt -lt 3 && test -f $(1)/5_4_eco_retry_$(lastword $(subst :, ,$(s))) || exit 1; \
    rm -f $(1)/5_4_eco_retry_$(lastword $(subst :, ,$(s))); attempt=$$((attempt + 1)); done; } &&) true,$(5))
@cmp -s $(1)/5_4_eco.odb $(1)/5_route.odb || cp $(1)/5_4_eco.odb $(1)/5_route.odb)
endef

# shaper_slice
# The slice is built from its own sources alone, as its sign-off
# configuration lists them, so a change to the top's RTL leaves the slice's
# stages as they are.
SLICE_RTL := $(addprefix $(RTL_DIR)/,$(notdir $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/shaper_slice.json'))['files']))")))
ifeq ($(strip $(SLICE_RTL)),)
$(error the slice's sources could not be read from designs/shaper_slice.json)
endif
SLICE_WORK = $(BUILD_DIR)/shaper_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/shaper_slice/base
SLICE_STAMPS = $(SLICE_WORK)/stamps
SLICE_ABSTRACT = $(SLICE_WORK)/abstract
SLICE_CONFIG = $(FLOW_DIR)/shaper_slice/config.mk
SLICE_SDC = $(FLOW_DIR)/sdc/shaper_slice.sdc
SLICE_ORFS = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/shaper_slice/config.mk \
  WORK_HOME=$(SLICE_WORK) NUM_CORES=$(SLICE_CORES) SLICE_RTL='$(SLICE_RTL)'

# CI path, from an empty folder
.PHONY: slice_global_place
slice_global_place:
	$(SLICE_ORFS) 3_3_place_gp

# stamped stages
.PHONY: slice_synth slice_floorplan slice_place slice_cts slice_route slice_eco slice_final
slice_synth:
	$(call staged,$(SLICE_STAMPS)/synth,$(SLICE_RTL) $(SLICE_SDC) $(SLICE_CONFIG), \
	  $(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth)

slice_floorplan: slice_synth
	$(call staged,$(SLICE_STAMPS)/floorplan,$(SLICE_RESULTS)/1_synth.odb $(SLICE_RESULTS)/1_synth.sdc $(SLICE_CONFIG) \
	  $(addprefix $(SCRIPTS)/,stage_timing.tcl slice_outline.tcl scan_swap.tcl netlist.tcl slice_macros.tcl slice_pdn.tcl), \
	  $(SLICE_ORFS) do-floorplan,$(SLICE_CORES))

slice_place: slice_floorplan
	$(call staged,$(SLICE_STAMPS)/place,$(SLICE_RESULTS)/2_floorplan.odb $(SLICE_RESULTS)/2_floorplan.sdc $(SLICE_CONFIG) \
	  $(addprefix $(SCRIPTS)/,stage_timing.tcl slice_pins.tcl scan_stitch.tcl netlist.tcl flow_checks.tcl place_repair.tcl), \
	  $(SLICE_ORFS) do-place,$(SLICE_CORES))

slice_cts: slice_place
	$(call staged,$(SLICE_STAMPS)/cts,$(SLICE_RESULTS)/3_place.odb $(SLICE_SDC) $(SLICE_CONFIG) \
	  $(addprefix $(SCRIPTS)/,stage_timing.tcl cts_pre.tcl cts_post.tcl), \
	  $(SLICE_ORFS) do-cts,$(SLICE_CORES))

slice_route: slice_cts
	$(call staged,$(SLICE_STAMPS)/route,$(SLICE_RESULTS)/4_cts.odb $(SLICE_CONFIG) \
	  $(addprefix $(SCRIPTS)/,stage_timing.tcl grt_repair.tcl), \
	  $(SLICE_ORFS) do-route,$(SLICE_CORES))

slice_eco: slice_route
	$(call eco_stage,$(SLICE_RESULTS),$(SLICE_STAMPS)/eco,$(SLICE_SDC) $(SLICE_CONFIG) $(FLOW_DIR)/shaper_slice/eco_rounds.tcl \
	  $(addprefix $(SCRIPTS)/,stage_timing.tcl eco_round.tcl eco_choose.tcl eco_apply.tcl eco_patches.tcl),$(SLICE_ORFS),$(SLICE_CORES),$(SLICE_SKIP_ECO),$(SLICE_ECO_RUNS))

slice_final: slice_eco
	$(call staged,$(SLICE_STAMPS)/final,$(SLICE_RESULTS)/5_route.odb $(SLICE_CONFIG) $(SCRIPTS)/stage_timing.tcl, \
	  $(SLICE_ORFS) do-finish && $(SLICE_ORFS) do-gds,$(SLICE_CORES))

# Abstract for the top, from the routed slice: the LEF, then one Liberty view
# and one SPEF a corner, each corner in a session of its own.
SLICE_CORNERS = slow fast typical
.PHONY: slice_abstract
slice_abstract: slice_final
	$(call staged,$(SLICE_STAMPS)/abstract,$(SLICE_RESULTS)/6_final.odb $(SLICE_SDC) $(SLICE_CONFIG) $(SCRIPTS)/slice_abstract.tcl, \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) slice_views ABSTRACT_SOURCE=6_final,$(SLICE_CORES))

# Views from the placed slice, for the early top runs of CI.
.PHONY: slice_abstract_placed
slice_abstract_placed: slice_place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) slice_views ABSTRACT_SOURCE=3_place

.PHONY: slice_views
slice_views:
	mkdir -p $(SLICE_ABSTRACT)
	for view in lef $(SLICE_CORNERS); do \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(SCRIPTS)/slice_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$view \
	    ABSTRACT_VIEW=$$view ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) ABSTRACT_DIR=$(SLICE_ABSTRACT) || exit 1; \
	done
	test -s $(SLICE_ABSTRACT)/shaper_slice.lef
	for corner in $(SLICE_CORNERS); do test -s $(SLICE_ABSTRACT)/shaper_slice_$$corner.lib || exit 1; done

# smilax_shp
TOP_WORK = $(BUILD_DIR)/smilax_shp
TOP_RESULTS = $(TOP_WORK)/results/asap7/smilax_shp/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_CONFIG = $(FLOW_DIR)/smilax_shp/config.mk
TOP_SDC = $(FLOW_DIR)/sdc/smilax_shp.sdc
SLICE_VIEWS = $(SLICE_ABSTRACT)/shaper_slice.lef $(foreach corner,slow fast,$(SLICE_ABSTRACT)/shaper_slice_$(corner).lib)
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/smilax_shp/config.mk \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) SLICE_ABSTRACT=$(SLICE_ABSTRACT) SLICE_GDS=$(SLICE_RESULTS)/6_final.gds

# The netlist alone needs no slice views, since the slice is a black box.
.PHONY: top_synth_only
top_synth_only:
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v

.PHONY: top_synth top_floorplan top_place top_cts top_route top_eco top_final
top_synth: slice_abstract
	$(call staged,$(TOP_STAMPS)/synth,$(sort $(wildcard $(RTL_DIR)/*.sv)) $(TOP_SDC) $(TOP_CONFIG) $(SCRIPTS)/synth_blackbox.tcl, \
	  $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth)

top_floorplan: top_synth
	$(call staged,$(TOP_STAMPS)/floorplan,$(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc $(TOP_CONFIG) $(SLICE_VIEWS) \
	  $(addprefix $(SCRIPTS)/,stage_timing.tcl top_outline.tcl scan_swap.tcl netlist.tcl top_macros.tcl top_pdn.tcl), \
	  $(TOP_ORFS) do-floorplan,$(TOP_CORES))

top_place: top_floorplan
	$(call staged,$(TOP_STAMPS)/place,$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_CONFIG) $(SLICE_VIEWS) \
	  $(addprefix $(SCRIPTS)/,stage_timing.tcl top_link_cells.tcl top_link_hold.tcl top_pins.tcl scan_stitch.tcl netlist.tcl flow_checks.tcl top_link_release.tcl place_repair.tcl), \
	  $(TOP_ORFS) do-place,$(TOP_CORES))

top_cts: top_place
	$(call staged,$(TOP_STAMPS)/cts,$(TOP_RESULTS)/3_place.odb $(TOP_SDC) $(TOP_CONFIG) $(SLICE_VIEWS) \
	  $(addprefix $(SCRIPTS)/,stage_timing.tcl cts_pre.tcl cts_post.tcl top_port_skew.tcl), \
	  $(TOP_ORFS) do-cts,$(TOP_CORES))

top_route: top_cts
	$(call staged,$(TOP_STAMPS)/route,$(TOP_RESULTS)/4_cts.odb $(TOP_CONFIG) $(SLICE_VIEWS) \
	  $(addprefix $(SCRIPTS)/,stage_timing.tcl grt_repair.tcl), \
	  $(TOP_ORFS) do-route,$(TOP_CORES))

top_eco: top_route
	$(call eco_stage,$(TOP_RESULTS),$(TOP_STAMPS)/eco,$(TOP_SDC) $(TOP_CONFIG) $(FLOW_DIR)/smilax_shp/eco_rounds.tcl $(SLICE_VIEWS) \
	  $(addprefix $(SCRIPTS)/,stage_timing.tcl eco.tcl eco_port_skew.tcl eco_round.tcl eco_choose.tcl eco_apply.tcl eco_patches.tcl),$(TOP_ORFS),$(TOP_CORES),$(TOP_SKIP_ECO),$(TOP_ECO_RUNS))

top_final: top_eco
	$(call staged,$(TOP_STAMPS)/final,$(TOP_RESULTS)/5_route.odb $(TOP_CONFIG) $(SLICE_VIEWS) $(SLICE_RESULTS)/6_final.gds \
	  $(addprefix $(SCRIPTS)/,stage_timing.tcl final_rc.tcl), \
	  $(TOP_ORFS) do-finish && $(TOP_ORFS) do-gds,$(TOP_CORES))

# Parasitics of the routed top, one SPEF a corner.
.PHONY: top_spef
top_spef: top_final
	$(call staged,$(TOP_STAMPS)/spef,$(TOP_RESULTS)/6_final.odb $(TOP_CONFIG) $(SCRIPTS)/top_spef.tcl, \
	  for corner in slow fast typical; do \
	    $(TOP_ORFS) run RUN_SCRIPT=$(SCRIPTS)/top_spef.tcl RUN_LOG_NAME_STEM=spef_$$corner SPEF_CORNER=$$corner || exit 1; \
	  done,$(TOP_CORES))

# hand-off views of both levels
HANDOFF = $(BUILD_DIR)/handoff
HANDOFF_WORK = $(BUILD_DIR)/handoff_work
HANDOFF_CORES ?= 2
SLICE_BUDGET ?= $(FLOW_DIR)/sdc/shaper_slice_budget.tcl
BUDGET_RECORD ?= $(PROJECT_ROOT)/runs/budget_record.csv
# The top's views come from TOP_WORK unless HANDOFF_TOP_WORK names another
# work folder, with HANDOFF_TOP_CONFIG its sign-off configuration, whose
# files the hand-off must take.
HANDOFF_TOP_WORK ?= $(TOP_WORK)
HANDOFF_TOP_CONFIG ?= signoff/smilax_shp.toml
HANDOFF_TOP_RESULTS = $(abspath $(HANDOFF_TOP_WORK))/results/asap7/smilax_shp/base
HANDOFF_SCRIPT = python3 $(PROJECT_ROOT)/scripts/handoff.py --build-dir $(BUILD_DIR) \
  --slice-work $(SLICE_WORK) --top-work $(abspath $(HANDOFF_TOP_WORK)) --slice-sdc $(SLICE_SDC) --top-sdc $(TOP_SDC) \
  --top-config $(PROJECT_ROOT)/$(HANDOFF_TOP_CONFIG) --budget $(SLICE_BUDGET) --record $(BUDGET_RECORD) --work $(HANDOFF_WORK) --out $(HANDOFF)

.PHONY: handoff handoff_collect
handoff: slice_abstract top_spef
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff_collect

# Collects from finished results only, so it can run on its own against a
# build folder of links. The constraint sessions run in HANDOFF_WORK, which
# keeps their logs out of the level folders.
handoff_collect:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	$(HANDOFF_SCRIPT) --inputs-only
	for mode in func shift; do \
	  $(ORFS) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(HANDOFF_WORK)/shaper_slice NUM_CORES=$(HANDOFF_CORES) \
	    run RUN_SCRIPT=$(SCRIPTS)/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode HANDOFF_MODE=$$mode \
	    HANDOFF_DB=$(SLICE_RESULTS)/6_final.odb HANDOFF_SPEF_DIR=$(SLICE_ABSTRACT) HANDOFF_SDC=$(SLICE_SDC) \
	    HANDOFF_REQUIRED=$(SLICE_BUDGET) HANDOFF_SDC_DIR=$(HANDOFF_WORK)/sdc || exit 1; \
	  $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(HANDOFF_WORK)/smilax_shp NUM_CORES=$(HANDOFF_CORES) \
	    SLICE_ABSTRACT=$(SLICE_ABSTRACT) \
	    run RUN_SCRIPT=$(SCRIPTS)/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode HANDOFF_MODE=$$mode \
	    HANDOFF_DB=$(HANDOFF_TOP_RESULTS)/6_final.odb HANDOFF_SPEF_DIR=$(HANDOFF_TOP_RESULTS) HANDOFF_SDC=$(TOP_SDC) \
	    HANDOFF_REQUIRED= HANDOFF_SDC_DIR=$(HANDOFF_WORK)/sdc || exit 1; \
	done
	$(HANDOFF_SCRIPT)

# floorplan and scan targets on the placed databases
.PHONY: check_floorplan
check_floorplan:
	$(PROJECT_ROOT)/scripts/check_floorplan.py shaper_slice $(SLICE_RESULTS)/3_place.odb
	$(PROJECT_ROOT)/scripts/check_floorplan.py smilax_shp $(TOP_RESULTS)/3_place.odb

.PHONY: clean_flow
clean_flow:
	rm -rf $(SLICE_WORK) $(TOP_WORK) $(HANDOFF) $(HANDOFF_WORK)
