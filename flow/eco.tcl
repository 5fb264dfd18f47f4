# ECO on the routed database: slew, load, fanout, setup and hold misses on the
# extracted wires, in both modes at both corners

source [file join [file dirname [info script]] settings.tcl]

read_kit_corners
read_db [stage_file input]
set ::clock_tree_built 1

# Both modes, each at both corners. The functional mode keeps the corners'
# own scenes, the shift mode gets two of its own.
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
set_dont_use $dont_use_cells
set scenes {slow fast shift_slow shift_fast}

set reports $layout_dir/reports
file mkdir $reports
set stage_name [file rootname [file tail [stage_file output]]]
set report [open $reports/$stage_name.rpt w]
proc note {text} {
  global report
  puts "eco: $text"
  puts $report $text
}

# Misses: every pin over a slew, load or fanout limit, and every endpoint
# under the setup margin or under zero hold slack, of each scene
proc misses {} {
  global scenes eco_setup_margin
  set found {}
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+(\S+)\s+\(VIOLATED\)} $line -> pin slack]} {
      lappend found [list electrical $pin $slack]
    }
  }
  foreach scene $scenes {
    foreach {kind delay margin} [list setup max $eco_setup_margin hold min 0.0] {
      with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene -slack_max $margin \
        -group_path_count 10000 -endpoint_path_count 1 -format end]
      foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+.*\s([-0-9.]+)\s+\((VIOLATED|MET)\)} $line -> pin slack]
            && $slack < $margin} {
          lappend found [list $kind/$scene $pin $slack]
        }
      }
    }
  }
  return $found
}

proc instance_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Register clock pins more than the window ahead of the latest register of
# their tree at either corner, macros left out. A pin qualifies only if a
# skew buffer's delay at the other corner keeps it inside that corner's
# latest, because cells differ in their ratio of SS to FF delay and a pin
# early at one corner can be late at the other.
proc early_clock_pins {window} {
  global macro_masters skew_buffer_delay
  set early {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[lsearch -exact $macro_masters [get_property [$pin instance] ref_name]] < 0} {
        lappend pins $pin
      }
    }
    set times [dict create]
    foreach corner {slow fast} {
      set latest ""
      foreach pin $pins {
        set time [clock_arrival $name $corner $pin]
        if {$time ne ""} {
          dict set times $corner [get_full_name $pin] $time
          if {$latest eq "" || $time > $latest} {
            set latest $time
          }
        }
      }
      dict set times latest_$corner $latest
    }
    dict for {pin slow_time} [dict get $times slow] {
      if {![dict exists $times fast $pin]} {
        continue
      }
      set fast_time [dict get $times fast $pin]
      set slow_room [expr {[dict get $times latest_slow] - $slow_time}]
      set fast_room [expr {[dict get $times latest_fast] - $fast_time}]
      set early_slow [expr {$slow_room > $window && $fast_room >= [dict get $skew_buffer_delay fast]}]
      set early_fast [expr {$fast_room > $window && $slow_room >= [dict get $skew_buffer_delay slow]}]
      if {$early_slow || $early_fast} {
        lappend early [list $pin $slow_time [dict get $times latest_slow] $fast_time [dict get $times latest_fast] $name]
      }
    }
  }
  return $early
}

# Input ports whose net reaches anything but buffers. The placement stage
# buffers every input, but a repair of a later stage can take such a buffer
# out and leave the port on logic, which the sign-off refuses (presetn on
# the first compact layout, after the tree stage's repair). A layout's delay
# cells for hold repair are buffers too, in any Vt.
proc bare_inputs {} {
  set delay_cells [lmap cell $::hold_cells {regsub {_ASAP7_75t_[A-Z]+$} $cell {}}]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match BUF* $master] && [regsub {_ASAP7_75t_[A-Z]+$} $master {}] ni $delay_cells} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}

# Delay cells on input ports
# Hold repair may make a delay cell of a port's own buffer, which is slow at
# SS where its wire is long (line_ready's HB1xp67 took 54 ps on the compact
# layout), and the timing models' check counts that delay against the port's
# budget. Each such cell goes back to the port buffer cell and is held so,
# and hold is repaired again behind it.
proc port_delay_cells {} {
  set delay_cells [lmap cell $::hold_cells {regsub {_ASAP7_75t_[A-Z]+$} $cell {}}]
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}] in $delay_cells} {
        lappend found $inst
      }
    }
  }
  return $found
}

