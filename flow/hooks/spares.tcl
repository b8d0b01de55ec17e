# ============================================================================
# spares.tcl : spare-cell groups for metal-only steppings
# ============================================================================

# The flow sources hooks inside a procedure, so the names that the procedures
# below share are global.
global block dbu group_rows group_width rows row_count busy

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] strip.tcl]

# ---- Group contents
# Rows of one group, west to east. The last cell of the first row is the
# tie cell that holds every spare input low.
set group_rows {
  {SDFHx1 XOR2x1 XOR2x1 TIELOx1}
  {SDFHx1 XNOR2x1 XNOR2x1}
  {NAND2x1 NAND2x1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 NOR2x1 NOR2x1 INVx2}
  {NAND3x1 NOR3x1 NOR3x1 AOI22x1 OAI22x1}
  {AO22x1 AO22x1 INVx2 INVx2 INVx2 BUFx4 BUFx4 HB4xp67 HB4xp67}
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster "${name}_ASAP7_75t_L"]
  if {$master eq "NULL"} {
    utl::error FLW 990 "spares: no ${name}_ASAP7_75t_L"
  }
  return $master
}

set group_width 0
foreach row $group_rows {
  set width 0
  foreach cell $row {
    incr width [[spare_master $cell] getWidth]
  }
  set group_width [expr {max($group_width, $width)}]
}

