Run 029: the 1.0 layout at 869 ps, to the clock tree
=====================================================

The block was signed off at a core clock of 943 ps, and the next release
runs it at 869 ps. This run took the RTL of commit e18ceed, unchanged,
through synthesis and the floorplan, placement and clock tree stages of
release 1.0 at 869 ps, and stopped after the tree. Routing, finishing and
sign-off were not run. The figures below come from the stage logs and from
``make endpoints``, which was added for this run.

``make endpoints`` times one stage's database at the slow corner with the
tree stage's placement estimates and writes one worst path for every setup
endpoint below a margin, then sorts the endpoints by unit and by cause. It
ran with four threads on copies of the databases, three times::

    make endpoints THREADS=4 LAYOUT_DIR=...                                 # cts, 0 ps
    make endpoints THREADS=4 LAYOUT_DIR=... ENDPOINT_MARGIN=30              # cts, 30 ps
    make endpoints THREADS=4 LAYOUT_DIR=... ENDPOINT_STAGE=place_global     # first placement, 0 ps

The first global placement comes before any repair and any tree, so it was
timed with ideal clocks. The causes are taken in this order, the first that
holds:

====== ====================================================================
Cause  Rule
====== ====================================================================
port   the path starts at an input port or ends at an output port
gating the path ends at the enable pin of a clock gate (ICG cell)
skew   the launch clock arrives later than the capture clock by more than
       the path misses the margin by, so it would meet with equal arrivals
wire   net delays are more than 40 % of the data path delay
logic  every other path
====== ====================================================================

Stage figures
-------------

Timing on placement estimates, from the tree stage's log::

    worst slack max -12.1
    worst slack min -43.4
    ...
    clock tree core_clk slow: 10909 registers, insertion 222.8 to 242.7 ps, mean 233.1, skew 19.9 ps
    clock tree core_clk fast: 10909 registers, insertion 128.6 to 145.3 ps, mean 136.5, skew 16.7 ps
    clock tree apb_clk slow: 1030 registers, insertion 145.6 to 157.3 ps, mean 148.4, skew 11.7 ps
    clock tree apb_clk fast: 1030 registers, insertion 81.7 to 97.8 ps, mean 84.0, skew 16.1 ps

============================= ========================== =====================
Figure                        Before the repair          After the tree stage
============================= ========================== =====================
setup WNS, SS / FF            -12.1 ps, worst of both    +21.6 / +204.6 ps
setup TNS                     -15.0 ps, 3 endpoints      0
hold WNS, SS / FF             -43.4 ps, worst of both    +14.3 / +10.0 ps
hold buffers                  0                          4,454
macro clock pins, SS          247.0 to 277.4 ps          247.6 to 277.4 ps
macro clock pins, FF          not reported               142.1 to 164.1 ps
cell area, utilization        14,811 um2, 52 %           15,347 um2, 54 %
============================= ========================== =====================

The worst setup endpoint after the tree is ``u_partition.p1_id[7][4]`` and
the worst hold endpoint is a scan input in the line table at FF. The area
before the repair is that of the placement stage's report. The setup repair
took out 911 buffers, added 671 and resized 18,313 cells.

Endpoints by unit and cause
---------------------------

After the tree, no endpoint lies below 0 ps. Nineteen lie below +30 ps, the
allowance that routing and extraction may take. The first global placement
has 3,029 endpoints below 0 ps and a worst slack of -266.3 ps.

======================== ====== ====== ====== ====== ====== ====== =====
Unit                     cts, below +30 ps    first placement, below 0 ps
------------------------ -------------------- --------------------------
\                        gating skew   all    port   gating wire   logic
======================== ====== ====== ====== ====== ====== ====== =====
u_axi_read                                    304                  2
u_unpacker                                                         650
u_partition                     9      9                           2
u_scatter.u_window              1      1             1             429
u_crossbar                      3      3             4             314
u_emitter.u_line_table   3             3             28     175    401
u_emitter.u_credits                                  2             4
u_emitter.u_output                            659    2
u_emitter                       3      3             1             51
all                      3      16     19     963    38     175    1853
======================== ====== ====== ====== ====== ====== ====== =====

The other units of the list (``u_scatter`` outside its window and
allocator, ``u_scatter.u_alloc``, ``u_descriptor``, ``u_descriptor_queue``,
``u_completion_queue``, ``u_apb``, the output ports and the rest) have no
endpoint in either report. No path of the first placement is of the skew
class, because its clocks are ideal.

Every endpoint of the tree stage lies between +20 and +30 ps. By unit:
``u_partition`` 9, ``u_crossbar`` 3, ``u_emitter.u_line_table`` 3,
``u_emitter`` 3 and ``u_scatter.u_window`` 1.

The slack of the first placement in 10 ps bins (``u_window`` is
``u_scatter.u_window``, and ``u_line_table``, ``u_credits`` and
``u_output`` lie in ``u_emitter``):

