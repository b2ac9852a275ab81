.. ===========================================================================
..  r10_extra_drc.rst   the kit's extra DRC rules on the final layout
.. ===========================================================================

============================
r10 Extra DRC Rules
============================

The release configuration runs the kit's main DRC deck alone, as a release
of a block over 10,000 cells does. The extra rules run on the final GDS
with signoff/uhuru_sme_decks.toml, which sets extra_rules, by::

   signoff run signoff/uhuru_sme_decks.toml --only drc --out build/signoff/decksN

The command splits the extra rules into six decks, each on one core in
flat mode, and runs the main deck's three parts beside them. Sections 1 to
5 ran on the layout of release 1.0, whose rows held 1- and 2-site fillers,
and two decks did not finish there. Section 7 gives the layout with wide
fillers, on which sign-off ran every deck to its end with no marker.

1 First Run, Patience 6
=======================

The first run used the GDS of run r09 at commit 26f2be7, with a patience
of 6. Seven of the nine decks finished without a marker (main front end,
wells and back end; extra back end; latch-up LU.a, LU.d and LU.d1). The
extra front-end deck and the latch-up deck of LU.c and LU.c1 had not
finished after 229 minutes each on one core when the run had to stop, and
gave no result. A try before it stopped after 11 s because the
configuration named no SRAM macros, and was not counted.

2 Second Run, Patience 12
=========================

The second run (decks2, started at 16:21) read the final GDS of the main
build at commit 4388f00, with the patience raised to 12. ``make
compare-gds`` found that GDS equal to the GDS of the release run (r11) and
of the clean-checkout run (r12) in all 10,686,308 records but the 295 date
records, and the final DEF of all three is the same byte for byte, so the
result holds for the release layout. The decks began at 16:38, four at a
time. The table gives each deck with the time that it finished and its
markers.

==========================  ======================================  ==========  =======
Deck                        Rules                                   Finished    Markers
==========================  ======================================  ==========  =======
extra, latch-up LU.d        LU.d                                    17:08       0
extra, latch-up LU.a        LU.a                                    17:17       0
extra, back end             metal, via, fill-shape and slot rules,  17:32       0
                            88 rules
extra, latch-up LU.d1       LU.d1                                   17:34       0
main, front end             the release run's deck                  17:55       0
main, wells                 the release run's deck                  18:01       0
main, back end              the release run's deck                  18:34       0
extra, latch-up LU.c        LU.c, LU.c1                             not by      --
                                                                    21:56
extra, front end            wells, implants, Activ, GatPoly,        not by      --
                            contacts, devices, pads and seal ring,  21:56
                            179 rules
==========================  ======================================  ==========  =======

Seven of the nine decks finished without a marker, as in the first run. The
extra front-end deck and the latch-up deck of LU.c and LU.c1 were still
running at 21:56, after 318 minutes each on one core, and had written no
result when the run had to stop; their logs are written only at the end. A
debugger's stack of each, taken in the run's last hour, showed the LU.c
deck in a flat compound region operation and the front-end deck in a flat
polygon-to-polygon spacing check. Both decks thus need more than 318
minutes on this layout, which no run has yet given them. They are open: no
marker of theirs is known, and no clean result is claimed. A run of the
kit's whole deck with its extra rules in deep mode on four threads, made
outside sign-off on the same GDS from 16:22 as an early look, had not
finished by 21:56 either.

3 Density, Outside Sign-off
===========================

Density is not part of these decks. The kit's density deck
(rule_decks/density.drc of its KLayout DRC) was run directly on the same
final GDS, in deep mode on two threads, from 16:36 to 18:01, to learn what
the chip's integration must provide. This is a reading, not sign-off. The
block holds no fill, and the deck reported:

==========  ==========  ==============  =============================
Layer       Density     Global minimum  Window markers (800 x 800 um,
                                        minimum 25%)
==========  ==========  ==============  =============================
Activ       26.24%      35%             2 (AFil.g2)
GatPoly     18.46%      15%             --
Metal1      23.60%      35%             15
Metal2      16.52%      35%             33
Metal3      18.94%      35%             24
Metal4      20.99%      35%             20
Metal5      17.71%      35%             35
TopMetal1   20.45%      25%             --
TopMetal2   0.15%       25%             --
==========  ==========  ==============  =============================

