Run 052: the square layout's record run with late gated branches sized
======================================================================

Run 051 failed on the virus power alone (75.301 mW against 74.8 mW): the
41 registers of crossbar row gate 1, spread over 70 um, came 22 ps after
the register mean at SS on the routed wires, and the two ECO rounds
delayed 658 other registers with 699 skew buffers. Commit 62a135f sizes
late clock gates at the tree stage (as the compact layout already did) and,
in the ECO stage, sizes each gated branch more than 12 ps after the mean
before any skew buffer goes in. The layout was built again from the
floorplan at eight threads, and ``make signoff-sq SIGNOFF_FLAGS=--record``
ran at commit 902c347 in that build, with CI on the machine beside it for
its first 25 minutes.

A first sign-off of this layout was stopped after 30 minutes: its rebuilt
check failed, because the timing models, chain map and spare list of the
new layout had not yet been copied into views/sq and doc/sq. Commit 902c347
copies them, and the run was started again from the beginning.

It passed, with every own check:

::

    PASS  clocks       16 of 16 items passed, 3607 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       13 of 13 items passed, 50 s
    SIGNOFF PASS biskra_cpe_sq: 30 passed; not applicable: frozen, antenna, levels, record
    signoff:   PASS scan flush, reset X, reset random, floorplan, Vt share,
               clock trees, IR map, timing models, scan patterns and diagnosis

At the tree stage seven clock gates became ICGx8DC, among them crossbar
row gates 1 and 2 and the crossbar valid gate. On the routed database the register clock pins
then lay between 241.7 and 270.3 ps at SS, with 25 more than 15 ps after
the mean (run 051: 242.0 to 273.9 ps, 41). The ECO rounds sized five
branches:

::

    eco:   late branch u_crossbar.g_bank\[0\].u_row_gate.u_icg, 39 registers: latest 268.9 ps SS, 163.3 ps FF, now 264.4 ps SS, 162.6 ps FF (register mean 252.6 ps SS)
    eco: 5 late branches sized, 57 register clock pins now more than 28 ps ahead of the latest
    eco: 14 register clock pins more than 28 ps ahead of the latest after the ECO

The second round sized the same branches and added no skew buffer, and
the routed wires of the sized cells left 58 register clock pins 28 to
28.7 ps ahead of the latest. The register skew stays within the 30 ps
limit:

::

    check_clocks: core_clk slow: 10941 registers and 18 macro pins, insertion 243.0 / 252.9 / 271.7 ps (min / mean / max), register skew 28.7 ps, macro pins 243.5 to 270.5 ps
    check_clocks: core_clk fast: 10941 registers and 18 macro pins, insertion 142.1 / 150.9 / 166.8 ps (min / mean / max), register skew 23.4 ps, macro pins 142.1 to 158.8 ps

================================= =============== ===============
Figure                            run 051         run 052
================================= =============== ===============
virus power (at most 74.8 mW)     75.301 mW       74.378 mW
setup at SS (at least +10 ps)     +12.5 ps        +10.8 ps
hold at FF                        +7.6 ps         +9.6 ps
skew buffers of the ECO stage     699             57
register skew, SS / FF            28.0 / 20.6 ps  28.7 / 23.4 ps
insertion at SS                   274.0 ps        271.7 ps
clock-pin slew at TT              36.1 ps         37.3 ps
port registers from the mean, SS  16.9 ps         17.1 ps
IR drop, VDD / VSS                1.54% / 1.17%   1.50% / 1.16%
SLVT cells                        3,916           4,582
================================= =============== ===============

Setup is 0.8 ps over the +10 ps floor, where run 051 had 2.5 ps: the
ECO rounds' setup repair kept the flow's 6 ps margin, and the gap to the
sign-off's timer was 4.8 ps.

The sizing is read on the extracted wires before the sized cells' nets are
routed again, and the new routes gave back part of the gain (crossbar row
gate 1 at 269.6 ps before its nets were routed again, 271.3 ps after). A
round that routed and read again before it added skew buffers would see
that; it was not needed here.
