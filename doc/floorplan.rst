Biskra-CPE floorplan and power grid
===================================

The block is laid out flat in ASAP7. The floorplan fixes the macros and pins
from the data flow: the AXI pins in the west half of the south edge, the PV
macros in the middle of the north half, the staging banks in a row above the
south strip and the line-stream and credit pins in the east half of the south
edge. The placer then puts the logic where its wires are shortest, and
doc/layout_units.png shows the result of run 019 coloured by unit. The APB
registers and the descriptor queue take the north-west corner, the descriptor
unit and AXI read logic lie below them, the unpacker wraps around the PV
macros, and the partition unit sits east of them. The scatter fills the
north-east above the banks, with the crossbar between it and banks 3 to 7.
The emitter, whose line table, arbiter and output stage hold about 28,000
cells, takes the south-west half and the whole south strip, where its output
stage reaches the line-stream pins. The layout scripts are in flow/, with
every size and margin in flow/settings.tcl, and run as stages (floorplan,
placement, clock tree, routing, ECO, finish), each of which writes a database
and a DEF to build/layout/.

This document describes the layout of releases 1.0 and 1.1. Release 2.0
keeps its die, pins, bank row, grid and bumps, and places the units again
along the data flow, as the specification gives in its section Release 2.0.
The section Release 2.0 at the end gives what its flow does differently,
the section Release 2.1 what the power recovery of 2.1 adds, and the
section Release 3.0 the floorplan of the square derivative.

Die
---

The die is a 2:1 rectangle sized from the netlist. The floorplan stage sums
the area of the standard cells, counting every flop at the size of its scan
twin, and of the macros, and makes the core twice that area. It then places
the macros and the taps, measures the taps' area and sizes the core once more
with them. The core margin is 1.35 um (25 sites, 5 rows), which keeps both the
2:1 die and the core on the site and row grid.

On the synthesized netlist of 72,945 cells this gave (run 014):

=========================== =======================
Item                        Value
=========================== =======================
standard cells (scan size)  10,787 um2
macros                      3,277 um2
taps                        112.5 um2
die                         241.92 x 120.96 um
core                        239.22 x 118.26 um
utilization at floorplan    50.11 %
=========================== =======================

Pins
----

Every AXI, line-stream and credit pin is on the south edge, in bit order from
west to east. The AXI pins take the west half in the order of the interface
tables (AR channel, then R channel), and the line-stream and credit pins take
the east half. APB, scan, clocks and resets are on the north edge, with the
APB pins and ``pclk`` in the west and ``clk`` near the middle.

The south edge holds 617 pins at 0.35 to 0.40 um on average. The pins
alternate between M5 and M3, so that neighbours on one layer stand about
0.75 um apart (0.68 um at least on M3), and an M5 pin never sits on an M5
strap: each is moved to the nearest free track that keeps the bit order,
which brings some M5 neighbours to 0.38 um and opens gaps of up to 2.4 um
at the straps. M3 carries no supply, and M4 and M6 stay free for
horizontal escapes. The order is listed in doc/pin_order.csv, which
scripts/pin_order.py writes from the floorplan DEF.

Macros
------

==================== =========== ============================================
Macros               Orientation Place
==================== =========== ============================================
``u_bank0`` to 7     MY, R0      one row above the south strip, flush east
``u_pv0``, ``u_pv1`` MY, R0      north core edge, centred on the die
==================== =========== ============================================

All macro pins are M4 shapes on the west edge, so a macro may only be placed
R0 (pins west) or MY (pins east). The banks stand in four pairs, MY on the
west and R0 on the east, so that both banks of a pair face one channel. The
bank width of 8.36 um is not a whole number of sites, so each bank takes
8.37 um of the row and the backs of neighbouring pairs stand one more site
apart (64 nm between the obstructions). A gap of 10 nm would break the
18 nm spacing rule of M1 to M3. The last bank is flush with the east core
edge. The PV pair is built the same way, and the partition logic takes
its channel and the rows below it.

Every channel is 15.12 um wide: 14 um of rows, which is the shortest row piece
that still gets its taps, plus a 0.54 um halo on each side. A channel carries
the 208 signal pins of each of its two banks, that is 416 escapes, against
about 1,100 vertical tracks on M3, M5 and M7 across its width, and room for
about five hold buffers on each of the 288 input pins (about 85 um2 of
BUFx2 in 400 um2 of rows). The south strip under the banks is 14.58 um of
rows, for the same reason, and holds the registers of the south pins.

