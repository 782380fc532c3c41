Release runs
============

Each release is named by its commit. Release 1.0.1 was made on a maintenance
branch from release 1.0 and merged into main, release 1.1 is a functional
ECO on release 1.0.1's routed block, release 1.1.1 one on release 1.1's, and
release 1.1.2 one on release 1.1.1's.

======= ======= ===================================== ==================
release commit  build                                 signoff run
======= ======= ===================================== ==================
1.0     3c85354 R7, from an empty build folder        SO13, SIGNOFF PASS
1.0.1   eb4810c R7's clone, ECO stage and signoff     SO14, SIGNOFF PASS
1.1     558cf42 R8, base stages from R7's cache       SO16, SIGNOFF PASS
1.1.1   18a458b R11, from an empty build folder       SO19, SIGNOFF PASS
1.1.2   115bd1e R12, from an empty build folder       SO21, SIGNOFF PASS
======= ======= ===================================== ==================

Release 1.0 (run R7)
--------------------

Release 1.0 is commit 3c85354. Its signoff run SO13 gave SIGNOFF PASS with
the release bars, 29 checks passed and no item pending, and every own check
passed with its failing case. No target was missed.

Run R7 is ``make signoff`` in a clean clone with an empty build folder, at the
Makefile's defaults: twelve threads, twelve signoff jobs and the route-once
form. The machine has 15 cores and 48 GB. It took three invocations of
``make signoff`` in the same clone, each at a later commit:

* At aa826e9, from the empty build folder, every stage ran in one go up to the
  signoff run SO11, which failed on a fault of the ECO stage (below). The
  own checks that follow it were stopped.
* At 30a9aac, which fixes the ECO stage's script and nothing else, make kept
  every stage up to the route, whose inputs had not changed, and ran the ECO
  stage and every signoff step. The signoff run SO12 passed, and every own
  check passed but one: the failing cases of the scan shift check failed as
  they must, but the test held them to E9's chain lengths, which the RTL fix
  had moved.
* At 3c85354, which derives those counts from the chain length and changes
  no stage input, make ran no stage and ran every signoff step again:
  SO13 and every own check with its failing case. All of them passed, in 52
  minutes.

Stage times
~~~~~~~~~~~

The times are from the clock at each step of the log. No other run used the
machine except trial T24, which ran global placement on eight threads from
18:06 to 18:18 beside the route stage's repair step, which uses one core.

=========================== ======== ===== ======= ==================================
stage                       commit   start minutes what it did
=========================== ======== ===== ======= ==================================
synthesis                   aa826e9  17:08 6.5     91,437 cells
floorplan                   aa826e9  17:14 4.4     frozen outline, grid, macros
global placement            aa826e9  17:19 9.3     with stage checks
placement                   aa826e9  17:28 4.4     repair, detailed placement, checks
clock tree                  aa826e9  17:32 4.4     tree, SRAM leaf buffers
route: global route         aa826e9  17:37 11.4
route: shift-mode hold      aa826e9  17:48 3.9     168 buffers, 6 port buffers
route: repair, trunk        aa826e9  17:52 48.8    repair on the global route, trunk pass
route: stray trunk nets     aa826e9  18:41 21.4    four passes
route: main detailed route  aa826e9  19:02 53.0    8 iterations to 0 markers, fill
route: repair pass          aa826e9  19:55 16.1    0 markers
ECO, finish, GDS            aa826e9  20:11 11.2    the faulty database, see below
signoff run SO11            aa826e9  20:23 24.4    SIGNOFF FAIL
ECO, finish, GDS            30a9aac  20:47 10.8    one swap
signoff run SO12            30a9aac  20:58 17.1    SIGNOFF PASS
own checks, views, package  30a9aac  21:15 38.3    one failing case missed its count
signoff run SO13            3c85354  21:55 15.1    SIGNOFF PASS
own checks, views, package  3c85354  22:10 37.1    every check and failing case
=========================== ======== ===== ======= ==================================

