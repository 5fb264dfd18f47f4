Run 001: first clock trees
==========================

The clock tree stage ran on the placed database of the 40-chain netlist with
both corners loaded: SS and FF Liberty for the cells, the macros' typical views in both,
and the SDC's 5 % derates and 10 % macro derates.

Cause and fix
-------------

The ten macros have their clock pins behind their own clock gates
(``u_write_gate``, ``u_read_gate`` in the banks, one gate for each PV macro).
We took the 18 macro clock pins off their gates before the tree builder and
put them back after, so that the gates sit at the leaves of the register tree.
Both trees are BUFx12f (LVT) with clock wires estimated on M5 and a skew limit
of 30 ps.

The first report of this run put the core tree's skew at 98 ps, because the
report counted the macros' clock pins as registers. With the macros left out,
the registers spread over 22 ps. The macros' clock pins come 57 to 66 ps
after the register mean at the slow corner (ICG delay and wire), which the
hold repair then covered.

The placed database carries a second driver on every ``scan_out`` net: the
tied port buffer of synthesis (``_3852_`` to ``_3891_``) is still connected
beside the scan-out buffer of the stitching. The timer only warns,
but the repair on global routes stops at the second driver. For this and
the following runs the 40 tied buffers were removed from a private copy of
the placed database. The placement stage must remove them.

Figures
-------

Timing on placement estimates, worst over both corners::

    cts: 18 macro clock pins taken off for the build
    clock tree core_clk slow: 10810 registers, insertion 223.7 to 246.0 ps, mean 233.7, skew 22.4 ps
    clock tree core_clk fast: 10810 registers, insertion 133.1 to 149.5 ps, mean 140.4, skew 16.4 ps
    clock tree apb_clk slow: 1025 registers, insertion 140.5 to 158.3 ps, mean 142.4, skew 17.8 ps
    clock tree apb_clk fast: 1025 registers, insertion 78.6 to 100.9 ps, mean 81.2, skew 22.3 ps

============================ ================= ============
Figure                       After the tree    After repair
============================ ================= ============
setup WNS                    -18.9 ps          +13.6 ps
setup TNS                    -39.5 ps          0
hold WNS                     -70.5 ps          +6.1 ps
hold buffers                 0                 5,132
cell area                    14,427 um2 [#]_   15,024 um2
============================ ================= ============

.. [#] at placement, before the tree

The stage took 58 s on 8 threads. Each register lies within its tree's skew
of the mean, so the port registers keep to the 30 ps window at both corners
on these estimates. The window was not checked on routed wires in this run.
