# ============================================================================
# simulation.tcl : random-pattern values of nets, for matching
# ============================================================================

# Every register output, port and macro pin gets the same 256 random bits in
# any loaded block, and each gate's Liberty function gives its outputs. Nets
# of equal value are only candidates: the edit is proved afterwards.
namespace eval simulation {
  variable width    256
  variable mask     [expr {(1 << 256) - 1}]
  variable value
  array set value {}
  variable function {}
}

proc simulation::random {key} {
  variable width
  set seed 7
  foreach character [split $key {}] {
    set seed [expr {($seed * 31 + [scan $character %c]) % 2147483647}]
  }
  expr {srand($seed)}
  set bits 0
  for {set i 0} {$i < $width / 32} {incr i} {
    set bits [expr {($bits << 32) | int(rand() * 4294967296.0)}]
  }
  return $bits
}

# Liberty's function of an output pin as a Tcl expression on $in(PIN)
proc simulation::function {master pin} {
  variable function
  set key "$master/$pin"
  if {![dict exists $function $key]} {
    set text [[lindex [get_lib_pins $key] 0] function]
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$in(&)} text
    dict set function $key [string map {! ~ * & + |} $text]
  }
  return [dict get $function $key]
}

proc simulation::of {net} {
  variable value
  variable mask
  if {[info exists value($net)]} {
    return $value($net)
  }
  set value($net) 0
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]
      || [is_register [$driver getInst]]} {
    set id [::signature::of $net]
    set value($net) [random [dict get $::signature::key_of $id]]
    return $value($net)
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  switch -glob -- $master {
    TIEHI* { return [set value($net) $mask] }
    TIELO* { return [set value($net) 0] }
  }
  array set in {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set in([[$iterm getMTerm] getName]) \
        [expr {[$iterm getNet] eq "NULL" ? 0 : [of [$iterm getNet]]}]
    }
  }
  set value($net) [expr "([function $master [[$driver getMTerm] getName]]) & $mask"]
  return $value($net)
}

# Values with too few ones or zeros match by chance.
proc simulation::useful {bits} {
  variable width
  set ones 0
  for {set word $bits} {$word} {set word [expr {$word >> 64}]} {
    set chunk [expr {$word & 0xFFFFFFFFFFFFFFFF}]
    for {} {$chunk} {set chunk [expr {$chunk & ($chunk - 1)}]} {
      incr ones
    }
  }
  return [expr {$ones >= 24 && $ones <= $width - 24}]
}
