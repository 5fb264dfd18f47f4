Run 056: the compact layout with its tree fences lifted and hold cells
=====================================================================

Run 055 left the compact layout of the repaired RTL 1.067 mW over the
virus power goal, with 822 tree buffers where run 046 (2.1's RTL on the
same die) had 527. This run found why the second build of the trees needs
so many, fixed it, cut the hold buffers' power with the kit's delay cells,
and ran the whole sign-off on the result.

Cause of the large tree
-----------------------

The tree stage legalizes the unpacker's cells back into their fence after
the setup repair and, until run 055, held the fence as a region until the
stage ended. The legalizer keeps every cell that is not a member out of a
region, so the second build's buffers, and the hold and repair buffers of
the stage, were all pushed outside the unpacker's fence: after the stage,
12 of the 822 tree buffers stood inside it, and the other cells in it fell
from 676 at placement to 325. We saved the database just before the
second build and ran the tree builder on it alone:

=============================================== ============== ========== ==============
Database before the second build                buffers, clk   levels     builder's skew
                                                and pclk                  on clk
=============================================== ============== ========== ==============
as the stage held it (run 055's second build)   718 + 103      7 to 9     36.9 ps
the unpacker's region taken off first           576 + 95       5 to 7     15.9 ps
=============================================== ============== ========== ==============

The regions now come off right after that legalization (commit 5f0a73e).
The finished layout then holds 671 tree buffers and 70 skew buffers, and
the sign-off's power check alone (``--only power``) read 74.811 mW on it,
1.056 mW less than run 055 and 11 uW over the goal.

Two other changes to the tree were tried on the same database and not
kept. The tree builder told to leave the data paths out gave 774 buffers.
Filling each leaf up to 64 sinks within the same slew aim gave 449 + 70
buffers, but the rebuilt tree's skew rose to 26.8 ps, the global route
after repair left three gcell edges over capacity at x = 92 um, and setup
on global routes fell to -30.2 ps (an APB input into the descriptor queue
and the scatter window into the crossbar), so that run stopped there.

Hold cells
----------

The hold buffers drew 1.2 mW in run 055, chains of BUFx2 behind the
input ports (about a third of them) and behind short register paths. The
kit's delay cells HB1xp67 to HB4xp67 are barred with the other weak cells,
but at FF they give 0.9 to 2.6 times a BUFx2's delay for about 40% of its
internal energy. The flow now repairs hold through one procedure that
allows a layout's ``hold_cells`` while it runs (commit 8550914), and the
compact layout names the four. The repair picks HB1xp67 mostly. The hold
buffers fell from 3,038 to 1,929 and the router left no marker.

The first layout with hold cells had them on 325 input ports, since the
repair made delay cells of the port buffers. The ECO stage took those
ports for bare, put a BUFx2 in front of each, and named it after the port's
bit (``apb_pwdata[0]_eco_port_buffer17230``). In the DEF that name reads as
a bus bit, and the sign-off's parasitics check then missed those buffers'
pins on 642 nets, as did its power check. The sign-off counts any cell that
Liberty calls a buffer on a port, so the ECO stage now takes a layout's
delay cells for buffers too, and names a port buffer without the brackets
(commit c98c26c). On the layout of this run the ECO stage buffered only
``presetn`` and ``rst_n``.

Figures
-------

``make VARIANT=dense finish`` built the layout at eight threads from the
floorplan on, and ``make signoff-dense SIGNOFF_FLAGS=--record`` ran at
commit bfb3095 in that build, with CI and the square layout's views
rebuilt beside it for part of the time. It ended SIGNOFF FAIL on one entry of the
configuration's faults, and one own check failed:

::

    ERROR faults       14 of 15 items passed, 250 s
            error slow_view_arc: the command fails without the fault: check_liberty: FAIL biskra_cpe_slow: input line_ready misses its core_clk period by 8.2 ps (204.2 ps with a budget of 400 ps)
    SIGNOFF FAIL biskra_cpe_dense (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record
    check_clocks: core_clk slow: 10941 registers and 18 macro pins, insertion 217.9 / 232.1 / 270.1 ps (min / mean / max), register skew 27.7 ps, macro pins 221.7 to 270.1 ps
    check_clocks: core_clk fast: 10941 registers and 18 macro pins, insertion 119.9 / 132.8 / 154.6 ps (min / mean / max), register skew 20.0 ps, macro pins 119.9 to 154.6 ps
    signoff:   FAIL timing models

Every check of the sign-off itself passed, the virus power goal among
them, and so did every other own check (scan flush, both reset runs, the
floorplan, the Vt share, the clock trees, the IR map, the scan patterns and
the diagnosis).

============================================ =============== ===============
Figure                                       run 055         run 056
============================================ =============== ===============
virus power (at most 74.8 mW)                75.867 mW       74.130 mW
setup at SS (at least +10 ps)                +10.7 ps        +14.8 ps
hold at FF                                   +6.6 ps         +7.4 ps
tree buffers / skew buffers                  822 / 68        671 / 71
hold buffers / repair buffers                3,997 / 5,470   1,929 / 5,325
register skew, SS / FF                       28.0 / 23.6 ps  27.7 / 20.0 ps
insertion at SS, worst                       277.8 ps        270.1 ps
mean core_clk arrival, SS / FF               257.6 / 153.0   232.1 / 132.8 ps
clock-pin slew at TT, sign-off               37.2 ps         36.6 ps
port registers from the mean, SS             19.0 ps         11.5 ps
timing models, worst input margin at SS      +6.1 ps         -8.2 ps
IR drop, VDD / VSS                           1.26% / 1.26%   1.24% / 1.25%
SLVT cells                                   10,588          10,660
placed cells, cell area                      85,195, 11,897  82,764, 11,682
wire length                                  655,854 um      646,086 um
============================================ =============== ===============

By class against run 055 (``make VARIANT=dense power-report``), the tree
buffers draw 0.727 mW less, the hold buffers 0.447 mW, the logic 0.359 mW,
the repair buffers 0.069 mW, the port buffers 0.050 mW and the clock gates
0.059 mW less.

The miss is in the slow timing model. The hold repair made an HB1xp67 of
``line_ready``'s port buffer, which takes 54.3 ps at SS.
By the flow's timer the input keeps +18.4 ps on its worst path, into
``u_emitter.u_output.line_data[252]``, and +63.9 ps into a clock gate, but
the models' check, which counts the budget from the mean arrival with the
models' derates, reads -8.2 ps. The mean arrival fell by 25.5 ps with the
smaller tree, which the chip sees as a shift of its own tree (the
integration notes give the new means). The run's rows were not kept in
runs/signoff.csv.

Not run: the release run of this layout.
