.. ===========================================================================
..  r18_release_2_1.rst   BOUND_USED by metal-only ECO, release 2.1
.. ===========================================================================

====================================================
r18 Release 2.1: BOUND_USED in Metal on Release 2.0
====================================================

Release 2.1 sets trailer bit 7 to BOUND_USED, the bound setting that a
search took at its start (Uhuru-SME Interface, section 4.3). The base
layers of release 2.0 are fixed, so the change is made on five spare cells
in the metal and via layers alone, and the RTL, model and testbench
changes are patches that make applies to a copy (Uhuru-SME Specification,
section 13). This record holds the change on the release 2.0 database,
its proofs, its sign-off at both grades, the own checks and hand-off of
the changed layout, the findings on release 2.0 that were looked into, and
the release run from a clean checkout. All runs were made on 2026-12-21
on four threads.

1 Change
========

In release 2.0 bit 7 of the candidate tracker's result register
(``result_data[7]``) takes bit 7 of the retired result beat, and 0 on a
trailer, through an AND2 (``_39575_``) of the retire condition. The
change puts the spare MUX2 of group 16 in front of the register. It
selects the snapshot of BOUND_ENABLE taken at the START
(``u_search_core.u_sequencer.settings[157]``) on the trailer of a search
that ran, and the AND2's output otherwise. The select is the trailer
status's "not idle and no retire" net ``_11411_`` and not "refused", which
a spare NOR2 of group 15 takes from ``_11412_`` (neither aborted nor
refused) and the ``aborted`` register. These are the nets from which the
synthesized netlist builds DONE and ABORTED, so the select is high exactly
where the patched RTL sets bit 7 from the snapshot, and equivalence
confirmed it (section 3).

=================  =====  =======================  ===========================
Spare              Group  Output net               Inputs
=================  =====  =======================  ===========================
spare_g15_nor2_0   15     eco_bound_refused        _11412_, aborted
spare_g15_buf_0    15     eco_bound_setting        settings[157]
spare_g16_inv_0    16     eco_bound_blocked        _11411_
spare_g16_nor2_0   16     eco_bound_select         eco_bound_blocked,
                                                   eco_bound_refused
spare_g16_mux2_0   16     eco_bound_used           A0 _11484_, A1
                                                   eco_bound_setting, S
                                                   eco_bound_select
=================  =====  =======================  ===========================

The snapshot register stands 335 um west of group 15, and the result
register 100 um from group 16, so the buffer of group 15 repeats the
setting on its way east. The sequencer's own copy of the setting, loaded
when a level starts, was not used, because a search aborted in its start
check never loads it (Uhuru-SME Design Review, finding E2). The plan was
reviewed once as the plan of the block was, with the cases E1 to E7 of
the design review, and none showed a fault.

2 Change on the Release 2.0 Database
====================================

``make spare-eco`` copied the release 2.0 database into the flow variant
spare_eco, applied flow/eco_changes/bound_used.txt, routed the touched
nets again on the incremental routers, refilled and streamed the layout::

   spare ECO: instances 254159 before, 254159 after, 0 differ in master, location or orientation
   spare ECO: 30 changes applied, spares taken into use: spare_g15_nor2_0, spare_g15_buf_0, spare_g16_inv_0, spare_g16_nor2_0, spare_g16_mux2_0
   spare ECO: 15 nets routed again: _11411_, _11412_, _11484_, eco_bound_blocked, eco_bound_refused, eco_bound_select, eco_bound_setting, eco_bound_used, spare_g15_low_2, spare_g15_low_4, spare_g16_low_2, spare_g16_low_3, spare_g16_low_4, u_search_core.u_sequencer.aborted, u_search_core.u_sequencer.settings\[157\]
   spare ECO: antenna violations 0, routing violations 0
   PASS Activ fill equal: build/flow/results/ihp-sg13g2/uhuru_sme/spare_eco/6_final.gds and build/flow/final/uhuru_sme.gds

The wire of the nets that the change made or extended is below
(scripts/net_wire.py on the final DEFs). The five new nets take 852 um,
most of it on Metal5, and the five extended nets grow from 660 to
1,382 um.

=====================================  =========  ===========
Net                                    2.0, um    2.1, um
=====================================  =========  ===========
eco_bound_refused                      --         310.3
eco_bound_setting                      --         352.7
eco_bound_blocked                      --         22.6
eco_bound_select                       --         16.9
eco_bound_used                         --         149.9
_11411_                                19.0       232.2
_11412_                                29.8       223.6
_11484_                                81.5       213.5
u_search_core.u_sequencer.aborted      287.3      340.3
settings[157]                          242.6      372.5
=====================================  =========  ===========

