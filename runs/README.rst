Layout runs
===========

One row per run of the layout flow or of the whole sign-off. Slacks are the
worst over both corners. runs/signoff.csv holds the figures of the last
recorded sign-off run of each design, written with ``SIGNOFF_FLAGS=--record``
by ``make signoff`` (``biskra_cpe``, run 049 for release 2.2; run 037 wrote
those of 2.1, run 032 those of 2.0 and run 020 those of 1.0) and by the retired ``make signoff-eco1`` of release 1.1
(``biskra_cpe_eco1``, run 026). Runs 029 on are at the 2.0 period of 869 ps,
runs 035 to 038 are layouts of release 2.1, and runs 039 to 041 are layouts
of the square derivative ``biskra_cpe_sq`` of release 3.0, whose figures
are the ``biskra_cpe_sq`` rows of runs/signoff.csv (run 040). Run 036 gives
the flow's slacks, since only the power group of the sign-off ran on it.
Run 042 rebuilt release 2.1's views at the head and ran no sign-off.
Runs 044 on are layouts of the compact derivative ``biskra_cpe_dense`` of
release 4.0, whose figures are the ``biskra_cpe_dense`` rows of
runs/signoff.csv (run 057), but for run 043 (release 2.1 rebuilt away from the lock) and
run 047 (the views of 2.1 and 3.0 rebuilt at the head). Run 044 gives the
figures of its first routed database, of which the sign-off ran the
parasitics, slack, clocks, electrical, power and IR checks. Runs 048 on are
layouts of the repaired RTL: run 048 the first ones, which gave the flow's
slacks and ran no sign-off, and the record runs 049 (2.2, ``biskra_cpe``),
050 (4.0, ``biskra_cpe_dense``) and 051 (3.1, ``biskra_cpe_sq``). Run 049
wrote the ``biskra_cpe`` rows of runs/signoff.csv. Runs 050 and 051 failed
and their rows were not kept. Run 052 is the square's record run with the
late gated branches sized (SIGNOFF PASS, which wrote the ``biskra_cpe_sq`` rows of runs/signoff.csv), and run 053 the compact layout with
its tree built again, which gives the flow's slacks and ran no sign-off.
Run 054 tried registers taken off the macro gates' leaves at the tree
stage and gives the flow's slacks; run 055 is the compact layout's record
run with bank 1's gates moved up by the ECO stage, which failed on the
virus power goal alone. Its rows were not kept, so the
``biskra_cpe_dense`` rows stay run 046's. Run 056 is the compact layout's
record run with its tree fences lifted at once and hold repaired with delay
cells, which met the power goal and failed on the timing models' check of
``line_ready``; its rows were not kept either. Run 057 is the same layout
with its port buffers put back by the ECO stage, which passed and wrote the
``biskra_cpe_dense`` rows of runs/signoff.csv.

