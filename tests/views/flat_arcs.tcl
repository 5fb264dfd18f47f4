# Flat timing of the finished block at one corner, for comparison with the timing models

source [file join [file dirname [info script]] .. .. flow settings.tcl]

set corner [env_or VIEW_CORNER slow]
switch $corner {
  slow { set libs $slow_libs }
  fast { set libs $fast_libs }
  default { error "flat_arcs: VIEW_CORNER is slow or fast, not $corner" }
}
set ports [env_or PORTS ""]
set out_file [env_or OUT ""]
set conditions [env_or CONDITIONS model]
if {$ports eq "" || $out_file eq ""} {
  error "flat_arcs: PORTS and OUT must be set"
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

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

proc worst_end {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [lindex $ends 0]
}

proc start_arrival {path_end} {
  return [[lindex [$path_end points] 0] arrival]
}

set out [open $out_file w]
puts $out "corner $corner conditions $conditions"

# Sign-off conditions: the constraints as committed, drivers and reference
# registers included, so that the port slacks are those that sign-off reports.
if {$conditions eq "signoff"} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  read_spef $final.spef
  foreach port $ports {
    set direction [get_property [get_ports $port] direction]
    foreach side {max min} {
      if {$direction eq "input"} {
        set end [worst_end -from [get_ports $port] -path_delay $side]
      } else {
        set end [worst_end -to [get_ports $port] -path_delay $side]
      }
      if {$end eq ""} {
        puts $out "slack $port $side none"
      } else {
        puts $out "slack $port $side [ps [$end slack]]"
      }
    }
  }
  close $out
  exit
}

# Model conditions: no driving cell, so that each path starts at the pin,
# and port delays that count from the ideal clock edge. Inputs take a 20 ps
# transition and outputs the constraints' load, where the model is read.
set sdc_dir [file dirname $out_file]/sdc_$corner
file mkdir $sdc_dir
set drivers {}
foreach file [lsort [glob [file dirname $sdc_file]/*.sdc]] {
  set in [open $file]
  set copy [open $sdc_dir/[file tail $file] w]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      lappend drivers $line
      continue
    }
    puts $copy $line
  }
  close $in
  close $copy
}
set ::clock_tree_built 0
read_sdc $sdc_dir/[file tail $sdc_file]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_spef $final.spef
set transition 20
set_input_transition $transition [all_inputs]
puts $out "transition $transition"

foreach port $ports {
  set direction [get_property [get_ports $port] direction]
  if {$direction eq "input"} {
    # setup: data from the pin plus the setup time, less the capture clock
    set end [worst_end -from [get_ports $port] -path_delay max]
    set value [expr {[$end data_arrival_time] - [start_arrival $end] + [$end margin] - [$end target_clk_delay]}]
    puts $out "arc $port setup [ps $value] [get_full_name [$end pin]]"
    # hold: the capture clock plus the hold time, less the data from the pin
    set end [worst_end -from [get_ports $port] -path_delay min]
    set value [expr {[$end target_clk_delay] + [$end margin] - ([$end data_arrival_time] - [start_arrival $end])}]
    puts $out "arc $port hold [ps $value] [get_full_name [$end pin]]"
  } else {
    foreach {side kind} {max clock_to_output_late min clock_to_output_early} {
      set end [worst_end -to [get_ports $port] -path_delay $side]
      puts $out "arc $port $kind [ps [$end data_arrival_time]] [get_full_name [[lindex [$end points] 0] pin]]"
    }
  }
}

# Earliest and latest clock arrival over every clock pin of the registers and macros
foreach clock [all_clocks] {
  set name [get_name $clock]
  set early_times {}
  set late_times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      lappend early_times $early
      lappend late_times $late
    }
  }
  puts $out [format "tree %s min_clock_tree_path %.2f max_clock_tree_path %.2f" $name \
    [tcl::mathfunc::min {*}$early_times] [tcl::mathfunc::max {*}$late_times]]
}

# The mean arrival that sign-off measures, with the ports' drivers back
# on, and the arrival at the clock port's loads through that driver
foreach clock [all_clocks] {
  set name [get_name $clock]
  set no_driver($name) [mean_clock_arrival $name]
}
foreach line $drivers {
  eval $line
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [lindex [get_property $clock sources] 0]
  set times {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  puts $out [format "clock %s port %s pin_arrival %.2f mean_arrival %.2f mean_without_driver %.2f" $name \
    [get_full_name $port] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [mean_clock_arrival $name] $no_driver($name)]
}
close $out
