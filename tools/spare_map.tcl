# Metal-only ECO: maps the patch's logic onto the kinds that the spare groups hold
# Arguments: the module to map, the netlist to write. SPARE_KINDS lists the cells allowed, each
# one that some spare kind stands for, with inputs joined or tied where it is not the kind itself.
lassign $argv source netlist
set platform $::env(FLOW_HOME)/platforms/asap7

foreach group {INVBUF SIMPLE AO OA} {
  lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz]
}
read_liberty {*}$libraries

set allowed $::env(SPARE_KINDS)
set barred {}
foreach cell [get_lib_cells *] {
  if {[lsearch -exact $allowed [get_name $cell]] < 0} {
    lappend barred [get_name $cell]
  }
}
set_dont_use $barred
set_port_buffer -none

read_rtl -top [file rootname [file tail $source]] $source

# Depth matters more than count: each level is a spare, often in another group, so the mapping
# aims at a period that only a few levels meet.
create_clock -name virtual -period 200
set_input_delay 0 -clock virtual [all_inputs]
set_output_delay 0 -clock virtual [all_outputs]

# A spare drives at most x2, and its loads often stand in other groups
set_max_fanout 3 [current_design]
synthesize -effort high -goal speed
report_cell_usage -flat
report_self_check
write_netlist -flat $netlist
