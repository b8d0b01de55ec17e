# ============================================================================
# check_clock_tree.tcl : port-register skew, insertion delay, clock slew
# ============================================================================

# Usage: CHECK_ODB=db.odb CHECK_CORNER=slow|typical|fast CHECK_MODE=func|shift \
#   openroad -no_init -exit tools/check_clock_tree.tcl
# A routed database is extracted with the platform's rules, a placed one is
# estimated with clock wires on M5. One corner is loaded per session, as
# sign-off does.

set odb_file $::env(CHECK_ODB)
set corner   $::env(CHECK_CORNER)
set mode     $::env(CHECK_MODE)
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "flow/arequipa_agc.sdc"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set failures {}

proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "  FAIL $message"
}

proc pass {message} {
  puts "  ok   $message"
}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

# The clock gate's falling-only CLK to GCLK arc has the condition
# (ENA) + (!ENA * SE), which SE at 1 makes constant true in shift mode, and
# OpenSTA then disables the default arc, so no rising edge passes the gate.
# The condition is removed in copies of the SEQ libraries, as sign-off does.
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set liberty_dir build/checks/liberty
file mkdir $liberty_dir
foreach vt {LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner_tag}_nldm_2*.lib*] {
    if {[string match *_SEQ_* $lib]} {
      set stream [open $lib]
      set edits [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
        [read $stream] {\1} text]
      close $stream
      if {$edits == 0} {
        fail "[file tail $lib] has no clock-gate condition to remove"
      }
      set lib $liberty_dir/[file tail $lib]
      set stream [open $lib.[pid] w]
      puts -nonewline $stream $text
      close $stream
      file rename -force $lib.[pid] $lib
    }
    read_liberty $lib
  }
}
foreach lib [glob build/views/fakeram_*.lib] {
  read_liberty $lib
}
read_db $odb_file
set block [ord::get_db_block]

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# extract_parasitics alone leaves the timer without the result, so the
# parasitics go through a SPEF file of the session's own.
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef_file build/checks/check_clock_tree_[pid].spef
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "check_clock_tree: [file tail $odb_file], $corner corner, $mode mode, $parasitics"

# ----------------------------------------------------------------------------
# Register latencies
# ----------------------------------------------------------------------------

# The latency of a register is that of its active edge, midway between early
# and late arrival, as the port budgets take it. SRAMs and clock gates are
# not registers here.
proc register_latencies {clock} {
  set period [get_property $clock period]
  set latencies {}
  foreach edge {rise fall} offset [list 0.0 [expr {$period / 2.0}]] {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins -edge_triggered] {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set early [get_property $pin arrival_min_$edge]
      set late  [get_property $pin arrival_max_$edge]
      # With the clock gates mended above, every register has an arrival in
      # every mode, so a pin without one is counted and fails the check.
      if {![string is double -strict $early] || ![string is double -strict $late] ||
          abs($early) > 1e9 || abs($late) > 1e9} {
        incr ::unclocked
        continue
      }
      dict set latencies [$inst getName] [expr {($early + $late) / 2.0 - $offset}]
    }
  }
  return $latencies
}

# Ports that carry a budget in the mode, by the specification's interfaces
if {$mode eq "func"} {
  set budget_patterns {in_* out_* ahb_* fab_rst_n}
} else {
  set budget_patterns {*}
}
set clock_ports [get_ports -quiet {core_clk fab_clk}]
set budget_inputs {}
set budget_outputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {core_clk fab_clk}} {
    continue
  }
  foreach pattern $budget_patterns {
    if {[string match $pattern $name]} {
      lappend budget_inputs $port
      break
    }
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach pattern $budget_patterns {
    if {[string match $pattern $name]} {
      lappend budget_outputs $port
      break
    }
  }
}

# Registers reached from a port through logic, forward from inputs and
# backward from outputs. The walk stops at registers, clock gates and SRAMs.
proc port_registers {port direction} {
  set block [ord::get_db_block]
  set found {}
  set nets [list [[$block findBTerm [get_full_name $port]] getNet]]
  for {set level 0} {$level < 12 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$direction eq "forward"} {
        set iterms {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend iterms $iterm
          }
        }
      } else {
        set iterms [$net getFirstOutput]
        if {$iterms eq "NULL"} {
          set iterms {}
        }
      }
      foreach iterm $iterms {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
          continue
        }
        if {[$master isSequential]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [$other getSigType] in {POWER GROUND}} {
            continue
          }
          if {($direction eq "forward" && [$other isOutputSignal]) ||
              ($direction eq "backward" && [$other isInputSignal])} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return [dict keys $found]
}

