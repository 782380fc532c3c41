CI from an empty build folder
=============================

CI1 at commit 17abd98
---------------------

``make test`` now runs the flow only through global placement, and the scan
shift simulation on the placed database has moved to ``make signoff``. The
stage checks run on ``3_3_place_gp.odb``, and signoff's early run takes that
database too. It reads the global placement without complaint and judges the
taps by the cells that lie on a row::

   PASS  placement    2 of 2 items passed, 26 s
           note: only taps were judged, by the rows and by the 89430 of 89989 cells that lie on one

CI1 ran ``.ci/run`` in a clean clone of commit 17abd98 with an empty build
folder and the Makefile's defaults, four threads and four signoff jobs. Every
step passed, and the whole took 43 minutes::

   step test-function: pass, 543 s
   step check-reset-x: pass, 3 s
   step test-check-reset-x: pass, 3 s
   step synth: pass, 487 s
   step floorplan: pass, 350 s
   step place-global: pass, 931 s
   step check-floorplan: pass, 11 s
   step test-check-floorplan: pass, 16 s
   step test-early: pass, 213 s
   step test-ring-chain: pass, 36 s
   10 passed, 0 failed, 2593 s

Other jobs ran on the machine through the run, at a load average of 12 to 17
on its 15 cores, so every step that uses more than one thread ran slower than
it would alone. Global placement took 807 s against 461 s in the
last CI run before the change, and wrote the same database (the flow's digest
``9dfbe8a2290f8c5d9be7`` in both).

==================== ====== ============================================
step                 time s where the time goes
==================== ====== ============================================
test-function        543    mutants 538 s, bench and coverage beside it
synth                487    Yosys and ABC on one thread
floorplan            350    grid 171 s, stage checks about 60 s
place-global         931    global placement 807 s, stage checks 71 s
test-early           213    sdc, constrained and exceptions, 210 s each
the other five       69
==================== ====== ============================================

The steps that left CI took 733 s when they ran on the same clone afterwards
(repair 123 s, detailed placement 133 s, the placement stage checks about
115 s and the scan shift simulation 362 s). Without the new stage checks on
the global placement (71 s), the old ``make test`` would have taken about 54
minutes under the same load.

CI1 is over the 20 minutes that the requirements aim at, and no listed check
was dropped to bring it down. Synthesis, the floorplan and global placement
run one after another and make up 68% of the time. On the stage times of the
last CI run before the change, taken on a less loaded machine with eight
signoff jobs, the same steps add up to about 30 minutes (function checks
about 300 s, synthesis 430 s, floorplan about 270 s, global placement about
570 s, early run 140 s). The function checks share no input with the flow, so
they could run beside it, which would leave about 25 minutes, but the signoff
jobs would then come on top of the flow's threads. A larger
``NUM_CORES`` shortens the signoff steps, whose job count follows it, and
global placement, which used about two cores at four threads; synthesis and
most of the floorplan do not gain from it.

A second ``make place`` in the same clone ran only repair, detailed placement
and their stage checks, in 6 minutes, and a third ran nothing.

A tree built before the split has no stamp of its own for global placement.
To see what it does there, the stamps of global placement were removed from
the clone and ``make place`` was run again. It ran global placement and its
stage checks once more, in 14 minutes, and wrote the same database. The sum of
the rest of placement came out unchanged, so repair, detailed placement and
the stages after them were kept (``3_5_place_dp.odb`` and the later stamps were
not touched).

CI2 at commit 831dff6
---------------------

Commit dc06e13 runs the signoff function checks beside the flow steps, since
they share no input and synthesis and the floorplan use one core, and commit
831dff6 raised the Makefile's default thread count to twelve. CI2 ran
``.ci/run`` in a clean clone of commit 831dff6 with an empty build folder and
those defaults, while run R6 routed on twelve threads beside it. Every step
passed in 26 minutes::

   step synth: pass, 552 s
   step floorplan: pass, 283 s
   step place-global: pass, 549 s
   step test-early: pass, 126 s
   step test-ring-chain: pass, 23 s
   step test-function: pass, 325 s
   10 passed, 0 failed, 1558 s

