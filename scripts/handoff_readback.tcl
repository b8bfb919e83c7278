# Read-back of the hand-off views, one step a session
set views $::env(HANDOFF_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set step $::env(READBACK_STEP)

proc record {args} {
  puts "readback $::step: [join $args]"
}

proc record_setup_check {label} {
  with_output_to_variable text {check_setup -verbose}
  puts $text
  set found 0
  foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:are|is) (\d+) (.*)\.$} $line -> count what]} {
      record "$label check_setup: $count $what"
      incr found
    }
  }
  if {!$found} {
    record "$label check_setup: no warnings"
  }
}

proc record_windows {corners groups} {
  foreach corner $corners {
    foreach {label ports side} $groups {
      # A path goes stale at the next search, so its figures are taken at once.
      set path [lindex [find_timing_paths $side [get_ports $ports] -path_delay max -scenes $corner -sort_by_slack] 0]
      set late [get_property $path slack]
      set period [get_property [get_property $path endpoint_clock] period]
      set path [lindex [find_timing_paths $side [get_ports $ports] -path_delay min -scenes $corner -sort_by_slack] 0]
      set early [get_property $path slack]
      if {$side eq "-from"} {
        set window "earliest [format %.1f [expr {-$early}]] ps, latest [format %.1f $late] ps"
      } else {
        set window "earliest [format %.1f $early] ps, valid [format %.1f [expr {$period - $late}]] ps"
      }
      record "$corner $label $window after the edge"
    }
  }
}

# Kit LEFs
if {$step in {macro def}} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}

