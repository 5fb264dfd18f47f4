Run 044: the first layouts of the compact derivative
=====================================================

These were the first layouts of ``biskra_cpe_dense`` (``make VARIANT=dense``),
built at eight threads in a working build from commit d00bdd4 on, with the
plan's first floorplan: the bank row of four mirrored pairs flush east above
the south strip, the PV pair west of the bank row at the north edge, the
unpacker and the APB side in the column west of the PV pair. Placement and
global routing were read before the tree was tuned. The first finished
layout (commit d00bdd4 with the tree buffers that take hoisted buffers
sized up) went through the sign-off's parasitics, slack, clocks,
electrical, power and IR checks, which measured the gap between the flow's
timer and the sign-off's. The layout that came out of the fixes below is
that of commit f2faedd, with the port buffer that the ECO stage of commit
984c55b adds, which the record runs 045 and 046 rebuilt.

Floorplan and placement
-----------------------

The floorplan came out as planned: a die of 221.40 x 110.70 um (24,509 um2,
aspect 2.000), 60.27% start utilization, the bank row from x = 92.45 to
220.05 um at y = 15.936 um, the PV pair from x = 43.85 to 92.45 um at
y = 67.200 um, 23.26 um above the banks, the 617 south pins at 0.319 um
(AXI) and 0.370 um (line and credits) a pin, the 204 north pins at
1.05 um, and ten bumps in five columns and two rows. The first placement
was judged against the fallback of the plan, channels of 17 um and a row of
135.1 um flush east from x = 84.89 um, at the same stage:

======================================== ================ ================
Figure at placement                      First floorplan  17 um channels
======================================== ================ ================
setup slack, ideal clocks                +29.6 ps         +5.1 ps
global-route estimate of wire            789,649 um       821,160 um
die above 100% of routing capacity       6.3%             7.3%
tightest area of the global route        120%             123%
placed density, core                     57.6%            57.6%
placed density, unpacker fence           49.7%            57.7%
placed density, APB side fence           57.2%            69.5%
placed density, emitter guide            61.3%            58.4%
======================================== ================ ================

Both global-route estimates ended with no overflow, and the channel mouths
did not overflow in the first floorplan, which was kept: the wider row
narrows the column west of the PV pair by 7.6 um, so the APB side's fence
went to 69.5% (its planned density, 72%, would have stopped the placement
stage at 62%) and the worst setup path lost 24 ps. The worst placed paths
of the first floorplan are the CRC-32C from the unpacker's rows into the
partition's IDs (19 levels, 1% of wire delay) and the scatter window; the
line table's paths to the picks stood above +60 ps.

Global routing
--------------

======= ================================================== ========== ==========
Attempt Change                                             Overflow   Setup (GR)
======= ================================================== ========== ==========
1       the first floorplan                                3 edges    -7.3 ps
2       the strip under the bank row fenced to the R input 0          -2.2 ps
        registers; tree buffers that take hoisted buffers
        sized up
3       late clock gates take stronger cells               3 edges    +11.8 ps
4       no reserve on M4 and M6                            1 edge     +17.8 ps
5       no cell in the strip under bank 0                  2 edges    +4.3 ps
6       5 points less reserve on M2, M3 and M5             0          +19.2 ps
======= ================================================== ========== ==========

The first route left 665 scatter-window cells in the strip under the west
end of the bank row, outside every fence, and three horizontal edges at
x = 94 um (y = 7 to 19 um) one track over. The R input registers' fence
now takes that strip. Attempts 3 to 5 overflowed by one track on one to
three edges, each with free tracks below the reserve: on M4 and M6 at the
bank row's west end, where the scatter's wires pass between its cells west
of bank 0 and those in the first bank channel, then on M2 under bank 0,
then on M2 and M3 beside the PV pair's south-east corner. A global route
from scratch after the incremental one did not clear them. With the
reserve of 2.1 lowered by 5 points on M2, M3 and M5 and taken off M4 and
M6, the global route had no overflow and the detailed route ended with no
marker in a minute (tried on the tree of attempt 5 before it went into the
settings).

Clock tree
----------

The tree stage moved the buffers that feed the bank gates alone up a
level, as in 3.0, but here they landed on a net that the tree builder
drove with a BUFx4f, and the crossbar's and line table's gated branches
beside them came 25 to 29 ps after the register mean at SS (skew 43.1 ps
at the tree stage). The driver of a net that takes hoisted buffers is now
a BUFx12f (skew 32.5 ps).

