# spv_slice power grid, fed only from the bump map
# The M9 straps follow the bump columns, so the map is written first. The same script runs
# again once the grid stands and then lists the feed points.
source [file join [file dirname [info script]] bumps.tcl]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# M1 and M2 rails along the rows, M5 and M7 vertical and M6 horizontal straps. M6 is the
# crossbar's east-west layer, so its strap pitch is set against that track demand.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(M6_STRAP_PITCH) -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 1.0

# M8 and M9 carry power only
# M9 straps run under the bump columns: a VDD and a VSS strap east of each site, or west of it
# where the outline ends within the landing. Every landing then has straps of both nets.
set m9_width 1.6
set m9_spacing 1.0
set m9_near 1.5
set m9_pair [expr {2 * $m9_width + $m9_spacing}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set columns [lsort -real -unique [lmap bump $bumps {dict get $bump x}]]
set east_columns {}
set west_columns {}
foreach x $columns {
  if {$x + $m9_near + $m9_pair <= $core_x1 && $x + $m9_near >= $core_x0} {
    lappend east_columns $x
  } else {
    lappend west_columns $x
  }
}

# The grid ends the M9 straps at their last via to M8, so M8 pairs run along the bottom and
# the top of the core, with the rest about 12 um apart between them.
set m8_pair [expr {2 * 1.6 + 1.0}]
set m8_span [expr {$core_height - $m8_pair}]
set m8_pitch [expr {$m8_span / floor($m8_span / 12.0)}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $m8_pitch -offset 0.8
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $bump_pitch \
  -offset [expr {[lindex $east_columns 0] + $m9_near + $m9_width / 2 - $core_x0}] \
  -number_of_straps [expr {2 * [llength $east_columns]}]
foreach x $west_columns {
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $bump_pitch \
    -offset [expr {$x - $m9_near - $m9_pair + $m9_width / 2 - $core_x0}] -number_of_straps 2
}

# Vias
# The default via arrays break the cut spacing of V6 and V8, so those cuts get a wider pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The macros have VDD and VSS on M4 across their width; M5 straps over each macro pick them up
# and meet the M6 straps of the core grid.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_128x64} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The platform gives M8 and M9 no resistance, which stops the flow's own drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
