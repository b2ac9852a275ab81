.. ===========================================================================
..  design_review.rst   review findings on the uhuru_sme architecture
.. ===========================================================================

===========================
Uhuru-SME Design Review
===========================

1 Scope
=======

The architecture of Uhuru-SME was reviewed before design work, from the
requirements and the architecture alone. The review worked concrete cases
through the design, recomputed its budgets from the PDK's LEF, Liberty and
datasheets, and kept only faults shown by a failing case. Findings R1 to R5
concern ordinary operation, L1 to L4 limits, errors and mode changes, and
B1 to B5 budgets. A second review of the revised architecture found the
cases S1 to S5. Every fix below is part of Uhuru-SME Specification.

The testbench runs and directed cases are those of Uhuru-SME
Specification, section 10.2. A run marked as passing names the recorded run
in which it passed.

2 Findings
==========

The findings, their fixes and the tests that cover them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With one job issuing an entry every cycle, a bound stop known in AC,
       six cycles after the entry's model read, found the next six entries
       already issued. Their
       model reads and up to 32 pyramid bank enables were discarded, so most
       SRAM accesses of a stopped job went unused.
     - high
     - Eight job slots issue in turn, so a job's next entry issues eight
       cycles after its last, when the stop is already known. No read is
       speculative. The cost is eight accumulator contexts, about 1,300
       flops.
     - bound, with an assertion that no SRAM enable is driven for a stopped
       job or an unused word, and workload (passes, run r02)
   * - R2
     - With 72 poses over a full ROI (13,824 top-level jobs), a tray of 11
       parts passes about 264 times, more than the 256-entry candidate store
       holds, so parts found late were dropped whatever their score.
     - medium
     - Poses are innermost at the top level, and each block of eight
       positions writes at most one candidate, its best. At most 192
       candidates are written, so the store never fills.
     - refine, directed case ``many_candidates``, every part checked against
       the reference model (passes, run r02)
   * - R3
     - Refining pose 0 reached pose -1, read as pose 1,023 in another
       level's entries. Rotation 35 of 36 refined rotation 0 of the next
       scale. A survivor at x = 0 asked for positions -3 to 4, stored as 253.
       A 512-entry pose at full match (131,072) overflowed an 18-bit score.
     - high
     - Separate rotation and scale fields. Rotations wrap modulo ROTATIONS,
       and scales, rows and positions clip to the level. Scores are 21 bits
       signed.
     - refine, with parts at pose 0, at the last rotation and at the ROI
       corners, and directed case ``largest_pose`` (passes, run r02)
   * - R4
     - The outline of a 40 x 9 rectangle at 0 degrees puts 52 of 64 points
       in one row class, so it needs 52 entries and 52 cycles. With 2 or 3
       engines a balanced pose needs 32 cycles.
     - medium
     - The entry count E is the largest row-class count. The 16-cycle target
       holds for a balanced 64-point pose, the unbalanced case is stated in
       the specification, and ENGINES stays 4.
     - workload, ``bench_pose_cycles`` at most 16 on balanced poses (passes, run r02)
   * - R5
     - A point read from the west model pair must address a bank at the
       upper channel of the east column, at least 2.9 mm away and 3.5 mm from
       the capture flops, where one decode stage had been planned for 1 mm.
     - medium
     - Point decode is split into PD in the spine and PA at the pyramid
       channels. The bound loop still closes in eight cycles.
     - placed timing at the slow corner, +0.154 ns (run r03), and sign-off
       timing, +1.211 ns at the slow corner (passes, release run r11)
   * - L1
     - ``rst_n`` asserts during beat 10 of a 24-beat ROI row. The front end,
       not reset, then sends beat 11, which the idle ingest takes as a header
       of any type. On the output, a packet cut by the reset was joined to
       the next one.
     - high
     - After ``rst_n`` the ingest discards beats up to the first ``tlast``,
       and the front end sends a null packet after an engine reset. The
       result stream first sends a lone trailer with RESET.
     - reset_core, with a reset in mid-packet on each stream, a transfer in
       the first cycle after the release, and directed case ``after_reset``
       (passes, run r02)
   * - L2
     - A search start during BIST drove A_MEN on macros with A_BIST_EN at 1.
       A BIST started during a model load let one more beat write in the
       guard cycle. A request and a start in one cycle both went ahead. After
       ``rst_n``, a request still set in the TAP reran BIST and wiped the
       reloaded model.
     - high
     - The mbist unit owns the memories. BIST starts only at a packet
       boundary with the search idle and no write pending, starts and loads
       wait during BIST, the search wins a tie, enables are held low in the
       guard cycles, and BIST needs a fresh rising request.
     - bist, with a start during BIST, BIST during a load, the tie, ``rst_n``
       after a finished BIST, and an assertion on the guard cycles (passes, run r02)
   * - L3
     - A level-0 ROI row 17 with 25 beats wrote its word 24 over word 0 of
       row 21 before ``tlast`` showed it malformed. A rejected model entry
       left the earlier entries live. After BIST, a uniform background put
       all four points of an entry in one bank.
     - medium
     - Every beat is checked against the row width or entry count before it
       is written. ROI_VALID and MODEL_VALID are set only by a commit after
       a clean load, are cleared by ``rst_n``, errors and BIST, and a start
       is refused while either is clear.
     - errors, with long, short and unknown packets, a rejected entry and a
       start after BIST, each checking the store and the trailer (passes, run r02)
   * - L4
     - The Liberty views time A_DOUT from A_CLK only, so with A_BIST_CLK on a
       separate gate branch the mbist mode timed BIST reads from the wrong
       pin. The compare after a 1024x64 read had between -0.1 and +0.1 ns in
       the same cycle.
     - medium
     - A_CLK and A_BIST_CLK share one gated net, the compare takes the cycle
       after the functional capture flops, and a one-period set_max_delay
       bounds the nets to A_BIST_EN.
     - sign-off timing in the mbist mode and BIST on the final netlist
       (passes, release run r11)
   * - B1
     - About 13 unit gates on the root need one more buffer level (0.16 ns)
       at the fanout limit of 8, and a 64-flop group spread over 763 um needs
       two leaf levels (0.44 ns). The farthest flops are 3.1 mm from the
       clock pin, and the insertion delay comes to 2.7 to 2.9 ns with late
       derate, not 2.5 ns.
     - medium
     - The budget counts these stages, trunks use wide double-spaced wires,
       group gates sit mid-channel, and the tree is built and measured at the
       first placement.
     - the project's clock-tree script, insertion delay at every corner,
       at most 2.546 ns (passes, release run r11)
   * - B2
     - The taps alternate, so each TopMetal1 strap is fed from one end only.
       The platform's 2.2 um straps at a 75.6 um pitch drop about 48 mV at
       1.25 times full load, against a limit of 24 mV.
     - medium
     - Strap widths are set from the drop budget, about 6% TopMetal1 cover
       for each net, with Metal5 buses along the north and south edges.
     - sign-off IR check on the full-load activity and the project's
       current-per-tap script, TopMetal1 at 10% cover (passes, release run r11)
   * - B3
     - The 1024x64 was budgeted at 9.4 mW, but its datasheet gives
       118.1 uW/MHz typical, or 12.2 mW at 103 MHz.
     - low
     - Budget corrected, full load about 146 mW (estimate).
     - the project's power script on the workload activity (runs, r11;
       the SRAM figures from typical Liberty are estimates)
   * - B4
     - At mid-height (y = 1,010 um) the stream pins fall on the side of a
       pyramid macro, so the stream would cross 784 um of macro on Metal5
       alone.
     - low
     - The stream pins sit at the height of channel 2.
     - floorplan check in CI, pin sides and heights (passes, run r03)
   * - B5
     - ROI and model packets are held during a search, so an ABORT written
       after one waits until the search has ended.
     - low
     - No change. The outcome is stated in Uhuru-SME Interface, section 6,
       and the host orders its own stream.
     - none planned
   * - S1
     - A commit could validate a store whose load had been broken by BIST or
       ``rst_n``. A store also stayed valid while a second load was half
       done, so a START ran on a mix of old and new entries.
     - high
     - ROI_BEGIN and MODEL_BEGIN clear the valid bit and open the load.
       Reset, BIST start, a malformed packet of the store or a ROI_SIZE write
       close it, and a commit sets the valid bit only while it is open.
     - errors, directed case ``load_interrupt``, and bist (passes, run r02)
   * - S2
     - With the bound on, the last pose of a block stops after a few
       entries and leaves AC first. The block's candidate was written then,
       before its earlier, longer jobs had finished, and their scores were
       lost.
     - high
     - Eight group contexts, each with its best result and a count of
       running jobs, and every slot tagged with its context. A context
       completes when all its jobs have issued and none is running, and
       contexts retire in allocation order, so results leave in block order.
     - bound, directed case ``block_order`` (passes, run r02)
   * - S3
     - While the host bridge holds ``m_axis_tready`` low, level-0 groups go
       on finding results and the output FIFO fills, so later results are
       lost.
     - high
     - A level-0 group reserves a FIFO credit before it starts, released when
       it ends without a result or when its beat is accepted. One credit is
       always kept for the trailer.
     - backpressure (passes, run r02)
   * - S4
     - With ``trst_n`` released through a two-flop synchronizer, the TAP
       ignores ``tms`` on the first two rising ``tck`` edges, while IEEE
       1149.1 has it follow ``tms`` from the first. A sequence that leaves
       Test-Logic-Reset at once ends in the wrong state.
     - medium
     - The TAP's flops are reset directly and asynchronously by ``trst_n``,
       and ``tms`` must be high while ``trst_n`` rises.
     - reset_tap (passes, run r02)
   * - S5
     - The outcome of a START written during a running search was not
       defined.
     - medium
     - The START is dropped and sets START_DROPPED in the running search's
       trailer, with no trailer of its own.
     - bound, directed case ``start_drop`` (passes, run r02)

