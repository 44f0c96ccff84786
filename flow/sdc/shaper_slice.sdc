# shaper_slice constraints, one set for all four instances (ps, fF)

source /opt/signoff/sdc.tcl

# mode: func (default), shift, or flow, from MODE as a Tcl or environment
# variable. flow is func with the scan controls free, for implementation only.
set mode func
if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(MODE)] && $::env(MODE) ne ""} {
  set mode $::env(MODE)
}
if {$mode ni {func shift flow}} {
  error "shaper_slice.sdc: unknown mode $mode"
}

# core_clk
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1120
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 34 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# tree estimate in implementation
if {$mode eq "flow" && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
  # Until the tree is built, setup carries what the tree costs at sign-off.
  # On the routed slice that was about 20 ps on a register path (the derated
  # branches below the shared part) and 30 ps more where an SRAM launches,
  # since each SRAM clock pin (25 fF) has a leaf buffer of its own. Only the
  # late latency is set, so SRAM writes get no credit from it. cts_post.tcl
  # takes the SRAM latency off again.
  set_clock_uncertainty -setup 54 [get_clocks core_clk]
  set_clock_latency -max 30 [get_pins -hierarchical {store.bank*.unit.ram.macro/clk}]
}

# scan controls
if {$mode eq "func"} {
  # scan_en is low in functional operation. Its own paths are timed in shift.
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  # scan_mode is high for the whole test. scan_en stays free, so shift and
  # capture are both timed at the test clock.
  set_case_analysis 1 [get_ports scan_mode]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# boundary electrical
set data_inputs [get_ports {ev_valid ev_data[*] gr_credit up_valid up_data[*] scan_en scan_mode scan_in[*]}]
set data_outputs [get_ports {ev_ready gr_valid gr_data[*] up_ready st_flags[*] scan_out[*]}]
# The slice's timing views are written without input drivers.
# write_timing_model counts a driving cell's delay into every arc of its port,
# while the top times its own driver into the same pin load, so that delay
# was counted twice (27 ps on up_data[13] at FF).
if {![info exists ::env(ABSTRACT_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_rst_n core_clk}]
}
set_load 4 $data_outputs

# Port budget. Every slice port faces a top flop beside the slice (qm_port
# transport stage or link_port), so one budget serves all four placements.
# An input arrives after the top flop's clock-to-output at SS (about 70 ps),
# 20 to 30 um of wire and a repeater (about 60 ps), and the slice's own input
# buffer (about 30 ps). Another 50 ps covers the skew between that flop and
# the slice's mean clock arrival and 70 ps is left for the far placements,
# giving 280 ps. An output must be ready as long before the next edge:
# output buffer and wire back to the top flop, its setup and the same skew.
# For hold, an input may change right at the edge (0 ps), and an output must
# stay stable 30 ps past it for the top flop's hold time and skew.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 280 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 280 $data_outputs
set_output_delay {*}$outside -min -30 $data_outputs

# The single rebudget from flat timing of all four placements sets each data
# port bit on its own (the plan, Budgets). Scan ports keep the common budget.
# The flow reads a copy of this file in its results folder, so the budget is
# found beside the committed SDC through PROJECT_ROOT there.
set budget_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $budget_dir shaper_slice_budget.tcl]] && [info exists ::env(PROJECT_ROOT)]} {
  set budget_dir [file join $::env(PROJECT_ROOT) flow sdc]
}
source [file join $budget_dir shaper_slice_budget.tcl]

# scan ports in implementation
if {$mode eq "flow"} {
  # The flow leaves scan_en free so that the chains' short Q to SI paths get
  # hold repair. Its setup at the functional period is no requirement, since
  # scan_en and the chain ends change only at the test clock. Hold stays
  # checked. The abstract keeps these arcs for the top's shift mode.
  if {![info exists ::env(ABSTRACT_VIEW)]} {
    set_false_path -setup -from [get_ports {scan_en scan_mode scan_in[*]}]
    # The chain ends change only at the test clock too, see above.
    set_false_path -setup -to [get_ports {scan_out[*]}]
  }
}

# reset
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
# core_rst_n is asynchronous and feeds only the asynchronous clear of both
# reset synchronizer flops. Its wire and their recovery check are bounded to
# one core_clk period.
set_max_delay -ignore_clock_latency 1120 -from [get_ports core_rst_n]
# The release may fall anywhere in the core_clk cycle and the second flop
# absorbs a late one, so there is no hold or removal relation to check.
set_false_path -hold -from [get_ports core_rst_n]
