# ECO 1: where each port of eco/eco1_delta.sv meets the released top.
#
# {PORT KIND ARGUMENT}, one port bit a row, with PORT as delta_cells.py
# writes it. Kinds:
#   clock       the clock net of the nearest core_clk flop, once placed
#   net NAME    an existing net, by name
#   qn PREFIX   the net on the QN pin of the one flop whose name is PREFIX
#               followed by the synthesis suffix ($_DFF_P_ and the like)
#   d PREFIX    the net now on that flop's D pin; the port NAME_new of the
#               same bits takes the D pin
#   cone {FLOP SOURCE}
#               the one input pin, in the part of FLOP's D fan-in cone that
#               feeds nothing else, whose net is SOURCE's QN net or a buffered
#               copy of it: the port takes that net, and the port NAME_new
#               takes the pin
#   driven NET  the net NET; the loads in its buffer tree that lead only to
#               the policy macro pins, through buffers, move to the port
#               NAME_new (a buffer that also feeds other logic stays on NET
#               and is looked through)
# A port that no row names, or a row that finds nothing, stops the ECO.

set eco1_ports {
  {clk} clock {}
  {core_rst} net {core_rst}
  {csr_ready} net {table_csr_ready}
  {access_valid_qn} qn {u_ctl_bridge.access_valid}
  {access_write_qn} qn {u_ctl_bridge.access_write}
  {state_idle_qn} qn {u_csr_block.state[0]}
  {state_execute_qn} qn {u_csr_block.state[2]}
  {operation_write_qn} qn {u_csr_block.operation[1]}
  {state_idle_old} d {u_csr_block.state[0]}
  {execute_idle_qn_old} cone {u_csr_block.state[2] u_csr_block.state[0]}
  {operation_write_old} d {u_csr_block.operation[1]}
  {operation_error_old} d {u_csr_block.operation[7]}
  {operation_read_old} d {u_csr_block.operation[8]}
}
for {set bit 0} {$bit < 3} {incr bit} {
  lappend eco1_ports "read_value_old\[$bit\]" d "u_csr_block.read_value\[$bit\]"
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend eco1_ports "access_address_qn\[$bit\]" qn "u_ctl_bridge.access_address\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend eco1_ports "access_wdata_qn\[$bit\]" qn "u_ctl_bridge.access_wdata\[$bit\]"
}
for {set macro 0} {$macro < 4} {incr macro} {
  lappend eco1_ports "enable_old\[$macro\]" driven "u_policy_table.g_macro\[$macro\].u_sram.chip_enable"
}
lappend eco1_ports write_old driven u_policy_table.g_macro\[0\].u_sram.write_enable
for {set bit 0} {$bit < 11} {incr bit} {
  lappend eco1_ports "address_old\[$bit\]" driven "u_policy_table.g_macro\[0\].u_sram.address\[$bit\]"
}
for {set bit 0} {$bit < 39} {incr bit} {
  lappend eco1_ports "wdata_old\[$bit\]" driven "u_policy_table.g_macro\[0\].u_sram.write_data\[$bit\]"
}

# the new registers take the names of the patched RTL's
set eco1_registers {
  clearing      u_policy_table.clearing
  cleared       u_policy_table.cleared
  clear_row     u_policy_table.clear_row
  clear_command u_csr_block.clear_command
}

# Where the new cells go, in um: the rows just above the policy macros, left
# of slice 3. The released cells of the register bridge, the register block
# and the policy table sit at y = 118 to 175 um in the 4 to 12 um channels
# between the macros and in the channel under slice 3, which carry the
# released wiring; on the sixth run's top the rows from 170 to 200 um at
# x < 112 um held 10% cell area and those above 200 um none. Each new cell's
# start point is held inside this box before legalization.
set eco1_region {2 180 112 200}
