# spv_slice functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 571.429 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# reg_clk
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Test mode is off: the reset synchronizers and the clock gates work as in the application.
set_case_analysis 0 [get_ports test_mode]
# The layout flow sets FLOW_SCAN_EN_FREE, so that it sees the shift paths and repairs their hold.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
  # Scan shift is off: every scan flop takes its functional input.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en changes only between shift and capture, and is timed at the tester's rate in the shift mode.
  set_false_path -setup -from [get_ports scan_en]
}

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

# North edge: hit finders
set north_inputs [get_ports {hit_u_valid hit_v_valid hit_c_valid hit_u_data[*] hit_v_data[*] hit_c_data[*]}]
set north_outputs [get_ports {hit_u_ready hit_v_ready hit_c_ready}]
set_input_delay {*}$core_reference -max 235 $north_inputs
set_input_delay {*}$core_reference -min 0 $north_inputs
set_output_delay {*}$core_reference -max 300 $north_outputs
set_output_delay {*}$core_reference -min 0 $north_outputs

# South edge: cluster builder
set south_inputs [get_ports sp_ready]
set south_outputs [get_ports {sp_valid sp_data[*]}]
set_input_delay {*}$core_reference -max 330 $south_inputs
set_input_delay {*}$core_reference -min 0 $south_inputs
set_output_delay {*}$core_reference -max 270 $south_outputs
set_output_delay {*}$core_reference -min 0 $south_outputs

# East edge: register port
set east_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set east_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_reference -max 2200 $east_inputs
set_input_delay {*}$reg_reference -min 0 $east_inputs
set_output_delay {*}$reg_reference -max 2200 $east_outputs
set_output_delay {*}$reg_reference -min 0 $east_outputs

# East edge: resets
# Both resets are asynchronous and reach only their own synchronizer, within one core_clk period.
set_max_delay 571.4 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# The synchronizer's first stage may go metastable, so its hold is not checked.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# West edge: test pins
set west_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_reference -max 300 $west_inputs
set_input_delay {*}$core_reference -min 0 $west_inputs

# West edge: scan ports
# One chain starts on the reg_clk flops, so each port takes the clock of the flop at its end of
# the chain in the stitched netlist. Before the stitch a port reaches no flop and takes core_clk.
# test_mode gates scan_out to 0 here, so its fanin is traced through the gate.
set reg_flop_pins [lmap pin [concat [all_registers -clock reg_clk -data_pins] [all_registers -clock reg_clk -clock_pins]] {get_full_name $pin}]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  if {[get_property $port direction] eq "input"} {
    set chain_end [get_fanout -from $port -endpoints_only -flat]
  } else {
    set chain_end [get_fanin -to $port -startpoints_only -flat -trace_arcs all]
  }
  set reference $core_reference
  foreach pin $chain_end {
    if {[get_full_name $pin] in $reg_flop_pins} {
      set reference $reg_reference
    }
  }
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$reference -max 300 $port
    set_input_delay {*}$reference -min 0 $port
  } else {
    set_output_delay {*}$reference -max 300 $port
    set_output_delay {*}$reference -min 0 $port
  }
}

# Register port crossing
# Request and acknowledge pass two-flop synchronizers, and the address, data and read data are
# held while the other side samples them. The bound keeps each held word within one core_clk
# period of its qualifier.
set_max_delay 571.4 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Same bound for the acknowledge and the read data on their way back.
set_max_delay 571.4 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
  # The captured value of a held word is stable, and a synchronizer tolerates any arrival.
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
} else {
  # The layout repairs hold on the crossing as the shift mode checks it, where both clocks rise
  # together. Both modes align the two clocks' edges at zero, so the checks are the same.
  set_false_path -hold -to [get_pins {u_register_file.u_request_sync.stage1*/D u_register_port.u_acknowledge_sync.stage1*/D}]
}
