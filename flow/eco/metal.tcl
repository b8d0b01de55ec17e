# ============================================================================
# metal.tcl : metal-only change on the spare cells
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

# Start database, netlists and changed endpoints
source [file join [file dirname [info script]] changes.tcl]

set folder $::env(OBJECTS_DIR)/metal
file mkdir $folder

# New loads on nets of the start slow down paths that the change does not
# touch, so the endpoints that it leaves are timed before and after.
proc block_slack {delay corner {skipped {}}} {
  foreach path [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack \
                  -group_path_count 100 -endpoint_path_count 1] {
    if {[get_full_name [get_property $path endpoint]] ni $skipped} {
      return [get_property $path slack]
    }
  }
}
estimate_parasitics -placement
set block_before [list [block_slack max slow] [block_slack min fast]]

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------

# Every cell's master and place, and the net of every pin, as the start
# database holds them
set start_cells {}
set start_pins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set start_cells $name [list [[$inst getMaster] getName] [$inst getLocation] \
                                   [$inst getOrient] [$inst getPlacementStatus]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    dict set start_pins "$name/[[$iterm getMTerm] getName]" [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
}

# ---- Twins
# Nets of the same function, such as a register's output and its buffered
# copies along the strip. A new load can take whichever stands nearest.
# Delay cells are slow drivers and stay out.
set twins {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] in {POWER GROUND CLOCK} || $driver eq "NULL"
      || [string match HB* [signature::family [[$driver getInst] getMaster]]]} {
    continue
  }
  dict lappend twins [signature::of $net] $net
}

# ---- Free spares
# A spare is free while its inputs hang on its group's tie net and its
# output is open. A spare flip-flop keeps its clock, scan input, scan enable
# and QN, so only its D pin tells.
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_[a-z0-9]+_\d+$} [$inst getName] -> group]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set tie "spare_${group}_tie_lo"
  set unused 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] in {POWER GROUND} || $pin in {CLK SI SE QN}} {
      continue
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne $tie)} {
      set unused 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set unused 0
    }
  }
  if {$unused && $master ne "TIELOx1_ASAP7_75t_L"} {
    dict lappend free $master $inst
  }
}
dict for {master insts} $free {
  utl::info FLW 801 [format "metal: %-22s %4d free spares" $master [llength $insts]]
}

# Centre of a pin, in database units
proc pin_point {term} {
  if {[string match *dbBTerm $term]} {
    set box [$term getBBox]
  } else {
    set box [[$term getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The free spare of a master nearest to a point
proc nearest_free {master point} {
  set best ""
  if {![dict exists $::free $master]} {
    return ""
  }
  foreach inst [dict get $::free $master] {
    set gap [distance [pin_point [lindex [$inst getITerms] 0]] $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  return $best
}

proc claim {inst} {
  set master [[$inst getMaster] getName]
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $inst]
  dict lappend ::used $master $inst
  dict set ::used_spares $inst 1
  return $inst
}

proc return_spare {inst} {
  set master [[$inst getMaster] getName]
  dict set ::used $master [lsearch -all -inline -not -exact [dict get $::used $master] $inst]
  dict unset ::used_spares $inst
  dict lappend ::free $master $inst
}

proc take_spare {master point} {
  set best [nearest_free $master $point]
  if {$best eq ""} {
    utl::error FLW 802 "metal: no free spare $master left"
  }
  return [claim $best]
}

# The spare's inputs leave the tie net. Spare gates and tie nets are
# dont_touch, which refuses any connection, so the flags are lifted here
# and set again at the end.
proc release_inputs {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_tie_lo [$net getName]]
        && [[$iterm getMTerm] getName] ni {SI SE CLK}} {
      $net setDoNotTouch 0
      $iterm disconnect
      dict set ::touched_nets [$net getName] 1
    }
  }
}

# ----------------------------------------------------------------------------
# Copied cones
# ----------------------------------------------------------------------------

# The cones are first copied into the database with the patched netlist's
# own cells, exactly as for a full change. They only mark the logic to be
# built and are removed once it is mapped onto spares.
global_route -start_incremental

set ::prefix          "eco_${revision}_"
set ::added_insts     {}
set ::touched_nets    {}
set ::added_registers {}
set ::used            {}
set ::used_spares     {}

foreach name $new_registers {
  add_register [$new_block findInst $name]
}
if {[llength $removed_registers]} {
  utl::warn FLW 803 "metal: [llength $removed_registers] registers of the start stay in place unread"
}

# Sinks of the changed endpoints, by the patched netlist's name. An output
# port keeps its buffer, whose input is rewired instead.
set sinks {}
foreach name $changed {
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
  dict set sinks $name $sink
  set old_net [$sink getNet]
  if {$old_net eq $net} {
    continue
  }
  if {$old_net ne "NULL"} {
    $sink disconnect
    dict set ::touched_nets [$old_net getName] 1
  }
  $sink connect $net
  dict set ::touched_nets [$net getName] 1
}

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

set copied {}
foreach inst $::added_insts {
  if {[is_register $inst]} {
    if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} {
      utl::error FLW 804 "metal: new register [$inst getName] is a [[$inst getMaster] getName], not a spare flip-flop"
    }
  } else {
    lappend copied $inst
  }
}
utl::info FLW 805 "metal: [llength $copied] cells copied, [llength $::added_registers] new registers"

# ----------------------------------------------------------------------------
# Mapping onto the spare gates
# ----------------------------------------------------------------------------

# ---- Copied cells as a module
# Nets that a copied cell drives and something else reads are outputs, and
# nets that copied cells read but do not drive are inputs.
set inside {}
foreach inst $copied {
  dict set inside $inst 1
}
set port_of {}
set net_of {}
set inputs {}
set outputs {}
set wires {}
foreach inst $copied {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $port_of $net]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $inside [$driver getInst]]} {
      set port "in_[llength $inputs]"
      lappend inputs $port
    } else {
      set read_outside [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && ![dict exists $inside [$other getInst]]} {
          set read_outside 1
        }
      }
      if {$read_outside} {
        set port "out_[llength $outputs]"
        lappend outputs $port
      } else {
        set port "wire_[llength $wires]"
        lappend wires $port
      }
    }
    dict set port_of $net $port
    dict set net_of $port $net
  }
}

