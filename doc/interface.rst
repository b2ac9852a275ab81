.. ===========================================================================
..  interface.rst   ports, packets, registers and results of uhuru_sme
.. ===========================================================================

=======================
Uhuru-SME Interface
=======================

1 Ports
=======

The block has the ports below. Stream ports follow AXI4-Stream and are
timed from the rising edge of ``clk``. The budgets are counted from the mean
clock arrival at the port registers.

=================  ====  ====  =====  ==========================================
Port               Dir   Bits  Edge   Function
=================  ====  ====  =====  ==========================================
clk                in    1     south  core clock, 103 MHz (25 MHz in scan shift)
rst_n              in    1     south  core reset, active low, asynchronous
s_axis_tdata       in    64    west   packet data from the front end
s_axis_tvalid      in    1     west   beat valid
s_axis_tlast       in    1     west   last beat of a packet
s_axis_tready      out   1     west   beat accepted, driven from a register
m_axis_tdata       out   64    east   result and trailer beats
m_axis_tvalid      out   1     east   beat valid, driven from a register
m_axis_tlast       out   1     east   set on the trailer beat
m_axis_tready      in    1     east   host bridge accepts the beat
tck                in    1     south  TAP clock, 10 MHz, asynchronous to clk
trst_n             in    1     south  TAP reset, active low, asynchronous
tms                in    1     south  TAP mode select, sampled on rising tck
tdi                in    1     south  TAP data in, sampled on rising tck
tdo                out   1     south  TAP data out, changes on falling tck
test_mode          in    1     south  static, 1 in scan, bypasses reset synchronizers
scan_en            in    1     south  scan shift enable
scan_in            in    8     south  scan chain inputs
scan_out           out   8     south  scan chain outputs
=================  ====  ====  =====  ==========================================

The input and output delays are 3.9 ns on the ``s_axis`` ports and 4.9 ns on
the ``m_axis`` ports. In functional use ``test_mode`` and
``scan_en`` are held at 0.

2 Input Packets
===============

2.1 Framing
-----------

Every packet on the input stream starts with a header beat and ends with the
beat that carries ``s_axis_tlast``. The packet type is the header's top byte.

=====  ==============  ===========================================
Type   Packet          Length in beats
=====  ==============  ===========================================
0x00   null            any, discarded without error
0x01   register write  exactly 1 (the header carries ``tlast``)
0x02   model load      1 + 2 x COUNT
0x03   ROI row         1 + W(level)
other  unknown         malformed
=====  ==============  ===========================================

Bits that the tables of sections 2 and 3 do not list are ignored. Every
header field is checked before any beat of the packet is written, and every
data beat is checked against the expected length before it is written. A
packet that fails a check is malformed. It is discarded up to and including
its ``tlast`` beat, it is counted in the trailer's malformed count, and when
it is a model load or an ROI row sent while its store's load is open, it
clears the valid bit of that store and closes the load (section 2.5). Beats
already written by a short packet stay in the store, but the store can only
be made valid again by a new load.

2.2 Register Write
------------------

The register write header carries the register address and the value.

=======  =============================
Bits     Field
=======  =============================
63:56    0x01
55:48    0 (ignored)
47:40    register address
39:32    0 (ignored)
31:0     value
=======  =============================

A register write header without ``tlast`` is malformed and writes nothing.
A write to an address that section 3 does not list, or a value that section 3
marks as illegal, is counted as malformed and changes nothing.

2.3 Model Load
--------------

A model load writes COUNT consecutive entries from entry FIRST.

=======  =============================
Bits     Field
=======  =============================
63:56    0x02
42:32    FIRST, first entry (0 to 2047)
27:16    COUNT, entries (1 to 2048)
=======  =============================

COUNT of 0, or FIRST + COUNT above 2048, makes the packet malformed at its
header. Data beat 2k carries points 0 (bits 31:0) and 1 (bits 63:32) of entry
FIRST + k, and beat 2k + 1 carries points 2 and 3. An entry is written when
its second beat arrives. A point has the layout below.

=======  =================================================
Bits     Field
=======  =================================================
8:0      column offset, signed (-256 to 255)
16:9     row offset, signed (-128 to 127)
23:17    expected direction (0 to 127)
24       valid
31:25    0 (ignored)
=======  =================================================

