# spv_slice floorplan: macros and keep-outs
source [file join [file dirname [info script]] floorplan_plan.tcl]

# Macros by master and instance path
set bank_pattern {g_bank\W*(\d+)\W}
set plane_pattern {g_plane\W*(\d+)\W}

set banks {}
set planes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master getName] eq $bank_master} {
    if {![regexp $bank_pattern $name -> index]} {
      utl::error FLW 901 "Accumulator macro $name carries no bank index."
    }
    lappend banks [list $index $inst]
  } elseif {[$master getName] eq $hit_master} {
    if {![regexp $plane_pattern $name -> index]} {
      utl::error FLW 902 "Hit macro $name carries no plane index."
    }
    lappend planes [list $index $name $inst]
  } elseif {[$master isBlock]} {
    utl::error FLW 903 "Macro $name ([$master getName]) has no place in the floorplan."
  }
}
if {[llength $banks] != 16 || [llength $planes] != 6} {
  utl::error FLW 904 "Expected 16 $bank_master and 6 $hit_master, found [llength $banks] and [llength $planes]."
}
set banks [lsort -integer -index 0 $banks]
set planes [lsort -integer -index 0 [lsort -dictionary -index 1 $planes]]

# Keep-outs
# Soft blockages reach this far into and out of each channel mouth.
set mouth 4.0

set channels {}
foreach pair_place $pair_x pair {0 1 2 3 4 5 6 7} {
  lassign $pair_place west_x east_x
  set west [lindex $banks [expr {2 * $pair}] 1]
  set east [lindex $banks [expr {2 * $pair + 1}] 1]
  place_macro -macro_name [$west getName] -location [list $west_x $bank_bottom] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list $east_x $bank_bottom] -orientation R0 -exact
  lappend channels [list [expr {$west_x + $bank_width}] $east_x $bank_top]
}

foreach plane_place $plane_x plane {0 1 2} {
  lassign $plane_place west_x east_x
  set west [lindex $planes [expr {2 * $plane}] 2]
  set east [lindex $planes [expr {2 * $plane + 1}] 2]
  place_macro -macro_name [$west getName] -location [list $west_x $hit_bottom] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list $east_x $hit_bottom] -orientation R0 -exact
  lappend channels [list [expr {$west_x + $hit_width}] $east_x $hit_bottom]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Channel mouths
# The placer would fill the opening of each channel and leave the macro pins' wires no way out.
foreach channel $channels {
  lassign $channel channel_x0 channel_x1 edge
  set y0 [expr {$edge - $mouth}]
  set y1 [expr {$edge + $mouth}]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($channel_x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($channel_x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
