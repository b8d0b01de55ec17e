# ============================================================================
# signature.tcl : logic signatures that match nets across netlists
# ============================================================================

# Nets of any loaded block that compute the same gates from the same
# registers, ports and macro pins get the same number. Drive strength,
# threshold voltage, buffers, inverter pairs and swaps of like pins do not
# count, so the routed database still matches the netlist it was built from.
namespace eval signature {
  variable number   {}
  variable key_of   {}
  variable of_net
  array set of_net {}
}

proc signature::intern {key} {
  variable number
  variable key_of
  if {![dict exists $number $key]} {
    set id [dict size $number]
    dict set number $key $id
    dict set key_of $id $key
  }
  return [dict get $number $key]
}

proc signature::family {master} {
  regsub {(x[p0-9]+f?)?_ASAP7_75t_[A-Z]+$} [$master getName] {} family
  return $family
}

# Pins that differ only in their number (A1, A2) are alike in every ASAP7
# cell. Single-letter pins are alike only in the symmetric families.
proc signature::pin_group {family pin} {
  if {[regexp {^([A-Z])\d$} $pin -> letter]} {
    return $letter
  }
  if {[regexp {^(N?AND|N?OR|XN?OR|MAJI?|FA|HA)\d*$} $family]} {
    return "*"
  }
  return $pin
}

proc signature::of {net} {
  variable of_net
  if {[info exists of_net($net)]} {
    if {$of_net($net) eq "busy"} {
      return [intern "loop:$net"]
    }
    return $of_net($net)
  }
  set of_net($net) busy
  set of_net($net) [compute $net]
  return $of_net($net)
}

proc signature::compute {net} {
  variable key_of
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [intern "port:[$bterm getName]"]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [intern "open:[$net getName]"]
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set pin [[$driver getMTerm] getName]
  if {[$master isBlock] || [$master isSequential]} {
    return [intern "cell:[$inst getName]/$pin"]
  }
  set family [family $master]
  switch -glob -- $family {
    TIEHI { return [intern 1] }
    TIELO { return [intern 0] }
    BUF* -
    HB* {
      return [of_input $inst A]
    }
  }

  # Inputs sorted inside each group of alike pins
  set groups {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    dict lappend groups [pin_group $family $name] [of_input $inst $name]
  }
  set inputs {}
  foreach group [lsort [dict keys $groups]] {
    lappend inputs "$group=[join [lsort -integer [dict get $groups $group]] ,]"
  }

  if {$family eq "INV"} {
    set input [of_input $inst A]
    set inner [dict get $key_of $input]
    if {[regexp {^INV\.Y\|A=(\d+)$} $inner -> id]} {
      return $id
    }
  }
  return [intern "$family.$pin|[join $inputs |]"]
}

proc signature::of_input {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return [intern "open:[$inst getName]/$pin"]
  }
  return [of $net]
}