The valid points of an entry must have distinct row offsets modulo 4. An
entry that breaks this rule is not written and makes the packet malformed
from that beat on. A point whose valid bit is clear scores 0 wherever it is
used.

2.4 ROI Row
-----------

An ROI row packet writes one row of one pyramid level.

=======  =============================
Bits     Field
=======  =============================
63:56    0x03
49:48    level (0 to 2)
38:32    row y
=======  =============================

Level 3, or y at or above H(level), makes the packet malformed at its header.
Data beat w (0 to W(level) - 1) holds pixels 8w to 8w + 7 of the row, pixel
8w + k in bits 8k + 7 to 8k. A pixel is a valid bit (bit 7) and a 7-bit
gradient direction (bits 6:0). A packet with more than W(level) data beats
writes none of the extra beats, and one with fewer is short. Both are
malformed.

The level sizes follow from ROI_SIZE. W(0) is ROI_WORDS and H(0) is ROI_ROWS,
and each finer level halves both, so W(l) = ROI_WORDS / 2^l words of 8 pixels
and H(l) = ROI_ROWS / 2^l rows.

2.5 Loads and Valid Bits
------------------------

Each store (ROI and model) has a load state that is open or closed, and a
valid bit. The search runs only on two valid stores.

=============================  =============================================
Event                          Effect on the store
=============================  =============================================
ROI_BEGIN or MODEL_BEGIN       valid bit cleared, load opened
ROI row or model load, clean   data written, load stays open
packet of the store, load      malformed, nothing written, valid bit
closed                         unchanged
malformed packet of the store  valid bit cleared, load closed
ROI_SIZE written (ROI store)   valid bit cleared, load closed
ROI_COMMIT or MODEL_COMMIT     valid bit set if the load is open, then the
                               load is closed; no change if it is closed
BIST start                     both valid bits cleared, both loads closed
rst_n                          both valid bits cleared, both loads closed
=============================  =============================================

A commit can therefore only validate a store that was loaded without a
break since its own begin write. A start during a second load is refused,
because the begin write cleared the valid bit.

2.6 Back-pressure
-----------------

``s_axis_tready`` is low while ``rst_n`` or its synchronized release is
active. An ROI row or model load packet that arrives while a search runs is
held after its header beat, because it would overwrite memory in use. The
header is taken, ``s_axis_tready`` is low from the next beat, and the packet
waits until the search has ended. Packets behind a held packet wait with it,
so an abort written after a held packet takes effect only when the search
has ended. ``s_axis_tready`` can also be low for up to two cycles just after
a START and at the end of a search. A refused start whose lone trailer finds
the result FIFO full is handled as a search until that trailer is queued. A
ROI row or model load packet behind it is held as above, and so is a START,
because every START needs a search or a lone trailer of its own. While BIST
runs no packet is accepted. Otherwise every beat is accepted.

3 Registers
===========

The registers below are written by register write packets. They are not
read back, because status leaves on the result stream. Every register
resets to 0. Values are taken by the search at its start, so a write
during a search changes only the next search. COMMAND is the exception.

=======  ===============  ======  ===============================================
Address  Register         Bits    Field
=======  ===============  ======  ===============================================
0x00     COMMAND          0       START, starts a search
                          1       ABORT, ends the running search
                          2       ROI_BEGIN
                          3       ROI_COMMIT
                          4       MODEL_BEGIN
                          5       MODEL_COMMIT
0x01     SEARCH_CONTROL   0       BOUND_ENABLE, early stop of hopeless jobs
0x02     ROI_SIZE         4:0     ROI_WORDS, W(0), 4 to 24, a multiple of 4
                          15:8    ROI_ROWS, H(0), 4 to 128, a multiple of 4
0x03     POSE_SHAPE       7:0     ROTATIONS, 1 to 128
                          11:8    SCALES, 1 to 8
0x04     LEVEL0_POSES     11:0    POSE_ENTRIES(0), 1 to 2048
                          26:16   MODEL_BASE(0)
0x05     LEVEL1_POSES     11:0    POSE_ENTRIES(1)
                          26:16   MODEL_BASE(1)
0x06     LEVEL2_POSES     11:0    POSE_ENTRIES(2)
                          26:16   MODEL_BASE(2)
0x08     THRESHOLD0       20:0    THRESHOLD(0), signed
0x09     THRESHOLD1       20:0    THRESHOLD(1), signed
0x0A     THRESHOLD2       20:0    THRESHOLD(2), signed
=======  ===============  ======  ===============================================

