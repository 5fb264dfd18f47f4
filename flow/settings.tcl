# Layout settings for biskra_cpe, by stage

# paths
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set platform_dir [env_or PLATFORM_DIR [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set sdc_file     [env_or SDC_FILE $project_dir/constraints/func.sdc]
set layout_dir   [env_or LAYOUT_DIR $project_dir/build/layout]
set stage_input  [env_or INPUT ""]
set stage_output [env_or OUTPUT ""]
set top_module   biskra_cpe
# the layout: biskra_cpe (2:1) or the square derivative biskra_cpe_sq
set layout_name  [env_or LAYOUT_NAME biskra_cpe]
file mkdir $layout_dir

# kit
set vt_tags {R L SL}
set macro_masters {fakeram_256x64 fakeregfile_64x64}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
# slow corner: the libraries of synthesis, macros last
set slow_libs [env_or LIBERTY ""]
if {$slow_libs eq ""} {
  foreach vt {L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    }
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  foreach macro $macro_masters {
    lappend slow_libs $platform_dir/lib/NLDM/$macro.lib
  }
}
# RVT comes in ahead of the macros at both corners from the power-recovery
# stage on, which is where RVT cells first appear, so that every later stage
# and report times them. The stages up to routing set rvt_timed to 0 before
# they read these settings: loaded there, RVT moved the timing-driven
# placement although no repair may pick it (dont_use below).
set rvt_libs {}
foreach group {AO INVBUF OA SIMPLE} {
  lappend rvt_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]
}
lappend rvt_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set first_macro [lsearch -glob $slow_libs *fake*]
set rvt_loaded [expr {![info exists rvt_timed] || $rvt_timed}]
if {$rvt_loaded} {
  set slow_libs [linsert $slow_libs [expr {$first_macro < 0 ? "end" : $first_macro}] {*}$rvt_libs]
}

# floorplan
# start utilization that the floorplan check holds the die to
set target_utilization 0.50
# 1.35 um is 25 sites and 5 rows, so a 2:1 die keeps the core on the site grid
set core_margin 1.35
set tap_master_pattern TAPCELL_ASAP7_75t_L
set scan_out_buffer BUFx2_ASAP7_75t_L
set tap_distance 25
set macro_halo 0.54
set min_row_beside_macro 14.0
# bank channels take the least width that keeps 14 um of rows unless a layout
# sets one, and the PV pair stands centred on the core unless a layout puts it
# west of the bank row
set bank_channel_width {}
set pv_pair_place centre

# pins
set pin_layers_south {M5 M3}
set pin_layers_north {M5 M3}

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# power grid
set supply_voltage 0.70
set rail_width 0.018
set m5_width 0.120
set m5_spacing 0.072
set m5_pitch 2.16
set m5_offset 0.300
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 2.70
set m6_offset 0.513
set m7_width 0.544
set m7_spacing 4.856
set m7_pitch 10.80
set m7_offset 2.000
set m8_width 1.600
set m8_spacing 1.100
set m8_pitch 5.40
set m8_offset 1.000
set m9_width 1.600
set m9_spacing 1.100
set m9_pitch 5.40
set m9_offset 1.000
set macro_m5_pitch 2.16
set macro_m5_offset 0.50
set bump_pitch 50.0
set bump_landing 20.0

# placement
set place_density 0.62
# a layout may hold each unit region's planned density, and keep cells out
# of boxes (flow/place.tcl)
set region_planned_max {}
set unit_growth {}
set placement_keepouts {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
if {$rvt_loaded} {
  lappend dont_use_cells *_ASAP7_75t_R
}
set port_buffer BUFx2_ASAP7_75t_L
set case_port_buffer BUFx4f_ASAP7_75t_L
set scan_chains 56
set scan_chain_limit 250
set scan_balance_limit 0.05
# An end flop further than this from its scan_out pin, in um, is moved
# beside the pin at stitching, and the floorplan check holds every chain end
# within it.
set scan_end_reach 60.0

# clock tree
# Cells are LVT like the flops, so that the tree follows the data across the
# corners. The skew limit is the specification's 30 ps, which keeps the port
# registers well inside sign-off's window of 5 % of the period about the mean.
# The root is a BUFx12f, and the tree builder sizes every other buffer from
# the list by its load. Its slew aim of 50 ps at SS is about 33 ps at the
# typical corner, where the flops' clock-pin energy is within 2 % of its value
# at 20 ps, while leaves sized for 15 ps cost more than that in buffer power.
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_slew_aim 50
set clock_sink_slew_limit 62
set clock_max_skew 30
set clock_wire_layer M5
# the macros' clock gates, which drive a 25 fF clock pin each
set macro_gate_cell ICGx8DC_ASAP7_75t_L
# a layout may size up the tree buffers whose nets take hoisted buffers, and
# the clock gates whose registers come late (flow/cts.tcl)
set size_hoist_drivers 0
set late_gate_limit {}
set late_gate_cells {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set setup_margin 0
# The ECO stage delays registers that routing left more than the skew limit
# less this margin ahead of their tree's latest, at either corner, with one
# LVT buffer each.
set skew_margin 2
set skew_buffer BUFx2_ASAP7_75t_L
set skew_buffer_delay {slow 12 fast 7}
# Hold fell by 3.7 ps from the global routes to the extracted ones in 2.0, so
# the tree and route stages pad hold by 4 ps. The ECO stage keeps 1.5 ps for
# the gap between the flow's timer and sign-off's (0.3 ps in 2.0).
set hold_margin 4
set eco_hold_margin 1.5
# A layout may name delay cells for hold repair, which the list of cells
# above bars with the other weak cells. They are allowed while hold is
# repaired and barred again after it.
set hold_cells {}
proc repair_hold {margin} {
  if {$::hold_cells ne ""} {
    unset_dont_use $::hold_cells
  }
  repair_timing -hold -hold_margin $margin
  if {$::hold_cells ne ""} {
    set_dont_use $::hold_cells
  }
}
# The ECO stage repairs setup up to the recovery stage's floor. That stage
# checks each move on the paths through the cell and its drivers, but a flop
# moved to RVT also changes the load of its clock leaf, and with it the
# clock of every other register there.
set eco_setup_margin 6

# fast corner: the same libraries at FF, with the macros' typical views again
set fast_libs {}
foreach lib $slow_libs {
  lappend fast_libs [string map {_SS_ _FF_} $lib]
}

# Slews grew by up to 8 % from the global routes to the extracted wires on
# the hold buffers in front of the banks (run 017), so the repairs after hold
# keep 10 % of each slew and load limit in hand.
set slew_margin 10

# global and detailed routing
# Detailed routing starts only above this setup slack after the repair on
# global routes (2 % of the period).
set route_start_slack -19

# power recovery
# The sign-off must keep +10 ps of setup at SS. On the first 2.1 layout the
# flow's timer read the worst path (the partition's CRC-32C) 6 ps worse than
# sign-off's, +4.05 against +10.01 ps after the ECO, with a floor of 4 ps
# here. The floor is 6 ps, which keeps about 2 ps in hand. Smaller cells
# keep their output slew under 250 ps at SS, inside the repairs' 10 % margin
# on Liberty's 320 ps.
set recover_setup_floor 6
set recover_slew_limit 250
set recover_size_passes 2
# moves go in batches of cells with more slack than each step, in ps
set recover_slack_steps {100 60 40 25 15 8}

# finishing
# Fillers come in every Vt of the rows, since a gap takes the implant of its
# neighbours.
set filler_cells {}
foreach vt $vt_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}
set rcx_rules $platform_dir/rcx_patterns.rules
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [glob $platform_dir/gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds]

# die, regions, channel mouths and routing adjustments of the layout
source $flow_dir/layout/$layout_name.tcl

# shared steps
proc read_kit {} {
  global tech_lef platform_dir vt_tags macro_masters slow_libs
  read_lef $tech_lef
  foreach vt $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

# The SDC carries the OCV and macro derates of the slow corner. M8 and M9 get the
# extraction rules' resistance, without which the grid analysis stops (PSM-0021).
proc read_constraints {} {
  global sdc_file platform_dir
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
}

proc stage_file {name} {
  global stage_input stage_output layout_dir
  if {$name eq "input" || $name eq "output"} {
    set path [set stage_$name]
    if {$path eq ""} {
      error "the stage needs its [string toupper $name] path in the environment"
    }
    return $path
  }
  return $layout_dir/$name.odb
}

proc save_stage {name} {
  set database [stage_file $name]
  write_db $database
  write_def [file rootname $database].def
}

proc macro_instances {} {
  global macro_masters
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] >= 0} {
      lappend found $inst
    }
  }
  return $found
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# DFFHQNx1 becomes SDFHx1 in the same Vt; the asynchronous-clear flops of the
# reset synchronizers have no scan twin and stay as they are.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFH${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc is_scan_flop {master_name} {
  return [regexp {^SDFH} $master_name]
}

# Both corners in one session, for the stages after the tree. Each library
# goes to its corner, macros' typical views to both.
proc read_kit_corners {} {
  global tech_lef platform_dir vt_tags macro_masters slow_libs fast_libs
  define_corners slow fast
  read_lef $tech_lef
  foreach vt $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
}

# Clock arrival at a pin at one corner, the middle of its early and late
# arrival in ps, or an empty string where the clock does not reach it
proc clock_arrival {clock_name corner pin} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock_name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Clock arrivals at the registers of one clock, macros left out
proc register_clock_arrivals {clock corner} {
  global macro_masters
  set name [get_name $clock]
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[lsearch -exact $macro_masters [get_property [$pin instance] ref_name]] >= 0} {
      continue
    }
    set time [clock_arrival $name $corner $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return $times
}

proc mean_register_arrival {clock corner} {
  set times [register_clock_arrivals $clock $corner]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Register clock arrivals of each tree at each corner
proc report_clock_trees {} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach corner {slow fast} {
      set times [register_clock_arrivals $clock $corner]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "clock tree %s %s: %d registers, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
        $name $corner [llength $times] $low $high $mean [expr {$high - $low}]]
    }
  }
}
