Runs
====

Each row is one run of the flow on the full design. Timing is at the slow
corner, hold at the fast corner. Placement rows use ideal clocks and placement
parasitics, clock-tree rows placement parasitics with the built tree, and the
signoff row extracted parasitics. The SRAM views are typical-only, so every
slack here is an estimate.

==== ======= ========================= ====== ======= ======= ======== ======= ===========================
run  commit  stage reached             WNS ps TNS ps  hold ps overflow DRC     cell area um2 (cells)
==== ======= ========================= ====== ======= ======= ======== ======= ===========================
S1   58aa774 synthesis, 6 taps                                                 16,989 with macros (95,071)
S2   58aa774 synthesis, 5 taps                                                 16,021 with macros (93,421)
P1   58aa774 global placement          -89.4  -44,340 -8.1    not run  not run 12,870 (94,342)
P1   58aa774 detailed placement        -85.6  -41,665 -8.1    not run  not run
P2   e0ccaac global placement          -151.3 -1,011  -8.4    not run  not run 12,488 (89,989)
P2   e0ccaac detailed placement        +7.9   0       -8.5    not run  not run 12,498 (90,030)
C1   28cd897 clock tree                +3.3   0       +5.7    not run  not run
C2   e6ef9fa clock tree                +5.6   0       +9.8    not run  not run
R1   28cd897 detailed route, 1st                              0        27,814
R2   e6ef9fa detailed route            +0.3   0               0        0
SO1  e6ef9fa signoff on R2             -3.5   -3.5    -110.7  0        5,195   12,935 (93,785)
R3   b9b333f detailed route            +0.3   0       +9.5    0        0
E1   b9b333f ECO on R3, failed         0.0            -2.0             0
SO2  b9b333f signoff on R3             +0.04  0       -2.0    0        4       12,947 (93,952)
E2   fd49282 ECO on R3                 0.0            -2.0             0
SO3  9cdeb2d signoff on E2             +6.7   0       -0.04   0        6       12,970 (94,259)
T1   scratch trunk pass alone                                          0
T2   scratch trunk pass, no NDR                                        0
T3   45b67ac trunk pass, M6 blocked                                    0
T4   b0a8454 trunk pass, M2-M5 blocked                                 0
E3   scratch ECO on R3, failed         0.0            -2.0    0
E4   b0a8454 ECO on R3                 0.0            -2.0    0        0
SO4  b0a8454 signoff on E4             -7.3   -7.3    +5.0    0        6       12,971 (94,268)
R4   2c47ef3 detailed route, clean     +0.3   0       +9.5    0        0
T6   scratch trunk pass, tight windows                                 117
E5   2403f3b ECO on R4, not finished
E6   2403f3b ECO on R4                 0.0            -2.0    0        0
SO5  2403f3b signoff on E6             +3.7   0       +1.9    0        1       12,972 (94,278)
E7   13c43d6 ECO on R4                 0.0            -2.0    0        0
SO6  13c43d6 signoff on E7             +3.0   0       +0.9    0        0       12,972 (94,278)
T8   scratch trunk pass, cut windows                                   102
T9   scratch stray trunk nets again                                    0
T10  7a88b5b stray nets, 2nd pass                                      0
T12  scratch slew repair, 90 um wires
T13  scratch slew repair after route                                   >1.1M
T14  ceb25fb scan hop buffers only
E8   7a88b5b ECO on R4, stopped
E9   ceb25fb ECO on R4                 0.0            -2.0    0        0
SO7  ceb25fb signoff on E9             +4.7   0       +3.1    0        0       12,972 (94,282)
SO8  7dca5d4 signoff on E9, PASS       +4.7   0       +3.1    0        0       12,972 (94,282)
V1   eadf4f8 hand-off views of E9
V2   2524e0b hand-off views of E9
SO9  0a9a7f2 release signoff, PASS     +4.7   0       +3.1    0        0       12,972 (94,282)
SO10 1d3fcd6 release signoff, PASS     +4.7   0       +3.1    0        0       12,972 (94,282)
D1   1d3fcd6 DRC on 17 window draws                                    0
CI1  17abd98 CI, global placement
H1   be46175 hand-off package of E9
R5   1f04529 route once on R4, stopped -22.3          +7.1
T15  scratch ECO route on E9, stopped                                  >1.1M
T16  scratch router DRC check on E9
T17  scratch router pass, E9 as it is                                  0
T18  scratch ECO in two sessions                                       >1.1M
T19  scratch SLVT swaps on E9          +12.5          +3.1
CI2  831dff6 CI, global placement
T21  scratch shift hold at 10 ps on R6                +10.0
T22  scratch R6 hold path traced
T23  scratch hold swaps on E9          +12.5          +6.0
R6   c0640eb detailed route, stopped   +10.5          +14.9   0        2,982
CI3  aa826e9 CI, global placement
T24  aa826e9 8-thread global placement
R7   aa826e9 detailed route, clean     +10.5          +14.9   0        0
SO11 aa826e9 signoff on R7, failed     +13.9  0       +3.1    0        25,993  12,984 (95,005)
T25  30a9aac ECO script on R7          +13.9          +3.1
SO12 30a9aac release signoff, PASS     +13.9  0       +3.1    0        0       12,984 (95,005)
SO13 3c85354 release signoff, PASS     +13.9  0       +3.1    0        0       12,984 (95,005)
CI4  384b007 CI, global placement
T26  scratch grid stacks on R7
CI5  ca3fc35 CI, global placement
CI6  6bee624 CI, global placement
CI7  ef451d9 CI, global placement
D2   3c85354 DRC, 10 draws on R7                                       1
T27  scratch V1 enclosure, R7's GDS                                    1
SO14 eb4810c release signoff, PASS     +13.9  0       +3.1    0        0       12,984 (95,005)
D3   eb4810c DRC, 8 draws, patched                                     0
CI8  17361ae CI, global placement
T28  scratch DRC window, extracted                                     45,370
T29  scratch router pass, extracted                                    110,472
T30  scratch 2 buffers, nets held                                      0
C1   541b6d2 change route, trunk held                                  0
C2   558cf42 change route, nets held                                   0
SO15 558cf42 signoff on C2, PASS       +13.9  0       +3.1    0        0       12,987 (95,056)
R8   558cf42 change stage, 1.1         +13.9          +3.1             0
SO16 558cf42 release signoff, PASS     +13.9  0       +3.1    0        0       12,987 (95,056)
CI9  558cf42 CI, global placement
D4   558cf42 DRC, 8 draws on R8                                        0
SO17 558cf42 signoff record on R8      +13.9  0       +3.1    0        0       12,987 (95,056)
CI10 d4ac34d CI, global placement
R9   4edebd7 change stage, 1.1.1       +13.9          +3.1             0
SO18 18a458b release signoff, PASS     +13.9  0       +3.1    0        0       12,988 (95,077)
CI11 1e5e2b3 CI, global placement
R10  a60c7f6 ECO stage, from empty     +13.9          +3.1             0
T31  984eb5b change stage, 1.1 again                                   0
T32  fcfb58d change route, 1.1.1 again                                 0
R11  5864db6 change stage, from empty  +13.9          +3.1             0
SO19 5864db6 release signoff, PASS     +13.9  0       +3.1    0        0       12,988 (95,077)
CI12 7c31ab0 CI, global placement
W1   ea76a36 power, ir, read
W2   ea76a36 power, ir, read, skew 0
W3   ea76a36 power, ir, idle
W4   ea76a36 power, ir, idle, skew 0
W5   ea76a36 power, ir, whole run
G1   8b44c3f grid trial on R11, W1
G2   047aaab grid trial, fed as 1.1.1
L1   8b44c3f lockstep, 500k cycles
L2   8b44c3f lockstep, 4M cycles
CI13 055d98f CI, global placement
CI14 9b19069 CI, global placement
X1   d3348db shift timing, clock tree                 -2.6
X2   d3348db shift timing, 1.0.1                      +3.1
X3   d3348db shift timing, 1.1                        +3.1
X4   d3348db shift timing, 1.1.1                      +3.1
CI15 69f5383 CI, global placement
W6   47aa82b power, ir, read, 1.1.2
CI16 47aa82b CI, global placement
C3   115bd1e change route, 1.1.2                                       1
C4   115bd1e change route, 1.1.2                                       stopped
C5   115bd1e change route, 1.1.2                                       1
R12  115bd1e change stage, from empty  +13.9          +3.1             0
SO20 e236277 release signoff, FAIL     +13.9  0       +3.1    0        0       12,990 (95,095)
SO21 68ef71f release signoff, PASS     +13.9  0       +3.1    0        0       12,990 (95,095)
==== ======= ========================= ====== ======= ======= ======== ======= ===========================

