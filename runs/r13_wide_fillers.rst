.. ===========================================================================
..  r13_wide_fillers.rst   clean-checkout sign-off of the layout with wide fillers
.. ===========================================================================

==============================================
r13 Clean-Checkout Sign-Off with Wide Fillers
==============================================

1 Run at 1610a56
================

Commit e255425 fills the rows with the kit's 8-, 4-, 2- and 1-site fillers,
widest first, in place of the 1- and 2-site fillers alone (r10, section
7). Commit 1610a56 follows it with a correction of the r10 record. The
project was cloned at 1610a56 into a fresh folder beside the lock, with an
empty build folder and an empty HOME, and plain ``make signoff`` was run:
the flow from synthesis to GDS, the whole sign-off with the release bars
(--release), the project's own checks and the hand-off views. It ran from
04:43 to 05:32 on 2026-12-21 on four threads, beside the extra DRC runs
and the density reading of r10. Its closing lines were::

   PASS  lvs          12 of 12 items passed, 1809 s
   PASS  drc          3 of 3 items passed, 1814 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS uhuru_sme: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks: 7 passed, 0 failed
   handoff: PASS
   models: PASS
   netlist check: PASS
   power figures: PASS

The lock check passed 2 of 2 items, and the record check held the run to
runs/signoff.csv (22 of 22). The hand-off manifest names commit 1610a56.

2 Figures
=========

All 117 figures of sign-off's report equal those of the run at c2f585c
(r12, section 4), and so those of release 1.0, but the RTL simulation's
time (5.3 s against 5.0 s). The netlist and the SPEF equal the release
run's byte for byte. The DEF differs in its fillers alone, as the own
check of the outline reads::

   PASS placed       14 macros, 48227 cells, 205406 fill and decap; 0 unplaced, 0 outside the die, 0 of unknown masters

against 715,630 fillers in release 1.0. The GDS is equal to that of the
build that the extra DRC run of r10, section 7 read (``make compare-gds``:
7,369,109 records, 297 date records left out). Sign-off's LVS took 1,809 s
and its DRC 1,814 s, against 2,033 s and 2,358 s at c2f585c.

==============================  ==============  ====================
Figure                          Target          Measured
==============================  ==============  ====================
setup slack, every mode, slow   at least +0.2   +1.211 ns
hold slack, every mode, fast    at least +0.03  +0.100 ns
die area                        6,568,516 um2   6,568,516 um2
cell area                       --              792,693 um2
utilization                     53% +- 2        53.68%
sign-off power, workload        --              81.7 mW
excepted endpoints              --              2,052
clock insertion, slow           at most 3.0 ns  2.546 ns
IR drop at 1.25 x full load     at most 2%      0.61% / 0.66%
DRC, main deck                  clean           0 markers
DRC, main and extra rules       clean           0 markers (r10, 7)
LVS                             clean           12 of 12 items
==============================  ==============  ====================

3 Closing Run at 91f0f1f
========================

Commit 91f0f1f adds to 1610a56 the extra DRC run of record (r10, section
7), the removal of the empty signoff/pending, the target ``make
signoff-decks`` and documents; it changes no RTL, constraint, flow script
or release configuration. It was cloned beside the lock into a fresh
folder, with an empty build folder and an empty HOME, and plain ``make
signoff`` ran from 05:47 to 06:28 on 2026-12-21, on four threads, beside a
trial of fill shapes on the GDS of 1610a56's layout. Its closing lines were::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1378 s
   PASS  lvs          12 of 12 items passed, 1401 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS uhuru_sme: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks: 7 passed, 0 failed
   handoff: PASS
   models: PASS
   netlist check: PASS
   power figures: PASS

The make exited with 0, and the hand-off manifest names commit 91f0f1f.
All 117 figures of sign-off's report equal those of the run at 1610a56 but
the RTL simulation's time (5.4 s). The final DEF (MD5
66416b88c71400d4e36be39eb03273a2) equals that of 1610a56 and the netlist
(3a0c49a9c2a78074628a5878b7ef10a7) that of release 1.0, byte for byte, and
``make compare-gds`` found the GDS equal to the GDS that the extra DRC run
of record read, in 7,369,109 records with the 297 date records left out.
So that run's verdict, all nine decks without a marker, holds for this
layout. Release 1.1 is commit 91f0f1f.
