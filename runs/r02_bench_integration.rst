.. ===========================================================================
..  r02_bench_integration.rst   first testbench runs on the integrated RTL
.. ===========================================================================

=====================================
r02 Testbench on the Integrated RTL
=====================================

The two halves of the RTL were first simulated together with the top-level
testbench in Verilator (signoff run --only bench). Eight of the ten runs
failed, each with no result beat at all or an input beat never accepted::

   fail run/test=workload: BENCH FAIL: input beat 00000000000000000 not accepted after 400000 cycles
   fail run/test=refine: BENCH FAIL: refine: 9 output beats missing after 300000 cycles

The causes, in the order found, were these.

1. The search units' clock gates were closed during the core reset. The
   simulator sees no reset edge at time zero, so the gated flops kept their
   power-up value, and the result FIFO's credit counter read 0, so level 0
   never opened a context. Every unit, slot and collar gate now also opens
   while the reset is active.
2. BIST reported every macro as failing, because every collar compared in
   every group's test. The compare is now qualified by the group's select.
3. An ABORT in the same COMMAND write as START was lost.
4. A refused START ran through the pose-table walk for about 50 cycles, so
   a START two beats later was taken as dropped and the trailer counted
   later malformed packets. Refusal is now decided in the START cycle.
5. After a core reset with REQUEST still high, BIST started again, because
   the empty synchronizer read as "request seen low". Arming now waits for
   the synchronizer to fill.

After these fixes (commit f930f0a) every run passes, in about 4 s of run
time, and the workload run measures 16.00 cycles a pose (4-pose search
12,337 cycles, 8-pose search 24,628 cycles, 192 blocks).

================  ==========  ==========
Runs              Before      After
================  ==========  ==========
passing           2 of 10     10 of 10
pose cycles       --          16.00
================  ==========  ==========
