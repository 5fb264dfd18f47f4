Run 020: whole sign-off from a clean checkout, SIGNOFF PASS
===========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
a63eb4a with an empty build folder. It synthesized the frozen RTL, laid out
the block through the new ECO stage (which found nothing to repair), built
the views, the chain map and the spare list, ran the whole sign-off command
(60 minutes) and then the project's own checks, 75 minutes in all on this
machine. The clone stood outside the project's usual place, so the lock
check had no locked files to compare and stood N/A.

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
            note: activity is counted from 7078.63 to 9012.72 ns of the run's 20892.6
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  rebuilt      6 of 6 items passed
    PASS  faults       8 of 8 items passed
    SIGNOFF PASS biskra_cpe: 29 passed; not applicable: lock, frozen, antenna, levels, record
    signoff:   PASS scan flush, reset X, floorplan, Vt share, clock trees, IR map,
               timing models, scan patterns and diagnosis

The rebuilt check found the committed LEF, timing models, chain map and
spare list equal to the ones that the clean checkout built, so the layout
repeats exactly. Every fault entry failed its check, the eight own checks
among them.

Worst paths and pins
--------------------

From scripts/run_paths.py on the run's output folder:

==== ==== ====== ========= ========================================================================
Mode Corr Check  Slack     Path
==== ==== ====== ========= ========================================================================
func SS   setup  +33.1 ps  line table head of partition 0 to the emitter's picked tag (the arbiter's pick)
func SS   hold   +24.4 ps  line table tag of partition 24 to that of partition 11 (a scan link)
func FF   setup  +265.2 ps ``u_unpacker.u1_lane_shift[0][0]`` to ``scan_out[35]`` (chain end)
func FF   hold   +7.8 ps   ``u_axi_read.buffer_entry[430]`` to ``u_unpacker.low_data[222]`` (R skid buffer to U1)
shift SS  setup  +693.8 ps queue word to ``read_data`` (crossing bound of 943 ps)
shift FF  hold   +7.8 ps   the same path as func FF
==== ==== ====== ========= ========================================================================

The worst slew is 252.4 ps at ``rebuffer1507/A`` against 320 ps, and the
worst load 12.1 fF against 23.0 fF. Global routing left three gcell edges
three tracks over their adjusted capacity, each with free tracks, and no edge
over its real capacity; detailed routing left no marker. DRC ran on 65 of the
die's 325 windows, as the sign-off samples a block of this size, and found
nothing beyond the 13 rules that stock blocks break too.

Figures
-------

===================================== ===================== =====================
Figure                                Run 017               Run 020
===================================== ===================== =====================
setup slack, SS                       +48.0 ps              +33.1 ps
hold slack, FF                        +5.7 ps               +7.8 ps
worst slew                            344.6 ps (miss)       252.4 ps
virus power                           69.4 mW (whole run)   74.8 mW (steady window)
IR drop, VDD / VSS                    1.18 % / 1.57 %       1.24 % / 1.61 %
core_clk skew, insertion (SS)         25.4 ps, 310.8 ps     22.8 ps, 274.3 ps
placed cells, utilization             85,224, 54 %          85,925, 54.9 %
SLVT share                            3.94 %                1.52 %
mutants (all, control)                29 of 30, 18 of 20    29 of 30, 19 of 20
coverage, lines and branches          100 %, 98.5 %         100 %, 98.5 %
===================================== ===================== =====================

The power now counts only the virus run's steady window of 2,051 cycles
(every lane busy in 97.6 % of lane-cycles, every bank written in 97.6 % and
read in 100 % of bank-cycles), where run 017 averaged the whole run with its
reset, programming and drain. It rose by 5.3 mW (7.7 %), and the drop by
0.06 and 0.04 points of the supply, well within the 2.4 % limit. Setup lost
15 ps against run 017 because the macros' clocks now arrive with the
registers rather than 75 ps late, which had lent the bank read paths time.

Mutant 4 still survived here. The widths run catches it from commit 457cb18
on, and the release run checks that.
