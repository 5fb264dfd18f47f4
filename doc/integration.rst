Biskra-CPE integration notes
============================

The chip carries four ``biskra_cpe`` blocks, one for each 32-core cluster.
Each is a flat hard block of 241.92 x 120.96 um in ASAP7 with ten SRAM macros
inside. It has two asynchronous clocks (``clk`` at 1.06 GHz in releases
1.0 and 1.1 and at 1.15 GHz in releases 2.0 and 2.1, ``pclk`` at 100 MHz), an APB
target for the cluster's cores, an AXI4 read master toward the fabric, and a
line stream with a credit return toward the cores' ring buffers. The four instances are identical, so everything below applies to
each of them.

The figures below are those of run 020, the whole sign-off from a clean
checkout of commit a63eb4a. Its layout is the same as that of run 019, and
where a figure comes from the layout rather than from the sign-off it was
read from run 020's build. Run 020 ended SIGNOFF PASS with 29 checks
passed and none failed, and the project's own checks after it all passed.
Release 2.0 keeps the pins, abstract, grid and bumps of 1.0, and the section
Release 2.0 gives what changes for it, with the figures of its sign-off run
032. Release 2.1 is a new layout of 2.0 at lower power in the same pins,
and the section Release 2.1 gives what changes for it, with the figures of
run 037. The open items follow the release sections. The last two
sections, Release 3.0 and Release 4.0, give what differs for a chip that
takes the square derivative or the compact derivative of 2.1 instead.

Placement
---------

======================= ============================================== ===========================
Item                    Value                                          Source
======================= ============================================== ===========================
outline                 241.92 x 120.96 um, 29,263 um2                 sign-off report (run 020)
core                    239.22 x 118.26 um, 1.35 um in from each edge  sign-off report (run 020)
signal layers           M2 to M7, nothing above M7                     sign-off routing (run 020)
power layers            M1 and M2 rails, M5 to M7 mesh, M8 and M9      power grid settings
supply pins             VDD and VSS, one port for each bump, made of   LEF abstract (run 020)
                        the net's M9 straps inside the bump's 20 um
                        landing square
======================= ============================================== ===========================

The abstract obstructs M1 to M7 over the whole die, not only the core,
because the block's own wires also run in the 1.35 um margin outside the
core. On M3 and M5 each pin has a notch of one track pitch on both sides and
above it, so that a chip wire can reach it from outside the die. The chip
routes nothing across the block on M1 to M7.

M8 and M9 carry the block's power grid over the whole die (1.6 um straps on a
5.4 um pitch), but the abstract describes only the strap pieces inside the
landing squares and leaves the rest of both layers open. The chip must
therefore keep its own M8 and M9 wires off the block, for example with a
routing blockage over each instance, and reach the block only through the
bumps given under Power. The chip's bump grid must continue the block's 50 um
checkerboard across each instance. A bump just outside the block lands its
square over the edge (the next row north of the block, at y = 129.936 um,
would reach 1.02 um inside it), so such squares are clipped at the outline.

The abstract has no SYMMETRY statement, and the block was laid out and
checked in R0 only, so every instance is placed R0. The south edge faces the
fabric and the rings. No halo around the block was set or checked. Its own
rows stop 1.35 um inside the outline, and no pin lies within 4 um of a
corner.

Pins
~~~~

Every AXI, line-stream and credit pin is on the south edge, with the AXI read
port in the west half and the line stream and credits in the east half. Each
bus runs in ascending bit index from west to east, as the neighbours' buses
do. APB, scan, clocks and resets are on the north edge. The committed pin
order list, doc/pin_order.csv (Biskra-CPE floorplan and power grid, section
Pins), gives the layer and position of all 821 pins. The LEF abstract of run
020 lists them in the same order, and every pin lies within 1.5 nm of its
listed position.

============================= ===== ============ ============ ========= ==========================
Group                         Pins  First pin    Last pin     Pitch     Source
============================= ===== ============ ============ ========= ==========================
south, AXI read port          331   4.284 um     119.772 um   0.350 um  LEF abstract (run 020)
south, line stream, credits   286   122.172 um   237.717 um   0.405 um  LEF abstract (run 020)
north, APB, test, clocks      204   4.572 um     237.357 um   1.147 um  LEF abstract (run 020)
============================= ===== ============ ============ ========= ==========================

Pins alternate between M3 (0.018 x 0.038 um) and M5 (0.024 x 0.084 um).
``m_axi_rdata`` spans 28.044 to 117.333 um and ``line_data`` 123.084 to
226.377 um, and on the north edge ``pclk`` sits at 4.572 um and ``clk`` at
107.964 um (run 020).

Clocks and timing
-----------------

Clocks
~~~~~~

======== ====== ======= ======= ======================== =========================
Clock    Port   func    shift   Pin capacitance at SS    Source
======== ====== ======= ======= ======================== =========================
core_clk clk    943 ps  10 ns   3.33 fF                  Liberty view (run 020)
apb_clk  pclk   10 ns   10 ns   7.38 fF                  Liberty view (run 020)
======== ====== ======= ======= ======================== =========================

The clocks are asynchronous to each other, and the block needs no phase
relation between them. Every path between them ends in a synchronizer or in
a Gray-coded queue and is bounded inside the block.

Each clock is one balanced tree from its port. Every macro's clock pin sits
behind its bank's clock gate, which is an ICGx8DC, and the tree has no buffer
that drives macro gates alone, so the macro pins arrive 17 to 44 ps after the
registers' mean at SS. The table gives the arrival of the rising edge at each
clock pin after the port, on the extracted wires of the final database,
midway between its early and late arrival under the 5% derates. The
registers are every flop of the domain, with the reset synchronizers and the
spare flops (96 on ``clk``, 4 on ``pclk``), and the macro column counts the
ten macros' clock pins.

======== ====== ========= ===================== ======== ======= ================== ========================
Clock    Corner Registers Registers, first/last Mean     Skew    Macro clock pins   Source
======== ====== ========= ===================== ======== ======= ================== ========================
core_clk SS     10,906    218.2 to 241.0 ps     230.7 ps 22.8 ps 247.9 to 274.3 ps  clock report (run 020)
core_clk FF     10,906    128.9 to 144.4 ps     136.8 ps 15.5 ps 145.5 to 163.6 ps  clock report (run 020)
apb_clk  SS     1,029     124.5 to 141.0 ps     138.0 ps 16.5 ps none               clock report (run 020)
apb_clk  FF     1,029     71.6 to 82.5 ps       78.9 ps  10.8 ps none               clock report (run 020)
======== ====== ========= ===================== ======== ======= ================== ========================

