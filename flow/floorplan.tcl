# spv_slice floorplan: macros, keep-outs and pins
proc snap {value origin step} {
  expr {$origin + round(($value - $origin) / $step) * $step}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_centre [expr {($core_x0 + $core_x1) / 2.0}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# The macro pins sit half an M4 pitch above a multiple of it, as the M4 tracks do, so a macro
# origin must lie on a whole M4 pitch as well as on the row grid, or the router finds no access.
set m4_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
proc track_row {value origin row_height pitch direction} {
  set rows [expr {($value - $origin) / $row_height}]
  set row [expr {$direction > 0 ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
  for {set step 0} {$step < 100} {incr step} {
    set y [expr {$origin + $row * $row_height}]
    set offset [expr {fmod($y + 1e-6, $pitch)}]
    if {$offset < 2e-6} {
      return $y
    }
    set row [expr {$row + $direction}]
  }
  utl::error FLW 907 "No row near $value um lies on the M4 tracks."
}

# Macros by master and instance path
set bank_master fakeram_256x64
set hit_master fakeram7_128x64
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
    set bank_width [expr {[$master getWidth] / double($dbu)}]
    set bank_height [expr {[$master getHeight] / double($dbu)}]
  } elseif {[$master getName] eq $hit_master} {
    if {![regexp $plane_pattern $name -> index]} {
      utl::error FLW 902 "Hit macro $name carries no plane index."
    }
    lappend planes [list $index $name $inst]
    set hit_width [expr {[$master getWidth] / double($dbu)}]
    set hit_height [expr {[$master getHeight] / double($dbu)}]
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
# Rows stop a halo away from every macro edge, which leaves the M4 pins room for access.
set halo $::env(MACRO_HALO)
# Soft blockages reach this far into and out of each channel mouth.
set mouth 4.0

# South band: accumulator pairs
# Each pair is a mirrored macro (MY) and a plain one (R0) with their pin edges facing a shared
# channel. Pairs stand back to back with their halos between them, and the gap between pairs 4
# and 5, which carries sp_*, is wider. Width to spare is shared out evenly among the gaps.
set bank_channel 10.0
set back_gap [expr {2 * $halo}]
set centre_gap 16.0
set pair_width [expr {2 * $bank_width + $bank_channel}]
set share [expr {($core_x1 - $core_x0 - 8 * $pair_width - 6 * $back_gap - $centre_gap) / 7.0}]
set back_gap [expr {$back_gap + $share}]
set centre_gap [expr {$centre_gap + $share}]
if {$back_gap < 0} {
  utl::error FLW 905 "Outline too narrow for the accumulator pairs: [format %.2f $back_gap] um between pairs."
}

set bank_bottom [track_row $core_y0 $core_y0 $row_height $m4_pitch 1]
set bank_top [expr {$bank_bottom + $bank_height}]
set x $core_x0
set channels {}
for {set pair 0} {$pair < 8} {incr pair} {
  set west [lindex $banks [expr {2 * $pair}] 1]
  set east [lindex $banks [expr {2 * $pair + 1}] 1]
  set west_x [snap $x $core_x0 $site_width]
  set east_x [snap [expr {$x + $bank_width + $bank_channel}] $core_x0 $site_width]
  place_macro -macro_name [$west getName] -location [list $west_x $bank_bottom] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list $east_x $bank_bottom] -orientation R0 -exact
  lappend channels [list [expr {$west_x + $bank_width}] $east_x $bank_top]
  set x [expr {$x + $pair_width + ($pair == 3 ? $centre_gap : $back_gap)}]
}
set centre_gap_x0 [expr {$core_x0 + 4 * $pair_width + 3 * $back_gap}]
set centre_gap_x1 [expr {$centre_gap_x0 + $centre_gap}]

# North band: hit buffers
# One mirrored pair for each plane (U, V, C from west to east), pins facing the channel under
# that plane's hit_* pins, the three pairs centred on the north edge.
set plane_channel 10.0
set plane_gap 10.0
set group_width [expr {2 * $hit_width + $plane_channel}]
set x [expr {$core_centre - (3 * $group_width + 2 * $plane_gap) / 2.0}]
set hit_bottom [expr {$core_y1 - $hit_height}]
set hit_bottom [track_row $hit_bottom $core_y0 $row_height $m4_pitch -1]
set plane_channels {}
for {set plane 0} {$plane < 3} {incr plane} {
  set west [lindex $planes [expr {2 * $plane}] 2]
  set east [lindex $planes [expr {2 * $plane + 1}] 2]
  set west_x [snap $x $core_x0 $site_width]
  set east_x [snap [expr {$x + $hit_width + $plane_channel}] $core_x0 $site_width]
  place_macro -macro_name [$west getName] -location [list $west_x $hit_bottom] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list $east_x $hit_bottom] -orientation R0 -exact
  lappend channels [list [expr {$west_x + $hit_width}] $east_x $hit_bottom]
  lappend plane_channels [expr {($west_x + $hit_width + $east_x) / 2.0}]
  set x [expr {$x + $group_width + $plane_gap}]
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

# Pins
# North: each plane's hit port over its own buffer channel, core_clk at the centre.
# South: sp_* across the centre gap. East and west: above the accumulator band, where M4 is free.
# A region holds its ports at three M5 tracks apiece.
set pin_pitch [expr {3 * 0.048}]
foreach plane {u v c} centre $plane_channels {
  set ports [get_ports hit_${plane}_*]
  set span [expr {max($plane_channel, [llength $ports] * $pin_pitch) / 2.0}]
  set_io_pin_constraint -pin_names $ports \
    -region top:[format %.3f [expr {$centre - $span}]]-[format %.3f [expr {$centre + $span}]]
}
set_io_pin_constraint -pin_names [get_ports core_clk] \
  -region top:[format %.3f [expr {$core_centre - 1.0}]]-[format %.3f [expr {$core_centre + 1.0}]]

set ports [get_ports sp_*]
set span [expr {max($centre_gap, [llength $ports] * $pin_pitch) / 2.0}]
set gap_centre [expr {($centre_gap_x0 + $centre_gap_x1) / 2.0}]
set_io_pin_constraint -pin_names $ports \
  -region bottom:[format %.3f [expr {$gap_centre - $span}]]-[format %.3f [expr {$gap_centre + $span}]]

set side_span [format %.3f [expr {$bank_top + $halo}]]-[format %.3f $core_y1]
set_io_pin_constraint -pin_names [get_ports {reg_* core_rst_n reg_rst_n}] -region right:$side_span
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] -region left:$side_span
