.. ===========================================================================
..  specification.rst   architecture, floorplan and clocking of uhuru_sme
.. ===========================================================================

=========================
Uhuru-SME Specification
=========================

1 Design
========

Uhuru-SME is the shape-match engine of the camera's vision SoC. It finds a
trained shape in a region of interest (ROI) of a gradient-direction image, at
any of its trained rotations and scales. The model is a table of poses. Each
pose is a list of pretransformed points, and each point gives a row offset, a
column offset and an expected direction. The score of a pose at a position is
the sum, over its points, of the cosine of the difference between the
expected direction and the direction found in the image.

The engine scores every pose at every position of the coarsest of three
pyramid levels and keeps the best passing match of each block of eight
positions. It then refines each survivor on the two finer levels and sends
the level-0 matches out on the result stream. Ports, packets, registers,
results and resets, as they are seen from outside, are specified in
Uhuru-SME Interface and are not repeated here.

The block ``uhuru_sme`` is hardened flat in IHP SG13G2 at 103 MHz
(9.708 ns), with about 31,000 standard cells and 14 SRAM macros, and it has
one sign-off level. No unit is hardened as a partition, because the design
lays out flat in minutes and a partition boundary would cut the bank
crossbar. The number of point engines is the parameter ENGINES, planned as 4.
Trial synthesis may accept 2 or 3, at the cost in throughput given in
section 3.3.

The figures in this document are planned budgets or data from the PDK,
except where a recorded run is named. Figures that rest on the typical-only
power data of the SRAM datasheets are estimates and are marked so.

2 Units
=======

The units and their first estimates for ENGINES = 4 are listed below. Each
unit has one clock gate beside the root (section 6.3).

.. list-table::
   :header-rows: 1
   :widths: 22 48 14 8 8

   * - Unit
     - Function
     - Macros
     - Flops
     - Cells
   * - ingest
     - skid buffer, packet parser, length and distinct-row checks, register file, load and valid state
     -
     - 400
     - 2,500
   * - pyramid_store
     - row and level addressing, bank write path, read capture
     - 8 x 512x64
     - 700
     - 3,500
   * - model_store
     - load path, pair select, read capture
     - 4 x 1024x64
     - 350
     - 1,800
   * - sequencer
     - job generator, eight job slots, entry issue
     -
     - 300
     - 2,200
   * - point_decode
     - point position, validity, bank, word and offset, bank address crossbar
     -
     - 350
     - 2,800
   * - bank_crossbar
     - 8 banks to 4 engines, 512 bits, byte alignment
     -
     - 256
     - 2,500
   * - point_engine x 4
     - 8 direction differences and cosine look-ups
     -
     - 400
     - 4,800
   * - score_adder x 8, bound_unit
     - per-position sums, accumulation in eight slot contexts, stop decision
     -
     - 1,400
     - 4,500
   * - candidate_tracker
     - group contexts, best results, ping-pong store
     - 2 x 256x48
     - 300
     - 2,500
   * - result_stream
     - result FIFO, AXI4-Stream master, reset trailer
     -
     - 200
     - 1,000
   * - mbist
     - March C- controller, memory ownership, one collar per macro
     -
     - 250
     - 1,800
   * - tap
     - IEEE 1149.1 TAP controller, instruction and BIST data registers (tck)
     -
     - 80
     - 500
   * - clock_reset
     - reset synchronizers, unit clock gates
     -
     - 20
     - 200
   * - Total
     -
     - 14
     - 5,006
     - 30,600

The flop and cell counts of a replicated unit are totals for all its copies.
The cell total is before repair, close to the 31,000 of the size estimate.
The first synthesis of the full RTL measured 33,098 cells, and the current
RTL 34,796 cells (32,938 without buffers) and 6,624 flops (run r01). The
bank crossbar, the job generator and sequencer, and the result stream are
each about twice their estimate. The planned size is therefore corrected to
about 35,000 cells, and ENGINES stays at 4, because the throughput target
needs four engines (section 3.3).
SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``sram_512x64``, ``sram_1024x64``, ``sram_256x48``, ``clock_gate``,
``sync_2ff`` and ``reset_sync``.

Two later decisions add flops that the first estimate does not count. The
eight group contexts of the candidate tracker (section 5.2) hold about
55 bits each, or about 440 flops. The eight-entry result FIFO (section 5.3)
holds 8 x 65 = 520 flops, where the estimate gave result_stream 200 flops in
all. Together they raise the total to about 5,750 flops. Their cells are
not in the table and will be counted at the first synthesis.

3 Search Pipeline
=================

3.1 Stages
----------

A job is one pose at eight consecutive positions (x0 to x0 + 7) of one row.
A model entry holds four points, one for each point engine. The sequencer
holds eight job slots and issues one entry a cycle, from slot
(cycle mod 8), so every running job issues an entry every eight cycles.

The stages for ENGINES = 4 are given below. Where a stage ends in an SRAM
input, the logic from the previous stage's flops goes straight to the macro
pins, because the SRAM samples its own inputs.

=====  =====  ==================================================  ================
Cycle  Stage  Work                                                Placed in
=====  =====  ==================================================  ================
0      IS     next entry of the slot, or the first entry of a     spine
              new job, the model address and the enable of the
              one pair that holds the entry
1      MR     model SRAM read, DOUT captured in flops at the      model channels
              macro pins
2      PD     row and column of the four points, validity,        spine
              bank, word and byte offset, registered
3      PA     bank address crossbar, addresses and enables into   pyramid channels
              the pyramid SRAMs
4      PR     pyramid SRAM read, DOUT captured at the pins        pyramid channels
5      XB     row-bank select, parity swap, byte shift, span      spine
              registers
6      SC     direction differences, cosine table, validity,      spine
              32 score registers
7      AC     eight adder trees, accumulation in the slot's       spine
              context (the first entry loads it), bound
              compare, stop
8      IS     the same slot issues again and sees the stop        spine
=====  =====  ==================================================  ================

3.2 Bound Loop
--------------

The entry issued by a slot in cycle 0 is read from the model store in
cycle 1 and reaches AC in cycle 7. The slot's next turn is cycle 8, so the
stop decision for an entry is always known before the job's next entry
issues. The stop reaches the issue stage seven cycles after the model read,
inside the eight cycles that the bound loop is allowed.

A stopped job issues nothing more, so no read is speculative and no SRAM is
enabled for an access that goes unused. A word outside the level is never
read, and a point whose valid bit is clear reads no pyramid bank. The bound
test is given in Uhuru-SME Interface, section 5.3. Its factor of 256 is the
largest score of one entry (four points of 64).

One more pipeline stage would need a ninth slot. The stop would then reach
the issue stage eight cycles after the read, which still meets the limit, so
that stage is the reserve for wire timing.

3.3 Throughput
--------------

A job of E entries holds its slot for 8E cycles, so eight busy slots finish
one job every E cycles. The entries of a pose are packed with one point per
class of row offset modulo 4, so E is the largest number of the pose's
points in one row class.

