# Biskra-CPE

Biskra-CPE is the column partitioning engine of one 32-core cluster of an
in-memory analytics processor. Cores post descriptors over APB. The engine
reads a bit-packed key column over a 256-bit AXI4 read port, derives a 5-bit
core ID for every row (a radix field or CRC-32C), and steers each row, and the
rows of up to three payload columns, into 256-bit lines on a valid/ready
stream toward each core's ring buffer, under per-ring credits. It takes eight
rows a cycle, with ten SRAM macros in ASAP7, and is implemented flat as the
block `biskra_cpe`. The chip carries four of them. Releases 1.0 and 1.1 run
the core clock at 1.06 GHz (943 ps). The head of this tree is release 2.0,
the 1.15 GHz grade (869 ps), which keeps the pins, outline, power grid and
bumps of 1.0 and is laid out again along the data flow.

## Release 2.0 (in progress)

The RTL of release 1.1 is folded into rtl/ (CREDIT_ERROR is write one to
clear) and the testbench of 1.1 is tb/. The constraints set the core period
once (constraints/periods.sdc), and the crossing bound follows it. What is
not met yet at 869 ps stands in tb/pending with its figure. The sections on
releases 1.0 and 1.1 below describe those releases, which are rebuilt from
their own commits (Building).

![Placed block, coloured by unit](doc/layout_units.png)

The picture shows the placement of run 019 coloured by unit, with the macros
named; doc/layout.png shows the routed block, and doc/eco1/layout_eco1.png
the spare cells and wires of release 1.1.

## Targets and results

The block has two releases. Release 1.0 is the layout built by the flow,
signed off in its release run 021. Release 1.1 is that layout with one
metal-only change, ECO1, which makes IRQ_STATUS.CREDIT_ERROR write one to
clear. Its figures come from run 026, the whole ECO1 sign-off (`make
signoff-eco1 SIGNOFF_FLAGS=--record`) of commit a6bc00b from a clean
checkout, which ended SIGNOFF PASS with every own check passing, under the
ECO1 sign-off configuration (signoff/biskra_cpe_eco1.toml). The release run
027 of commit e078249 repeated every one of them. Figures that
rest on the macros' typical-only timing or on their assumed 3 mW each are
estimates.

| Target | Limit | Release 1.0 (run 021) | Release 1.1 (run 026) | Source |
|---|---|---|---|---|
| Core clock, setup (SS, 5% OCV, 28 ps uncertainty) | 943 ps | +33.1 ps slack, both modes | +33.2 ps, both modes | sign-off |
| Hold (SS and FF, 8 ps uncertainty) | 0 ps | +7.8 ps slack (FF) | +7.8 ps (FF) | sign-off |
| APB clock and scan shift | 10 ns | met | met | sign-off |
| Port budgets (AXI 380/420, line 400/470, APB 4.5 ns) | as locked | met, from the mean clock arrival; port registers within 10.4 ps of it | met, port registers within 10.4 ps | sign-off |
| Slew, capacitance | Liberty | worst slew 252.4 ps against 320 ps | worst slew 252.4 ps | sign-off |
| Uniform-key rate through the scatter | at least 5.0 rows a cycle | 6.006 | 6.006 | bench run `test=uniform` |
| Key word to staging write | at most 9 cycles | 8 | 8 | bench run `test=latency` |
| Virus power, steady window of 2,051 cycles | none | 74.8 mW (30.1 mW macros, 9.8 mW clock) | 74.8 mW (30.1 mW macros, 9.8 mW clock) | sign-off (estimate) |
| Static IR drop at virus power, per rail | 2.4% (3% at 1.25 times) | VDD 1.24%, VSS 1.61%, no 5 um region over | VDD 1.24%, VSS 1.61%, no 5 um region over | sign-off and scripts/ir_map.py (estimate) |
| SLVT share | at most 28% of cells | 1.52% | 1.52% | scripts/check_vt.py |
| Scan chains | at most 250 flops, within 5% | 56 chains, 204 to 212 flops | the same 56 chains | scripts/check_floorplan.py |
| Scan shift through every chain | passes | passes, and the chain diagnosis names 19 planted faults | the same | tools/scan_flush.sh and `make scan-diagnosis` |
| Outline | 2:1 at 50% start, 28,970 to 29,560 um2 | 241.92 x 120.96 um (29,263 um2), 50.11% | unchanged | sign-off goal and scripts/check_floorplan.py |
| Pins | AXI, line and credit south in bit order, rest north | 617 south in order, 204 north | unchanged | scripts/check_floorplan.py |
| Routing layers | signal M1 to M7, M8 and M9 power | signal M2 to M7 | signal M2 to M7, M8 and M9 unchanged | sign-off routing and frozen |
| Clock trees | skew 30 ps, insertion 300 ps at SS | core_clk skew 22.8 ps (SS), 15.5 ps (FF); insertion 274.3 ps, macros 247.9 to 274.3 ps | the same, with the four moved spare flops at 228.9 to 231.8 ps (core_clk) and 136.7 ps (apb_clk) | scripts/check_clocks.py |
| Metal-only change | cells added, removed and moved 0 | none | 0, 0 and 0; 51 nets changed | sign-off frozen and goals |
| DRC, LVS | no error beyond a stock block's | pass; DRC on 65 of the die's 325 windows of 10 um, as the sign-off samples | pass, sampled the same way | sign-off |
| Equivalence, RTL to netlist | proved | proved (equiv); rtl by proof, with 1,595 of 37,240 points over 20,000 random cycles | proved against the patched RTL (equiv); rtl by proof, with 1,539 of 37,252 points over 20,000 random cycles | sign-off |
| Coverage | 90% lines and branches | 100% lines, 98.5% branches | 100% lines, 98.6% branches | sign-off |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 (103 survives) | 30 of 30, 19 of 20 (103 survives, proved equivalent); 29 of 29 of the new logic | sign-off; eco/eco1/mutants |
| Cells | 100,000 ceiling | 72,935 synthesized, 85,925 placed | 72,963 synthesized, 85,925 placed | sign-off |

