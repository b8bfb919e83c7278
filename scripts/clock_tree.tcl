# Clock arrivals at the registers and slew along the clock trees, at one corner and mode
source flow/layout_views.tcl
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set report [open $::env(CHECK_REPORT) a]
set slew_limit $::env(CHECK_CLOCK_SLEW_PS)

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

# Test pins free
# The timer gives no rising edge behind a clock gate whose test enable is held at 1, as the
# SRAM gates' is in shift. The test pins reach the clock paths only at the gates' enables, so
# the arrivals are read with them free, which is the open gate's timing.
set test_ports [get_ports {scan_en test_mode}]
foreach command {::sta::set_case_analysis ::set_case_analysis} {
  rename $command ${command}_constraint
  proc $command {value objects} [string map [list @COMMAND@ ${command}_constraint] {
    set kept {}
    foreach object $objects {
      if {$object ni $::test_ports} {
        lappend kept $object
      }
    }
    if {[llength $kept] > 0} {
      @COMMAND@ $value $kept
    }
  }]
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Parasitics of the routed design
read_spef $::env(CHECK_SPEF)

# Sinks: register clock pins, and macro clock pins apart
set macro_pins {}
set macros [get_cells -quiet -filter "ref_name =~ fakeram*"]
if {[llength $macros] > 0} {
  set macro_pins [get_pins -of_objects $macros -filter "name == clk"]
}
set registers {}
foreach pin [all_registers -clock_pins] {
  if {$pin ni $macro_pins} {
    lappend registers $pin
  }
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
  set clock_line [format "%s skew %.1f ps insertion %.1f ps" $name $skew $mean]
  lassign [arrivals_of $macro_pins $name] macro_arrivals macro_missing
  if {[llength $macro_arrivals] > 0} {
    append line [format ", %d macro clock pins at %.1f to %.1f ps" \
      [llength $macro_arrivals] [lindex $macro_arrivals 0] [lindex $macro_arrivals end]]
  }
  if {$macro_missing > 0} {
    append line ", $macro_missing macro clock pins with no rising arrival"
    append clock_line ", $macro_missing macro clock pins with no rising arrival"
    incr failures
  }
  if {$missing > 0} {
    append line ", $missing registers with no rising arrival"
    append clock_line ", $missing registers with no rising arrival"
    incr failures
  }
  if {$others > 0} {
    append line ", $others other loads"
  }

  # Slew at every pin of the tree
  # The tree is built to this limit at the slow corner, and every corner is held to it.
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      puts $report "$mode $corner $name: no slew at [get_full_name $pin]"
      incr failures
      continue
    }
    if {$slew > $slew_limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  append line [format ", clock-path slew %.1f ps at %s, %d of %d pins over %g ps" \
    $worst $worst_pin $over [llength $tree_pins] $slew_limit]
  append clock_line [format " slew %.1f ps (%d pins over %g)" $worst $over $slew_limit]
  if {$over > 0} {
    incr failures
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
