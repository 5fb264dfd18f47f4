# Spare cells for metal-only changes, placed after global placement

# One group: a tie cell that holds every input low, logic of each common
# kind, and one scan flop on its domain's clock
set spare_kinds {
  inv  INVx2_ASAP7_75t_L   2
  buf  BUFx2_ASAP7_75t_L   2
  nand NAND2x1_ASAP7_75t_L 2
  nor  NOR2x1_ASAP7_75t_L  2
  aoi  AOI22x1_ASAP7_75t_L 1
  oai  OAI22x1_ASAP7_75t_L 1
  ao21 AOI21x1_ASAP7_75t_L 1
  oa21 OAI21x1_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_flop SDFHx1_ASAP7_75t_L

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# Group sites: an even grid over the core, a second row of groups along the
# south strip, where the wide buses land, and one group on each side of every
# staging bank
set sites {}
set columns 12
set rows 5
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    lappend sites [expr {$core_x0 + ($i + 0.5) * ($core_x1 - $core_x0) / $columns}] \
      [expr {$core_y0 + ($j + 0.5) * ($core_y1 - $core_y0) / $rows}]
  }
}

set bank_bottom $core_y1
foreach inst [macro_instances] {
  if {[string match u_bank* [$inst getName]]} {
    set box [$inst getBBox]
    set bank_bottom [expr {min($bank_bottom, [microns [$box yMin]])}]
    set middle [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
    lappend sites [expr {[microns [$box xMin]] - 2.0}] $middle
    lappend sites [expr {[microns [$box xMax]] + 2.0}] $middle
  }
}
set strip_columns 24
for {set i 0} {$i < $strip_columns} {incr i} {
  lappend sites [expr {$core_x0 + ($i + 0.5) * ($core_x1 - $core_x0) / $strip_columns}] \
    [expr {$core_y0 + 0.25 * ($bank_bottom - $core_y0)}]
}

# The four groups nearest the middle of the APB registers take their spare
# flop on pclk, the rest on clk.
set apb_x 0.0
set apb_y 0.0
set apb_count 0
foreach inst [$block getInsts] {
  if {[string match u_apb.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set box [$inst getBBox]
    set apb_x [expr {$apb_x + [microns [$box xMin]]}]
    set apb_y [expr {$apb_y + [microns [$box yMin]]}]
    incr apb_count
  }
}
set apb_x [expr {$apb_x / $apb_count}]
set apb_y [expr {$apb_y / $apb_count}]
set ranked {}
set index 0
foreach {x y} $sites {
  lappend ranked [list [expr {abs($x - $apb_x) + abs($y - $apb_y)}] $index]
  incr index
}
set apb_groups {}
foreach entry [lrange [lsort -real -index 0 $ranked] 0 3] {
  lappend apb_groups [lindex $entry 1]
}

# Cells of a group stand in one row, left to right from the site; detailed
# placement makes them legal. Everything but the flop is dont_touch, so that
# no repair sizes or removes it. The flop stays free, because the tree
# builder stops at a dont_touch sink.
proc place_spare {inst x y} {
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

set group 0
set spare_area 0.0
foreach {x y} $sites {
  set prefix [format spare_%03d $group]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]

  foreach {kind master_name count} $spare_kinds {
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_${kind}_$k]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
  }

  # The flop's name ends in its clock port. The placement stage hangs it on
  # the port's net at its end, and the tree stage takes it off for the build
  # and then joins it to the nearest leaf (flow/cts.tcl), because the tree
  # builder would spend levels and skew on a hundred lone sinks.
  if {[lsearch -exact $apb_groups $group] >= 0} {
    set clock_port pclk
  } else {
    set clock_port clk
  }
  set flop [odb::dbInst_create $block [$db findMaster $spare_flop] ${prefix}_flop_$clock_port]
  foreach pin {D SI SE} {
    [$flop findITerm $pin] connect $tie_net
  }
  lappend cells $flop

  set cursor $x
  foreach inst $cells {
    place_spare $inst $cursor $y
    set master [$inst getMaster]
    set cursor [expr {$cursor + [microns [$master getWidth]]}]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {$inst ne $flop} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  incr group
}
puts [format "spares: %d groups, %.1f um2" $group $spare_area]