A balanced 64-point pose has 16 points in each class, so E = 16 and one pose
at eight positions takes 16 cycles. This is the throughput target
(``bench_pose_cycles`` at most 16), measured on balanced poses. An unbalanced
pose takes longer. The outline of a 40 x 9 rectangle at 0 degrees has its top
and bottom edges eight rows apart, in the same row class, and puts 52 of its
64 points there, so it needs 52 entries and 52 cycles.

With ENGINES = 2 or 3 each entry takes two passes, and a balanced pose takes
32 cycles. ENGINES therefore stays at 4 unless trial synthesis shows that the
target cannot be met with it.

As an example, a top level of 48 x 32 pixels with 72 poses runs
192 x 72 = 13,824 jobs, about 221,000 cycles or 2.1 ms with balanced
64-point poses and the bound off.

A slot waits only in three cases: a new block or group needs a free
context (section 5.2), a level-0 group needs a result credit (section 5.3),
and a level starts only when every context of the level above has retired.

4 Memory Maps
=============

4.1 Pyramid Store
-----------------

The pyramid store has eight 512x64 banks. Row y, word w of level l is held
in bank

  b = 2 (y mod 4) + (w mod 2)

at address

  BASE(l) + (y div 4) ceil(W(l) / 2) + (w div 2)

where W(l) is the level's width in words of eight pixels. Word w holds
pixels 8w to 8w + 7 in the layout of Uhuru-SME Interface, section 2.4. The
levels at the largest ROI (192 x 128 pixels) are laid out as follows.

=====  ==========  ======  ==================  =======
Level  W(l) words  H(l)    Words in each bank  BASE(l)
=====  ==========  ======  ==================  =======
0      24          128     32 x 12 = 384       0
1      12          64      16 x 6 = 96         384
2      6           32      8 x 3 = 24          480
=====  ==========  ======  ==================  =======

The three levels fill 504 of the 512 words. A smaller ROI uses the same
bases with its own W(l).

A span at column c needs word c div 8 and, unless c mod 8 is 0, the next
word, which has the other parity. The four points of an entry have distinct
row offsets modulo 4, so they fall in four row classes, and each engine reads
only the even and odd bank of its own class. No bank ever serves two
engines. Pyramid bank b is BIST fail bit b.

4.2 Model Store
---------------

The model store has four 1024x64 banks in two pairs. Entry e (0 to 2047) is
held at address e div 2 of pair e mod 2. Points 0 and 1 are in the low bank
(bits 31:0 and 63:32), and points 2 and 3 in the high bank, each in the
layout of Uhuru-SME Interface, section 2.3. Model bank 2 x pair + half
(half 0 for the low bank) is BIST fail bit 8 + that number.

IS enables only the pair that holds the entry, so one pair is read in each
cycle. The entries of a pose are consecutive (Uhuru-SME Interface,
section 5.2), so a job reads the two pairs in turn.

The ingest assembles an entry from its two beats and checks that its valid
points have distinct row offsets modulo 4 before anything is written. A
clean entry is written to both banks of its pair in one cycle. An entry
that breaks the rule is not written and makes its packet malformed.

4.3 Candidate Store
-------------------

The candidate store has two 256x48 banks used in turn. Level-2 candidates
are written to candidate bank 0 and read by level 1, and level-1 candidates
are written to candidate bank 1 and read by level 0. Candidate k of a level
is at address k, in write order. Candidate banks 0 and 1 are BIST fail bits
12 and 13.

An entry has the layout below, which matches bits 45:0 of a result beat.

=======  ==========================
Bits     Field
=======  ==========================
7:0      column x
14:8     row y
21:15    rotation
24:22    scale
45:25    score, signed
46       valid
47       0
=======  ==========================

The top level writes at most one candidate for each block of eight
positions, which is at most 6 x 32 = 192 at 48 x 32 pixels. Every
refinement group writes at most one, so level 1 also writes at most 192, and
the 256-entry store never fills.

5 Search Control
================

5.1 Search Order
----------------

The search order is given in Uhuru-SME Interface, sections 5.4 and 5.5. The
top level runs row by row and block by block, with the poses innermost. A
level-1 or level-0 group for one candidate holds at most 27 jobs (three rows,
three scales and three rotations). A level starts only when every context of
the level above has retired, because it reads that level's final candidate
count.

5.2 Group Contexts
------------------

The candidate tracker has eight group contexts. A context is allocated, in
order, to a top-level block or a refinement group when the group's first job
is taken by a slot. When no context is free, the sequencer waits. Each slot
carries the tag of its job's context.

A context holds the group's best passing result so far, a count of running
jobs and a flag that all of the group's jobs have issued. When a job leaves
AC, after its last entry or after a bound stop, its best passing position is
offered to the context and the running count goes down by one. The context
keeps its held result on an equal score.

This keeps the tie rule of Uhuru-SME Interface, section 5.2, without a job
index. The bound stops only jobs that can no longer pass, so only a job that
runs to its last entry offers a result. Every job of a level has the same
entry count and never waits once it has started, so the jobs that run to the
end finish in issue order.

A context completes when all of its jobs have issued and none is running.
Contexts retire in allocation order. The oldest context, once complete,
writes its best result as a candidate on levels 2 and 1, or as a result beat
on level 0, or writes nothing when no position passed, and is then freed.
The output order is therefore the order of the top-level blocks, and it
depends neither on the bound nor on timing. This matters because, with the
bound on, the last pose of a block can stop after a few entries and leave AC
long before the earlier poses of the same block that run to their end.

Every running job belongs to one context and there are eight slots, but a
complete context also holds its place until the contexts before it retire.
A new group can therefore wait for a context. This never deadlocks, because
the oldest context either has a running job or is complete and retires.

5.3 Result Credits
------------------

The result FIFO in result_stream has eight entries. The search keeps a credit
counter that starts at eight, goes down when a beat is pushed and up when a
beat leaves on ``m_axis``. A level-0 group reserves a credit before its
first job issues, and it opens only while the credits exceed the
reservations by two or more, so at most seven level-0 groups are open at
once. A group's reservation is released when it retires, a cycle before its
beat takes the credit, so up to eight result beats can wait, and the trailer
then takes the credit of the first beat that leaves.

While the host bridge holds ``m_axis_tready`` low, the credits run out and
new level-0 groups wait, so the search is throttled and no result is lost.
The lone trailer after ``rst_n`` is sent by result_stream itself from an
empty FIFO and takes no credit.

5.4 Loads, Starts and Aborts
----------------------------

Each store has a load state and a valid bit, managed by the ingest as
Uhuru-SME Interface, section 2.5, gives. ROI_BEGIN or MODEL_BEGIN clears the
store's valid bit and opens its load. A reset, a BIST start, a malformed
packet of the store or a write to ROI_SIZE closes the load. A commit sets the
valid bit only while the load is still open, so a store is valid only after
an unbroken load since its own begin write.

