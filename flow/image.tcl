source [file join [file dirname [info script]] config.tcl]

set def_file [env_or FLOW_IMAGE_DEF $build_dir/place/placed.def]
set image_file [file normalize [env_or FLOW_IMAGE doc/layout_placed.png]]
set image_width [env_or FLOW_IMAGE_WIDTH 800]

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $def_file

# The supply straps hide the cells at this scale, so the grid is left out.
set options {}
foreach control {Nets/Power Nets/Ground Layers/TopMetal1 Layers/TopMetal2} {
  lappend options -display_option [list $control false]
}
save_image -width $image_width {*}$options $image_file