============ ========== ========== =========== ======== ========== ============ ========= ======== =========
Slack (ps)   u_axi_read u_unpacker u_partition u_window u_crossbar u_line_table u_credits u_output u_emitter
============ ========== ========== =========== ======== ========== ============ ========= ======== =========
-10 to 0     5          8          1           58       14         29           3         32       1
-20 to -10   5          7                      39       13         61           2         49       2
-30 to -20   5          15                     49       16         64           1         32       1
-40 to -30   4          71         1           38       12         27                     57       1
-50 to -40   16         159                    37       16         49                     37       1
-60 to -50   10         91                     44       18         61                     41       3
-70 to -60   13         24                     31       24         48                     28       3
-80 to -70   19         8                      21       25         20                     42       3
-90 to -80   99         1                      19       16         25                     60       5
-100 to -90  125        18                     12       27         27                     66       5
-110 to -100 5          24                     6        37         7                      34       4
-120 to -110            28                     5        33         10                     33       4
-130 to -120            15                     3        18         8                      10       2
-140 to -130            8                      2        16         28                     20
-150 to -140            10                     2        3          47                     46       1
-160 to -150            20                     4        2          24                     31       1
-170 to -160            19                     4        5          18                     12       1
-180 to -170            18                     5        6          16                     20       1
-190 to -180            41                     6        3          7                      11       4
-200 to -190            30                     5        4          10                              1
-210 to -200            2                      3        2          1
-220 to -210                                   11       3          9                               1
-230 to -220                                   8        1          6                               3
-240 to -230                                   2        2          2                               2
-250 to -240            1                      5        1
-260 to -250            23                     11                                                  2
-270 to -260            9                               1
all          306        650        2           430      318        604          6         661      52
============ ========== ========== =========== ======== ========== ============ ========= ======== =========

Worst paths
-----------

After the tree, the worst of each class (locations are cell origins in the
DEF)::

    gating: 3 endpoints
      +23.56 ps  u_crossbar.address[11]$_DFFE_PP_ -> u_emitter.u_line_table.g_partition[5].u_table_gate.u_icg/ENA
        data path 678.8 ps: cells 664.9 ps (98%), wires 13.9 ps (2%), 12 levels (6 of them buffers or inverters)
        clock latency: launch 251.4 ps, capture 141.0 ps, launch later by 110.4 ps, pessimism removed 9.0 ps
        cells span x 132.9 to 182.6 um, y 54.3 to 77.5 um, 86.5 um from cell to cell
    skew: 16 endpoints
      +21.64 ps  u_unpacker.unpacked_row[228]$_DFFE_PP_ -> u_partition.p1_id[7][4]$_DFFE_PP_/D
        data path 773.2 ps: cells 768.5 ps (99%), wires 4.8 ps (1%), 17 levels (1 of them buffers or inverters)
        clock latency: launch 249.2 ps, capture 212.8 ps, launch later by 36.4 ps, pessimism removed 9.0 ps
        longest wire: _0730_, 2.3 ps, fanout 8, u_unpacker._09471_/Y -> u_partition._4077_/B, (45.7, 70.5) to (58.5, 70.5) um, 12.8 um apart

In the first placement::

    port: 963 endpoints
      -181.45 ps  line_ready -> u_emitter.u_output.queue_data[6]$_DFFE_PP_/D
        data path 598.1 ps: cells 378.3 ps (63%), wires 219.9 ps (37%), 4 levels (1 of them buffers or inverters)
        longest wire: u_emitter._11464_, 190.4 ps, fanout 273, u_emitter._35162_/Y -> u_emitter._36646_/B2, (201.4, 11.8) to (124.8, 11.6) um, 76.9 um apart
    gating: 38 endpoints
      -197.56 ps  u_emitter.u_line_table.g_partition[27].head[0]$_SDFFE_PP0P_ -> u_emitter.u_line_table.g_partition[1].u_table_gate.u_icg/ENA
        data path 1000.0 ps: cells 943.6 ps (94%), wires 56.4 ps (6%), 14 levels (3 of them buffers or inverters)
        cells span x 151.1 to 226.5 um, y 49.4 to 100.7 um, 229.7 um from cell to cell
    wire: 175 endpoints
      -164.45 ps  u_core_reset.second$_DFF_PN0_ -> u_emitter.u_line_table.g_partition[27].pending[20]$_SDFF_PP0_/D
        data path 976.0 ps: cells 511.2 ps (52%), wires 464.8 ps (48%), 6 levels (4 of them buffers or inverters)
        longest wire: u_emitter._15131_, 316.4 ps, fanout 228, u_emitter._38353_/Y -> u_emitter._46761_/A1, (219.1, 87.8) to (152.8, 47.2) um, 106.9 um apart
    logic: 1853 endpoints
      -266.31 ps  u_axi_read.buffer_read_pointer[0]$_SDFFE_PP0P_ -> u_unpacker.u1_window[196]$_DFFE_PP_/D
        data path 1083.0 ps: cells 816.2 ps (75%), wires 266.8 ps (25%), 11 levels (4 of them buffers or inverters)
        longest wire: u_unpacker._08008_, 148.6 ps, fanout 278, u_unpacker._15719_/Y -> u_unpacker._15775_/B1, (25.3, 63.7) to (44.8, 27.7) um, 55.6 um apart

