Design review
=============

The plan was reviewed against the requirements before design work started, by
working concrete cases through it. Each row gives the failing case, its
severity, the fix now in the specification (or the reason for none) and the
test or run that covers it. Rows C1 to C5 come from a second reading of the
plan, and rows E1 and E2 from working the release 1.1 change (ECO1) through
in the same way. That change makes CREDIT_ERROR write one to clear, in metal
on the 1.0 layout. Rows G1 to G5 come from working release 2.0 through in
the same way before its first layout. That release is the 1.15 GHz grade
(869 ps) in the pins and outline of 1.0. Rows G1 to G5 are covered by the
whole 2.0 sign-off, run 032, which passed. Rows H1 to H5 come from working
release 2.1 through before its first layout. That release is a new layout
of 2.0 whose only aim is to bring the virus power back to 74.8 mW. Rows J1
to J4, in the section Release 3.0, come from release 3.0, the square
derivative, and rows K1 to K10, in the section Release 4.0, from release
4.0, the compact derivative.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - Slots s and s + 1 shared a bank address, so slot 0 of partition 3 could
       be read at the edge that wrote the ninth row of partition 3 into slot 1
       at the same address. The bank returns X, and about 7% of lines
       collided in a cycle model.
     - high
     - Slots s and s + 2 share an address (address ``{p, s[0]}``, half
       ``s[1]``), and the emitter skips a line while its partner slot has a
       row assigned and not yet written, from a registered flag per line.
     - the bank model's X on a same-address read and write, the assertion on
       the bank ports, and the uniform and virus runs
   * - R2
     - ``line_ready`` sampled into a register before the output stage used it:
       a line shown at edge 10 with ready low at 10 and high at 11 and 12
       transferred twice. Two cycles of a registered ``m_axi_arready`` issued
       one burst twice.
     - high
     - ``line_ready`` and ``m_axi_arready`` drive the load enables of their
       output registers directly, with 515 ps and 535 ps for that fanout.
     - the stalls run (both ready inputs toggling every cycle and at random,
       checked line by line and burst by burst), and placed timing of both
       paths
   * - R3
     - A line holds an output entry for three cycles from pick to transfer,
       so a two-entry output stage gives at most 2/3 line a cycle: 4.8 rows a
       cycle at uniform keys, below 5.0, and the virus load cannot read a line
       every cycle.
     - high
     - A four-entry output stage, with picks in flight counted against its
       room, sustains one line a cycle.
     - the uniform run's rate figure, and the virus run's assertion of one
       line a cycle in steady state
   * - R4
     - Payload IDs taken from the PV read sampled at edge 5 straight into S1
       put the macro's clock-to-output (about 190 ps more than a flop) into
       the fill loop for three columns of four.
     - medium
     - The payload read is sampled at P1 and its data registered at P2, with
       one idle cycle at each key-to-payload boundary for the single port.
     - placed timing of the S1 paths at the slow corner, and the widths run
       (key and payload order for every column)
   * - R5
     - With seven lanes, group 1 spans bytes 7 of PV word 0 and 0 to 5 of word
       1, and the macro has no write mask. Seven banks cannot hold 32 x 4
       lines.
     - medium
     - PV words, staging lines and the eight banks stay at eight rows for any
       ``LANES``. Key IDs are gathered in a 64-bit register and written once
       per eight rows.
     - the lane-count simulation (tests/lanes) at ``LANES`` = 6, 7 and 8
       against the reference model's lines
   * - R6
     - The only way to force the clock gates open was their test enable,
       which also puts every flop in shift, so the virus load left the AR and
       APB gates opening only on transfers.
     - high
     - CTRL.GATE_OPEN, synchronized into the core domain, is ORed into every
       functional gate enable.
     - the virus run, which sets it (with it set, the engine was seen to run
       cycle for cycle as with the gates working), and the sign-off power run
       on that workload's steady window, in which the run also checks that
       GATE_OPEN stays set (run 021: 9.8 mW of clock power of 74.8 mW); the
       gated clocks' toggle counts were not read one by one
   * - R7
     - A 4 ns ``presetn`` pulse reset the APB write pointer of a queue while
       the core side kept its read pointer, so the core side read stale
       entries. A short ``rst_n`` replayed descriptors the same way.
     - high
     - Each queue is held in reset on both sides while either reset is
       asserted, each reset is synchronized into the other clock, and each
       reset lasts at least four ``pclk`` periods. The interface states what
       each reset does to queued, running and completed descriptors.
     - the core_reset and apb_reset runs, each in mid-traffic at the minimum
       width, with an access in the first cycle after the reset
   * - R8
     - A ring holding all its credits in the engine at a core reset never got
       them back: its counter restarted at zero and the partition stalled S1.
     - high
     - The rings share ``rst_n`` and return their free lines as credits after
       a reset. Counters have nine bits and a credit beyond 256 sets a sticky
       error and is dropped.
     - the core_reset run with credits in flight and full traffic afterwards
   * - R9
     - A synchronous reset never reached registers behind a closed gate, so a
       gate-level run from a random start raised ``line_valid`` on a line
       nobody wrote.
     - high
     - The gate wrapper ORs its domain's reset into the enable.
     - gate-level simulation from random starts (sign-off), and the
       four-state reset simulation (tests/reset_x) on the RTL and netlists
   * - R10
     - A constant radix field sends a whole chunk (256 lines) to one ring. An
       8-bit counter cannot hold 256 credits, and a core that frees key lines
       only after their payload arrives deadlocks the engine.
     - medium
     - Nine-bit counters, and the integration conditions require each ring to
       drain on its own.
     - the skew run (all rows of a chunk to one core, 256-line ring)
   * - R11
     - Four bumps a rail on a 200 x 100 um die put 10.7 mA of macro current
       alone on each VDD bump, about 5% drop against 2.4% at virus power.
     - high
     - The grid is sized from the virus power estimated at the first
       synthesis: an M5 to M7 mesh, M8 and M9 for power, 20 um landing squares
       on M9 whose straps carry the source points, the bank row under a bump
       row, bumps in a checkerboard.
     - sign-off power and IR on the virus run, and the project's check that
       no region of the IR map exceeds the limit (scripts/ir_map.py)
   * - R12
     - The locked cell figure of 100,000 lets synthesis reach 150,000 cells
       against a plan of 50,000.
     - none
     - No change. The locked figure is a ceiling at twice the estimate. The
       estimate is held by the cell count at the first synthesis.
     - the cell count recorded in runs/
   * - R13
     - A netlist with 35% SLVT cells, a 260-flop chain or a ten-cycle latency
       passed every locked limit.
     - medium
     - The latency is a locked goal on a bench figure. SLVT share and chain
       lengths are measured by the project's own scripts, and a miss stands
       in signoff/pending.
     - the latency run, and the project's scan and Vt checks
   * - C1
     - Descriptors A and B queued back to back: core 0's key ring receives
       A's lines then B's, and nothing in a line names its descriptor, so the
       core pairs B's first payload line with A's first key line.
     - high
     - Each line carries its descriptor's tag on ``line_tag``. Tags must be
       unique among descriptors whose lines may still be in a ring.
     - every bench run checks ``line_tag`` on every line, with descriptors
       back to back in the widths and apb runs
   * - C2
     - With word w of every line in bank w and every partition starting a
       chunk at word 0, a group whose eight rows use eight banks must have a
       single ID, so the virus load never switches the crossbar.
     - high
     - The virus run starts each chunk with groups that stagger the cores'
       fill counts, then sends groups of eight different cores whose fill
       positions differ, with lane-to-bank maps that change every group.
     - the virus run
   * - C3
     - A ring that leaves reset a cycle before the engine returns a credit
       that the engine ignores. With no ready on the credit port the ring
       believes it was counted and stays one line short.
     - high
     - A registered ``credit_ready`` output, low in reset and until the
       counters are clear. A ring holds each credit until valid and ready.
     - the core_reset run, with credits offered from the first cycle after the
       reset
   * - C4
     - A core reset between CLAIM and PUSH left the claim set: PUSH failed
       with PSLVERR and changed nothing, so CLAIM returned 0 to every core
       until an APB reset.
     - high
     - The claim is cleared when the APB side sees the core domain enter
       reset, and a core whose PUSH failed then starts again from CLAIM.
     - the core_reset run
   * - C5
     - The rule that set ``LANES`` by nearness to 50,000 instances picked six
       lanes, which cannot write all eight banks each cycle, so the virus load
       could not be run.
     - high
     - ``LANES`` is fixed at eight, and the instance count stays an estimate.
       The parameter still accepts six and seven.
     - the virus run at eight lanes, and the lane-count simulation of R5
   * - E1
     - After an odd number of clears the APB toggle holds 1, and an APB reset
       alone returns it to 0. A core side that only compares the
       synchronized toggle with its edge register takes that change for a
       clear. With one clear, then an overflow of ring (3, 1), then
       ``presetn`` low for 40 ns with ``rst_n`` high, CREDIT_ERROR reads 0
       after the reset, so the error is lost and ``apb_irq`` stays low once
       ERROR_IRQ_EN is set again.
     - high
     - The clear pulse is held off while the core domain sees the APB reset
       (``apb_reset_in_core``, asserted with ``presetn`` and released two
       ``clk`` edges after it rises). The toggle's reset reaches the edge
       register within five core periods of the first ``pclk`` edge of the
       reset, well inside the 40 ns minimum, so the core side has followed
       it before the pulse is allowed again.
     - the ECO bench's APB-reset case (errors and apb_reset runs, run 026)
       and the four-state reset simulation of the ECO netlist (run 026)
   * - E2
     - In 1.0 every spare flop hangs on the nearest leaf of its domain,
       mostly behind an unrelated clock gate. Used there, the synchronizer
       is clocked only when that gate opens, so a clear waits for unrelated
       traffic or, with the engine idle, never arrives. A toggle flop behind
       another gate than the access gate can miss the edge that decodes the
       write. Joined to free-running leaves instead, the far spares would arrive
       at up to 600 ps at SS, twice the insertion limit.
     - high
     - The ECO moves the clock pins of the four used flops onto leaves of
       the credit port gate (core) and of the APB access gate (APB), which
       run at every edge that the clear needs, so that the flops arrive
       inside the register window of 1.0 (skew 30 ps, insertion 300 ps at
       SS).
     - the clock check on the ECO layout with the four used spares counted
       among the registers (run 026). No scan link is added,
       since the flops stay off the chains.
   * - G1
     - 1.0's bank row is 8 x 8.37 + 4 x 15.12 + 3 x 0.054 = 127.6 um long
       from x = 113 um. A crossbar west of every bank needs every bank in R0
       with its own 15.12 um channel, a row of 187.9 um that runs into the PV
       pair at x = 96 to 144 um. In the mirrored pairs of 1.0 four banks
       face their pins east, away from such a crossbar. Nothing fits between
       the south strip and banks that stay under the bump row at y = 30 um.
     - high
     - The bank row and its channels stay as 1.0 built them, with the
       channels fed from the north. The crossbar, line table, arbiter and
       credit counters stand north of the row in the east half, and the line
       output stage stays in the south strip along the line pins.
     - the floorplan check of each unit's region (scripts/check_floorplan.py,
       whose region check comes with flow/regions.tcl; run 032: four fences
       99.3% to 99.9% inside, four guides 65.2% to 100%), the global route
       without overflow (runs 030 and 032), and the IR map (run 032: VSS
       1.63%, no 5 um region over)
   * - G2
     - The 56 scan ports stay for the drop-in. The APB domain's 1,022 flops
       take 5 chains of 204 and 205, so chains within 5% cap the longest at
       214 and the core domain's 51 chains at 10,914 flops, 105 above the
       2.0 synthesis. A pick retimed to hold a line one cycle longer needs a
       fifth output entry of about 275 flops, which puts the core chains at
       218 and the spread at 6.4%.
     - high
     - The specification states the ceiling of each domain, and every
       synthesis of changed RTL counts each domain's flops against it.
     - the chain check (scripts/check_floorplan.py, chain lengths and
       balance; run 032: 204 to 212 flops), and a count of each domain's
       flops at every synthesis (1,022 and 10,809 for the synthesis of commit
       e18ceed, unchanged through run 032)
   * - G3
     - In the functional mode the scan ports are held to 400 ps in and
       470 ps out. ``scan_out[35]``, the worst output of 1.1 at +64.9 ps
       (run 026), runs from an unpacker flop to the north edge and comes to
       about -9 ps at 869 ps.
     - medium
     - The scan ports are in the budgets at 869 ps, and each chain ends on a
       flop placed beside its ``scan_out`` pin.
     - the sign-off's port checks in the functional mode, with the
       ``scan_*`` budgets in signoff/biskra_cpe.toml, and the output margins
       of the timing models' check (run 032: every chain ends within 22.2 um
       of its pin, and the worst output margin is +150.2 ps on
       ``line_valid``)
   * - G4
     - ``line_ready`` enables the line output stage's clock gates and
       ``m_axi_arready`` the AR gate. An enable must arrive before its gate's
       clock, about 75 ps ahead of the leaves', so ``line_ready`` has about
       366 ps less the gate's setup, not 441 ps, and its margin of +96.8 ps
       at 943 ps (run 026) becomes about +23 ps.
     - medium
     - Both are budgeted as gate-enable paths with the gate's depth taken
       off, and those gates stay next to the south pins.
     - the sign-off's port and gating checks at SS, and ``make gating``
       (run 032: ``line_ready`` +108.9 ps, and +136.4 ps to a gate enable,
       ``m_axi_arready`` +72.9 and +141.0 ps, 160 gate enables at +34.8 ps
       or more)
   * - G5
     - Both crossing directions were bounded by a literal 943 ps in both
       modes, so at 869 ps a 900 ps path of a Gray pointer or queue word
       would pass although it is longer than one core period.
     - medium
     - constraints/periods.sdc sets the functional core period once, and
       constraints/crossings.sdc derives the bound from it in both modes.
     - the sign-off's crossing and timing checks with the 869 ps
       constraints (run 032, where the crossing paths keep over 600 ps of
       their 869 ps bound)
   * - H1
     - A tree sized for power was bounded only by skew and insertion at SS.
       An ICGx2 or BUFx2 on 40 SDFHx1 clock pins (about 25 fF) gives about
       96 ps of clock-pin slew at TT, over the sign-off's 60 ps, and the
       flops' clock-pin energy rises about 10% at 80 ps against 20 ps. Cells
       differ in their SS to FF delay ratio (1.7 for BUFx12f, 2.0 for
       ICGx2), so a stage balanced at SS comes about 8 ps early at FF, while
       the ECO stage's skew repair looked at SS only. A weaker leaf level
       also moves the models' mean arrival by about +20 ps at SS.
     - high
     - The tree builder sizes leaves to their load at a slew aim of 50 ps at
       SS (about 33 ps at TT). Skew is held to 30 ps at SS and at FF, and the
       ECO stage's skew repair checks both corners. The flops, tree and
       gates are judged together, and the mean arrival stays within 10 ps of
       2.0's or the integration notes give the shift.
     - the sign-off's clock slew, the clock check at both corners
       (scripts/check_clocks.py), the clock tree table (``make clock-tree``),
       the power table by class and the timing models' header (runs 035 and
       037)
   * - H2
     - The 10 ps hold margin of the tree and route stages absorbs about
       3.7 ps lost from global to extracted wires, and in 2.0 the ECO stage
       added only 20 hold buffers. With the margin at zero, most of the 3,259
       buffered hold paths sit at the repair point, lose up to 3.7 ps after
       routing and move into the ECO stage of a routed block. The flow reads
       hold at FF 0.3 ps more kindly than the sign-off.
     - high
     - The tree and route stages keep 4 ps, the ECO stage 1.5 ps. Scan links
       join flops of one leaf, so that most of the hold paths lose the
       derate of two branches.
     - hold at FF in the sign-off and the hold buffers of each stage in the
       run records (runs 035 and 037)
   * - H3
     - The plan moved cells to RVT, but the flow loaded LVT and SLVT only,
       so a cell moved to RVT would have had no arcs in the recovery and ECO
       stages. Moving every SLVT cell to LVT saves only about 0.25 mW at TT,
       and slower spare cells would hurt a later ECO.
     - medium
     - The RVT libraries are loaded at both corners in every stage from the
       recovery stage on, which is where RVT cells first appear, and no
       repair may pick them. Spare cells stay as placed.
     - the sign-off's timing of every moved cell and the power table by
       class (run 037)
   * - H4
     - 2.0 has 13,095 SLVT cells of 85,237 (15.36%). Removing about 2,300
       LVT buffers gives 15.79% with no SLVT cell added, so a bar of "share
       not above 2.0's" would fail and force SLVT cells back at a setup
       cost.
     - medium
     - The bar is an SLVT cell count of at most 13,095 and SLVT leakage at
       SS 100 C not above 2.0's 1.028 mW, with the 28% share limit kept.
     - the Vt check with ``--max-slvt`` in ``make signoff``
       (scripts/check_vt.py) and the power table's SLVT leakage (run 037)
   * - H5
     - The 74.8 mW goal and the activity floors stand in the project's
       configuration, which the lock does not compare, so the target could
       be relaxed unseen.
     - medium, not adopted
     - The locked limits are the requirements' and do not change for this
       release. The target stands in the specification and as goals in
       signoff/biskra_cpe.toml, and the run record and the README give the
       figure beside it.
     - the goals check of the sign-off (run 037)

