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

Release 2.1 is release 2.0's layout with one metal-only change on five
spare cells (section 7.3). It sets trailer bit 7 to BOUND_USED (Uhuru-SME
Interface, section 4.3), which release 2.0 gives as 0. The pins, the
outline, the abstract, the power grid and the supply taps are unchanged,
and so are the layers below Metal1, TopMetal1 and TopMetal2.
A chip that reads bit 7 as 0 must take release 2.1's value, or mask it.

Measured figures come from run r17, which holds the sign-off run of each
grade, the project's own checks at both grades and the hand-off of release
2.0, unless a section names another run. The changed layout of release 2.1
(run r18) gives the same figures to the last digit shown, unless a section
gives its own. The corners are slow (1.08 V,
125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). Figures without a
run are budgets of the specification.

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
east of the west edge, with ``clk`` at 1,516.32 um (run r09, unchanged in
the abstract of run r17). The signal pins are on Metal3 at the west and
east edges and on Metal2 at the south edge. The LEF abstract gives every
pin exactly.

2.2 Port Registers
------------------

Every output is driven from a register through buffers alone, and every
input reaches its registers through one port buffer (section 6). The
registers behind each port group and the sign-off slack of their paths in
func are given below (run r17, setup at the slow corner at each grade and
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
s_axis_tdata,      skid buffer and main register of the    +2.004   +0.629   +0.152
tvalid, tlast      input parser, enable of its clock gate
s_axis_tready      ready register of the input parser      +4.436   +3.061   +0.285
m_axis_tdata,      output registers of the result stream   +2.601   +1.226   +0.311
tvalid, tlast
m_axis_tready      output registers and pop flag of the    +2.065   +0.690   +0.184
                   result stream
scan_in            first flop of each chain                +4.026   +3.201   +0.105
scan_out           last flop of each chain                 +4.336   +3.511   +0.234
tms, tdi           TAP state and shift registers, rising   +57.000  +57.000  --
                   ``tck``
tdo                TAP output register, falling ``tck``    +9.014   +9.014   +50.188
=================  ======================================  =======  =======  =======

The mbist figures equal those of func. The worst setup path of the whole
block in func and mbist runs at the slow corner from the read data of
model bank 3 to its capture register (``captured[49]``), with +1.847 ns at
103 MHz and +0.472 ns at 120 MHz. At the typical and fast corners it runs
from ``m_axis_tready`` to the output register of ``m_axis_tdata[33]`` in
the result stream.

2.3 Hold at the Ports
---------------------

Hold at every port is checked with a minimum delay of 0 ns outside the
block, counted from the mean clock arrival at the port registers. The slack
below is therefore the time by which the chip's launching registers may be
clocked earlier, or its capturing registers later, than the block's mean
arrival, when the logic outside adds no delay. The hold uncertainty of
0.05 ns is already taken. The figures are those of func and mbist, which
agree, and hold for both grades, whose sign-off runs agree (run r17).

======================  =======  =======  =======
Ports                   slow     typical  fast
======================  =======  =======  =======
s_axis inputs           +0.457   +0.263   +0.152
s_axis_tready           +0.851   +0.483   +0.285
m_axis outputs          +0.789   +0.477   +0.311
m_axis_tready           +0.710   +0.367   +0.184
scan_in                 +0.395   +0.207   +0.105
scan_out                +0.724   +0.403   +0.234
======================  =======  =======  =======

The fast corner binds. With no delay outside the block, the front end's
registers may be clocked at most 0.152 ns before and 0.285 ns after the
block's mean arrival, and the bridge's at most 0.184 ns before and
0.311 ns after it.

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
each grade are given below (runs r17 and r18, worst over all modes, setup
at the slow corner and hold at the fast corner).

==========================  ==========================  ==============================
Item                        103 MHz                     120 MHz
==========================  ==========================  ==============================
clk in func and mbist       9.708 ns                    8.333 ns
sign-off configuration      signoff/uhuru_sme.toml      signoff/uhuru_sme_120.toml
sign-off verdict, 2.0       SIGNOFF PASS                SIGNOFF PASS
configuration of 2.1        signoff/uhuru_sme_eco.toml  signoff/uhuru_sme_eco_120.toml
sign-off verdict, 2.1       SIGNOFF PASS                SIGNOFF PASS
hand-off constraints        sdc/103/, sdc/103/CORNER/   sdc/120/, sdc/120/CORNER/
power and tap figures       power_103.csv,              power_120.csv,
                            taps_103.csv                taps_120.csv
setup at sign-off           +1.847 ns                   +0.472 ns
hold at sign-off            +0.089 ns                   +0.089 ns
setup with fill, 2.0        +1.841 ns                   +0.466 ns
setup with fill, 2.1        +1.840 ns                   +0.465 ns
hold with fill              +0.102 ns                   +0.102 ns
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
below for each corner (run r17). The latest sink is held to 3.0 ns at the
slow corner.

============  ===========  =========  ===========  ===========
Corner        clk mean     Port skew  clk latest   tck mean
              arrival ns   ns         sink ns      arrival ns
============  ===========  =========  ===========  ===========
slow          2.556        0.132      2.895        0.956
typical       1.603        0.102      1.840        0.610
fast          1.075        0.087      1.266        0.416
============  ===========  =========  ===========  ===========

The mean arrival is the same in all three modes. It does not depend on the
period, and the sign-off runs of both grades give the same figures.
``tck`` is balanced with nothing at the top, and its figures are given for
timing the test port. The mean arrival and port skew are sign-off's, whose
extraction leaves the metal fill out. The latest sink is the project's
clock check's, which counts the fill. The fill puts the mean arrival at
the flops on ``clk`` 0.044 ns later at the slow corner and 0.017 ns later
at the fast corner than the same layout without it (run r17, ``make
fill-timing``), so the chip should balance to the table's mean plus that
shift.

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
load are given below for both grades, 120 MHz first (run r17, typical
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
VDD    north  298.44      17.17    21.47    46.65    14.74    18.43    40.04
VSS    north  948.44      14.63    18.29    39.74    12.56    15.70    34.12
VDD    north  1,498.44    13.59    16.98    36.90    11.66    14.58    31.68
VSS    north  2,148.44    13.88    17.35    37.69    11.91    14.89    32.35
VDD    north  2,698.44    17.26    21.57    46.87    14.81    18.52    40.23
VSS    south  348.44      16.89    21.12    45.89    14.50    18.13    39.38
VDD    south  898.44      12.71    15.89    34.52    10.91    13.64    29.64
VSS    south  1,548.44    12.64    15.81    34.34    10.86    13.57    29.49
VDD    south  2,098.44    13.10    16.37    35.58    11.25    14.06    30.54
VSS    south  2,748.44    15.78    19.72    42.85    13.54    16.93    36.78
=====  =====  ==========  =======  =======  =======  =======  =======  =======

At 120 MHz, VDD carries 73.83 mA and VSS 73.82 mA at full load, and each
rail carries 92.28 mA at 1.25 times full load and 200.51 mA at 1.25 times
the bound. At 103 MHz each rail carries 63.38 mA at full load, 79.23 mA at
1.25 times full load and 172.12 mA at 1.25 times the bound.

5.2 IR-Drop Share
-----------------

The specification limits the static drop to 2% of 1.2 V (24 mV) at 1.25
times full-load power. The project's IR check measures the drop inside the
block from its taps, with every tap held at the ideal supply. The drop on
each rail and what the worse rail leaves for the chip's grid up to the taps
are given below for both grades (run r17).

===============================  =========  =========  ===================
Condition                        VDD drop   VSS drop   Left for the chip
===============================  =========  =========  ===================
120 MHz, full load               7.02 mV    7.50 mV
120 MHz, 1.25 x full load        8.78 mV    9.37 mV    14.63 mV (1.22%)
120 MHz, 1.25 x bound, estimate  19.08 mV   20.36 mV   3.64 mV (0.30%)
103 MHz, full load               6.03 mV    6.43 mV
103 MHz, 1.25 x full load        7.54 mV    8.04 mV    15.96 mV (1.33%)
103 MHz, 1.25 x bound, estimate  16.38 mV   17.47 mV   6.53 mV (0.54%)
===============================  =========  =========  ===================

At 1.25 times full load the block takes 0.78% of the 2% at 120 MHz and
0.67% at 103 MHz. Until the SRAM power is confirmed, the chip should plan
its grid against the bound at 120 MHz, which leaves it 3.64 mV. Sign-off's
own static analysis of the workload at full load gives 0.459% on VDD and
0.530% on VSS at 120 MHz, and 0.394% and 0.455% at 103 MHz, against its
limit of 1.6% (run r17).

5.3 Power Figures
-----------------

The power budgets and the figures measured on the routed block are given
below for both grades (run r17, typical corner, extracted parasitics,
testbench activity at the grade's period). Full load is a top-level search
with the bound off and every engine busy. The SRAM figures rest on the
kit's typical Liberty alone and are estimates, as is the bound, which puts
the SRAMs at the datasheet figures. The full-load budget is that of
Uhuru-SME Specification, section 9.2, worked out at 103 MHz.

=========  ====================  ======================  ======================
Condition  Budget                103 MHz                 120 MHz
=========  ====================  ======================  ======================
full load  about 146 mW, about   76.059 mW, 45.867 mW    88.590 mW, 53.427 mW
           100 mW in the SRAMs   in SRAMs (bound         in SRAMs (bound
                                 129.835 mW, 99.642 mW   151.250 mW,
                                 in SRAMs)               116.088 mW in SRAMs)
ROI load   cells at most 35% of  2.383 mW, cells 5.2%    2.767 mW, cells 5.2%
           their full-load       of their full-load      of their full-load
           power                 power                   power
idle       cells at most 15% of  0.404 mW, cells 1.3%    0.462 mW, cells 1.3%
           their full-load       of their full-load      of their full-load
           power                 power                   power
=========  ====================  ======================  ======================

The standard cells draw 30.193 mW at full load at 103 MHz and 35.162 mW at
120 MHz. No SRAM access in the full-load and ROI-load windows went unused at
either grade. Sign-off's own power analysis of the full-load window gives
81.902 mW at 103 MHz, 46.393 mW of it in the SRAMs, and 95.393 mW at
120 MHz, 54.041 mW of it in the SRAMs (run r17). At 120 MHz the bound lies
above the full-load budget (151.250 against about 146 mW), while the
measured full-load power is 88.590 mW.

5.4 Fill and Density
--------------------

The block is filled inside its outline on Activ, Metal1 to Metal5 and
TopMetal1 by the flow's fill stage (Uhuru-SME Specification, section 8.7).
GatPoly needs no fill. TopMetal2 holds only the ten supply taps, and over
the rest of the block it is the chip's. The abstract still blocks Metal1
to TopMetal1 over the whole outline, so the chip puts neither routes nor
fill on those layers inside it. The global densities of the released GDS
are given below, against the kit's bounds (run r17, the fill script's own
figures).

==========  =======  =======  =======  ==========  =====================
Layer       Drawn %  Fill %   Total %  Bounds %    Margin, points
==========  =======  =======  =======  ==========  =====================
Activ       29.04    8.38     37.42    35 to 55    2.42 to the minimum
Metal1      23.72    14.98    38.70    35 to 60    3.70 to the minimum
Metal2      16.61    27.19    43.79    35 to 60    8.79 to the minimum
Metal3      19.39    25.13    44.51    35 to 60    9.51 to the minimum
Metal4      20.98    25.88    46.86    35 to 60    11.86 to the minimum
Metal5      17.49    22.31    39.80    35 to 60    4.80 to the minimum
TopMetal1   20.45    22.18    42.63    25 to 70    17.63 to the minimum
==========  =======  =======  =======  ==========  =====================

Sign-off's density deck was not run on the GDS of run r17, so these are
the fill script's figures, which count the drawn shapes and the fill
apart. On the GDS of release 1.2 the script's totals equalled the deck's
to 0.01 point and every 800 x 800 um window rule passed (run r16). The
script reports neither GatPoly nor TopMetal2, and the deck put them at
23.15% and 0.15% on release 1.2 (run r16). The deck's only marker there was
TM2.c, the global minimum of TopMetal2. The chip's fill and grid over the
block must bring TopMetal2 to at least 25%, and the block leaves all
of TopMetal2 but its taps free for them.

The metal fill keeps 10 um from the die edge, so the chip's routes reach
the pins and its own fill outside the outline meets no block fill there.
It keeps 2 um from the block's clock wires and 1 um from its other metal.
The metal and TopMetal1 fill is held in the layout database, and the
layout tool's extraction counts it. The hand-off SPEFs are extracted with
it, as a comment line in each says with the number of fill shapes
(579,618 in run r17). On the layout of release 1.2 the fill added 6.0% to
the block's total net capacitance (708.5 pF against 668.2 pF, nominal,
run r16). Sign-off's extraction leaves the fill out (run r16), so
sign-off's figures in these notes (sections 2.2 and 2.3, the mean arrival
and port skew of section 3.4, and sign-off's own power and drop in
sections 5.2 and 5.3) are those of the layout without fill. The project's
own figures (the latest sink, power, drop and tap currents) and the
hand-off views include it. Activ fill is in the GDS alone.

