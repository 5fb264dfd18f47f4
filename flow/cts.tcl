# Clock trees, timing and hold repair at both corners, legalization

# no RVT cell exists before the power-recovery stage
set rvt_timed 0
source [file join [file dirname [info script]] settings.tcl]

read_kit_corners
read_db [stage_file input]
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer

source $flow_dir/clock_build.tcl

set reports $layout_dir/reports
file mkdir $reports
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin

# Unit fences after the setup repair
# On a crowded die the setup repair behind the tree places the cells again
# from where they stand, with the fences already off. The fenced units that a
# layout names in fences_at_tree then have their cells legalized back into
# their regions. The legalizer keeps every other cell out of a region, so the
# regions come off again at once, before the tree's and the repair's buffers
# are placed among those cells.
if {![info exists fences_at_tree]} {
  set fences_at_tree {}
}
set tree_fences {}
if {$fences_at_tree ne ""} {
  set block [ord::get_db_block]
  source $layout_dir/regions.tcl
  foreach row $unit_regions {
    lassign $row name hold patterns boxes
    if {$hold ne "fence" || [lsearch -exact $fences_at_tree $name] < 0} {
      continue
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    }
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      set inst_name [$inst getName]
      if {[lsearch -exact [lmap pattern $patterns {string match $pattern $inst_name}] 1] >= 0} {
        $group addInst $inst
        incr members
      }
    }
    puts "cts: $members cells held to region $name"
    lappend tree_fences $group
  }
  detailed_placement
  foreach group $tree_fences {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

# Tree built again on the repaired placement
# Where the setup repair placed the die again and a fence took its unit back,
# registers moved by up to 55 um after their leaves were placed, and routing
# then brought whole gated branches 30 ps after the register mean (the
# unpacker's U1 gate on the compact die). Where a layout asks for it, every
# tree buffer is taken out, each net joined to the one before it, and both
# trees are built again on the cells where they now stand. A second setup
# repair then follows the new clock arrivals without placing the die again.
if {![info exists rebuild_tree_after_repair]} {
  set rebuild_tree_after_repair 0
}
if {$rebuild_tree_after_repair} {
  set block [ord::get_db_block]
  set removed 1
  set taken 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
      }
      if {![string match BUF* [[$inst getMaster] getName]]} {
        error "cts: [$inst getName] ([[$inst getMaster] getName]) on a clock net is not a buffer"
      }
      set input [[$inst findITerm A] getNet]
      set net [$output getNet]
      foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr taken
      set removed 1
    }
  }
  puts "cts: $taken tree buffers taken out for the second build"
  source $flow_dir/clock_build.tcl
  repair_design
  repair_timing -setup -setup_margin $setup_margin -skip_placing_again
  detailed_placement
}

repair_hold $hold_margin

# Hold buffers before the macros can drive a dozen mask or data pins each and
# break the slew limit, so the limits are repaired again, then hold.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_hold $hold_margin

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

# The specification holds the register skew to 30 ps at each corner, which
# keeps the port registers well inside sign-off's window about the mean.
report_clock_trees
foreach corner {slow fast} {
  report_clock_skew -scenes $corner -digits 1 > $reports/cts_skew_$corner.rpt
  report_clock_latency -scenes $corner -digits 1 >> $reports/cts_skew_$corner.rpt
}

# macro clock pins against the mean register arrival
foreach corner {slow fast} {
  set mean [mean_register_arrival [get_clocks core_clk] $corner]
  foreach {iterm net} $macro_clocks {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    puts [format "cts: %s %s at %.1f ps, register mean %.1f ps" $corner $pin \
      [clock_arrival core_clk $corner [get_pins $pin]] $mean]
  }
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.rpt
report_cts -out_file $reports/cts.rpt