Release 3.0
-----------

Release 3.0 is a second layout of 2.1, ``biskra_cpe_sq``, in a square die
of the same area, while ``biskra_cpe`` stays the block of the four-cluster
chip. Its plan was worked through against the requirements and the released
2.1 block before its first layout. The first of the four faults found is
kept by decision.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - J1
     - The requirements give the block a 2:1 rectangle with the AXI,
       line-stream and credit pins on its long south edge. The derivative's
       die is 171.18 um square and its locked goal asks an aspect of 0.99
       to 1.01, so no die meets both, and a square stated as a limit with
       nothing behind it would read as a relaxed target.
     - high, kept by decision
     - ``biskra_cpe`` keeps every requirement, the 2:1 outline among them.
       The derivative's outline is its own requirement, stated in the
       specification's section Release 3.0 and in the README, and differs
       from the requirements' outline in the aspect alone.
     - the derivative's locked goals on area and aspect, and its floorplan
       check (pin sides, pin order and start utilization), in runs 040 and
       041
   * - J2
     - 2.1 meets 74.8 mW by 25 uW, about 0.18 pF switched with random data,
       or roughly 900 um of its 643,842 um of wire. The derivative moves
       every wire, and about 100 bits a cycle over 55 um more to a line
       table further north would cost about 0.16 mW. The recovery stage
       already takes every class down to its floor.
     - high
     - Power is read by class against 2.1's table at the first routed
       database, before the tree is tuned. The levers are named beforehand,
       and the aim is 0.5 mW under the goal. A miss after three
       well-founded attempts is listed with its best figure.
     - the sign-off's power figure against the derivative's goal, and the
       power table by class against 2.1's (run 039: 74.581 mW at the first
       routed database; run 040: 74.045 mW)
   * - J3
     - 2.1's floorplan check holds every pin within 1 nm of the committed
       pin-order table. Written again from the square, ``line_valid`` moves
       from x = 122.172 to 86.748 um, and the check fails on every south pin
       of 2.1 at the head.
     - medium
     - The derivative's pin-order table, chain map, spare list, views, IR
       map and pictures are files of its own. The two pin-order tables are
       compared by edge and order only.
     - CI's floorplan check of 2.1 at the head, and the derivative's
       floorplan check against 2.1's order (CI on commit 0caa245, runs 040
       and 041)
   * - J4
     - The lock check needs an equal copy of every locked file. Commits
       362dfdc (2.0) and c1f4ec0 (2.1) have no copy of the derivative's
       limits, so their release runs beside the lock end SIGNOFF FAIL.
     - medium
     - Older releases are rebuilt in a folder away from the lock, as 1.0
       and 1.1 are, and the README's rebuild commands say so.
     - the rebuild of 2.1's views at the head with every checksum equal
       (run 042), and the README's rebuild commands

