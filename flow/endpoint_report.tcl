# Setup endpoints below a margin at the slow corner, one worst path each

source [file join [file dirname [info script]] settings.tcl]

set margin [env_or ENDPOINT_MARGIN 0]
if {![string is double -strict $margin]} {
  error "endpoint_report: ENDPOINT_MARGIN must be a number of ps, not '$margin'"
}
# A database before the tree has no clock buffers to propagate through, so
# it is timed with ideal clocks and the port budgets of the SDC's first read.
set clocks [env_or ENDPOINT_CLOCKS propagated]
if {$clocks ni {propagated ideal}} {
  error "endpoint_report: ENDPOINT_CLOCKS must be propagated or ideal, not '$clocks'"
}
set report_path [env_or ENDPOINT_REPORT $layout_dir/reports/endpoints.rpt]

# database and constraints, as the tree stage times them
read_kit_corners
read_db [stage_file input]
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# endpoints below the margin
set worst [worst_slack -max -scene slow]
if {abs($worst) > 1e6} {
  error "endpoint_report: no constrained setup endpoint at the slow corner (worst slack $worst)"
}
set path_limit 1000000
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count $path_limit \
  -endpoint_path_count 1 -slack_max $margin]

file mkdir [file dirname $report_path]
file delete -force $report_path
set report [open $report_path w]
puts $report "# Setup endpoints of $top_module at the slow corner, one worst path each, written by flow/endpoint_report.tcl"
puts $report "database [file normalize [stage_file input]]"
puts $report "corner slow"
puts $report "clocks $clocks"
puts $report "parasitics placement"
puts $report [format "margin %s" $margin]
puts $report [format "worst_slack %.2f" $worst]
puts $report "endpoints [llength $ends]"
puts $report "paths"
close $report

if {[llength $ends] > 0} {
  report_checks -path_delay max -scenes slow -group_path_count $path_limit -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack -format full_clock_expanded \
    -fields {input_pin net slew cap fanout} -digits 2 -no_line_splits >> $report_path
} elseif {$worst < $margin} {
  error [format "endpoint_report: the worst slack is %.2f ps, below the margin of %s ps, but no path was found" \
    $worst $margin]
}

set report [open $report_path a]
puts $report "end"
close $report

# The report must hold every path that the search found, since the
# classification counts endpoints from it.
set report [open $report_path r]
set written 0
while {[gets $report line] >= 0} {
  if {[string match "Startpoint: *" $line]} {
    incr written
  }
}
close $report
if {$written != [llength $ends]} {
  error "endpoint_report: $report_path holds $written paths of the [llength $ends] found"
}

if {[llength $ends] == 0} {
  puts [format "endpoint_report: no endpoint below %s ps at the slow corner, worst slack %.2f ps" $margin $worst]
} else {
  puts [format "endpoint_report: %d endpoints below %s ps at the slow corner, worst slack %.2f ps" \
    [llength $ends] $margin $worst]
}
puts "endpoint_report: wrote $report_path"
