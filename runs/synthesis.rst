First synthesis
===============

Runs S1 and S2 synthesized the full design with the flow's settings
(``-noabc``, no adder map, LVT, RVT and SLVT, SS Liberty). The planned size
was about 48,000 cells.

===================== ========= ========= ==========================
run                   cells     flops     area um2 (with macros)
===================== ========= ========= ==========================
S1, ``FIR_TAPS`` = 6  95,071    11,273    16,989
S2, ``FIR_TAPS`` = 5  93,421    11,139    16,021
===================== ========= ========= ==========================

Both counts include about 7,300 buffers that ABC leaves in the netlist. Five
taps come nearest the planned size, so the block is built with five. The
design is still about twice the planned count. A hierarchical synthesis of
the same RTL (six taps) shows where the cells are:

=========================== ========
unit                        cells
=========================== ========
metric array (16 branches)  41,850
statistics                  16,095
working coefficients        10,304
adaptation engine, top      6,148
predictor LMS               5,350
FIR (two)                   6,132
detector                    3,990
FIR LMS                     3,875
register file               3,628
aligner                     1,499
combiner                    1,359
=========================== ========

The metric array alone is close to the whole planned count. Each branch
holds two 8 x 9 products, a 10-bit square and an 8 x 19 scale, each split
over two stages in carry-save form to meet 909 ps, and the 16 branches are
about 2,500 cells each. The statistics unit carries 14 sums of 23 bits
through three forwarding records. The plan's estimate of about 2,900 flops
left out these records and the pipeline registers of the metric array, and
the synthesized design has 11,100.

The count stays below signoff's bar (1.5 times the locked 96,000). The
floorplan is sized from this netlist, so the core is 228.5 x 142.8 um
(32,641 um2) at 52% rather than the plan's 172 x 107 um.

Not done: no area reduction has been tried on the statistics and
coefficient units.
