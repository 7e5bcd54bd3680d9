# Fragment writer partition
kind = "block"
kit = "asap7"
cells = 40000  # a ceiling at twice the writer's estimate of 20,000 cells

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[limits]
ir_drop_pct = 0.5  # the partition's share of 2.5%; the top keeps 2.0%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.2

# Outline at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 13500
