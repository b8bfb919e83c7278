# Metal-only ECO on the released routed database: spare cells take the patch's logic, and only
# the nets whose pins changed are routed again. No cell is added, removed, resized or moved.
set block_db [ord::get_db]

set eco_name $::env(ECO_NAME)
if {![regexp {^[A-Za-z][A-Za-z0-9_]*$} $eco_name]} {
  utl::error ECO 5 "ECO name '$eco_name' must be a letter followed by letters, digits or underscores"
}
if {![regsub {^eco([0-9]+)$} $eco_name {ECO \1} eco_title]} {
  set eco_title $eco_name
}

read_db $::env(ECO_BASE_ODB)
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment M4-M7 $::env(GRT_ADJUST_UPPER)
global_route -start_incremental

set block [ord::get_db_block]
set touched_nets [dict create]
set used_spares {}
set new_sinks {}

# Cells of the start layout, to prove at the end that none was added, removed, resized or moved
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

proc touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::touched_nets [$net getName] 1
  }
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error ECO 1 "no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error ECO 2 "no instance $name"
  }
  return $inst
}

# The spares and their tie nets are dont_touch, so that no repair removes them: the flag is
# lifted for the edit and set again afterwards.
set held_dont_touch {}

proc release_dont_touch {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::held_dont_touch $object
  }
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error ECO 4 "[$inst getName] has no pin $pin"
  }
  release_dont_touch $inst
  release_dont_touch $net
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    release_dont_touch $old
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# A spare is free while its output is open, and it keeps its place, size and name
proc take_spare {name} {
  set inst [find_inst $name]
  if {![string match spare_* $name]} {
    utl::error ECO 20 "$name is not a spare cell"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      utl::error ECO 21 "spare $name is already in use"
    }
  }
  lappend ::used_spares $name
  return $inst
}

# Commands of the generated patch
proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc spare_use {name pins} {
  set inst [take_spare $name]
  foreach {pin net} $pins {
    attach $inst $pin [find_net $net]
  }
}

proc eco_connect {inst_name pin net} {
  attach [find_inst $inst_name] $pin [find_net $net]
}

# A spare flop becomes a new register. Its scan mux, a spare with the scan enable on A1 and the
# chain on A2, takes the functional data on its other inputs. The flop goes into the chain just
# ahead of its neighbour and hangs on the neighbour's clock leaf, so the shift path between them
# has no skew.
proc spare_scan_mux {name neighbour_name pins} {
  set inst [take_spare $name]
  set neighbour [find_inst $neighbour_name]
  foreach {pin net} $pins {
    switch -- $net {
      @se {set net [[$neighbour findITerm SE] getNet]}
      @si {set net [[$neighbour findITerm SI] getNet]}
      default {set net [find_net $net]}
    }
    attach $inst $pin $net
  }
}

proc spare_register {flop_name data output neighbour_name} {
  set flop [take_spare $flop_name]
  set neighbour [find_inst $neighbour_name]
  attach $flop D [find_net $data]
  attach $flop CLK [[$neighbour findITerm CLK] getNet]
  attach $flop QN [find_net $output]
  attach $neighbour SI [find_net $output]
  lappend ::new_sinks $flop_name
}

# A spare scan flop needs no mux: it takes its neighbour's chain input, scan enable and clock leaf,
# gated or not, and drives the neighbour's scan input.
proc spare_scan_register {flop_name data output neighbour_name} {
  set flop [take_spare $flop_name]
  set neighbour [find_inst $neighbour_name]
  attach $flop SI [[$neighbour findITerm SI] getNet]
  attach $flop SE [[$neighbour findITerm SE] getNet]
  attach $flop D [find_net $data]
  attach $flop CLK [[$neighbour findITerm CLK] getNet]
  attach $flop QN [find_net $output]
  attach $neighbour SI [find_net $output]
  lappend ::new_sinks $flop_name
}

source $::env(ECO_PATCH_TCL)
dict unset touched_nets {}
foreach object $held_dont_touch {
  $object setDoNotTouch 1
}
utl::info ECO 10 "patch: [llength $used_spares] spare cells used, [llength $new_sinks] of them registers"