Every macro is then moved by the least amount that puts its signal pins on
the tracks of their layer. The M4 pins are 24 nm high with their centres
12 nm above a multiple of 48 nm in the macro, and the M4 tracks lie at 12 nm
plus a multiple of 48 nm, so a macro's y must be a multiple of 48 nm. The
banks move up (15.930 to 15.936 um) and the PV macros, at 77.472 um,
already lie on the grid. The track grid is read from the block and checked
against the pitch of the technology LEF.

The halo of 0.54 um (two rows, ten sites) is cut out of the rows around every
macro. It keeps cell rails and M1/M2 pins off the macro edge, so that the
router reaches the M4 pins from M4 or from M5 above without a conflict. With
the synthesized netlist the PV macros stand 33.5 um above the bank row.

Power grid
----------

The grid is sized for the power-virus load, first estimated at 65 to 85 mW at
0.70 V, of which the ten macros draw 30 mW. At 85 mW each rail carries 121 mA,
and the limit of 2.4 % is 16.8 mV per rail. The layer resistances below are
the platform's per-micron values at minimum width (M8 and M9 from the
extraction rules), about 0.4 ohm a square on every layer from M5 to M9.

===== ========== ========= ========= ============ ==================
Layer Direction  Width um  Pitch um  Share of     Use
                                     layer
===== ========== ========= ========= ============ ==================
M1/M2 horizontal 0.018     0.54      rails        cell rails
M5    vertical   0.12      2.16      11 %         rails to mesh
M6    horizontal 0.288     2.70      21 %         mesh
M7    vertical   0.544     10.80     10 %         mesh
M8    horizontal 1.60      5.40      59 %         power only
M9    vertical   1.60      5.40      59 %         power only, bumps
===== ========== ========= ========= ============ ==================

The pitch is that of one VDD and one VSS strap. The drop splits into a local
part, from the rails up to M8, and a global part, the spreading from the bumps
over M8 and M9:

* Local. At the virus density (85 mW over 0.029 mm2, 4.2 mA/mm2 at the
  rails) the rails fed every 2.16 um lose well under 0.1 mV. The V2 to V4
  stacks between rails and M5 carry about 4 uA each, 0.2 mV. M5 collects a
  2.16 um band between M6 straps 2.7 um apart, and M6 a 2.7 um band between
  M7 straps 10.8 um apart, each about 0.3 mV. M7 at 0.544 um (a width that
  passed the sign-off deck before) loses 0.2 mV between M8 straps. Together
  the local part is about 1.5 mV.
* Global. M8 and M9 at 1.6 um on a 5.4 um pitch give each net 1.2 ohm a
  square in each direction, 0.9 with M6 and M7 in parallel. With a bump of
  each rail every 5,000 um2 (radius 40 um) and the current entering over a
  20 um landing square (radius 11 um), the spreading drop is
  I R/(2 pi) (ln(40/11) - 1/2), about 3 mV for 24 mA a bump, and about
  twice that at the die edge beyond the outer bumps.

The estimate is therefore 8 to 10 mV, 1.2 to 1.4 % of the supply. M8 and M9
are held to 1.6 um with 1.1 um of space, since the LEF asks for 1.0 um beside
wires over 1 um wide and caps M8 at 2.0 um. The cut pitches of 0.078 um
between M6 and M7 and 0.114 um between M8 and M9 keep the via arrays clear of
the V6 spacing rule and of the GDS check.

Each macro has its own grid: M5 straps on a 2.16 um pitch across its M4
supply pins, joined to the M6 straps of the core grid. The macro grid has no
halo, so that the core straps still reach the rails that end at the row cut
beside a macro.

Bumps
-----

The bumps form a checkerboard of VDD and VSS at a 50 um pitch. Their columns
are centred on the die with as many as fit, and one bump row lies on the
centre line of the bank row, so that the staging banks, the densest load,
are fed from directly above. Each bump lands on a 20 um square of M9, and its
IR sources are the points where the bump's own M8 straps cross its M9 straps
under that square (9 to 16 points a bump). The floorplan stage writes them as
``build/layout/power_sources.toml`` (a ``[power]`` table with
``sources.VDD`` and ``sources.VSS`` that the sign-off configuration can
include), and as one source file per net for the router's grid analysis.

Taps and scan
-------------

Taps and end caps are TAPCELL_ASAP7_75t_L at the kit's 25 um distance, placed
after the macros so that every row piece is closed by end caps.

