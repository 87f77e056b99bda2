include = "signoff/vlsu.limits.toml"
name = "vlsu-$rev"
design = "designs/vlsu_$rev.json"

[vars]
rev = "a0"

[files]
synth = "build/vlsu_$rev/1_synth.v"
odb = "build/vlsu_$rev/6_final.odb"
gds = "build/vlsu_$rev/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/vlsu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vlsu.shift.sdc"]

# PORT DRIVERS, LOADS AND SHIFT BUDGETS
# The clocks come from a strong buffer of the core's clock spine; every other
# input from a core-side flop through a BUFx4, and every output drives about
# 4 fF of pin and wire in the neighbouring unit. Shift budgets are the
# tester's, 40% of the 10 ns cycle each way.

[[timing.port]]
name = ["clk", "pclk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# MACROS

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

# SCAN
# The RTL declares the scan ports and ties scan_out low; the flow swaps the
# flops for scan flops and stitches nine chains by placement. The functional
# comparison holds scan_en and test_mode low.

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, in the flow's scan and stitch stages"
