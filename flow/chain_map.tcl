# Trace of every scan chain in a layout database, from scan_in to scan_out

source [file join [file dirname [info script]] settings.tcl]

read_db [stage_file input]
set block [ord::get_db_block]
set trace_path [env_or CHAIN_TRACE $layout_dir/chain_trace.txt]

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc location_um {inst} {
  lassign [$inst getLocation] x y
  return [format "%.3f %.3f" [microns $x] [microns $y]]
}

proc pin_um {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [format "%.3f %.3f" [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_path_cell {master} {
  return [regexp {^(BUF|HB|INV|CKINV)\w*x} $master]
}

# Search forward from a net through buffers and inverters for scan inputs and
# scan_out ports. Each end comes with the cells passed on the way to it.
proc scan_ends {net} {
  set ends {}
  set pending [list [list $net {}]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net path
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend ends [list port $bterm $path]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $master] && $pin eq "SI"} {
        lappend ends [list flop $inst $path]
      } elseif {[is_path_cell $master] && $pin eq "A"} {
        set output [$inst findITerm Y]
        if {$output ne "NULL"} {
          lappend pending [list [$output getNet] [concat $path [list $inst]]]
        }
      }
    }
  }
  return $ends
}

# The clock port of a flop, traced back through the tree's buffers, inverters
# and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_path_cell $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}

proc path_text {path} {
  set buffers 0
  set inverters 0
  foreach inst $path {
    if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
      incr inverters
    } else {
      incr buffers
    }
  }
  return "$buffers $inverters"
}

# Every chain is traced to its end, and a break, fork or loop is written
# where it happens instead of stopping the run, so that the check can name it.
set trace [open $trace_path w]
puts $trace "# scan chain trace of [stage_file input], written by flow/chain_map.tcl"
puts $trace "# chain CHAIN PORT X_UM Y_UM"
puts $trace "# flop CHAIN POSITION INSTANCE CELL CLOCK_PORT X_UM Y_UM BUFFERS INVERTERS"
puts $trace "# out CHAIN PORT X_UM Y_UM BUFFERS INVERTERS"
# Spare flops wait off the chains for a metal-only change.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
puts $trace "scan_flops $scan_flops"

for {set index 0} {1} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL"} {
    break
  }
  puts $trace "chain $index [$scan_in getName] [pin_um $scan_in]"
  set net [$scan_in getNet]
  set position 0
  set visited [dict create]
  while {1} {
    if {$net eq "NULL"} {
      puts $trace "break $index $position unconnected"
      break
    }
    set ends [scan_ends $net]
    if {[llength $ends] == 0} {
      puts $trace "break $index $position no scan input or scan_out after [$net getName]"
      break
    }
    if {[llength $ends] > 1} {
      set names {}
      foreach end $ends {
        lassign $end kind what
        lappend names [plain_name [$what getName]]
      }
      puts $trace "break $index $position fork into [join $names {, }]"
      break
    }
    lassign [lindex $ends 0] kind what path
    if {$kind eq "port"} {
      puts $trace "out $index [$what getName] [pin_um $what] [path_text $path]"
      break
    }
    set name [plain_name [$what getName]]
    if {[dict exists $visited $name]} {
      puts $trace "break $index $position loop back to $name"
      break
    }
    dict set visited $name 1
    puts $trace "flop $index $position $name [[$what getMaster] getName] [clock_port $what] [location_um $what] [path_text $path]"
    incr position
    set net [[$what findITerm QN] getNet]
  }
}
close $trace
puts "chain_map: traced [expr {$index}] chains into $trace_path"