Right after the floorplan every DFFHQN flop becomes its SDFH twin in the same
Vt, with its scan enable on ``scan_en``. The eight asynchronous-clear flops of
the reset synchronizers keep their cells. After a first global placement the
flops are stitched by location into 56 chains. Each flop's clock is traced
through the clock gates to ``clk`` or ``pclk``, and chains never mix the two
domains. The split between domains is the one whose chain lengths lie closest,
the APB chains take the lowest indices, and each chain runs down the west half
of a vertical stripe of flops and back up its east half, so that both ends lie
near the north pins. A chain never ends on the first stage of a synchronizer.
Each chain ends in a buffer on its ``scan_out`` port. The port buffer that
synthesis put there, and its tie cell, are removed, so the new buffer is
the only driver. ``scan_en`` gets its buffer tree from the repair step.
``build/layout/scan_chains.rpt`` lists the domain and flops of every chain.

Once the clock tree is built, the chains are cut again by leaf
(flow/scan_order.tcl): the leaves of each domain are taken in the same
stripes and serpentine by the centroid of their flops, the flops of a leaf
follow each other from the end of the leaf before, and the chains are cut
from that sequence at their placement lengths, each keeping its end flop
beside its ``scan_out`` pin. A scan link between two flops of one leaf shares
their whole clock path, so its hold check carries no derate between
branches. The link buffers that the placement's repair had put on the old
links and that drive nothing are removed, and the report is written again.

Spare cells
-----------

A released block gets metal-only changes, so the placement carries spare
cells from the start (flow/spares.tcl, run right after the timing-driven
global placement). They come in groups of 14 cells, each about 1.5 um2:

========== =============================== =====
Kind       Cell                            Count
========== =============================== =====
tie        TIELOx1                         1
inverter   INVx2                           2
buffer     BUFx2                           2
NAND       NAND2x1                         2
NOR        NOR2x1                          2
AOI, OAI   AOI22x1, OAI22x1                1 each
AOI, OAI   AOI21x1, OAI21x1                1 each
scan flop  SDFHx1                          1
========== =============================== =====

The tie cell holds every input of its group low, the flop's D, SI and SE
included, and every output is left open. There are 100 groups (154.5 um2, 1.0
% of the standard-cell area): 60 on an even grid of 12 by 5 over the core, 24
more in a row through the south strip, where the wide buses land and a change
is most likely, and one on each side of every staging bank. A group's flop
belongs to ``pclk`` in the four groups nearest the middle of the APB registers
and to ``clk`` in the other 96, so both domains have spare registers near
their logic. Its clock pin hangs on the clock port's net until the tree stage,
which takes it off for the build and joins it to the nearest leaf net after,
because the tree builder spent two more levels and 20 ps more insertion on a
hundred lone sinks when they were connected before it ran. Most leaves sit
behind a clock gate, and the few free-running ones lie too far from most
spares, so a change that uses a spare flop either takes the enable of the gate
in front of it or moves its clock pin to a free-running leaf in metal. Every
spare but the flops is dont_touch, so no repair sizes or removes it. The flops
stay free, because the tree builder stops at a dont_touch sink. Detailed
placement makes the groups legal with the rest, and the spares count in every
utilization figure after placement. The spare flops stay off the scan chains,
and the chain checks leave out the ``spare_*`` instances. The finish stage
writes every spare with its cell, place, orientation and clock port to
``build/layout/spare_cells.csv``, and ``doc/spare_cells.csv`` is a copy of it
that sign-off holds to the one just built.

ECO1 (release 1.1) took 22 of them from groups 005, 006, 008, 009, 011, 013
and 014, near the credit counters, the APB registers and the path between
them. Its stage picks, for each gate of the patch, the nearest free spare of
that kind, and for each flop a spare flop of the right clock near the leaves
of the clock gate that its register needs, and moves that flop's clock pin
there. doc/eco1/spare_cells.csv lists the 1,378 spares left for later
changes.

Placement
---------

Placement runs a first wire-length placement for the chain order, then a
timing- and routability-driven placement of the stitched netlist at a target
density of 0.62, a buffer on every input and output port, repair of slew,
load and fanout (with the ports under case analysis, so that ``scan_en`` is
buffered too), and legalization with an improvement pass. The port buffers
leave out the inputs under case analysis, so ``scan_en`` and ``test_mode``
each get one BUFx4f after the port, ahead of the tree, kept by dont_touch. Timing is reported at the slow corner: SS libraries, the
project SDC with its 5 % OCV derates and the 10 % derate of the macros'
typical views, and wires estimated from the placement.

Results of the placement in run 014 (ideal clocks):

