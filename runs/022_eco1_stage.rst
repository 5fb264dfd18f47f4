Run 022: ECO1 on the rebuilt 1.0 layout
=======================================

The ECO1 stage (``make eco1``, flow/eco1.tcl with scripts/eco_patch.py, as
at commit 9cda668) was run on the 1.0 finished database of the working
build, which the flow of release 1.0 made (its inputs are unchanged since
28340ac), and the parts of the ECO1 sign-off that need no bench were run on
its result. This is the first run of the stage.

Synthesis of the patched RTL gave a netlist in which 6 register and clock
gate inputs differ from the 1.0 netlist over the same random states: the D
inputs of the four new registers, the D input of ``credit_error`` and the
enable of its clock gate. Copying their fan-in cones down to nets that 1.0
already has took 12 gates and 12 cut nets. Each cut was proved equal to its
1.0 net before it was taken; five candidates with equal simulated values
were refuted, among them four partial ORs of the overflow tree that only
the full OR (``u_emitter._24849_``) matches:

::

    eco_patch: cut u_emitter._14123_ for u_emitter._21247_: refuted (1989 lines)
    eco_patch: cut u_emitter._24849_ for u_emitter._21247_: proved (3893 lines)
    eco_patch: 6 targets, 4 new registers, 12 gates in the cones, 12 cut nets

Synthesis onto the spare kinds made 18 gates (6 INVx2, 5 NAND2, 3 NOR2, 2
AOI21, 1 OAI21, 1 OAI22), placed on spares of groups 006, 008, 009, 011,
013 and 014 with the four flops, 22 spare cells of 1,400. Two 1.0 gates
lost their only load and were left unconnected at their output.

::

    Clock pins moved
      spare_005_flop_clk/CLK: clknet_0_u_emitter__05548_ to clknet_0_u_emitter__05521_
      spare_006_flop_clk/CLK: clknet_0_u_emitter__05530_ to clknet_0_u_emitter__05521_
      spare_009_flop_pclk/CLK: clknet_leaf_3_u_descriptor_queue__0971_ to clknet_leaf_0_u_apb__0230_
      spare_011_flop_clk/CLK: clknet_leaf_1_u_emitter__05485_ to clknet_0_u_emitter__05521_
    Clock arrival of the moved flops at SS in ps, against the register window of the others
      spare_005_flop_clk         core_clk 228.891   window 218.2 to 241.0   inside
      spare_006_flop_clk         core_clk 230.775   window 218.2 to 241.0   inside
      spare_009_flop_pclk        apb_clk   136.72   window 124.6 to 141.0   inside
      spare_011_flop_clk         core_clk 231.895   window 218.2 to 241.0   inside

46 nets were routed again (725.7 um of wire added) and 2 lost their wires
with their driver. The router ended with no marker. The stage took about
three minutes on eight threads.

=============================== ================ ================
Figure (the stage's own timing) SS func          FF func
=============================== ================ ================
new path into credit_error/D    +170.5 / +161.9  +522.4 / +78.2
new path into the status gate   +138.5 / +222.2  +505.3 / +110.8
worst new register path, hold   +74.8            +36.2
whole block, setup / hold       +20.0 / +24.6    +245.5 / +7.8
=============================== ================ ================

The sign-off command was then run with ``--only frozen, structure,
crossings, placement, routing, goals`` on this layout. Frozen passed 11 of
11 items with the four moved flops excepted from the clock tree, the new
crossing passed as a two-flop synchronizer, and routing passed 6 of 6.
Goals failed on one item: sign-off counts 48 nets changed, the 46 routed
again and the 2 whose wires were removed, against a goal of 46 taken from
the report. The report now counts both, and the goal is 48. The bench
figures were not measured in this partial run.
