# ============================================================================
# equivalence.tcl : endpoints proved unchanged by Yosys
# ============================================================================

# ABC maps an unchanged module differently once the names around it shift,
# so endpoints whose signatures differ are proved before their cones are
# copied. Both netlists are cut at registers, ports and macros into
# combinational modules with the same inputs and outputs, and Yosys's
# equivalence passes report the outputs that differ.

proc cut_cone {nets} {
  set leaves {}
  set cells {}
  set seen {}
  set work $nets
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]
        || [is_register [$driver getInst]]} {
      dict set leaves $net "l[signature::of $net]"
      continue
    }
    dict set cells [$driver getInst] 1
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend work [$iterm getNet]
      }
    }
  }
  return [list $leaves [dict keys $cells]]
}

proc write_cut {path cone inputs outputs prefix {inverted {}}} {
  lassign $cone leaves cells
  set file [open $path w]
  puts $file "module cut ([join [concat $inputs [dict keys $outputs]] {, }]);"
  foreach name $inputs {
    puts $file "  input $name;"
  }
  foreach name [dict keys $outputs] {
    puts $file "  output $name;"
  }
  set names {}
  set count 0
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $names $net]} {
        dict set names $net "$prefix[incr count]"
        puts $file "  wire $prefix$count;"
      }
    }
  }
  dict for {net port} $leaves {
    if {![dict exists $names $net]} {
      dict set names $net "$prefix[incr count]"
      puts $file "  wire $prefix$count;"
    }
    puts $file "  assign [dict get $names $net] = $port;"
  }
  set index 0
  foreach cell $cells {
    set pins {}
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $names $net]} {
        lappend pins ".[[$iterm getMTerm] getName]([dict get $names $net])"
      }
    }
    puts $file "  [[$cell getMaster] getName] ${prefix}c[incr index] ([join $pins {, }]);"
  }
  dict for {port net} $outputs {
    set invert [expr {$port in $inverted ? "~" : ""}]
    puts $file "  assign $port = $invert[dict get $names $net];"
  }
  puts $file "endmodule"
  close $file
}

# equiv_simple proves each output assuming the others that it reads, so a
# proof holds only once every output left is proved. Outputs that fail are
# dropped and the rest proved again, until none fails.
proc unproved_endpoints {old_ends new_ends names folder threads {inverted {}}} {
  set unproved {}
  set remaining $names
  while {[llength $remaining]} {
    set failed [unproved_once $old_ends $new_ends $remaining $folder $threads $inverted]
    if {[llength $failed] == 0} {
      break
    }
    lappend unproved {*}$failed
    set left {}
    foreach name $remaining {
      if {$name ni $failed} {
        lappend left $name
      }
    }
    set remaining $left
  }
  return [lsort -unique $unproved]
}

# The endpoints are dealt round-robin to one Yosys run per thread, since
# equiv_simple is single-threaded and multiplier cones take minutes.
proc unproved_once {old_ends new_ends names folder threads inverted} {
  set libraries {}
  foreach library $::env(LIB_FILES) {
    if {[string match *asap7sc7p5t* $library]} {
      lappend libraries $library
    }
  }

  foreach stale [glob -nocomplain $folder/equivalence_*.log] {
    file delete $stale
  }
  set list [open $folder/endpoints.txt w]
  set runs {}
  for {set batch 0} {$batch < $threads} {incr batch} {
    set old_outputs {}
    set new_outputs {}
    set flipped {}
    for {set index $batch} {$index < [llength $names]} {incr index $threads} {
      set name [lindex $names $index]
      puts $list "e$index $name"
      if {$name in $inverted} {
        lappend flipped "e$index"
      }
      dict set old_outputs "e$index" [dict get $old_ends $name]
      dict set new_outputs "e$index" [dict get $new_ends $name]
    }
    if {[dict size $old_outputs] == 0} {
      continue
    }
    set old_cone [cut_cone [dict values $old_outputs]]
    set new_cone [cut_cone [dict values $new_outputs]]
    set inputs [lsort -unique [concat [dict values [lindex $old_cone 0]] \
                                      [dict values [lindex $new_cone 0]]]]
    write_cut $folder/cut_old_$batch.v $old_cone $inputs $old_outputs old
    write_cut $folder/cut_new_$batch.v $new_cone $inputs $new_outputs new $flipped

    set script [open $folder/equivalence_$batch.ys w]
    foreach library $libraries {
      puts $script "read_liberty -ignore_miss_func $library"
    }
    puts $script "read_verilog $folder/cut_old_$batch.v"
    puts $script "rename cut gold"
    puts $script "read_verilog $folder/cut_new_$batch.v"
    puts $script "rename cut gate"
    puts $script "flatten gold gate"
    puts $script "opt_clean gold gate"
    puts $script "equiv_make gold gate equiv"
    puts $script "hierarchy -top equiv"
    puts $script "equiv_simple"
    puts $script "equiv_status"
    close $script
    lappend runs "yosys -q -l $folder/equivalence_$batch.log -s $folder/equivalence_$batch.ys &"
  }
  close $list
  exec sh -c "[join $runs \n]\nwait" >@ stdout 2>@ stderr

  set unproved {}
  for {set batch 0} {$batch < $threads} {incr batch} {
    if {![file exists $folder/equivalence_$batch.log]} {
      continue
    }
    set log [open $folder/equivalence_$batch.log]
    set text [read $log]
    close $log
    if {![string match "*End of script*" $text] || [string match "*ERROR*" $text]} {
      utl::error FLW 950 "eco: equivalence run $batch did not finish"
    }
    foreach line [split $text \n] {
      if {[regexp {Unproven \$equiv .*\\e(\d+)_gold} $line -> index]} {
        lappend unproved [lindex $names $index]
      }
    }
  }
  return [lsort -unique $unproved]
}
