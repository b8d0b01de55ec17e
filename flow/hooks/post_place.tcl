# ============================================================================
# post_place.tcl : supplies and slow-corner report after placement
# ============================================================================

# Buffers from placement and repair join the supply nets only here, through
# the rules that the power grid step stored.
global_connect

set report_file $::env(REPORTS_DIR)/3_place_timing.rpt
set block [ord::get_db_block]

set cells 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

sta::redirect_file_begin $report_file
puts [format "cells %d, cell area %.1f um2" $cells $cell_area]
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 1
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1 -fields {fanout cap slew}
sta::redirect_file_end
puts "post_place: timing written to $report_file"
