Run 011: routing and finishing on the 56-chain netlist
======================================================

Cause and fix
-------------

Run 010 stopped on the placement's tied scan-out buffers, and the
floorplan still has the macro faults of runs 007 and 008. To route the
current netlist all the same, a private copy of the clock tree database of
run 010 got the three mends of the earlier runs: the 56 tied buffers and
their ties were removed, every macro was moved to the nearest multiple of
48 nm in y, and ``u_bank2``, ``u_bank4`` and ``u_bank6`` were moved one site
east. The routing, finishing and view stages then ran as committed, with
the project's constraints.

The global route had no overflow at all before the repair, and one edge one
track over its reduced capacity, with free tracks, after it. Detailed routing
closed in 6 rounds with no marker, and the stage now times the extracted
routes. The finishing stage placed 96,304 fillers and decaps, and a fresh
check of the final database found no wiring fault and no router marker.
The GDS merge took 176 cell layouts from the kit, left the ten macros
empty (the kit has no layout for them) and drew the 910 pin shapes of the
block's ports. The timing models of both corners were written, each in a
session of its own.

Figures
-------

::

    clock tree core_clk slow: 10810 registers, insertion 231.3 to 253.1 ps, mean 242.8, skew 21.8 ps
    clock tree core_clk fast: 10810 registers, insertion 139.6 to 155.5 ps, mean 145.7, skew 15.9 ps
    clock tree apb_clk slow: 1025 registers, insertion 118.3 to 136.8 ps, mean 133.9, skew 18.5 ps
    clock tree apb_clk fast: 1025 registers, insertion 70.3 to 79.9 ps, mean 77.0, skew 9.6 ps
    merge_gds: 176 cells from their layouts, 910 pin shapes drawn, vias found, written to build/pnr_dev2/finish.gds

============================= ============= ============= ============= =============
Figure                        Global route  Global route  Extracted     Final, from
                              before repair after repair  routes        the SPEF
============================= ============= ============= ============= =============
setup WNS                     -3.2 ps       +23.8 ps      +23.9 ps      +23.6 ps
setup TNS                     n/a           0             0             0
hold WNS                      -6.8 ps       +10.0 ps      +8.1 ps       +8.1 ps
edges short of tracks         0             0             n/a           n/a
router markers                n/a           n/a           0             0
cell area                     n/a           15,172 um2    15,172 um2    15,172 um2
============================= ============= ============= ============= =============

========================== ==========
Stage                      Wall time
========================== ==========
routing                    68 s
finishing                  112 s
timing model, slow         26 s
timing model, fast         56 s
========================== ==========

Every register lies within its tree's skew of the mean, at most 21.8 ps, so
the port registers keep to the 30 ps window at both corners. The timing
models read hold of -10.5 ps (slow) and -8.2 ps (fast) in their own
sessions, because their constraints have no driving cell on the inputs and
the input paths then arrive with ideal edges. KLayout's DRC deck ran on
two windows of this GDS only, as run 012 records.