The function checks ended inside the flow steps, so the time is that of the
flow alone, and global placement took 549 s against 807 s in CI1. CI2 is
still over the 20 minutes aimed at, with another run on the machine. A run with the
machine to itself was not made. The clone had no locked copy beside it, so
signoff's lock check read as not applicable there.

CI3 at commit aa826e9
---------------------

The CI of commit aa826e9 ran ``.ci/run`` in a clean clone with an empty build
folder, an empty home folder and the Makefile's defaults, after every other
run on the machine had ended. It passed in 1,423 s (23.7 minutes). Only the
total was kept, not the step times. In CI2, synthesis, the floorplan and
global placement took 1,384 of its 1,558 s, and the function checks ended
inside them. CI3 is about four minutes over the 20 minutes aimed at.

CI4 at commit 384b007
---------------------

The CI of commit 384b007, the last commit of release 1.0, passed in 1,320 s
(22.0 minutes). Its ``make test`` is that of the released commit 3c85354.
Only the total was kept.

Where the time of release 1.0's CI goes
---------------------------------------

R7 ran the same stages in ``make signoff`` with nothing beside them, and its
logs give each step's time at twelve threads:

====================== ====== ==============================================
step                   time s what runs
====================== ====== ==============================================
synthesis              390    Yosys 355 s, of which ABC 254 s on one thread
floorplan              265    grid 137 s, of which the stack script 110 s;
                              stage checks 43 s
global placement       560    3_1 and 3_2 42 s, 3_3 471 s (the placer 421 s
                              at about three cores); stage checks 40 s
====================== ====== ==============================================

In release 1.0's ``make test`` every other step ran after these, one after
another: the floorplan and scan check, its failing case, signoff's early run
and the ring test, about three minutes in all. Synthesis, the placer and the
early run gain nothing from more threads. No listed check can leave CI, and
the flow's results must not change, since the released figures rest on them.

Two tracks and faster grid stacks (CI5, commit ca3fc35)
-------------------------------------------------------

Commit ca3fc35 changes how ``make test`` runs its steps, not what it runs:

* The floorplan's and global placement's stage checks have stamps of their
  own. Global placement reads only the floorplan's database, so it runs
  beside the floorplan's stage checks, and a placement stage still runs only
  after both have passed.
* After global placement, its stage checks, the floorplan and scan check
  with its failing case and signoff's early run run beside each other
  (``make -j4``). The flow's own make calls carry ``-j1``, so no stage's
  steps run out of order under the outer ``-j``.
* The reset simulation with its failing case and the ring test join the
  function checks' track, which shares no input with the flow.
* The grid's stack script reads each via's shapes once, keyed by via, and
  finds each SRAM's supply cuts in one pass over the cuts. In a scratch
  session on R7's floorplan it took 81.4 s against 118.8 s, and wrote the
  same database (sha1 ``29b4a668dd16991fe7ca``) and the same report. Most of
  the rest is the database's own deletion of moved shapes, which walks the
  net's list of shapes; changing the order of deletions would change the
  database, so it was left.

CI5 ran ``.ci/run`` in a clean clone of ca3fc35 with an empty build folder and
an empty home folder, with nothing else on the machine. Every step passed in
1,297 s, and 21 min 37 s for the whole of ``.ci/run``::

   step synth: pass, 420 s
   step floorplan-db: pass, 163 s
   step test-placed: pass, 714 s
   step test-function: pass, 227 s
   step check-reset-x: pass, 3 s
   step test-check-reset-x: pass, 2 s
   step test-ring-chain: pass, 26 s
   7 passed, 0 failed of 7 steps, 1297 s

