Run 043: release 2.1 rebuilt away from the lock, SIGNOFF PASS
=============================================================

The lock now holds the limits of both derivatives, and the commit of release
2.1 (c1f4ec0) carries no copy of them, so beside this tree its lock check
would fail. The README gives the command that rebuilds it away from the
lock, and this run is that command, the first time it ran since the
derivatives' limits were locked:

::

    git worktree add /tmp/biskra-2.1 c1f4ec0
    cd /tmp/biskra-2.1 && make signoff SIGNOFF_FLAGS=--release

The worktree started with an empty build folder. The run took 90 minutes at
eight threads, beside the first layouts of the compact derivative (run 044),
and ended:

::

    SIGNOFF PASS biskra_cpe: 30 passed; not applicable: lock, frozen, antenna, levels
    PASS  rebuilt      8 of 8 items passed
    PASS  goals        9 of 9 items passed
    PASS  faults       10 of 10 items passed
    PASS  record       23 of 23 items passed
    N/A   lock         (no lock found beside the worktree)
    figures: ... power_mw=74.775 ... setup_slack_ns=0.015622 hold_slack_ns=0.006499 ...

Every own check passed (scan flush, reset X with unknown and random
inputs, floorplan, Vt share with 10,596 SLVT cells, clock trees, IR map,
timing models, scan patterns and diagnosis). The record check compared the
figures with the runs/signoff.csv of commit c1f4ec0 (run 037), and every
one lay within its 2%. The manifest of the views it built:

::

    054806480e71a54a1890661edda858e446f4fb135db9e8d60fc31caeb3bf30bd      2282702 biskra_cpe_slow.lib
    9a049f5cefa2fd5f556638cd67d9359f62ca8ad90c68e2a6d9f1f89f265f130d      2304419 biskra_cpe_fast.lib
    de12b97425ae8e8b9f3adb95aee2460b55a5ec7494742ef1de3414f5e5c8e321       166636 biskra_cpe.lef
    f994f6c786586a0115a2f26f51f739bd68dba113f62d51e6b35c6a681d477598         5937 biskra_cpe_func.sdc
    8492842df8bf2b928ae302c69eb2270b40e88027c93907319311a7c9c8800df5         6227 biskra_cpe_shift.sdc
    b72e00668a31e62d32214d0e08fe89d6cdf95d3c9969b7b753a1a625e02c596b    147754330 biskra_cpe.gds
    c2636eec391f04023e9d971392804da1aca9806e76ffe831f8b1d300cc515bb7     17912097 biskra_cpe.v
    d57ed1dded63ec271b68861d623a9a61c43da323f3cdf0761a38307a2aec463b    117099418 biskra_cpe_slow.spef
    d57ed1dded63ec271b68861d623a9a61c43da323f3cdf0761a38307a2aec463b    117099418 biskra_cpe_fast.spef

Every size and SHA-256 equals the README's Release 2.1 table, the GDS's
included. The commands for 1.0, 1.1 and 2.0 were not run in this release.
