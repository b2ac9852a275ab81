.. ===========================================================================
..  integration.rst   chip-top integration of the uhuru_sme hard macro
.. ===========================================================================

===============================
Uhuru-SME Integration Notes
===============================

1 Block
=======

``uhuru_sme`` is the shape-match engine of the vision SoC, delivered as one
flat hard macro in IHP SG13G2. It sits between the gradient-pyramid front
end, which abuts its west edge, and the host bridge, which lies across a
routing channel to the east. The front end sends ROI rows, model loads and
register writes on a 64-bit AXI4-Stream input, and the engine returns match
results and a status trailer on a 64-bit AXI4-Stream output. The ports,
packets, registers and results are specified in Uhuru-SME Interface, and the
architecture, floorplan and clocking in Uhuru-SME Specification.

The die is 3,032.64 x 2,165.94 um, around a core of 2,885.76 x 2,060.10 um
(1.4:1, long from west to east), fixed at RTL freeze from the measured cell
area. The block runs from one 1.2 V supply (VDD,
VSS). Inside, it uses Metal1 to Metal5 for signals and Metal5 and TopMetal1
for its grid, and these layers are blocked to the chip over the whole
outline. TopMetal2 is drawn only at the supply taps, and the rest of
TopMetal2 over the block belongs to the chip.

Measured figures name the run that made them (run records of the
repository). The rest are planned budgets.

2 Ports and Budgets
===================

The ports are grouped by edge as follows. The delay budget is the part of
the cycle that the logic outside the block may use, counted from the mean
clock arrival at the port registers on both sides. The driver and load are
those assumed at the block's timing sign-off.

==================  =====  ====  ======================  =====================
Ports               Edge   Pins  Budget outside          Driver and load
==================  =====  ====  ======================  =====================
s_axis_*            west   67    3.9 ns in and out       sg13g2_buf_1, 10 fF
m_axis_*            east   67    4.9 ns in and out       sg13g2_buf_1, 40 fF
clk                 south  1     clock, centre of edge   sg13g2_buf_8, 10 fF
rst_n, TAP, test    south  24    40% of their period     sg13g2_buf_1, 20 fF
==================  =====  ====  ======================  =====================

The stream pins lie at the height of the middle channel between the macros
(channel 2), which the LEF abstract gives exactly. The
bridge must route its 67 wires to the east pins across the channel within
its 4.9 ns. Inside the block this
leaves 9.708 - 3.9 = 5.8 ns on the west ports and 4.8 ns on the east ports,
less the clock uncertainty. The south pins lie within the span of the logic
between the macro columns, about 1,300 um wide around the centre of the
edge.

In functional use ``test_mode`` and ``scan_en`` must be held at 0.

3 Clocks
========

``clk`` runs at 103 MHz (9.708 ns) in functional use and in memory BIST. In
scan shift the tester supplies it at 25 MHz at the block's pin. ``tck`` runs
at 10 MHz and is asynchronous to ``clk``. No clock is divided or generated
inside the block, and no clock leaves it.

Insertion delay from the ``clk`` pin to every sink is at most 3.0 ns at the
slow corner. The routed block measured 2.645 ns at the slow corner, 1.665 ns
at typical and 1.106 ns at fast at its worst sink (run r06). The chip must balance the clock at
the front end's and the bridge's port registers to the block's insertion
delay, because the port budgets of section 2 count from the mean arrival on
both sides. The Liberty timing model of each corner gives the measured
insertion delay.

4 Resets
========

4.1 Core Reset
--------------

``rst_n`` resets the engine alone. The front end, the bridge and the TAP
keep running through it. While ``rst_n`` or its synchronized release is
active, ``s_axis_tready`` and ``m_axis_tvalid`` are low, so no transfer takes
place on either stream. The stores keep their contents, except a word that
was being written, but both valid bits are cleared, so the ROI and the model
must be loaded and committed again before the next search.

After the release the engine discards input beats up to and including the
first beat with ``s_axis_tlast``, because the front end may have been in the
middle of a packet. The front end must therefore send a one-beat null packet
(type 0x00 with ``s_axis_tlast``) after every engine reset, and the chip's
reset control must tell it when the engine's reset has been released.
Without the null packet, the front end's next packet is lost.

The first beat on the result stream after the release is a lone trailer
with RESET set. A result packet that the reset cut short has no trailer of
its own, so the bridge must drop any result beats that it holds from before
a RESET trailer.

