.. ===========================================================================
..  r14_fill_trial.rst   fill shapes for density, a trial
.. ===========================================================================

=====================================
r14 Fill Shapes for Density, a Trial
=====================================

The block holds no fill shapes, and the kit's density deck finds it below
the global density minima on Activ and on Metal1 to TopMetal2 (r10,
sections 3 and 7; integration notes, section 5.4). ``make fill-trial``
(scripts/fill_shapes.py) writes a copy of the final GDS with fill on the
kit's filler datatypes of Activ, Metal1 to Metal5 and TopMetal1; TopMetal2
is left to the chip. The flow's GDS, sign-off's release run and the
hand-off views do not use it. This record gives two trials on the final
GDS of the wide-filler layout (the build of e255425, equal to release 1.1
but for date records), each judged by sign-off with a scratch copy of
signoff/uhuru_sme_decks.toml in which only the name and the GDS path were
changed and ``density = true`` was added::

   signoff run <scratch copy> --only drc,lvs --out build/signoff/filltrialN

1 First Trial
=============

A first draft placed squares of 5, 2 and 1 um on a grid. On one 200 um
tile of the logic it brought Metal2 to Metal5 only to 25 to 32%, and it
was not run on the whole die. The script now takes the free area cut by
slots. In this first trial it grew and shrank regions with the sizing's
default mode, which cuts right-angled corners at 45 degrees. It ran on 8 jobs in 11 minutes and estimated Activ
at 37.4%, Metal1 to Metal5 at 50.2 to 58.7% and TopMetal1 at 43.2%.
Sign-off's run (filltrial, from 06:24 on 2026-12-21) gave:

* LVS: ``PASS lvs 12 of 12 items passed, 1813 s``.
* Density, the kit's density deck inside sign-off: Activ 37.39% (minimum
  35%, maximum 55%), GatPoly 23.18%, Metal1 52.45%, Metal2 56.33%,
  Metal3 56.12%, Metal4 58.74%, Metal5 50.24% (minimum 35%, maximum 60%),
  TopMetal1 43.23% (minimum 25%), TopMetal2 0.15%. Its one marker is
  TM2.c, the global minimum of TopMetal2; no window marker remains.
* The extra back-end deck: 2,945 markers, all on the fill's own width and
  spacing rules (M2Fil.b 1,019, M2Fil.a1 744, M3Fil.a1 504, M3Fil.b 327,
  M4Fil.a1 160, M4Fil.b 130, M5Fil.a1 38, M5Fil.b 21, M1Fil.b 2). The
  markers' coordinates lie off the 5 nm grid: the cut corners had made
  diagonal edges, and with them fill narrower than 1 um and closer than
  0.42 um.
* The main front-end deck and the latch-up decks LU.a, LU.d and LU.d1
  ended without a marker. The run was stopped at 07:16, before the other
  decks ended.

The script then kept right angles square in every sizing (mode 5), and
dropped each fill shape that a width or space check of its own tile still
marks (a diagonal neck or two close corners). Four tiles around the
markers of the first trial then showed no width or space marker in that
check. A rerun of the first version with the tiles in order and on 6 jobs
gave the same fill, shape for shape (an XOR of each filler layer was
empty).

2 Second Trial
==============

The second trial ran the script as committed in a69f085 on 12 jobs in 11
minutes (its summary estimates Activ 37.35%, Metal1 to Metal5 50.23 to
58.70%, TopMetal1 43.23%). Sign-off's run (filltrial3) started at 07:33 on
2026-12-21; its decks began at 07:58. It gave:

* LVS: ``PASS lvs 12 of 12 items passed, 2043 s``.
* Density, the kit's density deck inside sign-off: Activ 37.35%, GatPoly
  23.18%, Metal1 52.45%, Metal2 56.12%, Metal3 56.04%, Metal4 58.70%,
  Metal5 50.23%, TopMetal1 43.23%, TopMetal2 0.15%. Its one marker is
  TM2.c, the global minimum of TopMetal2, which is left to the chip; every
  other global minimum and maximum and every 800 x 800 um window passes.
* The extra back-end deck (the fill's width, spacing and keep-out rules
  among its 88) ended at 08:27 with no marker, and so did the latch-up
  decks LU.a, LU.d and LU.d1.
* The other decks ended between 08:34 and 08:52: the main front end,
  wells and back end, the extra front end (3,232 s, with the Activ and
  GatPoly fill rules) and LU.c and LU.c1 (3,252 s), each with no marker.

The run ended at 08:52 with::

   PASS  lvs          12 of 12 items passed, 2043 s
   FAIL  drc          3 of 4 items passed, 4783 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1516.32, 1082.97) in uhuru_sme

Its drc items: 0 shapes of the database missing from the GDS, 0 cells
that differ, 862 KLayout rules and the density rules run, and the one
failing rule TM2.c. So the trial's fill meets every fill rule and every
density rule of the kit but TopMetal2's global minimum, which the block
leaves to the chip, and it keeps LVS clean.

Not judged by this trial: the fill's capacitance on the signal nets, since
sign-off's parasitics are extracted from the database, which holds no
fill; and the hand-off views, which do not carry it. The script's own
summary is an estimate; the figures above are the kit's density deck's.
