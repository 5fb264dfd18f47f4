Run 021: release 1.0, SIGNOFF PASS
==================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
28340ac (tag ``v1.0``) with an empty build folder, beside the project's
locked limits, so that the lock check compared them. It rebuilt the block
from the frozen RTL through synthesis, layout, the ECO stage (nothing to
repair), the views, the chain map and the spare list, then ran the whole
sign-off command with the release bars (47 minutes) and the project's own
checks, 57 minutes in all.

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      8 of 8 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 103 (control): rtl/scatter_window.sv:84 ...
    PASS  faults       8 of 8 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS biskra_cpe: 31 passed; not applicable: frozen, antenna, levels
    signoff:   PASS sign-off run, scan flush, reset X, reset random, floorplan,
               Vt share, clock trees, IR map, timing models,
               scan patterns and diagnosis

Every figure of the record check lies within 2 % of runs/signoff.csv, which
run 020 wrote, and the finished layout is the same: the committed LEF,
timing models, interface SDCs, chain map and spare list equal the ones that
this run built. Against run 020 three things are new in this run: the lock
check compared the locked limits, the widths run caught mutant 4 (30 of 30
over all modules, 19 of 20 in control logic, with 103 left), and the reset
checks drove the neighbours' inputs unknown and then random during their
resets on the final netlist. The rtl check proved all but 1,595 of its
37,240 compare points and held those to 20,000 random cycles.

Worst paths, slews and loads are those of run 020, since the layout is the
same: setup +33.1 ps at SS (line table head to the emitter's picked tag),
hold +7.8 ps at FF (R skid buffer to U1), worst slew 252.4 ps against
320 ps. DRC ran on 65 of the die's 325 windows, as the sign-off samples a
block of this size, with 96,997 markers in 13 rules that stock blocks break
too left unjudged.

Views
-----

From build/views/biskra_cpe/manifest.txt of this run:

======================== =========== ================================================================
View                     Bytes       SHA-256
======================== =========== ================================================================
biskra_cpe_slow.lib      2,226,483   4f982811d447cc3b485465fae5527795d2684f23b036757cd4737e0f82aade40
biskra_cpe_fast.lib      2,236,746   07a608a579b8ac33a21dc184e75236c01e23a7b91a184e47bddc87cd0ce091a0
biskra_cpe.lef           166,636     de12b97425ae8e8b9f3adb95aee2460b55a5ec7494742ef1de3414f5e5c8e321
biskra_cpe_func.sdc      5,937       4d1a2e772c8a0eb1327bb11f1454cd9edca377fd44a3d424bfa7b208c7fb701b
biskra_cpe_shift.sdc     6,227       8492842df8bf2b928ae302c69eb2270b40e88027c93907319311a7c9c8800df5
biskra_cpe.gds           142,199,304 a7bfbb198c8b2ec84cd52175f2703cd296f7ae511bf4ece228f34c3081c9668d
biskra_cpe.v             15,533,911  27726c098eb40437bc8579cb31a580a14b94478f37a18144a749a20a6bb289d3
biskra_cpe_slow.spef     117,926,461 24726a28bd2c025db92c34061a0458c8a669645b0e835c79fe2fbda5f6cd6f55
biskra_cpe_fast.spef     117,926,461 24726a28bd2c025db92c34061a0458c8a669645b0e835c79fe2fbda5f6cd6f55
======================== =========== ================================================================

Every view but the GDS has the same checksum as in run 020. The merged GDS
carries the time at which it was written in its header, so its checksum
differs from build to build while its contents stay the same.
