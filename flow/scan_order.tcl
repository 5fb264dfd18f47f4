# Scan chains reordered by clock leaf once the tree is built

set block [ord::get_db_block]
set domain_of_port {clk core_clk pclk apb_clk}

proc scan_path_cell {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Scan inputs reached from a net through buffers and inverters, and the cells passed
proc scan_reach {net} {
  set inputs {}
  set cells {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    if {[dict size $seen] > 20000} {
      error "scan order: no end to the buffers behind net [$net getName]"
    }
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [is_scan_flop [[$inst getMaster] getName]]} {
        lappend inputs $iterm
      } elseif {$pin eq "A" && [scan_path_cell $inst]} {
        lappend cells $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $inputs $cells]
}

proc net_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# clock port behind a leaf, through tree buffers and clock gates
proc leaf_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_source $net]
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  return ""
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

if {[info commands output_net] eq ""} {
  proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
      $iterm connect $net
    }
    return $net
  }
}

# placement's chains, traced from the ports
set scan_flop_count [llength [lmap inst [$block getInsts] {
  expr {[is_scan_flop [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] ? $inst : [continue]}
}]]
set placed_chains {}
set input_nets {}
set chain_of [dict create]
for {set index 0} {$index < $scan_chains} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while 1 {
    lassign [scan_reach $net] inputs cells
    if {[llength $inputs] > 1} {
      error "scan order: net [$net getName] feeds [llength $inputs] scan inputs"
    }
    if {[llength $inputs] == 0} {
      break
    }
    set flop [[lindex $inputs 0] getInst]
    if {[dict exists $chain_of $flop]} {
      error "scan order: chain $index meets [$flop getName] a second time"
    }
    if {$flops eq ""} {
      lappend input_nets [[lindex $inputs 0] getNet]
    }
    dict set chain_of $flop $index
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  # The setup repair can replace a scan_out buffer by a port buffer of its
  # own, so the chain must reach the port, whatever the buffer is called.
  set reaches_port 0
  foreach cell $cells {
    foreach bterm [[[$cell findITerm Y] getNet] getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        set reaches_port 1
      }
    }
  }
  if {!$reaches_port} {
    error "scan order: chain $index stops after [llength $flops] flops, short of scan_out\[$index\]"
  }
  lappend placed_chains $flops
}
if {[dict size $chain_of] != $scan_flop_count} {
  error "scan order: [expr {$scan_flop_count - [dict size $chain_of]}] scan flops are on no chain"
}

