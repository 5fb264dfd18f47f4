# ECO1: the CREDIT_ERROR clear, wired in metal onto spare cells of the 1.0
# finished layout. Cells, places, fill and the power grid stay as they are.

source [file join [file dirname [info script]] settings.tcl]

read_kit_corners
read_db [stage_file input]
set ::clock_tree_built 1

# Both modes at both corners, as in the ECO stage of the flow
set constraints_dir [file dirname $sdc_file]
read_sdc -mode func $constraints_dir/func.sdc
set_propagated_clock [all_clocks]
read_sdc -mode shift $constraints_dir/shift.sdc
set_propagated_clock [all_clocks]
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set_mode func
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
set_routing_layers -signal $signal_layers -clock $clock_layers
set scenes {slow fast shift_slow shift_fast}

set block [ord::get_db_block]
set reports $layout_dir/reports
file mkdir $reports
set report [open $reports/eco1.rpt w]
proc note {text} {
  global report
  puts "eco1: $text"
  puts $report $text
}

source [env_or ECO_PLAN ""]

# Names in the plan are as the netlist writes them; the database escapes
# brackets.
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return ""
}

proc plan_net {name} {
  set net [find_object Net $name]
  if {$net ne ""} {
    return $net
  }
  if {![string match eco1_* $name]} {
    error "net $name of the plan is not in the database"
  }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [microns [$wire getLength]]
}

# Connections
set touched {}
set before_length {}
proc touch {net} {
  global touched before_length
  if {$net eq "" || $net eq "NULL" || [$net isSpecial]} {
    return
  }
  set name [$net getName]
  if {![dict exists $before_length $name]} {
    dict set before_length $name [wire_length $net]
    lappend touched $net
  }
}

# Spare cells are dont_touch from their placement on; each used one is freed
# for its connections and held again afterwards.
proc connect_pin {inst pin net_name} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  set net [plan_net $net_name]
  touch $net
  $iterm connect $net
  $inst setDoNotTouch $held
}

global_route -start_incremental

note "Spare cells used"
foreach cell [dict get $plan cells] {
  set name [dict get $cell instance]
  set inst [find_object Inst $name]
  if {$inst eq "" || ![string match spare_* $name]} {
    error "$name is not a spare cell of the database"
  }
  if {[[$inst getMaster] getName] ne [dict get $cell master]} {
    error "$name is [[$inst getMaster] getName], not [dict get $cell master]"
  }
  dict for {pin net} [dict get $cell pins] {
    connect_pin $inst $pin $net
  }
  set role gate
  if {[dict exists $cell register]} {
    set role "[dict get $cell register], clock leaf [dict get $cell leaf]"
  }
  set box [$inst getBBox]
  note [format "  %-22s %-22s (%7.2f, %7.2f)  %s" $name [dict get $cell master] \
    [microns [$box xMin]] [microns [$box yMin]] $role]
}

# pins of 1.0 cells that the patch now drives
note "Pins of 1.0 cells moved to new nets"
set released {}
foreach item [dict get $plan reconnect] {
  set inst [find_object Inst [dict get $item instance]]
  if {$inst eq ""} {
    error "[dict get $item instance] is not in the database"
  }
  set old [[$inst findITerm [dict get $item pin]] getNet]
  lappend released $old
  connect_pin $inst [dict get $item pin] [dict get $item net]
  note "  [$inst getName]/[dict get $item pin]: [$old getName] to [dict get $item net]"
}

# Spare flops leave the leaves that 1.0 gave them for leaves of their new
# clock gate, so that they arrive inside the register window.
note "Clock pins moved"
foreach move [dict get $plan clock_moves] {
  set inst [find_object Inst [dict get $move instance]]
  set old [[$inst findITerm CLK] getNet]
  connect_pin $inst CLK [dict get $move net]
  note "  [$inst getName]/CLK: [$old getName] to [dict get $move net]"
}

# A 1.0 net left without loads loses its driver and its wires: the gate stays
# in place, unconnected at its output like a spare.
set dead {}
foreach net $released {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      note "  [[$iterm getInst] getName] is left unconnected at its output ([$net getName])"
      $iterm disconnect
    }
    lappend dead [$net getName]
  }
}
set remaining {}
foreach net $touched {
  if {[lsearch -exact $dead [$net getName]] >= 0} {
    odb::dbNet_destroy $net
  } else {
    lappend remaining $net
  }
}
set touched $remaining

# Only the touched nets lose their wires and are routed again.
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco1_drc.rpt
global_connect

