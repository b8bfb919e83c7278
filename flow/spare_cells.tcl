# Spare cells for metal-only ECOs, placed ahead of legalization
# Each group is a small mix of gates and flops at one point of a grid over the logic rows. Its
# inputs and clock pins hang on a tie-low cell of its own, its outputs on nothing, so the
# group draws leakage only. The scan chains are stitched before this step and never see them,
# and the cells are kept from the repairs, which would remove them as unloaded.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# Keep-outs: macros with their halos, and the channel mouths
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_blocked {x y width height keepouts} {
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x + $width > $x0 && $x < $x1 && $y + $height > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Group contents
set masters {}
set group_width 0
foreach {cell count} $::env(SPARE_GROUP) {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 960 "Spare cell master $cell is not in the libraries."
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend masters $master
    incr group_width [$master getWidth]
  }
}
set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE_CELL)]
incr group_width [$tie_master getWidth]

# Band of the logic, above the accumulator macros along the south edge
set band_bottom [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] < ([$core yMin] + [$core yMax]) / 2} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax] + $halo)}]
  }
}

# Grid points over that band, each moved up or down by rows until the group clears every macro
# and every group placed before it
set columns $::env(SPARE_COLUMNS)
set grid_rows $::env(SPARE_ROWS)
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - $band_bottom}]
set centre_y [expr {($band_bottom + [$core yMax]) / 2}]
set groups 0
set placed 0
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $core_width / $columns) - $group_width / 2}]
    set y [expr {$band_bottom + round(($grid_row + 0.5) * $core_height / $grid_rows)}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    set step [expr {$y < $centre_y ? $row_height : -$row_height}]
    while {[spare_blocked $x $y $group_width $row_height $keepouts]} {
      set y [expr {$y + $step}]
      if {$y < [$core yMin] || $y + $row_height > [$core yMax]} {
        utl::error FLW 961 "No free rows for spare group at column $column, row $grid_row."
      }
    }
    lappend keepouts [list $x $y [expr {$x + $group_width}] [expr {$y + $row_height}]]

    set group_name [format "spare_%02d_%d" $column $grid_row]
    set tie [odb::dbInst_create $block $tie_master ${group_name}_tie]
    set tie_net [odb::dbNet_create $block ${group_name}_low]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    set cell_x [expr {$x + [$tie_master getWidth]}]

    set number 0
    foreach master $masters {
      set inst [odb::dbInst_create $block $master [format "%s_%02d" $group_name $number]]
      foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
          $term connect $tie_net
        }
      }
      $inst setLocation $cell_x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      incr cell_x [$master getWidth]
      incr number
      incr placed
    }
    incr groups
  }
}
global_connect
utl::info FLW 962 "$groups spare groups of [llength $masters] cells placed, $placed cells in all."