The block's own limits are 30 ps of register skew at each corner and 300 ps
of insertion at SS for every register and macro clock pin (Biskra-CPE
specification, section Clock trees).

Port budgets
~~~~~~~~~~~~

Every port is registered at the boundary, and every port budget counts from
the mean clock arrival at the block's registers, not from the clock pin. The
sign-off measured that mean itself, with the macros left out.

======== ========= ========= ========= ============== ========================= =========================
Clock    Mean, SS  Mean, TT  Mean, FF  Port registers Farthest from mean, SS    Source
======== ========= ========= ========= ============== ========================= =========================
core_clk 229.9 ps  170.2 ps  136.8 ps  1,794          9.8 ps (limit 47.2 ps)    sign-off report (run 020)
apb_clk  137.0 ps  99.6 ps   78.5 ps   1,007          10.4 ps                   sign-off report (run 020)
======== ========= ========= ========= ============== ========================= =========================

The outside budgets below assume that the registers across each port see the
edge when the block's registers do. The chip gets that by balancing its tree
to the block's registers, so the ``clk`` pin is a sink that already carries
about 230 ps of insertion at SS and 137 ps at FF. If the trees are balanced
at the pins instead, the neighbours' edge comes early by that insertion. The
time is taken from the block's outputs and from the hold margin at its
inputs, where the block has little to give (its worst hold slack is +7.8 ps
at FF, and the worst endpoint fed from an input, by ``apb_penable``, has
+12.8 ps, run 020). A chip timing run on the block's Liberty views sees this
by itself, because the arcs count from the clock pin and carry the
insertion.

=================================== ===== ======== ================================
Ports                               Dir   Clock    Outside budget
=================================== ===== ======== ================================
``m_axi_r*``, ``m_axi_arready``     in    core_clk 380 ps
AR channel, ``m_axi_rready``        out   core_clk 420 ps
``line_ready``, ``credit_*``        in    core_clk 400 ps
line outputs, ``credit_ready``      out   core_clk 470 ps
APB                                 both  apb_clk  4.5 ns
``scan_in``, ``scan_out``, func     both  own      those of the domain's other ports
``scan_in``, ``scan_out``, shift    both  own      2 ns
=================================== ===== ======== ================================

Every minimum delay is zero from the same reference. Every input was timed
as driven by a BUFx2_ASAP7_75t_L and every output as loaded with 4 fF, which
is a BUFx2 input and a short wire, so the chip must place its own buffer
close to each pin. The inside budgets and their derivation are in the
specification (Biskra-CPE specification, section Budgets).

Corners and margins
~~~~~~~~~~~~~~~~~~~

The block was signed off in two modes, func (``scan_en`` and ``test_mode``
low) and shift (both high), at three corners. Both clocks carry 28 ps of
setup and 8 ps of hold uncertainty in both modes, on top of early and late
derates of 0.95 and 1.05, and the macros' own delays take 0.90 and 1.10
because their views are typical only. The 28 ps is not split between clock
jitter and margin, so the chip's jitter on ``clk`` must fit inside it.

====== ==================== ================================== =========================
Corner Supply, temperature  Used for                           Source
====== ==================== ================================== =========================
SS     0.63 V, 100 C        setup, hold, slew, Liberty view    Liberty view (run 020)
TT     0.70 V               setup, hold, power, clock slew     sign-off report (run 020)
FF     0.77 V, 0 C          setup, hold, Liberty view          Liberty view (run 020)
====== ==================== ================================== =========================

================================= ============================ =========================
Figure                            Value                        Source
================================= ============================ =========================
setup slack, func, SS             +33.1 ps                     sign-off report (run 020)
hold slack, both modes, FF        +7.8 ps                      sign-off report (run 020)
clock slew at registers, TT       24.4 ps, limit 60 ps         sign-off report (run 020)
worst data slew, SS               252.4 ps, limit 320 ps       sign-off report (run 020)
================================= ============================ =========================

Resets
------

Each domain has its own active-low reset. It is asserted asynchronously and
released through a two-flop synchronizer in its own domain, and it is also
synchronized into the other domain. The crossing queues stay in reset on both
sides while either reset is low.

=========== ========= ====================================================
Reset       Domain    Chip requirement
=========== ========= ====================================================
``rst_n``   core_clk  also resets the fabric's read port and the cluster's 32 ring buffers
``presetn`` apb_clk   none beyond the minimum width
=========== ========= ====================================================

Each reset must stay low for at least four ``pclk`` periods (40 ns) with both
clocks running, so that both sides of every crossing queue see it. A shorter
pulse, a glitch included, can leave the two sides of a queue out of step, so
the chip's reset logic must not produce one. The read port and the rings
share ``rst_n`` because the engine drops its outstanding reads and clears its
credit counters, and no response or credit from before the reset may arrive
after it. The reset pins carry no clock, and the chip need only deliver a
clean edge.

The block needs no order of release. The testbench's power-on sequence holds
both resets low for 60 ns and releases ``rst_n`` 7.3 ns before ``presetn``.
Each reset was also run alone, at the 40 ns minimum, in mid-traffic
(testbench runs core_reset and apb_reset, run 020). The final netlist also
came cleanly out of reset from an unknown state (run 020). The reset with the
neighbours' inputs unknown or random passed on the final netlist of run 017
(Biskra-CPE verification notes, section Four-state reset with unknown
neighbours), and the bench of run 020 did not yet drive them so. After the
release the block behaves as follows:

* ``apb_pready`` stays low until two ``pclk`` edges after ``presetn`` rises,
  and an access started then waits for it.
* ``m_axi_arvalid``, ``m_axi_rready`` and ``line_valid`` stay low while
  ``rst_n`` is low and for the cycles of its synchronizer.
* ``credit_ready`` stays low until the credit counters have been cleared and
  is high from then on. Each ring then returns one credit for each free line
  of its buffer and holds each credit until ``credit_ready`` is high. The
  engine counts one credit a cycle, so 128 rings of 16 lines, for example,
  take 2,048 cycles (about 1.9 us) to return theirs.
