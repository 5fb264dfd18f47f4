Biskra-CPE verification notes
=============================

Sign-off runs the testbench, coverage, mutants and the equivalence of the
netlists with the RTL. The checks in these notes go beyond it. They settle the
mutants that sign-off left alive, run the reset with the neighbours' outputs
unknown, and show by a second means whether a gate change that the
equivalence checker accepted is redundant. Each section gives the command, what
was run, what it showed and what it leaves out. Figures come from the
frozen RTL and the netlists of the whole sign-off run 017, except where a
section names the release run 021 or the ECO1 RTL.

Surviving mutants
-----------------

Run 017 left three of its 30 mutants alive. Mutant numbers are those of the
sign-off mutant list of that run. A mutant is applied to a copy of the RTL in
the build folder, never to ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 5 22 37 14 22

   * - Number
     - Change
     - Analysis
     - Outcome
     - Evidence
   * - 4
     - ``rtl/descriptor_unit.sv`` line 266: the condition ``entry_load`` of
       ``record_entry[3]`` is stuck at 1, so entry 3 of the chunk record
       queue loads at every edge of its gated clock.
     - The gate of entry 3 opens only for ``entry_load``, for the reset and
       for CTRL.GATE_OPEN, so the change shows only with GATE_OPEN set. Entry
       3 is then rewritten every cycle from the splitter's live fields. A
       record that waits in entry 3 while the splitter moves on (to the next
       column or back to IDLE) changes under the unpacker.
     - not equivalent, killed, and now caught by the testbench
     - ``tests/survivors/kill.py 4``: case ``record_overwrite`` (below).
       With GATE_OPEN left clear the same case gives equal traces, as the
       analysis predicts. The widths run of the testbench now ends with the
       same descriptor pushed with GATE_OPEN set, and the sign-off mutant
       check catches the mutant there (30 of 30 caught).
   * - 98
     - ``rtl/descriptor_unit.sv`` line 195: bit 21 of ``rows_after`` stuck at
       0 when a chunk is split off
     - The bit is reached only by a descriptor of more than 2,097,152 rows.
     - caught by the testbench
     - The widths run pushes a descriptor of 2,101,581 rows, models its first
       two chunks and checks that the third chunk is requested in full, which
       the mutant cuts to 11 beats.
   * - 103
     - ``rtl/scatter_window.sv`` line 84: the term for entry j = 15 in the
       ``blocked`` flag of entry i = 23 is inverted. The sign-off mutant
       netlist applies the change to that one pair of the unrolled loop.
     - ``entry_pick[23]`` is ``valid[23]`` and not blocked, so the change can
       only show once entry 23 holds a row, and it never does. Rows of a new
       group go to the lowest free entries (lane l to the l-th free one), and
       the lane valids are a run from lane 0, so entry 23 is filled only when
       the stored rows and the group in S1 add up to 24. A group is taken
       only with 16 or fewer pending, and a cycle with a pending row picks at
       least one (the oldest row of a bank is never blocked), so the sum stays
       at 23 or below.
     - not killed, equivalent by the analysis, and proved equivalent by the
       third formal attempt within a model of the window alone
     - ``tests/survivors/kill.py 103`` (equal traces), and the three proof
       attempts below

The case that kills mutant 4 (``record_overwrite`` in
``tests/survivors/survivors_tb.sv``) is one descriptor, with every port
quiet otherwise:

* CTRL written with GATE_OPEN (bit 8) set, after STATUS.CORE_RESET reads 0;
* CLAIM read, then the window written with KEY 0x1000_0000, PAY0 0x2000_0000,
  PAY1 0x3000_0000, PAY2 0x4000_0000, ROWS 40, FORMAT 0x0500_0308 (WIDTH 8,
  PAYLOADS 3, radix mode, RADIX_LO 0, RADIX_BITS 5) and TAG 0x5A, and PUSH
  written;
* a read port that holds ``m_axi_arready`` high and returns one beat a cycle
  in order, ``line_ready`` held high, and four credits for every ring at
  the start plus one for every line taken.

The four bursts of two beats each are issued within ten cycles, long before
the unpacker takes the fourth record. The RTL sends 40 rows in each of columns
0 to 3 (52 lines) and DONE reads 0x8000_005A. The mutant sends the lines of
column 2 in another order (the first difference is the line at core cycle 475
of the run, core 8 with one word where the RTL shows core 0 with seven), sends
no line of column 3 at all, and still reports the descriptor done with DONE
reading 0x8000_005A at the same cycle as the RTL. The case waits 50,000 cycles
for the rows of column 3 and ends incomplete.

For mutant 103, ``tests/survivors/kill.py 103`` runs case ``bank_pileup``:
one descriptor of 2,048 32-bit keys counting up from 0, with a radix field of
five bits from bit 0, so the eight rows of a group go to eight cores at the
same fill and four groups running land on one bank. A probe of the window in
the same case saw 23 rows pending and 22 stored at the most, which is the
bound of the analysis, and the traces of the RTL and the mutant were equal.
The script reports that the case does not kill the mutant, as expected of an
equivalent one.

