# Timing summary of a stage, at the slow corner for setup and both corners for hold

proc timing_report {prefix} {
  set summary [open $prefix.timing.txt w]
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  foreach line [list \
    [format "setup worst slack %.1f ps, total negative %.1f ps" $setup_wns $setup_tns] \
    [format "hold worst slack %.1f ps, total negative %.1f ps" $hold_wns $hold_tns]] {
    puts $summary $line
    utl::info FLW 40 $line
  }
  close $summary
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $prefix.endpoints.txt
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout input_pins} -digits 1 > $prefix.paths.txt
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout input_pins} -digits 1 >> $prefix.paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt
}