===== ======== ============= ========== ======= ========== ========== ========= ==========
Run   Commit   Stage reached WNS        TNS     Hold WNS   Overflow   DRC count Area
===== ======== ============= ========== ======= ========== ========== ========= ==========
001   3359893  cts           +13.6 ps   0       +6.1 ps    n/a        n/a       15,024 um2
002   none     global route  -54.0 ps   n/a     -4.7 ps    436        n/a       n/a
003   none     global route  +17.1 ps   0       +7.3 ps    10         n/a       15,128 um2
004   none     global route  +19.6 ps   0       +7.3 ps    1          n/a       15,130 um2
005   none     global route  +19.6 ps   0       +7.3 ps    1          n/a       15,130 um2
006   none     global route  +11.0 ps   0       +7.3 ps    4          n/a       15,122 um2
007   b604fa5  global route  +19.6 ps   0       +7.3 ps    0 short    n/a       15,130 um2
008   b604fa5  route         +27.8 ps   0       +7.3 ps    0 short    9         15,147 um2
009   b604fa5  route         +20.3 ps   0       +3.6 ps    0 short    0         15,130 um2
010   e00f911  global route  -5.9 ps    n/a     -4.8 ps    n/a        n/a       15,030 um2
011   e00f911  finish        +23.6 ps   0       +8.1 ps    0 short    0         15,172 um2
012   86059c8  finish        +26.2 ps   0       +5.8 ps    0 short    0         15,223 um2
013   b050422  finish        +26.2 ps   0       +5.8 ps    0          0         15,223 um2
014   9762627  global route  +25.0 ps   0       +10.0 ps   2          n/a       15,436 um2
015   7f9bfb6  finish        +33.2 ps   0       +8.8 ps    0          0         15,436 um2
016   a8d012c  sign-off      +41.2 ps   0       +8.7 ps    0          0         15,436 um2
017   efe1c75  sign-off      +48.0 ps   0       +5.7 ps    1 edge     0         15,375 um2
018   efe1c75  ECO           +30.4 ps   0       +9.2 ps    n/a        0         15,375 um2
019   379ef50  finish        +20.0 ps   0       +7.8 ps    0          0         15,527 um2
020   a63eb4a  sign-off      +33.1 ps   0       +7.8 ps    0          0         15,527 um2
021   28340ac  release       +33.1 ps   0       +7.8 ps    0          0         15,527 um2
022   9cda668  ECO1 stage    +20.0 ps   0       +7.8 ps    n/a        0         15,527 um2
023   9cda668  ECO1 sign-off +33.1 ps   0       +7.8 ps    0          0         15,527 um2
024   ebdd154  ECO1 sign-off +33.2 ps   0       +7.8 ps    0          0         15,527 um2
025   47f26ba  cut off       n/a        n/a     n/a        n/a        n/a       n/a
026   a6bc00b  ECO1 sign-off +33.2 ps   0       +7.8 ps    0          0         15,527 um2
027   e078249  ECO1 release  +33.2 ps   0       +7.8 ps    0          0         15,527 um2
028   e078249  1.0 release   +33.1 ps   0       +7.8 ps    0          0         15,527 um2
029   e18ceed  cts           +21.6 ps   0       +10.0 ps   n/a        n/a       15,347 um2
030   56f1465  finish        +15.7 ps   0       +8.9 ps    0          0         15,414 um2
031   dc57e63  cut off       n/a        n/a     n/a        n/a        n/a       n/a
032   dffb713  sign-off      +27.6 ps   0       +8.6 ps    0          0         15,414 um2
033   362dfdc  release       +27.6 ps   0       +8.6 ps    0          0         15,414 um2
034   362dfdc  DRC draws     n/a        n/a     n/a        n/a        0         15,414 um2
035   8d149b2  sign-off      +10.0 ps   0       +6.6 ps    0          0         15,161 um2
036   a40c7e0  power only    +7.2 ps    0       +6.9 ps    0          0         15,135 um2
037   a6019f4  sign-off      +15.6 ps   0       +6.5 ps    0          0         15,135 um2
038   c1f4ec0  release       +15.6 ps   0       +6.5 ps    0          0         15,135 um2
039   1cc7522  sign-off      +12.6 ps   0       +10.6 ps   0          0         15,143 um2
040   0534614  sign-off      +11.0 ps   0       +9.4 ps    0          0         15,030 um2
041   aa818f1  release       +11.0 ps   0       +9.4 ps    0          0         15,030 um2
042   0caa245  views (2.1)   n/a        n/a     n/a        0          n/a       15,135 um2
043   c1f4ec0  release (2.1) +15.6 ps   0       +6.5 ps    0          0         15,135 um2
044   d00bdd4  partial       +6.6 ps    0       +9.1 ps    0          0         15,135 um2
045   c70f62a  sign-off      +12.0 ps   0       +10.1 ps   0          0         15,150 um2
046   14edf19  sign-off      +12.0 ps   0       +10.1 ps   0          0         15,150 um2
047   c70f62a  views (2.1,   n/a        n/a     n/a        0          n/a       15,135 /
               3.0)                                                             15,030 um2
048   171caae  finish (2.1)  +8.6 ps    0       +8.1 ps    0          0         n/a
048   97998d9  finish (2.1,  +4.3 ps    0       +3.4 ps    0          0         15,070 /
               3.0, 4.0)                                                        15,194 /
                                                                                15,283 um2
049   d00b660  sign-off      +11.0 ps   0       +7.7 ps    0          0         15,070 um2
050   e089a2d  sign-off,     +12.4 ps   0       +1.2 ps    0          0         15,283 um2
               failed
051   e089a2d  sign-off,     +12.5 ps   0       +7.6 ps    0          0         15,194 um2
               failed
052   902c347  sign-off      +10.8 ps   0       +9.6 ps    0          0         15,124 um2
053   62a135f  finish (flow) +6.3 ps    0       +8.0 ps    0          0         15,369 um2
054   none     finish (flow) -10.2 ps   -34 ps  +7.7 ps    0          0         n/a
055   419a8c1  sign-off,     +10.7 ps   0       +6.6 ps    0          0         15,276 um2
               failed
056   bfb3095  sign-off,     +14.8 ps   0       +7.4 ps    0          0         15,061 um2
               failed
057   f5d77f0  sign-off      +14.9 ps   0       +10.3 ps   0          0         15,062 um2
===== ======== ============= ========== ======= ========== ========== ========= ==========
