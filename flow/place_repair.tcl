# Setup repair at placement, ahead of legalization
# The scan_en tree has kept its shape through global placement; from here on it is repaired
# like any other net.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
