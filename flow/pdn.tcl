# Power grid: rails, M5 to M9 mesh, macro grid, bump sources

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break cut spacing on V6 and the GDS check on V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid: M5 straps across the M4 supply pins of every macro. It takes no halo, so
# that the core straps still reach the rails that end at the row cut beside a macro.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo 0
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Bumps: a checkerboard at the bump pitch, centred on the die in x with as many columns
# as fit, and with one row on the bank row's centre line. Each bump lands on a square of M9; its sources are the points
# where the bump net's M8 straps cross its M9 straps under that square.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set bank_y_center {}
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set box [$inst getBBox]
    set bank_y_center [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
    break
  }
}
set half [expr {$bump_landing / 2.0}]
set x_first {}
foreach phase {0.0 0.5} {
  set x [expr {($die_x0 + $die_x1) / 2.0 - $phase * $bump_pitch}]
  while {$x - $bump_pitch - $half >= $die_x0} {
    set x [expr {$x - $bump_pitch}]
  }
  set columns [expr {int(floor(($die_x1 - $half - $x) / $bump_pitch)) + 1}]
  if {$x_first eq {} || $columns > $most_columns} {
    set x_first $x
    set most_columns $columns
  }
}
set y_first $bank_y_center
while {$y_first - $bump_pitch - $half >= $die_y0} {
  set y_first [expr {$y_first - $bump_pitch}]
}

proc strap_centres {net_name layer_name vertical} {
  set centres {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {$vertical} {
        lappend centres [list [microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
          [microns [$wire yMin]] [microns [$wire yMax]]]
      } else {
        lappend centres [list [microns [expr {([$wire yMin] + [$wire yMax]) / 2}]] \
          [microns [$wire xMin]] [microns [$wire xMax]]]
      }
    }
  }
  return $centres
}

set bumps {}
set sources [dict create VDD {} VSS {}]
set row 0
for {set y $y_first} {$y + $half <= $die_y1} {set y [expr {$y + $bump_pitch}]} {
  set column 0
  for {set x $x_first} {$x + $half <= $die_x1} {set x [expr {$x + $bump_pitch}]} {
    set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    lappend bumps [list $net $x $y]
    foreach m9 [strap_centres $net M9 1] {
      lassign $m9 sx sy0 sy1
      if {abs($sx - $x) > $half} { continue }
      foreach m8 [strap_centres $net M8 0] {
        lassign $m8 sy sx0 sx1
        if {abs($sy - $y) > $half || $sy < $sy0 || $sy > $sy1 || $sx < $sx0 || $sx > $sx1} { continue }
        dict lappend sources $net [list $sx $sy]
      }
    }
    incr column
  }
  incr row
}

set toml [open $layout_dir/power_sources.toml w]
puts $toml "# IR sources of $layout_name, written by flow/pdn.tcl from the power grid"
puts $toml "# bumps at [format %.1f $bump_pitch] um, [format %.1f $bump_landing] um landing squares on M9"
foreach bump $bumps {
  puts $toml [format "#   %s bump at %.3f %.3f" {*}$bump]
}
puts $toml "\[power\]"
foreach net {VDD VSS} {
  set points [lmap point [dict get $sources $net] {format {["M9", %.3f, %.3f]} {*}$point}]
  puts $toml "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  set vsrc [open $layout_dir/bumps_$net.vsrc w]
  foreach point [dict get $sources $net] {
    puts $vsrc [format "%.3f, %.3f, 0.1, %.3f" {*}$point [expr {$net eq "VDD" ? $supply_voltage : 0.0}]]
  }
  close $vsrc
  if {[llength [dict get $sources $net]] == 0} {
    error "no source points found for $net"
  }
}
close $toml
puts "bumps: [llength $bumps], sources VDD [llength [dict get $sources VDD]], VSS [llength [dict get $sources VSS]]"