Taken once each, the steps that one ``make signoff`` from an empty build
folder runs are the stages from synthesis to the route (3 hours 4 minutes at
aa826e9), the ECO stage (11 minutes at 30a9aac) and the signoff run with the
own checks, views and package (52 minutes at 3c85354): about 4 hours 7 minutes
at twelve threads, inside the four and a half hours aimed at. No single
invocation ran all of them.

The route stage
~~~~~~~~~~~~~~~

The global route is the same as R6's (the flow's digest of ``5_1_grt.odb`` is
``05ced4566e86e385064b`` in both), and every figure below up to the main
detailed route is R6's too.

* Shift-mode hold: 168 hold buffers and 6 port buffers, shift hold +10.0 ps
  at FF on the global route.
* Repair on the global route: 10 registers moved to a nearer leaf buffer, 3
  long scan hops buffered (87 to 117 um), 2,046 hold buffers; 2,132 cells new,
  resized or moved::

     route repair: slow setup WNS -10.2 ps, hold WNS 17.3 ps before repair
     route repair: fast setup WNS 186.2 ps, hold WNS 6.8 ps before repair
     route repair: slow setup WNS 10.5 ps, hold WNS 32.7 ps after repair
     route repair: fast setup WNS 186.2 ps, hold WNS 14.9 ps after repair

* Trunk pass: the 84 trunk nets to 0 markers.
* Stray trunk nets: 19, then 6, 2 and 0. The second pass counted one marker
  against its own blockages alone, apart, as commit c0640eb does, and went on.
* Main detailed route around the held trunk: 27,915, 2,982, 1,826, 49, 13, 9,
  9 and 0 markers in eight iterations, in 48 minutes, with a peak of 24.7 GB.
* Repair pass with the trunk released: 0 markers.

The ECO stage
~~~~~~~~~~~~~

On the extracted route, setup met its 5 ps margin with nothing to swap, and
one cell on the worst hold path took a slower twin::

   eco timing: slow setup WNS 13.9 ps, hold WNS 18.8 ps on the extracted route
   eco timing: fast setup WNS 182.0 ps, hold WNS -0.2 ps on the extracted route
   eco timing: slow setup WNS 13.9 ps, hold WNS 18.8 ps after 1 swaps
   eco timing: fast setup WNS 182.0 ps, hold WNS 3.1 ps after 1 swaps
   eco shift: slow hold WNS 33.0 ps on the extracted route
   eco shift: fast hold WNS 8.5 ps on the extracted route

SO11: the fault of the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The signoff run on the ECO database of aa826e9 failed three checks, and
passed 26, timing among them (setup +13.9 ps, hold +3.1 ps)::

   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 19 wires, vias or pins of the database are missing from the GDS
   FAIL  drc          2 of 10 items passed
           fail rule/V1.M2.EN.2: 24341 of 'enclosure of V1 by M2 on one side : 5nm'
           fail rule/M3.S.6: 1410 of 'Min. corner-to-corner spacing between two M3 : 20nm'
           (and six other rules, 1 to 217 markers each)
   FAIL  routing      5 of 21 items passed
           fail rules/Corner_Spacing/M3: 9500
           (and seven other rules)
   SIGNOFF FAIL npml (not signed off): 26 passed; failed: routing, drc, lvs

The markers lay all over the block, while the router had left 0. At a V1
under a V2 with no M2 wire, E9's GDS has an M2 pad of 37 nm and R7's one of
28 nm, which encloses the cut by 5 nm on each side and fails the rule. The
routed database before the ECO stage held 169,625 patch shapes written by the
router, and the ECO stage's database 1,773. The ECO stage extracts the route
and then wrote the database that it had extracted, and extraction orders each
net's wire again without the patches. The earlier ECO forms routed the block
again after extracting it, which wrote the patches anew, so this had not shown
before.

Commit 30a9aac times the extracted database as before, then reads the routed
database again into a second database, makes the same swaps there and writes
that. Trial T25 ran the new script on R7's routed block: the same swap and
figures, and all 169,625 patches in the database that it wrote.

SO12 and SO13: the signoff runs at 30a9aac and 3c85354
-------------------------------------------------------

