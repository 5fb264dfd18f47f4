# Layout of biskra_cpe, release 2.1: the 2:1 die of release 1.0

# die
# the die of release 1.0, 2:1, which gave 50% start utilization for its netlist
set die_size {241.92 120.96}
set die_aspect 2.0

# pins
set pin_corner_keepout 4.0

# Unit regions of the floorplan along the data flow
#
# Each row names a region, how it is held, the instance name patterns of its
# cells and its boxes in um of the die (x0 y0 x1 y1). A fence keeps the
# unit's cells inside its boxes during global placement. A guide fences
# nothing: the unit settles by its wires between the fenced units, the pins and
# the macros, and the floorplan check holds its centroid and spread to the
# boxes. A cell belongs to the first row that matches it. The placement stage
# writes the table as it used it to regions.tcl beside its database, and the
# floorplan check reads that copy.
#
# The fences hold the units that follow the pins: the R input and AR
# registers along the AXI pins, the line output stage along the line pins, and
# the unpacker and the APB side in the west, under their own pins and away from
# the banks. That leaves the centre and the east to the partition, the scatter
# and the emitter, which then line up from the PV pair to the bank row.
set unit_regions {
  {axi_read    fence {u_axi_read.*}                      {{1.35 1.35 118.0 9.0}}}
  {line_output fence {u_emitter.u_output.*}              {{118.0 1.35 240.57 15.6}}}
  {unpacker    fence {u_unpacker.*}                      {{1.35 9.0 60.0 62.0}}}
  {front       fence {u_apb.* u_descriptor.* u_descriptor_queue.* u_completion_queue.*} {{1.35 62.0 60.0 119.61}}}
  {partition   guide {u_partition.*}                     {{40.0 40.0 150.0 119.61}}}
  {scatter     guide {u_scatter.*}                       {{60.0 20.0 175.0 100.0}}}
  {crossbar    guide {u_crossbar.*}                      {{100.0 16.0 240.57 72.0}}}
  {emitter     guide {u_emitter.*}                       {{113.0 44.0 240.57 119.61}}}
}

# the strip north of each bank channel, where its wires enter
set channel_mouth_depth 10.0
set channel_mouth_inside 0.0
set channel_mouth_density 40

# Global routing
# The crowded gcells lie above the bank row and carry horizontal wires, while
# the vertical layers have a third more tracks, so the horizontal layers keep
# more of their capacity. With the sized clock tree of 2.1 the global route
# overflowed by one track on gcell edges east and west of PV0, all of them
# horizontal, so M2, M4 and M6 keep 5 points more than in 2.0. Detailed
# routing then ended with no marker in about a minute.
set routing_adjustments {M2 0.15 M3 0.20 M4 0.05 M5 0.15 M6 0.05 M7 0.10}

# Clock tree: leaves stay as the tree builder made them, and a buffer that
# feeds macro gates alone is taken out only where the net before it feeds
# nothing else
set split_macro_leaves 0
set hoist_macro_gate_buffers 0
