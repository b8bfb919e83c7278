# Slow-corner timing of the placed design under the functional constraints
set read_slow_liberty 1
source flow/layout_views.tcl
read_def $::env(PLACED_DEF)
read_sdc constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
report_worst_slack -max -digits 1 > $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 100 -format end >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $report.paths