extract_parasitics -for_timing -ext_model_file $rcx_rules
set port_delays [port_delay_cells]
note "[llength $port_delays] delay cells on input ports"
set bare [bare_inputs]
note "[llength $bare] input ports on logic without a buffer[expr {$bare eq {} ? {} : ": $bare"}]"
set before [misses]
note "[llength $before] misses on the routed database"
foreach miss $before {
  note "  before: [join $miss {  }]"
}
set skew_window [expr {$clock_max_skew - $skew_margin}]
set early [early_clock_pins $skew_window]
note "[llength $early] register clock pins more than $skew_window ps ahead of the latest of their tree"
foreach pin $early {
  note [format "  early: %s at %.1f ps SS (latest %.1f), %.1f ps FF (latest %.1f)" {*}[lrange $pin 0 4]]
}

# Macro clock pins over the insertion limit
# A macro gate that the tree builder hung a level deeper than the others
# brings its macro's clock pins late, and the tree stage cannot move its
# leaf up where that leaf also drives registers (bank 1 of the compact die,
# 306.7 ps at SS in run 053). Where a layout asks for it, the gate of each
# macro clock pin later than eco_macro_pin_limit at SS joins the input net of
# the tree buffer that drives it, so that the pin gains that buffer's delay.
if {![info exists eco_macro_pin_limit]} {
  set eco_macro_pin_limit {}
}
set late_macro_gates {}
if {$eco_macro_pin_limit ne ""} {
  foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} {
        continue
      }
      set pin [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
      set time [clock_arrival core_clk slow [get_pins $pin]]
      if {$time eq "" || $time <= $eco_macro_pin_limit} {
        continue
      }
      set gate ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set gate [$other getInst]
        }
      }
      if {$gate eq "" || [lsearch -exact $late_macro_gates [$gate getName]] >= 0} {
        continue
      }
      lappend late_macro_gates [$gate getName]
      note [format "  late macro pin: %s at %.1f ps SS behind %s" $pin $time [$gate getName]]
    }
  }
}

if {[llength $before] == 0 && [llength $early] == 0 && [llength $bare] == 0 && [llength $late_macro_gates] == 0
    && [llength $port_delays] == 0} {
  # A clean database passes through unchanged.
  close $report
  # The copies take the time of now, so that make sees the stage as done.
  foreach suffix {.odb .def} {
    set from [file rootname [stage_file input]]$suffix
    set to [file rootname [stage_file output]]$suffix
    file copy -force $from $to
    file mtime $to [clock seconds]
  }
  exit
}

# Repairs on the extracted wires: the limits first, then hold and setup, each
# acting only on what misses. Unchanged cells are locked, so that detailed
# placement moves only the new and resized ones.
set old_masters [instance_masters]
global_route -start_incremental

set moved_gates {}
foreach name $late_macro_gates {
  set clock_pin [[[ord::get_db_block] findInst $name] findITerm CLK]
  set driver ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [lsearch -exact $clock_buffers [[$driver getMaster] getName]] < 0} {
    note "  macro gate $name stays: no tree buffer drives it"
    continue
  }
  $clock_pin disconnect
  $clock_pin connect [[$driver findITerm A] getNet]
  lappend moved_gates $name [$driver getName]
  note "  macro gate $name leaves [$driver getName] for the net before it"
}

