set block [ord::get_db_block]

# Follows a clock pin back through buffers, inverters and clock gates to its port.
set clock_ports [dict create]
proc clock_port {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {![dict exists $::clock_ports $key]} {
    dict set ::clock_ports $key [trace_clock $net]
  }
  return [dict get $::clock_ports $key]
}

proc trace_clock {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      foreach pin {A CLK} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# Orders cells along horizontal bands, west to east and back.
proc serpentine {insts band} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc barred_end {inst} {
  foreach pattern $::chain_end_barred {
    if {[string match *$pattern* [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# DOMAINS
set scan_masters [dict values $scan_twins]
set domains [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "scan flop [$inst getName] is clocked from '$port'"
  }
  dict lappend domains $port $inst
}

# CHAINS
set chains {}
set clk_flops [serpentine [dict get $domains clk] $scan_band_height]
set total [llength $clk_flops]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $total / $clk_chains}]
  set last [expr {($chain + 1) * $total / $clk_chains - 1}]
  lappend chains [lrange $clk_flops $first $last]
}
lappend chains [serpentine [dict get $domains reg_clk] $scan_band_height]

# A chain never ends on a synchronizer's first stage, so the last other flop
# is moved to the end.
set stitched {}
foreach flops $chains {
  set index [expr {[llength $flops] - 1}]
  while {$index >= 0 && [barred_end [lindex $flops $index]]} {
    incr index -1
  }
  if {$index < 0} {
    error "a chain holds only synchronizer first stages"
  }
  set tail [lindex $flops $index]
  lappend stitched [concat [lreplace $flops $index $index] [list $tail]]
}

# STITCH
set chain 0
set chain_lines {}
foreach flops $stitched {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $previous
    }
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  if {$old ne "NULL"} {
    $out disconnect
    remove_dead_drivers $old
  }
  $out connect $previous
  lappend chain_lines [format "chain %d  %-8s %5d flops, last %s" $chain \
    [expr {$chain == $reg_clk_chain ? "reg_clk" : "clk"}] [llength $flops] \
    [string map {\\ ""} [[lindex $flops end] getName]]]
  incr chain
}

# SCAN ENABLE TREE
# The loads are split in halves along the longer side of their spread until at most
# eight are left, and a buffer stands at the middle of each group. Each level of
# buffers is then grouped the same way, up to a single root.
proc group_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [group_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
            [group_loads [lrange $sorted $half end] $size]]
}

proc add_tree_buffer {loads} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_enable_buffer]
  set name "scan_enable_tree_[incr ::scan_enable_buffers]"
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm X] connect $net
  foreach load $loads {
    [lindex $load 2] connect $net
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads])}]
  set y [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads])}]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return [list $x $y [$buffer findITerm A]]
}

set scan_enable_buffers 0
set loads {}
foreach flops $stitched {
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend loads [list $x $y [$inst findITerm SCE]]
  }
}
set scan_enable_levels 0
while {[llength $loads] > 1} {
  set loads [lmap group [group_loads $loads $max_fanout] {add_tree_buffer $group}]
  incr scan_enable_levels
}
[lindex $loads 0 2] connect [port_net $scan_enable_port]
lappend chain_lines [format "scan enable tree: %d buffers in %d levels" \
  $scan_enable_buffers $scan_enable_levels]

set clk_lengths [lmap flops [lrange $stitched 0 [expr {$clk_chains - 1}]] {llength $flops}]
set mean [expr {double([tcl::mathop::+ {*}$clk_lengths]) / $clk_chains}]
set spread [expr {([tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]) / $mean}]
lappend chain_lines [format "clk chains within %.2f%% of their mean of %.1f (limit %.0f%%)" \
  [expr {100 * $spread}] $mean [expr {100 * $chain_balance}]]
foreach line $chain_lines {
  puts $line
}
if {$spread > $chain_balance} {
  error "clk chains are out of balance"
}
