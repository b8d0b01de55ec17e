# ============================================================================
# edit.tcl : netlist edits of the late-change script
# ============================================================================

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock]}]
}

proc split_pin {name} {
  set slash [string last / $name]
  return [list [string range $name 0 [expr {$slash - 1}]] [string range $name [expr {$slash + 1}] end]]
}

# ---- Registers named by a counter
proc auto_registers {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[is_register $inst] && [regexp {^(.*/)?_(\d+)_$} [$inst getName] -> module number]} {
      dict lappend found $module [list $number [$inst getName] $inst]
    }
  }
  return $found
}

# ---- Endpoints
# Data pins of registers, clock gates and macros, and output ports. Clock and
# scan pins are left to the clock and scan steps.
# A flip-flop with a clear behind its scan multiplexer (scan_swap.tcl) keeps
# the endpoint name <flip-flop>/D, but its net is the multiplexer's
# functional input: D carries the scan path too, and the chain input is
# left to the scan step. endpoint_iterm gives the pin behind a name.
source [file join [file dirname [info script]] .. scan_mux.tcl]

proc endpoint_iterm {block inst_name pin} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    return NULL
  }
  if {$pin eq "D"} {
    set mux [scan_mux_of $block $inst]
    if {$mux ne "NULL"} {
      return [dict get [scan_mux_pins $mux] functional]
    }
  }
  return [$inst findITerm $pin]
}

proc endpoints {block} {
  set ends {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin in {CLK clk SI SE}} {
        continue
      }
      if {$pin eq "D" && [scan_mux_of $block $inst] ne "NULL"} {
        set iterm [endpoint_iterm $block [$inst getName] D]
        if {[$iterm getNet] eq "NULL"} {
          continue
        }
      }
      dict set ends "[$inst getName]/$pin" [$iterm getNet]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      dict set ends "port:[$bterm getName]" [$bterm getNet]
    }
  }
  return $ends
}

# ---- Names of new objects
# New cells and nets keep the patched netlist's name behind the revision's
# prefix, in the same module.
proc unique_name {kind name} {
  set block [ord::get_db_block]
  set module [file dirname $name]
  set tail [string trim [file tail $name] _]
  set candidate [expr {$module eq "." ? "" : "$module/"}]$::prefix$tail
  set count 0
  set unique $candidate
  while {[expr {$kind eq "inst" ? [$block findInst $unique] : [$block findNet $unique]}] ne "NULL"} {
    set unique "${candidate}_[incr count]"
  }
  return $unique
}

proc output_net {iterm name} {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] [unique_name net $name]]
  }
  return [$iterm getNet]
}

# ---- Cone copy
# A net of the patched netlist becomes a net of the database: an existing
# net of the same function where there is one, else a copy of its driver
# with its own inputs copied in turn. Constants get tie cells of their own,
# so that no tie net runs across the block.
proc copy_net {net} {
  if {[info exists ::copy($net)]} {
    return $::copy($net)
  }
  set block [ord::get_db_block]
  set id [signature::of $net]
  set key [dict get $signature::key_of $id]
  if {$key ni {0 1} && [dict exists $::base_nets $id]} {
    set ::copy($net) [nearest_net [dict get $::base_nets $id]]
    return $::copy($net)
  }

  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set ::copy($net) [[$block findBTerm [$bterm getName]] getNet]
      return $::copy($net)
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 944 "eco: [$net getName] of the patched netlist has no driver"
  }
  set inst [$driver getInst]
  set pin [[$driver getMTerm] getName]
  if {[[$inst getMaster] isBlock] || [is_register $inst]} {
    if {[$block findInst [$inst getName]] eq "NULL"} {
      add_register $inst
    }
    set target [[$block findInst [$inst getName]] findITerm $pin]
    set ::copy($net) [output_net $target [$net getName]]
    dict set ::touched_nets [$::copy($net) getName] 1
    return $::copy($net)
  }

  # A net of the database proved equal, or its inverse, stands in for the
  # whole cone.
  if {[dict exists $::proven_matches $net]} {
    lassign [dict get $::proven_matches $net] source inverted
    set source [nearest_net $source]
    if {!$inverted} {
      set ::copy($net) $source
      return $::copy($net)
    }
    set master [[ord::get_db] findMaster INVx1_ASAP7_75t_L]
    set inverter [odb::dbInst_create $block $master [unique_name inst "[$inst getName]_inverse"]]
    lappend ::added_insts $inverter
    [$inverter findITerm A] connect $source
    dict set ::touched_nets [$source getName] 1
    set ::copy($net) [output_net [$inverter findITerm Y] [$net getName]]
    return $::copy($net)
  }

  # Buffers of the patched netlist are not copied.
  if {[regexp {^(BUF|HB)} [signature::family [$inst getMaster]]]} {
    set ::copy($net) [copy_net [[$inst findITerm A] getNet]]
    return $::copy($net)
  }

  set master [[ord::get_db] findMaster [[$inst getMaster] getName]]
  set copy [odb::dbInst_create $block $master [unique_name inst [$inst getName]]]
  lappend ::added_insts $copy
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set ::copy([$iterm getNet]) [output_net [$copy findITerm [[$iterm getMTerm] getName]] \
                                     [[$iterm getNet] getName]]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set source [copy_net [$iterm getNet]]
      [$copy findITerm [[$iterm getMTerm] getName]] connect $source
      dict set ::touched_nets [$source getName] 1
    }
  }
  return $::copy($net)
}

