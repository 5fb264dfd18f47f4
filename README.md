# Biskra-CPE

Biskra-CPE is the column partitioning engine of one 32-core cluster of an
in-memory analytics processor. Cores post descriptors over APB. The engine
reads a bit-packed key column over a 256-bit AXI4 read port, derives a 5-bit
core ID for every row (a radix field or CRC-32C), and steers each row, and the
rows of up to three payload columns, into 256-bit lines on a valid/ready
stream toward each core's ring buffer, under per-ring credits. It takes eight
rows a cycle, with ten SRAM macros in ASAP7, and is implemented flat as the
block `biskra_cpe`. The chip carries four of them.

Three layouts of the block are current, with one RTL and one function:

| Layout | Release | Outline | For |
|---|---|---|---|
| `biskra_cpe` | 2.2, recorded (run 049) | 241.92 x 120.96 um (2:1) | the four-cluster chip |
| `biskra_cpe_sq` | 3.1, recorded (run 052) | 171.18 x 171.18 um (square, the same area) | a chip with a square slot |
| `biskra_cpe_dense` | 4.0, recorded (run 057) | 221.40 x 110.70 um (2:1, 16% smaller) | a chip with a smaller 2:1 slot |

All three carry the repaired RTL of section Releases 2.2, 3.1 and 4.0 and
run the core clock at 869 ps (the 1.15 GHz grade of release 2.0). All
carry the cell name `biskra_cpe`, so a chip library holds one of them,
never two. Release 2.2 passed its whole record run with every own check,
under the 74.8 mW of virus power that the chip's supply allows each block.
The square layout 3.1 passed its whole record run 052 with every own
check, at 74.378 mW. The compact layout 4.0 passed its whole record run
057 with every own check, at 74.136 mW (section Releases 2.2, 3.1 and
4.0). None has had its release run. Releases 2.1 (commit c1f4ec0, release run 038) and 3.0
(commit aa818f1, release run 041) stay signed off as they were built, with
the two faults that the repair mends, and are rebuilt from their own
commits (Building); 3.0 stays the signed-off square layout.

![Release 2.2 placement, coloured by unit](doc/layout_units.png)

![Release 3.1 placement, coloured by unit](doc/sq/layout_units.png)

![Release 4.0 placement, coloured by unit](doc/dense/layout_units.png)

The pictures are placements coloured by unit, with the data entering in
the south-west and leaving in the south-east. In the square the data turn
north through the west column, cross under the PV pair and come down into
the bank row. In the compact die the PV pair stands west of the bank row,
over the partition, and the APB side and the unpacker share the column
beside it. Each was drawn from the build of its record run (runs 049,
052 and 057). doc/layout.png, doc/sq/layout.png and
doc/dense/layout.png show the routed blocks, the clock_tree.png beside
each the clock trees by level, and doc/layout_units_1_0.png the placement
of 1.0.

## Releases 2.2, 3.1 and 4.0: the repaired RTL

The three current layouts share one RTL, which mends two faults of 2.1's.
In S1 each partition has its own registered room flag, and a group waits
only for the flags of the partitions it has rows for, so a core whose ring
holds its lines back no longer stops the lines of the other 31
(doc/spec.rst, section Scatter). The room check is registered for the
group that P2 holds next, so the accept and the pipeline's advance come
from registers, as before, and an assertion holds it to the lookup of the
shown group's flags. The write side of each crossing queue counts zero
while it is held in reset, so STATUS.QUEUED no longer reads above 4 in the
pclk cycle after `rst_n` falls alone (doc/interface.rst, STATUS). The RTL
of the repair is that of commit 97998d9. The record run of 2.2 ran at
commit d00b660, and those of 4.0 and 3.1 at e089a2d; the commits between
them change the compact and square layouts' settings and the clock-tree
stage alone, for causes read at placement and global route
(runs/048_room_flag_first_layouts.rst):

* The square's M4 and M6 keep no global-route reserve, as the compact
  die's, since its global route was left one track over on two horizontal
  gcell edges above the banks.
* On the compact die the setup repair behind the clock tree places the
  crowded die again, and the unpacker's cells are legalized back into their
  fence after it (`fences_at_tree`).
* The square's line table guide also takes the rows beside the PV pair,
  where the placer draws about 40% of its cells toward the arbiter.

The record runs 050 (4.0) and 051 (3.1) at e089a2d failed on the virus
power, and 050 also on one clock pin's slew. On each, gated branches of the
tree came late on the routed database (on 4.0 the unpacker's U1 registers,
34 ps after the register mean at SS, and on 3.1 crossbar registers), and
the ECO rounds held the skew by delaying every early register: 699 skew
buffers on 3.1 and 956 on 4.0. Commit 62a135f changes the clock tree of
these two layouts alone, through their settings (doc/floorplan.rst). Late
clock gates are sized at the tree stage on the square too, the ECO stage
sizes each gated branch more than 12 ps after the register mean before it
adds skew buffers, and on the compact die, whose setup repair behind the
tree places the die again and moves the unpacker back into its fence, both
trees are built again after that repair. The router's own step for evening
out a routed tree was tried first and not kept
(runs/053_compact_tree_rebuilt.rst).

The square's record run 052 at commit 902c347 then passed (SIGNOFF PASS,
30 passed) with every own check: 74.378 mW, setup +10.8 ps at SS, hold
+9.6 ps at FF, register skew 28.7 ps at SS and 23.4 ps at FF, insertion
at most 271.7 ps, clock-pin slew 37.3 ps at TT, IR drop 1.50% (VDD) and
1.16% (VSS), 4,582 SLVT cells, the port registers within 17.1 ps of the
mean, with 57 skew buffers (run 051: 699)
(runs/052_signoff_3_1_sized_branches.rst). Run 052 wrote the
`biskra_cpe_sq` rows of runs/signoff.csv.

The compact layout with its tree built again took 73 skew buffers instead
of 956 and met the register skew, but bank 1's two clock pins arrived at
306.7 ps at SS, over the 300 ps insertion limit, because the core reset's
two synchronizer flops share the leaf of bank 1's gates, so that leaf
cannot move up (run 053). Taking those flops off the leaf at the tree
stage moved the rest of the flow and left setup at -10.2 ps (run 054, not
kept). Since commit 239fd0e the ECO stage instead moves the gate of a macro
clock pin over 290 ps up one level of the tree in each round, and bank 1's
pins come to 272.9 ps. The record run 055 at commit 419a8c1 then passed 29
checks and every own check, with setup +10.7 ps, hold +6.6 ps, register
skew 28.0 and 23.6 ps, insertion at most 277.8 ps and 68 skew buffers, and
failed on the virus power goal alone: 75.867 mW against 74.8 mW
(runs/055_signoff_4_0_macro_gates.rst).

Its trees held 822 buffers because the tree stage held the unpacker's
fence as a region until the stage ended, and the legalizer kept the rebuilt
tree's buffers and the repair's out of it. Since commit 5f0a73e the region
comes off right after the unpacker's cells are legalized back into it, and
the trees take 671 buffers. Since commit 8550914 the compact layout repairs
hold with the kit's delay cells (HB1xp67 to HB4xp67) as well as buffers,
which took its hold buffers from 3,038 to 1,929, and since commit c98c26c
the ECO stage takes those cells for buffers where they stand on an input
port, as sign-off does, and names a port buffer without a bus bit's
brackets. The record run 056 at commit bfb3095 then passed every check of
the sign-off, the virus power goal among them at 74.130 mW (1.737 mW under
run 055), with setup +14.8 ps, hold +7.4 ps, register skew 27.7 and 20.0 ps
and the port registers within 11.5 ps of the mean. It failed on one own
check: the slow timing model's input `line_ready` misses its budget by 8.2
ps, because the hold repair made an HB1xp67 of that port's buffer, which
takes 54.3 ps at SS (runs/056_signoff_4_0_fences_hold_cells.rst).

Since commit 0fb0cf4 the ECO stage puts the port buffer cell back wherever
the hold repair made a delay cell of an input port's own buffer, and
repairs hold again behind it. The record run 057 at commit f5d77f0 then
passed (SIGNOFF PASS, 30 passed) with every own check: 74.136 mW, setup
+14.9 ps at SS, hold +10.3 ps at FF, register skew 27.8 ps at SS and 20.7
ps at FF, insertion at most 269.9 ps, clock-pin slew 36.0 ps at TT, IR
drop 1.23% (VDD) and 1.25% (VSS), 10,658 SLVT cells, the port registers
within 11.5 ps of the mean, 45 skew buffers and 1,984 hold buffers, and
the timing models' worst input at +1.0 ps (`m_axi_rvalid`)
(runs/057_signoff_4_0_port_buffers.rst). Run 057 wrote the
`biskra_cpe_dense` rows of runs/signoff.csv. The views and figures of 4.0
below are run 057's.

At commit f5d77f0, as at bfb3095 and 239fd0e, the 2.2 and 3.1 layouts come
out byte for byte the same (every view, the GDS included, with the checksums below), so
their records stand for the head.

Four directed cases at the ports, run in CI, show the two faults: each
passes on the RTL and fails on a copy with the earlier text put back, and
the case with a group that must wait also fails on a copy whose room check
never stalls (doc/verification.rst, section Room flags and the queue
count).

Every figure of each layout is from its record run, `make signoff
SIGNOFF_FLAGS=--record` (and `signoff-sq`, `signoff-dense`) in the build
that made the layout. The failed runs 050, 051, 055 and 056 left no rows in
runs/signoff.csv, which keeps 2.2's rows, 3.1's of run 052 and 4.0's of
run 057:

| Figure | 2.2 (run 049) | 3.1 (run 052) | 4.0 (run 057) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, 30 passed, every own check | SIGNOFF PASS, 30 passed, every own check | SIGNOFF PASS, 30 passed, every own check |
| Virus power (goal at most 74.8 mW) | 74.458 mW | 74.378 mW | 74.136 mW |
| Setup slack, SS (at least +10 ps) | +11.0 ps | +10.8 ps | +14.9 ps |
| Hold slack, FF | +7.7 ps | +9.6 ps | +10.3 ps |
| Room check register, setup at SS by the flow's timer | +12.6 ps (+41.1 ps from it) | +15.7 ps (+57.6 ps from it) | +5.9 ps (+39.0 ps from it) |
| Mean core_clk arrival of the timing models, SS / FF | 233.4 / 137.2 ps | 252.9 / 150.9 ps | 231.9 / 132.7 ps |
| Port registers from the sign-off's mean, SS / FF | 11.4 / 8.6 ps (aim 10 ps) | 17.1 / 9.4 ps | 11.5 / 8.2 ps |
| Timing models' check, worst input / output margin at SS | +13.0 ps (`m_axi_rvalid`) / +39.4 ps (`credit_ready`) | +37.6 ps (`line_ready`) / +42.9 ps (`line_valid`) | +1.0 ps (`m_axi_rvalid`) / +68.2 ps (`line_core[1]`) |
| core_clk register skew, SS / FF | 27.7 / 16.5 ps | 28.7 / 23.4 ps | 27.8 / 20.7 ps |
| Insertion at SS, worst (a macro pin) | 269.3 ps | 271.7 ps (a register) | 269.9 ps (a macro pin) |
| Clock-pin slew at TT, sign-off / leaf drivers over 35 ps | 34.5 ps / 3 (worst 35.7 ps) | 37.3 ps / 15 (worst 38.5 ps) | 36.0 ps / 6 (worst 36.2 ps) |
| Clock-gate enables and ready inputs, worst margin at SS | gates +11.6 ps, `line_ready` +27.2 ps, `m_axi_arready` +42.6 ps | gates +7.3 ps, `line_ready` +37.3 ps, `m_axi_arready` +56.4 ps | gates +8.2 ps, `line_ready` +50.5 ps, `m_axi_arready` +67.3 ps |
| IR drop, VDD / VSS (at most 2.4%) | 1.16% / 1.60% | 1.50% / 1.16% | 1.23% / 1.25% |
| SLVT cells (at most 13,095 and 28%) | 10,198 (12.34%) | 4,582 (5.53%) | 10,658 (12.87%) |
| Skew buffers of the ECO stage | 34 | 57 | 45 |
| Hold buffers / repair buffers | 2,776 / 4,958 | not counted | 1,984 / 5,325 |
| Cells, synthesized / placed, cell area | 73,832 / 82,675, 11,681 um2 | 73,832 / 82,822 without taps, 11,725 um2 | 73,832 / 82,793, 11,683 um2 |
| Wire length | 640,361 um | 629,144 um | 646,291 um |
| Scan chains | 56, 204 to 213 flops, ends within 20.1 um | 56, 204 to 213 flops, ends within 15.3 um | 56, 204 to 213 flops, ends within 18.2 um |
| Floorplan check | 19 of 19 | passes | 20 of 20 |

The virus power rises by about 0.09 mW in the flops against 2.1, since the
32 new registers (31 more room flags and the registered check) switch at
every edge of the virus run with every gate open. The bench's figures are
the same for all three: 6.006 rows a cycle on uniform keys, key latency 8,
and virus windows of 2,049 or 2,050 cycles with 2,002 groups each, at
97.66% lanes and writes and 100% reads in the longest. The sign-off goal on
the window holds the rows on the lanes in it (16,016, at least 2.0's
16,015), since a window grows with its stall cycles as well as its rows.

The chip sees new timing models, netlists, SPEF, GDS and chain maps; the
pins, LEF abstracts, interface SDCs, grids and bump landings of each layout
are unchanged, and the mean clock arrivals move by a few picoseconds
(doc/integration.rst, section Releases 2.2, 3.1 and 4.0).

The views of each layout are built by `make views`, `make VARIANT=sq views`
and `make VARIANT=dense views`, into `build/views/biskra_cpe/`,
`build/sq/views/biskra_cpe/` and `build/dense/views/biskra_cpe/`. Bytes and
SHA-256 from the record runs (the LEF, models and SDCs equal to the
committed copies in views/, views/sq and views/dense):

| Layout | View | Bytes | SHA-256 |
|---|---|---|---|
| 2.2 (run 049, signed off) | biskra_cpe_slow.lib | 2,274,080 | 4cd3f35973a22381ee285d4fdc7347f8755aab9c6a017deff8c07afd3f7e1f8a |
| 2.2 (run 049, signed off) | biskra_cpe_fast.lib | 2,296,281 | 30f108fbcc3ee1bbb736e0d948d0721504b9e9d0fb326ad74fa0f47742bc7786 |
| 2.2 (run 049, signed off) | biskra_cpe.lef | 166,636 | de12b97425ae8e8b9f3adb95aee2460b55a5ec7494742ef1de3414f5e5c8e321 |
| 2.2 (run 049, signed off) | biskra_cpe_func.sdc | 5,937 | f994f6c786586a0115a2f26f51f739bd68dba113f62d51e6b35c6a681d477598 |
| 2.2 (run 049, signed off) | biskra_cpe_shift.sdc | 6,227 | 8492842df8bf2b928ae302c69eb2270b40e88027c93907319311a7c9c8800df5 |
| 2.2 (run 049, signed off) | biskra_cpe.gds | 147,541,250 | 9f74d7e5fbf8a73dbde4ec4cb8a657cef4f77f9c6c39f7f76017dfbee393cb4d |
| 2.2 (run 049, signed off) | biskra_cpe.v | 18,018,865 | 5a7489325157c621daaea03bbd557296526775eeef5fc53e1413153ed46b56d6 |
| 2.2 (run 049, signed off) | biskra_cpe_slow.spef and _fast.spef (equal) | 117,733,573 | 3a6198ba3d84dac267ff66311da0b1a2d00288f619c394845406ae3488c90ab6 |
| 3.1 (run 052, signed off) | biskra_cpe_slow.lib | 2,279,959 | 2fa0c99fba9ef05d30df72a7b7802bed57bb8a682350ebb95b76e68d5f2172d0 |
| 3.1 (run 052, signed off) | biskra_cpe_fast.lib | 2,304,404 | 69058443e06e5493acc3eeff1b1921f8b0dbd332490c2a29d5957f635d1fa815 |
| 3.1 (run 052, signed off) | biskra_cpe.lef | 166,467 | 6fad998cc49c1bc82980cc4d9e893fc0a4af97026ec01de52fe7afb247f62551 |
| 3.1 (run 052, signed off) | biskra_cpe_func.sdc | 5,937 | f994f6c786586a0115a2f26f51f739bd68dba113f62d51e6b35c6a681d477598 |
| 3.1 (run 052, signed off) | biskra_cpe_shift.sdc | 6,227 | 8492842df8bf2b928ae302c69eb2270b40e88027c93907319311a7c9c8800df5 |
| 3.1 (run 052, signed off) | biskra_cpe.gds | 145,487,050 | 2fbb633b018ea168b53c9249418c3c96a6f4d872796102f6a6cfef1ba67414aa |
| 3.1 (run 052, signed off) | biskra_cpe.v | 17,960,306 | 2d2bde0303fd09d7f7445c6e47817941fdc1a73acacc5af5a8cb16a15582c74a |
| 3.1 (run 052, signed off) | biskra_cpe_slow.spef and _fast.spef (equal) | 117,015,186 | 32f9ee5004433af3c1ae1702e0c38740ff76d391ff9ab3fd552aebe6e22b26fd |
| 4.0 (run 057, signed off) | biskra_cpe_slow.lib | 2,210,381 | 46beb4e1d348e0c9954b0a6a187dde796f7a1708d42352196e49c5d88aced83b |
| 4.0 (run 057, signed off) | biskra_cpe_fast.lib | 2,180,080 | b298b187603b4a0b3523bd14909bf7ae64ecb6a7e3dbf79de7857317ea902ec9 |
| 4.0 (run 057, signed off) | biskra_cpe.lef | 166,478 | c2f6a79995eda0cb6794bf482642ccb549b104c267ed105a8092694ae8923664 |
| 4.0 (run 057, signed off) | biskra_cpe_func.sdc | 5,937 | f994f6c786586a0115a2f26f51f739bd68dba113f62d51e6b35c6a681d477598 |
| 4.0 (run 057, signed off) | biskra_cpe_shift.sdc | 6,227 | 8492842df8bf2b928ae302c69eb2270b40e88027c93907319311a7c9c8800df5 |
| 4.0 (run 057, signed off) | biskra_cpe.gds | 146,131,230 | 7ee520ba69d042f5736688110ae9ffc00f951e0fc01a38eb40c5d8771216a575 |
| 4.0 (run 057, signed off) | biskra_cpe.v | 17,938,987 | 72ec2be1df54f1164bb287267249c0cf1b2e10dbe5b86babf61dc7bfafcb5625 |
| 4.0 (run 057, signed off) | biskra_cpe_slow.spef and _fast.spef (equal) | 118,122,863 | 90b17a8fa1734e3006719c847854536a6979f8bb0bd5b7d2c30aa48e88ae00b9 |