set file [open $folder/cone.v w]
puts $file "module cone ([join [concat $inputs $outputs] {, }]);"
foreach port $inputs {
  puts $file "  input $port;"
}
foreach port $outputs {
  puts $file "  output $port;"
}
foreach port $wires {
  puts $file "  wire $port;"
}
set index 0
foreach inst $copied {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $port_of $net]} {
      lappend pins ".[[$iterm getMTerm] getName]([dict get $port_of $net])"
    }
  }
  puts $file "  [[$inst getMaster] getName] cell_[incr index] ([join $pins {, }]);"
}
puts $file "endmodule"
close $file

# ---- Alternative spares
# A gate takes the nearest spare of its own type, or of another type with
# its inputs joined where that stands nearer by more than the penalty. The
# groups hold few of each type, so the inverters, NAND2 and NOR2 of a
# larger change run out first. Joined inputs keep every input off the tie
# net. Each alternative lists the gate pin that drives each spare pin.
set alternatives {
  INVx2   {AOI22x1 {A1 A A2 A B1 A B2 A} OAI22x1 {A1 A A2 A B1 A B2 A}
           NAND2x1 {A A B A} NOR2x1 {A A B A} NAND3x1 {A A B A C A} NOR3x1 {A A B A C A}}
  NAND2x1 {AOI22x1 {A1 A A2 B B1 A B2 B} OAI22x1 {A1 A A2 A B1 B B2 B} NAND3x1 {A A B B C B}}
  NOR2x1  {OAI22x1 {A1 A A2 B B1 A B2 B} AOI22x1 {A1 A A2 A B1 B B2 B} NOR3x1 {A A B B C B}}
  AO21x1  {AO22x1 {A1 A1 A2 A2 B1 B B2 B}}
}
set penalty [expr {round(5.0 * $dbu)}]

# ---- Liberty view of the spare gates
# The gates that every group holds, from the slow corner's LVT views. The
# delay cells stay out, since they serve hold only.
# AO21 stands for an AO22 with joined inputs, so that a term ORed into a
# late net of the start takes one stage.
set spare_gates {NAND2x1 NOR2x1 NAND3x1 NOR3x1 XOR2x1 XNOR2x1 AOI22x1 OAI22x1 AO22x1 AO21x1 INVx2 BUFx4}
set header ""
set views {}
foreach library [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib.gz]] {
  set text [exec gzip -dc $library]
  if {$header eq ""} {
    set header [string range $text 0 [string first "\n  cell (" $text]]
    regsub {library \(\S+\)} $header {library (spare_gates_lvt_ss)} header
  }
  foreach gate $spare_gates {
    set start [string first "\n  cell (${gate}_ASAP7_75t_L)" $text]
    if {$start >= 0} {
      set end [string first "\n  \}\n" $text $start]
      dict set views $gate [string range $text [expr {$start + 1}] [expr {$end + 4}]]
    }
  }
}
foreach gate $spare_gates {
  if {![dict exists $views $gate]} {
    utl::error FLW 806 "metal: no Liberty view of ${gate}_ASAP7_75t_L"
  }
}

# ---- Spares within reach
# Free spares by type within 50 um of a placed pin that the cone reads or
# drives
set anchors {}
foreach term [dict values $sinks] {
  if {[string match *dbBTerm $term] || [[$term getInst] isPlaced]} {
    dict set anchors [pin_point $term] 1
  }
}
foreach port $inputs {
  set driver [[dict get $net_of $port] getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] isPlaced]} {
    dict set anchors [pin_point $driver] 1
  }
}
set supply {}
dict for {master insts} $free {
  foreach inst $insts {
    set point [pin_point [lindex [$inst getITerms] 0]]
    foreach anchor [dict keys $anchors] {
      if {[distance $point $anchor] <= 50 * $dbu} {
        dict incr supply [regsub {_ASAP7_75t_L$} $master {}]
        break
      }
    }
  }
}

# Gates that the spares within reach cannot hold, by type, after each
# type has taken its own spares and then those of its alternatives
proc shortfall {demand supply} {
  set left $supply
  set missing {}
  dict for {type count} $demand {
    set own [expr {[dict exists $left $type] ? min($count, [dict get $left $type]) : 0}]
    dict incr left $type [expr {-$own}]
    if {$count > $own} {
      dict set missing $type [expr {$count - $own}]
    }
  }
  dict for {type count} $missing {
    if {![dict exists $::alternatives $type]} {
      continue
    }
    foreach {choice joined} [dict get $::alternatives $type] {
      set taken [expr {[dict exists $left $choice] ? min($count, [dict get $left $choice]) : 0}]
      dict incr left $choice [expr {-$taken}]
      incr count [expr {-$taken}]
    }
    if {$count > 0} {
      dict set missing $type $count
    } else {
      dict unset missing $type
    }
  }
  return $missing
}

