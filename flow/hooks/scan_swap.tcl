# ============================================================================
# scan_swap.tcl : scan flip-flops in place of plain ones
# ============================================================================

# The flow's scan insertion fails on ASAP7, so each DFFHQN becomes an SDFH and
# each DFFLQN an SDFL of the same drive, under the same name. Synchronizer
# stages stay plain flip-flops.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_enable] getNet]

# Every sync2 holds stage1_q and a second stage named after its output, so
# the instance is known by its first stage.
set synchronizers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)/stage1_q} [$inst getName] -> prefix]} {
    lappend synchronizers "$prefix/*"
  }
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    continue
  }
  set name [$inst getName]
  set in_synchronizer 0
  foreach pattern $synchronizers {
    if {[string match $pattern $name]} {
      set in_synchronizer 1
    }
  }
  if {$in_synchronizer} {
    incr kept
    continue
  }

  set scan_master [$db findMaster "SDF${edge}${drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 910 "scan_swap: no SDF${edge}${drive} in the $vt library"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation $x $y
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

utl::info FLW 911 "scan_swap: $swapped flip-flops swapped, $kept synchronizer stages kept"
