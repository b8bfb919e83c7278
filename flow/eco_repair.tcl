# Timing repair of a metal-only ECO with free spare cells, sourced by flow/eco_spares.tcl once the
# patch is routed. Each round extracts the routed layout, times it at both corners, and lists the
# loaded nets that setup paths under the margin cross and the nets that the ECO touched with a slew
# over the trigger. Nets with a slew miss come first, then the paths from the worst. For each net
# it tries a free spare wired as a buffer (repair_forms) near the driver, in front of one set of
# sinks: those with slack to spare, which then leave a critical net; those far from the driver,
# whose long wire the buffer then drives in place of a weak cell; or the one far branch that
# reaches farthest, for a net that fans out several ways. Then each cell of the patch on a path
# still under the margin may move to another spare of its form nearer its nets, swapping with the
# cell of the patch on it if any. Each try is routed and extracted at once, and kept only if the
# cost (repair_cost) falls by the gain asked without hold getting worse; otherwise it is undone.
# No cell is added, removed, resized or moved: a buffer or a moved cell is a spare that keeps its
# place, and only metal changes.
#
# Settings, from the environment:
#   ECO_RCX_RULES        extraction rules of the kit
#   ECO_REPAIR_ROUNDS    rounds at most (0 leaves the routed patch as it is)
#   ECO_REPAIR_SLACK     setup slack in ps below which a path is repaired: the margin
#   ECO_REPAIR_SLEW      slew in ps above which a net is repaired
#   ECO_REPAIR_SLEW_LIMIT  slew in ps that the repair holds the touched nets' pins to
#   ECO_REPAIR_GAIN      fall of the cost (ps) that a try must give to be kept, since spares near
#                        the busy places are few
#   ECO_REPAIR_NEAR      radius in um around the driver inside which sinks count as near
#   ECO_REPAIR_REACH     distance in um from the driver within which a buffer is taken
#   ECO_REPAIR_TRIES     tries a round at most
#   ECO_HOLD_MARGIN      hold slack in ps that the ends under it are raised to with a spare as a
#                        delay in front of the end, where setup allows (0 leaves hold alone)
#   ECO_HOLD_REACH       distance in um from the end's driver within which a hold buffer is taken
#   ECO_HOLD_ENDS        end pins (glob patterns) raised to the hold margin though the patch does not
#                        touch their paths

set repair_rounds [expr {[info exists ::env(ECO_REPAIR_ROUNDS)] ? $::env(ECO_REPAIR_ROUNDS) : 0}]
set repair_slack [expr {[info exists ::env(ECO_REPAIR_SLACK)] ? double($::env(ECO_REPAIR_SLACK)) : 0.0}]
set repair_slew [expr {[info exists ::env(ECO_REPAIR_SLEW)] ? double($::env(ECO_REPAIR_SLEW)) : 260.0}]
set repair_gain [expr {[info exists ::env(ECO_REPAIR_GAIN)] ? double($::env(ECO_REPAIR_GAIN)) : 5.0}]
set repair_slew_limit [expr {[info exists ::env(ECO_REPAIR_SLEW_LIMIT)] ? double($::env(ECO_REPAIR_SLEW_LIMIT)) : 300.0}]
set repair_near [expr {[info exists ::env(ECO_REPAIR_NEAR)] ? double($::env(ECO_REPAIR_NEAR)) : 10.0}]
set repair_reach [expr {[info exists ::env(ECO_REPAIR_REACH)] ? double($::env(ECO_REPAIR_REACH)) : 15.0}]
set repair_tries [expr {[info exists ::env(ECO_REPAIR_TRIES)] ? $::env(ECO_REPAIR_TRIES) : 60}]
set repair_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? double($::env(ECO_HOLD_MARGIN)) : 0.0}]
set repair_hold_reach [expr {[info exists ::env(ECO_HOLD_REACH)] ? double($::env(ECO_HOLD_REACH)) : $repair_reach}]
set repair_hold_ends [expr {[info exists ::env(ECO_HOLD_ENDS)] ? $::env(ECO_HOLD_ENDS) : {}}]
set repair_accept repair_better
# Spare forms that serve as a buffer: the inputs joined to the signal, the others left on the
# group's tie cell (low). The x2 forms drive a long wire; the x1 forms only take a tap off a net.
set repair_forms {
  BUFx4f_ASAP7_75t_R {A}
  AND2x2_ASAP7_75t_R {A B}
  AO22x1_ASAP7_75t_R {A1 A2}
  OA211x2_ASAP7_75t_R {A1 A2 B C}
  OR2x2_ASAP7_75t_R {A}
  AO21x1_ASAP7_75t_R {A1 A2}
  AO32x1_ASAP7_75t_R {A1 A2 A3}
  AO221x1_ASAP7_75t_R {A1 A2}
}
set repair_strong {BUFx4f_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R OA211x2_ASAP7_75t_R}
set repair_dbu [$block getDbUnitsPerMicron]
set repair_buffers {}
set repair_serial 0
set repair_log [open $::env(ECO_OUT)/repair.log w]