# ---- Yosys and ABC
# ABC maps for area under the clock period. A type that the spares within
# reach run short of has its area doubled in the view for the next round,
# so that ABC builds the function from other types. The timing tables stay
# as they are.
proc map_cone {folder round scales} {
  set file [open $folder/spare_gates_$round.lib w]
  puts -nonewline $file $::header
  dict for {gate view} $::views {
    regexp {area : ([0-9.]+);} $view -> area
    regsub {area : [0-9.]+;} $view "area : [format %.5f [expr {$area * [dict get $scales $gate]}]];" view
    puts -nonewline $file $view
  }
  puts $file "\}"
  close $file

  set script [open $folder/map_$round.ys w]
  foreach library $::env(LIB_FILES) {
    if {[string match *asap7sc7p5t* $library]} {
      puts $script "read_liberty -ignore_miss_func $library"
    }
  }
  puts $script "read_verilog $folder/cone.v"
  puts $script "hierarchy -top cone"
  puts $script "flatten"
  puts $script "techmap"
  puts $script "opt -purge"
  puts $script "abc -D $::env(ABC_CLOCK_PERIOD_IN_PS) -liberty $folder/spare_gates_$round.lib"
  puts $script "opt_clean -purge"
  puts $script "write_verilog -noattr -noexpr $folder/mapped_$round.v"
  close $script
  exec yosys -q -l $folder/map_$round.log -s $folder/map_$round.ys >@ stdout 2>@ stderr

  set file [open $folder/mapped_$round.v]
  set demand {}
  foreach {match gate} [regexp -all -inline {(\w+)_ASAP7_75t_L\s+\S+\s*\(} [read $file]] {
    dict incr demand $gate
  }
  close $file
  return $demand
}

set scales {}
foreach gate $spare_gates {
  dict set scales $gate 1.0
}
set best ""
for {set round 0} {$round < 6} {incr round} {
  set demand [map_cone $folder $round $scales]
  set missing [shortfall $demand $supply]
  set short [tcl::mathop::+ 0 {*}[dict values $missing]]
  set count [tcl::mathop::+ 0 {*}[dict values $demand]]
  utl::info FLW 828 "metal: mapping $round, $count gates, $short beyond the spares within reach ($missing)"
  if {$best eq "" || $short < [lindex $best 1] || ($short == [lindex $best 1] && $count < [lindex $best 2])} {
    set best [list $round $short $count]
  }
  if {$short == 0} {
    break
  }
  dict for {gate number} $missing {
    dict set scales $gate [expr {[dict get $scales $gate] * 2.0}]
  }
}
file copy -force $folder/mapped_[lindex $best 0].v $folder/mapped.v
utl::info FLW 829 "metal: mapping [lindex $best 0] taken"

# ---- Mapped netlist
# Each gate is a master and its pins' nets, by the module's names. An
# output that ABC found equal to an input or another output comes back as
# an assignment.
set file [open $folder/mapped.v]
set text [read $file]
close $file
set gates {}
foreach {match master body} [regexp -all -inline {(\w+_ASAP7_75t_L)\s+\S+\s*\(([^;]*)\);} $text] {
  set pins {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(\s*([^\s)]+)\s*\)} $body] {
    dict set pins $pin $net
  }
  lappend gates [list $master $pins]
}
set aliases {}
foreach {match target source} [regexp -all -inline {assign\s+(\S+)\s*=\s*([^;\s]+)\s*;} $text] {
  dict set aliases $target $source
}
utl::info FLW 807 "metal: [llength $copied] copied cells map onto [llength $gates] spare gates,\
  [dict size $aliases] outputs equal to another port"

# ---- Copies removed
foreach inst $copied {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
}
foreach port $wires {
  set net [dict get $net_of $port]
  dict unset ::touched_nets [$net getName]
  odb::dbNet_destroy $net
}
foreach port $outputs {
  set net [dict get $net_of $port]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    dict unset ::touched_nets [$net getName]
    odb::dbNet_destroy $net
    dict unset net_of $port
  }
}

