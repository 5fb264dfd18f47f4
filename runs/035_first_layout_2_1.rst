Run 035: the first 2.1 layout, 75.9 mW against 74.8 mW
=======================================================

This was the first whole layout of release 2.1 with every change of the
plan's first three steps and the first version of the power-recovery
stage, built at eight threads in a working build of commit 8d149b2 and
signed off there with ``make signoff`` (without ``--record``). It ended
SIGNOFF FAIL on three checks: the virus power goal, the record check
(against 2.0's figures, which the release run renews) and the rebuilt
check (the committed views and chain map are still 2.0's). Every other
check and every own check passed.

::

    PASS  slack        42 of 42 items passed, 683 s
    PASS  power        4 of 4 items passed, 1485 s
    PASS  ir           2 of 2 items passed, 1694 s
    FAIL  goals        8 of 9 items passed, 0 s
            fail power_mw: 75.925 (at most 74.8)
    FAIL  record       19 of 23 items passed, 0 s
    SIGNOFF FAIL biskra_cpe (not signed off): 28 passed; failed: rebuilt, goals, record

What the layout changed
-----------------------

The clock tree builder took BUFx12f for the root and sized every other
buffer from BUFx4f, BUFx6f, BUFx8 and BUFx12f at a slew aim of 50 ps at SS.
The chains were cut again by leaf after the tree, the hold margin of the
tree and route stages was 4 ps, and the recovery stage sized cells one
drive down and moved SLVT cells to LVT with a floor of 4 ps.

============================================ ================ ================
Figure                                       2.0 (run 033)    Run 035
============================================ ================ ================
clock tree buffers                           740 BUFx12f      315 BUFx12f, 120 BUFx6f, 115 BUFx4f, 16 BUFx8
scan links within one leaf                   7,382 of 11,775  11,294 of 11,775
hold buffers after the tree stage            3,893            2,010
hold buffers added by routing                1,129            882
hold buffers added by recovery and ECO       none and 20      17 and 43
hold buffers in all                          5,042            2,952
skew buffers of the ECO stage                4                103
cells sized down / SLVT moved to LVT         none             4,961 / 718
SLVT cells                                   13,095           10,577
setup at SS, sign-off                        +27.6 ps         +10.0 ps
hold at FF, sign-off                         +8.6 ps          +6.6 ps
core_clk skew, SS / FF                       26.5 / 18.8 ps   28.6 / 22.3 ps
mean core_clk arrival, SS / FF (model)       236.8 / 141.3 ps 230.7 / 137.2 ps
clock-pin slew at TT, worst                  not recorded     46.5 ps
virus power                                  78.618 mW        75.925 mW
============================================ ================ ================

The power table (``make power-report`` on this run's instance table,
against runs/power_2_0.csv):

==================== ======== ========= =========
Class                Cells    Power     Change
==================== ======== ========= =========
flops                11,839   19.149    +0.087
logic                60,613   12.654    -0.204
clock tree buffers   669      7.824     -2.138
clock gates          160      0.800     +0.057
repair buffers       5,100    3.504     -0.145
hold buffers         2,952    1.336     -0.318
port buffers         843      0.409     -0.032
spare cells          1,400    0.141     +0.001
macros (table)       10       0.109     +0.001
cells in all         83,576   45.925    -2.693
==================== ======== ========= =========

The clock tree, judged with the flops and the gates, gave -1.99 mW
(-2.138 in the tree, +0.087 in the flops, +0.057 in the gates) against the
plan's 2.3 to 2.6 mW. The 103 skew buffers are in the tree class
(0.163 mW). By the clock tree table (``make clock-tree``) the leaf buffers
drive 11,800 register pins at 26.3 ps mean and 47.8 ps worst clock-pin slew
at TT, 7 of 501 leaves above the 35 ps aim and none above 60 ps. The flops'
share rose by only 0.5% for a mean slew of about 26 ps against about 17 ps
in 2.0.

Diagnosis
---------

The sign-off's worst setup path is the partition unit's CRC-32C stage, as in
2.0, from ``u_unpacker.unpacked_row[1]`` to ``u_partition.p1_id[0][4]`` at
+10.0 ps. The flow's timer read it at +4.05 ps after the ECO stage, a gap of
6 ps where 2.0's worst paths had shown 12 ps, so a floor of 4 ps left no room
over the specification's +10 ps. The next classes from the sign-off's timing
table at SS are the descriptor unit's column to address (+13.4 ps), the
line table head to the emitter's priority mask (+21.0 ps) and the partition
to a line table gate enable (+21.6 ps).

A first version of the recovery stage checked each moved cell only at its
own output and ended at -21.7 ps. A smaller XOR2 can have a larger input pin
than its bigger twin, which slowed the paths through the net that fed it.
The stage now also notes the slack at the drivers of each moved cell's
inputs and undoes a move that takes one of them under the floor.

Routing at first overflowed by one track on horizontal gcell edges east and
west of PV0 (x = 113.4 to 114.0 um and 93.5 to 94.1 um), where 2.0 had
routed clean. Keeping 5 points more of M2, M4 and M6 in global routing
cleared it, and detailed routing ended with no marker in about a minute.
Lowering only M4 and M6, or rerouting globally after the repairs, still left
one to six edges over.

After routing two leaves of the scatter window, which span bank 0, arrived
about 10 ps after every other leaf (249.0 and 251.4 ps at SS against at most
241.9 ps), with 19.2 fF of wire on one of them. They set the latest
register, and 313 registers then lay more than 28 ps ahead of it. The ECO
stage now delays a leaf whose registers are all early with one buffer ahead
of its buffer (8 such leaves), which took the skew buffers from 313 to 103.

What follows
------------

The 1.13 mW still missing has to come from Vt and sizing, since the tree
is near its budget. On this run's database, with the sign-off's own activity
and parasitics, moving every flop to RVT would save 0.905 mW, every logic
cell 1.48 mW, and the 1,147 BUFx4 hold buffers to BUFx2 0.28 mW. Run 036
therefore loads the RVT libraries at both corners from the recovery stage on,
lets the recovery stage size hold buffers down, moves flops and then logic
to RVT where the floor holds, and raises the floor to 6 ps.
