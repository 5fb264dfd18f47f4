# Clock trees of both clocks, built on the cells as they stand

# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off their clock gates for
# the build and put back after, so that those gates are balanced as leaves of
# the register tree.
set macro_clocks {}
foreach inst [macro_instances] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *clk [[$iterm getMTerm] getName]]} {
      lappend macro_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] macro clock pins taken off for the build"

# Spare flops wait on their clock port's net and stay out of the build too.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    [$inst findITerm CLK] disconnect
  }
}

clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffers -max_slew $clock_slew_aim \
  -max_sink_slew $clock_sink_slew_limit -max_skew $clock_max_skew

foreach {iterm net} $macro_clocks {
  $iterm connect $net
}

# Leaves across a macro
# A leaf whose wires must go round a macro to reach some of its registers
# brings them late, and the ECO stage then delays the rest of the tree to
# match. Where a layout asks for it, the registers that lie across a macro
# from their leaf buffer (the straight line between them crosses the macro)
# are moved to a new buffer of the same kind, driven from the leaf's own
# input and placed at their centre, so that no leaf spans a macro. Groups of
# fewer than split_group_min registers stay and are counted.
if {$split_macro_leaves} {
  set block [ord::get_db_block]
  set macro_boxes [lmap inst [macro_instances] {$inst getBBox}]
  proc crosses_box {ax ay bx by box} {
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set t0 0.0
    set t1 1.0
    foreach {p q} [list [expr {$ax - $bx}] [expr {$ax - $x0}] [expr {$bx - $ax}] [expr {$x1 - $ax}] \
                       [expr {$ay - $by}] [expr {$ay - $y0}] [expr {$by - $ay}] [expr {$y1 - $ay}]] {
      if {$p == 0} {
        if {$q < 0} {
          return 0
        }
        continue
      }
      set t [expr {double($q) / $p}]
      if {$p < 0} {
        set t0 [expr {max($t0, $t)}]
      } else {
        set t1 [expr {min($t1, $t)}]
      }
      if {$t0 > $t1} {
        return 0
      }
    }
    return 1
  }
  set spanning 0
  set split 0
  set left 0
  set split_pairs {}
  set leaf_drivers [lmap inst [$block getInsts] {
    expr {[lsearch -exact $clock_buffers [[$inst getMaster] getName]] >= 0 ? $inst : [continue]}
  }]
  foreach driver $leaf_drivers {
    set output [[$driver findITerm Y] getNet]
    set dx [[$driver getBBox] xCenter]
    set dy [[$driver getBBox] yCenter]
    set groups [dict create]
    foreach iterm [$output getITerms] {
      set sink [$iterm getInst]
      if {![is_scan_flop [[$sink getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set sx [[$sink getBBox] xCenter]
      set sy [[$sink getBBox] yCenter]
      foreach box $macro_boxes {
        if {[crosses_box $dx $dy $sx $sy $box]} {
          dict lappend groups $box $iterm
          break
        }
      }
    }
    if {[dict size $groups] == 0} {
      continue
    }
    incr spanning
    dict for {box pins} $groups {
      if {[llength $pins] < $split_group_min} {
        incr left [llength $pins]
        continue
      }
      set name [$driver getName]_split_$split
      set buffer [odb::dbInst_create $block [$driver getMaster] $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [[$driver findITerm A] getNet]
      [$buffer findITerm Y] connect $net
      set xs {}
      set ys {}
      foreach iterm $pins {
        lappend xs [[[$iterm getInst] getBBox] xCenter]
        lappend ys [[[$iterm getInst] getBBox] yCenter]
        $iterm disconnect
        $iterm connect $net
      }
      $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $buffer setPlacementStatus PLACED
      lappend split_pairs $buffer $driver
      incr split
    }
  }
  detailed_placement
  global_connect

  # Each new buffer takes the size whose registers come nearest, at SS, to
  # the mean arrival of the registers left on its leaf, which the tree
  # builder balanced.
  proc leaf_mean_arrival {driver} {
    set times {}
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/CLK]
      foreach clock {core_clk apb_clk} {
        set time [clock_arrival $clock slow $pin]
        if {$time ne ""} {
          lappend times $time
          break
        }
      }
    }
    if {$times eq {}} {
      return ""
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set db [ord::get_db]
  foreach {buffer driver} $split_pairs {
    estimate_parasitics -placement
    set target [leaf_mean_arrival $driver]
    set best ""
    foreach master_name $clock_buffers {
      $buffer swapMaster [$db findMaster $master_name]
      estimate_parasitics -placement
      set time [leaf_mean_arrival $buffer]
      if {$target ne "" && $time ne "" && ($best eq "" || abs($time - $target) < [lindex $best 0])} {
        set best [list [expr {abs($time - $target)}] $master_name $time]
      }
    }
    if {$best eq ""} {
      error "cts: no arrival at the registers of [$buffer getName] or of its leaf"
    }
    $buffer swapMaster [$db findMaster [lindex $best 1]]
    puts [format "cts: %s is a %s, its registers at %.1f ps against %.1f ps on its leaf" \
      [$buffer getName] [lindex $best 1] [lindex $best 2] $target]
  }
  detailed_placement
  puts "cts: $spanning leaves spanned a macro, $split groups moved to buffers of their own, $left registers left on their leaf"
}

# Spare flops join the nearest leaf net of their domain's tree. Most leaves
# sit behind a clock gate, and the few free-running ones lie too far from
# most spares (up to 600 ps of insertion on long wires), so a change that
# uses a spare flop behind a gate takes that gate's enable or moves its clock
# pin to a free-running leaf in metal.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $clock_buffers [[$inst getMaster] getName]] < 0} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set drives_register 0
  foreach iterm [$output getITerms] {
    if {[is_scan_flop [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set drives_register 1
    }
  }
  if {!$drives_register} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  set port ""
  while {$port eq ""} {
    if {[llength [$net getBTerms]] > 0} {
      set port [[lindex [$net getBTerms] 0] getName]
      break
    }
    set upper ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set upper [$iterm getInst]
      }
    }
    if {$upper eq ""} {
      break
    }
    set input [$upper findITerm A]
    if {$input eq "NULL"} {
      set input [$upper findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {$port ne ""} {
    set box [$inst getBBox]
    lappend leaves [list $port [$box xMin] [$box yMin] $output]
  }
}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_flop_(\w+)$} [$inst getName] -> port]} {
    continue
  }
  set box [$inst getBBox]
  set best ""
  foreach leaf $leaves {
    lassign $leaf leaf_port x y net
    if {$leaf_port ne $port} {
      continue
    }
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    error "cts: no ungated leaf of $port for [$inst getName]"
  }
  [$inst findITerm CLK] connect [lindex $best 1]
}

# Scan links join flops of one leaf where they can, so that hold sees the
# common clock path and not the derate of two branches.
source $flow_dir/scan_order.tcl

# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each macro's clock gate was built as a leaf of the register tree, so the
# macro pin came a gate delay and a wire after the registers, about 75 ps at
# the slow corner (run 017). Each gate becomes a stronger cell, and a buffer
# that the tree builder put in front of macro gates alone is taken out, its
# gates joined to the net before it, while the macro pins stay later than
# half its delay after the registers' mean arrival and that net feeds macro
# gates alone. No register's branch changes. Gates joined to nets shared with
# register branches raised the register skew from 20 to 33 and 44 ps.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set macro_gates {}
foreach {iterm net} $macro_clocks {
  set gate [[net_driver $net] getInst]
  dict set macro_gates [$gate getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

set db [ord::get_db]
dict for {name pin} $macro_gates {
  [[ord::get_db_block] findInst $name] swapMaster [$db findMaster $macro_gate_cell]
}
estimate_parasitics -placement
set register_mean [mean_register_arrival [get_clocks core_clk] slow]

set removed 1
set hoisted {}
while {$removed} {
  set removed 0
  set buffers {}
  dict for {name pin} $macro_gates {
    set driver [net_driver [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]]
    if {$driver ne "" && [lsearch -exact $clock_buffers [[[$driver getInst] getMaster] getName]] >= 0} {
      dict lappend buffers [[$driver getInst] getName] $name
    }
  }
  set pure {}
  dict for {buffer_name gates} $buffers {
    set output [[[[ord::get_db_block] findInst $buffer_name] findITerm Y] getNet]
    if {[llength [$output getITerms]] == [llength $gates] + 1 && [llength [$output getBTerms]] == 0} {
      dict set pure $buffer_name $gates
    }
  }
  dict for {buffer_name gates} $pure {
    set buffer [[ord::get_db_block] findInst $buffer_name]
    set output [[$buffer findITerm Y] getNet]
    set offsets {}
    foreach gate $gates {
      lappend offsets [expr {[clock_arrival core_clk slow [get_pins [dict get $macro_gates $gate]]] - $register_mean}]
    }
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    set stage [expr {[clock_arrival core_clk slow [get_pins $buffer_name/Y]]
      - [clock_arrival core_clk slow [get_pins $buffer_name/A]]}]
    if {$offset < $stage / 2.0} {
      continue
    }

    # The net before it must feed macro gates and their buffers alone, since
    # the gates' pins and wires would slow any register branch beside them.
    set input [[$buffer findITerm A] getNet]
    set shared 0
    foreach iterm [$input getITerms] {
      set load [$iterm getInst]
      if {[$iterm isOutputSignal] || $load eq $buffer || [dict exists $macro_gates [$load getName]]} {
        continue
      }
      if {![dict exists $pure [$load getName]]} {
        set shared 1
      }
    }
    if {$shared} {
      # Where a layout asks for it, the buffer moves up one level instead:
      # it joins the net before the tree buffer that feeds it, beside that
      # buffer, so that its gates gain that buffer's delay while the
      # register branches see only one more buffer input. A clock gate is
      # never passed.
      set upper [net_driver $input]
      if {!$hoist_macro_gate_buffers || $upper eq ""
          || [lsearch -exact $clock_buffers [[[$upper getInst] getMaster] getName]] < 0} {
        continue
      }
      set upper [$upper getInst]
      set upper_stage [expr {[clock_arrival core_clk slow [get_pins [$upper getName]/Y]]
        - [clock_arrival core_clk slow [get_pins [$upper getName]/A]]}]
      if {$offset < $upper_stage / 2.0} {
        continue
      }
      set buffer_input [$buffer findITerm A]
      $buffer_input disconnect
      $buffer_input connect [[$upper findITerm A] getNet]
      lappend hoisted $buffer_name
      puts [format "cts: %s drove macro gates alone, %.1f ps after the register mean, and now takes the input of %s" \
        $buffer_name $offset [$upper getName]]
      set removed 1
      continue
    }
    foreach gate $gates {
      set clock_pin [[[ord::get_db_block] findInst $gate] findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    puts [format "cts: %s drove macro gates alone, %.1f ps after the register mean, and is removed" $buffer_name $offset]
    set removed 1
  }
  estimate_parasitics -placement
}
# The tree builder sized each buffer for its own loads, before any buffer
# was hoisted onto its net. Where a layout asks for it, a tree buffer whose
# net took hoisted buffers becomes the root's kind, so that the register
# branches beside them do not come late.
if {$size_hoist_drivers} {
  set sized {}
  foreach name [lsort -unique $hoisted] {
    set buffer [[ord::get_db_block] findInst $name]
    if {$buffer eq "NULL"} {
      continue
    }
    set driver [net_driver [[$buffer findITerm A] getNet]]
    if {$driver eq "" || [lsearch -exact $clock_buffers [[[$driver getInst] getMaster] getName]] < 0} {
      continue
    }
    set upper [$driver getInst]
    if {[[$upper getMaster] getName] ne $clock_buffer && [lsearch -exact $sized [$upper getName]] < 0} {
      puts "cts: [$upper getName] ([[$upper getMaster] getName]) drives hoisted buffers and becomes a $clock_buffer"
      $upper swapMaster [$db findMaster $clock_buffer]
      lappend sized [$upper getName]
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
# Gated branches that come late
# The tree builder balances a gated branch only coarsely, and a gate that it
# hangs a level deeper than the rest brings its registers late. The ECO stage
# can answer that only by delaying every early register of the tree (389
# skew buffers on the first compact layout, behind the crossbar's bank 7 row
# gate at 16 ps after the register mean). Where a layout asks for it, a
# register gate whose registers come more than late_gate_limit after the
# register mean at SS takes the stronger gate cell that brings them nearest
# to the mean.
proc gated_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst getMaster] ne "NULL" && [lsearch -exact $::clock_buffers $master] >= 0} {
      lappend pins {*}[gated_registers [[$inst findITerm Y] getNet]]
    } elseif {[is_scan_flop $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}
proc branch_mean {pins} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival core_clk slow $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {$times eq {}} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
if {$late_gate_limit ne ""} {
  estimate_parasitics -placement
  set register_mean [mean_register_arrival [get_clocks core_clk] slow]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $macro_gates [$inst getName]]} {
      continue
    }
    set pins [gated_registers [[$inst findITerm GCLK] getNet]]
    set mean [branch_mean $pins]
    if {$mean eq "" || $mean - $register_mean <= $late_gate_limit} {
      continue
    }
    set first [[$inst getMaster] getName]
    set best [list [expr {abs($mean - $register_mean)}] $first $mean]
    foreach master_name [lrange $late_gate_cells [expr {[lsearch -exact $late_gate_cells $first] + 1}] end] {
      $inst swapMaster [$db findMaster $master_name]
      estimate_parasitics -placement
      set time [branch_mean $pins]
      if {abs($time - $register_mean) < [lindex $best 0]} {
        set best [list [expr {abs($time - $register_mean)}] $master_name $time]
      }
    }
    $inst swapMaster [$db findMaster [lindex $best 1]]
    puts [format "cts: %s, %.1f ps after the register mean with %d registers, %s %s at %.1f ps" \
      [$inst getName] [expr {$mean - $register_mean}] [llength $pins] \
      [expr {[lindex $best 1] eq $first ? "stays" : "becomes"}] [lindex $best 1] [expr {[lindex $best 2] - $register_mean}]]
  }
  detailed_placement
  estimate_parasitics -placement
}
dict for {name pin} $macro_gates {
  puts [format "cts: %s reaches %s at %.1f ps, register mean %.1f ps" $name $pin \
    [clock_arrival core_clk slow [get_pins $pin]] $register_mean]
}