# ---- Buffered twin
# The net of the same signature in the changed endpoints' old cones, which
# may sit behind hold buffers, else the net itself
proc nearest_net {net} {
  set id [signature::of $net]
  if {[dict exists $::cone_nets $id]} {
    return [dict get $::cone_nets $id]
  }
  return $net
}

proc add_register {source} {
  set master [[ord::get_db] findMaster [[$source getMaster] getName]]
  lappend ::added_insts [odb::dbInst_create [ord::get_db_block] $master [$source getName]]
  lappend ::added_registers [$source getName]
}

# ---- Dead gates
# Gates whose outputs drive nothing go, and then their own drivers, up to
# the registers. Nets that only lost a load keep their place among the
# touched nets, since their wires still reach the removed pins.
proc sweep {names} {
  set block [ord::get_db_block]
  set removed {}
  while {[llength $names]} {
    set name [lindex $names end]
    set names [lrange $names 0 end-1]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    dict set ::touched_nets $name 1
    if {[llength [$net getBTerms]] || [has_loads $net]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set busy 0
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {[$iterm isOutputSignal] && $other ne "NULL"
          && ([llength [$other getBTerms]] || [has_loads $other])} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend names [$other getName]
      } else {
        lappend outputs $other
      }
      $iterm disconnect
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach other $outputs {
      if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
        dict unset ::touched_nets [$other getName]
        odb::dbNet_destroy $other
      }
    }
  }
  return $removed
}

proc has_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# ---- Scan successor
# The pin on a register's output net that carries the chain on: a scan
# input, scan_out, or a hold buffer that leads only to one of them. A buffer
# that also drives functional loads is passed through, and the scan input
# behind it is returned.
proc scan_input {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![string match *_scan_mux [$inst getName]] || [catch {scan_mux_pins $inst} pins]} {
    return 0
  }
  return [expr {[dict get $pins chain] eq $iterm}]
}

proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [scan_input $iterm]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [signature::family [$inst getMaster]]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} {
      continue
    }
    if {[scan_only $out]} {
      return $iterm
    }
    set deeper [scan_successor $out]
    if {$deeper ne ""} {
      return $deeper
    }
  }
  return ""
}

proc scan_only {net} {
  if {[llength [$net getBTerms]]} {
    foreach bterm [$net getBTerms] {
      if {![string match scan_out* [$bterm getName]]} {
        return 0
      }
    }
  }
  set found [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[scan_input $iterm]} {
      incr found
    } elseif {[regexp {^(BUF|HB)} [signature::family [$inst getMaster]]]
              && [[$inst findITerm Y] getNet] ne "NULL"
              && [scan_only [[$inst findITerm Y] getNet]]} {
      incr found
    } else {
      return 0
    }
  }
  return [expr {$found > 0}]
}

