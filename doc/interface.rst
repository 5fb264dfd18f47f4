Biskra-CPE interface
====================

This document gives what is seen at the ports and registers of ``biskra_cpe``.
The data path, the partition function and the line format are specified in
the specification (doc/spec.rst); this document covers every port, every
register and every case where two requests meet on one address or resource.

The document describes release 1.1 of the block. Release 1.0 differs only in
IRQ_STATUS, as the section IRQ_STATUS and the interrupt gives.

All times are at the ports. "Edge" means a rising edge of the port's clock,
and "sampled at edge t" means the value is taken by a register at edge t.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ======= ==================================================
Port            Dir   Width   Description
=============== ===== ======= ==================================================
``clk``         in    1       core clock (``core_clk``), 1.06 GHz
``rst_n``       in    1       core domain reset, active low, asynchronous assert
``pclk``        in    1       APB clock (``apb_clk``), 100 MHz
``presetn``     in    1       APB domain reset, active low, asynchronous assert
``scan_en``     in    1       scan shift enable; also the clock gates' test enable
``test_mode``   in    1       bypasses the reset synchronizers
``scan_in``     in    56      scan chain inputs
``scan_out``    out   56      scan chain outputs, low in the RTL until insertion
=============== ===== ======= ==================================================

``scan_en`` and ``test_mode`` must be low in functional operation.

