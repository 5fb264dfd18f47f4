Run 014: the committed flow with the four private mends
=======================================================

Cause and fix
-------------

Runs 011 to 013 routed only from private copies of the clock tree database,
which carried three mends by hand, and sign-off still found 33 ports that
meet logic with no buffer. All four now live in the flow scripts:

* Scan stitching takes the synthesis port buffer off each ``scan_out`` net
  that a chain takes over, together with its tie cell once nothing else
  reads it, so the scan-out buffer is the only driver.
* The macro placement moves every macro by the least amount that puts its
  signal pins on the track grid of their layer. The grid is read from the
  block and checked against the technology LEF's pitch (48 nm on M4). The
  banks move up by 6 nm and the PV macros needed no move on this die.
* Where the bank width is not a whole number of sites, the backs of
  neighbouring pairs stand one site further apart (64 nm in place of 10 nm,
  against the 18 nm spacing of M1 to M3).
* Placement buffers every input and output port (373 input and 418 output
  buffers), and puts a BUFx4f after ``scan_en`` and ``test_mode``, which are
  under case analysis, ahead of the tree that the repair builds.

The layout stages ran with ``make finish views`` on eight threads from the
netlist of HEAD (72,945 cells), with build/layout cleared. The floorplan,
placement and tree stages passed. The routing stage stopped before detailed
routing, because it counted two gcell edges over capacity::

    violation type: Horizontal congestion
        comment: capacity:8 usage:9 congestion:1
        bbox = (112.2900, 21.6600) - (112.8600, 22.2300) on Layer -
    route: 2 gcell edges over capacity, beside the macros' edges left out

The die is 0.54 um wider than in run 013, so ``u_bank0`` now stands at
x = 112.97 um. Its west edge cuts the gcell east of the one that the report
names, and the router's own summary reads "all have free tracks". These are
the macro-edge edges that run 013 leaves out, but the stage tested only the
named gcell for the cut. The stage now tests both gcells that an edge
joins (run 015).

Figures
-------

============================= ============ ============ ============
Figure                        Placement    Clock tree   Global route
                              (ideal)                   after repair
============================= ============ ============ ============
setup WNS                     +63.5 ps     +28.4 ps     +25.0 ps
setup TNS                     0            0            0
hold WNS                      +17.0 ps     +9.9 ps      +10.0 ps
cell area                     14,581 um2   n/a          15,436 um2
edges over capacity (report)  0            n/a          2
============================= ============ ============ ============

The placement's congestion estimate used 21.1 % of the routing resources
with no overflow, and 1.8 % of the die above 100 %. The tree stage inserted
5,562 hold buffers. Setup on the global routes before the repair read
-16.3 ps.