# Every net of the patch has one driver and some load. A net of the start layout whose only loads
# the patch took over leaves its driver as unused logic: the driver's output is left open, as a
# free spare's is, and the net goes.
set unloaded {}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [string match spare_*_low $name] || [string match ${eco_name}_* $name]} {
    continue
  }
  set drivers {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr sinks
    }
  }
  if {$sinks == 0 && [llength $drivers] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex $drivers 0]
    lappend unloaded "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    $net setDoNotTouch 0
    set held_dont_touch [lsearch -all -inline -not -exact $held_dont_touch $net]
    $driver disconnect
    odb::dbNet_destroy $net
    dict unset touched_nets $name
  }
}
foreach pin $unloaded {
  utl::info ECO 27 "$pin drives nothing after the patch and is left open"
}
set unloaded_file [open $::env(ECO_OUT)/unloaded_pins.txt w]
puts $unloaded_file [join [lsort $unloaded] \n]
close $unloaded_file

foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set drivers 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr sinks
    }
  }
  incr drivers [llength [$net getBTerms]]
  if {[string match spare_*_low $name]} {
    continue
  }
  if {$drivers != 1 || $sinks == 0} {
    utl::error ECO 22 "net $name has $drivers drivers and $sinks loads after the patch"
  }
}

# Timing of the patched paths against the placement's estimate, for the record; nothing may be
# repaired, since a repair would add or resize cells
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -through [get_pins -of_objects [get_cells $used_spares]] -format full_clock_expanded \
  -group_path_count 5 > $::env(ECO_OUT)/eco_paths_placement.rpt

# Global routes of the touched nets, then detailed routing of the nets without wires
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    dict unset touched_nets $name
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(ECO_OUT)/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -through [get_pins -of_objects [get_cells $used_spares]] -format full_clock_expanded \
  -group_path_count 5 > $::env(ECO_OUT)/eco_paths_global.rpt
report_checks -path_delay min -through [get_pins -of_objects [get_cells $used_spares]] -format full_clock_expanded \
  -group_path_count 5 >> $::env(ECO_OUT)/eco_paths_global.rpt

utl::info ECO 14 "[dict size $touched_nets] nets touched"
set touched_file [open $::env(ECO_OUT)/touched_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched_nets]] \n]
close $touched_file

detailed_route -output_drc $::env(ECO_OUT)/route_drc.rpt -droute_end_iter 64 -verbose 1
if {[check_antennas]} {
  utl::warn ECO 23 "antenna violations after routing; diodes would add cells, so they stay for sign-off to judge"
}
global_connect

# Setup and slew repaired with free spares as buffers, and the touched nets routed again
source [file join [file dirname [info script]] eco_repair.tcl]
global_connect
foreach name [dict keys $touched_nets] {
  if {[$block findNet $name] eq "NULL"} {
    dict unset touched_nets $name
  }
}
utl::info ECO 15 "[dict size $touched_nets] nets touched with the repair"
set touched_file [open $::env(ECO_OUT)/touched_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched_nets]] \n]
close $touched_file

# No start cell added, removed, resized or moved
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    utl::warn ECO 24 "cell $name was added"
    incr changed
    continue
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {$now ne [dict get $start_cells $name]} {
    utl::warn ECO 25 "cell $name changed from [dict get $start_cells $name] to $now"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  incr changed
}
if {$changed} {
  utl::error ECO 26 "$changed cells of the start layout were added, removed, resized or moved"
}

# The frozen table for sign-off: what the ECO keeps from the released layout, and its exceptions
proc toml_list {names} {
  set quoted {}
  foreach name [lsort $names] {
    lappend quoted "  \"$name\","
  }
  return [join $quoted \n]
}
set frozen [open $::env(ECO_OUT)/frozen.toml w]
puts $frozen "# Generated by flow/eco_spares.tcl for $eco_title; the ECO stage rebuilds it, so edit the script, not this file."
puts $frozen {[frozen]}
puts $frozen "start = \"$::env(ECO_START_DEF)\""
puts $frozen {keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]}
puts $frozen "except = \["
puts $frozen "  # spare flops of the start layout that became registers of $eco_title, new sinks of the clock tree"
puts $frozen [toml_list $new_sinks]
puts $frozen "\]"
puts $frozen "# netlist and logic are not kept: the spares' pins join the patch's nets, and the function"
puts $frozen "# changes by the ECO's registers, which equivalence with the patched RTL covers."
puts $frozen "reason = \"$eco_title: the [llength $new_sinks] spare flops listed became registers and are new sinks of the clock tree\""
close $frozen

set spare_file [open $::env(ECO_OUT)/eco_cells.txt w]
puts $spare_file [join [lsort $used_spares] \n]
close $spare_file

write_db $::env(ECO_OUT)/6_1_fill.odb
write_sdc $::env(ECO_OUT)/6_1_fill.sdc
