# Setup repair at placement, ahead of legalization
# The scan_en tree has kept its shape through global placement; from here on it is repaired
# like any other net.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# Port nets
# Each signal port keeps its own buffer. Left free, the repairs share a port's net with logic
# (sp_ready met a gate directly in one run), which sign-off's electrical check fails. The
# clock ports stay free for the tree.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getName] ni $clock_ports && [$bterm getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
  }
}

# Repair settings of the router in use, if the tool settings give any
if {[info exists ::env(REPAIR_SETTINGS_TCL)] && $::env(REPAIR_SETTINGS_TCL) ne ""} {
  source $::env(REPAIR_SETTINGS_TCL)
}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
