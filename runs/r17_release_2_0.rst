.. ===========================================================================
..  r17_release_2_0.rst   120 MHz grade, closure and release 2.0
.. ===========================================================================

=============================================
r17 Release 2.0: 120 MHz Grade on One Layout
=============================================

Release 2.0 closes the layout at a second, faster speed grade of ``clk``,
120 MHz (8.333 ns), and signs off the 103 MHz grade on the same layout
(Uhuru-SME Specification, section 12). The RTL, the floorplan and the
outline are those of release 1.2. This record holds the release 1.2
layout timed at 120 MHz, the two layout attempts at the grade, the closure
runs of both grades, the own checks and hand-off of both grades, the
metal-only ECO stage under sign-off on the new layout, and the release run
from a clean checkout. All runs were made on 2026-12-21 on four threads.

1 Release 1.2 at 120 MHz
========================

Sign-off's final database and slow-corner parasitics of release 1.2 (run
r16) were timed in func with the constraints at 8.333 ns. Setup failed by
0.200 ns at 18 endpoints, with a total of -1.47 ns, and 192 endpoints
had less than the +0.2 ns margin. Three classes led::

   -0.200  m_axis_tready -> u_result_stream.m_axis_tdata[50]$_SDFFE_PP0P_/D
   -0.173  s_axis_tdata[61] -> u_clock_reset.u_ingest_gate.u_cell/GATE
   -0.077  u_search_core.u_model_store.g_bank[2].u_sram.u_macro/A_DOUT[35]
             -> u_search_core.u_model_store.g_bank[2].captured[35]$_DFF_P_/D

The model bank's A_CLK arrived at 2.046 ns and its capture flops at
2.060 ns, so the SRAM led them by almost nothing, and its 7.738 ns read
left no room. Its address, enable and gate inputs had 1.46 to 3.07 ns,
1.56 ns and 0.41 ns of setup at 8.333 ns, the last two through wires that
the 103 MHz closure had left slow (1.28 ns of slew at the gate). The
result stream's 64 data registers took ``m_axis_tready`` after its 4.9 ns
budget through a chain of four buffers at a fanout of six (1.1 ns) and
were clocked 0.2 ns before the mean arrival, while their outputs had
2.1 ns to spare. The input parser's gate stood near the root, at 0.73 ns,
and its enable came through about 1 ns of inverter pairs that repair had
left in place. Each class thus had a cause in the layout, and no RTL
change was needed.

2 Attempts
==========

Both attempts ran the flow from synthesis to the filled GDS with the
constraints at 8.333 ns (``FLOW_GRADE`` 120), the SRAM clock advance
raised from 0.3 to 0.7 ns, setup repaired with 0.2 ns of margin after the
tree and 0.4 ns in the ECO stage, and a buffer in front of the result
stream's gate (flow/clock_offsets.tcl). The table gives their figures;
setup and hold are the flow's own, except the fill-aware slack of the own
check and the latest sink of the clock check.

==============================  =============  =============
Figure                          Attempt 1      Attempt 2
==============================  =============  =============
commit                          4cba607        e05e02d
result-stream offset asked      0.3 ns         0.15 ns
buffers, estimated offset       3, 0.301 ns    1, 0.104 ns
setup after the tree (est.)     +0.167 ns      +0.100 ns
ECO stage, setup before/after   +0.251/+0.435  +0.484/+0.484
ECO stage, hold after           +0.101 ns      +0.094 ns
final setup, no fill / filled   +0.440/+0.371  +0.484/+0.490
own check with fill, setup      +0.346 ns      +0.466 ns
own check with fill, hold       +0.102 ns      +0.102 ns
latest clock sink, slow         3.063 ns       2.895 ns
utilization                     54.04%         54.11%
==============================  =============  =============

