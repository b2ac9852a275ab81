.. ===========================================================================
..  r01_first_synthesis.rst   first synthesis of the full RTL
.. ===========================================================================

===================================
r01 First Synthesis of the Full RTL
===================================

The full RTL at ENGINES = 4, with all 14 macros, was synthesized at the slow
corner with the tech LEF for wire estimates, registers kept by name and
polarity, and the instantiated clock gates kept (make synth, commit 6e0e5a1).

======================================  ===========  ===========
Figure                                  First run    After r02
======================================  ===========  ===========
cells                                   33,098       34,796
cells without buffers                   31,174       32,938
registers                               --           6,624
standard-cell area                      576,516 um2  590,618 um2
======================================  ===========  ===========

The count lies 6% above the plan's 31,000 without buffers, and 12% above it
with them. Three units are larger than planned: the bank crossbar (5,379
cells against 2,500), the job generator and sequencer (4,478 against
2,200) and the result stream (2,388 against 1,000), whose eight-entry result
FIFO alone is 520 flops. The refusal check added in r02 computes the pose
table's extent in the START cycle and adds about 1,450 cells. ENGINES stays
at 4, because the throughput target of 16 cycles a balanced pose needs four
engines (specification, section 3.3), and no function was padded or cut.
The locked size bar (cells = 62,000) is far from binding.
