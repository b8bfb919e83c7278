# SRAM clock pins back on their clock gates
# The tree has clocked each gate like a register, so a macro would see its edge a gate delay
# after the registers. Each gate therefore moves up the tree by SRAM_CLOCK_TAP_LEVELS buffers,
# which brings the macro clock pins close to the mean arrival at the registers.
foreach entry $::sram_clock_pins {
  lassign $entry pin net
  $pin connect $net
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set gate_clock [[$term getInst] findITerm CLK]
    for {set level 0} {$level < $::env(SRAM_CLOCK_TAP_LEVELS)} {incr level} {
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
    }

    # The tree sized the buffer that now drives the gate for its own loads, down to an x2, so
    # the gate's clock pin and its wire to the macro pushed that net's slew to 110 ps at SS.
    # Such a buffer becomes an x12.
    foreach driver_term [[$gate_clock getNet] getITerms] {
      set driver [$driver_term getInst]
      if {[$driver_term isOutputSignal]
          && [regexp {^BUFx(\d+)} [[$driver getMaster] getName] -> drive] && $drive < 12} {
        $driver swapMaster [[ord::get_db] findMaster $::env(SRAM_CLOCK_TAP_BUFFER)]
      }
    }
  }
}

# Constraints with the tree in place
# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $::env(LAYOUT_DIR)/stage_report.tcl
report_stage_timing 4_cts_built

# Repair settings of the router in use, if the tool settings give any
if {[info exists ::env(REPAIR_SETTINGS_TCL)] && $::env(REPAIR_SETTINGS_TCL) ne ""} {
  source $::env(REPAIR_SETTINGS_TCL)
}
# Setup and hold repair at both corners, then legalization
repair_timing_helper
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 4_cts_repaired
