Biskra-CPE specification
========================

Biskra-CPE is the column partitioning engine of one 32-core cluster of the
in-memory analytics processor. A core posts a descriptor over APB. The engine
reads the descriptor's bit-packed key column over AXI, derives a 5-bit core ID
for every row, and sends each row to that core in 256-bit lines on a
valid/ready stream. Up to three payload columns follow the key column chunk by
chunk and are steered by the same IDs, so each core receives its key rows and
its payload rows in the same order. The chip carries four engines, one per
cluster.

The block is ``biskra_cpe``, implemented flat in ASAP7 at 1.06 GHz with ten
SRAM macros. Ports and registers are tabled in the interface document
(doc/interface.rst). This document gives the function, the pipeline, the
clocking, the memories and the floorplan, with the budgets derived from the
targets. The sections up to ECO1 describe release 1.0 and revision 1.1, a
metal-only change of 1.0 that the section ECO1 gives. Release 2.0, the
1.15 GHz grade, keeps their function and pins, and the section Release 2.0
gives what it changes. Release 2.1 is a new layout of 2.0 at lower power,
given in the section Release 2.1. Release 3.0 is a second layout of 2.1 in
a square die, given in the section Release 3.0: the square derivative, and
release 4.0 a third in a smaller 2:1 die, given in the section Release 4.0:
the compact derivative.

Operation
---------

Descriptors
~~~~~~~~~~~

A descriptor names a key column, up to three payload columns, a code width W
of 1 to 32 bits that every column of the descriptor shares, a row count R, an
ID function (radix field or CRC-32C hash) and an 8-bit tag. Descriptors are
processed one at a time in push order.

Column layout
~~~~~~~~~~~~~

A column is a bit-packed array of R codes of W bits. Code i occupies bits
``i*W`` to ``i*W + W - 1`` of the column, counting bit b as bit ``b mod 8`` of
byte ``b / 8`` from the column's base address. A 256-bit AXI beat carries 32
consecutive bytes with byte 0 in ``m_axi_rdata[7:0]``, so code i sits at bits
``i*W mod 256`` and up of beat ``i*W / 256``, and a code may straddle two beats.
Column base addresses are 32-byte aligned.

Chunks
~~~~~~

Rows are processed in chunks of 2,048. Chunk k holds rows ``2048k`` to
``min(2048k + 2047, R - 1)``. Its part of a column starts ``256*W*k`` bytes
after the column's base and is ``ceil(rows*W / 256)`` beats long, so a full
column chunk is exactly 8W beats. The engine processes the column chunks in the
order key chunk 0, payload 1 chunk 0, payload 2 chunk 0, payload 3 chunk 0, key
chunk 1, and so on, for the payload columns that the descriptor has.

Each column chunk is fetched with INCR bursts of up to 16 beats that never cross
a 4 KB boundary. The bursts of one column chunk are issued in address order.
A descriptor with R = 0 reads nothing, sends no line and completes at once with
no error.

Core IDs
~~~~~~~~

For each key row the ID is a 5-bit value derived from the key code k, taken as
a 32-bit value with zeros above bit W - 1:

* radix: ``(k >> RADIX_LO) & ((1 << RADIX_BITS) - 1)``, so with fewer than
  five bits only the low cores receive rows;
* hash: the low five bits of CRC-32C (Castagnoli, reflected polynomial
  0x82F63B78, initial value 0xFFFFFFFF, final inversion) of the four bytes of k
  in little-endian order. For example, k = 0 gives CRC 0x48674BC7 and ID 7, and
  k = 1 gives 0x9522E17F and ID 31.

Payload row i of chunk k goes to the same core as key row i of chunk k.

Lines
~~~~~

For each column chunk, the rows of each core are packed in row order into
lines of eight rows. Every line except the last of its (chunk, column, core)
holds eight rows; the last holds the remainder, 1 to 8 rows. A core that
receives no row of a chunk receives no line of it. A line carries its core, its
column (0 key, 1 to 3 payload), its row count and the descriptor's tag. Each
row is the code zero-extended to 32 bits.

Order
~~~~~

Lines for one core leave in the order of their chunks and columns, as above,
and within a column chunk in row order. Lines for different cores may
interleave in any order. A core therefore receives, for each chunk, its key
lines, then its lines of payload column 1, and so on. Its key row j and its
payload row j of the same chunk are the same row of the table.

Completion
~~~~~~~~~~

A descriptor completes when the last line of its last column chunk has been
allocated in staging. Its completion (tag and error flag) then enters the
completion queue. The error flag is set when any beat read for the descriptor
had a response other than OKAY. Such a beat is still consumed, and the rows it
carries are partitioned and sent as if it were good. Lines of a completed
descriptor may still be in staging or in flight when software reads DONE.

Credits
~~~~~~~

The engine keeps a 9-bit credit counter for each ring (32 cores times 4
columns), cleared to zero by the core reset. Each counted credit adds one, up to
256. A credit beyond 256 is dropped and sets CREDIT_ERROR, which software can
clear by a write from revision 1.1. A line is picked for emission only while
its ring's counter is above zero, and picking it takes one.

Pipeline
--------

The data path has ``LANES`` = 8 lanes, each carrying one row per cycle. The
parameter stands in the RTL for six to eight lanes, with eight fixed for this
block, because eight lanes are needed for the power-virus load (every staging
bank written every cycle) and because lanes count more than size targets here.

===== ======= ============ ======================================================
Stage Edge    Unit         Work
===== ======= ============ ======================================================
R0    t       axi_read     beat sampled at the pins into a two-entry buffer
R1    t + 1   unpacker     beat moved from the buffer into the unpacker's low-beat register
U1    t + 2   unpacker     two-beat window aligned to the running bit offset
U2    t + 3   unpacker     eight W-bit codes cut and zero-extended, lane valid mask
P1    t + 4   partition    CRC-32C or radix field (key chunk); PV read sampled (payload chunk)
P2    t + 5   partition    IDs registered; PV write sampled once per eight key rows
S1    t + 6   scatter      rank among lanes with the same ID, position from the fill count, line allocation
S2    t + 7   scatter      window picks the oldest pending row for each bank
S3    t + 8   crossbar     rows steered to the banks, write sampled by the banks
===== ======= ============ ======================================================

A beat that the unpacker is already waiting for, because the codes of a group
straddle into it, skips R1. Each new column chunk leaves two empty groups in
the pipeline.

Latency
~~~~~~~

With the engine idle and nothing stalled, the first row cut from a beat that
is sampled at the pins at edge t is written to its staging bank at edge t + 8.
The limit is nine. A row that straddles two beats counts from the later beat.

The emitter adds a fixed delay. When the last row of a line is written at edge
w, with the emitter otherwise idle and credit available for its ring, the line
is picked at edge w + 1, read from the banks at edge w + 2, loaded into the
output stage at edge w + 3, and ``line_valid`` is first sampled high at edge
w + 4. A bench therefore measures the key latency as the number of edges from
the beat's transfer to the first edge with ``line_valid`` high, minus 4, on a
full line whose eighth row is the first row of a beat.

Throughput
~~~~~~~~~~

Partitioning takes eight rows a cycle. Rows reach staging through eight
single-write banks, and only the oldest pending row of each bank is written in
a cycle, so bank conflicts cost rate. A 24-row scheduling window keeps the
uniform-key rate through the scatter above the required five rows a cycle. The
reference model (model/) estimates the rate of this organisation, and the
uniform bench run measures it.

The measured rate is the number of rows sent in lines (all columns) divided by
the number of cycles from the first beat transfer to the last line transfer.
The uniform run uses hash mode with random keys, W = 32, one payload column and
at least 16,384 rows, with the read port and the rings never stalling the
engine, so that the figure is the scatter's own rate.

Emission is one line a cycle at most, which caps the rate at eight rows a cycle
less the short lines that close each column chunk (up to 32 per column chunk).

Staging
~~~~~~~

Staging holds four lines for each of the 32 partitions (one partition per
core), 128 lines of eight 32-bit words, in eight two-port banks of 64 words of
64 bits. Word w of a line lives in bank w. Line slot s (0 to 3) of partition p
uses bank address ``{p, s[0]}`` and half ``s[1]`` of the 64-bit word, chosen by
the bank's bit write mask. A line is read in one cycle from all eight banks at
one address, and the emitter takes the half that its slot names.