Notes for the designers
~~~~~~~~~~~~~~~~~~~~~~~

The review found these sound: 634 rows and 3,170 sites (29,302.6 um2,
inside the area window) at about 50.3% start utilization, a west column of
40.88 um beside the bank row, the PV pair on the 48 nm M4 grid at the north
edge, the pin order kept on the square with the closest neighbours 3 M5 and
7 M3 tracks apart, the west column's units at about 42%, twelve bumps inside
the die, and the farthest register about 257 um from ``clk`` (246 um in
2.1). It expected the last VSS strap on M7 to end short of the east core
edge. The first floorplan shows that band on VDD instead (last strap at
x = 159.95 um, about 9.6 um short), as 2.1 shows it on VSS (10.1 um). The
IR map is read there.

Release 4.0
-----------

Release 4.0 is a third layout of 2.1, ``biskra_cpe_dense``, in a 2:1 die
16% smaller, at 60% starting utilization. Its plan was worked against the
requirements, the locked limits and the measured figures of 2.1 and 3.0
(K1 to K4), then read once more against the budgets (K2 corrected, K5 to
K8). K9 and K10 were found at the first placements and global routes of
the derivative and are added here with their fixes. The first row is kept
by decision.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - K1
     - The requirements give the block 50% starting utilization. The
       derivative's locked area window, 24,310 to 24,810 um2, gives about
       60% on 2.1's netlist, so no die meets both.
     - high, kept by decision
     - As for J1, ``biskra_cpe`` and ``biskra_cpe_sq`` keep their outlines.
       The derivative's outline is its own requirement, stated in the
       specification's section Release 4.0 and in the README, and differs
       from the requirements' outline in the starting utilization alone.
     - the derivative's locked goals on area and aspect and its floorplan
       check (area, aspect, 60.27% start utilization), in runs 044 and 046
   * - K2
     - Five columns of 20 um landings at 50 um pitch need 220 um. A die at
       the narrow end of the window (219.4 um) holds four: eight landings
       at about 27 mA instead of ten at about 21 mA, with bank 7 about
       30 um from a column. M8 has no room for more straps.
     - high
     - The die is 221.40 x 110.70 um (4,100 sites, 410 rows, 24,509 um2,
       aspect 2.000), which keeps 2.1's ten landings. The floorplan check
       requires five columns and two rows of landings inside the die, in a
       full checkerboard. M7 straps may be added only where the global route
       shows room, and M8 is no lever.
     - the floorplan check's bump line, which fails on the die narrowed to
       219.4 um and on a list with one landing removed (faults
       ``die_too_narrow`` and ``bump_missing``), and the sign-off's IR check
       with the project's IR map (run 044: 1.25% and 1.27% at the first
       routed database, no strap added)
   * - K3
     - 3.0's commit aa818f1 has no copy of the new limits file, so its
       release run beside the lock ends on the lock check, as J4 found for
       2.0 and 2.1.
     - medium
     - The README's away-from-lock commands cover 3.0, and 2.1's command is
       run once and recorded.
     - run 043 (2.1 away from the lock, SIGNOFF PASS, every view checksum
       equal) and the rebuilds of 2.1's and 3.0's views at the head (run
       047)
   * - K4
     - 3.0 closes at +11.0 ps at SS, 1 ps over the floor, on the unpacker to
       partition and line table to pick paths. A denser die lengthens
       detours and gives repair less room.
     - medium
     - Those paths are read first at placement and global route, with the
       placed density of each region, before the tree.
     - run 044 (the CRC-32C into the partition is the worst placed path at
       +29.6 ps with ideal clocks; the line table's picks stand above
       +60 ps) and the sign-off's setup slack against +10 ps in run 046
   * - K5
     - The die loses about 10 um of height while the south strip, bank row
       and PV pair keep theirs, so the east half would hold about 6,300 um2
       of cells in about 8,500 um2 of rows, 74% against 2.1's 58%.
     - high
     - Regions are sized from each unit's cells grown by what 2.1's flow
       added to that unit (run 043's layout), the PV pair stands west of
       the bank row (x = 43.85 to 92.45 um), and the placement stage stops
       on a region planned above 62%.
     - the planned densities that the placement stage prints (49.5% to
       59.1% for the fences), the placed density per region of
       ``make density`` in runs 044 and 046, and the floorplan check's
       regions
   * - K6
     - Recovery spends slack down to its floor and the ECO repairs to its
       margin by the flow's timer, so the sign-off's slack is that margin
       plus the gap between the timers, 6 ps on 2.1 and 4 to 5 ps on 3.0. A
       smaller gap on denser routing fails the floor.
     - high
     - Both margins are 8 ps until the gap is measured on the first
       extracted database of the derivative, then 12 ps less that gap.
     - run 044 (gap 8.2 ps on the worst path, a line-table gate enable:
       -1.6 ps in the flow, +6.6 ps in the sign-off; margins 3.8 ps) and
       the sign-off's setup slack in run 046
   * - K7
     - The port-register spread of 10 ps was measured at 20.9 ps on 2.1 and
       11.5 ps on 3.0, and the ECO's skew repair only delays registers more
       than 28 ps early, so the dense layout can miss it again.
     - medium
     - The 10 ps is an aim. The bar is the timing models' check against the
       chip's port budgets, which carries the spread in the arcs, with the
       spread given at each corner. A step that balances the port
       registers' leaves was not tried.
     - the timing models' check in ``make signoff`` and the spread in the
       record of run 046 (11.5 ps at SS, 6.6 ps at FF, the models' check
       passing with +13.5 ps at SS)
   * - K8
     - With 17 um channels the row is 135.1 um, wider than the east half,
       so flush east it starts at x of about 84.9 um and narrows the west
       region by 7.5 um.
     - medium
     - The fallback is the 135.1 um row flush east, with the west units'
       densities read at its placement.
     - run 044 (the fallback placed the APB side's fence at 69.5% and
       lost 24 ps of placed setup, so the first floorplan was kept)
   * - K9
     - The column west of the PV pair is 42 um wide. Split between the
       unpacker and the APB side, as in 3.0, it holds both at about 57% of
       their cells as synthesized, and 61% with 2.1's growth, at the 62%
       bar.
     - medium
     - The unpacker's fence also takes 40 rows above the AXI strip, east
       to the bank row, where the read data enter, and the APB side keeps
       the top 50 um of the column.
     - the planned densities of the placement stage (unpacker 49.7%, APB
       side 59.1%) and ``make density`` in run 046
   * - K10
     - The strip under the bank row's west end, between the AXI strip and
       the banks, lies in no fence. On the first compact layout it took
       665 scatter-window cells, and the global route overflowed there,
       where the scatter's wires pass round bank 0.
     - medium
     - The R input registers' fence takes that strip east of bank 0, no cell
       may stand under bank 0, and the global route keeps less reserve on
       the horizontal layers.
     - the global routes of run 044 (no overflow on the sixth attempt) and
       the route stage's check in run 046
