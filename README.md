# Biskra-CPE

Biskra-CPE is the column partitioning engine of one 32-core cluster of an
in-memory analytics processor. Cores post descriptors over APB. The engine
reads a bit-packed key column over a 256-bit AXI4 read port, derives a 5-bit
core ID for every row (a radix field or CRC-32C), and steers each row, and the
rows of up to three payload columns, into 256-bit lines on a valid/ready
stream toward each core's ring buffer, under per-ring credits. It takes eight
rows a cycle at 1.06 GHz in ASAP7, with ten SRAM macros, and is implemented
flat as the block `biskra_cpe`. The chip carries four of them.

![Placed block, coloured by unit](doc/layout_units.png)

The picture shows the placement of run 019 coloured by unit, with the macros
named; doc/layout.png shows the routed block.

## Targets and results

Figures come from run 021, the release run (`make signoff
SIGNOFF_FLAGS=--release`) of commit 28340ac from a clean checkout, which
ended SIGNOFF PASS with every own check passing. It rebuilt the same layout
as run 020, which recorded runs/signoff.csv. Figures that rest on the
macros' typical-only timing or on their assumed 3 mW each are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, setup (SS, 5% OCV, 28 ps uncertainty) | 943 ps | +33.1 ps slack, both modes | sign-off, run 021 |
| Hold (SS and FF, 8 ps uncertainty) | 0 ps | +7.8 ps slack (FF) | sign-off, run 021 |
| APB clock and scan shift | 10 ns | met | sign-off, run 021 |
| Port budgets (AXI 380/420, line 400/470, APB 4.5 ns) | as locked | met, from the mean clock arrival; port registers within 10.4 ps of it | sign-off, run 021 |
| Slew, capacitance | Liberty | worst slew 252.4 ps against 320 ps | sign-off, run 021 |
| Uniform-key rate through the scatter | at least 5.0 rows a cycle | 6.006 | bench run `test=uniform` |
| Key word to staging write | at most 9 cycles | 8 | bench run `test=latency` |
| Virus power, steady window of 2,051 cycles | none | 74.8 mW (30.1 mW macros, 9.8 mW clock) | sign-off, run 021 (estimate) |
| Static IR drop at virus power, per rail | 2.4% (3% at 1.25 times) | VDD 1.24%, VSS 1.61%, no 5 um region over | sign-off and scripts/ir_map.py, run 021 (estimate) |
| SLVT share | at most 28% of cells | 1.52% | scripts/check_vt.py, run 021 |
| Scan chains | at most 250 flops, within 5% | 56 chains, 204 to 212 flops | scripts/check_floorplan.py, run 021 |
| Scan shift through every chain | passes | passes, and the chain diagnosis names 19 planted faults | tools/scan_flush.sh and `make scan-diagnosis`, run 021 |
| Outline | 2:1 at 50% start, 28,970 to 29,560 um2 | 241.92 x 120.96 um (29,263 um2), 50.11% | sign-off goal and scripts/check_floorplan.py, run 021 |
| Pins | AXI, line and credit south in bit order, rest north | 617 south in order, 204 north | scripts/check_floorplan.py, run 021 |
| Routing layers | signal M1 to M7, M8 and M9 power | signal M2 to M7 | sign-off routing, run 021 |
| Clock trees | skew 30 ps, insertion 300 ps at SS | skew 22.8 ps (SS), 15.5 ps (FF); insertion 274.3 ps, macros 247.9 to 274.3 ps | scripts/check_clocks.py, run 021 |
| DRC, LVS | no error beyond a stock block's | pass; DRC on 65 of the die's 325 windows of 10 um, as the sign-off samples | sign-off, run 021 |
| Equivalence, RTL to netlist | proved | proved (equiv); rtl by proof, with 1,595 of 37,240 points over 20,000 random cycles | sign-off, run 021; placed netlist in CI |
| Coverage | 90% lines and branches | 100% lines, 98.5% branches | sign-off, run 021 |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 (103 survives) | sign-off, run 021 |
| Cells | 100,000 ceiling | 72,935 synthesized, 85,925 placed | sign-off, run 021 |

## Status

The block is signed off and released as 1.0. The release run 021 ended
SIGNOFF PASS with the release bars: 31 checks passed, frozen, antenna and
levels not applicable, the lock compared with the locked limits, and every
figure within 2% of runs/signoff.csv. The project's own checks (scan flush,
four-state reset with the neighbours' inputs unknown and then random,
floorplan, Vt share, clock trees, IR map, timing models, scan patterns and
diagnosis) all passed in the same run. signoff/pending is empty, and CI
(`make ci`) passes.