That finished layout still had one gated branch late: the crossbar's
bank 7 row gate hung a level deeper than the other gates, and its 42
registers came 16 ps after the register mean, 253 ps after routing against
a mean of 233 ps. The ECO stage can answer a late register only by delaying
every register more than 28 ps ahead of it, and it added 400 skew buffers,
which cost 0.63 mW and most of the setup misses below. The tree stage now
gives a gate whose registers come more than 10 ps late the stronger gate
cell that brings them nearest to the mean: the bank 7 row gate, the credit
port gate, the output control gate and the allocator's fill gate became
ICGx8DC (-0.6, +10.4, +3.3 and +6.8 ps), the two partition valid gates
(one register each) stayed. The register skew at the tree stage fell to
29.2 ps and the skew buffers to 70 (68 and 2 in the two ECO rounds).

The first routed database
-------------------------

The sign-off's checks on the first finished layout (attempt 2, margins of
8 ps in the recovery and ECO stages):

::

    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    figures: power_mw=74.85

Its worst setup path at SS runs from a line-table head register, delayed
23 ps by a skew buffer, to another partition's table gate enable. The
flow's timer read it at -1.6 ps after the ECO and the sign-off at +6.6 ps,
so the gap between the two timers is 8.2 ps here (2.1: 6 ps, 3.0: 4 to
5 ps). The recovery and ECO margins are now 12 ps less that gap, 3.8 ps.

The power table at that database (``make power-report`` on the instance
table of this partial run, against runs/power_2_1.csv, with 3.0's table of
run 040 beside it):

==================== ======== ========= ========= =========
Class                Cells    Power     Change    3.0
==================== ======== ========= ========= =========
flops                11,839   18.482    +0.005    18.444
logic                60,480   12.607    +0.089    12.150
clock tree buffers   1,102    8.097     +0.224    7.564
clock gates          160      0.773     -0.028    0.783
repair buffers       5,792    3.442     -0.005    3.627
hold buffers         2,460    0.781     -0.231    0.749
port buffers         849      0.439     +0.039    0.389
spare cells          1,400    0.141     +0.000    0.141
macros (table)       10       0.089     -0.018    0.198
cells in all         84,082   44.850    +0.075    44.045
==================== ======== ========= ========= =========

The tree's 1,102 cells hold the 400 skew buffers (0.627 mW). The logic drew
0.09 mW more than 2.1's although the wires are shorter (797,372 um of
global route against 789,588 um in 2.1): the recovery stage found no slack
to spend, since the worst path was already below its floor. SLVT cells were
10,925, their leakage at SS 0.829 mW.

The IR map of that database (``scripts/ir_map.py`` on the partial run)
gave 1.25% on VDD at x = 150 to 155 um, y = 25 to 30 um, beside banks 3 and
4, and 1.27% on VSS at x = 215 to 220 um, y = 25 to 30 um, beside bank 7 in
the east band, where the last VSS strap on M7 stands at x = 213.95 um,
about 6 um short of the core edge.
Both are about half the 2.4% limit, so no strap was added. The ten
landings stand at x = 10.7, 60.7, 110.7, 160.7 and 210.7 um in rows at
y = 29.936 and 79.936 um.

Cells added by stage
--------------------

Counted by name in each stage's DEF (repair: ``rebuffer``, ``load_slew``
and ``split``; hold: ``hold``; tree: ``clkbuf``; skew: ``eco_skew``):

=============================== ============= ============= ============= =============
Cells                           2.1 (run 037) 3.0 (run 040) first routed  commit f2faedd
=============================== ============= ============= ============= =============
repair buffers after placement   not counted   not counted   5,721         5,406
repair buffers at the end       5,101         4,972         5,792         5,352
tree buffers                    566           543           702           527
hold buffers: tree, route,      2,010, 882,   1,736, 467,   1,835, 412,   1,592, 1,332,
recovery, ECO                   17, 46        16, 2         7, 206        4, 4
skew buffers of the ECO rounds  184           0             400           70
=============================== ============= ============= ============= =============

The layout of commit f2faedd added 1,262 hold buffers at the route stage,
where the global routes read hold at FF as -16.6 ps on 582 endpoints before
repair; its power is measured in runs 045 and 046.