A START while no search runs is checked as Uhuru-SME Interface, section 5.1,
gives. A START during a search is dropped and sets START_DROPPED in the
trailer of the running search, and it gets no trailer of its own. That
holds for a START in the cycle in which the trailer is queued too, since the
trailer's START_DROPPED takes the START of that cycle. A search whose
snapshot has ROI_WORDS or ROI_ROWS of 0, the reset value, has no job and
ends with DONE after its start check. An ROI row or model load packet that
arrives while a search runs is held after its header beat until the search
has ended.

The ingest holds a beat that writes COMMAND with START until the START
before it has reached the sequencer, and while a refused start's trailer
waits for a credit (Uhuru-SME Interface, section 2.6), since the sequencer
would otherwise take that START as one dropped by a search.

An ABORT stops the issue of jobs, discards the jobs in flight, the open
contexts and the candidates not yet written, and ends the packet with a
trailer with ABORTED set.

6 Clocks, Resets and Modes
==========================

6.1 Clocks and Modes
--------------------

The block has two clocks, ``clk`` and ``tck``, which are asynchronous to each
other. Every clock has a setup uncertainty of 0.3 ns and a hold uncertainty
of 0.05 ns. Each timing mode below has its own SDC.

=====  =========  =========  ===================================================
Mode   clk        tck        Case analysis
=====  =========  =========  ===================================================
func   9.708 ns   100 ns     test_mode 0, scan_en 0, BIST select register 0
mbist  9.708 ns   100 ns     test_mode 0, scan_en 0, BIST select register free
shift  40 ns      100 ns     test_mode 1, scan_en 1
=====  =========  =========  ===================================================

The periods of ``clk`` above are those of the 103 MHz grade. The 120 MHz
grade clocks func and mbist at 8.333 ns on the same layout (section 12).

Setup and hold are checked in every mode at the slow corner (1.08 V, 125 C)
and at the fast corner, with 5% OCV. The fast corner pairs the cells'
library at 1.32 V and -40 C with the SRAMs' views at 1.32 V and -55 C, the
nearest that the PDK provides.

Only the BIST control and status cross between the two clocks, and every
bit passes through its own two-flop synchronizer. REQUEST and GROUPS go into
``clk``, and the controller acts on a rising REQUEST one cycle after it is
seen, so that GROUPS has settled. The TAP loads REQUEST and GROUPS on the
falling ``tck`` edge in Update-DR. FAIL, DONE and RUNNING go into ``tck``,
and the controller changes them a ``clk`` cycle apart. FAIL is cleared at
least a cycle before DONE can rise, DONE is set a cycle after the last FAIL
update, and RUNNING falls a cycle after DONE. The 16 paths into the first
stages differ by less than 0.1 ns at the slow corner (run r19), far less
than a cycle, so a capture that shows DONE, or RUNNING low after a BIST,
also shows the final FAIL bits. Two assertions in the controller hold this
order.

6.2 Resets
----------

``rst_n`` asserts asynchronously and is released through ``reset_sync``, a
two-flop synchronizer. What it does at the ports is given in Uhuru-SME
Interface, section 7.1. In test_mode the synchronizers are bypassed, so that
scan controls every reset directly.

A ``rst_n`` during BIST clears the controller's flops at once, so A_BIST_EN
and every memory enable fall together and the guard cycle before the change
is not kept. This is accepted because the BIST start has already cleared both
valid bits, so no store contents of value can be lost.

The TAP's flops are reset directly and asynchronously by ``trst_n``, with no
synchronizer, so the TAP follows ``tms`` from the first rising ``tck`` after
the release, as IEEE 1149.1 requires. ``tms`` must be high while ``trst_n``
rises. The state machine then stays in Test-Logic-Reset whichever rising
``tck`` first sees the release. ``trst_n`` clears the BIST request, and the
BIST controller then ends a running BIST with the exit sequence of
section 7.2. The search is not affected by ``trst_n``.

6.3 Clock Gating
----------------

Clock gating has two levels. A unit gate (``clock_gate``, an
``sg13g2_slgcp_1`` whose test enable is ``scan_en``) for each unit stands
beside the root. Group gates for each register group and for each SRAM stand
beneath the unit gates, placed in the middle of their channel or group. At
least 95% of the flops are behind a gate. The ungated ones are the reset
synchronizers and the TAP on ``tck``, about 100 flops or 2%.

Each SRAM's A_CLK and A_BIST_CLK are tied to one gated net, whose gate opens
for a functional access or for a BIST access of its group. Both pins share
the net because the Liberty views time A_DOUT from A_CLK alone. At idle every
gate is closed, and only the root, the gate inputs and leakage draw power.

6.4 Clock Insertion Budget
--------------------------

Insertion delay must stay within 3.0 ns at the slow corner for every sink,
with the PDK's fanout limit of 8 on every clock net. The budget is built up
from the stages of the tree as follows.

=============================  ========  ==============================================
Stage                          Delay ns  Basis
=============================  ========  ==============================================
pin to root                    0.50      south-centre pin to the spine centre,
                                         about 1,000 um
root to unit gates             0.16      about 13 unit gates need one buffer level
                                         at a fanout of 8
unit gate                      0.30
trunk to group gates           1.00      wide, double-spaced wires, the farthest
                                         flops about 3.1 mm from the pin
group gate                     0.30
leaf buffering                 0.45      a 64-flop group over about 760 um needs two
                                         buffer levels at a fanout of 8
Total                          2.71      2.85 with a 5% late derate
=============================  ========  ==============================================

The margin to 3.0 ns is thin, so the tree is built and measured at the first
placement. The model SRAMs' clocks are advanced, by up to 0.7 ns, because
their read is the longest path (section 9.1), and the result stream's
gate is clocked up to 0.15 ns late (section 12.3). One tree serves both
grades, but the tree builder times the data paths, so the tree that it
builds depends on the period that it is given and on the placement. With a
buffer distance of 160 um it kept the distance on some placements and
dropped it on others, and the tree was up to 0.46 ns longer where it kept
it (run r18), so the flow gives it 450 um, which it keeps. The clock check
times each corner with that corner's own parasitics, the slow corner's with
1.12 times the nominal wire capacitance.

6.5 Timing Exceptions
---------------------

Sign-off counts 16 timing exceptions, nine path exceptions and seven
set_case_analysis commands, and each has its written reason beside it in
the SDC. The crossings between ``clk`` and ``tck`` and the asynchronous
inputs ``rst_n`` and ``trst_n`` each take a set_max_delay of 9.708 ns, the
functional period, which is kept in shift as well, paired with a
set_false_path -hold. The nets to A_BIST_EN take the same bound. Every bound
except the one to A_BIST_EN ignores clock latency. The constraints contain
no multicycle path, no false path for setup, no clock groups and no
set_disable_timing, and sign-off finds no timing loop that would need one.

