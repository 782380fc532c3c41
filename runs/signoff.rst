First signoff run
=================

The whole signoff command ran on the routed database of R2, in both modes, in
15 minutes with eight jobs. 25 checks passed, among them equivalence, the RTL
comparison, gate-level simulation from random starts, crossings, LVS by trace,
routing, the grid, power and IR drop. It failed on four::

   FAIL  drc          3 of 5 items passed
         fail rule/M5.AUX.3: 5192 of 'M5 may not bend'
         fail rule/V1.M1.EN.1: 3 of 'Min. enclosure of V1 by M1 on at least two opposite sides'
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[3], scan_in[6], scan_out[14], scan_out[15]
   FAIL  slack        35 of 39 items passed
         fail setup/func/SS: -0.00352 ns, u_regfile.coef_select[1] to u_regfile.read_data[22]
         fail hold/shift/SS: -0.11074 ns, u_ring_node.request_address[7] to u_handshake.access_address[7]; 17 of 23210 endpoints miss
   ERROR record       runs/signoff.csv has no row for npml

The M5 markers sat on the grid's jogs. Where a rail's stack lands on M6 in a
free gap, the jog joins the M4-M5 via at the rail to the M5-M6 via at the
landing. The upper via's M5 enclosure is 46 nm wide and the jog wire 24 nm,
so the M5 shape bends. The jog is now drawn as one rectangle over both
enclosures. On the new floorplan all 21,465 groups of touching supply M5
shapes are rectangles, against 11,927 that were not before. The three V1
enclosure markers were not traced to their cause.

The hold misses are the 17 paths from the ring node's request registers to the
handshake's access registers. In shift mode both clocks come from one tester
clock, and the ring tree (55 ps at SS) is much shorter than the core tree
(236 ps), so these functional paths need hold there. The flow's constraints
keep the two clocks apart, so nothing repaired them. The scan ports were
stitched after placement and four of them met a flop directly. Both, and the
setup miss, are taken by the ECO stage, which times the routed block in shift
mode alone for hold, then in the flow's constraints for setup and hold.

================================ ==============
figure (R2, signoff)             value
================================ ==============
setup WNS func SS, ps            -3.5
hold WNS func FF, ps             +2.3
hold WNS shift SS, ps            -110.7
clock latency clk SS, ps         236
clock skew, ps                   31
clock slew at TT, ps             52
static IR drop                   1.80% (12.6 mV)
power, mW                        50.7
DRC markers judged               5,195
mutants                          28 of 30
================================ ==============

Power and IR drop rest on the typical-only SRAM views and the specified SRAM
powers, and all slack on paths through an SRAM is an estimate.

Second signoff run
------------------

SO2 read route R3 as routed, since the ECO run E1 wrote no database. It was
run with a copy of the configuration whose ``[files]`` name the base flow's
final database and GDS in place of the ECO's, and with ``--record``, which
wrote ``runs/signoff.csv``. 26 checks passed and two failed::

   FAIL  slack        37 of 39 items passed
         fail hold/func/FF: -0.002046 ns, u_adapt.u_stats.history_sums[0][41] to
           u_adapt.u_stats.gen_sram[0].u_sram.u_macro/wdata_in[41]; 1 of 23210 endpoints miss
         fail hold/shift/FF: -0.002046 ns, the same endpoint
   FAIL  drc          3 of 4 items passed
         fail rule/V1.M1.EN.1: 4 of 'Min. enclosure of V1 by M1 on at least two opposite sides'
   SIGNOFF FAIL npml (not signed off): 26 passed; failed: drc, slack

The M5 bends are gone, the four scan ports are buffered, and the shift-mode
hold paths between the clock domains meet. Setup meets at every corner, with
+0.04 ps at SS. The V1 markers lie at the same places as in SO1. Three of them
are inside the clock gates of the FIR LMS and the predictor LMS, where trunk
nets, which carry the tree's non-default rule, meet the cells' M1 pins. That
points at the rule's vias at those pins, which was not checked further. With
``signoff/pending`` in place, ``--only slack,drc`` on the same database reads
OPEN for both. The hold miss is what the ECO stage is for; its fixed form has not run
yet.

================================ ============ ============
figure                           SO1 (R2)     SO2 (R3)
================================ ============ ============
setup WNS func SS, ps            -3.5         +0.04
hold WNS func FF, ps             +2.3         -2.0
hold WNS shift SS, ps            -110.7       +17.6
ports without a buffer           4            0
DRC markers judged               5,195        4
clock latency clk SS, ps         236          233
clock skew, ps                   31           36
static IR drop                   1.80%        1.81%
power, mW                        50.7         50.8
================================ ============ ============

