# Clock trees, timing and hold repair at both corners, legalization

source [file join [file dirname [info script]] settings.tcl]

read_kit_corners
read_db [stage_file input]
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer

# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off their clock gates for
# the build and put back after, so that those gates are balanced as leaves of
# the register tree.
set macro_clocks {}
foreach inst [macro_instances] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *clk [[$iterm getMTerm] getName]]} {
      lappend macro_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] macro clock pins taken off for the build"

clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -max_skew $clock_max_skew

foreach {iterm net} $macro_clocks {
  $iterm connect $net
}

# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set reports $layout_dir/reports
file mkdir $reports
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Hold buffers before the macros can drive a dozen mask or data pins each and
# break the slew limit, so the limits are repaired again, then hold.
repair_design
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement
global_connect
save_stage output

# reports
estimate_parasitics -placement
report_design_area
foreach corner {slow fast} {
  puts "cts: corner $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Every register lies within the skew of the mean, which the port registers
# must keep to 30 ps at each corner.
report_clock_trees
foreach corner {slow fast} {
  report_clock_skew -scenes $corner -digits 1 > $reports/cts_skew_$corner.rpt
  report_clock_latency -scenes $corner -digits 1 >> $reports/cts_skew_$corner.rpt
}

# macro clock pins against the mean register arrival
foreach corner {slow fast} {
  set mean [mean_clock_arrival core_clk $corner]
  foreach {iterm net} $macro_clocks {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    with_output_to_variable text [list report_arrival -scene $corner -digits 1 [get_pins $pin]]
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      puts [format "cts: %s %s at %.1f:%.1f ps, register mean %.1f ps" $corner $pin $early $late $mean]
    }
  }
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.rpt
report_cts -out_file $reports/cts.rpt
