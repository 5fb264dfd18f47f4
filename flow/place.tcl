# Placement: first global placement, scan stitching, timing-driven placement, repair, legalization

# no RVT cell exists before the power-recovery stage
set rvt_timed 0
source [file join [file dirname [info script]] settings.tcl]

read_kit
read_db [stage_file input]
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Unit regions
# The cells of each fenced unit form a group fenced to its region for both
# global placements. The fences are taken off again before repair and
# legalization, so that new buffers and the legalizer can use every row.
set block [ord::get_db_block]

# A layout may give its regions in terms of the core, the die's middle, the
# bank row and the PV pair, which are read here from the floorplan.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set die_middle [expr {([microns [[$block getDieArea] xMin]] + [microns [[$block getDieArea] xMax]]) / 2.0}]
foreach {kind pattern} {bank *bank* pv *pv*} {
  set boxes [lmap inst [macro_instances] {
    if {![string match $pattern [$inst getName]]} continue
    $inst getBBox
  }]
  set ${kind}_x0 [microns [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]]
  set ${kind}_y0 [microns [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]]
  set ${kind}_x1 [microns [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]]
  set ${kind}_y1 [microns [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}
# the east edge of the westmost bank
set first_bank_x1 [microns [tcl::mathfunc::min {*}[lmap inst [macro_instances] {
  if {![string match *bank* [$inst getName]]} continue
  [$inst getBBox] xMax
}]]]
set unit_regions [lmap row [subst $unit_regions] {
  lassign $row name hold patterns boxes
  list $name $hold $patterns [lmap box $boxes {lmap value $box {format %.3f $value}}]
}]
set table [open $layout_dir/regions.tcl w]
puts $table "# unit regions of $layout_name as the placement stage used them, in um of the die"
puts $table "set unit_regions \{"
foreach row $unit_regions {
  puts $table "  \{$row\}"
}
puts $table "\}"
close $table
set unit_groups {}
foreach row $unit_regions {
  lassign $row name hold patterns boxes
  set group ""
  if {$hold eq "fence"} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    }
    set group [odb::dbGroup_create $region $name]
  }
  lappend unit_groups [list $name $group $patterns]
}
set fenced [dict create]
set unit_area [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set inst_name [$inst getName]
  foreach entry $unit_groups {
    lassign $entry name group patterns
    if {[lsearch -exact [lmap pattern $patterns {string match $pattern $inst_name}] 1] >= 0} {
      dict incr unit_area $name [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
      if {$group ne ""} {
        $group addInst $inst
        dict incr fenced $name
      }
      break
    }
  }
}
dict for {name count} $fenced {
  puts "place: $count cells fenced to region $name"
}

# Planned density of each region: its unit's cells as synthesized, grown by
# what the flow added to that unit in an earlier layout (unit_growth), over
# the free rows inside the region's boxes. A layout that sets
# region_planned_max stops here when a region is planned above it.
if {$region_planned_max ne ""} {
  set rows [lmap row [$block getRows] {$row getBBox}]
  set overfull {}
  foreach row $unit_regions {
    lassign $row name hold patterns boxes
    set free 0.0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      foreach row_box $rows {
        set width [expr {min($x1, [microns [$row_box xMax]]) - max($x0, [microns [$row_box xMin]])}]
        set height [expr {min($y1, [microns [$row_box yMax]]) - max($y0, [microns [$row_box yMin]])}]
        if {$width > 0 && $height > $row_height - 1e-6} {
          set free [expr {$free + $width * $row_height}]
        }
      }
    }
    if {![dict exists $unit_growth $name]} {
      error "unit_growth has no factor for region $name"
    }
    set area [expr {([dict exists $unit_area $name] ? [dict get $unit_area $name] : 0) / double([$block getDbUnitsPerMicron]) ** 2}]
    set planned [expr {$free > 0 ? $area * [dict get $unit_growth $name] / $free : 1e9}]
    puts [format "place: region %s planned at %.1f %% (%.1f um2 grown by %.3f in %.1f um2 of rows)" \
      $name [expr {100.0 * $planned}] $area [dict get $unit_growth $name] $free]
    if {$planned > $region_planned_max} {
      lappend overfull $name
    }
  }
  if {$overfull ne ""} {
    error "regions planned above [expr {100.0 * $region_planned_max}] % density: $overfull"
  }
}

# Bank channel mouths
# Every signal of a bank pair enters its channel from the north, and the first
# global routes overflowed at the first channel's mouth, where the scatter's
# and crossbar's cells crowded. A partial blockage over each mouth keeps the
# placer's density there down for both global placements.
set banks [lsort -real -index 0 [lmap inst [macro_instances] {
  if {![string match *bank* [$inst getName]]} continue
  list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]] [microns [[$inst getBBox] yMax]]
}]]
set mouths {}
foreach left [lrange $banks 0 end-1] right [lrange $banks 1 end] {
  lassign $left -> left_x1 top
  set right_x0 [lindex $right 0]
  if {$right_x0 - $left_x1 > $min_row_beside_macro} {
    set mouth [odb::dbBlockage_create $block [dbu $left_x1] [dbu [expr {$top + $macro_halo - $channel_mouth_inside}]] \
      [dbu $right_x0] [dbu [expr {$top + $macro_halo + $channel_mouth_depth}]]]
    $mouth setMaxDensity $channel_mouth_density
    lappend mouths $mouth
  }
}
puts "place: [llength $mouths] channel mouths held to $channel_mouth_density % density"

# Keep-outs of the layout, where no cell may stand in any stage
foreach box [subst $placement_keepouts] {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  puts [format "place: no cell from (%.3f, %.3f) to (%.3f, %.3f)" $x0 $y0 $x1 $y1]
}

# first placement, for the chain order only
global_placement -density $place_density -skip_io
save_stage place_global
source $flow_dir/scan_stitch.tcl

# timing-driven placement of the stitched netlist
global_placement -density $place_density -timing_driven -routability_driven -skip_initial_place
foreach mouth $mouths {
  odb::dbBlockage_destroy $mouth
}
foreach entry $unit_groups {
  set group [lindex $entry 1]
  if {$group ne ""} {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}
source $flow_dir/spares.tcl
save_stage place_timed

# port buffers
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design -case_ports

# buffer_ports leaves out the inputs under case analysis (scan_en, test_mode).
# Each gets one buffer after the port, ahead of the tree that the repair built,
# and dont_touch keeps the later repairs from taking it out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set name [$bterm getName]
    set buffer [insert_buffer -buffer_cell $case_port_buffer -net [get_nets -of_objects [get_ports $name]] \
      -buffer_name ${name}_port_buffer -net_name ${name}_buffered]
    set_dont_touch $buffer
    puts "place: $name buffered by hand"
  }
}
global_connect
save_stage place_repaired

detailed_placement
improve_placement
check_placement
global_connect

# Spare flops take their clock port only now, so that the improvement pass
# above does not pull the clock net's wire length toward them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_\d+_flop_(\w+)$} [$inst getName] -> port]} {
    [$inst findITerm CLK] connect [[[ord::get_db_block] findBTerm $port] getNet]
  }
}
save_stage output

# reports
estimate_parasitics -placement
set reports $layout_dir/reports
file mkdir $reports
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt

set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
puts "scan_en: the port drives [llength [$scan_enable getITerms]] pins"

# IR estimate on the bump sources, scaled from the default activity to the virus load
report_power > $reports/place_power.rpt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $layout_dir/bumps_$net.vsrc -voltage_file $reports/ir_$net.csv
}

# congestion estimate, on a copy of the routes that is not saved
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
