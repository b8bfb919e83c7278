# Holds a placed spv_slice DEF and the layout settings to the floorplan and scan targets
source flow/layout_views.tcl
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  expr {$value / $dbu}
}

# Layout settings
set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set aspect [expr {double([$die dx]) / [$die dy]}]
set target_aspect [dict get $settings OUTLINE_ASPECT]
result [expr {abs($aspect / $target_aspect - 1) <= 0.02}] outline \
  "[format %.3f [um [$die dx]]] x [format %.3f [um [$die dy]]] um, aspect [format %.3f $aspect] (target $target_aspect)"

set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set used [expr {$used + $area}]
  } elseif {[$master isCore] || [$master getType] eq "CORE_WELLTAP"} {
    if {![string match *FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
      set used [expr {$used + $area}]
    }
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $used / $core_area}]
set target [dict get $settings PLACED_UTILIZATION]
set outline_height [expr {sqrt($used * 100.0 / $target / $target_aspect)}]
result [expr {abs($utilization - $target) <= 3.0}] utilization \
  "[format %.0f $used] um2, [format %.1f $utilization]% of the core (target $target% within 3 points); $target% would need a core of [format %.1f [expr {$target_aspect * $outline_height}]] x [format %.1f $outline_height] um"

# Macros: grid, orientation, pairs
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set off_grid {}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend off_grid [$inst getName]
  }
  set master [$inst getMaster]
  set orient [$inst getOrient]
  if {!($orient eq "R0" || ($orient eq "MY" && [$master getSymmetryY]))} {
    lappend illegal "[$inst getName] $orient"
  }
}
result [expr {[llength $off_grid] == 0}] macro_grid \
  "[expr {[llength $macros] - [llength $off_grid]}] of [llength $macros] macros on the placement grid [lrange $off_grid 0 3]"
result [expr {[llength $illegal] == 0}] macro_orientation \
  "every macro R0, or MY where its LEF allows [lrange $illegal 0 3]"

# Along each band the macros alternate MY and R0, so that every pair's pin edges face the
# channel between them.
foreach {band master_name} {south fakeram_256x64 north fakeram7_128x64} {
  set row_macros {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend row_macros [list [[$inst getBBox] xMin] $inst]
    }
  }
  set row_macros [lsort -integer -index 0 $row_macros]
  set pattern [lmap item $row_macros {[lindex $item 1] getOrient}]
  set expected {}
  foreach item $row_macros {
    lappend expected [expr {[llength $expected] % 2 == 0 ? "MY" : "R0"}]
  }
  result [expr {$pattern eq $expected}] ${band}_pairs "[llength $row_macros] $master_name: $pattern"
  if {$band eq "south" && [llength $row_macros] == 16} {
    set gaps {}
    for {set pair 0} {$pair < 7} {incr pair} {
      set east [lindex $row_macros [expr {2 * $pair + 1}] 1]
      set west [lindex $row_macros [expr {2 * $pair + 2}] 1]
      lappend gaps [um [expr {[[$west getBBox] xMin] - [[$east getBBox] xMax]}]]
    }
    set centre [lindex $gaps 3]
    set others [lsort -real [lreplace $gaps 3 3]]
    result [expr {$centre > [lindex $others end]}] centre_gap \
      "gap between pairs 4 and 5 [format %.2f $centre] um, others up to [format %.2f [lindex $others end]] um"
  }
}

# Keep-outs
set halo [expr {round([dict get $settings MACRO_HALO] * $dbu) - 1}]
set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result [expr {[llength $intruders] == 0}] halos \
  "[llength $intruders] cells within [dict get $settings MACRO_HALO] um of a macro [lrange $intruders 0 3]"

# Cell density outside the macro pairs, their channels and halos
# Each pair's box runs from its west macro to its east one, so it holds the channel too.
set pair_boxes {}
foreach master_name {fakeram_256x64 fakeram7_128x64} {
  set row_macros [lsort -integer -index 0 [lmap inst $macros {
    expr {[[$inst getMaster] getName] eq $master_name ? [list [[$inst getBBox] xMin] $inst] : [continue]}
  }]]
  foreach {west east} $row_macros {
    set west [[lindex $west 1] getBBox]
    set east [[lindex $east 1] getBBox]
    lappend pair_boxes [list \
      [expr {max([$core xMin], [$west xMin] - $halo)}] [expr {max([$core yMin], [$west yMin] - $halo)}] \
      [expr {min([$core xMax], [$east xMax] + $halo)}] [expr {min([$core yMax], [$east yMax] + $halo)}]]
  }
}
set pair_area 0.0
foreach box $pair_boxes {
  lassign $box x0 y0 x1 y1
  set pair_area [expr {$pair_area + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
}
set outside 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[string match *FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inside 0
  foreach pair $pair_boxes {
    lassign $pair x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    set outside [expr {$outside + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "INFO density: %.0f um2 of cells and taps in the %.0f um2 outside the %d macro pairs, their channels and halos (%.1f%%)" \
  $outside [expr {$core_area - $pair_area}] [llength $pair_boxes] [expr {100.0 * $outside / ($core_area - $pair_area)}]]
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
result [expr {$soft >= 11}] channel_mouths "$soft soft blockages (one at each of the 11 channel mouths)"

# Pin sides
set edges {
  top {hit_* core_clk}
  bottom {sp_*}
  right {reg_* core_rst_n reg_rst_n}
  left {scan_* test_mode}
}
set misplaced {}
set layers {}
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
    continue
  }
  set side ""
  foreach {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict set layers [[$box getTechLayer] getName] 1
      set on [dict create \
        top [expr {[$box yMax] == [$die yMax]}] bottom [expr {[$box yMin] == [$die yMin]}] \
        right [expr {[$box xMax] == [$die xMax]}] left [expr {[$box xMin] == [$die xMin]}]]
      if {$side eq "" || ![dict get $on $side]} {
        lappend misplaced "$name ([expr {$side eq "" ? "no edge" : "not $side"}])"
      } elseif {$side eq "top" && abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) > [$die dx] / 4} {
        lappend misplaced "$name (off the centre)"
      }
    }
  }
}
result [expr {[llength $misplaced] == 0}] pin_sides \
  "[llength $misplaced] pins off their edge [lrange $misplaced 0 3]"
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set clock_x [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2}]
result [expr {abs($clock_x - $centre_x) <= 2 * $dbu}] core_clk_pin \
  "core_clk [format %.2f [um [expr {$clock_x - $centre_x}]]] um from the north edge's centre"

