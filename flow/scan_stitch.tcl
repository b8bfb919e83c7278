# Scan chains stitched by location after the first global placement
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set buffer_master [$db findMaster $::env(SCAN_BUFFER_CELL)]
set gate_master [$db findMaster $::env(SCAN_OUT_GATE_CELL)]
set test_mode_net [[$block findBTerm test_mode] getNet]
if {$lockup_master eq "NULL" || $buffer_master eq "NULL" || $gate_master eq "NULL" || $test_mode_net eq "NULL"} {
  utl::error FLW 927 "Scan cells or the test_mode net not found."
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc drive {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# A buffer from net to a new net, next to inst. Port buffers are held (dont_touch): the
# functional constraints see scan_out as constant and the scan_in paths as spare, so the flow's
# port buffering would leave the first out and timing repair would take the second away.
proc port_buffer {master name net inst} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign [centre $inst] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [$buffer findITerm Y] connect $output
  $buffer setDoNotTouch 1
  return $output
}

# Groups of at most fanout items that lie close together: bands of equal count across the
# strip, each cut into runs along x. An item is {x y payload}.
proc cluster {items fanout} {
  set count [llength $items]
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set bands [expr {max(1, round(sqrt($groups * double([$die dy]) / [$die dx])))}]
  set band_size [expr {($count + $bands - 1) / $bands}]
  set result {}
  set by_y [lsort -integer -index 1 $items]
  for {set start 0} {$start < $count} {incr start $band_size} {
    set band [lsort -integer -index 0 [lrange $by_y $start [expr {$start + $band_size - 1}]]]
    for {set first 0} {$first < [llength $band]} {incr first $fanout} {
      lappend result [lrange $band $first [expr {$first + $fanout - 1}]]
    }
  }
  return $result
}

# The clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Scan flops by clock
set clocks {}
set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set clock [clock_port [$inst findITerm CLK]]
  dict set clocks [$inst getName] $clock
  if {$clock eq "reg_clk"} {
    lappend reg_flops [list $x $y $inst]
  } elseif {$clock eq "core_clk"} {
    lappend core_flops [list $x $y $inst]
  } else {
    utl::error FLW 926 "[$inst getName] is clocked by neither core_clk nor reg_clk."
  }
}
set total [expr {[llength $core_flops] + [llength $reg_flops]}]
if {$total == 0} {
  utl::error FLW 921 "No scan flops to stitch."
}

# Chain lengths
# Every chain gets the same number of flops, give or take one. The reg_clk flops join the chain
# of the band at their median height.
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}
set core_flops [lsort -integer -index 1 $core_flops]
set reg_chain -1
if {[llength $reg_flops] > 0} {
  set reg_ys [lsort -integer [lmap flop $reg_flops {lindex $flop 1}]]
  set median_y [lindex $reg_ys [expr {[llength $reg_ys] / 2}]]
  set below 0
  foreach flop $core_flops {
    if {[lindex $flop 1] < $median_y} {
      incr below
    }
  }
  set reg_chain [expr {min($chain_count - 1, $below * $chain_count / max(1, [llength $core_flops]))}]
  lset lengths $reg_chain [expr {[lindex $lengths $reg_chain] - [llength $reg_flops]}]
  if {[lindex $lengths $reg_chain] < 0} {
    utl::error FLW 922 "Too many reg_clk flops ([llength $reg_flops]) for one chain."
  }
}

# Order within a chain
# Each chain takes a band of the strip by height. It runs east along the lower half of its band
# and back west along the upper half, so both ends lie at the west edge with the scan ports.
# The reg_clk flops sit at the east end with the register port. They head their chain, which
# then runs west through its band, so the long wire is the one from scan_in, which no
# functional path uses, and scan_out stays short enough for its port budget.
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lrange $core_flops $start [expr {$start + [lindex $lengths $chain] - 1}]]
  incr start [lindex $lengths $chain]
  if {$chain == $reg_chain} {
    set order [lsort -integer -decreasing -index 0 $band]
  } else {
    set half [expr {[llength $band] / 2}]
    set order [concat \
      [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 0 [lrange $band $half end]]]
  }
  lappend chains [lmap flop $order {lindex $flop 2}]
}

