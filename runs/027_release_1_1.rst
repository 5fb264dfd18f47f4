Run 027: release 1.1, SIGNOFF PASS
==================================

``make signoff-eco1 SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
e078249 (tag ``v1.1``) with an empty build folder, beside the project's
locked limits, so that the lock check compared them. It rebuilt the 1.0
layout from the frozen RTL, ran the ECO1 stage on it, built the 1.1 views,
chain map and spare list, then ran the whole sign-off of
``biskra_cpe_eco1`` with the release bars and every own check on the ECO
layout, 35 minutes in all.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  frozen       11 of 11 items passed, 480 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS biskra_cpe_eco1: 31 passed; not applicable: antenna, levels, faults
    signoff-eco1:   PASS sign-off run, scan flush, reset X, reset random,
                    floorplan, Vt share, clock trees, IR map, timing models,
                    scan patterns and diagnosis

The record check held every figure to the biskra_cpe_eco1 rows that run 026
wrote into runs/signoff.csv, and each came out the same (setup +33.178 ps,
hold +7.821 ps, power 74.76 mW, 72,963 synthesized cells, 50,972 timed
endpoints). The ECO DEF has the same SHA-256 as in run 026
(e33569a4...), so the stage repeats exactly from a clean checkout. The
committed 1.1 timing models and interface SDCs, the 1.0 LEF, the ECO chain
map and spare list all equal the ones that this run built.

Views
-----

From build/eco1/views/biskra_cpe/manifest.txt of this run:

======================== =========== ================================================================
View                     Bytes       SHA-256
======================== =========== ================================================================
biskra_cpe_slow.lib      2,226,744   400928d8ea0ff9e3385f085320765b230f9cf4d1b1d47eb9281432789cff69a7
biskra_cpe_fast.lib      2,237,386   54f2575b761352c04e44c096f955a4d297628fbdd7414d745bcdf0bda9c9599b
biskra_cpe.lef           166,636     de12b97425ae8e8b9f3adb95aee2460b55a5ec7494742ef1de3414f5e5c8e321
biskra_cpe_func.sdc      5,937       4d1a2e772c8a0eb1327bb11f1454cd9edca377fd44a3d424bfa7b208c7fb701b
biskra_cpe_shift.sdc     6,227       8492842df8bf2b928ae302c69eb2270b40e88027c93907319311a7c9c8800df5
biskra_cpe.gds           142,255,946 d9486ae2f40f70ccf14adffc64eee6302167bb2a792c5addef677f611f4e9eab
biskra_cpe.v             15,535,584  10857d0f92a83c5fdc8a58df7b33b64425e024f1d92d5b68d171823818d60ae2
biskra_cpe_slow.spef     118,000,757 1ed4a225c9d7eba5131c3c475191488eaaaa9589399e6edb68188a165ec8a758
biskra_cpe_fast.spef     118,000,757 1ed4a225c9d7eba5131c3c475191488eaaaa9589399e6edb68188a165ec8a758
======================== =========== ================================================================

Every view but the GDS has the same checksum as in run 026. The merged GDS
carries the time at which it was written in its header, so its checksum
differs from build to build while its size and contents stay the same.

Not checked here, as in run 026: antenna (no rules in the kit), levels (no
hardened block) and faults (no planted fault listed for the ECO). DRC ran
on the sign-off's sample of 65 of the die's 325 windows.
