Run 036: RVT moves in the recovery stage, 74.775 mW
===================================================

Run 035 ended at 75.925 mW with the clock tree near its budget, so this run
took the rest from Vt and sizing. It was built at eight threads in the
working build of commit a40c7e0, and only the power group of the sign-off
was run on it (``signoff run signoff/biskra_cpe.toml --only power``, with a
folder of its own), which gave 74.775 mW against the goal of 74.8 mW. Its
layout is the one that run 037 rebuilt from a clean checkout.

Changes from run 035
--------------------

* The RVT libraries are read at SS and FF from the recovery stage on, and
  every repair is kept off them. Loaded in every stage, they moved the
  timing-driven global placement although no repair could pick them, and
  the chain tracing of the tree stage then met a placement whose buffer trees
  went past its 64-net cap. The cap is gone, and the stages up to routing
  leave RVT out, so that they build exactly what run 035 built.
* The recovery stage also sizes hold buffers down, then moves flops and then
  logic from LVT to RVT where the floor holds. The floor went from 4 to 6 ps,
  since run 035's flow read its worst path 6 ps worse than the sign-off.
* XOR2 and XNOR2 stay out of the RVT moves: the kit's RVT FF view of these
  cells has an arc from A to Y that the SS view lacks (STA-1122), and the
  timer passed it by.
* A cell that changed only its Vt keeps its place and wires. Rerouting every
  net of a moved cell had rerouted the clock leaves of the flops moved to
  RVT, and the core_clk skew after the ECO came to 33.4 ps at SS.
* The ECO stage repairs setup up to 6 ps, and runs a second round
  (flow/eco2.tcl). A flop moved to RVT lowers its leaf's load (0.448 against
  0.462 fF at SS), which shifts the clock of every register of that leaf,
  and no check of a single move sees it. Buffers on some registers of a leaf
  made the rest of it about 5 ps earlier, which left 24 registers out of the
  window after the first round and none after the second.

Results
-------

==================================== ================ ================ ================
Figure (flow, SS unless named)       Run 035          Run 036          Source
==================================== ================ ================ ================
cells one size down                  4,961            7,125            recover.log
SLVT to LVT                          718              703              recover.log
flops to RVT                         none             9,831 of 11,829  recover.log
logic to RVT                         none             23,724 of 57,350 recover.log
nets routed again by the recovery    7,986            8,654            recover.log
setup after recovery and routing     +4.2 ps          +2.1 ps          recover.log
setup misses of the ECO              0 under 0 ps     5 under 6 ps,    eco.log
                                                      all repaired
skew buffers, first and second ECO   103, one round   4 leaves and 156 eco.log, eco2.log
                                                      registers, then
                                                      24 registers
setup / hold after the ECO           +4.05 / +7.0 ps  +7.22 / +6.92 ps eco2.log
core_clk skew SS / FF                28.6 / 22.3 ps   28.0 / 22.2 ps   finish.log
hold buffers in all                  2,952            2,955            power table
SLVT cells                           10,577           10,596           scripts/check_vt.py
virus power                          75.925 mW        74.775 mW        sign-off power
==================================== ================ ================ ================

The power table of this run against 2.0 (``make power-report``):

==================== ======== ========= =========
Class                Cells    Power     Change
==================== ======== ========= =========
flops                11,839   18.477    -0.585
logic                60,613   12.518    -0.341
clock tree buffers   750      7.873     -2.089
clock gates          160      0.801     +0.058
repair buffers       5,101    3.447     -0.202
hold buffers         2,955    1.012     -0.642
port buffers         843      0.400     -0.042
spare cells          1,400    0.141     +0.001
macros (table)       10       0.107     +0.000
cells in all         83,661   44.775    -3.843
==================== ======== ========= =========

Leakage at SS 100 C, from Liberty, is 1.440 mW, 0.805 mW of it in the
10,596 SLVT cells (2.0: 2.108 and 1.028 mW). At the typical corner it is
0.162 mW.

The goal is met by 25 uW, which is less than any one lever would give back.
The layout is the same at every build of the same inputs at eight threads,
so run 037 had to find the same figure, and did.

Not checked in this run
-----------------------

Only the power group of the sign-off ran here. Timing, IR, DRC, LVS and the
own checks of this layout are those of run 037. The estimate of the flow's
own extraction and the 035 activity (45.57 mW for the cells) was 0.8 mW
above the sign-off's figure and is not used.
