Run 013: overflow judged from the congestion report
===================================================

Cause and fix
-------------

Since run 007 the routing stage had judged overflow by the global router's
own log messages, which no other router prints. The stage now reads the
router's congestion report after the incremental route that follows the
repair. An edge one track over its capacity at a gcell that a macro edge
cuts is left out, because the router counts the whole gcell as blocked while
its open part still has tracks. Every other edge over capacity stops the
stage before detailed routing.

A first try of this run routed the design once more at the full capacity of
every layer to judge overflow there. That route still had two edges one
track over, both at the west edges of ``u_bank0`` and ``u_bank1``, and
its fresh guides cost 2 ps of setup and 6 ps of hold against the incremental
route, so it was dropped.

The run repeated run 012 from the same clock tree database. The report after
the repair lists two edges, each one track over and each cut by the west
edge of ``u_bank0`` or ``u_bank1``, so the stage went on. The results match
run 012 to the picosecond.

Figures
-------

::

    route: 0 gcell edges over capacity, beside the macros' edges left out
    route: setup slack 15.764 ps on global routes
    route: 0 router markers left

=============================== ============= =============
Figure                          Global route  Extracted
                                after repair  routes
=============================== ============= =============
setup WNS                       +15.8 ps      +26.3 ps
setup TNS                       0             0
hold WNS                        +10.1 ps      +5.8 ps
edges over capacity (report)    2             n/a
edges counted as overflow       0             n/a
router markers                  n/a           0
=============================== ============= =============

Detailed routing took 30 s, and the stage 2 to 3 minutes on 8 threads.
