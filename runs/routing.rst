First routes
============

Run R1 routed the placement of P2 with the clock trees of C1. Global routing
ended with no overflow, and the first pass of the detailed router left 27,814
markers, mostly end-of-line keep-out and recheck markers on M2::

   [INFO GRT-0018] Total wirelength: 690618 um
   [INFO DRT-0199]   Number of violations = 27814.

R1 was stopped in its second pass once C2 had fixed the SRAM clock pins, so
that the machine's memory served one router. Run R2 routed the trees of C2
in the same way. Global routing again had no overflow, with M2 at 41.6% and
M6 and M7 at 6.7% and 1.2% of their free tracks. Repair after global routing
left setup at +0.3 ps with 259 hold buffers. The detailed router converged in
41 minutes on ten threads, with a peak of 23.7 GB::

   [INFO DRT-0199]   Number of violations = 27837.
   [INFO DRT-0199]   Number of violations = 2866.
   [INFO DRT-0199]   Number of violations = 1772.
   ...
   [INFO DRT-0199]   Number of violations = 0.

The trunk nets were held to M6 and M7 by the global router's clock layer
range only. The detailed router left that range for short jogs, so the
compliance report counts 1,577 clock-trunk violations on R2, with 44, 83,
150 and 166 um of trunk wire on M2 to M5 against 2,930 and 2,403 um on M6 and
M7. Padding and reserved tracks show no violation.

========================================= ========== ============
figure                                    R1         R2
========================================= ========== ============
global route overflow                     0          0
global route wire length, um              690,618    689,650
detailed route markers, first pass        27,814     27,837
detailed route markers, last pass         stopped    0
signal wire length, um                    --         539,300
clock-trunk violations                    --         1,577
padding and reserved-track violations     --         0 and 0
========================================= ========== ============

Not checked on R1: anything after its first detailed pass.

Trunk nets on M6 and M7
-----------------------

The router's layer limits apply to the whole block, and its detailed stage has
no per-net layer range. Two trials on a copy of R2 tried to route the 92 trunk
nets again after their wires were removed, with every other net kept:

* Limited to M6 and M7, 48 of the 92 nets failed in the first 10% of the first
  pass (``DRT-0255 Maze Route cannot find path``). With M2 to M5 outside the
  allowed layers, the via stack from an M1 access point gets no routing edges
  below M6, so it cannot climb. The run also grew to 47.9 GB and was stopped.
* With the normal layers, the first pass left 243 markers, mostly on M6, and
  cut the trunk wire on M2 to M5 from about 370 to about 270 um. It did not
  remove it, and the run was stopped in its second pass for memory.

A route that meets the rule needs stacks built from each trunk pin to M6
before detailed routing, or a router with per-net layer limits. Neither has
been written, so the clock-trunk rule is still missed.

Route R3 and the first ECO
--------------------------

Run R3 (commit b9b333f) rebuilt the block from the floorplan with the M5 jogs
drawn as rectangles. Placement and the clock tree came out as in C2. Between
global and detailed routing the block was timed in shift mode alone::

   shift repair: slow hold WNS -123.8 ps before repair
   shift repair: fast hold WNS -96.9 ps before repair
   [INFO RSZ-0032] Inserted 163 hold buffers.
   shift repair: 4 port buffers
   shift repair: slow hold WNS 30.3 ps after repair
   shift repair: fast hold WNS 9.5 ps after repair

Global routing had no overflow before or after this step. The detailed router
went from 27,753 markers to 0 in 46 minutes on eight threads, sharing the
machine, with a peak of 23.1 GB.

The first ECO run (E1) on R3 read the block with extracted parasitics. Shift
mode held with +22.4 ps at SS and +4.0 ps at FF, below the 10 ps margin, so
102 hold buffers went in. In the flow's constraints setup was 0.0 ps at SS
and hold -2.0 ps at FF, and the repair changed 308 cells. An earlier ECO
trial that kept the unchanged wires had made the detailed router report
1,168,000 markers in its first pass, so E1 removed every signal wire and
routed the block again, which converged to 0 markers. The final placement
check then failed::

   [WARNING DPL-0011] Padding check failed (28).
   [ERROR DPL-0033] detailed placement checks failed.

