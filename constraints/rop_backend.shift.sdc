# rop_backend, scan shift mode (ps, fF)

# Clocks
# The tester drives both clocks at 100 MHz while it shifts.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The staging register files have a typical view only, so they take twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Test controls
# Shift selects the scan input of every flop, and test mode hands the resets to the pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets inactive while it shifts, as the scan protocol requires.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set reg_clk_edge [at_mean_arrival reg_clk]

# Scan ports
# Half of the shift period is left to the tester and the board on each side. The last chain holds the
# register block and shifts on reg_clk, so its two ports count from that clock. Timed against clk, they
# fell under the register-port bound of 1 ns and missed it by 4.5 ns.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_edge -max 5000 $clk_scan_in
set_input_delay {*}$clk_edge -min 0 $clk_scan_in
set_output_delay {*}$clk_edge -max 5000 $clk_scan_out
set_output_delay {*}$clk_edge -min 0 $clk_scan_out
set_input_delay {*}$reg_clk_edge -max 5000 [get_ports {scan_in[40]}]
set_input_delay {*}$reg_clk_edge -min 0 [get_ports {scan_in[40]}]
set_output_delay {*}$reg_clk_edge -max 5000 [get_ports {scan_out[40]}]
set_output_delay {*}$reg_clk_edge -min 0 [get_ports {scan_out[40]}]

# Functional ports keep their functional budgets.

# Quad input and retire acknowledge, west
set west_inputs [get_ports {quad_valid quad_cov* quad_addr* quad_color* ret_valid ret_tag*}]
set_input_delay {*}$clk_edge -max 450 $west_inputs
set_input_delay {*}$clk_edge -min 0 $west_inputs
set_output_delay {*}$clk_edge -max 450 [get_ports quad_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports quad_ready]

# Render-output writes, east
set rop_inputs [get_ports -filter "direction == input" rop_*]
set rop_outputs [get_ports -filter "direction == output" rop_*]
set_input_delay {*}$clk_edge -max 400 $rop_inputs
set_input_delay {*}$clk_edge -min 0 $rop_inputs
set_output_delay {*}$clk_edge -max 400 $rop_outputs
set_output_delay {*}$clk_edge -min 0 $rop_outputs

# L2 mask link, east
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$clk_edge -max 550 $l2_inputs
set_input_delay {*}$clk_edge -min 0 $l2_inputs
set_output_delay {*}$clk_edge -max 550 $l2_outputs
set_output_delay {*}$clk_edge -min 0 $l2_outputs

# Read-return bus, south in and north out
set_input_delay {*}$clk_edge -max 500 [get_ports rrb_in_*]
set_input_delay {*}$clk_edge -min 0 [get_ports rrb_in_*]
set_output_delay {*}$clk_edge -max 500 [get_ports rrb_out_*]
set_output_delay {*}$clk_edge -min 0 [get_ports rrb_out_*]

# Register port, west, on reg_clk
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_clk_edge -max 2000 $register_inputs
set_input_delay {*}$reg_clk_edge -min 0 $register_inputs
set_output_delay {*}$reg_clk_edge -max 2000 $register_outputs
set_output_delay {*}$reg_clk_edge -min 0 $register_outputs

# Register-port crossings
# The functional paths between the two clocks carry no shift data, since every chain stays in one
# clock domain. They keep the functional bound, and hold is not checked on them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The same bound holds the read data from clk to reg_clk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold is not checked between the two clocks, in either direction.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Constant outputs
# The writer ties rop_kind[1], rop_pix[3], rop_pix[4] and rop_pix[10] low (its structure check lists
# them as constant outputs), and its timing view gives them no arc. A false path to them matched no
# path and left them unconstrained, so they are held at their value instead.
set_case_analysis 0 [get_ports {rop_kind[1] rop_pix[3] rop_pix[4] rop_pix[10]}]
