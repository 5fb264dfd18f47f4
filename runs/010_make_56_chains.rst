Run 010: the committed flow on the 56-chain netlist
===================================================

Cause and fix
-------------

``make THREADS=8 route`` rebuilt the netlist (72,168 cells, 11,835
registers), the floorplan and the placement from the committed files, then
ran the clock tree and routing stages. The hold margin of the tree stage was
raised from 5 to 10 ps before this run, because hold fell by 3.7 ps from the
global routes to the extracted routes in run 009.

The clock tree stage passed: both trees kept under 20 ps of skew, and the
repair met setup and the 10 ps hold margin at both corners with 5,778 hold
buffers. The routing stage stopped at the first repair on the global
routes, because the placement still leaves the tied port buffer of
synthesis driving each ``scan_out`` net beside the scan-out buffer
(56 nets). The placement must remove these buffers together
with their ties. The macro positions of runs 007 and 008 are also
unchanged in this floorplan, so detailed routing would stop on them next.

Figures
-------

::

    clock tree core_clk slow: 10810 registers, insertion 237.0 to 256.4 ps, mean 245.3, skew 19.4 ps
    clock tree core_clk fast: 10810 registers, insertion 140.5 to 156.4 ps, mean 147.9, skew 15.9 ps
    clock tree apb_clk slow: 1025 registers, insertion 127.1 to 144.1 ps, mean 140.2, skew 17.0 ps
    clock tree apb_clk fast: 1025 registers, insertion 75.0 to 84.7 ps, mean 80.0, skew 9.7 ps

============================= ============= ============= =============
Figure                        Placement     Tree, before  Tree, after
                                            repair        repair
============================= ============= ============= =============
setup WNS                     +50.9 ps      +21.4 ps      +25.9 ps
setup TNS                     0             n/a           0
hold WNS                      -7.1 ps       -72.2 ps      +10.0 ps
cell area                     14,407 um2    n/a           15,030 um2
============================= ============= ============= =============

The make run took 118 s on 8 threads from synthesis to the stop in the
routing stage. Setup on the global routes before the repair read -5.9 ps.
