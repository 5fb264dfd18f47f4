# Scan stitching by location: chains per clock domain, balanced, ports joined

set block [ord::get_db_block]
set db [ord::get_db]
set domain_of_port {clk core_clk pclk apb_clk}

proc input_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
      lappend found $iterm
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Follow a clock pin back through clock gates, buffers and inverters to its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength [input_iterms $inst]] == 1} {
      set net [[lindex [input_iterms $inst] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# scan flops and their domains
set flops [dict create core_clk {} apb_clk {}]
set domain [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domain_of_port $port]} {
    error "scan flop [$inst getName] is clocked from '$port', not from clk or pclk"
  }
  set clock [dict get $domain_of_port $port]
  dict set domain [$inst getName] $clock
  dict lappend flops $clock $inst
}

# A first synchronizer stage samples a flop of the other domain, or is named so.
proc first_stage {inst} {
  global domain
  if {[regexp {meta} [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [[$driver getInst] getName]
  return [expr {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain [$inst getName]]}]
}

# chains per domain: the split whose longest and shortest chains lie closest
set core_count [llength [dict get $flops core_clk]]
set apb_count [llength [dict get $flops apb_clk]]
set total [expr {$core_count + $apb_count}]
set best {}
for {set apb_chains [expr {$apb_count > 0 ? 1 : 0}]} {$apb_chains < $scan_chains} {incr apb_chains} {
  set core_chains [expr {$scan_chains - $apb_chains}]
  set lengths {}
  if {$apb_chains > 0} {
    lappend lengths [expr {int(ceil(double($apb_count) / $apb_chains))}] [expr {$apb_count / $apb_chains}]
  }
  lappend lengths [expr {int(ceil(double($core_count) / $core_chains))}] [expr {$core_count / $core_chains}]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {double($longest - [tcl::mathfunc::min {*}$lengths]) / $longest}]
  if {$best eq {} || $spread < [lindex $best 1]} {
    set best [list $apb_chains $spread $longest]
  }
  if {$apb_count == 0} {
    break
  }
}
lassign $best apb_chains spread longest
set chain_counts [dict create apb_clk $apb_chains core_clk [expr {$scan_chains - $apb_chains}]]
puts [format "scan: %d core_clk and %d apb_clk flops in %d + %d chains, longest %d, spread %.1f %%" \
  $core_count $apb_count [dict get $chain_counts core_clk] $apb_chains $longest [expr {100.0 * $spread}]]
if {$longest > $scan_chain_limit} {
  puts "scan: WARNING longest chain $longest exceeds $scan_chain_limit flops"
}
if {$spread > $scan_balance_limit} {
  puts "scan: WARNING chain lengths differ by more than [expr {100.0 * $scan_balance_limit}] %"
}

# Chain ends
# Each chain ends on the flop of its domain nearest to its scan_out pin, so that
# the output path in the functional mode stays inside the port budget. Where
# that flop is further than scan_end_reach from the pin (the APB domain lies in
# the north-west, its scan_out pins in the north-east), it is moved beside the
# pin and fixed there. Its functional paths run on the 100 MHz clock.
# Synchronizer stages and Gray pointers are never taken, so that crossing paths
# stay short.
proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
# A free spot in the top row of the core beside the pin, clear of the taps
proc place_beside {inst pin} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set site [dbu $::site_width]
  set y [expr {[$core yMax] - $height}]
  set orient R0
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      set orient [$row getOrient]
    }
  }
  set x0 [expr {([lindex $pin 0] - $width / 2) / $site * $site}]
  set steps {0}
  for {set step 1} {$step <= 30} {incr step} {
    lappend steps $step [expr {-$step}]
  }
  foreach step $steps {
    set x [expr {$x0 + $step * 4 * $site}]
    set clear 1
    foreach other [$block getInsts] {
      if {![$other isFixed] || $other eq $inst} {
        continue
      }
      set box [$other getBBox]
      if {[$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y + $height && [$box yMax] > $y} {
        set clear 0
        break
      }
    }
    if {$clear} {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "no free spot beside the scan_out pin for [$inst getName]"
}
set end_reach [dbu $scan_end_reach]
set chain_ends [dict create]
set end_flops [dict create]
set index 0
foreach clock {apb_clk core_clk} {
  for {set chain 0} {$chain < [dict get $chain_counts $clock]} {incr chain} {
    set pin [pin_centre [$block findBTerm "scan_out\[$index\]"]]
    set best ""
    foreach flop [dict get $flops $clock] {
      if {[dict exists $end_flops [$flop getName]] || [first_stage $flop] || [string match *_sync.* [$flop getName]] || [string match *gray* [$flop getName]]} {
        continue
      }
      set reach [distance [inst_centre $flop] $pin]
      if {$best eq "" || $reach < [lindex $best 1]} {
        set best [list $flop $reach]
      }
    }
    lassign $best flop reach
    if {$reach > $end_reach} {
      place_beside $flop $pin
      puts [format "scan: chain %d ends on %s, moved %.1f um to its scan_out pin" $index [$flop getName] [microns $reach]]
    }
    dict set chain_ends $index $flop
    dict set end_flops [$flop getName] 1
    incr index
  }
}
foreach clock {apb_clk core_clk} {
  dict set flops $clock [lmap flop [dict get $flops $clock] {
    expr {[dict exists $end_flops [$flop getName]] ? [continue] : $flop}
  }]
}

# Order by location: each chain takes a vertical stripe of the domain's flops and runs
# down its west half and back up its east half, then ends on its end flop.
proc by_x {a b} {
  return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}
proc by_y {a b} {
  return [expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}]
}
set chains {}
foreach clock {apb_clk core_clk} {
  set count [dict get $chain_counts $clock]
  if {$count == 0} {
    continue
  }
  set sorted [lsort -command by_x [dict get $flops $clock]]
  set size [llength $sorted]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $size / $count}]
    set last [expr {($index + 1) * $size / $count - 1}]
    set stripe [lrange $sorted $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set down [lsort -decreasing -command by_y [lrange $stripe 0 [expr {$middle - 1}]]]
    set up [lsort -command by_y [lrange $stripe $middle end]]
    set chain [concat $down $up [list [dict get $chain_ends [llength $chains]]]]
    for {set tail [expr {[llength $chain] - 1}]} {$tail > 0 && [first_stage [lindex $chain $tail]]} {incr tail -1} {}
    if {$tail != [llength $chain] - 1} {
      set moved [lindex $chain $tail]
      set chain [concat [lreplace $chain $tail $tail] [list $moved]]
    }
    if {[first_stage [lindex $chain end]]} {
      error "chain of $clock ends on a first synchronizer stage"
    }
    lappend chains [list $clock $chain]
  }
}

