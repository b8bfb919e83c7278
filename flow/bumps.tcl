# Bump map from the outline, and the feed points under each landing
# Bumps sit at (50i, 50j) um inside the outline, edges included: VDD where i + j is even and
# VSS where it is odd. Each has a 16 x 16 um landing centred on its site and clipped to the
# outline. Once the grid is built, every landing feeds the M9 straps of its own net under it,
# at one point each: power.sources lists those points, and the strap pieces under the landings
# become the block's supply pins.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set bump_pitch 50.0
set landing_half 8.0

set bumps {}
for {set i 0} {$i * $bump_pitch <= $die_width} {incr i} {
  for {set j 0} {$j * $bump_pitch <= $die_height} {incr j} {
    set x [expr {$i * $bump_pitch}]
    set y [expr {$j * $bump_pitch}]
    lappend bumps [dict create \
      name bump_${i}_$j net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}] x $x y $y \
      landing [list \
        [expr {max(0.0, $x - $landing_half)}] [expr {max(0.0, $y - $landing_half)}] \
        [expr {min($die_width, $x + $landing_half)}] [expr {min($die_height, $y + $landing_half)}]]]
  }
}

set map [open $::env(BUMP_MAP) w]
puts $map "# bump\tnet\tx\ty\tlanding (llx lly urx ury), um, origin at the block's lower left"
foreach bump $bumps {
  puts $map [join [list [dict get $bump name] [dict get $bump net] \
    [format %.3f [dict get $bump x]] [format %.3f [dict get $bump y]] \
    {*}[lmap value [dict get $bump landing] {format %.3f $value}]] \t]
}
close $map

# Feed points on the M9 straps
# The grid ends its straps at their last via, so each point lies on the part under the landing.
set straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $net_name [list \
          [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
          [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
      }
    }
  }
}
if {[dict size $straps] == 0} {
  return
}

# Supply pins
set m9 [[ord::get_db_tech] findLayer M9]
set terms {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    $term setSpecial
  }
  dict set terms $net_name $term
}

set sources [dict create VDD {} VSS {}]
foreach bump $bumps {
  set net [dict get $bump net]
  lassign [dict get $bump landing] llx lly urx ury
  set fed {}
  foreach strap [expr {[dict exists $straps $net] ? [dict get $straps $net] : {}}] {
    lassign $strap x0 y0 x1 y1
    set low [expr {max($y0, $lly)}]
    set high [expr {min($y1, $ury)}]
    if {$x0 >= $llx && $x1 <= $urx && $low < $high && $x0 ni $fed} {
      dict lappend sources $net [list [expr {($x0 + $x1) / 2.0}] [expr {($low + $high) / 2.0}]]
      set pin [odb::dbBPin_create [dict get $terms $net]]
      odb::dbBox_create $pin $m9 [expr {round($x0 * $dbu)}] [expr {round($low * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($high * $dbu)}]
      $pin setPlacementStatus FIRM
      lappend fed $x0
    }
  }
  if {[llength $fed] == 0} {
    utl::error FLW 931 "Bump [dict get $bump name] ($net) has no M9 strap of its net under its landing."
  }
}

set toml [open $::env(POWER_SOURCES) w]
puts $toml "# Feed points of the bump map: one on each M9 strap of the bump's net under its landing"
puts $toml "\[power\]"
foreach net {VDD VSS} {
  puts $toml "sources.$net = \["
  foreach point [dict get $sources $net] {
    puts $toml [format {  ["M9", %.3f, %.3f],} {*}$point]
  }
  puts $toml "\]"
}
close $toml
utl::info FLW 932 "[llength $bumps] bumps; [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points."
