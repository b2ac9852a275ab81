.. ===========================================================================
..  r20_release_2_2_figures.rst   release 2.2 rebuilt for its integration figures
.. ===========================================================================

==================================================
r20 Release 2.2 Rebuilt for the Integration Notes
==================================================

The integration notes still gave release 2.0's figures (r17) and release
2.1's port agreement (r18), and the build folder of release 2.2's release
run (r19) was no longer at hand. Commit 3f72acd was therefore cloned into
an empty build folder and ``make signoff`` ran with an empty HOME from
18:14 to 20:09 on 2026-12-22, on four threads. The notes' figures were
then read from this run's reports. No source, setting or limit changed.

1 Result
========

The GDS equals r19's byte for byte (MD5 2acec541...), and every record
item of both grades passed, so the run repeats release 2.2. Closing lines::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS uhuru_sme: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS uhuru_sme_120: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks at 103 MHz (9.708 ns, build/checks/final_103): 9 passed, 0 failed
   own checks at 120 MHz (8.333 ns, build/checks/final_120): 9 passed, 0 failed
   grades: 2 passed, 0 failed
   handoff: PASS
   commit 3f72acda0e4284f0983c984e81ea27e4c5aaff7b

2 Figures Read for the Notes
============================

Sign-off's clock check and timing tables, the own checks and the hand-off
gave the following lines and figures::

   port_skew/func/slow_1p08V_125C/clk 0.14483 ns (at most 0.5), ... mean 1.987; 0 of 226 port registers over
   port_skew/func/fast_1p32V_m40C/clk 0.06868 ns (at most 0.5), ... mean 0.8385; 0 of 226 port registers over
   PASS insertion slow     ... largest 2.431 ns at u_search_core.u_model_store.g_bank[2].captured[32]$_DFF_P_/CLK
   PASS filled func setup slow: +0.272 ns, at least +0.200 ns, at u_clock_reset.u_ingest_gate.u_cell/GATE
   largest distance 298.3 um (clkbuf_0_tck), bound 320.0 um
   120   slow      8.333    157      623   +0.00 ps  m_axis_tdata[0] fall max           1.54904   1.54904
   120   slow      8.333      623    -15.5 ps  s_axis_tdata[14] fall setup             -0.313    -0.328

The table sets the notes' main figures against those of release 2.0.

==================================  ==============  ==============
Figure                              2.0 (r17)       2.2 (r20)
==================================  ==============  ==============
mean clk arrival, slow              2.556 ns        1.987 ns
port skew, slow                     0.132 ns        0.145 ns
latest clk sink, slow, with fill    2.895 ns        2.431 ns
worst port hold, fast               +0.105 ns       +0.149 ns
full load, 120 MHz (estimate)       88.590 mW       87.943 mW
drop left for the chip, bound       3.64 mV         3.98 mV
antenna diodes                      28              31
spare groups                        41              42
model against flat block, largest   11.7 ps         15.5 ps
==================================  ==============  ==============

The mean clock arrival fell by 0.57 ns with the shorter tree of the
450 um buffer distance, so the chip must balance its port registers to
the new mean.

3 Not Run
=========

The density deck and the kit's extra rules (make signoff-decks) and the
fill timing against a layout without fill (make fill-timing) were not run
on release 2.2, so the notes give the fill script's densities and no
shift of the mean arrival by the fill.
