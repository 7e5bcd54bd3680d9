# Fragment writer partition, hardened once at the east edge of the top
include = "signoff/fragment_writer.limits.toml"
design = "designs/fragment_writer.json"

[files]
synth = "build/fragment_writer/synth/fragment_writer.v"
def = "build/fragment_writer/final/fragment_writer.def"
gds = "build/fragment_writer/final/fragment_writer.gds"

[[mode]]
name = "func"
sdc = ["constraints/fragment_writer.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fragment_writer.shift.sdc"]

# Port budgets
# The render-output ports go straight to the top's east pins, so 0.40 ns of the chip and about
# 0.05 ns of top wire lie outside the writer. Every other port runs between a writer flop and a top
# flop or staging macro, and the writer gets 40% of the period. In shift, the scan ports follow the
# same split of the 10 ns period.
# Each input group's minimum is the SDC's, from the group's earliest launch at the top.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.060, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rop_*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "slot_*"
input_ns = [0.015, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "color_*"
input_ns = [0.220, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.055, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Macros
# The kit's fakeregfile_64x64 model has other ports than its Liberty and LEF.
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Memories of the rest of the design, which the top's bench simulates around the writer
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# Outputs and inputs that the function leaves constant or unused
[[allow]]
what = "constant_output"
names = ["rop_kind[1]"]
reason = "render-output kinds 2 and 3 are not used, so the upper kind bit is always zero"

[[allow]]
what = "constant_output"
names = ["rop_pix[3]", "rop_pix[4]", "rop_pix[10]"]
reason = "pixel 0 always takes colour entry 0 and pixel 1 entry 0 or 1, so these entry bits are always zero"

[[allow]]
what = "unread_input"
names = ["res_slot"]
reason = "the writer retires by its own slot pointer, and a slice's results arrive in slot order; the slot field is compared only by an assertion"

# Lock-up latches that the chain order after the clock tree puts on hops to a later clock leaf
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lock-up latches (DLLx1) on the launching clock leaf, which only the scan inputs of the next flops read"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the chains by location, so the RTL ties scan_out low"

# Activity for power: the steady window of the workload run
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Released abstracts, which the top and chip integration read
[[rebuilt]]
committed = "views/fragment_writer/fragment_writer.lef"
built = "build/fragment_writer/views/fragment_writer.lef"

[[rebuilt]]
committed = "views/fragment_writer/fragment_writer_*.lib"
built = "build/fragment_writer/views/fragment_writer_*.lib"
