# Hold repair trial on a copy of a routed layout, with "trial" lines in the log
set platform $::env(FLOW_HOME)/platforms/asap7
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach library [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                       OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                       SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$library
    }
  }
  read_liberty -corner $corner build/views/fakeram_256x64.lib
  read_liberty -corner $corner build/views/fakeram7_128x64.lib
}
read_db $::env(TRIAL_ODB)
set block [ord::get_db_block]

set ::env(FLOW_SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
# The tree's slew limit (CTS_CLOCK_SLEW)
set_max_transition 70 -clock_path [all_clocks]

# The flow's dont_use list (config.mk)
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDFL* ICG*}
set_dont_use [get_lib_cells $dont_use]
# Masters that the trial allows the repair besides
set hold_cells [expr {[info exists ::env(TRIAL_HOLD_CELLS)] ? $::env(TRIAL_HOLD_CELLS) : ""}]
if {$hold_cells ne ""} {
  unset_dont_use [get_lib_cells $hold_cells]
}
if {[info exists ::env(REPAIR_SETTINGS_TCL)] && $::env(REPAIR_SETTINGS_TCL) ne ""} {
  source $::env(REPAIR_SETTINGS_TCL)
}

# Estimates on global routes need a layout that holds them (5_1_grt.odb), and nets that the
# trial changes are routed again before each estimate.
set global [expr {[info exists ::env(TRIAL_PARASITICS)] && $::env(TRIAL_PARASITICS) eq "global"}]
if {$global} {
  source $::env(LAYOUT_DIR)/global_route.tcl
  global_route -start_incremental
}

proc estimate {} {
  global global
  if {$global} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}

proc hold_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc area {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set total [expr {$total + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $total
}

proc worst {delay pins} {
  if {[llength $pins] == 0} {
    return "-"
  }
  set paths [find_timing_paths -path_delay $delay -to $pins -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  format %.1f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

proc report_trial {label} {
  set macro_inputs [get_pins -quiet -of_objects [get_cells -quiet *.u_macro] -filter "direction == input"]
  set macro_inputs [lmap pin $macro_inputs {expr {[string match */clk [get_full_name $pin]] ? [continue] : $pin}}]
  set scan_inputs [get_pins -quiet */SI]
  set below_margin [llength [find_timing_paths -path_delay min -slack_max 10 \
                               -group_path_count 1000000 -endpoint_path_count 1]]
  set read_paths [find_timing_paths -path_delay max -from [get_cells *.u_macro] -group_path_count 1 -endpoint_path_count 1]
  set macro_reads [format %.1f [tcl::mathfunc::min {*}[lmap path $read_paths {get_property $path slack}]]]
  set scan_paths [find_timing_paths -path_delay max -to $scan_inputs -group_path_count 1 -endpoint_path_count 1]
  foreach path $scan_paths {
    puts "trial $label: worst scan input path [get_full_name [get_property $path startpoint]] to\
      [get_full_name [get_property $path endpoint]], [format %.1f [get_property $path slack]] ps"
  }
  set worst_hold [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1]
  set worst_end [lmap path $worst_hold {get_full_name [get_property $path endpoint]}]
  with_output_to_variable slews {report_check_types -max_slew -violators}
  puts "trial $label: slew violators [regexp -all -line {VIOLATED} $slews]"
  foreach line [split $slews \n] {
    if {[string match *VIOLATED* $line]} {
      puts "trial $label: $line"
    }
  }
  puts "trial $label: hold worst [worst min [all_registers -data_pins]] ps fast ($worst_end),\
    $below_margin ends under 10 ps;\
    setup worst [worst max [concat [all_registers -data_pins] [all_outputs]]] ps slow,\
    macro inputs [worst max $macro_inputs], macro reads $macro_reads, scan inputs [worst max $scan_inputs],\
    macro inputs hold [worst min $macro_inputs]"
}

# Hold buffers out
set names {}
foreach inst [hold_buffers] {
  set held [$inst isDoNotTouch]
  foreach net [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]] {
    if {[$net isDoNotTouch]} {
      set held 1
    }
    foreach term [$net getITerms] {
      if {[[$term getInst] isDoNotTouch]} {
        set held 1
      }
    }
  }
  if {!$held} {
    lappend names [$inst getName]
  }
}
if {[llength $names] == 0} {
  utl::error FLW 995 "No hold buffers to take out of $::env(TRIAL_ODB)."
}
puts "trial: [llength [hold_buffers]] hold buffers, [format %.1f [area [hold_buffers]]] um2, [llength $names] taken out"
remove_buffers [get_cells $names]
set kept [lmap inst [hold_buffers] {$inst getName}]
estimate
report_trial "without hold buffers"

# Layout changes
# Scan order by clock leaf
if {[info exists ::env(TRIAL_SCAN_ORDER)] && $::env(TRIAL_SCAN_ORDER) eq "leaf"} {
  set ::env(SCAN_CHAINS) 8
  source $::env(LAYOUT_DIR)/scan_reorder.tcl
}

# A clock gate moves up the tree as cts_repair.tcl moves the SRAM gates, and a buffer under x12
# that then drives it becomes an x12.
proc move_up {gate levels} {
  set moved 0
  set gate_clock [$gate findITerm CLK]
  for {set level 0} {$level < $levels} {incr level} {
    set parent "NULL"
    foreach driver_term [[$gate_clock getNet] getITerms] {
      set driver [$driver_term getInst]
      if {[$driver_term isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
        set parent [[$driver findITerm A] getNet]
      }
    }
    if {$parent eq "NULL"} {
      break
    }
    $gate_clock disconnect
    $gate_clock connect $parent
    incr moved
  }
  foreach driver_term [[$gate_clock getNet] getITerms] {
    set driver [$driver_term getInst]
    if {[$driver_term isOutputSignal]
        && [regexp {^BUFx(\d+)} [[$driver getMaster] getName] -> drive] && $drive < 12} {
      $driver swapMaster [[ord::get_db] findMaster $::env(SRAM_CLOCK_TAP_BUFFER)]
    }
  }
  return $moved
}

# SRAM clock gates further up the tree
set levels [expr {[info exists ::env(TRIAL_SRAM_LEVELS)] ? $::env(TRIAL_SRAM_LEVELS) : 0}]
if {$levels > 0} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach term [[[$inst findITerm clk] getNet] getITerms] {
      if {[$term isOutputSignal]} {
        incr moved [move_up [$term getInst] $levels]
      }
    }
  }
  puts "trial: SRAM clock gates moved up $moved levels in all"
}

# Clock gates of the flops that miss hold from an input port, one level up
if {[info exists ::env(TRIAL_PORT_GATES)] && $::env(TRIAL_PORT_GATES)} {
  set gates {}
  foreach path [find_timing_paths -path_delay min -from [all_inputs] -slack_max 10 -group_path_count 1000000 \
                  -endpoint_path_count 1] {
    set clock_pin [get_property $path endpoint_clock_pin]
    set net [[sta::sta_to_db_pin $clock_pin] getNet]
    # Up through the tree buffers to the gate
    while {$net ne "NULL"} {
      set driver "NULL"
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
      dict set gates [$driver getName] $driver
    }
  }
  set moved 0
  dict for {name gate} $gates {
    incr moved [move_up $gate 1]
  }
  puts "trial: [dict size $gates] clock gates of port flops moved up $moved levels in all"
}

# Another master for the tree buffers right behind clock gates
if {[info exists ::env(TRIAL_GATE_BUFFER)] && $::env(TRIAL_GATE_BUFFER) ne ""} {
  # Each buffer takes the smaller master unless its net then breaks the tree's slew limit.
  set master [[ord::get_db] findMaster $::env(TRIAL_GATE_BUFFER)]
  set swapped {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_0__* [$inst getName]] && [$inst getMaster] ne $master} {
      dict set swapped [$inst getName] [$inst getMaster]
      $inst swapMaster $master
    }
  }
  estimate
  set restored 0
  dict for {name old_master} $swapped {
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]
    set worst [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]]
    if {$worst > 70} {
      [$block findInst $name] swapMaster $old_master
      dict unset swapped $name
      incr restored
    }
  }
  puts "trial: [dict size $swapped] buffers behind clock gates now $::env(TRIAL_GATE_BUFFER), $restored kept for slew"
}

