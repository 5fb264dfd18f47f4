Run 040: the square derivative's record run, SIGNOFF PASS at 74.045 mW
=====================================================================

``make signoff-sq SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
0534614 with an empty build folder, beside the lock, at eight threads. It
was the first whole run of the derivative's final inputs: the layout of run
039 with the tree buffers that feed the bank gates moved up a level and the
line table's guide drawn from its connections. It ended SIGNOFF PASS, and
every own check passed, in about 90 minutes. Its figures are the
``biskra_cpe_sq`` rows of runs/signoff.csv.

::

    PASS  slack        42 of 42 items passed, 766 s
    PASS  power        4 of 4 items passed, 1537 s
    PASS  ir           2 of 2 items passed, 1759 s
    PASS  clocks       16 of 16 items passed, 3568 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       13 of 13 items passed, 165 s
    SIGNOFF PASS biskra_cpe_sq: 30 passed; not applicable: frozen, antenna, levels, record
    signoff: own checks after the sign-off run:
    signoff:   PASS sign-off run
    signoff:   PASS scan flush
    signoff:   PASS reset X
    signoff:   PASS reset random
    signoff:   PASS floorplan
    signoff:   PASS Vt share
    signoff:   PASS clock trees
    signoff:   PASS IR map
    signoff:   PASS timing models
    signoff:   PASS scan patterns and diagnosis

The same inputs had been laid out once before in a working build of commit
8edef3e, whose settings and flow are those of 0534614. Its views came out
with the same checksums as this run's, and the sign-off's power group on
that build gave the same 74.045 mW.

Figures
-------

============================================ ================ ================ ================
Figure                                       2.1 (run 037)    Run 039          Run 040
============================================ ================ ================ ================
virus power                                  74.775 mW        74.581 mW        74.045 mW
setup at SS, sign-off                        +15.6 ps         +12.6 ps         +11.0 ps
hold at FF, sign-off                         +6.5 ps          +10.6 ps         +9.4 ps
core_clk register skew, SS / FF              28.0 / 22.2 ps   23.3 ps (SS)     26.7 / 17.6 ps
insertion at SS, worst (a macro pin)         276.5 ps         not measured     279.2 ps
bank clock pins at the tree stage, SS        264 to 270 ps    306 to 329 ps    226 to 266 ps
mean core_clk arrival of the models, SS / FF 230.9 / 137.2 ps  (not built)      240.1 / 144.0 ps
port registers from the mean, worst          20.9 ps          9.3 ps           11.5 ps
clock-pin slew at TT, sign-off               45.3 ps          36.9 ps          36.1 ps
hold buffers: tree, route, recovery, ECO     2,010, 882, 17,  2,867, 626, 35,  1,736, 467, 16,
                                             46               7                2
skew buffers of the two ECO rounds           184              0 and 0          0 and 0
IR drop, VDD / VSS                           1.18% / 1.61%    1.51% (worst)    1.49% / 1.15%
SLVT cells                                   10,596           10,015           11,318
placed cells / cell area                     83,661 /         83,646 /         82,233 /
                                             11,745 um2       11,744 um2       11,631 um2
wire length                                  643,842 um       627,515 um       625,304 um
============================================ ================ ================ ================

The sign-off measured the mean core_clk arrival at the registers as
238.8 ps at SS and 143.6 ps at FF; the models' headers give 240.1 ps and
144.0 ps, which count from the input of the clock pin's driver. The port
registers lie up to 11.5 ps from the sign-off's mean, over the 10 ps aim.
The timing models' check passes with that spread: the worst margins at SS
are +28.1 ps on ``m_axi_rvalid`` and +25.9 ps on ``credit_ready``, and at
FF +210.2 ps and +218.3 ps. ``make gating`` gives ``line_ready`` +21.4 ps
(+75.7 ps to a gate enable), ``m_axi_arready`` +45.4 ps (+138.1 ps) and
every one of the 160 gate enables at +6.5 ps or more.