* A PUSH may fail until STATUS.CORE_RESET reads 0, so boot software polls it
  before the first CLAIM.

Interfaces
----------

APB programming
~~~~~~~~~~~~~~~

The 32 cores of a cluster share one engine through its APB target, which
cannot tell them apart, so ownership of the descriptor window is by a
software convention. A core reads CLAIM, writes the window and then PUSH, and
waits for ``apb_irq`` or polls before it reads DONE. ``apb_irq`` is a level
from a register in the ``pclk`` domain. A PUSH that breaks the rules ends in
PSLVERR, and a credit beyond 256 on one ring raises IRQ_STATUS.CREDIT_ERROR,
which ``rst_n`` or a write of one to IRQ_STATUS bit 1 clears. The register
map, the posting sequence and every case where two requests meet are in the
interface document (Biskra-CPE interface, sections Register map and Requests
that meet).

AXI read master
~~~~~~~~~~~~~~~

The block only reads, and it has no write channels.

===================== =====================================================
Attribute             Value
===================== =====================================================
data width            256 bits, byte 0 in ``m_axi_rdata[7:0]``
address               40 bits, always 32-byte aligned
bursts                INCR, 1 to 16 beats of 32 bytes, never across 4 KB
ID                    ``m_axi_arid`` always 0, ``m_axi_rid`` ignored
ordering              data must return in order
outstanding bursts    at most 8
ARCACHE, ARPROT       4'b0011 (normal, non-cacheable, bufferable), 3'b000
response              any value other than OKAY sets the descriptor's error
===================== =====================================================

The block has no ARLOCK, ARQOS, ARREGION or user ports, so the fabric must
take its defaults for them. ``m_axi_arvalid`` holds with stable address and
length until the transfer, and ``m_axi_rready`` comes from a register.

Line stream and credits
~~~~~~~~~~~~~~~~~~~~~~~

A line transfers at an edge where ``line_valid`` and ``line_ready`` are both
high, at most one a cycle, and its outputs hold until then. It carries up to
eight 32-bit rows in ``line_data``, its row count in ``line_words`` (1 to 8,
with the unused words zero), its destination in ``line_core`` and
``line_column`` (0 for the key column, 1 to 3 for payloads), and the tag of
its descriptor in ``line_tag``. The 32 cores and four columns make 128 rings.
A credit is counted at an edge where ``credit_valid`` and ``credit_ready``
are both high, and the ring holds ``credit_valid``, ``credit_core`` and
``credit_column`` until then. Each ring's counter holds up to 256 credits.

The chip must keep these conditions:

* Each ring drains on its own. A core must not wait for lines of another
  column before it frees lines of this one, because one column chunk can send
  all its 256 lines to a single ring.
* A ring returns one credit for each line of room and holds at most 256
  lines.
* Tags are unique among descriptors whose lines may still be in a ring,
  because ``line_tag`` is how a core tells where one descriptor's rows end.
* Column addresses are 32-byte aligned.

Power
-----

The block has one supply domain, VDD and VSS at 0.70 V, with no power
switches. Its grid is fed from above through a checkerboard of bumps at a
50 um pitch, each landing on a 20 um square of M9, which is one port of the
VDD or VSS pin in the abstract. The lower bump row lies on the centre line of
the staging banks, the densest load. In the block's IR run the supply
entered at the points where each bump's own M8 and M9 straps cross under its
square, 64 points for VDD and 68 for VSS (run 020).

============ ============ ============ ============ ============ ============
Bump row     x 20.960     x 70.960     x 120.960    x 170.960    x 220.960
============ ============ ============ ============ ============ ============
y 79.936     VSS          VDD          VSS          VDD          VSS
y 29.936     VDD          VSS          VDD          VSS          VDD
============ ============ ============ ============ ============ ============

The chip's bumps must land on these square centres (LEF abstract, run 020)
with this polarity. On a chip-wide 50 um checkerboard, each instance is
placed so that its point (20.960, 29.936) um falls on a VDD bump.

================================== ============================== ===========================
Figure                             Value                          Source
================================== ============================== ===========================
virus power, TT, steady window     74.8 mW                        sign-off power (run 020)
of which the ten macros            30.1 mW, assumed               sign-off power (run 020)
of which the clock network         9.8 mW                         sign-off power (run 020)
of which leakage                   0.12 mW                        sign-off power (run 020)
current per rail                   107 mA, from 74.8 mW at 0.70 V derived (run 020)
mean current per bump              21 mA, five bumps a rail       derived (run 020)
largest branch current of the grid VDD 2.68 mA, VSS 2.25 mA       IR run (run 020)
================================== ============================== ===========================

The virus load writes every staging bank every cycle with every clock gate
held open (CTRL.GATE_OPEN). Its power is averaged over the steady window that
the virus run bounds itself (Biskra-CPE specification, section Power-virus
run), which in run 020 ran from 7,078.6 to 9,012.7 ns (2,051 cycles) of the
20,892.6 ns run. Run 017 averaged the whole run, its start and drain
included, and gave 69.4 mW. Each macro counts an assumed 3 mW in place of its
view's own power data. The IR run gives no current for each bump, so the
per-bump figure above is a mean.

The IR limit is 3% of the supply per rail at 1.25 times the virus power.
Static drop is linear in current, so that is 2.4% (16.8 mV) at the virus
power. The drops of the block and of the chip add, so the chip's share is
what the block's own drop leaves.

====== ================== ============================= ============= ================ =======================
Rail   Block drop         Worst point                   Limit         Left for chip    Source
====== ================== ============================= ============= ================ =======================
VDD    8.69 mV (1.24%)    ``rebuffer479`` (167.4, 35.1) 16.8 mV       8.11 mV (1.16%)  IR run (run 020)
VSS    11.26 mV (1.61%)   ``u_bank7`` (236.4, 29.9)     16.8 mV       5.54 mV (0.79%)  IR run (run 020)
====== ================== ============================= ============= ================ =======================

The drop is static, from the virus power above with the macros at their
assumed 3 mW, and the supply is ideal at the source points, so the bumps, the
package and the chip's own wiring to the bumps are the chip's share. No 5 um region of
either rail exceeds the limit (run 020). At 85 mW, the top of the range the
grid was sized for, the VSS drop would scale to 12.8 mV and leave the chip
4.0 mV.

Test
----

