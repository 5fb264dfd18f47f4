Run 046: the compact derivative's record run, SIGNOFF PASS
==========================================================

``make signoff-dense SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
14edf19 under /work with an empty build folder, on a machine with no other
run, the whole record run repeated after run 045 with every time-out of the
sign-off's tools doubled. Its layout came out with the DEF of run 045 at
every stage (finish.def SHA-256 dbf7d71c...). It took 94 minutes.

::

    PASS  exceptions   3 of 3 items passed, 4039 s
    PASS  constrained  19 of 19 items passed, 4040 s
    PASS  clocks       16 of 16 items passed, 4041 s
    PASS  sdc          21 of 21 items passed, 4042 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       15 of 15 items passed, 247 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=74.701 ... setup_slack_ns=0.012028 hold_slack_ns=0.010118 ... die_aspect=2
    SIGNOFF PASS biskra_cpe_dense: 30 passed; not applicable: frozen, antenna, levels, record

Every own check passed, with the figures of run 045 (scan flush, reset X
with unknown and random inputs, floorplan 20 of 20, Vt share 9,767 SLVT
cells, clock trees, IR map, timing models, scan patterns and diagnosis).
The timing audits of the functional mode at SS ended about 67 minutes after
they started, past the sign-off's default 60 minutes even with the machine
to themselves, so the doubled time-out is needed for this block.

The clock audit, which did not end in run 045, gives the port registers'
spread about the mean arrival and the clock-pin slew:

::

    port_skew/func/SS/core_clk  0.011454 ns (at most 0.04345), mean 0.2356; 0 of 1794 port registers over
    port_skew/func/FF/core_clk  0.0065856 ns (at most 0.04345), mean 0.1408
    port_skew/func/SS/apb_clk   0.0046639 ns (at most 0.5), mean 0.1556
    slew/func/TT                37.408 ps (at most 60), u_scatter.u_window.half[17]$_DFFE_PP_/CLK

The port registers lie up to 11.5 ps from the mean at SS and 6.6 ps at FF,
1.5 ps over the 10 ps aim at SS, as in 3.0. The timing models' check, the
bar, passes with the worst margins at SS on ``line_ready`` (+13.5 ps) and
``line_data[158]`` (+72.2 ps).

============================================ ================ ================ ================
Figure                                       2.1 (run 037)    3.0 (run 040)    4.0 (run 046)
============================================ ================ ================ ================
die                                          29,263 um2       29,303 um2       24,509 um2
virus power                                  74.775 mW        74.045 mW        74.701 mW
setup at SS, sign-off                        +15.6 ps         +11.0 ps         +12.0 ps
hold at FF, sign-off                         +6.5 ps          +9.4 ps          +10.1 ps
core_clk register skew, SS / FF              28.0 / 22.2 ps   26.7 / 17.6 ps   27.9 / 15.0 ps
insertion at SS, worst (a macro pin)         276.5 ps         279.2 ps         276.8 ps
mean core_clk arrival, sign-off, SS / FF     not recorded     238.8 / 143.6 ps 235.6 / 140.8 ps
port registers from the mean, worst          20.9 ps          11.5 ps          11.5 ps
clock-pin slew at TT, sign-off               45.3 ps          36.1 ps          37.4 ps
hold buffers: tree, route, recovery, ECO     2,010, 882,      1,736, 467,      1,592, 1,332,
                                             17, 46           16, 2            4, 4
skew buffers of the two ECO rounds           184              0 and 0          68 and 2
repair buffers                               5,101            4,972            5,352
tree buffers                                 566              543              527
IR drop, VDD / VSS                           1.18% / 1.61%    1.49% / 1.15%    1.23% / 1.23%
SLVT cells                                   10,596           11,318           9,767
placed cells / cell area                     83,661 /         82,233 /         83,911 /
                                             11,745 um2       11,631 um2       11,771 um2
wire length                                  643,842 um       625,304 um       645,044 um
placed density, core / densest region        not measured     not measured     59.4% / 62.6%
============================================ ================ ================ ================

Placed density at each stage (``make VARIANT=dense density`` on the same
layout): the core rose from 57.5% at placement to 59.3% after the tree,
60.0% after routing and 59.4% from the recovery stage on. The densest
regions at the end are the emitter's guide (62.6%), the scatter's (62.4%)
and the R input registers' fence (62.1%, with the port and hold buffers of
the AXI inputs); the unpacker's fence stays at 49.4% and the APB side's at
58.8%. The tree stage left 19 registers on 14 leaves across a macro
(groups under four; 3.0: 12 on 6 leaves), and nine leaf drivers lie above
the 35 ps slew aim (worst 38.9 ps), none above 60 ps.

The figures are the ``biskra_cpe_dense`` rows of runs/signoff.csv. The
views of the build, whose LEF, timing models and SDCs equal the committed
copies (rebuilt 8 of 8):

::

    d94233e284bdf0bfd686c41f934e21bb1beee16b75373ad9a2bcb9099b3d686f      2223595 biskra_cpe_slow.lib
    8fddfdecb1deafced7399052b14906572b84cf7c6035a8e2c1e7f61b1c127b30      2269235 biskra_cpe_fast.lib
    c2f6a79995eda0cb6794bf482642ccb549b104c267ed105a8092694ae8923664       166478 biskra_cpe.lef
    f994f6c786586a0115a2f26f51f739bd68dba113f62d51e6b35c6a681d477598         5937 biskra_cpe_func.sdc
    8492842df8bf2b928ae302c69eb2270b40e88027c93907319311a7c9c8800df5         6227 biskra_cpe_shift.sdc
    4a17b6e3d6ff94420e48a7e9ad73869df6274ad82450f946a454f55b7b7c7780    148564570 biskra_cpe.gds
    d6e17b62997607742524a96260066e312be08b00eb2b09a7639e5b4abac0d7c2     17891327 biskra_cpe.v
    039409d06d02a6ebfcab7b9b6b72f63c7a1b3ddf432ee1eb7ddde2966c117ed0    119049232 biskra_cpe_slow.spef
    039409d06d02a6ebfcab7b9b6b72f63c7a1b3ddf432ee1eb7ddde2966c117ed0    119049232 biskra_cpe_fast.spef

No release run of 4.0 has run yet.