First attempt: two stages
~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/proofs/window_proof.py`` is the formal form of the analysis. It binds
``tests/proofs/window_checks.sv`` into the window and runs it from reset with
free inputs, in two stages. The first proves that the stored rows keep an age
order without a cycle. The second assumes that order and proves the claim
(entry 23 stays empty) with the supporting invariants that make it inductive:

* the occupancy count equals the stored rows plus the rows of the group in S1;
* the group in S1 is a run of lanes from lane 0;
* the room flag set means 16 or fewer pending, and never more than 23 are
  pending.

The one assumption is that the lane valids are a run from lane 0, which the
unpacker makes from its row count (``lane_valid[i] = u1_count > i``) and the
partition stage only registers. By default the window runs alone, and the
allocator is replaced by its guarantees as ``rtl/scatter_alloc.sv`` writes
them (a group is taken only with the room flag set, its row count is the
number of its valid lanes, S1 holds it for one cycle, banks and data are
free). ``--whole-scatter`` runs the allocator's RTL instead.
``--open-gates`` clocks every register at every edge, which is exact for the
window and the allocator because each of their gated registers keeps its
value by its own code when its gate is closed (read for every gated register
of both files).

The first attempt did not prove the claim. The runs, all on the RTL:

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Model and checks
     - Engine
     - Result
   * - scatter, gated clocks, all checks together
     - PDR
     - no answer after 28 minutes (stopped)
   * - scatter, gated clocks, all checks together
     - k-induction, 8 and 4 steps
     - base case passed, induction step without answer after 30 and 14
       minutes
   * - scatter, open gates, all checks together
     - k-induction, 1 and 3 steps, and PDR
     - no answer after 6, 8 and 15 minutes (stopped)
   * - window alone, all checks together
     - k-induction (1 step open, 2 steps gated), and PDR
     - no answer after 26 minutes (stopped)
   * - window alone, open gates, age order only (first stage)
     - PDR
     - proved in 8 minutes (483 s)
   * - window alone, open gates, claim with the order assumed (second stage)
     - k-induction, 1 step, and PDR
     - no answer after 10 and 14 minutes (stopped)

The second stage seems to stall where it must conclude from the order that a
pending row is picked. The same step on its own, with the order assumed and
only "a stored row means a pick" asserted, had no answer after 11
minutes either. Proving that step as a lemma in the first stage, or keeping
a load stamp per entry in the checks so that the order is a comparison of
numbers, are the next things to try. On a bad input the script does fail.
With the room limit raised from 16 to 17 pending (``--change``), a bounded
search of six cycles from reset passed the first stage and failed the second
at its fifth cycle, on the check that the room flag means 16 or fewer
pending.

Second attempt: an inductive invariant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/proofs/window_invariant.py`` binds ``tests/proofs/window_invariant.sv``
into the window and proves the same claim by an invariant that is checked one
step at a time. It targets the step where the first attempt stalled. A solver
does not find on its own that an age order without a cycle has a least
element: with the order assumed and the window's registers free, the single
statement "a stored row means a pick" had no answer after 300 s in Yosys's
SAT solver and after 600 s in Yices and in Z3. The checks therefore name the
oldest stored row with a knockout tree over the 24 entries, in which every
node keeps the older of its two children's rows, and prove the tree one level
at a time.

Lemmas, each for every register state (no reset, one cycle):

* tree levels 1 to 5: with the age order, every stored row under a node is
  the node's row or younger than it, given the same for both children;
* oldest: with the age order and the lemma of the root, the root's row is
  picked whenever a row is stored.

The invariant has six parts, proved from reset on in the window alone with
open gates and the allocator's guarantees, as in the first attempt:

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Part
     - Statement
     - Engine
   * - order
     - the stored rows keep an age order without a cycle
     - PDR
   * - count
     - the occupancy count equals the stored rows plus the rows in S1
     - k-induction, 1 step
   * - lanes
     - the group in S1 is a run of lanes from lane 0
     - k-induction, 1 step
   * - room
     - the room flag set means 16 or fewer pending
     - k-induction, 1 step
   * - bound
     - never more than 23 pending
     - k-induction, 1 step
   * - claim
     - entry 23 is empty
     - k-induction, 1 step

Each part is proved on its own from all six parts in the cycle before, which
is enough for all of them to hold in every cycle after the reset. The lemma
"the oldest row is picked" is assumed in every cycle, which is sound because
it was proved for every register state.

Results on the RTL, from ``tests/proofs/window_invariant.py --timeout 900
--jobs 3``, one thread per query:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Query
     - Result
     - Time
   * - tree levels 1 to 5, oldest
     - proved
     - 75 to 80 s each, with the model written
   * - order (PDR)
     - proved
     - 380 s
   * - lanes, room, bound, claim
     - proved
     - 30 to 60 s each
   * - count (k-induction, 1 step)
     - undecided
     - no answer after 900 s (time-out)

