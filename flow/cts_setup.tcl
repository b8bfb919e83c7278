# Clock tree settings
# Clock wires go on M4 and M5, so the estimate takes M5 in place of the platform's clock
# figure, which is nearly three times as resistive.
set_wire_rc -clock -layer M5

# The tree is built at the slow corner. A limit there of 70 ps keeps the clock pins within
# 60 ps at the typical corner.
set_max_transition $::env(CTS_CLOCK_SLEW) -clock_path [all_clocks]

# SRAM clock pins
# Each macro clock pin hangs behind its wrapper's clock gate. The tree builder would put the
# macros on a tree of their own, clocked well ahead of the registers around them, so the pins
# are taken off now and joined again after the tree, when each gate is a sink of the
# register tree like any flop.
# The wrappers' gates are the smallest ICG, whose edge at a macro clock pin is over 250 ps at
# the slow corner: each is replaced by a stronger one.
set gate_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE_CELL)]
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
      [$term getInst] swapMaster $gate_master
    }
  }
  lappend ::sram_clock_pins [list $pin $net]
  $pin disconnect
}
utl::info FLW 941 "[llength $::sram_clock_pins] SRAM clock pins taken off until the tree stands."
