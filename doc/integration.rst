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
area. The block runs from one 1.2 V supply (VDD, VSS) and holds 14 SRAM
macros. Inside, it uses Metal1 to Metal5 for signals and Metal5 and
TopMetal1 for its grid, and these layers are blocked to the chip over the
whole outline. TopMetal2 is drawn only at the ten supply taps.

Measured figures come from run r16, the sign-off run, the project's own
checks and the hand-off of release 1.2, unless a section names another
run. The corners are slow (1.08 V,
125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). Figures without a
run are budgets of the specification.

2 Ports and Budgets
===================

2.1 Budgets
-----------

The ports are grouped by edge as follows. The delay budget is the part of
the cycle that the logic outside the block may use, counted from the mean
clock arrival at the port registers on both sides. The driver and load are
those assumed at the block's timing sign-off.

==================  =====  ====  ======================  =====================
Ports               Edge   Pins  Budget outside          Driver and load
==================  =====  ====  ======================  =====================
s_axis_*            west   67    3.9 ns in and out       sg13g2_buf_1, 10 fF
m_axis_*            east   67    4.9 ns in and out       sg13g2_buf_1, 40 fF
clk                 south  1     clock                   sg13g2_buf_8, 10 fF
rst_n, TAP, test    south  24    40% of their period     sg13g2_buf_1, 20 fF
==================  =====  ====  ======================  =====================

Inside the block this leaves 9.708 - 3.9 = 5.8 ns on the west ports and
4.8 ns on the east ports, less the clock uncertainty of 0.3 ns. The bridge
must route its 67 wires to the east pins across the channel within its
4.9 ns. In scan shift every port has 40% of the 40 ns period, or 16 ns.

The stream pins lie in channel 2, from 1,148.70 to 1,309.14 um above the
south edge on both sides, and the south pins lie from 888.00 to 1,516.32 um
east of the west edge, with ``clk`` at 1,516.32 um (run r09). The signal
pins are on Metal3 at the west and east edges and on Metal2 at the south
edge. The LEF abstract gives every pin exactly.

2.2 Port Registers
------------------

Every output is driven from a register through buffers alone, and every
input reaches its registers through one port buffer (section 6). The
registers behind each port group and the sign-off slack of their paths in
func are given below (run r16, setup at the slow corner and hold at the
fast corner). A dash marks a hold path that the reports do not list
(section 8). Sign-off takes the mean arrival over all 6,554 registers on
``clk`` and holds its 226 port registers to that mean.

=================  ======================================  =======  =======
Ports              Registers                               Setup    Hold
                                                           ns       ns
=================  ======================================  =======  =======
s_axis_tdata,      skid buffer and main register of the    +1.202   +0.189
tvalid, tlast      input parser, enable of its clock gate
s_axis_tready      ready register of the input parser      +3.560   +0.534
m_axis_tdata,      output registers of the result stream   +2.693   +0.270
tvalid, tlast
m_axis_tready      output registers and pop flag of the    +1.175   +0.271
                   result stream
scan_in            first flop of each chain                +4.059   +0.139
scan_out           last flop of each chain                 +4.319   +0.202
tms, tdi           TAP state and shift registers, rising   +57.464  --
                   ``tck``
tdo                TAP output register, falling ``tck``    +9.219   +50.130
=================  ======================================  =======  =======

The worst setup path of the whole block in func and mbist runs from
``m_axis_tready`` to the output register of ``m_axis_tdata[50]`` in the
result stream.

2.3 Hold at the Ports
---------------------

Hold at every port is checked with a minimum delay of 0 ns outside the
block, counted from the mean clock arrival at the port registers. The slack
below is therefore the time by which the chip's launching registers may be
clocked earlier, or its capturing registers later, than the block's mean
arrival, when the logic outside adds no delay. The hold uncertainty of
0.05 ns is already taken. The figures are those of func and mbist, which
agree (run r16).

======================  =======  =======  =======
Ports                   slow     typical  fast
======================  =======  =======  =======
s_axis inputs           +0.640   +0.348   +0.189
s_axis_tready           +1.553   +0.881   +0.534
m_axis outputs          +0.741   +0.437   +0.270
m_axis_tready           +0.754   +0.429   +0.271
scan_in                 +0.510   +0.281   +0.139
scan_out                +0.646   +0.357   +0.202
======================  =======  =======  =======

