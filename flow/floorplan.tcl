# Floorplan: die from the netlist, macros, pins, taps, scan flops, power grid

source [file join [file dirname [info script]] settings.tcl]

read_kit
read_verilog [stage_file input]
link_design $top_module
read_constraints

# area to place, flops counted at their scan twin's size
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: standard cells %.1f um2 (scan flops counted), macros %.1f um2" $cell_area $macro_area]

# Solve (2H - 2m)(H - 2m) = core area for the die height H, then snap the core to rows;
# the first pass measures the taps, the second sizes the core with them.
set tap_area 0.0
foreach pass {1 2} {
  set core_need [expr {($cell_area + $macro_area + $tap_area) / $target_utilization}]
  set m $core_margin
  set die_h [expr {(6.0 * $m + sqrt(36.0 * $m * $m - 8.0 * (4.0 * $m * $m - $core_need))) / 4.0}]
  set rows [expr {round(($die_h - 2.0 * $m) / $row_height)}]
  set core_h [expr {$rows * $row_height}]
  set die_h [expr {$core_h + 2.0 * $m}]
  set die_w [expr {$die_aspect * $die_h}]
  set core_w [expr {$die_w - 2.0 * $m}]

  foreach inst [$block getInsts] {
    if {[string match $tap_master_pattern [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $m $m [expr {$m + $core_w}] [expr {$m + $core_h}]] -site $site
  source $platform_dir/openRoad/make_tracks.tcl
  source $flow_dir/macros.tcl

  tapcell -distance $tap_distance -tapcell_master $tap_master_pattern -endcap_master $tap_master_pattern \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match $tap_master_pattern [$master getName]]} {
      set tap_area [expr {$tap_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set utilization [expr {($cell_area + $macro_area + $tap_area) / ($core_w * $core_h)}]
  puts [format "floorplan pass %d: die %.3f x %.3f um, core %.3f x %.3f um, taps %.1f um2, utilization %.2f %%" \
    $pass $die_w $die_h $core_w $core_h $tap_area [expr {100.0 * $utilization}]]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/pins.tcl
source $flow_dir/scan_swap.tcl

report_design_area
save_stage floorplan_scan

source $flow_dir/pdn.tcl
save_stage output
