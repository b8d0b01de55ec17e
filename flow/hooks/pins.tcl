# ============================================================================
# pins.tcl : pin edges by interface
# ============================================================================

source [file join [file dirname [info script]] strip.tcl]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

set die [$strip_block getDieArea]
set die_height [expr {[$die dy] / double($strip_dbu)}]

# ---- North edge above u_input
set stream_in [ports_matching {in_valid in_ready in_chan* in_i* in_q*}]
set_io_pin_constraint -pin_names $stream_in \
  -region [format "top:%.2f-%.2f" [expr {$centre_x0 + 2.0}] [expr {$centre_x0 + 42.0}]]

# ---- South edge below u_interpolator
set stream_out [ports_matching {out_valid out_ready out_chan* out_i* out_q*}]
set_io_pin_constraint -pin_names $stream_out \
  -region [format "bottom:%.2f-%.2f" [expr {$east_x0 + 2.0}] [expr {$east_x0 + 62.0}]]

# ---- West edge
# Clocks and resets enter low on the west edge, next to the south band that
# carries the clock trunk. AHB-Lite and scan take the rest of the edge.
set clocks_resets [ports_matching {core_clk fab_clk core_rst_n fab_rst_n}]
set_io_pin_constraint -pin_names $clocks_resets -region "left:4.00-16.00"

set control [ports_matching {ahb_* scan_*}]
set_io_pin_constraint -pin_names $control \
  -region [format "left:20.00-%.2f" [expr {$die_height - 4.0}]]