The table below gives every exception in each mode. For a path exception
the mode columns give the endpoints that it covers, as counted by the
sign-off timing run of commit ddab45c at the slow corner, 2,052 in all. The
sign-off run r09 of the final layout counted the same for every line. For
case analysis they give the value held, or free where the mode leaves the
pin alone. The func case analysis is applied in sign-off only, so that the
layout flow repairs scan and BIST paths against the same file. The runs
named are those of section 10.2.

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 7 53

   * - Exception
     - func
     - mbist
     - shift
     - Reason and evidence
   * - set_case_analysis test_mode
     - 0
     - 0
     - 1
     - Functional use and BIST hold ``test_mode`` at 0 (Uhuru-SME Interface,
       section 1). In shift it takes every reset from ``rst_n`` around the
       reset synchronizer.
   * - set_case_analysis scan_en
     - 0
     - 0
     - 1
     - At 0 the scan flops capture and the clock gates follow their enables.
       At 1 the chains shift and every clock gate is open.
   * - set_case_analysis on the three BIST select register outputs
     - 0
     - free
     - free
     - Every SRAM is on its functional port. The select values are timed in
       the mbist mode, which leaves the register free.
   * - set_max_delay -from clk -to tck
     - 16
     - 16
     - 16
     - BIST_STATUS (14 FAIL bits, DONE, RUNNING) into ``tck``, one two-flop
       synchronizer a bit. The bound keeps the path to the first stage from
       growing into its settling time. The controller sets DONE and the
       final FAIL bits a cycle before RUNNING falls and clears FAIL a cycle
       before DONE rises, so FAIL and DONE are static once RUNNING has
       fallen, when the status is read (assertions in the controller, runs
       bist and bist_faults).
   * - set_false_path -hold -from clk -to tck
     - 16
     - 16
     - 16
     - Hold has no meaning between asynchronous clocks, because the first
       stage takes the data whenever it arrives.
   * - set_max_delay -from tck -to clk
     - 4
     - 4
     - 4
     - BIST_CONTROL REQUEST and GROUPS into ``clk``, one two-flop
       synchronizer a bit. The controller takes GROUPS one cycle after it
       sees the synchronized REQUEST rise, when every bit has settled (run
       bist, with every group mask and the REQUEST edge).
   * - set_false_path -hold -from tck -to clk
     - 4
     - 4
     - 4
     - As for the crossing into ``tck``.
   * - set_max_delay -to A_BIST_EN
     - 0
     - 14
     - 14
     - A_BIST_EN has no timing arc in the SRAM views, so the select net would
       go untimed. The guard cycle of section 7.2 holds only if the net
       settles within one cycle. The assertion ``select_guard`` in the mbist
       unit checks the guard cycles (runs bist and bist_faults). In func the
       select is held at 0, so no path remains.
   * - set_max_delay -from rst_n
     - 3
     - 3
     - 736
     - ``rst_n`` has no launching clock. In func and mbist it reaches only
       the two flops of the reset synchronizer and the input of its bypass.
       In shift it also drives the core reset through the bypass.
   * - set_false_path -hold -from rst_n
     - 3
     - 3
     - 736
     - No removal check on an input without a launching clock. In func and
       mbist the synchronizer releases the core reset on ``clk`` (run
       reset_core, with the assertions ``ready_low_in_reset``,
       ``ready_low_at_release`` and ``ready_low_after_release``). In shift
       the tester holds ``rst_n`` high through shift and capture, which no
       testbench assertion checks.
   * - set_max_delay -from trst_n
     - 70
     - 70
     - 70
     - ``trst_n`` resets the TAP's flops directly, as IEEE 1149.1 provides.
   * - set_false_path -hold -from trst_n
     - 70
     - 70
     - 70
     - ``tms`` is high while ``trst_n`` rises, so the state machine stays in
       Test-Logic-Reset whichever rising ``tck`` first sees the release. A
       status synchronizer may take its input on that edge, which its
       second stage resolves (run reset_tap).
   * - Total
     - 186
     - 200
     - 1,666
     -

7 Test
======

7.1 Scan
--------

Scan uses eight chains, stitched by location after the first global
placement. Each holds about 620 flops in the first estimate, or about 710
with the additions of section 2. A load then takes about 710 x 40 ns =
28 us at the 25 MHz shift clock. The TAP's flops are not on the chains,
because they run on ``tck``. A chain never begins or ends on the first stage
of a synchronizer (section 7.3). ``scan_en`` is buffered as a tree and is the test enable of
every clock gate.

7.2 Memory BIST
---------------

BIST runs March C-, ten operations a word, at 103 MHz on three groups in
turn. All banks of a group are tested in parallel, as follows.

==========  =====  ======  ======
Group       Banks  Words   Cycles
==========  =====  ======  ======
pyramid     8      512     5,120
model       4      1,024   10,240
candidate   2      256     2,560
Total       14             17,920
==========  =====  ======  ======

With the guard cycles and the compare latency of each group the test takes
about 18,000 cycles, or about 175 us.

The mbist unit owns the memories during a test. Its controller broadcasts the
address, the commands and the data background. A collar beside each macro
compares the DOUT held in the functional capture flops with the expected
background and keeps a sticky fail bit. A read accessed at the end of cycle
t is captured at the end of cycle t + 1 and compared in cycle t + 2, so the
compare has a full cycle. Every functional enable is gated off while its
group's A_BIST_EN is 1.

The conditions for a start and the outcomes when a BIST meets a search or a
packet are given in Uhuru-SME Interface, sections 6 and 8. A new BIST needs
the request to have been seen low, also after ``rst_n``.

Every A_MEN and A_BIST_MEN is held low for one cycle before and one cycle
after A_BIST_EN changes, as the SRAM datasheet requires. The A_BIST_EN pins
have no timing arc in the Liberty views, so the constraints of every mode
bound the net from the select register to them with a one-period
set_max_delay. The guard
cycle relies on that net settling within one cycle.

7.3 Synchronizers in the Scan Chains
------------------------------------

Every synchronizer on ``clk`` is on a scan chain. These are the reset
synchronizer and the four two-flop synchronizers of REQUEST and GROUPS in
the mbist unit. The 16 status synchronizers run on ``tck`` in the TAP and,
like the TAP's other flops, are not on the chains.

A synchronizer's first stage is never the first or last flop of a chain.
Its scan links then join it only to other flops on ``clk``, so its output
loads just its second stage and the next scan input, and no path from or to
a scan port meets it. The positions below were traced from ``scan_in`` to
``scan_out`` in the final netlist of the layout built from commit 6500d5b.
They change with every stitch.

==================  =====  ===========  ============
Synchronizer        Chain  First stage  Second stage
==================  =====  ===========  ============
reset               2      818 of 819   819 of 819
REQUEST             1      333 of 819   303 of 819
GROUPS bit 0        1      315 of 819   335 of 819
GROUPS bit 1        1      334 of 819   336 of 819
GROUPS bit 2        1      314 of 819   307 of 819
==================  =====  ===========  ============