Attempt 1 met every timing target, but its 599 result-stream sinks ended
at 3.00 to 3.06 ns at the slow corner, over the 3.0 ns insertion budget,
so its own clock check failed. The tree of both attempts is about 0.35 ns
longer than release 1.2's (1.92 to 2.60 ns at the tree builder against
1.57 to 2.22 ns, with 3,795 buffers against 3,271), so the mean flop
arrival at the slow corner moved from 2.28 ns to 2.74 ns (attempt 1) and
2.72 ns (attempt 2), and the rest of the tree left 0.11 ns below the
budget for the offset. Both attempts share every stage up to the tree. Attempt 2 asked for 0.15 ns, took one
buffer, and its ECO stage repaired the ``m_axis_tready`` cone instead; its
worst fill-aware path moved to the input parser's gate. Attempt 2 is the
release layout.

3 Closure Runs
==============

With the build folder of attempt 2, sign-off ran once for each grade with
``--record``, side by side and a minute apart, from 17:07 to 17:40, on
the working tree of commit e05e02d (plus the specification, which no
check reads for its figures). Both ended in SIGNOFF PASS::

   SIGNOFF PASS uhuru_sme_120: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS uhuru_sme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

runs/signoff.csv was committed from them as 7a293ae, with a set of
figures for each configuration. Against release 1.2 (r16) they moved as
follows.

======================  ============  ============  ============
Figure                  1.2, 103 MHz  2.0, 103 MHz  2.0, 120 MHz
======================  ============  ============  ============
setup slack, ns         +1.175        +1.847        +0.472
hold slack, ns          +0.079        +0.089        +0.089
cell area, um2          802,342       818,717       818,717
power, mW               81.785        81.902        95.393
static drop, VSS        0.46%         0.45%         0.53%
port skew, slow, ns     0.109         0.132         0.132
mean clock arrival, ns  2.156         2.557         2.557
wire length, um         4,344,240     4,446,378     4,446,378
======================  ============  ============  ============

The worst setup endpoints in func at the slow corner at 120 MHz, with
sign-off's parasitics, before (release 1.2's layout, section 1) and after
(this layout) are below. 61 endpoints are now under +0.5 ns, all of them
model SRAM reads, against 378 before.

======================================  ==========  ==========
Class, worst endpoint                   Before, ns  After, ns
======================================  ==========  ==========
m_axis_tready to the result stream      -0.200      +0.690
s_axis input to the parser's gate       -0.173      +0.629
model SRAM read to its capture flops    -0.077      +0.472
total negative slack                    -1.47       0
======================================  ==========  ==========

The model SRAMs lead their capture flops by about 0.3 ns after routing
(bank 3's A_CLK at 2.149 ns late against its flops at 2.439 ns early,
with 0.185 ns of reconvergence credit, on sign-off's parasitics of the
release run), so the read path now binds and is the one to watch in a
later change.

4 Own Checks and Hand-off of Both Grades
========================================

``make check-grades`` ran the nine own checks at each grade on the closure
build (build/checks/final_103 and final_120), each check timing with the
grade's constraints and simulating at its clock period. Both grades
passed 9 of 9::

   own checks at 103 MHz (9.708 ns, build/checks/final_103): 9 passed, 0 failed
   own checks at 120 MHz (8.333 ns, build/checks/final_120): 9 passed, 0 failed
   grades: 2 passed, 0 failed

The figures that depend on the grade are below. Power is at the typical
corner from the testbench's activity on the final netlist, with the fill.

==================================  ==============  ==============
Figure                              103 MHz         120 MHz
==================================  ==============  ==============
setup with fill, func (slow)        +1.841 ns       +0.466 ns
hold with fill, every mode (fast)   +0.102 ns       +0.102 ns
latest clock sink (slow)            2.895 ns        2.895 ns
standard cells, full load           30.193 mW       35.162 mW
idle, share of full load            0.390 mW, 1.3%  0.447 mW, 1.3%
ROI load, share of full load        1.564 mW, 5.2%  1.814 mW, 5.2%
drop at 1.25 x full load, VDD/VSS   7.54/8.04 mV    8.78/9.37 mV
full load with SRAMs (estimate)     76.06 mW        88.59 mW
drop at 1.25 x the bound, VSS       17.47 mV        20.36 mV
==================================  ==============  ==============