Every global minimum but GatPoly's is missed. No maximum-density or slit
rule gave a marker. The abstract blocks Metal1 to TopMetal1 over the
block, so this fill must be drawn inside the block; it is not in release
1.0 and is listed in the integration notes, section 5.4.

The kit's density deck ran again, the same way, on the final GDS of the
build of e255425 (wide fillers), from 04:31 to 05:42 on 2026-12-21. The
wide fillers carry more Activ and GatPoly: Activ rose from 26.24% to
28.97% and GatPoly from 18.46% to 23.18%, and the two Activ window markers
(AFil.g2) are gone. Metal1 to TopMetal2 read as in the table above, with
the same 127 window markers. Activ and every metal layer stay below their
global minima, so fill is still needed.

4 Merged Activ of the Rows, Outside Sign-off
============================================

The extra decks run flat: every layer is one merged region of the whole
die. ``scripts/activ_rows.py`` reads how large the merged Activ is; it was
run on the final GDS of the main build (commit 766a721, equal to the
release GDS but for its date records) on 2026-12-20 and took 6.8 minutes::

   $PYTHON_EXE scripts/activ_rows.py build/flow/final/uhuru_sme.gds

   shapes before merging 27676665, polygons after 1001358
   polygons at least 1000 um long: 476
   their length: 1296.00 to 2885.76 um
   their vertices: 2904372 in all, most 24052, median 3652

The kit's cells and filler cells carry their ties as Activ strips along
the rails, and shapes of the cells (among them an Activ shape of each
filler cell) touch those strips. So each rail's ties merge into one
polygon as long as the row, 2,885.76 um at most, with a tooth for each
shape that touches it. The layout holds 476 such polygons, with up to
24,052 vertices. Both unfinished decks use Activ and its ties: the
latch-up rules LU.c and LU.c1 measure how far an abutted tie reaches
beyond its contacts, and the front-end deck holds the Activ, tie and
implant rules. The debugger's stacks of section 2 showed them in flat
region operations. In the third run (section 5), a stack of the LU.c deck
taken at 22:42 showed it selecting the shapes that touch others (a
not-outside selection), inserting whole polygons into a sorted set and
comparing them vertex by vertex; the front-end deck was in a flat
polygon-to-polygon spacing check again. That these row-long polygons make
the two decks slow is reasoning from those stacks and this reading; no run
has timed one rule on its own. The rows are the kit's standard cells and
fillers, placed and abutted as the flow places them; the outline is held
by the locked die-area goal.

5 Third Run, Patience 12
========================

The third run (decks3) read the same final GDS, with the same
configuration, and was started at 22:04 on 2026-12-20, alone but for the
reading of section 4; from 22:47 the tile runs of section 6 ran beside it
on eight other cores. Its decks began at 22:21, the front-end and LU.c
decks among the first four.

==========================  ======================================  ==========  =======
Deck                        Rules                                   Finished    Markers
==========================  ======================================  ==========  =======
extra, latch-up LU.d        LU.d                                    22:51       0
extra, latch-up LU.a        LU.a                                    22:58       0
extra, back end             metal, via, fill-shape and slot rules,  23:16       0
                            88 rules
extra, latch-up LU.d1       LU.d1                                   23:22       0
main, front end             the release run's deck                  23:39       0
main, wells                 the release run's deck                  23:42       0
main, back end              the release run's deck                  23:52       0
extra, front end            wells, implants, Activ, GatPoly,        03:33       0
                            contacts, devices, pads and seal ring,
                            179 rules
extra, latch-up LU.c        LU.c, LU.c1                             not by      --
                                                                    03:35
==========================  ======================================  ==========  =======