Chain 2 ends on the reset synchronizer's second stage, whose output reaches
the core reset only through the ``test_mode`` bypass, so the scan output
sees an ordinary flop on ``clk``.

In shift, ``scan_en`` selects the scan input of every flop, so the stages
shift on ``clk`` like any other link and their asynchronous data inputs are
not used. ``rst_n``, which resets the synchronizers' flops, is held high,
and ``test_mode`` takes the core reset from the pin, so the pattern passing
through the reset synchronizer resets nothing. In capture, the reset
synchronizer's first stage takes its tied-high input and the second stage
takes the first, both on ``clk``, and their output is still bypassed. The
first stages in the mbist unit take REQUEST and GROUPS from the TAP, which
change only at an Update-DR of BIST_CONTROL or at ``trst_n``, so they
capture a steady value as long as the TAP is left alone during the test.
The project's scan check shifts every chain of the final netlist
(section 10.4). Capture is not simulated.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a rectangle of 1.4:1, long from west to east, at 53%
utilization counted over macros and cells. The macro areas follow from the
PDK's LEF sizes, as below.

========  ================  =====  ==========
Macro     Size um           Count  Area mm2
========  ================  =====  ==========
512x64    784.48 x 191.34   8      1.201
1024x64   784.48 x 336.46   4      1.056
256x48    596.48 x 118.78   2      0.142
Total                       14     2.398
========  ================  =====  ==========

The plan's 0.65 mm2 of cells after repair gave a core of
(2.398 + 0.65) / 0.53 = 5.75 mm2. The placed trial (run r03) measured
0.753 mm2 of cells after scan insertion and placement repair, so the core is
(2.398 + 0.753) / 0.53 = 5.946 mm2, which at 1.4:1 is 2,885.76 x 2,060.10 um.
The die adds the supply bus margin, for 3,032.64 x 2,165.94 um. The outline
is fixed at RTL freeze from the measured cell area after repair.

8.2 Macro Placement
-------------------

The macros stand in two columns, with the logic spine between them. The
west column holds row classes 0 and 1 (pyramid banks 0 to 3) and model
pair 0, and the east column row classes 2 and 3 (banks 4 to 7) and model
pair 1. Macros are placed in R0 and MX only. An SRAM's pins lie on its south
edge in R0, so an R0 macro faces the channel below it and an MX macro the
channel above. Each column is stacked from the north as follows.

=========  ==========================  ==========================  ===========
Position   West column                 East column                 Orientation
=========  ==========================  ==========================  ===========
1          pyramid bank 0              pyramid bank 4              R0
channel 1  row class 0                 row class 2
2          pyramid bank 1              pyramid bank 5              MX
3          pyramid bank 2              pyramid bank 6              R0
channel 2  row class 1                 row class 3
4          pyramid bank 3              pyramid bank 7              MX
5          model bank 0 (pair 0 low)   model bank 2 (pair 1 low)   R0
channel 3  model pair 0                model pair 1
6          model bank 1 (pair 0 high)  model bank 3 (pair 1 high)  MX
=========  ==========================  ==========================  ===========

A span reads the even and odd word of one row class, so both banks that it
reads face one channel.

The stack is 4 x 191.34 + 2 x 336.46 = 1,438 um high. The core height of
2,060.10 um leaves 622 um for the three channels, which the placed trial
divides as 201.8, 200.3 and 200.3 um, less the small gaps kept between
macros that stand back to back. The Metal5 supply buses run in the margin
between core and die, outside the channels. The spine is
2,885.76 - 2 x 784.48 = 1,316.8 um wide between the columns, or about
1,297 um inside the 10 um macro halos.

The candidate stores stand at the north and south edges of the spine, east
of the centre line, facing inward. Candidate bank 0 is at the north in R0
and bank 1 at the south in MX. Each is 596.48 um wide and fits in the
spine's east half of about 630 um.

8.3 Logic and Pins
------------------

The engines, the crossbar and the adders are placed in the spine between
the heights of channels 1 and 2. The sequencer and point decode are placed
below them, towards the model channels. The tracker and the result stream
are on the east side, and the TAP and the BIST controller at the south-west
of the spine near the test pins. Capture flops stand at the SRAM pins in the
channels.

The pins are placed as follows. The stream pins sit at the height of
channel 2, so that their wires reach the spine along the channel instead of
crossing a macro on Metal5 alone.

=====  ==========================================  =====  ==========================
Edge   Ports                                       Pins   Position
=====  ==========================================  =====  ==========================
west   s_axis_tdata, tvalid, tlast, tready         67     channel 2, about 1,150 um
                                                          above the south edge
east   m_axis_tdata, tvalid, tlast, tready         67     channel 2, as on the west
south  clk                                         1      centre
south  rst_n, tck, trst_n, tms, tdi, tdo,          24     within the spine's span
       test_mode, scan_en, scan_in, scan_out
=====  ==========================================  =====  ==========================

Sixty-seven pins in one channel are at a pitch of about 2.5 um.

8.4 Routing and Power Grid
--------------------------

Signals route on Metal1 to Metal5. The SRAMs use metal up to Metal4, so only
Metal5 crosses a macro.

The grid has Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps. The Metal5 straps cross the SRAMs' Metal4 supply stripes, and both
VDD! and VDDARRAY! connect to VDD. Supply enters at five TopMetal2 taps for
each rail, in the order below, and no other TopMetal2 is drawn.

=====  ===================================
Edge   Taps, west to east
=====  ===================================
north  VDD, VSS, VDD, VSS, VDD
south  VSS, VDD, VSS, VDD, VSS
=====  ===================================

Because the taps alternate, each TopMetal1 strap is fed from one end only.
The platform's stock straps (2.2 um at a 75.6 um pitch, about 3% cover for
each net) would drop about 48 mV at 1.25 times full-load power, against a
limit of 24 mV. The strap widths are therefore set from the drop budget, at
about 6% TopMetal1 cover for each net, and Metal5 buses along the north and
south edges spread each tap's current.

Each rail joins a TopMetal1 strap through a via stack of eight cuts a level,
about 3.3 um wide under the 10 um strap. A stack of the strap's full width
at every rail blocked nearly all Metal2 and Metal4 tracks under the strap,
and every global-route overflow of the crossbar lay in such a column. The
crossbar is built mostly of four-input AND-OR-invert cells (sg13g2_a22oi_1),
which made up nearly half the cells under those overflows against a tenth
elsewhere in the spine, so each of them keeps one free site on either side.
With both, global routing ends without overflow.

8.5 Timing Closure
------------------