Runs made while the checks were written, each stopped or timed out without
an answer: all six parts in one k-induction (9 minutes), the order part by
k-induction of one step (21 minutes), the count part by k-induction of one
step (24 minutes), by PDR (25 minutes), by k-induction of one step in Z3
(600 s) and by k-induction of two steps (600 s). The count's own two steps, the
picks per cycle against the picked entries and lanes, and the rows stored
against the rows that leave and arrive, had no answer after 6 minutes each
when checked alone for every register state.

The run took 1,054 s and ended with exit 2. In that run each k-induction ran
its base case and its step side by side. The script now runs them one after
the other (one process per query), and a rerun of the lanes, room, bound and
claim parts with it proved them again in 23 to 46 s each. All six lemmas and five of the
six parts are proved. Because each part rests on all six in the cycle before,
this shows that the oldest stored row is always picked, that more than 23 rows
are never pending and that entry 23 stays empty, but only as long as the count
holds, and the count is undecided. The count is plain bookkeeping (each pick
takes one row out and each lane of a taken group puts one in), yet the solvers
do not close the counting of rows across entries, lanes and banks in the time
given. So the second attempt is undecided too.

The script fails on bad inputs. With mutant 103 applied (``--mutant 103
--only oldest``), the lemma "the oldest row is picked" fails in 73 s, since
for a free register state the oldest row can be in entry 23, which the mutant
can block. With the room limit raised from 16 to 17 pending (``--change``,
``--only part_room part_claim --depth 6``), the room part fails with a
counterexample from reset at step 5 of the trace (step 0 holds the reset), in
32 s, and the script ends with exit 1.

Third attempt: the count by parts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third attempt keeps the invariant of the second one and proves its count
part by smaller lemmas, as the knockout tree does for the oldest row. The
checks in ``tests/proofs/window_invariant.sv`` now carry chains of partial
counts next to the window. A chain runs along the 24 entries and then along
the 8 lanes, and each step adds one entry or one lane. Every step is then a
small lemma about that one entry or lane, and the count part only has to add
up the ends of the chains.

The chains, with their value after step s (entries below s, or lanes below
s - 24):

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Chain
     - Value
   * - ``free_now``
     - free entries below s, added up as the window adds them for the load
       rank (three ``count8`` sums of eight entries)
   * - ``free_next``
     - the same for ``valid_next``, the entry valids of the next cycle
   * - ``kept``
     - rows of the group in S1 loaded into entries below s and not picked in
       the same cycle
   * - ``banks_taken``, ``picked``
     - banks picked so far and the number of picks so far, first by the
       entries and then by the lanes
   * - ``lanes_below``, ``lanes_kept``, ``lanes_picked``
     - valid lanes, valid lanes not picked, and picked lanes below a lane

After every entry step the picked entries so far have distinct banks (the
count of ``banks_taken`` equals ``picked``), and each of those banks has a
stored row. The rows kept so far are the valid lanes not picked below the
number of free entries so far (at most 8), and ``free_next + kept`` equals
``free_now + picked``. The last holds entry by entry, since a picked entry
frees its place and a loaded row that is not picked takes one. After every
lane step the picked lanes so far add banks not yet taken, and
``lanes_kept + lanes_picked`` equals ``lanes_below``. An entry step needs
only the blocking terms between its entry and the lower ones, the load rank
of the entry and its own update, and a lane step only the blocking of its
lane, so no step has to count across the window.

The lemmas are the steps themselves, each for every register state (no reset,
one cycle):

* count0 to count31: step s + 1 holds if step s does. count0 also checks step
  0, where every chain is empty. count31 also checks that the banks taken
  after the last lane equal ``pick_valid``, the banks that the steering
  reports.
* count_form: 24 less ``free_now`` after step 24 equals ``$countones(valid)``,
  and ``lanes_below`` after lane 8 equals ``$countones(incoming_valid)``.

The count part is now written with the chain ends (24 less the free entries,
plus the valid lanes). Query count_form shows that this is the statement of
the second attempt.

Because step 0 holds and every step follows from the one before, in every
register state, all steps hold in every state, and they are assumed in every
cycle of the induction for the count, lanes, room, bound and claim parts.
The order part is proved without them, because it does not need them. With
them its PDR run took 682 s in an earlier full run, which also ended with exit
0, against 222 s without them in the run below. The machine was shared with
other jobs, so the two times are only a rough guide.

With the chain ends the count step is only a sum. Take 10 stored rows and a
group of 3 lanes in S1, with 4 entries and 1 lane picked and a group of 5
rows taken, so the count goes from 13 to 13 - 5 + 5 = 13. The ends give
``picked`` = 5 after the last lane and 4 after the last entry. Two lanes are
loaded and kept, so 10 - 4 + 2 = 8 rows are stored next, and 8 plus the 5
lanes of the new group is 13 again. The lanes rest on the other parts. The
valid lanes are a run from lane 0, and with never more than 23 pending they
are fewer than the free entries, so every valid lane is loaded and
``kept`` after entry 24 equals ``lanes_kept`` after lane 8.

