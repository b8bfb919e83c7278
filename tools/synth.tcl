# Synthesis of spv_slice with gatesyn: gatesyn tools/synth.tcl RTL_FILES..
set top spv_slice
set out $::env(SYNTH_DIR)
set views $::env(VIEWS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out/reports $out/reference

set_thread_count $::env(SYNTH_THREADS)

# Slow corner libraries, every Vt; the first one read sets the units (ps, fF)
foreach vt $::env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_2*.lib]
}
read_liberty {*}$libraries

# SRAM timing views last
read_liberty $views/fakeram_256x64.lib $views/fakeram7_128x64.lib

# Wires and cell sizes
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  set tag [string map {LVT L RVT R SLVT SL} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_128x64.lef
flow_source $platform/setRC.tcl

# Cells kept out of the netlist
# Every flop must have a scan twin (SDFH, QN only), and no scan flop has an asynchronous
# reset: DFFHQx4 and the falling-edge and set/reset flops have none. The fractional sizes
# are barred as in the platform's settings, so that the layout's repair knows every cell.
# The layout swaps flops for scan flops and inserts the lockup latches, so latches, scan
# flops stay out, and of the clock gates only the plain RVT ones stay in.
set_dont_use {
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* SDF* DHL* DLL*
  ICGx*_ASAP7_75t_L ICGx*_ASAP7_75t_SL ICGx*DC_ASAP7_75t_R
  *x1p*_ASAP7* *xp*_ASAP7*
}

# Registers as written, each storing its own polarity, so that layout and sign-off can
# pair them with the RTL by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each reset synchronizer is built on its own. Built flat, the test bypass mux picked up a
# redundant term with the raw reset, so that the raw reset reached every flop in the
# netlist's structure, even with test_mode held at 0.
set_keep_hierarchy -ports reset_sync

# Clock gates for register enables, beside those the RTL instantiates at the SRAMs. gatesyn
# ties their test enable low, and clock_gate_test_enable.py joins it to that of the RTL's gates.
# A gate's clock pin loads the tree as much as four or five registers, so each gate takes up to
# SYNTH_GATE_MAX_BITS registers, and is a size that drives them without a buffer behind it.
if {$::env(SYNTH_CLOCK_GATING)} {
  set_clock_gating -cells $::env(SYNTH_GATE_CELL) -max_bits $::env(SYNTH_GATE_MAX_BITS)
}

# Design
read_rtl -top $top {*}$argv

# Constraints: the functional mode, with both test pins held off
read_sdc -read_dir /opt/signoff constraints/func.sdc

# The constraints count port budgets from the registers' mean clock arrival, so the clock tree
# must not shift them here: gatesyn takes the clocks as ideal. A clock gate's enable is due
# earlier by the gate and its small tree, which the setup margin on the gates stands for.
set_layout_estimate -figures {latency 0}
set_clock_gating_check -setup 50

# Reference for the equivalence check, from the design as read
write_reference -findings $out/reports/reference_findings.txt $out/reference/$top.v

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Netlist and the files for the equivalence check
write_netlist -flat $out/${top}_gates.v
write_hints $out/hints
write_register_record -flat $out/reports/registers.tsv

# Reports
report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cell_usage.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 10 -format end > $out/reports/endpoints.txt
report_checks -path_count 3 > $out/reports/paths.txt
report_check_types > $out/reports/design_rules.txt
report_self_check > $out/reports/self_check.txt