# An output equal to another port hands its loads over to that port's net.
dict for {target source} $aliases {
  if {![dict exists $net_of $target]} {
    continue
  }
  if {[string match *'* $source]} {
    utl::error FLW 808 "metal: output $target of the mapped cone is the constant $source"
  }
  if {![dict exists $net_of $source]} {
    dict set net_of $source [dict get $net_of $target]
    continue
  }
  set from [dict get $net_of $target]
  set to [dict get $net_of $source]
  foreach iterm [$from getITerms] {
    $iterm disconnect
    $iterm connect $to
  }
  dict set ::touched_nets [$to getName] 1
  dict unset ::touched_nets [$from getName]
  odb::dbNet_destroy $from
  dict set net_of $target $to
}

# ----------------------------------------------------------------------------
# Spare assignment
# ----------------------------------------------------------------------------

# ---- Positions
# Gates and new registers are nodes, placed at the mean of the pins that
# they connect to, repeated so that gates deep in the cone settle between
# their placed neighbours. A net's fixed points are the start's driver of
# an input and the start's loads of an output.
set members {}
set fixed {}
set node_nets {}
set registers {}
foreach name $::added_registers {
  set inst [$block findInst $name]
  dict set registers $name $inst
  foreach pin {D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set key [expr {[dict exists $port_of $net] ? [dict get $port_of $net] : "register:$name/$pin"}]
    dict lappend members $key "register:$name"
    dict lappend node_nets "register:$name" $key
    if {[string match register:* $key] && $pin eq "D" && [$net getFirstOutput] ne "NULL"} {
      dict lappend fixed $key [pin_point [$net getFirstOutput]]
    }
    if {[string match register:* $key] && $pin eq "QN"} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst && [$iterm isInputSignal]} {
          dict lappend fixed $key [pin_point $iterm]
        }
      }
    }
  }
}
set index 0
foreach gate $gates {
  dict for {pin port} [lindex $gate 1] {
    dict lappend members $port "gate:$index"
    dict lappend node_nets "gate:$index" $port
  }
  incr index
}
# A start pin on a path with less than the critical slack at SS counts
# critical_weight times in the means, so that the gates next to it settle
# near it. In trial D005 the record's read term settled between the read
# multiplexer of u_config and the gain unit 300 um away, and the read path
# to rsp_rdata missed by up to 142 ps.
set critical_slack  100.0
set critical_weight 4
set critical_pins   0
estimate_parasitics -placement
proc start_pin_weight {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path [lindex [find_timing_paths -through $pin -path_delay max -corner slow] 0]
  if {$path ne "" && [get_property $path slack] < $::critical_slack} {
    incr ::critical_pins
    return $::critical_weight
  }
  return 1
}
proc add_fixed {port iterm} {
  set point [pin_point $iterm]
  for {set copy [start_pin_weight $iterm]} {$copy > 0} {incr copy -1} {
    dict lappend ::fixed $port $point
  }
}
dict for {port net} $net_of {
  if {[string match in_* $port]} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![dict exists $registers [[$driver getInst] getName]]} {
      add_fixed $port $driver
    }
    foreach bterm [$net getBTerms] {
      dict lappend fixed $port [pin_point $bterm]
    }
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $registers [[$iterm getInst] getName]]} {
        add_fixed $port $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      dict lappend fixed $port [pin_point $bterm]
    }
  }
}

utl::info FLW 833 "metal: $critical_pins pins of the start on critical paths weigh $critical_weight times in the gates' places"