``scan_en`` and ``test_mode`` must be low in functional operation.
``scan_en`` selects the chains and is also the test enable of every clock
gate, so every gate is open in shift. ``test_mode`` bypasses the reset
synchronizers, so the tester drives ``rst_n`` and ``presetn`` directly and
holds them steady during shift. Capture uses the functional clocks.

Every flop is a scan flop on one of 56 chains, except the eight flops of the
reset synchronizers and the 100 spare flops. Chains never mix the two clock
domains.

========== ======== ============ ================= ===================== ==========================
Chains     Clock    Chain count  Flops per chain   Flops                 Source
========== ======== ============ ================= ===================== ==========================
0 to 4     pclk     5            204 to 205        1,021                 chain map (run 020)
5 to 55    clk      51           211 to 212        10,806                chain map (run 020)
========== ======== ============ ================= ===================== ==========================

Shift runs both clocks at 100 MHz. The tester drives ``scan_in`` and samples
``scan_out`` within 2 ns of the edge, which leaves 8 ns of the period to the
chain ends inside. Seven of the chains invert between ``scan_in`` and
``scan_out``. A flush of all 56 chains on the final netlist, the pattern
comparison of every ``scan_out`` and the diagnosis of 19 planted faults
passed (run 020).

The chain map (doc/scan_chains.csv, every flop in shift order), the flush
patterns and the diagnosis of a broken chain are in the scan test document
(Biskra-CPE scan test, sections Chain map, Flush patterns and Diagnosis).

Spare cells
-----------

The block carries spare cells for metal-only changes after release. There
are 100 groups of 14 cells: a TIELOx1 that holds every input of its group
low, two each of INVx2, BUFx2, NAND2x1 and NOR2x1, one each of AOI22x1,
OAI22x1, AOI21x1 and OAI21x1, and one SDFHx1 flop, 1,400 cells in all. Sixty
groups lie on an even grid over the core, 24 in a row through the south
strip where the wide buses land, and one on each side of every staging bank.
The flops of the four groups nearest the APB registers are clocked by
``pclk`` and the other 96 by ``clk``, each joined to the nearest leaf of the
tree, and they stay off the scan chains. doc/spare_cells.csv lists every
spare with its cell, place, orientation and clock, and sign-off holds it to
the one the layout writes. The placement rules are in the floorplan document
(Biskra-CPE floorplan and power grid, section Spare cells).

A metal-only change leaves the abstract as it is. The ECO stage that the
layout flow runs between routing and finishing found no miss in run 020's
layout and changes nothing that the chip sees.

Hand-off views
--------------

``make views`` writes the views below from the finished block into
``build/views/biskra_cpe/``. The abstract, the two timing models and the
two interface SDCs are also committed in ``views/``, and the sign-off run
rebuilds them and compares the two copies. The GDS, netlist and SPEF stay out
of the repository as build outputs, which ``make views`` rebuilds from a
clean checkout in about 80 minutes with the layout, and the release record
gives the size and SHA-256 of each (Biskra-CPE hand-off views, section
Views).

======================== ========== ===========================================================
File                     Corner     Use
======================== ========== ===========================================================
``biskra_cpe.lef``       none       chip placement and routing, pins, supply squares, M1 to M7
                                    obstructions
``biskra_cpe_slow.lib``  SS         chip setup and slew timing, func mode
``biskra_cpe_fast.lib``  FF         chip hold timing, func mode
``biskra_cpe_func.sdc``  none       clocks, port budgets, driver and load, func mode
``biskra_cpe_shift.sdc`` none       the same for scan shift
``biskra_cpe.gds``       none       merge into the chip layout (macros are empty cells)
``biskra_cpe.v``         none       gate netlist with scan, for simulation, equivalence and test
``biskra_cpe_slow.spef`` SS         flat chip timing with the block's parasitics
``biskra_cpe_fast.spef`` FF         the same extraction as the slow one
``manifest.txt``         none       SHA-256 and size of every file above
======================== ========== ===========================================================

The kit has one set of extraction rules, so the two SPEF files are the same
extraction. The timing models are written for the func mode only, and they
leave out path exceptions with ``-through`` or ``-to``, so they may be
tighter than the block. Every arc of the models carries the block's derates,
late in the maximum values and early in the minimum ones, and leaves out the
uncertainty, so the chip's timing run must not derate the block's arcs
again. The arcs count from the clock pin and leave out the chip's driver on
it. The header of each model gives the mean clock arrival at the registers
as the sign-off measures it, with a BUFx2_ASAP7_75t_L driving the clock pin
(core_clk 230.7 ps at SS and 136.8 ps at FF, apb_clk 138.0 and 78.9 ps), and
that driver's own delay at the pin (core_clk 9.2 and 5.3 ps). On a sample of
ports of each kind the models agree with flat timing of the same database to
0.6 ps at both corners (Biskra-CPE hand-off views, section Timing models).
The kit ships no layout for the macros.

``make check-views`` checks that the abstract, the netlist and both models
have the same pins with the same directions, and that every port with a
setup or clock-to-output arc fits its budget in the func mode (Biskra-CPE
hand-off views, section Check of the models). On the 1.0 database it passes,
with the worst margins at SS on ``line_ready`` (+96.8 ps) and
``scan_out[35]`` (+64.9 ps). Balance the chip's tree to the means above,
which count from the input of the pin's driver. It does not cover hold,
slew, the shift mode or the 24 ports without an arc.

The committed abstract and models equal those that run 020 rebuilt, and
its manifest.txt gives the SHA-256 and size of every view, so a copy taken
for the chip can be checked against it.

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional change, ECO1, made in metal
only on the 1.0 layout: a write to IRQ_STATUS with bit 1 set clears
CREDIT_ERROR (Biskra-CPE interface, section IRQ_STATUS). Driver software can
then acknowledge a credit overflow without resetting the core domain. A
read right after the clearing write still returns 1, and the bit and the
error term of ``apb_irq`` fall by the third ``pclk`` edge after the write's
setup edge. The clear needs ``clk`` to run.

What changes for the chip:

================================ ================================================================
View or item                     Change in 1.1
================================ ================================================================
register map                     IRQ_STATUS bit 1 is write one to clear; no other register changes
``biskra_cpe_slow.lib``,         rebuilt from the ECO database and committed in views/eco1/ at commit
``biskra_cpe_fast.lib``          e078249; the header means are 1.0's, and the arcs that change are
                                 listed below
