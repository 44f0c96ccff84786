# smilax_shp constraints (ps, fF)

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
  error "smilax_shp.sdc: unknown mode $mode"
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

# ctl_clk
if {$mode eq "shift"} {
  set ctl_period 10000
} else {
  set ctl_period 4000
}
create_clock -name ctl_clk -period $ctl_period [get_ports ctl_clk]
set_clock_uncertainty -setup 34 [get_clocks ctl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctl_clk]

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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# boundary electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# queue manager streams
set qm_inputs [get_ports {qm*_ev_valid qm*_ev_data[*] qm*_gr_credit}]
set qm_outputs [get_ports {qm*_ev_ready qm*_gr_valid qm*_gr_data[*]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 450 $qm_inputs
set_input_delay {*}$outside -min 0 $qm_inputs
set_output_delay {*}$outside -max 450 $qm_outputs
set_output_delay {*}$outside -min 0 $qm_outputs

# register port
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_err}]
set outside [at_mean_arrival ctl_clk]
set_input_delay {*}$outside -max 2000 $reg_inputs
set_input_delay {*}$outside -min 0 $reg_inputs
set_output_delay {*}$outside -max 2000 $reg_outputs
set_output_delay {*}$outside -min 0 $reg_outputs

# scan ports
# Chain 0 of the top is stitched through the ctl_clk registers and the other
# chains through core_clk registers, so each chain's ports take its own clock.
# The chain ends get the queue manager budget. scan_en and scan_mode fan out
# over the whole die into every slice, so they are timed against core_clk
# alone with a 100 ps budget.
set core_scan_inputs {}
set core_scan_outputs {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set name [get_full_name $port]
  if {$name eq "scan_in\[0\]" || $name eq "scan_out\[0\]"} continue
  if {[string match scan_in* $name]} {
    lappend core_scan_inputs $port
  } else {
    lappend core_scan_outputs $port
  }
}
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 100 [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -max 450 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 450 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs
set outside [at_mean_arrival ctl_clk]
set_input_delay {*}$outside -max 450 [get_ports {scan_in[0]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$outside -max 450 [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0]}]
if {$mode eq "func"} {
  # The slices' chain ends run across the die to the south edge. A chain end
  # carries data only in shift, where it is timed at 10 ns, and the interface
  # defines scan_out as undefined outside shift, so its functional setup is
  # dropped. Hold stays checked.
  set_false_path -setup -to [get_ports {scan_out[*]}]
  # scan_in is likewise read only in shift, see scan_out above.
  set_false_path -setup -from [get_ports {scan_in[*]}]
}
if {$mode eq "flow"} {
  # The flow leaves scan_en free so that the chains' short Q to SI paths get
  # hold repair. Its setup at the functional period is no requirement, since
  # scan_en and the chain ends change only at the test clock. Hold stays
  # checked.
  set_false_path -setup -from [get_ports {scan_en scan_mode scan_in[*]}]
  # The chain ends change only at the test clock too, see above.
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# resets
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
# core_rst_n is asynchronous and feeds only the asynchronous clear of the
# core_clk reset synchronizer flops (the top's and one pair in every slice).
# Its wire and their recovery check are bounded to one core_clk period.
set_max_delay -ignore_clock_latency 1120 -from [get_ports core_rst_n]
# The release may fall anywhere in the core_clk cycle and the second flop
# absorbs a late one, so there is no hold or removal relation to check.
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay -clock ctl_clk 0 [get_ports ctl_rst_n]
# ctl_rst_n feeds only the asynchronous clear of the ctl_clk reset
# synchronizer flops, bounded the same way.
set_max_delay -ignore_clock_latency 1120 -from [get_ports ctl_rst_n]
# See the core_rst_n hold exception above.
set_false_path -hold -from [get_ports ctl_rst_n]

# clock domain crossings
# core_clk and ctl_clk are asynchronous. Every crossing in ctl_bridge is a
# two-flop synchronizer input or held data qualified by a synchronized
# handshake, so it is bounded to one core_clk period, below the two-stage
# synchronizer latency, instead of a single-cycle check. In shift both clock
# ports take the tester's 10 ns clock in phase, so the crossings keep the
# default single-cycle setup check there, and scan_en reaches the ctl_clk
# scan flops within it.
if {$mode ne "shift"} {
  set_max_delay -ignore_clock_latency 1120 -from [get_clocks ctl_clk] -to [get_clocks core_clk]
  # The same bound for the acknowledge, read data and reset state going back.
  set_max_delay -ignore_clock_latency 1120 -from [get_clocks core_clk] -to [get_clocks ctl_clk]
}
# Hold between asynchronous clocks has no fixed edge relation to check. In
# shift no chain crosses between the clocks, and capture across them is not
# used by the test.
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks core_clk]
# See the ctl_clk to core_clk hold exception above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ctl_clk]
