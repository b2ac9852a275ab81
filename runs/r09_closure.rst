.. ===========================================================================
..  r09_closure.rst   timing correlation, hold margin and route overflow
.. ===========================================================================

==========================================
r09 Timing Correlation, Hold and Overflow
==========================================

The routed design of r06 met sign-off with hold at +0.001 ns at the fast
corner, while the flow's own final report read setup 0.785 ns and hold
0.021 ns (sign-off 0.350 ns and 0.001 ns), and global routing ended with
four edges over capacity. The layout was rebuilt four times in a second
checkout of the same files, each run judged at global route and at the
flow's per-corner timing, and the fourth was taken through the whole
sign-off. Its commits are 7f81751 and 6500d5b, and the layout is the same
through 26f2be7 and later commits that change no flow file.

1 Causes
========

Extraction. Sign-off extracts the kit's nominal rules with each cut at the
technology LEF's resistance (20 ohm for Via1 to Via4) and reads 1.12 and
0.88 times the capacitance at the slow and fast corners, one SPEF a corner.
The platform's RC script sets the cuts to 2 ohm and stays in the database,
and the stock final report reads one nominal SPEF for both corners. On the
r06 layout the flow's resistance was 0.17 times sign-off's for the median
net. Extracted the same way, the layout tool's figures came within 4 ps of
sign-off's hold and 61 ps below its setup.

SRAM views. The kit's SRAM Liberty states the A_DOUT capacitance limit as
"6.4e-14", in farads, in a library whose unit is the picofarad. The layout
tool read a limit of nearly zero and buffered all 864 A_DOUT pins (RSZ-9601
on every one), while sign-off reads 0.064 pF. With a run-time copy in
picofarads the read paths lost those buffers and setup at the slow corner
rose from +0.35 to about +1.2 ns.

Hold. The thin endpoints are SRAM data inputs, whose fast-corner hold
requirement is about 0.4 ns and rises as the data edge gets faster (0.383
to 0.401 ns on candidate bank 1 A_DIN[44] as its slew fell from 58 to
35 ps). Hold is repaired after global routing with a margin of 0.1 ns, but
the global-route estimates put 0.122 pF on that path's inverter where the
routed net has 0.075 pF, so the data arrived 0.21 ns earlier once routed
and the slack fell from 0.158 to 0.003 ns. Per-corner estimates alone did
not change this, because the estimate of these short nets is high at both
corners. Hold is therefore finished in the ECO stage, on the extracted
routed design, where the wires are known.

Overflow. Every edge over capacity lay in a gcell column under a TopMetal1
strap over the crossbar. The strap's via stack at each rail was the full
10 um wide and took nearly all Metal2 and Metal4 tracks under it, and the
cells there were 46% sg13g2_a22oi_1 against 11% in the rest of the spine.

2 Changes and Runs
==================

The changes were made one run at a time and judged at global route.

=====  ==========================================  ===================  ================
Run    Change                                      Global-route edges   Hold before ECO,
                                                   over capacity        flow view
=====  ==========================================  ===================  ================
r06    none                                        4                    --
1      SRAM view copies, per-corner estimates      1                    +0.004 ns
       and extraction, ECO to 0.25 / 0.05 ns
2      and eight-cut strap via stacks              2                    +0.002 ns
3      as 1, and a free site beside each a22oi     1                    -0.012 ns
4      1 with both                                 0                    +0.003 ns
=====  ==========================================  ===================  ================

Run 4 is the layout that was kept. Its ECO stage found 31 endpoints under
the hold margin (the 20 worst that it reports are all SRAM data inputs),
inserted 374 hold buffers and routed 855 nets again::

   before  setup   1.079 ns  hold   0.003 ns  slew misses 0  fanout misses 0  capacitance misses 0
   ECO: 855 nets routed again
   after   setup   1.080 ns  hold   0.100 ns  slew misses 0  fanout misses 0  capacitance misses 0

3 Correlation
=============