``biskra_cpe.v``                 22 spare cells are connected, two 1.0 gates lose their output
                                 net, and four spare flops move to other clock leaves
``biskra_cpe.gds``               new wires on M2 to M7 for 49 nets; cells, places, fill, M8 and
                                 M9 unchanged
``biskra_cpe_*.spef``            rebuilt from the ECO layout
================================ ================================================================

The arcs of 1.1 against 1.0, read at 20 ps and 4 fF by
scripts/compare_models.py, differ by more than 1 ps only on these ports:

============================================ ================================================
Ports                                        Change at SS (FF)
============================================ ================================================
``apb_pwdata[1]``, ``apb_pstrb[0]``          setup +96.9 and +34.4 ps (+46.8 and +16.3 ps),
                                             the new decode behind their port buffers
``apb_paddr[6]``, ``apb_psel``,              up to 13.2 ps (6.5 ps), the new decode's load
``apb_pwrite``
``credit_valid``, ``credit_core``,           setup up to 6.3 ps, hold up to 3.7 ps at FF,
``credit_column``                            because the credit port's clock leaf now also
                                             clocks three ECO flops
``m_axi_rdata[9]``, ``m_axi_rdata[31]``      1.1 to 1.8 ps, wires moved by the router
============================================ ================================================

Every other table of the 3,192 stays within 1 ps. All of these arcs still
fit their budgets in the model check of 1.1.

