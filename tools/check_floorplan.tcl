# ============================================================================
# check_floorplan.tcl : layout against the floorplan and scan targets
# ============================================================================

# Usage: CHECK_ODB=db.odb openroad -no_init -exit tools/check_floorplan.tcl
# Any database from placement on can be checked. The synthesized database is
# read from the same results folder, and the flow settings from
# flow/config.mk.

set odb_file    $::env(CHECK_ODB)
set results_dir [file dirname $odb_file]
set synth_file  [expr {[info exists ::env(CHECK_SYNTH_ODB)] ? $::env(CHECK_SYNTH_ODB) : "$results_dir/1_synth.odb"}]
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]
set failures {}

proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "  FAIL $message"
}

proc pass {message} {
  puts "  ok   $message"
}

proc setting {name} {
  upvar #0 config_file config_file
  set file [open $config_file]
  set value ""
  foreach line [split [read $file] "\n"] {
    if {[regexp "^export\\s+$name\\s*\\??=\\s*(.*)$" $line -> found]} {
      set value [string trim $found]
    }
  }
  close $file
  return $value
}

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] .. flow hooks strip.tcl]
set die [$block getDieArea]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# The starting utilization counts the synthesized cells and the macros over
# the core. Rounding the outline to the grid moves it by under 0.3 points.
set target [expr {100.0 * [setting TARGET_UTILIZATION]}]
set tolerance 0.5
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_file
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$strip_core dx]) * [$strip_core dy]}]
set utilization [expr {100.0 * $synth_area / $core_area}]

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
}
set placed_utilization [expr {100.0 * $placed_area / $core_area}]

puts "utilization"
set message [format "synthesized %.2f%% against %.0f%% +/- %.1f (placed now %.2f%%)" \
  $utilization $target $tolerance $placed_utilization]
if {abs($utilization - $target) > $tolerance} {
  fail $message
} else {
  pass $message
}

set ratio [expr {double([$strip_core dx]) / [$strip_core dy]}]
set message [format "outline %.2f x %.2f um, %.3f:1" \
  [expr {[$strip_core dx] / double($dbu)}] [expr {[$strip_core dy] / double($dbu)}] $ratio]
if {abs($ratio - [setting CORE_ASPECT]) > 0.05} {
  fail $message
} else {
  pass $message
}

# ----------------------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------------------

