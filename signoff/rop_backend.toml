# Bidarka-ROP top level, with the two partitions as hardened blocks
include = ["signoff/rop_backend.limits.toml", "signoff/rop_backend.bumps.toml"]
design = "design.json"
# The top reads its own 55,000 cells with the five partitions flat, so every tool gets three times its usual time
patience = 3

[files]
synth = "build/rop_backend/synth/rop_backend.v"
def = "build/rop_backend/final/rop_backend.def"
gds = "build/rop_backend/final/rop_backend.gds"

[[mode]]
name = "func"
sdc = ["constraints/rop_backend.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_backend.shift.sdc"]

# Port budgets in shift
# The functional ports keep their functional budgets, and the tester takes half of the shift period
# on each side of the scan ports.
[[timing.port]]
name = ["quad_*", "ret_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rop_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rrb_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clocks, resets, test controls, and the scan ports in the functional mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Inputs that the function leaves unread
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port takes byte addresses of 32-bit registers, whose two low bits the Bidarka-ROP interface ignores"

# Clock-domain crossings
# Each reset pin passes a two-flop synchronizer in every clock that it reaches. In shift, test_mode
# hands the resets to the pins and the tester holds them inactive, so these entries cover func alone.
# Synthesis builds the test-mode bypass ahead of the core reset copies as a hazard-free mux, whose
# redundant term rst_n & synchronized makes the pin look live there although test_mode is 0. With
# test_mode at 0 the copies take exactly the synchronized reset, and the extra term cannot glitch.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core_reset_fanout.copy_n"]
modes = ["func"]
reason = "the bypass mux is held by test_mode = 0, and its hazard-free form keeps rst_n from glitching the copies"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized on both edges into every clock that it reaches"

# Register port
# The request and acknowledge are four-phase levels, each passed through a two-flop synchronizer. The
# address, write flag, write data and read data are held while their level is up, and each side
# captures them only under an enable that follows from the synchronized level.
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_control_registers.acknowledge"]
reason = "four-phase request and acknowledge levels of the register port"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write", "u_register_port.request_address", "u_register_port.request_wdata", "u_control_registers.acknowledge_rdata"]
reason = "held words of the register port, captured only behind the synchronized request or acknowledge"

# Macros
# Our own models stand in for the kit's: fakeram_256x128's ORs its writes, fakeram7_128x64 ships none,
# and fakeregfile_64x64's has other ports than its Liberty and LEF.
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# Hardened partitions
[[macro]]
name = "mask_slice"
lef = "build/mask_slice/views/mask_slice.lef"
gds = "build/mask_slice/final/mask_slice.gds"
lib = { slow = "build/mask_slice/views/mask_slice_SS.lib", typical = "build/mask_slice/views/mask_slice_TT.lib", fast = "build/mask_slice/views/mask_slice_FF.lib" }

[[macro]]
name = "fragment_writer"
lef = "build/fragment_writer/views/fragment_writer.lef"
gds = "build/fragment_writer/final/fragment_writer.gds"
lib = { slow = "build/fragment_writer/views/fragment_writer_SS.lib", typical = "build/fragment_writer/views/fragment_writer_TT.lib", fast = "build/fragment_writer/views/fragment_writer_FF.lib" }

# Lock-up latches that the chain order after the clock tree puts on hops to a later clock leaf
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lock-up latches (DLLx1) on the launching clock leaf, which only the scan inputs of the next flops read"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the chains by location, so the RTL ties scan_out low"

# Activity for power: the steady window of the workload run
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Released abstracts of the partitions, as the top was built from them
[[rebuilt]]
committed = "views/mask_slice/mask_slice.lef"
built = "build/mask_slice/views/mask_slice.lef"

[[rebuilt]]
committed = "views/mask_slice/mask_slice_*.lib"
built = "build/mask_slice/views/mask_slice_*.lib"

[[rebuilt]]
committed = "views/fragment_writer/fragment_writer.lef"
built = "build/fragment_writer/views/fragment_writer.lef"

[[rebuilt]]
committed = "views/fragment_writer/fragment_writer_*.lib"
built = "build/fragment_writer/views/fragment_writer_*.lib"