What does not change: the pins, their order and the outline, the LEF
abstract (the one of ECO1 equals 1.0's byte for byte), the interface SDCs,
the power grid and its bump landings, the macro placement, the clock trees
apart from the four moved flops, and the scan chains with their map and
flush patterns. The chip's floorplan, grid and test program for 1.0 serve
1.1 unchanged. Release 1.1 was built at commit e078249, whose ECO1 views
target wrote the views of 1.1 with a manifest, and the README gives the size
and SHA-256 of each from the release run 027. Those views are rebuilt from
that commit (Biskra-CPE README, section Building).

The four flops of ECO1 stay off the scan chains, so in capture the clear
pulse, and with it ``credit_ready`` and ``credit_error``, are unknown unless
``presetn`` is held low (Biskra-CPE specification, section ECO1).

Release 2.0
-----------

Release 2.0 is the 1.15 GHz grade of the block. It has the function of
release 1.1, so the register map is that of 1.1, and it drops into the chip
where 1.0 stands. Only the core clock's period in the functional mode
changes, from 943 ps to 869 ps. Everything under the pins was laid out again
on a floorplan that follows the data flow (Biskra-CPE specification, section
Release 2.0). The figures of this section come from run 032, the whole
sign-off with ``--record`` from a clean checkout, and from the views that
its build wrote. The body of this document above gives the figures of 1.0
wherever this section names no other.

What changes for the chip:

================================ ================================================================
View or item                     Change in 2.0
================================ ================================================================
``clk`` period, func mode        869 ps; the APB clock and scan shift stay at 10 ns
``biskra_cpe_func.sdc``          the core clock's period only; port budgets and loads unchanged
``biskra_cpe_slow.lib``,         rebuilt from the 2.0 database at 869 ps, with new arcs and new
``biskra_cpe_fast.lib``          header means (below)
``biskra_cpe.v``                 a new synthesis and layout: 74,044 cells synthesized, with
                                 ECO1's four registers as ordinary scan flops
``biskra_cpe.gds``               new cells, places and wires on M1 to M7; written with a fixed
                                 header time, so a rebuild gives the same checksum
``biskra_cpe_*.spef``            rebuilt from the 2.0 layout
scan chains                      a new chain map and flush patterns for the same 56 ports
spare cells                      placed again by the same rules as in 1.0 (doc/spare_cells.csv)
================================ ================================================================

The chip balances its ``clk`` tree to the mean clock arrival at the block's
registers, which the header of each timing model gives. The new tree
arrives later than 1.0's, so each instance's ``clk`` pin is a sink with more
insertion than before:

======== ====== ================ ============ ======================
Clock    Corner Mean in 1.0, 1.1 Mean in 2.0  Source
======== ====== ================ ============ ======================
core_clk SS     230.7 ps         236.8 ps     timing model (run 032)
core_clk FF     136.8 ps         141.3 ps     timing model (run 032)
apb_clk  SS     138.0 ps         168.2 ps     timing model (run 032)
apb_clk  FF     78.9 ps          100.4 ps     timing model (run 032)
======== ====== ================ ============ ======================

The means count from the input of the clock pin's driver, as in 1.0. A chip
that balanced its trees to 1.0's means must give each 2.0 instance 6.1 ps
more on ``clk`` and 30.2 ps more on ``pclk`` at SS. The registers of 2.0
arrive within 26.5 ps of each other on ``clk`` and 11.6 ps on ``pclk`` at SS,
and the macro clock pins at 240.3 to 274.4 ps (clock report, run 032). The
model check of 2.0 passes with the worst margins at SS on ``m_axi_rvalid``
(+52.5 ps) and ``line_valid`` (+150.2 ps).

Power and IR drop at virus activity rise with the clock. The grid and the
bump landings are those of 1.0, so the chip's share of the drop is what the
block's own drop leaves:

==================== ================ ================ ========================
Figure               1.0 and 1.1      2.0              Source
==================== ================ ================ ========================
virus power, TT      74.8 mW          78.6 mW          sign-off power (run 032)
VDD drop             8.69 mV (1.24%)  8.44 mV (1.21%)  IR run (run 032)
VSS drop             11.26 mV (1.61%) 11.44 mV (1.63%) IR run (run 032)
left for the chip    5.54 mV (VSS)    5.36 mV (VSS)    derived (run 032)
==================== ================ ================ ========================

The 56 scan ports and their use do not change. The chains are 5 on
``pclk`` of 204 and 205 flops (1,022, with ECO1's APB register) and 51 on
``clk`` of 211 and 212 flops (10,809, with ECO1's three core registers), and
each chain ends on a flop placed beside its ``scan_out`` pin, so the
functional output budget of the scan ports holds at 869 ps. The chain map,
flush patterns and diagnosis of doc/scan_test.rst are those of 2.0, and a
tester program for 1.0 must take the new map. ECO1's flops are now scanned,
so the coverage gap that 1.1 listed for them is closed.

What does not change: the pins, their places, layers and order, the outline,
the LEF abstract (the 2.0 abstract equals 1.0's byte for byte), the power
grid on M8 and M9 and the bump landings, the shift-mode interface SDC, and
the register map of 1.1. The chip's floorplan and grid for 1.0 serve 2.0
unchanged. The README gives the size and SHA-256 of every 2.0 view from the
release run.

Release 2.1
-----------

Release 2.1 is a new layout of release 2.0 at lower power. It has the RTL,
function and register map of 2.0, the same pins, abstract, grid and bumps,
and the same period of 869 ps, and it drops into the chip where 2.0 stands.
Only the layout under the pins changes: a clock tree sized by load, chains
cut again by clock leaf, less hold padding, and a power-recovery stage that
sizes cells down and moves flops and logic to slower Vt where setup allows
(Biskra-CPE specification, section Release 2.1). The figures of this
section come from run 037, the whole sign-off with ``--record`` from a clean
checkout, and from the views that its build wrote.

What changes for the chip:

================================ ================================================================
View or item                     Change in 2.1
================================ ================================================================
virus power                      74.8 mW (74.775) in place of 78.6 mW, at the same period
``biskra_cpe_slow.lib``,         rebuilt from the 2.1 database, with new arcs and new header
``biskra_cpe_fast.lib``          means (below)
``biskra_cpe.v``                 the synthesis of 2.0 in the new layout: 83,661 cells, 33,543
                                 RVT, 39,522 LVT and 10,596 SLVT, with the same ports
``biskra_cpe.gds``               new cells, places and wires on M1 to M7, fixed header time
``biskra_cpe_*.spef``            rebuilt from the 2.1 layout
scan chains                      the same 56 chains, ends and lengths, in a new order (below)
spare cells                      the same 1,400 cells and clocks; 284 of them moved by up to
                                 2.8 um in legalization (doc/spare_cells.csv)
================================ ================================================================

The mean clock arrival at the registers moves a little earlier on ``clk``
and later on ``pclk``. Both stay within 10 ps of 2.0's, so a chip balanced
to 2.0's means needs no change of its tree:

======== ====== ============ ============ ============ ======================
Clock    Corner Mean in 2.0  Mean in 2.1  Shift        Source
======== ====== ============ ============ ============ ======================
core_clk SS     236.8 ps     230.9 ps     -5.9 ps      timing model (run 037)
core_clk FF     141.3 ps     137.2 ps     -4.1 ps      timing model (run 037)
apb_clk  SS     168.2 ps     174.6 ps     +6.4 ps      timing model (run 037)
apb_clk  FF     100.4 ps     103.8 ps     +3.4 ps      timing model (run 037)
======== ====== ============ ============ ============ ======================

The registers of 2.1 arrive within 28.0 ps of each other on ``clk`` at
SS and 22.2 ps at FF, and the 18 macro clock pins, the register files'
write clocks now included, at 260.2 to 276.5 ps at SS (clock report, run 037).
The model check of 2.1 passes with the worst margins at SS on ``m_axi_arready`` (+26.1 ps)
and ``line_valid`` (+76.1 ps).

Power and IR drop at virus activity, on the grid and bump landings of 1.0:

==================== ================ ================ ========================
Figure               2.0              2.1              Source
==================== ================ ================ ========================
virus power, TT      78.6 mW          74.8 mW          sign-off power (run 037)
of it in the cells   48.6 mW          44.8 mW          power table (run 037)
leakage, TT          0.23 mW          0.16 mW          power table (run 037)
VDD drop             8.44 mV (1.21%)  8.25 mV (1.18%)  IR run (run 037)
VSS drop             11.44 mV (1.63%) 11.28 mV (1.61%) IR run (run 037)
==================== ================ ================ ========================

Most of the 3.8 mW saved is in the cells the chip never sees: the clock
tree (-2.09 mW), the hold buffers (-0.64 mW), the flops (-0.59 mW), the
logic (-0.34 mW) and the repair buffers (-0.20 mW), from ``make
power-report`` on run 037's instance table (runs/037_signoff_2_1.rst). The
macros still count an assumed 3 mW each. The drop is lower on both rails,
so the chip's share grows a little, to 5.52 mV on VSS.

The 56 scan ports, domains, lengths and end flops are those of 2.0, and
chains 2, 4, 5, 22 and 39 still invert. The chains are cut again once the
tree is built, so that most scan links join two flops of one clock leaf, and
the order inside each chain is new. The chain map, flush patterns and
diagnosis of doc/scan_test.rst are those of 2.1, and a tester program for
2.0 must take the new map.

What does not change: the pins, their places, layers and order, the outline,
the LEF abstract (equal to 1.0's byte for byte), the two interface SDCs, the
power grid on M8 and M9 and the bump landings, the register map and the
period. The README gives the size and
SHA-256 of every 2.1 view from the release run.

Estimates and sampled checks
----------------------------

====================================== =================================================================
Item                                   What it rests on
====================================== =================================================================
power                                  TT only, activity from a run without cell delays, no glitch power
parasitics                             one set of RC rules for SS and FF (108.6 pF of wire at both, run 020)
LVS                                    metal traced to the cell pins, no device extracted, macros as black boxes
antennas                               not checked, because the kit has no antenna rules
equivalence with the RTL               11,855 of 37,240 compare points rest on 64 random runs of 20,000
                                       cycles (run 020), ``scan_en`` and ``test_mode`` low, ``scan_out``
                                       not compared
capture timing                         no mode has ``test_mode`` high with ``scan_en`` low
====================================== =================================================================

Open items
----------

Run 020 passed every check, so the items below are limits of the sign-off
rather than failures.

* Mutant 103 of the sign-off mutant list (an inverted term in the scatter
  window's ``blocked`` flag) survives the testbench. An inductive invariant
  proves it equivalent for the window with the allocator's guarantees and
  open clock gates, but not with the allocator's RTL or the gated clocks
  (Biskra-CPE verification notes, section Surviving mutants).
* DRC ran on 65 of the 325 windows of 10 um, and 96,997 markers in 13 rules
  that stock blocks break too were left unjudged (run 020).
* The macros' timing views are typical only, so every path through a macro
  is an estimate, with a 10% derate at every corner.
* Each macro counts an assumed 3 mW, 30 mW of the virus power.
* The abstract leaves M8 and M9 open outside the landing squares although
  the block's grid fills them (see Placement).
* The timing models cover the func mode only (see Hand-off views).
* The reset with the neighbours' inputs unknown or random was last run on
  the netlist of run 017 before the release run, which runs it as one of
  its own checks.

A read of this repository from the chip's side found these further gaps,
which stay open for the chip team:

* The IR run gives no current for each bump, only the mean of about 21 mA a
  bump at virus power, and there is no dynamic drop, no power at SS or FF
  and no leakage in the timing models.
* No halo or instance spacing was set or checked, though each of the 617
  south pins wants a chip buffer close to it.
* There are no TT or shift-mode timing models, and the slow and fast SPEF
  are one extraction.
* Test data is the chain flush and its diagnosis only: no capture or ATPG
  patterns, no fault coverage, and no timing mode with ``test_mode`` high
  and ``scan_en`` low. The patterns are in the project's own text format.
* The block states no bandwidth or read latency that it needs from the
  fabric, and no ring depth beyond the credit rules.
* The GDS holds the ten macros as empty cells, since the kit has no layout
  for them.

Release 3.0: the square derivative
----------------------------------

Release 3.0 is a second layout of release 2.1, ``biskra_cpe_sq``, for a
chip that has a square slot for the engine. It has the RTL, function and
register map of 2.1 in a die of 171.18 x 171.18 um (Biskra-CPE
specification, section Release 3.0: the square derivative). Both layouts
carry the cell name ``biskra_cpe``, as module, LEF macro and GDS top cell,
so a chip library holds one of the two, never both.

What does not change: the function and register map, the ports and their
directions, the port budgets, the clocks and their periods in both modes,
the resets and the conditions on them, the APB, AXI, line-stream and credit
protocols, the pin order on each edge, the pin layers, and the supply of
VDD and VSS on bumps at a 50 um pitch. The rules of the abstract under
Placement also hold, so every instance is placed R0 and the chip keeps its
own M8 and M9 off the block.

======================== ===============================================================
View or item             In the derivative
======================== ===============================================================
outline                  171.18 x 171.18 um (29,302.6 um2), core 1.35 um in from each edge
pin places               the same order on new places (below), doc/sq/pin_order.csv
timing models            views/sq/biskra_cpe_slow.lib and biskra_cpe_fast.lib, with new
                         arcs and new header means
interface SDCs           views/sq/biskra_cpe_func.sdc and biskra_cpe_shift.sdc, with the
                         clocks and budgets of 2.1
LEF                      views/sq/biskra_cpe.lef, new size, pins and landing squares
netlist, GDS, SPEF       new, built by ``make VARIANT=sq views`` into
                         build/sq/views/biskra_cpe with their manifest
scan chains              the same 56 ports and domains, a new chain map
                         (doc/sq/scan_chains.csv) and new flush patterns
spare cells              placed by the same rules, doc/sq/spare_cells.csv
IR map, bump landings    doc/sq/ir_map.png, and the bumps below
IR sources               signoff/power_sources_sq.toml
power                    measured on the derivative against the same 74.8 mW
======================== ===============================================================

The pins of the first floorplan of the derivative, from its DEF:

============================= ===== ============ ============ =========
Group                         Pins  First pin    Last pin     Pitch
============================= ===== ============ ============ =========
south, AXI read port          331   4.284 um     84.492 um    0.243 um
south, line stream, credits   286   86.748 um    167.049 um   0.282 um
north, APB, test, clocks      204   4.380 um     166.797 um   0.800 um
============================= ===== ============ ============ =========

The chip's neighbours must reach these places, at about 0.24 um a pin in
the AXI half where 2.1 has 0.35 um. The bumps form a checkerboard of four
columns and three rows, with the lowest row on the bank row's centre line:

============ ============ ============ ============ ============
Bump row     x 10.590     x 60.590     x 110.590    x 160.590
============ ============ ============ ============ ============
y 129.936    VDD          VSS          VDD          VSS
y 79.936     VSS          VDD          VSS          VDD
y 29.936     VDD          VSS          VDD          VSS
============ ============ ============ ============ ============

On a chip-wide 50 um checkerboard, each instance is placed so that its
point (10.590, 29.936) um falls on a VDD bump. The next row north of the
block would land its square 1.24 um inside it and is clipped at the
outline.

The chip balances its ``clk`` tree to the mean clock arrivals in the headers
of the derivative's timing models, not to the 230.9 ps (SS) and 137.2 ps
(FF) of 2.1:

======== ====== ============ ============ ============ ======================
Clock    Corner Mean in 2.1  Mean in 3.0  Shift        Source
======== ====== ============ ============ ============ ======================
core_clk SS     230.9 ps     240.1 ps     +9.2 ps      timing model (run 040)
core_clk FF     137.2 ps     144.0 ps     +6.8 ps      timing model (run 040)
apb_clk  SS     174.6 ps     172.9 ps     -1.7 ps      timing model (run 040)
apb_clk  FF     103.8 ps     101.6 ps     -2.2 ps      timing model (run 040)
======== ====== ============ ============ ============ ======================

The port registers lie up to 11.5 ps from the mean at SS (the sign-off's
port skew), and the arcs of the models carry that spread. Their check
against the port budgets passes with the worst margins at SS on
``m_axi_rvalid`` (+28.1 ps) and ``credit_ready`` (+25.9 ps). The registers
arrive within 26.7 ps of each other on ``clk`` at SS and 17.6 ps at FF, and
the 18 macro clock pins at 220.6 to 279.2 ps at SS (clock report, run 040).

==================== ================ ================ ========================
Figure               2.1              3.0              Source
==================== ================ ================ ========================
virus power, TT      74.8 mW          74.0 mW          sign-off power (run 040)
of it in the cells   44.8 mW          44.0 mW          power table (run 040)
VDD drop             8.25 mV (1.18%)  10.46 mV (1.49%) IR run (run 040)
VSS drop             11.28 mV (1.61%) 8.04 mV (1.15%)  IR run (run 040)
==================== ================ ================ ========================

The worst VDD region lies in the east band beside bank 7, where the
block's last VDD strap on M7 ends 9.6 um short of the core edge, so the
chip's share of the drop is 6.34 mV on VDD and 8.76 mV on VSS. The 56 scan
ports, domains and lengths are those of 2.1 (5 chains on ``pclk``, 51 on
``clk``, 204 to 212 flops), each chain ends within 13.4 um of its
``scan_out`` pin, and the chain map, flush patterns and diagnosis are the
derivative's own (doc/sq/scan_chains.csv, ``make VARIANT=sq
scan-diagnosis``). The README gives the size and SHA-256 of every view of
the derivative.

Release 4.0: the compact derivative
-----------------------------------

Release 4.0 is a third layout of release 2.1, ``biskra_cpe_dense``, for a
chip whose floorplan gives the engine a 2:1 slot 16% smaller than 2.1's. It
has the RTL, function and register map of 2.1 in a die of 221.40 x 110.70 um
(Biskra-CPE specification, section Release 4.0: the compact derivative).
All three layouts carry the cell name ``biskra_cpe``, as module, LEF macro
and GDS top cell, so a chip library holds one of them, never two. The
outline, pins and bumps of this section are those of the current 4.0
layout; its clock arrivals, power and drop are in section Releases 2.2, 3.1
and 4.0.

What does not change: everything that section Release 3.0 lists as
unchanged, and the rules of the abstract under Placement, so every instance
is placed R0 and the chip keeps its own M8 and M9 off the block.

======================== ===============================================================
View or item             In the derivative
======================== ===============================================================
outline                  221.40 x 110.70 um (24,509 um2), core 1.35 um in from each edge
pin places               the same order on new places (below), doc/dense/pin_order.csv
timing models            views/dense/biskra_cpe_slow.lib and biskra_cpe_fast.lib, with
                         new arcs and new header means
interface SDCs           views/dense/biskra_cpe_func.sdc and biskra_cpe_shift.sdc,
                         byte for byte 2.1's
LEF                      views/dense/biskra_cpe.lef, new size, pins and landing squares
netlist, GDS, SPEF       new, built by ``make VARIANT=dense views`` into
                         build/dense/views/biskra_cpe with their manifest
scan chains              the same 56 ports and domains, a new chain map
                         (doc/dense/scan_chains.csv) and new flush patterns
spare cells              placed by the same rules, doc/dense/spare_cells.csv
IR map, bump landings    doc/dense/ir_map.png, and the bumps below
IR sources               signoff/power_sources_dense.toml
power                    measured on the derivative against the same 74.8 mW
======================== ===============================================================

The pins of the derivative, from its DEF:

============================= ===== ============ ============ =========
Group                         Pins  First pin    Last pin     Pitch
============================= ===== ============ ============ =========
south, AXI read port          331   4.284 um     109.500 um   0.319 um
south, line stream, credits   286   111.660 um   217.233 um   0.370 um
north, APB, test, clocks      204   4.524 um     216.873 um   1.046 um
============================= ===== ============ ============ =========

``pclk`` sits at x = 4.524 um and ``clk`` at 98.652 um on the north edge.
The ten bumps keep 2.1's count, five columns and two rows, with the lower
row on the bank row's centre line:

=========== ========== ========== ========== ========== ==========
Bump row    x 10.700   x 60.700   x 110.700  x 160.700  x 210.700
=========== ========== ========== ========== ========== ==========
y 79.936    VSS        VDD        VSS        VDD        VSS
y 29.936    VDD        VSS        VDD        VSS        VDD
=========== ========== ========== ========== ========== ==========

On a chip-wide 50 um checkerboard, each instance is placed so that its
point (10.700, 29.936) um falls on a VDD bump. No landing of the
neighbouring rows and columns reaches into the block.

The same power in 16% less area raises the current density, but the ten
landings of 2.1 stay, each carrying about 21 mA at virus power. The 56 scan
ports and domains are those of 2.1 (5 chains on ``pclk``, 51 on ``clk``),
and the chain map, flush patterns and diagnosis are the derivative's own
(doc/dense/scan_chains.csv, ``make VARIANT=dense scan-diagnosis``).

Releases 2.2, 3.1 and 4.0
-------------------------

The three current layouts carry one RTL with two changes against 2.1
(Biskra-CPE specification, section Releases 2.2, 3.1 and 4.0). A core
whose ring holds its lines back now stalls only the groups that have rows
for it, so the other cores' lines keep leaving while it waits. The
condition that each ring drains on its own (section Line stream and
credits) stands: once a ring's partition has no free slot, the first group
with a row for it waits in S1, and every group behind it waits too.
STATUS.QUEUED reads 0 while
CORE_RESET reads 1. The pins, LEF abstracts, interface SDCs, grids and bump
landings of each layout are unchanged; the timing models, netlists, SPEF,
GDS and chain maps are new, and the chip balances its ``clk`` tree to the
new mean arrivals in the models' headers:

======== ====== ============== ============== ============== ======================
Clock    Corner 2.2            3.1            4.0            Source
======== ====== ============== ============== ============== ======================
core_clk SS     233.4 ps       252.9 ps       231.9 ps       timing models
core_clk FF     137.2 ps       150.9 ps       132.7 ps       timing models
apb_clk  SS     168.3 ps       147.0 ps       155.7 ps       timing models
apb_clk  FF     100.7 ps       84.2 ps        89.0 ps        timing models
======== ====== ============== ============== ============== ======================

The earlier means were 230.9, 137.2, 174.6 and 103.8 ps in 2.1, 240.1,
144.0, 172.9 and 101.6 ps in 3.0, and 237.9, 141.6, 156.9 and 89.2 ps in the
first 4.0 layout (run 046), in the order of the table.

==================== ================ ================ ================ =====================
Figure               2.2              3.1              4.0              Source
==================== ================ ================ ================ =====================
virus power, TT      74.458 mW        74.378 mW        74.136 mW        sign-off power
VDD drop             8.09 mV (1.16%)  10.50 mV (1.50%) 8.63 mV (1.23%)  sign-off IR
VSS drop             11.20 mV (1.60%) 8.09 mV (1.16%)  8.75 mV (1.25%)  sign-off IR
port registers, SS   11.4 ps          17.1 ps          11.5 ps          sign-off port skew
==================== ================ ================ ================ =====================

The figures are those of the record runs 049 (2.2), 052 (3.1) and 057
(4.0), which all passed. The models of 4.0 keep +1.0 ps on the worst input
at SS (``m_axi_rvalid``), the thinnest margin of the three. The chip takes
one of the three layouts, whose views the README lists with their sizes and SHA-256.
