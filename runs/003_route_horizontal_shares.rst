Run 003: more capacity on the horizontal layers
===============================================

Cause and fix
-------------

Run 002 overflowed on horizontal edges above the bank row. This run kept the
vertical shares near the stock value and lowered the horizontal ones: 0.25 on
M2 and M3, 0.15 on M4, 0.20 on M5, 0.10 on M6 and 0.15 on M7. The routing
stage now reads the router's congestion report and stops before detailed
routing while any gcell edge is over capacity.

Global routing left 6 edges over capacity, and the incremental route after
the repair 10. They lay at the banks' top and side edges (near (120, 30),
(168, 40) and (176, 52) um), each one track over. The stage stopped, as it
should, before detailed routing.

Figures
-------

::

    Total          3762832       1070215           28.44%             2 /  1 /  6
    route: 10 gcell edges over capacity, setup slack 17.065 ps on global routes

=============================== ============== ============
Figure                          Before repair  After repair
=============================== ============== ============
overflow (gcell edges)          6              10
setup WNS                       -55.1 ps       +17.1 ps
setup TNS                       n/a            0
hold WNS                        -3.0 ps        +7.3 ps
cell area                       n/a            15,128 um2
=============================== ============== ============

The routing stage was not yet committed in this run.
