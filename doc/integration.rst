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

One layout serves two speed grades of ``clk``, 103 MHz (9.708 ns) and
120 MHz (8.333 ns). The layout is closed at 120 MHz and signed off at both
grades (section 3.3).

Release 2.2 is laid out anew from synthesis. Its trailer bit 7 is
BOUND_USED (Uhuru-SME Interface, section 4.3), where release 2.0 gives 0,
so a chip that reads bit 7 as 0 must take the new value or mask it. The
outline, the pins and the supply taps are placed as in releases 2.0 and
2.1, and the cells, the clock tree, the wiring and the fill are new.

Measured figures come from run r20, which repeated the release run of
release 2.2 (run r19) on its commit in an empty build folder and gave a
GDS equal byte for byte to r19's, unless a section names another run. The
corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). Figures without a run are budgets of the specification.

2 Ports and Budgets
===================

2.1 Budgets
-----------

The ports are grouped by edge as follows. The delay budget is the part of
the cycle that the logic outside the block may use, counted from the mean
clock arrival at the port registers on both sides. The budgets are the same
at both grades. The driver and load are those assumed at the block's timing
sign-off.

==================  =====  ====  ======================  =====================
Ports               Edge   Pins  Budget outside          Driver and load
==================  =====  ====  ======================  =====================
s_axis_*            west   67    3.9 ns in and out       sg13g2_buf_1, 10 fF
m_axis_*            east   67    4.9 ns in and out       sg13g2_buf_1, 40 fF
clk                 south  1     clock                   sg13g2_buf_8, 10 fF
rst_n, TAP, test    south  24    40% of their period     sg13g2_buf_1, 20 fF
==================  =====  ====  ======================  =====================

Inside the block this leaves 9.708 - 3.9 = 5.8 ns on the west ports and
4.8 ns on the east ports at 103 MHz, and 8.333 - 3.9 = 4.4 ns and 3.4 ns at
120 MHz, less the clock uncertainty of 0.3 ns. The bridge must route its 67
wires to the east pins across the channel within its 4.9 ns. In scan shift
every port has 40% of the 40 ns period, or 16 ns.

The stream pins lie in channel 2, from 1,148.70 to 1,309.14 um above the
south edge on both sides, and the south pins lie from 888.00 to 1,516.32 um
east of the west edge, with ``clk`` at 1,516.32 um (run r20, as in run
r09). The signal pins are on Metal3 at the west and
east edges and on Metal2 at the south edge. The LEF abstract gives every
pin exactly.

2.2 Port Registers
------------------

Every output is driven from a register through buffers alone, and every
input reaches its registers through one port buffer (section 6). The
registers behind each port group and the sign-off slack of their paths in
func are given below (run r20, setup at the slow corner at each grade and
hold at the fast corner). Hold does not depend on the period, and the two
sign-off runs give the same hold slack at every port group, so it is given
once. A dash marks a hold path that the reports do not list (section 8).
Sign-off takes the mean arrival over all 6,554 registers on ``clk`` and
holds its 226 port registers to that mean.

=================  ======================================  =======  =======  =======
Ports              Registers                               Setup    Setup    Hold
                                                           103 MHz  120 MHz
                                                           ns       ns       ns
=================  ======================================  =======  =======  =======
s_axis_tdata,      skid buffer and main register of the    +1.815   +0.440   +0.163
tvalid, tlast      input parser, enable of its clock gate
s_axis_tready      ready register of the input parser      +4.127   +2.752   +0.375
m_axis_tdata,      output registers of the result stream   +2.914   +1.539   +0.303
tvalid, tlast
m_axis_tready      output registers and pop flag of the    +1.950   +0.575   +0.233
                   result stream
scan_in            first flop of each chain                +4.129   +3.304   +0.149
scan_out           last flop of each chain                 +4.419   +3.594   +0.228
tms, tdi           TAP state and shift registers, rising   +56.567  +56.567  --
                   ``tck``
tdo                TAP output register, falling ``tck``    +9.046   +9.046   +50.179
=================  ======================================  =======  =======  =======

