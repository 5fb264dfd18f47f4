Run 034: more DRC windows of the 2.0 layout
===========================================

The sign-off runs the DRC deck on 65 of the die's 325 windows of 10 um, and
``--seed`` draws others. On the build of release run 033 (commit 362dfdc),
``signoff run signoff/biskra_cpe.toml --only drc --seed N`` ran 25 times,
one seed after another for N = 1 to 25, each with its own ``--out`` folder,
about 6 minutes a draw. A 26th draw was stopped before it ended and counts
for nothing.

Every one of the 25 draws passed, with no marker outside the rules that
stock blocks break too (between 13 and 16 such rules a draw, about 91,000
markers each, not judged)::

    seed 1 exit 0 PASS  drc          3 of 3 items passed, 383 s
    ...
    seed 25 exit 0 PASS  drc          3 of 3 items passed, 336 s

The draws overlap. We counted the windows that they covered from the
clipped GDS that the sign-off writes for each window, placing each window
by the box that all its layers share, on a grid of 25 by 13 windows. With
the release run's own draw, 290 of the 325 windows were checked at least
once. Of the 35 that no draw reached, 21 lie over the macros (the PV
columns and the bank row), which the deck sees as black boxes, and 14 lie
elsewhere, so the DRC of 2.0 is still a sample, now of about 89% of the die.
The count is our own reading of the window files, not a figure of the
sign-off.
