# Liberty timing model of the finished block at one corner (VIEW_CORNER)

source [file join [file dirname [info script]] settings.tcl]

# One corner a session: with both loaded, the fast model would take the slow
# clock-to-output and hide hold misses at the top.
set corner [env_or VIEW_CORNER slow]
switch $corner {
  slow { set libs $slow_libs }
  fast { set libs $fast_libs }
  default { error "views: VIEW_CORNER is slow or fast, not $corner" }
}
set view_dir [env_or VIEW_DIR [file dirname $layout_dir]/views/$top_module]
file mkdir $view_dir

read_lef $tech_lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach lib $libs {
  read_liberty $lib
}
set final [file rootname [stage_file input]]
read_db $final.odb

# The model would count the ports' driving cell into every arc, so it is
# written from a run-time copy of the constraints without set_driving_cell.
set sdc_dir $view_dir/sdc_$corner
file mkdir $sdc_dir
set quoted {}
set drivers {}
foreach file [lsort [glob [file dirname $sdc_file]/*.sdc]] {
  set in [open $file]
  set out [open $sdc_dir/[file tail $file] w]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      lappend drivers $line
      continue
    }
    # A comment can't hold */, which the library patterns contain.
    if {[regexp {^\s*(set_timing_derate|set_clock_uncertainty)\M} $line]} {
      lappend quoted [string map [list */ {*\/}] [string trim $line]]
    }
    puts $out $line
  }
  close $in
  close $out
}
set ::clock_tree_built 1
read_sdc $sdc_dir/[file tail $sdc_file]
set_propagated_clock [all_clocks]
read_spef $final.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set raw $view_dir/${top_module}_$corner.raw.lib
write_timing_model -library_name ${top_module}_$corner $raw

# Port budgets count from the mean clock arrival at the registers, which the
# model does not hold, so it goes into the header for the top and the check.
# Sign-off measures it with the ports' driving cell on the clock port, so the
# driver goes back on once the model is written. The arrival at the clock
# port's loads is that driver's own delay, which the arcs leave out.
foreach line $drivers {
  uplevel #0 $line
}
set driver_cells [lsort -unique [lmap line $drivers {
  expr {[regexp -- {-lib_cell\s+(\S+)} $line -> cell] ? $cell : "unnamed"}
}]]
set driver [expr {[llength $driver_cells] ? [join $driver_cells ,] : "none"}]
set clock_lines {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set port [lindex [get_property [get_clocks $clock] sources] 0]
  set times {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  if {![llength $times]} {
    error "views: no arrival of $clock at the loads of [get_full_name $port]"
  }
  lappend clock_lines [format "clock %s port %s period %.1f driver %s pin_arrival %.1f mean_arrival %.1f" \
    $clock [get_full_name $port] [get_property [get_clocks $clock] period] $driver \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [mean_clock_arrival $clock]]
}

# Header and body. Comment lines of the writer are replaced by the header.
set in [open $raw]
set text [read $in]
close $in
set start [string first "library (" $text]
if {$start < 0} {
  error "views: no library group in $raw"
}
set body [string range $text $start end]
regsub -all -line {^[ \t]*/\*[^\n]*\*/[ \t]*\n} $body {} body
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $body -> voltage] ||
    ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $body -> temperature]} {
  error "views: no nominal voltage or temperature in $raw"
}

# The writer derates the setup and hold arcs but not the clock-to-output and
# clock tree arcs. Those are scaled here by the global derates, late on the
# maximum values and early on the minimum ones (the groups with sdf_cond and
# min_clock_tree_path), so that every arc follows one convention. An output
# launched from a macro, whose own delay takes a larger derate, stops it.
foreach port [get_ports -filter "direction == output" *] {
  foreach end [find_timing_paths -to $port -path_delay min_max] {
    set launch [get_property [[[lindex [$end points] 0] pin] instance] ref_name]
    if {$launch in $macro_masters} {
      error "views: [get_full_name $port] is launched from a $launch, whose derate the scaling lacks"
    }
  }
}
foreach line $quoted {
  if {[regexp {^set_timing_derate\s+-(early|late)\s+([0-9.]+)$} $line -> side value]} {
    set derate($side) $value
  }
}
if {![info exists derate(early)] || ![info exists derate(late)]} {
  error "views: the constraints set no global early and late derate"
}

proc scaled_values {line factor} {
  set out ""
  set rest $line
  while {[regexp -indices {"([^"]*)"} $rest whole inner]} {
    append out [string range $rest 0 [lindex $whole 0]]
    set numbers {}
    foreach number [split [string range $rest {*}$inner] ,] {
      set value [format %.2f [expr {[string trim $number] * $factor}]]
      lappend numbers [regsub {\.?0+$} $value {}]
    }
    append out [join $numbers ,] {"}
    set rest [string range $rest [expr {[lindex $whole 1] + 1}] end]
  }
  return $out$rest
}

proc derate_delay_arcs {body late early} {
  set lines {}
  set group {}
  set depth 0
  foreach line [split $body \n] {
    if {![llength $group] && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    if {![llength $group]} {
      lappend lines $line
      continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} {
      continue
    }
    set text [join $group \n]
    set group {}
    if {![regexp {timing_type\s*:\s*(\w+)} $text -> kind]} {
      set kind combinational
    }
    if {$kind in {rising_edge falling_edge combinational max_clock_tree_path}} {
      set factor [expr {[regexp {sdf_cond\s*:} $text] ? $early : $late}]
    } elseif {$kind eq "min_clock_tree_path"} {
      set factor $early
    } else {
      lappend lines $text
      continue
    }
    set table ""
    set in_values 0
    set scaled {}
    foreach item [split $text \n] {
      if {[regexp {^\s*(cell_rise|cell_fall)\s*\(} $item -> table]} {
      } elseif {$table ne "" && [regexp {^\s*\}} $item]} {
        set table ""
      }
      if {$table ne "" && [regexp {^\s*values\s*\(} $item]} {
        set in_values 1
      }
      if {$in_values} {
        set item [scaled_values $item $factor]
        if {[regexp {\)\s*;} $item]} {
          set in_values 0
        }
      }
      lappend scaled $item
    }
    lappend lines [join $scaled \n]
  }
  if {[llength $group]} {
    error "views: the model ends inside a timing group"
  }
  return [join $lines \n]
}
set body [derate_delay_arcs $body $derate(late) $derate(early)]

set header [list \
  "Timing model of $top_module at the $corner corner ($voltage V, $temperature C)," \
  "written by flow/views.tcl (make views) from the final database and its SPEF." \
  "Constraints: [file tail $sdc_file] without set_driving_cell, clocks propagated." \
  "Derates and uncertainty of the constraints:" ]
foreach line $quoted {
  lappend header "  $line"
}
lappend header \
  "Every arc includes the global and macro derates and leaves out the uncertainty:" \
  "late derates in the maximum values, early ones in the minimum values, which" \
  "are the groups with sdf_cond and min_clock_tree_path." \
  "Port budgets count from the mean clock arrival at the registers, measured as" \
  "sign-off does, with the driving cell of the constraints on the clock port." \
  "pin_arrival is the arrival at the clock port's loads through that driver," \
  "which the arcs leave out (ps):"
foreach line $clock_lines {
  lappend header "  $line"
}
set out [open $view_dir/${top_module}_$corner.lib w]
puts $out "/*"
foreach line $header {
  puts $out "  $line"
}
puts $out "*/"
puts -nonewline $out $body
close $out
file delete $raw
