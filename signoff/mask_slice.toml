# Mask slice partition, hardened once and placed four times at the top
include = "signoff/mask_slice.limits.toml"
design = "designs/mask_slice.json"

[files]
synth = "build/mask_slice/synth/mask_slice.v"
def = "build/mask_slice/final/mask_slice.def"
gds = "build/mask_slice/final/mask_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/mask_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mask_slice.shift.sdc"]

# Port budgets
# Every port runs between a slice flop and a top flop, and the slice gets 40% of the period. In shift,
# the scan ports follow the same split of the 10 ns period.
# Each input group's minimum is the SDC's, from the group's earliest launch at the top.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.025, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "disp_*"
input_ns = [0.060, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "res_*"
input_ns = [0.030, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ret_*"
input_ns = [0.055, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "l2_*"
input_ns = [0.055, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
input_ns = [0.050, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.075, 0.60]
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
# The kit's fakeram_256x128 model ORs its writes and fakeram7_128x64 ships none.
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# Memories of the rest of the design, which the top's bench simulates around the slice
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Lock-up latches that the chain order after the clock tree puts on hops to a later clock leaf. The
# slice of 1.1 needed none; with the spare groups its tree gives chain 3's head one (scan_lockup_3_0).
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
committed = "views/mask_slice/mask_slice.lef"
built = "build/mask_slice/views/mask_slice.lef"

[[rebuilt]]
committed = "views/mask_slice/mask_slice_*.lib"
built = "build/mask_slice/views/mask_slice_*.lib"
