# Pin placement: data ports on the south edge in bit order, control ports on the north edge

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set core_x0 [microns [[$block getCoreArea] xMin]]

proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $port -> base bit] && $base eq $name} {
      lappend bits [list $bit $port]
    }
  }
  if {$bits eq {}} {
    error "port $name not found"
  }
  return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

proc port_list {names} {
  set ports {}
  foreach name $names {
    lappend ports {*}[port_bits $name]
  }
  return $ports
}

# tracks of a vertical layer, and the M5 columns that the straps take
proc track_grid {layer} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set origin [lindex [$grid getGridPatternX 0] 0]
  set step [lindex [$grid getGridPatternX 0] 2]
  return [list [microns $origin] [microns $step]]
}

set m5_blocked {}
set clearance 0.12
set period $m5_pitch
set first [expr {$core_x0 + $m5_offset}]
for {set x $first} {$x < $die_x1} {set x [expr {$x + $period}]} {
  lappend m5_blocked [list [expr {$x - $clearance}] [expr {$x + 2 * $m5_width + $m5_spacing + $clearance}]]
}

# Nearest track to x that is free of straps and lies east of the pin before it.
proc free_track {layer x after} {
  global m5_blocked
  lassign [track_grid $layer] origin step
  set index [expr {round(($x - $origin) / $step)}]
  for {set offset 0} {$offset < 40} {incr offset} {
    foreach candidate [list [expr {$index + $offset}] [expr {$index - $offset}]] {
      set position [expr {$origin + $candidate * $step}]
      set clear [expr {$position > $after}]
      if {$layer eq "M5"} {
        foreach range $m5_blocked {
          if {$position > [lindex $range 0] && $position < [lindex $range 1]} {
            set clear 0
            break
          }
        }
      }
      if {$clear} {
        return $position
      }
    }
  }
  error "no free $layer track near $x"
}

# Spread a list of ports evenly between two x positions, alternating layers so that
# neighbours on one layer stand two steps apart.
proc spread_pins {ports x_start x_end y layers} {
  set count [llength $ports]
  set step [expr {($x_end - $x_start) / double($count)}]
  set used [dict create]
  set index 0
  set previous -1.0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set x [free_track $layer [expr {$x_start + ($index + 0.5) * $step}] [expr {$previous + 0.05}]]
    set previous $x
    set key "$layer:[format %.3f $x]"
    if {[dict exists $used $key]} {
      error "pin $port would share $layer track at $x"
    }
    dict set used $key 1
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
  return $step
}

set axi_ports [port_list {
  m_axi_arvalid m_axi_arready m_axi_araddr m_axi_arlen m_axi_arsize m_axi_arburst
  m_axi_arid m_axi_arcache m_axi_arprot m_axi_rvalid m_axi_rready m_axi_rdata
  m_axi_rresp m_axi_rlast m_axi_rid
}]
set line_ports [port_list {
  line_valid line_ready line_data line_words line_core line_column line_tag
  credit_valid credit_core credit_column credit_ready
}]
set north_ports [port_list {
  pclk presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb
  apb_prdata apb_pready apb_pslverr apb_irq test_mode scan_en clk rst_n scan_in scan_out
}]

set placed [expr {[llength $axi_ports] + [llength $line_ports] + [llength $north_ports]}]
if {$placed != [llength [$block getBTerms]]} {
  error "pin lists cover $placed of [llength [$block getBTerms]] ports"
}

set middle [expr {($die_x0 + $die_x1) / 2.0}]
set west [expr {$die_x0 + $pin_corner_keepout}]
set east [expr {$die_x1 - $pin_corner_keepout}]
set south_step_axi [spread_pins $axi_ports $west [expr {$middle - 1.0}] $die_y0 $pin_layers_south]
set south_step_line [spread_pins $line_ports [expr {$middle + 1.0}] $east $die_y0 $pin_layers_south]
set north_step [spread_pins $north_ports $west $east $die_y1 $pin_layers_north]
puts "pins: south [llength $axi_ports] AXI at [format %.3f $south_step_axi] um, [llength $line_ports]\
  line and credit at [format %.3f $south_step_line] um; north [llength $north_ports] at [format %.3f $north_step] um"
