# spv_slice floorplan geometry, shared by the pin and macro placement steps
proc snap {value origin step} {
  expr {$origin + round(($value - $origin) / $step) * $step}
}

# The macro pins sit a quarter of an M4 pitch above a multiple of it, as the M4 tracks do, so a macro
# origin must lie on a whole M4 pitch as well as on the row grid, or the router finds no access.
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
set m4_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]

set bank_master fakeram_256x64
set hit_master fakeram7_128x64
foreach {name master} [list bank $bank_master hit $hit_master] {
  set lib_master [[ord::get_db] findMaster $master]
  set ${name}_width [expr {[$lib_master getWidth] / double($dbu)}]
  set ${name}_height [expr {[$lib_master getHeight] / double($dbu)}]
}
set halo $::env(MACRO_HALO)

# South band: accumulator pairs
# Each pair is a mirrored macro (MY) and a plain one (R0) with their pin edges facing a shared
# channel. Pairs stand back to back with their halos and 2 um of rows between them. The gap
# between pairs 4 and 5 takes the rest of the width: it holds the peak readout under the sp_*
# pins and gives the repairs room at the middle of the crossbar.
set bank_channel 10.0
set back_gap [expr {2 * $halo + 2.0}]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set centre_gap [expr {$core_x1 - $core_x0 - 8 * $pair_width - 6 * $back_gap}]
if {$centre_gap < 16.0} {
  utl::error FLW 905 "Outline too narrow for the accumulator pairs: [format %.2f $centre_gap] um at the centre."
}
set bank_bottom [track_row $core_y0 $core_y0 $row_height $m4_pitch 1]
set bank_top [expr {$bank_bottom + $bank_height}]
set pair_x {}
set x $core_x0
for {set pair 0} {$pair < 8} {incr pair} {
  lappend pair_x [list [snap $x $core_x0 $site_width] \
    [snap [expr {$x + $bank_width + $bank_channel}] $core_x0 $site_width]]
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
set hit_bottom [track_row [expr {$core_y1 - $hit_height}] $core_y0 $row_height $m4_pitch -1]
set plane_x {}
set plane_channels {}
set x [expr {$core_centre - (3 * $group_width + 2 * $plane_gap) / 2.0}]
for {set plane 0} {$plane < 3} {incr plane} {
  set west_x [snap $x $core_x0 $site_width]
  set east_x [snap [expr {$x + $hit_width + $plane_channel}] $core_x0 $site_width]
  lappend plane_x [list $west_x $east_x]
  lappend plane_channels [list [expr {$west_x + $hit_width}] $east_x]
  set x [expr {$x + $group_width + $plane_gap}]
}