A ROI_SIZE value outside these ranges is illegal. Several COMMAND bits may be
set in one write, and they act in the order ROI_BEGIN, MODEL_BEGIN,
ROI_COMMIT, MODEL_COMMIT, START, ABORT. POSE_SHAPE and the level registers
take any value, and the search start checks them (section 5.1).

4 Result Stream
===============

4.1 Packets
-----------

Each search gives one result packet: zero or more result beats, then a
trailer beat with ``m_axis_tlast``. The result beats leave in the order of
their refinement groups, which is the order of the top-level blocks (row by
row, then by block from the west). ``m_axis_tdata`` and ``m_axis_tlast`` are
held while ``m_axis_tvalid`` is high and ``m_axis_tready`` is low, and no
result is lost however long the host bridge holds ``m_axis_tready`` low.

4.2 Result Beat
---------------

A result beat gives one match at level 0.

=======  ====================================
Bits     Field
=======  ====================================
63       0
45:25    score, signed
24:22    scale
21:15    rotation
14:8     row y
7:0      column x
=======  ====================================

Bits 62:46 are 0.

4.3 Trailer Beat
----------------

The trailer beat ends every packet and carries the search status.

=======  ===============  ===================================================
Bits     Field            Meaning
=======  ===============  ===================================================
63       1                trailer
39:32    CANDIDATES2      candidates written at level 2
31:24    CANDIDATES1      candidates written at level 1
23:16    RESULTS          result beats in this packet
15:8     MALFORMED        malformed packets since the previous trailer,
                          saturating at 255
7        BOUND_USED       BOUND_ENABLE as the search took it at its start
                          (release 2.1 on)
6        START_DROPPED    a START arrived during this search and was dropped
5        REFUSED_POSES    start refused, the pose table does not fit
4        REFUSED_MODEL    start refused, MODEL_VALID clear
3        REFUSED_ROI      start refused, ROI_VALID clear
2        RESET            first beat after rst_n, a lone trailer
1        ABORTED          the search was ended by ABORT
0        DONE             the search ran to its end
=======  ===============  ===================================================

Bits 62:40 are 0. A refused start gives a lone trailer with the bit of every
reason that holds. Each malformed packet is counted once, at the beat that
fails its check. A packet that fails as a trailer is queued may be counted in
that trailer or the next, and a packet ahead of a START in the stream is
counted no later than that START's trailer.

BOUND_USED tells a host that queues its commands in the stream which bound
setting a search ran with, because the bound changes a search's time and
power but never its results. Release 2.0 and earlier always give 0 in bit
7. From release 2.1 on, bit 7 depends on the kind of trailer as follows.

=========================================  ===========  ======================
Trailer                                    Release 2.0  Release 2.1
=========================================  ===========  ======================
DONE, the search ran to its end            0            BOUND_ENABLE at start
ABORTED, during the start check or the     0            BOUND_ENABLE at start
run
DONE or ABORTED with START_DROPPED         0            BOUND_ENABLE at start
refused start (REFUSED_ROI, REFUSED_MODEL  0            0
or REFUSED_POSES)
RESET, the first beat after ``rst_n``      0            0
=========================================  ===========  ======================

The value is the one that the search took at its start (section 5.1), so a
SEARCH_CONTROL write during the search, or in the register write packet that
directly follows the START's packet, does not change it and is shown in the
next search's trailer. A trailer held by a low ``m_axis_tready`` keeps its
bit 7 like every other bit.

5 Search
========

5.1 Start
---------

A START while no search runs begins a search, unless it is refused. It is
refused when ROI_VALID is clear, when MODEL_VALID is clear, or when the pose
table does not fit, that is when ROTATIONS is 0 or above 128, SCALES is 0 or
above 8, or for some level l POSE_ENTRIES(l) is 0 or MODEL_BASE(l) +
ROTATIONS x SCALES x POSE_ENTRIES(l) is above 2048. A START during a search
is dropped, and sets START_DROPPED in that search's trailer. A START written
while BIST runs waits with its packet until BIST has ended.

5.2 Poses and Scores
--------------------