proc repair_note {text} {
  puts $::repair_log $text
  utl::info ECO 40 $text
}

# Extraction with the kit's rules, read back for timing, and what it gives: worst setup slack, the sum of the setup
# slack below the margin over the endpoints under it, worst hold slack, and the pins of the nets
# that the ECO touched with a slew over the stage's own limit, with the worst slew (ps)
proc repair_time {} {
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $::env(ECO_OUT)/repair.spef
  read_spef $::env(ECO_OUT)/repair.spef
  set short 0.0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $::repair_slack] {
    set short [expr {$short + $::repair_slack - [get_property $path_end slack]}]
  }
  set slews 0
  set worst 0.0
  foreach name [dict keys $::touched_nets] {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {$slew eq ""} {
        continue
      }
      if {$slew > $::repair_slew_limit} {
        incr slews
      }
      set worst [expr {max($worst, $slew)}]
    }
  }
  return [dict create setup [worst_slack -max] short $short hold [worst_slack -min] slews $slews slew $worst]
}

# One figure to lower: the worst setup slack under the margin weighs twenty times, the slack under
# it summed over endpoints once, each slew miss fifty ps and the worst slew over the limit five times
proc repair_cost {timing} {
  set setup [dict get $timing setup]
  set slew [dict get $timing slew]
  return [expr {20.0 * max(0.0, $::repair_slack - $setup) + [dict get $timing short] \
    + 50.0 * [dict get $timing slews] + 5.0 * max(0.0, $slew - $::repair_slew_limit)}]
}

proc repair_figures {timing} {
  return [format "setup %.1f ps (%.1f ps under the margin in all), hold %.1f ps, %d slews over %.0f ps (worst %.1f)" \
    [dict get $timing setup] [dict get $timing short] [dict get $timing hold] [dict get $timing slews] \
    $::repair_slew_limit [dict get $timing slew]]
}

proc repair_center {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
}

proc repair_distance {a b} {
  # half-sums of corners, so divide by two for the centres
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / 2.0 / $::repair_dbu}]
}

# Free spares of the buffer forms, with their centres
proc repair_free_spares {} {
  set free {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || ![dict exists $::repair_forms [[$inst getMaster] getName]]} {
      continue
    }
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set open 0
      }
    }
    if {$open} {
      dict set free $name [repair_center $inst]
    }
  }
  return $free
}

proc repair_weak {master} {
  return [regexp {x(1|p[0-9]+)(f)?_ASAP7} $master]
}

proc repair_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc repair_pin_slack {iterm} {
  set pin [get_pins -quiet [repair_pin_name $iterm]]
  if {$pin eq ""} {
    return 1e9
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return $slack
}

# A net that may take a buffer: a signal net with one driving cell pin, no port, no clock pin
proc repair_candidate {net} {
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set sig [$net getSigType]
  if {$sig ne "SIGNAL"} {
    return 0
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      incr drivers
      if {[string match *ICG* [$master getName]] || [string match clk* [[$iterm getInst] getName]]} {
        return 0
      }
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GCLK}} {
      return 0
    }
  }
  return [expr {$drivers == 1}]
}

