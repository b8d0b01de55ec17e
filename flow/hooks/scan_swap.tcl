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

# ---- Flip-flops with a clear
# ASAP7 has no scan flip-flop with a clear, so each DFFASRHQN outside a
# synchronizer (the stream handshake registers in_ready and out_valid) gets
# a scan multiplexer in front of D: an AO22 named <flip-flop>_scan_mux that
# passes SI (A2) while scan_enable (A1) is high and the functional D (B2)
# while its inverse (B1, from an inverter of its own) is high. The pair is
# a scan cell like an SDFH: the stitch hook connects the chain to A2 and
# takes the next link from QN, and the clear stays on RESETN. Repair may
# later swap A1 with A2 or B1 with B2, so the checks find the pins by their
# nets (flow/scan_mux.tcl).
set muxed 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFASRHQNx\d_ASAP7_75t_(\w+)$} $master_name -> vt]} {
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
    continue
  }
  set mux_master [$db findMaster "AO22x1_ASAP7_75t_${vt}"]
  set inv_master [$db findMaster "INVx1_ASAP7_75t_${vt}"]
  if {$mux_master eq "NULL" || $inv_master eq "NULL"} {
    utl::error FLW 913 "scan_swap: no AO22x1 or INVx1 in the $vt library"
  }
  set d_pin [$inst findITerm D]
  set functional [$d_pin getNet]
  if {$functional eq "NULL"} {
    utl::error FLW 914 "scan_swap: $name has no D net"
  }
  set inverter [odb::dbInst_create $block $inv_master "${name}_scan_inv"]
  set enable_n [odb::dbNet_create $block "${name}_scan_enable_n"]
  [$inverter findITerm A] connect $scan_enable
  [$inverter findITerm Y] connect $enable_n

  set mux [odb::dbInst_create $block $mux_master "${name}_scan_mux"]
  set mux_out [odb::dbNet_create $block "${name}_scan_d"]
  $d_pin disconnect
  $d_pin connect $mux_out
  [$mux findITerm Y]  connect $mux_out
  [$mux findITerm A1] connect $scan_enable
  [$mux findITerm B1] connect $enable_n
  [$mux findITerm B2] connect $functional
  incr muxed
}

utl::info FLW 915 "scan_swap: $muxed flip-flops with a clear get a scan multiplexer"