# ---- Clock leaf
# The new register's clock source in the patched netlist (a port or a clock
# gate) is found in the database, and its tree is walked through buffers
# down to the leaf nets that clock registers. The leaf whose registers lie
# nearest takes the new one. ::leaves keeps the leaves for the scan step.
proc clock_leaf {inst source} {
  set block [ord::get_db_block]
  set clock_net [[$source findITerm CLK] getNet]
  set root ""
  foreach bterm [$clock_net getBTerms] {
    set root [[$block findBTerm [$bterm getName]] getNet]
  }
  if {$root eq ""} {
    set gate [[$clock_net getFirstOutput] getInst]
    set pin [[[$clock_net getFirstOutput] getMTerm] getName]
    set gate_copy [$block findInst [$gate getName]]
    if {[lsearch -exact $::added_insts $gate_copy] >= 0} {
      set ::leaves {}
      return [output_net [$gate_copy findITerm $pin] [$clock_net getName]]
    }
    set root [[$gate_copy findITerm $pin] getNet]
  }

  set ::leaves {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set family [signature::family [$load getMaster]]
      if {[regexp {^(BUF|INV)} $family]} {
        if {[[$load findITerm Y] getNet] ne "NULL"} {
          lappend frontier [[$load findITerm Y] getNet]
        }
      } elseif {[is_register $load] && $family ne "ICG"} {
        lappend sinks [[$load getBBox] xMin] [[$load getBBox] yMin]
      }
    }
    if {[llength $sinks]} {
      set xs {}
      set ys {}
      foreach {x y} $sinks {
        lappend xs $x
        lappend ys $y
      }
      lappend ::leaves [list $net [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                             [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  if {[llength $::leaves] == 0} {
    utl::error FLW 945 "eco: no clock leaf below [$root getName]"
  }

  lassign [$inst getLocation] x y
  set best ""
  foreach leaf $::leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# ---- Scan neighbour
# The nearest scan flip-flop of the same edge on the chosen leaf, else on
# any leaf of the same clock, so that no chain changes clock or edge.
proc scan_neighbour {inst leaf} {
  set edge [string range [[$inst getMaster] getName] 0 3]
  lassign [$inst getLocation] x y
  set all {}
  foreach other $::leaves {
    lappend all [lindex $other 0]
  }
  foreach nets [list [list $leaf] $all] {
    set best ""
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst || [lsearch -exact $::added_insts $load] >= 0
            || ![string match $edge* [[$load getMaster] getName]]
            || [$load findITerm SI] eq "NULL" || [[$load findITerm SI] getNet] eq "NULL"} {
          continue
        }
        lassign [$load getLocation] load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $load
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  utl::error FLW 946 "eco: no scan flip-flop beside [$inst getName]"
}

# ---- Nets without a guide
# Nets of the list that join two pins or more but have no global route.
# The detailed route leaves such a net open.
proc unguided_nets {block names} {
  set unguided {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
        [llength [$net getGuides]] == 0} {
      lappend unguided $net
    }
  }
  return $unguided
}

# ---- Memory
proc wait_for_memory {gigabytes} {
  while 1 {
    set file [open /proc/meminfo]
    regexp {MemAvailable:\s+(\d+)} [read $file] -> available
    close $file
    if {$available >= $gigabytes * 1024 * 1024} {
      return
    }
    utl::info FLW 947 "eco: [expr {$available / 1048576}] GB free, waiting for $gigabytes"
    after 60000
  }
}

# Violations that the detailed route left, the larger of the count in its
# report and the last count in its log. A log without a count fails.
proc router_violations {report log} {
  set channel [open $report]
  set listed [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  set channel [open $log]
  set counts [regexp -all -inline -line {DRT-0199\]\s+Number of violations = (\d+)} [read $channel]]
  close $channel
  if {[llength $counts] == 0} {
    utl::error FLW 966 "eco: no violation count in $log"
  }
  return [expr {max($listed, [lindex $counts end])}]
}

# ---- Clock nets' spacing rules before an ECO route
# The tree builder gives its root and gated-clock nets a non-default rule
# of double spacing (CTS_NDR_*, widths as the layers' defaults). A router
# session on the routed database of run R031 read 373 spacing markers on
# M1 and M2 near rails and cell pins, 362 on nets named as clocks and 11
# on the tree's buffer nets net9549 to net9559, although the route stage's
# last pass had reported none. Its first two passes left all of them, and
# its third pass, ripping up wires around them, stopped on pins without an
# access point in runs R029 to R031. The rule only steers the router: with
# the clock nets routed, it is taken off before an ECO route, so the
# router sees those wires as they are. No wire changes, and the deck,
# which knows no such rule, judges the layout. A rule of another name
# stays, and is reported.
proc drop_clock_rules {block} {
  set count 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
      continue
    }
    if {![string match CTS_NDR_* [$rule getName]]} {
      utl::warn FLW 936 "route: net [$net getName] keeps its rule [$rule getName]"
      continue
    }
    $net setNonDefaultRule NULL
    incr count
  }
  utl::info FLW 937 "route: the tree's spacing rule taken off $count clock nets"
  return $count
}