Slots s and s + 2 share an address. A read and a write of one bank address
must never be sampled at one edge (the macro's result is then undefined), so
the emitter does not pick a line while its partner slot has a row assigned and
not yet written. A registered flag per line gives that condition.

Scatter
~~~~~~~

S1 gives every row of a group its place before any row is written. For each
lane it counts the lower lanes with the same ID (the rank), and for each
partition it adds the group's rows to a fill count of the open line, which is
the one-cycle loop ``fill[p] <= fill[p] + count[p]``. A row's word position is
``(fill[p] + rank) mod 8`` and its line is the open line, or the next slot in
ring order when the open line fills within the group. A group can fill at most
two lines of one partition, because it has at most eight rows. S1 stalls the
group when the window lacks room for it or when a partition that the group
needs has no free next slot. Both conditions come from registered flags. Each
partition has its own room flag, and S1 registers, for the group that P2 will
show next, whether any of its rows needs a partition whose flag is low, so a
partition whose lines wait for credit stalls only the groups that have rows
for it.

At the end of each column chunk every partition's open line is closed with
its row count, so a line never mixes chunks or columns. A partition whose open
line is empty closes nothing. The last group of a descriptor closes the open
lines too.

S2 holds up to 24 pending rows (three groups). Each cycle it writes, for each
bank, the oldest pending row that targets that bank. A row's bank is its word
position. S3 steers the chosen rows to the banks with the address and the
write mask of their slot.

A line is ready for emission when it is closed (full, or closed at the chunk
end) and every row assigned to it has been written.

Emitter
~~~~~~~

An arbiter over the 32 partitions picks, each cycle, a partition whose head
line (the oldest allocated line of that partition) is ready, whose ring (core,
column) has credit and whose partner slot has no row pending, when the output
stage has room. Among those, a partition whose next line is closed as well is
picked first, and otherwise the partitions take turns in round-robin order.
The preference keeps a backlog of closed lines from building up behind one
partition, which the power-virus load (exactly one line filled per cycle)
could otherwise never drain. The pick takes a credit and frees the slot once the
line has been read. The banks are read at the next edge and the line enters a
four-entry output stage one cycle later. A line thus holds an output entry for
three cycles from its pick to its transfer, and the arbiter counts picks in
flight against the stage's room, which sustains one line a cycle.

``line_ready`` drives the load enable of the output register at the pins, and
``m_axi_arready`` that of the AR output register, because a sender that learns
of a transfer a cycle late repeats the transfer or halves the rate. These are
the only two inputs with logic between the pin and its register.

Clocks and resets
-----------------

=========== ======= ========= ========= ===========================================
Clock       Port    func      shift     Domain
=========== ======= ========= ========= ===========================================
core_clk    clk     943 ps    10 ns     the data path and the ten macros
apb_clk     pclk    10 ns     10 ns     APB registers, window, APB sides of the queues
=========== ======= ========= ========= ===========================================

The clocks are asynchronous to each other. Setup uncertainty is 28 ps and hold
uncertainty 8 ps in both modes. The modes are ``func`` and ``shift`` (scan shift,
with ``scan_en`` = 1 and ``test_mode`` = 1 by case analysis). Capture uses the
functional clocks.

Each domain has its own active-low reset. It is asserted asynchronously and
released through a two-flop synchronizer whose flops have an asynchronous clear.
In 1.0 these synchronizer flops are the only flops outside the scan chains,
because ASAP7's scan flops have no asynchronous reset, and revision 1.1 adds
the four flops of ECO1. Every other register uses a synchronous reset from a
synchronizer output, and ``test_mode`` bypasses the synchronizers. Each reset is also synchronized into the other domain. Each
crossing queue is held in reset on both sides while either reset is asserted.
A reset must last at least four ``pclk`` periods (40 ns) with both clocks
running, so that both sides of each queue have been reset before either side
leaves reset. The interface document gives what each reset alone does to
descriptors, completions, the claim and the credits.

Crossings
~~~~~~~~~

========================= ================ ================ =========================
Signal                    From             To               Scheme
========================= ================ ================ =========================
descriptor queue          apb_clk          core_clk         4-entry queue, Gray pointers through two flops
completion queue          core_clk         apb_clk          4-entry queue, Gray pointers through two flops
``rst_n``                 pin              both             reset synchronizers
``presetn``               pin              both             reset synchronizers
GATE_OPEN                 apb_clk          core_clk         two-flop synchronizer, quasi-static
CREDIT_ERROR              core_clk         apb_clk          two-flop synchronizer, sticky level
CREDIT_ERROR clear (1.1)  apb_clk          core_clk         toggle, two-flop synchronizer and edge register
========================= ================ ================ =========================

Queue words are written in the source domain and read in the destination
domain only while the synchronized pointers mark them full, so they are stable
when read.

Clock gating
~~~~~~~~~~~~

Every register group is clocked through one clock gate wrapper around the
ASAP7 ICG cell: every pipeline stage, the fill counters, the line table, the
credit counters and the APB register bank. The macros' clocks are gated per
bank and per port. The wrapper's enable is the functional enable ORed with the
domain's reset, so that a synchronous reset reaches registers behind a closed
gate, and ORed with the synchronized GATE_OPEN bit. Its test enable is
``scan_en``.

Clock trees
~~~~~~~~~~~

Each clock is one balanced tree of BUFx12f cells from its port, with every
register within 30 ps of the others at each corner, and no register or macro
clock pin later than 300 ps at the slow corner. The skew limit keeps every
port register well inside sign-off's window around the mean arrival (5 % of
the period, 47 ps), from which the port budgets count. The insertion limit
comes from the 5 % derates that the constraints put on every clock path: a
pin's late arrival trails its early one by a tenth of its insertion where no
common path is credited, so 300 ps keeps that spread at 30 ps. The chip also
needs a short and stated insertion, because it balances the ``clk`` pins of
its four instances against each other and against its own registers with
the latency that the timing models give.

The macros' clock pins sit behind their clock gates, one per bank port and
one per PV macro. The tree builder balances those gates as leaves, so a macro
pin would come a gate delay and a wire (about 75 ps at the slow corner)
after the registers. The flow therefore uses a stronger gate for the macros
(ICGx8DC, ICGx2 elsewhere) and takes out any buffer that drives macro gates
alone, joining its gates to the net before it while the macro pins stay more
than half a buffer delay after the registers' mean. That keeps the macros
within about 45 ps of the registers' mean (17 to 44 ps later in run 020)
and under the 300 ps limit, and it changes no register's branch.

Scan
~~~~

Every flop except the reset synchronizers' and the four of ECO1 is a scan
flop on a chain. Chains never mix clock domains, none holds more than 250
flops, and their lengths are within 5% of each other. The RTL top carries 56 scan inputs and outputs, with
the outputs tied low until the chains are stitched in the layout.

Memories
--------

==================== ===================== ===== ============ ==============================================
Instance             Macro                 Count Size (um)    Use
==================== ===================== ===== ============ ==============================================
``u_pv0``, ``u_pv1`` ``fakeram_256x64``    2     16.72 x 42.0 partition vectors: 256 words of eight 8-bit IDs
``u_bank0`` to 7     ``fakeregfile_64x64`` 8     8.36 x 28.0  staging, one read and one write port, bit mask
==================== ===================== ===== ============ ==============================================

Each macro sits behind a wrapper (``pv_ram``, ``stage_bank``), and the table's
instance names are the wrappers', with the macro inside each as ``u_macro``
(``u_bank3.u_macro``, say). The staging banks stand at the top, and the PV
wrappers inside the partition unit (``u_partition.u_pv0.u_macro``). The project's
own simulation model of ``fakeregfile_64x64`` replaces the kit's, whose ports
are wrong. Both models return X for a read and a write of one address sampled
at one edge. Both macros have typical timing only, so their paths carry a 10%
derate and every figure that rests on them is an estimate.

The partition vectors hold the IDs of a key chunk for its payload chunks. The
key chunk k writes PV[k mod 2] and its payload chunks read PV[k mod 2]. IDs are
gathered in a 64-bit register and written once per eight rows, because the
macro has no write mask. The payload read is sampled at P1 and its data
registered at P2, so S1 always starts from registered IDs. The macro is
single-port, so one idle cycle separates the last key group of a chunk from its
first payload group.

Budgets
-------

Port timing
~~~~~~~~~~~

Every port is registered at the boundary, and every budget counts from the
mean clock arrival at the registers. What remains of the 943 ps period after
the outside delay and the 28 ps setup uncertainty is the inside budget.

=============================== ========= ============= ==============================
Ports                           Outside   Inside        Inside path
=============================== ========= ============= ==============================
``m_axi_r*`` inputs             380 ps    535 ps        pin to the skid buffer's first register
``m_axi_arready``               380 ps    535 ps        pin to the load enable of about 65 AR registers
AR outputs, ``m_axi_rready``    420 ps    495 ps        clock to output and the wire to the pin
``line_ready``                  400 ps    515 ps        pin to the load enable of about 280 output registers
``credit_*`` inputs             400 ps    515 ps        pin to the credit input register
line outputs, ``credit_ready``  470 ps    445 ps        clock to output and the wire to the pin
APB                             4.5 ns    5.47 ns       on the 10 ns ``pclk``
=============================== ========= ============= ==============================