The slack at the changed endpoints, timed by the stage with each corner's
extraction of the filled layouts, is below. The new path from the retire
logic through the MUX2 lost 1.43 ns of its 4.28 ns at 120 MHz, and the
registers whose status nets were extended lost up to 0.27 ns. Hold rose
at every one of them.

==================================  ========  ========  ========  ========
Endpoint, check                     103 MHz   103 MHz   120 MHz   120 MHz
                                    2.0, ns   2.1, ns   2.0, ns   2.1, ns
==================================  ========  ========  ========  ========
result_data[7]/D, setup (slow)      5.655     4.229     4.280     2.854
result_data[7]/D, hold (fast)       0.350     0.438     0.350     0.438
result_data[0]/D, setup (slow)      4.183     3.916     2.808     2.541
result_data[1]/D, setup (slow)      4.540     4.294     3.165     2.919
bound_enable/D, setup (slow)        7.225     7.221     5.850     5.846
==================================  ========  ========  ========  ========

Every mode kept its worst slack with the fill at both corners and both
grades to within 1 ps, and the change's own paths lie far from the worst
(table of the release run, each layout extracted with its fill).

=======================  ============  ============  ============  ============
Mode, check              2.0, 103 MHz  2.1, 103 MHz  2.0, 120 MHz  2.1, 120 MHz
=======================  ============  ============  ============  ============
func, setup slow         +1.841        +1.840        +0.466        +0.465
func, hold fast          +0.102        +0.102        +0.102        +0.102
mbist, setup slow        +1.841        +1.840        +0.466        +0.465
shift, setup slow        +3.752        +3.752        +2.377        +2.377
every mode, hold slow    +0.259        +0.259        +0.259        +0.259
=======================  ============  ============  ============  ============

The worst setup path with fill is the input parser's gate enable in func
and mbist in both layouts, and hold the TAP's status synchronizer.

In the working build the stage's first runs timed the modes of the
changed layout with parasitics left in the folder by an earlier change,
because the sessions named files that the endpoint timing no longer
writes since it runs per grade. The release run from a clean checkout
stopped there, the stage now reads each grade's own extraction and clears
the folder first (dbcee99), and the table above is the release run's.

3 Proofs
========

The changed netlist was proved equal to the patched RTL, whose own
synthesis the checker took its hints from::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

Against the unpatched RTL (``make eco-differs``) the checker found the
difference but could not decide it, so the target fails, as it must for
an undecided run::

   diagnosis: points that differ, with registers paired by name or behaviour (1): _5146_[7]:data
   diagnosis: suspect: spare_g15_nor2_0 (sg13g2_nor2_1) net eco_bound_refused
   ... (the five spares of the change, and no other cell)
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

With the registers paired one to one it stopped on registers that
synthesis had merged (exit 2), and with the reset named it had not
answered after 11 minutes and was stopped. The difference is therefore
shown in simulation, not proved. The testbench of release 2.0, which is
locked, was run once on the changed netlist at 8.333 ns (``make
eco-bench-2-0``). Four of its eight functional runs failed, each first on
a trailer whose bit 7 is set::

   bound: BENCH FAIL: bound: output beat 3 is 18000000303020081, expected 18000000303020001
   refine: BENCH FAIL: largest_pose: output beat 2 is 18000000101010081, expected 18000000101010001
   reset_core: BENCH FAIL: after_reset: output beat 3 is 18000000202020081, expected 18000000202020001
   errors: BENCH FAIL: errors: output beat 10 is 18000000101010081, expected 18000000101010001
   release 2.0 testbench on the changed netlist: 4 of 8 runs fail

It compared the whole result stream with release 2.0's cases. workload,
idle, roi_load and backpressure passed, because none of their searches
runs with BOUND_ENABLE set. The BIST and TAP runs were not run.

The patched testbench passed 16 of 16 runs on the patched RTL in
sign-off, and on the patched RTL's synthesis and the changed netlist in
its gate simulation at both grades' periods (section 4). On release 2.0's
RTL (``make eco-bench-unpatched``, at 8.333 ns) it failed on bit 7 in the
runs that hold searches with BOUND_ENABLE set::

   workload: BENCH PASS
   bound: BENCH FAIL: bound: output beat 3 is 18000000303020001, expected 18000000303020081
   errors: BENCH FAIL: errors: output beat 10 is 18000000101010001, expected 18000000101010081
   release 2.1 testbench on release 2.0's RTL: 2 of 3 runs fail

