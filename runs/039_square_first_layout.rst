Run 039: the first layouts of the square derivative, 74.581 mW
===============================================================

These were the first layouts of ``biskra_cpe_sq`` (``make VARIANT=sq``), built
at eight threads in a working build, with the first floorplan of the plan:
the bank row of four mirrored pairs flush east above a south strip of rows,
the PV pair centred at the north edge, and the west column beside the bank
row split between the unpacker and the APB side. Placement and global
routing were read before the tree was tuned, three global routes were
needed, and the first finished layout (commits 0daca0b for the flow and
1cc7522 for its views) went through a whole sign-off without ``--record``.

Floorplan and placement
-----------------------

The floorplan came out as planned: a die of 171.180 um square, 50.23% start
utilization, the bank row from x = 42.23 to 169.83 um at y = 15.936 um, the
PV pair at y = 127.680 um, the 617 south pins at 0.243 um (AXI) and 0.282 um
(line and credits) a pin, the 204 north pins at 0.800 um, and 12 bumps.
The first placement was judged against 2.1's at the same stage:

======================================== ================ ================
Figure at placement                      2.1 (run 037)    Square
======================================== ================ ================
setup slack, ideal clocks                +31.7 ps         +29.5 ps
global-route estimate of wire            789,588 um       763,422 um
die above 100% of routing capacity       3.5%             0.6%
hold slack                               +7.6 ps          +14.3 ps
======================================== ================ ================

The west column held the unpacker and the APB side at about 41% and 34%
of their fences, and the R path met timing, so the alternative floorplan
(two rows of two bank pairs) was not tried. The stitching failed once:
five APB chains end on flops moved beside their ``scan_out`` pins, and the
square's north pins stand 0.8 um apart where 2.1's stand 1.16 um, so the
fifth found no free spot within ten steps. The search now goes to thirty
steps, which finds the same spots as before wherever ten were enough.
The tree stage then stopped on chain 31, whose link passed a clock
inverter (CKINVDCx20) that synthesis had put on a flop's output; the chain
tracers now pass those inverters too.

Global routing
--------------

======= ================================================ ========== ==========
Attempt Change                                           Overflow   Setup (GR)
======= ================================================ ========== ==========
1       2.1's settings                                   1 edge     +17.3 ps
2       M3 keeps 5 points less; leaves split at macros   2 edges    +13.2 ps
3       channel mouths reach 10 um into the channel      0          +17.9 ps
======= ================================================ ========== ==========

Every overflowing edge lay inside the top of the channel between banks 2
and 3, beside bank 2's pins (x = 81.5 to 84.4 um, y = 40.5 to 43.9 um), by
one track, where scatter-window cells filled the channel up to its mouth.
The placement blockage over each mouth (40% density) now starts 10 um
inside the channel, and detailed routing then ended with no marker in
30 s.

Clock tree
----------

Seven leaves had registers across a macro from their leaf buffer. Groups
of four or more now move to a buffer of their own, driven from the leaf's
input and sized to the arrival of the registers left on the leaf. Given
the leaf's own cell, the split buffer came early (skew 27.2 ps at the tree
stage against 21.7 ps without the split); sized, it came within 2.1 ps of
its leaf and the skew was 20.3 ps (17.3 ps at FF). Neither ECO round then
added a skew buffer (2.1: 184).

At the tree stage the banks' clock pins came 306 to 329 ps at SS, 67 to
90 ps after the register mean, over the 300 ps insertion limit. In 2.1 the
buffers that feed the bank gates alone were taken out, but here the net
before each of them also feeds register branches, so the stage left them.
The hold repair then padded the data into the late banks: 2,867 hold
buffers at the tree stage (2.1: 2,010) and 3,535 in all (2.1: 2,955). Run
040 moves such a buffer up one level instead.

Sign-off
--------

::

    PASS  slack        42 of 42 items passed, 711 s
    PASS  power        4 of 4 items passed, 1443 s
    PASS  ir           2 of 2 items passed, 1649 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       7 of 7 items passed, 113 s
            error run: runs/signoff.csv has no row for biskra_cpe_sq: run once with --record, and commit it
    SIGNOFF FAIL biskra_cpe_sq (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

Every check of the design passed, with setup +12.6 ps at SS, hold +10.6 ps
at FF, register skew 23.3 ps, the port registers within 9.3 ps of the mean
arrival, IR drop 1.51% and virus power 74.581 mW. The record check failed
because the derivative had no rows yet. Of the own checks, the scan flush,
both reset simulations and the Vt check passed (10,015 SLVT cells,
11.97%), and the floorplan check failed on the line table's guide, which
held 31.8% of its cells (below). The run was stopped in the clock check,
whose report would have rebuilt the layout with the next commit's flow.

The power table (``make power-report`` on this run's instance table,
against runs/power_2_1.csv):

==================== ======== ========= =========
Class                Cells    Power     Change
==================== ======== ========= =========
flops                11,839   18.500    +0.023
logic                60,546   12.135    -0.382
clock tree buffers   543      7.573     -0.300
clock gates          160      0.784     -0.017
repair buffers       4,776    3.513     +0.066
hold buffers         3,535    1.342     +0.329
port buffers         847      0.390     -0.010
spare cells          1,400    0.141     +0.000
macros (table)       10       0.203     +0.096
cells in all         83,646   44.581    -0.194
==================== ======== ========= =========

The square's wires are shorter (627,515 um against 643,842 um), which took
0.38 mW off the logic, and the tree needs no skew buffer. The late bank
clocks cost the hold buffers' 0.33 mW.

The line table
--------------

The plan named a lever for the square: the line table kept against the
bank row's channel mouths, where the banks' write notices arrive. The first
guide, 40 um deep over the bank row, held a quarter of the table's cells
at placement and 31.8% at the end, with its centroid at (132.5, 100.7) um,
about 57 um above the bank row (2.1's table sat about 41 um above it). The
table takes about 300 bits a cycle from the scatter's allocator and gives
about 500 to the arbiter, against 64 bits of write notices, so the placer
puts it between those two. The guide is now drawn from those connections,
the east half between the bank row and the PV pair's foot, and the lever
was not pursued, since the power aim was reached without it (run 040).