========================== =========================================
Figure                     Value
========================== =========================================
utilization after repair   52 % (14,581 um2)
setup WNS / TNS            +63.5 ps / 0
hold WNS (before the tree) +17.0 ps
port buffers               373 inputs, 418 outputs, 2 by hand
global route usage         21.1 %, no overflow, 1.8 % of the die over 100 %
scan chains                51 core_clk and 5 apb_clk, 204 to 212 flops
IR drop at 85 mW (scaled)  2.4 % VDD, 2.0 % VSS
========================== =========================================

The IR figures come from the router's grid analysis on the placed netlist with
the bump sources. That analysis prices every net at the default activity
(186 mW in run 014), and the drop is scaled to the 85 mW estimate, since a
static drop is linear in the current. In run 014 VDD comes within 0.1 % of
the 2.4 % limit at 85 mW (2.37 %) and VSS stays under it, while at 186 mW
they read 5.2 % and 4.4 %, so the grid holds only if the virus load stays
near the estimate. The sign-off power of the virus load on the routed block
is 69.4 mW (run 017), and its IR drop is 1.18 % on VDD and 1.57 % on VSS.
doc/layout_placed.png shows the placed cells and macros of run 019 without
the grid, and doc/layout_units.png the same placement coloured by unit
(``make pictures``).

Routing, ECO and finishing
--------------------------

Routing repairs slew, load, setup and hold on the global routes before the
detailed route. Hold buffers in front of the banks drive up to a dozen mask
or data pins each, and their routed wires came out longer than the global
routes had estimated (one slew miss of 344.6 ps against 320 ps in run 017),
so the repair of slew and load after the hold repair keeps 10 % of each limit
in hand. The ECO stage (flow/eco.tcl) then reads the routed database,
extracts it, times both modes at both corners, and acts on every pin over a
slew, load or fanout limit and every endpoint that misses setup or hold. It
resizes or adds cells, locks every other cell through legalization, routes
again only the nets of the cells it changed, and times the result once more.
A routed database without a miss passes through it unchanged (run 018).

Run 015 routed and finished the placement of run 014 from the committed
scripts. Timing is taken from the extracted routes of the final database,
with both corners loaded in one session.

============================== =====================================
Figure                         Value
============================== =====================================
setup WNS / TNS, SS            +33.2 ps / 0
setup WNS, FF                  +265.2 ps
hold WNS, SS / FF              +25.4 ps / +8.8 ps
core_clk tree, SS              218.5 to 249.5 ps, mean 236.6 ps
apb_clk tree, SS               142.2 to 150.1 ps, mean 146.0 ps
gcell edges over capacity      0 (2 beside u_bank0 left out)
router markers                 0
cell area                      15,436 um2 (55 %)
fillers and decaps             98,137
============================== =====================================

doc/layout.png shows the finished layout of run 019, with cells, macros,
pins and the M3 and M4 wires (``make pictures``).

Check
-----

scripts/check_floorplan.py reads the placed DEF, the floorplan DEF, the macro
LEFs, flow/settings.tcl and the chain report, and prints one line for each
check: utilization at the floorplan (50 +- 1 %), the 2:1 outline, pin sides
and bit order, macro orientation, pairing, grid and keep-outs, the routing
layers of the settings (M1 to M7), and the chains traced through the DEF
(count, length of at most 250, lengths within 5 %, domains from the report,
no chain ending on a synchronizer). Macros must lie on the site grid in x
and have every signal pin on its layer's tracks in y. The last flop of every
chain must lie within ``scan_end_reach`` (60 um in flow/settings.tcl) of its
``scan_out`` pin, centre to centre in Manhattan distance. The stitching
moves an end flop beside its pin only when it lies further away than that.
It exits with 1 on any miss.

From release 2.0 it also holds the layout to the die and pins of 1.0 and to
the unit regions. The die must equal the size of the abstract
(views/biskra_cpe.lef, 241.92 x 120.96 um), and every pin must lie where
doc/pin_order.csv puts it, within 1 nm and on its layer. For every row of
flow/regions.tcl it reports the unit's cells, area, area-weighted centroid,
RMS spread and the share of its area inside the row's boxes, and it fails a
unit whose centroid lies outside them, a fenced unit with less than 90% of
its area inside and a guided unit with less than 60%. A row or pattern that
finds no cell fails too. Two planted faults show the new tests failing: the
line table moved 150 um west (``FAIL region: emitter``) and ``line_ready``
moved 2 um (``FAIL pins: line_ready``).

Release 2.0
-----------