Sign-off's bench check of the patched testbench on a copy of the project
with release 2.0's RTL failed the same way in 5 of its 12 runs (bound,
refine, reset_core, reset_tap and errors).

A first sign-off of the change failed the same five runs the other way
round, because the testbench read release 2.0's cases from the project's
tests/cases. The ECO design files now give every run the patched cases
(302c0d8).

4 Sign-off of Release 2.1
=========================

Sign-off judged the changed layout with the configurations of the change,
signoff/uhuru_sme_eco.toml and signoff/uhuru_sme_eco_120.toml, whose
design files name the patched copy of the sources and whose netlist for
equivalence is the patched RTL's own synthesis (34,975 cells). The first
pair of runs failed the bench and gate simulation on five runs, because
the testbench read release 2.0's cases (section 3), and the next pair's
103 MHz run failed power and IR, because the shared power workload
(test=workload) named no run once every run carried its cases. Each
configuration now names its own workload (c576259). In that pair the
120 MHz run was killed by the kernel for memory beside the density deck,
the hand-off and a netlist simulation, and was run again alone. The runs
with ``--record`` that wrote runs/signoff.csv (3b991be) ended::

   SIGNOFF PASS uhuru_sme-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS uhuru_sme_120-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check passed 11 of 11 items with no change in the base layers,
placement, clock tree, ports, pins, pin order, outline or the two top
metals and their vias, and the goals passed 7 of 7, with no cell added,
removed, resized or moved. Sign-off counted 16 rerouted nets, the 15 of
the change and the fill, whose shapes fell from 579,618 to 579,559 as the
refill kept clear of the new wires (section 7.3). The figures beside
release 2.0's sign-off (r17) are below.

=========================  ============  ============  ============  ============
Figure                     2.0, 103 MHz  2.1, 103 MHz  2.0, 120 MHz  2.1, 120 MHz
=========================  ============  ============  ============  ============
setup slack, ns            +1.847        +1.847        +0.472        +0.472
hold slack, ns             +0.089        +0.089        +0.089        +0.089
power, mW                  81.902        81.903        95.393        95.394
static drop, VSS           0.45%         0.45%         0.53%         0.53%
wire length, um            4,446,378     4,447,926     4,446,378     4,447,926
cell area, um2             818,717       818,717       818,717       818,717
lines / branches covered   97.5 / 93.5%  98.4 / 94.6%  97.5 / 93.5%  98.4 / 94.6%
mutants, all / control     27 / 19       27 / 19       27 / 19       27 / 19
=========================  ============  ============  ============  ============

The worst paths are release 2.0's (the model bank 3 read at the slow
corner). The first pair was stopped once the bench had failed, and no
figure of the failed runs is used. In the first release run the two
grades' runs went side by side, as in release 2.0's, and the 103 MHz one
was killed by the kernel for memory near its end (about 17 GB each), so
make runs them in turn now (dbcee99).

5 Own Checks and Density
========================

``make check-grades CHECK_DESIGN=eco`` ran the nine own checks at each
grade on the changed layout, with the patched testbench and cases in the
power runs. Both grades passed 9 of 9::

   own checks at 103 MHz (9.708 ns, build/checks/eco_103): 9 passed, 0 failed
   own checks at 120 MHz (8.333 ns, build/checks/eco_120): 9 passed, 0 failed

==================================  ==============  ==============
Figure                              103 MHz         120 MHz
==================================  ==============  ==============
setup with fill, func (slow)        +1.840 ns       +0.465 ns
hold with fill, every mode (fast)   +0.102 ns       +0.102 ns
latest clock sink (slow)            2.895 ns        2.895 ns
flops behind a clock gate           98.79%          98.79%
standard cells, full load           30.193 mW       35.163 mW
idle, share of full load            0.390 mW, 1.3%  0.447 mW, 1.3%
ROI load, share of full load        1.564 mW, 5.2%  1.814 mW, 5.2%
drop at 1.25 x full load, VDD/VSS   7.54/8.04 mV    8.78/9.37 mV
scan chains                         8 shift         8 shift
BIST, kit and fault models          5 runs pass     5 runs pass
four-state reset                    no unknown      no unknown
==================================  ==============  ==============

The figures equal release 2.0's but for the slack with fill, 1 ps lower
at both grades, and 1 uW of cell power at 120 MHz. The spare check found
the five spares in use with every input on a signal net and a loaded
output, and 778 spares free (``spares in use: 5 of 783``).