The ECO sessions had placed their new cells without the padding rule loaded.
Both now load it before placement. E1 wrote no database, so the signoff run
below reads R3 as routed, without the ECO.

============================================ ========== ==========
figure                                       R2         R3
============================================ ========== ==========
shift-mode hold before detailed routing, SS  not timed  +30.3 ps
global route overflow                        0          0
detailed route markers, last pass            0          0
signal wire length, um                       539,300    538,986
============================================ ========== ==========

Run E2 (commit fd49282) repeated the ECO with the padding rule loaded. It put
in the same 102 shift-mode and 204 functional hold buffers, changed 308 cells,
routed the block again from 27,730 markers to 0 and passed the final placement
check. Its database has not been read by signoff or by the project's own
checks yet.

Clock trunk routed first (E3 and E4)
------------------------------------

On R3 the compliance report placed most trunk shapes below M6 near the grid's
via stacks. The grid lands an M6 and an M7 pad every 2.56 um along each rail,
in 95 columns, and a trunk wire on an M6 track that meets a pad went down
under it on M4 and M5 and came back up. Of the 1,552 shapes that failed in a
trial route of the trunk alone, 1,122 lay within 0.3 um of a pad column::

   clk: M5 wire (79.872 63.600) (79.896 63.644)
   clk: M4 wire (79.872 63.600) (80.184 63.624)
   clk: M5 wire (80.160 63.600) (80.184 63.644)

The detailed router takes no layer range for one net, but it can be given
the trunk alone. The ECO stage now routes the trunk first, with every other
signal net set special and without guides, and with M2 to M5 blocked over the
core except within 0.45 um of each trunk pin. The trunk is then held as
special wiring, which the router treats as fixed metal, the block is routed
globally again, and the other nets are routed in a session of their own. At
the end each trunk net gets its own wire back. Each variant was tried on the
trunk of R3's global route alone, in a scratch session, before it went into
the stage. T4 is the stage's own code:

===== ================================================= ========== ==============
trial trunk pass on R3's global route                   violations trunk on M2-M5
===== ================================================= ========== ==============
R3    trunk routed with every other net                 1,500      470 um
T1    trunk alone                                       1,552      438 um
T2    trunk alone, without the tree's non-default rule  1,341      376 um
T3    trunk alone, M6 tracks that meet a pad blocked    1,662      943 um
T4    trunk alone, M2 to M5 blocked outside pin windows 132        259 um
===== ================================================= ========== ==============

Blocking the M6 tracks that meet a pad left the trunk fewer M6 tracks and
sent whole runs down to M4 (one of 18.6 um), so that variant was dropped.
With M2 to M5 blocked the trunk pass still converged to 0 markers, in 22
iterations. The 132 shapes left lie where the windows of two pins overlap,
mostly a clock gate's output beside the first buffer it drives, or two
buffers of one net placed side by side, and at the ``clk`` port outside the
core, which the blockages did not cover. The router then joins the two pins
below M6. Windows for one net at a time, routed in turns, would close this.

Run E3 put the first form of this into the ECO stage, with all three passes in
one session, and stopped at the start of the second detailed pass with
``DRT-0218`` on ordinary nets. Run E4 (commit b0a8454) is the stage as it
stands. It moved 7 registers to a nearer leaf buffer (the farthest had been
82 um from its own), put in 6 buffers for slew, 207 hold buffers and one
setup buffer, and changed 317 cells. The trunk pass converged to 0 markers in
22 iterations, and the second pass from 28,152 markers to 0 in 38 minutes on
eight threads, with a peak of 25.4 GB. The compliance report counts 133
clock-trunk violations on E4, against 1,500 on R3::

   trunk wire by layer: M2 45.0, M3 68.4, M4 73.6, M5 73.8, M6 3006.5, M7 2509.0 um
   RULE clock_trunk: 133 violations

