source [file join [file dirname [info script]] common.tcl]

open_stage place placed
set block [ord::get_db_block]

# NET NAMES
# A SPEF node is written as NET:INDEX, which reads back as a pin wherever an instance
# bears the net's name, and the net then loses part of its parasitics. Such nets are
# renamed before anything is extracted.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new ${name}_net
    while {[$block findNet $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    incr renamed
  }
}
puts "renamed $renamed nets that share an instance's name"
source $platform_dir/setRC.tcl
# Release 3.0's tree grew from 0.115 to 0.319 ns of skew after routing when the builder's
# estimates came from the wire values alone, so there they come from the extraction rules.
if {$compact} {
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
}
set_routing_layers -signal $signal_min_layer-$signal_max_layer
set_dont_use $dont_use_cells

# Shift paths stay timed in the layout, so they get hold repair too.
set ::scan_en_free 1
read_sdc $sdc_file

scan_enable_exceptions

# SETTINGS
set cluster_size 8                       ;# the Liberty fanout limit
set root_buffer_distance [by_grade {133 160.0 150 320.0}]
set tree_skew [by_grade {133 0.25 150 0.12}]
set root_at_pin [by_grade {133 0 150 1}]
set trunk_step [by_grade {133 0 150 400.0}]  ;# 0: the tree grows from the pin
set trunk_cell sg13g2_buf_16
set gate_buffer_cell sg13g2_buf_4         ;# below a register clock gate
# The gated grade's tree is built of inverters alone. Given the whole library the builder
# took buffers below the trunk, which cost 2 mW more and 0.45 ns more insertion.
set tree_cells [expr {$clock_gating ? {sg13g2_inv_4 sg13g2_inv_8} : {}}]
# Release 1.3 keeps the gate off the port: on the port's net, 2.2 mm long, the clk pin saw a
# slew of 0.55 ns at slow, and the timing model's port timing moved 0.07 ns from sign-off's.
set macro_gate_on_port [env_or FLOW_MACRO_GATE_ON_PORT [by_grade {133 1 150 0}]]

# Release 3.0's denser core: a trunk of four stages, gates beside their registers, a strong
# buffer below a gate whose registers lie far apart, and a tree of its own for each macro
# pair's channel (plan, section Release 3.0 compact outline). Release 2.4 takes the gates'
# move and the tree built for balance alone.
set channel_trees $compact
set gates_beside_registers [expr {$compact || $gates_beside}]
set gate_move_min 20.0                   ;# um from the registers' centre
set wide_gate_span [expr {$compact ? 200.0 : 0.0}]  ;# um; 0: every gate gets the same buffer
set wide_gate_buffer_cell sg13g2_buf_8
set channel_root_cell sg13g2_buf_8
set reg_clk_root_cell sg13g2_buf_8
set reg_clk_root_at_pin $compact
set tree_timing [expr {!$compact && !$tree_balance_only}]
if {$compact} {
  set trunk_step 520.0
}
set macro_early_low 0.5
set macro_early_high 1.0
set macro_early_aim 0.75
set macro_early_step 0.05                ;# close enough to the aim
set macro_hold_uncertainty 0.15          ;# the SDC's 0.05 and a margin of 0.10
set hold_margin 0.05
set setup_margin 0.20

# CLOCK BUFFERS
# Puts a new clock cell at a place, driving the given loads from its own net.
proc drive_loads {master name x y input loads} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $output
  return $cell
}

# MEASURES
# Flop clock pins of a clock, without macros and clock gates.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [get_property $pin instance]] getMaster]
    if {[$master isBlock] || [$master getName] eq $::clock_gate_master} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# How far the macro clock pins run ahead of the register tree.
proc macro_lead {corner} {
  return [expr {[mean_arrival $::register_pins $corner] - [mean_arrival $::macro_clock_pins $corner]}]
}