The fast corner binds. With no delay outside the block, the front end's
registers may be clocked at most 0.189 ns before and 0.534 ns after the
block's mean arrival, and the bridge's at most 0.271 ns before and
0.270 ns after it.

3 Clocks and Modes
==================

3.1 Clocks
----------

``clk`` runs at 103 MHz (9.708 ns) in functional use and in memory BIST. In
scan shift the tester supplies it at 25 MHz at the block's pin. ``tck`` runs
at 10 MHz in every mode and is asynchronous to ``clk``. No clock is divided
or generated inside the block, and no clock leaves it.

3.2 Modes and Test Pins
-----------------------

The block is timed in three modes, each with its own constraints. The chip
must hold the test pins at the values below. The BIST select register is
internal and is listed because the modes differ in it.

=====  ========  =========  =======  ================  =====================
Mode   clk       test_mode  scan_en  BIST select       Use
                                     register
=====  ========  =========  =======  ================  =====================
func   9.708 ns  0          0        0                 search
mbist  9.708 ns  0          0        set from the TAP  BIST of the 14 SRAMs
shift  40 ns     1          1        free              scan load and unload
=====  ========  =========  =======  ================  =====================

In shift the tester must hold ``rst_n`` high, and ``test_mode`` takes every
core reset from ``rst_n`` around the reset synchronizer. Scan capture
(``test_mode`` 1, ``scan_en`` 0) has no constraints of its own. Its data
paths are those of func, timed at 9.708 ns.

A BIST is started and read through the TAP (BIST_CONTROL and BIST_STATUS,
Uhuru-SME Interface, section 8). With all three groups it takes about
18,000 cycles of ``clk``, or about 175 us. While it runs, the input stream
is held, and a falling REQUEST, ``rst_n`` or ``trst_n`` ends it.

3.3 Clock Insertion Delay
-------------------------

The chip must balance the clock at the front end's and the bridge's port
registers to the block's mean clock arrival, because the budgets of
section 2 count from that mean on both sides. The mean is taken over all
registers on ``clk``, and the block's own port registers are held within
the port skew below of it. The mean
arrival, the largest distance of a port register from it (port skew) and
the latest sink of the tree are given below for each corner (run r16). The
latest sink is held to 3.0 ns at the slow corner.

============  ===========  =========  ===========  ===========
Corner        clk mean     Port skew  clk latest   tck mean
              arrival ns   ns         sink ns      arrival ns
============  ===========  =========  ===========  ===========
slow          2.156        0.109      2.437        0.874
typical       1.358        0.084      1.577        0.553
fast          0.915        0.065      1.079        0.366
============  ===========  =========  ===========  ===========

The mean arrival is the same in all three modes. ``tck`` is balanced with
nothing at the top, and its figures are given for timing the test port.
The mean arrival and port skew are sign-off's, whose extraction leaves the
metal fill out; the latest sink is the project's clock check's, which
counts it. That check puts the mean arrival at the flops on ``clk``
0.035 ns later at the slow corner and 0.014 ns later at the fast corner
with the fill than without it (run r16, ``make fill-timing``), so the chip
should balance to the table's mean plus that shift.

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

4.3 Reset Sequence
------------------

Neither domain has a reset of its own at power-up, so both resets must be
asserted before use. Neither reset touches the other domain, so they may be
released in either order. The sequence into functional use is as follows.

1. Hold ``test_mode`` and ``scan_en`` at 0 and ``tms`` high, and start
   ``clk``.
2. Assert ``rst_n`` and ``trst_n``.
3. Release ``trst_n`` with ``tms`` still high. The TAP stays in
   Test-Logic-Reset with BYPASS selected and the BIST request clear.
4. Release ``rst_n`` from a flop on ``clk``. ``clk`` must keep running,
   because the release passes the two-flop reset synchronizer.
   ``s_axis_tready`` rises once the release has reached the engine.
5. Send the one-beat null packet, then load and commit the ROI and the
   model. The first beat on the result stream is the lone RESET trailer.

A BIST after ``rst_n`` needs REQUEST to be seen low first, so a request left
set across the reset must be cleared and set again.

5 Power
=======