``credit_ready`` is an output of the credit return interface, which the
targets give no output budget, so it takes the line stream's 470 ps. The two
ready inputs are the only paths with logic between a pin and its registers.
Their fanout is buffered as a tree placed next to the south edge, which the
inside budgets leave room for.

Latency
~~~~~~~

Eight edges from a beat at the pins to the first row's bank write, against a
limit of nine: one edge each for R1, U1, U2, P1, P2, S1, S2 and the bank write
at S3, after the beat is sampled at R0. One cycle is held in reserve for a
stage that timing closure may split.

Power and IR drop
~~~~~~~~~~~~~~~~~

The IR limit is 3% of the supply per rail at 1.25 times the power-virus
power. Static drop is linear in current, so the limit is 2.4% at virus power,
16.8 mV of the 0.7 V supply. Each macro counts 3 mW, 30 mW for the ten. The
grid, the bumps and the derivation of strap widths are in the floorplan
document (doc/floorplan.rst).

Power-virus run
~~~~~~~~~~~~~~~

Sign-off power is averaged over the steady state of the bench run
``test=virus``. The run bounds that window itself and prints its bounds as
``virus_window_start_ns`` and ``virus_window_end_ns``, in simulation time.

The run sets CTRL.GATE_OPEN and gives the key and payload rings of every core
32 lines of credit. It keeps ``line_ready`` high and shows the first beat of
each burst three edges after the request, with no gap between beats. It then
runs eight descriptors one after the other. Each has four chunks in hash mode,
with W = 32 and one payload column, so a beat carries exactly one group of
eight rows. Each chunk starts with seven groups that leave sixteen cores with
fill counts 0 to 7, two cores for each count. Every later group takes one core
of each count, so its eight rows land in eight different banks and one line
fills every cycle.

The bench sees only the ports. We place the activity of a descriptor at bank
cycles, the edges at which the banks sample a write or a read, using the
pipeline timing above:

* The rows of a beat transferred at edge t reach S3 at edge t + 8, and they
  count as busy lanes in that cycle.
* A row's bank is its word position in its line. The bench knows this from the
  core IDs of the chunk's rows, because a core's rows fill its lines in row
  order. Each bank writes its oldest pending row, so a row whose bank is taken
  at t + 8 is written at the next free edge of that bank.
* A line that transfers at edge x while ``line_ready`` is high was read from
  all eight banks at edge x - 2.

A bank cycle is settled when it and the 32 cycles before it all have eight
lanes busy, eight banks written and a line read, and the engine held none of
their beats at the read port (``m_axi_rvalid`` high with ``m_axi_rready`` low).
The window of a descriptor runs from its first settled cycle to its last. The
run reports its longest window, from the edge of the first cycle to the edge
after the last. For example, in the bench run that gave the figures below, the
first descriptor's window ran for 2,050 cycles, from 2,272.869 ns to
4,054.319 ns.

The window therefore leaves out the reset, the register programming, the
descriptor queue crossing and the fetch latency. It also leaves out the filling
of the pipeline and staging at the first chunk, the drain of the staged lines
after the last beat, the idle time between descriptors, and the other seven
descriptors.

The chunk boundaries inside a descriptor stay in the window. Each new column
chunk leaves two empty groups in the pipeline. The seven groups that set up the
fill counts also put up to fourteen rows on bank 0. With the order in which
the bench writes these groups, the engine holds the read port for six to eight
edges at the start of every column chunk (47 or 48 edges in each window), and
lanes and writes stay below 100%. Another legal order of the groups can hold
the port longer. Both ends of the window are settled, so no row delayed by
these conflicts is in flight at either end, and the write and lane counts are
totals of whole rows.

The run fails when any descriptor's window falls below a minimum of this table.

======================== ================================================= ======== =======
Figure                   Meaning                                           Measured Minimum
======================== ================================================= ======== =======
``virus_window_cycles``  cycles from the first to the last settled cycle   2,050    1,800
``virus_bank_write_pct`` bank writes, as a share of eight each cycle       97.66%   97.0%
``virus_bank_read_pct``  cycles in which a line is read from the banks     100.00%  99.5%
``virus_lane_busy_pct``  rows on the lanes, as a share of eight each cycle 97.66%   97.0%
======================== ================================================= ======== =======

The measured column is the longest window of the bench run ``test=virus`` in
the sign-off's bench check (Verilator). Over the eight descriptors of that run,
the windows were 2,049 or 2,050 cycles long, each with 2,002 groups, with
writes and lanes at 97.66% to 97.71% and reads at 100%. The run also fails when, inside
any window, one of these holds:

* ``line_ready`` was low at the transfer of a line read in the window.
* A ring of column 0 or 1 held fewer than four credits, as the bench counts them
  at the ports. Up to three picks can be in flight, so four credits leave one at
  every pick.
* CTRL.GATE_OPEN was not set before the window opened, or did not still read as
  set after the last descriptor.

Scan
~~~~

The chain count was fixed at the first synthesis, which gave 11,835
registers: 8 reset synchronizer flops outside the chains, 1,021 scan flops in
the APB domain and about 10,806 in the core domain. Chains never mix domains,
so the APB domain takes 5 chains of about 204 flops and the core domain 51
chains of about 212, 56 in all. The longest is 15% under the 250 limit, and
the two lengths are 4% apart, inside the 5% balance rule. A change of a few
percent in the register count keeps both rules.

Size
----

The plan's estimate was about 50,000 synthesized cells. The first synthesis
of the full design gave 71,496 cells, and the RTL at its freeze gives 72,945
with 11,835 registers, so the planned size is corrected to about 73,000
synthesized cells and about 85,000 placed standard cells (repair, hold and
clock buffers, without fillers and taps). ``LANES`` stays at eight whatever the
count, for the reason given under Pipeline. The sign-off ceiling of 100,000
cells holds. The table counts the synthesized netlist's cells by the unit in
their names.

============================ ======== =========
Unit                         Cells    Registers
============================ ======== =========
emitter                      28,263   5,483
scatter (S1 and the window)  20,430   1,821
unpacker                     8,796    1,065
partition                    3,733    647
descriptor queue             3,310    970
AXI read                     2,678    735
descriptor unit              2,542    483
crossbar                     1,831    320
APB registers                954      229
completion queue             279      70
banks, synchronizers, top    129      12
total                        72,945   11,835
============================ ======== =========

The emitter is larger than planned because each of the 128 lines keeps its
own state (row mask, word count, column and tag) and the arbiter looks at all
32 partitions each cycle. The window is a 24-entry age matrix.

The power-virus load on the placed and routed block is 74.8 mW over the
virus run's steady window (run 020), of which the ten macros draw 30.1 mW and
the clock network 9.8 mW, inside the 65 to 85 mW that the grid was sized for.
Averaged over the whole run, with its reset, programming, fetch latency and
drain, the same load read 69.4 mW (run 017), so the window raised the power
by 5.3 mW (7.7 %). The static drop rose with it from 1.18 % to 1.24 % on VDD
and from 1.57 % to 1.61 % on VSS, against the 2.4 % limit.

RTL freeze
----------

The RTL was frozen at commit 6d08662, with ``LANES`` = 8 and 72,945
synthesized cells. The die is 241.92 x 120.96 um (29,263 um2, 2:1), and the
core of 239.22 x 118.26 um starts at 50.1% utilization with the standard
cells at their scan size, the taps and the macros. After the freeze an RTL
change needs a reason from a report, a review or a failing test, named in its
commit.

Revisions
---------

======== ================================ ===================================== ======================
Revision Base                             Change                                Record
======== ================================ ===================================== ======================
1.0      commit 28340ac, tag ``v1.0``     first release                         run 021
1.1      the layout of 1.0, metal only    ECO1, CREDIT_ERROR write one to clear run 026
2.0      the RTL of 1.1, a new layout     1.15 GHz grade, core clock 869 ps     run 032
2.1      the RTL and pins of 2.0, a new   power recovery, virus power at most   run 037
         layout                           74.8 mW at 869 ps
3.0      the RTL and pin order of 2.1, a  square derivative ``biskra_cpe_sq``   run 040
         new layout
2.2      the RTL of 2.1 with two mends,   room flag for each partition, queue   run 049
         2.1's floorplan, a new layout    count zero in reset
3.1      the RTL of 2.2, 3.0's floorplan, the square derivative with the mends  run 052 (051 failed)
         a new layout