## Status

Both releases are signed off. Release 1.0 ended SIGNOFF PASS in its release
run 021. Release 1.1 ended SIGNOFF PASS in run 026, the whole ECO1 sign-off
with `--record` from a clean checkout, with the frozen check comparing the
ECO layout with the rebuilt 1.0 layout, and again in its release run 027
(`make signoff-eco1 SIGNOFF_FLAGS=--release` in a fresh clone of commit
e078249), whose record check found every figure of run 026. Run 028
repeated the whole 1.0 sign-off with `--release` on the rebuilt 1.0 layout,
after the 1.0 timing models had been rebuilt, and it ended SIGNOFF PASS with
every figure of run 021. Every own check passed in all four runs (scan
flush, four-state reset with the neighbours' inputs unknown and then random,
floorplan, Vt share, clock trees, IR map, timing models, scan patterns and
diagnosis). signoff/pending is empty, and CI (`make ci`) passes.

Closed since release 1.0: ECO1 itself (RTL and bench patches, the metal-only
stage on the 1.0 layout, its sign-off with a frozen table), the timing
models' header arrival and derates (both releases' models are now measured
as the sign-off measures, and the 1.0 models were rebuilt from the
unchanged database), and the PUSH adder check, which now finds its gate by
query and runs on the ECO netlist too, and the proof that mutant 103 is
equivalent, whose occupancy count is now proved step by step.

Open or weak, each with its reason:

* Mutant 103 (an inverted term in the scheduling window's pick) survives the
  testbench, and the sign-off counts it as not caught. It changes only the
  pick of entry 23, and an inductive invariant proves that entry 23 stays
  empty from reset on, so the mutant is equivalent. The proof covers the
  window alone, with the allocator replaced by its guarantees and every
  clock gate open. The allocator's RTL and the gated clocks were not run
  with it (doc/verification.rst, Third attempt).
* Mutant 13 of the ECO1 mutants (the toggle without its reset) is caught only
  in four-state simulation. In two states no legal input tells it apart.
* The four flops of ECO1 stay off the scan chains, so in capture the clear
  pulse and the status gate that `credit_ready` shares are unknown unless
  `presetn` is held low, and scan covers almost none of the ECO's logic
  (doc/spec.rst, section ECO1).
* DRC ran on 65 of the die's 325 windows of 10 um, as the sign-off samples a
  block of this size. Markers in 13 rules that stock blocks break too are not
  judged. Two more draws of 65 windows on the ECO layout (seeds 1 and 2,
  beside run 028) also passed, but no run has checked every window.
* The macros have typical timing only (10% derate) and count 3 mW each, so
  power, IR drop and paths through them are estimates.
* The chip-side gaps that doc/integration.rst lists under Open items (no
  current for each bump, no halo, no TT or shift models, flush patterns only).

## Release 1.0

Release 1.0 is commit 28340ac, tagged `v1.0`. The release run 021 ran
`make signoff SIGNOFF_FLAGS=--release` in a fresh clone of it with an empty
build folder, beside the project's locked limits, and ended SIGNOFF PASS
(runs/021_release.rst). Its figures are those of the table above. Run 028
repeated the whole 1.0 sign-off with `--release` from commit e078249 and
found the same figures (runs/028_release_1_0_again.rst).

The views of the release, built by `make views` into
`build/views/biskra_cpe/` (bytes and SHA-256 from run 021). After the
release the two timing models were rebuilt from the unchanged database with
the sign-off's clock arrival in the header and every arc derated (commit
eb97735, doc/integration.rst). The committed models in views/ are now those,
at 2,226,626 bytes (SHA-256 e14d816904b15df14f5fe9cb91ddab3f8dad08e64d1c26af874a80c311a5be6d,
slow) and 2,237,140 bytes (6f93381b78045aaa15299f967a99f52618a70833c21fac0601a2d4abee64ac6b,
fast). Every other view is unchanged.