make correlation times the flow's final database at the endpoints of
sign-off's reported paths in the func mode: at each of the slow and fast
corners the 20 setup paths (five in each path group) and the 15 hold paths
(three groups). "stock" reads the parasitics as the stock final report
does, "corners" as the flow now does. Both read the same layout as
sign-off. The slow-setup and fast-hold rows were first made against this
run's sign-off, and all four rows below against the release run's sign-off
of the same layout (r11), with equal figures where they overlap. A
positive difference is slack that the flow reads better than sign-off.

======  ======  ===========================  ===========================
Check   Corner  stock, mean and range (ns)   corners, mean and range (ns)
======  ======  ===========================  ===========================
setup   slow    +0.047, -0.038 to +0.116     -0.023, -0.100 to -0.003
hold    fast    +0.010, -0.002 to +0.021     +0.001, -0.005 to +0.004
setup   fast    -0.025, -0.051 to +0.003     -0.007, -0.021 to +0.001
hold    slow    -0.007, -0.025 to +0.025     -0.001, -0.025 to +0.012
======  ======  ===========================  ===========================

Some rows of build/flow/correlation/table.txt::

   check  corner  group            sign-off     stock     diff   corners     diff  endpoint
   setup  slow    clk                 1.211     1.327   +0.116     1.112   -0.100  u_clock_reset.u_ingest_gate.u_cell/GATE
   setup  slow    clk                 1.273     1.269   -0.004     1.269   -0.004  u_search_core.u_model_store.g_bank[2].captured[35]$_DFF_P_/D
   hold   fast    clk                 0.108     0.128   +0.020     0.111   +0.003  u_search_core.u_pyramid_store.g_bank[3].u_sram.u_macro/A_DIN[49]
   hold   fast    clk                 0.108     0.129   +0.021     0.106   -0.002  u_search_core.u_model_store.g_bank[3].u_sram.u_macro/A_DIN[8]

At the corners that bind, the flow now reads setup a little worse than
sign-off everywhere and hold within 5 ps, where it read both better before.
At the slow corner hold moves by up to 25 ps either way with both methods,
with at least 0.28 ns in hand there. On the r06 layout the stock
worst slacks were 0.43 ns (setup) and 0.02 ns (hold) better than sign-off's.

4 Sign-off of Run 4
===================

The whole sign-off ran on run 4's layout in the second checkout at commit
26f2be7 (not a clean checkout, and without --release). Every check passed
except record, which compared setup with the +0.350 ns of r06's record::

   PASS  drc          3 of 3 items passed, 3142 s
   PASS  lvs          12 of 12 items passed, 2651 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       21 of 22 items passed, 0 s
           fail setup_slack_ns: 1.2112, recorded as 0.35032 (within 0.194)
   SIGNOFF FAIL uhuru_sme (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record is taken again by the closure run. The project's own checks
(make check-own) passed on the same views, 7 of 7.

==============================  ==============  ============  ============
Figure                          Target          r06           r09
==============================  ==============  ============  ============
setup slack, every mode, slow   at least +0.2   +0.350 ns     +1.211 ns
hold slack, every mode, fast    at least +0.03  +0.001 ns     +0.100 ns
global-route edges over         none            4             0
capacity
placed cells                    --              47,469        48,227
cell area                       --              784,193 um2   792,693 um2
utilization                     53% +- 2        53.53%        53.68%
clock insertion, slow           at most 3.0 ns  2.645 ns      2.546 ns
IR drop at 1.25 x full load     at most 2%      0.58 / 0.66%  0.61 / 0.66%
sign-off power                  --              81.5 mW       81.7 mW
excepted endpoints              --              2,052         2,052
==============================  ==============  ============  ============

Fewer A_DOUT buffers and 374 ECO hold buffers about cancel in area. The
worst hold path is now a score adder's scan input at +0.100 ns; the SRAM
data inputs follow at +0.108 ns.

5 Not Run
=========

The kit's extra DRC rules were started on this GDS in a run of their own
(r10). The comparison covers the func mode's reported paths only, because
sign-off reports five paths a group. The mbist and shift modes were not
compared endpoint by endpoint.
