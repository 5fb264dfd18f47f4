Run 055: the compact layout's record run with bank 1's gates moved up
=====================================================================

Run 053's tree brought bank 1's two clock pins to 306.7 ps at SS, and run
054 showed that a change at the tree stage moves the rest of the flow. This
run keeps run 053's tree and fixes the pins in the ECO stage: in each
round, the gate of a macro clock pin later than 290 ps at SS joins the net
before the tree buffer that drives it (commit 239fd0e). The layout was built
from synthesis at eight threads in an empty build folder, twice, in two
checkouts, with the same finished DEF and GDS. ``make signoff-dense
SIGNOFF_FLAGS=--record`` then ran at commit 419a8c1 in that build, with CI
beside it for its first 30 minutes.

The first round moved both gates off ``clkbuf_leaf_52_clk`` and the
second off ``clkbuf_6_0__f_clk``:

::

    eco:   late macro pin: u_bank1.u_macro/wclk at 306.7 ps SS behind u_bank1.u_write_gate.u_icg
    eco:   macro gate u_bank1.u_write_gate.u_icg leaves clkbuf_leaf_52_clk for the net before it
    eco:   late macro pin: u_bank1.u_macro/wclk at 292.2 ps SS behind u_bank1.u_write_gate.u_icg
    eco:   macro gate u_bank1.u_write_gate.u_icg leaves clkbuf_6_0__f_clk for the net before it
    check_clocks: core_clk slow: 10941 registers and 18 macro pins, insertion 249.9 / 257.6 / 277.8 ps (min / mean / max), register skew 28.0 ps, macro pins 257.6 to 272.9 ps
    check_clocks: core_clk fast: 10941 registers and 18 macro pins, insertion 144.3 / 153.1 / 167.9 ps (min / mean / max), register skew 23.6 ps, macro pins 151.4 to 159.4 ps

The sign-off failed on one goal, the virus power, and every own check
passed:

::

    FAIL  goals        10 of 11 items passed, 0 s
            fail power_mw: 75.867 (at most 74.8)
    SIGNOFF FAIL biskra_cpe_dense (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, record
    signoff:   PASS scan flush, reset X, reset random, floorplan, Vt share,
               clock trees, IR map, timing models, scan patterns and diagnosis

====================================== =============== ===============
Figure                                 run 050         run 055
====================================== =============== ===============
virus power (at most 74.8 mW)          76.654 mW       75.867 mW
setup at SS (at least +10 ps)          +12.4 ps        +10.7 ps
hold at FF                             +1.2 ps         +6.6 ps
skew buffers of the ECO stage          956             68
register skew, SS / FF                 41.5 / 27.6 ps  28.0 / 23.6 ps
insertion at SS                        299.0 ps        277.8 ps
clock-pin slew at TT                   64.7 ps         37.2 ps
port registers from the mean, SS       31.0 ps         19.0 ps
IR drop, VDD / VSS                     1.26% / 1.25%   1.26% / 1.26%
SLVT cells                             11,506          10,588
====================================== =============== ===============

The power is 1.091 mW over 2.1's table (``make VARIANT=dense
power-report``), and 1.166 mW over run 046, the compact layout of 2.1's
RTL. Against 2.1, the clock tree buffers draw 0.353 mW more (890 against
566), the logic 0.281 mW, the hold buffers 0.194 mW (3,997), the repair
buffers 0.154 mW (5,470) and the flops 0.077 mW, about 0.09 mW of which the
32 registers of the repair add. The 10,588 SLVT cells draw 0.876 mW more
than 2.1's, at 0.114 mW of leakage at TT. The square's record run 052
kept 4,582 SLVT cells. The tree holds 822 buffers (311 BUFx6f, 223
BUFx12f, 218 BUFx4f, 70 BUFx8) and 68 skew buffers, where run 046, the
compact layout of 2.1's RTL at 74.701 mW, held 527. The tree builder
created 602 buffers on ``clk`` and 100 on ``pclk`` in the first build, and
718 and 102 in the second, on the same 10,863 and 1,026 sinks after the
setup repair had placed the die again. Why both builds need more buffers
than run 046's, and why this die keeps more SLVT cells than the square,
was not read further in this run.

The flow's timer read +2.9 ps of setup on the finished database, on the
enable of ``u_axi_read.g_buffer[1].u_gate``, which the second ECO round
sized to an ICGx8DC for its 264 registers; the sign-off read +10.7 ps on
the same enable. The run's rows were not kept in runs/signoff.csv, whose
``biskra_cpe_dense`` rows stay run 046's. Not run: a layout aimed at the
power, and the room check register's setup on this database.
