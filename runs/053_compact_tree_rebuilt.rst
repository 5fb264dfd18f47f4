Run 053: the compact layout with its tree built again after the repair
======================================================================

Run 050 left the compact layout of the repaired RTL with 956 skew buffers
and 76.654 mW, because the setup repair behind the tree placed the die
again and the unpacker's cells were then legalized back into their fence,
up to 55 um from where their leaves had been placed. This run changed the
tree stage and the ECO stage (commit 62a135f) and built the layout again at
eight threads from the floorplan on. No sign-off ran on it.

We first tried the router's own step for standing trees, which evens out a
routed tree and routes and extracts it again, on run 050's routed database
and on run 051's square one, with a skew limit of 28 ps. Its skew counts the
clock gates and macro pins, which the tree places late on purpose, so it
judged by a figure that the specification does not hold:

=========================== ================================ ================================
Database                    register clock arrival at SS     result
                            before                           after
=========================== ================================ ================================
square, run 051             242.0 to 273.9 ps, 658 early     its one round was taken back
compact, run 050            225.0 to 275.3 ps, 9,081 early   226.3 to 287.3 ps, 9,605 early,
                                                             setup -20 ps on its own timer
=========================== ================================ ================================

The step was not kept. The tree stage now builds the trees twice where a
layout asks for it. After the setup repair and the legalization into the
fence, all 701 tree buffers are taken out, each net joined to the one
before it, the trees are built again on the cells where they stand, and a
second setup repair follows without placing the die again. The scan
reorder behind the second build met a chain whose scan_out buffer the
repair had replaced by a port buffer of its own, so it now checks that
each chain reaches its port.

On the routed database the register clock pins then lay between 245.9 and
278.0 ps at SS (mean 256.9 ps), with 23 more than 15 ps after the mean,
where run 050 had 225.0 to 275.3 ps and 554. The late ones were small gated
branches on the leaves that the bank-gate buffers were hoisted to (the
credit status gate's 2 registers at 278.0 ps, the crossbar valid gate's 8
at 276.1 ps). The ECO stage now sizes each gated branch more than 12 ps
after the register mean before it adds skew buffers:

============================================ ============ ============ ============
ECO rounds                                   early pins   skew buffers early pins
                                             first round  first round  at the end
============================================ ============ ============ ============
run 050                                      9,084        697          (259 more)
rebuilt tree, no sizing (first build)        692          282          177 left
rebuilt tree, twelve branches sized          692, then 90 21           0 after the
                                                                       second round
============================================ ============ ============ ============

The layout took 73 skew buffers in all (run 050: 956). The flow's timer
reads setup +6.3 ps at SS and hold +8.0 ps at FF after the second round.
The project's clock check on the finished database gives:

::

    check_clocks: core_clk slow: 10941 registers and 18 macro pins, insertion 249.9 / 257.6 / 306.7 ps (min / mean / max), register skew 27.9 ps, macro pins 257.6 to 306.7 ps
    check_clocks: core_clk fast: 10941 registers and 18 macro pins, insertion 144.3 / 153.0 / 179.8 ps (min / mean / max), register skew 23.6 ps, macro pins 151.4 to 179.8 ps
    check_clocks: miss core_clk slow insertion 306.7 ps over 300 ps

The register skew now meets 30 ps at both corners, and no clock pin is over
38.8 ps of slew at TT (run 050: 64.7 ps). The insertion misses at bank 1's
two clock pins. Bank 1's gates hang on a BUFx6f leaf,
``clkbuf_leaf_52_clk``, behind a BUFx4f one level deeper than bank 0's,
and the core reset's two synchronizer flops share that leaf, so the tree
stage cannot move the leaf up as it does for buffers that feed macro gates
alone. This is the same grouping that gave run 050 its 64.7 ps pin, at
``u_core_reset.first``. The next attempt needs those flops kept off the
bank gates' leaves, or the two buffers above them sized at the ECO stage.

Not run: the sign-off and the virus power of this layout. The committed
views of 4.0 are still run 050's.
