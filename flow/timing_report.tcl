# slack at both corners and the worst paths, on the parasitics of the stage
set report $::env(REPORTS_DIR)/$::env(TIMING_REPORT)
set stream [open $report w]
foreach scene [sta::scenes] {
  puts $stream [format "%-5s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps" [$scene name] \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
close $stream
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 2 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
utl::report "Timing: [file tail $report] written"