The held trunk brought a new fault. The router does not hold the
corner-to-corner spacing rule against special wiring, so where a signal net
passes a corner of the trunk near a pin the second pass left spacings that
signoff finds (23 on M2 and M3, 5 of them also in the DRC deck). They appear
in no marker of the router's own. A trial detailed pass in a fresh session on
E4's route, with every wire kept, found 115 spacing markers between the trunk
and signal nets, 46 of them on M6, where the trunk's non-default rule asks
for double spacing that signoff does not judge. It was still at 114 after
three iterations and was stopped. Taking the rule off the trunk before its
pass, and then a short repair pass, is the next step.

The router and its database need care in this scheme:

* A special net that still has guides stops the router (``DRT-0218 Guide is
  not connected to design``). The guides of the set-aside nets are cleared,
  and the block is routed globally again once the trunk is held. Guides
  written to a file and read back in gave the same error on the second pass.
* The router keeps its pin access points in the database. After a pass that
  routed only some nets, or on cells added by repair, it failed with
  ``DRT-0300 Preferred access point is not found`` or crashed in
  ``dbITerm::setAccessPoint``. The points are cleared before each pass.
* The router keeps its view of the block between calls in one session, so a
  second call still saw the set-aside nets as special. The other nets are
  therefore routed in a session of their own.
* Deleting a wire decoder in Tcl corrupted the session's heap; one decoder
  now serves every net.

Rebuild from a clean clone (R4)
-------------------------------

R4 ran ``make cts`` and ``make route`` with eight threads in a fresh clone of
commit 2c47ef3, with an empty build folder. Synthesis gave 92,716 cells. Every
figure read matches R2 and R3: +5.6 ps of setup and +9.8 ps of hold after the
tree, +0.3 ps of setup with 259 hold buffers after repair at global routing,
163 shift-mode hold buffers with +30.3 ps and +9.5 ps of hold at SS and FF,
and 0 markers in the last pass with 538,986 um of signal wire. The detailed
router took 1 hour 40 minutes this time, against 41 minutes for R2 on ten
threads, with a peak of 23.5 GB. For part of that time a trial of three
threads ran beside it.

Narrower trunk pin windows (T6)
-------------------------------

T6 routed the trunk alone on R4's global route, with every pin window cut
back to less than half the gap to the nearest other trunk pin (no less than
0.054 um) and the blockages taken out to the die edge, so that they also
cover the ``clk`` port. 240 of the 812 windows were narrowed. The pass did
not converge. It went from 829 markers after the first iteration to 117
after 64 and stopped with an error, as the stage requires::

   trunk route: 117 markers after the trunk pass
   58 Short, 50 Metal Spacing, 8 Lef58EolKeepOut, 1 Lef58SpacingEndOfLine

Every marker is between a trunk net and a blockage, 89 of them on M2 and
M3, spread over 43 nets of the register tree and the gated clocks of
``u_adapt``. We read this as narrowed windows that leave no room for a via
stack beside the pin, but the markers were not traced one by one. The
variant was dropped, and the stage keeps windows of 0.45 um. A second trial
with the router's via generation turned off had the same counts as T6 half
way through its first iteration and was stopped to free memory.

Generated V1 vias
-----------------

The V1 enclosure marker of SO4 comes from a via that the router generates,
whose M1 box is the cut itself. A count on R4's route shows how common such
vias are on signal nets:

=============================== ===========
via                             count on R4
=============================== ===========
VIA12 (kit LEF)                 246,370
via1_2_800_18_1_1_36_36 (made)  57,083
VIA23 (kit LEF)                 621,039
VIA34 (kit LEF)                 68,973
=============================== ===========

A fifth of the V1 vias are generated ones, and only those that land at the
very end of a pin break the deck's rule. Turning generation off would take
that share of the pin access away from the router, so the V1 blockages at
pin ends remain the fix. They still cover only the clock gates.

Next ECO (E5)
-------------

Commit 2403f3b changes the ECO stage for the misses of SO4:

* Setup is repaired with 20 ps of margin instead of 10, since E4's new route
  took about 17 ps from the path that missed.
* Slew and capacitance are repaired 15% short of their limits instead of 5%,
  since E4's new route raised the worst slew by 13%.
