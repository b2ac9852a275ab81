.. ===========================================================================
..  r16_release_1_2.rst   closure and release runs of release 1.2
.. ===========================================================================

=====================================
r16 Release 1.2: Spare Cells and Fill
=====================================

Release 1.2 adds spare cell groups (Uhuru-SME Specification, section 8.6)
and fill on Activ, Metal1 to Metal5 and TopMetal1 (section 8.7) to the
layout of release 1.1. The RTL, the constraints and the floorplan are
unchanged. This record holds the closure run, which wrote the new record
of figures, the measurements of the fill's effect, the release run from a
clean checkout, the run of every DRC deck with the density rules, and the
closing clean-checkout run at the commit of release 1.2. All
runs were made on 2026-12-21 on four threads, with eight jobs for the
fill.

1 Closure Run
=============

The build folder was empty, and the working tree held commit 150e476 with
the files of the metal-only ECO stage, which were committed as 6b5939a a
minute after the start and touch no flow file. ``make signoff
SIGNOFF_ARGS=--record`` built the flow from synthesis to the filled GDS
from 11:11 to 11:22 and ran sign-off from 11:22 to 11:46 and the own
checks to 11:47. Sign-off's closing lines were::

   PASS  routing      5 of 5 items passed, 1084 s
   PASS  rtl          7 of 7 items passed, 1193 s
   PASS  drc          3 of 3 items passed, 1474 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  lvs          12 of 12 items passed, 1478 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS uhuru_sme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own checks: 8 passed, 0 failed

The hand-off then stopped on the slow timing model: the annotation report
counted the 604 open outputs of the spare cells as unannotated drivers
(``Found 604 unannotated drivers.``). Commit ddc905b sets open spare
outputs apart and still stops on any other unannotated driver; ``make
handoff`` on the same build then passed at 11:58 (handoff, models,
netlist check, power figures and spare map: PASS). runs/signoff.csv was
committed from the closure run as b46c1a7. Against the record of release
1.1 it moved as follows.

======================  ============  ============
Figure                  Release 1.1   Release 1.2
======================  ============  ============
setup slack, ns         1.211         1.175
hold slack, ns          0.100         0.079
cell area, um2          792,693       802,342
power, mW               81.703        81.785
wire length, um         4,346,780     4,344,240
======================  ============  ============

The spares add 11,623 um2 of cells (1.47% of the logic area). The clock
tree, built after the spares were placed, has its latest sink at 2.437 ns
at the slow corner, against 2.546 ns.

2 Fill and Timing
=================

Release 1.1 was rebuilt for reference from a clone of 91f0f1f into an
empty build folder (``make final``, 11:12 to 11:15, then ``make check-clock``); its clock
check printed the latest sinks of release 1.1's record, 2.546, 1.632 and
1.125 ns. ``make fill-timing REFERENCE_BUILD=...`` then read the slack at
sign-off's worst endpoints of func, in three layouts each extracted from
its own database at the slow and fast corners as the flow's final report
does: release 1.1, the release 1.2 layout before fill, and the release 1.2
layout with fill. It ran on the closure build at 11:31 and again, with the
mean arrival column and followed by ``make fill-modes``, at 13:11 in the
working tree of commit 24648e1, with equal figures. The means over the
endpoints were::

   setup  slow    filled against unfilled: mean -0.065 ns, range -0.146 to -0.019 ns over 20 endpoints
   hold   fast    filled against unfilled: mean +0.004 ns, range -0.000 to +0.011 ns over 15 endpoints
   setup  fast    filled against unfilled: mean -0.019 ns, range -0.034 to -0.006 ns over 20 endpoints
   hold   slow    filled against unfilled: mean +0.014 ns, range -0.003 to +0.035 ns over 15 endpoints
   setup  slow    filled against reference: mean -0.300 ns, range -1.549 to +0.297 ns over 20 endpoints
   hold   fast    filled against reference: mean -0.066 ns, range -0.326 to +0.001 ns over 15 endpoints

