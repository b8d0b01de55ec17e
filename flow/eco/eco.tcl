# ============================================================================
# eco.tcl : late change on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] signature.tcl]
source [file join [file dirname [info script]] edit.tcl]
source [file join [file dirname [info script]] equivalence.tcl]
source [file join [file dirname [info script]] simulation.tcl]

# The main run owns most of the memory, so this one goes first under pressure.
exec sh -c "echo 1000 > /proc/[pid]/oom_score_adj"

set base     $::env(ECO_BASE)
set revision $::env(ECO_REVISION)

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The netlist that the database implements, and the patched one
set old_db [odb::dbDatabase_create]
odb::read_db $old_db $base/1_synth.odb
set old_block [[$old_db getChip] getBlock]
set new_db [odb::dbDatabase_create]
odb::read_db $new_db $::env(RESULTS_DIR)/1_synth.odb
set new_block [[$new_db getChip] getBlock]

# ---- Registers named by Yosys
# Registers that Yosys creates itself (a recoded state machine) are named by
# a counter that shifts with any change elsewhere. They are paired in order
# within their module and given the base's names, and the proof below shows
# any pairing that does not hold as a changed register.
set old_auto [auto_registers $old_block]
dict for {module entries} [auto_registers $new_block] {
  if {![dict exists $old_auto $module]
      || [llength [dict get $old_auto $module]] != [llength $entries]} {
    utl::warn FLW 949 "eco: registers named by Yosys in $module not paired"
    continue
  }
  foreach new [lsort -integer -index 0 $entries] \
          old [lsort -integer -index 0 [dict get $old_auto $module]] {
    set name [lindex $old 1]
    set clash [$new_block findInst $name]
    if {$clash ne "NULL" && $clash ne [lindex $new 2]} {
      $clash rename "${name}_renamed"
    }
    [lindex $new 2] rename $name
  }
}

# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------

set old_ends [endpoints $old_block]
set new_ends [endpoints $new_block]
set changed {}
set suspects {}
dict for {name net} $new_ends {
  if {![dict exists $old_ends $name]} {
    lappend changed $name
  } elseif {[signature::of $net] != [signature::of [dict get $old_ends $name]]} {
    if {[simulation::of $net] != [simulation::of [dict get $old_ends $name]]} {
      lappend changed $name
    } else {
      lappend suspects $name
    }
  }
}
file mkdir $::env(OBJECTS_DIR)/eco
set changed [concat $changed [unproved_endpoints $old_ends $new_ends $suspects $::env(OBJECTS_DIR)/eco $::env(NUM_CORES)]]
utl::info FLW 948 "eco: [llength $suspects] endpoints proved or refuted, [llength $changed] changed"

# The flow removes registers that drive nothing, so a register missing from
# the database is new only if the old netlist lacks it too. Others are added
# later if a copied cone reads them.
set new_registers {}
foreach inst [$new_block getInsts] {
  if {[is_register $inst] && [$block findInst [$inst getName]] eq "NULL"
      && [$old_block findInst [$inst getName]] eq "NULL"} {
    lappend new_registers [$inst getName]
  }
}
set removed_registers {}
foreach inst [$old_block getInsts] {
  if {[is_register $inst] && [$new_block findInst [$inst getName]] eq "NULL"
      && [$block findInst [$inst getName]] ne "NULL"} {
    lappend removed_registers [$inst getName]
  }
}
utl::info FLW 940 "eco: [llength $changed] changed endpoints,\
  [llength $new_registers] new registers, [llength $removed_registers] removed"
foreach name $changed {
  puts "eco: changed $name"
}

# Every net of the database that a copied cone may reuse
set ::base_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set id [signature::of $net]
  if {![dict exists $::base_nets $id]} {
    dict set ::base_nets $id $net
  }
}

# Nets of the changed endpoints' cones in the database, nearest to the
# endpoints first. A copied cone takes these before other nets of the same
# function, so that it keeps the hold buffers of the base's paths instead of
# needing delay cells of its own.
set db_ends [endpoints $block]
set frontier {}
foreach name $changed {
  if {[dict exists $db_ends $name]} {
    lappend frontier [dict get $db_ends $name]
  }
}
set ::cone_nets {}
set visited {}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    set id [signature::of $net]
    if {![dict exists $::cone_nets $id]} {
      dict set ::cone_nets $id $net
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [is_register [$driver getInst]] || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next [$iterm getNet]
      }
    }
  }
  set frontier $next
}