* After fill, a last detailed pass in a session of its own routes the block
  with the trunk as ordinary wiring again, so that the router sees the
  corner spacings near the trunk's pins as markers. The tree's non-default
  rule is taken off the trunk nets first.

E5 ran this stage on R4. Its shift-mode step put in 102 hold buffers, the
same as E4, and it moved 7 registers to a nearer leaf buffer. With the wider
margins, repair found 10 nets short of the slew margin (15 buffers) and only
7 endpoints within 20 ps of setup, which 3 threshold swaps, a buffer and a
clone brought to +20.7 ps. 207 hold buffers followed, and 329 cells were new,
resized or moved, against 317 in E4::

   [INFO RSZ-0038] Inserted 15 buffers in 10 nets.
   [INFO RSZ-0094] Found 7 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 207 hold buffers.

The trunk pass converged to 0 markers after its 25th iteration and held the
92 trunk nets as 25,778 special shapes. The run was stopped at the start of
the main detailed pass, so the route, the repair pass after it and every
change of this stage have not been judged yet.

Stray trunk shapes (T8, T9)
---------------------------

E6 is the ECO stage of commit 2403f3b run again on R4 in full. Its trunk
pass converged to 0 markers in 25 iterations, as in E5. We released its held
trunk into a copy and ran the compliance report on it, listing every
violation, and sorted the 142 stray shapes by where they lie:

========================================================= ======
stray shape on E6's trunk pass                            shapes
========================================================= ======
inside another trunk net's pin window only                94
inside a window of its own net, with no via stack there   43
inside a window of its own net only                       5
========================================================= ======

Most are short jogs from M6 down to M5 (or M4) and back, of 0.1 to 0.3 um,
inside the window of another trunk net's pin, where the blockages leave M2
to M5 open. The rest join two pins of one net on M2 and M3 where their
windows meet, with the via stack at only one of them. Narrowing every window
(T6) did not converge, and narrowing one net's facing windows alone does not
reach the first group.

T8 ran the trunk pass on R4's global route with the windows of one net cut
back at the middle of the gap on the side facing its other pins, wherever
the pins are more than 0.3 um apart, and with the blockages taken to the die
edge. 34 of 812 windows were cut back. It went from 278 markers after the
first iteration to 102 half way through the second, but at four threads
beside E6 each iteration took half an hour, so it was stopped in favour of
T9.

T9 took E6's held trunk and found the trunk nets with a shape below M6
outside their own pin windows (17 nets by the trial's test, which did not
yet ask for a via stack in the window). Only those nets were given up and
routed again, in a session of their own, after a new global route, with
only their own pin windows open and the cut-back windows of T8. The other
75 nets stayed held as fixed metal. The pass converged in three
iterations::

   trunk cleanup: 17 trunk nets to route again
   trunk route: M2 to M5 blocked over the die in 543 rectangles a layer, outside 107 pin windows, 6 cut back
   trunk cleanup: 0 markers after the pass

The compliance report on the result counts 27 violations, against 142 before::

   trunk wire by layer: M2 44.4, M3 64.6, M4 68.4, M5 69.4, M6 3013.5, M7 2539.8 um
   violations: 27

They lie on four nets. Three of them join two pins of their own net on M2
and M3 with the stack at neither pin box, which the trial's test let
through, and one (``delaynet_2_clk``) jogs to M5 inside the window of
another net routed in the same pass. Commit 13c43d6 puts this into the ECO
stage as two such passes after the trunk pass, each in a session of its own.
Its test of a stray net is the compliance report's, with the stage's 0.45 um
reach: a shape below M6 must lie in one of the net's own pin windows that
holds a V5 via of the net. On E6's trunk this test finds 19 nets before the
first pass and, on T9's result, the same four nets as the report.

V1 blockages after the main pass
--------------------------------

