ECO1 verification
=================

Release 1.1 makes CREDIT_ERROR (IRQ_STATUS bit 1) write one to clear. The RTL
change is rtl.patch in this folder. A write to IRQ_STATUS with ``apb_pstrb[0]``
and ``apb_pwdata[1]`` high flips a toggle register in the APB register bank.
The credit counters pass the toggle through a two-flop synchronizer and an
edge register, and the resulting one-cycle pulse clears the sticky bit unless
a credit overflows at the same edge. The pulse is held off while the core
domain sees the APB reset. The behaviour is given in doc/interface.rst, section
IRQ_STATUS and the interrupt.

tb.patch adds the directed cases of the change to the testbench. ``make
eco1-sources`` applies both patches to copies under build/eco1/src. The
reference model covers the partitioning of descriptors and has no register
bank, so it has no patch.

Testbench
---------

The new cases run inside three existing runs, so design.json keeps its twelve
runs. Most of them are in ``test=errors,seed=10``, after its first credit
overflow on core 31, column 3. In the table, E0 is the ``pclk`` edge that ends
the setup phase of the clearing write.

=========================================== ===================== =====================================================
Case                                        Run                   Checked
=========================================== ===================== =====================================================
error set, then cleared                     errors                read set up at E0 + 2 returns 1, read set up at E0 + 3 returns 0, ``apb_irq`` high before E0 + 3 and low after it
clear with no error set                     errors, apb           no PSLVERR, bit stays 0, a later overflow still sets it
bit 1 written 0                             errors                ``0xFFFFFFFD`` with every strobe clears nothing
strobe 0 low                                errors                ``0xFFFFFFFF`` with strobes ``0xE`` clears nothing, strobe ``0x1`` alone clears
other addresses                             errors                writes to CTRL, DONE and 0x048 with bit 1 set clear nothing
read with strobes                           errors                a read of IRQ_STATUS with every strobe and write data high clears nothing
DONE_PENDING ignores writes                 apb                   ``0xFFFFFFFF`` and 0 written with four completions waiting
two clears back to back                     errors                overflow between the two pulses, cleared by the second
overflow at core edges -1 to 4              errors                edges -1 to 1 read 0, edges 2 to 4 read 1
``clk`` stopped                             errors                two clears leave the bit set, one clear waits and is applied after restart
write during a core reset                   errors                no PSLVERR, bit 0 after the reset
APB reset after an odd number of clears     errors, apb_reset     bit kept, ``apb_irq`` low until ERROR_IRQ_EN is set again, then high, a later clear works
=========================================== ===================== =====================================================

Core edge 0 is the first core edge after E0. Two synchronizer edges and the
edge register put the pulse at edge 2, so edges 0 and 1 lie between the toggle
and the pulse. The overflow is placed by timing the returned credit from E0,
and the bench checks that the credit was counted one edge before the planned
overflow edge, because the credit inputs are registered at the pins. Every
offset from -1 to 4 was reached exactly. The apb_reset run repeats the APB
reset case with traffic running, after one clear.

Three bench mechanisms support the cases. The clock generator stops ``clk``
low while ``clk_hold`` is set. The APB driver drives ``apb_pwdata`` and
``apb_pstrb`` on reads as requested (every existing read passes zeros) and
records each setup edge. The scoreboard records when it counted a dropped
credit.

Results on the patched RTL, the same in Verilator and in the four-state
simulator (tools/bench_eco1.sh):

======================== ======= ====================================================================
Run                      Verdict Figures
======================== ======= ====================================================================
test=uniform             PASS    uniform_rows_per_cycle 6.006
test=virus               PASS    window 7078.629 to 9012.722 ns, 2051 cycles, writes 97.62%, reads 100.00%, lanes 97.61%
test=widths,seed=3       PASS
test=stalls,seed=4       PASS
test=skew,seed=5         PASS
test=latency             PASS    key_latency_cycles 8
test=core_reset,seed=7   PASS
test=apb_reset,seed=8    PASS
test=apb,seed=9          PASS
test=errors,seed=10      PASS
test=random,seed=11      PASS
test=random,seed=12      PASS
======================== ======= ====================================================================

The twelve Verilator runs take about 7 s together, the errors run 0.6 s of
that. The sign-off's lock, design and bench checks pass on the ECO1
configuration. The new bench fails the errors and apb_reset runs on the 1.0
RTL, as it should.

Mutants
-------

Each patch in mutants/ changes one new or changed line of rtl.patch, applied
on top of it. make_mutants.py writes them. mutants/run.sh builds a fresh
patched copy, checks that the unmutated copy passes, and then runs the errors,
apb_reset and apb runs on each mutant in the four-state simulator until one
fails. All 29 are caught, each by the errors run.