AXI4 read master (``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ===== ===== =================================================
Port                 Dir   Width Description
==================== ===== ===== =================================================
``m_axi_arvalid``    out   1     read address valid
``m_axi_arready``    in    1     read address ready
``m_axi_araddr``     out   40    byte address, always 32-byte aligned
``m_axi_arlen``      out   8     beats minus one, 0 to 15
``m_axi_arsize``     out   3     always 5 (32 bytes)
``m_axi_arburst``    out   2     always 1 (INCR)
``m_axi_arid``       out   4     always 0
``m_axi_arcache``    out   4     always 4'b0011 (normal, non-cacheable, bufferable)
``m_axi_arprot``     out   3     always 3'b000
``m_axi_rvalid``     in    1     read data valid
``m_axi_rready``     out   1     read data ready, driven from a register
``m_axi_rdata``      in    256   read data, byte 0 in bits 7:0
``m_axi_rresp``      in    2     0 is OKAY; any other value marks an error
``m_axi_rlast``      in    1     last beat of a burst
``m_axi_rid``        in    4     ignored, since every burst uses ID 0
==================== ===== ===== =================================================

Bursts are INCR of 1 to 16 beats and never cross a 4 KB boundary. At most eight
bursts are outstanding. Data must return in order. A transfer takes place at
an edge where valid and ready are both high. ``m_axi_arvalid`` stays high with
stable address and length until the transfer, and the next request may be
shown from the edge of the transfer, so a slave that holds ``m_axi_arready``
high receives one request a cycle.

``m_axi_rready`` is low while ``rst_n`` is asserted and for the cycles that
the reset synchronizer adds. It is otherwise high while the two-entry input
buffer has room. A beat is consumed in full even if its response is an error.

Line stream (``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ===== ===== =================================================
Port                 Dir   Width Description
==================== ===== ===== =================================================
``line_valid``       out   1     a line is shown
``line_ready``       in    1     the ring network takes the line at this edge
``line_data``        out   256   word w (bits 32w+31:32w) is row w of the line
``line_words``       out   4     valid rows in the line, 1 to 8
``line_core``        out   5     destination core
``line_column``      out   2     0 for the key column, 1 to 3 for payload columns
``line_tag``         out   8     tag of the descriptor whose rows the line holds
``credit_valid``     in    1     a credit is returned
``credit_core``      in    5     core of the returned credit
``credit_column``    in    2     column of the returned credit
``credit_ready``     out   1     the engine counts a credit at this edge
==================== ===== ===== =================================================

A line transfers at an edge where ``line_valid`` and ``line_ready`` are both
high. While ``line_valid`` is high and the line has not transferred, all line
outputs hold. Words at index ``line_words`` and above are zero. A row is a
32-bit word holding the code zero-extended (key column) or the payload code
zero-extended (payload columns).

A credit is counted at an edge where ``credit_valid`` and ``credit_ready`` are
both high. A ring must hold ``credit_valid``, ``credit_core`` and
``credit_column`` until that edge. ``credit_ready`` comes from a register.
It is low while ``rst_n`` is asserted and until the credit counters have been
cleared, and high otherwise, so a credit that a ring returns in the first
cycles after the reset waits and is never lost.

APB (``apb_clk``)
~~~~~~~~~~~~~~~~~

==================== ===== ===== =================================================
Port                 Dir   Width Description
==================== ===== ===== =================================================
``apb_psel``         in    1     select
``apb_penable``      in    1     access phase
``apb_pwrite``       in    1     write
``apb_paddr``        in    12    byte address; bits 1:0 are ignored
``apb_pwdata``       in    32    write data
``apb_pstrb``        in    4     byte strobes; a strobe of 0 leaves that byte as it was
``apb_prdata``       out   32    read data, from a register
``apb_pready``       out   1     from a register; low in and just after an APB reset (see Resets), else high
``apb_pslverr``      out   1     from a register; error of the access, see the register map
``apb_irq``          out   1     from a register; see IRQ_STATUS
==================== ===== ===== =================================================

Every access completes without wait states once the APB domain is out of
reset. ``apb_prdata`` and ``apb_pslverr`` are decoded in the setup phase and
shown in the access phase. An address that no register uses reads zero,
ignores writes and gives no error.

Register map
------------

======= ============== ===== ====================================================
Offset  Name           Type  Description
======= ============== ===== ====================================================
0x000   ID             RO    0x42435045
0x004   CTRL           RW    bit 0 DONE_IRQ_EN, bit 1 ERROR_IRQ_EN, bit 8 GATE_OPEN; reset 0
0x008   STATUS         RO    bit 0 CORE_RESET, bit 1 CLAIMED, bits 6:4 QUEUED
0x00C   CLAIM          RO    test-and-set claim of the descriptor window
0x010   KEY_LO         RW    key column address, bits 31:0; bits 4:0 read as zero
0x014   KEY_HI         RW    key column address, bits 39:32 in bits 7:0
0x018   PAY0_LO        RW    payload column 1 address, bits 31:0
0x01C   PAY0_HI        RW    payload column 1 address, bits 39:32
0x020   PAY1_LO        RW    payload column 2 address, bits 31:0
0x024   PAY1_HI        RW    payload column 2 address, bits 39:32
0x028   PAY2_LO        RW    payload column 3 address, bits 31:0
0x02C   PAY2_HI        RW    payload column 3 address, bits 39:32
0x030   ROWS           RW    row count, bits 23:0
0x034   FORMAT         RW    see below
0x038   TAG            RW    descriptor tag, bits 7:0
0x03C   PUSH           WO    any write pushes the window as a descriptor
0x040   DONE           RO    pops one completion
0x044   IRQ_STATUS     W1C   bit 0 DONE_PENDING, bit 1 CREDIT_ERROR (write one to clear, read only in 1.0)
======= ============== ===== ====================================================

The window registers (0x010 to 0x038) reset to zero, hold their value after a
PUSH, and can be read back at any time. Their low address bits below 32-byte
alignment do not exist. Bits that the map does not name read as zero and
ignore writes. A read of PUSH returns zero, and a write to ID, STATUS, CLAIM or
DONE changes nothing. Only PUSH returns PSLVERR.

FORMAT
~~~~~~

======= ============ ===========================================================
Bits    Field        Meaning
======= ============ ===========================================================
5:0     WIDTH        code width W, 1 to 32
9:8     PAYLOADS     number of payload columns, 0 to 3
12      HASH         1: ID is the low five bits of CRC-32C of the key; 0: radix
20:16   RADIX_LO     lowest key bit of the radix field
26:24   RADIX_BITS   radix field width, 1 to 5
======= ============ ===========================================================

In radix mode the ID is ``(key >> RADIX_LO) & ((1 << RADIX_BITS) - 1)``, with
the key zero-extended to 32 bits, so bits of the field at or above W read as
zero.

STATUS
~~~~~~

``CORE_RESET`` is ``rst_n`` asserted, as seen through a two-flop synchronizer
in the APB domain. ``CLAIMED`` is the claim flag. ``QUEUED`` is the number of
descriptors in the descriptor queue as the APB side counts them (pushed and not
yet taken by the core domain, 0 to 4).

CLAIM
~~~~~

A read of CLAIM returns 1 in bit 0 and sets the claim flag when the flag is
clear, the queue holds fewer than four descriptors and the core domain is out
of reset. It returns 0 and changes nothing otherwise. APB serializes accesses,
so when two cores read CLAIM one after the other with the window free, the
first gets 1 and the second 0. The engine cannot tell cores apart: the core
that read 1 owns the window by convention until its PUSH.

PUSH
~~~~

A write to PUSH succeeds when the claim flag is set, the core domain is out of
reset and the window holds a legal descriptor (WIDTH 1 to 32, and in radix
mode RADIX_BITS 1 to 5 and RADIX_LO + RADIX_BITS at most 32). It copies the
window into the descriptor queue and clears the claim flag, so the window may
be claimed again at once. A push has room by construction, because CLAIM
returned 1 only with room and no other push could intervene.

A PUSH fails with PSLVERR and changes nothing else when the claim flag is
clear, or when the window is illegal (the claim stays set, so the holder may
correct the fields and push again). While the core domain is in reset a PUSH
fails with PSLVERR. The claim flag is cleared when the APB side sees the core
domain enter reset, so a core whose PUSH failed for that reason must start
again from CLAIM, which succeeds once the core domain is out of reset.

DONE
~~~~

A read of DONE returns the oldest completion and removes it from the completion
queue. Bit 31 VALID is 1 when a completion was returned, bit 8 ERROR is 1 when
any beat of the descriptor had a response other than OKAY, and bits 7:0 are its
TAG. When the queue is empty the read returns 0 and changes nothing.
Completions are returned in push order.

The completion queue holds four entries. The descriptor unit starts a
descriptor only when the queue has room for its completion, counting the
descriptors already started, so software must read DONE to keep the engine
running. With four unread completions the engine stops taking descriptors.

IRQ_STATUS and the interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``DONE_PENDING`` is 1 while the completion queue, as seen from the APB side,
holds at least one completion. ``CREDIT_ERROR`` is a sticky core-domain bit set
when a credit arrives for a ring whose counter already holds 256, seen through
a synchronizer. The core domain reset clears it.
``apb_irq`` is registered and equals
``(DONE_IRQ_EN & DONE_PENDING) | (ERROR_IRQ_EN & CREDIT_ERROR)``.

In release 1.0 ``CREDIT_ERROR`` is sticky until the core domain reset. From
release 1.1 a write to IRQ_STATUS with ``apb_pstrb[0]`` = 1 and
``apb_pwdata[1]`` = 1 clears it as well. The clear is decoded from the write
access, ``apb_pwdata[1]`` and ``apb_pstrb[0]`` themselves, not from the
byte-merged write value, so a write with ``apb_pstrb[0]`` = 0 clears nothing,
even though the merged value would carry the 1 that bit 1 reads.
``DONE_PENDING`` and the other bits ignore writes, a write to IRQ_STATUS never
returns PSLVERR, and a read is the same as in 1.0.

The bank decodes the write at the edge that ends its setup phase, called E0
below (E0 + n is the n-th ``pclk`` edge after it), and flips a toggle register
(``u_apb.credit_clear_toggle``) there. The core domain passes the toggle
through a two-flop synchronizer and then an edge register, both on the credit
port's clock, and gives a one-cycle clear pulse while the two differ. The
pulse opens the clock gate of the sticky bit and clears the bit at the next
core edge, unless a credit overflows at that edge. The reset of the toggle
looks like a change to the core side too, so the core side gives no pulse
while it sees the APB reset.

The table gives the outcome of a write to IRQ_STATUS in each case. Unless the
case says otherwise, the write has ``apb_pstrb[0]`` and ``apb_pwdata[1]``
high.

============================================================ =================================================
Case                                                         Outcome
============================================================ =================================================
``CREDIT_ERROR`` set                                         cleared, with the latency given under IRQ_STATUS clear latency
``CREDIT_ERROR`` already clear                               no effect
``apb_pwdata[1]`` = 0                                        no effect, whatever the other bits hold
``apb_pstrb[0]`` = 0                                         no effect, although bit 1 may read 1
core domain in reset                                         accepted without PSLVERR and no effect, since the bit is 0 and stays 0 after the reset
APB reset alone, bit set, odd number of earlier clears (E1)  ``CREDIT_ERROR`` kept (see Resets). The reset clears ERROR_IRQ_EN, and ``apb_irq`` rises once software sets it again
overflow at the edge of the clear pulse                      the overflow wins and the bit stays set
overflow between E0 and the clear pulse                      cleared with the earlier error, so it is not reported
overflow after the clear pulse                               sets the bit again
two clears back to back                                      each clears, and an overflow between them is cleared by the second
``clk`` stopped                                              the clears wait until ``clk`` runs again, and are then applied once for an odd number of writes and not at all for an even number
============================================================ =================================================

An overflow acts at the core edge after the one at which its credit is counted.
A credit counted at the edge at which the clear pulse rises, or later, therefore
leaves the bit set.

E1 names the case in the design review. An APB access takes two ``pclk``
cycles, over twenty core cycles, so every toggle is seen while ``clk`` runs.
The pulse of a clearing write comes before the write completes (below), so a
clear whose access was finished when ``presetn`` fell has been applied, while
one whose access the reset cut short may or may not be. An APB reset while
``clk`` is stopped breaks the reset rule (see Resets), and after an odd number
of clears it then acts as one more clear when ``clk`` runs again.

IRQ_STATUS clear latency
~~~~~~~~~~~~~~~~~~~~~~~~

With the specification's clocks (``clk`` 943 ps, ``pclk`` 10 ns), the sticky
bit in the core domain falls at most about 3.8 ns after E0. A read of
IRQ_STATUS decoded at E0 + 2, which is an access started right after the
clearing write completed at E0 + 1, still returns bit 1 = 1. A read decoded
at E0 + 3 or later returns 0, and the error term of ``apb_irq`` falls at edge
E0 + 3, two ``pclk`` edges after the write completes. An interrupt handler that
clears the bit and returns at once can therefore find ``apb_irq`` still high
for two more ``pclk`` cycles.

The bound follows from the path of the clear. The toggle changes at E0. The
constraints bound every path from ``apb_clk`` to ``core_clk`` to one core
period, so the new value is settled at the synchronizer's first stage within
943 ps. The first core edge after that takes it, at most one core period
later, and the second stage passes it on at the next edge. The pulse is then
high, and the sticky bit falls at the following edge, at most four core
periods (3.77 ns) after E0. The path back to the bit's two-flop synchronizer in
the APB domain has the same one-period bound, so the new level reaches its
first stage at most five core periods (4.7 ns) after E0, more than 5 ns before
E0 + 1. The first stage takes it at E0 + 1 and the second at E0 + 2. The read
data and the ``apb_irq`` register are decoded from the second stage, so the
access decoded at E0 + 2 still sees 1 and edge E0 + 3 is the first to see 0.
The clock insertion of both trees (under 300 ps) is small against the 5 ns
left, and the level never changes near a ``pclk`` edge, so these edges are
exact and not a range. The bound holds while four core periods plus the
crossing bound stay under one ``pclk`` period. Where they do not, the first
read of 0 and the fall of ``apb_irq`` can move to E0 + 4.

CTRL.GATE_OPEN
~~~~~~~~~~~~~~

When set, every clock gate of the core domain and of the APB register bank is
held open. It reaches the core domain through a two-flop synchronizer and has
no other effect on function. It is meant for the power-virus workload.

Requests that meet
------------------

============================================== ================================================
Case                                           Outcome
============================================== ================================================
CLAIM read by two cores                        APB serializes them: the first read gets 1, every later read 0 until PUSH
CLAIM with four descriptors queued             returns 0
PUSH with the queue full                       cannot happen: a claim is granted only with room
PUSH without claim                             PSLVERR, nothing changes
PUSH while ``rst_n`` is asserted               PSLVERR, nothing changes; the claim was already cleared by the reset
Window write without claim                     accepted; the engine does not check ownership
DONE with no completion                        reads 0, nothing changes
Staging read and write of one bank address     never sampled at one edge; the emitter skips a line while its partner slot (same address) has a row assigned but not written
PV macro at the key-to-payload boundary        one idle cycle separates the last key write from the first payload read of the same macro
Credit and emission for one ring in one cycle  both apply: the counter adds one and takes one, so it keeps its value; a line is picked only with a count above zero before that edge
Credit beyond 256 on one ring                  dropped; CREDIT_ERROR set, also when a pick takes one at the same edge
Credit beyond 256 at a CREDIT_ERROR clear      the overflow wins at the edge of the clear pulse, so the bit stays set, and one after the pulse sets it again
Credit beyond 256 before a clear's pulse       an overflow after the clearing write's E0 and before its pulse is cleared with the earlier error and not reported
``line_ready`` low with a line shown           the line and every output hold; the next line is not loaded
``line_ready`` toggling every cycle            every shown line transfers exactly once
``m_axi_arready`` low with a request shown     address and length hold; nothing is repeated or skipped
============================================== ================================================

Resets
------

Both resets are active low and asserted asynchronously. Each is released
through a two-flop synchronizer in its own domain and synchronized into the
other domain as well. Each reset must be held for at least four ``pclk``
periods (40 ns) with both clocks running, so that both sides of each crossing
queue see it. In ``test_mode`` the synchronizers are bypassed.

From the first ``clk`` edge after ``rst_n`` falls, ``m_axi_arvalid``,
``m_axi_rready``, ``line_valid`` and ``credit_ready`` are low, and a PUSH
fails. While ``presetn`` is asserted, ``apb_pready`` is low and no access is
taken.

=========================== =================================== ===================================
Descriptor state            ``rst_n`` alone                     ``presetn`` alone
=========================== =================================== ===================================
queued (not yet taken)      dropped                             dropped
running                     dropped; no further line or read    finishes; its completion is discarded
completion not yet read     dropped                             dropped
window and claim            window kept, claim cleared          window cleared, claim cleared
CTRL                        kept                                cleared
credit counters             cleared to zero                     kept
CREDIT_ERROR                cleared                             kept, also after an odd number of clears (E1)
clear toggle (1.1)          kept, followed by the core side     cleared, with no clear pulse
=========================== =================================== ===================================

The clear's synchronizer and edge register in the core domain have no reset.
They follow the toggle through a core reset, so that reset leaves no clear
behind. They also follow it through an APB reset, which returns the toggle to
0, but give no pulse, because the core side sees that reset from the fall of
``presetn`` until two ``clk`` edges after its rise. The toggle is cleared at
the first ``pclk`` edge of the reset, and the edge register has followed it
within five core periods (4.7 ns) after that, well inside the 40 ns minimum.

The fabric's read port and the cores' rings share ``rst_n`` with the engine,
so no read response or credit from before a reset can arrive after it. After
``rst_n`` is released, each ring returns one credit for each free line of its
buffer.

The APB domain is in reset from the first ``pclk`` edge at which ``presetn`` is
seen low until two edges after it is released, because the reset passes
through the synchronizer. ``apb_pready`` is low from the first ``pclk`` edge
after ``presetn`` falls, and first high after the third ``pclk`` edge after
``presetn`` rises. An access started before then waits and is taken normally.
A PUSH in the first ``pclk`` cycles after ``rst_n`` is released may still
fail, until STATUS.CORE_RESET reads 0.

Integration conditions
----------------------

* Each ring (core, column) must drain on its own: a core must never wait for
  lines of another column before it frees lines of this one, because one column
  chunk can send all its 256 lines to one ring.
* A ring returns a credit for each line of room, holding each credit until
  ``credit_ready`` is high, and never holds more than 256 lines.
* Tags must be unique among descriptors whose lines may still be in a ring, so
  that a core can tell where one descriptor's rows end.
* Column addresses are 32-byte aligned and the read port returns data in order.