The V1 enclosure marker of SO4 is at the lower end of the B pin of an
AND2x6, a single M1 rectangle exactly as wide as the cut, where a generated
via sits 1 nm inside the end. Commit 4afa59d adds a step to the repair pass:
every V1 cut that lies less than 2 nm from the end of a pin made of one M1
rectangle as wide as the cut, with no M1 of its via beside it or past that
end, gets a V1 blockage over that end, so that the repair pass moves the
via. On R4's route the step finds 4 cuts, at the clock gates' ENA and SE
pins, where SO3 traced four of its six markers. L-shaped pins are left out.
R4's route has 3,307 cuts within 2 nm of the straight end of an XOR2 or
XNOR2 pin. The deck reads a fifth of the die, and SO1 to SO4 reported at
most six V1 markers each, so such cuts do not break the rule.

Stray-net passes in the stage (E7, T10)
---------------------------------------

E7 is the ECO stage of commit 13c43d6 on R4, run by ``make signoff`` in a
second clean clone. Its shift-mode step, repair and trunk pass gave the same
figures as E6 (329 cells changed, 0 markers after the trunk pass). The two
stray-net passes then worked as follows::

   pass 1: 19 stray trunk nets routed again, 0 markers, 3 stray nets left
   pass 2:  3 stray trunk nets routed again, 0 markers, 2 stray nets left

The compliance report on E7's trunk after the two passes counts 17
violations, against 142 on E6. The main detailed pass around the held trunk
then converged to 0 markers in 1 hour 29 minutes (peak 23.9 GB), and the
report on that routed block, with the trunk released, still counts 17. At
the start of the repair pass the V1 step of commit 4afa59d found one cut,
at the B pin of the AND2x6 cell at (66.71, 76.79), the place of SO5's V1
marker::

   eco repair: V1 blockage at the end of _102253_/B
   eco repair: 1 V1 blockages at pin ends under a cut

The repair pass then converged to 0 markers.

The two stray nets left after the passes are the outputs of the clock gates of the FIR LMS and the predictor LMS, each with two pins: the
gate's GCLK and the first buffer of its tree. The predictor LMS pair sits
0.21 um apart, closer than the 0.3 um below which windows were left whole, so
the router joined the pins on M2 and M3 and never went up to M6. The FIR LMS
pair is 1.4 um apart, and its route ran on M2 through the open window of
``delaynet_2_clk``, which was routed in the same pass.

Commit 7a88b5b changes the passes for both cases. A pass now takes only stray
nets whose pin windows lie at least 2 um from those of every net already
taken, and passes after the first cut apart every pair of one net's windows
that meet, however close. There are up to four passes. On E6's trunk the
first pass would take 14 of the 19 stray nets. T10 ran the second pass of
this form on E7's trunk after its two passes::

   trunk route: 2 stray trunk nets, 2 of them apart enough to route again now
   trunk route: 0 markers after the trunk pass
   trunk route: 0 stray trunk nets left

The compliance report on T10's trunk counts 0 clock-trunk violations, with
42.8 um of trunk wire on M2 in via stacks at pins. The block around it has
not been routed in this form yet, and the repair pass after the main route
releases the trunk, so the count on a routed block is still to be measured.

Slew on the final route (T13, T14, E8)
--------------------------------------

SO5 and SO6 failed one scan net over the slew limit at SS. The ECO's repair
reads the parasitics of the route before it, where the hop from
``u_adapt.u_stats.history_sums[0][612]`` to ``memory_sums[164]`` (98.6 um
between pins) had 16.8 fF and 222 ps, under the 15% margin. The ECO then
routes the block again, and its own route gave the net 24.8 fF and 347 ps.

T13 tried a slew repair after the ECO, on parasitics extracted from E7's
final route. The extraction matched signoff's figure exactly, and
``repair_design`` with a 5% margin found only this net::

   u_adapt.u_stats.memory_sums[164]$_DFF_P_/SI  320.0  346.9  -26.9 (VIOLATED)
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.

The two nets on the new buffer lost their wires, the trunk was held, and the
router was started on the routed block. Its first iteration reported
1,154,714 markers at 30% of the block, at 28 GB and rising, and T13 was
stopped so that it would not take the memory of the run beside it. This is
the same failure as the ECO trial before E1, so a repair after the final
route is not possible here until the router can route a few nets on a
routed block.