# The nets to repair this round, each with the worst slack of the failing paths through it (1e9
# for a slew miss alone): those of failing setup paths whose driver is loaded, and those of the
# patch with a slew miss. The sinks on those paths are kept in repair_critical.
proc repair_targets {} {
  set targets [dict create]
  set ::repair_critical [dict create]
  set ::repair_path_nets [dict create]
  set ::repair_path_cells [dict create]
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::repair_slack]
  foreach path_end $paths {
    set slack [get_property $path_end slack]
    set points [get_property $path_end points]
    set critical {}
    foreach point $points {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "input"} {
        lappend critical [get_full_name $pin]
      }
    }
    foreach point $points {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set net_name [get_full_name [get_nets -of_objects $pin]]
      dict set ::repair_path_nets $net_name 1
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[string match spare_* $cell] && (![dict exists $::repair_path_cells $cell] \
          || [dict get $::repair_path_cells $cell] > $slack)} {
        dict set ::repair_path_cells $cell $slack
      }
      set net [$::block findNet $net_name]
      if {![repair_candidate $net]} {
        continue
      }
      set slew [get_property $pin slew_max]
      set cap [get_property [get_nets $net_name] capacitance]
      if {$slew < 120.0 && $cap < 6.0} {
        continue
      }
      if {![dict exists $targets $net_name] || [dict get $targets $net_name] > $slack} {
        dict set targets $net_name $slack
      }
      dict lappend ::repair_critical $net_name {*}$critical
    }
  }
  # slew misses on the nets that the ECO touched
  foreach net_name [dict keys $::touched_nets] {
    set net [$::block findNet $net_name]
    if {![repair_candidate $net]} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [repair_pin_name $iterm]]
      if {$pin ne ""} {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
    }
    if {$worst > $::repair_slew && ![dict exists $targets $net_name]} {
      dict set targets $net_name 1e9
    }
  }
  return $targets
}

# The sinks to move behind a buffer: "spare" takes those with slack to spare, "far" those far
# from the driver that are not on a failing path through it, or all far ones if one of them is,
# and "farthest" the far branch that reaches farthest
proc repair_sinks {net_name slack critical kind} {
  set net [$::block findNet $net_name]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  set origin [repair_center [$driver getInst]]
  set spare {}
  set far {}
  set far_critical 0
  foreach iterm $sinks {
    set name [repair_pin_name $iterm]
    if {[repair_distance $origin [repair_center [$iterm getInst]]] > $::repair_near} {
      lappend far $iterm
      if {$name in $critical} {
        set far_critical 1
      }
    }
    if {$name ni $critical && [repair_pin_slack $iterm] > max($slack, 0.0) + 80.0} {
      lappend spare $iterm
    }
  }
  if {$kind eq "spare"} {
    set moved $spare
  } elseif {$kind eq "farthest"} {
    # the farthest sink and those within the near radius of it: one branch of a net that
    # fans out in several directions
    set moved {}
    set reach -1.0
    set farthest ""
    foreach iterm $far {
      set distance [repair_distance $origin [repair_center [$iterm getInst]]]
      if {$distance > $reach} {
        set reach $distance
        set farthest [repair_center [$iterm getInst]]
      }
    }
    foreach iterm $far {
      if {[repair_distance $farthest [repair_center [$iterm getInst]]] <= $::repair_near} {
        lappend moved $iterm
      }
    }
    if {[llength $moved] == [llength $far]} {
      # a single branch, which the "far" kind tries
      return {}
    }
  } elseif {$far_critical || $slack > 1e8} {
    set moved $far
  } else {
    set moved [lmap iterm $far {expr {[repair_pin_name $iterm] in $critical ? [continue] : $iterm}}]
  }
  if {[llength $moved] == [llength $sinks] && [llength $sinks] > 0 && $kind eq "spare"} {
    # all of them: a plain repeater, which the "far" kind already tries
    return {}
  }
  return [list $driver $moved [llength $sinks]]
}

