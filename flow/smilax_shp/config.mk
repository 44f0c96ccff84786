# smilax_shp, the top, with four shaper_slice instances from one abstract

export PLATFORM = asap7
export DESIGN_NAME = smilax_shp
export DESIGN_NICKNAME = smilax_shp
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# libraries
export SLICE_ABSTRACT ?= $(PROJECT_ROOT)/build/shaper_slice/abstract
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                         $(SLICE_ABSTRACT)/shaper_slice.lef
export SLICE_GDS ?= $(PROJECT_ROOT)/build/shaper_slice/results/asap7/shaper_slice/base/6_final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)
# Synthesis reads only the SRAM views: the front end parses every RTL file,
# the slice's SRAM wrappers too. The slice's own views join at floorplan.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/stage_timing.tcl
# The top keeps pessimism removal on. Its tree has a 450 ps common trunk, so
# without it hold reads about 30 ps too pessimistic, and its 12,000 cells
# time fast enough either way.
export FLOW_CRPR = 1
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                        $(SLICE_ABSTRACT)/shaper_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                        $(SLICE_ABSTRACT)/shaper_slice_fast.lib

# synthesis
# The slice is a hardened block: a black box with its RTL's ports, so none of
# its logic is synthesized here.
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = shaper_slice
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_blackbox.tcl
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/smilax_shp.sdc
export SDC_SOURCE = $(SDC_FILE)
# The flow times the functional mode with the scan controls free (see the SDC).
export MODE = flow
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1120

# floorplan
export TOP_DIE = 725.220 362.610
export TOP_CHANNEL = 12
export TOP_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export ASYNC_INPUTS = core_rst_n ctl_rst_n
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export TNS_END_PERCENT = 5
# Slew repair aims 10% under the limit: on the fourth layout one pin that
# the flow's own extraction passed read 321 ps at sign-off against 320.
export SLEW_MARGIN = 10
# Synthesis buffers are removed rather than repaired at floorplan: on the
# slice that repair took 6.5 minutes of the CI run for a gain that the
# placement repair makes anyway.
export REMOVE_ABC_BUFFERS = 1
# The stock stage reports took over ten minutes a stage on the slice's
# propagated tree (report_clock_skew). stage_report.tcl prints the figures
# that the run table needs instead.
export SKIP_REPORT_METRICS = 1

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/top_link_hold.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = ctl_clk:1 core_clk:3
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/flow_checks.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/top_link_release.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 20
# The top's tree spreads its register arrivals over about 200 ps (west strip
# late, port registers early), and hold repair stopped at the default 20%
# (RSZ-0060) with 5,179 buffers in.
export HOLD_BUFFER_PERCENT = 50
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_SETUP_ITERATIONS = 800
# Farthest register from its leaf buffer (um). A BUFx12 leaf read 27 ps of
# clock slew at a reach of 23 um and 59 ps at 86 um; cts_post.tcl gives
# registers beyond 40 um a copy of their leaf buffer.
export CLOCK_LEAF_REACH = 40
# The slices, the registers beside them and the qm port registers come off
# different branches of the tree. top_port_skew.tcl delays the early ones
# with these buffers until they lie within the tolerance (ps) of the latest
# slice.
export PORT_SKEW_BUFFER = BUFx4_ASAP7_75t_L
export PORT_SKEW_TOLERANCE = 10
# After the route, the top's ECO (eco_port_skew.tcl) takes skew buffers out
# of the chains of port registers that are later than the port registers'
# mean by more than this (ps) at either corner.
export PORT_SKEW_ECO_LATE = 20

# global route
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_repair.tcl
export GRT_SETUP_ITERATIONS = 800

# post-route ECO
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 10
export ECO_SETUP_ITERATIONS = 400
# The second round, after the reroute, only sizes cells.
export ECO_RESIZE_ITERATIONS = 200
export ECO_HOLD_BUFFER_PERCENT = 5
export ECO_ROUTE_ITERATIONS = 10

# final
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/stage_report.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_rc.tcl
