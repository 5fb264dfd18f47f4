Biskra-CPE scan test
====================

The block has 56 scan chains, 5 in ``apb_clk`` of 204 or 205 flops and 51 in
``core_clk`` of 211 or 212 flops (run 020). Every flop of a chain is an ASAP7
``SDFH`` scan flop, which has only an inverted output, so the data inverts at
every stage. Hold buffers sit between some flops, and a few of them are built
as inverter pairs. A buffer drives each ``scan_out`` pin. The chains are
swapped in after the floorplan and stitched by location after global
placement, as the specification's Scan section describes.

We keep the chains short so that one failing chain is cheap to find and judge
on the tester. The failing chain is found by the chain-check vector at its own
scan-out pin, following "A Test Methodology to Screen Scan-Path Failures"
(ISOCC 2016), sections I (Introduction) and II.A (Concept of the proposed
vector). This document describes the chain map, the flush patterns that check
every chain, and the diagnosis of a chain that fails them.

Chain map
---------

``doc/scan_chains.csv`` lists every chain in shift order. It is traced in the
final layout database, from each ``scan_in`` pin through the scan input (SI)
of every flop to ``scan_out``, passing buffers and inverters. ``make
chain-map`` writes it to the build folder and copies it into ``doc/``. The
run fails, and writes no map, if a chain breaks, forks, loops, ends on the
wrong ``scan_out``, mixes clocks, or differs in any position from the
stitching report ``scan_chains.rpt``, or if a scan flop is on no chain. The
spare flops (``spare_*``) are left out of that count, since they stay off the
chains until a metal-only change puts them to use.

Each chain has a row for its ``scan_in`` pin (position ``in``), one row per
flop (positions 0 to length - 1, 0 next to ``scan_in``), and a row for its
``scan_out`` pin (position ``out``).

============ ==============================================================
Column       Content
============ ==============================================================
chain        chain number, the index of its ``scan_in`` and ``scan_out`` bits
domain       ``apb_clk`` or ``core_clk``, from the clock pin traced to its port
length       flops in the chain
position     ``in``, the flop's place in shift order, or ``out``
instance     instance name, without the escape backslashes
cell         library cell, or ``port`` for the two pins
x_um, y_um   lower-left corner of the placed cell, or the centre of the pin
buffers      buffers on the path into this flop or pin
inverters    inverters on the path into this flop or pin
============ ==============================================================

A chain inverts overall when its length plus all its path inverters is odd.
In run 020 the inverters always come in pairs, so chains 4, 5, 13, 22, 30, 39
and 47, which have an odd length, are the inverting ones.

Release 1.1 keeps these chains. The four spare flops that ECO1 uses stay off
them, so the chain map traced in the ECO database equals this one but for its
first line (doc/eco1/scan_chains.csv, which the ECO1 sign-off of commit
e078249 held to the ECO database), and the flush patterns and the diagnosis
below serve both releases. The specification (section ECO1) states what the
four flops leave unknown in capture.

Release 2.0 has chains of its own, stitched again on its new placement, and
``doc/scan_chains.csv`` is now its map (run 032). The ports, the domains and
the lengths stay: 5 chains of 204 or 205 flops on ``apb_clk`` and 51 of 211 or
212 on ``core_clk``, 11,831 flops in all, with ECO1's four registers on
chains like any other. Each chain ends on a flop placed beside its
``scan_out`` pin, 5.6 um away at the median and 22.2 um at most. Its hold
buffers and inverters come in pairs again, so chains 2, 4, 5, 22 and 39,
which have an odd length, are the inverting ones. A tester program written
for the 1.0 map must take this one.

Release 2.1 keeps the ports, domains, lengths and end flops of 2.0's chains
on a new layout, but cuts the chains again once the clock tree is built, so
that a scan link mostly joins two flops of one clock leaf (11,294 of 11,775
links, against 7,382 as stitched at placement). ``doc/scan_chains.csv`` is
now the 2.1 map, and the flush patterns and the diagnosis follow it. The
inverting chains are still 2, 4, 5, 22 and 39. A tester program written for
the 2.0 map must take this one.

The square derivative of release 3.0 has the same ports, domains and
lengths (204 to 212 flops), cut by clock leaf in the same way on its own
layout, so its map is a file of its own, doc/sq/scan_chains.csv (run 040).
Its flush patterns and diagnosis come from that map with ``make VARIANT=sq
scan-diagnosis``. The compact derivative of release 4.0 does the same on
its own layout, with doc/dense/scan_chains.csv and ``make VARIANT=dense
scan-diagnosis`` (run 046). A tester program takes the map of the layout
on its chip, never another's.

Flush patterns
--------------

``make scan-patterns`` writes the patterns to ``build/scan_test/patterns.txt``
from the chain map, shifts the final netlist through them in the simulator,
and fails unless every chain's ``scan_out`` equals its expected sequence. All
56 chains shift together. The stimulus is ``0011`` repeated for 216 cycles
and then its complement, ``1100``, for 432 cycles, 648 cycles or 6.48 us in
all. Each segment is a whole number of periods and at least four cycles longer
than the longest chain, so the whole ``0011`` flush and at least 216 cycles of
its complement reach every ``scan_out``.

