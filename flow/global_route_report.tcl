# Timing on the global routes, after repair
source $::env(LAYOUT_DIR)/stage_report.tcl
report_stage_timing 5_1_grt
