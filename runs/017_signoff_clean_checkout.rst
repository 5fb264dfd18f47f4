Run 017: whole sign-off from a clean checkout, at the RTL freeze
================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh checkout of commit
efe1c75 (RTL frozen at 6d08662) with an empty build folder. It synthesized,
laid out and finished the block (about 9 minutes on eight threads), then ran
the whole sign-off command (50 minutes) and the project's own checks. The
verdict was SIGNOFF FAIL on four checks. Three of them (rtl, goals, record)
failed only on their own rows of signoff/pending, which no longer had
anything under them. The fourth is a real miss:

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst hold15275/Y 0.3446 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst hold15275/Y 0.3446 ns (at most 0.32)
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF FAIL biskra_cpe (not signed off): 26 passed; failed: rtl, electrical, goals, record

Cause
-----

The slew miss is on a BUFx2 that hold repair put in front of a staging
bank's write-mask net, which drives 11 mask pins on the macro's west edge.
Repair judged it on estimated wires, and the routed wire is longer. The fix
belongs in an ECO stage on the routed database that resizes the buffer and
reroutes the one net. That stage is not written yet, and the miss stands in
signoff/pending.

The project's clock check missed its insertion budget at the slow corner:
the macro clock pins, each behind its bank's clock gate, arrive at up to
310.8 ps against 300 ps. The other own checks passed.

Figures
-------

================================== ==================================
Figure                             Run 017
================================== ==================================
setup slack (sign-off)             +48.0 ps
hold slack (sign-off)              +5.7 ps
flow's final setup / hold          +30.2 ps / +5.5 ps
router markers                     0
global route overflow              1 track on 1 gcell edge, with free tracks beside it
cell area                          11,985 um2 in the sign-off figure, 15,375 um2 (54%) in the flow's report
power at the virus load            69.4 mW (30 mW macros)
IR drop, worst 5 um region         VDD 8.26 mV (1.18%), VSS 11.00 mV (1.57%)
SLVT share                         3.94% of 85,224 cells
core_clk skew and insertion, SS    25.4 ps, 214.2 to 310.8 ps
apb_clk skew and insertion, SS     14.3 ps, 127.6 to 141.9 ps
scan flush                         56 chains, 204 to 212 flops, passed
four-state reset on the netlist    passed
================================== ==================================

The constraint audits (sdc, constrained, exceptions) took 42 minutes of the
50, at the slow corner of each mode.

Worst paths and pins
--------------------

From the sign-off's timing reports (scripts/run_paths.py on the run's
output folder). The shift mode's setup figure is the crossing bound of one
core period, since its clocks have 10 ns.

==== ==== ====== ======== ========================================================================
Mode Corr Check  Slack    Path
==== ==== ====== ======== ========================================================================
func SS   setup  +48.0 ps ``u_scatter.u_window.valid[17]`` to the enable of the window's load clock gate (S2)
func SS   hold   +11.8 ps ``scan_in[0]`` to the first flop of chain 0 (APB descriptor queue word)
func FF   setup  +268.6   ``line_ready`` to ``u_emitter.u_output.line_data[255]`` (the output stage's load enable)
func FF   hold   +5.7 ps  ``scan_in[0]`` to the first flop of chain 0
shift SS  setup  +693.9   queue word ``g_word[3].word[61]`` to ``read_data[61]`` (crossing bound, 943 ps)
shift SS  hold   +11.8 ps ``scan_in[0]`` to the first flop of chain 0
shift FF  hold   +5.7 ps  ``scan_in[0]`` to the first flop of chain 0
==== ==== ====== ======== ========================================================================

Worst electrical pins: ``hold15275/Y`` slew 344.6 ps against 320 ps at SS in
both modes (the miss), and at FF ``u_partition.group_row[54]/SE`` at 207.7 ps.
The worst load is ``u_apb._1036_/Y`` at 12.0 fF against 23.0 fF. Congestion
after the repair on global routes: one gcell edge one track over beside
``u_bank0``, with free tracks in the same gcell, and no overflow elsewhere.

DRC ran the kit's deck on 65 of the 325 windows of 10 um of this die, as the
sign-off samples a block of this size, so the DRC pass covers those windows
only.

