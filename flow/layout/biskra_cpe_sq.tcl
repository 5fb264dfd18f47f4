# Layout of biskra_cpe_sq, release 3.0: the square derivative of release 2.1

# die
# A square of release 1.0's area (29,263 um2): 171.18 um is 634 rows and
# 3,170 sites, 29,302.6 um2, which gives about 50.3% start utilization.
set die_size {171.18 171.18}
set die_aspect 1.0

# pins
set pin_corner_keepout 4.0

# Unit regions
#
# Rows as in release 2.1's table: name, fence or guide, instance patterns,
# boxes. The boxes are given in terms of the floorplan that the placement
# stage reads from the database: the core edges (core_x0 to core_y1), the
# die's middle (die_middle), and the boxes that hold the bank row (bank_x0 to
# bank_y1) and the PV pair (pv_x0 to pv_y1).
#
# The bank row stands flush east, so a west column of about 41 um is left
# beside it, from the AXI strip up to the north edge. Read data enter in the
# south-west, turn north through that column, cross under the PV pair and
# come down into the banks.
#
# The R input and AR registers take 35 rows along the AXI pins in the west
# half (about 55% dense, 49% in 2.1). The line output stage takes the strip
# under the bank row in the east half, which the bank row leaves at 14.6 um
# of rows. The west column is split at the die's half height: the unpacker
# below and the APB side, queues and descriptor unit above, at about 41% and
# 34% of their fences, as in 2.1.
#
# The partition unit settles under the PV pair, the scatter between it and
# the bank row, and the crossbar over the bank row. The line table takes the
# east half between the bank row and the PV pair's foot, and the rows east
# of the PV pair up to the north edge, between the scatter's allocator and
# the arbiter: it takes about 300 bits a cycle from the allocator and gives
# about 500 to the arbiter, against 64 bits of bank write notices from the
# crossbar, and the placer draws about 40% of its cells north of the PV
# pair's foot. (A guide against the banks' channel mouths, 40 um deep, held a
# quarter of its cells on the first square layout.) The rest of the emitter
# (arbiter, credits) takes the east side beside the PV pair.
set axi_top {[expr {$core_y0 + 35 * 0.27}]}
set column_east {[expr {$bank_x0 - 0.54}]}
set column_split {[expr {($core_y0 + $core_y1) / 2.0}]}
set unit_regions [string map [list @axi_top $axi_top @column_east $column_east @column_split $column_split] {
  {axi_read    fence {u_axi_read.*}                      {{$core_x0 $core_y0 $die_middle @axi_top}}}
  {line_output fence {u_emitter.u_output.*}              {{$die_middle $core_y0 $core_x1 [expr {$bank_y0 - 0.54}]}}}
  {unpacker    fence {u_unpacker.*}                      {{$core_x0 @axi_top @column_east @column_split}}}
  {front       fence {u_apb.* u_descriptor.* u_descriptor_queue.* u_completion_queue.*} {{$core_x0 @column_split @column_east $core_y1}}}
  {partition   guide {u_partition.*}                     {{$bank_x0 $bank_y1 [expr {$pv_x1 + 20.0}] $core_y1}}}
  {scatter     guide {u_scatter.*}                       {{$bank_x0 $bank_y0 [expr {$core_x1 - 20.0}] $pv_y0}}}
  {crossbar    guide {u_crossbar.*}                      {{$bank_x0 $bank_y0 $core_x1 [expr {$bank_y1 + 28.0}]}}}
  {line_table  guide {u_emitter.u_line_table.*}          {{$die_middle $bank_y1 $core_x1 $pv_y0} {$pv_x1 $pv_y0 $core_x1 $core_y1}}}
  {emitter     guide {u_emitter.*}                       {{$pv_x1 $bank_y1 $core_x1 $core_y1}}}
}]

# The strip north of each bank channel, where its wires enter, and here
# also the channel's top 10 um. The first two global routes of the square
# overflowed by one track on two to four gcell edges inside the top of the
# channel between banks 2 and 3, beside bank 2's pins, where scatter-window
# cells filled the channel up to the mouth.
set channel_mouth_depth 10.0
set channel_mouth_inside 10.0
set channel_mouth_density 40

# Clock tree
# No leaf spans a macro: registers across a macro from their leaf buffer get
# a buffer of their own where they are four or more (flow/cts.tcl). In 2.1,
# two scatter-window leaves that spanned bank 0 arrived about 10 ps late, and
# the ECO rounds added 184 skew buffers behind them.
set split_macro_leaves 1
set split_group_min 4
# The banks' clock gates hang on leaf buffers of their own, but here the net
# before each of them also feeds register branches, so the buffer cannot be
# taken out as in 2.1. On the first square layout the bank clock pins then
# came 67 to 90 ps after the register mean at SS, up to 329 ps, over the
# 300 ps insertion limit. Such a buffer moves up one level instead
# (flow/cts.tcl).
set hoist_macro_gate_buffers 1
# On the repaired RTL, crossbar row gate 1's registers came 15 ps after the
# register mean at the tree stage, the latest of the tree (flow/cts.tcl).
set late_gate_limit 10
# On the routed wires of the repaired RTL, the 41 registers of crossbar row
# gate 1 came 22 ps after the register mean at SS, spread over 70 um, and the
# ECO rounds delayed 658 others with 699 skew buffers (run 051). Gated
# branches more than 12 ps after the mean are sized first in the ECO stage
# (flow/eco.tcl).
set eco_late_branch_limit 12

# Global routing
# Release 2.1's adjustments, but M3 keeps 5 points less and M4 and M6 keep
# none, as on the compact layout. The scatter window's wires crowd the mouth
# of the channel between banks 2 and 3 on the vertical layers and the rows
# above the banks at x = 94 um on the horizontal ones, each by one track.
set routing_adjustments {M2 0.15 M3 0.15 M4 0.00 M5 0.15 M6 0.00 M7 0.10}