Closed since run 017: the slew miss of a hold buffer in front of a bank (the
repair after hold keeps 10% of the limit in hand, and an ECO stage runs on
every routed database), the macro clock insertion (stronger macro clock
gates, and the buffers that drove macro gates alone taken out), the virus
power measured over the run's steady window, spare cells for metal-only
changes, the hand-off views with their interface check, the integration
notes, the scan chain map, flush patterns and diagnosis, and mutants 4 and
98.

Open or weak, each with its reason:

* Mutant 103 (an inverted term in the scheduling window's pick) survives. It
  is equivalent by analysis, since entry 23 of the window can never be
  filled, but the formal proof's second stage is undecided
  (doc/verification.rst).
* DRC ran on 65 of the die's 325 windows of 10 um, as the sign-off samples a
  block of this size. Markers in 13 rules that stock blocks break too are not
  judged.
* The macros have typical timing only (10% derate) and count 3 mW each, so
  power, IR drop and paths through them are estimates.
* The timing models' headers give a mean clock arrival without the clock
  pin's driver, 14 ps (core_clk) and 28 ps (apb_clk) under the sign-off's at
  SS, so the model check's input margins are that much optimistic
  (doc/integration.rst).
* The chip-side gaps that doc/integration.rst lists under Open items (no
  current for each bump, no halo, no TT or shift models, flush patterns only).

## Release 1.0

Release 1.0 is commit 28340ac, tagged `v1.0`. The release run 021 ran
`make signoff SIGNOFF_FLAGS=--release` in a fresh clone of it with an empty
build folder, beside the project's locked limits, and ended SIGNOFF PASS
(runs/021_release.rst). Its figures are those of the table above.

The views of the release, built by `make views` into
`build/views/biskra_cpe/` (bytes and SHA-256 from run 021):

| View | Bytes | SHA-256 |
|---|---|---|
| biskra_cpe_slow.lib (SS, committed in views/) | 2,226,483 | 4f982811d447cc3b485465fae5527795d2684f23b036757cd4737e0f82aade40 |
| biskra_cpe_fast.lib (FF, committed in views/) | 2,236,746 | 07a608a579b8ac33a21dc184e75236c01e23a7b91a184e47bddc87cd0ce091a0 |
| biskra_cpe.lef (committed in views/) | 166,636 | de12b97425ae8e8b9f3adb95aee2460b55a5ec7494742ef1de3414f5e5c8e321 |
| biskra_cpe_func.sdc (committed in views/) | 5,937 | 4d1a2e772c8a0eb1327bb11f1454cd9edca377fd44a3d424bfa7b208c7fb701b |
| biskra_cpe_shift.sdc (committed in views/) | 6,227 | 8492842df8bf2b928ae302c69eb2270b40e88027c93907319311a7c9c8800df5 |
| biskra_cpe.gds | 142,199,304 | a7bfbb198c8b2ec84cd52175f2703cd296f7ae511bf4ece228f34c3081c9668d |
| biskra_cpe.v (netlist with scan) | 15,533,911 | 27726c098eb40437bc8579cb31a580a14b94478f37a18144a749a20a6bb289d3 |
| biskra_cpe_slow.spef and biskra_cpe_fast.spef | 117,926,461 each | 24726a28bd2c025db92c34061a0458c8a669645b0e835c79fe2fbda5f6cd6f55 |

The kit has one set of extraction rules, so both SPEF files are the same
extraction. The GDS header carries its write time, so the GDS checksum
changes with every build while its contents stay the same. What is
estimated and what stays open is listed under Status.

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
| doc/ir_map.png | the power-virus IR map of both rails |
| views/README.rst | the hand-off views and their check |
| runs/README.rst | one row per layout and sign-off run, with records of the runs that decided something |
| signoff/pending | open sign-off items (empty) |
| tools/README.rst | the tools, their versions and which one runs each step |

## Building

`make` rebuilds every result from the committed files: `make synth`,
`floorplan`, `place`, `cts`, `route`, `eco`, `finish`, `views` (under
`build/views/biskra_cpe/`), `copies` (refreshes the committed views, chain
map, spare list and IR sources from the build), `pictures`, `chain-map`,
`scan-patterns`, `scan-diagnosis`, `check-views` and `signoff` (the whole
sign-off run and the project's own checks, about 75 minutes). Stages are
redone when the content of their inputs changes. The build folder is
`build/`.

The test command is `make ci` (about 15 minutes). It runs the reference
model's and the chain diagnosis's tests, the testbench with coverage and
mutants, the four-state reset simulation with unknown and random inputs,
synthesis and placement, the equivalence check of the placed netlist, the
early sign-off of the placed block and the floorplan check, and ends with a
pass count.

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed in tools/README.rst, Verilator (the
sign-off command builds the testbench with it), Yosys and SymbiYosys for the
proofs in tests/proofs, OpenROAD for the layout pictures, KLayout with its
Python module, ImageMagick, the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`, and Python 3 with pytest and NumPy.
