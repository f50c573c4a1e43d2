source [file join [file dirname [info script]] config.tcl]

proc stage_file {stage name} {
  file mkdir [file join $::build_dir $stage]
  return [file join $::build_dir $stage $name]
}

proc read_libraries {} {
  define_corners {*}[dict keys $::corner_libs]
  dict for {corner libs} $::corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_stage {stage {name ""}} {
  if {$name eq ""} {
    set name $stage
  }
  set_thread_count $::threads
  read_libraries
  read_db [stage_file $stage $name.odb]
}

proc save_stage {stage {name ""}} {
  if {$name eq ""} {
    set name $stage
  }
  write_db [stage_file $stage $name.odb]
  write_def [stage_file $stage $name.def]
}

# A free scan_en is timed on clk, and its paths into the reg_clk chain would cross to an
# unrelated clock. The shift mode times them with one tester clock on both ports. Its setup
# also belongs to that 40 ns clock, which the 150 MHz grade leaves out of the layout's timing.
proc scan_enable_exceptions {} {
  set_false_path -from [get_ports $::scan_enable_port] -to [get_clocks reg_clk]
  if {!$::scan_enable_setup} {
    set_false_path -setup -from [get_ports $::scan_enable_port]
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Standard cells plus macros over the core, in percent.
proc utilization {} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  return [dict create cells $cell_area macros $macro_area core $core_area \
    percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

proc write_report {stage lines} {
  set handle [open [stage_file $stage $stage.rpt] w]
  foreach line $lines {
    puts $handle $line
    puts $line
  }
  close $handle
}

# Mean of early and late arrival of the clock's rising edge at a pin, which an
# inverter of the tree may turn into a falling one.
proc clock_arrival {pin corner} {
  sta::with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(\S+ \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late \
        fall_early fall_late]} {
    error "no clock arrival at [get_full_name $pin] ($corner)"
  }
  if {[string is double -strict $rise_early]} {
    return [expr {($rise_early + $rise_late) / 2.0}]
  }
  return [expr {($fall_early + $fall_late) / 2.0}]
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Removes the driver of a net without loads, and so on up its chain of buffers, such as a
# tie cell and its buffers; gives the count of cells removed.
proc remove_dead_drivers {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      break
    }
    set next "NULL"
    set input [$driver findITerm A]
    if {$input ne "NULL"} {
      set next [$input getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  return $removed
}

# ECO ROUNDS ON A ROUTED LAYOUT
# Every cell's master, place, orientation and status, and every net's pins.
proc layout_snapshot {} {
  set block [ord::get_db_block]
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return [dict create insts $insts nets $nets]
}

# Cells that a repair left alone are locked, so that legalization moves only new and resized
# ones.
proc legalize_changed {snapshot} {
  set before [dict get $snapshot insts]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed, moved or were added lose their wires, so that the router routes
# them anew; gives the count of nets touched and of wires removed.
proc unroute_changed {snapshot} {
  set block [ord::get_db_block]
  set before_insts [dict get $snapshot insts]
  set before_nets [dict get $snapshot nets]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before_insts $name] || [lrange [dict get $before_insts $name] 0 3] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] 1
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins} {
      dict set touched $name 1
    }
  }
  set removed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  return [list [dict size $touched] $removed]
}
