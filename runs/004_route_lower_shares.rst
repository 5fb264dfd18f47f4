Run 004: lower shares on every layer
====================================

Cause and fix
-------------

The overflow of run 003 was a few single tracks at the macros' edges, with
usage at 28 % over the die. The shares were lowered to 0.20 on M2 and M3,
0.10 on M4, 0.15 on M5 and 0.10 on M6 and M7.

Global routing left 3 edges over capacity, and after the repair one edge
remained, one track over, beside the west edge of ``u_bank0`` at
(111.7, 33.6) um. The router reported free tracks on it, but the
stage stopped before detailed routing, as it should. The router had ended its
extra rounds early, so the next run gives it 100 rounds.

Figures
-------

::

    Total          3977884       1069446           26.88%             2 /  1 /  3
    route: 1 gcell edges over capacity, setup slack 19.616 ps on global routes

=============================== ============== ============
Figure                          Before repair  After repair
=============================== ============== ============
overflow (gcell edges)          3              1
setup WNS                       -57.9 ps       +19.6 ps
setup TNS                       n/a            0
hold WNS                        -5.1 ps        +7.3 ps
cell area                       n/a            15,130 um2
=============================== ============== ============

The routing stage was not yet committed in this run.