Eight of the nine decks finished without a marker. The extra front-end
deck ended at 03:33:02, after 18,699.77 seconds (312 minutes) on one core,
and its report lists its 179 rules with no marker: its log reads "Number
of DRC errors for maximum rule set: 0". The LU.c and LU.c1 deck was still
running when the run was stopped at 03:35, after 314 minutes, and had
written no result, so the sign-off command gave no verdict for the run. A
first version of this record said that the front-end deck had not
finished either; its log and report, read on 2026-12-21, show the times
above. A stack of each deck at 03:30 showed the LU.c deck in a compound
region operation (a geometrical boolean inside a logical one) and the
front-end deck in the layout database's code without symbols. The LU.c
deck has not finished in three runs, after 229, 318 and 314 minutes,
while in this run the other seven ended 91 minutes after the decks began.
The sign-off command runs these decks flat and on one core, and 'signoff
help decks' names no setting for either. Section 7 gives the layout
change that followed and the runs on its GDS.

6 The Extra Rules on Tiles, Own Check
=====================================

``make drc-tiles`` (scripts/drc_tiles.py) runs the kit's own extra-rule
deck (rule_decks/sg13g2_maximal.drc of its KLayout DRC, unchanged, flat
mode, one thread) on tiles of the final GDS instead of the whole die. It
is the project's own check, written to stand in for the two decks that
sign-off had not finished on that GDS; it is not sign-off.

How it works: the die is cut into 8 x 6 tiles of 400 um. Each tile is
clipped with a border of 30 um all round its interior, with the kit's 14
SRAM instances left out, as sign-off takes the kit's macros as black
boxes. The clip cuts every shape at the border's outer edge, and the deck
marks those cut ends, so a marker counts only when its box touches the
tile's interior. The interiors cover the die, so a marker that lies in one
tile's border is judged in its neighbour's interior, with 30 um of context
all round. This holds for every rule that reaches less than 30 um. The
deck's rules that reach 30 um or more are the pad, LBE and MIM rules and
the metal slit rule Slt.c. The layout holds no pad, LBE or MIM shapes, and
Slt.c is a back-end rule, which sign-off's extra back-end deck ran to its
end without a marker. A tile counts only when its run exited with 0, its
log holds the deck's closing line and its report reads. Any marker, or
any tile that falls short of that, fails the check.

Seen to fail: on a copy of the final GDS with one 0.1 x 0.1 um Activ
square added at (200, 600) um, the run of tile t00_01 alone failed with
one marker (Act.d), at commits 7fcbf13 and 712c9f1. The first whole run
failed too, in every tile, with 'no report': the deck takes a relative
report path as relative to its input's folder, so the script now hands it
absolute paths (commit a75ecb6). The second whole run passed (0 markers,
46 minutes); the run below repeats it with the distance of the border
markers from the cut added to the summary.

Run, on 2026-12-21 at commit 712c9f1, on the final GDS of the main build
(equal to the release GDS but for its date records), eight tiles at a
time beside the third sign-off run, in 47 minutes
(build/drc_tiles/summary.txt, excerpt)::

   drc_tiles: build/flow/final/uhuru_sme.gds, top cell uhuru_sme
   deck: /opt/pdk/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc, flat mode, one thread a tile
   die: (0,0;3032.64,2165.94) um; tiles 8 x 6 of 400 um, border 30 um; 48 run
   macro instances left out: 14 (prefixes RM_IHPSG13)
   clipping 43 s, whole run 2833 s
   ...
   tile      Activ shapes  status  seconds  markers inside  left in border
   t03_01          135432  ran         911               0            1568
   t04_01          140068  ran        1061               0            1493
   t03_02          136898  ran        1202               0            2328
   t04_02          127534  ran        1153               0            3207
   t03_03          137430  ran         997               0            3199
   t04_03          126814  ran         954               0            1593
   ...

   markers left in the borders: 36207, at most 0.045 um from the cut
     most: NW.e 7181, NW.c 5533, Act.d 3596, Act.c 3546, Gat.c 3155, pSD.i 2674, pSD.c 1920, Gat.e 1459
   markers inside the tiles' interiors: 0
   PASS drc_tiles: 0 markers, 0 tiles failed, 48 of 48 tiles run