``rst_n`` asserts asynchronously, so ``s_axis_tready`` and ``m_axis_tvalid``
can fall at any point of a ``clk`` cycle. The front end and the bridge sample
them on ``clk`` and are not reset with the engine. To keep their handshake
logic free of metastability, ``rst_n`` should be asserted from a flop on
``clk``. A transfer in the cycle in which the reset asserts is lost either
way, which the null packet and the RESET trailer make good.

4.2 TAP Reset
-------------

``trst_n`` resets the TAP alone and asynchronously. ``tms`` must be high while
``trst_n`` rises, so that the TAP stays in Test-Logic-Reset at the release. It
follows ``tms`` from the first rising ``tck`` after the release. ``trst_n``
clears the BIST request, so a running BIST ends. The search and both streams
are not affected.

The block has no output enable for ``tdo``. Its value is defined only in the
Shift-IR and Shift-DR states, so any high-impedance state that the chip's
test port needs must be made outside the block.

5 Power
=======

5.1 Supply Taps
---------------

Supply enters at five TopMetal2 taps for each rail, on the north and south
edges, in the order below. No other TopMetal2 is drawn in the block, and the
chip's TopMetal2 grid must connect to every tap.

=====  ===================================
Edge   Taps, west to east
=====  ===================================
north  VDD, VSS, VDD, VSS, VDD
south  VSS, VDD, VSS, VDD, VSS
=====  ===================================

5.2 IR-Drop Share
-----------------

The block's limit is a static drop of 2% of 1.2 V (24 mV) at 1.25 times
full-load power, measured inside the block from its taps. At the measured
full-load power this is 1.6% (19 mV). The drop in the chip's grid up to the
taps adds to the block's, so the chip must keep its own drop to the taps
within what remains of its total limit after the block's 2%.

5.3 Power Figures
-----------------

The power budgets and the figures measured on the routed block (run r06,
typical corner, extracted parasitics, testbench activity) are given below.
Full load is a top-level search with the bound off and every engine busy.
The SRAM figures rest on typical power data alone and are estimates.

=============  ==========================================  ==========================
Condition      Budget                                      Measured
=============  ==========================================  ==========================
full load      about 146 mW, about 100 mW in the SRAMs     75.2 mW, 45.8 mW in SRAMs
ROI load       standard cells at most 35% of full load     2.31 mW, cells 5.1%
idle           standard cells at most 15% of full load     0.34 mW, cells 1.1%
=============  ==========================================  ==========================

At the measured full load each rail carries 62.7 mA, and each tap between
10.6 and 14.8 mA. The file taps.csv of the hand-off gives every tap's
current at full load and at 1.25 times full load.

6 Hand-off Views
================

The views of the routed block are built by ``make handoff`` in
build/handoff/ and checked before a manifest is written. They are taken
from the final layout, netlist and parasitics of the flow and from the power
and tap figures of the project's own checks. The files are listed below.

=====================  =====================================================
File                   Content
=====================  =====================================================
uhuru_sme.gds          final layout
uhuru_sme.lef          abstract, 3,032.64 x 2,165.94 um, signal pins on
                       Metal2 and Metal3 with antenna data, VDD and VSS as
                       five 24 x 40 um pins each on TopMetal2, Metal1 to
                       TopMetal1 blocked over the block
uhuru_sme_slow.lib,    timing model of the block as one cell at 1.08 V
_typ.lib, _fast.lib    125 C, 1.20 V 25 C and 1.32 V -40 C
uhuru_sme_slow.spef,   parasitics of each corner
_typ.spef, _fast.spef
uhuru_sme.v            netlist
sdc/                   constraints of the func, mbist and shift modes
power.csv              power at idle, ROI load and full load
taps.csv               current at each supply tap
MANIFEST               SHA-256 of every file and the commit
=====================  =====================================================

Each timing model is written in a session with only its own corner's
libraries loaded, from that corner's parasitics with propagated clocks. The
constraints are a copy of the functional constraints without driving cells,
because a driving cell on ``clk`` would be counted into every arc. No case
analysis is applied, so the models also cover scan and BIST paths. The
models include the block's 5% on-chip-variation derate and must not be
derated again at the top. Exceptions with -through or -to are left out,
which can only make the models tighter. Their input hold times count from
the ``clk`` port and include the block's clock insertion delay. The slow and
fast parasitics scale the nominal extraction's capacitance by 1.12 and 0.88.