The floorplan's database and global placement's database have the same
digests as R7's (``29b4a668dd16991fe7ca`` and ``89ae271afe5676d7ab97``). The
grid step took 78 s against 136 s in R7. Inside ``test-placed``, global
placement took 511 s (3_3; 471 s in R7) and signoff's early run about 157 s,
against 126 s in CI2, where it ran after the other checks. Yosys took 388 s
beside the function checks' twelve jobs, against 355 s in R7.

CI6 at commit 6bee624
---------------------

Commit 6bee624 runs the function checks' track at eight signoff jobs in
place of twelve, to leave synthesis's one ABC thread more of the machine. CI6
ran as CI5 did, with nothing else on the machine, and passed in 1,293 s
(21 min 34 s for ``.ci/run``)::

   step synth: pass, 399 s
   step floorplan-db: pass, 181 s
   step test-placed: pass, 713 s
   step test-function: pass, 257 s
   step check-reset-x: pass, 2 s
   step test-check-reset-x: pass, 2 s
   step test-ring-chain: pass, 23 s
   7 passed, 0 failed of 7 steps, 1293 s

Synthesis took 21 s less than in CI5, but the grid step took 91 s against 78 s
and the placer 532 s against 511 s, with the same digests as R7. Between two
runs of the same steps the times moved by up to 20 s, so the job count's gain
is within that spread. signoff's early run took 134 s: it times each mode at
each corner in a session of its own on one thread.

In both runs the flow's global placement without ports and its port
placement each wrote the floorplan's database unchanged (the same digest) in
about 20 s, most of it reading the libraries: the floorplan already places
every port, and stops on one without a place. From commit ef451d9 their
databases are copies of the floorplan's.

CI7 at commit ef451d9
---------------------

CI7 ran ``.ci/run`` in a clean clone of ef451d9 as CI5 and CI6 did, with
nothing else on the machine, and passed in 1,263 s (21 min 3 s for
``.ci/run``)::

   step synth: pass, 404 s
   step floorplan-db: pass, 187 s
   step test-placed: pass, 672 s
   step test-function: pass, 246 s
   step check-reset-x: pass, 1 s
   step test-check-reset-x: pass, 2 s
   step test-ring-chain: pass, 25 s
   7 passed, 0 failed of 7 steps, 1263 s

Global placement wrote the same digest as R7's (``89ae271afe5676d7ab97``)
from the copied database, in 527 s. ``test-placed`` took 41 s less than in
CI6. The grid step took 96 s, against 78 s in CI5 and 91 s in CI6, for the
same database; the side track had ended before it began, so the spread is
the machine's.

Where the time now goes
-----------------------

On CI7's logs, about 21 minutes break down as follows, one after another:

====================== ====== ==============================================
step                   time s what runs
====================== ====== ==============================================
synthesis              404    Yosys 383 s, of which ABC about 255 s on one
                              thread; the netlist to a database 23 s
floorplan              187    four sessions of 20 to 96 s, each reading the
                              libraries; the grid 96 s
global placement       about  the placer at about three cores; its stage
and checks             670    checks, the floorplan and scan check, its
                              failing case and the early run (142 s) after
                              it, side by side
====================== ====== ==============================================

The function checks, the reset simulation and the ring test end inside
synthesis. The rest cannot shrink without changing the flow's results,
which release 1.0's figures rest on: ABC and the placer set the netlist and
the placement, and signoff's early run times each mode at each corner in a
session of its own. CI7 was therefore about one minute over the 20 aimed at.

CI8 at commit 17361ae
---------------------

CI8 ran ``.ci/run`` in a clean clone of 17361ae, which adds the ECO stage's
V1 patch (a stage that CI does not run) and records, with nothing else on the
machine. It passed in 1,068 s (17 min 48 s for ``.ci/run``)::

   step synth: pass, 381 s
   step floorplan-db: pass, 151 s
   step test-placed: pass, 536 s
   step test-function: pass, 228 s
   step check-reset-x: pass, 2 s
   step test-check-reset-x: pass, 2 s
   step test-ring-chain: pass, 22 s
   7 passed, 0 failed of 7 steps, 1068 s