The signoff run of ``make signoff`` at 30a9aac, with the release bars, passed
in 17 minutes with twelve jobs. SO13, at 3c85354 on the same database,
passed in 15 minutes with the same figures. SO12's lines::

   PASS  lvs          7 of 7 items passed, 414 s
   PASS  routing      6 of 6 items passed, 900 s
   PASS  drc          3 of 3 items passed, 956 s
           note: the deck ran on 72 of the die's 360 windows; --seed draws others
           note: 32652 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS npml: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are within 2% of those in ``runs/signoff.csv`` (E9's, on the
previous RTL), so the file was not written again.

======================================= ==================== ====================
figure                                  SO12 on R7           SO9 on E9
======================================= ==================== ====================
setup WNS, func SS, ps                  +13.9                +4.7
hold WNS, FF (func and shift), ps       +3.1                 +3.1
hold WNS, SS, ps                        +20.8                +22.8
clock skew, ps                          30.4                 30.7
clock slew TT, ps                       28.0                 27.6
port skew, ps                           13.5                 12.3
DRC markers judged                      0                    0
IR drop                                 1.84% (12.9 mV)      1.81% (12.7 mV)
power TT, mW                            50.4                 50.7
synthesized cells                       91,437               92,702
placed cells                            95,005               94,282
cell area, um2                          12,984               12,972
utilization, routed                     53.4%                53.4%
wire length, um                         526,798              536,483
mutants                                 29 of 30, 20 of 20   28 of 30, 20 of 20
lines and branches                      99.4%, 99.2%         99.4%, 99.2%
======================================= ==================== ====================

Timing through the SRAMs, power and IR drop rest on the typical-only SRAM
views and the specified SRAM powers, and are estimates.

Thread count
~~~~~~~~~~~~

T24 ran global placement of R7's floorplan on eight threads, in a clone of
aa826e9 beside R7's route stage, and wrote the same database as R7's twelve
threads (digest ``89ae271afe5676d7ab97``). It took 649 s against R7's 471 s,
but its one-thread steps also took half as long again as R7's (31 s against
21 s), so R7 loaded the machine and the trial does not measure the gain.
Global placement used about three cores at twelve threads. The detailed
router, which is the longest step, was not run at eight threads on this RTL;
E6's main detailed route at eight threads took 78 minutes, against 48 here at
twelve, on another netlist.

Release 1.0.1 (commit eb4810c)
------------------------------

Further DRC draws on release 1.0's layout (D2 in ``signoff.rst``) found one
V1 cut with too little M1 around it, in a window outside the default draw.
Commit eb4810c, on a maintenance branch from 3c85354, adds the V1 enclosure
patch to the ECO stage and changes no other stage input. ``make signoff`` ran
again in R7's clone at eb4810c: it kept every stage up to the route, ran the
ECO stage and every signoff step.

=========================== ======== ===== ======= ==================================
stage                       commit   start minutes what it did
=========================== ======== ===== ======= ==================================
ECO, finish, GDS            eb4810c  01:31 26.5    one swap, one V1 patch, finished
                                                   twice
signoff run SO14            eb4810c  01:58 19.1    SIGNOFF PASS
own checks, views, package  eb4810c  02:17 48.6    every check and failing case
=========================== ======== ===== ======= ==================================

The ECO stage made the same swap as before, with the same figures (setup
+13.9 ps at SS, hold +3.1 ps at FF). The kit's deck lines marked the one cut
in the first GDS, the patch script found its via and added the patch, and the
deck lines found nothing in the GDS of the second finish::

   eco v1 markers: 1 V1 cuts without M1 enclosure in .../eco/6_final.gds
   eco via patch: _018634_ at (134.973 25.263)
   eco via patch: 1 V1 cuts patched
   eco v1 markers: 0 V1 cuts without M1 enclosure in .../eco/6_final.gds

SO14 passed with every figure equal to SO13's, and its default DRC draw again
judged 0 markers::

   PASS  drc          3 of 3 items passed, 1092 s
   SIGNOFF PASS npml: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Draw 9, run again on the patched GDS with three jobs beside SO14, passed::

   PASS  drc          3 of 3 items passed, 1185 s
           note: the deck ran on 72 of the die's 360 windows; --seed draws others

