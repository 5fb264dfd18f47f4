Biskra-CPE reference model
==========================

The reference model is two Python 3 scripts in ``model/`` that use the
standard library only. ``biskra_model.py`` gives what the engine must produce
for a descriptor: the lines each core receives, the AXI bursts and the
completion. ``scatter_rate.py`` steps the scatter, staging and emitter cycle by
cycle to estimate the uniform-key rate that the specification (section
Throughput) requires to be at least 5.0 rows a cycle.

Functional model
----------------

``partition(desc, memory, error_beats)`` takes a ``Descriptor`` and a memory
image, which is either a byte string indexed by address or a dict from address
to byte (missing bytes read as zero). It returns the lines per core, the
completion and the bursts read. The rules are those of the specification,
section Operation: bit-packed columns, chunks of 2,048 rows, column chunks in
the order key chunk 0, payloads of chunk 0, key chunk 1, and lines of eight
rows with a short last line for each chunk, column and core.

===================== ==========================================================
Name                  Contents
===================== ==========================================================
``Descriptor``        key address, row count, width, payload addresses (0 to 3), hash or radix field, tag
``Result.lines``      dict from core (0 to 31) to its lines in emission order
``Line``              column (0 key, 1 to 3 payload), words (1 to 8), data as 32-bit rows, tag
``Result.completion`` (tag, error)
``Result.reads``      bursts of the descriptor in issue order, as (address, beats)
``split_bursts``      INCR bursts of up to 16 beats that stay within a 4 KB page, in address order
``line_bits``         the 256-bit ``line_data`` value of a line, zero above ``line_words``
===================== ==========================================================

``error_beats`` is a set of beat addresses that return a response other than
OKAY. Those beats are still partitioned, so they only set the completion's
error flag. ``Descriptor.from_registers`` builds a descriptor from the window
registers with FORMAT given as one word.

The bursts of a column chunk are cut greedily from its start address: each
burst takes 16 beats, or fewer when the chunk or the 4 KB page ends first. The
specification allows other cuts with the same properties, so a testbench that
compares bursts one for one relies on this choice.

The script also runs on its own, on random columns::

    python3 model/biskra_model.py --rows 5000 --width 13 --payloads 2 --dump build/model/lines.txt

The dump has one line per staging line: core, column, words, tag and the
256-bit data in hexadecimal.

Rate model
----------

Organisation
~~~~~~~~~~~~

``scatter_rate.py`` builds the groups of eight rows that reach S1 from the
functional model's codes and IDs, with one idle cycle before the first payload
group of each chunk for the partition vector macro. The read port, the credits
and ``line_ready`` never stall the engine, so upstream always has the next
group ready when S1 takes one.

Every condition that the specification calls a registered flag is taken from
the state at the start of the cycle. The flag register is loaded from the
next-state value, so it is exact for that state, but it does not see the bank
writes, slot frees or admissions of the same cycle. S1 thus admits a group only
while the window holds 16 rows or fewer, and it needs a free next slot for
every partition that the group has a row for.

A partition's line slot is allocated when its first row arrives, which is the
next slot in ring order. Word positions restart at zero in every new line,
including after the chunk-end flush. The emitter's head line is the oldest
allocated slot, and a picked line keeps its slot until the bank read two edges
later, so a partition is picked at most every other cycle.

The edges follow the pipeline table of the specification. The first beat is
sampled at edge 1, the first group is in S1 during cycle 5, its rows are picked
by S2 in cycle 6 and written at edge 8. A line whose last row is written at edge
w is picked at w + 1, read at w + 2 and transferred at w + 4.

Two checks run with every estimate. The emitted lines of each core must equal
the functional model's lines, and no staging read may meet a write to the same
bank address at one edge (the model stops with an error when the partner rule
is on and this happens, and counts the clashes when it is off).

Results
~~~~~~~

The figures below come from this command, which takes about 25 s::

    python3 model/scatter_rate.py

It runs 16,384 rows of 32-bit keys hashed with CRC-32C and one payload column
(32,768 rows sent in lines) for seeds 1 to 3. The rate is rows sent divided by
the edges from the first beat to the last line transfer. "First 256" and
"rest" are S1's admission rates over the first 256 rows of each column chunk
and over the remaining rows. Stall, block and clash counts are summed over the
three seeds.

=================================== ======== ===== ===== ========= ===== ======== ======== ======= =====
Case                                Mean     Min   Max   First 256 Rest  S1 room  S1 slot  Partner Clash
=================================== ======== ===== ===== ========= ===== ======== ======== ======= =====
24-row window (specified)           6.102    6.079 6.115 4.670     6.435 3683     0        83      0
no partner rule                     6.102    6.079 6.115 4.670     6.435 3683     0        0       2
16-row window                       4.310    4.295 4.324 3.548     4.471 10386    0        20      0
no window (one group)               2.190    2.187 2.192 1.913     2.242 32468    0        1       0
slot flag over all partitions       6.102    6.079 6.115 4.670     6.435 3683     0        83      0
head skips picked lines             6.102    6.079 6.115 4.670     6.435 3683     0        84      0
room counts this cycle's writes     6.869    6.847 6.915 5.154     7.288 1870     3        197     0
=================================== ======== ===== ===== ========= ===== ======== ======== ======= =====

A longer run of 65,536 rows with seed 1 (``python3 model/scatter_rate.py
--rows 65536 --seeds 1 --only 0 --no-check``) gave 6.185 rows a cycle.

The specified organisation reaches 6.10 rows a cycle, above the required 5.0.
The window is what
carries it: 16 rows give 4.31 and a single group 2.19, both below the
requirement. Neither the partner rule nor the slot flags cost rate at this
load. The emitter sends about 4,300 lines in 5,400 cycles, so it is busy about
80% of the time, and S1 never stalled for a slot in the specified case. The
partner rule is still needed, since without it
seed 3 shows two reads that meet a write to the same bank address.

The first 256 rows of each column chunk run at about 4.7 rows a cycle against
6.4 for the rest. The chunk-end flush leaves every partition at word position
0, so the first rows of all 32 partitions land in bank 0, then bank 1, and the
window fills with rows for one bank until the partitions' fill counts drift
apart. The room flag costs more. Counting the writes of the same cycle would
give 6.87, but that is a combinational path from S2's picks into S1's stall,
which the specification rules out.

The last three rows are for the record only. They show that a single slot flag
over all 32 partitions and a head that skips picked lines make no difference
here, where every ring has credit. When one ring holds its lines back, a
single flag stalls every group, and the directed case ``ring_stall`` fails on
a copy of the RTL with such a flag (Biskra-CPE verification notes, section
Room flags and the queue count).

Tests
-----

``tests/test_model.py`` holds known values: CRC-32C of 0 and 1 and of the
usual check string, a radix field, a W = 3 column whose code 85 straddles two
beats, a zero-row descriptor, the chunk order, the error flag, bursts across a
4 KB page, the single-line latency of the rate model, the partner rule and the
5.0 requirement. It runs under pytest in about 3 s::

    python3 -m pytest -q tests/test_model.py

Without pytest, ``python3 tests/test_model.py`` runs the same functions and
prints the counts of passed and failed tests.
