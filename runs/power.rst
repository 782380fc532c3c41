Power breakdown of release 1.1.1
================================

Release 1.1.1 draws 50.4 mW in signoff's power check SO19, in run R11, the
release run from an empty build folder (``release.rst``). The
check analyses the final netlist at its typical corner (TT, 0.7 V, 25 C) in
mode ``func``, with the TT Liberty of the RVT, LVT and SLVT cells, the SRAM
views and the extracted TT parasitics. Its activity comes from the bench run
``workload`` (seed 1) on the final netlist, 108.3 us with ``clk`` at 0.91 ns and
``ring_clk`` at 8 ns. The sample strobe ``afe_valid`` is high in 3.5% of that
time, so the block idles with its clocks running for most of the run, and every
figure below describes that mix. Glitches are not counted, since the activity
comes from a run without cell delays.

The SRAM views are typical-only. Every figure that contains an SRAM therefore
is an estimate: the total, internal, leakage and macro power, the rows of the
aligner, adaptation and coefficients, and the first recovery item below.

Method
------

``make power-breakdown`` post-processes the files that signoff's power check
wrote. It reads the check's figures from ``report.json``, each instance's
internal, switching and leakage power from ``power/instances.tsv``, each pin's
activity from ``activity/activity.tcl`` and the specified SRAM powers from the
limits file. OpenROAD writes the layout picture's table of cells and nets and
a list of the clock nets from the final database (``scripts/power_clocks.tcl``),
and ``scripts/power_breakdown.py`` writes every table below into
``build/power/breakdown.txt``, with the idle registers one a line in
``build/power/idle_registers.tsv``.

The script stops with a message on a missing column, an empty file or one cut
short, a line it cannot parse, a cell that is not a kit cell or a specified
SRAM, and an instance that is in only one of the power table and the database.
It also stops unless its own groups give each of signoff's figures within
0.005 mW. A clock cell drives a clock net or loads one without being a
register or SRAM, a sequential cell is a flop or latch, and a macro is an
SRAM. With these rules the groups land on signoff's figures to the microwatt.
``make signoff`` runs it after the signoff run. In R11 it took 20 s and ended
with::

   power breakdown: 231773 instances, 3827 idle ungated registers, tables in build/power

Signoff's split
---------------

Internal, switching and leakage power are the instances' own, SRAM views
included. The specified SRAM powers (1.6 mW per 256x64, 1.3 per 128x64, 0.9 per
64x64 and 0.6 per 32x46, from the specification's Power section, where they
size the IR drop) are added by signoff to each SRAM on top of its view, so they
appear only in the macro figure and the total. Of the 29.4 mW of macro power,
15.3 mW come from the views and 14.1 mW from the specified figures.

======================== ========= ================
item                     report mW instances.tsv mW
======================== ========= ================
internal                 29.154    29.154
switching                5.133     5.133
leakage                  2.011     2.011
clock                    8.701     8.701
sequential               10.409    10.409
combinational            1.882     1.882
macro                    29.405    29.405
macro, Liberty views               15.305
macro, specified figures           14.100
total                    50.398    50.398
======================== ========= ================

The views of the two aligner SRAMs (``fakeregfile_128x64``) charge 1.345 pJ
for every edge on each of their two clock pins, whatever the enables. Both
clocks run every cycle, while the workload's skews are under 16 and leave the
delay memories unused, so the two SRAMs take 11.8 mW of internal power without
one access. The other SRAMs sit behind the clock gates of the statistics
unit, the predictor LMS and the zone loader.

================== ============ ===== ==================== =========== ============ =========== ============ ========== ============ ========
macro              unit         count clock pulses a cycle read enable write enable internal mW switching mW leakage mW specified mW total mW
================== ============ ===== ==================== =========== ============ =========== ============ ========== ============ ========
fakeram_256x64     coefficients 4     0.002                0.0003      0.0001       0.025       0.000        0.516      6.400        6.941
fakeregfile_128x64 aligner      2     1.000                0.0000      0.0000       11.824      0.000        0.258      2.600        14.682
fakeregfile_32x46  adaptation   7     0.035                0.0336      0.0335       1.439       0.006        0.902      4.200        6.548
fakeregfile_64x64  adaptation   1     0.035                0.0341      0.0341       0.205       0.001        0.129      0.900        1.235
================== ============ ===== ==================== =========== ============ =========== ============ ========== ============ ========

Power by unit
-------------

