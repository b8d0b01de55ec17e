# ============================================================================
# route_report.tcl : slack at both corners after global routing
# ============================================================================

set report_file $::env(REPORTS_DIR)/5_global_route_timing.rpt

sta::redirect_file_begin $report_file
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 1
report_checks -path_delay max -corner slow -digits 1 -fields {fanout cap slew}
sta::redirect_file_end
puts "route_report: timing written to $report_file"
