source [file join [file dirname [info script]] common.tcl]

open_stage pins
set block [ord::get_db_block]
set db [ord::get_db]

if {[$block findBTerm $scan_enable_port] eq "NULL"} {
  error "no port $scan_enable_port"
}

# Follows a net back through buffers to the port that drives it, if any.
proc driving_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# The master of the cell at the head of a net's buffer chain.
proc tie_source {net} {
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_buf_} $master]} {
      return $master
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# SWAP
# swapMaster refuses a master with more pins than the old one, so each flop is
# rebuilt as its scan twin under its own name.
proc swap_master {inst master} {
  set name [$inst getName]
  set twin [odb::dbInst_create [$inst getBlock] $master "${name}_scan_twin"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  return $twin
}

set swapped [dict create]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master]} {
    lappend flops $inst
  } elseif {[regexp {^sg13g2_df} $master]} {
    error "flip-flop [$inst getName] ($master) has no scan twin"
  }
}
# SCD and SCE stay open until the chains are stitched after global placement, so
# the scan enable's fanout does not pull on the first placement.
foreach inst $flops {
  set master [[$inst getMaster] getName]
  swap_master $inst [$db findMaster [dict get $scan_twins $master]]
  dict incr swapped $master
}

# CLOCK GATES
# Synthesis ties the test pins of the gates that it infers. Each goes onto the scan enable
# beside the macros' gate, so that every gate is open in scan shift, and the tie cells left
# without loads go.
if {$clock_gating} {
  set enable_net "NULL"
  set tied {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} {
      continue
    }
    set net [[$inst findITerm SCE] getNet]
    if {[driving_port $net] eq $scan_enable_port} {
      set enable_net $net
    } else {
      lappend tied $inst
    }
  }
  if {$enable_net eq "NULL"} {
    error "no clock gate has its test pin on $scan_enable_port"
  }
  set tie_nets {}
  foreach inst $tied {
    set pin [$inst findITerm SCE]
    set net [$pin getNet]
    if {[tie_source $net] ne "sg13g2_tielo"} {
      error "clock gate [$inst getName] has its test pin on [$net getName], which no tie-low cell drives"
    }
    $pin disconnect
    $pin connect $enable_net
    lappend tie_nets $net
  }
  set removed 0
  foreach net [lsort -unique $tie_nets] {
    incr removed [remove_dead_drivers $net]
  }
  puts "[llength $tied] inferred clock gates take their test pin from [$enable_net getName]; $removed tie cells and buffers removed"
}

set gates 0
set gates_on_scan_enable 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    continue
  }
  incr gates
  set port [driving_port [[$inst findITerm SCE] getNet]]
  if {$port eq $scan_enable_port} {
    incr gates_on_scan_enable
  } else {
    puts "clock gate [$inst getName] has its test pin on '$port', not $scan_enable_port"
  }
}

# REPORT
set lines [list [format "scan_flops     %d" [llength $flops]]]
dict for {master count} $swapped {
  lappend lines [format "  %-16s -> %-16s %d" $master [dict get $scan_twins $master] $count]
}
lappend lines [format "clock_gates    %d, %d with the test pin on %s" \
  $gates $gates_on_scan_enable $scan_enable_port]
write_report scan_swap $lines
if {$gates_on_scan_enable != $gates} {
  error "clock gates with the test pin off $scan_enable_port"
}

save_stage scan_swap
