# ============================================================================
# arequipa_agc.sdc : timing constraints of arequipa_agc, func and shift
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Sign-off names the mode in SIGNOFF_MODE. The implementation flow sets none
# and gets the func clocks with scan_enable and scan_mode left free, so that
# shift paths are repaired for hold as well.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "arequipa_agc.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clocks (ps)
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  set core_period 10000
  set fab_period  10000
} else {
  set core_period 941
  set fab_period  4000
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk  -period $fab_period  [get_ports fab_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# core_clk is specified at 50% +/- 5% duty cycle. Half-cycle paths (into and
# out of the falling-edge SRAM input registers) lose 5% of the period on top
# of the 28 ps.
set half_cycle_setup [expr {28 + round(0.05 * $core_period)}]
set_clock_uncertainty -setup $half_cycle_setup -rise_from core_clk -fall_to core_clk
set_clock_uncertainty -setup $half_cycle_setup -fall_from core_clk -rise_to core_clk

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Functional mode: scan shift off and the reset synchronizer in use.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_enable]
  set_case_analysis 0 [get_ports scan_mode]
}

# Shift mode: every scan flip-flop takes SI, and core_rst_n bypasses its
# synchronizer.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_enable]
  set_case_analysis 1 [get_ports scan_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads (fF)
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# ----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fab_edge  [at_mean_arrival fab_clk]

# Static and asynchronous ports carry a bound with -ignore_clock_latency
# instead of a budget. Their delays count from the clock edge at the port,
# because a reference pin would add the whole insertion delay to the bound.
set core_port [list -clock core_clk]
set fab_port  [list -clock fab_clk]

set stream_in_inputs   [get_ports {in_valid in_chan[*] in_i[*] in_q[*]}]
set stream_in_outputs  [get_ports in_ready]
set stream_out_inputs  [get_ports out_ready]
set stream_out_outputs [get_ports {out_valid out_chan[*] out_i[*] out_q[*]}]
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fab_rst_n}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

if {$mode eq "shift"} {
  set core_budget [expr {0.4 * $core_period}]
  set fab_budget  [expr {0.4 * $fab_period}]
  set stream_in_budget  $core_budget
  set stream_out_budget $core_budget
  set ahb_budget        $fab_budget
} else {
  set stream_in_budget  376
  set stream_out_budget 330
  set ahb_budget        2000
}

# ---- Channelizer stream
set_input_delay  {*}$core_edge -max $stream_in_budget $stream_in_inputs
set_input_delay  {*}$core_edge -min 0 $stream_in_inputs
set_output_delay {*}$core_edge -max $stream_in_budget $stream_in_outputs
set_output_delay {*}$core_edge -min 0 $stream_in_outputs

# ---- Combiner stream
set_input_delay  {*}$core_edge -max $stream_out_budget $stream_out_inputs
set_input_delay  {*}$core_edge -min 0 $stream_out_inputs
set_output_delay {*}$core_edge -max $stream_out_budget $stream_out_outputs
set_output_delay {*}$core_edge -min 0 $stream_out_outputs

# ---- AHB-Lite and fab_rst_n
set_input_delay  {*}$fab_edge -max $ahb_budget $ahb_inputs
set_input_delay  {*}$fab_edge -min 0 $ahb_inputs
set_output_delay {*}$fab_edge -max $ahb_budget $ahb_outputs
set_output_delay {*}$fab_edge -min 0 $ahb_outputs