== ======================== ============================================================== ===================================
No Mutant                   Change                                                         First failing check
== ======================== ============================================================== ===================================
1  decode_read              clear decoded from a read access                               ``apb_irq`` after E0 + 3
2  decode_any_access        clear decoded from any access                                  read with strobes
3  decode_pwrite            pwrite at every selected edge, not once per access             overflow at edge 2
4  decode_no_address        address term dropped                                           writes to other addresses
5  decode_wrong_address     DONE's address in place of IRQ_STATUS's                        ``apb_irq`` after E0 + 3
6  strobe_dropped           strobe term dropped                                            strobe 0 low
7  strobe_wrong_lane        strobe 1 in place of strobe 0                                  strobe 0 low
8  data_dropped             write data term dropped                                        bit 1 written 0
9  data_merged              byte-merged bit 1 in place of strobe 0 and write data bit 1    strobe 0 low
10 data_wrong_bit           write data bit 0 in place of bit 1                             ``apb_irq`` after E0 + 3
11 toggle_set               toggle set in place of flipped                                 second clear (read at E0 + 3)
12 toggle_enable_stuck      toggle's enable stuck low                                      ``apb_irq`` after E0 + 3
13 toggle_lost_reset        toggle's reset lost                                            ``apb_irq`` after E0 + 3
14 toggle_output_open       toggle output open at the top                                  ``apb_irq`` after E0 + 3
15 toggle_input_tied        toggle input of the credit counters tied low                   ``apb_irq`` after E0 + 3
16 sync_bypassed            both synchronizer stages bypassed                              overflow at edge 0
17 sync_one_stage           one synchronizer stage                                         overflow at edge 1
18 edge_from_apb            edge register fed from the APB toggle                          overflow at edge 1
19 edge_held                edge register holds its value                                  ``apb_irq`` after E0 + 3
20 pulse_inverted           pulse's compare inverted                                       first overflow not reported
21 pulse_level              toggle level in place of the pulse                             overflow after the first clear
22 reset_block_dropped      pulse not held off in the APB reset                            APB reset after odd clears
23 reset_block_inverted     pulse passed only in the APB reset                             ``apb_irq`` after E0 + 3
24 reset_block_core_reset   core reset in place of the APB reset seen in the core domain   APB reset after odd clears
25 reset_block_tied         APB reset input of the credit counters tied low                APB reset after odd clears
26 gate_not_widened         status clock gate's enable without the pulse                   ``apb_irq`` after E0 + 3
27 priority_lost            clear no longer under the overflow's else                      overflow at edge 2
28 priority_swapped         clear ahead of the overflow                                    overflow at edge 2
29 clear_value_stuck        pulse sets CREDIT_ERROR                                        ``apb_irq`` after E0 + 3
== ======================== ============================================================== ===================================

Mutant 13 is caught because the toggle then stays unknown in the four-state
simulator, so no clear is applied. A two-state build (Verilator) passes all
three runs with it: the toggle starts at 0 there, and the reset it lost only
ever made a change that the held-off pulse hides. We know of no legal input
that tells it apart, so a bench in two states cannot catch it. Two changes are not mutants, because no input can
tell them from the design: the toggle's reset value (a change at the APB reset
is held off either way), and the synchronizer on ``clk`` in place of the credit
port's clock (that gate is forced open in reset and enabled by
``credit_ready`` otherwise, so it passes every functional edge).

Given a mutant that changes a comment only, the runner prints SURVIVED and
exits 1, and given a patch that applies to nothing it prints an error and
exits 1.

Coverage of the new lines
-------------------------

coverage.sh builds the patched copy with Verilator's line, branch and toggle
coverage, runs the twelve runs, merges their data and calls
new_line_coverage.py, which lists each line that rtl.patch adds or changes.
Every statement of the new lines ran, both arms of both new conditions ran
(the toggle's ``else if (credit_clear)`` 24 times taken and 6,814 not, the
sticky bit's ``else if (clear)`` 20 and 22,564), and every net on the new
declarations, assignments and port connections rose and fell. The pulse net
``clear`` rose 22 times. Verilator gives no point to a continuous assignment,
so the decode and pulse lines count through their nets' toggles, and the terms
of the decode are shown to matter by mutants 1 to 10 instead. Expression
coverage is left out because it evaluates the bench's short-circuited random
draws and so changes the runs.

Repeating
---------

All commands run from the repository root. WORK is any scratch folder.

::

    make eco1-sources
    tools/bench_eco1.sh                      # twelve runs, four-state, on build/eco1/src
    eco/eco1/mutants/run.sh -w WORK          # every mutant; exit 1 if one survives
    eco/eco1/coverage.sh WORK                # coverage of the new lines; exit 1 if a point is missed
    python3 eco/eco1/mutants/make_mutants.py # writes the mutant patches again

Not checked
-----------

The fall of the sticky bit in the core domain (at most about 3.8 ns after E0)
cannot be seen at the ports. The overflow cases bound it instead, since the
pulse acts at core edge 2, at most 2.83 ns after E0 in the RTL. The bench
places overflows exactly in the zero-delay RTL. In silicon a toggle that
changes close to a core edge can be taken one edge later, which the RTL cases
do not model. An APB reset while ``clk`` is stopped breaks the reset rule and
is not run.