# The free buffer cheapest between the driver and the moved sinks' centre, within reach of the
# driver
proc repair_pick {driver moved free kind} {
  set origin [repair_center [$driver getInst]]
  set sx 0.0
  set sy 0.0
  foreach iterm $moved {
    lassign [repair_center [$iterm getInst]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set target [list [expr {$sx / [llength $moved]}] [expr {$sy / [llength $moved]}]]
  set weight [expr {[repair_weak [[[$driver getInst] getMaster] getName]] ? 2.0 : 1.0}]
  # an x2 form first, then any
  set sets [list $::repair_strong [dict keys $::repair_forms]]
  foreach forms $sets {
    set best ""
    set best_cost 1e18
    dict for {name center} $free {
      if {[[[$::block findInst $name] getMaster] getName] ni $forms} {
        continue
      }
      set reach [repair_distance $origin $center]
      if {$reach > $::repair_reach} {
        continue
      }
      set cost [expr {$weight * $reach + [repair_distance $center $target]}]
      if {$cost < $best_cost - 1e-9} {
        set best_cost $cost
        set best $name
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

proc repair_route {nets} {
  foreach name $nets {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 0
}

proc repair_dont_touch {} {
  foreach object $::held_dont_touch {
    $object setDoNotTouch 1
  }
}

# A try is kept if the cost falls by more than the gain asked and hold stays at its figure or 2 ps
proc repair_better {before after} {
  set hold_floor [expr {min([dict get $before hold], 2.0)}]
  return [expr {[repair_cost $before] - [repair_cost $after] > $::repair_gain && [dict get $after hold] >= $hold_floor - 1e-6}]
}

# Put the moved sinks behind the spare, route, time; keep it if the cost falls and hold holds
proc repair_try {net_name moved driver spare_name timing} {
  set net [$::block findNet $net_name]
  set buffer [$::block findInst $spare_name]
  set master [[$buffer getMaster] getName]
  set ties {}
  foreach pin [dict get $::repair_forms $master] {
    set iterm [$buffer findITerm $pin]
    lappend ties $pin [$iterm getNet]
  }
  set tie_names [lmap {pin tie} $ties {expr {$tie eq "NULL" ? [continue] : [$tie getName]}}]
  set pins [lmap iterm $moved {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  set out_name "${::eco_name}_rb$::repair_serial"
  incr ::repair_serial

  global_route -start_incremental
  take_spare $spare_name
  set out [odb::dbNet_create $::block $out_name]
  foreach pin [dict get $::repair_forms $master] {
    attach $buffer $pin $net
  }
  attach $buffer Y $out
  foreach pin $pins {
    attach [find_inst [lindex $pin 0]] [lindex $pin 1] $out
  }
  repair_dont_touch
  repair_route [list $net_name $out_name {*}$tie_names]
  set after [repair_time]
  set text [format "net %s: %d sinks behind %s %s, %.1f um from the driver" $net_name [llength $pins] \
    $master $spare_name [repair_distance [repair_center [$driver getInst]] [repair_center $buffer]]]
  if {[$::repair_accept $timing $after]} {
    lappend ::repair_buffers $spare_name
    repair_note "$text: kept, [repair_figures $after]"
    return $after
  }
  # undo: the sinks back on the net, the spare's inputs back on its tie, its output open
  global_route -start_incremental
  foreach pin $pins {
    attach [find_inst [lindex $pin 0]] [lindex $pin 1] $net
  }
  foreach {pin tie} $ties {
    if {$tie ne "NULL"} {
      attach $buffer $pin $tie
    }
  }
  [$buffer findITerm Y] disconnect
  odb::dbNet_destroy $out
  dict unset ::touched_nets $out_name
  set ::used_spares [lsearch -all -inline -not -exact $::used_spares $spare_name]
  repair_dont_touch
  repair_route [list $net_name {*}$tie_names]
  set back [repair_time]
  repair_note "$text: undone ([repair_figures $after]), back to [repair_figures $back]"
  return $back
}


# A cell of the patch on a failing path moves to a free spare of its own form nearer its nets: its
# pins' nets go over to that spare, and its inputs go back to its group's tie cell. Flops stay,
# since each hangs on a chosen clock leaf.
proc repair_tie {name} {
  return [$::block findNet "[regsub {_[0-9]+$} $name {}]_low"]
}

proc repair_free_of {master} {
  set free {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [[$inst getMaster] getName] ne $master} {
      continue
    }
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set open 0
      }
    }
    if {$open} {
      dict set free $name [repair_center $inst]
    }
  }
  return $free
}

# The signal pins of a cell of the patch, with their nets, leaving out those on its tie
proc repair_pins {inst} {
  set tie [repair_tie [$inst getName]]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ($tie ne "NULL" && [$net getName] eq [$tie getName])} {
      continue
    }
    lappend pins [[$iterm getMTerm] getName] $net
  }
  return $pins
}

# Half-perimeter of a net's pins (um), its pins on one cell standing at a given point
proc repair_hpwl {net skip point} {
  lassign $point x0 y0
  set x1 $x0
  set y1 $y0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] eq $skip} {
      continue
    }
    lassign [repair_center [$iterm getInst]] x y
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  return [expr {(($x1 - $x0) + ($y1 - $y0)) / 2.0 / $::repair_dbu}]
}

proc repair_place_cost {inst pins point} {
  set cost 0.0
  foreach {pin net} $pins {
    set weight [expr {[dict exists $::repair_path_nets [$net getName]] ? 4.0 : 1.0}]
    set cost [expr {$cost + $weight * [repair_hpwl $net [$inst getName] $point]}]
  }
  return $cost
}

# The spare of the same form, free or holding another cell of the patch that then swaps places,
# where the nets of the cells, those on failing paths four times over, are shortest, if that saves
# at least 5 um
proc repair_relocation {inst} {
  set pins [repair_pins $inst]
  set here [repair_center $inst]
  set now [repair_place_cost $inst $pins $here]
  set master [[$inst getMaster] getName]
  set best ""
  set best_gain 5.0
  foreach other [$::block getInsts] {
    set name [$other getName]
    if {![string match spare_* $name] || [[$other getMaster] getName] ne $master || $name eq [$inst getName]} {
      continue
    }
    set there [repair_center $other]
    set gain [expr {$now - [repair_place_cost $inst $pins $there]}]
    if {$name in $::used_spares} {
      if {[dict exists $::repair_path_cells $name]} {
        continue
      }
      set other_pins [repair_pins $other]
      set gain [expr {$gain + [repair_place_cost $other $other_pins $there] \
        - [repair_place_cost $other $other_pins $here]}]
    }
    if {$gain > $best_gain + 1e-9} {
      set best_gain $gain
      set best $name
    }
  }
  return [list $best $best_gain]
}

# Detach a cell of the patch: its inputs back on its group's tie, its output open; gives its pins
proc repair_detach {inst} {
  set pins [repair_pins $inst]
  set tie [repair_tie [$inst getName]]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal]} {
      release_dont_touch $inst
      release_dont_touch $net
      $iterm disconnect
      touch $net
    } else {
      attach $inst $pin $tie
    }
  }
  return $pins
}

