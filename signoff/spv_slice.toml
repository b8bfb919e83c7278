# Sign-off of spv_slice. The limits file is the specification's and stays as locked. The power
# grid's feed points are a committed copy of those the layout writes from its bump map.
include = ["signoff/spv_slice.limits.toml", "signoff/spv_slice.power.toml"]
design = "design.json"

[files]
synth = "build/synth/spv_slice.v"
def = "build/pnr/results/asap7/spv_slice/base/6_final.def"
gds = "build/pnr/results/asap7/spv_slice/base/6_final.gds"

# SRAMs: the kit's timing without its power tables, and our own behavioural models
[[macro]]
name = "fakeram_256x64"
lib = "build/views/fakeram_256x64.lib"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lib = "build/views/fakeram7_128x64.lib"
model = ["tb/macros/fakeram7_128x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The close command's runs. The sign-off takes at most twelve runs in a bench, which the
# released runs fill, so they form a second bench of the same top. Every run takes the
# core_clk period of the specification (+period_ns).
[[extra_bench]]
top = "spv_slice_tb"
files = ["model/spv_model_pkg.sv", "tb/spv_stimulus_pkg.sv", "tb/spv_slice_tb.sv"]
plusargs = ["+test=close_m4 +period_ns=0.571429", "+test=close_flow +period_ns=0.571429", "+test=close_stall +period_ns=0.571429",
  "+test=close_mbist +period_ns=0.571429", "+test=close_repeat +period_ns=0.571429", "+test=close_reset +period_ns=0.571429"]
timescale = "1ns/1ps"

# The tick-order runs, a third bench of the same top
[[extra_bench]]
top = "spv_slice_tb"
files = ["model/spv_model_pkg.sv", "tb/spv_stimulus_pkg.sv", "tb/spv_slice_tb.sv"]
plusargs = ["+test=order_planes +period_ns=0.571429", "+test=order_edge +period_ns=0.571429",
  "+test=order_markers +period_ns=0.571429", "+test=order_late +period_ns=0.571429",
  "+test=order_overflow +period_ns=0.571429", "+test=order_timeout +period_ns=0.571429",
  "+test=order_close +period_ns=0.571429", "+test=order_mbist +period_ns=0.571429",
  "+test=order_clear +period_ns=0.571429", "+test=order_reset +period_ns=0.571429",
  "+test=order_shower +period_ns=0.571429"]
timescale = "1ns/1ps"

# The track shower, whose tracks share collection wires so that its votes crowd into few banks
[[extra_bench]]
top = "spv_slice_tb"
files = ["model/spv_model_pkg.sv", "tb/spv_stimulus_pkg.sv", "tb/spv_slice_tb.sv"]
plusargs = ["+test=track_shower +period_ns=0.571429"]
timescale = "1ns/1ps"

# A counter carried twice into its upper half (LATE_WORDS past 131,072 with no clear between)
[[extra_bench]]
top = "spv_slice_tb"
files = ["model/spv_model_pkg.sv", "tb/spv_stimulus_pkg.sv", "tb/spv_slice_tb.sv"]
plusargs = ["+test=counter_carry +period_ns=0.571429"]
timescale = "1ns/1ps"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches the chains, which drive scan_out"

# Netlist structure
# The 816 spare cells (spare_*, for metal-only ECOs, inputs tied low and outputs open) need no
# entry: no check flags them, and an entry that matches no finding fails the structure check.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the core_clk and reg_clk domains"

[[allow]]
what = "constant_output"
names = [
  "sp_data[57]", "sp_data[58]", "sp_data[59]", "sp_data[60]", "sp_data[61]", "sp_data[62]", "sp_data[63]", "sp_data[64]",
  "sp_data[65]", "sp_data[66]", "sp_data[67]", "sp_data[68]", "sp_data[69]", "sp_data[70]", "sp_data[71]", "sp_data[72]",
  "sp_data[73]", "sp_data[74]", "sp_data[75]", "sp_data[76]", "sp_data[77]", "sp_data[78]", "sp_data[79]", "sp_data[80]",
  "sp_data[81]", "sp_data[82]", "sp_data[83]", "sp_data[84]", "sp_data[85]", "sp_data[86]", "sp_data[87]", "sp_data[88]",
  "sp_data[89]", "sp_data[90]", "sp_data[91]", "sp_data[92]", "sp_data[93]", "sp_data[94]", "sp_data[95]", "sp_data[96]",
  "sp_data[97]", "sp_data[98]", "sp_data[99]", "sp_data[100]", "sp_data[101]", "sp_data[102]", "sp_data[103]", "sp_data[104]",
  "sp_data[105]", "sp_data[106]", "sp_data[107]", "sp_data[108]", "sp_data[109]", "sp_data[110]", "sp_data[111]", "sp_data[112]",
  "sp_data[113]", "sp_data[114]", "sp_data[115]", "sp_data[116]", "sp_data[117]", "sp_data[118]", "sp_data[119]", "sp_data[120]",
  "sp_data[121]", "sp_data[122]", "sp_data[123]", "sp_data[124]", "sp_data[125]", "sp_data[126]", "sp_data[127]",
]
reason = "space point bits 127 to 57 are zero by the format"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has write data above bit 23"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through a two-flop synchronizer into its own domain"

# Register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request$*", "u_register_file.acknowledge$*"]
reason = "request and acknowledge of the four-phase handshake, each a level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write*", "u_register_port.request_address*", "u_register_port.request_data*"]
reason = "held from before the request rises until the acknowledge returns, and read in the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data*"]
reason = "loaded before the acknowledge rises and held until the request falls, and read in reg_clk only after the synchronized acknowledge"

# The committed feed points must be the ones of the layout just built
[[rebuilt]]
committed = "signoff/spv_slice.power.toml"
built = "build/pnr/power_sources.toml"

# The committed bump map must be the one of the layout just built
[[rebuilt]]
committed = "flow/spv_slice.bumps"
built = "build/pnr/spv_slice.bumps"
