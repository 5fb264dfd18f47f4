Run 041: release 3.0, SIGNOFF PASS
==================================

``make signoff-sq SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
aa818f1 with an empty build folder, beside the lock, at eight threads. It
rebuilt the derivative from synthesis to GDS and ended SIGNOFF PASS with
31 checks passed, the record check finding every figure of run 040 (24 of
24), and every own check passing, in about 90 minutes.

::

    PASS  slack        42 of 42 items passed, 629 s
    PASS  ir           2 of 2 items passed, 1429 s
    PASS  clocks       16 of 16 items passed, 2991 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       13 of 13 items passed, 136 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS biskra_cpe_sq: 31 passed; not applicable: frozen, antenna, levels
    signoff:   PASS sign-off run
    signoff:   PASS scan flush
    signoff:   PASS reset X
    signoff:   PASS reset random
    signoff:   PASS floorplan
    signoff:   PASS Vt share
    signoff:   PASS clock trees
    signoff:   PASS IR map
    signoff:   PASS timing models
    signoff:   PASS scan patterns and diagnosis

Every view came out with the size and SHA-256 of run 040, the GDS's
included (the README's Release 3.0 table). The commits between run 040's
0534614 and aa818f1 changed documents, pictures and runs/signoff.csv only,
so the layout is that of run 040 and its figures stand.
