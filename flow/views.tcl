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
set view_dir [env_or VIEW_DIR [file dirname $layout_dir]/views/$top_module]
file mkdir $view_dir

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
set sdc_dir $view_dir/sdc_$corner
file mkdir $sdc_dir
set quoted {}
foreach file [lsort [glob [file dirname $sdc_file]/*.sdc]] {
  set in [open $file]
  set out [open $sdc_dir/[file tail $file] w]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      continue
    }
    # A comment can't hold */, which the library patterns contain.
    if {[regexp {^\s*(set_timing_derate|set_clock_uncertainty)\M} $line]} {
      lappend quoted [string map [list */ {*\/}] [string trim $line]]
    }
    puts $out $line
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

# Port budgets count from the mean clock arrival at the registers, which the
# model does not hold, so it goes into the header for the top and the check.
set clock_lines {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set ports [lmap pin [get_property [get_clocks $clock] sources] {get_full_name $pin}]
  lappend clock_lines [format "clock %s port %s period %.1f mean_arrival %.1f" $clock [join $ports ,] \
    [get_property [get_clocks $clock] period] [mean_clock_arrival $clock]]
}

set raw $view_dir/${top_module}_$corner.raw.lib
write_timing_model -library_name ${top_module}_$corner $raw

# Header and body. Comment lines of the writer are replaced by the header.
set in [open $raw]
set text [read $in]
close $in
set start [string first "library (" $text]
if {$start < 0} {
  error "views: no library group in $raw"
}
set body [string range $text $start end]
regsub -all -line {^[ \t]*/\*[^\n]*\*/[ \t]*\n} $body {} body
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $body -> voltage] ||
    ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $body -> temperature]} {
  error "views: no nominal voltage or temperature in $raw"
}

set header [list \
  "Timing model of $top_module at the $corner corner ($voltage V, $temperature C)," \
  "written by flow/views.tcl (make views) from the final database and its SPEF." \
  "Constraints: [file tail $sdc_file] without set_driving_cell, clocks propagated." \
  "Derates and uncertainty of the constraints:" ]
foreach line $quoted {
  lappend header "  $line"
}
lappend header \
  "Setup and hold arcs include these derates and leave out the uncertainty." \
  "Clock-to-output arcs are written without the derates." \
  "Groups with sdf_cond hold the early (minimum) values." \
  "Port budgets count from the mean clock arrival at the registers (ps):"
foreach line $clock_lines {
  lappend header "  $line"
}
set out [open $view_dir/${top_module}_$corner.lib w]
puts $out "/*"
foreach line $header {
  puts $out "  $line"
}
puts $out "*/"
puts -nonewline $out $body
close $out
file delete $raw