The mbist figures equal those of func. The worst setup path of the whole
block in func and mbist runs at the slow corner from the read data of
model bank 3 to its capture register (``captured[56]``), with +1.704 ns at
103 MHz and +0.329 ns at 120 MHz. At the typical and fast corners it runs
from ``m_axis_tready`` to the output register of ``m_axis_tdata[43]`` in
the result stream. The worst setup path from the ``s_axis`` inputs ends at
the enable of the input parser's clock gate.

2.3 Hold at the Ports
---------------------

Hold at every port is checked with a minimum delay of 0 ns outside the
block, counted from the mean clock arrival at the port registers. The slack
below is therefore the time by which the chip's launching registers may be
clocked earlier, or its capturing registers later, than the block's mean
arrival, when the logic outside adds no delay. The hold uncertainty of
0.05 ns is already taken. The figures are those of func and mbist, which
agree, and hold for both grades, whose sign-off runs agree (run r20).

======================  =======  =======  =======
Ports                   slow     typical  fast
======================  =======  =======  =======
s_axis inputs           +0.516   +0.292   +0.163
s_axis_tready           +1.113   +0.635   +0.375
m_axis outputs          +0.835   +0.488   +0.303
m_axis_tready           +0.791   +0.426   +0.233
scan_in                 +0.469   +0.274   +0.149
scan_out                +0.698   +0.392   +0.228
======================  =======  =======  =======

The fast corner binds. With no delay outside the block, the front end's
registers may be clocked at most 0.163 ns before and 0.375 ns after the
block's mean arrival, and the bridge's at most 0.233 ns before and
0.303 ns after it.

3 Clocks and Modes
==================

3.1 Clocks
----------

``clk`` runs at 103 MHz (9.708 ns) or 120 MHz (8.333 ns) in functional use
and in memory BIST, as the speed grade sets (section 3.3). In scan shift
the tester supplies it at 25 MHz at the block's pin in both grades. ``tck``
runs at 10 MHz in every mode and is asynchronous to ``clk``. No clock is
divided or generated inside the block, and no clock leaves it.

3.2 Modes and Test Pins
-----------------------

The block is timed in three modes, each with its own constraints. The chip
must hold the test pins at the values below. The BIST select register is
internal and is listed because the modes differ in it.

=====  =================  =========  =======  ================  ====================
Mode   clk                test_mode  scan_en  BIST select       Use
                                              register
=====  =================  =========  =======  ================  ====================
func   9.708 or 8.333 ns  0          0        0                 search
mbist  9.708 or 8.333 ns  0          0        set from the TAP  BIST of the 14 SRAMs
shift  40 ns              1          1        free              scan load and unload
=====  =================  =========  =======  ================  ====================

In shift the tester must hold ``rst_n`` high, and ``test_mode`` takes every
core reset from ``rst_n`` around the reset synchronizer. Scan capture
(``test_mode`` 1, ``scan_en`` 0) has no constraints of its own. Its data
paths are those of func, timed at the grade's period.

A BIST is started and read through the TAP (BIST_CONTROL and BIST_STATUS,
Uhuru-SME Interface, section 8). With all three groups it takes about
18,000 cycles of ``clk``, or about 175 us at 103 MHz and 150 us at
120 MHz. While it runs, the input stream is held, and a falling REQUEST,
``rst_n`` or ``trst_n`` ends it.

3.3 Speed Grades
----------------

A chip receives the one GDS of the release for either grade, so the
103 MHz grade is a slower bin of the layout closed at 120 MHz (Uhuru-SME
Specification, section 12). The grades differ only in the period of
``clk`` in func and mbist and in the bound on crossings and on the
asynchronous inputs ``rst_n`` and ``trst_n``, which is one core period of
the grade. The port budgets of section 2.1 stay in nanoseconds, and scan
shift and ``tck`` are the same in both. The files and the measured slack of
each grade are given below (run r20, worst over all modes, setup at the
slow corner and hold at the fast corner).