All 48 tiles ran to the deck's end, in 7 to 1,202 seconds each; the
slowest hold the densest logic, up to 156,340 Activ shapes. No tile has a
marker in its interior. The 36,207 markers left in the borders all lie
within 0.045 um of the cut, so they are the cut ends. The 0 covers every
rule of the kit's extra deck, and so also the rules of the seven decks
that sign-off finished; it was counted only for the extra front-end deck
and for LU.c and LU.c1, which sign-off had not finished on that GDS
(section 7 gives sign-off's own run of them on the final layout). The rule
names that those two decks of the third run output (179 and 2) are all
among the 272 rule names of the kit's extra deck that this run used.

7 Wide Filler Cells
===================

Section 4 traced the slow decks to the row-long Activ polygons, and their
teeth to the filler cells. The flow filled the rows with the kit's 1- and
2-site fillers only, whose Activ tab (0.16 and 0.56 um wide) touches the
rail's tie strip. Commit e255425 gives the flow the 8-, 4-, 2- and 1-site
fillers, and the placer takes the widest that fits first (flow/config.mk,
FILL_CELLS). The layout keeps its cells, wires and outline: the netlist
and the SPEF are the same byte for byte, the flow's timing report is
unchanged, and only the fillers and the GDS differ.

==============================  ==========  ===========
Reading of the final layout     Before      After
==============================  ==========  ===========
fillers                         715,630     205,406
  of 8 / 4 / 2 / 1 sites        --          166,610 / 10,394 /
                                            12,106 / 16,296
Activ polygons of a row's ties  476         476
  vertices in all               2,904,372   1,008,756
  vertices, most / median       24,052 /    8,196 /
                                3,652       2,284
GDS size                        105 MB      71 MB
==============================  ==========  ===========

The readings are those of ``scripts/activ_rows.py`` on the final GDS of
each build (before: section 4; after: the build of e255425).

A first sign-off run of the extra rules on the new fillers (decksx, from
04:01 on 2026-12-21) read a GDS that was made outside the flow: the
routed database of the main build, with its fillers removed and placed
again from the same four fillers, and streamed with the flow's own GDS
step. ``make compare-gds`` later found it equal to the GDS of the build
of e255425 in all 7,369,109 records but the 297 date records. Its
configuration was signoff/uhuru_sme_decks.toml with only the name and the
two layout paths changed, and it ran beside the clean-checkout sign-off of
r12's section 4 and the second run below. Every deck ended without a
marker; the times are each deck's own, on one core:

==========================  ==============  ==============
Deck                        Third run       decksx
                            (section 5)
==========================  ==============  ==============
extra, latch-up LU.a        2,210 s         756 s
extra, latch-up LU.d        1,793 s         995 s
extra, latch-up LU.d1       1,883 s         871 s
extra, back end             1,121 s         646 s
main, wells                 1,520 s         507 s
main, front end             1,011 s         555 s
main, back end              773 s           448 s
extra, front end            18,700 s        3,308 s
extra, latch-up LU.c        over 18,840 s   3,446 s
==========================  ==============  ==============

The run ended with ``PASS drc 3 of 3 items passed, 4074 s``: the main and
the extra rules, 0 markers in each of the nine decks' reports, the SRAM
macros as the kit's black boxes, density not checked.

The sign-off run of record (decks5) read the final GDS and DEF of a build
of commit e255425 itself, with signoff/uhuru_sme_decks.toml unchanged and
signoff/pending still holding the 'tool:' row of section 5. Its decks
began at 04:41 on 2026-12-21, beside decksx and the clean-checkout runs,
and it ended at 05:45 with::

   PASS  drc          3 of 3 items passed, 4477 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
           note: nothing fails under the pending row uhuru_sme_decks:drc in signoff 1.6d: remove the row if its fault is mended

Its items: 0 shapes of the database missing from the GDS, 0 cells that
differ between the GDS and the database, and 862 KLayout rules run with 0
markers. The extra front-end deck took 3,664 s and the LU.c and LU.c1 deck
3,827 s; each of the nine reports holds no marker. The 'tool:' row was
then taken out of signoff/pending, which is empty and so removed, and
``make signoff-decks`` runs this configuration. The tile check of section 6
was not run again on this GDS; sign-off's own run now covers every deck.