The 2.0 flow keeps the die of 1.0 instead of sizing it from the netlist: the
floorplan stage takes 241.92 x 120.96 um from ``die_size`` in
flow/settings.tcl and the same core margin, so the rows, the macro places,
the pins and the grid come out as in 1.0. The 2.0 netlist fills 50.36% of
that core at the floorplan (run 032).

Each unit is then placed by a row of flow/regions.tcl. Four units that
follow fixed pins are fenced during both global placements: the R input and
AR registers along the AXI pins, the line output stage along the line pins,
and the unpacker and the APB side (APB registers, queues and descriptor
unit) in the west. The partition, the scatter, the crossbar and the emitter
are guides only, which the floorplan check holds by centroid and spread,
since fencing all eight left the placement at -153.6 ps and a fence on the
crossbar overflowed the bank channels (run 030). The fences come off before repair and legalization, so that buffers
and the legalizer can use every row. On the compact die the setup repair
behind the clock tree places the crowded die again, so there the fenced
units' cells are legalized back into their regions after that repair
(``fences_at_tree``). The regions come off again at once, because the
legalizer keeps every other cell out of a region: held until the stage
ended, they kept the rebuilt tree's buffers and the repair's out of the
unpacker's fence (run 056).

With the scatter and the crossbar next to the bank row, their cells crowded
the mouths of the bank channels, where every bank signal enters from the
north, and the global route overflowed there. Each mouth, 10 um deep above
the bank row's halo (``channel_mouth_depth``), is held to 40% density
(``channel_mouth_density``) during both global placements and freed
afterwards, which removed the overflow (run 030).

The tree of 2.0 left four pipeline valid registers, each behind a small
clock gate of its own, up to 31.4 ps ahead of the latest register. The ECO
stage gives every register more than the skew limit less ``skew_margin``
ahead of the latest of its tree a ``skew_buffer`` of its own, which brought
the routed register skew at SS to 26.5 ps (runs 030 and 032).

======================================= ==================================
Result (run 032)                        Value
======================================= ==================================
regions, fences inside                  99.3% to 99.9% of each unit's area
regions, guides inside                  65.2% (partition) to 100%
global route overflow                   0
detailed route markers                  0
core_clk register skew, insertion, SS   26.5 ps, 226.6 to 274.4 ps
chain ends from their ``scan_out``      5.6 um median, 22.2 um at most
======================================= ==================================

Release 2.1
-----------

Release 2.1 keeps the die, pins, macros, grid, regions and placement
settings of 2.0, and the placement comes out as 2.0's. The flow changes from
the clock tree on, for power (Biskra-CPE specification, section Release
2.1).

The tree builder takes a BUFx12f for the root and sizes every other buffer
from BUFx4f, BUFx6f, BUFx8 and BUFx12f by its load, at a slew aim of 50 ps
at SS (``clock_slew_aim``), and the chains are then cut again by leaf (see
Scan above). The tree and route stages pad hold by 4 ps and the ECO stage by
1.5 ps. With the sized tree the global route overflowed by one track on
horizontal gcell edges east and west of PV0, where 2.0 had routed clean, so
M2, M4 and M6 keep 5 points more of their capacity (``routing_adjustments``)
and routing again ends with no overflow and no marker (run 035).