What stays open for the three layouts, with the items of 2.0 and 2.1 in
Status:

* No release run (`--release`) of 2.2, 3.1 or 4.0 has run, so they name no
  release commit.
* 4.0's timing models keep +1.0 ps on the worst input at SS
  (`m_axi_rvalid`), the thinnest margin of the three layouts (2.2: +13.0
  ps), since its tree's mean arrival is 25.7 ps earlier than run 055's. The
  flow's timer does not read the models' margin, so no stage of the flow
  holds it.
* The delay cells of 4.0's hold repair have a larger delay ratio between
  SS and FF than a BUFx2, so each picosecond of hold that they add at FF
  costs more setup at SS than a BUFx2's would.
* 4.0's room check register keeps +5.9 ps of setup at SS by the flow's
  timer, at the floor that the recovery stage keeps; the sign-off's worst
  setup is +14.9 ps.
* The record runs 049, 052 and 057 ran in the builds that made their
  layouts, not in fresh clones.
* 3.1's setup slack at SS is +10.8 ps, 0.8 ps over the +10 ps floor, and
  its port registers lie up to 17.1 ps from the mean, over the 10 ps aim;
  the timing models' check, the bar, passes. Its record run ran in the
  build that made the layout, at commit 902c347, not in a fresh clone.
* The lock allows the project's pending list only rows whose reason is the
  sign-off command's own fault, so these misses stand here and in the run
  records, not in tb/pending.
* 2.2's setup slack at SS is +11.0 ps, 1 ps over the +10 ps floor that
  keeps room for a metal change, on the partition's CRC-32C path.
* The port registers lie up to 11.4 ps from the mean on 2.2 (16.9 ps on
  3.1), over the 10 ps aim; the timing models' check, the bar, passes.
* The record run 049 ran in the build that made the layout, at commit
  d00b660, not in a fresh clone; every stage of that build came from
  committed inputs, as the content stamps hold.
* The directed cases run with one seed, and the counts of the earlier
  text's failures depend on the core period.
* DRC ran on 65 of the die's 325 windows on 2.2, as the sign-off samples.

## Release 4.0: the compact derivative

