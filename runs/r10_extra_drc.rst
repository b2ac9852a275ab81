.. ===========================================================================
..  r10_extra_drc.rst   the kit's extra DRC rules on the final layout
.. ===========================================================================

============================
r10 Extra DRC Rules
============================

The release configuration runs the kit's main DRC deck alone, as a release
of a block over 10,000 cells does. The extra rules were run once on the
final GDS with signoff/uhuru_sme_decks.toml, which sets extra_rules and a
patience of 6, by::

   signoff run signoff/uhuru_sme_decks.toml --only drc --out build/signoff/decks1

The GDS was that of run r09 at commit 26f2be7. Its DEF equals the release
run's byte for byte, and its GDS equals the release run's in every record
but the date stamps, so the result holds for release 1.0. The first try of
this run stopped after 11 s because the configuration named no SRAM
macros, and was not counted.

The command splits the extra rules into six decks, each on one core, and
runs the main deck beside them. The table gives each deck with the time
that it finished and its markers.

==========================  ======================================  ==========  =======
Deck                        Rules                                   Finished    Markers
==========================  ======================================  ==========  =======
main, front end             the release run's deck                  13:33       0
main, wells                 the release run's deck                  13:36       0
main, back end              the release run's deck                  13:44       0
extra, latch-up LU.a        LU.a                                    12:56       0
extra, latch-up LU.d        LU.d                                    13:03       0
extra, latch-up LU.d1       LU.d1                                   13:19       0
extra, back end             slots, fill and metal rules, 90 rules   13:15       0
extra, latch-up LU.c        LU.c, LU.c1                             running     --
extra, front end            seal ring, implants, wells, devices,    running     --
                            pads, 181 rules
==========================  ======================================  ==========  =======

Seven of the nine decks finished without a marker. The extra front-end
deck and the latch-up deck of LU.c and LU.c1 had not finished at 16:13,
after 229 minutes each on one core, and gave no result before the run had
to stop. They are open. A later run should start them first, alone, with
the patience raised further. The release rests on the main deck's clean
result in the release run and on these seven decks.
