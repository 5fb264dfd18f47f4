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

Routing
-------

With those regions the first global route overflowed on 2 gcell edges, at
the mouth of the first bank channel (x = 118.6 to 120.8 um, y = 37.6 to
39.9 um at its tightest), where the scatter window's and the crossbar's
cells had gathered because that channel is the nearest to the scatter.
Every signal of a bank pair enters its channel from the north, so the
crowding sat exactly where the wires converge. Fencing the crossbar into a
strip along the bank row made it worse (6 edges, placement +14.2 ps): the
scatter's wires still met at the same mouth, now over a denser strip. A
partial placement blockage over each channel mouth, 10 um deep and held to
40% density during both global placements (flow/place.tcl), cleared it:
the global route had no overflow, and detailed routing ended with no
marker.

The routed block then read 31.4 ps of core_clk register skew at SS against
the specification's 30 ps (scripts/check_clocks.py). Only four registers lay
outside a 30 ps window: the pipeline valid registers of the unpacker and the
partition (``u1_valid``, ``unpacked_valid``, ``group_valid``,
``p1_valid``, 221.7 to 224.1 ps against a latest of 253.1 ps), each clocked
straight from a small gate of its own. The ECO stage now gives every
register more than 28 ps ahead of the latest of its tree a clock buffer of
its own. A first version shared one buffer between a leaf's early
registers, which added 35 to 40 ps to a leaf of 18 credit counter flops and
overshot the latest, so each register gets its own buffer (about 12 ps).

======================================== =============== ===============
Figure (flow estimates, SS)              Run 029 (1.0)   Run 030 (2.0)
======================================== =============== ===============
setup WNS after placement                +27.9 ps        +31.7 ps
setup WNS after the tree                 +21.6 ps        +25.2 ps
setup WNS, routed and extracted          not routed      +15.7 ps
hold WNS, routed and extracted (FF)      not routed      +8.9 ps
global route overflow                    not routed      0 edges
detailed route markers                   not routed      0
core_clk register skew, routed           not routed      26.5 ps (31.4 before the ECO)
SLVT share                               not measured    15.36%
======================================== =============== ===============

On that build the sign-off's slack, electrical, routing, grid, macros and
placement checks passed, and so did power and IR (78.6 mW, VSS 1.63%,
VDD 1.21%, no 5 um region over 2.4%). Those checks ran on the working
build, not from a clean checkout. The whole sign-off from a clean checkout
is run 032 (run 031 was cut off by a machine stop before its last checks).

.. image:: ../doc/layout_units.png
   :width: 100%

The placement of 2.0 by unit (above) beside that of 1.0, run 019
(doc/layout_units_1_0.png), where the emitter fills the south-west.

The placement stage's own IR estimate, on the bump sources with the
default activity (a coarse check, well above the sign-off's analysis), read
33.7 mV on VDD and 36.0 mV on VSS at its worst point, against 31.4 and 34.2
mV for the 1.0 floorplan at 869 ps in run 029. The east half, which now holds
the emitter beside the banks, draws a little more, but the sign-off's
analysis of the same grid stays at 1.63% (above).
