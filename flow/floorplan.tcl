# Floorplan: the die of release 1.0, macros, pins, taps, scan flops, power grid

# no RVT cell exists before the power-recovery stage
set rvt_timed 0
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

# The die stays that of release 1.0, so that the block keeps its place in the
# chip, and the utilization is measured rather than set.
lassign $die_size die_w die_h
set m $core_margin
set rows [expr {int(floor(($die_h - 2.0 * $m) / $row_height + 1e-6))}]
set core_h [expr {$rows * $row_height}]
set core_w [expr {$die_w - 2.0 * $m}]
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
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, taps %.1f um2, utilization %.2f %%" \
  $die_w $die_h $core_w $core_h $tap_area [expr {100.0 * $utilization}]]

set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/pins.tcl
source $flow_dir/scan_swap.tcl

report_design_area
save_stage floorplan_scan

source $flow_dir/pdn.tcl
save_stage output
