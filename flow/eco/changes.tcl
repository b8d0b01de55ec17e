# ============================================================================
# changes.tcl : what a revision changes against its start database
# ============================================================================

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
set_wire_rc -clock -layer M5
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