The decks configuration ran once on the changed GDS, with the kit's main
and extra rules and its density rules (``signoff run
signoff/uhuru_sme_decks.toml -D layout=build/eco/final --only drc``, 36
minutes). Every deck ended without a marker but TM2.c, which stays listed
in signoff/pending::

   OPEN  drc          3 of 4 items passed, 2156 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The densities are those of release 1.2's reading (run r16) to within
0.3 point. TopMetal2 holds the ten supply taps alone.

=========  ========  ============
Layer      Density   Kit's bounds
=========  ========  ============
Activ      37.42%    35 to 55%
GatPoly    23.10%    at least 15%
Metal1     38.70%    35 to 60%
Metal2     43.79%    35 to 60%
Metal3     44.51%    35 to 60%
Metal4     46.86%    35 to 60%
Metal5     39.79%    35 to 60%
TopMetal1  42.63%    25 to 70%
TopMetal2  0.15%     25 to 70%
=========  ========  ============

6 Hand-off
==========

``make handoff`` wrote the views of the changed layout and passed every
check. The netlist was proved equal to the patched RTL, and the spare map
marks the five spares as used. The constraint sets no longer source the
sign-off machine's port-budget procedure. Each grade has a set for the
timing models, with the budgets counted from the clock edge, and one a
corner, which names that corner's reference register. The flat block
timed with the flow's constraints and with each corner's set gave the
same port slacks::

   grade corner   clk ns  ports   slacks    largest  at                                 flow ns hand-off ns
   103   slow      9.708    157      623   +0.00 ps  m_axis_tdata[0] fall max           2.86131   2.86131
   120   slow      8.333    157      623   +0.00 ps  m_axis_tdata[0] fall max           1.48631   1.48631
   port slacks: PASS

The check failed on a ``tck`` reference pin of another corner (12 slacks
1.77 ps apart), on 2 ps added to an input delay (144 slacks), and its
guard on a ``source`` of the procedure added to a set, each on release 2.0's
views. The typical and fast corners agreed as well, and the timing
models passed their check against the flat block at both grades.

7 Findings on Release 2.0
=========================

7.1 Clock Tree
--------------

Release 2.0's latest sink is 0.458 ns later than release 1.2's (2.895
against 2.437 ns at the slow corner) with 524 more buffers from the tree
builder, under the same settings (flow/config.mk and the scripts before
the builder are equal at 7e4e5df and e05e02d). Both trees were read from
the final DEFs and the clock check's latencies (scripts/clock_tree_compare.py),
and the builder was run alone on each placed database
(scripts/cts_trial.tcl), which rebuilt both trees exactly.

The cause is the builder's buffer distance of 160 um. On release 1.2 it
dropped the distance (``CTS-0945 -distance_between_buffers is not kept
... Cells stand up to 448 um apart``), and on release 2.0's placement with
the 120 MHz constraints it kept it. The trunk from the pin to the spine
centre then has eight cells about 150 um apart instead of four up to
431 um apart, and arrives 0.195 ns later (scripts/trunk_arrival.tcl), and
the pyramid and tracker branches, which set the latest arrival, grew from
16 to 26 and from 12 to 20 cells below their gates. The builder delayed
every other unit gate to match them.

======================================  ==============  ==============
Figure                                  Release 1.2     Release 2.0
======================================  ==============  ==============
distance dropped (CTS-0945)             yes, 448 um     no
buffers from the builder                3,271           3,795
builder latency, ns                     1.573 to 2.219  1.920 to 2.599
cells from pin to sink, mean            22.4            29.6
trunk cells, arrival at slow            4, 0.288 ns     8, 0.483 ns
longest hop between tree cells          492 um          208 um
box of all sinks                        2,851 x 1,939   2,865 x 1,939
sink to its innermost gate, mean        329 um          327 um
latest sink (slow)                      2.437 ns        2.895 ns
======================================  ==============  ==============

The sinks did not spread, and the SRAM advance and the result-stream
offset run after the builder, which had already reached 2.599 ns. The
builder alone on the four pairings of placement and constraints kept the
distance only for release 2.0's placement at 120 MHz (3,795 buffers);
the other three dropped it (3,268 to 3,472 buffers). On release 1.2's
placement the 120 MHz constraints alone raised its latency by 0.17 ns, so
the tree depends on the period, which Uhuru-SME Specification, section
6.4, now says.

Fix, for the next all-layer release: ``CTS_BUF_DISTANCE`` of 450 um. With
it the builder kept the distance on every pairing tried (2,859 to 2,891
buffers), and on release 2.0's placement at 120 MHz its latency was 1.362
to 2.052 ns, 0.55 ns below the present tree. SRAM_CLOCK_ADVANCE and the
result-stream offset must then be set again on the new tree. These trial
figures are the builder's estimates at placement. No trial tree was
repaired, routed or signed off, and the rule by which the builder keeps
or drops the distance is not documented beyond its message.

