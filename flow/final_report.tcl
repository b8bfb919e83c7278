# Final timing with the extracted parasitics read for each corner
# The report before this one reads the SPEF once, for every corner together.
foreach corner [lmap corner [sta::corners] {$corner name}] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(LAYOUT_DIR)/stage_report.tcl
report_stage_timing 6_final
