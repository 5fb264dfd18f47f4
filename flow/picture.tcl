# Layout picture from a DEF, for openroad (laypnr draws none)

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def [env_or PICTURE_DEF $layout_dir/place.def]

set picture [env_or PICTURE $project_dir/doc/layout_placed.png]
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macros" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -width 1000 $picture
