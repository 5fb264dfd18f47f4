Run 033: the release run of 2.0, SIGNOFF PASS
==============================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
362dfdc with an empty build folder, eight threads for the layout, beside the
locked limits of 2.0, as a new user would run it. It rebuilt the whole block
and its views and ran the sign-off with the release bars and the project's
own checks, 51 minutes in all.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  faults       10 of 10 items passed, 100 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS biskra_cpe: 31 passed; not applicable: frozen, antenna, levels
    signoff:   PASS sign-off run, scan flush, reset X, reset random, floorplan,
               Vt share, clock trees, IR map, timing models,
               scan patterns and diagnosis

The record check held every figure to the ``biskra_cpe`` rows of
runs/signoff.csv that run 032 wrote, and each came out equal: setup
+27.622 ps, hold +8.559 ps, power 78.618 mW, 74,044 synthesized cells and
50,978 timed endpoints. The rebuilt check found the committed timing models,
abstract and interface SDCs equal to the ones built from the database.

Every view of the manifest has the size and SHA-256 of run 032, the GDS
included (145,354,894 bytes, 428923c3…), so the GDS now repeats from a
clean build. The commits between 032 and 033 changed documents, the
directed mutant cases and CI only, and no input of the layout.

Mutants 24 and 103 survive the locked testbench as in run 032. Mutant 24 is
killed by the directed case ``backlog_first`` (Biskra-CPE verification
notes, section Mutant 24 of run 032), which CI runs. The sampled DRC, the
macro estimates and the other open items of run 032 stand as listed there
and in the README.