Sign-off's reports list 15 hold endpoints a corner, so the hold rows have
15. The endpoints with the largest changes against release 1.1 are reset
pins of configuration and sequencer registers, whose paths moved with the
new clock tree; the fill alone moves none of these endpoints by more than
0.146 ns.
Clock insertion delay and skew at the ``clk`` sinks, and the mean
arrival at its 6,554 flops, with the late derate of 1.05::

   corner  layout      largest  smallest    skew    mean
   slow    reference     2.546     1.872   0.674   2.422
   slow    unfilled      2.383     1.738   0.645   2.252
   slow    filled        2.437     1.768   0.669   2.287
   fast    reference     1.125     0.850   0.275   1.075
   fast    unfilled      1.058     0.773   0.284   0.992
   fast    filled        1.079     0.786   0.293   1.006

Sign-off's parasitics were read in its run folder: its script for each
corner reads final.odb, which sign-off builds from the flow's DEF (whose
FILLS section holds the 588,502 metal fill shapes), and runs OpenROAD's
extract_parasitics with the kit's rules. Its SPEF at the typical corner
totals 659.55 pF over 48,747 nets. The layout tool's extraction, which the
flow's final report, the own checks, the fill timing and the hand-off use,
totals 668.17 pF on the layout before fill and 708.53 pF on the filled one
(the hand-off's typical SPEF). OpenROAD's extract_parasitics was then run
outside the flow with sign-off's settings on sign-off's final.odb, once as it was
(588,502 fill shapes) and once with every fill shape removed: both SPEFs
total 659.55 pF. The layout tool, run the same way on sign-off's final.def,
gave 708.53 and 668.17 pF. So sign-off's extraction leaves the metal fill
out, and its slack, power and drop are those of the layout without fill.

The timing with fill in every mode was therefore read with the layout
tool's extraction (``make fill-modes``, after ``make fill-timing``; one
corner and one mode a session), from the SPEFs that the fill timing
wrote::

   mode    check         reference   unfilled     filled       step
   func    setup slow        1.146      1.117      0.958     -0.160
   func    hold fast         0.100      0.079      0.082     +0.004
   mbist   setup slow        1.146      1.117      0.958     -0.160
   mbist   hold fast         0.100      0.079      0.082     +0.004
   shift   setup slow        4.218      4.363      4.069     -0.294
   shift   hold fast         0.100      0.079      0.082     +0.004
   fill modes: PASS

The filled layout keeps at least +0.958 ns of setup at the slow corner and
+0.082 ns of hold at the fast corner in every mode, against the margins of
+0.2 and +0.03 ns. The worst setup path with fill ends at the enable of
the input parser's clock gate (u_clock_reset.u_ingest_gate.u_cell/GATE).
Without fill this extraction reads 0.058 ns less setup slack than
sign-off (1.117 against 1.175 ns) and the same hold (0.079 ns).

The own power check, run once
more on the same netlist and activity with the parasitics of the layout
before fill (``make check-power CHECK_SPEF=... CHECK_OUT=...``), gave
29.555 mW of standard-cell power at full load, against 29.990 mW with the
fill and 29.487 mW in release 1.1. The drop at 1.25 times full load is
7.27 mV on VDD and 7.97 mV on VSS, against 7.36 and 7.91 mV in release 1.1.

The layout tool's density fill with the kit's fill rules for it,
TopMetal2 left out and 10 um kept from the outline, ran on the layout
before fill (``make density-fill-trial``, at 58be7b4)::

   trial: layer       tool fill   own fill   tool share    own share
   trial: Metal1           7023     110610        1.07%       15.04%
   trial: Metal2          80455     138300       12.25%       27.78%
   trial: Metal3          79478     112767       12.10%       26.34%
   trial: Metal4          75172     118160       11.44%       26.18%
   trial: Metal5         153625      92758       23.39%       22.63%
   trial: TopMetal1       36297      15907       27.63%       22.18%
   trial: TopMetal2           0          0        0.00%        0.00%

With the drawn shares of the fill script's summary (Metal1 23.65%, Metal2
16.52%, Metal3 18.93%, Metal4 20.98%), the tool's fill leaves Metal1 to
Metal4 at 24.7 to 32.4%, under the kit's minimum of 35%.