==========================  ==========================  ==============================
Item                        103 MHz                     120 MHz
==========================  ==========================  ==============================
clk in func and mbist       9.708 ns                    8.333 ns
sign-off configuration      signoff/uhuru_sme.toml      signoff/uhuru_sme_120.toml
sign-off verdict            SIGNOFF PASS                SIGNOFF PASS
hand-off constraints        sdc/103/, sdc/103/CORNER/   sdc/120/, sdc/120/CORNER/
power and tap figures       power_103.csv,              power_120.csv,
                            taps_103.csv                taps_120.csv
setup at sign-off           +1.704 ns                   +0.329 ns
hold at sign-off            +0.087 ns                   +0.087 ns
setup with fill             +1.647 ns                   +0.272 ns
hold with fill              +0.088 ns                   +0.088 ns
==========================  ==========================  ==============================

The slack with fill is that of the project's check with the layout tool's
extraction, which counts the fill (section 5.4). Both grades keep
the margins of +0.2 ns of setup and +0.03 ns of hold. The block's
constraints read the period from ``CORE_PERIOD_NS`` and stop without it.
Each hand-off constraint set fixes the period in its grade.sdc and needs
no variable, and none sources a file outside its folder (section 7.1).

3.4 Clock Insertion Delay
-------------------------

The chip must balance the clock at the front end's and the bridge's port
registers to the block's mean clock arrival, because the budgets of
section 2 count from that mean on both sides. The mean is taken over all
registers on ``clk``, and the block's own port registers are held within
the port skew below of it. The mean arrival, the largest distance of a port
register from it (port skew) and the latest sink of the tree are given
below for each corner (run r20). The latest sink is held to 3.0 ns at the
slow corner.

============  ===========  =========  ===========  ===========
Corner        clk mean     Port skew  clk latest   tck mean
              arrival ns   ns         sink ns      arrival ns
============  ===========  =========  ===========  ===========
slow          1.987        0.145      2.431        0.875
typical       1.248        0.092      1.471        0.558
fast          0.838        0.069      0.972        0.376
============  ===========  =========  ===========  ===========