# MACRO CLOCK BRANCH
set macro_clock_iterms {}
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  foreach pin {A_CLK A_BIST_CLK} {
    lappend macro_clock_iterms [$inst findITerm $pin]
    lappend macro_clock_pins [sta::db_to_sta_pin [$inst findITerm $pin]]
  }
}
set branch_nets [lsort -unique [lmap iterm $macro_clock_iterms {[$iterm getNet] getName}]]
if {[llength $branch_nets] != 1} {
  error "macro clock pins sit on nets $branch_nets, not on one gated branch"
}
set macro_gate "NULL"
foreach iterm [[$block findNet [lindex $branch_nets 0]] getITerms] {
  if {[$iterm isOutputSignal]} {
    set macro_gate [$iterm getInst]
  }
}
if {$macro_gate eq "NULL" || [[$macro_gate getMaster] getName] ne $clock_gate_master} {
  error "the macro clock branch is not driven by a $clock_gate_master"
}
set gate_clock [$macro_gate findITerm CLK]
puts "macro clock gate [$macro_gate getName], [llength $macro_clock_iterms] macro clock pins"

# TRUNK
# The clk pin sits at the north-west corner, so a tree grown from it crosses the whole core
# in small stages. A chain of strong buffers runs east along the top row and then south to
# the centre of the clk registers, and the tree grows from its end. The gate's own branch
# and reg_clk are grown as before.
set clock_port [$block findBTerm clk]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set tree_nets {}
if {$trunk_step > 0} {
  set sum_x 0.0
  set sum_y 0.0
  set sinks [register_clock_pins clk]
  foreach pin $sinks {
    lassign [[sta::sta_to_db_inst [get_property $pin instance]] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {round($sum_x / [llength $sinks])}]
  set centre_y [expr {round($sum_y / [llength $sinks])}]

  set clock_net [$clock_port getNet]
  set start_x [$core xMin]
  set start_y [expr {min([$pin_box yMin], [$core yMax] - round(4 * $row_height * [$block getDbUnitsPerMicron]))}]
  set run_x [expr {$centre_x - $start_x}]
  set length [expr {$run_x + abs($start_y - $centre_y)}]
  set step [expr {round($trunk_step * [$block getDbUnitsPerMicron])}]
  set count [expr {int(ceil(double($length) / $step)) + 1}]

  set loads {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set feed $clock_net
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {min($index * $step, $length)}]
    if {$along <= $run_x} {
      set x [expr {$start_x + $along}]
      set y $start_y
    } else {
      set x $centre_x
      set y [expr {$start_y - ($along - $run_x)}]
    }
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] clock_trunk_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create $block clock_trunk_${index}_net]
    $output setSigType CLOCK
    [$cell findITerm A] connect $feed
    [$cell findITerm X] connect $output
    set feed $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $feed
  }
  detailed_placement
  puts [format "trunk of %d %s from the pin to the registers' centre at %.0f, %.0f um (%.0f um)" \
    $count $trunk_cell [microns $centre_x] [microns $centre_y] [microns $length]]
  set reg_clk_net [[$block findBTerm reg_clk] getNet]
  if {$reg_clk_root_at_pin} {
    # In 2.3 the reg_clk pin drove three inverters 220 um away, a net that a parent reading
    # the timing model counts twice. A root beside the pin keeps that net short, as for clk.
    set reg_pin_box [[lindex [[$block findBTerm reg_clk] getBPins] 0] getBBox]
    set loads {}
    foreach iterm [$reg_clk_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set reg_root [drive_loads $reg_clk_root_cell clock_reg_root \
      [expr {max([$reg_pin_box xMax], [$core xMin])}] [$reg_pin_box yMin] $reg_clk_net $loads]
    set reg_clk_net [[$reg_root findITerm X] getNet]
  }
  set tree_nets [list [$feed getName] [[[$macro_gate findITerm GCLK] getNet] getName] \
    [$reg_clk_net getName]]

  # A register clock gate of up to a fanout limit's registers is a leaf of the tree. The
  # gate cell's own drive leaves slow edges at its registers, so a buffer beside them drives
  # them, and the gate's net stays off the list: the builder times the gate as a sink with
  # the delay behind it. A gate with more registers than that gets a tree of its own.
  set register_gates 0
  set gate_trees 0
  set gate_first_nets {}
  set gate_buffers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master || $inst eq $macro_gate} {
      continue
    }
    incr register_gates
    set gated_net [[$inst findITerm GCLK] getNet]
    set sinks [lsearch -all -inline -not -exact [$gated_net getITerms] [$inst findITerm GCLK]]
    if {[llength $sinks] > $max_fanout} {
      if {$b0} {
        lappend gate_first_nets [$gated_net getName]
      } else {
        lappend tree_nets [$gated_net getName]
      }
      incr gate_trees
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $sinks]}]
    set centre_y [expr {$sum_y / [llength $sinks]}]
    set name clock_gate_buffer_[llength $gate_buffers]
    set cell $gate_buffer_cell
    if {$wide_gate_span > 0} {
      set xs {}
      set ys {}
      foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$span > $wide_gate_span * [$block getDbUnitsPerMicron]} {
        set cell $wide_gate_buffer_cell
        incr wide_gates
      }
    }
    lappend gate_buffers [drive_loads $cell $name $centre_x $centre_y $gated_net $sinks]

    # Placement leaves a gate where its enable pulls it, in 3.0 up to 740 um from its
    # registers, and the builder cannot foretell the delay of that wire to the buffer.
    if {$gates_beside_registers} {
      lassign [$inst getLocation] gate_x gate_y
      if {abs($gate_x - $centre_x) + abs($gate_y - $centre_y) > $gate_move_min * [$block getDbUnitsPerMicron]} {
        $inst setLocation $centre_x $centre_y
        incr gates_moved
      }
    }
  }
  if {$register_gates > 0 && !$clock_gating} {
    error "$register_gates register clock gates in a layout without clock gating"
  }
  if {$gates_beside_registers} {
    puts "register clock gates moved beside their registers: [expr {[info exists gates_moved] ? $gates_moved : 0}]"
  }
  if {$wide_gate_span > 0} {
    puts "gates whose registers span over $wide_gate_span um, with a $wide_gate_buffer_cell:\
      [expr {[info exists wide_gates] ? $wide_gates : 0}]"
  }

  # CHANNEL TREES
  # The builder groups sinks by distance, so a leaf could take registers from two channels
  # with a macro between them, whose wire then runs around or over it. Each channel's sinks
  # get a root of their own at their centre and a tree built first, which the main tree
  # times as one sink.
  if {$channel_trees} {
    set pairs [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $macro_master
          && [regexp {(u_(?:chip|out)_pair\d)\\?[./]u_ram([01])} [$inst getName] -> pair ram]} {
        dict set pairs $pair $ram [$inst getBBox]
      }
    }
    dict for {pair rams} $pairs {
      set low [dict get $rams 0]
      set high [dict get $rams 1]
      set channel_x1 [$low xMin]
      set channel_x2 [$low xMax]
      set channel_y1 [$low yMax]
      set channel_y2 [$high yMin]
      set sinks {}
      set sum_x 0
      foreach iterm [$feed getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lassign [[$iterm getInst] getLocation] x y
        if {$x >= $channel_x1 && $x <= $channel_x2 && $y >= $channel_y1 && $y <= $channel_y2} {
          lappend sinks $iterm
          incr sum_x $x
        }
      }
      if {[llength $sinks] == 0} {
        continue
      }
      set name clock_channel_${pair}_0
      drive_loads $channel_root_cell $name [expr {$sum_x / [llength $sinks]}] \
        [expr {($channel_y1 + $channel_y2) / 2}] $feed $sinks
      lappend gate_first_nets ${name}_net
      puts "channel of $pair: [llength $sinks] sinks behind $name"
    }
    detailed_placement
  }
  if {[llength $gate_buffers] > 0} {
    detailed_placement
  }
  puts "trees on [llength $tree_nets] nets; $register_gates register clock gates, $gate_trees with a\
    tree and [llength $gate_buffers] with a $gate_buffer_cell"
  set tree_nets [list -clk_nets $tree_nets]
}

