Run 054: registers taken off the macro gates' leaves at the tree stage
=====================================================================

Run 053 left bank 1's two clock pins at 306.7 ps at SS, over the 300 ps
insertion limit. Bank 1's gates hang on ``clkbuf_leaf_52_clk``, which also
clocks the core reset's two synchronizer flops, and the tree stage moves a
leaf up only when it drives macro gates alone. This run tried the first of
the two fixes that run 053 named: at the tree stage, after each build, the
registers of a leaf that also drives macro gates were moved to a new buffer
of the leaf's kind beside them, driven from the leaf's input, so that the
leaf could move up. The layout was built again from synthesis at eight
threads in an empty build folder, with the tree stage changed and nothing
else.

The step worked as meant on the macro pins. In the second build it split
three leaves (one, one and two registers), the leaf of bank 1's gates moved
up twice, and at the tree stage the bank pins came between 221.1 and 253.3
ps, against a register mean of 235.3 ps. But it changed the tree that the
rest of the flow was tuned on, and everything after it moved:

* The global route after repair left three gcell edges over capacity, the
  route from scratch that follows cleared them, and its detours took setup
  from +14.4 ps after the repair to -20.0 ps, under the -19 ps at which the
  stage starts detailed routing. A second repair on the new routes gave
  +4.9 ps, and detailed routing ended with no marker.
* The line table's and credit counters' gated branches came 13 to 27 ps
  after the register mean. The first ECO round found 2,361 register clock
  pins more than 28 ps ahead of the latest, and 4,925 after it had sized 17
  late branches, because the sizing moved the latest to 262.1 ps.
* The ECO rounds ended at -9.6 ps of setup on the flow's timer, on the
  line table gates' enables (``g_partition[18].u_table_gate``), which the
  skew buffers in front of their launching registers had made late. The
  finished database read -10.2 ps.

::

    check_clocks: core_clk slow: 10941 registers and 18 macro pins, insertion 218.9 / 243.2 / 262.1 ps (min / mean / max), register skew 29.5 ps, macro pins 218.9 to 255.1 ps
    check_clocks: core_clk fast: 10941 registers and 18 macro pins, insertion 128.8 / 144.2 / 159.2 ps (min / mean / max), register skew 23.2 ps, macro pins 128.8 to 150.5 ps

============================================ ============== ==============
Figure (flow's timer, finished database)     run 053        run 054
============================================ ============== ==============
insertion at SS, worst                       306.7 ps       262.1 ps
register skew, SS / FF                       27.9 / 23.6 ps 29.5 / 23.2 ps
early pins, first ECO round                  692            2,361
setup at SS                                  +6.3 ps        -10.2 ps
hold at FF                                   +8.0 ps        +7.7 ps
============================================ ============== ==============

The step was not kept, and neither was the second repair at the route
stage, which no kept layout needs. The fix that followed leaves run 053's
tree as it is and moves bank 1's gates in the ECO stage (run 055).
No sign-off ran on this layout.
