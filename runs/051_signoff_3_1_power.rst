Run 051: the square layout's record run on the repaired RTL, failed
===================================================================

``make signoff-sq SIGNOFF_FLAGS=--record`` ran at commit e089a2d in the
working build that made the square layout on the repaired RTL, after run
050 and with the machine to itself. It ended SIGNOFF FAIL on the power goal
alone, and every own check passed:

::

    FAIL  goals        10 of 11 items passed, 0 s
            fail power_mw: 75.301 (at most 74.8)
    PASS  faults       13 of 13 items passed, 56 s
    SIGNOFF FAIL biskra_cpe_sq (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, record
    signoff:   PASS scan flush, reset X, reset random, floorplan, Vt share,
               clock trees, IR map, timing models, scan patterns and diagnosis

Setup was +12.5 ps at SS and hold +7.6 ps at FF; register skew 28.0 ps at
SS and 20.6 ps at FF, insertion 274.0 ps, clock-pin slew 36.1 ps at TT, IR
drop 1.54% (VDD) and 1.17% (VSS), 3,916 SLVT cells, the port registers
within 16.9 ps of the mean.

The power rose by 1.26 mW over 3.0's 74.045 mW, most of it in the tree:

====================== =============== ===============
Class                  3.0 (run 040)   3.1 (run 051)
====================== =============== ===============
clock tree buffers     543, 7.56 mW    1,193, 8.67 mW
repair buffers         4,972, 3.63 mW  5,099, 3.68 mW
logic                  12.15 mW        11.98 mW
flops                  18.44 mW        18.60 mW
hold buffers           2,221, 0.75 mW  2,431, 0.84 mW
block                  74.045 mW       75.301 mW
====================== =============== ===============

The two ECO rounds added 699 skew buffers (260 and 439), where 3.0's added
none. On the routed database the latest register clock pins were
crossbar registers (``u_crossbar.data[47]`` at 273.9 ps at SS), and the
first round found 658 register clock pins more than 28 ps ahead of the
latest, as on the compact layout (run 050), where the unpacker's U1 branch
came late. The square is therefore not signed off on the repaired RTL; 3.0
(commit aa818f1) stays the signed-off square layout. The fix needs the same
step as the compact layout's: one that speeds up a late gated branch
instead of delaying the rest of the tree. Not tried in this run.