Results on the RTL, from the run of ``tests/proofs/window_invariant.py
--timeout 900 --jobs 3`` with one thread per query. The run took 465 s and
ended with exit 0 and ``PASS the RTL: entry 23 stays empty from reset on,
for every input``.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Query
     - Result
     - Time, with the model written
   * - tree1 to tree5, oldest
     - proved
     - 58 to 66 s each
   * - count0 to count31
     - proved
     - 10 to 12 s each
   * - count_form
     - proved
     - 9 s
   * - order (PDR)
     - proved
     - 222 s
   * - count (k-induction, 1 step)
     - proved
     - 44 s
   * - lanes, room, bound, claim (k-induction, 1 step)
     - proved
     - 24 to 28 s each

Every lemma and all six parts are proved, so entry 23 stays empty from reset
on, for every input of the window with the allocator's guarantees. Mutant 103
changes only the pick of entry 23, which is never valid, so the mutant and the
RTL stay in the same state in every cycle and mutant 103 is equivalent within
this model. The model is the window alone, with open gates and the guarantees
of the allocator as the first attempt states them. The allocator's RTL
(``--whole-scatter`` of the first attempt) and the gated clocks were not run
with this invariant.

While the chains were written, all 32 steps in one query had no answer after
600 s (stopped), while a single step was proved in about a second once its
model was written. That is why every step has its own query.

The script fails on bad inputs. Each run below used the files of the run
above and ended with exit 1, and step 0 of a trace holds the reset:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Input and queries
     - Result
     - Time
   * - mutant 103 (``--mutant 103 --only count0 ... count31``)
     - count23 fails, the other 31 steps are proved
     - 8 s for count23
   * - count update off by one for every taken group (``--change``,
       ``group_rows`` plus 1, ``--only part_count --depth 4``)
     - the count part fails from reset at step 3 of the trace
     - 21 s
   * - mutant 103 (``--mutant 103 --only oldest``)
     - oldest fails
     - 53 s
   * - room limit 17 pending (``--change``, ``--only part_room part_claim
       --depth 6``)
     - the room part fails from reset at step 5, the claim part is
       proved
     - 28 s

With mutant 103, step 23 fails because a free register state can hold rows of
one bank in entries 15 and 23, and the mutant then picks both, so the picked
banks no longer count the picks. Like the lemma "the oldest row is picked",
the step is stated for every register state, where entry 23 can be filled.
With the count off by one the window takes a group after the reset and the
count part fails in the cycle after. The script ends with exit 2 when a tool
is missing. With ``yosys-smtbmc``, ``sby``, ``yices-smt2`` and ``yosys-abc``
left off the path (``--only count0``) it reported ``FAIL yosys-smtbmc, sby,
yices-smt2, yosys-abc not found``. It also ends with exit 2 on a time-out.
The order part with ``--timeout 30`` (``--only part_order``) was reported
``undecided in 30 s, no answer after 30 s``. A query that ends without a
verdict is undecided too, which was read in the script and not run.

The equivalence checker was not used for mutant 103. Its settled mode starts
from any register state, and from a state with entry 23 filled the mutant does
differ, so it could only report a difference that no reset can reach.

Mutant 24 of run 032
~~~~~~~~~~~~~~~~~~~~

Run 032 drew 30 mutants of the 2.0 RTL (commit e18ceed), numbered in its own
sign-off mutant list, and caught 29. The one left alive is its mutant 24 in
``rtl/line_table.sv`` line 165, where ``used[next_head]`` is stuck at 0 in
``head_backlog[p] = used[next_head] && closed[next_head]`` for every
partition. The flag that says a partition's next line is closed as well is
then always 0, and the emitter's arbiter becomes a plain round robin.

The flag only decides which of several eligible partitions is picked first,
so the mutant changes the order of lines between cores and nothing else. The
specification leaves that order open (section Order), and the testbench
compares each core's lines with that core's own expected list, so it cannot
see the change.

Case ``backlog_first`` in ``tests/survivors/survivors_tb.sv`` turns the order
into a check. It pushes one descriptor of 252 keys of 32 bits in radix mode
(RADIX_LO 0, RADIX_BITS 5, no payload, TAG 0xB4), and the bench plans the
core of every row:

* Eight fillers (cores 0, 4, 8 and so on up to 28) close one full line each
  first.
* Every other core then gets one line, of 8 rows for odd cores and 5 for
  even ones.
* At the end of the column cores 3, 19 and 27 get 3 rows more and core 11
  gets 11, so those four hold two lines and core 11 three. Their last lines
  are closed by the chunk end.