Release 4.0 is `biskra_cpe_dense`, the function of release 2.1 in a 2:1 die
at 60% starting utilization of 2.1's netlist instead of 50%: 221.40 x
110.70 um, 24,509 um2, 16% less than 2.1's. It keeps the RTL, ports, pin
order and layers on each edge, clocks, port budgets, macros, grid and bump
pitch, and the flow of 2.1 and 3.0 from the clock tree on. Its outline is
its own requirement, stated in the specification's section Release 4.0, and
differs from the requirements' outline in the starting utilization alone.
The layout's settings are flow/layout/biskra_cpe_dense.tcl, and `make
VARIANT=dense` builds it into build/dense.

The compact layout of the repaired RTL, with the figures of its record
run 057, is in section Releases 2.2, 3.1 and 4.0. The first record runs of
the compact layout, 045 and 046, ran on 2.1's RTL at commits c70f62a and
14edf19: run 045 failed only on the time-out of four timing audits, after
which the configuration doubles the time-outs (`patience = 2`), and run 046
ended SIGNOFF PASS at 74.701 mW and +12.0 ps (runs/045_signoff_4_0_timeout.rst,
runs/046_signoff_4_0.rst). Run 044 holds the first layouts and what they
taught (runs/044_compact_first_layouts.rst).

What was changed for the smaller die, each for a cause read at placement
or global route (runs/044_compact_first_layouts.rst): the PV pair stands
west of the bank row, so that the east units keep 2.1's free rows above the
banks; each region is sized from its unit's cells grown by what 2.1's flow
added to it, and the placement stage stops on a region planned above 62%;
the strip under the bank row's west end is fenced to the R input registers
and no cell stands under bank 0; the global route keeps 5 points less
reserve on M2, M3 and M5 and none on M4 and M6; a clock gate whose
registers come more than 10 ps late takes a stronger cell; and the unpacker's cells are
legalized back into their fence after the setup repair behind the tree,
which places the crowded die again (run 048). The plan's fallback, channels
of 17 um, was placed and not kept (APB side at 69.5% density, 24 ps less
placed setup).

The chip sees a new outline, new pin places in the same order
(doc/dense/pin_order.csv, held to 2.1's doc/pin_order.csv edge by edge),
2.1's ten bump landings in five columns and two rows at the derivative's own
places, new timing models with their own mean arrivals, a new LEF, netlist,
SPEF, GDS, chain map and IR map (doc/integration.rst, section Release 4.0).
The interface SDCs are byte for byte 2.1's.

## Release 3.0: the square derivative

Release 3.0 is `biskra_cpe_sq`, the function of release 2.1 in a square die
of the same area: the same RTL, ports, pin order on each edge, pin layers,
clocks, port budgets, macros, grid and bump pitch, and the flow of 2.1 from
the clock tree on. Its outline is its own requirement, stated in the
specification's section Release 3.0, and differs from the requirements'
2:1 in the aspect alone. The layout's settings are flow/layout/biskra_cpe_sq.tcl,
and `make VARIANT=sq` builds it into build/sq.

Release 3.0 is commit aa818f1, and it is signed off. The whole sign-off run
040, `make signoff-sq SIGNOFF_FLAGS=--record` in a fresh clone of commit
0534614 with an empty build folder, the first whole run of its final
inputs, ended SIGNOFF PASS with 30 checks passed, every goal (11 of 11, the
power goal among them) and every fault entry (13 of 13) passing, and every
own check passing, in about 90 minutes (runs/040_signoff_3_0.rst). Its figures
are the `biskra_cpe_sq` rows of runs/signoff.csv. The release run 041,
`make signoff-sq SIGNOFF_FLAGS=--release` in a fresh clone of aa818f1 with
an empty build folder, ended SIGNOFF PASS with 31 checks passed, the record
check finding every figure of run 040 (24 of 24), every view equal to run
040's and every own check passing, in about 90 minutes
(runs/041_release_3_0.rst). The commits
between 0534614 and aa818f1 changed documents, pictures and the record
only. Run 039 holds the first layouts of the square and what they taught
(runs/039_square_first_layout.rst).

| Figure | Release 2.1 (runs 037 and 038) | Release 3.0 (runs 040 and 041) |
|---|---|---|
| Die | 241.92 x 120.96 um, 50.36% at the start | 171.18 x 171.18 um (aspect 1.000), 50.23% at the start |
| Virus power | 74.775 mW | 74.045 mW (goal at most 74.8, aim 74.3) |
| Setup slack, SS | +15.6 ps | +11.0 ps (at least +10 ps) |
| Hold slack, FF | +6.5 ps | +9.4 ps |
| Mean core_clk arrival of the timing models, SS / FF | 230.9 / 137.2 ps | 240.1 / 144.0 ps, measured for the chip to take (the sign-off's own: 238.8 / 143.6 ps) |
| Port registers from that mean, worst | 20.9 ps | 11.5 ps (aim 10 ps; the models' check passes with it) |
| core_clk register skew, SS / FF | 28.0 / 22.2 ps | 26.7 / 17.6 ps |
| Insertion at SS, worst (a macro pin) | 276.5 ps | 279.2 ps |
| Skew buffers added by the two ECO rounds | 184 | 0 and 0 |
| Clock-pin slew at TT | 45.3 ps (sign-off); leaves 46.8 ps worst, 25.8 ps mean | 36.1 ps (sign-off); leaves 37.4 ps worst, 26.4 ps mean, 9 of 393 over 35 ps |
| Hold buffers | 2,955 | 2,221 |
| SLVT cells | 10,596 (12.67%) | 11,318 (13.76%) |
| IR drop, worst rail | 1.61% | VDD 1.49%, VSS 1.15% |
| Wire length | 643,842 um | 625,304 um |

The virus power by class, from the sign-off's instance table of run 040
(`make VARIANT=sq power-report`) against release 2.1's (runs/power_2_1.csv):

| Class | Cells, 2.1 | Cells, 3.0 | Power, 2.1 | Power, 3.0 | Change |
|---|---|---|---|---|---|
| flops | 11,839 | 11,839 | 18.48 mW | 18.44 mW | -0.03 |
| logic | 60,613 | 60,250 | 12.52 mW | 12.15 mW | -0.37 |
| clock tree buffers | 750 | 543 | 7.87 mW | 7.56 mW | -0.31 |
| clock gates | 160 | 160 | 0.80 mW | 0.78 mW | -0.02 |
| repair buffers | 5,101 | 4,972 | 3.45 mW | 3.63 mW | +0.18 |
| hold buffers | 2,955 | 2,221 | 1.01 mW | 0.75 mW | -0.26 |
| port buffers | 843 | 848 | 0.40 mW | 0.39 mW | -0.01 |
| spare cells | 1,400 | 1,400 | 0.14 mW | 0.14 mW | +0.00 |
| macros (3 mW each, and their pins) | 10 | 10 | 30.11 mW | 30.20 mW | +0.09 |
| block | | | 74.78 mW | 74.05 mW | -0.73 |

The square's wires are shorter, which takes 0.37 mW off the logic, and its
tree is balanced at its own stage: registers across a macro from their leaf
buffer get a buffer of their own, and the tree buffers that feed the bank
gates alone move up one level where they cannot be taken out, so neither
ECO round adds a skew buffer and the bank clocks are not late. The hold
buffers fall with the bank clocks (2,221 against 2.1's 2,955). The repair
buffers rise by 0.18 mW, and the flops are a little lower. The first square
layout, without the second change, had its bank clock pins at up to 329 ps
and drew 74.581 mW (runs/039_square_first_layout.rst).

The chip sees a new outline, new pin places in the same order
(doc/sq/pin_order.csv, held to 2.1's doc/pin_order.csv edge by edge), new
timing models with their own mean arrivals, a new LEF, netlist, SPEF, GDS,
chain map and IR map, and bump landings at the square's own places
(doc/integration.rst, section Release 3.0). The interface SDCs are byte for
byte 2.1's.

The views of release 3.0 are built at commit aa818f1 by `make VARIANT=sq views` into
`build/sq/views/biskra_cpe/`. Bytes and SHA-256 from run 040, each
equal in the release run 041:

| View | Bytes | SHA-256 |
|---|---|---|
| biskra_cpe_slow.lib (SS, committed in views/sq/) | 2,277,234 | 687cb1faccebeacd3f0abadefb8ba86e53de07eda8db14da1c4030a039e88212 |
| biskra_cpe_fast.lib (FF, committed in views/sq/) | 2,306,210 | 8e8b9dfaf44528e766b72e61bec2f858e00e8dc9f7a01069fd6dda730f4c2d06 |
| biskra_cpe.lef (committed in views/sq/) | 166,467 | 6fad998cc49c1bc82980cc4d9e893fc0a4af97026ec01de52fe7afb247f62551 |
| biskra_cpe_func.sdc (committed in views/sq/, equal to 2.1's) | 5,937 | f994f6c786586a0115a2f26f51f739bd68dba113f62d51e6b35c6a681d477598 |
| biskra_cpe_shift.sdc (committed in views/sq/, equal to 2.1's) | 6,227 | 8492842df8bf2b928ae302c69eb2270b40e88027c93907319311a7c9c8800df5 |
| biskra_cpe.gds | 144,504,798 | 4363c2e3f88169f7140ddf670f728d5849d8365efd2c3c76836b1d33bc412606 |
| biskra_cpe.v (netlist with scan) | 17,815,966 | ef30912d113101fd548c30dbf7580db59230567cf52d288a22811352a1aa2a10 |
| biskra_cpe_slow.spef and biskra_cpe_fast.spef | 116,212,593 each | 01bb10de49ca4197b61bab8e78a3fa3c8c2279563045291b5786a52c4b16a1e1 |

What stays open for 3.0, with the items of 2.0 and 2.1 below:

* The port registers lie up to 11.5 ps from the mean clock arrival (the
  sign-off's port skew), against the 10 ps aim. The timing models' check
  passes with that spread, with the worst margins at SS on `m_axi_rvalid`
  (+28.1 ps) and `credit_ready` (+25.9 ps), so the chip's interface timing
  stands with it. 2.1 had 20.9 ps.
* Setup at SS is +11.0 ps by the sign-off, 1 ps above the +10 ps floor that
  keeps room for a metal change.
* Nine leaf buffers are above the 35 ps aim for the clock-pin slew at TT
  (worst 37.4 ps, output-stage leaves under the bank row), and none above
  the sign-off's 60 ps.
* Not every leaf is clear of the macros: of seven leaves with registers
  across a macro from their leaf buffer, one group of registers moved to a
  buffer of its own, and 12 registers in groups of fewer than four stayed on
  their leaves (run 040). Neither ECO round needed a skew buffer for them.
* The plan's power lever of a line table against the banks' channel mouths
  was not taken: a guide there held a quarter of the table's cells, whose
  wires run mostly to the allocator and the arbiter, and the power aim was
  met without it (run 039). The alternative floorplan (two rows of two bank
  pairs) was not tried, since the west column and the R path of the first
  met their targets at placement.
* SLVT leakage at SS 100 C is 0.855 mW in 11,318 SLVT cells, above 2.1's
  0.805 mW though under 2.0's 1.028 mW, which was 2.1's bar.
* The worst IR region lies in the east band beside bank 7, where the last
  VDD strap on M7 ends 9.6 um short of the core edge: VDD 10.46 mV (1.49%)
  at x = 165 to 170 um, y = 25 to 30 um, under the 16.8 mV limit.
* Releases 2.0 and 2.1 are rebuilt from their commits in a folder away
  from the lock (Building). 2.1's command passed in run 043 of release 4.0;
  2.0's was not run.

## Release 2.1

Release 2.1 is commit c1f4ec0, and it is signed off. The whole sign-off run 037, `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit a6019f4 with an empty
build folder, passed every check of the design, the power goal among them,
and every own check, but ended SIGNOFF FAIL on one fault entry of the
project's own configuration: the fault that should make the Vt check fail
no longer did so after the power recovery (runs/037_signoff_2_1.rst). The
fault was fixed (commit ded3973), and the figures of run 037 are the
`biskra_cpe` rows of runs/signoff.csv. The release run 038, `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone of c1f4ec0 with an empty build
folder, ended SIGNOFF PASS with 31 checks passed, the record check finding
every figure of run 037 (23 of 23), the fixed fault passing, and every own
check passing, in 81 minutes (runs/038_release_2_1.rst). The commits up to
the repaired RTL add the derivatives and leave 2.1's views unchanged (runs
042 and 047); the repaired RTL makes the layout of 2.2. The commits between a6019f4 and c1f4ec0 changed
no input of the layout. Runs 035 and 036 are the two layouts before it
(runs/035_first_layout_2_1.rst, runs/036_rvt_recovery.rst).

The virus power by class, from the sign-off's instance table of run 037
(`make power-report`) against release 2.0's (runs/power_2_0.csv):

| Class | Cells, 2.0 | Cells, 2.1 | Power, 2.0 | Power, 2.1 | Change |
|---|---|---|---|---|---|
| flops | 11,839 | 11,839 | 19.06 mW | 18.48 mW | -0.59 |
| logic | 60,197 | 60,613 | 12.86 mW | 12.52 mW | -0.34 |
| clock tree buffers | 744 | 750 | 9.96 mW | 7.87 mW | -2.09 |
| clock gates | 160 | 160 | 0.74 mW | 0.80 mW | +0.06 |
| repair buffers | 5,012 | 5,101 | 3.65 mW | 3.45 mW | -0.20 |
| hold buffers | 5,042 | 2,955 | 1.65 mW | 1.01 mW | -0.64 |
| port buffers | 843 | 843 | 0.44 mW | 0.40 mW | -0.04 |
| spare cells | 1,400 | 1,400 | 0.14 mW | 0.14 mW | +0.00 |
| macros (3 mW each, and their pins) | 10 | 10 | 30.11 mW | 30.11 mW | +0.00 |
| block | | | 78.62 mW | 74.78 mW | -3.84 |

Where it came from: the clock tree sized by load (566 buffers of four sizes
and 184 skew buffers of the ECO rounds, in place of 740 BUFx12f and 4), 2,955 hold buffers in place of 5,042 (chains cut by
clock leaf, 4 ps of hold padding in place of 10), and a power-recovery stage
on the routed block that sized 7,125 cells one drive down and moved 703 SLVT
cells to LVT and 9,831 flops and 23,724 logic cells to RVT where setup kept
6 ps by the flow's timer. Leakage at SS 100 C fell from 2.108 to
1.440 mW, 0.805 mW of it in 10,596 SLVT cells (2.0: 1.028 mW in
13,095).

| Figure | Release 2.0 (runs 032 and 033) | Release 2.1 (runs 037 and 038) |
|---|---|---|
| Virus power | 78.6 mW | 74.775 mW (goal at most 74.8 mW) |
| Setup slack, SS | +27.6 ps | +15.6 ps (at least +10 ps) |
| Hold slack, FF | +8.6 ps | +6.5 ps |
| Mean core_clk arrival of the timing models, SS / FF | 236.8 / 141.3 ps | 230.9 / 137.2 ps (within 10 ps) |
| core_clk register skew, SS / FF | 26.5 / 18.8 ps | 28.0 / 22.2 ps |
| Clock-pin slew at TT | not recorded | 45.3 ps worst by the sign-off's clock check; 46.8 ps worst and 25.8 ps mean at the leaf drivers by the clock tree table (aim about 35 ps, limit 60 ps) |
| SLVT cells | 13,095 (15.36%) | 10,596 (12.67%) |
| Hold buffers | 5,042 | 2,955 |
| IR drop, VDD / VSS | 1.21% / 1.63% | 1.18% / 1.61% |

The chip sees less virus power, new timing models whose means stay within
10 ps of 2.0's, and a new netlist, SPEF, GDS and chain map. The pins, the
LEF abstract (byte for byte that of 1.0), the two interface SDCs, the grid
and the bump landings do not change (doc/integration.rst, section Release
2.1).

The views of release 2.1 are built at commit c1f4ec0 by `make views` into
`build/views/biskra_cpe/`. Bytes and SHA-256 from the release run 038, each
equal to run 037's:

| View | Bytes | SHA-256 |
|---|---|---|
| biskra_cpe_slow.lib (SS, committed in views/) | 2,282,702 | 054806480e71a54a1890661edda858e446f4fb135db9e8d60fc31caeb3bf30bd |
| biskra_cpe_fast.lib (FF, committed in views/) | 2,304,419 | 9a049f5cefa2fd5f556638cd67d9359f62ca8ad90c68e2a6d9f1f89f265f130d |
| biskra_cpe.lef (committed in views/, equal to 1.0's) | 166,636 | de12b97425ae8e8b9f3adb95aee2460b55a5ec7494742ef1de3414f5e5c8e321 |
| biskra_cpe_func.sdc (committed in views/, equal to 2.0's) | 5,937 | f994f6c786586a0115a2f26f51f739bd68dba113f62d51e6b35c6a681d477598 |
| biskra_cpe_shift.sdc (committed in views/, equal to 1.0's) | 6,227 | 8492842df8bf2b928ae302c69eb2270b40e88027c93907319311a7c9c8800df5 |
| biskra_cpe.gds | 147,754,330 | b72e00668a31e62d32214d0e08fe89d6cdf95d3c9969b7b753a1a625e02c596b |
| biskra_cpe.v (netlist with scan) | 17,912,097 | c2636eec391f04023e9d971392804da1aca9806e76ffe831f8b1d300cc515bb7 |
| biskra_cpe_slow.spef and biskra_cpe_fast.spef | 117,099,418 each | d57ed1dded63ec271b68861d623a9a61c43da323f3cdf0761a38307a2aec463b |

What stays open for 2.1, with the items of 2.0 under Status:

* The whole --record run 037 ended SIGNOFF FAIL on one fault entry of the
  project's own configuration (every design check passed). The entry was
  fixed and passed on run 037's build and in the release run 038, but no
  --record run was repeated with it.
* The power goal is met by 25 uW. The layout is the same at every build of
  the same inputs at eight threads (the DEF of run 037 equals that of run
  036), so the figure repeats, but any change to the flow or the netlist
  must be set against the goal again.
* The recovery stage sizes cells down and changes their Vt, but takes no
  buffer out. Removing a buffer on the routed block would join its nets and
  route them again, and the goal was met without it.
* The recovery stage's own checks leave setup a little under its floor
  (+3.5 ps after the RVT moves against 6 ps), because a flop moved to RVT
  changes the load of its clock leaf. The ECO stage repairs setup up to the
  same 6 ps afterwards (5 endpoints in run 037's build).
* The RVT libraries are read from the recovery stage on, where RVT cells
  first appear, and not in the stages before it: loaded there, they moved
  the timing-driven placement although no repair could pick them.
* XOR2 and XNOR2 cells stay out of the RVT moves, because the kit's RVT FF
  view of them has an arc from A to Y that their SS view lacks.
* Five leaf buffers are above the 35 ps aim for the clock-pin slew at TT
  (worst 46.8 ps, a leaf of the scatter window that spans bank 0), and none
  above the sign-off's 60 ps.
* Release 2.0 was rebuilt from 362dfdc in a worktree beside this tree with
  `make views` (10 minutes), and every view came out with the SHA-256 of
  the Release 2.0 table below, the GDS's included. Its sign-off was not run
  again in this work.

## Release 2.0

Release 2.0 is commit 362dfdc, and it is signed off. The whole sign-off run
032, `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit
dffb713 with an empty build folder, ended SIGNOFF PASS with 30 checks passed
and every own check passing (runs/032_signoff_2_0.rst), and its figures are
the `biskra_cpe` rows of runs/signoff.csv. The release run 033, `make
signoff SIGNOFF_FLAGS=--release` in a fresh clone of 362dfdc with an empty
build folder, ended SIGNOFF PASS with 31 checks passed, the record check
finding every figure of run 032 (23 of 23), and every own check passing, in
51 minutes (runs/033_release_2_0.rst). The commits between the two changed
no input of the layout. The `biskra_cpe` rows of runs/signoff.csv at
362dfdc are run 032's; at the head of this tree they are 2.2's.

