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
# scan_en is left free, so that the shift paths, the capture paths and the scan_en tree are all
# timed here at the tester's rate. It is a core_clk input below.
# Test mode: the tester drives the resets past their synchronizers, and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets inactive while it shifts, so no reset path is timed here.
set_case_analysis 1 [get_ports {core_rst_n reg_rst_n}]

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
set core_inputs [get_ports {hit_u_valid hit_v_valid hit_c_valid hit_u_data[*] hit_v_data[*] hit_c_data[*] sp_ready core_rst_n scan_en test_mode}]
set core_outputs [get_ports {hit_u_ready hit_v_ready hit_c_ready sp_valid sp_data[*]}]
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

# Scan ports
# One chain starts on the reg_clk flops, so each port takes the clock of the flop at its end of
# the chain in the stitched netlist. Before the stitch a port reaches no flop and takes core_clk.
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
    set_input_delay {*}$reference -max 2000 $port
    set_input_delay {*}$reference -min 0 $port
  } else {
    set_output_delay {*}$reference -max 2000 $port
    set_output_delay {*}$reference -min 0 $port
  }
}

# Crossing between the clock domains
# The tester drives both clocks from one timebase, rising together, so the two are timed as
# synchronous clocks with no exception between them. The chain passes from the reg_clk flops to
# the core_clk flops through a lockup latch, and its hold is checked on the same edge.
# Only the functional synchronizers' first stages take any arrival from the other domain.
set_false_path -hold -to [get_pins {u_register_file.u_request_sync.stage1*/D u_register_port.u_acknowledge_sync.stage1*/D}]