# CLOCK TREE
estimate_parasitics -placement
set tree_cell_args {}
if {[llength $tree_cells] > 0} {
  set tree_cell_args [list -buf_list $tree_cells]
}
# The builder's skew on purpose padded 3.0's tree to 17 to 25 stages in some runs, and its
# insertion moved between 1.76 and 2.10 ns with small changes elsewhere. With 0.3 ns or more
# of setup margin, 3.0's trees are built for balance alone.
if {!$tree_timing} {
  lappend tree_cell_args -no_timing
}

# In release 2.3 a gate with more registers than a leaf takes (the register file's) gets its
# tree first. The main tree then times that gate as a sink with its tree behind it and
# balances it with the rest, which a tree grown below it in the same call is not.
if {$b0 && [llength $gate_first_nets] > 0} {
  clock_tree_synthesis -sink_clustering_size $cluster_size \
    -distance_between_buffers $root_buffer_distance -max_skew $tree_skew -no_gate_clones \
    -clk_nets $gate_first_nets {*}$tree_cell_args
  estimate_parasitics -placement
  puts "gate trees built first on [llength $gate_first_nets] nets: $gate_first_nets"

  # The builder hangs a channel's clock gates on the root itself to clock them early, past
  # the fanout limit (28 loads on a root in run compact_layout_5). The root's loads are
  # split by place into groups within the limit, each behind a buffer of the root's kind.
  if {$channel_trees} {
    set split 0
    foreach name $gate_first_nets {
      if {![string match clock_channel_* $name]} {
        continue
      }
      set net [$block findNet $name]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [[$iterm getInst] getLocation] x y
          lappend loads [list $x $y $iterm]
        }
      }
      if {[llength $loads] <= $max_fanout} {
        continue
      }
      set loads [lsort -integer -index 0 $loads]
      set groups [expr {int(ceil([llength $loads] / double($max_fanout)))}]
      if {$groups > $max_fanout} {
        error "$name has [llength $loads] loads, more than one level of buffers takes"
      }
      set index 0
      for {set group 0} {$group < $groups} {incr group} {
        set size [expr {([llength $loads] - $index) / ($groups - $group)}]
        set members [lrange $loads $index [expr {$index + $size - 1}]]
        incr index $size
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach member $members {
          lassign $member x y iterm
          incr sum_x $x
          incr sum_y $y
          lappend pins $iterm
        }
        drive_loads $channel_root_cell ${name}_split_$group [expr {$sum_x / [llength $members]}] \
          [expr {$sum_y / [llength $members]}] $net $pins
        incr split
      }
    }
    if {$split > 0} {
      detailed_placement
      estimate_parasitics -placement
    }
    puts "channel roots over the fanout limit split behind $split buffers"
  }
}
clock_tree_synthesis -sink_clustering_size $cluster_size \
  -distance_between_buffers $root_buffer_distance -max_skew $tree_skew -no_gate_clones {*}$tree_nets \
  {*}$tree_cell_args