5.1 Supply Taps and Keep-outs
-----------------------------

Supply enters at five TopMetal2 taps for each rail, each a 24 x 40 um pin
at the north or south edge. Nothing else is drawn on TopMetal2, and the
abstract blocks Metal1 to TopMetal1 over the whole outline. The rest of
TopMetal2 over the block belongs to the chip, whose TopMetal2 grid must
connect to every tap. The taps and the current through each at full load
are given below (run r16, typical corner, extracted parasitics, testbench
activity). The bound puts the SRAMs at the datasheet figures of Uhuru-SME
Specification, section 9.2, and scales each measured current by the ratio
of datasheet to measured SRAM power (2.170). It is an upper bound, because
the grid is linear and every load current is positive. Every current here
holds SRAM power and is an estimate.

=====  =====  ============  =========  ============  ============
Rail   Edge   Centre x um   Full load  1.25 x full   1.25 x bound
                            mA         load mA       mA
=====  =====  ============  =========  ============  ============
VDD    north  298.44        14.71      18.38         39.90
VSS    north  948.44        12.39      15.49         33.62
VDD    north  1,498.44      11.56      14.45         31.35
VSS    north  2,148.44      11.98      14.97         32.49
VDD    north  2,698.44      14.87      18.58         40.33
VSS    south  348.44        14.49      18.11         39.31
VDD    south  898.44        10.82      13.52         29.35
VSS    south  1,548.44      10.82      13.53         29.36
VDD    south  2,098.44      11.30      14.13         30.66
VSS    south  2,748.44      13.57      16.96         36.81
=====  =====  ============  =========  ============  ============

Each rail carries 63.26 mA at full load and 79.07 mA at 1.25 times full
load, and at 1.25 times the bound VDD carries 171.58 mA and VSS 171.59 mA.

5.2 IR-Drop Share
-----------------

The specification limits the static drop to 2% of 1.2 V (24 mV) at 1.25
times full-load power. The project's IR check measures the drop inside the
block from its taps, with every tap held at the ideal supply. The drop on
each rail and what the worse rail leaves for the chip's grid up to the taps
are given below (run r16).

=========================  =========  =========  ===================
Condition                  VDD drop   VSS drop   Left for the chip
=========================  =========  =========  ===================
full load                  5.82 mV    6.37 mV
1.25 x full load           7.27 mV    7.97 mV    16.03 mV (1.34%)
1.25 x bound, estimate     15.78 mV   17.29 mV   6.71 mV (0.56%)
=========================  =========  =========  ===================

At 1.25 times full load the block takes 0.66% of the 2%. Until the SRAM
power is confirmed, the chip should plan its grid against the bound, which
leaves it 6.71 mV. Sign-off's own static analysis of the workload gives
0.384% on VDD and 0.464% on VSS at full load, against its limit of 1.6%
(run r16).

5.3 Power Figures
-----------------

The power budgets and the figures measured on the routed block are given
below (run r16, typical corner, extracted parasitics, testbench activity).
Full load is a top-level search with the bound off and every engine busy.
The SRAM figures rest on the kit's typical Liberty alone and are estimates,
as is the bound, which puts the SRAMs at the datasheet figures.

=============  ======================  ==================================
Condition      Budget                  Measured
=============  ======================  ==================================
full load      about 146 mW, about     75.907 mW, 45.917 mW in SRAMs
               100 mW in the SRAMs     (bound 129.632 mW, 99.642 mW in
                                       SRAMs)
ROI load       cells at most 35% of    2.321 mW, cells 5.0% of their
               their full-load power   full-load power
idle           cells at most 15% of    0.308 mW, cells 1.0% of their
               their full-load power   full-load power
=============  ======================  ==================================

The standard cells draw 29.990 mW at full load. No SRAM access in the
full-load and ROI-load windows went unused. Sign-off's own power analysis
of the full-load window gives 81.785 mW, 46.440 mW of it in the SRAMs
(run r16).

5.4 Fill and Density
--------------------

The block is filled inside its outline on Activ, Metal1 to Metal5 and
TopMetal1 by the flow's fill stage (Uhuru-SME Specification, section 8.7).
GatPoly needs no fill. TopMetal2 holds only the ten supply taps, and over
the rest of the block it is the chip's. The abstract still blocks Metal1
to TopMetal1 over the whole outline, so the chip puts neither routes nor
fill on those layers inside it. The global densities of the released GDS
are given below, against the kit's bounds (run r16).

