# Harlequin-SPV slice, ECO 3 on release 4.0: the specification's limits for sign-off,
# the same as the block's.
# Flat block in ASAP7. Clock, port and power figures are the specification's.
# From release 3.0 on, the 1.75 GHz grade for 112 Gb/s hit links: one 64-bit hit per
# cycle, as before. The neighbours' port delays stay as they were in picoseconds.

kind = "block"
kit = "asap7"

# Planned size is about 80,000 cells. This ceiling is twice that, since
# synthesis settings alone move the count by half.
cells = 160000

[limits]
# Static drop at most 3% per rail at 1.25 times the dense-shower power.
# The drop is linear in current, so this is 3% / 1.25 at the workload's power.
ir_drop_pct = 2.4

[routing]
# Signals on M1 to M7; M8 and M9 carry power only.
top_layer = "M7"

[power.macro_mw]
# Macro power for IR analysis, each macro accessed every cycle. The energy of an
# access is that of 1.5 and 0.8 mW at 1.5 GHz, so the power rises with the clock.
fakeram_256x64 = 1.75
fakeram7_128x64 = 0.934

[timing]
# Longest bound on a crossing or an asynchronous input: one core_clk period.
max_delay_ns = 0.5714

# Clocks: functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.571429
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# Clocks: scan shift at 200 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.120]

# North edge: hit finders
[[timing.port]]
name = ["hit_*"]
modes = ["func"]
input_ns = [0.0, 0.235]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# South edge: cluster builder
[[timing.port]]
name = ["sp_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.270]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# East edge: register port from the chip controller, on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift, from the tester at 5 ns
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Clock, reset and test pins in functional mode
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Targets measured by the testbench
[[goal]]
figure = "bench_lane_pair_rate"
min = 0.7

[[goal]]
figure = "bench_readout_latency"
max = 8

# All 22 macros: 16 x fakeram_256x64 (702.24 um2) and 6 x fakeram7_128x64 (361.152 um2)
[[goal]]
figure = "macro_area_um2"
min = 13402

# Outline of the area-recovery derivative (release 4.0): a 4:1 strip of at most
# 44,100 um2, 11% below the 49,521 um2 of the outline frozen at RTL freeze (445.2 x 111.3 um
# from 62% utilization). At 420 x 105 um every site of the 50 um bump grid stays inside.
[[goal]]
figure = "die_area_um2"
max = 44100

# Power at the dense-shower workload (TT, 0.7 V, macros as above): release 2.0's
# budget of 85 mW at 1.5 GHz, scaled by the clock to 99.2 mW, and rounded down
[[goal]]
figure = "power_mw"
max = 99.0
