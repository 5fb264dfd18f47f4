# Liberty timing model of the finished block at one corner (VIEW_CORNER)

source [file join [file dirname [info script]] settings.tcl]

# One corner a session: with both loaded, the fast model would take the slow
# clock-to-output and hide hold misses at the top.
set corner [env_or VIEW_CORNER slow]
switch $corner {
  slow { set libs $slow_libs }
  fast { set libs $fast_libs }
  default { error "views: VIEW_CORNER is slow or fast, not $corner" }
}
read_lef $tech_lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach lib $libs {
  read_liberty $lib
}
set final [file rootname [stage_file input]]
read_db $final.odb

# The model would count the ports' driving cell into every arc, so it is
# written from a run-time copy of the constraints without set_driving_cell.
set sdc_dir $layout_dir/views_sdc
file mkdir $sdc_dir
foreach file [glob [file dirname $sdc_file]/*.sdc] {
  set in [open $file]
  set out [open $sdc_dir/[file tail $file] w]
  foreach line [split [read $in] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $out $line
    }
  }
  close $in
  close $out
}
set ::clock_tree_built 1
read_sdc $sdc_dir/[file tail $sdc_file]
set_propagated_clock [all_clocks]
read_spef $final.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${top_module}_$corner $layout_dir/${top_module}_$corner.lib
