.. ===========================================================================
..  r15_spare_eco.rst   metal-only change on spare cells
.. ===========================================================================

=======================================
r15 Metal-Only Change on Spare Cells
=======================================

The layout holds 43 spare cell groups, placed ahead of the clock tree by
flow/spares.tcl (Uhuru-SME Specification, section 8.6). Every spare input
sits on a tie net of its own group and every spare output is open. A
metal-only change takes spares into use by connection changes alone and
routes the touched nets again, so the layers below Metal1 stay as they are
and only the masks from Metal1 up are made anew. ``make spare-eco``
(eco.mk) copies the released routed database into the flow variant
spare_eco, removes its fill, applies a change list with
flow/spare_eco.tcl, fills and streams the GDS with the main flow's own
fill and stream step, compares the layers below Metal1 with the released
GDS (scripts/compare_base_layers.py), proves the changed netlist equal to
the RTL, and reads the slack at the changed pins before and after. The
variant is a scratch variant: nothing of it is released.

1 Change List
=============

A change list holds one change a line, and ``#`` starts a comment. The
three kinds of change are these:

=============================  ================================================
Line                           Effect
=============================  ================================================
``create_net NAME``            adds a signal net, which must not exist yet
``disconnect INSTANCE/PIN``    takes a connected pin off its net
``connect INSTANCE/PIN NET``   puts an open pin on an existing signal net
=============================  ================================================

The script fails, and writes nothing, when a change breaks one of these
rules:

* A pin must be disconnected before it is connected again, so a spare
  input leaves its tie net only by an explicit line.
* A pin of a cell that is not a spare (name ``spare_g*``) must end on a net
  other than its first one. Such a cell is moved between nets and never
  taken into use from an open pin.
* A touched spare input must not be left open.
* Every touched net has at most one driver, a net with loads has one, and
  a new net must join something.
* The instances after routing equal those before in name, master,
  location and orientation.
* Routing ends with no line in the router's violation report and with no
  more antenna violations than the input had. Repair may use layer changes
  alone, because a diode would be a new cell.

The example list (flow/eco_changes/buffer_pair.txt) puts the two buffers
of group 14 in series into net _25804_, which runs from _53883_/Y
(sg13g2_nor2b_1) to _53884_/B1 (sg13g2_a21o_1), both within 18 um of the
group's centroid. The net has over 5 ns of setup slack at the slow corner
and over 0.3 ns of hold slack at the fast corner through its load, and its
load is a gate of the synthesized netlist. The change keeps the function.
The connections change as follows:

=====================  =================  =================
Pin                    Before             After
=====================  =================  =================
spare_g14_buf_0/A      spare_g14_low_4    _25804_
spare_g14_buf_0/X      open               spare_eco_pair_0
spare_g14_buf_1/A      spare_g14_low_4    spare_eco_pair_0
spare_g14_buf_1/X      open               spare_eco_pair_1
_53884_/B1             _25804_            spare_eco_pair_1
=====================  =================  =================

2 Run
=====

The released database and GDS were those of the closure build of r16,
made from 11:11 to 11:22 on 2026-12-21 from a working tree whose flow
files equal those of 150e476 and of the release run. Plain ``make
spare-eco`` ran with its defaults in the working tree of commit 6b5939a
(with the target of the next commit, 58be7b4, already in the Makefile), on four
threads and eight fill jobs, from 11:30 to 11:42, beside sign-off's run on
the same build. It exited with 0. The steps took
these times:

==============================  ==========  ========================================
Step                            Time        Result
==============================  ==========  ========================================
change and routing              30 s        10 changes, 4 nets routed again
final report and stream         about 1 m   worst slacks equal to the released
fill                            7 m 22 s    588,503 metal fill shapes
front-end comparison            12 s        equal, 11 layers
equivalence with the RTL        about 3 m   equivalent, exit 0
slack at the changed pin        18 s        read before and after
==============================  ==========  ========================================

The change script printed::

   spare ECO: 588502 fill shapes removed
   spare ECO: instances 253124 before, 253124 after, 0 differ in master, location or orientation
   spare ECO: 10 changes applied, spares taken into use: spare_g14_buf_0, spare_g14_buf_1
   spare ECO: 4 nets routed again: _25804_, spare_eco_pair_0, spare_eco_pair_1, spare_g14_low_4
   spare ECO: antenna violations 0, routing violations 0

The fill of the variant has one Metal3 shape more than the release's
(588,503 shapes), where the new wires changed the free area; its density
estimate equals the release's on every layer to 0.01 point. The final
report's corner timing of the variant read the same as the release's::

   slow  setup worst slack   0.957 ns
   slow  hold  worst slack   0.235 ns
   fast  setup worst slack   3.152 ns
   fast  hold  worst slack   0.082 ns

The equivalence checker found no difference, with scan_en held at 0 and
the 14 SRAMs compared at their pins (verdict EQUIVALENT, exit 0).

3 Results
=========