# Move a cell of the patch onto another spare of its form, swapping with the cell on it if any
proc repair_move {from to} {
  set source [find_inst $from]
  set target [find_inst $to]
  set swap [expr {$to in $::used_spares}]
  set source_pins [repair_detach $source]
  set target_pins [expr {$swap ? [repair_detach $target] : {}}]
  set nets {}
  foreach {pin net} $source_pins {
    attach $target $pin $net
    lappend nets [$net getName]
  }
  foreach {pin net} $target_pins {
    attach $source $pin $net
    lappend nets [$net getName]
  }
  if {!$swap} {
    set ::used_spares [lsearch -all -inline -not -exact $::used_spares $from]
    lappend ::used_spares $to
  }
  foreach name [list $from $to] {
    set tie [repair_tie $name]
    if {$tie ne "NULL"} {
      lappend nets [$tie getName]
    }
  }
  return $nets
}

proc repair_try_move {from to timing} {
  set ::repair_swapped [dict create]
  if {$to in $::used_spares} {
    dict set ::repair_swapped $to 1
  }
  global_route -start_incremental
  set nets [repair_move $from $to]
  repair_dont_touch
  repair_route $nets
  set after [repair_time]
  set text [format "cell %s (%s) to %s%s, %.1f um away" $from [[[find_inst $from] getMaster] getName] $to \
    [expr {[dict exists $::repair_swapped $to] ? ", swapped" : ""}] \
    [repair_distance [repair_center [find_inst $from]] [repair_center [find_inst $to]]]]
  if {[repair_better $timing $after]} {
    dict set ::repair_moved $to $from
    repair_note "$text: kept, [repair_figures $after]"
    return $after
  }
  global_route -start_incremental
  set nets [repair_move $to $from]
  repair_dont_touch
  repair_route $nets
  set back [repair_time]
  repair_note "$text: undone ([repair_figures $after]), back to [repair_figures $back]"
  return $back
}