The project's own checks on R3: the compliance report counts 1,500
clock-trunk violations and none of the other two rules, and fails as it must
on a trunk wire added on M3 (1,501). The targets report passes, with at most
276.7 ps of insertion delay at SS and 182.8 ps at FF over all 11,126 ``clk``
sinks. The scan shift simulation passes on all 16 chains in 156 s.

Third signoff run
-----------------

SO3 read the database of the ECO run E2, with the configuration as committed.
It ran in 16 minutes with eight jobs. 25 checks passed, and four did not::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst _112270_/B 0.3232 ns (at most 0.32)
   OPEN  slack        37 of 39 items passed
         fail hold/func/FF: -3.9e-05 ns (at least 0), u_metric_array.gen_branch[13].u_branch.error_full_q[1]$_DFF_P_/QN
           to u_metric_array.gen_branch[13].u_branch.error_full_q[3]$_DFF_P_/SI; 1 of 23210 endpoints miss
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 73.597 ps (at most 60), u_adapt.line_data[4][0]$_DFFE_PP_/CLK; 5 of 11154 pins over
   OPEN  drc          3 of 4 items passed
         fail rule/V1.M1.EN.1: 6 of 'Min. enclosure of V1 by M1 on at least two opposite sides : 5nm & 2nm'

The ECO repaired the -2.0 ps hold miss of SO2 and gained setup (+6.7 ps at
SS), but its new route brought two misses that SO2 did not have. The clock
slew miss is one leaf net. The tree builder put ``u_adapt.line_data[4][0]``
on a leaf buffer 82 um away, among registers of the metric array, and the
new route of that net gave 73.6 ps of slew where R3's gave under 53. A data
pin came out 3 ps over the slew limit at SS. The hold miss is 0.04 ps on a
scan path.

The V1 markers were traced this time. Four of the six lie at the lower end of
the one-cut-wide ENA and SE pins of two clock gates. The router reached them
with a via that it generated, whose M1 box is the cut itself, one nanometre
inside the end of the pin, and the deck wants 5 nm of M1 beyond the cut there.
The same gates in R3 had the same vias. The trunk nets' non-default rule,
suspected in SO2, plays no part, since these are the enable and scan enable
nets.

These findings set the next ECO run (E3): registers more than 30 um from
their leaf buffer move to the nearest leaf buffer of the same tree, slews are
repaired with a 5% margin before timing, and a V1 blockage over each end of
the clock gates' ENA and SE pins keeps the router's cuts inside the pins.

Fourth signoff run
------------------

SO4 read the database of E4, the ECO run that routes the clock trunk first. It
was the first step of ``make signoff``, which also runs the project's own
checks, and it wrote ``runs/signoff.csv``. It ran in 16 minutes with eight
jobs. 24 checks passed and four failed::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 4 pins over; worst u_adapt.u_stats.memory_sums[164]$_DFF_P_/SI 0.3445 ns (at most 0.32)
   FAIL  slack        38 of 41 items passed
         fail setup/func/SS: -0.00734 ns (at least 0), u_regfile.coef_select[1]$_SDFFE_PN0P_/QN
           to u_regfile.read_data[0]$_SDFFE_PN0P_/D; 1 of 23216 endpoints miss
   FAIL  drc          3 of 6 items passed
         fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm'
         fail rule/M3.S.6: 4 of 'Min. corner-to-corner spacing between two M3 : 20nm'
         fail rule/V1.M1.EN.1: 1 of 'Min. enclosure of V1 by M1 on at least two opposite sides : 5nm & 2nm'
   FAIL  routing      5 of 7 items passed
         fail rules/Corner_Spacing/M2: 8 ... _001354_ and clknet_3_2_0_clk_regs at 17.055 84.843 um
         fail rules/Corner_Spacing/M3: 15 ... _007131_ and clknet_3_7_0_clk_regs at 201.267 112.977 um

Hold now meets in both modes at every corner, with +5.0 ps at FF, and the
slack check asked for the two pending hold rows to go, which they did. The
clock checks pass: the worst clock slew at TT fell from 73.6 ps in SO3 to
27.4 ps once the outlying registers were moved. The V1 markers at the clock
gates' enable pins are gone. The one left, at (66.72, 76.80), is the same
fault at the end of the B pin of an AND2x6 cell, which the clock gates'
blockages do not cover.

