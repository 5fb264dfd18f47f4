Run 016: first whole sign-off, on the block of run 015
=======================================================

The whole sign-off command ran on the finished block of run 015 (the RTL of
commit a8d012c, layout from the committed flow). It was stopped after 28
minutes, once 25 checks had reported, because its RTL check had shown an RTL
fault and the final run had to start on the corrected RTL. The timing
checks had passed by then, while the constraint audits (sdc, constrained,
exceptions) and the clock and goal checks had not reported.

Every check that reported passed its real items. Eleven failed only on their
own row of signoff/pending, which the command asks to remove once nothing
fails under it, and those rows were removed. One check could not run:

::

    OPEN  rtl  0 of 1 items passed
      error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

Cause and fix
-------------

The reader of the RTL check left five per-entry tables as memories: the AR
request queue and the R skid buffer in the AXI read unit, and the column
addresses, chunk records and started tags in the descriptor unit. Each entry
is written under a clock gate of its own, so the tables have several write
clocks and no library maps them. They became packed vectors, which are plain
registers (commit "AXI read and descriptor unit: per-entry tables as packed
vectors"). All twelve bench runs pass after the change.

Figures
-------

=================== =================================================
Check               Result
=================== =================================================
slack               42 of 42 items, both modes, slow and fast corners
electrical          13 of 13
power               69.2 mW at the virus load, 30 mW of it macros
ir                  both rails under 2.4 % at the 132 bump points
drc                 no marker outside the 15 rules that stock blocks break
lvs                 7 of 7 real items (no device extraction in ASAP7)
routing             6 of 6, no router marker
gatesim             24 of 24 real items
mutants, coverage   pass (27 of 30, 17 of 20; 100 % lines, 98.5 % branches)
=================== =================================================
