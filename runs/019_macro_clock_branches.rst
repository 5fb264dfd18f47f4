Run 019: macro clock branches, spare cells and the ECO stage in the flow
=======================================================================

Run 017 left two misses: the slew of one hold buffer in front of a bank
(fixed at its cause here and by the ECO stage of run 018) and the macro clock
pins at 297 to 311 ps against the 300 ps insertion budget. We read the tree
of run 017's clock stage first. Every macro's clock gate (ICGx2) was a leaf of
the register tree, fed by a BUFx12f that the tree builder gave to a few macro
gates alone, and the gate then drove the macro's 25 fF clock pin over a few
microns of wire. The gate's input arrived with the registers (about 219 ps
against a register mean of 228 ps), and the gate and wire added 75 to 85 ps.

We tried the following at the clock stage, each on the same placement and
read at the slow corner with placement estimates. Skew is that of the
registers, macros left out.

======================================================== ============== =============== ==========
Variant                                                  Register mean  Macro pins      Reg. skew
======================================================== ============== =============== ==========
run 017 (ICGx2 leaves)                                   228 ps         297 to 314 ps   19.5 ps
gates moved up the tree, up to four buffers, spares      248 ps         227 to 271 ps   34.9 ps
  clocked at placement
ICGx8DC, gates moved up                                  248 ps         238 to 262 ps   33.3 ps
ICGx8DC only                                             248 ps         283 to 297 ps   20.4 ps
ICGx8DC, macro-only buffers removed, spares unclocked    234 ps         237 to 260 ps   not read
  at the tree
======================================================== ============== =============== ==========

Three things came out of it. Moving a gate up onto a net shared with
register branches slows those branches by the gate's pin and wire (the
crossbar's data registers came 25 ps later than the rest, 44 ps of skew after
routing). The hundred spare flops, when clocked before the tree was built,
cost the tree two levels and 14 to 20 ps of insertion. A buffer that drives
macro gates alone can be taken out without touching any register.

The flow now builds the tree without the macros and without the spare flops,
gives each macro gate an ICGx8DC, takes out a buffer that drives macro gates
alone when the macros are still more than half its delay late and the net
before it feeds macro gates alone, and then joins each spare flop to the
nearest leaf net of its domain. Joining spares to free-running leaves only
put some of them 600 ps late on long wires, because most leaves sit behind a
clock gate.

Routing's repair after hold now keeps 10 % of each slew and load limit in
hand, and the ECO stage runs on every routed database.

Result on the finished block of commit 379ef50 (flow's timing, extracted):

================================ ===================== =====================
Figure                           Run 017               Run 019
================================ ===================== =====================
core_clk registers, SS           214.2 to 239.6 ps     218.2 to 241.0 ps
register skew, SS / FF           25.4 / 15.0 ps        22.8 / 15.5 ps
macro clock pins, SS             297.2 to 310.8 ps     247.9 to 274.3 ps
macro clock pins, FF             162.4 to 173.2 ps     145.5 to 163.6 ps
apb_clk skew, SS                 14.3 ps               16.5 ps
setup / hold slack (flow)        +30.2 / +5.5 ps       +20.0 / +7.8 ps
hold buffers                     7,252                 6,522
ECO misses on the routed block   1 (run 018)           0
cell area (flow's report)        15,375 um2 (54 %)     15,527 um2 (55 %)
spare cells                      none                  100 groups, 1,400 cells
================================ ===================== =====================

scripts/check_clocks.py passes: skew 22.8 ps at SS and 15.5 ps at FF against
30 ps, insertion 274.3 ps at SS against 300 ps. The quick sign-off checks of
this layout and the whole run from a clean checkout are in the next records.
