# Routing: global route, repair on its wires, antennas, detailed route

# no RVT cell exists before the power-recovery stage
set rvt_timed 0
source [file join [file dirname [info script]] settings.tcl]

read_kit_corners
read_db [stage_file input]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer

set reports $layout_dir/reports
file mkdir $reports

# gcell edges over capacity in a congestion report of the router. The
# router counts a gcell that a macro edge cuts as blocked, so an edge into
# such a gcell can read one track over while its open part still has tracks.
# Those edges are left out. The report gives the gcell west of a horizontal
# edge and south of a vertical one, so the pair of gcells that the edge joins
# is tested for the cut.
proc overflow_edges {report} {
  if {![file exists $report]} {
    return 0
  }
  set edges {}
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    lappend edges [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]
  }
  set in [open $report]
  set text [read $in]
  close $in
  set count 0
  set pattern {congestion:(\d+)\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)}
  foreach violation [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    if {![regexp $pattern $violation -> over x0 y0 x1 y1]} {
      continue
    }
    if {[string match "*Horizontal*" [lindex [split $violation \n] 0]]} {
      set x1 [expr {2 * $x1 - $x0}]
    } else {
      set y1 [expr {2 * $y1 - $y0}]
    }
    set cut 0
    foreach {left right bottom top} $edges {
      set inside_y [expr {$y1 > $bottom && $y0 < $top}]
      set inside_x [expr {$x1 > $left && $x0 < $right}]
      if {($inside_y && (($x0 < $left && $left < $x1) || ($x0 < $right && $right < $x1)))
          || ($inside_x && (($y0 < $bottom && $bottom < $y1) || ($y0 < $top && $top < $y1)))} {
        set cut 1
      }
    }
    if {!($cut && $over <= 1)} {
      incr count
    }
  }
  return $count
}

# global route
foreach {layer share} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
file delete $reports/route_congestion.rpt $reports/route_congestion_repaired.rpt
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt \
  -verbose

# repair on the global routes, both corners
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin

# Hold buffers before the macros can drive a dozen mask or data pins each and
# break the slew limit, so the limits are repaired again, then hold.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_hold $hold_margin

detailed_placement
global_route -end_incremental -congestion_iterations 100 \
  -congestion_report_file $reports/route_congestion_repaired.rpt
check_placement
global_connect

set overflow [overflow_edges $reports/route_congestion_repaired.rpt]
puts "route: $overflow gcell edges over capacity, beside the macros' edges left out"

# The incremental route moves only the nets near the congestion. Where it
# leaves an edge over capacity, every net is routed once more from scratch.
if {$overflow > 0} {
  file delete $reports/route_congestion_repaired.rpt
  global_route -allow_congestion -congestion_iterations 100 \
    -congestion_report_file $reports/route_congestion_repaired.rpt
  set overflow [overflow_edges $reports/route_congestion_repaired.rpt]
  puts "route: $overflow gcell edges over capacity after a global route from scratch"
}

# ASAP7's LEF has no antenna rules, so this is expected to find nothing.
set antennas [check_antennas -report_file $reports/route_antenna.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  check_antennas -report_file $reports/route_antenna_repaired.rpt
}

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/route_global_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/route_global_hold.rpt
save_stage route_global

# Detailed routing waits for a global route without overflow and for setup
# that the router can still close.
with_output_to_variable text {report_worst_slack -max -digits 3}
regexp {worst slack max (\S+)} $text -> global_slack
puts "route: setup slack $global_slack ps on global routes"
if {$overflow > 0} {
  error "route: global route overflows on $overflow gcell edges: no detailed route"
}
if {$global_slack < $route_start_slack} {
  error "route: setup slack $global_slack ps on global routes, under $route_start_slack ps: no detailed route"
}

file delete $reports/route_drc.rpt
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set in [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $in]]
  close $in
}
puts "route: $markers router markers left"
check_antennas -report_file $reports/route_antenna_final.rpt
save_stage output

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_design_area
foreach corner {slow fast} {
  puts "route: corner $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_trees
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_drv.rpt