set repair_moved [dict create]
set repair_timing [repair_time]
repair_note "routed patch: [repair_figures $repair_timing] at the stage's extraction"
set repair_tried [dict create]
for {set round 1} {$round <= $repair_rounds} {incr round} {
  set targets [repair_targets]
  if {[dict size $targets] == 0} {
    repair_note "round $round: no path under [format %.1f $repair_slack] ps and no slew over [format %.1f $repair_slew] ps"
    break
  }
  # slew misses first, since only a buffer mends them, then the paths from the worst
  set order [lsort -real -index 1 [lmap net_name [dict keys $targets] {list $net_name [dict get $targets $net_name]}]]
  set order [concat [lsearch -all -inline -real -index 1 $order 1e9] [lsearch -all -inline -not -real -index 1 $order 1e9]]
  set kept [llength $repair_buffers]
  set tries 0
  foreach entry $order {
    lassign $entry net_name slack
    set critical [expr {[dict exists $repair_critical $net_name] ? [dict get $repair_critical $net_name] : {}}]
    foreach kind {spare far farthest} {
      if {$tries >= $repair_tries} {
        break
      }
      set found [repair_sinks $net_name $slack $critical $kind]
      if {[llength $found] == 0} {
        continue
      }
      lassign $found driver moved count
      if {[llength $moved] == 0} {
        continue
      }
      set key "$net_name [lsort [lmap iterm $moved {repair_pin_name $iterm}]]"
      if {[dict exists $repair_tried $key]} {
        continue
      }
      dict set repair_tried $key 1
      set spare_name [repair_pick $driver $moved [repair_free_spares] $kind]
      if {$spare_name eq ""} {
        repair_note "net $net_name: no free spare buffer within [format %.1f $repair_reach] um of its driver"
        break
      }
      incr tries
      set before [repair_cost $repair_timing]
      set repair_timing [repair_try $net_name $moved $driver $spare_name $repair_timing]
      if {[repair_cost $repair_timing] < $before - 1.0} {
        break
      }
    }
  }
  set added [expr {[llength $repair_buffers] - $kept}]
  # cells of the patch on the paths that still fail, worst first
  set moves [dict size $repair_moved]
  set targets_after [repair_targets]
  set cells [lsort -real -index 1 [lmap cell [dict keys $repair_path_cells] {list $cell [dict get $repair_path_cells $cell]}]]
  foreach entry $cells {
    lassign $entry cell slack
    set inst [find_inst $cell]
    if {$tries >= $repair_tries || [regexp {^S?DF} [[$inst getMaster] getName]] || $cell ni $used_spares} {
      continue
    }
    lassign [repair_relocation $inst] to gain
    if {$to eq "" || [dict exists $repair_tried "move $cell $to"]} {
      continue
    }
    dict set repair_tried "move $cell $to" 1
    incr tries
    set repair_timing [repair_try_move $cell $to $repair_timing]
  }
  set moved [expr {[dict size $repair_moved] - $moves}]
  repair_note "round $round: [dict size $targets] nets, $tries tries, $added buffers and $moved moves kept; [repair_figures $repair_timing]"
  if {$added == 0 && $moved == 0} {
    break
  }
}
# Hold: a free spare wired as a buffer in front of each end under the hold margin whose path
# crosses the patch (or is named in ECO_HOLD_ENDS), kept if the end's hold slack rises while the
# end's own setup slack stays at or above the margin (or its figure, if lower), the design's worst
# setup loses at most 2 ps, the rerouting's noise, and no slew miss is added. A second buffer goes in front of the first while the end is still short.
proc repair_hold_slack {name} {
  set slack [get_property [get_pins $name] slack_min]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}