The mean arrival is the same in all three modes. It does not depend on the
period, and the sign-off runs of both grades give the same figures.
``tck`` is balanced with nothing at the top, and its figures are given for
timing the test port. The mean arrival and port skew are sign-off's, whose
extraction leaves the metal fill out. The latest sink is the project's
clock check's, with the layout tool's extraction of each corner, which
counts the fill. The fill's shift of the mean arrival was not measured on
this layout (section 8). The fill moved the latest sink at the slow corner
from 2.333 to 2.431 ns (run r19), so the chip should allow for a mean
arrival up to about 0.1 ns later than the table's.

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
connect to every tap. The chip sizes its grid for the 120 MHz grade, which
draws the larger current. The taps and the current through each at full
load are given below for both grades, 120 MHz first (run r20, typical
corner, extracted parasitics, testbench activity at the grade's period).
The bound puts the SRAMs at the datasheet figures of Uhuru-SME
Specification, section 9.2, taken at the grade's clock, and scales each
measured current by the ratio of datasheet to measured SRAM power (2.173 at
120 MHz and 2.172 at 103 MHz). It is an upper bound, because the grid is
linear and every load current is positive. Every current here holds SRAM
power and is an estimate.

=====  =====  ==========  =======  =======  =======  =======  =======  =======
Tap                       120 MHz, mA                103 MHz, mA
------------------------  -------------------------  -------------------------
Rail   Edge   Centre x    Full     1.25 x   1.25 x   Full     1.25 x   1.25 x
              um          load     full     bound    load     full     bound
=====  =====  ==========  =======  =======  =======  =======  =======  =======
VDD    north  298.44      17.04    21.29    46.27    14.62    18.28    39.71
VSS    north  948.44      14.34    17.93    38.95    12.32    15.40    33.44
VDD    north  1,498.44    13.36    16.70    36.29    11.47    14.34    31.15
VSS    north  2,148.44    13.85    17.31    37.61    11.89    14.86    32.28
VDD    north  2,698.44    17.30    21.63    47.00    14.86    18.57    40.34
VSS    south  348.44      16.77    20.97    45.56    14.40    18.00    39.11
VDD    south  898.44      12.52    15.64    33.99    10.75    13.43    29.18
VSS    south  1,548.44    12.52    15.65    34.00    10.75    13.44    29.19
VDD    south  2,098.44    13.07    16.34    35.49    11.22    14.02    30.47
VSS    south  2,748.44    15.80    19.75    42.92    13.57    16.96    36.84
=====  =====  ==========  =======  =======  =======  =======  =======  =======

At 120 MHz, VDD carries 73.28 mA and VSS 73.29 mA at full load, VDD
91.60 mA and VSS 91.61 mA at 1.25 times full load, and VDD 199.03 mA and
VSS 199.04 mA at 1.25 times the bound. At 103 MHz each rail carries
62.92 mA at full load and 78.65 mA at 1.25 times full load, and VDD
170.85 mA and VSS 170.86 mA at 1.25 times the bound.

5.2 IR-Drop Share
-----------------

The specification limits the static drop to 2% of 1.2 V (24 mV) at 1.25
times full-load power. The project's IR check measures the drop inside the
block from its taps, with every tap held at the ideal supply. The drop on
each rail and what the worse rail leaves for the chip's grid up to the taps
are given below for both grades (run r20).

===============================  =========  =========  ===================
Condition                        VDD drop   VSS drop   Left for the chip
===============================  =========  =========  ===================
120 MHz, full load               6.74 mV    7.37 mV
120 MHz, 1.25 x full load        8.42 mV    9.22 mV    14.78 mV (1.23%)
120 MHz, 1.25 x bound, estimate  18.29 mV   20.02 mV   3.98 mV (0.33%)
103 MHz, full load               5.78 mV    6.33 mV
103 MHz, 1.25 x full load        7.23 mV    7.91 mV    16.09 mV (1.34%)
103 MHz, 1.25 x bound, estimate  15.70 mV   17.19 mV   6.81 mV (0.57%)
===============================  =========  =========  ===================

At 1.25 times full load the block takes 0.77% of the 2% at 120 MHz and
0.66% at 103 MHz. Until the SRAM power is confirmed, the chip should plan
its grid against the bound at 120 MHz, which leaves it 3.98 mV. Sign-off's
own static analysis of the workload at full load gives 0.449% on VDD and
0.529% on VSS at 120 MHz, and 0.386% and 0.454% at 103 MHz, against its
limit of 1.6% (run r20).

5.3 Power Figures
-----------------

The power budgets and the figures measured on the routed block are given
below for both grades (run r20, typical corner, extracted parasitics,
testbench activity at the grade's period). Full load is a top-level search
with the bound off and every engine busy. The SRAM figures rest on the
kit's typical Liberty alone and are estimates, as is the bound, which puts
the SRAMs at the datasheet figures. The full-load budget is that of
Uhuru-SME Specification, section 9.2, worked out at 103 MHz.

=========  ====================  ======================  ======================
Condition  Budget                103 MHz                 120 MHz
=========  ====================  ======================  ======================
full load  about 146 mW, about   75.505 mW, 45.869 mW    87.943 mW, 53.430 mW
           100 mW in the SRAMs   in SRAMs (bound         in SRAMs (bound
                                 129.278 mW, 99.642 mW   150.601 mW,
                                 in SRAMs)               116.088 mW in SRAMs)
ROI load   cells at most 35% of  2.304 mW, cells 5.0%    2.674 mW, cells 5.0%
           their full-load       of their full-load      of their full-load
           power                 power                   power
idle       cells at most 15% of  0.362 mW, cells 1.2%    0.412 mW, cells 1.1%
           their full-load       of their full-load      of their full-load
           power                 power                   power
=========  ====================  ======================  ======================

The standard cells draw 29.636 mW at full load at 103 MHz and 34.513 mW at
120 MHz. No SRAM access in the full-load and ROI-load windows went unused at
either grade. Sign-off's own power analysis of the full-load window gives
81.364 mW at 103 MHz, 46.396 mW of it in the SRAMs, and 94.764 mW at
120 MHz, 54.044 mW of it in the SRAMs (run r20). At 120 MHz the bound lies
above the full-load budget (150.601 against about 146 mW), while the
measured full-load power is 87.943 mW.

5.4 Fill and Density
--------------------

The block is filled inside its outline on Activ, Metal1 to Metal5 and
TopMetal1 by the flow's fill stage (Uhuru-SME Specification, section 8.7).
GatPoly needs no fill. TopMetal2 holds only the ten supply taps, and over
the rest of the block it is the chip's. The abstract still blocks Metal1
to TopMetal1 over the whole outline, so the chip puts neither routes nor
fill on those layers inside it. The global densities of the released GDS
are given below, against the kit's bounds (run r20, the fill script's own
figures).

==========  =======  =======  =======  ==========  =====================
Layer       Drawn %  Fill %   Total %  Bounds %    Margin, points
==========  =======  =======  =======  ==========  =====================
Activ       29.01    8.39     37.40    35 to 55    2.40 to the minimum
Metal1      23.66    15.02    38.68    35 to 60    3.68 to the minimum
Metal2      16.57    27.45    44.03    35 to 60    9.03 to the minimum
Metal3      19.33    25.04    44.36    35 to 60    9.36 to the minimum
Metal4      20.97    26.10    47.07    35 to 60    12.07 to the minimum
Metal5      17.43    22.49    39.92    35 to 60    4.92 to the minimum
TopMetal1   20.45    22.18    42.63    25 to 70    17.63 to the minimum
==========  =======  =======  =======  ==========  =====================

Sign-off's density deck was not run on the GDS of release 2.2, so these
are the fill script's figures, which count the drawn shapes and the fill
apart, and the 800 x 800 um window rules were not checked on it. On the
GDS of release 1.2 the script's totals equalled the deck's to 0.01 point
(run r16). The script reports neither GatPoly nor TopMetal2. TopMetal2
holds the ten 24 x 40 um taps alone, 0.15% of the die, so the chip's fill
and grid over the block must bring it to the kit's global minimum of 25%.
The block leaves all of TopMetal2 but its taps free for them.

The metal fill keeps 10 um from the die edge, so the chip's routes reach
the pins and its own fill outside the outline meets no block fill there.
It keeps 2 um from the block's clock wires and 1 um from its other metal.
The metal and TopMetal1 fill is held in the layout database, and the
layout tool's extraction counts it. The hand-off SPEFs are extracted with
it, as a comment line in each says with the number of fill shapes
(583,272 in run r20). Sign-off's extraction leaves the fill out (run
r16), so sign-off's figures in these notes (sections 2.2 and 2.3, the mean
arrival and port skew of section 3.4, and sign-off's own power and drop in
sections 5.2 and 5.3) are those of the layout without fill. The project's
own figures (the latest sink, power, drop and tap currents) and the
hand-off views include it. Activ fill is in the GDS alone.

