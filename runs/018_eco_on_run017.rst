Run 018: the ECO stage on run 017's routed database
====================================================

The new ECO stage (flow/eco.tcl, ``make eco``, between route and finish) was
run on the routed database of run 017 (build of commit efe1c75), the one
whose sign-off failed on the slew of ``hold15275/Y``. The stage extracts the
routed wires, times both modes (func and shift) at both corners, and lists
every pin over a slew, load or fanout limit and every endpoint with negative
setup or hold slack. It found the one pin that sign-off had reported:

::

    1 misses on the routed database
      before: electrical  hold15275/Y  -24.71
      resized: hold12227 BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L
      resized: hold15275 BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_SL
      added: hold15786 BUFx2_ASAP7_75t_L
      ...
      added: hold15815 BUFx2_ASAP7_75t_L
    32 cells changed, 62 nets routed again
    0 misses after the ECO

The stronger ``hold15275`` drives its 11 write-mask pins faster, which cost
those pins their hold margin, so the hold repair of the same round added 30
buffers in front of them. Only the 62 nets of changed cells lost their
wires and were routed again, with the other cells locked during
legalization. The router ended with no marker, and the whole stage took
under a minute on six threads.

===================== ============== ==============
Figure (flow's STA)   Before the ECO After the ECO
===================== ============== ==============
slew misses           1 (344.7 ps)   0
setup slack, func SS  not reported   +30.4 ps
hold slack, func SS   not reported   +25.4 ps
hold slack, func FF   not reported   +9.2 ps
hold slack, shift FF  not reported   +9.2 ps
===================== ============== ==============

A second run of the stage on its own output found no miss and wrote a
database equal byte for byte to its input, so a clean input passes through
unchanged. The sign-off command was not run on this ECO's database; the
layout that follows (run 019) fixes the cause in the flow, and the ECO stage
runs on every layout from now on.