================================ ==============================================
Pin                              During the patterns
================================ ==============================================
``scan_en``, ``test_mode``       1
``rst_n``, ``presetn``           1
``clk``, ``pclk``                100 MHz, rising at 5 ns and falling at 10 ns
``scan_in[55:0]``                from the file, applied at 0 ns of the cycle
``scan_out[55:0]``               compared with the file, strobed at 4 ns
other inputs                     0
================================ ==============================================

The strobe comes before the clock edge, so ``scan_out`` in cycle ``c`` shows
the chain after ``c`` shift edges. A chain of length L therefore shows its
unknown start state for cycles 0 to L - 1, which the file marks ``X``, and
from cycle L on it gives back the ``scan_in`` bit of cycle ``c - L``,
inverted on an inverting chain.

The file begins with a header, a line per chain, and then a line per cycle
with the cycle number, the ``scan_in`` bits and the expected ``scan_out``
bits. Chain 0 is the leftmost bit of both columns::

  chains 56
  cycles 648
  flush 216
  period_ns 10
  ...
  chain 4 apb_clk scan_in[4] scan_out[4] length 205 inverting 1
  ...
  212 00000000000000000000000000000000000000000000000000000000 00000100000001000000001000000010000000010000000100000000
  213 00000000000000000000000000000000000000000000000000000000 00001000000000000000000000000000000000000000000000000000

A recorded run (from the tester or from the simulator) has the same shape
with one column: the cycle number and the 56 ``scan_out`` bits, chain 0
first, as ``0``, ``1`` or ``X``. Lines that begin with ``#`` are comments.

Diagnosis
---------

``scripts/chain_diagnose.py`` reads the chain map, the patterns and a
recorded run, and reports each chain as clean, as a fault, or as a failure
that no single chain fault explains::

  python3 scripts/chain_diagnose.py --map doc/scan_chains.csv \
    --patterns build/scan_test/patterns.txt --observed run.txt \
    --candidates candidates.csv

It exits 0 only when every chain is clean. ``--chains`` limits the work to
some chains and ``--candidates`` writes every candidate flop with its
instance name and location.

A failing chain is compared with every single fault at the scan input of
each flop and on the path to ``scan_out``, in four classes. A stuck-at 0 or 1
holds the scan input at one value. A slow-to-rise (slow-to-fall) cell lets a
rising (falling) transition through one shift cycle late, so a one-cycle pulse
in that direction is lost. A candidate is kept when it predicts every
recorded bit. Cycles that still show the unknown start state in the candidate
are free, but a recorded ``X`` where the candidate gives a known value rules
it out. Here is chain 5 with the scan input of flop 10 held at 0, as
simulated::

  chain 5 (core_clk, 211 flops): FAULT, scan_out stuck at 1
    stuck-at 0 at the scan input of flop 0..10 by 2 (u_axi_read.m_axi_araddr[16]$_DFFE_PP_ to u_axi_read.m_axi_araddr[29]$_DFFE_PP_), 6 sites
    stuck-at 1 at the scan input of flop 1..9 by 2 (u_axi_read.m_axi_araddr[13]$_DFFE_PP_ to u_axi_read.m_axi_araddr[7]$_DFFE_PP_), 5 sites

Because every stage inverts, the flush alone cannot tell a stuck-at 0 at one
flop from a stuck-at 1 at its neighbour, or a slow-to-rise from a
slow-to-fall one flop further on. The report therefore names the class that
each candidate flop would need, and the classes alternate along the chain.
What the flush can narrow down differs by class:

* A stuck-at fault can only lie upstream of the point where the recorded
  sequence settles to its constant, because the flops downstream of it still
  unload their start state first. In simulation that state is ``X``, which
  bounds the span exactly. On the tester it is random, so the span is at
  least as wide.
* A slow transition changes only the shape of the sequence, not its delay, so
  every flop of the matching parity is a candidate, about half the chain.

Narrowing a span further needs capture patterns, which are not part of this
set.

Fault-planting demo
~~~~~~~~~~~~~~~~~~~

``make scan-diagnosis`` runs ``scan-patterns`` and then
``tests/scan/diagnosis_demo.py``. It plants the faults of
``tests/scan/planted_faults.txt`` in two copies of the final netlist, one
fault to a chain, simulates each copy through the patterns and diagnoses all
56 chains. A stuck-at fault ties the flop's SI pin to a constant. A slow
transition puts a model from ``tests/scan/slow_transition.v`` in front of the
SI pin, clocked by the flop's own clock. Each copy's run is diagnosed twice,
as simulated and with the ``X`` start state replaced by random bits as a
tester would see it. The target fails unless every planted fault is a
candidate at its flop with its class and with no other class, every other
chain is clean, and every chain of the unchanged netlist is clean.
``tests/scan/test_chain_diagnose.py`` checks the diagnosis against a
flop-by-flop shift of small chains with path inverters, for every class at
every site, and the chain map check on broken, reordered and mixed-clock
traces.