The deck lines and the second finish make the ECO stage 16 minutes longer
(26.5 against 10.8 minutes), so a ``make signoff`` from an empty build folder
would now take about 4 hours 23 minutes at twelve threads, on R7's times for
the other steps. The own checks took 48.6 minutes against 37.1 at 3c85354,
since signoff's DRC draws of D3 ran beside them with nine jobs. Every figure of
the own checks equals that at 3c85354 (insertion delay 286.3 ps at SS and
191.0 ps at FF, SLVT 10.4%, 53.4% routed, 0 violations of each rule, 16
chains of 689 or 690 flops that all shift), and the timing models give the
same port table. The hand-off package H3 lists 18 files at eb4810c with a
clean tree, and its pin check found 0 of 267 pins in disagreement
(``handoff.rst``).

Later work goes on top of eb4810c and changes nothing that release 1.0.1
needs. Every stage up to ``make eco`` still builds release 1.0.1's layout from
this checkout. The bench runs ``reset_ring`` and ``ring`` now test design
review R40 and fail on release 1.0.1's RTL, so a signoff run of release 1.0.1
with the current bench cannot pass. ``make RELEASE=1.0.1 signoff`` was
therefore not run, and the signoff record of release 1.0.1 stays SO14 at
eb4810c.

Release 1.1 (run R8)
--------------------

Release 1.1 is commit 558cf42. It fixes the ring link at any ratio of ``clk``
to ``ring_clk`` (design review R40) by a functional ECO on release 1.0.1's
routed block. With ``clk`` slow, or stopped across the release of a ring
reset, the core of release 1.0.1 could see the ring's ready flag and the first
request rise together, never take that request, and leave the node answering
BUSY until a reset. The two ready flags now bring the link up by a handshake
of their own (specification, Resets, and interface, Ring protocol), which
``change.rst`` describes. The new bench steps at a 50 ns ``clk`` and with
``clk`` stopped across a ring reset fail on release 1.0.1's RTL and pass on
release 1.1's. The new steps for a core reset during a zone load (R33) and for
firmware coefficient access during a load (R36) passed on release 1.0.1's RTL
and pass on release 1.1's. Rows R41 to R56 of the design review come from a
review of the changed text and from writing those steps.

The change is made by ``make change`` on release 1.0.1's final database
(``change.rst``). The million markers of the earlier repair trials came from
parasitic extraction before the router, which rewrites every wire without the
router's patch shapes (``routing.rst``, T28 to T30), so the change stage
extracts nothing before its route. Later commits change no stage input.

R8 is ``make signoff`` in a clean clone of 558cf42, at the Makefile's twelve
threads. Its build folder started from a copy of R7's, which holds every
stage up to release 1.0.1's final database, built at eb4810c. A script wrote
each stage's content sum at 558cf42 and then its done stamp, so make ran none
of those stages again, and a ``make eco`` before the run was seen to run
nothing. Their inputs are the same as at eb4810c but for two things that
leave the databases as they were: the grid's stack script reads each via's
shapes once (T26, same digest), and the RTL comes from ``rtl/`` through the
reversed patch, which gives release 1.0.1's files byte for byte. CI9, at the
same commit from an empty build folder, wrote R7's floorplan and global
placement digests.

Everything after release 1.0.1's final database ran at 558cf42:

============================== ===== ======= ===================================
step                           start minutes result
============================== ===== ======= ===================================
change stage                   10:29 53.6    79 cells added, 28 removed, 0 swaps
signoff run SO16               11:23 23.5    SIGNOFF PASS, release bars
own checks, views, package     11:47 48.3    every check and failing case
============================== ===== ======= ===================================