The timing with fill was read at both grades in every mode at the slow and
fast corners, with the layout tool's extraction of the filled database
(run r17, the project's own check of the timing with fill). The worst
slack of each mode is given below, with sign-off's figure without fill in
parentheses.

=====  =================  =================  =================
Mode   Setup, slow        Setup, slow        Hold, fast
       103 MHz, ns        120 MHz, ns        both grades, ns
=====  =================  =================  =================
func   +1.841 (+1.847)    +0.466 (+0.472)    +0.102 (+0.089)
mbist  +1.841 (+1.847)    +0.466 (+0.472)    +0.102 (+0.089)
shift  +3.752 (+4.010)    +2.377 (+2.635)    +0.102 (+0.089)
=====  =================  =================  =================

With the fill, the worst setup path of func and mbist ends at the enable
of the input parser's clock gate (``u_clock_reset.u_ingest_gate``), and
the worst hold path at a TAP status synchronizer. Against the same layout
without fill, timed with the same extraction at 120 MHz, the fill took
0.041 ns of setup slack on average at sign-off's 20 worst setup endpoints
of func (from 0.084 ns taken to 0.012 ns given), added 0.006 ns of hold
on average at the fast corner, and moved the latest clock sink from 2.831
to 2.895 ns at the slow corner (run r17, ``make fill-timing``). Its effect
on power was not measured on this layout. On the layout of release 1.2 it
raised the standard-cell power at full load from 29.555 to 29.990 mW (run
r16).

6 Antennas at the Block Edge
============================

Every signal pin meets one port buffer or inverter and no other gate
(run r09, and again in sign-off's timing tables of run r17), so a chip
wire that ends on a block pin charges that one gate. The final layout
holds 28 antenna diodes (sg13g2_antennanp), 25 of them on ``s_axis_tdata``
inputs and three on internal nets, and sign-off's antenna check found no
net that breaks an antenna rule (run r17, against 36 diodes in the layout
of run r16).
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
from the changed layout of release 2.1, its netlist and parasitics, and
from the power and tap figures of the project's own checks at each grade
on it. The layout, the
netlist, the parasitics and the timing models are one set for both grades.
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
(for ``clk`` at the slow corner a score adder's register, at the fast one
a skid register of the input parser), so each corner has its own set, and
one register for all three corners missed the ``tck`` slacks by up to
1.5 ps. ``make handoff`` times the routed block flat with the block's
constraints and with each corner's set, and requires every port slack to
agree within 1 ps. All 157 ports agreed to 0.00 ps at both grades and
three corners (run r18). In the timing models' stand-in top the procedure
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
was 11.7 ps at the slow corner (the falling setup of ``s_axis_tdata[5]``)
at both grades, against a tolerance of 20 ps or 2% of the flat figure
(run r17, model_check.rpt). The models include the block's 5%
on-chip-variation derate and must not be derated again at the top.
Exceptions with -through or -to are left out, which can only make the
models tighter. Their input hold times and clock-to-output arcs count from
the ``clk`` port and include the block's clock insertion delay. The setup
tables of ``rst_n`` and ``trst_n`` are set to the block's own bound on
them, measured at ideal slews and without clock latency. The slow and fast
parasitics scale the nominal extraction's capacitance by 1.12 and 0.88.

7.3 Spare Cells and Metal-Only ECO
----------------------------------

The block holds 41 groups of spare cells (run r17), placed over the logic
by the rule of Uhuru-SME Specification, section 8.6, so that a logic fix
found at chip level can be made in the metal and via layers alone. The
hand-off's spares.csv lists every spare with its group, kind, cell, place
and orientation. Each group holds two scan flops with reset, two NAND2,
two NOR2, an AOI21, an OAI21, an XOR2, a MUX2, two inverters and two
buffers, and two groups near the core centre also hold a clock gate. No
logic cell is farther than 320 um from the centroid of a group (310.4 um
at most, run r17). Every spare input is tied low by a tie cell of its
group and every output is open.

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
the Activ fill of its GDS is compared with that of the released GDS, and
the changed netlist is proved equal to the RTL, or for a change of
function to the patched RTL. The Activ fill is the only
part of the layout that lives in the GDS alone, so the project's own
comparison covers it alone and leaves the cells, their placement and the
other layers below Metal1 to sign-off. Last, every mode is timed at the
slow and fast corners and at both grades with the layout tool's
extraction, which counts the fill where sign-off's does not, and the stage
fails when the changed layout has less than 0.2 ns of setup at the slow
corner or 0.03 ns of hold at the fast corner in any mode. Only a change that passes all four, and
the sign-off below, is taken to the chip, which then needs new masks from
Metal1 up. A functional fix is proved against the corrected RTL instead.

The ECO stage has its own sign-off configurations,
signoff/uhuru_sme_eco.toml at 103 MHz and signoff/uhuru_sme_eco_120.toml
at 120 MHz, which ``make spare-eco-signoff`` runs on the changed DEF and
GDS with each grade's limits and modes. Their frozen table starts from the
release's final DEF, written from the database that make rebuilds, because
sign-off refuses the layout tool's database schema. It keeps the base
layers, the placement, the clock tree, the ports, the pins, the pin order,
the outline and the wiring of TopVia1 to TopMetal2. The goals allow no cell
to be added, removed, resized or moved. Sign-off counts the fill as one
more rerouted net whenever the refill moves a fill shape, so its
nets_rerouted is the change script's count plus one (run r18).

Release 2.1 is the first change of function made so (Uhuru-SME
Specification, section 13). Its change list, flow/eco_changes/bound_used.txt,
takes five spares of groups 15 and 16 into use, a NOR2 and a buffer of
group 15 and an inverter, a NOR2 and the MUX2 of group 16, and puts the
MUX2 in front of the result register that drives trailer bit 7. Fifteen
nets were routed again with no routing or antenna violation, the changed
netlist was proved equal to the patched RTL, and every mode kept its
worst slack with the fill at both grades (run r18). The sign-off
configurations name the patched copy of the sources in their design files
(design_eco.json, design_eco_120.json) and the patched RTL's synthesis,
and judge the changed layout with the release bars.

Run r17 made the stage's scratch change on the 120 MHz layout: the two
buffers of group 08 in series into net _20132_, in front of
``_48224_/C1``, which had 4.38 ns of setup at the slow corner and 0.36 ns
of hold at the fast corner. Four nets were routed again with no routing or
antenna violation, the Activ fill was equal to the release's, the changed
netlist was proved equal to the RTL, and every mode kept its worst slack
with the fill at 120 MHz. Sign-off of the changed layout then ended in
SIGNOFF PASS at both grades with 30 checks, with every frozen item
unchanged, DRC and LVS clean, and no cell added, removed, resized or moved
(5 nets rerouted).

On the layout of release 1.2, with the former comparison of every
front-end layer of the GDS and without the ECO sign-off, run r15 put the
two buffers of group 14 in series into net _25804_, which
had over 5 ns of setup slack: four nets were routed again with no routing
or antenna violation, the front-end layers (11 layers, 38,141 shapes,
Activ fill included) were equal to the release's, the netlist was proved
equal to the RTL, and the worst slacks at both corners did not move. The
stage took 13 minutes, most of it the fill. A copy of the released GDS
with one cell moved by 0.48 um failed the front-end comparison, and the
stage failed on each of ten bad change lists and script copies. Sign-off's
DRC and LVS were not run on that changed GDS.

The spare check (``make check-spares``) and the spare map read the change
list. A spare that the list takes into use must have every input on a
signal net and a loaded output, and every other spare must still be tied
and open. The map marks each spare as used or free, and release 2.1 uses 5
of the 783.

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
  for 1,529 of its 23,814 compare points at both grades (run r17).
* The fast corner pairs the cells at -40 C with the SRAM views at -55 C, the
  nearest that the PDK provides.
* Sign-off's release runs check the kit's main deck alone, without its
  extra rules and density rules. Neither the extra rules nor the density
  deck was run on the GDS of run r17, so the densities of section 5.4 are
  the fill script's own and the window rules were not checked. On the GDS
  of release 1.2 the nine decks of the main and extra rules ended without a
  marker and the density deck's one marker was TM2.c (run r16). DRC and LVS
  take the SRAM macros as the kit's black boxes.
* Sign-off's extraction leaves the metal fill out, so its timing, power
  and drop figures are of the layout without fill (section 5.4). This was
  shown in run r16 and not looked at again in run r17. The layout tool's
  extraction counts the fill, and whether it treats the fill as floating
  or tied was not looked into. The port figures of sections 2.2 and 2.3
  were not read with the fill.
* The fill's effect on the layout of run r17 was not measured, because no
  layout without fill was timed or simulated with the layout tool's
  extraction. The shift of the mean clock arrival, the capacitance added
  and the change of standard-cell power in sections 3.4 and 5.4 are those
  of release 1.2 (run r16).
* The spare cells' flops sit in reset with their clock pins tied, so they
  draw leakage alone. Their power is in every figure of section 5. No
  spare was simulated in use.
* The metal-only ECO stage was shown on one change in run r15, without
  sign-off's DRC and LVS on the changed GDS. Its run r17, with the ECO
  sign-off at both grades, and the change of release 2.1 (run r18) are
  reported in section 7.3.
* The changed netlist of release 2.1 differs from release 2.0's RTL, as
  release 2.0's testbench shows on it (run r18), but the equivalence
  checker's run on the two ended without a decision, so the difference is
  not proved formally.
* The hand-off views of this layout were checked by ``make handoff`` and
  their power, drop and tap figures are those of section 5. The views were
  not otherwise read for these notes. The one set of timing models was
  written with the 120 MHz constraints and compared with the flat block
  under the functional constraints of each grade, with the test pins and
  BIST select free, and not under each mode's case analysis. The
  comparison uses the sign-off drivers and loads and does not compare the
  insertion delay that the models give.