Sign-off extracts the kit's nominal rules, takes 1.12 and 0.88 times their
capacitance at the slow and fast corners, and counts each cut at the
technology LEF's resistance. The layout flow uses the same values for its
wire estimates after the clock tree, for its final report and for the ECO
stage, and reads one SPEF a corner. The platform's own values, one nominal
set for both corners with a tenth of the cut resistance, made the flow read
setup 0.43 ns and hold 0.02 ns better than sign-off on the same layout.

The SRAM timing views are used as run-time copies that state the output
capacitance limit in picofarads, the library's unit, as sign-off reads it.
The kit's views give it in farads, which the layout tool took as a limit of
almost zero, so it buffered every A_DOUT pin.

Hold into the SRAM data inputs is the thin check. Their hold requirement at
the fast corner is about 0.4 ns and rises as the data edge gets faster.
Hold is first repaired after global routing with a margin of 0.1 ns, but
the global-route estimates overstate the wires of these short paths by about
60%, so the routed design loses most of that margin. The ECO stage therefore
extracts the routed design per corner, repairs every endpoint to 0.05 ns of
hold and 0.4 ns of setup at 120 MHz, routes the changed nets again, repairs
antennas and places fill. The setup margin allows for the fill, which
sign-off's extraction leaves out (section 12.3). The targets at sign-off are 0.03 ns of hold and 0.2 ns of
setup in every mode.

8.6 Spare Cells
---------------

Spare cells let a logic fix found at chip level be made in the metal
layers alone. They are added by the layout flow, not the RTL, in groups of
the mix below, which covers a flop, the two-input gates, an AND-OR and an
OR-AND term, a parity bit, a select and a repeater. Each cell is of the
lowest drive, so that a spare can stand in any fanout-limited net of the
spine without resizing.

========  ================  ========  =========================================
Kind      Cell              In group  Use
========  ================  ========  =========================================
sdff      sg13g2_sdfrbpq_1  2         scan flop with reset, held in reset
nand2     sg13g2_nand2_1    2         two-input gate
nor2      sg13g2_nor2_1     2         two-input gate
aoi21     sg13g2_a21oi_1    1         AND-OR-invert term
oai21     sg13g2_o21ai_1    1         OR-AND-invert term
xor2      sg13g2_xor2_1     1         parity or compare bit
mux2      sg13g2_mux2_1     1         select
inv       sg13g2_inv_1      2         inverter, or a pair as a delay
buf       sg13g2_buf_1      2         buffer
icg       sg13g2_slgcp_1    1         clock gate, in the two groups nearest
                                      the unit gates at the core centre
tie       sg13g2_tielo      5 or 6    tie-low, at most 7 inputs each; 6 in
                                      a group with a clock gate
========  ================  ========  =========================================

The core is cut into squares of 320 um, and every square that holds ten or
more logic cells gets one group at the centroid of those cells, so groups
follow the logic into the spine, the channels between the macros and the
port rows. A group takes 232 um2 of spares and 36 um2 of ties. The squares
gave 43 groups and 11,623 um2 (1.5% of the logic cell area) in release 1.2
and 41 groups and 11,086 um2 (1.37%) on the 120 MHz layout (run r17),
within the share that the count is set for (1 to 2%). The bound that the spare check
holds is 320 um, one square, from any logic cell to the centroid of the
nearest group.

Every spare input is on a tie-low cell of its own group, every output is
open, and the flops sit in reset. The spares are placed after the clock
gates and before the clock tree, legalised once, and then fixed and marked
do-not-touch, so that no later legalisation or repair moves, sizes or
removes them. They are on no scan chain. Instances are named
spare_gNN_KIND_n and their ties spare_gNN_tie_n, on nets spare_gNN_low_n.
The clock checks and the 95% gating share count the flops of the design
alone, because the spares' clock pins are tied. Power, drop and the
hand-off views include the spares' leakage. Their use in a metal-only ECO
is given in the integration notes.

8.7 Fill
--------

The block is filled inside its outline on Activ, Metal1 to Metal5 and
TopMetal1. TopMetal2 is the chip's. GatPoly needs no fill, because its
density without fill is 23%, against a minimum of 15%. The fill is
computed by the project's own script (scripts/fill_shapes.py) in tiles
from the routed layout, as rectangles on the kit's filler datatype. The
layout tool's density fill with the kit's fill rules for it, TopMetal2
left out and 10 um kept from the outline, was tried on the same routed
layout (``make density-fill-trial``, run r16): it added 1.07% on Metal1
and 11.4 to 12.3% on Metal2 to Metal4, which leaves those layers at 24.7
to 32.4%, under the kit's minimum of 35%, and it has no Activ fill and no
keep-out around clock wires. The project's script reaches 38.7 to 47.2%
on the same layers, so the flow uses it. It keeps the kit's fill spacings
to drawn shapes, with these additions.

============================  ==========================================
Keep-out                      Reason
============================  ==========================================
10 um band at the die edge,   the chip's routes reach the pins and the
metals                        taps there
2 um band at the die edge,    keeps Activ fill off the outline
Activ
1 um from drawn metal         the rules allow 0.42 um, and the wider gap
                              keeps the coupling to signals small
2 um from clock wires         keeps the fill's load off the clock tree
2 um around each macro        outside the SRAM layouts
1 um around each cell, Activ  the kit's Activ keep-out rules
============================  ==========================================

Fill shapes on Activ and Metal1 to Metal5 are 1 to 5 um wide, with
0.8 um slots between metal shapes, and on TopMetal1 5 to 10 um wide with
3 um slots. The script's estimate of run r16 puts Activ at 37.4%, Metal1
to Metal5 at 38.7 to 47.2% and TopMetal1 at 42.6%, and that of run r17
Activ at 37.4%, Metal1 to Metal5 at 38.7 to 46.9% and TopMetal1 at 42.6%,
each at least 2 points inside the kit's global bounds (Activ 35 to 55%, Metal1 to Metal5 35 to
60%, TopMetal1 25 to 70%); the kit's density deck in sign-off is the
reading (Uhuru-SME Integration Notes, section 5.4).

The metal and TopMetal1 fill is written into the layout database. The
layout tool's extraction counts it there, so the flow's final timing, the
project's power, drop and clock checks, the fill timing, the ECO stage and
the hand-off parasitics see the fill, and sign-off's comparison of the GDS
with the database covers the fill shapes as well. Sign-off's own
extraction reads the same database and leaves the fill out (run r16): its
timing, power and drop are those of the layout without fill, and the
targets of section 9 with the fill are held by ``make fill-modes``, which
times every mode with the layout tool's extraction. Activ has no layer in
the database, so its fill is added to the GDS alone.

9 Budgets
=========

9.1 SRAM Reads and Wire Reach
-----------------------------

The SRAM reads set the cycle. The read times at the slow corner are those of
the SRAM datasheets, and the table gives the time left for wire and skew to
the capture flops after the setup uncertainty of 0.3 ns and about 0.2 ns of
flop setup.