# Gated branches that routing left late
# A gated branch whose registers come late on the routed wires makes the
# rounds below delay every other register of the tree (658 register clock
# pins, 699 skew buffers on the square, behind the 41 registers of one
# crossbar row gate at 22 ps after the mean). Where a layout asks for it,
# each register gate whose branch comes more than eco_late_branch_limit
# after the register mean at SS first takes the gate cell, and then each
# buffer of its branch the size, that brings the branch's latest register
# earliest at SS without making it later at FF. Registers behind the skew
# buffers of an earlier round count for neither. The early pins are then
# counted again.
if {![info exists eco_late_branch_limit]} {
  set eco_late_branch_limit {}
}
proc branch_clock_pins {net} {
  global macro_masters
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $macro_masters $master] >= 0} {
      return {}
    }
    if {[string match eco_skew_* [$inst getName]]} {
      continue
    }
    if {[string match BUF* $master]} {
      set below [branch_clock_pins [[$inst findITerm Y] getNet]]
      if {$below eq {}} {
        return {}
      }
      lappend pins {*}$below
    } elseif {[is_scan_flop $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [string map {\\ ""} "[$inst getName]/CLK"]
    }
  }
  return $pins
}
proc branch_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]
        && ![string match eco_skew_* [$inst getName]]} {
      lappend buffers $inst {*}[branch_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $buffers
}
proc branch_latest {pins corner} {
  set latest ""
  foreach pin $pins {
    set time [clock_arrival core_clk $corner [get_pins $pin]]
    if {$time ne "" && ($latest eq "" || $time > $latest)} {
      set latest $time
    }
  }
  return $latest
}
# the size of one cell from a list that brings a branch earliest
proc size_for_branch {inst masters pins} {
  set db [ord::get_db]
  set first [[$inst getMaster] getName]
  set best [list [branch_latest $pins slow] [branch_latest $pins fast] $first]
  set fast_bound [lindex $best 1]
  foreach master_name $masters {
    if {$master_name eq $first} {
      continue
    }
    $inst swapMaster [$db findMaster $master_name]
    set slow_time [branch_latest $pins slow]
    set fast_time [branch_latest $pins fast]
    if {$slow_time < [lindex $best 0] && $fast_time <= $fast_bound} {
      set best [list $slow_time $fast_time $master_name]
    }
  }
  $inst swapMaster [$db findMaster [lindex $best 2]]
  return $best
}
if {$eco_late_branch_limit ne ""} {
  set times [register_clock_arrivals [get_clocks core_clk] slow]
  set register_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set sized_branches 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pins [branch_clock_pins [[$inst findITerm GCLK] getNet]]
    if {$pins eq {}} {
      continue
    }
    set before_slow [branch_latest $pins slow]
    if {$before_slow eq "" || $before_slow - $register_mean <= $eco_late_branch_limit} {
      continue
    }
    set before_fast [branch_latest $pins fast]
    size_for_branch $inst $late_gate_cells $pins
    foreach buffer [branch_buffers [[$inst findITerm GCLK] getNet]] {
      size_for_branch $buffer $clock_buffers $pins
    }
    set result [list [branch_latest $pins slow] [branch_latest $pins fast]]
    note [format "  late branch %s, %d registers: latest %.1f ps SS, %.1f ps FF, now %.1f ps SS, %.1f ps FF (register mean %.1f ps SS)" \
      [$inst getName] [llength $pins] $before_slow $before_fast {*}$result $register_mean]
    incr sized_branches
  }
  set early [early_clock_pins $skew_window]
  note "$sized_branches late branches sized, [llength $early] register clock pins now more than $skew_window ps ahead of the latest"
}

