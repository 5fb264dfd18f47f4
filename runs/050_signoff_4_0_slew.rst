Run 050: the compact layout's first record run on the repaired RTL, failed
=========================================================================

``make signoff-dense SIGNOFF_FLAGS=--record`` ran at commit e089a2d in the
working build that made the compact layout on the repaired RTL, with CI on
the machine beside it for its first 21 minutes. It ended SIGNOFF FAIL on two
items, and its own checks were stopped:

::

    FAIL  clocks       14 of 16 items passed, 4059 s
            fail slew/func/TT: 64.696 ps (at most 60), u_core_reset.first$_DFF_PN0_/CLK; 1 of 11971 pins over
            fail slew/shift/TT: 64.696 ps (at most 60), u_core_reset.first$_DFF_PN0_/CLK; 1 of 11971 pins over
    FAIL  goals        10 of 11 items passed, 0 s
            fail power_mw: 76.654 (at most 74.8)

Every other check passed: setup +12.4 ps at SS, hold +1.2 ps at FF, IR drop
1.26% (VDD) and 1.25% (VSS), the 15 fault entries and the other goals.

Both failures come from the clock tree. The tree builder put the four clock gates of
banks 0 and 1 and the core reset's first synchronizer flop on one leaf,
``clkbuf_leaf_47_clk``, which it sized as a BUFx4f on placement estimates.
The gates sit at the banks' pin edges, 14 um apart, and the routed wires
gave 64.7 ps at the flop's clock pin at TT (``make VARIANT=dense
clock-tree``: 34 leaf drivers over the 35 ps aim, one over 60 ps). The
latest register clock pin of the tree came at 275.3 ps at SS, and the first
ECO round found 9,084 register clock pins more than 28 ps ahead of it, so
the two rounds delayed the early registers with 956 skew buffers (697 and
259), against 70 in run 046. The mean arrival rose to 255.7 ps, the port
registers lay up to 31.0 ps from it, and the power table shows where the
1.95 mW went:

====================== =============== ===============
Class                  run 046         run 050
====================== =============== ===============
clock tree buffers     597, 7.47 mW    1,657, 9.12 mW
repair buffers         5,352, 3.52 mW  6,029, 3.90 mW
logic                  12.67 mW        12.66 mW
flops                  18.54 mW        18.54 mW
block                  74.701 mW       76.654 mW
====================== =============== ===============

The slow leaf is one cause, and a late gated branch the other. On the
routed database, before the ECO rounds, the latest registers were the
unpacker's U1 registers behind ``u_unpacker.u_u1_gate``, at 275.3 ps at SS
against a register mean of 241.4 ps: the gate's 364 registers span the
whole unpacker fence (33 x 48 um), and its buffers stand at the fence's
foot and top edge (``clkbuf_0_u_unpacker__01067_`` at y = 8.1 um, below
the fence, and ``clkbuf_leaf_3_u_unpacker__01067_`` at y = 59.7 um, on its
top edge, for registers at y = 45.6 um). The first compact layout of the
repaired RTL, whose unpacker was left where the repair behind the tree had
placed it (84.6% inside its fence), had 263 early register pins at the
same point and took 215 skew buffers.

Three fixes were tried in a working build from the tree stage or the ECO
stage on, none committed:

========================================================= ===================== ==========================
Change                                                    early register pins   result
                                                          before the ECO
========================================================= ===================== ==========================
none (this run)                                           9,084                 956 skew buffers, 64.7 ps
ECO stage first sizes every tree buffer that drives a     9,077                 the four drivers became
macro's clock gate to BUFx12f                                                   BUFx12f; 1,789 early pins
                                                                                left after the first round
the same, and each leaf buffer of the fenced unit moved   7,029                 649 left after the first
to the centre of its registers after the legalization                           round
the same, and the tree's 861 buffers and gates locked     9,783                 stopped
during the setup repair behind the tree
========================================================= ===================== ==========================

The U1 branch stays late in each, since its buffers are placed so by the
tree builder before the repair; the ECO rounds can only delay the early
registers (design review K7), which is what costs the power. The compact
layout is therefore not signed off on the repaired RTL. What the next
attempt needs is a step that speeds up or rebuilds a late gated branch, at
the tree stage or in the ECO rounds, rather than delaying the rest of the
tree.