The picture below (``make fill-picture``) shows Metal3's wires and fill
in an 80 x 80 um window of the logic, from (1400, 900) um.

.. image:: fill_metal3.png
   :width: 480

3 Release Run
=============

Commit b46c1a7, which holds the closure record, was cloned beside the lock
into a fresh folder with an empty build folder, and plain ``make signoff``
ran with an empty HOME and only PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE and
TMPDIR set, from 11:59 to 12:46, on four threads and eight fill jobs,
beside the decks run of section 4 and a CI run. The flow reached the
filled GDS at 12:10, sign-off ended at 12:36, the own checks at 12:37 and
the hand-off at 12:46. Its closing lines were::

   PASS  drc          3 of 3 items passed, 1524 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          12 of 12 items passed, 1533 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS uhuru_sme: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks: 8 passed, 0 failed
   handoff: PASS
   models: PASS
   netlist check: PASS
   power figures: PASS
   check_spares: PASS

The hand-off manifest names commit b46c1a7, and its SHA-256 sums equal
those of the closure build's hand-off file for file. All 117 figures of
sign-off's report equal the closure run's but the RTL simulation's time
(4.47 s against 4.59 s). The final DEF and netlist equal the closure
build's byte for byte, and so does the GDS, which is written without date
stamps::

   PASS compare-gds: build/flow/final/uhuru_sme.gds equals /var/cache/uhuru/rel16/flow/final/uhuru_sme.gds, 110831298 bytes

==============================  ==============  ====================
Figure                          Target          Measured
==============================  ==============  ====================
setup slack, every mode, slow   at least +0.2   +1.175 ns
hold slack, every mode, fast    at least +0.03  +0.079 ns
die area                        6,568,516 um2   6,568,516 um2
cell area                       --              802,342 um2
utilization                     53% +- 2        53.84%
sign-off power, workload        --              81.8 mW
clock insertion, slow           at most 3.0 ns  2.437 ns
IR drop at 1.25 x full load     at most 2%      0.61% / 0.66%
spare cells                     1 to 2%         1.47% of logic area
logic cell to nearest group     at most 320 um  286.7 um
DRC, main deck                  clean           0 markers
LVS                             clean           12 of 12 items
==============================  ==============  ====================

The own spare check printed::

   spare groups: 43
   spare area 11623 um2 of 790523 um2 logic area (1.47%)
   largest distance 286.7 um (u_search_core.u_candidate_tracker.g_store\[0\].u_sram.u_macro_3890), bound 320.0 um
   check_spares: PASS

with 86 each of sdff, nand2, nor2, inv and buf, 43 each of aoi21,
oai21, xor2 and mux2, 2 icg and 217 tie cells.

4 Decks with Density
====================