7.2 Period of the Timing with Fill
----------------------------------

flow/mode_slack.tcl now prints the period of ``clk`` that each session
timed and writes it into its row, and scripts/fill_modes.py fails on a
row whose period is not the one asked for (scan shift rows at the shift
constraints' 40 ns). It failed on the 103 MHz table asked as 8.333 ns and
on ``make check-fill-timing GRADE=103`` with the grade's variable taken
away, whose sessions timed at 8.333 ns.

7.3 Rerouted Nets of the Scratch Change
---------------------------------------

For release 2.0's scratch change the change script counted four nets and
sign-off five. Sign-off's frozen check counts every net whose shapes
differ, and files every shape of the DEF's fill under one name, so any
change of the fill counts as one more net. The fifth was one Metal2 fill
rectangle (x 1514.06 to 1515.66 um) that the refill cut back from y =
597.66 to 599.645 um around the new wire of spare_eco_pair_1. No other net
was touched. The script counts only the signal nets whose wires it routed
again, before the refill, so its count stays as it is.

7.4 Power per Grade
-------------------

The specification's full-load estimate of about 146 mW was made at
103 MHz. Uhuru-SME Specification, section 9.2, now gives it for each
grade and marks it as an estimate: 146 mW at 103 MHz and 170 mW at
120 MHz from the planned cell power, and 129.8 and 151.3 mW with the
measured cell power of run r17.

8 Release Run
=============

The release run cloned commit dbcee99 into an empty folder with an empty
build folder and an empty HOME and ran ``make signoff`` from 23:29 to
00:33 (64 minutes: the main flow to the filled GDS 7, the change with its
proofs and timing 15, the two sign-off runs in turn 30, the own checks and
the hand-off 12). A first release run at 3b991be had stopped in the
change's mode timing and lost its 103 MHz sign-off to memory (sections 2
and 4). The closing lines::

   PASS base layout: GDS equal to release 2.0 (113281810 bytes, sha256 419e860e9e48e91d29e3ac39e67293c835787fb672f3e07c4986bbb028ed54c9)
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0
   fill modes: PASS   (103 MHz, and again at 120 MHz)
   SIGNOFF PASS uhuru_sme-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS uhuru_sme_120-eco: 31 passed; not applicable: rebuilt, levels, faults
   own checks at 103 MHz (9.708 ns, build/checks/eco_103): 9 passed, 0 failed
   own checks at 120 MHz (8.333 ns, build/checks/eco_120): 9 passed, 0 failed
   grades: 2 passed, 0 failed
   handoff: PASS

Both sign-off runs passed their record check (22 of 22 figures within
their bars of runs/signoff.csv) and gave the closure's figures to the last
digit: setup +1.847 and +0.472 ns, hold +0.089 ns, 81.90 and 95.39 mW,
drop 0.45% and 0.53%. The changed GDS (113,284,190 bytes) and DEF were
equal byte for byte to those of the working build, the hand-off manifest
names dbcee99 with no uncommitted change, and ``signoff lock`` passed in
the release checkout. Release 2.0's 103 MHz configuration, with its power
workload moved into it, gave 81.902 mW in a power-only run on release
2.0's layout, as in r17. ``make signoff-2.0`` then ran both of release
2.0's configurations in turn on the working build's release 2.0 layout,
with the release bars, from 00:39 to 01:21 at 7fec0cd, each with its
record check at 22 of 22::

   SIGNOFF PASS uhuru_sme: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS uhuru_sme_120: 30 passed; not applicable: frozen, rebuilt, levels, faults

9 Not Run and Open
==================

* The difference from the unpatched RTL is shown by the testbench alone.
  The equivalence checker's run on it was undecided (section 3).
* The density deck ran once on the changed GDS (section 5). The extra
  rules ran in that run too, but no release run reads them.
* Still open from earlier releases: four mutant survivors in the RTL's
  BIST and model store logic, the shift mode not searched for crossings,
  scan capture not simulated, the timing models compared in func only,
  SRAM power an estimate, and sign-off's extraction without the fill.
* The clock tree's fix (section 7.1) waits for an all-layer release, and
  its figures are the tree builder's estimates.
* The patched RTL's own synthesis has 34,975 cells against release 2.0's
  34,808. It serves only sign-off's equivalence of the change and was not
  laid out.
