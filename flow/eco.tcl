# ECO on the released routed database: the generated patch, placement in the fillers' room,
# scan stitching, removal of the unloaded clock buffers, incremental routing and fill
set block_db [ord::get_db]

# The ECO's name prefixes its new cells, nets and fillers. A name such as eco7 reads as ECO 7 in
# the frozen table.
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

# Router state of the released layout, with the base flow's layers and adjustments
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment M4-M7 $::env(GRT_ADJUST_UPPER)
global_route -start_incremental

set block [ord::get_db_block]
set tech_dbu [$block getDbUnitsPerMicron]
set def_scale [expr {$tech_dbu / 1000.0}]
set eco_cells {}
set eco_registers {}
set patched_pins {}
set touched_nets [dict create]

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

proc new_inst {master_name name x y} {
  set master [$::block_db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error ECO 3 "no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {int($x * $::def_scale)}] [expr {int($y * $::def_scale)}]
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $inst
  return $inst
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error ECO 4 "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Commands of the generated patch
proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_tie {name value x y} {
  set net [odb::dbNet_create $::block $name]
  set cell [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
  set inst [new_inst $cell ${name}_cell $x $y]
  attach $inst [expr {$value ? "H" : "L"}] $net
}

proc eco_cell {name master x y pins} {
  set inst [new_inst $master $name $x $y]
  foreach {pin net} $pins {
    attach $inst $pin [find_net $net]
  }
}

proc eco_connect {inst_name pin net} {
  set inst [find_inst $inst_name]
  attach $inst $pin [find_net $net]
  lappend ::patched_pins [$inst findITerm $pin]
}

# A new register is a scan flop on the ungated clock leaf of its nearest neighbour, and goes into
# the scan chain just ahead of that neighbour. Where the synthesized register has a clock gate of
# its own, its enable selects between new data and the held value in front of D instead.
proc eco_register {name master x y data enable output clock_from scan_before} {
  regsub {^DFFHQN} $master SDFH scan_master
  # The released registers keep their brackets escaped, as read from the netlist, and the
  # DEF and parasitics must name the new ones alike.
  set flop [new_inst $scan_master [string map {[ \\[ ] \\]} $name] $x $y]
  lappend ::eco_registers $flop
  set q_net [find_net $output]
  attach $flop QN $q_net
  set d_net [find_net $data]
  if {$enable ne ""} {
    set base [regsub -all {[^A-Za-z0-9_]} $name _]
    set held [odb::dbNet_create $::block ${::eco_name}_held_$base]
    set hold_inverter [new_inst INVx1_ASAP7_75t_R ${::eco_name}_held_inv_$base $x $y]
    attach $hold_inverter A $q_net
    attach $hold_inverter Y $held
    set enable_net [find_net $enable]
    set enable_name [regsub -all {[^A-Za-z0-9_]} $enable _]
    set enable_low [$::block findNet ${::eco_name}_not_$enable_name]
    if {$enable_low eq "NULL"} {
      set enable_low [odb::dbNet_create $::block ${::eco_name}_not_$enable_name]
      set enable_inverter [new_inst INVx1_ASAP7_75t_R ${::eco_name}_not_inv_$enable_name $x $y]
      attach $enable_inverter A $enable_net
      attach $enable_inverter Y $enable_low
    }
    set selected [odb::dbNet_create $::block ${::eco_name}_load_$base]
    set select [new_inst AO22x1_ASAP7_75t_R ${::eco_name}_load_sel_$base $x $y]
    attach $select A1 $enable_net
    attach $select A2 $d_net
    attach $select B1 $enable_low
    attach $select B2 $held
    attach $select Y $selected
    set d_net $selected
  }
  attach $flop D $d_net
  lappend ::patched_pins [$flop findITerm D]

  set neighbour [find_inst $clock_from]
  attach $flop CLK [[$neighbour findITerm CLK] getNet]
  set next [find_inst $scan_before]
  attach $flop SE [[$next findITerm SE] getNet]
  attach $flop SI [[$next findITerm SI] getNet]
  attach $next SI $q_net
}

source $::env(ECO_PATCH_TCL)
utl::info ECO 10 "patch: [llength $eco_cells] cells added, [llength $eco_registers] of them registers"

# Clock buffers that drive nothing
set unloaded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    lappend unloaded $inst
  }
}
set removed_buffers {}
foreach inst $unloaded {
  lappend removed_buffers [$inst getName]
  set net [[$inst findITerm Y] getNet]
  utl::info ECO 11 "removed unloaded clock buffer [$inst getName] on [$net getName]"
  touch [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
dict unset touched_nets {}

# Fillers make room: all come out, the new cells are legalized with every other cell locked,
# and each filler that does not overlap a new cell goes back in its old place under its old name.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [string match FILLER_* [$inst getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
utl::info ECO 12 "[llength $fillers] fillers taken out for legalization"

set eco_names [dict create]
foreach inst $eco_cells {
  dict set eco_names [$inst getName] 1
}
set held_status [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $eco_names [$inst getName]]} {
    dict set held_status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement

# Repair in the touched cones only: the new cells may be sized and the nets that the patch
# touched may be buffered, while every other cell and net stays as routed.
foreach inst $eco_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $eco_cells {
  unset_dont_touch [get_cells [$inst getName]]
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
    unset_dont_touch [get_nets -quiet $name]
  }
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 30 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement

# Global routes of the touched nets, then a second repair against their parasitics, since the
# placement's estimate was 15 to 20 ps optimistic on the patched paths
proc reroute_touched {} {
  foreach inst [$::block getInsts] {
    if {![dict exists $::held_status [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }
  dict unset ::touched_nets {}
  foreach name [dict keys $::touched_nets] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      dict unset ::touched_nets $name
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
reroute_touched
global_route -end_incremental
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
reroute_touched
global_route -end_incremental -congestion_report_file $::env(ECO_OUT)/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set resized_old 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $held_status $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized_old
  }
}
utl::info ECO 16 "$resized_old cells of the released layout resized by the repair"

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $held_status $name]} {
    $inst setPlacementStatus [dict get $held_status $name]
  }
}

# Cells the placement has not seen before: the patch and the repair's buffers
set eco_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $held_status [$inst getName]]} {
    lappend eco_cells $inst
  }
}
utl::info ECO 15 "[llength $eco_cells] cells added with the repair"