estimate_parasitics -placement

# ROOT AT THE PIN
# The port drives only the root, which stands on the nearest free row beside the pin, so the
# port's own net stays short and sharp.
if {$root_at_pin} {
  set roots {}
  foreach iterm [[$clock_port getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend roots [$iterm getInst]
    }
  }
  if {[llength $roots] != 1} {
    error "the clk port drives [llength $roots] cells, not one root: [lmap inst $roots {$inst getName}]"
  }
  set root [lindex $roots 0]
  $root setLocation [expr {max([$pin_box xMax], [$core xMin])}] [$pin_box yMin]
  detailed_placement
  estimate_parasitics -placement
  lassign [$root getLocation] root_x root_y
  puts [format "root %s (%s) at %.1f, %.1f um, %.1f um from the pin" [$root getName] \
    [[$root getMaster] getName] [microns $root_x] [microns $root_y] \
    [microns [expr {abs($root_x - [$pin_box xMax]) + abs($root_y - [$pin_box yMin])}]]]
}

set register_pins [register_clock_pins clk]
set balanced_lead [macro_lead $timing_corner]
puts [format "macro lead on the balanced tree: %.3f ns" $balanced_lead]

# EARLY MACRO BRANCH
# The tree builder balances the gated branch against the registers. The gate's clock
# input is moved up the tree, so that the branch below the gate keeps its balance and
# the whole branch runs ahead. Only nets of the same polarity, with room under the
# fanout limit, are taken. The wire to the new net adds delay that the arrivals alone
# don't foretell, so each near candidate is measured.
set candidates {}
set net [$gate_clock getNet]
set inverted 0
set gate_arrival [clock_arrival [sta::db_to_sta_pin $gate_clock] $timing_corner]
while {[llength [$net getBTerms]] == 0} {
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    break
  }
  set input [$driver findITerm A]
  if {$input eq "NULL"} {
    break
  }
  if {[regexp {_inv_} [[$driver getMaster] getName]]} {
    set inverted [expr {!$inverted}]
  }
  set net [$input getNet]
  if {!$macro_gate_on_port && [llength [$net getBTerms]] > 0} {
    break
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set gain [expr {$gate_arrival - [clock_arrival [sta::db_to_sta_pin $input] $timing_corner]}]
  set predicted [expr {$balanced_lead + $gain}]
  if {!$inverted && $loads < $max_fanout && $predicted > $macro_early_low - 0.3
      && $predicted < $macro_early_high + 1.0} {
    lappend candidates [list $predicted [$net getName]]
  }
}

