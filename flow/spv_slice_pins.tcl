# spv_slice signal pins: release 3.0's edges, order, layers and sizes, spread over this outline
source [file join [file dirname [info script]] floorplan_plan.tcl]

set order_file [file join [file dirname [info script]] spv_slice.pin_order]
set order [dict create north {} south {} east {} west {}]
set shapes [dict create]
set stream [open $order_file]
while {[gets $stream line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line \t] edge rank name layer width height
  if {![dict exists $order $edge] || [llength [dict get $order $edge]] != $rank} {
    utl::error FLW 941 "$order_file: cannot read '$line'."
  }
  dict lappend order $edge $name
  dict set shapes $name [list $layer $width $height]
}
close $stream

# Ports by query
set ports {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    lappend ports [$term getName]
  }
}
foreach name $ports {
  if {![dict exists $shapes $name]} {
    utl::error FLW 942 "Port $name has no place in $order_file."
  }
}
foreach name [dict keys $shapes] {
  if {$name ni $ports} {
    utl::error FLW 943 "$order_file lists $name, which is no port of the design."
  }
}

# Groups
# Each edge holds its pins in groups that keep release 3.0's order, each within its span. A
# group on the north or south edge is centred on its span, three tracks a pin; one on the east
# or west edge is spread evenly over it, above the accumulator band where M4 is free.
set side [list [expr {$bank_top + $halo}] $core_y1]
set groups [list \
  north {hit_u_*} [lindex $plane_channels 0] \
  north {hit_v_* core_clk} [lindex $plane_channels 1] \
  north {hit_c_*} [lindex $plane_channels 2] \
  south {sp_*} [list $centre_gap_x0 $centre_gap_x1] \
  east {reg_* core_rst_n reg_rst_n} $side \
  west {scan_* test_mode} $side]

proc group_of {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set placed 0
foreach {edge patterns span} $groups {
  set names {}
  foreach name [dict get $order $edge] {
    if {[group_of $name $patterns]} {
      lappend names $name
    }
  }
  set first [lsearch -exact [dict get $order $edge] [lindex $names 0]]
  if {$names ne [lrange [dict get $order $edge] $first [expr {$first + [llength $names] - 1}]]} {
    utl::error FLW 944 "The $edge pins of $patterns are not together in $order_file."
  }

  # Tracks of the pins' layer across the edge
  set layer [lindex [dict get $shapes [lindex $names 0]] 0]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set vertical [expr {$edge in {north south}}]
  set tracks [lmap track [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
    expr {$track / double($dbu)}
  }]
  set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set count [llength $names]
  lassign $span low high
  set step [expr {$vertical ? 3 : int(($high - $low) / $count / $track_pitch)}]
  set start [expr {($low + $high - ($count - 1) * $step * $track_pitch) / 2.0}]
  set first_track [expr {int(round(($start - [lindex $tracks 0]) / $track_pitch))}]
  set last_track [expr {$first_track + ($count - 1) * $step}]
  if {$step < 3 || $first_track < 0 || $last_track >= [llength $tracks]
      || [lindex $tracks $first_track] < $low || [lindex $tracks $last_track] > $high} {
    utl::error FLW 945 [format "The %d %s pins of %s do not fit their span, %.3f to %.3f um." \
      $count $edge $patterns $low $high]
  }

  set index 0
  foreach name $names {
    lassign [dict get $shapes $name] layer width height
    set along [lindex $tracks [expr {$first_track + $index * $step}]]
    switch $edge {
      north {set location [list $along [expr {$die_y1 - $height / 2.0}]]}
      south {set location [list $along [expr {$height / 2.0}]]}
      east {set location [list [expr {$die_x1 - $width / 2.0}] $along]}
      west {set location [list [expr {$width / 2.0}] $along]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
    incr index
    incr placed
  }
  utl::info FLW 946 [format "%d %s pins of %s from %.3f to %.3f um, within %.3f to %.3f um." \
    $count $edge $patterns [lindex $tracks $first_track] [lindex $tracks $last_track] $low $high]
}
if {$placed != [llength $ports]} {
  utl::error FLW 947 "Placed $placed of [llength $ports] ports."
}
