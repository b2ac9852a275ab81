.. ===========================================================================
..  r12_closing.rst   clean-checkout sign-off at the closing commit
.. ===========================================================================

=====================================
r12 Clean-Checkout Sign-Off, 4388f00
=====================================

1 Run
=====

Commit 4388f00 follows release 1.0 (7606ab5) with documents, the
correlation target, a GDS comparison script and the extra DRC run's
patience; the RTL, constraints, flow scripts and sign-off configuration
are those of the release. The project was cloned at 4388f00 into a fresh
folder beside the lock, with an empty build folder and an empty HOME, and
plain ``make signoff`` was run: the flow from synthesis to GDS, the whole
sign-off with the release bars (--release), the project's own checks and
the hand-off views. It took 67 minutes on four threads while the extra DRC
decks of r10 ran beside it. Its closing lines were::

   PASS  lvs          12 of 12 items passed, 2359 s
   PASS  drc          3 of 3 items passed, 2791 s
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

The lock check passed (2 of 2 items) and the record check held the run to
runs/signoff.csv (22 of 22). The hand-off manifest names commit 4388f00.

A first clean run of the same commit, in a folder with no lock beside it,
gave the same verdict with the lock check not applicable (29 passed), and
was not counted.

2 Figures
=========

Every figure of sign-off's report equals that of the release run (r11) but
the bench's simulation time. The final DEF and netlist equal the release
run's byte for byte, and ``make compare-gds`` found the GDS equal to the
release run's in 10,686,308 records, with the 295 date records left out.

==============================  ==============  ====================
Figure                          Target          Measured
==============================  ==============  ====================
setup slack, every mode, slow   at least +0.2   +1.211 ns
hold slack, every mode, fast    at least +0.03  +0.100 ns
die area                        6,568,516 um2   6,568,516 um2
cell area                       --              792,693 um2
utilization                     53% +- 2        53.68%
sign-off power, workload        --              81.7 mW
static IR drop, sign-off        --              0.46% (VSS)
excepted endpoints              --              2,052
clock insertion, slow           at most 3.0 ns  2.546 ns
IR drop at 1.25 x full load     at most 2%      0.61% / 0.66%
idle / ROI load, cell power     15% / 35%       1.0% / 5.0%
==============================  ==============  ====================

3 Not Run
=========

The release bars leave out the kit's extra DRC rules and density; the
extra rules ran on the same GDS in r10, and density is recorded there as a
reading outside sign-off.

4 Repeat with signoff/pending, c2f585c
=======================================

Commit c2f585c added signoff/pending with a 'tool:' row for the extra DRC
configuration (r10, section 5) and changed no design file. It was cloned
beside the lock into a fresh folder, with an empty build folder and an
empty HOME, and plain ``make signoff`` ran from 03:43 to 04:42 on
2026-12-21, beside the extra DRC runs of r10, section 7. Its closing lines
were::

   PASS  lvs          12 of 12 items passed, 2033 s
   PASS  drc          3 of 3 items passed, 2358 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS uhuru_sme: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks: 7 passed, 0 failed
   handoff: PASS

The lock check passed 2 of 2 items; the row of the other configuration did
not touch the release run. The final DEF and netlist equal the release
run's byte for byte, and ``make compare-gds`` found the GDS equal to the
main build's in 10,686,308 records, with the 295 date records left out.