# leaves and their domains
set leaf_of [dict create]
set leaf_domain [dict create]
set centre [dict create]
dict for {flop index} $chain_of {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan order: [$flop getName] has no clock"
  }
  set leaf [$net getName]
  if {![dict exists $leaf_domain $leaf]} {
    set port [leaf_port $net]
    if {![dict exists $domain_of_port $port]} {
      error "scan order: leaf $leaf is clocked from '$port', not from clk or pclk"
    }
    dict set leaf_domain $leaf [dict get $domain_of_port $port]
  }
  dict set leaf_of $flop $leaf
  set box [$flop getBBox]
  dict set centre $flop [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The end flops stay where the stitching put them, beside their scan_out pins.
set chain_domain {}
foreach flops $placed_chains {
  set domains [lsort -unique [lmap flop $flops {dict get $leaf_domain [dict get $leaf_of $flop]}]]
  if {[llength $domains] != 1} {
    error "scan order: chain [llength $chain_domain] mixes $domains"
  }
  set end [lindex $flops end]
  set data [[$end findITerm D] getNet]
  set feeder [expr {$data eq "NULL" ? "" : [net_source $data]}]
  if {[regexp {meta} [$end getName]] || ([dict exists $leaf_of $feeder]
      && [dict get $leaf_domain [dict get $leaf_of $feeder]] ne $domains)} {
    error "scan order: chain [llength $chain_domain] ends on first synchronizer stage [$end getName]"
  }
  lappend chain_domain $domains
}

# Leaves in the serpentine of the stitching, by centroid: each chain takes a
# vertical stripe of leaves, down its west half and up its east half.
set core_top [[$block getCoreArea] yMax]
set new_chains [lrepeat $scan_chains {}]
foreach clock {apb_clk core_clk} {
  set indices [lsearch -all -exact $chain_domain $clock]
  if {$indices eq ""} {
    continue
  }
  set members [dict create]
  set bounds {}
  set total 0
  foreach index $indices {
    set body [lrange [lindex $placed_chains $index] 0 end-1]
    foreach flop $body {
      dict lappend members [dict get $leaf_of $flop] $flop
    }
    incr total [llength $body]
    lappend bounds $total
  }
  set by_x {}
  dict for {leaf flops} $members {
    set x [tcl::mathop::+ {*}[lmap flop $flops {lindex [dict get $centre $flop] 0}]]
    set y [tcl::mathop::+ {*}[lmap flop $flops {lindex [dict get $centre $flop] 1}]]
    set count [llength $flops]
    lappend by_x [list $leaf [expr {double($x) / $count}] [expr {double($y) / $count}] $count]
  }
  set stripes [lrepeat [llength $indices] {}]
  set filled 0
  foreach entry [lsort -real -index 1 $by_x] {
    set middle [expr {$filled + [lindex $entry 3] / 2.0}]
    for {set stripe 0} {$stripe < [llength $bounds] - 1 && $middle >= [lindex $bounds $stripe]} {incr stripe} {}
    lset stripes $stripe end+1 $entry
    incr filled [lindex $entry 3]
  }
  set leaf_order {}
  foreach stripe $stripes {
    set size [tcl::mathop::+ 0 {*}[lmap entry $stripe {lindex $entry 3}]]
    set west {}
    set east {}
    set filled 0
    foreach entry $stripe {
      if {$filled + [lindex $entry 3] / 2.0 < $size / 2.0} {
        lappend west $entry
      } else {
        lappend east $entry
      }
      incr filled [lindex $entry 3]
    }
    lappend leaf_order {*}[lsort -real -decreasing -index 2 $west] {*}[lsort -real -index 2 $east]
  }

  # nearest neighbour within each leaf, from the end of the one before
  set sequence {}
  set here ""
  foreach entry $leaf_order {
    lassign $entry leaf x
    if {$here eq ""} {
      set here [list [expr {round($x)}] $core_top]
    }
    set pending [dict get $members $leaf]
    while {[llength $pending] > 0} {
      set flop [lindex [lsort -integer -index 0 [lmap flop $pending {
        list [distance $here [dict get $centre $flop]] $flop
      }]] 0 1]
      set pending [lsearch -all -inline -not -exact $pending $flop]
      lappend sequence $flop
      set here [dict get $centre $flop]
    }
  }

  # chains cut from the sequence at the placement's lengths
  set first 0
  foreach index $indices last $bounds {
    lset new_chains $index [concat [lrange $sequence $first [expr {$last - 1}]] [list [lindex $placed_chains $index end]]]
    set first $last
  }
}

proc link_figures {chains} {
  global centre leaf_of
  set length 0
  set within 0
  set links 0
  foreach flops $chains {
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
      incr length [distance [dict get $centre $from] [dict get $centre $to]]
      incr within [expr {[dict get $leaf_of $from] eq [dict get $leaf_of $to]}]
      incr links
    }
  }
  return [list [microns $length] $within $links]
}
lassign [link_figures $placed_chains] placed_length placed_within links
lassign [link_figures $new_chains] ordered_length ordered_within links
puts "scan order: placement's chains have $placed_within of $links links within one leaf"
puts [format "scan order: links %.1f um long at placement, %.1f um now, %.2f times" \
  $placed_length $ordered_length [expr {$ordered_length / $placed_length}]]
if {$ordered_length > 1.5 * $placed_length} {
  puts "scan order: WARNING the links are more than 1.5 times as long as the placement's"
}
puts "scan order: $ordered_within of $links links within one leaf"

# new links
set old_nets [dict create]
foreach flop [dict keys $chain_of] {
  set iterm [$flop findITerm SI]
  dict set old_nets [[$iterm getNet] getName] 1
  $iterm disconnect
}
foreach flops $new_chains net $input_nets {
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }
}

# The placement's repair buffered some links on their own. A buffer or
# inverter left without loads goes with its net, then the cell before it.
proc drop_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 0
    }
  }
  set driver [net_source $net]
  if {$driver ne "" && [scan_path_cell $driver] && ![$driver isDoNotTouch]} {
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    return [expr {1 + [drop_unloaded $upstream]}]
  }
  if {$driver eq "" || [is_scan_flop [[$driver getMaster] getName]]} {
    odb::dbNet_destroy $net
  }
  return 0
}
set removed 0
foreach name [dict keys $old_nets] {
  incr removed [drop_unloaded [$block findNet $name]]
}
puts "scan order: $removed buffers and inverters of the old links removed"

# report, as the stitching writes it
set report [open $layout_dir/scan_chains.rpt w]
puts $report "# scan chains of $layout_name, written by flow/scan_order.tcl"
puts $report "# scan order: $ordered_within of $links links within one leaf"
puts $report "# chain  domain    flops  first  last"
for {set index 0} {$index < $scan_chains} {incr index} {
  set flops [lindex $new_chains $index]
  puts $report [format "%5d  %-8s  %5d  %s  %s" $index [lindex $chain_domain $index] [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
for {set index 0} {$index < $scan_chains} {incr index} {
  puts $report "\nchain $index [lindex $chain_domain $index]"
  foreach flop [lindex $new_chains $index] {
    puts $report "  [$flop getName]"
  }
}
close $report
puts "scan order: [llength $new_chains] chains restitched, report in $layout_dir/scan_chains.rpt"
