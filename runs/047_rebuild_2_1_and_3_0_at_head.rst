Run 047: releases 2.1 and 3.0 rebuilt at the head, every view equal
====================================================================

The compact derivative added steps to the layout flow that only its own
settings turn on: the PV pair west of the bank row, the planned density of
each region, keep-outs, tree buffers sized up under hoisted buffers,
stronger gates for late gated branches, a global route from scratch where
the incremental one leaves an edge over, and a port buffer in the ECO stage
for an input left on logic. The layouts of 2.1 and 3.0 must still come out
of the head unchanged.

``make views`` and then ``make VARIANT=sq views`` ran in two fresh clones
of commit c70f62a, whose flow is that of the record runs 045 and 046, each
with an empty build folder, at eight threads, beside run 045 (16 and
25 minutes). The manifests:

::

    release 2.1, build/views/biskra_cpe/manifest.txt
    054806480e71a54a1890661edda858e446f4fb135db9e8d60fc31caeb3bf30bd      2282702 biskra_cpe_slow.lib
    9a049f5cefa2fd5f556638cd67d9359f62ca8ad90c68e2a6d9f1f89f265f130d      2304419 biskra_cpe_fast.lib
    de12b97425ae8e8b9f3adb95aee2460b55a5ec7494742ef1de3414f5e5c8e321       166636 biskra_cpe.lef
    f994f6c786586a0115a2f26f51f739bd68dba113f62d51e6b35c6a681d477598         5937 biskra_cpe_func.sdc
    8492842df8bf2b928ae302c69eb2270b40e88027c93907319311a7c9c8800df5         6227 biskra_cpe_shift.sdc
    b72e00668a31e62d32214d0e08fe89d6cdf95d3c9969b7b753a1a625e02c596b    147754330 biskra_cpe.gds
    c2636eec391f04023e9d971392804da1aca9806e76ffe831f8b1d300cc515bb7     17912097 biskra_cpe.v
    d57ed1dded63ec271b68861d623a9a61c43da323f3cdf0761a38307a2aec463b    117099418 biskra_cpe_slow.spef
    d57ed1dded63ec271b68861d623a9a61c43da323f3cdf0761a38307a2aec463b    117099418 biskra_cpe_fast.spef

    release 3.0, build/sq/views/biskra_cpe/manifest.txt
    687cb1faccebeacd3f0abadefb8ba86e53de07eda8db14da1c4030a039e88212      2277234 biskra_cpe_slow.lib
    8e8b9dfaf44528e766b72e61bec2f858e00e8dc9f7a01069fd6dda730f4c2d06      2306210 biskra_cpe_fast.lib
    6fad998cc49c1bc82980cc4d9e893fc0a4af97026ec01de52fe7afb247f62551       166467 biskra_cpe.lef
    f994f6c786586a0115a2f26f51f739bd68dba113f62d51e6b35c6a681d477598         5937 biskra_cpe_func.sdc
    8492842df8bf2b928ae302c69eb2270b40e88027c93907319311a7c9c8800df5         6227 biskra_cpe_shift.sdc
    4363c2e3f88169f7140ddf670f728d5849d8365efd2c3c76836b1d33bc412606    144504798 biskra_cpe.gds
    ef30912d113101fd548c30dbf7580db59230567cf52d288a22811352a1aa2a10     17815966 biskra_cpe.v
    01bb10de49ca4197b61bab8e78a3fa3c8c2279563045291b5786a52c4b16a1e1    116212593 biskra_cpe_slow.spef
    01bb10de49ca4197b61bab8e78a3fa3c8c2279563045291b5786a52c4b16a1e1    116212593 biskra_cpe_fast.spef

Every size and SHA-256 equals the README's Release 2.1 and Release 3.0
tables, the GDS's included. The 3.0 views had also come out equal at commit
896443f, before the keep-outs, the route from scratch and the ECO's port
buffer were added. The commits after c70f62a change no input of the
layout. Neither sign-off was run again at the head.