set core [$block getCoreArea]
set position {}
foreach node [dict keys $node_nets] {
  dict set position $node [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
proc settle {passes} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    dict for {node nets} $::node_nets {
      if {[dict exists $::assigned $node]} {
        continue
      }
      set xs {}
      set ys {}
      foreach port $nets {
        set points [expr {[dict exists $::fixed $port] ? [dict get $::fixed $port] : {}}]
        foreach other [dict get $::members $port] {
          if {$other ne $node} {
            lappend points [dict get $::position $other]
          }
        }
        foreach point $points {
          lappend xs [lindex $point 0]
          lappend ys [lindex $point 1]
        }
      }
      if {[llength $xs]} {
        dict set ::position $node [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
      }
    }
  }
}
set assigned {}
settle 30

# ---- Registers
# Each takes the nearest free spare flip-flop. Its D net moves to the
# spare's D pin, and whatever read the copy's QN now reads the spare's QN
# net, which still carries the scan chain on.
set spare_of {}
dict for {name inst} $registers {
  set spare [take_spare SDFHx1_ASAP7_75t_L [dict get $position "register:$name"]]
  release_inputs $spare
  set data [[$inst findITerm D] getNet]
  [$inst findITerm D] disconnect
  [$spare findITerm D] connect $data
  dict set ::touched_nets [$data getName] 1
  set spare_out [[$spare findITerm QN] getNet]
  set copy_out [[$inst findITerm QN] getNet]
  if {$copy_out ne "NULL"} {
    [$inst findITerm QN] disconnect
    foreach iterm [$copy_out getITerms] {
      $iterm disconnect
      $iterm connect $spare_out
    }
    if {[dict exists $port_of $copy_out]} {
      dict set net_of [dict get $port_of $copy_out] $spare_out
    }
    dict unset ::touched_nets [$copy_out getName]
    odb::dbNet_destroy $copy_out
  }
  dict set ::touched_nets [$spare_out getName] 1
  odb::dbInst_destroy $inst
  dict set spare_of $name $spare
  dict set assigned "register:$name" 1
  dict set position "register:$name" [pin_point [$spare findITerm D]]
  utl::info FLW 809 "metal: register $name on [$spare getName]"
}
settle 30

# ---- Gates
# Gates on the longest paths through the cone take their spares first.
set depth_in {}
set depth_out {}
set driven_by {}
set index 0
foreach gate $gates {
  dict for {pin port} [lindex $gate 1] {
    if {$pin eq "Y"} {
      dict set driven_by $port $index
    }
  }
  incr index
}
proc depth {index direction} {
  set memo [expr {$direction eq "in" ? "::depth_in" : "::depth_out"}]
  if {[dict exists [set $memo] $index]} {
    return [dict get [set $memo] $index]
  }
  dict set $memo $index 0
  set level 0
  dict for {pin port} [lindex $::gates $index 1] {
    if {$direction eq "in" && $pin ne "Y" && [dict exists $::driven_by $port]} {
      set level [expr {max($level, 1 + [depth [dict get $::driven_by $port] in])}]
    }
    if {$direction eq "out" && $pin eq "Y"} {
      foreach other [dict get $::members $port] {
        if {[regexp {^gate:(\d+)$} $other -> next] && $next != $index} {
          set level [expr {max($level, 1 + [depth $next out])}]
        }
      }
    }
  }
  dict set $memo $index $level
  return $level
}
set order {}
for {set index 0} {$index < [llength $gates]} {incr index} {
  lappend order [list $index [expr {[depth $index in] + [depth $index out]}] [depth $index in]]
}
set order [lsort -integer -index 2 $order]
set order [lsort -integer -decreasing -index 1 $order]

# The mean of a gate's neighbours: its start's pins, and the gates and
# registers that already have a spare. Until then its own settled place
# stands for the neighbours still open.
proc gate_target {index own} {
  set points [expr {$own ? [list [dict get $::position "gate:$index"]] : {}}]
  foreach port [dict get $::node_nets "gate:$index"] {
    foreach other [dict get $::members $port] {
      if {$other ne "gate:$index" && [dict exists $::assigned $other]} {
        lappend points [dict get $::position $other]
      }
    }
    if {[dict exists $::fixed $port]} {
      lappend points {*}[dict get $::fixed $port]
    }
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# The free spare of the gate's type or an alternative that costs least:
# its distance, and the penalty for each step down the list.
proc best_spare {master target} {
  set type [regsub {_ASAP7_75t_L$} $master {}]
  set choices [list $type {}]
  if {[dict exists $::alternatives $type]} {
    lappend choices {*}[dict get $::alternatives $type]
  }
  set best {"" {} 0 0}
  set rank 0
  foreach {choice joined} $choices {
    set candidate [nearest_free ${choice}_ASAP7_75t_L $target]
    if {$candidate ne ""} {
      set cost [expr {[distance [pin_point [lindex [$candidate getITerms] 0]] $target] + $rank * $::penalty}]
      if {[lindex $best 0] eq "" || $cost < [lindex $best 3]} {
        set best [list $candidate $joined $rank $cost]
      }
    }
    incr rank
  }
  return $best
}

set spare_gate {}
foreach entry $order {
  set index [lindex $entry 0]
  set master [lindex $gates $index 0]
  lassign [best_spare $master [gate_target $index 1]] spare joined rank
  if {$spare eq ""} {
    utl::error FLW 802 "metal: no free spare for a $master left"
  }
  claim $spare
  dict set spare_gate $index [list $spare $joined $rank]
  dict set assigned "gate:$index" 1
  dict set position "gate:$index" [pin_point [lindex [$spare getITerms] 0]]
}

# ---- Improvement
# The first choice is greedy and leaves detours. Each input of the cone
# takes the twin whose driver stands nearest to the gates that read it,
# and each gate in turn moves to a free spare that stands nearer to its
# neighbours, until a pass moves none.
for {set pass 0} {$pass < 8} {incr pass} {
  set moved 0
  dict for {port net} $net_of {
    set driver [$net getFirstOutput]
    if {![string match in_* $port] || $driver eq "NULL" || ![dict exists $members $port]
        || ![dict exists $twins [signature::of $net]]} {
      continue
    }
    set points [lmap node [dict get $members $port] {dict get $position $node}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set nearest $net
    foreach twin [dict get $twins [signature::of $net]] {
      if {[distance [pin_point [$twin getFirstOutput]] $centre] < [distance [pin_point [$nearest getFirstOutput]] $centre]} {
        set nearest $twin
      }
    }
    if {$nearest ne $net} {
      dict set net_of $port $nearest
      dict set fixed $port [list [pin_point [$nearest getFirstOutput]]]
      incr moved
    }
  }
  foreach entry $order {
    set index [lindex $entry 0]
    lassign [dict get $spare_gate $index] spare joined rank
    set target [gate_target $index 0]
    set current [expr {[distance [pin_point [lindex [$spare getITerms] 0]] $target] + $rank * $penalty}]
    lassign [best_spare [lindex $gates $index 0] $target] other other_joined other_rank cost
    if {$other ne "" && $cost < $current - $dbu} {
      return_spare $spare
      claim $other
      dict set spare_gate $index [list $other $other_joined $other_rank]
      dict set position "gate:$index" [pin_point [lindex [$other getITerms] 0]]
      incr moved
    }
  }
  utl::info FLW 827 "metal: pass $pass moved $moved gates to nearer spares"
  if {$moved == 0} {
    break
  }
}
# Gates far from their neighbours show the types that ran out nearby.
set alternates 0
set distant {}
dict for {index choice} $spare_gate {
  if {[lindex $choice 2] > 0} {
    incr alternates
  }
  if {[distance [pin_point [lindex [[lindex $choice 0] getITerms] 0]] [gate_target $index 0]] > 50 * $dbu} {
    dict incr distant [regsub {_ASAP7_75t_L$} [lindex $gates $index 0] {}]
  }
}
utl::info FLW 830 "metal: [tcl::mathop::+ 0 {*}[dict values $distant]] gates more than 50 um from the mean\
  of their neighbours ($distant)"
utl::info FLW 826 "metal: [llength $gates] gates on spares, $alternates of them on another type with joined inputs"

# ---- Connections
# Internal nets of the mapped cone are new and take the revision's prefix.
dict for {index choice} $spare_gate {
  lassign $choice spare spare_pins
  release_inputs $spare
  set gate_pins [lindex $gates $index 1]
  if {[llength $spare_pins]} {
    set pins [dict create Y [dict get $gate_pins Y]]
    dict for {pin from} $spare_pins {
      dict set pins $pin [dict get $gate_pins $from]
    }
  } else {
    set pins $gate_pins
  }
  dict for {pin port} $pins {
    if {[regexp {^1'[bh]0$} $port]} {
      set net [$block findNet [regsub {_[a-z0-9]+_\d+$} [$spare getName] {_tie_lo}]]
    } elseif {[string match *'* $port]} {
      utl::error FLW 825 "metal: pin $pin of a mapped [lindex $gates $index 0] is the constant $port"
    } elseif {![dict exists $net_of $port]} {
      dict set net_of $port [odb::dbNet_create $block [unique_name net "metal_[string trim $port _]"]]
    }
    if {![string match *'* $port]} {
      set net [dict get $net_of $port]
    }
    [$spare findITerm $pin] connect $net
    dict set ::touched_nets [$net getName] 1
  }
}

# ----------------------------------------------------------------------------
# Repeaters on long nets
# ----------------------------------------------------------------------------

# A new load more than the reach from its driver is driven instead by a
# spare buffer on the way, a stage at a time. Each stage is the free
# buffer within the reach of its driver that comes nearest to the far
# loads, and it must bring them a quarter of the reach nearer. Loads of
# the start stay on their nets.
set reach [expr {round(80.0 * $dbu)}]

proc movable {iterm} {
  return [expr {[dict exists $::used_spares [$iterm getInst]] || $iterm in [dict values $::sinks]}]
}

proc far_loads {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set origin [pin_point $driver]
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [movable $iterm] && [distance $origin [pin_point $iterm]] > $::reach} {
      lappend far $iterm
    }
  }
  return $far
}

proc net_length {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set longest 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [movable $iterm]} {
      set longest [expr {max($longest, [distance [pin_point $driver] [pin_point $iterm]])}]
    }
  }
  return $longest
}

set repeaters 0
set unbuffered 0
set work [dict keys $::touched_nets]
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set far [far_loads $net]
  if {![llength $far]} {
    continue
  }
  set origin [pin_point [$net getFirstOutput]]
  set xs [lmap iterm $far {lindex [pin_point $iterm] 0}]
  set ys [lmap iterm $far {lindex [pin_point $iterm] 1}]
  set goal [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set buffer ""
  foreach candidate [expr {[dict exists $::free BUFx4_ASAP7_75t_L] ? [dict get $::free BUFx4_ASAP7_75t_L] : {}}] {
    set point [pin_point [$candidate findITerm A]]
    if {[distance $origin $point] <= $reach
        && ($buffer eq "" || [distance $point $goal] < [distance [pin_point [$buffer findITerm A]] $goal])} {
      set buffer $candidate
    }
  }
  if {$buffer eq ""
      || [distance [pin_point [$buffer findITerm A]] $goal] > [distance $origin $goal] - $reach / 4} {
    puts [format "metal: no spare buffer on the way from %s, %d loads up to %.1f um away" \
      [$net getName] [llength $far] [expr {[net_length $net] / double($dbu)}]]
    incr unbuffered
    continue
  }
  claim $buffer
  release_inputs $buffer
  incr repeaters
  set stage [odb::dbNet_create $block [unique_name net "metal_repeater_$repeaters"]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $stage
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $stage
  }
  dict set ::touched_nets [$stage getName] 1
  lappend work [$stage getName]
}
utl::info FLW 811 "metal: $repeaters spare buffers on long nets"
if {$unbuffered > 0} {
  utl::warn FLW 810 "metal: $unbuffered nets keep loads beyond [expr {$reach / $dbu}] um for want of a spare buffer on the way"
}

# ---- Longest new connection
set longest_net ""
set longest 0
foreach name [dict keys $::touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [net_length $net] > $longest} {
    set longest [net_length $net]
    set longest_net $name
  }
}
utl::info FLW 812 [format "metal: longest new connection %.1f um on %s" [expr {$longest / double($dbu)}] $longest_net]

# ----------------------------------------------------------------------------
# Timing of the edited endpoints
# ----------------------------------------------------------------------------

# Edited endpoints by the patched netlist's name, with their pins in the
# database: the rewired sinks, and the D pins of the spare flip-flops.
set edited {}
dict for {name sink} $sinks {
  dict set edited $name $sink
}
dict for {name spare} $spare_of {
  dict set edited "$name/D" [$spare findITerm D]
}

proc sta_pin {term} {
  if {[string match *dbBTerm $term]} {
    return [get_ports [$term getName]]
  }
  return [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

proc endpoint_slack {term delay corner} {
  set path [lindex [find_timing_paths -to [sta_pin $term] -path_delay $delay -corner $corner] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

# Wires are estimated from placement as the flow does (setRC), since the
# changed nets have no route yet.
estimate_parasitics -placement

proc pin_setup_slack {pin} {
  set path [lindex [find_timing_paths -through $pin -path_delay max -corner slow] 0]
  return [expr {$path eq "" ? "" : [get_property $path slack]}]
}

# ---- Shields on critical nets of the start
# A net of the start that the change reads, and whose driver lies on a
# path with less than the shield slack at SS, hands its new loads to a
# spare buffer beside the driver, so that only the buffer's input loads
# it. In trial D004 a copied gate on u_config/dco_req cost A's response
# path 63 ps.
# A shield puts a buffer's delay on the new loads' paths, so a net is
# shielded only where its own loads are critical and its new loads have
# shield_cost in hand beyond them. In trial D005 shields stood in series on
# the edited read path, whose own slack was the least.
set shield_slack 100.0
set shield_cost  60.0
set shield_reach [expr {round(30.0 * $dbu)}]
set shields 0
estimate_parasitics -placement
proc worst_through {iterms} {
  set worst ""
  foreach iterm $iterms {
    set slack [pin_setup_slack [sta_pin $iterm]]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}
dict for {port net} $net_of {
  if {![string match in_* $port] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [dict exists $::used_spares [$driver getInst]]} {
    continue
  }
  set new_loads {}
  set own_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $::used_spares [$iterm getInst]]} {
      lappend new_loads $iterm
    } else {
      lappend own_loads $iterm
    }
  }
  if {![llength $new_loads] || ![llength $own_loads]} {
    continue
  }
  set slack [worst_through $own_loads]
  if {$slack eq "" || $slack >= $shield_slack} {
    continue
  }
  set new_slack [worst_through $new_loads]
  if {$new_slack ne "" && $new_slack < $slack + $shield_cost} {
    puts [format "metal: %s not shielded, its new loads (%.1f ps) are as critical as its own (%.1f ps)" \
      [$net getName] $new_slack $slack]
    continue
  }
  set buffer [nearest_free BUFx4_ASAP7_75t_L [pin_point $driver]]
  if {$buffer eq "" || [distance [pin_point [$buffer findITerm A]] [pin_point $driver]] > $shield_reach} {
    puts [format "metal: no spare buffer within reach to shield %s (%.1f ps)" [$net getName] $slack]
    continue
  }
  claim $buffer
  release_inputs $buffer
  incr shields
  set shielded [odb::dbNet_create $block [unique_name net "metal_shield_$shields"]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $shielded
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $shielded
  }
  dict set ::touched_nets [$net getName] 1
  dict set ::touched_nets [$shielded getName] 1
  puts [format "metal: %s shielded by %s (%.1f ps, %d new loads)" [$net getName] [$buffer getName] $slack [llength $new_loads]]
}
utl::info FLW 832 "metal: $shields nets of the start shielded from their new loads"
if {$shields > 0} {
  estimate_parasitics -placement
}

# ---- Hold at FF
# A spare delay cell goes in front of the first spare gate input on the
# short path, counted from its start, whose setup slack can take it, so
# that the long paths into the same endpoint keep their time. Only where no
# such input exists does it go in front of the endpoint. In trial D003 the
# cells stood at the record's D pins and put 348 ps on the path of the
# clearing write.
proc hold_entry {term} {
  set path [lindex [find_timing_paths -to [sta_pin $term] -path_delay min -corner fast] 0]
  if {$path eq ""} {
    return $term
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {![regexp {^(spare_\d+_[a-z0-9]+_\d+)/(\w+)$} $name -> inst_name pin_name]} {
      continue
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL" || ![dict exists $::used_spares $inst]} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {![$iterm isInputSignal] || [string match HB* [[$inst getMaster] getName]]} {
      continue
    }
    set setup [pin_setup_slack $pin]
    if {$setup ne "" && $setup >= $::hold_cell_room} {
      return $iterm
    }
  }
  return $term
}

set hold_cell_room 150.0
set delay_cells 0
for {set pass 0} {$pass < 4} {incr pass} {
  set inserted 0
  dict for {name term} $edited {
    if {[string match *dbBTerm $term]} {
      continue
    }
    set slack [endpoint_slack $term min fast]
    if {$slack eq "" || $slack >= $::env(HOLD_SLACK_MARGIN)} {
      continue
    }
    set entry [hold_entry $term]
    set cell [take_spare HB4xp67_ASAP7_75t_L [pin_point $entry]]
    release_inputs $cell
    incr delay_cells
    incr inserted
    set net [$entry getNet]
    set delayed [odb::dbNet_create $block [unique_name net "metal_hold_$delay_cells"]]
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $delayed
    $entry disconnect
    $entry connect $delayed
    foreach touched [list $net $delayed] {
      dict set ::touched_nets [$touched getName] 1
    }
    puts [format "metal: hold %7.1f ps at %s, %s in front of %s/%s" $slack $name [$cell getName] \
      [[$entry getInst] getName] [[$entry getMTerm] getName]]
  }
  if {$inserted == 0} {
    break
  }
  estimate_parasitics -placement
}

set worst_setup ""
set worst_hold ""
puts "metal: setup at SS, hold at FF (ps) of each edited endpoint"
dict for {name term} $edited {
  set setup [endpoint_slack $term max slow]
  set hold [endpoint_slack $term min fast]
  puts [format "metal: %8s %8s  %s" [expr {$setup eq "" ? "-" : [format %.1f $setup]}] \
    [expr {$hold eq "" ? "-" : [format %.1f $hold]}] $name]
  if {$setup ne "" && ($worst_setup eq "" || $setup < [lindex $worst_setup 0])} {
    set worst_setup [list $setup $name]
  }
  if {$hold ne "" && ($worst_hold eq "" || $hold < [lindex $worst_hold 0])} {
    set worst_hold [list $hold $name]
  }
}
utl::info FLW 813 [format "metal: worst setup at SS %.1f ps (%s), worst hold at FF %.1f ps (%s)\
  on %d edited endpoints, %d delay cells" {*}$worst_setup {*}$worst_hold [dict size $edited] $delay_cells]
report_checks -to [sta_pin [dict get $edited [lindex $worst_setup 1]]] -path_delay max -corner slow \
  -fields {cap slew fanout} -digits 1
set skipped [lmap term [dict values $edited] {get_full_name [sta_pin $term]}]
utl::info FLW 831 [format "metal: other endpoints, worst setup at SS %.1f ps before and %.1f ps after,\
  worst hold at FF %.1f ps before and %.1f ps after" [lindex $block_before 0] [block_slack max slow $skipped] \
  [lindex $block_before 1] [block_slack min fast $skipped]]
if {[lindex $worst_hold 0] < $::env(HOLD_SLACK_MARGIN)} {
  utl::warn FLW 814 "metal: hold below the margin of $::env(HOLD_SLACK_MARGIN) ps after the delay cells"
}
if {[lindex $worst_setup 0] < $::env(SETUP_SLACK_MARGIN)} {
  utl::warn FLW 815 "metal: setup below the margin of $::env(SETUP_SLACK_MARGIN) ps"
}

# ----------------------------------------------------------------------------
# Proof of the edit
# ----------------------------------------------------------------------------

# The spare flip-flops stand for the patched netlist's new registers, so
# their QN nets take those registers' signatures, which name the proof's
# inputs.
set edited_ends {}
dict for {name term} $edited {
  dict set edited_ends $name [$term getNet]
}
dict for {name spare} $spare_of {
  set signature::of_net([[$spare findITerm QN] getNet]) \
    [signature::of [[[$new_block findInst $name] findITerm QN] getNet]]
}
file mkdir $::env(OBJECTS_DIR)/eco_proof
set wrong [unproved_endpoints $edited_ends $new_ends [dict keys $edited] $::env(OBJECTS_DIR)/eco_proof $::env(NUM_CORES)]
if {[llength $wrong]} {
  utl::error FLW 816 "metal: [llength $wrong] of [dict size $edited] edited endpoints differ from the\
    patched netlist, first [lindex $wrong 0]"
}
utl::info FLW 817 "metal: [dict size $edited] edited endpoints proved equal to the patched netlist"

# ----------------------------------------------------------------------------
# Frozen base check
# ----------------------------------------------------------------------------

# Every cell of the start keeps its master and place, no cell is added, and
# a cell that is not a spare changes only the pins of edited endpoints.
set edited_pins {}
foreach term [dict values $sinks] {
  if {[string match *dbITerm $term]} {
    dict set edited_pins "[[$term getInst] getName]/[[$term getMTerm] getName]" 1
  }
}
set faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend faults "$name added"
    continue
  }
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {$now ne [dict get $start_cells $name]} {
    lappend faults "$name changed from [dict get $start_cells $name] to $now"
  }
  if {[string match spare_* $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin "$name/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    set net [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$net ne [dict get $start_pins $pin] && ![dict exists $edited_pins $pin]} {
      lappend faults "$pin moved from net [dict get $start_pins $pin] to $net"
    }
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  lappend faults "[expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells removed"
}
dict for {name spare} $spare_of {
  foreach pin {CLK SE SI QN} {
    set net [[$spare findITerm $pin] getNet]
    set net [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$net ne [dict get $start_pins "[$spare getName]/$pin"]} {
      lappend faults "[$spare getName]/$pin moved from net [dict get $start_pins "[$spare getName]/$pin"] to $net"
    }
  }
}
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "metal: $fault"
  }
  utl::error FLW 818 "metal: [llength $faults] changes to the frozen base"
}
utl::info FLW 819 "metal: frozen base kept, [dict size $start_cells] cells in place with their masters"

# ---- Spares used
set total 0
dict for {master insts} $::used {
  set left [expr {[dict exists $::free $master] ? [llength [dict get $::free $master]] : 0}]
  utl::info FLW 820 [format "metal: %-22s %4d used, %4d left" $master [llength $insts] $left]
  incr total [llength $insts]
}
utl::info FLW 821 "metal: $total spares used"

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------

# The copies touched more nets than the spares did. A net is routed anew
# only if its pins differ from the start's, and then by eco_route.tcl.
set start_nets {}
dict for {pin name} $start_pins {
  if {[dict exists $::touched_nets $name]} {
    dict lappend start_nets $name $pin
  }
}
set rerouted {}
foreach name [dict keys $::touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  set before [expr {[dict exists $start_nets $name] ? [dict get $start_nets $name] : {}}]
  if {[lsort $pins] ne [lsort $before]} {
    dict set rerouted $name 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
utl::info FLW 822 "metal: [dict size $rerouted] nets to route"

# A net without a guide gets a global route of its own: one of its pins is
# connected again inside an incremental round, which marks the net for
# routing.
set unguided [unguided_nets $block [dict keys $rerouted]]
if {[llength $unguided] > 0} {
  utl::warn FLW 824 "metal: [llength $unguided] nets without a global route"
  global_route -start_incremental
  foreach net $unguided {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
  set unguided [unguided_nets $block [dict keys $rerouted]]
  if {[llength $unguided] > 0} {
    utl::error FLW 823 "metal: no global route for [join [lmap net $unguided {$net getName}] {, }]"
  }
}

# Used spares are dont_touch again, as the start held them.
foreach inst [dict keys $::used_spares] {
  $inst setDoNotTouch [expr {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L"}]
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_lo [$net getName]]} {
    $net setDoNotTouch 1
  }
}

write_db $::env(RESULTS_DIR)/5_eco_edit.odb