4.0      the RTL of 2.2 and pin order of  compact derivative                    run 057 (055 and 056 failed;
         2.1, a new layout                ``biskra_cpe_dense``, 60% start       045 and 046 on 2.1's RTL)
======== ================================ ===================================== ======================

ECO1
----

In 1.0 CREDIT_ERROR stays set until the core domain reset. Software that has
seen a credit overflow could clear the bit, and so use the error interrupt
again, only by resetting the core domain, which drops the queued and running
descriptors and zeroes the credits. In 1.1 a write to IRQ_STATUS with bit 1
set clears it, as the interface document gives under IRQ_STATUS and the
interrupt.

Release 1.1 was built at commit e078249, where the RTL change was a patch
that the build applied to copies of the sources, so that rtl/ stayed that of
1.0 and still built the layout that the ECO started from. The change is now
part of rtl/, its testbench cases and mutants are in tests/credit_clear/
(README.rst there), and releases 1.0 and 1.1 are rebuilt from their release
commits, 28340ac and e078249 (Biskra-CPE README, section Building).

The APB bank decodes the clear from the write access, ``apb_pwdata[1]`` and
``apb_pstrb[0]`` and flips ``u_apb.credit_clear_toggle`` on its access clock.
In the credit counters the toggle passes through a two-flop synchronizer
(``u_clear_sync``) and an edge register without reset (``clear_toggle_seen``),
all on the credit port's clock. A difference between the two is the clear
pulse, which is held off while ``apb_reset_in_core`` is asserted. The pulse
joins the enable of ``u_status_gate`` and clears ``credit_error`` at an edge
without overflow. The emitter and the top only carry the two new signals. The
port's clock gate (``u_emitter.u_credits.u_port_gate``) is opened by
``credit_ready`` and forced open by the core reset and GATE_OPEN, so it runs
in every functional cycle. It skips only the first edge after the core reset,
when the bit is still 0.

The change is made in metal on the layout of 1.0. The base layers, every cell
and its place, and M8 and M9 stay as they are, and the new logic takes spare
cells of 1.0 (floorplan document, section Spare cells). The decode and the
toggle use spare gates and one spare flop of the APB domain, the synchronizer
and the edge register three spare flops of the core domain, and the clear
and the widened enable more spare gates. The ECO uses 22 of the 1,400 spares (run 026):

================================== ========================== ==========================================
Function                           Spare cells                Kinds
================================== ========================== ==========================================
write decode and toggle            groups 009, 013, 014       SDFHx1, 4 NAND2, NOR2, INVx2
toggle value to the core domain    group 008                  2 INVx2, OAI22
synchronizer and edge register     groups 005, 006, 011       3 SDFHx1, 2 INVx2
clear pulse                        group 006                  AOI21, OAI21
``credit_error`` input             groups 006, 011            INVx2, NAND2, 2 NOR2, AOI21
``u_status_gate`` enable           group 011                  NAND2
================================== ========================== ==========================================

The report of the stage listed each cell with its place. 51 nets differ from
1.0's (the stage's net report in run 026): 22 new ones, 24 rerouted for
the patch, 3 that the router moved aside without a change of length, and the
2 that drove ``credit_error``'s input and the gate's enable in 1.0. Those two
1.0 gates lose their only load, so their outputs are left unconnected and
their wires removed. The wire added is 713.3 um.
doc/eco1/spare_cells.csv lists the 1,378 spares left.

A spare flop's clock pin is joined in 1.0 to the nearest leaf net of its
domain, which mostly lies behind an unrelated clock gate. The ECO moves the
clock pins of the four flops it uses onto leaves of the credit port gate
(core) and of the APB access gate ``u_apb.u_access_gate`` (APB), so that they
are clocked with the logic they serve and arrive inside the register window
of 1.0 (skew 30 ps and insertion 300 ps at SS, core registers at 218.2 to
241.0 ps and APB registers at 124.5 to 141.0 ps, run 026). The three core
flops arrive at 228.9, 230.7 and 231.8 ps and the APB flop at 136.7 ps at SS.
The new paths keep at least +139.2 ps of setup and +35.9 ps of hold slack
at either corner, and the sign-off slack of the whole ECO layout is given in
the README with run 026.

The pins, the abstract (LEF), the power grid, the base layers and the clock
trees stay those of 1.0, apart from the leaf connections of the four moved
flops.

The four flops stay off the scan chains. Their scan enable and scan input
stay tied low as in 1.0, so the chain map of 1.0 and its flush patterns hold,
and shift is unchanged because ``scan_en`` opens every clock gate. In capture
the four flops hold unknown values, so the clear pulse is unknown unless
``presetn`` is held low (``test_mode`` makes ``apb_reset_in_core`` follow
``presetn`` directly, which blocks the pulse). The pulse is part of the enable
of ``u_status_gate``, which also clocks ``credit_ready``, so both
``credit_ready`` and ``credit_error`` capture an unknown value with ``presetn``
high, and holding it low keeps the APB domain in reset for that capture. The
decode, the toggle and the synchronizer are observed by no chain, and the
pulse can only be checked for being stuck high, so scan covers almost none of
the ECO's own logic.

Release 2.0
-----------

Release 2.0 is the 1.15 GHz speed grade of the block, a new tape-out with the
function of release 1.1. It keeps the pins, their order, the outline
(241.92 x 120.96 um), the power grid and the bump landings of 1.0, and it
drops into the chip where 1.0 stood. Everything under them is laid out again
on a floorplan that follows the data flow. The only target that changes is
the core clock in the functional mode, 869 ps in place of 943 ps. The
uncertainties, corners and derates, the port budgets in picoseconds, the
bench goals per cycle and every other limit stay as above.

The budgets and sizes of this section were derived before the first 2.0
layout, from the records of 1.0 and 1.1 and from a synthesis of the 2.0 RTL
at 869 ps (commit e18ceed, flops counted by domain at the chain stitch). The
2.0 layout was then signed off in run 032, and the last subsection sets its
figures beside the derived ones.

Budgets at 869 ps
~~~~~~~~~~~~~~~~~

A path from a core register to a core register has 869 - 28 = 841 ps less
OCV. The port budgets still count from the mean clock arrival at the
registers, so every inside budget loses the 74 ps by which the period
shrinks.

=============================== ========= ============= ==================================================
Ports                           Outside   Inside        Inside path
=============================== ========= ============= ==================================================
``m_axi_r*`` inputs             380 ps    461 ps        pin to the skid buffer's first register
``m_axi_arready``               380 ps    about 386 ps  pin to the AR clock gate's enable, less its setup
AR outputs, ``m_axi_rready``    420 ps    421 ps        clock to output, buffering and the wire to the pin
``line_ready``                  400 ps    about 366 ps  pin to the output stage's gate enables, less their setup
``credit_*`` inputs             400 ps    441 ps        pin to the credit input register
line outputs, ``credit_ready``  470 ps    371 ps        clock to output, buffering and the wire to the pin
``scan_in``, func mode          400 ps    441 ps        pin to the first flop of the chain
``scan_out``, func mode         470 ps    371 ps        last flop of the chain to the pin
=============================== ========= ============= ==================================================

The two ready inputs drive clock-gate enables, ``line_ready`` those of the
line output stage with about 280 flops behind them, and ``m_axi_arready``
that of the AR registers. A gate's enable must arrive before the gate's own
clock, which comes earlier than the leaves' clock by the gate's depth in the
tree, about 75 ps at SS in 1.0 (section Clock trees). ``line_ready`` thus has
about 869 - 400 - 28 - 75 = 366 ps less the gate's setup, and
``m_axi_arready`` about 386 ps. The 1.0 table under Port timing leaves that
depth out, but the margins measured on 1.0 include it. At 943 ps
``line_ready`` had +96.8 ps at SS in the model check of runs 021 and 026,
which falls with the period to about +23 ps. Those gates must therefore
stay next to the south pins. Every other clock-gating enable loses its gate's
depth in the same way, and the gating paths are timed as a class of their
own.

In the functional mode the scan ports are held to the smallest core budgets,
400 ps in and 470 ps out. The worst of them in 1.1, ``scan_out[35]`` at
+64.9 ps (run 026), runs from an unpacker flop at x = 125 um to its pin at
x = 214 um and would miss by about 9 ps at 869 ps. Each chain therefore ends
on a flop placed beside its ``scan_out`` pin on the north edge.

The macros still have typical timing only, with the 10% derate. The PV read,
about 240 ps from clock to output, stays registered before S1 as in 1.0
(section Memories). A bank read into the line output stage has what is left
of the 841 ps after the bank's derated clock-to-output.

The crossing bound between the two clocks is one core period, 869 ps in
both modes. The functional period is set once in constraints/periods.sdc,
and constraints/crossings.sdc takes the bound from it rather than from a
number. The shift mode, whose core clock is slowed for the tester, keeps the
functional bound.