The comparison below Metal1 read every layer of both files but those of
Metal1 to Metal5, TopMetal1, TopMetal2, Via1 to Via4, TopVia1 and TopVia2,
with the layer numbers taken from the platform's KLayout layer
properties::

   front-end layers compared (11): Activ.drawing 1/0, Activ.filler 1/22, GatPoly.drawing 5/0, Cont.drawing 6/0, pSD.drawing 14/0, DigiBnd.drawing 16/0, SRAM.drawing 25/0, NWell.drawing 31/0, TEXT.drawing 63/0, Recog.diode 99/31, prBoundary.boundary 189/4
   placements in uhuru_sme: 253124 and 253124 of cells with front-end shapes compared, 435168 and 435164 of other cells left out
   cells compared: 161, front-end shapes: 38141, of which 29030 in uhuru_sme
   PASS front-end layers equal: build/flow/results/ihp-sg13g2/uhuru_sme/spare_eco/6_final.gds and build/flow/final/uhuru_sme.gds

The placements left out are those of the via cells, which hold back-end
layers alone; the change added four. The 29,030 shapes in the top cell
are the Activ fill, which the variant's own fill run drew again equal to
the release's. The slack at the changed load pin, each corner extracted
from its own database as the flow's final report does, was::

   setup slow _53884_/B1: 5.1916 ns released, 4.9738 ns changed
   hold fast _53884_/B1: 0.3857 ns released, 0.4638 ns changed

The stage was run once more in the same build, from 12:55 to 13:08, in
the working tree of commit 24648e1, which adds the timing of every mode
with the layout tool's extraction as its last step (sign-off's extraction
leaves the fill out, r16). Every earlier step gave the same results as
above, and the last step printed::

   mode    check          released    changed       step
   func    setup slow        0.958      0.958     +0.000
   func    hold fast         0.082      0.082     +0.000
   mbist   setup slow        0.958      0.958     +0.000
   mbist   hold fast         0.082      0.082     +0.000
   shift   setup slow        4.069      4.069     +0.000
   shift   hold fast         0.082      0.082     +0.000
   fill modes: PASS

so the change keeps the margins of the specification (0.2 ns of setup at
the slow corner and 0.03 ns of hold at the fast corner) in every mode
with the fill counted.

4 Checks Seen to Fail
=====================

A copy of the released GDS with one cell placement moved by 0.48 um was
made by a few lines of KLayout Python in the build folder::

   import sys
   import klayout.db as db

   layout = db.Layout()
   layout.read(sys.argv[1])
   for instance in layout.top_cell().each_inst():
       if instance.cell.name == "sg13g2_nand2_1":
           instance.transform(db.Trans(480, 0))
           break
   layout.write(sys.argv[2])

The comparison of the changed GDS with that copy exited with 1::

     placement only in first: sg13g2_nand2_1 r0 *1 1514880,1307880
     placement only in second: sg13g2_nand2_1 r0 *1 1515360,1307880
   FAIL front-end layers differ: build/flow/results/ihp-sg13g2/uhuru_sme/spare_eco/6_final.gds and build/eco/moved/uhuru_sme_moved.gds

The stage was given bad inputs on the released database, each in a
variant and folder of its own (``make spare-eco ECO_VARIANT=...
ECO_BUILD=... ECO_CHANGES=...``). Each ended with exit 2 from make before
anything was written. The last two ran a copy of the change script
(``ECO_SCRIPT``) with one edit added after the change list's, because the
list has no line that places a cell; they ran at commit ccb5485, which
adds that setting.

============================================  ===================================================================
Bad input                                     Message
============================================  ===================================================================
spare input connected while on its tie net    line 1: spare_g14_buf_0/A is on spare_g14_low_4, disconnect it first
load pin disconnected and left open           _53884_/B1 leaves _25804_ for no net
load pin put back on its own net              _53884_/B1 ends on its own net _25804_
``remove_inst`` line                          line 1: unknown change 'remove_inst'
spare output joined to a driven net           net _25804_ has 2 drivers
spare input disconnected and left open        spare input spare_g14_buf_0/A is left open
new net with an existing name                 line 1: net _25804_ exists
new net that joins nothing                    new net spare_eco_unused joins nothing
filler turned to MY (script copy)             the change is not metal-only
_53884_ moved by 0.48 um (script copy)        the change is not metal-only
============================================  ===================================================================

The spare check (``make check-spares``) on the variant's DEF failed with
four findings, as it must once the spares are in use::

   FAIL spares: spare_g14_buf_0/A is on _25804_, not on a tie of its own group
   FAIL spares: spare_g14_buf_0/X drives net spare_eco_pair_0
   FAIL spares: spare_g14_buf_1/A is on spare_eco_pair_0, not on a tie of its own group
   FAIL spares: spare_g14_buf_1/X drives net spare_eco_pair_1

5 Not Checked
=============

Sign-off's DRC and LVS were not run on the changed GDS. The router's own
report had no violation. The input had no antenna violation and the
change added none, so the layer-change repair and its second routing pass
did not run. A router stop on a pin without access (DRT-1231) was not
seen; the script does not work around it and fails.

The router warned that 0.7 um of wire of four nets could not keep its
non-default rule away from pins and was written as taper (DRT-9919); the
nets were not named in the log and were not looked up.

The equivalence proof read the netlist that the change script writes
without scan outputs. The variant's 6_final.v, written by the final report
from the same database, was not proven on its own. No picture of the
change was made.