# Free the scan outputs from their ties.
# Synthesis drives each scan_out port from a buffer on a tie cell. The port is
# taken off its net, and that buffer goes, then the tie once nothing else reads
# it, or the port's net would have two drivers beside the scan-out buffer.
proc drop_if_unread {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  if {$driver ne "NULL"} {
    set inputs [input_iterms $driver]
    if {[llength $inputs] > 1} {
      return
    }
    set upstream [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    drop_if_unread $upstream
  } else {
    odb::dbNet_destroy $net
  }
}

proc free_output {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  drop_if_unread $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set buffer_master [$db findMaster $scan_out_buffer]
set report [open $layout_dir/scan_chains.rpt w]
puts $report "# scan chains of $layout_name, written by flow/scan_stitch.tcl"
puts $report "# chain  domain    flops  first  last"
set index 0
foreach entry $chains {
  lassign $entry clock chain
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan ports of chain $index are missing"
  }
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $in_net
  }
  set previous $in_net
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }
  free_output $scan_out
  set out_net [$block findNet "scan_out\[$index\]"]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
  }
  $scan_out connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[[lindex $chain end] getLocation]
  $buffer setPlacementStatus PLACED
  puts $report [format "%5d  %-8s  %5d  %s  %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
set index 0
foreach entry $chains {
  lassign $entry clock chain
  puts $report "\nchain $index $clock"
  incr index
  foreach flop $chain {
    puts $report "  [$flop getName]"
  }
}
close $report
puts "scan: [llength $chains] chains stitched, report in $layout_dir/scan_chains.rpt"
