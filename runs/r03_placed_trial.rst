.. ===========================================================================
..  r03_placed_trial.rst   placed trial at 9.708 ns
.. ===========================================================================

=========================
r03 Placed Trial Netlist
=========================

The RTL of commit f930f0a was synthesized, floorplanned, scan-stitched and
globally placed (make place, commit 2890d42). Timing was read at the slow
corner with the SRAMs' slow views, 5% OCV and 0.3 ns setup uncertainty, with
ideal clocks.

The first placement used the plan's core of 2,830 x 2,020 um, which held the
measured cells at 55.2% utilization. The core was re-derived from the
placed cell area: (2,398,324 + 753,400) um2 / 0.53 = 5.946 mm2, or
2,885.76 x 2,060.10 um at 1.4:1. The same placement also left the flops
that capture each SRAM's read data far from the macro pins, so the flow now
holds those 864 flops in a 30 um strip along each macro's pin edge. An
earlier build showed a path from model bank 3's capture flops to the point
decode addresses with 2.3 ns of its 8.6 ns in one wire, which the strip
and the current RTL removed from the worst list.

The worst paths of the final placement are::

   u_candidate_tracker.round_score[3][0] -> best_x[7]            0.154
   u_candidate_tracker.round_score[3][0] -> best_x[6]            0.167
   m_axis_tready (input) -> u_result_stream.m_axis_tdata[12]     0.618

The tracker path is logic depth (57 gates, 1.3 ns of its 9.2 ns in wires).
The port path is the 4.9 ns east budget followed by the ready's fan-out
across the output register.

===================  =============  =============
Figure               Plan's core    Re-derived
===================  =============  =============
utilization          55.2%          53.0%
worst slack          --             +0.154 ns
TNS                  --             0.000 ns
cells after repair   --             43,985
buffers              --             5,560
cell area            --             753,433 um2
scan chains          --             8 of 819-820
===================  =============  =============

The floorplan check passes (7 of 7), the placed netlist is proved equal to
the RTL with scan_en held at 0, and the early sign-off run is clean in all
three modes. Not checked at this stage: global routing and congestion,
the clock tree and hold.