Size and scan
~~~~~~~~~~~~~

The die stays 241.92 x 120.96 um, so the floorplan stage of 2.0 keeps that
die instead of sizing it from the netlist (Biskra-CPE floorplan and power
grid, section Die). Start utilization must stay within 50% +- 1 point, which
lets the synthesized cell area move from about -2.9% to +2.3% of 1.0's. The
speed has to come from sizing, Vt and wire at placement rather than from a
larger netlist.

========================================= ============= =============
Item                                      1.0           2.0
========================================= ============= =============
standard cells, flops at scan size        10,787 um2    10,888 um2
macros                                    3,277 um2     3,277 um2
taps                                      112.5 um2     112.5 um2
start utilization, core 239.22 x 118.26   50.11%        50.47%
flops on ``apb_clk`` chains               1,021         1,022
flops on ``core_clk`` chains              10,806        10,809
========================================= ============= =============

The areas of 1.0 are those of the floorplan in run 014, and its flop counts
those of the chain map in run 020.

The 56 scan ports stay for the drop-in, so the chains stay at 5 in the APB
domain and 51 in the core domain. ECO1's four registers are ordinary RTL
registers in 2.0 and sit on the chains, one in the APB domain and three in
the core domain. The 1,022 APB flops give chains of 204 and 205, and with
every chain within 5% of the others the longest may hold 214 flops. The core
domain can therefore hold at most 51 x 214 = 10,914 scan flops. The 2.0
synthesis has 10,809 (chains of 211 and 212), which leaves 105. A change that
holds a line one cycle longer in the output stage would need a fifth output
entry of about 275 flops, which the ceiling does not allow. Every synthesis
of changed RTL counts the flops of each domain against it.

Power and IR drop
~~~~~~~~~~~~~~~~~

The power-virus load rises with the clock, apart from the macros' 30.1 mW,
which rest on a fixed 3 mW per macro. From the 74.8 mW of run 020 it comes
to about (74.8 - 30.1) x 943 / 869 + 30.1 = 78.6 mW before any leakage that
added SLVT cells bring. The IR analysis is run again against the same grid.
Static drop is linear in current, so VSS is expected at about 1.7% against
the 2.4% limit (1.61% in 1.0). With the emitter moved east, its cells and
all eight banks share the east half, and the IR map is checked at the first
placement that has a grid.

Floorplan
~~~~~~~~~

In 1.0 the placer put the emitter in the south-west over the AXI pins, away
from the banks. In 2.0 every unit is placed on the path of its data. The R
input registers, the skid buffer and the AR registers stand on their pins in
the south-west, with the unpacker north of them. The APB registers, the two
queues and the descriptor unit take the north-west under the APB pins. The
partition unit and the two PV macros stand north of the centre, with the
macros' pin edges facing the partition, and the scatter fills the centre.

The bank row stays as 1.0 built it, from x = 113 um in mirrored pairs that
face shared channels, under the bump row at y = 30 um. Its four channels are
fed from the north, where the crossbar and the emitter's line table, arbiter
and credit counters stand in the east half. The line output stage stays in
the south strip along the line pins, with the credit port logic at its east
end by the credit pins. The clock enters at the north edge at x = 108 um, so
the trunk of the core tree crosses the die toward the dense registers of the
south-east.

::

       APB pins, pclk, presetn    clk  scan_in            scan_out
  N  +-----------------------------v--------------------------------------+
     | APB registers, queues,  |  PV0 > partition < PV1 | crossbar,       |
     | descriptor unit         |                        | line table,     |
     |-------------------------+                        | arbiter,        |
     | unpacker                |        scatter         | credit counters |
     |                         |         vv       vv    |  vv       vv    |
     |                         |    +-------------------------------------|
     |                         |    | B0>  <B1 B2>  <B3 B4>  <B5 B6>  <B7 |
     | R input, skid buffer,   |    +-------------------------------------|
     | AR registers            |      line output stage       credit port |
  S  +--------------------------------------------------------------------+
       AR and R pins                    line pins             credit pins

In the sketch, ``>`` and ``<`` mark the pin edges of the macros and ``vv``
the feeds into the four bank channels. The floorplan stage sets each unit's
region from flow/regions.tcl, and the project's floorplan check holds every
unit to its region by the centroid and spread of its cells.

Results of 2.0
~~~~~~~~~~~~~~

The whole sign-off of 2.0 (run 032) passed with the RTL of 1.1 unchanged, so
no path class needed retiming. The floorplan, the flow's Vt choice and its
sizing at the slow corner closed the period. The emitter's pick, expected at
-41 ps on 1.0's floorplan, has +48.9 ps with the emitter north of the banks,
and the worst setup path, at +27.6 ps, is the CRC-32C of the partition unit's
first stage.

============================================ ================ ================
Figure                                       Derived          Run 032
============================================ ================ ================
setup slack at SS                            none             +27.6 ps
``line_ready`` to its worst register, SS     about +23 ps     +108.9 ps
``line_ready`` to a gate enable, SS          none             +136.4 ps
``m_axi_arready`` to a gate enable, SS       none             +141.0 ps
worst clock-gate enable, SS                  none             +34.8 ps
worst output budget margin (timing model)    about -9 ps      +150.2 ps
flops on ``core_clk`` / ``apb_clk`` chains   10,809 / 1,022   10,809 / 1,022
SLVT share                                   well under 28%   15.36%
virus power                                  about 78.6 mW    78.6 mW
VSS drop at virus power                      about 1.7%       1.63%
core_clk register skew, insertion at SS      30 ps, 300 ps    26.5, 274.4 ps
============================================ ================ ================

The derived ``line_ready`` margin was that of 1.0 less the 74 ps that the
period lost. In 2.0 the output stage is fenced into the south strip along
the line pins, where 1.0 had placed the emitter in the south-west, and the
margin came out 86 ps better than derived. The parts of the path were not
compared with those of 1.0. The worst output was ``scan_out[35]`` in 1.1,
whose chain now ends beside its pin, and the worst output of the 2.0 model is
``line_valid``.

Release 2.1
-----------

Release 2.1 is a new layout of release 2.0 that brings the power-virus power
back to that of 1.0 at 2.0's period of 869 ps. The chip's package and supply
were sized for four blocks at 1.0's 74.8 mW, and 2.0 draws 78.6 mW. The RTL,
the pins and their order, the outline, the power grid and the bump landings
are those of 2.0, the LEF abstract is equal to 1.0's, and every target of 2.0
stays.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The sign-off counts power at the typical corner from a zero-delay simulation
of the layout netlist over the virus run's steady window. The project's power
table (``make power-report``) sorts the cells of that instance table by class.
For 2.0 (run 033, runs/power_2_0.csv) it gives:

===================== ======== ========= =============================================
Class                 Cells    Power     Note
===================== ======== ========= =============================================
flops                 11,839   19.06 mW  mostly clock-pin internal power
logic                 60,197   12.86 mW
clock tree buffers    744      9.96 mW   740 BUFx12f on every level, 4 skew buffers
repair buffers        5,012    3.65 mW   placement and routing repair
hold buffers          5,042    1.65 mW   about 2,760 on scan links
clock gates           160      0.74 mW
port buffers          843      0.44 mW   50 of them on scan and test ports
spare cells           1,400    0.14 mW   100 spare flops among them
macros                10       30.11 mW  3 mW each by the specification, and their pins
===================== ======== ========= =============================================

Under the virus every clock gate is open, so gating saves nothing there, and
the flops' power falls only with their clock-pin slew. The power has to come
from the clock tree, the added buffers and the sizing.

Targets
~~~~~~~

The virus power must be at most 74.8 mW, the sign-off's figure on the same
steady window, which is 3.8 mW or 8% of the cells' power. The bench's virus
figures (lane busy, bank write and read shares, window length) must not fall
below 2.0's, so that the saving is not a lighter load. Both stand as goals in
the sign-off configuration.

=============================================== =================== ==========================================
Target                                          Limit               Reason
=============================================== =================== ==========================================
virus power                                     at most 74.8 mW     1.0's power, which the package assumes
virus lane busy, bank write, bank read, window  97.61%, 97.62%,     2.0's figures in run 033
                                                100%, 2,051 cycles
SLVT cells                                      at most 13,095      2.0's count
SLVT leakage at SS 100 C                        at most 1.028 mW    2.0's, from the power table
setup at SS, by the sign-off                    at least +10 ps     room for a later metal ECO
clock-pin slew of leaves and direct-drive gates about 35 ps at TT   flops' clock-pin energy, see below
skew at SS and at FF                            at most 30 ps       as 2.0
insertion at SS                                 at most 300 ps      as 2.0
mean core_clk arrival of the timing models      within 10 ps of     the chip's balance of its four blocks
                                                236.8 ps (SS) and
                                                141.3 ps (FF)
