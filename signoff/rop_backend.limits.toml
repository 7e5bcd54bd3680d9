# Bidarka-ROP top level
kind = "block"
kit = "asap7"
cells = 24000  # a ceiling at twice the top's own estimate of 12,000 cells

[timing]
max_delay_ns = 1.0  # register-port crossings and the asynchronous reset inputs

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Port budgets by interface
[[timing.port]]
name = ["quad_*", "ret_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rop_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rrb_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.0  # the top's share of 2.5%; each partition keeps 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.2

# Throughput and latency
[[goal]]
figure = "bench_quads_per_kcycle"
min = 1000

[[goal]]
figure = "bench_quad_latency_max"
max = 12

[[goal]]
figure = "bench_bus_latency"
max = 4

# Outline: the partitions at 52% starting utilization, 12 um channels between them, 2:1 east-west
# (500 x 250 um)
[[goal]]
figure = "die_area_um2"
max = 125000
