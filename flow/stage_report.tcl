# Timing summary of a stage, to the log and to reports/<stage>_timing.rpt
proc report_stage_timing {stage} {
  set lines [list "$stage timing, corners [lmap corner [sta::corners] {$corner name}]"]
  foreach {label command} {
    "setup worst slack" {report_worst_slack -max -digits 1}
    "setup total negative slack" {report_tns -max -digits 1}
    "hold worst slack" {report_worst_slack -min -digits 1}
    "hold total negative slack" {report_tns -min -digits 1}
    "clock latency" {report_clock_latency -digits 1}
    "setup skew" {report_clock_skew -setup -digits 1}
    "hold skew" {report_clock_skew -hold -digits 1}
  } {
    tee -variable output $command
    lappend lines "" $label [string trimright $output]
  }
  set file [open $::env(REPORTS_DIR)/${stage}_timing.rpt w]
  puts $file [join $lines \n]
  close $file
}