=============================================== =================== ==========================================

The SLVT bars are a count and a leakage rather than a share. Taking out
buffers, which are all LVT, raises the share with no SLVT cell added, and the
specification's 28% share limit stays as well. Every other bar of 2.0 also
stays: the IR limit, the chains, the port and gate-enable margins and both
modes.

The slew aim comes from the flops' clock pin. An SDFHx1's internal energy per
clock edge rises about 3% at 40 ps of input slew and 10% at 80 ps, against
20 ps, while the buffers that hold the leaves at 20 ps cost more than that.
Sign-off allows 60 ps. The flow's tree builder works at SS, where its aim of
50 ps is about 33 ps at TT.

Budget
~~~~~~

The levers, estimated from 2.0's table and the kit's Liberty before the
first layout, were the clock tree (2.3 to 2.6 mW, leaf buffers sized to
their load less the flops' slew cost), the hold buffers (0.6 to 0.9 mW),
sizing of repair buffers and logic (0.3 to 1.0 mW) and Vt (0.3 mW or less at
the typical corner). That is 3.2 to 4.7 mW in all, so the target rests on
the clock tree, which was built and measured first.

How the layout differs from 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clock tree
  The tree builder takes BUFx12f for the root and sizes every other buffer
  from BUFx4f, BUFx6f, BUFx8 and BUFx12f by its load, with a slew aim of
  50 ps at SS. The ECO stage's skew repair checks both corners and delays a
  register only where the other corner has room for the buffer.

Scan order
  Once the tree is built, the chains are cut again from the same ends in the
  same lengths, leaf by leaf along the stitching's stripes, so that a scan
  link mostly joins two flops of one leaf. Their common clock path then takes
  the derate out of the link's hold check.

Hold margin
  The tree and route stages pad hold by 4 ps, the loss measured in 2.0 from
  global to extracted wires, where 2.0 padded 10 ps. The ECO stage keeps
  1.5 ps for the gap between the flow's timer and the sign-off's.

Power recovery
  A stage between routing and the ECO stage sizes logic, repair and hold
  buffers one drive down (twice), moves SLVT cells to LVT, and then moves
  flops and logic from LVT to RVT, wherever setup stays at or above a floor
  of 6 ps by the flow's timer. Moves go in batches from the cells with the
  most slack down, and a move is undone where the paths through the cell or
  through the drivers of its inputs fall under the floor. Spare cells, the
  clock tree and the clock gates stay as they are, and no hold buffer is
  taken out. The RVT libraries are loaded at both corners from this stage
  on, where RVT cells first appear. A cell that changed only its Vt keeps
  its place and its wires, and the nets of resized cells are routed again.
  The ECO stage then repairs setup up to the same 6 ps, since a flop moved
  to RVT also changes the load of its clock leaf, which no check of a
  single move sees.

Results of 2.1
~~~~~~~~~~~~~~

The whole sign-off of 2.1 (run 037) passed every check of the design, and
the release run 038 the whole sign-off. The RTL of 2.0 is unchanged: under
the virus every clock gate is open, and the power table showed no register
or logic class that switches without use.

=============================================== ===================== ================
Figure                                          Target                Run 037
=============================================== ===================== ================
virus power                                     at most 74.8 mW       74.775 mW
virus lane busy, bank write, bank read, window  2.0's figures         97.61%, 97.62%,
                                                                      100%, 2,051
SLVT cells                                      at most 13,095        10,596
SLVT leakage at SS 100 C                        at most 1.028 mW      0.805 mW
setup at SS                                     at least +10 ps       +15.6 ps
skew at SS / FF                                 at most 30 ps         28.0 / 22.2 ps
insertion at SS                                 at most 300 ps        276.5 ps
leaf clock-pin slew at TT, mean / worst         about 35 ps           25.8 / 46.8 ps
mean core_clk arrival, SS / FF                  within 10 ps of       230.9 / 137.2 ps
                                                236.8 / 141.3 ps
IR drop, worst rail                             at most 2.4%          1.61% (VSS)
=============================================== ===================== ================

Against the budget, the clock tree gave 2.09 mW where 2.3 to 2.6 mW were
planned, and the flops took 0.09 mW of it back in run 035, before any of
them moved to RVT, since their mean clock-pin slew at TT rose from about 17
to 26 ps. The hold buffers gave 0.64 mW against 0.6 to 0.9 mW. Sizing and Vt
gave the rest, 1.17 mW in the flops, logic, repair and port buffers where
0.3 to 1.3 mW were planned, more than half of it from moving 9,831 flops to
RVT, which the plan had counted at no more than 0.3 mW for all Vt moves.

Release 3.0: the square derivative
----------------------------------

Release 2.1 stays the block of the four-cluster chip, and ``biskra_cpe``
keeps every requirement, the 2:1 outline among them. Release 3.0 adds a
second layout of the same module, ``biskra_cpe_sq``, for a chip that offers
the engine a square slot of the same area. The AXI fabric and the cores'
rings still meet it on its south edge, and APB, scan and the clocks on its
north edge. It is a physical derivative only. The RTL is that of 2.1, and
only what lies under the pins is laid out again.

The derivative keeps the RTL with ``LANES`` = 8, the function and the
register map, the locked testbench and its figures, the ports and their
directions, the neighbours' pin order on each edge, the pin layers, and the
clocks and port budgets at 869 ps in both modes (section Release 2.0,
Budgets at 869 ps). It also keeps the ten macros, the grid's layers, straps
and pitches, the 50 um bump pitch, and the flow from the clock tree on: the
tree sized by load, the chains cut again by leaf, the hold padding, the
power-recovery stage and both ECO rounds (section Release 2.1).

Outline
~~~~~~~

The outline is the derivative's own requirement, stated here. It differs
from the requirements' outline in the aspect alone, and every other
requirement holds for the derivative unchanged. The die must be square
within 1%, its area must lie in the window of 2.1 (28,970 to 29,560 um2,
which is 1.0's 29,263 um2 within 1%), and the core must start at 50%
utilization. A square of 1.0's area has a side of 171.06 um. We take
171.18 um, which is 634 rows and 3,170 sites, so that the die and the core
inside its 1.35 um margin stay on the row and site grid. The die is then
29,302.6 um2.

Everything placed by coordinate is derived again for the square by the
layout scripts, from the die, the pins and the macros: the pin places, the
macro places, the unit regions, the channel mouths, the bump landings, the
strap ends, the spare cells and the chain ends (Biskra-CPE floorplan and
power grid, section Release 3.0). The south edge carries the same 617 pins
in the same order on 171.18 um of edge instead of 241.92 um. The
derivative's pin-order table is written from its own DEF and must equal
2.1's order edge by edge. The 56 chains are cut by clock leaf as in 2.1,
and each still ends beside its ``scan_out`` pin on the north edge.

The timing models, LEF, netlist, SPEF, GDS, chain map, spare list and IR
map are the derivative's own. A chip that takes it balances its tree to the
derivative's mean clock arrival, so that mean is measured and stated rather
than held to 2.1's 230.9 ps (SS) and 137.2 ps (FF).

Targets
~~~~~~~

=============================================== ======================= ======================================
Target                                          Limit                   Reason
=============================================== ======================= ======================================
sign-off in func and shift, own checks included SIGNOFF PASS            as 2.1
setup at SS, by the sign-off                    at least +10 ps         room for a later metal ECO
hold at FF, by the sign-off                     at least 0 ps           as 2.1
skew at SS and at FF                            at most 30 ps           as 2.1
insertion at SS                                 at most 300 ps          as 2.1
clock-pin slew of leaves and direct-drive gates about 35 ps at TT       flops' clock-pin energy (Release 2.1)
virus power                                     at most 74.8 mW         the supply budget of one block
virus lane busy, bank write, bank read, window  97.61%, 97.62%, 100%,   2.0's figures, so that the load is
                                                2,051 cycles            not lighter
SLVT cells                                      at most 13,095 and 28%  2.0's count, the requirements' share
IR drop per rail at virus power                 at most 2.4%            3% at 1.25 times the virus power
scan chains, each ending beside its pin         250 flops, within 5%    as 2.1
gate-enable and ready-input margins at SS       0 ps or more            as 2.0 (``make gating``)
mean core_clk arrival of the timing models      measured and stated     the chip balances its tree to it
core_clk arrival of the port registers          within 10 ps of that    the port budgets count from the mean
                                                mean at SS and FF
=============================================== ======================= ======================================

A port register that arrives away from the mean gains or loses that
difference in its port's budget. Where the tree cannot hold the port
registers within 10 ps, the spread at each corner is given with the check
of the timing models, so that the chip can take it up. The power goal and
the activity floors stand as goals in the derivative's sign-off
configuration, as they do for 2.1. They are targets of this release, not
limits of the requirements, so the lock does not hold them.

Power
~~~~~

We aim at 0.5 mW under the goal, 74.3 mW. Release 2.1 met 74.8 mW by
25 uW, about 900 um of wire switching with random data, and a later metal
change needs more room than that. The derivative moves every wire and
builds its tree again, so its power is read by class against 2.1's table at
the first routed database, before the tree is tuned. The levers are named
beforehand. The line table is kept against the bank row's channel mouths,
so that the wires between the banks and the table stay short (the 100 or so
bits that cross each cycle would cost about 0.16 mW for 55 um more). No
clock leaf spans a macro, so that the tree is balanced at its own stage and
the ECO rounds add few skew buffers, where 2.1 added 184 behind two scatter
window leaves that span bank 0. The power-recovery stage runs as in 2.1.

Names
~~~~~

=================================== ==============================================================
Item                                Name
=================================== ==============================================================
level                               ``biskra_cpe_sq``
configuration                       signoff/biskra_cpe_sq.toml, which includes the locked
                                    signoff/biskra_cpe_sq.limits.toml
layout settings and build           flow/layout/biskra_cpe_sq.tcl, ``make VARIANT=sq`` into build/sq
module, LEF macro and GDS top cell  ``biskra_cpe``, as the locked testbench and the design
                                    description bind it
views                               views/sq, with checksums of their own
documents                           doc/sq (pin-order table, chain map, spare list, IR map,
                                    pictures)
IR sources                          signoff/power_sources_sq.toml
modes, clocks, port prefixes        as 2.1
record                              ``biskra_cpe_sq`` rows in runs/signoff.csv
=================================== ==============================================================

Both layouts carry the cell name ``biskra_cpe``, so a chip library holds one
of the two, never both.

The head still builds release 2.1, with every view equal to the checksums
of the README's Release 2.1 table, so a flow change that would move 2.1's
layout goes into the derivative's settings only. The lock now holds the
derivative's limits as well, so 2.0 and 2.1 are rebuilt from their commits
in a folder away from the lock, as 1.0 and 1.1 are.

Results of 3.0
~~~~~~~~~~~~~~

The record run 040 of the derivative, from a clean checkout, passed the
whole sign-off and every own check, and the release run 041 repeated it.
The first floorplan met its risks at placement (setup +29.5 ps with ideal
clocks, 0.6% of the die over the routing capacity against 3.5% for 2.1), so
the alternative with two rows of bank pairs was not laid out.

=============================================== ===================== ================
Figure                                          Target                Run 040
=============================================== ===================== ================
die                                             square within 1%      171.18 um square
virus power                                     at most 74.8 mW,      74.045 mW
                                                aim 74.3 mW
virus lane busy, bank write, bank read, window  2.0's figures         97.61%, 97.62%,
                                                                      100%, 2,051
SLVT cells                                      at most 13,095, 28%   11,318, 13.76%
setup at SS                                     at least +10 ps       +11.0 ps
hold at FF                                      at least 0 ps         +9.4 ps
skew at SS / FF                                 at most 30 ps         26.7 / 17.6 ps
insertion at SS                                 at most 300 ps        279.2 ps
leaf clock-pin slew at TT, mean / worst         about 35 ps           26.4 / 37.4 ps
mean core_clk arrival of the models, SS / FF    measured              240.1 / 144.0 ps
port registers from the mean                    within 10 ps          11.5 ps
IR drop, worst rail                             at most 2.4%          1.49% (VDD)
gate-enable and ready-input margins             0 ps or more          +6.5 ps
=============================================== ===================== ================

The port registers miss the 10 ps aim by 1.5 ps. The timing models carry
that spread in their arcs, and their check against the port budgets passes
with at least +25.9 ps at SS, so the chip's interface timing stands with it.

Of the named power levers, two served. Registers across a macro from their
leaf buffer get a buffer of their own, and a tree buffer that feeds the bank
gates alone moves up a level where it cannot be taken out, so the ECO
rounds added no skew buffer (2.1: 184) and the bank clocks arrive with the
registers. That took the hold buffers from 2,955 in 2.1 to 2,221. The
shorter wires of the square took 0.37 mW off the logic. The third lever,
the line table against the banks' channel mouths, was not taken: the
table's wires run mostly to the allocator and the arbiter, and the placer
kept only a quarter of its cells in such a guide. The recovery stage ran as
in 2.1.

Release 4.0: the compact derivative
-----------------------------------

Release 4.0 is a third layout of release 2.1's function, ``biskra_cpe_dense``,
for a chip whose floorplan gives each engine a smaller slot of the same
shape. The chip carries four engines, so area saved in one comes back four
times at the top level. The die is 2:1 as 2.1's, but 16% smaller, which is
60% starting utilization of 2.1's netlist instead of 50%. Like 3.0 it is a
physical derivative only, and ``biskra_cpe`` (2.1) and ``biskra_cpe_sq``
(3.0) keep their outlines.

The derivative keeps the RTL with ``LANES`` = 8, the function, the locked
testbench and its figures, the ports, the neighbours' pin order and the pin
layers on each edge, the clocks and port budgets at 869 ps in both modes,
the ten macros, the grid's layers, straps and pitches, the 50 um bump pitch,
and the flow from the clock tree on with 3.0's changes at the tree stage
(registers across a macro from their leaf buffer get a buffer of their own,
and a buffer that feeds only macro clock gates moves up a level).

Outline
~~~~~~~

The outline is the derivative's own requirement, stated here. It differs
from the requirements' outline in the starting utilization alone. The die
must be 2:1 within 1%, and its area must lie between 24,310 and 24,810 um2,
which is 1.0's 29,263 um2 times 50.36 / 60 within 1%. We take 221.40 x
110.70 um, which is 4,100 sites and 410 rows, 24,509 um2 at an aspect of
exactly 2. The width matters for the supply. Five columns of 20 um bump
landings at the 50 um pitch need 220 um, so this die keeps the ten landings
of 2.1 in five columns and two rows, where a die at the narrow end of the
window (219.4 um) would hold only four columns and eight landings, each
carrying a quarter more current.

As for 3.0, everything placed by coordinate is derived again by the layout
scripts from the die, the pins and the macros (Biskra-CPE floorplan and
power grid, section Release 4.0). The south edge carries the same 617 pins
in the same order and layers on 218.7 um of core edge instead of 239.2 um,
and the derivative's pin-order table must equal 2.1's order edge by edge.

Targets
~~~~~~~

Every target of 3.0 stands (section Release 3.0: the square derivative,
Targets), with the outline above in place of the square. In short:

=============================================== ======================= ======================================
Target                                          Limit                   Reason
=============================================== ======================= ======================================
die                                             2:1 within 1%,          the derivative's outline
                                                24,310 to 24,810 um2
sign-off in func and shift, own checks included SIGNOFF PASS            as 2.1 and 3.0
setup at SS, by the sign-off                    at least +10 ps         room for a later metal ECO
hold at FF, by the sign-off                     at least 0 ps           as 2.1
skew at SS and at FF                            at most 30 ps           as 2.1
insertion at SS                                 at most 300 ps          as 2.1
clock-pin slew of leaves and direct-drive gates about 35 ps at TT       flops' clock-pin energy (Release 2.1)
virus power                                     at most 74.8 mW         the supply budget of one block
virus lane busy, bank write, bank read, window  97.61%, 97.62%, 100%,   2.0's figures, so that the load is
                                                2,051 cycles            not lighter
SLVT cells                                      at most 13,095 and 28%  2.0's count, the requirements' share
IR drop per rail at virus power                 at most 2.4%            3% at 1.25 times the virus power
scan chains, each ending beside its pin         250 flops, within 5%    as 2.1
gate-enable and ready-input margins at SS       0 ps or more            as 2.0 (``make gating``)
mean core_clk arrival of the timing models      measured and stated     the chip balances its tree to it
core_clk arrival of the port registers          aim: within 10 ps of    the port budgets count from the mean
                                                that mean at SS and FF
=============================================== ======================= ======================================

The port-register spread has been an aim since 2.1 (20.9 ps there, 11.5 ps
in 3.0). The bar is the check of the timing models against the chip's port
budgets, which carries the spread in the arcs, and the spread at each corner
is given beside it.

Margins of the flow
~~~~~~~~~~~~~~~~~~~

The +10 ps setup floor is the sign-off's, but the recovery stage spends
slack and the ECO stage repairs by the flow's own timer. On 2.1 the flow
read the worst path 6 ps worse than the sign-off, on 3.0 4 to 5 ps, and
denser routing can narrow that gap. The derivative therefore starts both
margins at 8 ps, and once the gap is measured on its first extracted
database, sets them to 12 ps less that gap, so that 2 ps stay in hand.

Area and density
~~~~~~~~~~~~~~~~

The die must hold, beyond the synthesized netlist, what the flow adds: the
repair buffers (5,101 in 2.1), hold buffers (2,955 in 2.1, 2,221 in 3.0),
tree buffers (750 and 543), port buffers and 1,400 spare cells. In 2.1 these
took the standard cells from about 10,960 um2 at the floorplan to
11,745 um2. The derivative has 19,990 um2 of free rows, so the cells end
near 59% of them. The loss of height falls between the fixed macros in the
east, so the PV pair moves west of the bank row, which leaves the scatter,
crossbar and emitter 2.1's free area above the banks. Each unit region is
sized from its unit's cell area, grown by what 2.1's flow added to that
unit, and the placement stage stops on a region planned above 62%. The
project's own figure of placed density, inside the core and inside each
region, is reported at every stage from placement to finish
(``make density``).

Power and IR
~~~~~~~~~~~~

The shorter wires lower the logic's switching power, while a denser die can
raise the repair buffers, so the power is read by class against 2.1's and
3.0's tables at the first routed database. The same power in 16% less area
raises the current density, so the IR map is read at the first routed
database as well. Where it nears 2.4%, M7 straps are added where the global
route shows spare tracks. M8 has no room for more straps, and a weaker load
is no remedy.

Names
~~~~~

=================================== ==============================================================
Item                                Name
=================================== ==============================================================
level                               ``biskra_cpe_dense``
configuration                       signoff/biskra_cpe_dense.toml, which includes the locked
                                    signoff/biskra_cpe_dense.limits.toml
layout settings and build           flow/layout/biskra_cpe_dense.tcl, ``make VARIANT=dense`` into
                                    build/dense
module, LEF macro and GDS top cell  ``biskra_cpe``, as the locked testbench and the design
                                    description bind it
views                               views/dense, with checksums of their own
documents                           doc/dense (pin-order table, chain map, spare list, IR map,
                                    pictures)
IR sources                          signoff/power_sources_dense.toml
modes, clocks, port prefixes        as 2.1
record                              ``biskra_cpe_dense`` rows in runs/signoff.csv
=================================== ==============================================================

All three layouts carry the cell name ``biskra_cpe``, so a chip library
holds one of them. The head still builds 2.1 and 3.0, with every view equal
to the checksums of the README's tables. The lock now holds the
derivative's limits too, so 3.0 is rebuilt from its commit away from the
lock, as 2.0 and 2.1 are.

Results of 4.0 on 2.1's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout of 4.0 was first built on 2.1's RTL; the current layout, on the
mended RTL, has its figures in section Releases 2.2, 3.1 and 4.0. The first
whole record run of the derivative, run 045, passed every check
of the design but the four timing audits of the functional mode at SS,
which passed the sign-off's time-out, and every own check. The record run
046, with the time-outs doubled, passed the whole sign-off and every own
check with the same layout and figures:

=============================================== ===================== ================
Figure                                          Target                Run 046
=============================================== ===================== ================
die                                             2:1 within 1%,        221.40 x 110.70 um,
                                                24,310 to 24,810 um2  24,509 um2
start utilization                               60%                   60.27%
virus power                                     at most 74.8 mW       74.701 mW
virus lane busy, bank write, bank read, window  2.0's figures         97.61%, 97.62%,
                                                                      100%, 2,051
SLVT cells                                      at most 13,095, 28%   9,767, 11.64%
setup at SS                                     at least +10 ps       +12.0 ps
hold at FF                                      at least 0 ps         +10.1 ps
skew at SS / FF                                 at most 30 ps         27.9 / 15.0 ps
insertion at SS                                 at most 300 ps        276.8 ps
leaf clock-pin slew at TT, mean / worst         about 35 ps           26.4 / 38.9 ps
mean core_clk arrival of the models, SS / FF    measured              237.9 / 141.6 ps
IR drop, worst rail                             at most 2.4%          1.23%
gate-enable and ready-input margins             0 ps or more          +5.9 ps
placed density, core / densest region           below the first       59.4% / 62.6%
                                                overflow
port registers from the mean at SS / FF         aim 10 ps             11.5 / 6.6 ps
=============================================== ===================== ================

The port registers miss the 10 ps aim by 1.5 ps at SS, as in 3.0. The
timing models' check passes with that spread, with the worst margins at SS
on ``line_ready`` (+13.5 ps) and ``line_data[158]`` (+72.2 ps). The levers of the plan gave less than the shorter wires
promised: the compact layout routes as much wire as 2.1 (645,040 um), the
repair buffers rose to 5,352 and the hold buffers stayed near 2.1's (2,932),
while the tree fell to 527 buffers and 70 skew buffers. The power meets the
goal by 0.1 mW.

Releases 2.2, 3.1 and 4.0: the mended RTL
-----------------------------------------

Releases 2.2 (``biskra_cpe``), 3.1 (``biskra_cpe_sq``) and 4.0
(``biskra_cpe_dense``) are new layouts of one RTL, 2.1's with two mends.

* S1 keeps a registered room flag for each partition and stalls a group only
  on the flags of the partitions that it has rows for (section Scatter), so
  a partition whose closed lines wait for credit stalls only the groups with
  rows for it. S1 registers the check itself for the group that P2 will
  show next: at each edge it looks up, for each lane of that group, the
  flag that will stand after the edge. ``group_ready`` and the pipeline's
  advance therefore come from two registers, as in 2.1, and an assertion
  holds the registered check to the lookup of the shown group's own flags.
  A closing group still drops every flag for one cycle.
* The write side of each crossing queue counts zero while it is held in
  reset, because the read pointer that it sees lags a reset by two edges.
  STATUS.QUEUED therefore reads 0 while CORE_RESET reads 1, and the
  completion queue's count, which the descriptor unit reads only out of
  reset, is zero in reset too.

The function, registers, ports, budgets and the targets of each layout are
those of 2.1, 3.0 and 4.0, and the bench's figures stay those of the
section Power-virus run. The sign-off goal on the virus window holds the
rows on the lanes in it, at least 16,015 (2.0's 2,051 cycles at 97.61% of
eight lanes, 16,016 rows, less the rounding of the share), because a window
grows with its stall cycles as well as its rows. The layouts keep their
floorplans but for three settings: the square's M4 and M6 keep no
global-route reserve, the square's line table guide takes the rows beside
the PV pair, and on the compact die the unpacker's cells are legalized back
into their fence after the setup repair behind the tree, which places that
die again (Biskra-CPE floorplan and power grid, sections Placement and
Release 3.0). The clock trees of the square and compact layouts change too.
Late clock gates are sized at the tree stage on both, the ECO stage sizes
each gated branch more than 12 ps after the register mean at SS before it
adds skew buffers, and on the compact die both trees are built again after
that repair, on the cells where they then stand. On the compact die the
ECO stage also moves the gate of a macro clock pin later than 290 ps at SS
up one level of the tree in each round, the unpacker's fence comes off
right after its cells are legalized back into it, so that the rebuilt tree
and the repairs may place cells among them, and hold is repaired with the
kit's delay cells as well as buffers, where the ECO stage puts a port's
own buffer back wherever the repair made a delay cell of it.

2.2 passed its whole record run with every own check. 3.1 passed its
whole record run 052 with every own check, after the late gated branches
were sized. 4.0 passed its whole record run 057 with every own check,
after the changes to its tree fence, hold repair and port buffers:

=============================================== ================ ================ ================
Figure                                          2.2 (run 049)    3.1 (run 052)    4.0 (run 057)
=============================================== ================ ================ ================
virus power, at most 74.8 mW                    74.458 mW        74.378 mW        74.136 mW
setup at SS, at least +10 ps                    +11.0 ps         +10.8 ps         +14.9 ps
hold at FF                                      +7.7 ps          +9.6 ps          +10.3 ps
room check register, setup at SS (flow's timer) +12.6 ps         +15.7 ps         +5.9 ps
skew at SS / FF, at most 30 ps                  27.7 / 16.5 ps   28.7 / 23.4 ps   27.8 / 20.7 ps
insertion at SS, at most 300 ps                 269.3 ps         271.7 ps         269.9 ps
port registers from the mean at SS, aim 10 ps   11.4 ps          17.1 ps          11.5 ps
IR drop, worst rail, at most 2.4%               1.60%            1.50%            1.25%
SLVT cells, at most 13,095                      10,198           4,582            10,658
=============================================== ================ ================ ================

The 32 new registers switch at every edge of the virus run, which adds
about 0.09 mW in the flops of each layout.
