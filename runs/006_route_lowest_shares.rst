Run 006: the lowest layer shares
================================

Cause and fix
-------------

To clear the last edge of run 005, the shares were cut once more: 0.15 on M2,
0.20 on M3, 0.05 on M4, 0.15 on M5, 0.05 on M6 and 0.10 on M7. The overflow
grew instead, to 4 edges after the repair, and setup on the global routes was
8.6 ps worse. The edges that remain are gcells that a macro edge cuts, whose
capacity the macro's obstruction sets, not the share. The shares of run 004
were taken back.

Figures
-------

::

    route: 4 gcell edges over capacity, setup slack 11.030 ps on global routes

=============================== ============== ============
Figure                          Run 004        Run 006
=============================== ============== ============
overflow after repair           1              4
setup WNS after repair          +19.6 ps       +11.0 ps
hold WNS after repair           +7.3 ps        +7.3 ps
cell area                       15,130 um2     15,122 um2
=============================== ============== ============

The routing stage was not yet committed in this run.