R1 was stopped in its second detailed pass. The R2 and R3 rows give the slack
after repair at global routing, and R3's hold is shift mode at FF after the
shift-mode step. E1's figures are what it read before repair, with extracted
parasitics. It routed the repaired block to 0 markers but failed the final
placement check, so it wrote no database. E2 repeated it with the padding rule
loaded, routed to 0 markers and passed the placement check; no signoff run
has read its result yet. SO1's hold figure is shift mode at SS; functional
hold was +2.3 ps at FF. SO2's hold miss is one endpoint at FF, the same in
both modes. DRC counts are what signoff judges, on 72 of 360 windows.
SO3 also failed the clock slew limit (73.6 ps at TT) and one pin's slew.
T1 to T4 route only the 92 trunk nets, in a scratch session on R3's global
route, and their DRC column is the router's markers after that pass; their
clock-trunk violations are in ``routing.rst``. A commit of "scratch" marks
scripts that ran from the working tree and were not committed in that form.
E3 stopped with ``DRT-0218``
when it started its second detailed pass. The E3 and E4 figures are what the
ECO read before repair, and E4's DRC is the router's markers. SO4's hold is
at FF in both modes, and besides its 6 DRC markers the routing check found 23
corner spacings between the held trunk and signal nets. R4 rebuilt every
stage up to the detailed route from an empty build folder in a clean clone
and matched R3 in each figure read. T6 routed the trunk alone on R4's global
route with narrower pin windows and did not converge. E5 is the ECO stage of
commit 2403f3b on R4. It was still routing when the run was stopped, so no
signoff run has read it. E6 is the same stage run in full by ``make
signoff`` in a clean clone, on the stages of R4. Its figures are what the
ECO read before repair, and its DRC is the router's markers after the repair
pass. T8 and T9 work on the trunk alone, T8 on R4's global route and T9 on
E6's held trunk, and their DRC column is the router's markers. T8 was stopped
in its second iteration. T10 is the second stray-net pass of commit 7a88b5b
run alone on E7's trunk. E7 is the ECO stage of commit 13c43d6 on R4, run by
``make signoff`` in a second clean clone, and SO6 is the signoff run on it. T12 ran only the ECO's slew repair, in a scratch
session. T13 repaired slew on E7's final route and was stopped in its first
detailed iteration, and its DRC column is the router's markers then. T14 ran
only the scan hop step on E8's shift-mode database. E8 was stopped in its
trunk pass. E9 is the ECO stage of commit ceb25fb on R4, in the second
clean clone, and its figures are what the ECO read before repair. SO7 is the
signoff run on it. SO8 is the signoff command alone on E9 once the pending
rows were removed. V1 and V2 are ``make views`` on E9, before and after the
abstract's reserved tracks were left free (``views.rst``). SO9 is ``make
signoff`` as one command on E9, with the release bars. SO10 is the release
signoff run again on E9 after the bench phases of the second mutant draw. D1
is signoff's DRC alone on E9 with 17 more window draws, of which the commit
column gives the last.