Pose p = s x ROTATIONS + r, for scale s and rotation r, is POSE_ENTRIES(l)
consecutive entries at level l from entry MODEL_BASE(l) + p x
POSE_ENTRIES(l). The score of a pose at position (x, y) of level l is the
sum, over the valid points of its entries, of

  COS[(d - D(x + dx, y + dy)) mod 128]

where (dx, dy) is the point's offset, d its direction and D the pixel
direction. A pixel outside the level (column below 0 or at or above 8 W(l),
row below 0 or at or above H(l)) or with its valid bit clear contributes 0.
COS[k] = round(64 cos(2 pi k / 128)), rounded half away from zero, so that a
point scores -64 to 64. A score is a 21-bit signed sum.

A job is one pose at eight positions x0 to x0 + 7 of one row. A position
passes when its score is at or above THRESHOLD(l). The best of a set of
positions is the highest passing score. Equal scores keep the first job in
issue order, and within a job the lower x.

5.3 Bound
---------

With BOUND_ENABLE set, a job stops after an entry when, for each of its
positions, the score so far plus 256 times the entries still to come is
below THRESHOLD(l). A stopped job issues no more SRAM reads. Such a job has
no passing position, so the bound changes timing and power, never a result.

5.4 Top Level
-------------

The search starts at level 2. Its jobs run row by row (y from 0), within a
row block by block (x0 = 8b from 0), and within a block pose by pose (p from
0). The best position and pose of each block over all its jobs, if any
passes, is written as a level-2 candidate (x, y, rotation, scale, score).
With ROI_SIZE at its reset value of 0 the level has no row, and the search
ends with DONE and zero counts.

5.5 Refinement
--------------

Level 1 runs one refinement group for each level-2 candidate, in candidate
order, and level 0 one for each level-1 candidate. A group for candidate
(x, y, r, s) holds the jobs below, rows outermost, then scales, then
rotations.

==========  ==============================================================
Range       Values
==========  ==============================================================
rows        2y - 1, 2y, 2y + 1, those within 0 to H(l) - 1
scales      s - 1, s, s + 1, those within 0 to SCALES - 1
rotations   r - 1, r, r + 1, modulo ROTATIONS
positions   x0 = min(max(2x - 3, 0), 8 W(l) - 8) to x0 + 7
==========  ==============================================================

With fewer than three rotations a pose appears two or three times in a
group, and the tie rule keeps its first job. The best passing job of the group is written as
a level-1 candidate, or at level 0 as a result beat. A group with no passing
position writes nothing.

5.6 End and Abort
-----------------

The search ends when level 0 has no more groups. The trailer then follows
the last result beat with DONE set. An ABORT during a search stops the issue
of jobs, discards the jobs in flight and the candidates not yet sent, and ends
the packet with a trailer with ABORTED set. Result beats already queued
for the stream leave ahead of that trailer. Its count fields give what was
written before the abort, which depends on timing. An ABORT while no search
runs is ignored.

6 Concurrent Requests
=====================

The table below gives the outcome wherever two requests meet on one address
or resource.

================================  ============================================
Case                              Outcome
================================  ============================================
START during a search             dropped, START_DROPPED in its trailer
START while a refused start's     held in the input stream
trailer waits for room in the     (``s_axis_tready`` low) until that trailer
result FIFO                       is queued
START or ABORT as a search ends   either the START is dropped with
                                  START_DROPPED or it begins a new search,
                                  and either the ABORT gives ABORTED or it is
                                  ignored and the trailer shows DONE. The
                                  trailer shows which.
START while BIST runs             waits in the input stream until BIST ends
START near a BIST request         a START offered within five ``clk`` cycles
                                  after the falling ``tck`` edge of the
                                  Update-DR that sets REQUEST may run before
                                  or after the BIST. An earlier START runs
                                  first, and a later one waits for the BIST
                                  to end.
ROI or model packet during a      held after its header beat until the
search                            search ends
ABORT behind a held packet        waits with the packet, takes effect after
                                  the search has ended (so it is ignored)
register write during a search    taken, used by the next search, whose
                                  trailer shows a SEARCH_CONTROL write in
                                  BOUND_USED (release 2.1 on)
SEARCH_CONTROL write in the       taken in the cycle in which the search
packet that follows a START       takes its values, used by the next search
                                  and not by the one that starts
BIST request during a packet      BIST waits for the packet's ``tlast``, then
                                  the input stream is held
