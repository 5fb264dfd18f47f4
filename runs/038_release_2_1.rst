Run 038: release 2.1, SIGNOFF PASS
==================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
c1f4ec0 with an empty build folder, eight threads for the layout, beside
the locked limits (core clock 869 ps). It rebuilt synthesis, the whole 2.1
layout, the views and the sign-off, with the fixed fault entry of commit
ded3973, 81 minutes in all.

::

    PASS  rebuilt      8 of 8 items passed, 4 s
    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed, 1398 s
    PASS  ir           2 of 2 items passed, 1620 s
    PASS  clocks       16 of 16 items passed, 3618 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       10 of 10 items passed, 142 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS biskra_cpe: 31 passed; not applicable: frozen, antenna, levels
    signoff:   PASS sign-off run, scan flush, reset X, reset random, floorplan,
               Vt share, clock trees, IR map, timing models,
               scan patterns and diagnosis

The record check found every figure of run 037 in runs/signoff.csv (23 of
23, power_mw 74.775, setup +15.6 ps, hold +6.5 ps). The finished DEF and
every view came out with the checksums of run 037's build (README, section
Release 2.1), and the fault entry that failed in run 037 passed.

While this run ran, release 2.0 was rebuilt from commit 362dfdc in a
worktree with ``make views`` (10 minutes at eight threads), and every view
came out with the SHA-256 of the README's Release 2.0 table, the GDS's
included.
