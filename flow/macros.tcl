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
set strip [snap_up [expr {$min_row_beside_macro + $macro_halo}] $row_height]

# staging banks, pairs of MY and R0 facing a shared channel, flush with the east core edge
set banks [macro_by_index {bank([0-9]+)}]
if {[llength $banks] != 8} {
  error "expected 8 staging banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0 1] getMaster]
set bank_w [snap_up [microns [$bank_master getWidth]] $site_width]
set bank_h [microns [$bank_master getHeight]]
set bank_row_w [expr {8 * $bank_w + 4 * $channel}]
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
    set x [expr {$x + $bank_w}]
  }
  $inst setPlacementStatus FIRM
}
set bank_row_y_center [expr {$bank_y + $bank_h / 2.0}]

# partition vectors, flush with the north core edge, centred on the core
set vectors [macro_by_index {pv([0-9]+)}]
if {[llength $vectors] != 2} {
  error "expected 2 partition vector macros, found [llength $vectors]"
}
set pv_master [[lindex $vectors 0 1] getMaster]
set pv_w [snap_up [microns [$pv_master getWidth]] $site_width]
set pv_h [microns [$pv_master getHeight]]
set pv_pair_w [expr {2 * $pv_w + $channel}]
set x [expr {$core_x0 + [snap_up [expr {($core_x1 - $core_x0 - $pv_pair_w) / 2.0}] $site_width]}]
set pv_y [expr {$core_y0 + floor(($core_y1 - $core_y0 - $pv_h) / $row_height + 1e-6) * $row_height}]
lassign [lindex $vectors 0] index inst
place_macro -macro_name [$inst getName] -location [list $x $pv_y] -orientation MY -exact
$inst setPlacementStatus FIRM
set x [expr {$x + $pv_w + $channel}]
lassign [lindex $vectors 1] index inst
place_macro -macro_name [$inst getName] -location [list $x $pv_y] -orientation R0 -exact
$inst setPlacementStatus FIRM

puts "macros: bank row x [format %.2f $bank_row_x0] to [format %.2f $core_x1], y [format %.2f $bank_y],\
  channel [format %.2f $channel] um, PV gap to banks [format %.2f [expr {$pv_y - $bank_y - $bank_h}]] um"