==========  =======  =======  =======  ==========  =====================
Layer       Drawn %  Fill %   Total %  Bounds %    Margin, points
==========  =======  =======  =======  ==========  =====================
Activ       29.00    8.37     37.37    35 to 55    2.37 to the minimum
GatPoly     23.15    --       23.15    15 or more  8.15
Metal1      23.65    15.04    38.68    35 to 60    3.68 to the minimum
Metal2      16.52    27.78    44.30    35 to 60    9.30 to the minimum
Metal3      18.93    26.34    45.26    35 to 60    10.26 to the minimum
Metal4      20.98    26.18    47.16    35 to 60    12.84 to the maximum
Metal5      17.71    22.63    40.34    35 to 60    5.34 to the minimum
TopMetal1   20.45    22.18    42.63    25 to 70    17.63 to the minimum
TopMetal2   0.15     --       0.15     25 to 70    the chip's
==========  =======  =======  =======  ==========  =====================

The totals are those of the kit's density deck in sign-off (``make
signoff-decks``); the split into drawn shapes and fill is the fill
script's estimate, whose totals equal the deck's to 0.01 point. Every
800 x 800 um window rule passes. The deck's only marker is TM2.c, the
global minimum of TopMetal2: the chip's fill and grid over the block must
bring TopMetal2 to at least 25% there, and the block leaves all of
TopMetal2 but its taps free for them.

The metal fill keeps 10 um from the die edge, so the chip's routes reach
the pins and its own fill outside the outline meets no block fill there;
it keeps 2 um from the block's clock wires and 1 um from its other
metal. The metal and TopMetal1 fill is held in the layout database, and
the layout tool's extraction counts it: the hand-off SPEFs are extracted
with it, as a comment line in each says with the number of fill shapes,
and the fill adds 6.0% to the block's total net capacitance (708.5 pF
against 668.2 pF, nominal, run r16). Sign-off's extraction leaves the fill
out, so sign-off's figures in these notes (sections 2.2 and 2.3, the mean
arrival and port skew of section 3.3, and sign-off's own power and drop
in sections 5.2 and 5.3) are those of the layout without fill. The
project's own figures (the latest sink, power, drop and tap currents) and
the hand-off views include it. Activ fill is in the GDS alone.

The fill's effect on timing was measured on the released layout against
the same layout without fill, each extracted from its own database at the
slow and fast corners (run r16, ``make fill-timing``). At sign-off's 20
worst setup endpoints of func, setup slack at the slow corner fell by
0.065 ns on average (0.019 to 0.146 ns); hold slack at the fast corner at
its 15 worst endpoints rose by 0.004 ns on average. The latest clock sink
moved from 2.383 to 2.437 ns at the slow corner and from 1.058 to
1.079 ns at the fast one, and the skew at the ``clk`` sinks from 0.645 to
0.669 ns and from 0.284 to 0.293 ns. With the fill, the worst slack in
every mode (func, mbist and shift) is +0.958 ns of setup at the slow
corner and +0.082 ns of hold at the fast corner (``make fill-modes``),
against sign-off's +1.175 and +0.079 ns without it. Standard-cell power
at full load is 29.555 mW without the fill and 29.990 mW with it (run
r16).

6 Antennas at the Block Edge
============================

Every signal pin meets one port buffer or inverter and no other gate
(run r09), so a chip wire that ends on a block pin charges that one gate.
The final layout holds 36 antenna diodes (sg13g2_antennanp), each on an
``s_axis_tdata`` input beside its port buffer, and sign-off's antenna check
found no net or pin violation (run r16; the layout of run r09 held 34). The abstract gives the block's
side of every pin in the terms that the chip's router checks:

* ANTENNAGATEAREA on every input, with the oxide model and the cumulative
  ratios already reached inside the block,
* ANTENNADIFFAREA on every output and on the inputs that carry a diode,
* the partial metal, side and cut areas of the block's own wire to the pin,
  layer by layer.

The chip must run its antenna check on every net to a block pin with these
figures and repair a violation on its own side of the pin, with a diode or
a jump to a higher layer near the pin.

