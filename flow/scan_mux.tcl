# ============================================================================
# scan_mux.tcl : pins of the scan multiplexers in front of flip-flops with a
#                clear, by their role
# ============================================================================

# scan_swap.tcl puts an AO22 named <flip-flop>_scan_mux in front of each
# DFFASRHQN outside a synchronizer: scan_enable on A1, the chain on A2, the
# inverse of scan_enable on B1 and the functional input on B2. Repair may
# swap A1 with A2 or B1 with B2, which keeps the function, so the roles are
# read from the nets: the enable reaches the scan_enable port through
# buffers only, its inverse through buffers and one inverter.

# Inverters between the scan_enable port and a net, through buffers and
# inverters only, or -1 if the net does not come from the port.
proc scan_enable_inversions {net} {
  set inversions 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_enable"} {
        return $inversions
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return -1
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^INV} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return -1
    }
    set net [[$inst findITerm A] getNet]
  }
  return -1
}

# The multiplexer's chain input and functional input, as a dict with the
# keys chain and functional, each an ITerm. An error if the roles are not
# found as above.
proc scan_mux_pins {mux} {
  set pins {}
  foreach {group enable_inversions role} {A 0 chain B 1 functional} {
    set found {}
    foreach index {1 2} {
      set iterm [$mux findITerm $group$index]
      set net [$iterm getNet]
      if {$net eq "NULL" || [scan_enable_inversions $net] != $enable_inversions} {
        lappend found $iterm
      }
    }
    if {[llength $found] != 1} {
      error "scan_mux: [$mux getName] has [llength $found] $role inputs on $group"
    }
    dict set pins $role [lindex $found 0]
  }
  return $pins
}

# The multiplexer of a flip-flop, or NULL.
proc scan_mux_of {block flop} {
  set mux [$block findInst "[$flop getName]_scan_mux"]
  if {$mux ne "NULL" && ![string match AO22* [[$mux getMaster] getName]]} {
    return NULL
  }
  return $mux
}