# Block as a macro with its abstract and timing models
if {$step eq "macro"} {
  read_lef $views/spv_slice.lef
  set master [[ord::get_db] findMaster spv_slice]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  record "LEF class [$master getType], $width x $height um, [format %.1f [expr {$width * $height}]] um2"

  set directions {}
  set layers {}
  set buses {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict incr directions [string tolower [$mterm getSigType]]
      continue
    }
    set direction [string tolower [$mterm getIoType]]
    dict incr directions $direction
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
    if {![regexp {^(.*)\[(\d+)\]$} $name -> name bit]} {
      set bit -1
    }
    if {![dict exists $buses $name] || [lindex [dict get $buses $name] 1] < $bit} {
      dict set buses $name [list $direction $bit]
    }
  }
  record "LEF pins $directions, signal pins on [lsort [dict keys $layers]]"
  set obstructions {}
  foreach box [$master getObstructions] {
    dict incr obstructions [[$box getTechLayer] getName]
  }
  record "LEF obstructions on [lsort [dict keys $obstructions]]"

  # Liberty, a corner per scene
  set corners {ss tt ff}
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $views/spv_slice_$corner.lib
  }
  foreach library [get_libs spv_slice_*] {
    set cell [lindex [get_lib_cells [get_name $library]/spv_slice] 0]
    set roles {}
    set timed {}
    foreach arcs [$cell timing_arc_sets] {
      dict incr roles [$arcs role]
      dict set timed [[$arcs to] name] 1
    }
    set clocks {}
    set untimed {}
    foreach port [get_lib_pins [get_name $library]/spv_slice/*] {
      set name [get_name $port]
      if {[get_property $port is_register_clock]} {
        lappend clocks $name
      }
      if {[dict exists $timed $name] || ([dict exists $buses $name] && [lindex [dict get $buses $name] 1] >= 0)} {
        continue
      }
      regsub {\[\d+\]$} $name {} name
      dict incr untimed $name
    }
    record "Liberty [get_name $library]: area [format %.1f [get_property [get_lib_cells [get_name $library]/spv_slice] area]] um2,\
      [llength [$cell timing_arc_sets]] arc sets ($roles), clocks $clocks"
    record "Liberty [get_name $library]: bits without arcs [join [lmap {name count} $untimed {list $name $count}] {, }]"
  }

  # One-instance top
  set ports {}
  set connections {}
  dict for {name spec} $buses {
    lassign $spec direction bit
    lappend ports [expr {$bit < 0 ? "$direction $name" : "$direction \[$bit:0\] $name"}]
    lappend connections ".$name\($name\)"
  }
  set top $views/logs/spv_top.v
  set file [open $top w]
  puts $file "module spv_top ([join $ports {, }]);"
  puts $file "  spv_slice u_slice ([join $connections {, }]); endmodule"
  close $file
  read_verilog $top
  link_design spv_top
  record "top: [llength [get_cells *]] instance of [get_property [get_cells u_slice] ref_name], [llength [get_ports *]] ports"

  # Top constraints with no budget outside the block
  create_clock -name core_clk -period 571.429 [get_ports core_clk]
  create_clock -name reg_clk -period 4000 [get_ports reg_clk]
  set_clock_groups -asynchronous -group core_clk -group reg_clk
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock reg_clk [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
  set_output_delay 0 -clock reg_clk [get_ports {reg_ack reg_rdata[*]}]
  set_input_delay 0 -clock core_clk [get_ports {hit_*_valid hit_*_data[*] sp_ready core_rst_n reg_rst_n scan_en test_mode scan_in[*]}]
  set_output_delay 0 -clock core_clk [get_ports {hit_*_ready sp_valid sp_data[*] scan_out[*]}]
  record "clocks [lmap clock [all_clocks] {get_name $clock}]"
  record_setup_check top

  # Window at the pins against the clock edge at the clock pin
  # With zero budgets and propagated clocks, an input's setup slack is its latest arrival and
  # its hold slack the negative of its earliest, and an output's hold slack is its earliest
  # change.
  set groups {
    hit_inputs {hit_*_valid hit_*_data[*]} -from
    sp_ready {sp_ready} -from
    reg_inputs {reg_req reg_we reg_addr[*] reg_wdata[*]} -from
    hit_ready {hit_*_ready} -to
    sp_outputs {sp_valid sp_data[*]} -to
    reg_outputs {reg_ack reg_rdata[*]} -to
  }
  record_windows $corners $groups
  report_checks -scenes ss -path_delay max
  report_checks -scenes ff -path_delay min
  exit
}

# Shift models, a corner per scene
if {$step eq "shift"} {
  set corners $::env(HANDOFF_SHIFT_CORNERS)
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $views/spv_slice_shift_$corner.lib
  }

  # Each scan_in bit needs setup and hold against one clock, scan_en both checks, and each
  # scan_out bit a clock-to-output arc. A model that lacks any of them fails the check.
  set missing {}
  foreach corner $corners {
    set library spv_slice_shift_$corner
    set cell [lindex [get_lib_cells $library/spv_slice] 0]
    set clocks {}
    set widths {}
    foreach port [get_lib_pins $library/spv_slice/*] {
      set name [get_name $port]
      if {[get_property $port is_register_clock]} {
        lappend clocks $name
      }
      if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend widths $bus $name
      }
    }
    set roles {}
    set checks {}
    foreach arcs [$cell timing_arc_sets] {
      dict incr roles [$arcs role]
      set from [$arcs from]
      if {$from ne "NULL" && [$from name] in $clocks} {
        dict lappend checks [[$arcs to] name] "[$arcs role] [$from name]"
      }
    }
    record "Liberty $library: area [format %.1f [get_property $cell area]] um2,\
      [llength [$cell timing_arc_sets]] arc sets ($roles), clocks $clocks"

    foreach {group needs label} {
      scan_in {setup hold} "setup and hold"
      scan_en {setup hold} "setup and hold"
      scan_out {{Reg Clk to Q}} "clock to output"
    } {
      if {[dict exists $widths $group]} {
        set bits [dict get $widths $group]
      } else {
        set bits [lmap port [get_lib_pins -quiet $library/spv_slice/$group] {get_name $port}]
      }
      set timed 0
      set against {}
      set count 0
      foreach bit $bits {
        set found [expr {[dict exists $checks $bit] ? [dict get $checks $bit] : {}}]
        incr count [llength $found]
        set complete {}
        foreach clock $clocks {
          if {0 ni [lmap need $needs {expr {"$need $clock" in $found}}]} {
            lappend complete $clock
          }
        }
        if {[llength $complete]} {
          incr timed
          foreach clock $complete {
            dict incr against $clock
          }
        } else {
          lappend missing "$library $bit $label"
        }
      }
      if {![llength $bits]} {
        lappend missing "$library $group port"
      }
      if {[dict exists $widths $group]} {
        set per_clock [join [lmap {clock number} $against {list $clock $number}] {, }]
        record "$library $group: $timed of [llength $bits] bits with $label[expr {$timed ? " ($per_clock)" : ""}],\
          $count arc sets"
      } elseif {$timed} {
        record "$library $group: $label against [join [dict keys $against] {, }], $count arc sets"
      } else {
        record "$library $group: no $label, $count arc sets"
      }
    }

    # Static pins get no arc in shift, only their load
    set static {}
    foreach name $::env(HANDOFF_SHIFT_STATIC) {
      set count 0
      foreach arcs [$cell timing_arc_sets] {
        set from [$arcs from]
        if {[[$arcs to] name] eq $name || ($from ne "NULL" && [$from name] eq $name)} {
          incr count
        }
      }
      set capacitance [get_property [get_lib_pins $library/spv_slice/$name] capacitance]
      lappend static "$name $count arc sets [format %.2f $capacitance] fF"
    }
    record "$library static pins: [join $static {, }]"
  }
  if {[llength $missing]} {
    foreach item $missing {
      record "missing $item"
    }
    error "the shift models lack [llength $missing] scan arcs"
  }

  # One-instance top, ports as the last model has them
  set ports {}
  set connections {}
  foreach port [get_lib_pins $library/spv_slice/*] {
    set name [get_name $port]
    if {[regexp {\[} $name]} {
      continue
    }
    set direction [get_property $port direction]
    if {[dict exists $widths $name]} {
      lappend ports "$direction \[[expr {[llength [dict get $widths $name]] - 1}]:0\] $name"
    } else {
      lappend ports "$direction $name"
    }
    lappend connections ".$name\($name\)"
  }
  set top $views/logs/spv_top_shift.v
  set file [open $top w]
  puts $file "module spv_top ([join $ports {, }]);"
  puts $file "  spv_slice u_slice ([join $connections {, }]); endmodule"
  close $file
  read_verilog $top
  link_design spv_top
  record "top: [llength [get_cells *]] instance of [get_property [get_cells u_slice] ref_name], [llength [get_ports *]] ports"

  # Tester clocks with no budget outside the block
  # The tester runs both clocks from one timebase, so they stay synchronous, as in the shift SDC.
  create_clock -name core_clk -period 5000 [get_ports core_clk]
  create_clock -name reg_clk -period 5000 [get_ports reg_clk]
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock core_clk [get_ports {scan_en scan_in[*]}]
  set_output_delay 0 -clock core_clk [get_ports {scan_out[*]}]
  record "clocks [lmap clock [all_clocks] {format {%s %.3f ns} [get_name $clock] [expr {[get_property $clock period] / 1000.0}]}]"

  # Window at the scan pins against the clock edge at the clock pin
  set groups {
    scan_in {scan_in[*]} -from
    scan_en {scan_en} -from
    scan_out {scan_out[*]} -to
  }
  record_windows $corners $groups
  report_checks -scenes [lindex $corners 0] -path_delay max -from [get_ports {scan_en scan_in[*]}]
  report_checks -scenes [lindex $corners end] -path_delay min -to [get_ports {scan_out[*]}]
  exit
}

# GDS in KLayout
if {$step eq "gds"} {
  set reader {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tops = layout.top_cells()
box = tops[0].dbbox()
layers = [index for index in layout.layer_indexes() if not tops[0].bbox_per_layer(index).empty()]
empty = sorted({cell.name for cell in layout.each_cell() if cell.is_empty()})
print(f"readback gds: top cell {', '.join(cell.name for cell in tops)}, box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
print(f"readback gds: {len(layers)} layers with shapes of {len(layout.layer_indexes())}, {layout.cells()} cells")
print(f"readback gds: empty cells {' '.join(empty)}")
}
  puts [exec $::env(PYTHON_EXE) - $views/spv_slice.gds << $reader 2>@1]
  exit
}

# Netlist, parasitics and one mode's constraints
if {$step eq "timing"} {
  set mode $::env(READBACK_MODE)
  foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2\[0-2\]*]] {
      read_liberty $lib
    }
  }
  foreach lib $::env(HANDOFF_MACRO_LIBS) {
    read_liberty $lib
  }
  read_verilog $views/spv_slice.v
  link_design spv_slice
  set macros [get_cells -filter "ref_name =~ fakeram*"]
  record "$mode netlist [llength [get_cells *]] instances, [llength $macros] macros, [llength [get_ports *]] ports"
  read_spef $views/spv_slice.spef
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  foreach line [split $text \n] {
    if {[regexp {^\s+\S+/(\S+)$} $line -> pin]} {
      dict incr unannotated $pin
    }
  }
  record "$mode parasitics: [lindex [split [string trim $text] \n] 0] (by pin: [join $unannotated])"
  read_sdc $views/spv_slice_$mode.sdc
  record "$mode clocks [lmap clock [all_clocks] {format {%s %.3f ns} [get_name $clock] [expr {[get_property $clock period] / 1000.0}]}]"
  report_clock_properties
  record_setup_check $mode
  foreach delay {max min} {
    set failing [sta::endpoint_violation_count $delay]
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    record "$mode $delay worst slack [format %.1f [get_property $path slack]] ps at [get_full_name [get_property $path endpoint]],\
      $failing endpoints below zero"
  }
  report_tns
  report_checks -path_delay max -sort_by_slack -group_path_count 1
  report_checks -path_delay min -sort_by_slack -group_path_count 1
  exit
}

# Layout as DEF or as the place-and-route tool's database
if {$step eq "def"} {
  foreach macro {fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_def $views/spv_slice.def
} elseif {$step eq "database"} {
  read_db $views/spv_slice.odb
} else {
  error "unknown read-back step $step"
}
set block [ord::get_db_block]
set die [$block getDieArea]
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
record "[$block getName], die [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] um,\
  [llength [$block getInsts]] instances ($macros macros), [llength [$block getNets]] nets, [llength [$block getBTerms]] pins"
