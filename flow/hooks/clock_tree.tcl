# ============================================================================
# clock_tree.tcl : clock gates, SRAM clock pins and tree options
# ============================================================================

source [file join [file dirname [info script]] padding.tcl]

set block [ord::get_db_block]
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

# ---- Spare flip-flops off the tree
# As sinks of the tree builder they broke the port-register skew (run
# S001), so they join the nearest free-running leaf after CTS (post_cts.tcl).
set spare_pins 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {[string match spare_* [$inst getName]] && $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    $clock_pin disconnect
    incr spare_pins
  }
}
utl::info FLW 997 "clock_tree: $spare_pins spare flip-flop clock pins taken off the tree"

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

# ---- Tree options
# The clock gates form the tree's macro level. Clusters of at most four gates
# within 20 um keep each gate's clock pin near its buffer. With the defaults
# a gate in u_config read 136 ps of clock slew at the typical corner.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L \
  -macro_clustering_size 4 -macro_clustering_max_diameter 20]