| Figure | Release 1.1 (run 026) | Release 2.0 (runs 032 and 033) |
|---|---|---|
| Core clock, functional mode | 943 ps | 869 ps |
| Setup slack, SS | +33.2 ps | +27.6 ps |
| Hold slack, FF | +7.8 ps | +8.6 ps |
| Mean core_clk arrival at the registers, SS / FF | 230.7 / 136.8 ps | 236.8 / 141.3 ps |
| core_clk register skew, SS | 22.8 ps | 26.5 ps |
| Virus power | 74.8 mW | 78.6 mW |
| IR drop, VDD / VSS | 1.24% / 1.61% | 1.21% / 1.63% |
| SLVT share | 1.52% | 15.36% |
| Cells, synthesized / placed | 72,963 / 85,925 | 74,044 / 85,237 |
| Scan flops on chains | 11,827 (ECO1's four off the chains) | 11,831 |
| Mutants caught, all / control | 30 of 30, 19 of 20 | 29 of 30, 19 of 20 |

The chip sees a new period, new timing models with a later mean clock
arrival, more virus power, a new netlist, SPEF and GDS, and a new chain map.
The pins, the LEF abstract (byte for byte that of 1.0), the grid and the
bump landings do not change (doc/integration.rst, section Release 2.0).

The views of release 2.0 are built at commit 362dfdc by `make views` into
`build/views/biskra_cpe/`. Bytes and SHA-256 from the release run 033, each
equal to run 032's:

| View | Bytes | SHA-256 |
|---|---|---|
| biskra_cpe_slow.lib (SS, committed in views/) | 2,250,572 | 34a9eb81f8c29eb465e1cf8ec83f7150ee14257e0a90a90796ec8dd3c1ed633a |
| biskra_cpe_fast.lib (FF, committed in views/) | 2,260,529 | 7052f74d5189a23869347b413c9312f7644ec9a953db19c3124ae8f119816ae3 |
| biskra_cpe.lef (committed in views/, equal to 1.0's) | 166,636 | de12b97425ae8e8b9f3adb95aee2460b55a5ec7494742ef1de3414f5e5c8e321 |
| biskra_cpe_func.sdc (committed in views/) | 5,937 | f994f6c786586a0115a2f26f51f739bd68dba113f62d51e6b35c6a681d477598 |
| biskra_cpe_shift.sdc (committed in views/, equal to 1.0's) | 6,227 | 8492842df8bf2b928ae302c69eb2270b40e88027c93907319311a7c9c8800df5 |
| biskra_cpe.gds | 145,354,894 | 428923c3a6be1e9798e3e5466b88e30c13203bce6a8ebcc6f780441cd7a0d011 |
| biskra_cpe.v (netlist with scan) | 18,103,917 | 0835c9cfc7eaea43479762e8cecfe6969767f5585c47e716a0a5aef8c046bff3 |
| biskra_cpe_slow.spef and biskra_cpe_fast.spef | 118,508,323 each | 30c67e0583eccd9f2914283a03f96cf3299c9e8d3074cab82c0a030a8d078265 |

The GDS is written with a zero header time, so its checksum repeats: the
working build of run 030 and the clean builds of runs 032 and 033 gave the
same one.

## Targets and results

Release 1.0 is the layout built by the flow, signed off in its release run
021. Release 1.1 is that layout with one metal-only change, ECO1, signed off
in run 026 (`make signoff-eco1 SIGNOFF_FLAGS=--record` of commit a6bc00b) and
again in its release run 027. Release 2.0 is a new layout at 869 ps, signed
off in run 032 and again in its release run 033. Release 2.1 is a new layout
of 2.0 at lower power, recorded in run 037 and signed off in its release run
038. Release 3.0 is the square derivative of 2.1, recorded in run 040 and
signed off in its release run 041; its outline is its own requirement, and
every other limit is 2.1's. Releases 2.2, 3.1 and 4.0 are the current
layouts, on the repaired RTL: 2.2 on 2.1's floorplan, recorded in run 049,
3.1 on 3.0's, recorded in run 052, and 4.0, the compact derivative of 2.1,
recorded in run 057 (its first record runs 045 and 046 were on 2.1's
RTL); none has had its release run. Each column names its run; the
figures of 3.1 and of 4.0 on the repaired RTL stand in section Releases
2.2, 3.1 and 4.0 and not in a column here.
Figures that rest on the macros' typical-only timing or on their assumed
3 mW each are estimates.

| Target | Limit | Release 1.0 (run 021) | Release 1.1 (run 026) | Release 2.0 (runs 032 and 033) | Release 2.1 (runs 037 and 038) | Release 3.0 (runs 040 and 041) | Release 2.2 (run 049) | Release 4.0 on 2.1's RTL (runs 045 and 046) | Source |
|---|---|---|---|---|---|---| --- |---|---|
| Core clock, setup (SS, 5% OCV, 28 ps uncertainty) | 943 ps (1.0, 1.1), 869 ps (2.0) | +33.1 ps slack, both modes | +33.2 ps, both modes | +27.6 ps, both modes | +15.6 ps, both modes (at least +10 ps for 2.1) | +11.0 ps, both modes (at least +10 ps) | +11.0 ps, both modes (at least +10 ps) | +12.0 ps, both modes (at least +10 ps) | sign-off |
| Hold (SS and FF, 8 ps uncertainty) | 0 ps | +7.8 ps slack (FF) | +7.8 ps (FF) | +8.6 ps (FF) | +6.5 ps (FF) | +9.4 ps (FF) | +7.7 ps (FF) | +10.1 ps (FF) | sign-off |
| APB clock and scan shift | 10 ns | met | met | met | met | met | met | met | sign-off |
| Port budgets (AXI 380/420, line 400/470, APB 4.5 ns) | as locked | met, from the mean clock arrival; port registers within 10.4 ps of it | met, port registers within 10.4 ps | met, port registers within 9.2 ps | met, port registers within 20.9 ps | met, port registers within 11.5 ps | met, port registers within 11.4 ps | met, port registers within 11.5 ps | sign-off |
| Ready inputs as clock-gate enables, SS | margin of 0 ps or more | not reported | not reported | `line_ready` +108.9 ps (+136.4 ps to a gate), `m_axi_arready` +72.9 ps (+141.0 ps), 160 gates at +34.8 ps or more | `line_ready` +30.0 ps (+80.9 ps to a gate), `m_axi_arready` +27.5 ps (+134.6 ps), 160 gates at +6.6 ps or more | `line_ready` +21.4 ps (+75.7 ps to a gate), `m_axi_arready` +45.4 ps (+138.1 ps), 160 gates at +6.5 ps or more | `line_ready` +27.2 ps (+71.3 ps to a gate), `m_axi_arready` +42.6 ps (+138.0 ps), 160 gates at +11.6 ps or more | `line_ready` +14.4 ps (+40.2 ps to a gate), `m_axi_arready` +79.2 ps (+194.4 ps), 160 gates at +5.9 ps or more | `make gating` |
| Slew, capacitance | Liberty | worst slew 252.4 ps against 320 ps | worst slew 252.4 ps | worst slew 232.3 ps | met | met | met | met | sign-off |
| Uniform-key rate through the scatter | at least 5.0 rows a cycle | 6.006 | 6.006 | 6.006 | 6.006 | 6.006 | 6.006 | 6.006 | bench run `test=uniform` |
| Key word to staging write | at most 9 cycles | 8 | 8 | 8 | 8 | 8 | 8 | 8 | bench run `test=latency` |
| Virus power, steady window of the virus run | none | 74.8 mW (30.1 mW macros, 9.8 mW clock) | 74.8 mW (30.1 mW macros, 9.8 mW clock) | 78.6 mW (30.1 mW macros, 10.7 mW clock) | 74.775 mW (goal of 2.1: at most 74.8 mW), 30.1 mW macros, 8.7 mW clock | 74.045 mW (goal at most 74.8 mW, aim 74.3 mW), 30.2 mW macros, 8.3 mW clock | 74.458 mW (goal at most 74.8 mW), 30.1 mW macros, 8.4 mW clock | 74.701 mW (goal at most 74.8 mW), 30.1 mW macros, 8.3 mW clock | sign-off (estimate) |
| Static IR drop at virus power, per rail | 2.4% (3% at 1.25 times) | VDD 1.24%, VSS 1.61%, no 5 um region over | VDD 1.24%, VSS 1.61%, no 5 um region over | VDD 1.21%, VSS 1.63%, no 5 um region over | VDD 1.18%, VSS 1.61%, no 5 um region over | VDD 1.49%, VSS 1.15%, no 5 um region over | VDD 1.16%, VSS 1.60%, no 5 um region over | VDD 1.23%, VSS 1.23%, no 5 um region over | sign-off and scripts/ir_map.py (estimate) |
| SLVT share | at most 28% of cells | 1.52% | 1.52% | 15.36% | 12.67%, 10,596 cells (at most 13,095 for 2.1) | 13.76%, 11,318 cells (at most 13,095) | 12.34%, 10,198 cells (at most 13,095) | 11.64%, 9,767 cells (at most 13,095) | scripts/check_vt.py |
| Scan chains | at most 250 flops, within 5% | 56 chains, 204 to 212 flops | the same 56 chains | 56 chains, 204 to 212 flops, each ending within 22.2 um of its `scan_out` | the 56 chains of 2.0, cut again by clock leaf, 204 to 212 flops | 56 chains, 204 to 212 flops, each ending within 13.4 um of its `scan_out` | 56 chains, 204 to 213 flops, each ending within 20.1 um of its `scan_out` | 56 chains, 204 to 212 flops, each ending within 11.8 um of its `scan_out` | scripts/check_floorplan.py |
| Scan shift through every chain | passes | passes, and the chain diagnosis names 19 planted faults | the same | the same, on the 2.0 chains | the same, on the 2.1 chains | the same, on the 3.0 chains | the same, on the 2.2 chains | the same, on the 4.0 chains | tools/scan_flush.sh and `make scan-diagnosis` |
| Outline | 2:1 at 50% start, 28,970 to 29,560 um2 | 241.92 x 120.96 um (29,263 um2), 50.11% | unchanged | the same die, 50.36% | the same die, 50.36% | the derivative's own square: 171.18 x 171.18 um (29,303 um2, aspect 1.000), 50.23% | 2.1's die, 241.92 x 120.96 um | the derivative's own 2:1 at 60%: 221.40 x 110.70 um (24,509 um2, aspect 2.000), 60.27%, ten bumps in five columns and two rows | sign-off goal and scripts/check_floorplan.py |
| Pins | AXI, line and credit south in bit order, rest north | 617 south in order, 204 north | unchanged | unchanged, each within 1 nm of 1.0's place | unchanged, each within 1 nm of 1.0's place | 617 south and 204 north in 2.1's order edge by edge, each within 1 nm of doc/sq/pin_order.csv | unchanged, each within 1 nm of 1.0's place | 617 south and 204 north in 2.1's order edge by edge, each within 1 nm of doc/dense/pin_order.csv | scripts/check_floorplan.py |
| Unit regions of the floorplan | fences 90%, guides 60% inside | none | none | fences 99.3% to 99.9%, guides 65.2% to 100% | as 2.0 (the same placement) | fences 98.7% to 99.9%, guides 79.4% to 99.9% | fences 97.8% to 99.7%, guides 62.3% to 99.0% | fences 99.2% to 99.8%, guides 81.5% to 100%; placed density 49.4% to 62.6% | scripts/check_floorplan.py |
| Routing layers | signal M1 to M7, M8 and M9 power | signal M2 to M7 | signal M2 to M7, M8 and M9 unchanged | signal M2 to M7 | signal M2 to M7 | signal M2 to M7 | signal M2 to M7 | signal M2 to M7 | sign-off routing, and frozen for 1.1 |
| Clock trees | skew 30 ps, insertion 300 ps at SS | core_clk skew 22.8 ps (SS), 15.5 ps (FF); insertion 274.3 ps, macros 247.9 to 274.3 ps | the same, with the four moved spare flops at 228.9 to 231.8 ps (core_clk) and 136.7 ps (apb_clk) | core_clk skew 26.5 ps (SS), 18.8 ps (FF); insertion 274.4 ps, macros 240.3 to 274.4 ps | core_clk skew 28.0 ps (SS), 22.2 ps (FF); insertion 276.5 ps, macros 260.2 to 276.5 ps; clock-pin slew at TT 45.3 ps worst by the sign-off, 46.8 ps at the worst leaf driver by `make clock-tree` | core_clk skew 26.7 ps (SS), 17.6 ps (FF); insertion 279.2 ps, macros 220.6 to 279.2 ps; clock-pin slew at TT 36.1 ps worst by the sign-off, 37.4 ps at the worst leaf driver by `make clock-tree` | core_clk skew 27.7 ps (SS), 16.5 ps (FF); insertion 269.3 ps, macros 257.8 to 269.3 ps; clock-pin slew at TT 34.5 ps worst by the sign-off, 35.7 ps at the worst leaf driver by `make clock-tree` | core_clk skew 27.9 ps (SS), 15.0 ps (FF); insertion 276.8 ps, macros 234.7 to 276.8 ps; clock-pin slew at TT 37.4 ps worst by the sign-off, 38.9 ps at the worst leaf driver by `make clock-tree` | scripts/check_clocks.py |
| Metal-only change | cells added, removed and moved 0 | none | 0, 0 and 0; 51 nets changed | none | none | none | none | none | sign-off frozen and goals |
| DRC, LVS | no error beyond a stock block's | pass; DRC on 65 of the die's 325 windows of 10 um, as the sign-off samples | pass, sampled the same way | pass, sampled the same way; 25 more draws passed, 290 of 325 windows in all (run 034) | pass, sampled the same way (65 of 325 windows) | pass, sampled the same way | pass, sampled the same way (65 of 325 windows) | pass, sampled the same way (56 of 276 windows) | sign-off |
| Equivalence, RTL to netlist | proved | proved (equiv); rtl by proof, with 1,595 of 37,240 points over 20,000 random cycles | proved against the patched RTL (equiv); rtl by proof, with 1,539 of 37,252 points over 20,000 random cycles | proved (equiv); rtl by proof, with 1,209 of 37,252 points over 20,000 random cycles | proved (equiv); rtl by proof, with 1,180 of 37,252 points over 20,000 random cycles | proved (equiv); rtl by proof, with 1,223 of 37,252 points over 20,000 random cycles | proved (equiv); rtl by proof, with 1,491 of 37,348 points over 20,000 random cycles | proved (equiv); rtl by proof, with 1,229 of 37,252 points over 20,000 random cycles | sign-off |
| Coverage | 90% lines and branches | 100% lines, 98.5% branches | 100% lines, 98.6% branches | 100% lines, 98.6% branches | 100% lines, 98.6% branches | 100% lines, 98.6% branches | 100% lines, 98.6% branches | 100% lines, 98.6% branches | sign-off |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 (103 survives) | 30 of 30, 19 of 20; 29 of 29 of the new logic | 29 of 30 (24 survives), 19 of 20 (103 survives); 29 of 29 of ECO1's logic | 29 of 30 (24 survives), 19 of 20 (103 survives) | 29 of 30 (24 survives), 19 of 20 (103 survives) | 30 of 30, 19 of 20 (103 survives) | 29 of 30 (24 survives), 19 of 20 (103 survives) | sign-off; tests/credit_clear |
| Cells | 100,000 ceiling | 72,935 synthesized, 85,925 placed | 72,963 synthesized, 85,925 placed | 74,044 synthesized, 85,237 placed | 74,044 synthesized, 83,661 placed | 74,044 synthesized, 82,233 placed | 73,832 synthesized, 82,675 placed | 74,044 synthesized, 83,911 placed | sign-off |

## Status

Closed: release 2.2 (`biskra_cpe` on the repaired RTL) passed its whole
record run 049 (SIGNOFF PASS, 30 passed) with every own check. The square layout 3.1 passed its whole record run 052 (SIGNOFF PASS, 30 passed) with every own check.
The compact layout 4.0 passed its whole record run 057 (SIGNOFF PASS, 30
passed) with every own check, at 74.136 mW.
Open: the release runs of all three, which have not run. The two RTL faults that the repair mends are
shown by four directed cases in CI. CI (`make ci` through `.ci/run` with an
empty HOME) passed 20 of 20 steps in 20.1 minutes on commit f5d77f0, in a
fresh clone, after the record run 057; the later commits change documents
alone.

Releases 3.0 and 2.1 stay signed off by their release runs 041 and 038 (and
2.1 again away from the lock by run 043) as built at their commits, with
the two faults; release 2.0 by run 032 and its release run 033, and
releases 1.0 and 1.1 by their runs 021, 026 and 027. The figures of this
README come from the runs that each names, and its text from the commit
that holds it.

The items of the current layouts stand in section Releases 2.2, 3.1 and
4.0, and those of 4.0, 3.0 and 2.1 in their sections. Those below are those
of 2.0, and hold for the later releases too.

Open or weak, each with its reason:

* Mutant 24 of the 2.0 mutant list (the emitter's backlog flag held at 0,
  which leaves the arbiter a plain round robin) survives the locked
  testbench, which cannot change, so the sign-off counts it as not caught
  (its bar still passes). It is a new draw, since folding ECO1 into the RTL
  changed the list. A directed case, run in CI, checks the backlog
  preference at the line port and kills it; it does not cover the drain
  under the power-virus load (doc/verification.rst, Mutant 24 of run 032).
* Mutant 103 (an inverted term in the scheduling window's pick) survives as
  in 1.0. An inductive invariant proves it equivalent for the window alone,
  with the allocator replaced by its guarantees and every clock gate open;
  the allocator's RTL and the gated clocks were not run with it
  (doc/verification.rst, Third attempt).
* The partition's guide holds 65.2% of its cells, against 60% required,
  because the partition reaches its two macros through the scatter's
  region. Its centroid lies inside the guide.
* DRC ran on 65 of the die's 325 windows of 10 um in each sign-off run, as
  the sign-off samples a block of this size, and markers in the 13 to 16
  rules that stock blocks break too were not judged. Twenty-five more draws
  on the 2.0 layout (run 034) all passed and reached, by our own count, 290
  of the 325 windows; most of the 35 left lie over the macros. No run has
  checked every window, and the further draws were not repeated on 2.1.
* The macros have typical timing only (10% derate) and count 3 mW each, so
  power, IR drop and paths through them are estimates.
* The chip-side gaps that doc/integration.rst lists under Open items (no
  current for each bump, no halo, no TT or shift models, flush patterns only).

## Release 1.0

Release 1.0 is commit 28340ac. The release run 021 ran
`make signoff SIGNOFF_FLAGS=--release` in a fresh clone of it with an empty
build folder, beside the project's locked limits, and ended SIGNOFF PASS
(runs/021_release.rst). Its figures are those of the table above. Run 028
repeated the whole 1.0 sign-off with `--release` from commit e078249 and
found the same figures (runs/028_release_1_0_again.rst). Its placement
coloured by unit is doc/layout_units_1_0.png, its routed layout
doc/layout_1_0.png and its IR map doc/ir_map_1_0.png.

The views of the release, built at commit 28340ac by `make views` into
`build/views/biskra_cpe/` (bytes and SHA-256 from run 021). After the
release the two timing models were rebuilt from the unchanged database with
the sign-off's clock arrival in the header and every arc derated (commit
eb97735, doc/integration.rst). The models in views/ of commit e078249 are those,
at 2,226,626 bytes (SHA-256 e14d816904b15df14f5fe9cb91ddab3f8dad08e64d1c26af874a80c311a5be6d,
slow) and 2,237,140 bytes (6f93381b78045aaa15299f967a99f52618a70833c21fac0601a2d4abee64ac6b,
fast). Every other view is unchanged.

| View | Bytes | SHA-256 |
|---|---|---|
| biskra_cpe_slow.lib (SS, as released) | 2,226,483 | 4f982811d447cc3b485465fae5527795d2684f23b036757cd4737e0f82aade40 |
| biskra_cpe_fast.lib (FF, as released) | 2,236,746 | 07a608a579b8ac33a21dc184e75236c01e23a7b91a184e47bddc87cd0ce091a0 |
| biskra_cpe.lef (in views/, also 2.0's) | 166,636 | de12b97425ae8e8b9f3adb95aee2460b55a5ec7494742ef1de3414f5e5c8e321 |
| biskra_cpe_func.sdc (in views/ of 28340ac) | 5,937 | 4d1a2e772c8a0eb1327bb11f1454cd9edca377fd44a3d424bfa7b208c7fb701b |
| biskra_cpe_shift.sdc (in views/, also 2.0's) | 6,227 | 8492842df8bf2b928ae302c69eb2270b40e88027c93907319311a7c9c8800df5 |
| biskra_cpe.gds | 142,199,304 | a7bfbb198c8b2ec84cd52175f2703cd296f7ae511bf4ece228f34c3081c9668d |
| biskra_cpe.v (netlist with scan) | 15,533,911 | 27726c098eb40437bc8579cb31a580a14b94478f37a18144a749a20a6bb289d3 |
| biskra_cpe_slow.spef and biskra_cpe_fast.spef | 117,926,461 each | 24726a28bd2c025db92c34061a0458c8a669645b0e835c79fe2fbda5f6cd6f55 |

The kit has one set of extraction rules, so both SPEF files are the same
extraction. The GDS of 1.0 carries its write time in the header, so its
checksum changes with every build of that commit while its contents stay the
same (2.0 writes a fixed time). The items that stayed open for 1.0 are
listed in runs/021_release.rst.

## Release 1.1

Release 1.1 is commit e078249. It is release 1.0 with
ECO1: a write to IRQ_STATUS with bit 1 set clears CREDIT_ERROR, so software
can acknowledge a credit overflow without resetting the core domain
(doc/interface.rst, IRQ_STATUS). The change was
made as a block gets it after tape-out, in metal only on the 1.0 layout.
At that commit rtl/ and the flow are those of 1.0, the RTL and bench changes
are patches in eco/eco1/, and `make eco1` rebuilds the 1.0 database, finds the changed
logic by comparing the patched RTL's netlist with 1.0's, puts it on spare
cells and reroutes only the changed nets (doc/spec.rst, section ECO1). The
whole ECO1 run 026 with `--record` from a clean checkout of commit a6bc00b
ended SIGNOFF PASS, with frozen passing 11 of 11 items against the rebuilt
1.0 layout (runs/026_eco1_signoff_pass.rst). The release run 027 ran `make
signoff-eco1 SIGNOFF_FLAGS=--release` in a fresh clone of e078249 with an
empty build folder, beside the locked limits, and ended SIGNOFF PASS with
31 checks passed and every figure equal to run 026's
(runs/027_release_1_1.rst).

| Figure | 1.0 (run 021) | 1.1 (run 026) |
|---|---|---|
| Setup slack, SS | +33.1 ps | +33.2 ps |
| Hold slack, FF | +7.8 ps | +7.8 ps |
| Virus power | 74.8 mW | 74.8 mW |
| IR drop, worst rail | 1.61% (VSS) | 1.61% (VSS) |
| core_clk register skew, SS | 22.8 ps | 22.8 ps |
| Cells placed | 85,925 | 85,925 (22 spares now used) |
| Cells added, removed, moved | none | 0, 0, 0 |
| Nets changed | none | 51: 22 new, 24 rerouted for the patch, 3 moved by the router, 2 removed |
| Wire added | none | 713.3 um |
| Spare cells left | 1,400 | 1,378 |

The spares used are 4 SDFHx1 flops, 6 INVx2, 5 NAND2, 3 NOR2, 2 AOI21, 1
OAI21 and 1 OAI22 of groups 005, 006, 008, 009, 011, 013 and 014. The four
flops' clock pins moved onto leaves of the credit port gate and the APB
access gate, where they arrive at 228.9 to 231.8 ps (core_clk) and 136.7 ps
(apb_clk) at SS, inside the register window of 1.0. doc/eco1/layout_eco1.png
marks them and the changed nets, and doc/eco1/ir_map.png is the IR map of
the ECO layout.

The views of release 1.1, built at commit e078249 by `make eco1-views` into
`build/eco1/views/biskra_cpe/` (bytes and SHA-256 from run 027, the same
as run 026's but for the GDS):

| View | Bytes | SHA-256 |
|---|---|---|
| biskra_cpe_slow.lib (SS, in views/eco1/ of e078249) | 2,226,744 | 400928d8ea0ff9e3385f085320765b230f9cf4d1b1d47eb9281432789cff69a7 |
| biskra_cpe_fast.lib (FF, in views/eco1/ of e078249) | 2,237,386 | 54f2575b761352c04e44c096f955a4d297628fbdd7414d745bcdf0bda9c9599b |
| biskra_cpe.lef (the one of 1.0, in views/) | 166,636 | de12b97425ae8e8b9f3adb95aee2460b55a5ec7494742ef1de3414f5e5c8e321 |
| biskra_cpe_func.sdc (in views/eco1/ of e078249) | 5,937 | 4d1a2e772c8a0eb1327bb11f1454cd9edca377fd44a3d424bfa7b208c7fb701b |
| biskra_cpe_shift.sdc (in views/eco1/ of e078249) | 6,227 | 8492842df8bf2b928ae302c69eb2270b40e88027c93907319311a7c9c8800df5 |
| biskra_cpe.gds | 142,255,946 | d9486ae2f40f70ccf14adffc64eee6302167bb2a792c5addef677f611f4e9eab |
| biskra_cpe.v (netlist with scan) | 15,535,584 | 10857d0f92a83c5fdc8a58df7b33b64425e024f1d92d5b68d171823818d60ae2 |
| biskra_cpe_slow.spef and biskra_cpe_fast.spef | 118,000,757 each | 1ed4a225c9d7eba5131c3c475191488eaaaa9589399e6edb68188a165ec8a758 |

The LEF and the two interface SDCs equal those of 1.0, and the GDS checksum
varies from build to build as for 1.0. What stayed open for 1.1: the four
ECO flops off the scan chains (closed in 2.0, where they are scanned),
mutant 13 of the ECO mutants, caught only in four-state simulation, and the
items that 1.0 already had.

## Documents

| Document | Content |
|---|---|
| doc/spec.rst | the specification: function, pipeline, clocks and clock trees, memories, budgets, power-virus run, size |
| doc/interface.rst | ports, registers and every case where requests meet |
| doc/floorplan.rst | die, pins, macros, power grid, bumps, spare cells, placement, routing and ECO |
| doc/integration.rst | integration notes for the chip team |
| doc/scan_test.rst | the scan chain map, flush patterns and chain diagnosis for the tester |
| doc/verification.rst | checks beyond sign-off: surviving mutants, reset with unknown inputs, proofs |
| doc/design_review.rst | review findings with their fixes and covering runs |
| doc/model.rst | the reference model and the rate estimate |
| doc/pin_order.csv, doc/scan_chains.csv, doc/spare_cells.csv | pin order, chain map and spare cells, generated |
| doc/ir_map.png, doc/ir_map_1_0.png | the power-virus IR map of both rails, of 2.1 and of 1.0 |
| doc/clock_tree.png | the 2.1 clock tree by level, from `make clock-tree` |
| doc/sq/ | the square derivative's pin order, chain map, spare cells, IR map, pictures and clock tree, generated |
| views/sq/ | the square derivative's LEF, timing models and interface SDCs |
| doc/dense/ | the compact derivative's pin order, chain map, spare cells, IR map, pictures and clock tree, generated |
| views/dense/ | the compact derivative's LEF, timing models and interface SDCs |
| flow/layout/ | the settings of each layout: die, regions, channel mouths, tree options, routing adjustments |
| runs/power_2_1.csv | release 2.1's power table by class and unit, the baseline of the derivatives' `make VARIANT=sq power-report` and `make VARIANT=dense power-report` |
| runs/power_2_0.csv | release 2.0's power table by class and unit, the baseline of `make power-report` |
| tests/credit_clear/ | the cases and mutants of the CREDIT_ERROR clear (ECO1 of release 1.1, now in rtl/) |
| tests/directed/ | the directed cases of the room flags and the queue count, with the copies they must fail on |
| doc/eco1/ | the ECO1 picture, IR map, chain map and the spare cells left |
| views/README.rst | the hand-off views and their check |
| runs/README.rst | one row per layout and sign-off run, with records of the runs that decided something |
| tb/pending | open sign-off items (empty for 2.0 and 2.1) |
| tools/README.rst | the tools, their versions and which one runs each step |

## Building

`make` rebuilds every result from the committed files: `make synth`,
`floorplan`, `place`, `cts`, `route`, `recover`, `eco`, `eco2`, `finish`, `views` (under
`build/views/biskra_cpe/`), `copies` (refreshes the committed views, chain
map, spare list and IR sources from the build), `pictures`, `chain-map`,
`scan-patterns`, `scan-diagnosis`, `check-views`, `gating` (the margins of
every clock-gate enable and both ready inputs), `power-report` (the power
table by class and unit of the last sign-off run, against 2.0's),
`clock-tree` (the clock tree by level and doc/clock_tree.png) and `signoff`
(the whole sign-off run and the project's own checks, 83 minutes from
an empty build folder in run 037). Stages are redone when the content of
their inputs changes. The build folder is `build/`.

The square derivative takes the same targets with `VARIANT=sq` (for
example `make VARIANT=sq views`), or `make layout-sq`, `views-sq` and
`signoff-sq`, and builds into `build/sq/`, with its own sign-off
configuration signoff/biskra_cpe_sq.toml and its own committed copies
(`make VARIANT=sq copies` into views/sq, doc/sq and
signoff/power_sources_sq.toml). `make VARIANT=sq pin-order` writes its
pin-order table from its floorplan. Synthesis and the macro views are
shared, and the layouts can be built side by side.

The compact derivative takes the same targets with `VARIANT=dense`, or
`make layout-dense`, `views-dense` and `signoff-dense`, and builds into
`build/dense/`, with its configuration signoff/biskra_cpe_dense.toml and
its committed copies in views/dense, doc/dense and
signoff/power_sources_dense.toml. `make VARIANT=dense density` reports the
placed density inside the core and inside each unit region at every stage
that is built. The three layouts can be built side by side.

Each release is named by its commit: 28340ac for 1.0, e078249 for 1.1,
362dfdc for 2.0, c1f4ec0 for 2.1 and aa818f1 for 3.0. The repository carries no tags,
and a tag on one of these commits would only be an addition. The head builds
the layouts of 2.2, 3.1 and 4.0 (section Releases 2.2, 3.1 and 4.0); 2.1 and
3.0 are built from their own commits only.

ECO1's scripts stay in the tree, outside the build and CI: flow/eco1.tcl,
scripts/eco_patch.py, scripts/eco_picture.py, tools/eco_map.tcl,
tools/eco_prove.sh and the variables of tools/eco.mk. No layout of the head
uses them. They run at commit e078249, with the patches in eco/eco1/ of that
commit, through `make signoff-eco1` (the 1.1 command below).

Releases 1.0, 1.1, 2.0, 2.1 and 3.0 are rebuilt from their release
commits in a worktree, each with its own sign-off target, away from this
tree. The lock now also holds the limits of both derivatives, which the
commits of 2.0, 2.1 and 3.0 have no copy of, so beside this tree their lock
check would fail:

    git worktree add /tmp/biskra-3.0 aa818f1
    cd /tmp/biskra-3.0 && make signoff-sq SIGNOFF_FLAGS=--release

    git worktree add /tmp/biskra-2.1 c1f4ec0
    cd /tmp/biskra-2.1 && make signoff SIGNOFF_FLAGS=--release

    git worktree add /tmp/biskra-2.0 362dfdc
    cd /tmp/biskra-2.0 && make signoff SIGNOFF_FLAGS=--release

    git worktree add /tmp/biskra-1.0 28340ac
    cd /tmp/biskra-1.0 && make signoff SIGNOFF_FLAGS=--release

    git worktree add /tmp/biskra-1.1 e078249
    cd /tmp/biskra-1.1 && make signoff-eco1 SIGNOFF_FLAGS=--release

Placed away from this tree, the sign-off's lock check finds no lock to
compare and reports itself not applicable. Each run checks its figures
against the runs/signoff.csv of its own commit. The 2.1 command passed in
run 043 (SIGNOFF PASS, record 23 of 23, every view checksum of the Release
2.1 table). The 3.0 and 2.0 commands were not run away from the lock: 3.0's
views were rebuilt at commit c70f62a, whose RTL and square layout were
3.0's, with every checksum of its table (run 047), and 2.0 was last rebuilt
beside this tree before the derivatives' limits were locked.

The test command is `make ci` (20 passed in 21.1 minutes, with `.ci/run`
and an empty HOME, on commit e089a2d). It runs the reference model's and
the chain diagnosis's tests, a read of both derivatives' configurations,
the testbench
with coverage and mutants, the mutants of the CREDIT_ERROR clear, the
directed cases that kill mutants 4 (of 1.0's list) and 24 (of 2.0's list),
the directed cases of the room flags and the queue count on the RTL and on
the copies that they must fail on,
the fault cases of the power table and of the clock tree table, the
four-state reset simulation with unknown and random inputs, synthesis and
the placement of the three layouts (the derivatives side by side), the
equivalence check of 2.1's placed netlist, the early sign-off of the three
placed layouts side by side, and the floorplan check of each (2.1's against
its own pin table, each derivative's against its own and against 2.1's
order), and ends with a pass count.

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed in tools/README.rst, Verilator (the
sign-off command builds the testbench with it), Yosys and SymbiYosys for the
proofs in tests/proofs, OpenROAD for the layout pictures, KLayout with its
Python module, ImageMagick, GNU patch, the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`, and Python 3 with pytest and NumPy.
