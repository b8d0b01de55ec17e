# ============================================================================
# scan_stitch.tcl : eight scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---- Scan flip-flops by clock and edge
# Chain 0 holds the fab_clk registers and chains 1 to 7 the core_clk ones,
# so no chain crosses a clock. The fab_clk registers are found by tracing the
# clock net from its port through clock gates and buffers.
set fab_names {}
set frontier [list [[$block findBTerm fab_clk] getNet]]
set visited {}
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      dict set fab_names [$inst getName] 1
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
}

# A flip-flop with a clear is a scan cell when scan_swap.tcl has put its
# multiplexer in front of it: the chain then enters at the multiplexer's A2,
# which no repair has swapped yet at this stage.
set ::scan_mux_input {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)_scan_mux$} [$inst getName] -> flop_name]} {
    set flop [$block findInst $flop_name]
    if {$flop eq "NULL" || ![string match DFFASRHQN* [[$flop getMaster] getName]]} {
      utl::error FLW 916 "scan_stitch: [$inst getName] has no flip-flop with a clear"
    }
    dict set ::scan_mux_input $flop_name [$inst findITerm A2]
  }
}

set fab_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match {SDF[HL]x*} [[$inst getMaster] getName]]
      && ![dict exists $::scan_mux_input [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set falling [string match SDFL* [[$inst getMaster] getName]]
  set entry [list $inst $x $y $falling]
  if {[dict exists $fab_names [$inst getName]]} {
    lappend fab_flops $entry
  } else {
    lappend core_flops $entry
  }
}

# ---- Order inside a chain
# Falling-edge flip-flops come first, so the one hand-over between edges has
# half a cycle of hold margin. Each group runs in 10 um columns, up and down
# in turn.
proc chain_order {flops} {
  set column [expr {10.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set ordered {}
  foreach falling {1 0} {
    set keyed {}
    foreach flop $flops {
      lassign $flop inst x y edge
      if {$edge != $falling} {
        continue
      }
      set band [expr {int($x / $column)}]
      set key [expr {$band % 2 ? -$y : $y}]
      lappend keyed [list $band $key $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend ordered [lindex $item 2]
    }
  }
  return $ordered
}

# ---- Core chains by x slice
set chains [list [chain_order $fab_flops]]
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
for {set chain 1} {$chain <= 7} {incr chain} {
  set first [expr {($chain - 1) * $count / 7}]
  set last  [expr {$chain * $count / 7 - 1}]
  lappend chains [chain_order [lrange $core_flops $first $last]]
}

# ---- Stitching
# ASAP7 scan flip-flops have only QN, so each chain inverts at every stage.
set chain 0
foreach flops $chains {
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous $scan_in
  foreach inst $flops {
    if {[dict exists $::scan_mux_input [$inst getName]]} {
      set si [dict get $::scan_mux_input [$inst getName]]
    } else {
      set si [$inst findITerm SI]
    }
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low, so the port leaves its tie net for the chain.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  utl::info FLW 912 "scan_stitch: chain $chain holds [llength $flops] flip-flops"
  incr chain
}
