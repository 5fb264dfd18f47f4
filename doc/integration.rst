Biskra-CPE integration notes
============================

The chip carries four ``biskra_cpe`` blocks, one for each 32-core cluster.
Each is a flat hard block of 241.92 x 120.96 um in ASAP7 with ten SRAM macros
inside. It has two asynchronous clocks (``clk`` at 1.06 GHz, ``pclk`` at
100 MHz), an APB target for the cluster's cores, an AXI4 read master toward
the fabric, and a line stream with a credit return toward the cores' ring
buffers. The four instances are identical, so everything below applies to
each of them.

The figures below are those of run 017, the whole sign-off from a clean
checkout at the RTL freeze. The block is not signed off yet, and a later run
will replace them. The open items are listed at the end.

Placement
---------

======================= ============================================== ===========================
Item                    Value                                          Source
======================= ============================================== ===========================
outline                 241.92 x 120.96 um, 29,263 um2                 sign-off report (run 017)
core                    239.22 x 118.26 um, 1.35 um in from each edge  sign-off report (run 017)
signal layers           M2 to M7, nothing above M7                     sign-off routing (run 017)
power layers            M1 and M2 rails, M5 to M7 mesh, M8 and M9      power grid settings
supply pins             VDD and VSS, full-height M9 straps, 1.6 um     abstract (run 017)
                        wide, one of each net every 5.4 um
======================= ============================================== ===========================

The abstract obstructs M1 to M9 over the whole outline, so the chip routes
nothing across the block. M1 to M7 carry the block's own signals, and M8 and
M9 carry its power grid, which the chip feeds only through the bumps given
under Power.

The block was laid out and checked in R0 only. The south edge must face the
fabric and the rings. A cluster on the far side of the fabric can take MX,
which keeps the west-to-east bit order with the pins on the top edge, but no
check ran in that orientation. MY and R180 reverse the bit order and must not
be used. The bump positions below are in block coordinates and move with the
orientation.

No halo around the block was set or checked. Its own rows stop 1.35 um
inside the outline, and no pin lies within 4 um of a corner.

Pins
~~~~

Every AXI, line-stream and credit pin is on the south edge, with the AXI read
port in the west half and the line stream and credits in the east half. Each
bus runs in ascending bit index from west to east, as the neighbours' buses
do. APB, scan, clocks and resets are on the north edge. The committed pin
order list (Biskra-CPE floorplan and power grid, section Pins) gives the layer
and position of all 821 pins and matches the abstract of run 017.

============================= ===== ============ ============ ========= ==========================
Group                         Pins  First pin    Last pin     Pitch     Source
============================= ===== ============ ============ ========= ==========================
south, AXI read port          331   4.284 um     119.772 um   0.350 um  pin order list (run 017)
south, line stream, credits   286   122.172 um   237.717 um   0.405 um  pin order list (run 017)
north, APB, test, clocks      204   4.572 um     237.357 um   1.147 um  pin order list (run 017)
============================= ===== ============ ============ ========= ==========================

Pins alternate between M3 (0.018 x 0.038 um) and M5 (0.024 x 0.084 um).
``m_axi_rdata`` spans 28.044 to 117.333 um and ``line_data`` 123.084 to
226.377 um, and on the north edge ``pclk`` sits at 4.572 um and ``clk`` at
107.964 um (run 017).

Clocks and timing
-----------------

Clocks
~~~~~~

======== ====== ======= ======= ======================== =========================
Clock    Port   func    shift   Pin capacitance at SS    Source
======== ====== ======= ======= ======================== =========================
core_clk clk    943 ps  10 ns   8.55 fF                  Liberty view (run 017)
apb_clk  pclk   10 ns   10 ns   7.48 fF                  Liberty view (run 017)
======== ====== ======= ======= ======================== =========================

The clocks are asynchronous to each other, and the block needs no phase
relation between them. Every path between them ends in a synchronizer or in
a Gray-coded queue and is bounded inside the block.

The table gives the arrival of the rising edge at each register clock pin
after the clock pin, on the extracted wires, midway between its early and
late arrival under the 5% derates. The macros' clock pins sit behind their
banks' clock gates and arrive later.

