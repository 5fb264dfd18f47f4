# Biskra-CPE

Biskra-CPE is the column partitioning engine of one 32-core cluster of an
in-memory analytics processor. Cores post descriptors over APB. The engine
reads a bit-packed key column over a 256-bit AXI4 read port, derives a 5-bit
core ID for every row (a radix field or CRC-32C), and steers each row, and the
rows of up to three payload columns, into 256-bit lines on a valid/ready
stream toward each core's ring buffer, under per-ring credits. It takes eight
rows a cycle at 1.06 GHz in ASAP7, with ten SRAM macros, and is implemented
flat as the block `biskra_cpe`.

![Routed block](doc/layout.png)

## Targets and results

Figures come from the whole sign-off run 017 (`make signoff`, commit
efe1c75, RTL frozen at 6d08662, rebuilt from a clean checkout) unless the source column says
otherwise. Figures that rest on the macros' typical-only timing or on their
assumed 3 mW each are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, setup (SS, 5% OCV, 28 ps uncertainty) | 943 ps | +48.0 ps slack, both modes | sign-off, run 017 |
| Hold (SS and FF, 8 ps uncertainty) | 0 ps | +5.7 ps slack | sign-off, run 017 |
| APB clock | 10 ns | met | sign-off, run 017 |
| Port budgets (AXI 380/420, line 400/470, APB 4.5 ns) | as locked | met, from the mean clock arrival | sign-off, run 017 |
| Slew, capacitance | Liberty | one pin 344.6 ps against 320 ps (open) | sign-off, run 017 |
| Uniform-key rate through the scatter | at least 5.0 rows a cycle | 6.006 | bench run `test=uniform` |
| Key word to staging write | at most 9 cycles | 8 | bench run `test=latency` |
| Static IR drop at virus power, per rail | 2.4% (3% at 1.25 times) | VDD 1.18%, VSS 1.57%, no 5 um region over | sign-off and scripts/ir_map.py, run 017 (estimate: macro power assumed) |
| Virus power | none | 69.4 mW at the typical corner, 30 mW of it macros | sign-off, run 017 |
| SLVT share | at most 28% of cells | 3.94% | scripts/check_vt.py, run 017 |
| Scan chains | at most 250 flops, within 5% | 56 chains, 204 to 212 flops | scripts/check_floorplan.py, run 017 |
| Scan shift through every chain | passes | passes | tools/scan_flush.sh, run 017 |
| Outline | 2:1 at 50% start | 241.92 x 120.96 um, 50.11% | scripts/check_floorplan.py, run 017 |
| Pins | AXI, line and credit south in bit order, rest north | 617 south in order, 204 north | scripts/check_floorplan.py, run 017 |
| Routing layers | signal M1 to M7, M8 and M9 power | signal M2 to M7 | scripts/check_floorplan.py and sign-off routing, run 017 |
| Clock trees | skew 30 ps, insertion 300 ps at SS | skew 25.4 ps, macro clock pins at 310.8 ps (open) | scripts/check_clocks.py, run 017 |
| DRC, LVS | no error beyond a stock block's | pass | sign-off, run 017 |
| Equivalence, RTL to netlist | proved | proved | sign-off equiv and rtl, run 017; placed netlist in CI |
| Coverage | 90% lines and branches | 100% lines, 98.5% branches | sign-off, run 017 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | sign-off, run 017 |
| Cells | 100,000 ceiling | 72,945 synthesized, 85,224 placed | sign-off, run 017 |

## Status

The block is not signed off. The last whole sign-off (run 017) ended SIGNOFF
FAIL with 26 checks passed. Its one real miss is the slew of a single hold
buffer that drives a staging bank's write-mask pins, 344.6 ps against 320 ps
at the slow corner. The other three failures were rows of signoff/pending that
had nothing left under them, and those rows are gone. The project's clock
check misses its 300 ps insertion budget on the macro clock pins by 10.8 ps.

Closed: function (bench, gate-level simulation, coverage, mutants), equivalence
of the synthesized and final netlists with the RTL, clock-domain crossings,
setup and hold in both modes at both corners, port budgets and port-register
skew, placement, routing, power grid, power and IR drop at the virus load,
DRC and LVS, the floorplan, pin, scan, Vt and IR-region targets, and the RTL
freeze.

Open, each listed in signoff/pending with its figure:

* the slew of `hold15275` (both modes), to be fixed by an ECO stage on the
  routed database, which is not written yet;
* the macro clock insertion of the clock tree check (`clock_trees`).

Not done yet: the ECO stage itself. The pictures are of run 017. Flat timing across a hierarchy does not apply,
because the block is one level. The hand-off views of run 017 were built but
are not committed, as the rules for netlists, GDS and SPEF require.

## Documents

| Document | Content |
|---|---|
| doc/spec.rst | the specification: function, pipeline, clocks, memories, budgets, size |
| doc/interface.rst | ports, registers and every case where requests meet |
| doc/floorplan.rst | die, pins, macros, power grid and bumps |
| doc/design_review.rst | review findings with their fixes and covering runs |
| doc/model.rst | the reference model and the rate estimate |
| doc/pin_order.csv | the pin order of the block's edges |
| doc/ir_map.png | the power-virus IR map of both rails |
| runs/README.rst | one row per layout and sign-off run, with records of the runs that decided something |
| signoff/pending | every open sign-off item with its figure and reason |
| tools/README.rst | the tools, their versions and which one runs each step |

## Building

`make` rebuilds every result from the committed files: `make synth`,
`floorplan`, `place`, `cts`, `route`, `finish`, `views` (GDS, LEF, Liberty
per corner, netlist, SPEF, under `build/layout/`) and `signoff` (the whole
sign-off run and the project's own checks, about an hour). Stages are redone
when the content of their inputs changes. The build folder is `build/`.

The test command is `make ci` (about 20 minutes). It runs the reference
model's tests, the testbench with coverage and mutants, the four-state reset
simulation, synthesis and placement, the equivalence check of the placed
netlist, the early sign-off of the placed block and the floorplan check, and
ends with a pass count.

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed in tools/README.rst, Verilator (the
sign-off command builds the testbench with it), OpenROAD for the layout
picture, KLayout with its Python module, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, and Python 3 with
pytest.
