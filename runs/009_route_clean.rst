Run 009: clean detailed route
=============================

Cause and fix
-------------

The second private copy of the clock tree database had the macros on the M4
tracks (run 008) and 64 nm between the backs of the bank pairs. With the
layer shares of run 004 the global route left no edge short of tracks and
three edges one track over their reduced capacity. Detailed routing closed in
8 rounds with no marker, and no antenna violation (the kit's LEF has no
antenna rules, so this is expected).

The timing below is on the extracted routes, read in a separate session from
the same database with ``extract_parasitics -for_timing``, since the stage
itself still printed estimates in this run. Setup improved by 3.9 ps from
the global routes, and hold fell by 3.7 ps to +3.6 ps, which is under the
hold margin of 5 ps but met.

Figures
-------

::

    clock tree core_clk slow: 10810 registers, insertion 216.9 to 249.8 ps, mean 232.3, skew 33.0 ps
    clock tree core_clk fast: 10810 registers, insertion 130.2 to 152.4 ps, mean 138.6, skew 22.2 ps
    clock tree apb_clk slow: 1025 registers, insertion 131.9 to 150.6 ps, mean 136.2, skew 18.8 ps
    clock tree apb_clk fast: 1025 registers, insertion 75.7 to 95.8 ps, mean 78.1, skew 20.1 ps

============================= ============= ============= =============
Figure                        Global route  Global route  Extracted
                              before repair after repair  routes
============================= ============= ============= =============
setup WNS                     -52.1 ps      +16.4 ps      +20.3 ps
setup TNS                     n/a           0             0
hold WNS                      -4.9 ps       +7.3 ps       +3.6 ps
edges short of tracks         0             0             n/a
router markers                n/a           n/a           0
cell area                     n/a           15,130 um2    15,130 um2
============================= ============= ============= =============

No core register lies more than 20 ps from its tree's mean at the slow
corner, inside the 30 ps window of the port registers. The stage took
115 s on 8 threads, of which 58 s were detailed routing.

This run used the routing stage of commit b604fa5 before its extraction for timing was added.