======== ====== ========= ===================== ======== ======= ================== ========================
Clock    Corner Registers Registers, first/last Mean     Skew    Macro clock pins   Source
======== ====== ========= ===================== ======== ======= ================== ========================
core_clk SS     10,810    214.2 to 239.6 ps     225.8 ps 25.4 ps 297.2 to 310.8 ps  clock report (run 017)
core_clk FF     10,810    124.6 to 139.6 ps     130.7 ps 15.0 ps 162.4 to 173.2 ps  clock report (run 017)
apb_clk  SS     1,025     127.6 to 141.9 ps     137.9 ps 14.3 ps none               clock report (run 017)
apb_clk  FF     1,025     72.9 to 82.1 ps       78.6 ps  9.2 ps  none               clock report (run 017)
======== ====== ========= ===================== ======== ======= ================== ========================

Port budgets
~~~~~~~~~~~~

Every port is registered at the boundary, and every port budget counts from
the mean clock arrival at the block's registers, not from the clock pin. The
sign-off measured that mean itself, with the macros left out.

======== ========= ========= ========= ============== ========================= =========================
Clock    Mean, SS  Mean, TT  Mean, FF  Port registers Farthest from mean, SS    Source
======== ========= ========= ========= ============== ========================= =========================
core_clk 224.1 ps  163.8 ps  130.2 ps  1,794          10.9 ps (limit 47.2 ps)   sign-off report (run 017)
apb_clk  136.6 ps  99.1 ps   78.0 ps   1,007          10.5 ps                   sign-off report (run 017)
======== ========= ========= ========= ============== ========================= =========================

The outside budgets below assume that the registers across each port see the
edge when the block's registers do. The chip gets that by balancing its tree
to the block's registers, so the ``clk`` pin is a sink that already carries
about 224 ps of insertion at SS and 130 ps at FF. If the trees are balanced
at the pins instead, the neighbours' edge comes early by that insertion. The
time is taken from the block's outputs and from the hold margin at its
inputs, where the block has little to give (its worst hold path starts at
``scan_in[0]``, +5.7 ps at FF, run 017). A chip timing run on the block's
Liberty views sees this by itself, because the views carry the insertion.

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

Every minimum delay is zero from the same reference. Every input was timed as driven by a
BUFx2_ASAP7_75t_L and every output as loaded with 4 fF, which is a BUFx2
input and a short wire, so the chip must place its own buffer close to each
pin. The inside budgets and their derivation are in the specification
(Biskra-CPE specification, section Budgets).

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
SS     0.63 V, 100 C        setup, hold, slew, Liberty view    Liberty view (run 017)
TT     0.70 V               setup, hold, power, clock slew     sign-off report (run 017)
FF     0.77 V, 0 C          setup, hold, Liberty view          Liberty view (run 017)
====== ==================== ================================== =========================

================================= ============================ =========================
Figure                            Value                        Source
================================= ============================ =========================
setup slack, func, SS             +48.0 ps                     sign-off report (run 017)
hold slack, both modes, FF        +5.7 ps                      sign-off report (run 017)
clock slew at registers, TT       24.7 ps, limit 60 ps         sign-off report (run 017)
worst data slew, SS               344.6 ps, limit 320 ps       sign-off report (run 017)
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
the chip's reset logic must never produce one. The read port and the rings
share ``rst_n`` because the engine drops its outstanding reads and clears its
credit counters, so no response or credit from before the reset may arrive
after it. The reset pins carry no clock, and the chip need only deliver a
clean edge.

The block needs no order of release. The bench's power-on sequence holds both
resets low for 60 ns and releases ``rst_n`` 7.3 ns before ``presetn``. Each
reset was also run alone, at the 40 ns minimum, in mid-traffic (bench runs
core_reset and apb_reset, run 017). After the release the block behaves as
follows:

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

The register map and every case where two requests meet are in the interface
document (Biskra-CPE interface, sections Register map and Requests that
meet). The cores of a cluster share one engine, which cannot tell them apart,
so ownership of the descriptor window is by convention. A core posts a
descriptor as follows:

#. Read CLAIM. A 1 gives it the window until its PUSH. A 0 means another core
   holds the window, four descriptors are queued or the core domain is in
   reset, and the core tries again later.
#. Write the window: KEY_LO and KEY_HI, the payload addresses that FORMAT
   names, ROWS, FORMAT and TAG.
#. Write PUSH. The descriptor enters the queue and the claim is released.
#. Wait for ``apb_irq`` with CTRL.DONE_IRQ_EN set, or poll
   IRQ_STATUS.DONE_PENDING.