# Routing can leave registers ahead of the rest of their tree, beyond the
# specification's skew at either corner. Where every load of a leaf buffer is
# such a register, and its latest register stays inside the tree's latest at
# both corners with a buffer's delay added, one buffer goes in front of the
# leaf buffer's input and delays the whole leaf. Any other early register
# gets a buffer of its own in front of its clock pin. Either buffer drives a
# single input and adds about 12 ps at SS and 7 ps at FF, less than the
# window the registers are early by, where a buffer that drove a leaf's
# registers itself would add 35 to 40 ps and overshoot the latest. A leaf
# with some registers that are not early keeps them undelayed, because
# their paths need not have the setup slack to give. The skew buffers are
# marked dont_touch, since the setup repair below took them out again in a
# trial.
set block [ord::get_db_block]
set early_pins [dict create]
foreach entry $early {
  dict set early_pins [lindex $entry 0] 1
}
set leaf_pins [dict create]
set leaf_fits [dict create]
set single_pins {}
foreach entry $early {
  lassign $entry pin slow_time latest_slow fast_time latest_fast clock
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  set net [[$inst findITerm CLK] getNet]
  set driver ""
  set loads {}
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    # The timer's pin names carry no escapes, the database's names do.
    set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {![dict exists $early_pins $name]} {
      set registers_only 0
    }
    lappend loads $name
  }
  set fits 0
  if {$registers_only && $driver ne "" && [lsearch -exact $clock_buffers [[$driver getMaster] getName]] >= 0} {
    set leaf [$driver getName]
    if {![dict exists $leaf_fits $leaf]} {
      set room 1
      foreach corner {slow fast} latest [list $latest_slow $latest_fast] {
        set last ""
        foreach load $loads {
          set time [clock_arrival $clock $corner [get_pins $load]]
          if {$time eq ""} {
            set room 0
          } elseif {$last eq "" || $time > $last} {
            set last $time
          }
        }
        if {$last eq "" || $last + [dict get $skew_buffer_delay $corner] + $skew_margin > $latest} {
          set room 0
        }
      }
      dict set leaf_fits $leaf $room
    }
    set fits [dict get $leaf_fits $leaf]
  }
  if {$fits} {
    dict lappend leaf_pins $leaf $pin
  } else {
    lappend single_pins $pin
  }
}
set index 0
dict for {leaf pins} $leaf_pins {
  insert_buffer -buffer_cell $skew_buffer -load_pins [get_pins $leaf/A] \
    -buffer_name eco_skew_$index -net_name eco_skew_$index
  set_dont_touch [get_cells eco_skew_$index]
  note "  skew buffer eco_skew_$index ahead of $leaf for its [llength $pins] registers"
  incr index
}
foreach pin $single_pins {
  insert_buffer -buffer_cell $skew_buffer -load_pins [get_pins $pin] \
    -buffer_name eco_skew_$index -net_name eco_skew_$index
  set_dont_touch [get_cells eco_skew_$index]
  note "  skew buffer eco_skew_$index for $pin"
  incr index
}

# A bus bit's brackets stay out of the cell name: in the DEF they would name
# a bus bit, and sign-off's parasitics would then miss the cell's pins.
foreach name $bare {
  set label [string map {[ _ ] _} $name]
  set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports $name]] \
    -buffer_name ${label}_eco_port_buffer -net_name ${label}_eco_buffered]
  set_dont_touch $buffer
  note "  port buffer ${label}_eco_port_buffer after $name"
}

set port_buffer_master [[ord::get_db] findMaster $port_buffer]
foreach inst $port_delays {
  $inst swapMaster $port_buffer_master
  $inst setDoNotTouch 1
}

repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_hold $eco_hold_margin
repair_timing -setup -setup_margin $eco_setup_margin

set new_masters [instance_masters]
set changed {}
dict for {name master} $new_masters {
  if {![dict exists $old_masters $name]} {
    lappend changed $name
    note "  added: $name $master"
  } elseif {[dict get $old_masters $name] ne $master} {
    lappend changed $name
    note "  resized: $name [dict get $old_masters $name] to $master"
  }
}
foreach name $moved_gates {
  if {[lsearch -exact $changed $name] < 0} {
    lappend changed $name
  }
}
dict for {name master} $old_masters {
  if {![dict exists $new_masters $name]} {
    note "  removed: $name $master"
  }
}

set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Only the nets of changed cells lose their wires and are routed again.
set touched {}
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "[llength $changed] cells changed, [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/${stage_name}_drc.rpt
global_connect
save_stage output

extract_parasitics -for_timing -ext_model_file $rcx_rules
set after [misses]
note "[llength $after] misses after the ECO"
foreach miss $after {
  note "  after: [join $miss {  }]"
}
set early [early_clock_pins $skew_window]
note "[llength $early] register clock pins more than $skew_window ps ahead of the latest after the ECO"
foreach pin $early {
  note [format "  early after: %s at %.1f ps SS (latest %.1f), %.1f ps FF (latest %.1f)" {*}[lrange $pin 0 4]]
}
foreach scene $scenes {
  foreach delay {max min} {
    with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene -format end -group_path_count 1]
    set worst ""
    foreach line [split $text \n] {
      if {[regexp {\s([-0-9.]+)\s+\((MET|VIOLATED)\)} $line -> slack]} {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    note "worst $delay slack $scene: $worst ps"
  }
}
close $report