``line_ready`` is held low from the reset. The first four filler lines take
the four output entries, and the rest of the column closes in staging. The
release waits for DONE to read valid, for all start credits (the bench
returns them one a cycle, core 31's last) and for 64 cycles more, so at the
release every partition with a line is eligible and four of them hold a
closed line behind the head. The four are 8 cores apart, with single-line
partitions between them, so a plain round robin picks a single line within
two picks after the hold wherever its pointer stands.

Lines leave the output stage in pick order, so the bench knows at every pick
how many lines each partition still holds: its planned lines less those
already transferred. The case checks these rules at the line port:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Transfers
     - Rule
   * - 1 to 4
     - filler lines, picked while the column was still arriving
   * - 5
     - four partitions hold two lines or more, as planned
   * - 5 and later, while a partition holds two or more
     - the line comes from a partition that holds two or more
   * - the rest
     - one rotation of the core numbers, up or down
   * - end
     - every planned line seen, and DONE reads 0x8000_00B4

Results of ``python3 tests/survivors/kill.py 24 --out build/survivors``, which
ends with exit 0 and ``survivors: PASS mutant 24 killed by backlog_first,
first difference at event 21``:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - RTL
     - Mutant 24
   * - cores after the hold (transfers 5 to 37)
     - 19, 27, 3, 11, 11, then 13 to 31 and 1 to 11 in turn
     - 13 to 31 and 1 to 11 in turn, then 19, 27, 3, 11, 11
   * - backlog picks
     - 5, each from a partition with two lines or more
     - 32, of which 27 took a single line
   * - turns after the backlog
     - 28, one rotation upward
     - 1
   * - summary
     - complete, 37 lines, 0 errors
     - incomplete, 37 lines, 28 errors

The case ends at core cycle 768, and two runs gave the same log. With
the RTL, core 11 is picked twice running, which shows that a partition stays
first while its next line is closed. ``kill.py 4`` still kills mutant 4 at
event 53, and ``kill.py 103`` still reports mutant 103 as surviving with 319
equal events (exit 1), as before.

The checks were seen to fail on bad inputs. Against the mutant the
preference check fails 27 times, at the first pick after the hold (core 13
with one line while four partitions hold two). Two edits of the bench, run
once and not kept, gave these results:

* With the release right after the DONE read and no wait for credits, the
  release came at cycle 476, before the start credits of core 27's key ring.
  The arbiter rightly passed core 27 over, and the preference check failed 9
  times.
* With the start credits of core 20's key ring held back until 40 cycles
  after the release, core 20 lost its turn and came last, and the rotation
  check failed with 26 rises and 2 falls.

Some things are left out. The order among the partitions that hold two
lines is not checked, since the specification gives none (the RTL continues
the round robin, 19, 27, 3, 11). Only the rotation is checked for the round
robin, not its direction or starting point. The preference is checked only
with the whole column in staging, every ring in credit and no partner slot
pending, and the drain of the power-virus load, which is the reason for the
preference, is not measured. A plan may give a partition a fourth line only
if the rows of that line come in the group that fills the third. Once the
fourth slot is open and the next slot is taken, S1 stalls on the
partition's rows, and with ``line_ready`` low nothing frees the slot. A plan
edited to give core 13 four lines, the last three rows in a group of their
own, waited for DONE until the 50,000-cycle time-out.

Room flags and the queue count
------------------------------

``tests/directed/directed_tb.sv`` holds four cases at the ports, with the
core clock at 869 ps and ``pclk`` at 10 ns. ``tests/directed/run.py`` runs
each one on the RTL, where it must pass with no simulator error, and on
copies of the RTL made with the patches of ``tests/directed``, where it must
fail with the reason below. ``unmended_room_flags.patch`` and
``unmended_queue_count.patch`` put back the earlier text. CI runs it.

=========================== ======================================================== ==========================================
Case                        Stimulus and check                                       With the earlier text
=========================== ======================================================== ==========================================
``ring_stall``              ring (5, 0) gets no credit, every other ring 8; one      10 of 34 beats taken, no line sent
                            radix descriptor of 272 rows at W = 32, three full
                            lines for core 5 and then one for each other core;
                            every beat must be taken and the 31 other lines must
                            leave within 1,500 cycles, then core 5's three once it
                            gets credit
``ring_stall_wait``         as ``ring_stall`` with 16 more rows for core 5 at the    10 of 36 beats taken, no line sent
                            end (288 rows), so the group of row 272 must wait in
                            S1; the 31 other lines must leave within 1,500 cycles
                            and DONE must read empty until ring (5, 0) gets
                            credit, then core 5's five lines leave in row order
``ring_stall_backpressure`` ``line_ready`` low, sorted keys, three lines for each    5 of 15 beats taken
                            core at W = 5; all 15 beats must be taken (96 lines in
                            128 slots), then every line leaves and is checked
``queued_reset``            two descriptors queued behind a full completion queue,   STATUS reads 0x71, 0x31 or 0x21
                            STATUS read back to back while ``rst_n`` falls alone,
                            with the read pointer at 1 and at 5 and on both pclk
                            phases; QUEUED must stay at most 2 and read 0 once
                            CORE_RESET reads 1, and the engine must work after
                            the release
=========================== ======================================================== ==========================================

``ring_stall_wait`` also runs on a copy made with ``unchecked_room.patch``,
in which S1 loads ``blocked`` with zero and never stalls a group on the room
flags. There the group of row 272 is taken at once and the last group writes
rows 280 to 287 over core 5's first line. The case must fail because DONE
returns the completion before ring (5, 0) gets credit, and the assertion in
S1 that compares ``blocked`` with the lookup of the shown group's own flags
must report an error. The runner requires both. The case does not count the
beats taken while the group waits, because the read buffer and the stages
ahead of P2 can hold the last group (the RTL takes all 36 before the credit).

Every line that leaves is checked word by word, with its core, column, word
count and tag. The cases run with seed 1 only, and the counts of the earlier
text's failures depend on the core period.

Four-state reset with unknown neighbours
----------------------------------------

``tools/reset_x.sh`` runs ``tests/reset_x/reset_x_tb.sv`` in the simulator,
in four states, on the RTL or on a netlist (with the kit's RVT cell models).
Each run has three phases, both resets from power-up, then ``rst_n`` alone
and then ``presetn`` alone (``--running-start`` starts from a random state with both
resets released and reorders the phases). Each reset is held for 40 ns, the
specification's four ``pclk`` periods, with both clocks running, then the
block idles for 200 ns.

The AXI fabric and the rings share ``rst_n`` with the engine, and the APB
requester is reset by ``presetn``. A neighbour's outputs are unknown from the
assertion of its reset until the first falling edge of its clock after the
release. That is before the engine's own synchronizer lets its domain out of
reset, so the engine takes at least one edge of valid inputs while still in
reset. ``--inputs`` sets what an unknown input carries:

================ =========================================================
Mode             Unknown inputs
================ =========================================================
``x`` (default)  X
``random``       a new random value at every falling edge of their clock (``--seed``)
``low``          0, as the bench drove every input before these notes
================ =========================================================

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Inputs
     - While the neighbour is in reset
     - Otherwise
   * - ``m_axi_arready``, ``line_ready``
     - unknown
     - high (random in the random mode)
   * - ``credit_valid``
     - unknown
     - low
   * - ``m_axi_rvalid``
     - low, as AXI requires in reset
     - low
   * - ``m_axi_rdata``, ``m_axi_rresp``, ``m_axi_rlast``, ``m_axi_rid``,
       ``credit_core``, ``credit_column``
     - unknown
     - unknown (their valid is low)
   * - ``apb_psel``
     - low, an APB requester in reset is idle
     - low (no access is made)
   * - ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``,
       ``apb_pstrb``
     - unknown
     - unknown (``apb_psel`` is low)
   * - ``scan_in``
     - unknown
     - unknown (``scan_en`` is low)
   * - ``scan_en``, ``test_mode``
     - low, tester pins in functional mode
     - low

The outputs are checked at every falling edge of their clock, from the second
rising edge after the assertion of the domain's reset to the end of the run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outputs
     - In reset
     - Out of reset
   * - ``m_axi_arvalid``, ``m_axi_rready``, ``line_valid``, ``credit_ready``
     - low
     - known, and 0, 1, 0, 1 after 200 ns idle
   * - ``apb_pready``
     - low
     - known, and high after 200 ns idle
   * - ``apb_pslverr``, ``apb_irq``
     - known
     - known, and low after 200 ns idle
   * - ``m_axi_arsize``, ``m_axi_arburst``, ``m_axi_arid``,
       ``m_axi_arcache``, ``m_axi_arprot``
     - known
     - known
   * - ``m_axi_araddr``, ``m_axi_arlen``
     - known while ``m_axi_arvalid`` is high
     - known while ``m_axi_arvalid`` is high
   * - ``line_words``, ``line_core``, ``line_column``, ``line_tag``
     - known while ``line_valid`` is high
     - known while ``line_valid`` is high

``line_data``, ``apb_prdata`` and ``scan_out`` are not checked. A pass shows
that no control output of the block goes unknown or takes a wrong value in or
after a reset, whatever the neighbours drive while they are in reset, within
the 200 ns after each release. It does not cover an access or a descriptor
after the reset, which the testbench's reset tests do.

Runs on the frozen RTL and on the final netlist of run 017
(``finish.v``), wall time on four threads:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 28 28

   * - Design
     - Inputs
     - Start
     - Seeds
     - Result, time per run
   * - RTL
     - x, random
     - unknown
     - 1, 2, 3
     - pass, 0.2 to 0.4 s
   * - finish.v
     - x, random
     - unknown
     - 1, 2, 3
     - pass, 1.6 to 3.6 s
   * - RTL
     - x, random
     - running
     - 4
     - pass, 0.3 s
   * - finish.v
     - x, random
     - running
     - 4
     - pass, 16 to 19 s

Two bad inputs were run in all three modes (seed 1), and each failed every
time:

* a copy of the RTL with the reset of ``m_axi_arvalid`` removed
  (``rtl/axi_read.sv``): ``m_axi_arvalid is unknown (x) at 1886 ps`` in all
  three phases;
* a copy of ``finish.v`` with the D pin of ``u_emitter.u_credits.credit_ready``
  tied high: ``credit_ready is 1, expected 0 at 1886 ps`` in the two phases
  that assert ``rst_n``.

Neither bad input tells the new modes from the old all-low drive, and no bad
input was found that only the X or random inputs reveal. A probe beyond the
protocols, with ``m_axi_rvalid`` and ``apb_psel`` also unknown during their
resets, passed on the RTL and on ``finish.v`` for seeds 1 to 3 in both modes.
It is not part of the check, because it drives what AXI and APB forbid.

PUSH legality adder
-------------------

A PUSH is legal in radix mode only with RADIX_LO + RADIX_BITS at most 32. The
sum starts with the carry out of bit 0, ``radix_lo[0] & radix_bits[0]``, which
synthesis builds as one AND gate. In the synthesized netlist of run 017 that
gate was ``u_apb._0821_``. A bad-input test of the equivalence job changed it
to an OR and the job still found the designs equivalent.

``tests/proofs/gate_change.py`` settles such a case by a SAT proof in Yosys.
It finds the gate by what it computes, because instance names change with
every synthesis run. ``--find`` takes a function of register bits and input
ports, where a register is named by its instance name up to the ``$`` suffix.
The script follows the outputs of those registers forward through every cell
whose inputs depend on them alone, and evaluates each such cell for every
value of the named bits (the polarity of a flop's output comes from its
Liberty model). The gate is the one cell whose output is the function while
none of its inputs is, so a buffer or copy of its output does not count. When
no cell or more than one cell qualifies, the script lists them and exits 2.
``--cell`` still takes an instance name instead.

From the gate it takes the cone forward to the first register, memory or port
on every path, and that cone's whole fan-in back to register and memory
outputs and input ports, which are left free. The cone as built and the cone
with the cell of the new type are compared over every value of those inputs.
It exits 0 when the change is redundant, 1 with the distinguishing values when
it is not, and 2 when it cannot decide.

Runs with ``--find 'u_apb.radix_lo[0] & u_apb.radix_bits[0]'`` and the AND2
changed to ``OR2x2_ASAP7_75t_L``, on one thread:

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Netlist
     - Gate found
     - Result
   * - release 1.0, final netlist of run 021 (the view ``biskra_cpe.v``,
       SHA-256 27726c09...)
     - ``u_apb._0821_``, AND2x2
     - redundant in 18 s, cone of 1,848 cells, 975 free inputs and 769
       endpoints
   * - release 1.0, synthesized netlist in the same build folder
     - ``u_apb._0821_``, AND2x2
     - redundant in 18 s, cone of 1,793 cells
   * - RTL of ECO1 (the patched sources of commit e078249), synthesized
       with the flow's synthesis script into a folder of its own (72,973
       cells)
     - ``u_apb._0924_``, AND2x2
     - redundant in 17 s, cone of 1,792 cells, 975 free inputs and 769
       endpoints

In the ECO1 netlist the name ``u_apb._0821_`` belongs to an inverter, and
the same run with ``--cell u_apb._0821_`` stops with ``OR2x2_ASAP7_75t_L and
INVx1_ASAP7_75t_L have different pins``. ECO1 is made as a metal-only change
of the 1.0 layout, which keeps the register bank's cells of 1.0, but the
query does not rely on that. No final netlist of ECO1 existed for these runs.

Bad inputs, all on the final netlist of run 021 or a copy of it, and each
failed:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Input
     - Exit
     - Output
   * - the gate changed to NAND2 (``--type NAND2x1_ASAP7_75t_L``)
     - 1
     - not redundant, 44 endpoints differ, among them the D pins of
       ``u_apb.apb_pslverr`` and ``u_apb.claimed``, with ``radix_lo[0]``
       and ``radix_bits[0]`` both 0
   * - a copy in which the gate's output also drives the D pin of an added
       flop, so the carry is seen directly
     - 1
     - not redundant, the added flop's D pin differs, with ``radix_lo[0]``
       1 and ``radix_bits[0]`` 0
   * - a copy with the gate already an OR2
     - 2
     - ``query ... finds 0 gates; it must find one``
   * - a copy with a second AND2 of the same two nets
     - 2
     - ``query ... finds 2 gates: u_apb._0821_ (AND2x2_ASAP7_75t_L),
       carry_copy (AND2x2_ASAP7_75t_L); it must find one``

So the equivalence checker did not miss a real difference, because the OR
gate is redundant. The proof alone settles that, and the low end of the
netlist shows why. The OR gives a wrong carry only when exactly one of the two
low bits is set, that is when the true sum s is odd, and the adder's upper
bits then stand for s + 1. The netlist's test that the two low bits of the sum
are zero is ``!sum[1] & ((lo[0] == bits[0]) | carry)``, which with the OR gate
no longer depends on bit 0, so the compare sees the even number s + 1. For odd
s the answers agree, since s <= 31 exactly when s + 1 <= 32. For even s the
AND and the OR give the same carry. That reading of the structure was made on
the netlist of run 017, and the other netlists were only proved.

The same query on the final netlist of the ECO1 layout (the layout of runs
024 and 025, built in the working folder) finds ``u_apb._0821_`` again,
since the metal change keeps every cell of 1.0, and proves it redundant in
17 s.

ECO1
----

Release 1.1 was built and verified at commit e078249, on patched copies of
the RTL and the testbench. The change is now part of rtl/ and tb/, and its
cases and mutants are in tests/credit_clear/ (README.rst there). The bench
patch added the directed cases of every outcome that the interface document
lists for a write to IRQ_STATUS to the errors, apb_reset and apb runs, so
design.json kept its twelve runs and every other run passed unchanged. The
uniform, latency and virus figures were those of 1.0 (6.006 rows a cycle,
8 cycles, a window of 2,051 cycles). The new cases fail on the 1.0 RTL.

The mutants of the new logic are 29 hand-written patches of the new and
changed lines (decode terms, strobe, toggle, synchronizer stages, edge
register, pulse, the APB-reset block, overflow priority and the widened gate
enable). At commit e078249 the mutant runner applied each to a fresh copy of
the patched sources and ran the patched bench in the four-state simulator.
All 29 were caught, each first by the errors run. The runner was seen to fail
on a mutant that changes nothing and on a patch that applies to nothing. The
same 29 mutants are now patches of rtl/ in tests/credit_clear/mutants/, whose
run.sh applies them to the checkout's sources. Mutant 13 (the toggle without
its reset) is caught only in four states, where the toggle stays unknown. In
two states, as the sign-off's Verilator bench runs, no legal input tells it
apart, so if the sign-off's own draw picks that reset it would survive there.
Two more changes were not written as mutants, because they are equivalent by
analysis: the toggle's reset value, and synchronizing on ``clk`` instead of
the credit port clock.

