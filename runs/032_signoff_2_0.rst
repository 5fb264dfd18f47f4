Run 032: the whole 2.0 sign-off from a clean checkout, SIGNOFF PASS
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
dffb713 with an empty build folder, eight threads for the layout, beside the
locked limits of 2.0 (core clock 869 ps). It rebuilt synthesis, the layout
with the 2.0 floorplan, the ECO stage, the finish and the views, then ran the
whole sign-off of ``biskra_cpe`` and the project's own checks, 47 minutes in
all. Run 031, the same run on commit dc57e63, was cut off by a machine stop
before its last checks and has no result.

::

    PASS  placement    4 of 4 items passed, 53 s
    PASS  slack        42 of 42 items passed, 528 s
    PASS  drc          3 of 3 items passed, 1001 s
    PASS  mutants      2 of 2 items passed, 1050 s
            note: survivor 24 (all): rtl/line_table.sv:165: 'used[next_head]' stuck at 0 ...
            note: survivor 103 (control): rtl/scatter_window.sv:84: ... inverted ...
    PASS  ir           2 of 2 items passed, 1290 s
    PASS  exceptions   3 of 3 items passed, 2360 s
    PASS  clocks       16 of 16 items passed, 2361 s
    PASS  faults       10 of 10 items passed, 102 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS biskra_cpe: 30 passed; not applicable: frozen, antenna, levels, record
    signoff:   PASS sign-off run, scan flush, reset X, reset random, floorplan,
               Vt share, clock trees, IR map, timing models,
               scan patterns and diagnosis

The record check is not applicable in a ``--record`` run, which writes the
figures instead. The new ``biskra_cpe`` rows of runs/signoff.csv are those of
this run, and the release run compares against them.

Worst paths
-----------

Setup at SS in the functional mode, +27.6 ps, is the partition unit's radix
and CRC stage, from the unpacker's row register to the first ID register
(``u_unpacker.unpacked_row[225]`` to ``u_partition.p1_id[7][2]``). The next
classes are the scatter window's bank compare into the crossbar's data
register (+29.5 ps) and more of the same partition stage (+31.0 to
+32.3 ps). The worst endpoint of each other unit, from the sign-off's
timing table at SS (read in release run 033, which rebuilt the same layout
and found the same worst slack):

================================================ ==========
Path class                                       Setup, SS
================================================ ==========
unpacker row to partition P1 ID (CRC-32C)        +27.6 ps
scatter window bank to crossbar data             +29.5 ps
descriptor width to beat count                   +38.3 ps
scatter window bank to ``window_room``           +38.4 ps
line table head to a line table gate enable      +43.5 ps
line table head to the emitter's pick registers  +48.9 ps
================================================ ==========

The emitter's pick, which the specification expected at -41 ps for 1.0's
floorplan at 869 ps, keeps +48.9 ps now that the emitter stands north of
the banks. Hold is worst at FF, +8.6 ps, on scan links into the
scan inputs of core registers (``u_unpacker.low_data[186]`` to
``u_unpacker.unpacked_row[116]``, then links in the crossbar and the
scatter window at +8.9 ps). The crossing paths have over 600 ps to
spare against their 869 ps bound.

The ports read from the timing models' check: the worst input at SS is
``m_axi_rvalid`` at +52.5 ps against its 380 ps budget, and the worst output
``line_valid`` at +150.2 ps against 470 ps. ``make gating`` on the same
database gives 160 clock-gate enables with a worst margin of +34.8 ps (the
crossbar's valid gate), ``line_ready`` at +108.9 ps to its worst register and
+136.4 ps to a gate enable, and ``m_axi_arready`` at +72.9 and +141.0 ps.

Against release 1.0
-------------------

================================ ===================== =====================
Figure                           1.0 at 943 ps (021)   2.0 at 869 ps (032)
================================ ===================== =====================
setup slack, SS                  +33.1 ps              +27.6 ps
hold slack, FF                   +7.8 ps               +8.6 ps
core_clk register skew, SS       22.8 ps               26.5 ps
core_clk insertion, SS           218.2 to 274.3 ps     226.6 to 274.4 ps
mean core_clk arrival, SS        230.7 ps              236.8 ps
apb_clk register skew, SS        16.5 ps               11.6 ps
virus power                      74.8 mW               78.6 mW
IR drop, VDD / VSS               1.24% / 1.61%         1.21% / 1.63%
synthesized cells (sign-off)     72,935                74,044
placed cells                     85,925                85,237
SLVT share                       1.52%                 15.36%
wire length                      627,423 um            629,009 um
DRC markers judged               0                     0
scan chains                      204 to 212 flops      204 to 212 flops
lines, branches covered          100%, 98.5%           100%, 98.6%
mutants caught, all / control    30 of 30, 19 of 20    29 of 30, 19 of 20
uniform rate, latency            6.006, 8 cycles       6.006, 8 cycles
================================ ===================== =====================

Every view but the timing models, netlist, SPEF and GDS repeats 1.0's: the
LEF abstract is 1.0's byte for byte, and the shift-mode SDC too. The GDS,
now written with a zero header time, has the SHA-256 428923c3… of the
working build of run 030, so it repeats from build to build.

What is not met or not checked
------------------------------

Mutant 24 of this run's list survives the locked testbench. It holds the
emitter's backlog flag at 0, which leaves the arbiter a plain round robin.
It is a new draw, since folding ECO1 into the RTL changed the list, and the
sign-off's bar (26 of 30) still passes. The locked bench cannot change, so
it gets a directed case of its own (Biskra-CPE verification notes, section
Surviving mutants). Mutant 103 survives as in 1.0 and 1.1.

DRC ran on 65 of the die's 325 windows of 10 um, as the sign-off samples a
block of this size, and 92,188 markers in 16 rules that stock blocks break
too were not judged. Power, IR drop and every path through a macro rest on
the macros' typical-only views and their assumed 3 mW, so they are
estimates. The partition guide holds 65.2% of the partition's cells, since
the partition reaches its two macros through the scatter's region, and its
centroid lies inside the guide.