========  =============  ============  ============
Macro     Clock to DOUT  With 5% OCV   Left ns
========  =============  ============  ============
1024x64   7.35 ns        7.72 ns       1.49
512x64    6.48 ns        6.80 ns       2.40
256x48    5.32 ns        5.59 ns       3.62
========  =============  ============  ============

The model read leaves about 1.5 ns, so its capture flops must stand at the
pins. PD and PA carry a point from a model channel to any pyramid channel, up
to about 3.5 mm, which is why point decode is split into two stages. XB
carries up to about 1.7 mm. The BIST compare has a full cycle after the
capture flops.

9.2 Power
---------

Full load is a top-level search with the bound off and every engine busy. In
each cycle all eight pyramid banks and one model pair are read, and the
candidate stores take only one write a block. The SRAM power at 103 MHz,
from the datasheets' typical figures, is estimated below.

=========  ======  =============  ==========  =====
Macro      uW/MHz  mW at 103 MHz  Busy banks  mW
=========  ======  =============  ==========  =====
512x64     91.4    9.4            8           75.3
1024x64    118.1   12.2           2           24.3
256x48     55.1    5.7            0           0
Total                                         99.6
=========  ======  =============  ==========  =====

With about 46 mW of standard cells (planned), full load is about 146 mW, or
122 mA a rail at 1.2 V. SRAM and switching power rise with the clock, so
the estimate is given for each speed grade (section 12) below. Both rows
are estimates from the datasheets and the planned cell power. The
measured cell power of the release (run r17) with the SRAMs at their
datasheet figures gives the last column.

=====  ==========  ==========  ==========  ==========  ==================
Grade  SRAMs,      Cells,      Full load,  Rail        With measured
       estimate    planned     estimate    current     cells (run r17)
=====  ==========  ==========  ==========  ==========  ==================
103    99.6 mW     46 mW       146 mW      122 mA      129.8 mW
120    116.1 mW    54 mW       170 mW      141 mA      151.3 mW
=====  ==========  ==========  ==========  ==========  ==================

Standard-cell power at idle must stay within 15% of
the standard-cell power at full load, and during ROI load (one beat every
cycle, engines waiting) within 35%. Idle therefore leaves only the root, the
unit gates' inputs and leakage.

9.3 IR Drop
-----------

Static drop must stay within 2% of 1.2 V (24 mV) at 1.25 times full-load
power. Drop scales with current, so at the measured full-load power the limit
is 2% / 1.25 = 1.6%, or 19 mV, and the sign-off limit is set so. Shared
evenly, full load puts about 24 mA through each tap.

10 Verification
===============

10.1 Reference Model
--------------------

A bit-exact reference model of the search is written from Uhuru-SME
Interface before the RTL. It predicts every result beat and trailer from the
loaded stores and registers, and the self-checking testbench compares the
result stream with it beat by beat.

10.2 Testbench Runs
-------------------

Every run below checks the result stream against the reference model and
the ports' handshakes, and all of them pass (runs r02 and r04). The refine
run also plays the directed case ``cosine_table``, whose reported score holds
every entry of the cosine table once in every engine.

============  ===================================================================
Run           Stimulus and checks
============  ===================================================================
workload      sustained search on balanced 64-point poses with the bound off,
              measures ``bench_pose_cycles`` and gives the full-load activity
idle          clock running after a load with no traffic, gives the idle activity
roi_load      one ROI beat every cycle with the engines waiting, gives the ROI
              load activity
bound         bound on, results equal to the bound-off reference, directed
              cases ``block_order`` and ``start_drop``, a second START swept
              across a search's trailer, after an ABORT and with
              ``m_axis_tready`` toggling, each leaving START_DROPPED or a
              second search. No assertion checks the SRAM enables of a
              stopped job, which the bench cannot see; unused reads are
              counted by the power check (section 10.4)
refine        parts at pose 0, at the last rotation and scale and at the ROI
              corners, directed cases ``largest_pose`` and ``many_candidates``
              (more passing jobs than candidate entries)
backpressure  ``m_axis_tready`` held low for long spells, every result kept and
              in block order, directed case ``refused_queue`` (twelve refused
              starts behind a full result FIFO, then a search)
reset_core    ``rst_n`` in mid-packet on each stream and during BIST, a
              transfer in the first cycle after the release, directed case
              ``after_reset``
reset_tap     ``trst_n`` in mid-shift and during BIST, with ``tms`` sequences
              from the first rising ``tck`` after the release, and a BIST
              request with ``tck`` stopped low after Update-DR
bist          all groups and group masks, a start during BIST, BIST during a
              load, a start and a request in one cycle, ``rst_n`` after a
              finished BIST, a BIST ended by a falling REQUEST, and the
              controller's assertions on the guard cycles and on the order
              of FAIL, DONE and RUNNING
errors        long, short and unknown packets, illegal register values, a
              rejected model entry, refused starts, a start after BIST,
              directed cases ``load_interrupt``, ``abort``, ``entry_rows``
              (a clash for each pair of points) and ``register_writes``, a
              search on ROI_SIZE 0 and case ``roi_empty``
bist_faults   two runs with a stuck data bit in SRAM models of chosen banks,
              each group's BIST setting exactly the expected FAIL bits
============  ===================================================================

The bound run also plays the directed cases of the trailer's bit 7 (``bound_done``, ``bound_abort``, ``bound_drop``,
``bound_at_start``, ``bound_queued``, ``bound_refused`` and
``bound_reset``), a trailer held at the port, an ABORT swept from the
START to past the trailer and ``rst_n`` swept across it, and every trailer
is held to the rule that bit 7 stands only beside DONE or ABORTED. The
design check of sign-off allows twelve runs, so these run inside bound.

The directed case ``load_interrupt`` breaks a load with a BIST start, with
``rst_n``, with a malformed packet and with a ROI_SIZE write, then commits and
checks that the store stays invalid. It also sends a START while a second load
is half done and checks that the start is refused.

10.3 Sign-off
-------------

The sign-off command checks the testbench on the RTL and the netlists,
coverage and mutants, equivalence, clock-domain crossings, setup and hold in
every mode at the slow and fast corners with extracted parasitics and 5% OCV,
port budgets, slew, capacitance and fanout, placement, routing, antennas,
the power grid, static IR drop, DRC and LVS. The limits are those of this
specification and are kept in the sign-off configuration of each speed
grade (section 12.1).

10.4 Project Scripts
--------------------

The checks below are not made by the sign-off command and are the project's
own scripts, each a make target. Each was seen to fail on a broken input.
They read the final layout and this checkout's sources. The checks of the
final design run at one speed grade at a time
(``make check-own GRADE=103`` or ``GRADE=120``, both with ``make
check-grades``), timing with the grade's constraints and simulating at its
clock period, and each fails on a result of another period.

=============  =====================  ==========================================
Target         Script                 Check
=============  =====================  ==========================================
check-scan     scan shift             a shift through every chain of the final
                                      netlist