3 Review of the Release 2.1 Change
==================================

The plan of release 2.1, trailer bit 7 as BOUND_USED made on the spares
in metal alone (Uhuru-SME Specification, section 13), was reviewed once in
the same way, before the change was routed. The cases below were worked
through the patched RTL and through the spare cells' logic on the release
2.0 netlist. None showed a fault of the plan, and each has a test of the
patched testbench, which passes on the patched RTL and on the changed
netlist at both grades (run r18).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Case
     - Severity
     - Outcome
     - Covered by
   * - E1
     - Each kind of trailer: DONE, ABORTED in the start check and in the
       run, either with START_DROPPED, a refused start sent at once and one
       that waits for a result credit, and RESET.
     - high
     - Bit 7 is the snapshot's BOUND_ENABLE where DONE or ABORTED is set
       and 0 otherwise. A refused start sent at once is decided with the
       sequencer idle, where both status bits are 0, and the RESET trailer
       is a constant of the result stream.
     - bound, directed cases ``bound_done``, ``bound_abort``,
       ``bound_drop``, ``bound_refused`` and ``bound_reset``, and a rule on
       every trailer that bit 7 stands only beside DONE or ABORTED
   * - E2
     - A search ABORTED in its start check never reaches the level state,
       where the sequencer loads its own copy of the bound setting, so that
       copy still holds the previous search's value.
     - high
     - The change takes the setting from the snapshot taken at the START
       (settings[157]), not from the level copy.
     - bound, directed case ``bound_abort`` (aborts in the check walk with
       the previous search's setting different)
   * - E3
     - A trailer held at the port by a low ``m_axis_tready`` while the next
       search starts with another setting, or while refused starts queue
       behind it.
     - medium
     - Bit 7 is written into the result register with the trailer, so the
       next snapshot cannot reach a trailer already in the FIFO or at the
       port.
     - bound, a trailer with bit 7 set held while a search with the bound
       off runs and eight refused starts queue
   * - E4
     - ABORT and ``rst_n`` around the trailer: an ABORT from the START's
       own write to after the trailer, and ``rst_n`` while the trailer
       waits or leaves.
     - medium
     - An ABORT after the search's end is ignored and the trailer stays
       DONE. ``rst_n`` empties the FIFO and the next beat is the RESET
       trailer with bit 7 at 0. The snapshot has no reset, but no trailer
       with DONE or ABORTED follows a reset without a new START.
     - bound, ABORT swept over 102 cycles after the START and ``rst_n``
       swept across the trailer
   * - E5
     - A SEARCH_CONTROL write in the packet that directly follows the
       START's packet reaches the register in the cycle in which the
       search takes its snapshot.
     - medium
     - The snapshot takes the register's value before the write, so the
       write is the next search's. Uhuru-SME Interface, section 6, states
       it.
     - bound, directed case ``bound_at_start``, in both directions
   * - E6
     - A SEARCH_CONTROL write queued in the stream while a search runs,
       also behind a model packet held at its header.
     - medium
     - The running search's trailer keeps its start value, and the write
       shows in the next search's trailer.
     - bound, directed case ``bound_queued``
   * - E7
     - After ``rst_n`` the snapshot register is unknown in a four-state
       netlist run until the first START.
     - low
     - The select of the spare MUX2 is low while the sequencer is idle, so
       the result register takes the retire path and no unknown reaches
       ``m_axis_tdata``.
     - check-xprop and the power runs on the changed netlist (run r18)