estimate
report_trial "changed"
if {[info exists ::env(TRIAL_CHECKS)]} {
  set ends [lmap path [find_timing_paths -path_delay min -slack_max 10 -group_path_count 1000000 \
                         -endpoint_path_count 1] {get_property $path endpoint}]
  report_checks -path_delay min -to $ends -group_path_count 1000000 -endpoint_path_count 1 \
    -format json > $::env(TRIAL_CHECKS)
}

# Repairs as after the tree, setup first if the trial asks for it
if {[info exists ::env(TRIAL_SETUP_REPAIR)] && $::env(TRIAL_SETUP_REPAIR)} {
  set before [llength [[ord::get_db_block] getInsts]]
  set before_area [area [[ord::get_db_block] getInsts]]
  repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
  puts "trial: setup repair changed the cells by [expr {[llength [[ord::get_db_block] getInsts]] - $before}],\
    [format %.1f [expr {[area [[ord::get_db_block] getInsts]] - $before_area}]] um2"
  estimate
  report_trial "setup repaired"
}
# TRIAL_REPAIR_ARGS may add options of the repair in use.
set extra [expr {[info exists ::env(TRIAL_REPAIR_ARGS)] ? $::env(TRIAL_REPAIR_ARGS) : ""}]
repair_timing -hold -hold_margin 10 {*}$extra -verbose
set added [lmap inst [hold_buffers] {expr {[$inst getName] in $kept ? [continue] : $inst}}]
set masters {}
foreach inst $added {
  dict incr masters [[$inst getMaster] getName]
}
puts "trial: [llength $added] hold buffers added, [format %.1f [area $added]] um2 ($masters)"
estimate
report_trial "repaired"
