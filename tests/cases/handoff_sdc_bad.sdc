# mask_slice hand-off SDC that still sources a helper, for make check-handoff-sdc-bad
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
source signoff_helpers.tcl
set_input_delay -clock clk -max 806.8 [get_ports rst_n]