The invocation took 7,440 s (2 hours 4 minutes) and ended with every signoff
step passed. Rounded, the change stage took 54 minutes and the signoff steps
after it 72 minutes. The own checks gave release 1.0.1's figures: insertion
delay 286.3 ps at SS and 191.0 ps at FF, SLVT 10.5% of 95,056 cells, 53.4%
routed, 0 violations of each rule, 0 of 267 ports misplaced, and 16 chains of
689 or 690 flops that all shift, with the clocks in phase and with ``clk`` 1
ns behind ``ring_clk``. ``make test-eco-cones`` found the one planted
register. The hand-off package H4 lists 18 files (``handoff.rst``). Taken with
R7's stages up to release 1.0.1's final database (about 3 hours 30 minutes),
one ``make signoff`` of release 1.1 from an empty build folder would take
about 5 hours 35 minutes at twelve threads; it was not run in one invocation.
The change stage's steps are in ``change.rst``. CI9 and signoff's DRC draws of
D4 ran beside parts of R8, and SO15 beside its change stage, so the times are
those of a loaded machine.

Release 1.1.1 (run R9)
----------------------

Release 1.1.1 fixes the fault that a new bench step found in release 1.1's
ring node (design review R47): a READ frame cut short upstream left FETCH
answering BUSY until a later READ. The node now posts a read at the frame's
DATA byte (interface, Ring protocol). The other rows that had no cover got
bench steps or a reason, all as later steps of the 12 runs, and every step
passes on release 1.1.1's RTL (``doc/design_review.rst``, ``mutants.rst``).
The change stage makes the fix on release 1.1's final database
(``change.rst``).

R9 made release 1.1.1 in a clean clone from R8's cache, with every stage up
to release 1.1's final database re-stamped at the clone's commit, at six
threads beside other jobs. Its change stage ran at 4edebd7 and its ``make
signoff`` at 18a458b: SO18 gave SIGNOFF PASS with the release bars, and every
own check passed with its failing case. Its figures are in ``signoff.rst``,
and R11 gave the same (below).

============================== ===== ======= ===================================
step                           start minutes result
============================== ===== ======= ===================================
change stage of release 1.1.1  14:37 76.6    54 cells added, 33 removed, 0 swaps
signoff run SO18               15:55 43.4    SIGNOFF PASS, release bars
own checks, views, package     16:38 53.4    every check and failing case
============================== ===== ======= ===================================

At six threads, with a flow run on twelve threads and other jobs beside it,
these times are longer than a release run's. ``make signoff`` ended with::

   signoff steps passed: signoff-run power-breakdown test-power-breakdown check-floorplan ...

Run R10 rehearsed the first part of a release run from an empty build folder
before R11 made one. R10 is ``make signoff`` in a
clean clone of a60c7f6 with an empty build folder at twelve threads, started
at 14:01 and stopped at 18:05, once its ECO stage had written release 1.0.1's
final database, since its later steps were those of an earlier commit. R9,
CI11, the mutant draws of ``mutants.rst`` and the bench work shared the
machine with it:

============================== ===== ======= ===================================
stage                          end   minutes result
============================== ===== ======= ===================================
synthesis                      14:08 7       netlist from the reversed patch
floorplan                      14:12 4       R7's database
global placement, checks       14:24 12      R7's database
placement                      14:29 5       R7's database
clock tree                     14:34 5       R7's database
route                          17:39 185     R7's database
ECO stage, finish, GDS, V1     18:05 25.5    R7's final database
============================== ===== ======= ===================================

Every database from the floorplan to the ECO stage's final one has R7's
digest, so the base stages rebuild release 1.0.1 exactly from this checkout.
The GDS equals R7's but for the dates in its library and structure headers.
The netlist differs from R7's only in the source paths of its attributes,
since the RTL now comes from ``build/base_rtl/``. The route took 185 minutes
against R7's 155 on a machine that it did not have to itself.

On these times a release run of release 1.1.1 from an empty build folder was
expected to take about 6 hours 10 minutes at twelve threads: 3 hours 30
minutes for release 1.0.1's stages (R7), 44 minutes for each change stage (T31
and T32, on an idle machine) and 72 minutes for the signoff steps (R8).

Release 1.1.1 from an empty build folder (run R11)
--------------------------------------------------