#. Read DONE. Bit 31 is VALID, bit 8 is ERROR and bits 7:0 are the TAG.
   Completions return in push order, and a read of an empty queue returns 0.

============================================ ====================================== ==========================================
Case                                         Seen as                                Meaning or action
============================================ ====================================== ==========================================
PUSH without a claim                         PSLVERR, nothing changes               claim first
PUSH of an illegal window                    PSLVERR, claim kept                    correct the fields and push again
PUSH while the core domain is in reset       PSLVERR, claim cleared                 wait for CORE_RESET 0, start from CLAIM
read response other than OKAY                DONE.ERROR set                         its lines were sent as if good
credit beyond 256 on one ring                IRQ_STATUS.CREDIT_ERROR, ``apb_irq``   ring fault, cleared only by ``rst_n``
                                             with CTRL.ERROR_IRQ_EN
four completions unread                      engine takes no new descriptor         read DONE
============================================ ====================================== ==========================================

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

* Each ring drains on its own. A core must never wait for lines of another
  column before it frees lines of this one, because one column chunk can send
  all its 256 lines to a single ring.
* A ring returns one credit for each line of room and never holds more than
  256 lines.
* Tags are unique among descriptors whose lines may still be in a ring,
  because ``line_tag`` is how a core tells where one descriptor's rows end.
* Column addresses are 32-byte aligned.

Power
-----

The block has one supply domain, VDD and VSS at 0.70 V, with no power
switches. Its grid is fed from above through a checkerboard of bumps at a
50 um pitch, each landing on a 20 um square of M9. The lower bump row lies on
the centre line of the staging banks, the densest load. In the block's IR run
the supply entered at the points where each bump's own M8 and M9 straps cross
under its square, 64 points for VDD and 68 for VSS (run 017).

============ ============ ============ ============ ============ ============
Bump row     x 20.960     x 70.960     x 120.960    x 170.960    x 220.960
============ ============ ============ ============ ============ ============
y 79.936     VSS          VDD          VSS          VDD          VSS
y 29.936     VDD          VSS          VDD          VSS          VDD
============ ============ ============ ============ ============ ============

The chip's bumps must land at these positions (run 017) with this polarity.
On a chip-wide 50 um checkerboard, each instance is placed so that its point
(20.960, 29.936) um in R0 falls on a VDD bump.

================================== ============================== ===========================
Figure                             Value                          Source
================================== ============================== ===========================
virus power, TT, whole run         69.4 mW                        sign-off power (run 017)
of which the ten macros            30.1 mW, assumed               sign-off power (run 017)
of which the clock network         9.6 mW                         sign-off power (run 017)
of which leakage                   0.14 mW                        sign-off power (run 017)
current per rail                   99 mA, from 69.4 mW at 0.70 V  derived (run 017)
mean current per bump              20 mA, five bumps a rail       derived (run 017)
largest branch current of the grid VDD 2.54 mA, VSS 2.14 mA       IR run (run 017)
================================== ============================== ===========================

The virus load writes every staging bank every cycle with every clock gate
held open (CTRL.GATE_OPEN). The figure of run 017 averages the whole virus
run of 20.9 us, its start and its drain included. The sign-off now takes the
power over the run's steady window only, so the next run will give a figure
that is likely higher, and the IR drop rises with it. Each macro counts an
assumed 3 mW in place of its view's own power data. The IR run gives no
current for each bump, so the per-bump figure above is a mean.

The IR limit is 3% of the supply per rail at 1.25 times the virus power.
Static drop is linear in current, so that is 2.4% (16.8 mV) at the virus
power. The drops of the block and of the chip add, so the chip's share is
what the block's own drop leaves.

====== ================== ========================= ============= ================ =======================
Rail   Block drop         Worst point               Limit         Left for chip    Source
====== ================== ========================= ============= ================ =======================
VDD    8.26 mV (1.18%)    ``u_bank3`` (172.6, 29.9) 16.8 mV       8.54 mV (1.22%)  IR run (run 017)
VSS    11.00 mV (1.57%)   ``u_bank7`` (236.4, 29.9) 16.8 mV       5.80 mV (0.83%)  IR run (run 017)
====== ================== ========================= ============= ================ =======================