Results
-------

These figures are from the run 017 database, with the targets run one after
another at four threads. The whole sign-off run 020 ran the same targets on
its own database as checks after the sign-off command, with the same
results: 56 chains traced and equal to the report, every chain's
``scan_out`` as expected, and the 19 planted faults named.
The 2.0 sign-off run 032 ran them on the 2.0 database with the same
outcome: 56 chains and 11,831 flops flushed, every ``scan_out`` equal to its
expected sequence over 648 cycles, and the same 19 planted faults named in
both copies with no miss. The tables below are those of run 017.

================== ====== ============================================================
Target             Time   Result
================== ====== ============================================================
``chain-map``      1.6 s  56 chains, 11,827 flops, traced to ``scan_out``, equal to the report
``scan-patterns``  4.3 s  every chain's ``scan_out`` equal to the expected sequence
``scan-diagnosis`` 33 s   19 faults in 2 copies named in both views, unchanged netlist clean
================== ====== ============================================================

The map has 11,941 lines (1.23 MB). The ``scan-diagnosis`` time includes
``scan-patterns``. The 19 planted faults are tabled below with the candidate
sites of the planted class and of the other classes, as simulated and with a
random start state.

===== ======== ======== ============ ========================================= ================ ================
Chain Domain   Position Class        Seen at ``scan_out``                      Sites simulated  Sites random
===== ======== ======== ============ ========================================= ================ ================
0     apb_clk  0        stuck-at 0   stuck at 0                                1 + 0            1 + 0
1     apb_clk  101      stuck-at 1   stuck at 0                                51 + 51          51 + 52
2     apb_clk  11       slow to rise falling edges one cycle late              102 + 103        102 + 103
3     apb_clk  203      slow to fall rising edges one cycle late               102 + 103        102 + 103
5     core_clk 10       stuck-at 0   stuck at 1                                6 + 5            6 + 5
9     core_clk 0        stuck-at 1   stuck at 1                                1 + 0            3 + 3
12    core_clk 211      slow to rise falling edges one cycle late              106 + 107        106 + 107
20    core_clk 154      slow to fall falling edges one cycle late              107 + 106        107 + 106
31    core_clk 211      stuck-at 1   stuck at 0                                106 + 106        106 + 106
40    core_clk 100      slow to rise rising edges one cycle late               107 + 106        107 + 106
4     apb_clk  204      stuck-at 0   stuck at 1                                103 + 102        103 + 102
0     apb_clk  120      stuck-at 1   stuck at 1                                61 + 60          61 + 60
1     apb_clk  0        slow to rise rising edges one cycle late               103 + 102        103 + 102
2     apb_clk  88       slow to fall falling edges one cycle late              103 + 102        103 + 102
44    core_clk 1        stuck-at 0   stuck at 1                                1 + 1            1 + 1
50    core_clk 199      stuck-at 1   stuck at 0                                100 + 100        100 + 100
5     core_clk 3        slow to rise rising edges one cycle late               106 + 106        106 + 106
16    core_clk 5        slow to fall rising edges one cycle late               106 + 107        106 + 107
24    core_clk 30       slow to fall falling edges one cycle late              107 + 106        107 + 106
===== ======== ======== ============ ========================================= ================ ================

The first ten faults are in copy a and the rest in copy b. Every checking
step was also seen to fail on a bad input. The map check failed on a report
with two flops of chain 7 swapped and on a trace with chain 30 broken at
position 100. The comparison failed on the 10 faulted chains of copy a. The
demo failed when the unchanged netlist's run was replaced by copy a's, and
when the diagnosis had its two slow-transition models swapped. The unit test
also failed on that swap.

Limits
------

* A fault on the QN pin of a flop, or in a buffer or inverter pair between
  flops, looks exactly like a fault at the scan input of the next flop, with
  the class turned over for each inverter in between. Position 0 covers the
  path from ``scan_in``, and the ``scan_out`` path is its own site. The
  diagnosis names the flop, not the buffer.
* A fault on the functional side of a flop (its D input or the loads of its
  QN) is not seen by a shift, and a fault on ``scan_en``, a clock or a clock
  gate that reaches many chains shows as several failing chains that the
  diagnosis treats one by one.
* Only the four classes above are modelled. A hold-time (fast) fault, a
  bridge between two chains, or two faults in one chain is reported as
  unexplained. All chains shift the same data, so a bridge between
  neighbouring chains shows no difference at all.
* The simulation runs with zero delay, so it checks the chains' logic and
  the expected sequences, not shift timing. The shift mode is timed by the
  sign-off.
* The demo plants at most one fault in a chain and only at SI pins. Faults on
  the ``scan_out`` path are checked only by the unit test, and faults inside
  path buffers are not planted at all. They rest on the equivalence in the
  first point.
* The slow-transition models delay a transition by exactly one shift cycle. A
  cell that is slow by a fraction of the 10 ns cycle passes the flush.