set original_net [$gate_clock getNet]
set measured {}
foreach candidate $candidates {
  lassign $candidate predicted name
  $gate_clock disconnect
  $gate_clock connect [$block findNet $name]
  estimate_parasitics -placement
  set lead [macro_lead $timing_corner]
  puts [format "gate clock on %s: lead %.3f ns foretold, %.3f measured" $name $predicted $lead]
  lappend measured [list $lead $name]
}
$gate_clock disconnect

# The levels of the tree lie a few tenths of a nanosecond apart. The gate hangs on the
# nearest level ahead of the aim, and delay cells in front of its clock pin take back
# the rest.
set above {}
foreach entry [lsort -real -index 0 $measured] {
  if {[lindex $entry 0] >= $macro_early_aim} {
    lappend above $entry
  }
}
# With no level ahead of the aim, the latest level inside the accepted window serves.
if {[llength $above] == 0} {
  foreach entry [lsort -real -decreasing -index 0 $measured] {
    if {[lindex $entry 0] >= $macro_early_low && [lindex $entry 0] <= $macro_early_high} {
      lappend above $entry
      break
    }
  }
}
if {[llength $above] == 0} {
  $gate_clock connect $original_net
  error "no net of the tree puts the macro clock $macro_early_low to $macro_early_high ns ahead"
}
lassign [lindex $above 0] lead chosen
$gate_clock connect [$block findNet $chosen]

# The builder may have given the gate a leaf buffer of its own, which now drives
# nothing and goes.
set net $original_net
while {[llength [$net getBTerms]] == 0} {
  set driver "NULL"
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
    break
  }
  set input [[$driver findITerm A] getNet]
  puts "removing [$driver getName], which drove only the gate"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  set net $input
}
estimate_parasitics -placement
set lead [macro_lead $timing_corner]

