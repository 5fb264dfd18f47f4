# Synthesis of biskra_cpe at the slow corner
# gatesyn tools/synth.tcl OUT_DIR SDC SOURCE...

lassign $argv out_dir sdc
set sources [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count 4

# Libraries
# LIBERTY lists the slow corner's LVT libraries first, so they set the units
# and give every flop, then SLVT's combinational ones, then the macros.
foreach library $::env(LIBERTY) {
  read_liberty $library
}

# Barred cells
# Flops map to DFFHQN, which the layout swaps for SDFH after the floorplan.
# DFFHQx4 and the falling-edge flops have no such twin. DFFASRHQNx1 stays for
# the reset synchronizers, which are off the chains. The weak xp and x1p
# sizes are barred as in the platform, so that repair in the layout can size
# every cell that synthesis places.
set_dont_use {
  DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L DFFLQN*_ASAP7_75t_L
  DHLx*_ASAP7_75t_L DLLx*_ASAP7_75t_L SDF*_ASAP7_75t_L
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# Registers as written
# The RTL check pairs registers by name and polarity, so nothing is merged,
# dropped for being constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units named in SYNTH_KEEP stay modules with the ports of the text, built in
# place with the timing of the whole design.
if {[info exists ::env(SYNTH_KEEP)] && [string trim $::env(SYNTH_KEEP)] ne ""} {
  set_keep_hierarchy -in_place {*}$::env(SYNTH_KEEP)
}

set_reset_inputs {rst_n presetn}

read_rtl -top biskra_cpe {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# The clock gates are instantiated, and one whose enable is tied high would
# otherwise be taken out.
set_dont_touch [get_cells -hierarchical *u_icg]

# Synthesis alone adds 5% of late derate to the paths between registers, so
# that the netlist leaves the layout some 45 ps for what placement and the
# tree take beyond the estimate.
set_layout_estimate -figures {derate 0.05}

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.txt
report_cell_usage > $out_dir/cells.txt
write_register_record $out_dir/registers.txt
write_netlist -flat -paths $out_dir/biskra_cpe.v