The fix went ahead of the ECO's route instead. Every scan hop that a flop or
latch drives over more than 60 um now gets a BUFx2 beside the register,
which then drives the hop alone, before the repair and the new route (commit
ceb25fb). On E7's route four hops are longer than 60 um, at 62.0, 82.5
(from the lockup latch), 98.6 and 115.4 um, and the next longest from a
register is under 60 um. The longer hops behind port buffers and repair
buffers are driven by buffers already. T14 ran the step alone on E8's
shift-mode database and buffered the same four hops.

E8 was the ECO stage of commit 7a88b5b, in the second clean clone. It was
stopped in its trunk pass so that the scan hop step could go into the same
run, which is E9.

ECO run E9
----------

E9 is the ECO stage of commit ceb25fb on R4, run by ``make eco`` in the
second clean clone with eight threads. It has both the stray-net passes of
commit 7a88b5b and the scan hop buffers. The shift-mode step and the repair
gave E7's figures again (102 shift-mode hold buffers, 15 slew buffers in 10
nets, 207 hold buffers), with the four hop buffers on top, 333 cells changed
in all::

   eco route: scan hop u_adapt.u_stats.history_sums\[0\]\[612\]$_DFF_P_ to u_adapt.u_stats.memory_sums\[164\]$_DFF_P_, 98.6 um, buffered
   eco route: 4 long scan hops buffered

The trunk pass left 20 stray nets, and the four stray-net passes took them
down in turn::

   pass 1: 15 of 20 stray nets routed again, 0 markers, 7 left
   pass 2:  5 of 7, 0 markers, 3 left
   pass 3:  2 of 3, 0 markers, 1 left
   pass 4:  1 of 1, 0 markers, 0 left

The compliance report on the trunk after pass 4 (released, the rest not yet
routed) counts 0 clock-trunk violations. The main detailed pass converged to
0 markers in 1 hour 19 minutes (peak 24.6 GB), and the report on that routed
block counts 0 violations of each rule. In the repair pass the V1 step found
no cut at a pin end beyond the 16 clock-gate ends, and the pass went from 1
marker to 0 in 32 minutes.

Route once (R5, R6)
-------------------

The stages up to E9 routed the block twice: the route stage ran the flow's
own detailed route, and the ECO stage repaired that route and routed every
net again with the trunk first. Commit 432256e moves the ECO's repair ahead
of the one detailed route. After the flow's global route and the shift-mode
hold step, the route stage now moves the far leaf registers, buffers the
ports and the long scan hops, and repairs slew, setup and hold on the global
route. It then routes the trunk first, runs the stray-net passes and routes
every other net once around the held trunk.

R5 ran this stage on R4's clock tree in the second clean clone and stopped in
the repair step::

   [ERROR EST-0104] inconsistent parasitics state
   Error: route_repair.tcl, 91 EST-0104

The scan hop buffers were inserted with ``insert_buffer`` while global routing
was incremental and its parasitics were loaded. Commit 1f04529 makes every
netlist edit of the step (leaf moves, port buffers, hop buffers) before the
block is routed globally for the repair. The rerun passed that point and was
then stopped in the hold repair, so that R6 had the machine::

   route repair: slow setup WNS -22.3 ps, hold WNS 23.7 ps before repair
   route repair: fast setup WNS 183.0 ps, hold WNS 7.1 ps before repair
   [INFO RSZ-0094] Found 34 endpoints with setup violations.
   [INFO RSZ-0046] Found 6956 endpoints with hold violations.

R6 is ``make signoff`` in a clean clone with the new RTL, at twelve threads.
Its stages up to the clock tree ran at commit dc06e13 from an empty build
folder. It was then moved to commit 831dff6, whose inputs to those stages
are the same, so their content stamps held and the run went on from the
route stage.

A repair after the route (T15 to T19)
-------------------------------------

The ECO stage was meant to repair what the extracted route still shows and
route only the changed nets. T13 had stopped at 1,154,714 markers in the
router's first pass, and its log shows why that looked like a full route:
the router read 807,270 guides, one set for every net, and its track
assignment laid 385,437 vertical and 267,673 horizontal wires. The router
does leave a net alone in its first three passes when the net already has a
wire, so the guides of routed nets were the first suspect. Five trials on
E9's routed database followed, at four threads:

===== ============================================== ======================
trial what ran                                       router, first pass
===== ============================================== ======================
T15   hold repair (40 buffers, 1,496 nets rewired),  0 at 20%, 1,158,742
      guides cleared on the 93,700 routed nets,      at 30%, stopped
      router in the same session
T16   the router's DRC check alone, no change        35.8 GB after 20 min,
                                                     stopped
T17   no change, router in a fresh session           0 at 10% to 40%
T18   ECO in two sessions (65 shift-mode and 697     0 at 20%, 1,158,035
      hold buffers, 1,517 nets rewired, global       at 30%, stopped
      route and fill), router in a fresh session
T19   cells on the worst setup path swapped to their setup 4.7 to 12.5 ps,
      SLVT twins, up to a 12 ps margin               7 swaps, no cell moved
===== ============================================== ======================

T15 read only 10,946 guides and laid 8,871 track wires, so the guides were not
the cause, and the same count of markers came back in T18, where the router
ran alone on a database written by the repair session. The routed block read
afresh with no change (T17) stayed clean, which is also how the repair pass of
E9 ran. What the repair sessions share is that fillers were removed and cells
were placed and routed globally before the database was written. Which of
those the router trips on was not found. We stopped bisecting, since each
trial costs half an hour and up to 36 GB.

Commit 831dff6 therefore changes no wire after the route. Hold is repaired
before the route with 20 ps of margin in both modes, twice the flow's, since
R4's route, repaired to 10 ps on its global route, read -2.0 ps at FF once
extracted. The route
stage ends with the repair pass of E9 (fresh session, every wire kept, trunk
released) for the spacings near the trunk's pins. The ECO stage extracts the
routed block and swaps cells on the worst setup path to their SLVT twins,
which have the same width and pins, until setup has 5 ps of margin, as T19
did. Cells on the worst hold path take slower twins in the same way until
hold has 3 ps, each kept only while setup holds its margin. On E9 with a 6 ps
hold margin (T23) 33 such swaps took hold at FF from +3.1 to +6.0 ps and left
setup at +12.5 ps. The stage reports shift-mode hold and adds no buffer. A
miss that no swap reaches would now show in signoff, not be repaired.

Shift-mode hold at 20 ps
------------------------

R6's first pass through the route stage, at commit 831dff6, repaired
shift-mode hold on the global route with 20 ps of margin. The repair found
3,859 endpoints under it and had put in 1,900 buffers, with the worst
endpoint still at -65.7 ps and the total unchanged, when it was stopped::

   [INFO RSZ-0046] Found 3859 endpoints with hold violations.
        200 |       0 |     236 |            0 |    +0.1% | -65.708 | -1021.090 | u_handshake.access_data[6]$_DFFE_PP_/D
       1800 |       0 |    1818 |            0 |    +0.8% | -65.708 | -1021.090 | u_handshake.access_data[6]$_DFFE_PP_/D

The same database with the flow's 10 ps (T21) found 18 endpoints, put in 168
buffers and reached +10.0 ps at FF. That path has 9.6 ns of setup slack in
shift mode, so the margin, not the path, stalled the repair. Commit 4ef1589
keeps 10 ps for shift-mode hold, which R3's route cut to +4.0 ps, and lowers
functional hold to 15 ps. R6 was started again from the route stage at that
commit.

R6's route stage, second pass
-----------------------------

On the new RTL the repair on the global route put in 2,046 hold buffers, 17
slew buffers in 12 nets and 4 setup buffers, and resized 68 cells, 57 of them
to another threshold voltage::

   route repair: slow setup WNS 10.5 ps, hold WNS 32.7 ps after repair
   route repair: fast setup WNS 186.2 ps, hold WNS 14.9 ps after repair
   route repair: 2132 cells new, resized or moved