The work was the same as in CI7, with the same digests, but every step ran
faster: the placer took 421 s against 527 s, the grid 70 s against 96 s and
signoff's early run 112 s against 142 s. Over CI5 to CI8 the same steps took
between 17.8 and 21.6 minutes, so the machine's speed sets whether CI ends
under the 20 minutes aimed at; the causes of that spread were not traced.

CI9 at commit 558cf42
---------------------

From release 1.1 the base flow reads release 1.0.1's RTL, written into the
build folder from ``rtl/`` with ``flow/rtl_1_1.patch`` reversed, and the
function checks run on release 1.1's RTL. CI9, a clean clone of 558cf42 with an
empty build folder and an empty HOME, passed in 1,483 s (24.7 minutes). It ran
beside the change stage of R8 and a signoff run on C2's block, so the machine
was loaded and the time is not comparable with CI7 and CI8::

   step synth: pass, 452 s
   step floorplan-db: pass, 186 s
   step test-placed: pass, 845 s
   step test-function: pass, 270 s
   step check-reset-x: pass, 2 s
   step test-check-reset-x: pass, 2 s
   step test-ring-chain: pass, 29 s
   7 passed, 0 failed of 7 steps, 1483 s

The floorplan and global placement have R7's digests
(``29b4a668dd16991fe7ca`` and ``89ae271afe5676d7ab97``), so the reversed
patch gives release 1.0.1's netlist. The function checks now include the new
steps of ``coef_race``, ``reset_core``, ``reset_ring`` and ``ring``.

CI10 at commit d4ac34d
----------------------

CI10 ran ``.ci/run`` in a clean clone of d4ac34d, which adds the records of
release 1.1 and a ``base-rtl`` that writes into a folder of its own, with
nothing else on the machine. It passed in 1,482 s (24.7 minutes)::

   step synth: pass, 436 s
   step floorplan-db: pass, 227 s
   step test-placed: pass, 819 s
   step test-function: pass, 236 s
   step check-reset-x: pass, 2 s
   step test-check-reset-x: pass, 2 s
   step test-ring-chain: pass, 24 s
   7 passed, 0 failed of 7 steps, 1482 s

The floorplan and global placement have R7's digests. The steps are those of
CI8 on the same netlist, but every one of them ran slower: synthesis 436 s
against 381 s, the floorplan step 227 s against 151 s and the placement track
819 s against 536 s. So the machine, not the work, set the 24.7 minutes, over
the 20 aimed at, and the cause of the spread was not traced.

CI11 at commit 1e5e2b3
----------------------

CI11 ran ``.ci/run`` in a clean clone of 1e5e2b3, which carries release
1.1.1's RTL, its bench and the two-level ``base-rtl``. Another flow run on
twelve threads and R9's signoff steps on six shared the machine, so its
times are those of a loaded machine. It passed in 1,646 s (27.4 minutes)::

   step synth: pass, 567 s
   step floorplan-db: pass, 208 s
   step test-placed: pass, 871 s
   step test-function: pass, 362 s
   step check-reset-x: pass, 2 s
   step test-check-reset-x: pass, 2 s
   step test-ring-chain: pass, 34 s
   7 passed, 0 failed of 7 steps, 1646 s

Release 1.0.1's RTL now comes from ``rtl/`` through both patches reversed, and
the floorplan and global placement still have R7's digests. The function
checks run the bench with the new steps, whose mutant draw caught 29 of 30
and 19 of 20.

CI12 at commit 7c31ab0
----------------------

CI12 ran ``.ci/run`` in a clean clone of 7c31ab0, with an empty build folder
and an empty home folder, on the machine that R11 ran on, with nothing else
running. It passed in 972 s (16.2 minutes), inside the 20 aimed at::

   step synth: pass, 328 s
   step floorplan-db: pass, 135 s
   step test-placed: pass, 509 s
   step test-function: pass, 239 s
   step check-reset-x: pass, 1 s
   step test-check-reset-x: pass, 2 s
   step test-ring-chain: pass, 21 s
   7 passed, 0 failed of 7 steps, 972 s

