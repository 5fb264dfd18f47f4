Run 007: detailed routing stops at the macro pins
=================================================

Cause and fix
-------------

With the shares of run 004, the routing stage now counts only the gcell edges
that the router reports as short of tracks. An edge over its reduced capacity
that still has free tracks counts as routable. The one such edge
left, beside ``u_bank0``, is one track over, so the stage went on to detailed
routing.

Detailed routing stopped at once, because 1,504 macro pins have no access
point. Every macro pin is an M4 shape 24 nm high whose centre
lies 12 nm above a multiple of 48 nm in the macro, which is the M4 track
grid (pitch 48 nm, offset 12 nm) only when the macro's origin lies on a
multiple of 48 nm. The floorplan put the bank row at y = 15.930 um and the
PV macros at y = 76.950 um, so every pin lies 6 nm off its track. The
macro placement must snap the macros' y to 0.048 um. For the next run the
macros of a private copy of the clock tree database were moved to
y = 15.936 and 76.944 um.

Figures
-------

::

    route: 0 gcell edges short of tracks, setup slack 19.616 ps on global routes

The global-route figures are those of run 004. No detailed route was made.

This run used the routing stage of commit b604fa5 before its extraction for timing was added.