Diagnosis
---------

After the tree, the block meets 869 ps on placement estimates, and what
lies within 30 ps is deep logic on short wires. Every one of the 19 paths
has 12 to 29 levels and puts no more than 5 % of its delay in wires. Nine
are the CRC-32C key IDs of the partition unit's P1 stage, from
``u_unpacker.unpacked_row`` to ``u_partition.p1_id``. The worst of them
runs through 15 XOR and XNOR gates in series, 43 ps each on average, and
its cells lie in a patch of 20 by 8 um. The others are the crossbar's data
registers fed from the scatter window (17 to 22 levels), the emitter's
pick registers fed from the line table heads and the credit counts (23 to
29 levels), the window's ``window_room`` (23 levels), and three enables of
the line table's clock gates, fed from ``u_crossbar.address`` (12 levels).

The rule puts 16 of the 19 in the skew class, but the tree has little skew
to give back on them. In the report their launch clocks arrive 32 to 47 ps
after their capture clocks, because it takes the late arrival at launch and
the early one at capture, each with the 5 % derate. The pessimism removal
gives back only 9 to 17 ps of that. We read the mean arrivals of the worst
pairs in a separate session on the same database.
``u_unpacker.unpacked_row[228]`` is clocked at 230.1 ps and
``u_partition.p1_id[7][4]`` at 230.8 ps, the crossbar pair lies within
2 ps, and the window and emitter pairs differ by 7 to 8 ps. With every
derate set to 1.0 in that session, the worst setup slack read +68.9 ps. The
gating paths are different. The worst gate's clock pin is reached at
153.3 ps mean, 78.6 ps before its launch register at 231.9 ps, because the
gate sits above its branch of the tree.

The first placement is dominated by high-fanout nets that synthesis left
unbuffered, which the timing-driven placement's own repair (3.8 % more
area) and the later repairs buffer. The worst path, from the AXI read
buffer's read pointer to U1's window in the unpacker, has 11 levels. Near
its start an INVx1 drives 41 pins with a 341 ps slew, and at its end a
BUFx24 drives 278 pins, one of them 56 um away.

The port class is ``line_ready`` and ``m_axi_rvalid`` alone.
``line_ready`` enters at (123.1, 0.0) um on the south edge, but the enable
that it makes for the output queue is built at x = 190 to 201 um, and an
INVx6 there drives 273 pins of the queue, the worst of them back beside the
port at x = 124 um. That net takes 190 ps to such a pin, where the slew is
621 ps. ``m_axi_rvalid`` enters at (27.4, 0.0) um and feeds 304 of the AXI
read buffer's entry registers. The wire class is the core reset
synchronizer's output alone. It sits at (54.5, 111.7) um and clears 175
``pending`` registers of the line table, and the last stage drives a net of
228 pins with 316 ps of wire to a pin 107 um away.

The logic class, 1,853 endpoints, is spread over the unpacker (10 levels
at the median), the scatter window, the line table and the crossbar (16 to
17 levels), with 5 to 17 % of the delay in wires. The window and crossbar
paths are also long in metal, because the window sits at x = 74 to 123 um
and the crossbar at 127 to 219 um along the bank row. One such path spans
x = 72 to 220 um, 314 um from cell to cell.

Not checked
-----------

- Hold and the fast corner were not sorted. Setup at FF has 204.6 ps in
  hand.
- Routing and extraction were not run, so the 19 endpoints within 30 ps
  are a watch list, not a result.
- The skew rule reads the report's latencies, derates included, so a
  register pair clocked 0.7 ps apart in mean arrival shows 36.4 ps of
  launch lateness. At a 30 ps margin it puts nearly every register path of
  the tree stage in that class. The mean arrivals above were read by hand
  for the worst pairs only.
- The first placement was timed with both corners loaded, like the tree
  stage, while the placement stage loads the slow corner alone. Its scan
  chains are not yet stitched.
- Locations are cell origins, and distances are Manhattan distances between
  them, not routed lengths.
- The parser was seen to exit 2 on copies of the 30 ps report with one path
  cut after its data arrival, cut short inside a path, without the paths
  line, with a stray word in a pin line, with a pin line that lost its cell
  and with one changed delay, and on an empty report. These cases were run
  by hand and are not part of CI.
