Run 005: more rounds for the global router
==========================================

Cause and fix
-------------

In run 004 the global router ended its extra rounds early with one edge over
capacity. Both global routes of the stage were given 100 rounds, which also
turns the early end off. The result was the same as in run 004 to the track:
3 edges over capacity after the first global route, one after the repair, at
the same place beside ``u_bank0``. More rounds do not help, so the cause lies
in the capacity of that gcell and not in the search.

Figures
-------

Identical to run 004: setup WNS +19.6 ps, TNS 0, hold WNS +7.3 ps on the
global routes after repair, 15,130 um2 of cells, one edge one track over.

The routing stage was not yet committed in this run.