R11 is one ``make signoff`` in a clean clone of 5864db6, whose design and flow
inputs are those of 18a458b, with ``build/`` a link to an empty folder, an
empty home folder and the Makefile's defaults of twelve threads and twelve
signoff jobs. Nothing else ran on the machine. It built release 1.0.1 from the
reversed patches, release 1.1 and release 1.1.1 by the two change stages, and
then ran the signoff run SO19 with the release bars, the own checks with their
failing cases, the views and the hand-off package. It started at 20:37:19 and
ended at 00:38:06, after 4 hours 1 minute, with exit status 0 and::

   signoff steps passed: signoff-run power-breakdown test-power-breakdown check-floorplan ...
   SIGNOFF PASS npml: 30 passed; not applicable: antenna, rebuilt, levels, faults

The machine was of the same kind as R7's (15 cores, 48 GB, OpenROAD 26Q2,
Yosys 0.69, signoff 1.6d) but had been set up anew, and each stage took about
60% of R7's time, so the estimate above does not carry over to it. A first
start of R11 at the same commit, on the machine before it, ended in global
placement when that machine was stopped. Nothing of it was kept, and it is not
counted.
The times below are UTC, from the clock stamped on each line of the run's
log, and the run went past midnight.

=============================== ======== ======== ======= ====================================
stage                           start    end      minutes result
=============================== ======== ======== ======= ====================================
synthesis                       20:37:19 20:41:17 4.0     netlist from the reversed patches
floorplan                       20:41:17 20:43:10 1.9     R7's digest
global placement, checks        20:43:10 20:49:19 6.2     R7's digest
placement                       20:49:19 20:52:04 2.8
clock tree                      20:52:04 20:54:30 2.4
route: global route             20:54:30 21:00:59 6.5     R6's and R7's digest
route: shift-mode hold          21:00:59 21:04:01 3.0
route: repair, trunk            21:04:01 21:33:19 29.3
route: stray trunk nets         21:33:19 21:47:47 14.5    four passes
route: main detailed route      21:47:47 22:20:21 32.6    8 iterations to 0 markers, 24.9 GB
route: repair pass              22:20:21 22:30:33 10.2    0 markers
ECO stage, finish, GDS          22:30:33 22:44:53 14.3    one swap, as in R7
change stage, release 1.1       22:44:53 23:18:34 33.7    R8's final database
change stage, release 1.1.1     23:18:34 23:50:42 32.1    R9's final database
signoff run SO19                23:50:43 00:05:24 14.7    SIGNOFF PASS, release bars
own checks, views, package      00:05:39 00:38:06 32.5    every check and failing case
=============================== ======== ======== ======= ====================================

Every stage ran at 5864db6. The floorplan and global placement have R7's
digests (sha1 ``29b4a668dd16991fe7ca`` and ``89ae271afe5676d7ab97``) and the
global route R6's and R7's (``05ced4566e86e385064b``). The ECO stage read
hold at -0.2 ps at FF on the extracted route and made one swap to +3.1 ps, as
in R7 and R10. The change stages wrote release 1.1's final database with the
digest of R8's (md5 ``d67b5657bbe9``) and release 1.1.1's with that of R9's
(md5 ``e9c2b4be212e``), so one invocation in a clean clone rebuilds the
released block exactly. Their wire records are those of ``change.rst``:

=========================== ============ ==============
nets                        release 1.1  release 1.1.1
=========================== ============ ==============
cells added, removed        79, 28       54, 33
pins changed                49           39
near the change             2            7
other                       0            0
kept exactly                95,200       95,251
=========================== ============ ==============

Every figure of SO19 and of the own checks equals R9's, which the README's
targets table gave, so the table now names R11 and SO19 and no figure in it
moved. ``record`` held SO19 to ``runs/signoff.csv`` (20 of 20 items), which
stays as SO17 wrote it. The own checks gave insertion delay 286.3 ps at SS and
191.0 ps at FF, SLVT 10.5% (9,942 of 95,077 cells), 51.6% utilization at the
start and 53.4% routed, 0 of 267 ports misplaced, 0 violations of each rule
(132 padded masters and 6,823 instances under the stricter reading), and 16
chains of 689 or 690 flops that shift with the clocks in phase and with
``clk`` 1 ns behind ``ring_clk``. The hand-off package H6 lists 18 files
(``handoff.rst``), and ``power.rst`` gives the power breakdown of this run.
R11's ECO stage wrote release 1.0.1's final database with md5
``11fd66f87dea``, for later runs to compare.