Each corner-spacing fault lies between a trunk net and a signal net, which
comes from holding the trunk as special wiring (``routing.rst``). The setup
miss is the same register-file path that missed by 3.5 ps in SO1. Both the
setup and the slew misses came with the new route, which moved them by more
than the ECO's margins (10 ps of setup, 5% of slew) cover. Where each slew
pin's driver sits was not looked at.

================================ ============ ============ ============
figure                           SO2 (R3)     SO3 (E2)     SO4 (E4)
================================ ============ ============ ============
setup WNS func SS, ps            +0.04        +6.7         -7.3
hold WNS func FF, ps             -2.0         -0.04        +5.0
slew pins over, SS               0            1            4
clock slew at TT, ps             53           73.6         27.4
clock skew, ps                   36           36           29
DRC markers judged               4            6            6
router rule faults               0            0            23
clock-trunk violations           1,500        --           133
static IR drop                   1.81%        1.80%        1.81%
power, mW                        50.8         50.8         50.7
================================ ============ ============ ============

With the new ``signoff/pending`` in place, ``--only
slack,electrical,routing,drc`` on the same database reads OPEN for all four.
The compliance report was not run on E2. Power and IR drop rest on the
typical-only SRAM views and the specified SRAM powers.

Fifth signoff run
-----------------

SO5 read E6, the ECO stage of commit 2403f3b run in full by ``make signoff``
in a clean clone, on the stages of R4. The stage repaired setup with 20 ps of
margin and slew 15% short of the limit, and its last detailed pass, with the
trunk released and its non-default rule off, converged to 0 markers. The
signoff run took 34 minutes beside another ECO run. 24 checks passed, and
the three that failed did so on pending rows that no longer have a miss::

   FAIL  slack        39 of 40 items passed
         fail pending/setup/func/SS: nothing fails under the pending row npml:slack:setup/func/SS: remove the row
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 4 pins over; worst u_adapt.u_stats.memory_sums[164]$_DFF_P_/SI 0.3472 ns (at most 0.32)
   FAIL  drc          3 of 6 items passed
         fail pending/rule/M2.S.6: nothing fails under the pending row npml:drc:rule/M2.S.6: remove the row
         fail pending/rule/M3.S.6: nothing fails under the pending row npml:drc:rule/M3.S.6: remove the row
         fail rule/V1.M1.EN.1: 1 of 'Min. enclosure of V1 by M1 ...' at (66.72, 76.80) in npml
   FAIL  routing      6 of 8 items passed
         fail pending/rules/Corner_Spacing/M2: nothing fails under the pending row ...

Setup meets, with +3.7 ps at SS. The repair pass removed every corner
spacing beside the trunk, in the router's check and in the deck. Hold meets
with +1.9 ps at FF and +22.0 ps at SS. The V1 marker is the one of SO4, at
the same place, since the V1 step of the repair pass came after E6.

The four slew pins are the four pins of one net: the QN output of
``u_adapt.u_stats.history_sums[0][612]`` (an x1 scan flop), two gates beside
it, and the scan input of ``memory_sums[164]`` 97 um away. We timed the net
at SS on the parasitics that the ECO's repair used and on those of E6's own
route::

   parasitics of R4 (repair):   cap 16.8 fF, slew at SI 221.8 ps
   parasitics of E6 (final):    cap 24.8 fF, slew at SI 347.2 ps

The repair saw the net 30% inside the limit, beyond its 15% margin, and the
new route raised the net's capacitance by half. A margin wide enough for this
net would repair every net over 222 ps, which was not tried. Trial T12 ran
the ECO's repair with a 90 um limit on wire length, which buffered this net
among 197 long nets with 218 buffers. That is a larger change than one net
calls for, so it is not in the stage. Repairing slew on the final route is
the fix, which the stage does not do yet.

================================ ============ ============
figure                           SO4 (E4)     SO5 (E6)
================================ ============ ============
setup WNS func SS, ps            -7.3         +3.7
hold WNS func FF, ps             +5.0         +1.9
slew pins over, SS               4            4 (one net)
clock slew at TT, ps             27.4         26.9
clock skew, ps                   29           29
DRC markers judged               6            1
router rule faults               23           0
clock-trunk violations           133          142
static IR drop                   1.81%        1.81%
power, mW                        50.7         50.7
================================ ============ ============

The compliance report on E6 counts 142 clock-trunk violations, the same as
its trunk pass alone (``routing.rst``). Power and IR drop rest on the
typical-only SRAM views and the specified SRAM powers.

Sixth signoff run
-----------------

