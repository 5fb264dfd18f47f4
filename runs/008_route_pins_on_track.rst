Run 008: detailed route with the macros on the M4 tracks
========================================================

Cause and fix
-------------

Run 007 showed that the macros' pins lie 6 nm off the M4 tracks. A private
copy of the clock tree database had its macros moved to y = 15.936 um (banks)
and y = 76.944 um (PV macros), the nearest multiples of 48 nm. The M4 supply
pins of the macros are 96 nm high, so their vias from the macro grid stay
inside them. Nothing else changed.

Detailed routing then found access to every pin and converged in 8 rounds
(27 s), but left 9 markers. All of them are metal spacing between the
obstructions of neighbouring banks whose backs abut (``u_bank1`` and
``u_bank2``, ``u_bank3`` and ``u_bank4``, ``u_bank5`` and ``u_bank6``) on M1,
M2 and M3. The floorplan rounds each bank's width of 8.360 um up to the site
grid (8.370 um), which leaves 10 nm between the obstructions, and the
spacing rule of those layers is 18 nm. The bank pairs must either abut
exactly or stand at least 18 nm apart. The next run moved ``u_bank2``,
``u_bank4`` and ``u_bank6`` by one site (54 nm) east, away from their
neighbours, in a second private copy.

Figures
-------

::

    violation type: Metal Spacing
        srcs: inst:u_bank1.u_macro inst:u_bank2.u_macro
        bbox = (143.9000, 15.9360) - (143.9100, 43.9360) on Layer M1

=============================== ============
Figure                          Value
=============================== ============
overflow, edges short of tracks 0
setup WNS on global routes      +27.8 ps
hold WNS on global routes       +7.3 ps
router markers                  9
detailed route                  27 s
cell area                       15,147 um2
=============================== ============

The timing that this run printed after extraction was still that of the
global routes, because extraction alone leaves the timer on its estimates
The routing stage now extracts with ``-for_timing``.

This run used the routing stage of commit b604fa5 before its extraction for timing was added.
