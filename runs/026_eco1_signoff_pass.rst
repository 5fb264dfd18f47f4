Run 026: whole ECO1 sign-off, SIGNOFF PASS
===========================================

``make signoff-eco1 SIGNOFF_FLAGS=--record`` ran from a clean checkout of
commit a6bc00b with an empty build folder, beside the locked limits. It
rebuilt the 1.0 layout (its final netlist again equal byte for byte to the
1.0 release view), ran the ECO1 stage on it with each cut proved by the
equivalence checker, built the 1.1 views, chain map and spare list, and ran
the whole sign-off of ``biskra_cpe_eco1`` and every own check on the ECO
layout, 46 minutes in all.

::

    PASS  frozen       11 of 11 items passed, 480 s
            note: clock_tree: frozen.except allows 4 changes
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS biskra_cpe_eco1: 30 passed; not applicable: antenna, levels, faults, record
    signoff-eco1:   PASS sign-off run, scan flush, reset X, reset random,
                    floorplan, Vt share, clock trees, IR map, timing models,
                    scan patterns and diagnosis

Run 025, the same run on commit 47f26ba, was cut off by a machine stop
after its rtl check and gave no verdict. The commits between the two only
changed the prover of the patch's cuts and documents, and the prover
change had given a layout equal byte for byte in the working build. This
run used the same 22 spares as run 024 and changed the same 51 nets, so the
patch plan and its wires are those of the stage record
(runs/022_eco1_stage.rst) with the port fix of run 024.

The frozen check compared the ECO layout with the rebuilt 1.0 finished
layout: ports, pins, pin order, outline, base layers, the clock tree and
the M8, M9, V7 and V8 shapes showed no change, with the clock pins of the
four moved spare flops excepted. Its figures were 0 cells added, removed,
resized and moved, and 51 nets rerouted, which met every goal. The rtl check
proved the ECO netlist against the patched RTL except 1,539 of 37,252
compare points, which it held to 20,000 random cycles.

Worst paths, from ``scripts/run_paths.py build/signoff/biskra_cpe_eco1``:

::

    func SS setup    +33.2 ps  core_clk: u_emitter.u_line_table.g_partition[0].head[1]$_SDFFE_PP0P_ -> u_emitter.pick_tag[6]$_DFFE_PP_
    func SS hold     +24.5 ps  core_clk: u_emitter.u_line_table.g_partition[24].tag[10]$_DFFE_PP_ -> u_emitter.u_line_table.g_partition[11].tag[10]$_DFFE_PP_
    func FF hold      +7.8 ps  core_clk: u_axi_read.buffer_entry[430]$_DFFE_PP_ -> u_unpacker.low_data[222]$_DFFE_PP_
    func SS max_slew        rebuffer1507/A: 0.252441 against 0.320000 (MET)
    func SS max_capacitance u_apb._1036_/Y: 12.060117 against 23.040001 (MET)
    shift SS setup   +693.8 ps  path delay: u_descriptor_queue.g_word[3].word[61]$_DFFE_PP_ -> u_descriptor_queue.read_data[61]$_DFFE_PP_

The worst paths are those of 1.0, away from the patch. The new paths keep
the slack that the stage reported (at least +139.2 ps setup and +35.9 ps
hold at either corner).

Against release 1.0
-------------------

============================= ================== ==================
Figure                        Run 021 (1.0)      Run 026 (1.1)
============================= ================== ==================
Setup slack, SS               +33.1 ps           +33.2 ps
Hold slack, FF                +7.8 ps            +7.8 ps
Timed endpoints               50,962             50,972
Synthesized cells             72,935             72,963
Wire length                   627,423 um         628,136 um
Virus power                   74.8 mW            74.8 mW
IR drop VDD, VSS              1.24%, 1.61%       1.24%, 1.61%
core_clk register skew, SS    22.8 ps            22.8 ps
Port register skew            10.4 ps            10.4 ps
Coverage, lines and branches  100%, 98.5%        100%, 98.6%
Mutants, all and control      30 of 30, 19 of 20 30 of 30, 19 of 20
============================= ================== ==================

The timing models now have a header arrival of 230.7 ps (core_clk) and
138.0 ps (apb_clk) at SS, measured as the sign-off measures, and the model
check passed on both corners (worst input margin +96.8 ps on
``line_ready``, worst output margin +64.9 ps on ``scan_out[35]`` at SS).

Not checked here: antenna (the kit has no rules), levels (no hardened
block) and faults (the ECO configuration lists no planted fault). DRC ran on
65 of the die's 325 windows, as the sign-off samples a block of this size,
with 97,023 markers in 13 rules that stock blocks break too left unjudged.
The whole 1.0 sign-off was not part of this run.