Release 1.1.2 from an empty build folder (run R12)
--------------------------------------------------

R12 began on a new machine with an empty cache. ``make change-1.1`` ran at
commit 8aaf625 (release 1.1.1's inputs), and the rest at the commits that
added release 1.1.2's stage: ``make change-1.1.1`` at df71459 and
``make change`` at 115bd1e, where earlier releases read their inputs from
``build/release_1_1_1``. Every earlier stage kept the content digest of its
inputs across that move, so none ran twice. All ran at twelve threads, with
runs of four threads beside them. Times from the stamps:

=============================== ======== ======= ======================================
stage                           end      minutes result
=============================== ======== ======= ======================================
synthesis                       17:51:41 3.7     netlist from the reversed patches
floorplan, global placement     17:59:43 8.0     R7's digests
placement, clock tree           18:05:02 5.3
route                           19:18:31 73.5    R6's and R7's global route digest
ECO stage, finish, GDS          19:30:33 12.0    release 1.0.1, md5 ``11fd66f87dea``
change stage, release 1.1       19:52:50 22.3    R8's final database
change stage, release 1.1.1     20:18:00 23.0    R9's final database
change stage, release 1.1.2     21:51:51         four tries of its route (``change.rst``)
=============================== ======== ======= ======================================

The floorplan, global placement and global route have R7's digests (sha1
``29b4a668dd16991fe7ca``, ``89ae271afe5676d7ab97`` and
``05ced4566e86e385064b``), and the final databases of releases 1.0.1, 1.1
and 1.1.1 have R11's md5 digests (``11fd66f87dea``, ``d67b5657bbe9`` and
``e9c2b4be212e``), so the earlier releases rebuild exactly from this
checkout. Release 1.1.2's stage ran four times on that cache. The first three
stopped in the route (C3 to C5), and the fourth wrote the final database,
md5 ``110c0e409d2d``. Its fill step was run alone once with its SDC argument
corrected, and the stage then went on from the routed database
(``change.rst``).

SO20, the release signoff run of R12, passed every check but ``record``,
whose figures for timed endpoints, exceptions and excepted endpoints moved
with the shift-mode constraints. A recording run of the three timing checks
alone (``--only slack,exceptions,sdc``) renewed them, and SO21 ran the release
bars again on the same database (``signoff.rst``).

RTL changes since the freeze
----------------------------

The RTL was frozen at commit a44a9a7 (specification, RTL freeze). Later RTL
changes need a reason from a report, a review or a failing test. Four have
been made since:

======= ====================================== ================================
commit  change                                 effect
======= ====================================== ================================
ad0132a zone load skip rule, design review R26 removes 107 flops
        and R27
541b6d2 ring link handshake, design review R40 changes the input logic of eight
        (release 1.1)                          registers, adds or removes none
76cc446 READ posted at its DATA byte, design   changes the input logic of ten
        review R47 (release 1.1.1)             registers, adds or removes none
a080ff1 the node sees ``rst_n``, and no SRAM   adds two flops, changes the
        enable takes the reset, design review  ``ring_ready`` flop and the four
        R66 and R67 (release 1.1.2)            zone SRAMs' enables
======= ====================================== ================================

The RTL as frozen at a44a9a7 was signed off on ECO run E9 (SO9 and SO10 in
``signoff.rst``), and its rows stay in ``runs.rst`` as history. ``rtl/`` holds
release 1.1.2. ``make release-patch`` writes ``flow/release_1_1_2.patch``
against release 1.1.1's commit 18a458b, and ``make rtl-patch`` writes
``flow/rtl_1_1_1.patch`` from 558cf42 to 18a458b and ``flow/rtl_1_1.patch``
from release 1.0.1's commit eb4810c to 558cf42. ``make base-rtl`` reverses
them in turn.

The outline was fixed at freeze (core 228.528 x 142.830 um, die 232.848 x
147.150 um, 34,264 um2) and is derived in the specification's Floorplan
section. The flow takes it as fixed numbers, so an RTL change moves the
utilization and not the outline.
