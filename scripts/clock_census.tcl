source [file join [file dirname [info script]] .. flow config.tcl]

set def_file $::env(CENSUS_DEF)

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $def_file
set block [ord::get_db_block]

# TREE WALK
# Buffers, inverters and clock gates below a clock port, with the depth of every sink. A
# clock gate counts as a stage of the tree.
proc walk {net depth {gated 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$master eq "sg13g2_antennanp"} {
      incr ::diodes
      continue
    }
    if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} $master] && $pin in {A CLK GATE}} {
      if {$pin eq "GATE"} {
        continue
      }
      incr ::stages($master)
      set behind $gated
      if {[regexp {gcp} $master]} {
        if {!$gated} {
          incr ::free_gates
        }
        set behind 1
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          walk [$output getNet] [expr {$depth + 1}] $behind
        }
      }
    } else {
      lappend ::sink_depths($depth) [$inst getName]
      if {!$gated} {
        incr ::free_sinks
      }
      if {[[$inst getMaster] isBlock]} {
        incr ::macro_sinks
      } else {
        incr ::register_sinks
      }
    }
  }
}

foreach port {clk reg_clk} {
  array unset stages
  array unset sink_depths
  set macro_sinks 0
  set register_sinks 0
  set diodes 0
  set free_sinks 0
  set free_gates 0
  walk [[$block findBTerm $port] getNet] 0
  set total 0
  foreach master [lsort [array names stages]] {
    incr total $stages($master)
  }
  set depths [lsort -integer [array names sink_depths]]
  puts [format "%-8s sinks %d registers %d macro pins, %d tree cells, %d diodes, sinks at %d to %d stages" \
    $port $register_sinks $macro_sinks $total $diodes [lindex $depths 0] [lindex $depths end]]
  puts [format "%-8s toggling every cycle: %d sinks ahead of any gate (%d registers and macro pins,\
    %d gate clock pins)" $port [expr {$free_sinks + $free_gates}] $free_sinks $free_gates]
  foreach master [lsort [array names stages]] {
    puts [format "%-8s   %-22s %5d" $port $master $stages($master)]
  }
  foreach depth $depths {
    puts [format "%-8s   depth %2d  %5d sinks" $port $depth [llength $sink_depths($depth)]]
  }
}