Every new line ran, and both new branches were taken both ways (the toggle's
24 and 6,814 times, the sticky bit's clear 20 and 22,564 times), by the ECO1
coverage script of commit e078249. The sign-off's coverage check on the ECO1
configuration gave 100% lines and 98.56% branches, the uncovered branches all
in 1.0 code. From 2.0 the lines are part of rtl/, and the sign-off's
coverage check of the block counts them.

The four-state reset simulation with unknown and with random neighbour
inputs passed on the ECO1 netlist as own checks of the ECO1 sign-off (runs
026 and 027, E1: the edge register has no reset, and the pulse stays blocked
until the toggle's reset has passed the synchronizer).

Other checks besides sign-off
-----------------------------

The Makefile's ``signoff`` target and CI run these checks of the project's
own next to the sign-off command. Results are those that the README's targets
table (Biskra-CPE README, Targets and results) records for run 017, and none
of them was rerun for these notes.

================================= ============================================= ==============================
Check                             Covers                                        Run 017
================================= ============================================= ==============================
``tools/scan_flush.sh``           shift through every chain of the netlist      passes
``scripts/check_floorplan.py``    outline, pins, scan chains, routing layers    met
``scripts/check_vt.py``           SLVT share of the cells                       3.94% against 28%
``scripts/check_clocks.py``       clock skew and insertion                      skew 25.4 ps, insertion 310.8
                                                                                ps against 300 ps (open)
``scripts/ir_map.py``             static IR drop per 5 um region                no region over
equivalence of the placed netlist RTL to the placed netlist, in CI              proved
================================= ============================================= ==============================

Rerunning the checks
--------------------

::

  tools/reset_x.sh --inputs x --seed 1 --out build/reset_x
  tools/reset_x.sh --inputs random --seed 2 --netlist build/layout/finish.v --out build/reset_x
  python3 tests/proofs/gate_change.py --netlist build/layout/finish.v \
    --find 'u_apb.radix_lo[0] & u_apb.radix_bits[0]' \
    --type OR2x2_ASAP7_75t_L --out build/proofs/push_adder
  python3 tests/survivors/kill.py 4 --out build/survivors
  python3 tests/survivors/kill.py 103 --out build/survivors
  python3 tests/survivors/kill.py 24 --out build/survivors
  python3 tests/directed/run.py --out build/directed
  python3 tests/proofs/window_proof.py --open-gates --out build/proofs/window
  python3 tests/proofs/window_invariant.py --timeout 900 --jobs 3 \
    --out build/proofs/window_invariant

On the RTL of run 017 the case for mutant 103 ends with exit 1, because it
does not kill that mutant, and the window proof with exit 2, because its
second stage is undecided. The invariant script ends with exit 0 on the
frozen RTL, since the third attempt proves every query. On the 2.0 RTL
the case for mutant 24 ends with exit 0, because it kills that mutant.