7 Hand-off Views
================

7.1 Files
---------

The views of the routed block are built by ``make handoff`` in
build/handoff/ and checked before a manifest is written. They are taken
from the final layout, netlist and parasitics of the flow and from the power
and tap figures of the project's own checks. The files are listed below.

=====================  =====================================================
File                   Content
=====================  =====================================================
uhuru_sme.gds          final layout, with fill on Activ, Metal1 to Metal5
                       and TopMetal1
uhuru_sme.lef          abstract, 3,032.64 x 2,165.94 um, signal pins on
                       Metal2 and Metal3 with antenna data, VDD and VSS as
                       five 24 x 40 um pins each on TopMetal2, Metal1 to
                       TopMetal1 blocked over the block
uhuru_sme_slow.lib,    timing model of the block as one cell at 1.08 V
_typ.lib, _fast.lib    125 C, 1.20 V 25 C and 1.32 V -40 C
uhuru_sme_slow.spef,   parasitics of each corner, extracted with the metal
_typ.spef, _fast.spef  fill
uhuru_sme.v            netlist, with the antenna diodes and the spare cells
spares.csv             every spare cell with its group, kind, cell, place
                       and orientation
sdc/                   constraints of the func, mbist and shift modes
power.csv              power at idle, ROI load, full load and the bound,
                       drop at 1.25 times full load and the bound
taps.csv               current at each supply tap at full load, 1.25 times
                       full load and 1.25 times the bound
MANIFEST               SHA-256 of every file and the commit
=====================  =====================================================

7.2 Timing Models
-----------------

Each timing model is written in a session with only its own corner's
libraries loaded, from that corner's parasitics with propagated clocks. The
constraints are a copy of the functional constraints without driving cells,
because a driving cell on ``clk`` would be counted into every arc. No case
analysis is applied. The models cover the three modes as follows.

=====  ==========  ========================================================
Mode   Covered     Note
=====  ==========  ========================================================
func   yes         checked against the flat block at every corner, both
                   under the models' constraints (test pins and BIST
                   select free)
mbist  yes         differs from func only in the BIST select, which the
                   models and that comparison leave free, so each port's
                   worst path over both modes was compared. The mbist
                   case analysis alone was not compared.
shift  paths only  the scan paths are in the arcs, but the 40 ns clock and
                   the 16 ns port budgets are not, so a top that times scan
                   shift must apply the shift constraints
=====  ==========  ========================================================

The models include the block's 5% on-chip-variation derate and must not be
derated again at the top. Exceptions with -through or -to are left out,
which can only make the models tighter. Their input hold times and
clock-to-output arcs count from the ``clk`` port and include the block's
clock insertion delay. The setup tables of ``rst_n`` and ``trst_n`` are set to
the block's own bound on them, measured at ideal slews and without clock
latency. The slow and fast parasitics scale the nominal extraction's
capacitance by 1.12 and 0.88.

7.3 Spare Cells and Metal-Only ECO
----------------------------------

The block holds 43 groups of spare cells, placed over the logic by the
rule of Uhuru-SME Specification, section 8.6, so that a logic fix found at
chip level can be made in the metal and via layers alone. The hand-off's
spares.csv lists every spare with its group, kind, cell, place and
orientation. Each group holds two scan flops with reset, two NAND2, two
NOR2, an AOI21, an OAI21, an XOR2, a MUX2, two inverters and two buffers,
and two groups near the core centre also hold a clock gate. No logic cell
is farther than 320 um from the centroid of a group. Every spare input is
tied low by a tie cell of its group and every output is open.

A change is made on the routed database of the release by
``make spare-eco ECO_CHANGES=FILE``. The change list holds one change a
line, as follows.

=============================  ==============================================
Line                           Effect
=============================  ==============================================
``create_net NAME``            adds a signal net, which must not exist yet
``disconnect INSTANCE/PIN``    takes a connected pin off its net
``connect INSTANCE/PIN NET``   puts an open pin on an existing signal net
=============================  ==============================================