# ---- Occupied boxes
# Macros with their halo, hard blockages and every cell placed so far
# (taps). Standard cells are only globally placed here and flow around the
# groups later.
set halo [expr {round(1.0 * $dbu)}]
set taken {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set status [$inst getPlacementStatus]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {$status in {FIRM LOCKED COVER}} {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# ---- Rows
# Rows are cut around the macros, so one row level holds several segments.
# Each level lists the x intervals that are not free in it: occupied boxes
# and the stretches between its segments.
set segments {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set box [$row getBBox]
  dict lappend segments $row_y [list $row_x [$box xMax]]
  dict set orients $row_y [$row getOrient]
  set site_width  [[$row getSite] getWidth]
  set site_height [[$row getSite] getHeight]
}
set level_ys [lsort -integer [dict keys $segments]]
set row_count [llength $level_ys]
set grid_x0 [$strip_core xMin]
set grid_x1 [$strip_core xMax]

set rows {}
for {set index 0} {$index < $row_count} {incr index} {
  set y [lindex $level_ys $index]
  lappend rows [list $y $grid_x0 $grid_x1 $site_width [dict get $orients $y] $site_height]
  set busy($index) {}
  set free_x $grid_x0
  foreach segment [lsort -integer -index 0 [dict get $segments $y]] {
    lassign $segment x0 x1
    if {$x0 > $free_x} {
      lappend busy($index) [list $free_x $x0]
    }
    set free_x [expr {max($free_x, $x1)}]
  }
  if {$free_x < $grid_x1} {
    lappend busy($index) [list $free_x $grid_x1]
  }
}

# Levels abut and share one height, so a box's levels follow from its y span.
proc take {x0 y0 x1 y1} {
  global rows row_count busy
  lassign [lindex $rows 0] base - - - - height
  set first [expr {max(0, ($y0 - $base) / $height)}]
  set last  [expr {min($row_count - 1, ($y1 - $base + $height - 1) / $height - 1)}]
  for {set index $first} {$index <= $last} {incr index} {
    lappend busy($index) [list $x0 $x1]
  }
}

foreach box $taken {
  take {*}$box
}

# ---- Placement of one group
# For every set of adjacent rows near the target, the stretches free in
# all of them are searched, and the site nearest to the target is kept.
proc place_group {index target_x target_y reason} {
  global rows row_count group_rows group_width dbu block busy
  set height [llength $group_rows]
  set tx [expr {round($target_x * $dbu)}]
  set ty [expr {round($target_y * $dbu)}]
  set reach [expr {round(60.0 * $dbu)}]
  set best {}
  for {set first 0} {$first + $height <= $row_count} {incr first} {
    lassign [lindex $rows $first] y0 row_x0 row_x1 site_width - site_height
    set y1 [expr {[lindex $rows [expr {$first + $height - 1}] 0] + $site_height}]
    set centre_y [expr {($y0 + $y1) / 2}]
    if {abs($centre_y - $ty) > $reach} {
      continue
    }
    set intervals {}
    for {set offset 0} {$offset < $height} {incr offset} {
      lappend intervals {*}$busy([expr {$first + $offset}])
    }
    lappend intervals [list $row_x1 [expr {$row_x1 + 1}]]
    set free_x $row_x0
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval busy_x0 busy_x1
      if {$busy_x0 - $free_x >= $group_width} {
        set x [expr {max($free_x, min($tx - $group_width / 2, $busy_x0 - $group_width))}]
        set x [expr {$row_x0 + (($x - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
        if {$x + $group_width <= $busy_x0} {
          set distance [expr {abs($x + $group_width / 2 - $tx) + abs($centre_y - $ty)}]
          if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $first $x]
          }
        }
      }
      set free_x [expr {max($free_x, $busy_x1)}]
    }
  }
  if {![llength $best]} {
    utl::error FLW 991 "spares: no free sites for group $index ($reason)"
  }
  lassign $best distance first x0

  # Cells and nets of the group
  set name [format "spare_%02d" $index]
  set tie_net [odb::dbNet_create $block "${name}_tie_lo"]
  set scan_enable [[$block findBTerm scan_enable] getNet]
  set clock [[$block findBTerm core_clk] getNet]
  set counts {}
  set cells 0
  for {set offset 0} {$offset < $height} {incr offset} {
    lassign [lindex $rows [expr {$first + $offset}]] y row_x0 row_x1 site_width orient
    set x $x0
    foreach cell [lindex $group_rows $offset] {
      set master [spare_master $cell]
      set kind [string tolower [regsub {x\d+$} $cell {}]]
      dict incr counts $kind
      set inst [odb::dbInst_create $block $master "${name}_${kind}_[expr {[dict get $counts $kind] - 1}]"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      incr cells
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$cell eq "TIELOx1"} {
          $iterm connect $tie_net
        } elseif {$cell eq "SDFHx1"} {
          switch -- $pin {
            D   { $iterm connect $tie_net }
            SE  { $iterm connect $scan_enable }
            CLK { $iterm connect $clock }
            QN  { $iterm connect [odb::dbNet_create $block "[$inst getName]_qn"] }
          }
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      if {$cell ne "SDFHx1"} {
        lappend ::spare_fixed $inst
      }
    }
    take $x0 $y $x [expr {$y + [lindex $rows $first 5]}]
  }
  lappend ::spare_tie_nets $tie_net
  lappend ::spare_centres [list [expr {$x0 + $group_width / 2}] [expr {([lindex $rows $first 0] + $y) / 2}]]
  utl::info FLW 992 [format "spares: %s, %d cells at %.2f %.2f, %.1f um from its target (%s)" \
    $name $cells [expr {$x0 / double($dbu)}] [expr {[lindex $rows $first 0] / double($dbu)}] \
    [expr {$distance / double($dbu)}] $reason]
  return $cells
}

# ---- Targets by query
proc centroid {pattern} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 993 "spares: no cell matches $pattern"
  }
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# Facing channels lie between an MY macro and the R0 macro east of it, and
# back-to-back gaps between an R0 macro and the MY macro east of it.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
                         [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
  }
}
set macros [lsort -real -index 0 $macros]
set south_y [expr {($core_y0 + [tcl::mathfunc::min {*}[lmap m $macros {lindex $m 2}]]) / 2}]

set targets {}
foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
  lassign $left  left_x0  left_x1  left_y0  left_orient
  lassign $right right_x0 right_x1 right_y0 right_orient
  set gap [expr {$right_x0 - $left_x1}]
  set middle [expr {($left_x1 + $right_x0) / 2}]
  if {$left_orient eq "MY" && $right_orient eq "R0" && $gap > 5.0 && $gap < 40.0} {
    lappend targets [list $middle [expr {(max($left_y0, $right_y0) + $core_y1) / 2}] "facing channel"]
  } elseif {$left_orient eq "R0" && $right_orient eq "MY" && $gap <= 5.0} {
    lappend targets [list $middle $south_y "south band, back-to-back gap"]
  }
}
lappend targets [list $west_banks_x0 $south_y "south band, west edge of the banks"]

foreach {pattern count} {u_gain/gain_next_q* 4 u_config/rsp_rdata* 2 u_config/u_gate_* 2} {
  lassign [centroid $pattern] x y
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend targets [list $x $y "centroid of $pattern"]
  }
}

# ---- Groups
set ::spare_fixed {}
set ::spare_tie_nets {}
set ::spare_centres {}
set index 0
set total 0
foreach target $targets {
  lassign $target x y reason
  incr total [place_group $index $x $y $reason]
  incr index
}

# The last groups go, one at a time, to the standard cell that stands
# farthest from every group so far.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]
      && ![string match spare_* [$inst getName]] && [$inst isPlaced]} {
    lappend cells [$inst getLocation]
  }
}
for {set extra 0} {$extra < 2} {incr extra} {
  set farthest -1
  foreach cell $cells {
    lassign $cell x y
    set nearest 1e12
    foreach centre $::spare_centres {
      lassign $centre centre_x centre_y
      set nearest [expr {min($nearest, abs($x - $centre_x) + abs($y - $centre_y))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set target $cell
    }
  }
  lassign $target x y
  incr total [place_group $index [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [format "farthest cell, %.1f um from every group" [expr {$farthest / double($dbu)}]]]
  incr index
}
# Supplies first, because global_connect skips dont_touch cells.
global_connect
foreach inst $::spare_fixed {
  $inst setDoNotTouch 1
}
foreach net $::spare_tie_nets {
  $net setDoNotTouch 1
}
utl::info FLW 994 "spares: $index groups, $total cells"
