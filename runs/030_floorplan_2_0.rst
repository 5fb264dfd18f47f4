Run 030: the 2.0 floorplan along the data flow
==============================================

Run 029 took the 1.1 RTL at 869 ps through the 1.0 floorplan, where the
placer is free and the emitter lands in the south-west over the AXI pins.
This run is the floorplan of 2.0: the die of 1.0 kept, and the units held in
regions (flow/regions.tcl) so that the data runs from the R pins through the
unpacker, partition and scatter to the bank row and out along the line pins.
Synthesis now keeps the scatter's and the emitter's parts as modules, so that
each part can be found by name (74,054 cells, 13,205.6 um2). With the die
kept, start utilization is 50.36% (10,857.6 um2 of cells with scan flops,
3,277.1 um2 of macros, 112.5 um2 of taps in a core of 239.22 x 118.26 um).

Each variant below was judged at placement, on the slow corner with
placement estimates and ideal clocks, after the placement stage's own
repair. Global placement takes seconds here, so the whole stage took about
three minutes a variant.

=========================================================== ========= =========== =====================================
Regions (fence: cells held inside during global placement)  WNS       Failing     Worst class
=========================================================== ========= =========== =====================================
run 029, 1.0 floorplan, no regions                          +27.9 ps  0
every unit fenced to a region of its own                    -153.6 ps many        unpacker to partition (CRC-32C IDs)
AXI read, line output, whole emitter fenced                 -45.5 ps  126         S1 to the line table, crossbar data
as above, line table fenced apart from arbiter and credits  -109.1 ps 303         scatter window to crossbar data
AXI read, line output, west (unpacker and APB side) fenced  +27.4 ps  0
as above, unpacker and APB side in two fences               +37.5 ps  0
=========================================================== ========= =========== =====================================

The paths told us which units must touch. With every unit fenced, the
partition sat north of the centre by the PV pair and the unpacker in the
west, and the CRC-32C logic, which runs from the unpacker's row registers,
had 60 um of wire with weak rebuffers at its start (slews of 141 to 194 ps),
153 ps short. Fencing the emitter into the north-east split the fill loop's
cycle: S1 computes each partition's fill and slot and the line table takes
them in the same cycle, so S1 at the centre and the line table 50 to 100 um
east missed by 45 ps. Splitting the line table from the arbiter broke the
line table's head to the pick in the same way, and the scatter window's
pick to the crossbar data crossed the die.

The regions kept are the ones that follow the pins and keep the emitter out
of the west: the AXI read unit along the AXI pins, the line output stage
along the line pins, and the unpacker and APB side in the west. The
partition, scatter, crossbar and emitter are placed by their wires, and they
line up as the plan has them: the scatter window in the centre (centroid at
x = 102, y = 61 um), S1 between it and the line table (144, 73), the line
table, arbiter and credit counters north of the bank row in the east (179,
79; 201, 77; 222, 75), and the output stage in the south strip (178, 9). The
partition lies between the unpacker and the scatter (73, 55), reaching its
macros in the channel between them.
