# The top's constraints with a setup uncertainty larger than the period, so every core_clk path fails

source [file join [file dirname [file normalize [info script]]] .. .. .. flow sdc smilax_shp.sdc]
set_clock_uncertainty -setup 1500 [get_clocks core_clk]