BIST request during a search      BIST waits for the search to end
any packet while BIST runs        held until BIST ends
two writes to one register        the later in stream order wins
m_axis_tready low                 results wait, the search is throttled so
                                  that none is lost
================================  ============================================

7 Resets
========

7.1 Core Reset
--------------

``rst_n`` asserts asynchronously and is released through a two-flop
synchronizer. It returns the input parser, the search, the candidate
tracker, the result stream and the BIST controller to idle, resets every
register to 0, clears ROI_VALID and MODEL_VALID and closes both loads. SRAM
contents are kept, except a word that was being written. While the reset or
its release is active, ``s_axis_tready`` and ``m_axis_tvalid`` are low. The TAP
is not affected.

After the release the input parser discards beats up to and including the
first beat with ``tlast``, without counting them as malformed, because the
front end is not reset with the engine and may be in the middle of a packet.
The front end should send a one-beat null packet after an engine reset. The
first beat of the result stream after the release is a lone trailer with
RESET set and a MALFORMED count of 0.

A running BIST is ended by ``rst_n``. The fail and done bits are cleared.
A new BIST needs the TAP's request to be seen low first.

7.2 TAP Reset
-------------

``trst_n`` resets the TAP's state machine and registers asynchronously, and
the TAP follows ``tms`` from the first rising ``tck`` after ``trst_n`` rises.
``tms`` must be high while ``trst_n`` rises, so that the state machine stays in
Test-Logic-Reset at the release. ``trst_n`` clears the BIST request, so a
running BIST is ended by the core's BIST controller with the SRAM exit
sequence. The search and the input and result streams are not affected.

8 Test Access Port
==================

The TAP controller follows IEEE 1149.1 (state machine, instruction register
and bypass register) with a 4-bit instruction register, whose capture
value is 0001. Test-Logic-Reset selects BYPASS and leaves BIST_CONTROL
unchanged. Only ``trst_n`` or a BIST_CONTROL write clears the request. The
instructions are listed below, and every other code selects BYPASS.

=====  ============  ====  ===================================================
Code   Instruction   Bits  Data register
=====  ============  ====  ===================================================
1111   BYPASS        1     bypass
1000   BIST_CONTROL  4     bit 0 REQUEST, bits 3:1 GROUPS (candidate, model,
                           pyramid from bit 3)
1001   BIST_STATUS   16    bits 13:0 FAIL, bit 14 DONE, bit 15 RUNNING
=====  ============  ====  ===================================================

Data registers shift from ``tdi`` into the most significant bit and out of bit
0 to ``tdo``. BIST_CONTROL and the instruction register are loaded on the
falling ``tck`` edge in Update-DR and Update-IR, so ``tck`` may stop low after
them. BIST_CONTROL captures its current value. BIST_STATUS captures the core's status at Capture-DR, and Update-DR
leaves it unchanged.

A BIST starts on a rising REQUEST once the search is idle, the input stream
is at a packet boundary with ``s_axis_tready`` low and no write is pending.
It runs March C- on the pyramid banks, then the model banks, then the
candidate banks, for each group whose bit is set in GROUPS. GROUPS is taken
at the BIST start, so a later write changes only the next BIST. FAIL bit i
belongs to pyramid bank i for i from 0 to 7, to model bank i - 8 for i from 8
to 11 and to candidate bank i - 12 for i of 12 and 13, numbered as in the
specification's memory maps. A FAIL bit is set when a read of its macro
differs from the expected word. RUNNING is high while BIST runs, and FAIL
and DONE are cleared at the BIST start. DONE is set when the last group has
finished, at least one ``clk`` cycle after the last FAIL update and one before
RUNNING falls. A REQUEST that falls before its BIST has started cancels it,
and one that falls while BIST runs ends it, with RUNNING low, DONE clear and
FAIL as found so far. A host therefore knows that its BIST has ended when a
capture shows RUNNING low after an earlier one has shown it high. DONE then
tells whether it finished, with the final FAIL bits, or was ended by REQUEST,
``trst_n`` or ``rst_n``. Until RUNNING has been seen high, DONE and FAIL may
still be those of an earlier BIST. A request with GROUPS of 0 is a BIST start
all the same and clears both valid bits, but it touches no memory and sets
DONE and ends within five cycles of its start, usually between two
captures. The
block has no boundary register, and ``tdo`` has no high-impedance state. The
whole test takes about 18,000 cycles of ``clk`` with all three groups.
