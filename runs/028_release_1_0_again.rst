Run 028: the whole 1.0 sign-off again, SIGNOFF PASS
===================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in the clone of run 027
(commit e078249), on its build folder, which already held the 1.0 layout
that the ECO1 stage had started from. It built the 1.0 views, then ran the
whole sign-off of ``biskra_cpe`` with the release bars and the project's own
checks, 40 minutes in all. This is the first whole 1.0 sign-off since the
1.0 timing models were rebuilt (commit eb97735) and the ECO1 files were
added beside rtl/ and the flow.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  faults       8 of 8 items passed, 35 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS biskra_cpe: 31 passed; not applicable: frozen, antenna, levels
    signoff:   PASS sign-off run, scan flush, reset X, reset random, floorplan,
               Vt share, clock trees, IR map, timing models,
               scan patterns and diagnosis

The record check held every figure to the biskra_cpe rows of
runs/signoff.csv, which run 020 wrote, and they came out as in runs 020 and
021: setup +33.126 ps, hold +7.82 ps, power 74.756 mW, 72,935 synthesized
cells, 50,962 timed endpoints, IR drop 1.24% (VDD) and 1.61% (VSS). The
rebuilt check found the committed 1.0 timing models of commit eb97735 equal
to the ones built from the database, and the model check read a header
arrival of 230.7 ps (core_clk) and 138.0 ps (apb_clk) at SS.

From build/views/biskra_cpe/manifest.txt of this run, every view has the
checksum that the README gives for 1.0 (the rebuilt timing models, and the
LEF, SDCs, netlist and SPEF of run 021), the GDS aside, whose header carries
its write time:

======================== =========== ================================================================
View                     Bytes       SHA-256
======================== =========== ================================================================
biskra_cpe_slow.lib      2,226,626   e14d816904b15df14f5fe9cb91ddab3f8dad08e64d1c26af874a80c311a5be6d
biskra_cpe_fast.lib      2,237,140   6f93381b78045aaa15299f967a99f52618a70833c21fac0601a2d4abee64ac6b
biskra_cpe.v             15,533,911  27726c098eb40437bc8579cb31a580a14b94478f37a18144a749a20a6bb289d3
======================== =========== ================================================================

The build folder was not empty at the start, so synthesis and the layout
stages were not rerun here. They were rebuilt from an empty folder in run
027 an hour before, from the same commit.

While this run went on, the DRC check alone (``signoff run
signoff/biskra_cpe_eco1.toml --only drc --seed N``) ran on the ECO layout of
run 026 with seeds 1 and 2, each on another draw of 65 windows. Both passed
(3 of 3 items), with markers only in rules that stock blocks break too.
