source [file join [file dirname [info script]] config.tcl]

set def_file [env_or FLOW_IMAGE_DEF $build_dir/place/placed.def]
set image_file [file normalize [env_or FLOW_IMAGE doc/layout_units.png]]
set image_width [env_or FLOW_IMAGE_WIDTH 960]

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $def_file

# UNIT COLOURS
# The GUI has 15 distinct highlight colours for 19 units, so the two test units share one and
# the pairs share one per row of the floorplan. The swatch colours match the highlight groups
# as drawn. Cells whose names have no hierarchy belong to the top level.
set unit_colors {
  u_fft        {0 #00ff00}
  u_corr       {1 #ffff00}
  u_phase      {2 #00ffff}
  u_sharp      {3 #ff00ff}
  u_interp     {6 #880088}
  u_search     {5 #008800}
  u_fetch      {13 #94521f}
  u_queue      {10 #c0ff00}
  u_drain      {7 #0000ff}
  u_regs       {11 #008888}
  u_mbist      {4 #ff0000}
  u_test_ctrl  {4 #ff0000}
  u_chip_pair0 {8 #ffaa00}
  u_chip_pair2 {8 #ffaa00}
  u_chip_pair1 {14 #55008a}
  u_chip_pair3 {14 #55008a}
  u_out_pair0  {15 #4be1d4}
  u_out_pair1  {15 #4be1d4}
  top          {12 #ffc0cb}
}

set mark_gates [env_or IMAGE_GATES 0]
set gate_swatch #ffffff
set mark_reset [env_or IMAGE_RESET 0]
set reset_marks {root {red 22} 3 {red 18} 2 {orange 12} 1 {yellow 7}}

# A symbol over the centre of a cell
proc mark_cell {inst symbol color size} {
  set box [$inst getBBox]
  gui::add_label [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $symbol center $color $size
}

# Highlights and labels exist only in the GUI, so the drawing runs inside gui::show.
gui::show {
  set block [ord::get_db_block]

  # CELLS BY UNIT
  set macros {}
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "BLOCK"} {
      lappend macros $inst
      continue
    }
    if {$type in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    # The DEF escapes the hierarchy divider, so a name reads u_fft\/... here.
    set name [$inst getName]
    set unit [string trimright [lindex [split $name /] 0] \\]
    if {$unit eq $name} {
      set unit top
    }
    if {![dict exists $unit_colors $unit]} {
      error "no colour for unit $unit of cell $name"
    }
    gui::highlight_inst $name [lindex [dict get $unit_colors $unit] 0]
  }

  # CLOCK GATES
  # With IMAGE_GATES set, each register clock gate gets a white dot over its unit's colour.
  if {$mark_gates} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $clock_gate_master || [string match *u_mem_cg* [$inst getName]]} {
        continue
      }
      mark_cell $inst "\u25cf" white 7
    }
  }

  # RESET TREE
  # With IMAGE_RESET set, the reset tree's buffers get a diamond sized and coloured by level.
  if {$mark_reset} {
    foreach inst [$block getInsts] {
      if {![regexp {^reset_tree_(root|[0-9]+)} [$inst getName] -> level]} {
        continue
      }
      lassign [dict get $reset_marks $level] color size
      mark_cell $inst "\u25c6" $color $size
    }
  }

  # DISPLAY
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Instances/Physical/Welltap" visible false

  # LEGEND ENTRIES
  set entries {}
  foreach {unit color} $unit_colors {
    dict lappend entries $color [expr {$unit eq "top" ? "top level" : $unit}]
  }
  if {$mark_gates} {
    dict lappend entries [list gates $gate_swatch] "register clock gates"
  }
  if {$mark_reset} {
    dict lappend entries [list reset_high red] "reset root and level 3"
    dict lappend entries [list reset_mid orange] "reset level 2"
    dict lappend entries [list reset_low yellow] "reset level 1"
  }

  # IMAGE AREA
  # The legend sits below the die. Text sizes are in pixels, so its rows are spaced in
  # pixels converted to microns.
  set die [$block getDieArea]
  set die_left [ord::dbu_to_microns [$die xMin]]
  set die_bottom [ord::dbu_to_microns [$die yMin]]
  set die_width [ord::dbu_to_microns [$die dx]]
  set die_height [ord::dbu_to_microns [$die dy]]
  set margin [expr {0.01 * $die_width}]
  set area_width [expr {$die_width + 2 * $margin}]
  set microns_per_pixel [expr {$area_width / $image_width}]
  set row_pitch [expr {24 * $microns_per_pixel}]
  set legend_columns 3
  set legend_rows [expr {([dict size $entries] + $legend_columns - 1) / $legend_columns}]
  set legend_top [expr {$die_bottom - $margin}]
  set legend_height [expr {($legend_rows + 1) * $row_pitch}]
  set area [list [expr {$die_left - $margin}] [expr {$legend_top - $legend_height}] \
    [expr {$die_left + $die_width + $margin}] [expr {$die_bottom + $die_height + $margin}]]

  # MACRO NAMES
  foreach inst $macros {
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name [file dirname [string map {\\ ""} [$inst getName]]]
    gui::add_label $x $y $name center white 14
  }

  # LEGEND
  set column_width [expr {$area_width / $legend_columns}]
  set index 0
  foreach {color units} $entries {
    set x [expr {$die_left + $index / $legend_rows * $column_width}]
    set y [expr {$legend_top - ($index % $legend_rows + 1) * $row_pitch}]
    gui::add_label $x $y "\u2588\u2588" "left center" [lindex $color 1] 14
    gui::add_label [expr {$x + 34 * $microns_per_pixel}] $y [join $units ", "] \
      "left center" white 14
    incr index
  }

  save_image -area $area -width $image_width $image_file
} false
