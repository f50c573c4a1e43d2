# RESET DRIVERS ON EXTRACTED WIRES
# A round after detailed routing. The router's timer reads 0.05 ns of slew on the resets of a
# sg13g2_buf_1 that drives 140 fF, where sign-off reads 1.04 ns, so its repair never sees
# them. Every buffer that drives reset pins is sized here by the load of its extracted net
# instead, to the smallest buffer that keeps the slew under the limit with margin. Cells
# that the round leaves alone are locked, and the nets whose pins move are routed anew.
set drive_cells {sg13g2_buf_1 1 sg13g2_buf_2 2 sg13g2_buf_4 4 sg13g2_buf_8 8}
set unit_load 0.080                      ;# pF that a sg13g2_buf_1 drives at 0.8 ns of slew, slow

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

# The report goes to a file, since the timer prints it past a captured output.
set load_file [stage_file route net_load.txt]
proc net_load {net} {
  report_net -digits 4 [get_nets $net] > $::load_file
  set handle [open $::load_file]
  set text [read $handle]
  close $handle
  if {![regexp {Total capacitance: ([0-9.]+)} $text -> load]} {
    error "no capacitance for net $net"
  }
  return $load
}

set snapshot [layout_snapshot]

global_route -start_incremental
set resized 0
foreach net [$block getNets] {
  set resets 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr resets
    }
  }
  if {$resets == 0 || $driver eq "NULL" || ![dict exists $drive_cells [[$driver getMaster] getName]]} {
    continue
  }
  set load [net_load [$net getName]]
  set strength [dict get $drive_cells [[$driver getMaster] getName]]
  foreach {master drive} $drive_cells {
    if {$load <= $drive * $unit_load} {
      break
    }
  }
  if {$drive > $strength} {
    puts [format "reset driver %s: %s to %s for %.3f pF" [$driver getName] \
      [[$driver getMaster] getName] $master $load]
    $driver swapMaster [[ord::get_db] findMaster $master]
    incr resized
  }
}

legalize_changed $snapshot
lassign [unroute_changed $snapshot] touched rerouted
global_route -end_incremental
if {$touched > 0} {
  detailed_route -output_drc $drc_file -verbose 1
}
puts "reset drivers after routing: $resized resized, $touched nets routed anew"