# Simulated values of the nets of the changed modules
set modules {}
foreach name $changed {
  regsub {^port:} $name {} name
  dict set modules [lindex [split $name /] 0] 1
}
set ::base_values {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] in {POWER GROUND CLOCK} || $driver eq "NULL"
      || ![dict exists $modules [lindex [split [[$driver getInst] getName] /] 0]]} {
    continue
  }
  set bits [simulation::of $net]
  if {[simulation::useful $bits] && ![dict exists $::base_values $bits]} {
    dict set ::base_values $bits $net
  }
}

# Nets of the patched cones whose simulated value, or its complement, one
# of those nets shares are proved equal to it before the copy may reuse it.
# Random patterns rarely carry through a long adder, so an unproved match is
# never used.
set candidates {}
set inverted {}
set work {}
foreach name $changed {
  lappend work [dict get $new_ends $name]
}
set seen {}
while {[llength $work]} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [is_register [$driver getInst]] || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set bits [simulation::of $net]
  set complement [expr {$bits ^ $simulation::mask}]
  if {![dict exists $::base_nets [signature::of $net]] && [simulation::useful $bits]} {
    if {[dict exists $::base_values $bits]} {
      dict set candidates "m[dict size $candidates]" [list [dict get $::base_values $bits] $net]
    } elseif {[dict exists $::base_values $complement]} {
      lappend inverted "m[dict size $candidates]"
      dict set candidates "m[dict size $candidates]" [list [dict get $::base_values $complement] $net]
    }
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend work [$iterm getNet]
    }
  }
}
set base_side {}
set new_side {}
dict for {name pair} $candidates {
  dict set base_side $name [lindex $pair 0]
  dict set new_side $name [lindex $pair 1]
}
file mkdir $::env(OBJECTS_DIR)/eco_match
set refuted [unproved_endpoints $base_side $new_side [dict keys $candidates] \
  $::env(OBJECTS_DIR)/eco_match $::env(NUM_CORES) $inverted]
set ::proven_matches {}
dict for {name pair} $candidates {
  if {$name ni $refuted} {
    dict set ::proven_matches [lindex $pair 1] [list [lindex $pair 0] [expr {$name in $inverted}]]
  }
}
utl::info FLW 951 "eco: [dict size $::base_values] nets of [join [dict keys $modules] {, }] simulated,\
  [dict size $::proven_matches] of [dict size $candidates] matches proved"

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set ::prefix      "eco_${revision}_"
set ::added_insts {}
set ::touched_nets {}
set dead_nets {}

set ::added_registers {}
foreach name $new_registers {
  add_register [$new_block findInst $name]
}

foreach name $changed {
  # An output port keeps its buffer, whose input is rewired instead.
  if {[regexp {^port:(.*)$} $name -> port]} {
    set sink [$block findBTerm $port]
    set source [[$new_block findBTerm $port] getNet]
    set driver [[$sink getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set sink [[$driver getInst] findITerm A]
    }
  } else {
    lassign [split_pin $name] inst_name pin
    if {[$block findInst $inst_name] eq "NULL"} {
      continue
    }
    set sink [endpoint_iterm $block $inst_name $pin]
    set source [[endpoint_iterm $new_block $inst_name $pin] getNet]
  }
  set net [copy_net $source]
  set old_net [$sink getNet]
  if {$old_net eq $net} {
    continue
  }
  if {$old_net ne "NULL"} {
    $sink disconnect
    lappend dead_nets [$old_net getName]
  }
  $sink connect $net
  dict set ::touched_nets [$net getName] 1
}

# Pins of new registers other than clock and scan. The list grows while
# their cones are copied.
for {set index 0} {$index < [llength $::added_registers]} {incr index} {
  set name [lindex $::added_registers $index]
  set inst [$block findInst $name]
  foreach iterm [[$new_block findInst $name] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [$iterm isOutputSignal] || $pin in {CLK SI SE}} {
      continue
    }
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      [$inst findITerm $pin] connect [copy_net [$iterm getNet]]
    }
  }
}

