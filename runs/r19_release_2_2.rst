.. ===========================================================================
..  r19_release_2_2.rst   repairs laid out anew, release 2.2
.. ===========================================================================

======================================================
r19 Release 2.2: Repairs and a Layout from Synthesis
======================================================

Release 2.2 holds release 2.1's trailer bit 7 in the RTL and repairs five
defects found at the ports: a START lost in the cycle in which a trailer
is queued, STARTs lost behind a refused start whose trailer waits for
room, an endless search on ROI_SIZE 0, the order of the BIST status bits
and the TAP's update edge. The clock check now times each corner with its
own parasitics. The block was laid out once, from synthesis, with the
tree builder's buffer distance at 450 um. All runs were made on
2026-12-22 on four threads.

1 Tests Before and After the Repairs
====================================

Each test fails on the RTL of 236913b and passes on 747d481 and later.

==========================  ===============  =========================================
Test                        Run              Failure before the repair
==========================  ===============  =========================================
second START swept across   bound            START 93 cycles later left no mark
a trailer, after ABORT,
with ready toggling
twelve refused starts       backpressure     output beat 9 is 18000000000000060,
behind a full FIFO                           expected 18000000000000020
search on ROI_SIZE 0        errors           no trailer within 300 cycles
BIST status order           bist and others  concurrent assertion ``status_before_end``
                                             fails in the bist run
BIST_CONTROL with tck       reset_tap        no BIST started with tck stopped
stopped after Update-DR                      after the falling edge in Update-DR
==========================  ===============  =========================================

Not tested: the instruction register's update edge with ``tck`` stopped,
which no port shows before the next rising edge. The bench's BIST status
captures are taken well after the BIST starts and cannot see the one-cycle
order, which the assertions hold instead. Coverage 98.80% of lines and
95.41% of branches; mutants 27 of 30 and 19 of 20, with the same four
survivors as before.

2 Layout
========

Synthesis gave 34,777 cells. The tree builder kept its 450 um distance
and built 3,100 buffers (3,795 on release 2.0), with a latency of 1.412 to
2.036 ns. The first layout left one output at its capacitance limit
(``rebuffer16401/Y``, 0.30 pF against 0.30 pF at the slow corner) through
the ECO stage, which called design repair only for slew and fanout misses.
With capacitance misses added (fc4c552) the stage ended::

   before  setup   0.338 ns  hold  -0.019 ns  slew misses 0  fanout misses 0  capacitance misses 1
   after   setup   0.338 ns  hold   0.087 ns  slew misses 0  fanout misses 0  capacitance misses 0

The setup margin of 0.4 ns of the stage is still missed at the model
SRAM read, and sign-off's 0.2 ns is met (section 4).

3 Clock Insertion
=================

The clock check gave every corner the nominal parasitics. With each
corner's own file, the latest slow sink reads as below. The check was seen
to fail on a missing corner file and on reports of corners that share one
file.

==================================  ===============  ===============
Layout                              nominal wires    slow wires
==================================  ===============  ===============
release 2.0, without fill           2.831 ns         2.938 ns
release 2.2, without fill           --               2.333 ns
release 2.2, filled (release run)   1.471 (typ)      2.431 ns
==================================  ===============  ===============

4 Sign-off and Release Run
==========================

The recording runs of both grades (3f72acd) ended in SIGNOFF PASS with 29
checks each. Commit 3f72acd was then cloned into an empty build folder
and ``make signoff`` ran with an empty HOME from 11:42 to 12:29. Its GDS
was equal byte for byte to the working build's. Closing lines::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS uhuru_sme: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS uhuru_sme_120: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks at 103 MHz (9.708 ns, build/checks/final_103): 9 passed, 0 failed
   own checks at 120 MHz (8.333 ns, build/checks/final_120): 9 passed, 0 failed

==========================  ============  ============
Figure                      103 MHz       120 MHz
==========================  ============  ============
setup, sign-off (slow)      +1.704 ns     +0.329 ns
hold, sign-off (fast)       +0.087 ns     +0.087 ns
setup with fill (slow)      +1.647 ns     +0.272 ns
hold with fill (fast)       +0.088 ns     +0.088 ns
power, sign-off             81.36 mW      94.76 mW
static IR drop              0.45%         0.53%
utilization                 53.89%        53.89%
==========================  ============  ============

The 16 clk-to-tck crossing paths had setup slacks of 7.719 to 7.793 ns
against their 8.333 ns bound at the slow corner (run of 120 MHz before
the recording run), so they differ by less than 0.1 ns.

Not run: the density deck on this GDS (make signoff-decks), the fill
timing comparison against release 2.0 (make fill-timing), and the
integration notes' figures, which are still those of release 2.0 (r17)
where they name it.