set port_cells {}
foreach port $budget_inputs {
  foreach name [port_registers $port forward] {
    dict set port_cells $name 1
  }
}
foreach port $budget_outputs {
  foreach name [port_registers $port backward] {
    dict set port_cells $name 1
  }
}

# ----------------------------------------------------------------------------
# Insertion delay and port-register skew
# ----------------------------------------------------------------------------

# Port registers must arrive within 5% of the period of the mean arrival of
# all registers of their clock, at every corner.
puts "clocks"
set ::unclocked 0
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set period [get_property $clock period]
  set latencies [register_latencies $clock]
  if {[dict size $latencies] == 0} {
    fail "$name reaches no register"
    continue
  }
  set values [dict values $latencies]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  pass [format "%-9s insertion delay min %6.1f  mean %6.1f  max %6.1f ps over %d registers" \
    $name $low $mean $high [llength $values]]

  # Spare flip-flops are sinks of the tree like any register.
  set spares [lsearch -all -inline -glob [dict keys $latencies] spare_*]
  if {[llength $spares]} {
    set spare_values [lmap register $spares {dict get $latencies $register}]
    pass [format "%-9s spare flip-flops %d, insertion delay %6.1f to %6.1f ps" $name [llength $spares] \
      [tcl::mathfunc::min {*}$spare_values] [tcl::mathfunc::max {*}$spare_values]]
  }

  set worst 0.0
  set worst_name ""
  set count 0
  dict for {register latency} $latencies {
    if {![dict exists $port_cells $register]} {
      continue
    }
    incr count
    if {abs($latency - $mean) > abs($worst)} {
      set worst [expr {$latency - $mean}]
      set worst_name $register
    }
  }
  set allowed [expr {0.05 * $period}]
  set message [format "%-9s port-register skew %+6.1f ps (%s) over %d registers, allowed %.1f" \
    $name $worst $worst_name $count $allowed]
  if {$count == 0} {
    puts "  note $name has no port register in $mode mode"
  } elseif {abs($worst) > $allowed} {
    fail $message
  } else {
    pass $message
  }
}

if {$::unclocked} {
  fail "$::unclocked register clock pins have no arrival in $mode mode"
}

# ----------------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------------

# The limit is the one that the SDC sets with set_max_transition -clock_path.
set limit ""
set stream [open $sdc_file]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)\s+(?:-clock_path\s+)} $line -> value] ||
      [regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)} $line -> value]} {
    set limit $value
  }
}
close $stream

# Every pin of the tree: buffers, inverters, gates and muxes on the way, and
# the clock pins of registers and SRAMs at its ends.
proc tree_pins {port_name} {
  set block [ord::get_db_block]
  set pins {}
  set frontier [list [[$block findBTerm $port_name] getNet]]
  set visited {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins "[$inst getName]/[[$output getMTerm] getName]"
          lappend frontier [$output getNet]
        }
      }
    }
  }
  return $pins
}

puts "clock slew"
set worst_sink 0.0
set worst_sink_pin ""
foreach port_name {core_clk fab_clk} {
  set over 0
  set untimed 0
  set worst 0.0
  set worst_pin ""
  set pins [tree_pins $port_name]
  foreach name $pins {
    set pin [get_pins $name]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0.0 || $slew > 1e9} {
      incr untimed
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {[regexp {/(CLK|clk)$} $name] && $slew > $worst_sink} {
      set worst_sink $slew
      set worst_sink_pin $name
    }
    if {$limit ne "" && $slew > $limit} {
      incr over
      if {$over <= 5} {
        puts [format "       %s %.1f ps" $name $slew]
      }
    }
  }
  set message [format "%-9s %d tree pins, worst %.1f ps at %s" $port_name [llength $pins] $worst $worst_pin]
  if {$untimed} {
    append message ", $untimed held constant by case analysis"
  }
  if {$limit eq ""} {
    puts "  note $message (the SDC sets no clock-path limit)"
  } elseif {$over} {
    fail "$message, $over over the SDC's $limit ps"
  } else {
    pass "$message, limit $limit ps"
  }
}
puts [format "  note worst clock-pin slew %.1f ps at %s" $worst_sink $worst_sink_pin]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
  puts "check_clock_tree: FAIL ([llength $failures])"
  exit 1
}
puts "check_clock_tree: PASS"