# Stitch
set tie_net [$block findNet scan_tie_low]
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "# chain\tposition\tinstance\tcell\tclock"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 923 "No scan_in\[$chain\] or scan_out\[$chain\] port."
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set elements [lindex $chains $chain]
  set position 0
  if {$chain == $reg_chain} {
    set reg_order [lmap flop [lsort -integer -index 0 $reg_flops] {lindex $flop 2}]
    set last_reg [lindex $reg_order end]
    set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
    lassign [centre $last_reg] x y
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED
    set elements [concat $reg_order [list $lockup] $elements]
  }
  set previous [port_buffer $buffer_master scan_in_buffer_$chain $previous [lindex $elements 0]]
  foreach inst $elements {
    set cell [[$inst getMaster] getName]
    if {$cell eq [$lockup_master getName]} {
      # Transparent while reg_clk is low, so the core_clk flop after it samples the value that
      # the last reg_clk flop launched, whatever the skew between the two trees.
      drive [$inst findITerm D] $previous
      drive [$inst findITerm CLK] [[$last_reg findITerm CLK] getNet]
      set previous [output_net $inst Q]
      puts $chain_file "$chain\t-\t[string map {\\ {}} [$inst getName]]\t$cell\treg_clk"
      continue
    }
    incr position
    set clock [dict get $clocks [$inst getName]]
    drive [$inst findITerm SI] $previous
    set previous [output_net $inst QN]
    puts $chain_file "$chain\t$position\t[string map {\\ {}} [$inst getName]]\t$cell\t$clock"
  }

  # scan_out was tied low in the RTL: its tie goes, and the port takes the last flop's QN
  # through an AND with test_mode. The last flop of a chain may have no reset, so the gate
  # keeps scan_out at 0 in functional mode, as the RTL has it.
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      set signals 0
      foreach term [$driver getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
          incr signals
        }
      }
      if {$signals == 0} {
        odb::dbInst_destroy $driver
      }
    }
    $scan_out disconnect
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  lassign [centre [lindex $elements end]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm Y] connect $gated
  $scan_out connect [port_buffer $buffer_master scan_out_buffer_$chain $gated [lindex $elements end]]
}
close $chain_file

# scan_en tree
# Levels of buffers placed amid their loads, each driving at most 24, until scan_en itself
# drives no more. Global placement would strip them as it strips every buffer, so they are
# held (dont_touch) until placement repair, which then sizes them.
set fanout 24
set items {}
foreach flops $chains {
  foreach inst $flops {
    lassign [centre $inst] x y
    lappend items [list $x $y [$inst findITerm SE]]
  }
}
foreach flop $reg_flops {
  lappend items [list {*}[lrange $flop 0 1] [[lindex $flop 2] findITerm SE]]
}
# The clock gates' test enables hang on scan_en since synthesis, and join the tree too.
set scan_en_net [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_en_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [centre [$iterm getInst]] x y
    lappend items [list $x $y $iterm]
  }
}
set level 0
set buffers 0
set tree {}
while {[llength $items] > $fanout} {
  set parents {}
  foreach group [cluster $items $fanout] {
    set sum_x 0
    set sum_y 0
    foreach item $group {
      incr sum_x [lindex $item 0]
      incr sum_y [lindex $item 1]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_${level}_$buffers]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree $buffer
    set net [odb::dbNet_create $block scan_en_net_${level}_$buffers]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      drive [lindex $item 2] $net
    }
    lappend parents [list $x $y [$buffer findITerm A]]
    incr buffers
  }
  set items $parents
  incr level
}
foreach item $items {
  drive [lindex $item 2] $scan_en_net
}
foreach buffer $tree {
  $buffer setDoNotTouch 1
}

# The tie that held SE and SI low since the swap drives nothing now.
if {$tie_net ne "NULL"} {
  foreach iterm [$tie_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set tie [$iterm getInst]
    }
  }
  if {[llength [$tie_net getITerms]] > 1} {
    utl::error FLW 924 "scan_tie_low still has [expr {[llength [$tie_net getITerms]] - 1}] loads."
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net
}

set summary [lmap flops $chains {llength $flops}]
if {$reg_chain >= 0} {
  lset summary $reg_chain "[llength $reg_flops]+[lindex $summary $reg_chain]"
}
utl::info FLW 925 "Scan: $total flops in $chain_count chains ($summary), $buffers scan_en buffers in $level levels."