The units are those of the layout picture, and the cells are assigned exactly
as the picture assigns them, by the same code. A register, SRAM or other cell
belongs to the unit whose instance path its name begins with (the input
register goes with the aligner, the metric output register with the metric
array and the pair pipes with adaptation). These are the "named" cells. Every
other logic gate goes to the unit of most of its nearest named registers and
SRAMs. A breadth-first walk over the signal nets starts from all of them at
once, passes through buffers, skips scan and clock pins and nets with more
than 40 cells, and stops after 8 levels. Clock tree cells, the buffers added by
the flow (source type TIMING), tie cells, taps and fill belong to no unit.

In R11, 9.2 mW (18.3%) fall in no unit, and nearly all of it is the clock tree.
Only 41 gates (9 uW) were reached by no register.

================================ ====== ======== ===== ======== ===== =============== ================= ======== =======
unit                             named  named mW gates gates mW SRAMs SRAM Liberty mW SRAM specified mW total mW share %
================================ ====== ======== ===== ======== ===== =============== ================= ======== =======
aligner                          501    0.717    1163  0.306    2     12.082          2.600             15.704   31.2
FIRs                             176    0.289    2285  0.262    0     0.000           0.000             0.551    1.1
combiner                         89     0.121    867   0.011    0     0.000           0.000             0.131    0.3
metric array                     3249   4.476    29687 0.285    0     0.000           0.000             4.761    9.4
detector (Viterbi)               267    0.369    1887  0.034    0     0.000           0.000             0.403    0.8
adaptation                       5601   2.652    20552 0.234    8     2.682           5.100             10.668   21.2
coefficients                     1367   1.396    14820 0.211    4     0.541           6.400             8.548    17.0
register ring                    343    0.392    1881  0.020    0     0.000           0.000             0.412    0.8
clock tree                       1205   8.700                                                           8.700    17.3
repair, hold and port buffers    9095   0.511                                                           0.511    1.0
fill, taps, ties and other cells 136683 0.000                                                           0.000    0.0
gates reached by no register     41     0.009                                                           0.009    0.0
no unit, together                                                                                       9.219    18.3
total                                                                                                   50.398   100.0
================================ ====== ======== ===== ======== ===== =============== ================= ======== =======

Clock gating
------------

The four clock gates of the RTL cover 3,791 of the 11,047 registers (34.3%),
all in adaptation and in the zone loader of the coefficients. Each is open in
3.5% of the cycles or fewer, and the trees and registers behind them take
0.4 mW. The other 7,256
registers and the two aligner SRAMs are clocked every cycle by a tree of
8.5 mW. "Enable high" is the share of time that the gate's ENA pin is high,
and "pulses a cycle" is the share of ``clk`` pulses that pass the gate.

=============================== ========= ===== =========== ============== ======= ============
gate                            registers SRAMs enable high pulses a cycle tree mW registers mW
=============================== ========= ===== =========== ============== ======= ============
u_adapt.u_fir_lms.u_gate.u_cell 180       0     0.0341      0.0341         0.012   0.011
u_adapt.u_lms.u_gate.u_cell     652       1     0.0347      0.0347         0.031   0.044
u_adapt.u_stats.u_gate.u_cell   2610      7     0.0348      0.0348         0.108   0.198
u_coeff.u_loader_gate.u_cell    349       4     0.0021      0.0021         0.004   0.002
no gate                         7256      2                 1.0000         8.546   10.153
=============================== ========= ===== =========== ============== ======= ============

=========================== ===== ============ =========== ============ ========== ========
level                       cells RVT/LVT/SLVT internal mW switching mW leakage mW total mW
=========================== ===== ============ =========== ============ ========== ========
trunk buffers and inverters 78    0/0/78       0.445       0.938        0.004      1.387
clock gates                 4     4/0/0        0.002       0.000        0.000      0.002
leaf buffers, ungated       396   0/0/396      3.689       3.068        0.016      6.773
leaf buffers, gated         191   0/0/191      0.054       0.058        0.015      0.127
dummy loads                 540   116/163/261  0.409       0.000        0.004      0.412
=========================== ===== ============ =========== ============ ========== ========

