# shaper_slice, the hardened partition

export PLATFORM = asap7
export DESIGN_NAME = shaper_slice
export DESIGN_NICKNAME = shaper_slice
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
# Synthesis also reads the policy SRAM's view: the front end parses every RTL
# file, the top's SRAM wrapper too.
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/stage_timing.tcl
# Signal wires are estimated at 1.2 times the platform's capacitance
# (0.173 fF/um) until global route. Extraction of the routed slice read 1.15
# times the estimate over its 82,000 signal nets, and up to 3 times on nets
# detoured around the SRAM pins. At 1.2 the routed netlist reads -90 ps on
# the estimate and -88 ps extracted (ideal clock).
export SIGNAL_WIRE_RC = 3.23151E-02 2.08E-01
# Clock reconvergence pessimism removal is off in the slice's flow. With the
# 5% OCV derates and a propagated tree it kept one arrival per launching
# clock leaf, and a setup repair iteration took 15 s instead of 0.2 s. The
# flow's slack is then pessimistic by the derated common clock path (about
# 10 ps), and sign-off, which keeps it on, reads better.
export FLOW_CRPR = 0
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
# typical view for the abstract only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS)

# synthesis
export VERILOG_FILES = $(SLICE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/shaper_slice.sdc
export SDC_SOURCE = $(SDC_FILE)
# The flow times the functional mode with the scan controls free (see the SDC).
export MODE = flow
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1120

# floorplan
export SLICE_DIE = 194.400 155.520
export SLICE_UTILIZATION = 53
export SLICE_ASPECT = 1.25
export SLICE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/slice_outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export ASYNC_INPUTS = core_rst_n
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export PDN_TCL = $(FLOW_SCRIPTS)/slice_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export TNS_END_PERCENT = 5
# Synthesis buffers are removed rather than repaired at floorplan: on the
# slice that repair took 6.5 minutes of the CI run for a gain that the
# placement repair makes anyway.
export REMOVE_ABC_BUFFERS = 1
# Sign-off read 12 pins up to 10 ps over the 320 ps slew limit on its own
# extraction. The last slew repair runs at global route, where those pins read
# 279 to 302 ps, and extraction adds up to 15% on long or detoured nets.
export SLEW_MARGIN = 15
# The stock stage reports took over ten minutes a stage on the slice's
# propagated tree (report_clock_skew). stage_report.tcl prints the figures
# that the run table needs instead.
export SKIP_REPORT_METRICS = 1

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.58
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = core_clk:8
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/flow_checks.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 20
export HOLD_BUFFER_PERCENT = 20
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_SETUP_ITERATIONS = 800

# global route
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_repair.tcl
export GRT_SETUP_ITERATIONS = 800

# post-route ECO
# The hold margin covers the 4 to 6 ps that hold inside a block loses in
# flat timing.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 10
export ECO_SETUP_ITERATIONS = 400
export ECO_HOLD_BUFFER_PERCENT = 5
export ECO_ROUTE_ITERATIONS = 10

# final
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/stage_report.tcl
