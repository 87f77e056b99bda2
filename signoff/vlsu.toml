include = "signoff/vlsu.limits.toml"
name = "vlsu-$rev"
design = "designs/vlsu_$rev.json"

# Every tool's time-out at three times its default. In run ab-05 (a machine
# that ran the flow 2.5 times as long as ab-04's) the rtl check, run beside
# b0's ECO route, left its full comparison after about 45 minutes, went on
# with the RTL read optimised and a lower proof effort, and failed; on the
# same database it passes in six minutes alone and with every core busy.
patience = 3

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

# Scan ports in functional mode, where scan_en is held low, carry the budgets
# of the core-side or APB-side signals of their clock, as the functional SDC
# gives them.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]"]
modes = ["func"]
input_ns = [0.0, 0.640]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
modes = ["func"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["scan_in[8]"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out[8]"]
modes = ["func"]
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

# CROSSINGS
# clk and pclk are unrelated. Every crossing is a two-flop synchroniser of a
# toggle or level, or a word that is held still while such a synchroniser
# carries the request to load it (Interface specification, Chicken bits and
# Event counters). Scan shift is not searched.

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.meta"]
modes = ["func"]
reason = "core reset, taken into clk by its two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.u_sync.meta"]
modes = ["func"]
reason = "APB reset, taken into pclk by its two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.rst_n_sync"]
reason = "core reset state seen in pclk, for the chicken resend and the counter read's error"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.counter_acknowledge", "u_apb.counter_request", "u_apb.u_chicken.acknowledge", "u_apb.u_chicken.request", "u_apb.u_chicken.stale"]
reason = "toggle request and acknowledge of the counter read and the chicken word, and the chicken copy's stale flag"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_chicken.send_word"]
to = ["chicken"]
reason = "chicken word, held from the request toggle until its acknowledge; the copy loads on the synchronised toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb.counter_select"]
to = ["u_apb.counter_count"]
reason = "counter number, held from the read request toggle until its acknowledge; the snapshot loads on the synchronised toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb.counter_count"]
to = ["prdata"]
reason = "counter snapshot, held from its load until the next request; prdata takes it once the synchronised acknowledge ends the wait"

# NETLIST STRUCTURE
# Ports that the interface specification gives fixed values or leaves
# unused in revision a0.

[[allow]]
what = "constant_output"
names = ["l1d_req0_tag[6]", "l1d_req0_tag[7]", "l1d_req1_tag[6]", "l1d_req1_tag[7]"]
reason = "the request tag is {2'b00, slot, j}; its top two bits are zero in revision a0 (Interface specification, Cracking)"

[[allow]]
what = "unread_input"
names = ["l1d_ret0_tag[6]", "l1d_ret0_tag[7]", "l1d_ret1_tag[6]", "l1d_ret1_tag[7]"]
reason = "the L1D returns the tag it was given, whose top two bits are always zero"

[[allow]]
what = "unread_input"
names = ["pwdata[2]", "pwdata[3]", "pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the only writable register, CHICKEN, has two bits; the other write data bits are ignored (Interface specification, APB registers)"

# HAND-OFF VIEWS
# The LEF abstract and the pin order are committed in views/ (generated by
# make views-abstract from a0's final database). Both revisions share the
# outline, pins and obstructions, so each revision's rebuilt check compares
# the abstract and pin order that its run writes with the same committed
# pair.

[[rebuilt]]
committed = "views/vlsu.lef"
built = "build/views/$rev/vlsu_$rev.lef"

[[rebuilt]]
committed = "views/vlsu.pins.csv"
built = "build/views/$rev/vlsu_$rev.pins.csv"