The spare cells came to 41 groups (43 in release 1.2), 1.37% of the logic
area, and the farthest logic cell lies 310.4 um from a group against the
320 um bound. ``make handoff`` then passed every check and wrote the
manifest. The hand-off holds a constraint set for each grade (sdc/103 and
sdc/120, with the grade's period fixed), the power and tap figures of
each grade (power_103.csv, power_120.csv, taps_103.csv, taps_120.csv) and
one set of timing models, written with the 120 MHz constraints and
checked against the flat block at both grades.

5 Metal-only ECO under Sign-off
===============================

The ECO stage took its scratch change anew on this layout
(flow/eco_changes/buffer_pair.txt): the two buffers of spare group 08 in
series into net _20132_, in front of ``_48224_/C1``, which had 4.38 ns of
setup at the slow corner and 0.36 ns of hold at the fast corner at
8.333 ns. ``make spare-eco FILL_JOBS=4`` on the closure build gave::

   spare ECO: instances 254159 before, 254159 after, 0 differ in master, location or orientation
   spare ECO: 10 changes applied, spares taken into use: spare_g08_buf_0, spare_g08_buf_1
   spare ECO: 4 nets routed again: _20132_, spare_eco_pair_0, spare_eco_pair_1, spare_g08_low_4
   spare ECO: antenna violations 0, routing violations 0
   PASS Activ fill equal: build/flow/results/ihp-sg13g2/uhuru_sme/spare_eco/6_final.gds and build/flow/final/uhuru_sme.gds
   setup slow _48224_/C1: 4.3776 ns released, 4.1593 ns changed
   hold fast _48224_/C1: 0.3648 ns released, 0.4459 ns changed
   fill modes: PASS

The changed netlist was proved equal to the RTL (EQUIVALENT), and every
mode kept its worst slack at both corners at 120 MHz (+0.466 ns setup,
+0.102 ns hold with the fill). The own GDS comparison now covers the
Activ fill alone, the one part of the layout that the database lacks.

Sign-off then judged the changed layout with the configurations of the
stage, signoff/uhuru_sme_eco.toml and signoff/uhuru_sme_eco_120.toml
(``make spare-eco-signoff``), whose frozen table starts from the
release's final DEF. Sign-off refuses the layout tool's database (schema
revision 0.139 against its 0.129), and the DEF is written from that
database by the final report. Both ran with ``--record``, which wrote
their figures to runs/signoff.csv, side by side::

   PASS  frozen       11 of 11 items passed, 461 s
   PASS  drc          3 of 3 items passed, 1602 s
   PASS  lvs          12 of 12 items passed, 1619 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS uhuru_sme-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       11 of 11 items passed, 498 s
   PASS  drc          3 of 3 items passed, 1623 s
   PASS  lvs          12 of 12 items passed, 1646 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS uhuru_sme_120-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every frozen item reported no change (base layers, placement, clock tree,
ports, pins, pin order, outline, and TopVia1 to TopMetal2), and the goals
held: no cell added, removed, resized or moved, with 5 nets rerouted.
Sign-off counts one net more than the change script's four, which was not
looked into. The setup and hold slack of both grades equal the release's
(+1.847 and +0.472 ns, +0.089 ns), since the changed net is not near the
worst paths. The figures were committed as 8a4f025. Both configurations then ran
again with the release bars on the same build, from 19:04 to 19:33, and
held every figure to that record::

   PASS  frozen       11 of 11 items passed, 439 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS uhuru_sme-eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  frozen       11 of 11 items passed, 426 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS uhuru_sme_120-eco: 31 passed; not applicable: rebuilt, levels, faults

6 Release Run
=============

Commit 7a293ae, which holds the record of section 3, was cloned into an
empty build folder, and ``make signoff`` ran with an empty HOME from 17:48.
The flow built the layout once, from synthesis to the filled GDS, by
18:01. Sign-off then ran both configurations with the release bars side by
side until 18:28, and the own checks of both grades and the hand-off
followed until 18:50. The closing lines were::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS uhuru_sme: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS uhuru_sme_120: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks at 103 MHz (9.708 ns, build/checks/final_103): 9 passed, 0 failed
   own checks at 120 MHz (8.333 ns, build/checks/final_120): 9 passed, 0 failed
   grades: 2 passed, 0 failed
   handoff: PASS
   models: PASS
   netlist check: PASS
   power figures: PASS
   power figures: PASS
   uhuru_sme hand-off views
   commit 7a293ae17c35829ed9a634630810a4b178c57bf9

The final DEF, netlist and GDS equal those of the closure build byte for
byte (113,281,810 bytes of GDS), and every record item of both grades
passed (22 of 22 each), so the release run repeats the closure's figures.

7 Checks Seen to Fail
=====================

Each new or changed check of this release was run once on a bad input.

=================================  ==========================================
Check                              Bad input and result
=================================  ==========================================
grade files (make                  a looser IR bar, a changed bench time, the
grade-files-check)                 crossing bound left at 9.708 ns and a
                                   missing limits file: FAIL each
clock, power, IR, xprop and BIST   a run at the other grade's period: FAIL,
checks at a grade                  "was timed with clk at 8.333 ns, the
                                   grade's period is 9.708 ns" and alike
check-grades                       one grade failing (fill timing of the
                                   release 1.2 layout at 120 MHz, -0.417 ns):
                                   FAIL, the other grade still run
hand-off constraints and figures   a constraint set that reads the period
                                   from the environment, a model check or
                                   power figures of the other grade: FAIL
Activ comparison of the ECO stage  a released GDS with one Activ fill box
                                   moved by 0.42 um, and one without fill:
                                   FAIL
sign-off's frozen check (ECO       a copy of the change script that moves
configuration)                     _53884_ by 0.48 um on the release 1.2
                                   layout: frozen FAIL, 8 of 11, placement
                                   and base_layers, cells_moved 1
