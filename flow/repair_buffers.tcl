# Repair buffers of a routed layout: the net that each buffers and the worst setup path through it
# REPAIR_ODB is the layout, REPAIR_SPEF its extraction and REPAIR_TABLE the table to write.
set read_slow_liberty 1
source flow/layout_views.tcl
read_db $::env(REPAIR_ODB)
set ::env(FLOW_SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(REPAIR_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The names that the repairs give, as in scripts/cell_areas.py
proc is_repair {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(rebuffer|split|wire|max_length|load_slew|input|output)\d+$} $name]} {
    return [regexp {^(BUF|INV|CKINVDC)x} $master]
  }
  expr {[regexp {^remap\d+$} $name] && [string match BUF* $master]}
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return "NULL"
}

# Trees
# A tree is the net above the first repair buffer and every repair buffer below it; its loads
# are the other pins and ports that it reaches.
set trees {}
foreach inst [$block getInsts] {
  if {![is_repair $inst]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repair [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict lappend trees [$net getId] $inst
}

set out [open $::env(REPAIR_TABLE) w]
puts $out "buffer\tmaster\troot\troot_net\ttree_buffers\tloads\tspan_um\tslack_ps\tstart\tend"
dict for {id members} $trees {
  set root_net [odb::dbNet_getNet $block $id]
  set driver [driver_of $root_net]
  if {$driver ne "NULL"} {
    set root "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set box [[$driver getInst] getBBox]
    set xs [list [$box xCenter]]
    set ys [list [$box yCenter]]
  } else {
    set root "port:[[lindex [$root_net getBTerms] 0] getName]"
    set xs {}
    set ys {}
  }

  set loads 0
  set buffers {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[is_repair $inst]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        incr loads
        set box [$inst getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
  }
  set span 0.0
  if {[llength $xs] > 1} {
    set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                     + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
  }

  foreach inst $members {
    set pin [get_pins "[$inst getName]/Y"]
    set path [find_timing_paths -path_delay max -through $pin -group_path_count 1 -endpoint_path_count 1]
    if {[llength $path] == 0} {
      set timing "-\t-\t-"
    } else {
      set path [lindex [lsort -real -index 0 [lmap item $path {list [get_property $item slack] $item}]] 0 1]
      set timing [format "%.1f\t%s\t%s" [get_property $path slack] \
                    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    puts $out "[$inst getName]\t[[$inst getMaster] getName]\t$root\t[$root_net getName]\t[llength $buffers]\t$loads\t[format %.1f $span]\t$timing"
  }
}
close $out
utl::info FLW 987 "[dict size $trees] repair buffer trees written to $::env(REPAIR_TABLE)."
