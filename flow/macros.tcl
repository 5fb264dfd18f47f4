# Macro placement: bank pairs along the south strip, PV pair north of the partition logic

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Offset in dbu of a macro's signal pins above the track below them, on the
# pin layer's own track grid and along its routing direction. All pins of a
# macro must share one offset.
proc pin_track_offset {inst} {
  set block [ord::get_db_block]
  set offsets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lassign [$grid getGridPatternY 0] origin count step
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set axis y
    } else {
      lassign [$grid getGridPatternX 0] origin count step
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set axis x
    }
    if {$step != [$layer getPitch]} {
      error "[$layer getName] tracks step [microns $step] um, the technology pitch is [microns [$layer getPitch]] um"
    }
    dict set offsets "$axis [expr {($centre - $origin) % $step}] $step" 1
  }
  if {[dict size $offsets] != 1} {
    error "pins of [$inst getName] lie on [dict size $offsets] different track offsets: [dict keys $offsets]"
  }
  return [lindex [dict keys $offsets] 0]
}

# Move a macro by the least amount that puts its pins on track, up or down
# (east or west for a vertical pin layer).
proc snap_pins_to_tracks {inst direction} {
  lassign [pin_track_offset $inst] axis offset step
  if {$offset == 0} {
    return 0
  }
  set shift [expr {$direction > 0 ? $step - $offset : -$offset}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  if {$axis eq "y"} {
    $inst setLocation $x [expr {$y + $shift}]
  } else {
    $inst setLocation [expr {$x + $shift}] $y
  }
  return $shift
}

proc macro_by_index {pattern} {
  set found {}
  foreach inst [macro_instances] {
    if {[regexp $pattern [$inst getName] -> index]} {
      lappend found [list $index $inst]
    }
  }
  return [lsort -integer -index 0 $found]
}

# Channels between facing pin edges keep 14 um of rows after the halo on both sides,
# so that every row piece gets its taps.
set channel [snap_up [expr {$min_row_beside_macro + 2 * $macro_halo}] $site_width]
if {$bank_channel_width ne ""} {
  set channel [snap_up $bank_channel_width $site_width]
}
set strip [snap_up [expr {$min_row_beside_macro + $macro_halo}] $row_height]

# staging banks, pairs of MY and R0 facing a shared channel, flush with the east core edge
set banks [macro_by_index {bank([0-9]+)}]
if {[llength $banks] != 8} {
  error "expected 8 staging banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0 1] getMaster]
set bank_w [snap_up [microns [$bank_master getWidth]] $site_width]
set bank_h [microns [$bank_master getHeight]]

# Backs of neighbouring pairs abut only where the bank width is a whole number
# of sites. Otherwise the rounding leaves a sliver (10 nm for 8.36 um) between
# the obstructions, under the 18 nm spacing of M1 to M3, so a site is added.
set back_gap [expr {abs($bank_w - [microns [$bank_master getWidth]]) < 1e-6 ? 0.0 : $site_width}]
set bank_row_w [expr {8 * $bank_w + 4 * $channel + 3 * $back_gap}]
set x [expr {$core_x1 - $bank_row_w}]
set bank_y [expr {$core_y0 + $strip}]
set bank_row_x0 $x
foreach inst [macro_instances] {
  $inst setPlacementStatus NONE
}
foreach entry $banks {
  lassign $entry index inst
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation MY -exact
    set x [expr {$x + $bank_w + $channel}]
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation R0 -exact
    set x [expr {$x + $bank_w + $back_gap}]
  }
}

# Pins onto the M4 tracks. The banks move up, so that the south strip keeps
# its rows.
foreach entry $banks {
  set bank_shift [snap_pins_to_tracks [lindex $entry 1] 1]
  [lindex $entry 1] setPlacementStatus FIRM
}
set bank_y [expr {$bank_y + [microns $bank_shift]}]
set bank_row_y_center [expr {$bank_y + $bank_h / 2.0}]

# partition vectors, flush with the north core edge
set vectors [macro_by_index {pv([0-9]+)}]
if {[llength $vectors] != 2} {
  error "expected 2 partition vector macros, found [llength $vectors]"
}
set pv_master [[lindex $vectors 0 1] getMaster]
set pv_w [snap_up [microns [$pv_master getWidth]] $site_width]
set pv_h [microns [$pv_master getHeight]]
set pv_channel [snap_up [expr {$min_row_beside_macro + 2 * $macro_halo}] $site_width]
set pv_pair_w [expr {2 * $pv_w + $pv_channel}]
if {$pv_pair_place eq "west_of_banks"} {
  set x [expr {$bank_row_x0 - $pv_pair_w}]
} elseif {$pv_pair_place eq "centre"} {
  set x [expr {$core_x0 + [snap_up [expr {($core_x1 - $core_x0 - $pv_pair_w) / 2.0}] $site_width]}]
} else {
  error "pv_pair_place is $pv_pair_place, not centre or west_of_banks"
}
set pv_y [expr {$core_y0 + floor(($core_y1 - $core_y0 - $pv_h) / $row_height + 1e-6) * $row_height}]
lassign [lindex $vectors 0] index inst
place_macro -macro_name [$inst getName] -location [list $x $pv_y] -orientation MY -exact
set x [expr {$x + $pv_w + $pv_channel}]
lassign [lindex $vectors 1] index inst
place_macro -macro_name [$inst getName] -location [list $x $pv_y] -orientation R0 -exact

# The PV macros move down onto the tracks, to stay inside the core.
foreach entry $vectors {
  set pv_shift [snap_pins_to_tracks [lindex $entry 1] -1]
  [lindex $entry 1] setPlacementStatus FIRM
}
set pv_y [expr {$pv_y + [microns $pv_shift]}]

puts "macros: bank row x [format %.2f $bank_row_x0] to [format %.2f $core_x1], y [format %.3f $bank_y],\
  PV y [format %.3f $pv_y], channel [format %.2f $channel] um, backs [format %.3f [expr {$bank_w + $back_gap - [microns [$bank_master getWidth]]}]] um apart, PV gap to banks [format %.2f [expr {$pv_y - $bank_y - $bank_h}]] um"
