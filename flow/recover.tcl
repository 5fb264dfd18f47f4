# Power recovery on the routed database: cells sized down, SLVT cells moved
# to LVT, and flops and logic moved to RVT where setup keeps the floor, in
# both modes at both corners

source [file join [file dirname [info script]] settings.tcl]

read_kit_corners
read_db [stage_file input]
set ::clock_tree_built 1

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

set reports $layout_dir/reports
file mkdir $reports

proc instance_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc worst_slacks {label} {
  foreach delay {max min} {
    with_output_to_variable text [list report_worst_slack -$delay -digits 1]
    puts "recover: $label [string trim $text]"
  }
}

extract_parasitics -for_timing -ext_model_file $rcx_rules
worst_slacks "before"

# Spare cells stay as placed for later metal changes, and the clock tree
# stays as built. Hold buffers may become smaller or slower, which only adds
# to their delay, but none is taken out.
set recover_kept {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match spare_* $name] || [string match clkbuf_* $name]
      || [string match eco_skew_* $name] || [string match ICG* $master]} {
    lappend recover_kept $name
  }
}
set recover_kept [lsort $recover_kept]
puts "recover: [llength $recover_kept] spare and clock cells kept as they are"

set old_masters [instance_masters]
set old_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set names {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend names [[$iterm getNet] getName]
    }
  }
  dict set old_nets [$inst getName] $names
}
global_route -start_incremental

# Worst setup slack of every path through a cell, at its signal pins. The
# inputs count for flops, whose setup time changes with their Vt.
proc cell_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {!([$iterm isOutputSignal] || [$iterm isInputSignal]) || [$iterm getNet] eq "NULL"
        || [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc output_slew_ok {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] > $::recover_slew_limit} {
        return 0
      }
    }
  }
  return 1
}

# Drivers of a cell's input nets, as pins. A smaller cell can have a larger
# input pin than its bigger twin (XOR2x1 against XOR2x2), which slows every
# path through the net that feeds it, not only those through the cell.
proc input_drivers {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers "[[$other getInst] getName]/[[$other getMTerm] getName]"
      }
    }
  }
  return $drivers
}

proc pin_slack {name} {
  return [get_property [get_pins $name] slack_max]
}

# Moves are made in batches, from the cells with the most slack down. Before
# a batch the slack at the drivers of its cells' inputs is noted. After it
# every moved cell, of this batch or an earlier one, goes back where its own
# paths fell under the floor, its output slew broke the limit, or a driver of
# its inputs fell under the floor and below its slack before the batch,
# until none does.
proc apply_moves {moves} {
  set moved {}
  set bounds [concat $::recover_slack_steps [list $::recover_setup_floor]]
  set upper 1e30
  foreach bound $bounds {
    set batch {}
    foreach move $moves {
      lassign $move inst slack master
      if {$slack > $bound && $slack <= $upper} {
        lappend batch $move
      }
    }
    set upper $bound
    set noted {}
    foreach move $batch {
      lassign $move inst slack master
      set drivers {}
      foreach pin [input_drivers $inst] {
        set before [pin_slack $pin]
        if {$before ne ""} {
          lappend drivers [list $pin $before]
        }
      }
      lappend noted $drivers
    }
    foreach move $batch drivers $noted {
      lassign $move inst slack master
      lappend moved [list $inst [$inst getMaster] $drivers]
      $inst swapMaster $master
    }
    while {[llength $moved] > 0} {
      set back {}
      set stay {}
      foreach entry $moved {
        lassign $entry inst old drivers
        set slack [cell_slack $inst]
        set bad [expr {$slack eq "" || $slack < $::recover_setup_floor || ![output_slew_ok $inst]}]
        foreach driver $drivers {
          lassign $driver pin before
          set now [pin_slack $pin]
          if {$now ne "" && $now < $::recover_setup_floor && $now < $before} {
            set bad 1
          }
        }
        if {$bad} {
          lappend back $entry
        } else {
          lappend stay $entry
        }
      }
      if {[llength $back] == 0} {
        break
      }
      foreach entry $back {
        lassign $entry inst old
        $inst swapMaster $old
      }
      set moved $stay
    }
  }
  return [llength $moved]
}

proc candidates {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp $pattern $master] || [lsearch -sorted -exact $::recover_kept $name] >= 0} {
      continue
    }
    set slack [cell_slack $inst]
    if {$slack ne "" && $slack > $::recover_setup_floor} {
      lappend found [list $inst $slack]
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}