# SLVT cells may be at most 35% of the standard cells. Taps, fillers and
# decaps are physical only and count on neither side.
puts "threshold voltages"
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set share [expr {$logic_cells ? 100.0 * $slvt_cells / $logic_cells : 0.0}]
set message [format "SLVT %d of %d cells, %.1f%% (at most 35%%)" $slvt_cells $logic_cells $share]
if {$share > 35.0} {
  fail $message
} else {
  pass $message
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

puts "macros"
proc macro_named {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

proc region_of {x} {
  foreach name {west west_banks centre east_banks east} \
          bound [list $::west_banks_x0 $::centre_x0 $::east_banks_x0 $::east_x0 $::core_x1] {
    if {$x < $bound} {
      return $name
    }
  }
  return outside
}

# A macro is flush north when its top is within one row of the core edge.
proc check_macro {pattern orient region} {
  set inst [macro_named $pattern]
  if {$inst eq ""} {
    fail "$pattern: no such macro"
    return ""
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set top_gap [expr {$::core_y1 - [$box yMax] / double($dbu)}]
  set found_region [region_of $centre]
  set message [format "%-28s %-3s %-10s top %.3f um below the core edge" \
    [$inst getName] [$inst getOrient] $found_region $top_gap]
  if {[$inst getOrient] ne $orient || $found_region ne $region || $top_gap < 0 || $top_gap > 0.27} {
    fail "$message (want $orient in $region, flush north)"
  } else {
    pass $message
  }
  return $inst
}

set banks {}
for {set bank 0} {$bank < 16} {incr bank} {
  set orient [expr {$bank % 2 ? "R0" : "MY"}]
  set region [expr {$bank < 8 ? "west_banks" : "east_banks"}]
  lappend banks [check_macro "u_bank${bank}/*" $orient $region]
}
check_macro "u_decimator/*" R0 centre
check_macro "u_interpolator/*u_hist*" MY east
check_macro "u_interpolator/*u_coef*" R0 east

foreach pattern {u_gain/*u_state0* u_gain/*u_state1*} {
  set inst [macro_named $pattern]
  if {$inst eq ""} {
    fail "$pattern: no such macro"
    continue
  }
  set box [$inst getBBox]
  set region [region_of [expr {[$box xMin] / double($dbu)}]]
  if {$region ne "east"} {
    fail "[$inst getName] in $region, want east"
  } else {
    pass "[$inst getName] [$inst getOrient] east"
  }
}

# ---- Facing pairs and back-to-back gaps
# Pins face each other across a channel of about 15 um, and no cell lies
# between two macros that stand back to back.
foreach left [lrange $banks 0 end-1] right [lrange $banks 1 end] index {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {
  if {$left eq "" || $right eq "" || $index % 2} {
    continue
  }
  set space [expr {([[$right getBBox] xMin] - [[$left getBBox] xMax]) / double($dbu)}]
  set message [format "pair u_bank%d/u_bank%d channel %.2f um" $index [expr {$index + 1}] $space]
  if {$space < 14.0 || $space > 16.5} {
    fail $message
  } else {
    pass $message
  }
}

# Any R0 macro followed within 5 um by an MY macro stands back to back.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lsort -integer -index 0 $macros]
set gaps {}
foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
  set left [lindex $left 1]
  set right [lindex $right 1]
  set space [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
  if {[$left getOrient] eq "R0" && [$right getOrient] eq "MY" && $space <= 5 * $dbu} {
    lappend gaps [list [[$left getBBox] xMax] [[$right getBBox] xMin] \
      [expr {max([[$left getBBox] yMin], [[$right getBBox] yMin])}] \
      [expr {min([[$left getBBox] yMax], [[$right getBBox] yMax])}]]
  }
}

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach gap $gaps {
    lassign $gap x0 x1 y0 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
      if {$intruders <= 5} {
        puts "       [$inst getName] in a back-to-back gap"
      }
    }
  }
}
set message "[llength $gaps] back-to-back gaps, $intruders cells inside"
if {$intruders} {
  fail $message
} else {
  pass $message
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

puts "pins"
proc pin_edge {bterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {[$box yMax] >= [$die yMax]} {
      return [list north $x]
    }
    if {[$box yMin] <= [$die yMin]} {
      return [list south $x]
    }
    if {[$box xMin] <= [$die xMin]} {
      return [list west $x]
    }
    if {[$box xMax] >= [$die xMax]} {
      return [list east $x]
    }
  }
  return [list none 0]
}

set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_edge $bterm] edge x
  if {[regexp {^in_} $name]} {
    set ok [expr {$edge eq "north" && [region_of $x] eq "centre"}]
    set want "north above the centre"
  } elseif {[regexp {^out_} $name]} {
    set ok [expr {$edge eq "south" && [region_of $x] eq "east"}]
    set want "south below the east region"
  } else {
    set ok [expr {$edge eq "west"}]
    set want "west"
  }
  incr checked
  if {!$ok} {
    incr misplaced
    if {$misplaced <= 5} {
      puts [format "       %s on %s at x %.2f, want %s" $name $edge $x $want]
    }
  }
}
set message "$checked signal pins, $misplaced off their edge"
if {$misplaced} {
  fail $message
} else {
  pass $message
}

source [file join [file dirname [info script]] .. flow scan_mux.tcl]

# A flip-flop with a clear counts as a scan cell when its D is driven, through
# buffers only, by its scan multiplexer, whose pins have their roles.
proc scan_muxed {inst} {
  set block [ord::get_db_block]
  set mux [scan_mux_of $block $inst]
  if {$mux eq "NULL" || [catch {scan_mux_pins $mux}]} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[$driver getInst] eq $mux} {
      return 1
    }
    if {![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain runs from scan_in[k] through SI and QN to scan_out[k]. Chain 0
# holds u_ahb's fab_clk flip-flops, chains 1 to 7 the rest, each with its
# falling-edge flip-flops first. Every register except the synchronizer
# stages is in a chain. A flip-flop with a clear (DFFASRHQN) is a scan cell
# only behind its scan multiplexer (scan_swap.tcl), whose A2 is its SI;
# any other plain flip-flop fails.
puts "scan chains"
set failures_before [llength $failures]
set scan_flops 0
set sync_flops 0
set muxed_flops 0
# The chain input of each scan multiplexer, by ITerm, leads to its flip-flop.
set ::scan_mux_flop {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)_scan_mux$} [$inst getName] -> flop_name]
      && [$block findInst $flop_name] ne "NULL"
      && ![catch {scan_mux_pins $inst} pins]} {
    dict set ::scan_mux_flop [dict get $pins chain] [$block findInst $flop_name]
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match {SDF[HL]x*} $master]} {
    incr scan_flops
  } elseif {[string match {DFF*} $master]} {
    if {[regexp {/stage1_q|u_sync} $name]} {
      incr sync_flops
    } elseif {[string match {DFFASRHQN*} $master] && [scan_muxed $inst]} {
      incr scan_flops
      incr muxed_flops
    } else {
      fail "$name is a $master, not a scan cell"
    }
  }
}
if {[llength $failures] == $failures_before} {
  pass "$scan_flops scan cells ($muxed_flops of them flip-flops with a clear behind a scan multiplexer), $sync_flops synchronizer stages kept plain"
}

# Port, repair and hold buffers may sit anywhere on a chain, so the walk
# passes through buffers and inverters to the next SI pin or to the port.
# Hold repair strings more than eight buffers on some scan connections.
proc chain_loads {net} {
  set found {}
  set ports {}
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          lappend found $inst
        } elseif {[dict exists $::scan_mux_flop $iterm]} {
          lappend found [dict get $::scan_mux_flop $iterm]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
      foreach bterm [$current getBTerms] {
        lappend ports [$bterm getName]
      }
    }
    set nets $next_nets
  }
  return [list $found $ports]
}

set stitched 0
set on_chains 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set seen_rising 0
  set problems {}
  set ended 0
  while {1} {
    lassign [chain_loads $net] flops ports
    if {"scan_out\[$chain\]" in $ports} {
      set ended 1
    }
    set next [lindex $flops 0]
    if {[llength $flops] > 1} {
      lappend problems "a scan output drives [llength $flops] SI pins"
    }
    if {$next eq ""} {
      break
    }
    incr length
    set name [$next getName]
    set falling [string match SDFL* [[$next getMaster] getName]]
    if {$falling && $seen_rising} {
      lappend problems "falling-edge $name after a rising-edge one"
    }
    set seen_rising [expr {$seen_rising || !$falling}]
    set in_ahb [string match u_ahb/* $name]
    if {($chain == 0) != $in_ahb} {
      lappend problems "$name on chain $chain"
    }
    if {$length > $scan_flops} {
      lappend problems "loop"
      break
    }
    set net [[$next findITerm QN] getNet]
  }
  if {$length == 0} {
    continue
  }
  incr stitched
  incr on_chains $length
  if {!$ended} {
    lappend problems "does not end at scan_out\[$chain\]"
  }
  set message "chain $chain: $length flip-flops"
  if {[llength $problems]} {
    fail "$message, [lindex $problems 0] ([llength $problems] problems)"
  } else {
    pass $message
  }
}
if {$stitched == 0} {
  puts "  note chains not stitched yet"
} elseif {$stitched != 8 || $on_chains != $scan_flops} {
  fail "$stitched chains hold $on_chains of $scan_flops scan cells"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# With SPARE_CELLS=1, 27 groups of the mix below, each fixed in place, with
# gates and tie cell dont_touch, and none without it. An unused gate has
# every input on its group's tie net and no load; a used one, connected by
# a stepping, is counted.
puts "spare cells"
set want_groups [expr {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) eq "1" ? 27 : 0}]
set group_mix {SDFHx1 2 XOR2x1 2 XNOR2x1 2 NAND2x1 4 NOR2x1 4 NAND3x1 1 NOR3x1 2
               AOI22x1 1 OAI22x1 1 AO22x1 2 INVx2 4 BUFx4 2 HB4xp67 2 TIELOx1 1}
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
set spare_cells 0
set spare_area 0.0
set used 0
set group_problems {}
set centres {}
dict for {group members} $groups {
  set mix {}
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set cell [regsub {_ASAP7_75t_L$} [$master getName] {}]
    dict incr mix $cell
    incr spare_cells
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend group_problems "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {$cell eq "SDFHx1"} {
      continue
    }
    if {![$inst isDoNotTouch]} {
      lappend group_problems "[$inst getName] is not dont_touch"
    }
    if {$cell eq "TIELOx1"} {
      continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "${group}_tie_lo")} {
        set tied 0
      }
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set tied 0
      }
    }
    if {!$tied} {
      incr used
    }
  }
  foreach {cell count} $group_mix {
    if {![dict exists $mix $cell] || [dict get $mix $cell] != $count} {
      lappend group_problems "$group holds [expr {[dict exists $mix $cell] ? [dict get $mix $cell] : 0}] $cell, want $count"
    }
  }
  lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

set logic_cells 0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set name [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] && ![regexp {^(BUF|TIE|HB)} $name]} {
    incr logic_cells
  }
}

# Distance from each standard cell to the nearest group centre
set farthest 0.0
set far_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest 1e12
  foreach centre $centres {
    lassign $centre cx cy
    set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set far_cell [$inst getName]
  }
}

set message [format "%d groups, %d cells, %.1f um2, %.2f%% of %d logic cells, %d gates used" \
  [dict size $groups] $spare_cells $spare_area [expr {100.0 * $spare_cells / max(1, $logic_cells)}] \
  $logic_cells $used]
if {[dict size $groups] != $want_groups} {
  fail "$message (want $want_groups groups, SPARE_CELLS=[expr {$want_groups ? 1 : 0}])"
} elseif {[llength $group_problems]} {
  fail "$message, [lindex $group_problems 0] ([llength $group_problems] problems)"
} else {
  pass $message
}
if {[llength $centres]} {
  pass [format "every cell within %.1f um of a group centre (farthest %s)" [expr {$farthest / $dbu}] $far_cell]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

puts "routing layers"
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer M7] getRoutingLevel]
set max_layer [setting MAX_ROUTING_LAYER]
set layer [$tech findLayer $max_layer]
if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_signal} {
  fail "MAX_ROUTING_LAYER is '$max_layer', above M7"
} else {
  pass "MAX_ROUTING_LAYER $max_layer"
}

# Pins, and wires once the block is routed, stay on M7 or below.
set high 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
        incr high
      }
    }
  }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
      incr high
      break
    }
  }
}
if {$high} {
  fail "$high signal pins or nets above M7"
} else {
  pass "no signal pin or wire above M7"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
  puts "check_floorplan: FAIL ([llength $failures])"
  exit 1
}
puts "check_floorplan: PASS"
