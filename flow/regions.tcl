# Unit regions of the floorplan along the data flow
#
# Each row names a region, how it is held, the instance name patterns of its
# cells and its boxes in um of the die (x0 y0 x1 y1). A fence keeps the
# unit's cells inside its boxes during global placement. A guide fences
# nothing: the unit settles by its wires between the fenced units, the pins and
# the macros, and the floorplan check holds its centroid and spread to the
# boxes. A cell belongs to the first row that matches it, and the floorplan
# check reads this table too.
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
