# ============================================================================
# interface_figures.tcl : hold by interface and worst slews of a hand-off
# ============================================================================

set name    $::env(DESIGN_NAME)
set out_dir $::env(HANDOFF_DIR)
set corner  $::env(FIGURES_CORNER)

# ---- Hand-off views at one corner, func mode
set lib_files [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($lib_files) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $out_dir/$name.v
link_design $name
read_spef $out_dir/${name}_$corner.spef
read_sdc $out_dir/${name}_func.sdc
set_propagated_clock [all_clocks]

# ---- Hold by interface
# Each group gives its worst hold slack and the number of endpoints that
# it reaches. A group that reaches no endpoint fails the script.
proc hold_group {label args} {
  set paths [find_timing_paths -path_delay min {*}$args -group_path_count 100000 \
               -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "interface_figures: no hold path for $label"
  }
  set worst [get_property [lindex $paths 0] slack]
  puts [format "hold %-36s %9.1f ps %7d endpoints" $label $worst [llength $paths]]
}

set input_ports  [get_ports {in_valid in_chan[*] in_i[*] in_q[*]}]
set ahb_inputs   [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set output_ports [get_ports {out_valid out_chan[*] out_i[*] out_q[*]}]
set ahb_outputs  [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set registers    [all_registers -edge_triggered]

hold_group "channelizer inputs"            -from $input_ports
hold_group "combiner input, out_ready"     -from [get_ports out_ready]
hold_group "AHB-Lite inputs"               -from $ahb_inputs
hold_group "fab_rst_n"                     -from [get_ports fab_rst_n]
hold_group "in_ready"                      -to [get_ports in_ready]
hold_group "combiner outputs"              -to $output_ports
hold_group "AHB-Lite outputs"              -to $ahb_outputs
hold_group "internal, scan inputs"         -from $registers -to [get_pins -of_objects $registers -filter "name == SI"]
hold_group "internal, register data"       -from $registers -to [get_pins -of_objects $registers -filter "name == D"]
hold_group "internal, clock-gate enables"  -from $registers -to [get_pins -hierarchical */ENA]

# ---- Slew
report_check_types -max_slew -max_count 5 -verbose