=================================  ==========================================

The last three rows were run on the build of release 1.2, whose layout
the checks read alike.

8 Not Run, Failed or Noticed
============================

* The kit's extra DRC rules and its density rules were not run on this
  GDS. The fill script puts every layer at least 2 points inside the
  global bounds, and TopMetal2's global minimum stays listed for the decks
  configuration, as in release 1.2.
* Sign-off's extraction leaves the fill out, so sign-off does not judge
  the timing with fill at either grade. The own check stands in, with the
  layout tool's extraction. Against the same layout without fill the fill
  took 0.041 ns of setup on average at sign-off's 20 worst endpoints at
  120 MHz (0.084 ns at most) and moved the latest clock sink from 2.831 to
  2.895 ns (``make fill-timing``).
* The clock tree is about 0.35 ns longer than release 1.2's, with 524 more
  buffers, for the same gates and settings. Its cause was not found. The
  latest sink is 0.105 ns inside the 3.0 ns budget, and the farthest logic
  cell 9.6 um inside the spare distance bound.
* Attempt 1 missed the insertion budget at 3.063 ns and was not taken.
* At 120 MHz the power bound with the SRAMs at the datasheet figures is
  151.3 mW, over the specification's estimate of about 146 mW made at
  103 MHz, and its drop at 1.25 times is 20.36 mV of the 24 mV limit.
  These rest on estimates of SRAM power.
* flow/mode_slack.tcl does not print the period that it timed, so the own
  check of the timing with fill relies on the grade's variable in front of
  each session, with no check of its own on it.
* The hand-off constraints source sign-off's port-budget script
  (/opt/signoff/sdc.tcl), which the chip needs beside them.
* At 120 MHz the bench's tck half period of 50 ns is almost twelve clk half
  periods, so the two clocks' edges drift slowly past each other. No run
  was seen to fail on it.