check-xprop    four-state             no control output unknown after reset,
                                      from X, on the final netlist
check-mbist    final-netlist BIST     BIST of all 14 macros from the TAP, fault
                                      free and with one stuck bit a group
check-power    power                  idle, ROI load and full load from
                                      testbench activity against section 9.2,
                                      and no SRAM access that goes unused
check-clock    clock tree             insertion delay at every corner, each
                                      with its own parasitics, and the share
                                      of gated flops, against section 6
check-ir       IR and taps            drop at 1.25 times full load and the
                                      current through each tap
check-outline  outline                outline ratio and utilization
check-spares   spare cells            count by kind, each group's mix, ties and
                                      open outputs, area share and the largest
                                      distance to a group, against section 8.6
check-fill-    timing with fill       worst setup at the slow corner and hold
timing                                at the fast corner of every mode with the
                                      layout tool's extraction, which counts
                                      the fill, against 0.2 and 0.03 ns
grade-files-   grade files            the 120 MHz limits and design file equal
check                                 to the 103 MHz ones but for the period of
                                      clk and the crossing bound, run in CI
check-         floorplan              keep-outs, pin sides and heights, macro
floorplan                             orientation, chains and routing layers,
                                      run in CI
=============  =====================  ==========================================

11 RTL Freeze
=============

The RTL is frozen at commit f930f0a. The first full pass to GDS (run r05)
called for no RTL change, because timing closed at every corner and the
remaining work is in the layout. The outline is fixed with it at a core of
2,885.76 x 2,060.10 um (section 8.1). A later RTL change needs a reason from
a report, a review or a failing test, written in its commit.

The 120 MHz grade (section 12) closed on the layout alone (run r17).
Release 2.2 (section 13) changes the RTL for trailer bit 7 and for five
defects that tests at the ports found, each with its reason in its commit,
and is laid out anew from synthesis.

12 Speed Grades
===============

12.1 Grades
-----------

One RTL and one layout serve two speed grades of ``clk``. A chip receives a
single GDS, so the layout is closed at the faster grade, and the 103 MHz
grade is signed off on that same layout as a slower bin. The grades differ
only in the period of ``clk`` in func and mbist and in the bound on
crossings and asynchronous inputs, which is one core period. Scan shift
stays at 40 ns and ``tck`` at 100 ns in both. Each grade has its own
sign-off configuration, limits and design file, as below.

=======  ========  ========  ==========================  =================================  ===============
Grade    clk       Bound     Configuration               Limits                             Design file
=======  ========  ========  ==========================  =================================  ===============
103 MHz  9.708 ns  9.708 ns  signoff/uhuru_sme.toml      signoff/uhuru_sme.limits.toml      design.json
120 MHz  8.333 ns  8.333 ns  signoff/uhuru_sme_120.toml  signoff/uhuru_sme_120.limits.toml  design_120.json
=======  ========  ========  ==========================  =================================  ===============

The constraints take the grade's core period from ``CORE_PERIOD_NS``
(constraints/grade.sdc), which each mode of a configuration sets, and stop
without it. The 120 MHz limits and design file are written from the
103 MHz ones by scripts/grade_files.py, and ``make grade-files-check``
fails on any other difference. The bench of the 120 MHz design file runs
at 8.333 ns, so that grade's power windows and activity are its own.

12.2 Targets at 120 MHz
-----------------------

Every target not named below is as at 103 MHz. The port budgets stay in
nanoseconds, because the neighbours' delays do not scale with the clock.

===============================  ===============================================
Target                           120 MHz grade
===============================  ===============================================
clk in func and mbist            8.333 ns, setup uncertainty 0.3 ns, hold
                                 0.05 ns, 5% OCV
west stream (s_axis)             3.9 ns input and output delay
east stream (m_axis)             4.9 ns input and output delay
test pins                        40% of the period that they run at
crossings, asynchronous inputs   bound to 8.333 ns
setup slack                      at least +0.2 ns at the slow corner in every
                                 mode, in sign-off and with the fill
hold slack                       at least +0.03 ns at the fast corner in every
                                 mode, in sign-off and with the fill
clock insertion delay            at most 3.0 ns at the slow corner
flops behind a clock gate        at least 95%
utilization                      53% +- 2 in the same outline
throughput                       16 cycles per 64-point pose, the bound loop
                                 within eight cycles of the model-store read
idle standard-cell power         at most 15% of full load, bench at 8.333 ns
ROI-load standard-cell power     at most 35% of full load, bench at 8.333 ns
SRAM accesses                    none unused
static drop                      within 2% at 1.25 times full load, 1.6% at
                                 the measured power
===============================  ===============================================

12.3 Closure at 120 MHz
-----------------------

Three path classes were short at 8.333 ns on the 103 MHz layout. The model
SRAM read takes about 7.7 ns at the slow corner with the late derate, so
each model bank's clock is taken from higher up its branch of the tree,
up to 0.7 ns ahead of its capture flops (``SRAM_CLOCK_ADVANCE``). Its
address, enable and gate inputs had over 1.4 ns to spare and give up that
lead. The result stream's data registers take ``m_axis_tready`` after its
4.9 ns budget and the enable's buffering to 64 flops, while their outputs
have about 2 ns to spare. Their gate's clock is therefore made later by a
buffer in front of the gate (``CLOCK_GATE_OFFSETS``, up to 0.15 ns), which
keeps every sink within the 3.0 ns insertion budget and the port registers
within 0.5 ns of the mean arrival. The input parser's clock gate, which
stands near the root, closed through timing repair of its enable logic.

Setup is repaired with 0.2 ns of margin after the tree and with 0.4 ns in
the ECO stage (section 8.5), since the fill takes up to about 0.1 ns of
the worst paths and sign-off's extraction leaves the fill out. The own
check of the timing with fill (``make check-own GRADE=120``) holds the
filled layout to the margins of section 12.2 in every mode.

13 Releases
===========

Each release below is a commit whose ``make signoff`` builds and signs
off the layout named. Release 2.1 was a change of the metal layers alone on
release 2.0's layout, made on five spare cells. Its patches, change file,
configurations and make targets stay in the tree (eco/, eco.mk,
flow/eco_changes, signoff/uhuru_sme_eco*.toml, design_eco*.json) and run at
its commit, and they are no longer part of the build.

=======  =======  ===============================  =========================================
Release  Commit   Layout                           Change at the ports
=======  =======  ===============================  =========================================
2.0      7a293ae  all layers, closed at 120 MHz    the 120 MHz grade
2.1      dbcee99  release 2.0's, metal layers      trailer bit 7 is BOUND_USED
                  changed on five spares
2.2      3f72acd  all layers, closed at 120 MHz    no START lost at a search's end or behind
                                                   a refused start, a search on ROI_SIZE 0
                                                   ends, BIST status order, TAP updates on
                                                   the falling ``tck`` edge
=======  =======  ===============================  =========================================
