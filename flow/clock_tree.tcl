# Clock drivers of biskra_cpe by tree level, with their clock-pin slews at the typical corner

source [file join [file dirname [info script]] settings.tcl]

set database [stage_file input]
if {![file exists $database]} {
  error "clock_tree: no database $database"
}
set spef [file rootname $database].spef

# typical corner
# One corner a session, so that every slew is the TT one. The macros have a
# single view, which the string map leaves as it is.
set typical_libs {}
foreach lib $slow_libs {
  set typical [string map {_SS_ _TT_} $lib]
  if {![file exists $typical]} {
    error "clock_tree: no typical Liberty $typical"
  }
  lappend typical_libs $typical
}

read_lef $tech_lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach lib $typical_libs {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted, from $spef"
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "estimated from placement, since there is no $spef"
}

# clock pins of registers and macros
# The timer's register clock pins leave out the register files' write clock
# (wclk), so macro clock pins are taken from the LEF as the tree stage does.
set block [ord::get_db_block]
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {[string match ICG* $master] || [lsearch -exact $macro_masters $master] >= 0} {
    continue
  }
  dict set sinks [sta::sta_to_db_pin $pin] register
}
foreach inst [macro_instances] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || [string match *clk [$mterm getName]]} {
      dict set sinks $iterm macro
    }
  }
}

proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc box_center {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Walk
# Each driver's net is sorted into registers, macros and tree cells. Buffers
# are followed from A to Y and clock gates from CLK to GCLK, and any other
# load stops the run, since the counts would then miss its branch.
set rows {}
set reached [dict create]
set drivers [dict create]
set queue {}

foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock_tree: no clock port $port in $database"
  }
  lappend queue [list $port port $port 0 - [box_center [$bterm getBBox]] [$bterm getNet]]
}

while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry name master port level parent center net
  set registers 0
  set macros 0
  set tree_cells 0
  set slews {}

  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] ne $port} {
        error "clock_tree: port [$bterm getName] is on clock net [$net getName] of $port"
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        if {$level == 0 || [[$iterm getInst] getName] ne $name} {
          error "clock_tree: [iterm_name $iterm] also drives clock net [$net getName]"
        }
        continue
      }
      set load [$iterm getInst]
      set load_master [[$load getMaster] getName]
      set load_pin [[$iterm getMTerm] getName]
      if {[dict exists $sinks $iterm]} {
        set kind [dict get $sinks $iterm]
        if {$kind eq "register"} {
          incr registers
        } else {
          incr macros
        }
        set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
        if {![string is double -strict $slew] || $slew <= 0} {
          error "clock_tree: no slew at [iterm_name $iterm] ($slew)"
        }
        lappend slews $slew
        dict set reached $iterm 1
        continue
      }
      if {[string match ICG* $load_master] && $load_pin eq "CLK"} {
        set output GCLK
      } elseif {[string match BUF* $load_master] && $load_pin eq "A"} {
        set output Y
      } else {
        error "clock_tree: unknown cell kind in the tree of $port: [iterm_name $iterm] ($load_master) on [$net getName]"
      }
      set load_name [$load getName]
      if {[dict exists $drivers $load_name]} {
        error "clock_tree: $load_name is reached twice, the second time from $name"
      }
      dict set drivers $load_name 1
      incr tree_cells
      lappend queue [list $load_name $load_master $port [expr {$level + 1}] $name \
        [box_center [$load getBBox]] [[$load findITerm $output] getNet]]
    }
  }

  if {[llength $slews] > 0} {
    set worst [format %.2f [tcl::mathfunc::max {*}$slews]]
    set mean [format %.2f [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]]
  } else {
    set worst -
    set mean -
  }
  lassign $center x y
  lappend rows [list $name $master $port $level $parent [format %.3f $x] [format %.3f $y] \
    $registers $macros $tree_cells $worst $mean]
}

# every register and macro clock pin must hang on a tree
set missed {}
set counts [dict create register 0 macro 0]
dict for {iterm kind} $sinks {
  dict incr counts $kind
  if {![dict exists $reached $iterm]} {
    lappend missed "[iterm_name $iterm] ($kind)"
  }
}
if {[llength $missed] > 0} {
  error "clock_tree: [llength $missed] clock pins are reached from no clock port, first [join [lrange $missed 0 4] {, }]"
}

# Table
set tree_path [env_or CLOCK_TREE $layout_dir/reports/clock_tree.tsv]
file mkdir [file dirname $tree_path]
set out [open $tree_path w]
puts $out "# Clock drivers of $top_module by level at the typical corner, written by flow/clock_tree.tcl"
puts $out "# database $database"
puts $out "# parasitics $parasitics"
foreach lib $typical_libs {
  puts $out "# liberty $lib"
}
puts $out "# die [join [lmap value [ord::get_die_area] {format %.3f $value}]]"
puts $out "# core [join [lmap value [ord::get_core_area] {format %.3f $value}]]"
foreach inst [macro_instances] {
  set box [$inst getBBox]
  puts $out [format "# macro %s %.3f %.3f %.3f %.3f" [$inst getName] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
puts $out "# sinks registers [dict get $counts register] macros [dict get $counts macro]"
puts $out [join {name master port level parent x_um y_um registers macros tree_cells slew_worst_ps slew_mean_ps} \t]
foreach row $rows {
  puts $out [join $row \t]
}
close $out
puts "clock_tree: [llength $rows] drivers, [dict get $counts register] register and\
  [dict get $counts macro] macro clock pins reached, parasitics $parasitics"
puts "clock_tree: wrote $tree_path"
