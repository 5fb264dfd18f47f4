Run 045: the compact derivative's first record run, four audits timed out
=========================================================================

``make signoff-dense SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
c70f62a under /work with an empty build folder, the first whole run of the
compact derivative. Its layout came out with the same DEF at every stage as
the working build of run 044's last attempt. Beside it ran the rebuilds of
2.1's and 3.0's views at the head (run 047) and CI on commit 3ccab80, so the
machine carried about 16 threads for most of its 94 minutes.

::

    ERROR sdc          0 of 1 items passed, 4264 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see build/signoff/biskra_cpe_dense/timing/func/SS/audit.log
    ERROR exceptions   0 of 1 items passed, 4264 s
    ERROR clocks       0 of 1 items passed, 4264 s
    ERROR constrained  0 of 1 items passed, 4264 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       15 of 15 items passed, 222 s
    figures: ... power_mw=74.701 ... setup_slack_ns=0.012028 hold_slack_ns=0.010118 die_aspect=2
    SIGNOFF FAIL biskra_cpe_dense (not signed off): 26 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, levels, record

Every other check passed, the power goal, the rebuilt views (8 of 8) and
all 15 fault entries among them, and so did every own check: the scan
flush, both reset simulations, the floorplan (20 of 20), the Vt share
(9,767 SLVT cells, 11.64%), the clock trees (skew 27.9 ps at SS and
15.0 ps at FF, insertion up to 276.8 ps on a macro pin), the IR map (VDD
1.23% at x = 150 to 155 um, VSS 1.23% at x = 215 to 220 um, both at
y = 25 to 30 um), the timing models (worst margins at SS +13.5 ps on
``line_ready`` and +72.2 ps on ``line_data[158]``) and the scan patterns
with their diagnosis.

The four failed checks are the audits of the functional mode at SS, which
share one timer session. That session had not ended when the sign-off's
60 minute time-out struck, about 70 minutes into the run. On the square
layout the audits ended 50 to 60 minutes into the sign-off run (run 040),
so this block sits near the limit, and the other runs on the machine pushed
it over. The configuration now
sets ``patience = 2``, which doubles every time-out of the sign-off's tools
and changes no check (commit 14edf19). The run is repeated whole as run
046 on a machine with no other run, and its figures are the record.

The figures of this run, which run 046 must repeat since its layout is the
same:

============================================ ================
Figure                                       Run 045
============================================ ================
virus power                                  74.701 mW
setup at SS, sign-off                        +12.0 ps
hold at FF, sign-off                         +10.1 ps
cell area, wire length                       11,771 um2, 645,040 um
gate enables and ready inputs (make gating)  gates +5.9 ps or more, line_ready +14.4 ps (+40.2 ps
                                             to a gate), m_axi_arready +79.2 ps (+194.4 ps)
============================================ ================

The ``biskra_cpe_dense`` rows that this run wrote into its clone's
runs/signoff.csv were not committed.
