# SPARE CELLS
# Groups of unused gates and buffers for a later metal-only fix, near the units that the
# planned fix touches and on a grid over the core. Inputs are tied low, outputs stay open,
# and the gates are dont_touch so that repair leaves them. The spare flops stand beside
# the units and are left free for the tree builder. Each unit's flops take their clock from
# a spare clock gate whose enable is tied low, their reset from the reset net of a register
# beside them, and they join no scan chain.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc spare_tie {name x y} {
  set tie [odb::dbInst_create $::block [$::db findMaster sg13g2_tielo] ${name}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_tie_net]
  [$tie findITerm L_LO] connect $net
  $net setSigType SIGNAL
  return $net
}

proc spare_cell {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Instances whose name starts with a unit's prefix, as a centre in database units. The
# database keeps the hierarchy separator escaped.
proc unit_centre {unit} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match $unit/* [string map {\\ {}} [$inst getName]]]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "no instance of $unit for spare cells"
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# A point is taken only off the macros and their halo.
proc off_macros {x y} {
  set halo [expr {round(20.0 * $::dbu)}]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo &&
        $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      return 0
    }
  }
  return 1
}

# The reset net of the nearest register of a unit with a reset pin.
proc nearest_reset {unit x y} {
  set best "NULL"
  set best_distance 1e30
  foreach inst $::reset_registers {
    if {![string match $unit/* [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    lassign [$inst getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [[$inst findITerm RESET_B] getNet]
    }
  }
  if {$best eq "NULL"} {
    error "no register of $unit with a reset pin for the spare flops"
  }
  return $best
}

# SITES
set sites {}
foreach unit $spare_units {
  lappend sites [list $unit {*}[unit_centre $unit] $spare_flops_near]
}
lassign $spare_grid columns rows
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / $columns)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / $rows)}]
    set step [expr {round(40.0 * $dbu)}]
    while {![off_macros $x $y] && $y < [$core yMax]} {
      incr y $step
    }
    if {$y >= [$core yMax]} {
      continue
    }
    lappend sites [list grid_${column}_${row} $x $y 0]
  }
}

# The registers with a reset pin, for the spare flops. Every register of the library has one,
# so a unit's flops take the reset net of its nearest register, which is the tie-high net of
# registers without reset where those stand nearest.
set reset_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $spare_flop && [string match u_* [$inst getName]]} {
    lappend reset_registers $inst
  }
}

# SCAN ENABLE
# The spare gates take their test pin from the net of the macros' gate, like every gate.
set enable_net "NULL"
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq "u_test_ctrl/u_mem_cg/u_cg"} {
    set enable_net [[$inst findITerm SCE] getNet]
  }
}
if {$enable_net eq "NULL"} {
  error "no macro clock gate u_test_ctrl/u_mem_cg/u_cg for the spare gates' test pins"
}
set clock_net [[$block findBTerm clk] getNet]

# GROUPS
set gates 0
set flops 0
set spare_gates 0
set pitch [expr {round(6.0 * $dbu)}]
foreach site $sites {
  lassign $site site_name x y flop_count
  set index 0
  foreach master $spare_group {
    set name ${spare_prefix}${site_name}_$index
    set cell_x [expr {$x + ($index % 4) * $pitch}]
    set cell_y [expr {$y + ($index / 4) * round($row_height * $dbu)}]
    set inst [spare_cell $master $name $cell_x $cell_y]
    set tie [spare_tie $name $cell_x $cell_y]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie
      }
    }
    $inst setDoNotTouch 1
    incr index
    incr gates
  }
  # A group with flops has a spare clock gate of its own, with its clock on the clk port
  # net like every gate before the tree, and its enable tied low.
  if {$flop_count > 0} {
    set name ${spare_prefix}${site_name}_clock_gate
    set spare_gate [spare_cell $clock_gate_master $name $x [expr {$y - round(4 * $row_height * $dbu)}]]
    [$spare_gate findITerm CLK] connect $clock_net
    [$spare_gate findITerm GATE] connect [spare_tie $name $x $y]
    [$spare_gate findITerm SCE] connect $enable_net
    set spare_clock [odb::dbNet_create $block ${name}_net]
    $spare_clock setSigType CLOCK
    [$spare_gate findITerm GCLK] connect $spare_clock
    incr spare_gates
  }
  for {set flop 0} {$flop < $flop_count} {incr flop} {
    set name ${spare_prefix}${site_name}_flop$flop
    set cell_x [expr {$x + $flop * 3 * $pitch}]
    set cell_y [expr {$y - round(2 * $row_height * $dbu)}]
    set inst [spare_cell $spare_flop $name $cell_x $cell_y]
    set tie [spare_tie $name $cell_x $cell_y]
    foreach pin {D SCD SCE} {
      [$inst findITerm $pin] connect $tie
    }
    [$inst findITerm CLK] connect $spare_clock
    [$inst findITerm RESET_B] connect [nearest_reset $site_name $cell_x $cell_y]
    incr flops
  }
}
puts "spare cells: $gates gates and buffers, $flops flops behind $spare_gates clock gates, in [llength $sites] groups"
