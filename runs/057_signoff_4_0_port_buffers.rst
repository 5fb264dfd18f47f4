Run 057: the compact layout with its port buffers put back
==========================================================

Run 056 passed every check of the sign-off, the virus power goal among
them, but its slow timing model had the input ``line_ready`` 8.2 ps over
its budget. The hold repair had made an HB1xp67 of that port's own buffer,
which takes 54.3 ps at SS where a BUFx2 takes about 20 ps, and the timing
models' check counts the budget from the mean clock arrival, which the
smaller tree had moved 25.5 ps earlier. By the flow's timer the same input
kept +18.4 ps, so no stage of the flow saw the miss.

The hold repair picks a delay cell wherever one fixes hold at the least
area, and a port's own buffer is often that place. Holding the port cells
during the repair only moved the delay cells in front of them on the port
nets, and the route stage then read 0.0 ps of setup (a trial, not
kept). The ECO stage now puts back the port buffer cell
wherever a delay cell stands as a port's own cell, holds it so, and
repairs hold again behind it (commit 0fb0cf4). The first ECO round put
back 323 cells and changed 433 cells in all, the second put back 3 more
that its own hold repair had made, and at the end one input port stands
on a delay cell, which sign-off's port check takes for a buffer. The
timing models' check then gave +2.7 ps on the worst input
(``m_axi_rvalid``) before the sign-off ran, and the flow's timer +6.5 ps
of setup and +10.0 ps of hold.

``make signoff-dense SIGNOFF_FLAGS=--record`` ran at commit f5d77f0 in
the build that made the layout, with the 2:1 and square layouts' ECO
stages rebuilt beside it (their views came out unchanged). It passed, and
every own check passed:

::

    SIGNOFF PASS biskra_cpe_dense: 30 passed; not applicable: frozen, antenna, levels, record
    check_liberty: biskra_cpe_slow: worst input m_axi_rvalid (core_clk): setup 215.2 ps, budget 380 ps, margin +1.0 ps
    check_clocks: core_clk slow: 10941 registers and 18 macro pins, insertion 217.1 / 231.9 / 269.9 ps (min / mean / max), register skew 27.8 ps, macro pins 221.5 to 269.9 ps
    check_clocks: core_clk fast: 10941 registers and 18 macro pins, insertion 119.8 / 132.7 / 154.6 ps (min / mean / max), register skew 20.7 ps, macro pins 119.8 to 154.6 ps

============================================ =============== ===============
Figure                                       run 056         run 057
============================================ =============== ===============
virus power (at most 74.8 mW)                74.130 mW       74.136 mW
setup at SS (at least +10 ps)                +14.8 ps        +14.9 ps
hold at FF                                   +7.4 ps         +10.3 ps
timing models, worst input margin at SS      -8.2 ps         +1.0 ps
``line_ready``, worst path (flow's timer)    +18.4 ps        +50.5 ps
tree buffers / skew buffers                  671 / 71        671 / 45
hold buffers                                 1,929           1,984
register skew, SS / FF                       27.7 / 20.0 ps  27.8 / 20.7 ps
port registers from the mean, SS / FF        11.5 / 8.1 ps   11.5 / 8.2 ps
IR drop, VDD / VSS                           1.24% / 1.25%   1.23% / 1.25%
SLVT cells                                   10,660 (12.88%) 10,658 (12.87%)
============================================ =============== ===============

The worst input of the models is now ``m_axi_rvalid``, at +1.0 ps, the
thinnest margin of the three layouts (2.2: +13.0 ps). The flow's timer
does not read that margin, so no stage holds it, and a later change to this
layout must read it again. The port buffers cost 0.006 mW. Run 057 wrote
the ``biskra_cpe_dense`` rows of runs/signoff.csv.

Not run: the release run of this layout.
