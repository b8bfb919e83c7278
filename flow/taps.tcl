# Taps, after the macros are fixed
set block [ord::get_db_block]
set halo $::env(MACRO_HALO)
set tap_master $::env(TAP_CELL_NAME)
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -tap_prefix TAP_ -endcap_prefix TAP_END_ -halo_width_x $halo -halo_width_y $halo

# Some tapcell versions leave short row pieces beside macros without a tap. Such a piece gets
# one at its west end, or is removed when it is too narrow to hold a tap and a cell.
set tap [[ord::get_db] findMaster $tap_master]
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    lassign [$inst getLocation] tap_x tap_y
    dict lappend tapped $tap_y $tap_x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set taps_here 0
  if {[dict exists $tapped $y]} {
    foreach tap_x [dict get $tapped $y] {
      if {$tap_x >= [$box xMin] && $tap_x < [$box xMax]} {
        incr taps_here
      }
    }
  }
  if {$taps_here > 0} {
    continue
  }
  if {[$box dx] < 2 * [$tap getWidth]} {
    odb::dbRow_destroy $row
    continue
  }
  set inst [odb::dbInst_create $block $tap TAP_ROW_$added]
  $inst setOrient [$row getOrient]
  $inst setLocation [$box xMin] $y
  $inst setPlacementStatus FIRM
  incr added
}
utl::info FLW 906 "Added $added taps to row pieces that tapcell left without one."