A register counts as idle when it has no clock gate and its output toggles in
fewer than 1 of 100 cycles of its clock. In the workload 3,827 registers are
idle (1,348 of them never toggle). Their own internal power, nearly all of it
from the clock pin, is 5.2 mW. Each also takes its share of its leaf buffer
(the buffer's power over the number of input pins on its net), 3.4 mW in
all. Of the idle registers 1,046 carry an enable in the netlist (synthesis
cells named ``$_DFFE_``, ``$_SDFFE_`` or ``$_SDFFCE_``, built as a hold
multiplexer in front of a scan flop). The others hold because their inputs
hold. Both counts come from the list of idle registers::

   grep -cE '\$_S?DFFC?E_' build/power/idle_registers.tsv       # 1046
   grep -cP '\t0\.00000\t' build/power/idle_registers.tsv        # 1348

================== ========= ===== ======= ============ =========== ============= =============
unit               registers gated gated % idle ungated internal mW leaf share mW idle total mW
================== ========= ===== ======= ============ =========== ============= =============
aligner            357       0     0.0     134          0.184       0.127         0.311
FIRs               176       0     0.0     49           0.066       0.048         0.114
combiner           88        0     0.0     11           0.015       0.012         0.027
metric array       3249      0     0.0     1590         2.169       1.432         3.612
detector (Viterbi) 267       0     0.0     35           0.047       0.033         0.080
adaptation         5204      3442  66.1    707          0.949       0.568         1.521
coefficients       1368      349   25.5    1013         1.368       0.932         2.302
register ring      337       0     0.0     288          0.372       0.244         0.618
no unit            1         0     0.0     0            0.000       0.000         0.000
total              11047     3791  34.3    3827         5.170       3.396         8.586
================== ========= ===== ======= ============ =========== ============= =============

Buffers and threshold voltage
-----------------------------

A buffer's origin is read from its name, a prefix followed by a number: the
flow's hold repair names them ``hold``, its setup and electrical repair
``place``, ``rebuffer``, ``split``, ``clone``, ``wire``, ``max_cap``,
``max_length`` and ``load_slew``, and its port buffering ``input`` and
``output``. The project's own port and scan hop buffers are
``npml_port_buffer_`` and ``npml_scan_hop_``. Clock tree cells are taken by their nets instead.
No buffer of source type TIMING falls outside these rules. The 4,774 hold
buffers take 0.24 mW and the repair and port buffers 0.27 mW, so the buffers
added by the flow cost 0.5 mW together.

======================================== =================================================================================================== ===== ======== ==========
kind                                     name prefix                                                                                         cells total mW leakage mW
======================================== =================================================================================================== ===== ======== ==========
hold repair                              ``hold``                                                                                            4774  0.243    0.001
setup and electrical repair              ``place``, ``rebuffer``, ``split``, ``clone``, ``wire``, ``max_cap``, ``max_length``, ``load_slew`` 4081  0.256    0.008
port buffers of the flow                 ``input``, ``output``                                                                               231   0.013    0.000
port and scan hop buffers of the project ``npml_port_buffer_``, ``npml_scan_hop_``                                                           9     0.000    0.000
other buffers of the flow                                                                                                                    0     0.000    0.000
clock tree cells (by clock net)                                                                                                              1209  8.701    0.039
======================================== =================================================================================================== ===== ======== ==========

Leakage is 2.0 mW, and 1.8 mW of it is the SRAM views' (129 uW for each SRAM).
The standard cells leak 0.21 mW at 25 C, of which the SLVT cells give
0.16 mW. The threshold voltage of a cell is its name's suffix (R, L or SL), and
the cell counts leave out fill, decaps and taps.

======= ===== ========== ============ ================= ==================== ========
flavour cells leakage mW of leakage % clock internal mW register internal mW total mW
======= ===== ========== ============ ================= ==================== ========
RVT     68220 0.008      0.4          0.061             0.000                1.271
LVT     16915 0.037      1.9          0.115             10.183               10.810
SLVT    9942  0.161      8.0          4.423             0.000                8.912
SRAM    14    1.805      89.7         0.000             0.000                15.305
======= ===== ========== ============ ================= ==================== ========

What a later change could recover
---------------------------------

We estimate the three largest items from the tables above and the TT Liberty.
They overlap, so they do not add up.

===== ======================================== ============ ===============================
item  change                                   estimate mW  needs
===== ======================================== ============ ===============================
1     gate the aligner SRAMs' clocks           11.8         ECO
2     gate the idle ungated registers          8.2          RTL change and a new layout
3     smaller ungated leaf clock buffers       1.8          ECO (0.5 mW by LVT swaps only)
===== ======================================== ============ ===============================

1. The aligner SRAMs' clocks gated by their own enables. In this workload both
   enables stay low, so all of the 11.8 mW internal power would go, less 1 uW
   for two gates. With a skew of 16 or more the read port works every cycle
   and the write port one cycle in eight, and a gate on the write clock alone
   saves 7/8 of half of it, 5.2 mW. The figure rests on the typical-only
   ``fakeregfile_128x64`` view, and a real SRAM's power with its enables low is
   not known here. The timing cost is one clock gate in each SRAM's clock path,
   which can take the place of the SRAM's own leaf buffer to keep its insertion
   delay (286.3 ps at most at SS for every clock pin, against 350 ps). The
   enables come from the skew registers and from one flop of the line index
   through a 3-bit compare, which leaves ample setup margin at the gates. The area is two to four
   ICGx2 cells (0.28 um2 each). It is a functional ECO on the routed database
   in the wrapper of the 128x64 SRAM, with new cells beside the two SRAMs and
   their clock nets routed again.
2. Clock gates for the 3,827 idle ungated registers. At an enable duty equal to
   the sample strobe's (3.5%) they would save 96.5% of 8.6 mW, 8.3 mW, less
   about 0.1 mW for some 130 gates (one for a leaf cluster of 30 registers).
   The largest parts are the metric array (3.6 mW), the working coefficients
   (2.3 mW), adaptation (1.5 mW) and the register ring (0.6 mW). The registers
   that toggle more than once in 100 cycles are not counted, although many of
   them could take the same gates. The timing cost is a gate level in those
   branches, which the tree builder balances, and enable paths that must meet
   the gate's setup about one tree stage before the registers' edge, while
   setup slack is 13.9 ps at SS. Such enables must therefore come straight
   from flops. The area is about 36 um2 of gates (0.3% of the cell area), less
   the hold multiplexers of the 1,046 registers that already have an enable.
   It needs enables in the RTL of the metric array, the working coefficients,
   adaptation and the register file, a new synthesis and a new clock tree, so a
   new layout.
3. The 396 ungated leaf buffers are SLVT BUFx12f with 3.7 mW of internal
   power. In the TT Liberty a BUFx6f takes about half the energy (1.72 against
   3.40 fJ for a rise and a fall at 20 ps and 46 fF), which saves about
   1.8 mW. The LVT twin of BUFx12f takes 14% less (2.93 fJ), 0.5 mW, and needs
   only swaps and a new GDS. A smaller buffer raises the leaf slew
   (28.0 ps at TT against a 60 ps limit) and the insertion delay (286.3 ps at
   SS against 350 ps), and moves the skew. Its pins move, so it is an ECO with
   the leaf nets routed again. The LVT swap moves the clock of every register
   by about the same amount and changes the ports' timing. Neither changes the
   area. After item 2 about half of the leaf buffers would toggle in 3.5% of
   the cycles only, which halves this item.

Smaller items are the LVT registers (10.2 mW of internal power, where the RVT
twin of the scan flop takes 7.5% less energy a clock edge, 0.8 mW at most and
only on registers with setup slack to spare), the tree's 540 dummy loads (0.41 mW) and the hold
buffers (0.24 mW).

Failing cases
-------------

``make test-power-breakdown`` runs the script on a power table without its
``leakage_w`` column (``tests/cases/power_no_leakage.tsv``) and on the run's
activity file cut after 1,000 lines, with the run's other files. It passes
only if both runs fail with their own message. In R11 it passed in 1 s, and
the two runs ended with::

   power breakdown: tests/cases/power_no_leakage.tsv: no column leakage_w
   power breakdown: build/power/tests/activity_cut.tcl: no setter block after line 1000, so the file is cut short

Earlier runs
------------

The script first ran by hand on release 1.1's files from R8 (SO16), and then
in R9's ``make signoff`` on SO18's power folder and release 1.1.1's final
database. Each figure of R8's tables is within 0.001 mW of R11's, with a
total of 50.397 mW, and only the cell counts that release 1.1.1's change
moves differ (54 cells added, 33 removed, 22 more gates in the register ring).
R9's final database has R11's digest, and its total is R11's 50.398 mW.

Not checked
-----------

* Power at other corners and temperatures. Leakage at SS and 100 C would be a
  much larger share than at TT and 25 C.
* Other workloads. One with sustained traffic would move power from the clock
  tree to the data path.
* Glitch power, and the switching power of nets driven straight from ports,
  which no instance carries, so signoff's total leaves it out as well.
* A real SRAM's power. The views are fake and typical-only.
* The recovery estimates. They rest on the tables and on Liberty energies at
  one table point, and no changed netlist was timed or analysed.
