# ============================================================================
# clock_tree.tcl : clock trunk and SRAM clock pins before CTS
# ============================================================================

source [file join [file dirname [info script]] padding.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# ---- Clock wire estimate
# The tree is routed on M4 to M7, whose resistance is near that of M5. The
# platform's default clock wire is three times as resistive.
set_wire_rc -clock -layer M5

# ---- SRAM clock pins off the tree
# The tree builder would put every SRAM on a macro tree of its own, clocked
# well ahead of the registers around it. Their clock pins are taken off here
# and hung on the register tree after CTS (post_cts.tcl).
set sram_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    $clock_pin disconnect
    incr sram_pins
  }
}
utl::info FLW 930 "clock_tree: $sram_pins SRAM clock pins taken off the tree"

# ---- Clock gates
# The RTL instantiates ICGx1, which cannot drive the wire to the middle of
# its registers with a sharp edge. Every gate is raised to ICGx4 here.
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster $gate_master
    incr gates
  }
}
utl::info FLW 934 "clock_tree: $gates clock gates raised to ICGx4"

# ---- Trunk along the south band
# core_clk enters low on the west edge. A chain of buffers carries it along
# the south band, under the macro row, to the middle of the strip, where the
# tree builder starts the spine to both ends from the last trunk buffer.
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set max_segment  [expr {80.0 * $dbu}]

set port     [$block findBTerm core_clk]
set port_net [$port getNet]
set pin_box  [[lindex [$port getBPins] 0] getBBox]
set core     [$block getCoreArea]
set trunk_y  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set trunk_x0 [expr {[$core xMin] + 1 * $dbu}]
set trunk_x1 [expr {([$core xMin] + [$core xMax]) / 2}]
set segments [expr {int(ceil(($trunk_x1 - $trunk_x0) / $max_segment))}]

# Every load of the port net moves to the spine net, which the last trunk
# buffer drives.
set spine_net [odb::dbNet_create $block clock_spine]
$spine_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $spine_net
}

set input_net $port_net
for {set stage 0} {$stage <= $segments} {incr stage} {
  set x [expr {round($trunk_x0 + $stage * ($trunk_x1 - $trunk_x0) / double($segments))}]
  set buffer [odb::dbInst_create $block $trunk_master clock_trunk_$stage]
  $buffer setLocation $x $trunk_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  if {$stage == $segments} {
    [$buffer findITerm Y] connect $spine_net
  } else {
    set input_net [odb::dbNet_create $block clock_trunk_net_$stage]
    $input_net setSigType CLOCK
    [$buffer findITerm Y] connect $input_net
  }
}
utl::info FLW 931 [format "clock_tree: trunk of %d buffers at y %.2f um to x %.2f um" \
  [expr {$segments + 1}] [expr {$trunk_y / double($dbu)}] [expr {$trunk_x1 / double($dbu)}]]