The drop is static, from the virus power above with the macros at their
assumed 3 mW, and the supply is ideal at the source points, so the bumps,
the package and any chip wiring above M9 are the chip's share. No 5 um region
of either rail exceeds the limit (run 017). At 85 mW, the top of the range
the grid was sized for, the VSS drop would scale to 13.5 mV and leave the
chip 3.3 mV.

Test
----

``scan_en`` and ``test_mode`` must be low in functional operation.
``scan_en`` selects the chains and is also the test enable of every clock
gate, so every gate is open in shift. ``test_mode`` bypasses the reset
synchronizers, so the tester drives ``rst_n`` and ``presetn`` directly and
holds them steady during shift. Capture uses the functional clocks.

Every flop is a scan flop on one of 56 chains, except the eight flops of the
reset synchronizers. Chains never mix the two clock domains.

========== ======== ============ ================= ===================== ==========================
Chains     Clock    Chain count  Flops per chain   Flops                 Source
========== ======== ============ ================= ===================== ==========================
0 to 4     pclk     5            204 to 205        1,021                 scan flush (run 017)
5 to 55    clk      51           211 to 212        10,806                scan flush (run 017)
========== ======== ============ ================= ===================== ==========================

Shift runs both clocks at 100 MHz. The tester drives ``scan_in`` and samples
``scan_out`` within 2 ns of the edge, which leaves 8 ns of the period to the
chain ends inside. Seven of the chains invert between ``scan_in`` and
``scan_out``, and a flush of all 56 chains on the final netlist passed
(run 017).

The scan test document, being written now, will give the chain map, the
chain-integrity patterns and the diagnosis of a broken chain.

Hand-off views
--------------

``make views`` writes the views below from the finished block. The set is
being completed now. Run 017 wrote one SPEF, whose RC rules serve SS and FF
alike, and none of its views is committed, since netlists, GDS and SPEF stay
out of the repository.

======================= ============ ===========================================================
View                    Corner       Use
======================= ============ ===========================================================
GDS                     none         merge into the chip layout (macros are empty cells)
LEF abstract            none         chip placement and routing, pins and obstructions
Liberty                 SS           chip setup and slew timing, func mode
Liberty                 FF           chip hold timing, func mode
netlist with scan       none         chip gate-level simulation, equivalence and test
SPEF                    SS and FF    flat chip timing with the block's parasitics
interface SDC           none         clocks, port budgets, driver and load for budgeted timing
======================= ============ ===========================================================

The Liberty views are written for the func mode only, and they leave out
path exceptions with ``-through`` or ``-to``, so they may be tighter than the
block. The kit ships no layout for the macros.

Estimates and sampled checks
----------------------------

====================================== =================================================================
Item                                   What it rests on
====================================== =================================================================
macro timing                           typical-only views with a 10% derate at every corner
macro power                            3 mW a macro, 30 mW of the virus power (run 017)
power                                  TT only, activity from a run without cell delays, no glitch power
parasitics                             one set of RC rules for SS and FF (108.6 pF of wire at both, run 017)
DRC                                    65 of the 325 windows of 10 um, with 95,614 markers (run 017) in
                                       14 rules that stock blocks break too left unjudged
LVS                                    metal traced to the cell pins, no device extracted, macros as black boxes
antennas                               not checked, because the kit has no antenna rules
equivalence of the final netlist       1,551 of 37,240 compare points rest on 64 random runs of 20,000
with the RTL                           cycles (run 017), ``scan_en`` and ``test_mode`` low, ``scan_out`` not compared
capture timing                         no mode has ``test_mode`` high with ``scan_en`` low
====================================== =================================================================

Open items
----------

* The slew at ``hold15275/Y`` is 344.6 ps against 320 ps at SS in both modes
  (run 017). It is a hold buffer that drives 11 write-mask pins of a staging
  bank. An ECO stage on the routed database will resize it and is not written
  yet. The Liberty and SPEF views of run 017 include the miss.
* The macro clock pins of ``core_clk`` arrive at up to 310.8 ps at SS against
  the block's own insertion budget of 300 ps (run 017). Register skew and the
  port registers are within their limits.
* The virus power moves to the steady window of the virus run, and the power
  and IR figures will change with it.
* The GDS, abstract, netlist and SPEF that the finishing stage writes are
  being added to ``make views``, together with a SPEF for each corner and the
  interface SDC. The scan test document is being written.
* Run 017 ended SIGNOFF FAIL with 26 checks passed. Besides the slew miss, its
  failures were pending rows with nothing left under them, which are gone.
