# Synthesis of an ECO's patch logic onto the kinds of the spare cells
# gatesyn tools/eco_map.tcl OUT_NETLIST PATCH_VERILOG CELL...

lassign $argv out_netlist patch
set kinds [lrange $argv 2 end]

set_thread_count 1

# LVT libraries of the slow corner: the spare cells are LVT
foreach library $::env(LIBERTY) {
  if {[string match *_LVT_* [file tail $library]]} {
    read_liberty $library
  }
}

# every cell but the spare kinds is barred
set barred {}
foreach cell [get_lib_cells */*] {
  set name [get_name $cell]
  if {[lsearch -exact $kinds $name] < 0} {
    lappend barred $name
  }
}
set_dont_use $barred
set_port_buffer -none

read_rtl -top eco_patch $patch
synthesize -goal area
report_cell_usage
write_netlist -flat $out_netlist