proc repair_setup_slack {name} {
  set slack [get_property [get_pins $name] slack_max]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}

proc repair_hold_better {before after} {
  set ::repair_hold_tried [list [repair_hold_slack $::repair_hold_end] [repair_setup_slack $::repair_hold_end]]
  return [expr {[repair_hold_slack $::repair_hold_end] > $::repair_hold_before + 1.0 \
    && [repair_setup_slack $::repair_hold_end] >= min($::repair_hold_setup, $::repair_slack) - 1e-6 \
    && [dict get $after setup] >= [dict get $before setup] - 2.0 \
    && [dict get $after slews] <= [dict get $before slews]}]
}

# A hold path that the patch touched: one of its nets was routed again or one of its cells is a
# spare that the ECO took
proc repair_hold_touched {path_end} {
  foreach pattern $::repair_hold_ends {
    if {[string match $pattern [get_full_name [get_property $path_end endpoint]]]} {
      return 1
    }
  }
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
      return 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [dict exists $::touched_nets [get_full_name $net]]} {
      return 1
    }
  }
  return 0
}

set repair_hold_kept 0
if {$repair_hold_margin > 0.0} {
  foreach path_end [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1 \
      -slack_max $repair_hold_margin] {
    set repair_hold_end [get_full_name [get_property $path_end endpoint]]
    if {![repair_hold_touched $path_end]} {
      continue
    }
    regexp {^(.*)/([^/]+)$} $repair_hold_end -> end_inst end_pin
    for {set step 0} {$step < 3} {incr step} {
      set repair_hold_before [repair_hold_slack $repair_hold_end]
      set repair_hold_setup [repair_setup_slack $repair_hold_end]
      if {$repair_hold_before >= $repair_hold_margin} {
        break
      }
      set iterm [[find_inst $end_inst] findITerm $end_pin]
      set net [$iterm getNet]
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq "" || ![repair_candidate $net]} {
        repair_note "hold end $repair_hold_end: its net takes no buffer"
        break
      }
      set reach $repair_reach
      set repair_reach $repair_hold_reach
      set spare_name [repair_pick $driver [list $iterm] [repair_free_spares] hold]
      set repair_reach $reach
      if {$spare_name eq ""} {
        repair_note "hold end $repair_hold_end: no free spare buffer within [format %.1f $repair_hold_reach] um"
        break
      }
      set kept [llength $repair_buffers]
      set repair_accept repair_hold_better
      set repair_timing [repair_try [$net getName] [list $iterm] $driver $spare_name $repair_timing]
      set repair_accept repair_better
      repair_note [format "hold end %s: hold %.1f ps and setup %.1f ps before, %.1f and %.1f ps with the buffer, %.1f ps kept" \
        $repair_hold_end $repair_hold_before $repair_hold_setup {*}$repair_hold_tried [repair_hold_slack $repair_hold_end]]
      if {[llength $repair_buffers] == $kept} {
        break
      }
      incr repair_hold_kept
    }
  }
}

repair_note "repair: [llength $repair_buffers] spare buffers ($repair_hold_kept for hold), [dict size $repair_moved] cells moved to other spares; [repair_figures $repair_timing]"
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -slack_max 20 \
  -fields {fanout cap slew} -format full > $::env(ECO_OUT)/repair_paths.rpt
report_check_types -max_slew -violators >> $::env(ECO_OUT)/repair_paths.rpt
close $repair_log
file delete $::env(ECO_OUT)/repair.spef
