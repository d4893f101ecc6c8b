# timing and electrical summary for the engineering change, written to
# REPORTS_DIR/eco_TITLE.rpt and its headline to the log
proc eco_report_body { title } {
  puts "# $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
}

proc eco_report { title } {
  set file [file join $::env(REPORTS_DIR) eco_$title.rpt]
  puts "eco: $title"
  report_worst_slack -max
  report_worst_slack -min
  tee -quiet -file $file "eco_report_body $title"
  puts "eco: $title: slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count],\
    setup violations [sta::endpoint_violation_count max],\
    hold violations [sta::endpoint_violation_count min]"
}
