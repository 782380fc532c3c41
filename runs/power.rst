Power of release 1.1.1
======================

Release 1.1.1 draws 127.7 mW in read mode and 48.0 mW idle, against 50.4 mW
over the whole bench run ``workload`` that every earlier power figure came
from. In read mode its static drop is 6.76% on VDD and 6.80% on VSS, at the
supply pins of the statistics SRAMs, so release 1.1.1 misses the 3% limit
there. Its layout and configuration stay as signed off (SO19), and release
1.2 carries the fix (specification, Power in read mode).

Each figure below comes from signoff's power and IR checks on release 1.1.1's
final database of run R11, at the typical corner (TT, 0.7 V, 25 C) in mode
``func``, with the TT Liberty of the cells, the SRAM views and the extracted
TT parasitics. The SRAM views are typical-only, so every figure that contains
an SRAM is an estimate: the totals, internal, leakage and macro power, the
drop at and near the SRAMs, and the rows of the aligner, adaptation and
coefficients. Glitches are not counted, since the activity comes from a run
without cell delays.

Windows
-------

A nearline drive reads sectors back to back, so power and drop are judged in
read mode. The bench run ``workload`` has one sustained read, 4,000 pairs in
4,000 cycles between its figures ``sustained_start_ns`` and
``sustained_end_ns``, and after it only register reads over the ring with both
clocks running. Each window is a configuration of its own, run as
``signoff run signoff/npml_1_1_1_WINDOW.toml --only power,ir`` with its own
output folder, at commit ea76a36 on R11's build folder:

=== =============== ==================================== ==================
run window          workload                             span ns
=== =============== ==================================== ==================
W1  read            ``workload`` with ``+offsets=16,16`` 23,095 to 26,734
W2  read, no offset ``workload``                         21,135 to 24,774
W3  idle            ``workload`` with ``+offsets=16,16`` 26,734 to 110,272
W4  idle, no offset ``workload``                         24,774 to 108,297
W5  whole           ``workload``                         0 to 108,297
=== =============== ==================================== ==================

The configurations are ``npml_1_1_1_read``, ``_read_no_offset``, ``_idle``,
``_idle_no_offset`` and ``_whole``. Each includes the release configuration
and adds only its ``[power]`` window.