SO6 read E7, the ECO stage of commit 13c43d6, with the stray trunk passes and
the V1 step of the repair pass, run by ``make signoff`` in a second clean
clone on the stages of R4. 24 checks passed. Only the slew miss is a real
one; the other failures are pending rows with no miss left::

   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 4 pins over; worst u_adapt.u_stats.memory_sums[164]$_DFF_P_/SI 0.3469 ns (at most 0.32)
   FAIL  drc          3 of 6 items passed
         fail pending/rule/V1.M1.EN.1: nothing fails under the pending row npml:drc:rule/V1.M1.EN.1: remove the row

The DRC deck finds no marker, so the V1 step cleared the last one. Setup
meets with +3.0 ps at SS and hold with +0.9 ps at FF and +23.2 ps at SS. The
slew miss is the same scan net as in SO5. The compliance report on E7 counts
17 clock-trunk violations, padding 0 and reserved tracks 0.

================================ ============ ============
figure                           SO5 (E6)     SO6 (E7)
================================ ============ ============
setup WNS func SS, ps            +3.7         +3.0
hold WNS func FF, ps             +1.9         +0.9
slew pins over, SS               4 (one net)  4 (one net)
clock slew at TT, ps             26.9         26.7
DRC markers judged               1            0
router rule faults               0            0
clock-trunk violations           142          17
static IR drop                   1.81%        1.81%
power, mW                        50.7         50.7
================================ ============ ============

Seventh signoff run
-------------------

SO7 read E9, the ECO stage of commit ceb25fb with the scan hop buffers and
the four stray-net passes, run by ``make eco`` in the second clean clone on
the stages of R4. The command's run and the project's own checks of ``make
signoff`` ran side by side, as two ``make`` calls. 27 checks passed. The one
failed check is the pair of slew rows in ``signoff/pending``, under which
nothing fails any more::

   FAIL  electrical   13 of 15 items passed, 1079 s
         fail pending/slew/func/SS: nothing fails under the pending row npml:electrical:slew/func/SS: remove the row
         fail pending/slew/shift/SS: nothing fails under the pending row npml:electrical:slew/shift/SS: remove the row

With the hop from ``history_sums[0][612]`` now driven by its own buffer, no
pin is over the slew limit in either mode. Setup meets with +4.7 ps at SS
and hold with +3.1 ps at FF and +22.8 ps at SS. The compliance report counts
0 violations of each rule, the targets report passes (insertion delay 289.4
ps at SS and 193.8 ps at FF, SLVT 13.7%), and all 16 chains shift in the
gate-level run. Every own check and its failing case passed.

================================ ============ ============ ============
figure                           SO5 (E6)     SO6 (E7)     SO7 (E9)
================================ ============ ============ ============
setup WNS func SS, ps            +3.7         +3.0         +4.7
hold WNS func FF, ps             +1.9         +0.9         +3.1
slew pins over, SS               4 (one net)  4 (one net)  0
clock slew at TT, ps             26.9         26.7         27.6
clock skew, ps                   29           29           30.7
DRC markers judged               1            0            0
router rule faults               0            0            0
clock-trunk violations           142          17           0
static IR drop                   1.81%        1.81%        1.81%
power, mW                        50.7         50.7         50.7
================================ ============ ============ ============

The pending rows were then removed, and the command was run again on the
same database.

Eighth signoff run
------------------

SO8 ran ``make signoff-run`` alone on E9 in the same clone, after the
pending rows were removed (commit 7dca5d4)::

   PASS  electrical   13 of 13 items passed, 1166 s
   PASS  drc          3 of 3 items passed, 1805 s
   PASS  routing      6 of 6 items passed, 1982 s
   SIGNOFF PASS npml: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals SO7's. The own checks of ``make signoff`` were not run
again for SO8, since the database is SO7's and they passed there. The DRC
deck read 72 of the die's 360 windows, as in every earlier run, and the SRAM
views are typical only, so timing through the SRAMs, IR drop and power are
estimates.

Release run by ``make signoff`` (SO9)
-------------------------------------