# Logic and buffers one drive size down, in the same Vt, while the floor
# holds; sizes that the flow does not use are skipped. Sizing goes first,
# because a smaller cell saves internal power and the load of its driver,
# where a move from SLVT to LVT saves mostly leakage.
proc dont_use {name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc smaller_master {master} {
  if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> family drive suffix vt]} {
    return ""
  }
  set db [ord::get_db]
  for {set size [expr {$drive - 1}]} {$size >= 1} {incr size -1} {
    foreach tail [list $suffix [expr {$suffix eq "f" ? "" : "f"}]] {
      set name ${family}x${size}${tail}_ASAP7_75t_$vt
      set found [$db findMaster $name]
      if {$found ne "NULL" && ![dont_use $name]} {
        return $found
      }
    }
  }
  return ""
}

set downsized 0
for {set pass 1} {$pass <= $recover_size_passes} {incr pass} {
  set moves {}
  foreach entry [candidates {^(?!SDF|DFF|ICG|DECAP|FILL|TAP|fake)}] {
    lassign $entry inst slack
    set smaller [smaller_master [[$inst getMaster] getName]]
    if {$smaller ne ""} {
      lappend moves [list $inst $slack $smaller]
    }
  }
  set count [apply_moves $moves]
  puts "recover: pass $pass, $count of [llength $moves] cells one size down"
  incr downsized $count
  if {$count == 0} {
    break
  }
}
worst_slacks "after sizing"

# SLVT cells to LVT
set db [ord::get_db]
set moves {}
foreach entry [candidates {_ASAP7_75t_SL$}] {
  lassign $entry inst slack
  set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
  if {$twin ne "NULL"} {
    lappend moves [list $inst $slack $twin]
  }
}
puts "recover: [apply_moves $moves] of [llength $moves] SLVT cells moved to LVT"
worst_slacks "after SLVT"

# Flops, then logic, from LVT to RVT. A flop's clock pin draws less in RVT,
# which is most of the gain. The reset synchronizers stay as they are.
proc rvt_moves {pattern} {
  set moves {}
  foreach entry [candidates $pattern] {
    lassign $entry inst slack
    set twin [[ord::get_db] findMaster [regsub {_L$} [[$inst getMaster] getName] _R]]
    if {$twin ne "NULL"} {
      lappend moves [list $inst $slack $twin]
    }
  }
  return $moves
}
set moves [rvt_moves {^SDFH.*_ASAP7_75t_L$}]
puts "recover: [apply_moves $moves] of [llength $moves] flops moved to RVT"
# The kit's RVT XOR2 and XNOR2 at FF carry an arc from A to Y that their SS
# views lack, and the timer passes it by, so they stay where they are.
set moves [rvt_moves {^(?!SDF|DFF|ICG|DECAP|FILL|TAP|XOR2|XNOR2).*_ASAP7_75t_L$}]
puts "recover: [apply_moves $moves] of [llength $moves] logic cells moved to RVT"
worst_slacks "after RVT"

# Hold lost by smaller cells is repaired at once, with the ECO stage's margin.
repair_hold $eco_hold_margin

# A cell that only changed its Vt keeps its footprint and pin shapes, so it
# stays where it is and keeps its wires. The clock leaves of flops moved to
# RVT are therefore not routed again. Resized and added cells are placed and
# routed again.
set new_masters [instance_masters]
set changed {}
set resized 0
set vt_only 0
set added 0
dict for {name master} $new_masters {
  if {![dict exists $old_masters $name]} {
    lappend changed $name
    incr added
  } elseif {[dict get $old_masters $name] ne $master} {
    set old_base [regsub {_ASAP7_75t_(R|L|SL)$} [dict get $old_masters $name] ""]
    if {$old_base eq [regsub {_ASAP7_75t_(R|L|SL)$} $master ""]} {
      incr vt_only
    } else {
      lappend changed $name
      incr resized
    }
  }
}
puts "recover: $vt_only cells changed their Vt only"
set removed {}
dict for {name master} $old_masters {
  if {![dict exists $new_masters $name]} {
    lappend removed $name
  }
}
puts "recover: $resized cells resized, [llength $removed] removed, $added added"

set block [ord::get_db_block]
set changed_set [dict create]
foreach name $changed {
  dict set changed_set $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed_set [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets of changed cells lose their wires and are routed again.
set touched [dict create]
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $removed {
  foreach net_name [dict get $old_nets $name] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net_name $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "recover: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/recover_drc.rpt
global_connect
save_stage output

extract_parasitics -for_timing -ext_model_file $rcx_rules
worst_slacks "after routing"
report_design_area
