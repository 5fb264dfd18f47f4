# Finishing: fillers, final database and DEF, GDS, netlist, parasitics, spare cell list

source [file join [file dirname [info script]] settings.tcl]

read_kit_corners
read_db [stage_file input]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

filler_placement $filler_cells
check_placement
global_connect
save_stage output

set final [file rootname [stage_file output]]
set reports $layout_dir/reports
file mkdir $reports

# GDS, merged in KLayout. The kit ships no layout for the fake macros, so they
# stay empty cells there and are black boxes to the decks.
set lefs [list $tech_lef]
foreach vt $vt_tags {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lefs $platform_dir/lef/$macro.lef
}
set merge [list [env_or PYTHON_EXE python3] $project_dir/scripts/merge_gds.py \
  --def $final.def --tech $klayout_tech --out $final.gds --allow-empty [join $macro_masters |]]
foreach lef $lefs {
  lappend merge --lef $lef
}
foreach gds $cell_gds {
  lappend merge --gds $gds
}
puts [exec {*}$merge 2>@1]

# netlist without the physical cells
write_verilog -remove_cells [concat $filler_cells $tap_master_pattern] $final.v

# The router's patches are in the DEF above, which extraction would drop.
# Timing below reads the SPEF back, since extraction alone leaves the timer
# on its estimates.
extract_parasitics -ext_model_file $rcx_rules
write_spef $final.spef
read_spef $final.spef

# spare cells with their places, for metal-only changes
set spares [open $layout_dir/spare_cells.csv w]
puts $spares "# spare cells of $layout_name, written by flow/finish.tcl from the finished database"
puts $spares "instance,cell,x_um,y_um,orientation,clock"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  # clock port of a spare flop, traced up its tree
  set clock ""
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    set net [$clock_pin getNet]
    for {set level 0} {$level < 20 && $clock eq ""} {incr level} {
      if {[llength [$net getBTerms]] > 0} {
        set clock [[lindex [$net getBTerms] 0] getName]
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        set input [$driver findITerm CLK]
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  puts $spares [format "%s,%s,%.3f,%.3f,%s,%s" [$inst getName] [[$inst getMaster] getName] \
    [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient] $clock]
}
close $spares

# reports
report_design_area
foreach corner {slow fast} {
  puts "finish: corner $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_trees
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/finish_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/finish_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/finish_drv.rpt
