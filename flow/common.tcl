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