# ---- Scan ports
# Chain 0 holds the fab_clk registers and chains 1 to 7 the core_clk ones.
# Bounds on static and asynchronous paths are one core period in every mode.
set bound 941
set scan_fab_inputs   [get_ports {scan_in[0]}]
set scan_fab_outputs  [get_ports {scan_out[0]}]
set scan_core_inputs  [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

if {$mode eq "shift"} {
  set scan_in_budget  [list $fab_budget $core_budget]
  set scan_out_budget [list $fab_budget $core_budget]
} else {
  set scan_in_budget  {0 0}
  set scan_out_budget {0 0}
}
# The flow takes the shift mode's hold on the chain heads, so that they are
# repaired for it.
if {$mode eq "func"} {
  set scan_fab_clock  $fab_port
  set scan_core_clock $core_port
} else {
  set scan_fab_clock  $fab_edge
  set scan_core_clock $core_edge
}
set_input_delay  {*}$scan_fab_clock  -max [lindex $scan_in_budget 0] $scan_fab_inputs
set_input_delay  {*}$scan_fab_clock  -min 0 $scan_fab_inputs
set_output_delay {*}$scan_fab_clock  -max [lindex $scan_out_budget 0] $scan_fab_outputs
set_output_delay {*}$scan_fab_clock  -min 0 $scan_fab_outputs
set_input_delay  {*}$scan_core_clock -max [lindex $scan_in_budget 1] $scan_core_inputs
set_input_delay  {*}$scan_core_clock -min 0 $scan_core_inputs
set_output_delay {*}$scan_core_clock -max [lindex $scan_out_budget 1] $scan_core_outputs
set_output_delay {*}$scan_core_clock -min 0 $scan_core_outputs

if {$mode ne "shift"} {
  # scan_in is static outside shift. The bound keeps the chain heads timed
  # without making them port registers.
  set_max_delay $bound -ignore_clock_latency -from [get_ports {scan_in[*]}]
}
if {$mode eq "func"} {
  # Static outside shift, as above, so no hold check against a tester edge.
  set_false_path -hold -from [get_ports {scan_in[*]}]
}
if {$mode ne "shift"} {
  # scan_out is static outside shift. The bound keeps the chain tails timed.
  set_max_delay $bound -ignore_clock_latency -to [get_ports {scan_out[*]}]
  # Static outside shift, as above, so no hold check against a tester edge.
  set_false_path -hold -to [get_ports {scan_out[*]}]
}

# ---- Reserve on the response registers (spare base, flow only)
# A stepping made in metal only puts its read terms in front of u_config's
# response registers: revision D's OVERLOAD read is one AND-OR stage on a
# spare gate and its wire, about 90 ps at SS in trial D007, on paths with
# 51 to 92 ps of slack after global route in trial S008. With the spare
# cells in, the flow keeps 100 ps more setup slack on these registers for
# that. It is a tighter check, not a relaxed one; sign-off's modes keep
# the 28 ps of every register, and a stepping's own timing spends it.
if {$mode eq "flow" && [info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) == 1} {
  set response_clock_pins [get_pins u_config/rsp_rdata*/CLK]
  if {[llength $response_clock_pins] != 32} {
    error "arequipa_agc.sdc: [llength $response_clock_pins] response register clock pins, want 32"
  }
  set_clock_uncertainty -setup 128 $response_clock_pins
}

# ---- Test controls in the flow
# scan_enable and scan_mode are constant in both sign-off modes. In the flow
# they are free, and the bound gives their trees a target of one core period.
if {$mode eq "flow"} {
  set_input_delay {*}$core_port 0 [get_ports {scan_enable scan_mode}]
  set_max_delay $bound -ignore_clock_latency -from [get_ports {scan_enable scan_mode}]
  # Constant in every sign-off mode, so their hold is never a real check.
  set_false_path -hold -from [get_ports {scan_enable scan_mode}]
}

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------

# In shift mode the tester drives core_rst_n through the scan bypass like any
# other input, so it takes the shift budget.
if {$mode eq "shift"} {
  set_input_delay {*}$core_edge -max $core_budget [get_ports core_rst_n]
  set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]
} else {
  set_input_delay {*}$core_port 0 [get_ports core_rst_n]
  # core_rst_n is asynchronous. It enters the core through u_reset_core's
  # two-stage synchronizer, and clears the reset synchronizer of the stream
  # handshake registers, whose release is timed as recovery and removal from
  # its second stage. One core period bounds it.
  set_max_delay $bound -ignore_clock_latency -from [get_ports core_rst_n]
  # Asynchronous input, as above, so hold has no launch edge.
  set_false_path -hold -from [get_ports core_rst_n]
}

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# The AHB-Lite request (req, req_write, req_addr, req_wdata) is held stable in
# fab_clk while req passes a two-stage synchronizer into core_clk, and the
# response (ack, rsp_rdata, core_ready) likewise into fab_clk. The bound of one
# core period keeps the held data ahead of the synchronized level.
set fab_to_core [get_cells {u_ahb/req*}]
set core_to_fab [get_cells {u_config/ack* u_config/rsp_rdata* u_reset_core/core_ready*}]

# Request into core_clk, bounded as above.
set_max_delay $bound -ignore_clock_latency -from $fab_to_core -to [get_clocks core_clk]
# Request into core_clk: no hold relation between asynchronous clocks.
set_false_path -hold -from $fab_to_core -to [get_clocks core_clk]
# Response into fab_clk, bounded as above.
set_max_delay $bound -ignore_clock_latency -from $core_to_fab -to [get_clocks fab_clk]
# Response into fab_clk: no hold relation between asynchronous clocks.
set_false_path -hold -from $core_to_fab -to [get_clocks fab_clk]

# fab_rst_n is timed as an AHB-Lite input into u_ahb, whose registered copy
# enters the core's two-stage synchronizer, bounded as above.
set fab_reset_copy [get_cells u_ahb/fab_rst_n_q*]
set_max_delay $bound -ignore_clock_latency -from $fab_reset_copy -to [get_clocks core_clk]
# Fabric reset copy into core_clk: no hold relation between asynchronous clocks.
set_false_path -hold -from $fab_reset_copy -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram views are typical only, so their arcs carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_*]