The clock check gives the registers of ``core_clk`` at 220.6 to 279.2 ps
at SS with the 18 macro clock pins inside that range, so no bank is late.
The clock tree table (``make VARIANT=sq clock-tree``, doc/sq/clock_tree.png)
gives 393 leaf drivers of 11,765 register pins at 26.4 ps mean and 37.4 ps
worst clock-pin slew at TT, nine of them over the 35 ps aim and none over
60 ps. By level, the 543 buffers are two BUFx12f at each of the first two
levels, then 15, 28 and 34 buffers of four sizes, and 145 and 317 at levels
6 and 7 (274 BUFx12f, 63 BUFx4f, 100 BUFx6f and 25 BUFx8), of which 393
drive registers directly. The 160 clock gates stand at levels 3 to 7, and
18 of them are the ICGx8DC of the macros.

The IR map (doc/sq/ir_map.png) has its worst region where the floorplan
said to read it: VDD 10.46 mV (1.49%) at x = 165 to 170 um, y = 25 to 30 um,
in the east band beside bank 7, where the last VDD strap on M7 ends 9.6 um
short of the core edge. VSS has 8.04 mV (1.15%) at x = 110 to 115 um. No
5 um region comes near the 16.8 mV limit.

Power by class
--------------

``make VARIANT=sq power-report`` on this run's instance table, against
runs/power_2_1.csv:

==================== ======== ========= =========
Class                Cells    Power     Change
==================== ======== ========= =========
flops                11,839   18.444    -0.033
logic                60,250   12.150    -0.367
clock tree buffers   543      7.564     -0.308
clock gates          160      0.783     -0.018
repair buffers       4,972    3.627     +0.180
hold buffers         2,221    0.749     -0.264
port buffers         848      0.389     -0.011
spare cells          1,400    0.141     +0.000
macros (table)       10       0.198     +0.091
cells in all         82,233   44.045    -0.730
==================== ======== ========= =========

The goal is 74.8 mW and the aim 74.3 mW; the run is 0.755 mW under the
goal. Against run 039, the bank clocks are no longer late, so the hold
buffers fell from 3,535 to 2,221 (-0.59 mW), while the recovery stage moved
more flops to RVT (9,777 against 9,010) and the repair buffers rose by
0.11 mW. Leakage at SS 100 C is 1.458 mW, 0.855 mW of it in the 11,318 SLVT
cells.

Worst paths by class
--------------------

From the sign-off's timing reports of the functional mode:

================================================ ========== ===================================================
Setup at SS                                      Slack      Path
================================================ ========== ===================================================
unpacker row to partition P1 ID (CRC-32C)        +11.0 ps   ``unpacked_row[67]`` to ``p1_id[2][2]``
line table head to the emitter's pick            +14.5 ps   ``g_partition[18].head[1]`` to ``pick_core[0]``
================================================ ========== ===================================================

================================================ ========== ===================================================
Hold at FF                                       Slack      Path
================================================ ========== ===================================================
``m_axi_rdata`` to the R input buffer            +9.4 ps    ``m_axi_rdata[128]`` to ``buffer_entry[128]``
reset synchronizers, first to second stage       +13.2 ps   ``u_core_reset_apb.first`` to ``second``
``scan_in[4]`` to the first flop of its chain    +19.0 ps   to ``u_apb.apb_prdata[21]``
================================================ ========== ===================================================

The CRC-32C stage is again the worst class, as in 2.0, 1.4 ps worse than in
run 039. The flow's timer read it at +3.3 ps after the recovery stage and
+6.7 ps after the ECO, so the gap to the sign-off was 4 to 5 ps, a little
less than the 6 ps on which the recovery floor was set.

Not checked
-----------

Seven leaves had registers across a macro from their leaf buffer. One
group of them moved to a buffer of its own, and 12 registers in groups of
fewer than four stayed on their leaves, so the tree is not wholly free of
leaves that span a macro. Neither ECO round needed a skew buffer.

The alternative floorplan was not laid out. DRC ran on the sign-off's
sample of windows, as in every run. The run does not repeat the sign-off of
2.1, whose views run 042 rebuilt at the head.
