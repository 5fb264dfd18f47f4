# Layout of biskra_cpe_dense, release 4.0: the compact derivative of release 2.1

# die
# 2:1 at 60% start utilization of release 2.1's netlist: 221.40 x 110.70 um
# is 4,100 sites and 410 rows, 24,509 um2. Five columns of bump landings at
# the 50 um pitch need 220 um, so the die keeps release 2.1's ten landings.
set die_size {221.40 110.70}
set die_aspect 2.0
set target_utilization 0.60

# pins
set pin_corner_keepout 4.0

# macros
# The bank row stands flush east as in 2.1. The PV pair moves west of it, so
# that the scatter, crossbar and emitter keep 2.1's free area above the banks.
set pv_pair_place west_of_banks

# Unit regions
#
# Rows as in release 2.1's table: name, fence or guide, instance patterns,
# boxes, given in terms of the core edges (core_x0 to core_y1), the die's
# middle (die_middle), the bank row (bank_x0 to bank_y1) and the PV pair
# (pv_x0 to pv_y1), which the placement stage reads from the floorplan.
#
# Read data enter in the south-west. The R input and AR registers take rows
# along the AXI pins, and under the bank row east of bank 0 the strip up to
# the banks, and the line output stage that strip east of the die's middle.
# (Left open, the strip under the bank row's west end took 665 scatter-window
# cells on the first layout, and the global route overflowed there.) The unpacker takes the rows above the AXI strip
# as far as the bank row and the lower part of the column west of the PV
# pair, and the APB side the upper part, about 50 um, at 55% of its cells'
# area from synthesis. The partition unit settles under the PV pair, the
# scatter between it and the bank row, the crossbar over the banks, and the
# emitter east above them.
set axi_top {[expr {$core_y0 + 30 * 0.27}]}
set unpacker_top {[expr {$core_y0 + 70 * 0.27}]}
set column_east {[expr {$pv_x0 - 0.54}]}
set column_split {[expr {$pv_y0 - 28 * 0.27}]}
set unit_regions [string map [list @axi_top $axi_top @unpacker_top $unpacker_top @column_east $column_east @column_split $column_split] {
  {axi_read    fence {u_axi_read.*}                      {{$core_x0 $core_y0 $die_middle @axi_top} {$first_bank_x1 @axi_top $die_middle [expr {$bank_y0 - 0.54}]}}}
  {line_output fence {u_emitter.u_output.*}              {{$die_middle $core_y0 $core_x1 [expr {$bank_y0 - 0.54}]}}}
  {unpacker    fence {u_unpacker.*}                      {{$core_x0 @axi_top @column_east @column_split} {@column_east @axi_top [expr {$bank_x0 - 0.54}] @unpacker_top}}}
  {front       fence {u_apb.* u_descriptor.* u_descriptor_queue.* u_completion_queue.*} {{$core_x0 @column_split @column_east $core_y1}}}
  {partition   guide {u_partition.*}                     {{[expr {$pv_x0 - 10.0}] @unpacker_top [expr {$bank_x0 + 10.0}] $core_y1}}}
  {scatter     guide {u_scatter.*}                       {{[expr {$pv_x0 + 10.0}] $bank_y0 [expr {$core_x1 - 40.0}] $core_y1}}}
  {crossbar    guide {u_crossbar.*}                      {{$bank_x0 $bank_y0 $core_x1 [expr {$bank_y1 + 24.0}]}}}
  {emitter     guide {u_emitter.*}                       {{[expr {$bank_x0 + 20.0}] $bank_y1 $core_x1 $core_y1}}}
}]

# No cell stands in the strip under bank 0. Its horizontal tracks carry the
# scatter's wires between its cells west of bank 0 and those in the first
# bank channel, and with R input registers there M2 overflowed by one track
# at x = 94 um in the global route after repair.
set placement_keepouts {{$bank_x0 @axi_top $first_bank_x1 [expr {$bank_y0 - 0.54}]}}
set placement_keepouts [string map [list @axi_top $axi_top] $placement_keepouts]

# Planned density
# Each unit's cells as synthesized, grown by what release 2.1's flow added to
# that unit from its floorplan to its finished layout (run 043): repair, hold,
# tree and port buffers, each counted with the unit whose cells share its
# nets, and 1.4% more for the spare cells spread over the die. The placement
# stage stops on a region planned above 62%, the placement density.
set region_planned_max 0.62
set unit_growth {
  axi_read    1.246
  line_output 1.089
  unpacker    1.040
  front       1.077
  partition   1.093
  scatter     1.080
  crossbar    1.143
  emitter     1.070
}

# bumps
# the floorplan check requires the five columns and two rows of 2.1
set bump_columns 5
set bump_rows 2

# the strip north of each bank channel, where its wires enter
set channel_mouth_depth 10.0
set channel_mouth_inside 0.0
set channel_mouth_density 40

# Clock tree, as release 3.0
set split_macro_leaves 1
set split_group_min 4
set hoist_macro_gate_buffers 1
# The hoisted bank-gate buffers landed on a net that the tree builder drove
# with a BUFx4f, and the crossbar's and line table's gated branches beside
# them came 25 to 29 ps after the register mean at SS on the first layout.
set size_hoist_drivers 1
# The crossbar's bank 7 row gate hung a level deeper than the other gates,
# and its 42 registers came 16 ps after the register mean, the credit port
# gate's 11 registers 15 ps after (flow/cts.tcl).
set late_gate_limit 10

# The setup repair behind the tree places this die's cells again and moves
# unpacker cells into the rows around its fence, so they are legalized back
# into it after that repair.
set fences_at_tree {unpacker}
# That legalization moved the unpacker's registers by up to 55 um after their
# leaves were placed, and 956 skew buffers followed in the ECO rounds (run
# 050), so the trees are built again after it.
set rebuild_tree_after_repair 1
# On the rebuilt tree, routing left twelve gated branches 12 to 21 ps after
# the register mean at SS, and the first ECO round gave 282 skew buffers
# without sizing them first (flow/eco.tcl).
set eco_late_branch_limit 12
# Bank 1's gates hang on a leaf that also clocks the core reset's
# synchronizer, one level deeper than the other banks' gates, and its clock
# pins came 306.7 ps after the root at SS (run 053). In each ECO round the
# gate of a macro clock pin over 290 ps, 10 ps inside the insertion limit,
# moves up one level of the tree (flow/eco.tcl).
set eco_macro_pin_limit 290

# Hold repair
# Hold buffers drew 1.2 mW of the virus power, in chains of BUFx2, a third of
# them behind the input ports. At FF the kit's delay cells give 0.9 to 2.6
# times a BUFx2's delay for about 40% of its internal energy.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Global routing
# Release 2.1 keeps a reserve of 5 to 20 points on each layer. On the
# compact die the global routes after repair overflowed by one track on one
# to five edges, first on M4 and M6 at the west end of the bank row, where
# the scatter's wires pass between its cells west of bank 0 and those in the
# first bank channel, then, with those layers at no reserve, on M2 there and
# on M2 and M3 beside the PV pair's south-east corner. Each edge still had
# free tracks. With 5 points less on M2, M3 and M5 and none on M4 and M6 the
# same tree routed globally with no overflow, and the detailed route ended
# with no marker in a minute.
set routing_adjustments {M2 0.10 M3 0.15 M4 0.00 M5 0.10 M6 0.00 M7 0.10}
