# fragment_writer, functional mode (ps, fF)

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The output queue's register files have a typical view only, so they take twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Test controls
# Functional operation keeps the scan muxes off.
set_case_analysis 0 [get_ports scan_en]

# Scan data moves only in the shift mode, which times it at 100 MHz. Holding the scan ports here leaves
# no functional path through them, and it still holds before the layout stitches the chains.
set_case_analysis 0 [get_ports scan_in*]
set_case_analysis 0 [get_ports scan_out*]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

# Render-output port, straight to the top's east pins
# The chip allows 400 ps outside the top and the top's short wire to its pins takes about 50 ps more,
# so 450 ps lie outside the writer and it keeps 550 ps.
set rop_inputs [get_ports -filter "direction == input" rop_*]
set rop_outputs [get_ports -filter "direction == output" rop_*]
set_input_delay {*}$clk_edge -max 450 $rop_inputs
# rop_ready reaches the writer about 3 ps before the mean arrival, through the top's port buffer and two
# hold cells, so its minimum is negative.
set_input_delay {*}$clk_edge -min -10 $rop_inputs
set_output_delay {*}$clk_edge -max 450 $rop_outputs
set_output_delay {*}$clk_edge -min 0 $rop_outputs

# Ports to and from top registers and the staging register files
# The top keeps 60% of the period for its wire and the writer gets 40%, so an input arrives 600 ps after
# the edge and an output is needed 600 ps before the next one. color_rd_data leaves the staging macros
# about 240 ps after their clock (218 ps typical, derated) and crosses a short wire, well inside 600 ps.
set functional_inputs [delete_from_list [all_inputs -no_clocks] [concat [get_ports {scan_en scan_in*}] $rop_inputs]]
set functional_outputs [delete_from_list [all_outputs] [concat [get_ports scan_out*] $rop_outputs]]
set_input_delay {*}$clk_edge -max 600 $functional_inputs
set_output_delay {*}$clk_edge -max 600 $functional_outputs
set_output_delay {*}$clk_edge -min 0 $functional_outputs

# Minimum input delays
# Each group's earliest launch at the top, flat at FF on the layout of release 1.0: the top register's
# or staging macro's clock against the writer's mean arrival, its clock-to-output, the top's cells and
# wire, without the repair buffers that another top build may place otherwise. The figure is that less
# 5 ps, rounded down to 5 ps. The result inputs gain nothing, because the top clocks the writer 30 ps late.
foreach {group delay} {res_* 0 slot_* 15 color_* 220 rst_n 55} {
  set_input_delay {*}$clk_edge -min $delay [get_ports -filter "direction == input" $group]
}
