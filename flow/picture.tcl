# Layout picture from a DEF, drawn in openroad

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def [env_or PICTURE_DEF $layout_dir/place.def]

set picture [file normalize [env_or PICTURE $project_dir/doc/layout_placed.png]]
file delete $picture

# cells, macros and pins: the grid and the rails are left out
set hidden {}
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1000 {*}$hidden $picture
if {![file exists $picture]} {
  error "no picture written to $picture"
}
