Run 002: global route with the first layer shares
=================================================

The routing stage read the database of run 001 and reserved a share of every
layer for detailed routing: 0.45 on M2, 0.30 on M3, 0.25 on M4, 0.20 on M5 and
0.15 on M6 and M7.

Cause and fix
-------------

Global routing ended with 436 gcell edges over their reduced capacity (593 in
an earlier try on the database that still had the tied scan-out buffers of
run 001). Nearly all of them were horizontal, in a band from x = 140 to
180 um and y = 45 to 100 um, just above the bank row, where the scatter and
emitter logic runs east and west over the banks' row. The horizontal layers
(M2, M4, M6) have about 2.25 million tracks against 2.64 million on the
vertical ones, and the shares had cut M2 hardest. The run was stopped after
global routing. The next run keeps more of the horizontal layers.

Figures
-------

::

    Total          3388723       1075954           31.75%             5 /  2 / 436
    worst slack max -54.0

=============================== ============
Figure                          Global route
=============================== ============
overflow (gcell edges)          436
setup WNS before repair         -54.0 ps
hold WNS before repair          -4.7 ps
=============================== ============

Repair on the global routes had begun when the run was stopped, so there
are no figures after it.

The routing stage was not yet committed in this run.