SO9 ran ``make signoff`` as one command in the second clean clone, at commit
0a9a7f2, whose ``signoff-run`` step now applies the release bars. The
content stamps of every stage matched, so no stage ran again and the command
and the own checks read E9. The first attempt stopped at once, because the
command refuses ``--record`` in a release run::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The release step therefore holds the figures to the committed
``runs/signoff.csv`` (SO8's), and a separate ``make signoff-record`` writes
the file after a change that moves them. The second attempt passed every
step in 68 minutes with eight threads::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS npml: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff steps passed: signoff-run check-floorplan check-compliance test-check-compliance check-targets test-check-targets check-scan-shift test-check-scan-shift check-reset-x test-check-reset-x

The lock check found the limits equal to their locked copy, and the record
check found all 20 figures within 2% of SO8's. Every figure of
the report equals SO8's: setup +4.7 ps at SS, hold +3.1 ps at FF and +22.8 ps
at SS in both modes, clock slew 27.6 ps, skew 30.7 ps, port skew 12.3 ps,
IR drop 1.81%, power 50.7 mW, 0 DRC markers on 72 of 360 windows, 28 of 30
and 20 of 20 mutants, 99.4% of lines and 99.2% of branches. The own checks
read the same as on SO7: 0 violations of each rule, insertion delay 289.4 ps
at SS and 193.8 ps at FF (an SRAM clock pin in both), SLVT 13.7% of 94,282
cells, utilization 53.4%, 0 of 267 ports misplaced, 0 of 1,414 rail segments
without a via stack, 16 chains shifting, and the four-state reset run clean
from an unknown start and with every clock gate closed. Each failing case
failed as it should.

SO9 did not rebuild the stages. They come from R4 (stages to the detailed
route, clean clone of 2c47ef3) and E9 (the ECO stage, clean clone of
ceb25fb), and their inputs are unchanged since, which the matching content
stamps show. A rebuild of every stage from an empty build folder (about
seven hours on eight threads) was not run at this commit.

Release run after the bench phases (SO10)
-----------------------------------------

The bench phases added for the second mutant draw (``mutants.rst``) change the
bench that signoff runs on the RTL and on both netlists, so SO10 ran ``make
signoff-run`` again on E9 at commit 1d3fcd6, in the same clone, with the
release bars::

   PASS  bench        15 of 15 items passed, 126 s
   PASS  gatesim      22 of 22 items passed, 1519 s
   PASS  mutants      2 of 2 items passed, 1616 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS npml: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every gate-level run of the longer bench passed on both netlists from three
random starts and from all ones. The RTL runs took 12.9 s against 11.6 s in
SO9. Every other figure equals SO9's, and the default mutant draw is
unchanged (28 of 30, 20 of 20). The own checks of ``make signoff`` do not read
the bench and were not run again.

DRC on further windows (D1)
---------------------------

signoff's DRC deck reads 72 of the die's 360 windows of about 9.7 x 9.8 um,
and ``--seed`` draws others. D1 ran ``signoff run --only drc --seed N`` on
E9's GDS for N = 2 to 18, seven threads each, one after another, at commits
0a9a7f2 to 1d3fcd6 (the GDS and the deck settings are the same in all). Every
draw passed with 0 markers judged, in 9 to 14 minutes::

   PASS  drc          3 of 3 items passed, 722 s
         note: the deck ran on 72 of the die's 360 windows; --seed draws others
         note: 33369 markers lie in 18 rules that stock blocks break too, and are not judged

Each draw's windows were located from the via shapes in the window files that
signoff wrote, by a scratch script that is not kept. With the default draw of
SO9, the 18 draws read 284 distinct windows. The map gives the die with north
up: ``#`` a window read in some draw, ``M`` a window not read that lies mostly
over an SRAM, ``o`` any other window not read::

   MoMMo#MM#oM##########ooo
   MoMMoMMMMoMM##########o#
   M#MM#MMMMoMM############
   M#MM#MMMM#M#############
   #####o#Moo##############
   ########################
   ########################
   ########################
   ########################
   ########################
   ##o#####################
   M##o####################
   M####################M#o
   M#############MoMMoM#M#o
   M#oooo#######oMoMooM##oo

Of the 76 windows never read, 46 lie mostly over an SRAM, whose layout is a
black box here, and 15 partly. The other 15 lie mostly along the south and
east edges. Later draws added few new windows (3 in the last four), so the
draw seems to favour windows with many shapes, and more seeds would not
reach the rest soon. The stock markers, which signoff does not judge, came
to between 32,278 and 34,414 a draw.

DRC on further windows of R7 (D2)
---------------------------------

D2 ran ``signoff run --only drc --seed N`` on R7's final GDS of commit
3c85354, the layout of release 1.0, for N = 2 to 11, seven jobs each and two
draws at a time, in 570 to 642 s a draw. Nine draws passed with 0 markers
judged. Draw 9 failed on one marker::

   FAIL  drc          3 of 4 items passed, 594 s
           fail rule/V1.M1.EN.1: 1 of 'Min. enclosure of V1 by M1 on at least two opposite sides : 5nm & 2nm' at (134.97, 25.26) in npml; stock blocks have none

The cut belongs to net ``_018634_`` and lands on pin B of the AND2x4
``_166847_``. The router placed it with the via of the grid's generated V1
rule (``via1_2_800_18_1_1_36_36``), whose M1 is the cut alone, so the pin
gives all of the enclosure. The cut's top lies 1 nm below the pin's end, and
the pin is as wide as the cut. The router holds this via legal, since the
technology LEF carries no such enclosure rule.

To see whether other cuts were alike, the kit's own deck lines for the rule
(the M1 and V1 layers and the two ``V1.M1.EN.1`` lines of the platform's
``asap7.lydrc``) were run over the whole of R7's final GDS. They found this
one cut and no other, in 3 min 53 s. On an 8 x 6.5 um clip around it, either
an M1 rectangle of VIA12's bottom shape (2 nm past the cut at both ends) or
one that reaches 5 nm past the cut's top removed the marker, and the clip's
other markers, all on its cut edges, stayed as they were. A first form of the
patch judged enclosure from the LEF's pin shapes instead, and flagged 58,618
of 303,474 V1 cuts on signal nets. The LEF pins do not cover all the M1 that
the cells' GDS has: on BUFx2's output, for one, a cut that the deck passes
reaches 9 nm past the LEF pin. So the GDS and the kit's deck locate the cuts.

The fix (commit eb4810c, on a maintenance branch from release 1.0, merged
into main) runs those deck lines on the ECO stage's final GDS, puts an M1
patch of VIA12's bottom shape on each marked cut in the routed database,
finishes the block again and requires the rule to find nothing. The remaining
draws of D2 were stopped so that the ECO stage could run again in R7's clone.

DRC on the patched layout (D3)
------------------------------

D3 ran ``signoff run --only drc --seed N`` on the final GDS of eb4810c
(release 1.0.1), three jobs each, beside SO14 and the own checks: draw 9,
which had found the cut, and the draws 12 to 18, which D2 had not reached.
Every draw passed with 0 markers judged, in 1,124 to 1,188 s a draw. The
stock markers, which signoff does not judge, came to between 32,220 and
34,037 a draw in D2 and D3. The default draw, in SO14, passed as well. The
windows that D2 and D3 read were not mapped, so how many of the 360 windows
some run has read on R7's layout is not known. D1's map was made on E9's
layout and was not made again.

Release 1.1 on the changed block (SO15, SO16)
---------------------------------------------

Release 1.1's configuration is ``signoff/npml_eco.toml``. It includes the
locked limits unchanged and takes the name ``npml``, so the lock and the
record check read them as before. Its netlist for ``equiv`` is the change
stage's synthesis of the new RTL, ``rtl`` compares the layout with
``rtl/``, and a ``[frozen]`` table holds the block to release 1.0.1's final
database: ports, pins, pin order, outline, clock tree and placement, with the
28 removed gates listed under ``except`` (``make frozen-except`` writes the
list from the stage's record). ``signoff/npml.toml`` stays release 1.0.1's.

SO15 ran every check, without the release bars, on C2's block through a
scratch copy of that configuration pointing at C2's files, and passed. SO16
is the release run of R8 at 558cf42, with the release bars::

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 28 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS npml: 30 passed; not applicable: antenna, rebuilt, levels, faults

SO15 and SO16 gave the same figures:

============================== =============== ===============
figure                         SO14 (1.0.1)    SO16 (1.1)
============================== =============== ===============
setup, func SS                 +13.9 ps        +13.9 ps
hold, FF and SS                +3.1, +20.8 ps  +3.1, +20.3 ps
clock skew, slew               30.4, 28.0 ps   30.4, 28.0 ps
IR drop                        1.84%           1.84%
power at TT                    50.4 mW         50.4 mW
DRC markers judged             0               0
mutants, control               29/30, 20/20    29/30, 20/20
lines, branches                99.4%, 99.2%    99.4%, 99.2%
cells synthesized, placed      91,437, 95,005  91,182, 95,056
cells added, removed           none            79, 28
cells moved, resized           none            0, 0
nets rerouted                  none            158
============================== =============== ===============

The new RTL synthesizes to 255 fewer cells than the old, since synthesis
restructures far beyond the change, but the layout takes only the changed
cones. The change stage's wire comparison (``change.rst``, Wire comparison),
run on R8's two final databases, accounts for the 158 nets rerouted: 49 nets
whose pins changed, 79 new nets, the 28 nets of the removed gates, and two
ordinary nets near the change that the router moved (``net11522``, and
``net12884``, the scan enable of the core ready flag's flop). The other 95,200
signal nets kept their wires exactly. Timing through the
SRAMs, IR drop and power rest on the typical-only SRAM views and are
estimates.

Signoff record of release 1.1 (SO17)
------------------------------------

``runs/signoff.csv`` held E9's figures on the previous RTL (setup 4.7 ps,
92,702 synthesized cells, 50.74 mW), within whose 2% SO13 to SO16 passed.
SO17 is ``make signoff-record`` in R8's clone after SO16, on the same
database, and wrote the file again: setup 13.9 ps, hold 3.1 ps, 91,182
synthesized cells, 50.40 mW, 46,452 timed endpoints and 527,150 um of wire.
It passed every check but ``record``, which a recording run does not judge::

   SIGNOFF PASS npml: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

DRC windows of release 1.1 (D4)
-------------------------------

D4 ran ``signoff run --only drc --seed N`` on R8's final GDS for the draws 1
to 8, four jobs each and two draws at a time, beside R8's own checks and its
record run. Every draw passed with 0 markers judged, in 879 to 1,066 s a
draw, with 32,255 to 33,657 stock markers, which signoff does not judge.

``make drc-windows`` places each draw's clips on the die's grid of 24 x 15
windows of 9.70 x 9.81 um, numbered row by row from the lower left corner
(``scripts/drc_windows.py``). Each clip holds the shapes that touch its window
grown by 0.6 um. No file of a draw names its windows, so the script finds each
one from where the clip's shapes lie and fails on a clip that does not fall on
the grid. The default draw of SO16 and the eight draws read 259 of the 360
windows (``drc_windows_d4.txt``). The 101 windows that no draw read are:

* 26 that lie mostly under the SRAMs, which have no layout of their own here;
  no draw on any layout has read one of them;
* 33 along the die's edges, which hold mostly taps and fill;
* 42 beside the SRAM rows and the core's edge, with few cells.

The draws do not take windows evenly. Each seed reads the same windows on
release 1.0.1's and release 1.1's layouts, the busy windows of the logic come
up in about a third of the draws, and the sparse ones near the SRAMs and the
edges seldom or never. On release 1.0.1's layouts the default draw and the
draws of D2 and D3 read 284 windows, and the windows that they left unread
overlap those above. Reading every window by further draws is not practical
at about 16 minutes a draw, and the windows under the SRAMs may never be
drawn, so no run has read all 360 windows of release 1.1's layout.

Release 1.1.1 on R8's cache (SO18)
----------------------------------

SO18 is the release signoff run of release 1.1.1 in run R9, ``make signoff``
at commit 18a458b with six threads and six jobs, on the change stage's result
on release 1.1's final database from R8's cache (``change.rst``). The
``[frozen]`` table holds it to release 1.1's database, with the 33 removed
gates under ``except``. The gate-level runs include every new bench step::

   PASS  frozen       7 of 7 items passed, 700 s
           note: placement: frozen.except allows 33 changes
   PASS  gatesim      24 of 24 items passed, 2407 s
   PASS  drc          3 of 3 items passed, 2496 s
   SIGNOFF PASS npml: 30 passed; not applicable: antenna, rebuilt, levels, faults

============================== =============== ===============
figure                         SO16 (1.1)      SO18 (1.1.1)
============================== =============== ===============
setup WNS, func SS             +13.9 ps        +13.9 ps
hold WNS, FF and SS            +3.1, +20.3 ps  +3.1, +20.8 ps
clock skew, slew               30.4, 28.0 ps   30.4, 28.0 ps
static IR drop                 1.84%           1.84%
power at TT                    50.40 mW        50.40 mW
DRC markers judged             0               0
mutants, control               29/30, 20/20    29/30, 19/20
lines, branches                99.4%, 99.2%    99.4%, 99.2%
cells synthesized, placed      91,182, 95,056  91,415, 95,077
cells added, removed           79, 28          54, 33
nets rerouted                  158             133
============================== =============== ===============

The control draw's one survivor is mutant 93, argued in ``mutants.rst``. The
``record`` check held every recorded figure within its margin, so
``runs/signoff.csv`` stays as SO17 wrote it. The figures that rest on the
typical-only SRAM views are estimates.

Release 1.1.1 from an empty build folder (SO19)
-----------------------------------------------

SO19 is the release signoff run of release 1.1.1 in run R11, one ``make
signoff`` at commit 5864db6 in a clean clone from an empty build folder, at
twelve threads and twelve jobs on an idle machine (``release.rst``). The
``[frozen]`` table holds it to release 1.1's database as in SO18, and the
run took 14.7 minutes::

   PASS  frozen       7 of 7 items passed, 394 s
           note: placement: frozen.except allows 33 changes
   PASS  gatesim      24 of 24 items passed, 764 s
   PASS  drc          3 of 3 items passed, 872 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS npml: 30 passed; not applicable: antenna, rebuilt, levels, faults

============================== =============== ===============
figure                         SO18 (R9)       SO19 (R11)
============================== =============== ===============
setup WNS, func SS             +13.9 ps        +13.9 ps
hold WNS, FF and SS            +3.1, +20.8 ps  +3.1, +20.8 ps
clock skew, slew               30.4, 28.0 ps   30.4, 28.0 ps
port skew, clk                 13.5 ps         13.5 ps
static IR drop                 1.84%           1.84%
power at TT                    50.40 mW        50.40 mW
DRC markers judged             0               0
mutants, control               29/30, 19/20    29/30, 19/20
lines, branches                99.4%, 99.2%    99.4%, 99.2%
cells synthesized, placed      91,415, 95,077  91,415, 95,077
cells added, removed           54, 33          54, 33
nets rerouted                  133             133
============================== =============== ===============

Every figure equals SO18's, since the final database has R9's digest. The
skew is the spread of the ``clk`` sinks' latencies at FF in signoff's timing
table (140.8 to 171.1 ps). The survivors are mutant 18 of the main draw and
mutant 93 of the control draw, both argued in ``mutants.rst``. The
``record`` check held every figure within its margin, so
``runs/signoff.csv`` stays as SO17 wrote it. The figures that rest on the
typical-only SRAM views are estimates.

Release 1.1.2 (SO20 and SO21)
-----------------------------

SO20 is the release signoff run of release 1.1.2 in run R12, ``make
signoff`` at commit e236277 on R12's final database, at twelve threads beside
other jobs (``release.rst``). The ``[frozen]`` table holds it to release
1.1.1's final database, with the 16 removed gates and the two new registers
under ``except``. Every check passed but ``record``::

   PASS  crossings    11 of 11 items passed, 292 s
   PASS  frozen       7 of 7 items passed, 337 s
           note: placement: frozen.except allows 16 changes
   PASS  slack        39 of 39 items passed, 349 s
   PASS  equiv        6 of 6 items passed, 741 s
   FAIL  record       17 of 20 items passed, 0 s
   SIGNOFF FAIL npml (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

``record`` failed on three figures that the shift-mode constraints moved:
timed endpoints (57,498 against 46,452, the 11,042 SE pins that ``scan_en``
now reaches), exceptions (11 against 12) and excepted endpoints (96 against
90). A recording run of ``slack``, ``exceptions`` and ``sdc`` alone wrote
them into ``runs/signoff.csv``, with ``constrained`` alone for the timed
endpoints. SO21 then ran the release bars again on the same database, at
commit 68ef71f with twelve jobs beside the own checks, and passed in about
13 minutes::

   PASS  crossings    11 of 11 items passed, 269 s
   PASS  frozen       7 of 7 items passed, 328 s
           note: clock_tree: frozen.except allows 2 changes
           note: placement: frozen.except allows 16 changes
   PASS  gatesim      24 of 24 items passed, 660 s
   PASS  drc          3 of 3 items passed, 710 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS npml: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of SO21 equals SO20's, which the table gives.

============================== =============== ===============
figure                         SO19 (R11)      SO20 (R12)
============================== =============== ===============
setup WNS, func SS             +13.9 ps        +13.9 ps
hold WNS, FF and SS            +3.1, +20.8 ps  +3.1, +19.2 ps
setup WNS, shift SS            not recorded    +781.7 ps
clock skew, slew               30.4, 28.0 ps   30.4, 28.0 ps
port skew, clk                 13.5 ps         15.2 ps
static IR drop                 1.84%           1.84%
power at TT                    50.40 mW        50.40 mW
DRC markers judged             0               0
mutants, control               29/30, 19/20    29/30, 20/20
lines, branches                99.4%, 99.2%    99.4%, 99.2%
cells synthesized, placed      91,415, 95,077  91,521, 95,095
registers                      11,046          11,048
cells added, removed           54, 33          34, 16
nets rerouted                  133             329
============================== =============== ===============

The port skew of 15.2 ps is that of the 10,991 ``clk`` registers that
``scan_en`` now reaches in shift mode, against a 0.5 ns bar there. In
functional mode it is 13.6 ps at FF. The hold slack at SS is 19.2 ps in both
modes. ``crossings`` lists the new synchronizer of ``rst_n`` in the ring node
as one crossing of its own entry. The main draw's survivor is mutant 18, as
in SO19, and the control draw has none. The figures that rest
on the typical-only SRAM views are estimates.
