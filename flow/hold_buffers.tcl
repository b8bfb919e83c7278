# Hold buffers of a routed layout and the hold checks that they serve, at one corner alone
# HOLD_ODB is the layout, HOLD_SPEF its extraction and HOLD_DIR the folder for the tables.
# HOLD_CORNER is FF, the flow's fast corner, unless it names SS.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "FF"}]
foreach vt {LVT RVT SLVT} {
  foreach library [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                     SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
  }
}
read_liberty build/views/fakeram_256x64.lib
read_liberty build/views/fakeram7_128x64.lib
read_db $::env(HOLD_ODB)

# The flow's view of the constraints: scan_en free, the tree built
set ::env(FLOW_SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(HOLD_SPEF)

set block [ord::get_db_block]
set out_dir $::env(HOLD_DIR)
set pattern {^hold\d+$}

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_hold {inst} {
  global pattern
  regexp $pattern [$inst getName]
}

# Chains
# A chain starts at a hold buffer driven by anything else and takes every hold buffer below it.
# Its sinks are the other pins and ports on the chain's nets.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[is_hold $inst]} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      utl::error FLW 980 "[$inst getName] is a [[$inst getMaster] getName], not a buffer."
    }
    lappend hold_buffers $inst
  }
}
if {[llength $hold_buffers] == 0} {
  utl::error FLW 981 "No hold buffers in $::env(HOLD_ODB)."
}

set roots {}
foreach inst $hold_buffers {
  set root 1
  foreach term [[[$inst findITerm A] getNet] getITerms] {
    if {[$term isOutputSignal] && [is_hold [$term getInst]]} {
      set root 0
    }
  }
  if {$root} {
    lappend roots $inst
  }
}

set chain_file [open $out_dir/chains.tsv w]
puts $chain_file "root\tbuffers\tmasters\tsinks\tworst_endpoint"
set endpoints {}
set chained 0
foreach root $roots {
  set members {}
  set sinks {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    lappend members $inst
    set net [[$inst findITerm Y] getNet]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      if {[is_hold [$term getInst]]} {
        lappend queue [$term getInst]
      } else {
        lappend sinks [get_full_name [sta_pin $term]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend sinks [$bterm getName]
    }
  }
  incr chained [llength $members]
  set masters [lmap inst $members {string map {_ASAP7_75t_R "" _ASAP7_75t_L "" _ASAP7_75t_SL ""} [[$inst getMaster] getName]}]

  # The endpoint that the chain serves is the worst hold end behind it.
  set path [find_timing_paths -path_delay min -through [sta_pin [$root findITerm A]] \
              -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path] == 0} {
    set endpoint "-"
  } else {
    set endpoint_pin [get_property $path endpoint]
    set endpoint [get_full_name $endpoint_pin]
    dict set endpoints $endpoint $endpoint_pin
  }
  puts $chain_file "[$root getName]\t[llength $members]\t[join $masters ,]\t[join $sinks { }]\t$endpoint"
}
close $chain_file
if {$chained != [llength $hold_buffers]} {
  utl::error FLW 982 "$chained of [llength $hold_buffers] hold buffers lie on a chain."
}
utl::info FLW 983 "[llength $hold_buffers] hold buffers in [llength $roots] chains, serving [dict size $endpoints] endpoints."

# Hold checks of those endpoints
proc write_checks {file} {
  global endpoints
  report_checks -path_delay min -to [dict values $endpoints] -group_path_count 1000000 \
    -endpoint_path_count 1 -format json > $file
}

write_checks $out_dir/checks_routed.json

# Placement estimates before and after, so that both sides see the same wires
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
write_checks $out_dir/checks_buffered.json

# Removal
# A buffer next to a dont_touch cell or net stays, since remove_buffers refuses it. With no names
# remove_buffers strips every buffer, the clock tree's too, so an empty list stops here.
set names {}
set kept {}
foreach inst $hold_buffers {
  set held 0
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
  if {$held} {
    lappend kept [$inst getName]
  } else {
    lappend names [$inst getName]
  }
}
if {[llength $names] == 0} {
  utl::error FLW 984 "No hold buffers to remove."
}
utl::info FLW 986 "[llength $kept] hold buffers stay beside dont_touch cells or nets: [join $kept { }]"
remove_buffers [get_cells $names]
set left 0
foreach inst [$block getInsts] {
  incr left [is_hold $inst]
}
if {$left != [llength $kept]} {
  utl::error FLW 985 "$left hold buffers are still there after remove_buffers, [llength $kept] expected."
}
estimate_parasitics -placement
write_checks $out_dir/checks_unbuffered.json
