# Release 2.3's reset tree and reset ties, built after global placement and before repair,
# which leaves both alone.

# Splits placed items {x y object} into the given count of groups of about equal size, by
# halving the longer side of their box at the right share.
proc split_count {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set first [expr {($count + 1) / 2}]
  set cut [expr {int(round(double([llength $items]) * $first / $count))}]
  return [concat [split_count [lrange $sorted 0 [expr {$cut - 1}]] $first] \
            [split_count [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc split_groups {items limit} {
  return [split_count $items [expr {int(ceil(double([llength $items]) / $limit))}]]
}

proc group_centre {group} {
  set x 0
  set y 0
  foreach item $group {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

proc iterm_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [$box xCenter] [$box yCenter] $iterm]
}

# Puts a new cell at x, y that drives the given input pins on a net of its own, and returns
# the cell. The cells and nets are kept, to be marked for repair to leave alone once built.
proc drive_group {master name x y iterms output} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend ::kept_cells $cell
  set net [odb::dbNet_create $block ${name}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$cell findITerm $output] connect $net
  lappend ::kept_nets $net
  return $cell
}

set kept_cells {}
set kept_nets {}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc is_buffer {inst} {
  return [expr {$inst ne "NULL" && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]}]
}

# The loads below a net, through the buffers that timing-driven placement put in, which are
# gathered for removal.
proc loads_below {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] && ![$inst isDoNotTouch]} {
      lappend ::placement_buffers $inst
      set loads [concat $loads [loads_below [[$inst findITerm X] getNet]]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_inverter {inst} {
  return [expr {$inst ne "NULL" && [regexp {^sg13g2_inv_} [[$inst getMaster] getName]]}]
}

# CORE RESET
# Each reset pin is traced up through buffers and inverters to the net that another cell
# drives. Pins that reach a tie-high cell, or a tie-low one through an odd count of
# inverters, are held high: placement's repair had spread synthesis' one tie-high net over
# inverters of tie-low nets and buffers. Of the rest, the net with the most reset pins is the
# core reset: the output of the test_mode multiplexer behind u_test_ctrl's synchronizer.
set reset_roots [dict create]
set held_pins {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  set inverted 0
  while {[is_buffer [net_driver $net]] || [is_inverter [net_driver $net]]} {
    if {[is_inverter [net_driver $net]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[[net_driver $net] findITerm A] getNet]
  }
  set driver [net_driver $net]
  set master [expr {$driver eq "NULL" ? "" : [[$driver getMaster] getName]}]
  if {($master eq $tie_high_cell && !$inverted) || ($master eq $tie_low_cell && $inverted)} {
    lappend held_pins $pin
  } elseif {!$inverted} {
    dict incr reset_roots [$net getName]
  }
}
set core_reset "NULL"
set most 0
dict for {name count} $reset_roots {
  if {$count > $most} {
    set most $count
    set core_reset [$block findNet $name]
  }
}
if {$core_reset eq "NULL"} {
  error "no reset net for the reset tree"
}
set reset_driver [net_driver $core_reset]

# The spare flops take the core reset, so that a metal fix can use one as a register with a
# reset.
set spare_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $spare_flop && [string match ${spare_prefix}* [$inst getName]]} {
    set pin [$inst findITerm RESET_B]
    set held_pins [lsearch -all -inline -not -exact $held_pins $pin]
    $pin disconnect
    $pin connect $core_reset
    lappend spare_pins $pin
  }
}

# Every load of the core reset goes back onto the driver's own net, and placement's buffers
# on it go.
set placement_buffers {}
set reset_sinks [loads_below $core_reset]
foreach iterm $reset_sinks {
  if {[$iterm getNet] ne $core_reset} {
    $iterm disconnect
    $iterm connect $core_reset
  }
}
foreach buffer $placement_buffers {
  set output [[$buffer findITerm X] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
puts "core reset [$core_reset getName]: [llength $reset_sinks] loads with [llength $spare_pins] spare\
  flops, [llength $placement_buffers] buffers of placement removed"

# RESET TREE
# Level by level from the loads up: clusters of up to reset_fanout loads, each driven by a
# buffer at its centre, until one root buffer beside the driver takes the top level.
set items {}
foreach iterm [$core_reset getITerms] {
  if {[$iterm isInputSignal]} {
    lappend items [iterm_place $iterm]
  }
}
set reset_loads_count [llength $items]
set level 0
set reset_cells 0
while {[llength $items] > $reset_fanout} {
  incr level
  set master [lindex $reset_tree_cells [expr {min($level, [llength $reset_tree_cells]) - 1}]]
  set next {}
  set index 0
  set sizes {}
  set longest 0
  foreach group [split_groups $items $reset_fanout] {
    lassign [group_centre $group] x y
    lappend sizes [llength $group]
    foreach item $group {
      set longest [expr {max($longest, abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y))}]
    }
    set cell [drive_group $master reset_tree_${level}_$index $x $y [lmap item $group {lindex $item 2}] X]
    lappend next [iterm_place [$cell findITerm A]]
    incr index
    incr reset_cells
  }
  puts [format "reset tree level %d: %d %s for %d loads, %d to %d loads each, longest span %.0f um" \
    $level $index $master [llength $items] [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] \
    [microns $longest]]
  set items $next
}
set driver_box [$reset_driver getBBox]
set root [drive_group $reset_root_cell reset_tree_root [$driver_box xMax] [$driver_box yMin] \
  [lmap item $items {lindex $item 2}] X]
[$root findITerm A] connect $core_reset
lappend kept_nets $core_reset
incr reset_cells
set reset_stages [expr {$level + 1}]
if {$reset_stages > $reset_stages_max} {
  error "the reset tree has $reset_stages stages, over the plan's $reset_stages_max"
}
puts "reset tree: $reset_cells buffers in $reset_stages stages from [$reset_driver getName]\
  ([[$reset_driver getMaster] getName]) to $reset_loads_count loads, fanout at most $reset_fanout"

# RESET TIES
# The reset pins of registers without a reset take a tie-high cell of their own for each
# cluster of up to tie_fanout pins, placed at its centre. Placement's buffers and inverters
# behind the old tie cells go with the last load they drive.
set items [lmap pin $held_pins {iterm_place $pin}]
set tie_pins [llength $items]
set old_nets {}
set index 0
foreach group [split_groups $items $tie_fanout] {
  lassign [group_centre $group] x y
  foreach item $group {
    lappend old_nets [[[lindex $item 2] getNet] getName]
  }
  drive_group $tie_high_cell reset_tie_$index $x $y [lmap item $group {lindex $item 2}] L_HI
  incr index
}
set removed 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    incr removed [remove_dead_drivers $net]
  }
}
puts "reset ties: $index $tie_high_cell for $tie_pins reset pins, at most $tie_fanout each;\
  $removed tie cells and buffers left without loads removed"
foreach cell $kept_cells {
  $cell setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
