Run 012: slew repaired after the hold buffers
=============================================

Cause and fix
-------------

The sign-off slack and electrical checks on the layout of run 011 passed
every slack item (setup +45.7 ps, hold +5.4 ps) but found one pin over the
slew limit at SS: ``hold13269/Y`` at 403 ps against 320 ps. It is a BUFx2
that the hold repair of the routing stage put in front of 13 mask pins of
``u_bank1``. The tree stage leaves the same kind of fault (9 hold buffers
over the limit in run 010), which the first repair of the routing stage had
mended. Both stages now repair slew and load once more after the hold
repair, and then hold again. The tree stage was rerun on the placement of
run 010, the private mends of run 011 were applied, and routing, finishing
and both timing models followed.

The tree stage still leaves two hold buffers over the slew limit, which the
routing stage's first repair mends. After the routing stage no pin is over
a limit by the router's timer or by sign-off. The router left no marker,
and a fresh check of the final database found no wiring fault and no
marker.

Two windows of the GDS of run 011 (30 x 40 um over the banks at
x = 160 to 190 um, and 30 x 15 um of the south pin strip) were run through
KLayout's deck of the platform, which took 17 and 10 minutes. Away from the
window edges only M4.S.3, M4.S.4, M4.S.5 and M5.S.5 markers remain (348 and
38), all of them rules that the kit's stock blocks also break and that
sign-off counts apart. The deck on the whole GDS was stopped after about
15 minutes at line 156 of 561, and has not been run to its end.

Figures
-------

Sign-off, ``--only slack,electrical``, on this run's DEF::

    OPEN  electrical   12 of 13 items passed, 604 s
            fail port_buffers: 33 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[11], apb_paddr[2], apb_paddr[3], apb_paddr[4] and 28 more
    FAIL  slack        42 of 43 items passed, 606 s
            fail pending/*: nothing fails under the pending row biskra_cpe:slack: remove the row
    figures: period_ns=0.943 setup_slack_ns=0.037316 hold_slack_ns=0.00501

============================= ============ ============ ============ ============
Figure                        Run 011      Run 012      Run 011      Run 012
                              (flow)       (flow)       (sign-off)   (sign-off)
============================= ============ ============ ============ ============
setup WNS                     +23.6 ps     +26.2 ps     +45.7 ps     +37.3 ps
setup TNS                     0            0            n/a          n/a
hold WNS                      +8.1 ps      +5.8 ps      +5.4 ps      +5.0 ps
pins over the slew limit      1            0            1            0
ports without a buffer        n/a          n/a          46           33
router markers                0            0            n/a          n/a
cell area                     15,172 um2   15,223 um2   n/a          n/a
============================= ============ ============ ============ ============

Clock trees on the extracted routes::

    clock tree core_clk slow: 10810 registers, insertion 231.2 to 251.2 ps, mean 242.1, skew 20.0 ps
    clock tree core_clk fast: 10810 registers, insertion 139.1 to 154.5 ps, mean 145.3, skew 15.4 ps
    clock tree apb_clk slow: 1025 registers, insertion 117.6 to 136.7 ps, mean 133.8, skew 19.1 ps
    clock tree apb_clk fast: 1025 registers, insertion 69.9 to 79.4 ps, mean 77.0, skew 9.6 ps

The stages took 116 s (tree), 120 s (routing), 118 s (finishing) and under
a minute for each timing model, on 8 threads. The tree and routing stages
inserted about 5,800 and 2,000 hold buffers. The ports without a buffer
come from the placement, which must buffer its inputs.
