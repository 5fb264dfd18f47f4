Run 042: release 2.1 rebuilt at the head, every view equal
==========================================================

With the derivative's layout in the flow, the settings of ``biskra_cpe``
moved into flow/layout/biskra_cpe.tcl, the placement stage now resolves the
regions of a layout from the floorplan, and the stages gained steps that
only the derivative's settings turn on (leaves split at macros, tree
buffers moved up a level, channel mouths reaching into the channels).
Release 2.1 must still come out of the head unchanged.

``make views`` ran in a fresh clone of commit 0caa245 (whose flow, RTL and
constraints are those of the record run 040's commit 0534614) with an empty
build folder, away from the lock, at eight threads, in 25 minutes, beside
the sign-off run 040. The manifest:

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

Every size and SHA-256 equals the README's Release 2.1 table (release run
038), the GDS's included. An earlier rebuild in the same way at commit
0abbac6, the first with a settings file for each layout, gave the same
manifest. The sign-off of 2.1 was not run again at the head.