The stage copies the released database into a flow variant of its own and
removes its fill. It then applies the changes, routes the touched nets
again on the global and detailed routers' incremental runs, and checks
antennas. Repair may change layers only, because a diode would be a new
cell. The stage fails and writes nothing when a change leaves a spare
input open, connects a pin that is still on a net, leaves a net with two
drivers, or when any instance differs afterwards in master, place or
orientation. The variant is then filled and streamed as the release is,
the front-end layers of its GDS (Activ and its fill, GatPoly, Cont, the
implants and wells and every other layer below Metal1) are compared with
the released GDS, cell placement by cell placement and shape by shape, and
the changed netlist is proved equal to the RTL. Last, every mode is timed
at the slow and fast corners with the layout tool's extraction, which
counts the fill where sign-off's does not, and the stage fails when the
changed layout has less than 0.2 ns of setup at the slow corner or 0.03 ns
of hold at the fast corner in any mode. Only a change that passes all four
is taken to the chip, which then needs new masks from Metal1 up.
A functional fix is proved against the corrected RTL instead.

Run r15 put the two buffers of group 14 in series into net _25804_, which
had over 5 ns of setup slack: four nets were routed again with no routing
or antenna violation, the front-end layers (11 layers, 38,141 shapes,
Activ fill included) were equal to the release's, the netlist was proved
equal to the RTL, and the worst slacks at both corners did not move. The
stage took 13 minutes, most of it the fill. A copy of the released GDS
with one cell moved by 0.48 um failed the front-end comparison, and the
stage failed on each of ten bad change lists and script copies. Sign-off's
DRC and LVS were not run on the changed GDS, and the stage does not run
them: a change that goes to the chip needs them on its GDS, as the
release had.

Once a spare is taken into use, the spare check (``make check-spares``)
fails on it by design, because its pins leave the tie nets; in run r15 it
named the two buffers' four pins. The spare map lists every spare of the
release, used or not, so the change list, which names the spares taken
into use, goes with the changed GDS.

8 Not Run and Estimates
=======================

The points below were not run, or rest on an estimate.

* SRAM power rests on the kit's typical Liberty alone, so every figure that
  holds it (power, drop and tap currents) is an estimate. The bound with
  the datasheet figures is an estimate too, and the specification gives
  datasheet figures for full load only, so idle and ROI load have no bound.
* Power comes from testbench runs without cell delays, so glitch power is
  left out. The drop is static, with ideal supplies at the taps. No dynamic
  drop was analyzed.
* Input hold in section 2.3 was read per endpoint, so a path from a port
  that ends at a register whose worst hold path starts elsewhere is not in
  the table.
* The mode shift was not searched for clock-domain crossings, and the
  crossings at ``rst_n`` and ``trst_n`` rest on their written reasons alone.
  Scan capture is not simulated, and no testbench checks that ``rst_n`` is
  held high in shift.
* Equivalence was proved with ``scan_en`` at 0 and without the scan
  outputs. Sign-off's comparison with the RTL rests on 20,000 random cycles
  for 1,563 of its 23,814 compare points (run r16).
* The fast corner pairs the cells at -40 C with the SRAM views at -55 C, the
  nearest that the PDK provides.
* Sign-off's release run checks the kit's main deck alone, without its
  density rules. The main and extra rules with the density rules ran in
  sign-off on the same GDS in run r16 (``make signoff-decks``): the nine
  decks of the main and extra rules ended without a marker, and the
  density deck's one marker is TM2.c (section 5.4). DRC and LVS take the SRAM macros as the kit's black boxes.
* Sign-off's extraction leaves the metal fill out, so its timing, power
  and drop figures are of the layout without fill (section 5.4). The
  layout tool's extraction counts the fill; whether it treats the fill as
  floating or tied was not looked into, and the fill's effect in section
  5.4 is that of this extraction. The port figures of sections 2.2 and
  2.3 were not read with the fill.
* The spare cells' flops sit in reset with their clock pins tied, so they
  draw leakage alone; their power is in every figure of section 5. No
  spare was simulated in use.
* The metal-only ECO stage was shown on one change (run r15), without
  sign-off's DRC and LVS on the changed GDS.
* The hand-off views of this layout were checked by ``make handoff`` and
  their power, drop and tap figures are those of section 5; the views were
  not otherwise read for these notes. The
  model comparison times the models and the flat block under the models'
  own constraints, with the test pins and BIST select free, and not under
  each mode's case analysis. It uses the sign-off drivers and loads and
  does not compare the insertion delay that the models give.
