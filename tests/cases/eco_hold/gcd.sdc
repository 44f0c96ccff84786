# Constraints of ORFS's gcd for the hold round's test (tests/eco_guard): a
# period long enough that every path meets setup, so that a delay buffer
# may stand in front of any data pin.
current_design gcd
create_clock -name core_clock -period 1500 [get_ports clk]
set_input_delay 45 -clock core_clock [all_inputs -no_clocks]
set_output_delay 0 -clock core_clock [all_outputs]