# ---- Removed registers
# Each leaves its scan chain by joining its predecessor to its successor.
foreach name $removed_registers {
  set inst [$block findInst $name]
  set scan_in [$inst findITerm SI]
  if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
    set successor [scan_successor [[$inst findITerm QN] getNet]]
    if {$successor ne ""} {
      $successor disconnect
      $successor connect [$scan_in getNet]
      dict set ::touched_nets [[$scan_in getNet] getName] 1
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend dead_nets [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
}

# ---- Dead gates
set removed [sweep $dead_nets]
utl::info FLW 941 "eco: [llength $::added_insts] cells added, [llength $removed] removed"

# ---- Proof of the edit
# Net matches by simulation are only candidates, so every edited endpoint is
# proved against the patched netlist.
set edited_ends [endpoints $block]
set edited {}
foreach name [dict keys $new_ends] {
  set register [lindex [split_pin $name] 0]
  if {($name in $changed || $register in $::added_registers) && [dict exists $edited_ends $name]} {
    lappend edited $name
  }
}
file mkdir $::env(OBJECTS_DIR)/eco_proof
set wrong [unproved_endpoints $edited_ends $new_ends $edited $::env(OBJECTS_DIR)/eco_proof $::env(NUM_CORES)]
if {[llength $wrong]} {
  utl::error FLW 952 "eco: [llength $wrong] of [llength $edited] edited endpoints differ from the\
    patched netlist, first [lindex $wrong 0]"
}
utl::info FLW 953 "eco: [llength $edited] edited endpoints proved equal to the patched netlist"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the pins that it connects to, repeated
# so that cells deep in a cone settle between their placed neighbours. The
# legalizer then takes the nearest free sites, which are the spare sites
# left around u_gain and u_config.
set core [$block getCoreArea]
set start_x [expr {([$core xMin] + [$core xMax]) / 2}]
set start_y [expr {([$core yMin] + [$core yMax]) / 2}]
set location {}
foreach inst $::added_insts {
  dict set location $inst [list $start_x $start_y]
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $::added_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
          || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $location $neighbour]} {
          lassign [dict get $location $neighbour] x y
        } else {
          set x [[$neighbour getBBox] xMin]
          set y [[$neighbour getBBox] yMin]
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set location $inst [list \
        [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
dict for {inst point} $location {
  lassign $point x y
  $inst setLocation [expr {max([$core xMin], min([$core xMax] - 2 * $dbu, $x))}] \
                    [expr {max([$core yMin], min([$core yMax] - 2 * $dbu, $y))}]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock and scan of new registers
# ----------------------------------------------------------------------------

set ::scan_pins {}

foreach name $::added_registers {
  set inst [$block findInst $name]
  set leaf [clock_leaf $inst [$new_block findInst $name]]
  [$inst findITerm CLK] connect $leaf
  dict set ::touched_nets [$leaf getName] 1
  puts "eco: $name clocked by [$leaf getName]"

  if {[$inst findITerm SI] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set neighbour [scan_neighbour $inst $leaf]
  set neighbour_out [[$neighbour findITerm QN] getNet]
  set successor [scan_successor $neighbour_out]
  set own_out [[$inst findITerm QN] getNet]
  if {$own_out eq "NULL"} {
    set own_out [odb::dbNet_create $block "${::prefix}[string map {/ _} $name]_qn"]
    [$inst findITerm QN] connect $own_out
  }
  $successor disconnect
  $successor connect $own_out
  [$inst findITerm SI] connect $neighbour_out
  lappend ::scan_pins "$name/SI"
  if {[string match *dbITerm $successor] && [[$successor getMTerm] getName] eq "SI"} {
    lappend ::scan_pins "[[$successor getInst] getName]/SI"
  }
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  foreach net [list $neighbour_out $own_out] {
    dict set ::touched_nets [$net getName] 1
  }
  puts "eco: $name joins the scan chain after [$neighbour getName]"
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

# Unchanged cells are locked, so only new and resized cells move.
proc place_new_cells {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::movable $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

set ::movable {}
foreach inst $::added_insts {
  dict set ::movable $inst 1
}
place_new_cells
global_route -end_incremental

# ----------------------------------------------------------------------------
# Repair of the touched logic
# ----------------------------------------------------------------------------

# Every other cell and net is dont_touch, so the repair can size and buffer
# only what the change added. Its wires are estimated from placement, since
# the incremental global route leaves some rewired nets without a tree for
# the resizer (RSZ-0074).
#
# The incremental global route is open from here to the end of the edit, so
# that it routes every net that the repair and the delay cells rewire. In
# run E003 it was opened only after the repair, and two nets between added
# cells and the repair's buffers kept no guide and were left open by the
# detailed route.
global_route -start_incremental
estimate_parasitics -placement
set free_nets [dict keys $::touched_nets]
foreach inst $::added_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend free_nets [[$iterm getNet] getName]
    }
  }
}
set free_nets [lsort -unique $free_nets]
foreach inst [$block getInsts] {
  $inst setDoNotTouch [expr {![dict exists $::movable $inst]}]
}
foreach net [$block getNets] {
  $net setDoNotTouch [expr {[lsearch -exact -sorted $free_nets [$net getName]] < 0}]
}

report_worst_slack -max
report_worst_slack -min
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Pin swaps, cloning and buffer removal are skipped: they rewire nets
# outside the change, which dont_touch refuses with an error (ODB-0373).
# A buffer that the resizer wants on an unchanged net stops it the same way
# (RSZ-3006), and that repair is then reported and left out.
set repair_args {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -verbose}
# The design repair works on placement estimates, so it takes a margin of
# 20% on slew and capacitance. Without one, in run E004, it repaired
# nothing, and after the route six pins of u_gain read 321.9 ps of slew at
# SS against the limit of 320: the copied cones had added 16 loads to one
# register's output net.
if {[catch {repair_design -slew_margin 20 -cap_margin 20 -verbose} message]} {
  utl::warn FLW 955 "eco: repair_design stopped: $message"
}
if {[catch {repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$repair_args} message]} {
  utl::warn FLW 956 "eco: repair_timing stopped: $message"
}

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# ---- Hold on the edited endpoints
# repair_timing -hold works through every hold miss of the block and stops
# on a dont_touch net (RSZ-3009), so the edited endpoints get delay cells of
# their own at the load pin, a pass at a time, once dont_touch is lifted.
# The delay cell grows with the miss, about 12 ps a stage at the fast corner.
# Its size is rounded up, because a cell sized down leaves a few ps and
# takes a second cell in the next pass.
set hold_pins {}
foreach name [concat $edited $::scan_pins] {
  if {![string match port:* $name]} {
    lappend hold_pins [get_pins $name]
  }
}
set count 0
for {set pass 0} {$pass < 4} {incr pass} {
  set inserted 0
  foreach pin $hold_pins {
    set slack [get_property $pin slack_min]
    if {$slack >= $::env(HOLD_SLACK_MARGIN)} {
      continue
    }
    puts [format "eco: hold %7.1f ps at %s" $slack [get_full_name $pin]]
    incr count
    set stages [expr {int(ceil(($::env(HOLD_SLACK_MARGIN) - $slack) / 12.0))}]
    set cell HB[expr {min(4, 1 + $stages)}]xp67_ASAP7_75t_L
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -buffer_name "${::prefix}hold_$count" -net_name "${::prefix}hold_net_$count"
    incr inserted
  }
  utl::info FLW 954 "eco: pass $pass, $inserted delay cells before edited endpoints"
  if {$inserted == 0} {
    break
  }
  estimate_parasitics -placement
}
foreach pin $hold_pins {
  if {[get_property $pin slack_min] < $::env(HOLD_SLACK_MARGIN)} {
    utl::warn FLW 958 "eco: hold below the margin at [get_full_name $pin] after the delay cells"
  }
}

# ---- Cells added or resized by the repair
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend ::added_insts $inst
    dict set ::movable $inst 1
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    dict set ::movable $inst 1
  }
}

place_new_cells
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
utl::info FLW 942 "eco: [llength $::added_insts] cells added, [dict size $::movable] placed or moved"

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------

# Nets whose pins changed or moved lose their wires and are routed anew by
# eco_route.tcl.
set rerouted {}
dict for {inst unused} $::movable {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] 1
    }
  }
}
foreach name [dict keys $::touched_nets] {
  dict set rerouted $name 1
}
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 943 "eco: [dict size $rerouted] nets to route"

# The detailed route leaves a net without a guide open. Such a net gets a
# global route of its own: one of its pins is connected again inside an
# incremental round, which marks the net for routing.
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
set unguided [unguided_nets $block [dict keys $rerouted]]
if {[llength $unguided] > 0} {
  utl::warn FLW 944 "eco: [llength $unguided] nets without a global route:\
    [join [lmap net $unguided {$net getName}] {, }]"
  global_route -start_incremental
  foreach net $unguided {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
  set unguided [unguided_nets $block [dict keys $rerouted]]
  if {[llength $unguided] > 0} {
    utl::error FLW 945 "eco: no global route for [join [lmap net $unguided {$net getName}] {, }]"
  }
}

write_db $::env(RESULTS_DIR)/5_eco_edit.odb