In W1 both readers are delayed by 16 samples, so both delay memories are
read in every cycle and written one cycle in eight. The offsets are written
2,233 cycles before the window opens (the bench's option is in the
specification's Power in read mode). Every offset from 16 to 1,024 gives
the same accesses, because the aligner's line and its memories run on cycles,
not on samples. A larger offset only delays the first metric of the window
by the offset, which leaves the metric array idle for longer inside the
fixed window, and unequal offsets would pair the samples of different bits,
since the bench's readers see the same bits in the same cycle. Equal offsets
of 16 are therefore the highest-power case that the specification allows in
traffic. W2 is the same window at the default skews of zero, W3 and W4 follow
the read to the end of the run, and W5 repeats SO19's window.

==================== ======= ======= ======= ======= =======
figure, mW           W1 read W2 read W3 idle W4 idle W5
                             no off.         no off. whole
==================== ======= ======= ======= ======= =======
total                127.691 127.907 47.983  47.958  50.398
internal             93.042  93.258  27.145  27.131  29.154
switching            18.569  18.569  4.702   4.692   5.133
leakage              1.980   1.981   2.036   2.035   2.011
clock                12.386  12.402  8.571   8.571   8.701
sequential           20.979  20.999  10.250  10.253  10.409
combinational        19.690  19.692  1.350   1.341   1.882
macro                74.635  74.814  27.812  27.793  29.405
aligner              15.697  15.682  15.724  15.706  15.704
FIRs                 1.431   1.433   0.556   0.568   0.551
combiner             0.501   0.502   0.122   0.122   0.131
metric array         13.741  13.746  4.550   4.549   4.761
detector (Viterbi)   1.412   1.424   0.379   0.379   0.403
adaptation           67.852  68.044  8.751   8.740   10.668
coefficients         9.860   9.868   8.526   8.525   8.548
register ring        0.420   0.420   0.413   0.413   0.412
clock tree           12.377  12.393  8.570   8.569   8.700
repair and hold bufs 4.387   4.386   0.383   0.379   0.511
drop VDD, %          6.757   6.782   1.839   1.839   1.842
drop VSS, %          6.799   6.823   1.209   1.209   1.209
==================== ======= ======= ======= ======= =======

The first eight rows are signoff's own figures, and the unit rows come from
``make power-breakdown`` on each folder (units as in Power by unit below).
W5 equals SO19 to the microwatt. Read mode costs 2.5 times the whole run.
W6 ran W1's window on release 1.1.2's final database (R12, configuration
``signoff/npml_1_1_2_read.toml``) and read 127.69 mW and a drop of 6.757% on
VDD and 6.799% on VSS, W1's figures, since release 1.1.2 changed a few
ring-node and zone-loader cells and kept the grid and the SRAMs.
Adaptation grows from 10.7 to 67.9 mW, because the seven statistics SRAMs and
the LMS SRAM are read and written on every decided pair instead of in 3.5% of
the cycles. Their views then take 46.7 mW of internal power, against 1.6 mW
over the whole run. The metric array, FIRs, combiner and detector switch in
every cycle, and the flow's hold buffers on the SRAM inputs with them.

At offsets of 16 the delay memories are in use, and at zero they are not,
yet W1 and W2 differ by 0.2 mW only. The views of the two 128x64 SRAMs
charge each clock edge the same energy whatever the enables, and both clocks
run in every cycle in release 1.1.1. The breakdown shows the accesses at the
SRAMs' enable pins (share of time high)::

   window  instance                    read enable high  write enable high  internal mW
   W1      u_aligner.u_line_a.u_macro  1.0000            0.1250             5.916
   W1      u_aligner.u_line_b.u_macro  1.0000            0.1250             5.916
   W2      u_aligner.u_line_a.u_macro  0.0000            0.0000             5.912
   W2      u_aligner.u_line_b.u_macro  0.0000            0.0000             5.912
   W1      u_adapt.u_stats.gen_sram[0] 0.9872            0.9864             5.837
   W3      u_adapt.u_stats.gen_sram[0] 0.0006            0.0004             0.010

Drop in read mode
-----------------

signoff's IR check feeds each rail at its M9 straps, the block's pins, and
solves the static drop with every instance drawing its window's power. In W1
it failed on both rails::

   FAIL  ir           0 of 2 items passed, 698 s
           fail drop/VDD: 6.757 % (at most 3), 47.3 mV at u_adapt.u_stats.gen_sram[5].u_sram.u_macro (183.208, 10.704)
           fail drop/VSS: 6.799 % (at most 3), 47.6 mV at u_adapt.u_stats.gen_sram[0].u_sram.u_macro (122.808, 9.936)

.. image:: npml_ir_read.png

The picture is ``make ir-map`` on W1's voltage files: the worst drop in each
square micron, white at none and black at 21 mV (3% of 0.7 V), VDD on the
left and VSS on the right, with the SRAMs outlined in blue. The drop arises
in four places:

* At the supply pins of the statistics and LMS SRAMs on the south edge
  (25 to 48 mV). Each statistics SRAM is 6.08 um wide and draws about 9.4 mA
  in read mode. Its M4 supply stripes reach M9 only where one or two M9
  straps of each net cross it, through single-cut stacks from M4 to M9, so
  the drop follows the number of straps: 39.7 to 47.6 mV under one strap and
  25.3 and 25.4 mV under two. The LMS SRAM, 8.36 um wide under two straps of
  each net, drops 15.8 mV, and the aligner SRAMs 11.7 mV.
* In the rows of the pin channels between the statistics SRAM pairs, fed by
  one strap over each channel (20.0 mV VDD and 20.1 mV VSS). The flow's hold
  buffers on the SRAM inputs sit there and switch in every cycle in read mode.
* At the aligner SRAMs' own clock leaf buffers on the west edge, at the end
  of a rail that reaches its first stack 1.6 um away (13.8 mV, the worst drop
  of the whole run too).
* Elsewhere in the rows, where M1 rails carry the current between stacks
  5.12 um apart. No other standard cell drops more than 10 mV: 90 VDD pins
  and 56 VSS pins of 231,745 exceed 10 mV, all of them in the places above.

The M9 straps themselves are ideal sources in this model, so they carry no
drop. The SoC's own grid above the block adds to these figures, and the
requirements share the limit between the levels.

Release 1.1.1 therefore misses the IR target in read mode, by 3.8 points.
Over the whole run and idle it meets it with 1.84%. The README's targets
table and open list say so, and release 1.2's grid is sized from this map
(specification, Power grid of release 1.2).

Whole run
---------

Over the whole run (SO19, equal to W5) release 1.1.1 draws 50.4 mW. Its
activity comes from the bench run ``workload`` (seed 1) on the final netlist,
108.3 us with ``clk`` at 0.91 ns and ``ring_clk`` at 8 ns. The sample strobe
``afe_valid`` is high in 3.5% of that time, so the block idles with its
clocks running for most of the run, and every figure from here on describes
that mix.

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