The timing with fill was read at both grades in every mode at the slow and
fast corners, with the layout tool's extraction of the filled database
(run r20, the project's own check of the timing with fill). The worst
slack of each mode is given below, with sign-off's figure without fill in
parentheses.

=====  =================  =================  =================
Mode   Setup, slow        Setup, slow        Hold, fast
       103 MHz, ns        120 MHz, ns        both grades, ns
=====  =================  =================  =================
func   +1.647 (+1.704)    +0.272 (+0.329)    +0.088 (+0.087)
mbist  +1.647 (+1.704)    +0.272 (+0.329)    +0.088 (+0.087)
shift  +4.060 (+4.305)    +2.685 (+2.930)    +0.088 (+0.087)
=====  =================  =================  =================

With the fill, the worst setup path of func and mbist ends at the enable
of the input parser's clock gate (``u_clock_reset.u_ingest_gate``), and
the worst hold path at a TAP status synchronizer. The two extractions
differ even without fill (668.17 against 659.55 pF at the typical corner
on release 1.2, run r16), so the differences in the table are not the
fill's effect alone. Apart from the latest clock sink (section 3.4), the
fill's effect on timing, clock arrival and power was not measured on this
layout, because ``make fill-timing`` was not run and no layout without
fill was simulated.

6 Antennas at the Block Edge
============================

Every signal pin meets one port buffer and no other gate (run r20,
sign-off's timing tables), so a chip wire that ends on a block pin charges
that one gate. The final layout holds 31 antenna diodes
(sg13g2_antennanp), 30 of them on ``s_axis_tdata`` inputs and one on an
internal net, and sign-off's antenna check found no net that breaks an
antenna rule (run r20).
The abstract gives the block's side of every pin in the terms that the
chip's router checks:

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
from release 2.2's layout, its netlist and parasitics, and from the power
and tap figures of the project's own checks at each grade on it. The
layout, the netlist, the parasitics and the timing models are one set for
both grades.
The constraints and the power and tap figures come once for each grade. The
files are listed below.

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
_typ.lib, _fast.lib    125 C, 1.20 V 25 C and 1.32 V -40 C, for both grades
uhuru_sme_slow.spef,   parasitics of each corner, extracted with the metal
_typ.spef, _fast.spef  fill
uhuru_sme.v            netlist, with the antenna diodes and the spare cells
spares.csv             every spare cell with its group, kind, cell, place,
                       orientation and use (used or free)
sdc/103/, sdc/120/     constraints of the func, mbist and shift modes at
                       103 MHz and at 120 MHz, each set with the period of
                       ``clk`` fixed in its grade.sdc, with the port budgets
                       counted from the ideal clock edge, for a chip run
                       with the timing models
sdc/GRADE/slow/,       the same sets with the budgets counted from the port
typ/, fast/            reference register of that corner, for a chip run
                       with the netlist and that corner's SPEF
power_103.csv,         power at idle, ROI load, full load and the bound,
power_120.csv          drop at 1.25 times full load and the bound, at each
                       grade
taps_103.csv,          current at each supply tap at full load, 1.25 times
taps_120.csv           full load and 1.25 times the bound, at each grade
model_check.rpt        timing models against the flat block at both grades
MANIFEST               SHA-256 of every file, the commit, and the period,
                       constraints and figures of each grade
=====================  =====================================================

The block's own constraints count the port budgets from the register
nearest the mean clock arrival, which a procedure of the sign-off machine
finds on the routed block. The hand-off sets hold its result written out,
so a chip run needs no file outside them. The register differs by corner
(for ``clk`` at the slow corner a write-data register of the model store,
at the fast one a register of the bank crossbar), so each corner has its
own set. ``make handoff`` times the routed block flat with the block's
constraints and with each corner's set, and requires every port slack to
agree within 1 ps. All 157 ports agreed to 0.00 ps at both grades and
three corners (run r20). In the timing models' stand-in top the procedure
counts from the clock edge, as the grade sets do.

7.2 Timing Models
-----------------

One set of timing models serves both grades. Each model is written in a
session with only its own corner's libraries loaded, from that corner's
parasitics with propagated clocks. The constraints are a copy of the
functional constraints of the 120 MHz grade, at which the layout is
closed, without driving cells, because a driving cell on ``clk`` would be
counted into every arc. No case analysis is applied. The models cover the
three modes as follows.

=====  ==========  ========================================================
Mode   Covered     Note
=====  ==========  ========================================================
func   yes         checked against the flat block at every corner and at
                   both grades, both under the models' constraints (test
                   pins and BIST select free)
mbist  yes         differs from func only in the BIST select, which the
                   models and that comparison leave free, so each port's
                   worst path over both modes was compared. The mbist
                   case analysis alone was not compared.
shift  paths only  the scan paths are in the arcs, but the 40 ns clock and
                   the 16 ns port budgets are not, so a top that times scan
                   shift must apply the shift constraints
=====  ==========  ========================================================

The comparison timed the models and the flat block under the functional
constraints of each grade, 623 figures a corner. The largest difference
was 15.5 ps at the slow corner (the falling setup of
``s_axis_tdata[14]``) at both grades, against a tolerance of 20 ps or 2%
of the flat figure (run r20, model_check.rpt). The models include the block's 5%
on-chip-variation derate and must not be derated again at the top.
Exceptions with -through or -to are left out, which can only make the
models tighter. Their input hold times and clock-to-output arcs count from
the ``clk`` port and include the block's clock insertion delay. The setup
tables of ``rst_n`` and ``trst_n`` are set to the block's own bound on
them, measured at ideal slews and without clock latency. The slow and fast
parasitics scale the nominal extraction's capacitance by 1.12 and 0.88.

7.3 Spare Cells and Metal-Only ECO
----------------------------------

The block holds 42 groups of spare cells, placed over the logic by the
rule of Uhuru-SME Specification, section 8.6, so that a logic fix found at
chip level can be made in the metal and via layers alone. Each group holds
two scan flops with reset, two NAND2, two NOR2, an AOI21, an OAI21, an
XOR2, a MUX2, two inverters and two buffers, and two groups near the core
centre also hold a clock gate. This gives 590 spares and 212 tie cells,
1.43% of the logic area. No logic cell is farther than 320 um from the
centroid of a group (298.3 um at most, run r20). Every spare input is tied
low by a tie cell of its group and every output is open. The hand-off's
spares.csv lists every spare and tie with its group, kind, cell, place,
orientation and use, and release 2.2 uses none of the 802.

A metal-only change on release 2.2's layout has no make target in this
release. The stage that made release 2.1's change (eco.mk and
flow/spare_eco.tcl, with the sign-off configurations
signoff/uhuru_sme_eco.toml and signoff/uhuru_sme_eco_120.toml) is kept in
the tree outside the build and runs at release 2.1's commit (dbcee99), on
release 2.0's layout. It was not run on release 2.2's layout. A change on
release 2.2 needs the stage adapted to this layout and taken into the
build again, with its sign-off configurations reading release 2.2's final
DEF and sources. Such a change needs new masks from Metal1 up and a new
hand-off.