# Puts a delay cell between the gate's clock pin and the net that feeds it.
proc add_gate_delay {master name} {
  set block [ord::get_db_block]
  set feed [$::gate_clock getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation {*}[$::macro_gate getLocation]
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $::gate_clock disconnect
  [$cell findITerm A] connect $feed
  [$cell findITerm X] connect $output
  $::gate_clock connect $output
  return $cell
}

proc remove_gate_delay {cell} {
  set feed [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  $::gate_clock disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  $::gate_clock connect $feed
}

set delay_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set delay_steps {}
while {$lead - $macro_early_aim > $macro_early_step} {
  set name macro_clock_delay_[llength $delay_steps]
  set best {}
  foreach master $delay_cells {
    set cell [add_gate_delay $master $name]
    estimate_parasitics -placement
    set trial [macro_lead $timing_corner]
    puts [format "%s ahead of the gate: lead %.3f ns" $master $trial]
    remove_gate_delay $cell
    if {$trial >= $macro_early_low && ($best eq "" ||
        abs($trial - $macro_early_aim) < abs([lindex $best 0] - $macro_early_aim))} {
      set best [list $trial $master]
    }
  }
  if {$best eq "" || abs([lindex $best 0] - $macro_early_aim) >= abs($lead - $macro_early_aim)} {
    break
  }
  lassign $best lead master
  add_gate_delay $master $name
  lappend delay_steps $master
}
estimate_parasitics -placement
set lead [macro_lead $timing_corner]
if {$lead < $macro_early_low || $lead > $macro_early_high} {
  error [format "the macro clock runs %.3f ns ahead, outside %.2f to %.2f ns" $lead \
    $macro_early_low $macro_early_high]
}
detailed_placement

# Keeps the tree as it now stands through timing repair.
clock_tree_synthesis -keep_tree

# PORT BUDGETS ON THE BUILT TREE
set ::clock_tree_built 1
read_sdc $sdc_file
scan_enable_exceptions
estimate_parasitics -placement

# TIMING REPAIR
# Hold into the macros gets its own margin, as an uncertainty at their clock pins.
set_clock_uncertainty -hold $macro_hold_uncertainty $macro_clock_pins
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# REPORT
set lines {}
foreach clock {clk reg_clk} {
  set pins [register_clock_pins $clock]
  foreach corner [dict keys $corner_libs] {
    set times [lmap pin $pins {clock_arrival $pin $corner}]
    lappend lines [format "%-8s %-5s registers %5d  latency %.3f to %.3f, mean %.3f ns" $clock \
      $corner [llength $pins] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
}
foreach corner [dict keys $corner_libs] {
  lappend lines [format "macro_lead_ns  %.3f at %s (aim %.2f, %.2f to %.2f at %s)" \
    [macro_lead $corner] $corner $macro_early_aim $macro_early_low $macro_early_high $timing_corner]
}
set macro_inputs {}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $macro_clock_iterms $iterm] < 0} {
        lappend macro_inputs [sta::db_to_sta_pin $iterm]
      }
    }
  } else {
    incr cells
  }
}
set area [utilization]
lappend lines \
  "gate_clock_net $chosen" \
  "gate_delay     [expr {[llength $delay_steps] ? $delay_steps : "none"}]" \
  [format "wns_ns         %.3f (slow)" [worst_slack -max -corner slow]] \
  [format "tns_ns         %.3f (slow)" [total_negative_slack -max -corner slow]] \
  [format "hold_ns        %.3f (fast), %.3f (slow)" [worst_slack -min -corner fast] \
     [worst_slack -min -corner slow]] \
  [format "macro_hold_ns  %.3f (fast, with %.2f of uncertainty)" \
     [get_property [lindex [find_timing_paths -path_delay min -to $macro_inputs -corner fast] 0] slack] \
     $macro_hold_uncertainty] \
  [format "cells          %d" $cells] \
  [format "cell_area_um2  %.0f" [dict get $area cells]] \
  [format "utilization    %.1f%%" [dict get $area percent]]
write_report cts $lines
report_checks -path_delay min -to $macro_inputs -corner fast -group_path_count 5 -digits 3 \
  > [stage_file cts macro_hold.rpt]
report_checks -path_delay max -corner slow -group_path_count 10 -digits 3 \
  -fields {slew capacitance fanout} > [stage_file cts worst_paths.rpt]

save_stage cts