# Routing layers
set allowed {M1 M2 M3 M4 M5 M6 M7}
set bad_layers [lmap layer [dict keys $layers] {expr {$layer in $allowed ? [continue] : $layer}}]
result [expr {[llength $bad_layers] == 0}] pin_layers "signal pins on [lsort [dict keys $layers]]"
result [expr {[dict keys $supply_layers] eq {M9}}] supply_pins "supply pins on [lsort [dict keys $supply_layers]]"
set low [dict get $settings MIN_ROUTING_LAYER]
set high [dict get $settings MAX_ROUTING_LAYER]
result [expr {$low in $allowed && $high in $allowed}] routing_layers "signals on $low to $high"

# Scan chains
# Each chain is traced from scan_in[i] to scan_out[i] through SI pins, QN outputs, lockup
# latches, and the buffers and inverters that repair put on the way.
# An AND whose other input is test_mode, through buffers: the gate in front of scan_out
proc test_mode_gate {inst input} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || $iterm eq $input} {
      continue
    }
    set net [$iterm getNet]
    set inverted 0
    for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "test_mode" && !$inverted} {
          return 1
        }
      }
      set next "NULL"
      foreach term [$net getITerms] {
        set driver [[[$term getInst] getMaster] getName]
        if {[$term isOutputSignal] && [regexp {^(BUF|HB|INV|CKINV)} $driver]} {
          set next [[[$term getInst] findITerm A] getNet]
          if {[regexp {^(INV|CKINV)} $driver]} {
            set inverted [expr {!$inverted}]
          }
        }
      }
      set net $next
    }
  }
  return 0
}

proc chain_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {$pin eq "D" && [string match DLL* $cell]} {
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell] || ([string match AND2* $cell] && [test_mode_gate $inst $iterm])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set first_stage {(^|[./])stage1($|[^A-Za-z0-9_])}
set lengths {}
set in_chains {}
set chain_faults {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set loads {}
    set ends {}
    foreach load [chain_loads $net] {
      if {[lindex $load 0] ne "port"} {
        lappend loads $load
      } elseif {[lindex $load 1] eq "scan_out\[$chain\]"} {
        lappend ends $load
      }
    }
    if {[llength $loads] == 0} {
      if {$length > 0 && [llength $ends] == 0} {
        lappend chain_faults "chain $chain ends at $last without reaching scan_out\[$chain\]"
      }
      break
    }
    if {[llength $loads] > 1} {
      lappend chain_faults "chain $chain forks after [expr {$last eq "" ? "scan_in" : $last}]"
      break
    }
    lassign [lindex $loads 0] kind inst
    if {$kind eq "latch"} {
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {$kind ne "flop" || [dict exists $in_chains [$inst getName]]} {
      lappend chain_faults "chain $chain runs into [lindex $loads 0]"
      break
    }
    incr length
    set last [$inst getName]
    dict set in_chains $last $chain
    set net [[$inst findITerm QN] getNet]
  }
  if {[regexp $first_stage $last]} {
    lappend chain_faults "chain $chain ends on the synchronizer first stage $last"
  }
  lappend lengths $length
}
if {[lsort -unique $lengths] eq {0}} {
  puts "NOTE scan: chains are not stitched yet, so they are not judged."
} else {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set chain_count [dict get $settings SCAN_CHAINS]
  result [expr {[llength $lengths] == $chain_count}] scan_chains "[llength $lengths] chains: $lengths"
  result [expr {$shortest > 0 && ($longest - $shortest) <= 0.10 * $shortest}] scan_balance \
    "longest $longest, shortest $shortest flops (within 10%)"
  set unchained {}
  foreach inst $cells {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    # Spare flops stay out of the chains until an ECO takes them
    if {[string match SDF* $cell] && ![dict exists $in_chains $name] && ![string match spare_* $name]} {
      lappend unchained $name
    }
    if {[regexp $first_stage $name] && [dict exists $in_chains $name]} {
      lappend chain_faults "synchronizer first stage $name is in chain [dict get $in_chains $name]"
    }
  }
  result [expr {[llength $unchained] == 0}] scan_coverage \
    "[llength $unchained] scan flops outside every chain [lrange $unchained 0 3]"
  result [expr {[llength $chain_faults] == 0}] scan_ends "[llength $chain_faults] faults [lrange $chain_faults 0 3]"

  # scan_en reaches every SE through buffers, or through inverters in pairs
  set enabled 0
  set inverted 0
  set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* $cell]} {
        incr [expr {$parity ? "inverted" : "enabled"}]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
        set next [expr {[regexp {^(CK)?INV} $cell] ? !$parity : $parity}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $next]
          }
        }
      }
    }
  }
  set scan_flops [llength [dict keys $in_chains]]
  result [expr {$enabled == $scan_flops && $inverted == 0}] scan_enable \
    "scan_en reaches $enabled of $scan_flops SE pins through its buffer tree ($inverted inverted)"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