# new cells by row, then the fillers that stay clear of them
set taken [dict create]
foreach inst $eco_cells {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set removed_fillers {}
foreach record $fillers {
  lassign $record name master_name x y orient status
  set master [$block_db findMaster $master_name]
  set x_end [expr {$x + [$master getWidth]}]
  set clear 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span low high
      if {$x < $high && $x_end > $low} {
        set clear 0
        break
      }
    }
  }
  if {!$clear} {
    lappend removed_fillers $name
  } else {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
  }
}
utl::info ECO 13 "[expr {[llength $fillers] - $restored}] fillers removed where new cells stand"
filler_placement -prefix [string toupper $eco_name]_FILLER_ $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose

utl::info ECO 14 "[dict size $touched_nets] nets touched"
set touched_file [open $::env(ECO_OUT)/touched_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched_nets]] \n]
close $touched_file

# Detailed routing: only the nets without wires are routed again
detailed_route -output_drc $::env(ECO_OUT)/route_drc.rpt -droute_end_iter 64 -verbose 1
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(ECO_OUT)/route_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}
global_connect

# The frozen table for sign-off: what the ECO keeps from the released layout, and its exceptions
proc toml_list {names} {
  set quoted {}
  foreach name [lsort $names] {
    lappend quoted "  \"$name\","
  }
  return [join $quoted \n]
}
set new_sinks {}
foreach flop $eco_registers {
  lappend new_sinks [string map {\\ ""} [$flop getName]]
}
set frozen [open $::env(ECO_OUT)/frozen.toml w]
puts $frozen "# Generated by flow/eco.tcl for $eco_title; the ECO stage rebuilds it, so edit the script, not this file."
puts $frozen {[frozen]}
puts $frozen "start = \"$::env(ECO_START_DEF)\""
puts $frozen {keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]}
puts $frozen "# The check counts no fillers, so the [llength $removed_fillers] fillers taken out where new cells stand"
puts $frozen "# are listed in removed_fillers.txt beside the layout instead."
puts $frozen "except = \["
puts $frozen "  # leaf clock buffers of the start layout that drove no load"
puts $frozen [toml_list $removed_buffers]
puts $frozen "  # new registers of $eco_title, new sinks of core_clk"
puts $frozen [toml_list $new_sinks]
puts $frozen "\]"
set reasons {}
if {[llength $removed_buffers]} {
  lappend reasons "the [llength $removed_buffers] leaf clock buffers listed drove no load in the start layout\
and were removed"
}
if {[llength $new_sinks]} {
  lappend reasons "the [llength $new_sinks] new registers listed are new sinks of core_clk"
}
if {![llength $reasons]} {
  lappend reasons "nothing of the start layout's clock tree changed"
}
puts $frozen "reason = \"$eco_title: [join $reasons {, and }]\""
close $frozen
set filler_file [open $::env(ECO_OUT)/removed_fillers.txt w]
puts $filler_file [join [lsort $removed_fillers] \n]
close $filler_file

set cell_file [open $::env(ECO_OUT)/eco_cells.txt w]
foreach inst $eco_cells {
  puts $cell_file [$inst getName]
}
close $cell_file

write_db $::env(ECO_OUT)/6_1_fill.odb
write_sdc $::env(ECO_OUT)/6_1_fill.sdc