``make signoff-decks`` ran sign-off's DRC with the kit's main and extra
rules and its density rules (signoff/uhuru_sme_decks.toml, density =
true) on the closure build's GDS, which equals the release GDS byte for
byte, from 11:52 to 12:40, beside the runs above. It printed::

   OPEN  drc          3 of 4 items passed, 2825 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1516.32, 1082.97) in uhuru_sme [open: TopMetal2 over the block is the chip's to fill: ...]
   SIGNOFF PARTIAL uhuru_sme-decks (not signed off): 0 passed; open: drc; not run: ...

Its items: 0 shapes of the database missing from the GDS, 0 cells that
differ, 862 KLayout rules and the density rules run, and the one failing
rule TM2.c, which signoff/pending lists. The nine decks of the main and
extra rules (front end, wells, back end and six extra decks) ended with no
marker; the density deck's one marker is TM2.c. The density deck's
global figures::

   Activ      Density % = 37.37%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 23.15%  [Min = 15.00%]
   Metal1     Density % = 38.68%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 44.30%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 45.26%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 47.16%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 40.34%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 42.63%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.15%  [Min = 25.00%,  Max = 70.00%]

Every global density but TopMetal2's is at least 2 points inside its
bounds; the least margin is Activ's, 2.37 points above its minimum. The
TopMetal2 area is 9,600 um2, the ten taps. The pending row's reason was
worded "about 0.15%" during this run and was then given the deck's
figure, with the key unchanged.

5 Closing Run at 7e4e5df
========================

Commit 7e4e5df adds to b46c1a7 the own check of the timing with fill
(``check-fill-timing``, in check-own), the targets ``fill-modes`` and
``fill-picture``, the ECO stage's mode timing, the pending row's measured
figure and documents; it changes no RTL, constraint, flow script or
release configuration. It was cloned beside the lock into a fresh folder,
with an empty build folder and an empty HOME, and plain ``make signoff``
ran from 13:16 to 14:06 on four threads and eight fill jobs, beside a CI
run. Its closing lines were::

   PASS  lvs          12 of 12 items passed, 1692 s
   PASS  drc          3 of 3 items passed, 1693 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS uhuru_sme: 30 passed; not applicable: frozen, rebuilt, levels, faults
   fill modes: PASS
   own checks: 9 passed, 0 failed
   handoff: PASS
   models: PASS
   netlist check: PASS
   power figures: PASS
   check_spares: PASS

The own check of the timing with fill printed, among its lines::

   PASS filled func setup slow: +0.958 ns, at least +0.200 ns, at u_clock_reset.u_ingest_gate.u_cell/GATE
   PASS filled func hold fast: +0.082 ns, at least +0.030 ns, at u_tap.g_status_sync[8].u_sync.data_out$_DFF_PN0_/D
   PASS filled shift setup slow: +4.069 ns, at least +0.200 ns, at u_search_core.u_candidate_tracker.g_store[1].u_sram.u_macro/A_BIST_EN

and mbist equal to func. All 117 figures of sign-off's report equal those
of the run at b46c1a7 but the RTL simulation's time (3.99 s against
4.47 s). The hand-off manifest names 7e4e5df and its SHA-256 sums equal
those of the run at b46c1a7. The final DEF equals the closure build's, and
so does the GDS (``make compare-gds``: PASS, 110,831,298 bytes), so the
decks run of section 4 holds for it too. Release 1.2 is commit 7e4e5df.
CI (``.ci/run`` in a fresh clone with an empty HOME) passed at 75233f3 and
at 7e4e5df, its test step taking 287 s and 250 s.

6 Checks Seen to Fail
=====================

* The spare check on the DEF of the ECO variant of r15 failed with four
  findings on the two spare buffers in use, and on the released DEF with
  ``SPARE_MAX_DISTANCE=250`` it failed on the largest distance (286.7 um).
* The annotation procedure of the hand-off views, run alone on the
  released DEF, counted one unannotated driver (``clk``) with a SPEF that
  lacked that net, and two unannotated and one partially annotated driver
  on the ECO variant's DEF with the released SPEF.
* The fill timing table exited with 1 on a slack file cut to five lines
  (``filled: no slack for setup slow ...``) and on a missing clock
  folder.
* ``make compare-gds`` failed on the released GDS against a copy with one
  cell moved by 0.48 um (``FAIL compare-gds: the files differ``).
* The fill picture exited with 1 on a missing GDS and on an unknown layer
  name.
* The mode table (``scripts/fill_modes.py``) exited with 1 with a setup
  margin of 1.0 ns, on a table with a missing line and on a slack that is
  not a number; ``make check-fill-timing`` failed with a hold margin of
  0.1 ns and on a missing database.

7 Not Run
=========

* Sign-off's DRC and LVS on the ECO stage's changed GDS (r15).
* Whether the layout tool's extraction treats metal fill as floating or
  as tied was not looked into; the figures with fill above are those of
  that extraction as it runs. Why sign-off's extraction leaves the fill
  out was not looked into either.
* The per-port figures of the integration notes (sections 2.2 and 2.3)
  are sign-off's, without fill, and were not read with it.
* The runs of the two extractions with and without fill in section 2
  were made once in a scratch folder and are not a make target.
* The fill script's densities are its own estimate; section 4 gives the
  kit's density deck's.
