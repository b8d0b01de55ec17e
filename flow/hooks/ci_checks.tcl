# ============================================================================
# ci_checks.tcl : constraint, macro and supply checks on the placed block
# ============================================================================

set results $::env(RESULTS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures {}

# ---- Libraries of both corners
define_corners slow fast
foreach vt {LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
    read_liberty -corner slow $lib
  }
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_FF_nldm_*.lib*] {
    read_liberty -corner fast $lib
  }
}
foreach lib [glob build/views/fakeram_*.lib] {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}

read_db $results/3_place.odb
source $platform/setRC.tcl

# ---- Constraints
# The committed SDC is read as the flow reads it. A name that matches
# nothing is a warning in OpenSTA, so the log is searched for it as well.
read_sdc flow/arequipa_agc.sdc
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
  -no_input_delay -no_output_delay -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  puts $setup_report
  lappend failures "check_setup"
}

sta::redirect_string_begin
report_checks -unconstrained -path_delay max -group_path_count 1 -format end
set unconstrained [sta::redirect_string_end]
if {[regexp {unconstrained} $unconstrained]} {
  puts $unconstrained
  lappend failures "unconstrained paths"
}

# ---- Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "[$inst getName] outside the core"
  }
  foreach other $macros {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend failures "[$inst getName] overlaps $name"
    }
  }
  lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $macros] != 21} {
  lappend failures "[llength $macros] macros placed, 21 expected"
}

if {[catch {check_placement -verbose} message]} {
  puts $message
  lappend failures "check_placement"
}

# ---- Supplies
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  lappend failures "$floating supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts $message
    lappend failures "check_power_grid $net"
  }
}

# ---- Verdict
report_worst_slack -max
report_worst_slack -min
if {[llength $failures]} {
  puts "ci_checks: FAIL"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "ci_checks: PASS"
