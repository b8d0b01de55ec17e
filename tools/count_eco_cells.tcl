# ============================================================================
# count_eco_cells.tcl : cells added, removed, resized and moved by an ECO
# ============================================================================

# Fill and decap cells are placed anew after every route, so they are not
# counted. Added, resized and moved cells count against the limit.
set limit 250
set fill_masters {FILLER* DECAP*}

proc cells {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set cells {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [[$inst getMaster] getName]
    set fill 0
    foreach pattern $::fill_masters {
      if {[string match $pattern $master]} {
        set fill 1
      }
    }
    if {!$fill} {
      dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}

set base [cells $::env(COUNT_BASE)]
set eco  [cells $::env(COUNT_ECO)]

set added   {}
set removed {}
set resized {}
set moved   {}
dict for {name cell} $eco {
  if {![dict exists $base $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $base $name] master x y orient
  lassign $cell new_master new_x new_y new_orient
  if {$master ne $new_master} {
    lappend resized $name
  }
  if {$x != $new_x || $y != $new_y || $orient ne $new_orient} {
    lappend moved $name
  }
}
dict for {name cell} $base {
  if {![dict exists $eco $name]} {
    lappend removed $name
  }
}

# ---- Report
foreach {label names} [list added $added removed $removed resized $resized moved $moved] {
  foreach name [lrange [lsort $names] 0 19] {
    puts [format "  %-8s %s" $label $name]
  }
  if {[llength $names] > 20} {
    puts [format "  %-8s ... %d more" $label [expr {[llength $names] - 20}]]
  }
}
set total [llength [lsort -unique [concat $added $resized $moved]]]
puts [format "%-24s %6d" "cells added"   [llength $added]]
puts [format "%-24s %6d" "cells removed" [llength $removed]]
puts [format "%-24s %6d" "cells resized" [llength $resized]]
puts [format "%-24s %6d" "cells moved"   [llength $moved]]
puts [format "%-24s %6d of %d" "added, resized or moved" $total $limit]
if {$total > $limit} {
  puts "count_eco_cells: FAIL, $total cells over the limit of $limit"
  exit 1
}
puts "count_eco_cells: PASS"
