.. ===========================================================================
..  r11_release.rst   closure and release runs from clean checkouts
.. ===========================================================================

=============================
r11 Closure and Release Runs
=============================

Two runs of make signoff were made, each in a fresh clone of the project
with an empty build folder, because the sign-off command writes its record
only in a run of its own and a release run compares with that record.

1 Closure Run
=============

The closure run cloned commit 2dbe76a into an empty build folder, built the
flow from synthesis to GDS, and ran make signoff at db0208e, which changes
only the specification. It ran ``make signoff SIGNOFF_ARGS=--record``: the
whole sign-off, every own check and the hand-off views. It took 49 minutes
after the flow. Its closing lines were::

   PASS  lvs          12 of 12 items passed, 2062 s
   PASS  drc          3 of 3 items passed, 2400 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS uhuru_sme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own checks: 7 passed, 0 failed
   handoff: PASS
   models: PASS
   netlist check: PASS
   power figures: PASS

runs/signoff.csv was committed from it as 7606ab5. The final DEF and
netlist equal those of run r09 byte for byte, and the GDS equals r09's in
every record but the 295 date stamps of its library and structures.

2 Release Run
=============

The release run cloned commit 7606ab5, which adds the closure run's record
to db0208e, into an empty build folder and ran plain ``make signoff``, which
gives the sign-off command --release. The flow was built from synthesis
again, and the final DEF equals the closure run's byte for byte. The run
took 52 minutes. Its closing lines were::

   PASS  lvs          12 of 12 items passed, 1804 s
   PASS  drc          3 of 3 items passed, 2121 s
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

The hand-off manifest names commit 7606ab5. Release 1.0 is that commit.

3 Figures
=========

The figures below are those of the closure run. The release run's record
check held its figures to them, within 2%, and all 22 passed.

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
excepted endpoints              --              2,052 in 16 exceptions
clock insertion, slow           at most 3.0 ns  2.546 ns
IR drop at 1.25 x full load     at most 2%      0.61% / 0.66%
idle / ROI load, cell power     15% / 35%       1.0% / 5.0%
timing models, largest          20 ps or 2%     -10.8 / -8.9 / -7.9 ps
difference                                      (slow / typ / fast)
==============================  ==============  ====================

4 Not Run
=========

The kit's extra DRC rules are not part of a release run of a block of this
size. They ran on the same geometry in run r10. Density was not checked.
