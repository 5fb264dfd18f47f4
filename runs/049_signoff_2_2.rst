Run 049: release 2.2's record run, SIGNOFF PASS
===============================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit d00b660 in the
working build that made the layout of release 2.2: the 2.1 floorplan and
flow on the repaired RTL (room flag for each partition, registered for the
group that P2 holds next, and the queue count read as zero in reset). Every
stage of that build was made from the committed inputs of d00b660, as the
content stamps hold. The run took 60 minutes, with the compact and square
layouts building beside it.

::

    PASS  clocks       16 of 16 items passed, 3258 s
    PASS  sdc          21 of 21 items passed, 3264 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       11 of 11 items passed, 66 s
    N/A   record       figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS biskra_cpe: 30 passed; not applicable: frozen, antenna, levels, record
    signoff: own checks after the sign-off run:
    signoff:   PASS scan flush
    signoff:   PASS reset X
    signoff:   PASS reset random
    signoff:   PASS floorplan
    signoff:   PASS Vt share
    signoff:   PASS clock trees
    signoff:   PASS IR map
    signoff:   PASS timing models
    signoff:   PASS scan patterns and diagnosis

The worst setup path at SS runs from the unpacker's rows into the
partition's IDs (the CRC-32C, +11.0 ps), as on 2.1's layouts. The new room
check closes with margin: by the flow's timer on the finished database the
register of the check (``u_scatter.u_alloc.blocked``) is reached at +12.6 ps
and the paths from it, the accept and the pipeline's advance, keep +41.1 ps.

=============================================== =============== ===============
Figure                                          2.1 (run 037)   2.2 (run 049)
=============================================== =============== ===============
virus power                                     74.775 mW       74.458 mW
setup at SS, sign-off                           +15.6 ps        +11.0 ps
hold at FF, sign-off                            +6.5 ps         +7.7 ps
core_clk register skew, SS / FF                 28.0 / 22.2 ps  27.7 / 16.5 ps
insertion at SS, worst (a macro pin)            276.5 ps        269.3 ps
mean core_clk arrival, SS / FF                  230.9 / 137.2   233.4 / 137.2 ps
port registers from the mean, SS / FF           20.9 ps / n/a   11.4 / 8.6 ps
clock-pin slew at TT, sign-off                  45.3 ps         34.5 ps
leaf drivers over 35 ps at TT (worst)           not counted     3 (35.7 ps)
clock-gate enables, worst margin at SS          +6.6 ps         +11.6 ps
line_ready / m_axi_arready margin at SS         +30.0 / +27.5   +27.2 / +42.6 ps
IR drop, VDD / VSS                              1.18% / 1.61%   1.16% / 1.60%
SLVT cells                                      10,596          10,198
SLVT leakage at SS 100 C                        0.805 mW        0.823 mW
synthesized cells                               74,044          73,832
placed cells / cell area                        83,661 /        82,675 /
                                                11,745 um2      11,681 um2
wire length                                     643,842 um      640,361 um
scan chains                                     56, 204 to 212  56, 204 to 213
=============================================== =============== ===============

The virus power by class (``make power-report`` on this run's table):
flops 18.57 mW, logic 12.34 mW, clock tree buffers 7.61 mW (587 cells, 34
of them skew buffers of the ECO stage), clock gates
0.80 mW, repair buffers 3.46 mW (4,958), hold buffers 1.04 mW (2,776), port
buffers 0.40 mW, spare cells 0.14 mW, and 30.11 mW for the macros. The
flops draw 0.09 mW more than 2.1's, 32 more of them at every edge of the
virus run, and the tree and the logic draw 0.26 mW and 0.18 mW less.

Views of the build (``build/views/biskra_cpe/``); the LEF and both SDCs are
byte for byte 2.1's:

=========================== =========== ================================================================
View                        Bytes       SHA-256
=========================== =========== ================================================================
biskra_cpe_slow.lib         2,274,080   4cd3f35973a22381ee285d4fdc7347f8755aab9c6a017deff8c07afd3f7e1f8a
biskra_cpe_fast.lib         2,296,281   30f108fbcc3ee1bbb736e0d948d0721504b9e9d0fb326ad74fa0f47742bc7786
biskra_cpe.lef              166,636     de12b97425ae8e8b9f3adb95aee2460b55a5ec7494742ef1de3414f5e5c8e321
biskra_cpe_func.sdc         5,937       f994f6c786586a0115a2f26f51f739bd68dba113f62d51e6b35c6a681d477598
biskra_cpe_shift.sdc        6,227       8492842df8bf2b928ae302c69eb2270b40e88027c93907319311a7c9c8800df5
biskra_cpe.gds              147,541,250 9f74d7e5fbf8a73dbde4ec4cb8a657cef4f77f9c6c39f7f76017dfbee393cb4d
biskra_cpe.v                18,018,865  5a7489325157c621daaea03bbd557296526775eeef5fc53e1413153ed46b56d6
biskra_cpe_slow.spef (and   117,733,573 3a6198ba3d84dac267ff66311da0b1a2d00288f619c394845406ae3488c90ab6
the equal fast one)
=========================== =========== ================================================================

Later commits change the clock-tree stage (``fences_at_tree``, which 2.2
does not set). Rebuilt with it, the 2.2 clock-tree database came out byte
for byte the same, so the later stages and these views stand.

Not run: the release run (``--release``) of 2.2. DRC ran on 65 of the die's
325 windows, as the sign-off samples, and the 14 rules that stock blocks
break too were not judged. The rtl check rests on 20,000 random cycles for
1,491 of its 37,348 compare points.
