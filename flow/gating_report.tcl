# Setup margins of the clock-gate enables and of the two ready inputs, at the
# slow corner on the finished block's extracted parasitics

source [file join [file dirname [info script]] settings.tcl]

read_kit_corners
read_db [stage_file input]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef [file rootname [stage_file input]].spef

set report_path [env_or GATING_REPORT $layout_dir/reports/gating.rpt]
file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report "# Clock-gate enables of $top_module at the slow corner, written by flow/gating_report.tcl"
puts $report "# from [stage_file input] and its SPEF: gate CELL SLACK GATE_CLOCK MEAN_REGISTER_CLOCK (ps)"

# every gate's enable, with the gate's clock arrival against its domain's registers
set means [dict create]
foreach clock [all_clocks] {
  dict set means [get_name $clock] [mean_register_arrival $clock slow]
}
set gates {}
foreach inst [get_cells -hierarchical *] {
  if {![string match ICG* [get_property $inst ref_name]]} {
    continue
  }
  set enable [get_pins -of_objects $inst -filter "name == ENA"]
  set clock_pin [get_pins -of_objects $inst -filter "name == CLK"]
  set slack [get_property $enable slack_max]
  set arrival ""
  set mean ""
  dict for {name value} $means {
    set time [clock_arrival $name slow $clock_pin]
    if {$time ne ""} {
      set arrival $time
      set mean $value
    }
  }
  if {$arrival eq "" || $slack eq "" || $slack eq "INF"} {
    puts $report "untimed [get_full_name $inst]"
    continue
  }
  lappend gates [list [get_full_name $inst] [get_property $inst ref_name] $slack $arrival $mean]
}
foreach gate [lsort -real -index 2 $gates] {
  puts $report [format "gate %s %s %.1f %.1f %.1f" {*}$gate]
}
puts $report [format "gates %d worst %.1f" [llength $gates] [lindex [lsort -real -index 2 $gates] 0 2]]

# the two ready inputs: the worst path of each, and the worst into a gate's enable
set enables [get_pins -hierarchical */ENA]
foreach port {line_ready m_axi_arready} {
  with_output_to_variable text {
    report_checks -from [get_ports $port] -path_delay max -format full_clock_expanded -digits 1
  }
  puts $report "path $port"
  puts $report $text
  with_output_to_variable text {
    report_checks -from [get_ports $port] -to $enables -path_delay max -format full_clock_expanded -digits 1
  }
  puts $report "path $port to a gate enable"
  puts $report $text
}
puts $report "end"
close $report
puts "gating_report: wrote $report_path"