R5 ran the route-once stage of commit 432256e on R4's clock tree. It
stopped in its repair step with EST-0104, and after the fix of commit 1f04529
it was stopped in the hold repair to free the machine; its figures are what
the repair read on the global route before it began. T15 to T19 are trials of
a repair after the route on E9's routed block (``routing.rst``). The DRC
column of T15 and T18 is the router's marker count when they were stopped
at 30% of the first pass, and that of T17 its count at 40%. T16 ran the
router's own DRC check on E9 and was stopped at 35.8 GB. T19's figures are
what the ECO stage's SLVT swaps gave at a 12 ps margin. T21 repaired
shift-mode hold on R6's global route at 10 ps, T22 traced the hold path that
stalled R6's repair at 20 ps, and T23 ran the ECO stage's hold swaps on E9
with a 6 ps margin (``routing.rst``). R6 is ``make signoff`` of the current
RTL and the route-once flow in a clean clone at twelve threads: synthesis to
the clock tree from an empty build folder at dc06e13 (36 minutes), the route
stage at 4ef1589, and from its second stray-net pass by hand at c0640eb. It
was stopped with the session in the second iteration of the main detailed
route. Its slack and hold are those of the repair on the global route, and
its DRC column the router's markers after the first iteration.

R7 is ``make signoff`` in a clean clone from an empty build folder at
aa826e9, in one go up to its signoff run SO11, which failed because the ECO
stage had written its extracted database without the router's patch shapes.
After the fix (30a9aac), ``make signoff`` ran again in the same clone and kept
every stage up to the route, whose inputs had not changed: the ECO stage, the
release signoff run SO12 and every own check ran at 30a9aac, and the failing
cases of the scan shift check missed their fixed counts. After that fix
(3c85354), ``make signoff`` ran every signoff step again and no stage: SO13
and every own check. R7's slack and
hold are those of the repair on the global route, and its DRC column the
router's markers. T24 ran R7's global placement again at eight threads, and
T25 the fixed ECO script on R7's routed block (``release.rst``).

CI4 is the CI of release 1.0's last commit. T26 ran the grid's stack script,
before and after it read each via's shapes once, in a scratch session on
R7's floorplan; both wrote R7's database. CI5 to CI8 are clean-clone CI runs
with the machine to themselves, after ``make test`` ran in two tracks, and
their global placements have R7's digest (``ci.rst``).