| View | Bytes | SHA-256 |
|---|---|---|
| biskra_cpe_slow.lib (SS, as released) | 2,226,483 | 4f982811d447cc3b485465fae5527795d2684f23b036757cd4737e0f82aade40 |
| biskra_cpe_fast.lib (FF, as released) | 2,236,746 | 07a608a579b8ac33a21dc184e75236c01e23a7b91a184e47bddc87cd0ce091a0 |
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

## Release 1.1

Release 1.1 is commit e078249, tagged `v1.1`. It is release 1.0 with
ECO1: a write to IRQ_STATUS with bit 1 set clears CREDIT_ERROR, so software
can acknowledge a credit overflow without resetting the core domain
(doc/interface.rst, IRQ_STATUS). The change was
made as a block gets it after tape-out, in metal only on the 1.0 layout.
rtl/ and the flow stay those of 1.0, the RTL and bench changes are patches
in eco/eco1/, and `make eco1` rebuilds the 1.0 database, finds the changed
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

The views of release 1.1, built by `make eco1-views` into
`build/eco1/views/biskra_cpe/` (bytes and SHA-256 from run 027, the same
as run 026's but for the GDS):

| View | Bytes | SHA-256 |
|---|---|---|
| biskra_cpe_slow.lib (SS, committed in views/eco1/) | 2,226,744 | 400928d8ea0ff9e3385f085320765b230f9cf4d1b1d47eb9281432789cff69a7 |
| biskra_cpe_fast.lib (FF, committed in views/eco1/) | 2,237,386 | 54f2575b761352c04e44c096f955a4d297628fbdd7414d745bcdf0bda9c9599b |
| biskra_cpe.lef (the one of 1.0, in views/) | 166,636 | de12b97425ae8e8b9f3adb95aee2460b55a5ec7494742ef1de3414f5e5c8e321 |
| biskra_cpe_func.sdc (committed in views/eco1/) | 5,937 | 4d1a2e772c8a0eb1327bb11f1454cd9edca377fd44a3d424bfa7b208c7fb701b |
| biskra_cpe_shift.sdc (committed in views/eco1/) | 6,227 | 8492842df8bf2b928ae302c69eb2270b40e88027c93907319311a7c9c8800df5 |
| biskra_cpe.gds | 142,255,946 | d9486ae2f40f70ccf14adffc64eee6302167bb2a792c5addef677f611f4e9eab |
| biskra_cpe.v (netlist with scan) | 15,535,584 | 10857d0f92a83c5fdc8a58df7b33b64425e024f1d92d5b68d171823818d60ae2 |
| biskra_cpe_slow.spef and biskra_cpe_fast.spef | 118,000,757 each | 1ed4a225c9d7eba5131c3c475191488eaaaa9589399e6edb68188a165ec8a758 |

The LEF and the two interface SDCs equal those of 1.0, and the GDS checksum
varies from build to build as for 1.0. What stays open for 1.1 is listed
under Status: the scan coverage of the ECO's logic, mutant 13 of the ECO
mutants, and the items that 1.0 already had.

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
| tests/credit_clear/ | the cases and mutants of the CREDIT_ERROR clear (ECO1 of release 1.1, now in rtl/) |
| doc/eco1/ | the ECO1 picture, IR map, chain map and the spare cells left |
| views/README.rst | the hand-off views and their check |
| runs/README.rst | one row per layout and sign-off run, with records of the runs that decided something |
| tb/pending | open sign-off items |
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

Releases 1.0 and 1.1 are rebuilt from their release commits, in a worktree
placed away from this tree's locked limits of 2.0, each with its own sign-off
target:

    git worktree add /tmp/biskra-1.0 28340ac
    cd /tmp/biskra-1.0 && make signoff SIGNOFF_FLAGS=--release

    git worktree add /tmp/biskra-1.1 e078249
    cd /tmp/biskra-1.1 && make signoff-eco1 SIGNOFF_FLAGS=--release

The test command is `make ci` (about 15 minutes). It runs the reference
model's and the chain diagnosis's tests, the testbench with coverage and
mutants, the mutants of the CREDIT_ERROR clear, the four-state reset
simulation with unknown and random inputs,
synthesis and placement, the equivalence check of the placed netlist, the
early sign-off of the placed block and the floorplan check, and ends with a
pass count.

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed in tools/README.rst, Verilator (the
sign-off command builds the testbench with it), Yosys and SymbiYosys for the
proofs in tests/proofs, OpenROAD for the layout pictures, KLayout with its
Python module, ImageMagick, GNU patch, the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`, and Python 3 with pytest and NumPy.
