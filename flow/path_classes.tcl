# Worst setup path to each endpoint of a placed or routed design, at the slow corner under the
# functional constraints, as one line per endpoint: slack in ps, start point, end point.
# Endpoints with more slack than PATH_SLACK_MAX (ps) are left out. A placed design (PLACED_DEF)
# is timed with ideal clocks and placement parasitics, a routed one (PATH_SPEF beside it) with
# its built tree and extracted parasitics.
set read_slow_liberty 1
source flow/layout_views.tcl
read_def $::env(PLACED_DEF)
if {[info exists ::env(PATH_SPEF)] && $::env(PATH_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  read_spef $::env(PATH_SPEF)
} else {
  read_sdc constraints/func.sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

set slack_max [expr {[info exists ::env(PATH_SLACK_MAX)] ? $::env(PATH_SLACK_MAX) : 50}]
set out [open $::env(PATH_TABLE) w]
puts $out "slack_ps\tstart\tend"
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max $slack_max] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%.1f\t%s\t%s" [get_property $path slack] $start $end]
  incr count
}
close $out
puts "path classes: $count endpoints with slack under $slack_max ps"
