# Clock arrivals at every register and macro clock pin of the finished block,
# with the extracted parasitics, at the slow and fast corners

source [file join [file dirname [info script]] settings.tcl]

read_kit_corners
read_db [stage_file input]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef [file rootname [stage_file input]].spef

set report_path [env_or CLOCK_REPORT $layout_dir/reports/clock_arrivals.rpt]
file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report "# Clock arrivals of $top_module in ps, written by flow/clock_report.tcl"
puts $report "# from [stage_file input] and its SPEF: arrival CLOCK CORNER KIND PIN EARLY LATE"

# Macro clock pins come from the database, because the timer's register
# clock pins leave out the register files' wclk.
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[regexp {^[rw]?clk$} $pin_name] && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins [get_pins [$inst getName]/$pin_name]
    }
  }
}

# pins of each clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[lsearch -exact $macro_masters [get_property [$pin instance] ref_name]] < 0} {
      lappend registers $pin
    }
  }
  set macros {}
  foreach pin $macro_clock_pins {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {[regexp "\\($name \\^\\)" $text]} {
      lappend macros $pin
    }
  }

  # Each pin is written with its early and late arrival of the rising edge.
  # A pin that the timer reports no arrival for is written as missing, so
  # that the check fails on it instead of losing it from the counts.
  foreach corner {slow fast} {
    puts $report "clock $name $corner registers [llength $registers] macros [llength $macros]"
    foreach kind {register macro} pins [list $registers $macros] {
      foreach pin $pins {
        set pin_name [get_full_name $pin]
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
          puts $report "arrival $name $corner $kind $pin_name $early $late"
        } else {
          puts $report "missing $name $corner $kind $pin_name"
        }
      }
    }
  }
}

puts $report "end"
close $report
puts "clock_report: wrote $report_path"
