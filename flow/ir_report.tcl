# Static IR drop of the routed layout at given instance loads, fed at the bump map's points
source flow/layout_views.tcl
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(IR_OUT)

# Layer resistances
# The tech LEF has none. These are the kit's (setRC.tcl's per-length values times each layer's
# width, in ohms per square, and ohms per cut), with M8 and M9 taking M7's; the sign-off's IR
# check uses the same.
set resistances {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401
}
dict for {layer ohms} $resistances {
  [$tech findLayer $layer] setResistance $ohms
}

# Supply voltages
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0

# Instance loads
# The table names instances without the layout's escapes, so each name is matched with its
# backslashes taken out. Every placed instance must have a load, and every load an instance.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] [$inst getName]
}
set loads [open $out/loads.tsv]
gets $loads
set loaded 0
while {[gets $loads line] >= 0} {
  lassign [split $line \t] name watts
  if {![dict exists $instances $name]} {
    error "instance $name of the power table is not in the layout"
  }
  set_pdnsim_inst_power -inst [dict get $instances $name] -power $watts
  dict unset instances $name
  incr loaded
}
close $loads
if {[dict size $instances] > 0} {
  error "[dict size $instances] instances of the layout have no load, [lindex [dict keys $instances] 0] first"
}
puts "Loads set on $loaded instances"

# Macro outlines for the report
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set macros [open $out/macros.tsv w]
set die [$block getDieArea]
puts $macros [join [list "# die" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \t]
puts $macros "instance\tcell\txmin\tymin\txmax\tymax"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $macros [join [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
      [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]] \t]
  }
}
close $macros

# Both rails, each fed at its own points alone
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv
}
