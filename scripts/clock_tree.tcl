# Clock arrivals at the registers and slew along the clock trees, at one corner and mode
source flow/layout_views.tcl
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set report [open $::env(CHECK_REPORT) a]

# Libraries of the corner
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*]] {
    read_liberty $lib
  }
}
foreach lib $::env(CHECK_MACRO_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

# Clock-path slew limits are taken from the constraints as they are read, so that
# variables and sourced files count too.
set clock_path_limits {}
foreach command {::sta::set_max_transition ::set_max_transition} {
  rename $command ${command}_constraint
  proc $command {args} [string map [list @COMMAND@ ${command}_constraint] {
    if {"-clock_path" in $args} {
      set value [lsearch -inline -regexp $args {^[0-9.]+$}]
      foreach clock [lindex $args end] {
        lappend ::clock_path_limits [get_property $clock full_name] $value
      }
    }
    uplevel 1 [list @COMMAND@ {*}$args]
  }]
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Parasitics of the routed design
if {[info exists ::env(CHECK_SPEF)] && [file exists $::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

# Sinks: register clock pins, and macro clock pins apart
set registers [all_registers -clock_pins]
set macro_pins {}
set macros [get_cells -quiet -filter "ref_name =~ fakeram*"]
if {[llength $macros] > 0} {
  set macro_pins [get_pins -of_objects $macros -filter "name == clk"]
}
set is_sink {}
foreach pin [concat $registers $macro_pins] {
  dict set is_sink [get_full_name $pin] 1
}

# Rising arrivals of one clock, and the number of its pins that the timer gives none
proc arrivals_of {pins clock_name} {
  set arrivals {}
  set missing 0
  foreach pin $pins {
    foreach reaching [get_property $pin clocks] {
      if {[get_property $reaching full_name] ne $clock_name} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
        lappend arrivals $arrival
      } else {
        incr missing
      }
    }
  }
  list [lsort -real $arrivals] $missing
}

set failures 0
set summary {}
foreach clock [all_clocks] {
  set name [get_property $clock full_name]

  # Arrivals at the register clock pins of this clock
  lassign [arrivals_of $registers $name] arrivals missing
  set count [llength $arrivals]
  if {$count == 0} {
    puts $report "$mode $corner $name: no rising arrival at any register"
    lappend summary "$name no rising arrival at any register"
    incr failures
    continue
  }
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set skew [expr {$latest - $earliest}]

  # Clock tree from the source through buffers, inverters and clock gates
  set tree_pins {}
  set cells 0
  set others 0
  set nets {}
  foreach source [get_property $clock sources] {
    set port [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$port ne "NULL"} {
      lappend nets [get_nets [[$port getNet] getName]]
    } else {
      lappend nets [get_nets -of_objects $source]
    }
  }
  set seen {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || $net eq ""} {
        continue
      }
      set net_name [get_full_name $net]
      if {[dict exists $seen $net_name]} {
        continue
      }
      dict set seen $net_name 1
      foreach pin [get_pins -quiet -of_objects $net] {
        lappend tree_pins $pin
        if {[get_property $pin direction] ne "input" || [dict exists $is_sink [get_full_name $pin]]} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [get_property $cell ref_name]]} {
          incr others
          continue
        }
        incr cells
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend tree_pins $output
          lappend next [get_nets -of_objects $output]
        }
      }
    }
    set nets $next
  }

  set line [format "%s %s %s: %d registers, insertion mean %.1f ps (%.1f to %.1f), skew %.1f ps, %d tree cells" \
    $mode $corner $name $count $mean $earliest $latest $skew $cells]
  lassign [arrivals_of $macro_pins $name] macro_arrivals
  if {[llength $macro_arrivals] > 0} {
    append line [format ", %d macro clock pins at %.1f to %.1f ps" \
      [llength $macro_arrivals] [lindex $macro_arrivals 0] [lindex $macro_arrivals end]]
  }
  set clock_line [format "%s skew %.1f ps insertion %.1f ps" $name $skew $mean]
  if {$missing > 0} {
    append line ", $missing registers with no rising arrival"
    append clock_line ", $missing registers with no rising arrival"
    incr failures
  }
  if {$others > 0} {
    append line ", $others other loads"
  }

  # Slew at every pin of the tree, where the constraints limit it
  if {[dict exists $clock_path_limits $name]} {
    set limit [dict get $clock_path_limits $name]
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $tree_pins {
      set slew [get_property $pin slew_max]
      if {$slew > $limit} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    append line [format ", slew %.1f ps at %s, %d of %d pins over %g ps" \
      $worst $worst_pin $over [llength $tree_pins] $limit]
    append clock_line [format " slew %.1f ps (%d pins over %g)" $worst $over $limit]
    if {$over > 0} {
      incr failures
    }
  } else {
    append line ", no clock-path slew limit"
  }
  puts $report $line
  lappend summary $clock_line
}
close $report

if {$failures > 0} {
  puts "clock_tree $mode $corner: FAIL, [join $summary {, }]"
  exit 1
}
puts "clock_tree $mode $corner: PASS, [join $summary {, }]"
