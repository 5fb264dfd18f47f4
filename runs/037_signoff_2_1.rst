Run 037: the whole 2.1 sign-off from a clean checkout
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
a6019f4 with an empty build folder, eight threads for the layout, beside the
locked limits of 2.0 (core clock 869 ps). It rebuilt synthesis, the layout
with the recovery stage and both ECO rounds, the finish and the views, then
ran the whole sign-off of ``biskra_cpe`` and the project's own checks, 83
minutes in all. The finished DEF is byte for byte that of run 036's working
build.

::

    PASS  rebuilt      8 of 8 items passed, 4 s
    PASS  slack        42 of 42 items passed, 635 s
    PASS  drc          3 of 3 items passed, 1131 s
    PASS  power        4 of 4 items passed, 1369 s
    PASS  ir           2 of 2 items passed, 1578 s
    PASS  goals        9 of 9 items passed, 0 s
    FAIL  faults       9 of 10 items passed, 142 s
            fail slvt_buffers: the command exited with 0 and did not print 'check_vt: FAIL SLVT share'
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL biskra_cpe (not signed off): 29 passed; failed: faults;
                 not applicable: frozen, antenna, levels, record
    signoff:   FAIL sign-off run
    signoff:   PASS scan flush, reset X, reset random, floorplan, Vt share,
               clock trees, IR map, timing models, scan patterns and diagnosis

Every check of the design passed, the power goal among them (74.775 mW
against 74.8 mW). The one failure is a fault entry of the project's own
configuration. The fault ``slvt_buffers`` moved every LVT buffer and
inverter of the final netlist to SLVT and expected the Vt check to fail on
the 28% share. After the power recovery most buffers are RVT, so the damaged
netlist stayed under 28% and the check rightly passed it. The fault now
moves every LVT and RVT logic cell to SLVT, and its command also holds the
SLVT count of 13,095 (commit ded3973). On the damaged netlist of this build
the check then prints ``FAIL SLVT share 100.00 %`` and ``FAIL 83661 SLVT
cells, limit 13095``. The faults group was run again on this build with the
new entry (``signoff run ... --only faults``, a folder of its own), and the
release run 038 ran the whole sign-off with it. The figures were written to
runs/signoff.csv as usual, and the release run compares against them.

Figures
-------

=============================================== ================ ================
Figure                                          2.0 (run 032)    2.1 (run 037)
=============================================== ================ ================
virus power                                     78.618 mW        74.775 mW
setup slack at SS (both modes)                  +27.6 ps         +15.6 ps
hold slack at FF                                +8.6 ps          +6.5 ps
core_clk register skew, SS / FF                 26.5 / 18.8 ps   28.0 / 22.2 ps
insertion at SS, worst (a macro pin)            274.4 ps         276.5 ps
mean core_clk arrival of the models, SS / FF    236.8 / 141.3 ps 230.9 / 137.2 ps
mean apb_clk arrival of the models, SS / FF     168.2 / 100.4 ps 174.6 / 103.8 ps
clock-pin slew at TT, worst (sign-off)          not recorded     45.3 ps
port registers from the mean, worst             9.2 ps           20.9 ps
IR drop, VDD / VSS                              1.21% / 1.63%    1.18% / 1.61%
SLVT cells / share                              13,095 / 15.36%  10,596 / 12.67%
leakage at SS 100 C, all / SLVT                 2.108 / 1.028 mW 1.440 / 0.805 mW
cells placed / cell area                        85,237 / 12,026  83,661 / 11,745 um2
wire length                                     629,009 um       643,842 um
=============================================== ================ ================

The clock report with the register files' write clocks gives 18 macro clock
pins at 260.2 to 276.5 ps at SS. The clock tree table (``make clock-tree``)
gives 584 leaf drivers of 11,797 register pins at 25.8 ps mean and 46.8 ps
worst clock-pin slew at TT (the sign-off's figure ``clock_slew_ps`` of
45.3 ps in the table above comes from its own clock check), five of them over the 35 ps aim and none over
60 ps. The timing models' check passes with the worst margins at SS on
``m_axi_arready`` (+26.1 ps) and ``line_valid`` (+76.1 ps). ``make gating``
gives ``line_ready`` +30.0 ps (+80.9 ps to a gate enable), ``m_axi_arready``
+27.5 ps (+134.6 ps) and every one of the 160 gate enables at +6.6 ps or more.

Power by class
--------------

``make power-report`` on this run's instance table, against
runs/power_2_0.csv:

==================== ======== ======== ========= =========
Class                2.0      2.1      Power     Change
==================== ======== ======== ========= =========
flops                11,839   11,839   18.477    -0.585
logic                60,197   60,613   12.518    -0.341
clock tree buffers   744      750      7.873     -2.089
clock gates          160      160      0.801     +0.058
repair buffers       5,012    5,101    3.447     -0.202
hold buffers         5,042    2,955    1.012     -0.642
port buffers         843      843      0.400     -0.042
spare cells          1,400    1,400    0.141     +0.001
macros (table)       10       10       0.107     +0.000
cells in all         85,237   83,661   44.775    -3.843
==================== ======== ======== ========= =========

The 750 tree cells are 566 tree buffers (315 BUFx12f, 120 BUFx6f, 115
BUFx4f, 16 BUFx8) and 184 skew buffers of the two ECO rounds. The hold
buffers were added 2,010 by the tree stage, 882 by routing, 17 by the
recovery stage and 46 by the two ECO rounds, against 3,893, 1,129, none and
20 in 2.0.

Worst paths by class
--------------------

From the sign-off's timing tables of the functional mode, the worst endpoint
of each pair of units:

================================================ ========== ===================================================
Setup at SS                                      Slack      Path
================================================ ========== ===================================================
line table head to the emitter's priority mask   +15.6 ps   ``g_partition[14].head[1]`` to ``priority_mask[29]``
unpacker row to partition P1 ID (CRC-32C)        +16.6 ps   ``unpacked_row[102]`` to ``p1_id[3][1]``
line table head to a line table gate enable      +17.9 ps   to ``g_partition[12].u_table_gate``
partition core ID to a line table gate enable    +21.2 ps   ``group_core[37]`` to ``g_partition[22]``
credit counters                                  +23.1 ps   ``counted_column[0]`` to ``g_core[20].count[25]``
descriptor column to address                     +27.9 ps   ``column[0]`` to ``address[91]``
scatter window bank to crossbar data             +31.2 ps   ``bank[49]`` to ``data[53]``
================================================ ========== ===================================================

================================================ ========== ===================================================
Hold at FF                                       Slack      Path
================================================ ========== ===================================================
scan link inside the line table                  +6.5 ps    ``g_partition[20].tag[3]`` to ``tag[25]/SI``
APB reset synchronizer, first to second stage    +10.3 ps   ``u_apb_reset_core.first`` to ``second``
scan links in the descriptor queue               +11.4 ps   ``read_data[112]`` to ``read_data[82]/SI``
``scan_in[33]`` to the first flop of its chain   +11.9 ps   to ``g_partition[10].pending[19]/SI``
scan links of the other units                    +12.6 ps   crossbar, unpacker, partition and more
================================================ ========== ===================================================

The CRC-32C stage, 2.0's worst class, is no longer alone at the top: the
recovery brought every class that had slack down toward its floor of 6 ps by
the flow's timer, which the sign-off reads about 10 ps better here.

What was not run
----------------

DRC ran on the sign-off's sample of 65 of the 325 windows. The 25 further
draws that run 034 made on the 2.0 layout were not repeated on this one.
