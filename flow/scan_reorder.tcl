# Scan chains ordered again by clock leaf, after the tree
# The stitch runs before the tree, so neighbours in a chain mostly sit on different leaves and
# gates, and each SI check then sees the skew between two branches. Each chain keeps its flops
# and both ends. The reg_clk flops and the lockup latch at the head of their chain stay as they are.
set block [ord::get_db_block]

# Chains as they stand
# A chain is traced from its scan_in buffer through buffers and inverter pairs, since the
# repairs may have buffered any of its nets.
proc scan_next {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {(($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])
           || ($pin eq "A" && [string match scan_out_gate_* [$inst getName]])) && !$inverted} {
        lappend found $term
      } elseif {[regexp {^(BUF|INV|CKINVDC)x} $master -> type] && ![string match scan_out_buffer_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$type eq "BUF" ? $inverted : !$inverted}]]
        }
      }
    }
  }
  return $found
}

set chain_count $::env(SCAN_CHAINS)
set old_nets {}
set moved 0
set before_length 0
set after_length 0
proc centre {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

proc distance {first second} {
  lassign [centre $first] first_x first_y
  lassign [centre $second] second_x second_y
  expr {abs($first_x - $second_x) + abs($first_y - $second_y)}
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set buffer [$block findInst scan_in_buffer_$chain]
  if {$buffer eq "NULL"} {
    utl::error FLW 990 "No scan_in_buffer_$chain."
  }
  set net [[$buffer findITerm Y] getNet]
  set elements {}
  while 1 {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      utl::error FLW 991 "Chain $chain parts or ends after [llength $elements] cells, at [$net getName]."
    }
    set term [lindex $next 0]
    set inst [$term getInst]
    lappend elements [list $inst [$term getNet]]
    if {[string match scan_out_gate_* [$inst getName]]} {
      break
    }
    set output [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]
    set net [[$inst findITerm $output] getNet]
  }

  # Flops after the lockup latch, or the whole chain
  set first 0
  foreach element $elements {
    incr first
    if {[string match DLL* [[[lindex $element 0] getMaster] getName]]} {
      break
    }
  }
  if {$first == [llength $elements]} {
    set first 0
  }
  set flops [lmap element [lrange $elements $first end-1] {lindex $element 0}]
  set head_net [lindex $elements $first 1]
  set gate [lindex $elements end 0]

  # Leaf groups in a walk from the head: each next group is the one with the flop nearest to
  # the last flop placed, and within a group each next flop is the nearest one left. The group
  # of the chain's last flop comes last, so the chain still ends beside its scan_out gate.
  set leaves {}
  foreach flop $flops {
    lassign [centre $flop] x y
    dict lappend leaves [[[$flop findITerm CLK] getNet] getId] [list $x $y $flop]
  }
  set last_leaf [[[[lindex $flops end] findITerm CLK] getNet] getId]
  set tail [dict get $leaves $last_leaf]
  dict unset leaves $last_leaf
  lassign [centre [lindex $flops 0]] x y
  set order {}
  while {[dict size $leaves] > 0 || [llength $tail] > 0} {
    if {[dict size $leaves] > 0} {
      set best ""
      set best_distance inf
      dict for {leaf members} $leaves {
        foreach member $members {
          set gap [expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}]
          if {$gap < $best_distance} {
            set best $leaf
            set best_distance $gap
          }
        }
      }
      set members [dict get $leaves $best]
      dict unset leaves $best
    } else {
      set members $tail
      set tail {}
    }
    while {[llength $members] > 0} {
      set nearest 0
      set nearest_distance inf
      for {set index 0} {$index < [llength $members]} {incr index} {
        lassign [lindex $members $index] member_x member_y
        set gap [expr {abs($member_x - $x) + abs($member_y - $y)}]
        if {$gap < $nearest_distance} {
          set nearest $index
          set nearest_distance $gap
        }
      }
      lassign [lindex $members $nearest] x y flop
      lappend order $flop
      set members [lreplace $members $nearest $nearest]
    }
  }
  set leaf_count [expr {[llength [lsort -unique [lmap flop $flops {[[$flop findITerm CLK] getNet] getId}]]]}]

  for {set index 1} {$index < [llength $flops]} {incr index} {
    incr before_length [distance [lindex $flops $index-1] [lindex $flops $index]]
    incr after_length [distance [lindex $order $index-1] [lindex $order $index]]
  }

  # Stitch again: each SI straight on the QN of the flop before it
  set previous $head_net
  foreach flop $order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne $previous} {
      lappend old_nets [$si getNet]
      $si disconnect
      $si connect $previous
      incr moved
    }
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_QN]
      [$flop findITerm QN] connect $previous
    }
  }
  set gate_input [$gate findITerm A]
  if {[$gate_input getNet] ne $previous} {
    lappend old_nets [$gate_input getNet]
    $gate_input disconnect
    $gate_input connect $previous
  }
  utl::info FLW 992 "Chain $chain: [llength $flops] flops on $leaf_count leaf nets."
}

# Buffers and nets that fed only the old order
set removed 0
while {[llength $old_nets]} {
  set old_nets [lassign $old_nets net]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver "NULL"
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
  } elseif {[regexp {^(BUF|INV|CKINVDC)x} [[$driver getMaster] getName]] && ![$driver isDoNotTouch]} {
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input_net ne "NULL" && $input_net ni $old_nets} {
      lappend old_nets $input_net
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 993 "Scan reorder: $moved SI pins moved, $removed buffers left without loads taken out,\
  flop-to-flop length [expr {$before_length / $dbu}] um before and [expr {$after_length / $dbu}] um after."