D2 is signoff's DRC alone on R7's final GDS for the window draws 2 to 11, of
which draw 9 found one V1 cut without enough M1 around it. T27 ran the kit's
deck lines for that rule over the whole GDS, and found that cut alone, and
tried two patches on a clip. At eb4810c, ``make signoff`` ran the ECO stage of
R7 again with the V1 patch, then SO14 and every own check. D3 is signoff's
DRC alone on the patched GDS for draw 9 and the draws 12 to 18
(``signoff.rst`` and ``release.rst``).

T28 to T30 ran on release 1.0.1's final database. T28 is the router's DRC
check of one window before and after parasitic extraction, T29 the router's
first pass over the nets of a window, and T30 an incremental route of two new
buffers with the other nets held (``routing.rst``). C1 and C2 are the change
stage's route of release 1.1 on release 1.0.1's block, with the patch of the
RTL at 541b6d2: C1 stopped on DRT-0300 after its router reached 0 markers, and
C2, with the untouched nets held and the access points cleared, is the
stage's form (``change.rst``).

R8 is ``make signoff`` of release 1.1 in a clean clone of 558cf42, with the
stages up to release 1.0.1's final database from R7's cache. Its change stage
row gives the extracted timing before the swaps, of which there were none.
SO15 ran every check without the release bars on C2's block, and SO16 is R8's
release run (``release.rst``, ``signoff.rst``).

R9 is release 1.1.1 made from R8's cache in a clean clone: the change stage
on release 1.1's final database at 4edebd7, then ``make signoff`` at 18a458b,
both with six threads beside other jobs. Its change stage row gives the
extracted timing before the swaps, of which there were none, and SO18 is its
release signoff run (``change.rst``, ``signoff.rst``). CI11 ran beside R9 and
other jobs (``ci.rst``). R10 is ``make signoff`` from an empty build folder
in a clean clone of a60c7f6, stopped after its ECO stage had written release
1.0.1's final database with R7's digest. Its row gives the ECO stage's
extracted timing after its one swap, with hold at -0.2 ps before it, as in R7
(``release.rst``). T31 ran release 1.1's change stage again in its present
form on R8's cache and wrote R8's final database, and T32 release 1.1.1's
stage on T31's database at twelve threads, whose route equals R9's
(``change.rst``).

R11 is release 1.1.1's release run: one ``make signoff`` in a clean clone of
5864db6 from an empty build folder at twelve threads, on an idle machine. It
rebuilt R7's, R8's and R9's final databases and ended in SIGNOFF PASS (SO19)
with every own check, the views and the package. Its row gives release
1.1.1's change stage, with extracted timing before the swaps, of which there
were none (``release.rst``).

W1 to W5 are signoff's power and IR checks alone on R11's final database of
release 1.1.1, each with a configuration of its own that sets only the power
window (``power.rst``). W1 and W2 failed the IR check in read mode (6.76% and
6.78% on VDD), and W3 to W5 passed it (1.84%). G1 is the project's own
drop estimate for release 1.2's grid on the same database, and G2 adds the
variants fed at release 1.1.1's straps only (``grid_trial.rst``). L1 and L2 are the lockstep test of release 1.1.1's
RTL against itself (``lockstep.rst``).

X1 to X4 are shift mode timed with ``scan_en`` free on the clock-tree
database and on the final databases of releases 1.0.1, 1.1 and 1.1.1; the
hold column gives the worst at FF, and X1's is at the ``scan_en`` pins
(``scan_enable.rst``). C3 to C5 are the change route tries of release 1.1.2
that stopped, C3 and C5 on one short and C4 on a pin without access, and R12
is release 1.1.2's build from an empty build folder, with C6 as its route
(``change.rst``, ``release.rst``). W6 repeats W1 on release 1.1.2's final database
(``signoff/npml_1_1_2_read.toml``). SO20 failed only ``record``, whose figures
moved with the shift-mode constraints, and SO21 is the release run after
they were recorded (``signoff.rst``).

Records of the runs that decided something:

* ``synthesis.rst``: the first cell counts and the choice of five FIR taps.
* ``placement.rst``: the first placements and the fix to the flow's test
  controls.
* ``mutants.rst``: the mutant runs and the checks added for survivors.
* ``clock_tree.rst``: the first clock trees and the SRAM leaf buffers.
* ``routing.rst``: the first routes.
* ``signoff.rst``: the signoff runs and what each changed.
* ``views.rst``: the hand-off views.
* ``ci.rst``: CI from an empty build folder and where its time goes.
* ``handoff.rst``: the hand-off package.
* ``release.rst``: each release, how it was built and its release run.
* ``change.rst``: the change stages of releases 1.1, 1.1.1 and 1.1.2.
* ``scan_enable.rst``: ``scan_en`` timed in shift mode.
* ``padding_fill.rst``: decaps in padding sites and the fill that keeps them
  out.
* ``power.rst``: release 1.1.1's power and static drop in read mode, idle
  and over the whole workload, where the power goes, and what a later change
  could recover.