The trunk pass routed the 84 trunk nets to 0 markers and held them as 25,103
special shapes. The first stray-net pass took 14 of 19 stray nets and left 6.
The second stopped the stage on one marker that no iteration removed::

   violation type: Metal Spacing
        srcs: obstruction:  obstruction:  obstruction:  obstruction:  net:u_adapt.u_lms.gated_clk
        bbox = (164.1700, 53.1000) - (164.1730, 53.1180) on Layer M2

Its only other sources are the M2 to M5 blockages that the pass puts outside
the pin windows and removes afterwards, so the spacing is to metal that never
reaches the layout. Commit c0640eb counts such a marker (one net and the
pass's blockages, on M2 to M5) apart and lets the stage go on, and any other
marker, or one that the count cannot read, still stops it. The count was seen
to take this marker apart and to keep a net-to-net spacing and an M7 short as
markers. R6 was then carried on by hand from the second stray-net pass at
that commit, with the same steps as the stage::

   pass 2: 4 of 6 stray nets routed again, 0 markers, 2 left
   pass 3: 2 of 2, 0 markers, 0 left

The main detailed route around the held trunk then went from 27,915 markers
after its first iteration to 2,982 after its second, as R4 did (27,837 and
2,866), and R6 was stopped there, since the session ended. The repair pass,
the ECO stage and signoff have not run on the route-once flow yet.

R7's route stage
----------------

Run R7 ran the whole route stage in one go from an empty build folder at
aa826e9: the same global route, repair and trunk as R6, the stray nets in
three passes, the main detailed route to 0 markers in eight iterations (48
minutes, peak 24.7 GB) and the repair pass to 0 markers. Its ECO stage, once
fixed to keep the router's patch shapes, made one swap, and signoff passed on
the result (SO12). The figures and times are in ``release.rst``.

Why the repair after the route saw a million markers (T28 to T30)
-----------------------------------------------------------------

The trials of the repair after the route all extracted parasitics before the
router, and T17, which stayed clean, did not. T13 and T15 extracted in the
router's own session, and T18's shift-mode session extracted and then wrote
the database that its route session read::

   t13.out         [INFO RCX-0045] Extract 94550 nets
   t13.out             Completing 30% with 1154714 violations.
   t18_shift.out   [INFO RCX-0045] ...
   t18_route.out       Completing 30% with 1158035 violations.
   t17.out             Completing 30% with 0 violations.

Extraction orders each net's wire again and drops the router's patch shapes,
as it did to R7's ECO stage (SO11). On release 1.0.1's final database it took
the wire data from 10,017,891 entries to 4,514,229 and the patches from
167,853 to 0, and the router then reads the rest as shorts, minimum areas and
opens. The count appears at 30% because the first pass reports only when a
quarter of its workers has finished. The other suspects changed nothing:

===== ===================================================== =====================
trial what ran, on release 1.0.1's final database           markers
===== ===================================================== =====================
T28   router's DRC check of a 20 x 20 um window, as built   36
T28   the same after extraction                             45,370
T28   after removing fill, after an incremental global      36, 36, 36
      route pair, with the trunk held
T29   router's first pass over 2,842 nets of a window,      0
      every other net set aside
T29   the same after extraction                             110,472 at 30%
===== ===================================================== =====================

The guides of untouched nets (807,270 in T13, 10,946 in T15), the held trunk,
fill, the reserved-track blockages and pin access (no DRT-1231 in any log)
did not move the count. The ECO stage of release 1.0.1 already writes its swaps
onto a fresh copy of the routed database, so no released layout carries
extracted wires.

T30 routed two new buffers on the routed block with every other net's wire
kept. With every untouched net held as special wiring the router reached 0
markers in 3.5 minutes at four threads, and with the 1,017 nets within 5 um of
the change kept as ordinary nets, so that the router checks every rule against
them, it reached 0 in 22 minutes and 14.2 GB. The wires of all 95,261 untouched
nets came out byte for byte the same. The hold step of the trunk route writes
its boxes without a shape type, which the router reads as paths with half a
width added at each end, so held wires looked longer than they are and the
first form left one corner spacing that a check found afterwards. Boxes typed
as core wiring cured that. The change stage routes in a session of its own on
a database that no extraction has touched.
