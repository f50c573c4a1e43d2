source [file join [file dirname [info script]] config.tcl]

set def_file [env_or FLOW_IMAGE_DEF $build_dir/final/final.def]
set nets_file [env_or FLOW_IMAGE_NETS $build_dir/final/nets_changed.txt]
set image_file [file normalize [env_or FLOW_IMAGE doc/layout_eco_2_2.png]]
set image_width [env_or FLOW_IMAGE_WIDTH 960]

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $def_file

set handle [open $nets_file]
set changed_nets [split [string trim [read $handle]] \n]
close $handle

# Highlights and labels exist only in the GUI, so the drawing runs inside gui::show.
gui::show {
  set block [ord::get_db_block]

  # DISPLAY
  # The cells stay as placed outlines, the changed nets are drawn over them, and the spare
  # cells are marked: used ones in yellow, the rest in grey.
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Instances/Physical/Welltap" visible false

  # CHANGED NETS
  set xs {}
  set ys {}
  foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name in $def_file"
    }
    select -type Net -name [string map {\\ \\\\} $name] -highlight 0
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }

  # SPARES
  set used_places [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie $name]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [lsearch -exact $changed_nets [$net getName]] >= 0} {
        set used 1
      }
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    gui::add_label $x $y "\u25cf" center [expr {$used ? "yellow" : "gray"}] [expr {$used ? 12 : 7}]
    if {$used && [regexp {^spare_(u_[a-z]+)_} $name -> unit]} {
      dict lappend used_places $unit $x $y
    }
  }

  # The used groups are named beside their spares.
  dict for {unit places} $used_places {
    set top_y [tcl::mathfunc::max {*}[lmap {x y} $places {set y}]]
    set mean_x [expr {[tcl::mathfunc::max {*}[lmap {x y} $places {set x}]] / 2.0
      + [tcl::mathfunc::min {*}[lmap {x y} $places {set x}]] / 2.0}]
    gui::add_label $mean_x [expr {$top_y + 12}] "$unit spares" "bottom center" yellow 16
  }

  # IMAGE AREA
  # The window holds every pin of the changed nets with a margin of a tenth of its size.
  set left [ord::dbu_to_microns [tcl::mathfunc::min {*}$xs]]
  set right [ord::dbu_to_microns [tcl::mathfunc::max {*}$xs]]
  set bottom [ord::dbu_to_microns [tcl::mathfunc::min {*}$ys]]
  set top [ord::dbu_to_microns [tcl::mathfunc::max {*}$ys]]
  set margin [expr {0.1 * max($right - $left, $top - $bottom)}]
  set area [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] \
    [expr {$top + $margin}]]
  save_image -area $area -width $image_width $image_file
} false