8 Not Run and Estimates
=======================

The points below were not run, or rest on an estimate.

* SRAM power rests on the kit's typical Liberty alone, so every figure that
  holds it (power, drop and tap currents) is an estimate at both grades.
  The bound with the datasheet figures is an estimate too, and the
  specification gives datasheet figures for full load only, so idle and ROI
  load have no bound. At 120 MHz the bound exceeds the full-load budget of
  the specification (section 5.3).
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
  for 1,566 of its 23,814 compare points at both grades (run r20).
* The fast corner pairs the cells at -40 C with the SRAM views at -55 C, the
  nearest that the PDK provides.
* Sign-off's release runs check the kit's main deck alone, without its
  extra rules and density rules. Neither the extra rules nor the density
  deck was run on the GDS of release 2.2, so the densities of section 5.4
  are the fill script's own and the window rules were not checked. DRC and
  LVS take the SRAM macros as the kit's black boxes.
* Sign-off's extraction leaves the metal fill out, so its timing, power
  and drop figures are of the layout without fill (section 5.4). This was
  shown in run r16 and not looked at again on release 2.2. The layout
  tool's extraction counts the fill, and whether it treats the fill as
  floating or tied was not looked into. The port figures of sections 2.2
  and 2.3 were not read with the fill.
* The fill's effect on release 2.2 was measured only at the latest clock
  sink (section 3.4). Its shift of the mean clock arrival, the capacitance
  that it adds and its change of power were not measured on this layout.
* The spare cells' flops sit in reset with their clock pins tied, so they
  draw leakage alone. Their power is in every figure of section 5. No
  spare was simulated in use.
* No metal-only change was made on release 2.2's layout, and the stage
  for one was not run on it (section 7.3).
* The hand-off views of this layout were checked by ``make handoff`` and
  their power, drop and tap figures are those of section 5. The views were
  not otherwise read for these notes. The one set of timing models was
  written with the 120 MHz constraints and compared with the flat block
  under the functional constraints of each grade, with the test pins and
  BIST select free, and not under each mode's case analysis. The
  comparison uses the sign-off drivers and loads and does not compare the
  insertion delay that the models give.
