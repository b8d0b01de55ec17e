# ============================================================================
# mode_sdc.tcl : constraints of one mode, written out flat
# ============================================================================

set name    $::env(DESIGN_NAME)
set out_dir $::env(HANDOFF_DIR)
set mode    $::env(HANDOFF_MODE)

# ---- Design at the three corners
# The port budgets refer to the register nearest the mean clock arrival at
# every corner loaded, so all three are read here.
set corners {slow typical fast}
define_corners {*}$corners

# The clock gate's CLK to GCLK arc has the condition (ENA) + (!ENA * SE),
# and with scan_enable at 1 OpenSTA disables the unconditional arc, so the
# registers behind the gates would have no clock in shift mode. The SEQ
# libraries are read from copies with the condition removed, as in sign-off.
set liberty_dir [file join [file dirname $out_dir] liberty [file tail $out_dir]]
file mkdir $liberty_dir
foreach corner $corners lib_files {WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES} {
  set edited 0
  foreach lib [concat $::env($lib_files) $::env(ADDITIONAL_LIBS)] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set stream [open $lib]
      set edits [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
        [read $stream] {\1} text]
      close $stream
      if {$edits == 0} {
        error "mode_sdc: [file tail $lib] has no clock-gate condition to remove"
      }
      set lib $liberty_dir/[file tail $lib]
      set stream [open $lib w]
      puts -nonewline $stream $text
      close $stream
      incr edited
    }
    read_liberty -corner $corner $lib
  }
  if {$edited == 0} {
    error "mode_sdc: no SEQ library among the $corner corner's files"
  }
}

# ---- Netlist and parasitics of the hand-off
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $out_dir/$name.v
link_design $name
foreach corner $corners {
  read_spef -corner $corner $out_dir/${name}_$corner.spef
}

# ---- Constraints
# The mode is set as sign-off sets it, on the flow's own constraints.
set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

report_worst_slack -max
report_worst_slack -min

write_sdc -no_timestamp $out_dir/${name}_$mode.sdc