A power-recovery stage (flow/recover.tcl) sits between routing and the ECO
stage. It extracts the routed block and times both modes at both corners,
then sizes logic, repair and hold buffers one drive down in two passes,
moves SLVT cells to LVT, and moves flops and then logic from LVT to RVT. The
moves go in batches from the cells with the most slack down, and after each
batch a move is undone where the paths through the cell, or through the
drivers of its inputs, fall under ``recover_setup_floor`` (6 ps by the
flow's timer) or its output slew rises over 250 ps. Spare cells, the tree
and the clock gates keep their cells, and no hold buffer is taken out. A
cell that changed only its Vt keeps its place and wires, because the Vt
flavours of an ASAP7 cell share their footprint and pin shapes. Resized and
new cells are legalized with every other cell locked, and their nets are
routed again. The RVT libraries are read at both corners from this stage
on, and every repair is kept off them.

The ECO stage repairs setup up to ``eco_setup_margin`` (6 ps), because a flop
moved to RVT also changes the load of its clock leaf, which no check of one
move sees. Its skew repair looks at both corners. A leaf whose registers are
all early and which has room under the latest register at both corners is
delayed by one buffer ahead of its own, and any other early register gets a
buffer of its own. Such a buffer takes load off its leaf, whose other
registers then come a few ps earlier, so a second ECO round (flow/eco2.tcl,
the same script on the first round's database) repairs what that leaves.

Release 3.0: the square derivative
----------------------------------

The derivative ``biskra_cpe_sq`` lays out the netlist of 2.1 in a square
die of the same area (Biskra-CPE specification, section Release 3.0: the
square derivative). ``make VARIANT=sq`` builds it into build/sq from
flow/layout/biskra_cpe_sq.tcl. The die is 171.18 um square and the core
168.48 um square. The first floorplan counts 10,857.6 um2 of standard cells
at scan size, 3,277.1 um2 of macros and 122.6 um2 of taps, so the core
starts at 50.23%. Data still enter in the south-west and leave in the
south-east, but in the square they turn north through a west column, cross
under the PV pair and come down into the banks in the east.

The pins keep the sides, order and layers of 2.1. The south edge holds the
331 AXI pins in the west half at about 0.243 um a pin and the 286
line-stream and credit pins in the east half at about 0.282 um. They
alternate M5 and M3, and each M5 pin is moved off the M5 straps, so the
closest neighbours on one layer stand 3 M5 tracks (0.144 um) and 7 M3
tracks (0.252 um) apart. The north edge holds 204 pins at about 0.8 um,
with ``clk`` at x = 76.38 um. The derivative's pin order is written to
doc/sq/pin_order.csv (``make VARIANT=sq pin-order``).

The bank row is that of 2.1, four mirrored pairs facing channels of
15.12 um, flush east from x = 42.23 to 169.83 um at y = 15.936 um, above the
south strip. It overhangs the west half of the south edge by about 43 um
and leaves a west column of 40.88 um. The PV pair is centred at the north
edge, from x = 61.29 to 109.87 um at y = 127.680 um, 83.74 um above the
banks. The settings give each region in terms of the core, the bank row and
the PV pair, and the placement stage resolves them into
build/sq/layout/regions.tcl. The released layout uses these boxes:

=========== ===== ======================================= ======= ======= ======= =======
Region      Kind  Cells                                   x0 um   y0 um   x1 um   y1 um
=========== ===== ======================================= ======= ======= ======= =======
axi_read    fence ``u_axi_read``                          1.350   1.350   85.590  10.800
line_output fence ``u_emitter.u_output``                  85.590  1.350   169.830 15.396
unpacker    fence ``u_unpacker``                          1.350   10.800  41.688  85.590
front       fence APB registers, descriptor unit, queues  1.350   85.590  41.688  169.830
partition   guide ``u_partition``                         42.228  43.936  129.870 169.830
scatter     guide ``u_scatter``                           42.228  15.936  149.830 127.680
crossbar    guide ``u_crossbar``                          42.228  15.936  169.830 71.936
line_table  guide ``u_emitter.u_line_table``              85.590  43.936  169.830 127.680
                                                          109.870 127.680 169.830 169.830
emitter     guide the rest of ``u_emitter``               109.870 43.936  169.830 169.830
=========== ===== ======================================= ======= ======= ======= =======

The R input and AR registers take 35 rows along the AXI pins (about 55%
dense, 49% in 2.1), and the line output stage the strip under the bank row.
The west column is split at half height, with the unpacker below, where the
read data turn north, and the APB side above, under its pins. The partition
settles under the PV pair, the scatter between it and the bank row, and the
crossbar over the bank row. The line table sits in the east half between
the bank row and the PV pair's foot, and beside the PV pair up to the north
edge, between the scatter's allocator, which sends it about 300 bits a
cycle, and the arbiter, which takes about 500; about 40% of its cells lie
north of the PV pair's foot, with the arbiter. A
first guide held it within 40 um of the bank row, against the channel
mouths, as a lever for power, but the placer kept only a quarter of its
cells there, since the bank write notices are only 64 bits (run 039). The
arbiter and credit counters take the east side beside the PV pair. The
four mouths lie at x = 50.59 to 65.72, 82.50 to 97.63, 114.42 to 129.55 and
146.33 to 161.46 um. Each is held to 40% density in both global placements
from 10 um inside the channel to 10 um above the bank row's halo, because
the first global routes overflowed by one track inside the top of the
channel between banks 2 and 3, where scatter-window cells had filled it.

Four changes of the clock tree apply to the derivative alone, through its
settings. Registers that lie across a macro from their leaf buffer move
to a buffer of their own where they are four or more, sized to the arrival
of the rest of the leaf, so that no leaf spans a macro. A tree buffer that
feeds the banks' clock gates alone, and cannot be taken out because the net
before it also feeds registers, moves up one level to that net. Without it
the bank clock pins came up to 329 ps at SS, over the 300 ps insertion
limit (run 039). A clock gate whose registers come more than 10 ps after
the register mean at the tree stage takes the stronger gate cell that
brings them nearest to it, and at the ECO stage each gated branch that the
routed wires leave more than 12 ps after the mean has its gate and buffers
sized before any skew buffer goes in (run 052).

The grid keeps the straps and pitches of 2.1. Twelve bumps stand at 50 um
in a checkerboard, four columns centred on the die (x = 10.59 to 160.59 um)
and three rows from the bank row's centre line (y = 29.936 to 129.936 um),
every landing square inside the die. The IR sources are 73 points for VDD
and 84 for VSS. The last VDD strap on M7 lies at x = 159.95 um, the next
would fall beyond the core, and so a band of about 9.6 um along the east
core edge, beside bank 7, has M7 straps of VSS only. In 2.1 the same band
lacks VSS (10.1 um from x = 230.15 um), and the worst VSS drop of run 020
lay on ``u_bank7``. The IR map of the derivative must be read there.

The alternative floorplan puts the bank row as two rows of two pairs above
the line pins, with a horizontal channel between them sized for the mouths
of both rows. We try it if the west column congests or the R path fails.
The first placement and global route are read for those risks and for the
south strip, the mouths facing a smaller crossbar region and a tree sized
on the 2:1 die, before the tree is built. The results are in the run
records.

Release 4.0: the compact derivative
-----------------------------------

The derivative ``biskra_cpe_dense`` lays out the netlist of 2.1 in a 2:1
die 16% smaller (Biskra-CPE specification, section Release 4.0: the compact
derivative). ``make VARIANT=dense`` builds it into build/dense from
flow/layout/biskra_cpe_dense.tcl. The die is 221.40 x 110.70 um and the core
218.70 x 108.00 um. The first floorplan counts 10,857.6 um2 of standard
cells at scan size, 3,277.1 um2 of macros and 101.8 um2 of taps, so the
core starts at 60.27%, and the standard cells take 54.8% of the 19,990.6
um2 of free rows. Data enter in the south-west and leave in the south-east
as in 2.1.

The pins keep the sides, order and layers of 2.1. The south edge holds the
331 AXI pins in the west half at about 0.319 um a pin and the 286
line-stream and credit pins in the east half at about 0.370 um, alternating
M5 and M3, with the closest neighbours on one layer 7 M5 tracks (0.336 um)
and 15 M3 tracks (0.54 um) apart. The north edge holds 204 pins at about
1.05 um, with ``pclk`` at x = 4.52 um and ``clk`` at x = 98.65 um. The
derivative's pin order is written to doc/dense/pin_order.csv (``make
VARIANT=dense pin-order``), and the floorplan check holds it to 2.1's order
edge by edge.

The bank row is that of 2.1, four mirrored pairs facing channels of
15.12 um, flush east from x = 92.45 to 220.05 um at y = 15.936 um, above a
south strip of 14.58 um of rows. The die is about 10 um lower than 2.1's,
and that height would be lost between the fixed macros in the east, so the
PV pair moves from the die's middle to the west of the bank row, from
x = 43.85 to 92.45 um at y = 67.200 um. That leaves the scatter, crossbar
and emitter about 8,250 um2 of rows above the banks, as in 2.1. A row with
channels of 17 um, the plan's fallback, would start at x = 84.89 um and
narrow the column west of the PV pair by 7.6 um.

The placement stage resolves each region from the core, the bank row and
the PV pair into build/dense/layout/regions.tcl:

=========== ===== ======================================= ======= ======= ======= =======
Region      Kind  Cells                                   x0 um   y0 um   x1 um   y1 um
=========== ===== ======================================= ======= ======= ======= =======
axi_read    fence ``u_axi_read``                          1.350   1.350   110.700 9.450
                                                          100.808 9.450   110.700 15.396
line_output fence ``u_emitter.u_output``                  110.700 1.350   220.050 15.396
unpacker    fence ``u_unpacker``                          1.350   9.450   43.308  59.640
                                                          43.308  9.450   91.908  20.250
front       fence APB registers, descriptor unit, queues  1.350   59.640  43.308  109.350
partition   guide ``u_partition``                         33.848  20.250  102.448 109.350
scatter     guide ``u_scatter``                           53.848  15.936  180.050 109.350
crossbar    guide ``u_crossbar``                          92.448  15.936  220.050 67.936
emitter     guide ``u_emitter``                           112.448 43.936  220.050 109.350
=========== ===== ======================================= ======= ======= ======= =======

The R input and AR registers take 30 rows along the AXI pins and, east of
bank 0, the strip under the bank row up to the banks. The line output stage
takes that strip east of the die's middle. No cell may stand under bank 0
itself (x = 92.45 to 100.81 um, y = 9.45 to 15.40 um), where the scatter's
wires pass between its cells west of bank 0 and those in the first bank
channel. The column west of the PV pair is 42 um wide: the unpacker takes
its lower part and 40 rows above the AXI strip as far as the bank row,
where the read data enter, and the APB side its top 50 um, under its pins.
The partition settles under the PV pair, the scatter between it and the
bank row, the crossbar over the banks and the emitter, line table included,
east above them. The four channel mouths lie at x = 100.82 to 115.94,
132.73 to 147.85, 164.65 to 179.77 and 196.56 to 211.68 um, each held to
40% density for 10 um above the bank row's halo in both global placements.

Each region is sized from its unit's cells as synthesized, grown by what
2.1's flow added to that unit from its floorplan to its finished layout:
repair, hold, tree and port buffers, each counted with the unit whose cells
share its nets, and 1.4% for the spare cells. The growth ranges from 1.04
(unpacker) to 1.25 (R input registers, which take the port and hold
buffers of the AXI inputs). The placement stage prints the planned density
of each region and stops on one above 62%, the placement density:

=========== ============= ========= ===========
Region      Cells (synth) Growth    Planned
=========== ============= ========= ===========
axi_read    439.8 um2     1.246     55.1%
line_output 698.3 um2     1.089     49.5%
unpacker    1,251.6 um2   1.040     49.7%
front       1,144.7 um2   1.077     59.1%
partition   630.3 um2     1.093     15.8%
scatter     2,836.3 um2   1.080     32.7%
crossbar    250.1 um2     1.143     6.3%
emitter     3,589.6 um2   1.070     54.9%
=========== ============= ========= ===========

A guide's planned density counts only its own unit, while the guides
overlap, so the placed density of ``make density`` (every cell whose centre
lies in a region, over the free rows inside it) is the figure to read.

Seven changes of the flow apply to the derivative alone, through its
settings. A tree buffer whose net takes the hoisted bank-gate buffers
becomes a BUFx12f at the tree stage (run 044). A clock gate whose registers
come more than 10 ps after the register mean at the tree stage takes the
stronger gate cell that brings them nearest to it (run 044). The setup
repair behind the tree places this die again, and the unpacker's cells are
then legalized back into their fence, so every tree buffer is taken out
after that repair and both trees are built again on the cells where they
now stand, followed by a second setup repair that does not place the die
again (run 053). At the ECO stage, each gated branch that the routed wires
leave more than 12 ps after the register mean at SS has its gate and
buffers sized before any skew buffer goes in (run 053). In each ECO round,
the gate of a macro clock pin later than 290 ps at SS joins the net before
the tree buffer that drives it. Bank 1's gates share a leaf with the core
reset's synchronizer, so the tree stage cannot move that leaf up, and they
moved up two levels, from 306.7 to 272.9 ps (run 055). Hold is repaired
with the kit's delay cells HB1xp67 to HB4xp67 as well as buffers
(``hold_cells``), which at FF give 0.9 to 2.6 times a BUFx2's delay for
about 40% of its internal energy, and the ECO stage takes them for buffers
where they stand on an input port, as sign-off does (run 056). The global
route keeps 10% of M2,
15% of M3, 10% of M5 and M7 in reserve and none of M4 and M6, where 2.1
keeps 5 points more on M2, M3 and M5 and 5 on M4 and M6. The recovery
and ECO stages keep 2.1's 6 ps of setup. Run 044 set them to 3.8 ps, 12 ps
less the gap of 8.2 ps measured there between the flow's timer and the
sign-off's, and commit f2faedd set them back.

The grid keeps the straps and pitches of 2.1. Ten bumps stand at 50 um in
a checkerboard, five columns centred on the die (x = 10.7 to 210.7 um) and
two rows from the bank row's centre line (y = 29.936 and 79.936 um), every
landing square inside the die, with 64 source points for VDD and 68 for
VSS. The last VSS strap on M7 stands at x = 213.95 um, so a band of about
6 um along the east core edge, beside bank 7, has M7 straps of VDD only.
The floorplan check requires the five columns and two rows.
