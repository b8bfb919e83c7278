# spv_slice scan shift mode at the tester's 200 MHz (ps, fF)
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# reg_clk
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode: the tester drives the resets past their synchronizers, and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
set core_reference [at_mean_arrival core_clk]
set reg_reference [at_mean_arrival reg_clk]

# core_clk ports
# Every scan chain begins and ends on a core_clk flop, so the scan ports are timed on core_clk.
set core_inputs [get_ports {hit_u_valid hit_v_valid hit_c_valid hit_u_data[*] hit_v_data[*] hit_c_data[*] sp_ready core_rst_n scan_en test_mode scan_in[*]}]
set core_outputs [get_ports {hit_u_ready hit_v_ready hit_c_ready sp_valid sp_data[*] scan_out[*]}]
set_input_delay {*}$core_reference -max 2000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 2000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# reg_clk ports
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_reference -max 2000 $reg_inputs
set_input_delay {*}$reg_reference -min 0 $reg_inputs
set_output_delay {*}$reg_reference -max 2000 $reg_outputs
set_output_delay {*}$reg_reference -min 0 $reg_outputs

# Crossing between the clock domains
# The tester drives the two clocks on separate channels. The chains pass between the domains
# only through lockup latches, and the functional crossing keeps its synchronizers, so both
# directions keep the functional bound of one core_clk period.
set_max_delay 666.667 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# A synchronizer's first stage and a lockup latch tolerate any arrival.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Same bound towards reg_clk.
set_max_delay 666.667 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Same reason as in the other direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
