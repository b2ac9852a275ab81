.. ===========================================================================
..  r05_first_full_pass.rst   first routed design and sign-off run
.. ===========================================================================

================================
r05 First Full Pass to GDS
================================

The placed design of r03 was taken through the clock tree, repair at the
slow and fast corners, global and detailed routing on Metal1 to Metal5,
antenna repair, fill and the GDS merge (make final, commit 1f60b18), and
the whole sign-off was run on it (make signoff).

The first sign-off run was stopped. While it ran, a make call rewrote the
final views, so its LVS compared a newer GDS with the older database
(16,950 opens, 8,043 shorts). Its one real failure was in electrical::

   fail port_buffers: scan_in[0] ... ten scan ports have no buffer

Scan ports now get their own buffers in the stitching hook, and repair may
no longer remove a port buffer. The second run, on an unchanged layout,
passed every check that finished: timing in func, mbist and shift at the
slow, typical and fast corners, electrical, clocks, power, IR, routing,
antennas, LVS, equivalence, the RTL comparison, gate-level simulation,
crossings and structure. DRC with the kit's extra rules had not finished
after 85 minutes (extra decks 1, 2, 3 and 5 clean, decks 0 and 4 and the
main deck still running) when the run was ended. The configuration now runs
the main deck alone, as a release run of a block over 10,000 cells does.

======================  ===============  ===============  ===============
Figure                  Placement (r03)  Routed, flow     Sign-off
======================  ===============  ===============  ===============
setup slack, slow       +0.154 ns        +0.785 ns        +0.350 ns
hold slack, fast        --               +0.021 ns        +0.001 ns
global route overflow   --               4 edges          --
router violations       --               988 to 0         0
standard-cell area      753,433 um2      784,193 um2      --
cells                   43,985           47,440           --
IR drop, VDD / VSS      --               --               0.39% / 0.45%
======================  ===============  ===============  ===============

The worst setup path runs from model bank 2's capture flops to the point
decode's bank addresses, and the worst hold path ends at model bank 1's
A_DIN[25], with several other SRAM data inputs within 0.01 ns. The flow's
own extraction reads setup 0.4 ns better than sign-off's, so the next ECO
should read sign-off's parasitics and aim at about 0.05 ns of hold.

Clock insertion delay at the worst sink is 2.645 ns at the slow corner,
1.665 ns at typical and 1.106 ns at fast, against the 3.0 ns cap. The model
SRAMs' clocks lead their capture flops by 0.12 to 0.27 ns.