The commit changes only records against R11's 5864db6, and the floorplan
and global placement have R7's digests. The machine is faster
than the one of CI8 to CI11 (``release.rst``, run R11), so these times do not
compare with theirs.

CI13 at commit 055d98f
----------------------

``make test`` now runs the lockstep test on its side track
(``lockstep.rst``). CI13 ran ``.ci/run`` in a clean clone of 055d98f with an
empty build folder and home folder, with only two other jobs of a few
threads on the machine part of the time. It passed in 948 s (15.8 minutes)::

   step synth: pass, 327 s
   step floorplan-db: pass, 141 s
   step test-placed: pass, 480 s
   step test-function: pass, 232 s
   step check-reset-x: pass, 1 s
   step test-check-reset-x: pass, 2 s
   step test-ring-chain: pass, 21 s
   step test-lockstep: pass, 74 s
   8 passed, 0 failed of 8 steps, 948 s

The side track took 330 s beside the flow's 948 s, so the lockstep test's
74 s (a build of about 35 s, the 500,000-cycle run and its failing case) did
not lengthen the run. The commits after it add a second failing case to
``test-lockstep`` (about 40 s more on the side track) and change records and
documents.

CI14 at commit 9b19069
----------------------

CI14 ran ``.ci/run`` the same way on 9b19069, after ``test-lockstep`` gained
its second failing case. It passed in 934 s (15.6 minutes)::

   step synth: pass, 327 s
   step floorplan-db: pass, 122 s
   step test-placed: pass, 485 s
   step test-function: pass, 241 s
   step check-reset-x: pass, 2 s
   step test-check-reset-x: pass, 1 s
   step test-ring-chain: pass, 21 s
   step test-lockstep: pass, 110 s
   8 passed, 0 failed of 8 steps, 934 s

The side track took 375 s, so the lockstep test's two failing cases still do
not lengthen the run. The commit after it changes only the integration notes.

CI15 at commit 69f5383
----------------------

CI15 ran ``make test`` in a clean clone of 69f5383, the first commit with
release 1.1.2's Makefile, in which the base stages read release 1.1.1's
inputs from ``build/release_1_1_1``. It ran with ``TEST_SIDE_JOBS=4`` and
``NUM_CORES=2`` beside R12's route, so its times are not CI's. It passed in
739 s::

   step synth: pass, 233 s
   step floorplan-db: pass, 91 s
   step test-placed: pass, 415 s
   step test-release-patch: pass, 0 s
   step test-function: pass, 270 s
   step check-reset-x: pass, 2 s
   step test-check-reset-x: pass, 0 s
   step check-reset-enables: pass, 3 s
   step test-check-reset-enables: pass, 5 s
   step test-clk-stop-reset: pass, 15 s
   step test-ring-chain: pass, 11 s
   step test-lockstep: pass, 72 s
   12 passed, 0 failed of 12 steps, 739 s

The four new side steps took 23 s. The commits after it change the change
stage, its route and fill, the records and the documents.

CI16 at commit 47aa82b
----------------------

CI16 ran ``.ci/run`` in a clean clone of 47aa82b, release 1.1.2's records
commit, with an empty ``HOME``, on a machine
where only one signoff power run of two jobs ran beside it. It passed in
695 s (11.6 minutes)::

   step synth: pass, 233 s
   step floorplan-db: pass, 90 s
   step test-placed: pass, 372 s
   step test-release-patch: pass, 0 s
   step test-function: pass, 180 s
   step check-reset-x: pass, 1 s
   step test-check-reset-x: pass, 1 s
   step check-reset-enables: pass, 2 s
   step test-check-reset-enables: pass, 7 s
   step test-clk-stop-reset: pass, 18 s
   step test-ring-chain: pass, 13 s
   step test-lockstep: pass, 75 s
   12 passed, 0 failed of 12 steps, 695 s

The side track took 297 s against the flow's 695 s. The commits after it
change records, the README and one signoff configuration for a power window.