note "Nets whose wires were removed with their driver ([llength $dead]): [join $dead { }]"
note "Nets routed again ([llength $touched]), wire in um before and after"
set added 0.0
foreach net $touched {
  set name [$net getName]
  set after [wire_length $net]
  set before [dict get $before_length $name]
  set added [expr {$added + $after - $before}]
  note [format "  %-48s %8.2f %8.2f" $name $before $after]
}
note [format "  wire added: %.2f um" $added]
note "Nets the patch changed: [expr {[llength $touched] + [llength $dead]}] (the router's moves of other nets are counted from the DEFs in eco1_nets.rpt)"

save_stage output
set final [file rootname [stage_file output]]

# what the picture marks: the used spares and the nets routed again
set marks [open $reports/eco1_marks.tcl w]
set used {}
foreach cell [dict get $plan cells] {
  lappend used [dict get $cell instance]
}
set routed {}
foreach net $touched {
  lappend routed [$net getName]
}
puts $marks "set eco_instances [list $used]"
puts $marks "set eco_nets [list $routed]"
close $marks

# Timing on the extracted wires, both modes at both corners
extract_parasitics -ext_model_file $rcx_rules
write_spef $final.spef
read_spef $final.spef

note "Slack of the new paths in ps (setup, hold)"
set endpoints {}
foreach cell [dict get $plan cells] {
  if {[dict exists $cell register]} {
    lappend endpoints [dict get $cell instance]/D
  }
}
foreach item [dict get $plan reconnect] {
  lappend endpoints [dict get $item instance]/[dict get $item pin]
}
set starts {}
foreach cell [dict get $plan cells] {
  if {[dict exists $cell register]} {
    lappend starts [dict get $cell instance]/CLK
  }
}
proc worst_slack {scene delay args} {
  with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene -format end \
    -group_path_count 1 {*}$args]
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {\s([-0-9.]+)\s+\((MET|VIOLATED)\)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
foreach point [concat $endpoints $starts] {
  set pin [get_pins [string map {[ \\[ ] \\]} $point]]
  set direction [expr {[string match */CLK $point] ? "-from" : "-to"}]
  set line [format "  %-60s" "[expr {$direction eq {-from} ? {from} : {to}}] $point"]
  foreach scene $scenes {
    append line [format " %s %s/%s" $scene [worst_slack $scene max $direction $pin] \
      [worst_slack $scene min $direction $pin]]
  }
  note $line
}

# Register window at the slow corner, the moved flops left out; the other
# registers keep the arrivals of 1.0.
set moved {}
foreach cell [dict get $plan cells] {
  if {[dict exists $cell register]} {
    lappend moved [dict get $cell instance]/CLK
  }
}
set window {}
foreach clock {core_clk apb_clk} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[lsearch -exact $macro_masters [get_property [$pin instance] ref_name]] >= 0
        || [lsearch -exact $moved [get_full_name $pin]] >= 0} {
      continue
    }
    set time [clock_arrival $clock slow $pin]
    if {$time ne ""} {
      lappend arrivals $time
    }
  }
  dict set window $clock [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

note "Clock arrival of the moved flops at SS in ps, against the register window of the others"
foreach cell [dict get $plan cells] {
  if {![dict exists $cell register]} {
    continue
  }
  set pin [dict get $cell instance]/CLK
  set clock core_clk
  if {[string match *_pclk [dict get $cell instance]]} {
    set clock apb_clk
  }
  lassign [dict get $window $clock] low high
  set arrival [clock_arrival $clock slow $pin]
  set verdict inside
  if {$arrival eq "" || $arrival < $low || $arrival > $high} {
    set verdict OUTSIDE
  }
  note [format "  %-26s %-8s %7s   window %.1f to %.1f   %s" [dict get $cell instance] $clock $arrival $low $high $verdict]
}

foreach scene $scenes {
  note "worst setup and hold $scene: [worst_slack $scene max] / [worst_slack $scene min] ps"
}
close $report

# netlist without the physical cells
write_verilog -remove_cells [concat $filler_cells $tap_master_pattern] $final.v

# GDS, merged in KLayout as at the end of the flow
set lefs [list $tech_lef]
foreach vt $vt_tags {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lefs $platform_dir/lef/$macro.lef
}
set merge [list [env_or PYTHON_EXE python3] $project_dir/scripts/merge_gds.py \
  --def $final.def --tech $klayout_tech --out $final.gds --allow-empty [join $macro_masters |]]
foreach lef $lefs {
  lappend merge --lef $lef
}
foreach gds $cell_gds {
  lappend merge --gds $gds
}
puts [exec {*}$merge 2>@1]
