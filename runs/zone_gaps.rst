Zone loads in traffic with gaps
===============================

The ``zone_gaps`` bench run covers design review rows R26 and R27. Both are
zone loads in traffic with gaps, and the revised skip rule (specification,
Skipped updates) now drops and counts in SKIP_LOAD the pairs involved. The
model follows that rule for every load. It skips every pair decided in L-4 or
later whose metrics left by L+31, and every later pair whose ``y[n-1]`` left
by L+27, the first pair after a reset aside. It counts in D+4 and applies the
tap steps of skipped pairs that still land in L-3 to L-1. The metrics of a
pair whose ``y[n-1]`` was filtered in L-1 to L+14 are taken from the block,
because the taps mix there.

Stimulus
--------

Every load we ran became active 48 or 49 cycles after the COMMAND frame
started. The bench therefore pauses the samples at fixed offsets from the
frame and follows ten candidate load cycles, 44 to 53 cycles after it. Each
part fails unless every candidate left after its read-back saw its case.
``+part=NAME`` runs one part alone.

============= ============================================ ===================
part          traffic around the load                      case, seed 1
============= ============================================ ===================
late_decision no metrics from about L-27 to L-3            7 pairs (R27)
lagged_sample none from about L+21 to L+35                 1 pair (R26)
scattered     45% random gaps                              no count
============= ============================================ ===================

In the first part the 15 pairs left in the detector are all of pattern 0 and
are decided in L to L+14 with adaptation on. Seven of them would write the
predictor after their branch's load word and before the stale mark in L+15,
taking word w to land in L+7+w. The specification now gives those writes in
L+6 to L+13, one cycle earlier, so the count of the case can be off by one
pair at either end. It does not enter any prediction, and 7 is well above the
one that the part requires. After each part the bench reads every
branch's coefficients, the taps, four LMS entries of the loaded bank, the
skip counters and six statistics entries.

Frozen RTL
----------

On the frozen RTL each part fails at its first metric that reads a
coefficient the frozen RTL updates and the rule skips. The signoff run reports
the last candidate's failure. The table gives the candidate at the load cycle
that the fixed RTL confirms (29,766 in the first part, 29,863 when the second
part runs alone).

============= ======== ================================== =================
part          cycle    figure, block against model        when
============= ======== ================================== =================
late_decision 29,798   metric 0 is 231, model 51          L+32
lagged_sample 29,927   metric 1 is 69, model 93           D+12 of R26 pair
scattered     29,903   metric 1 is 25, model 27           after the load
============= ======== ================================== =================

The whole run ends with ``BENCH FAIL cycle 29803: metric 0 is 231, model 99``
(load candidate 29,771). The pair behind the second failure left in L+35 and
was decided in 29,915, and the failing metric is the first to read ``p_a``,
``p_b`` and ``mu`` after its write. With the revised model five earlier runs
also fail on the frozen RTL (``workload``, ``zone_traffic``, ``window``,
``overflow``, ``reset_core``). Each loads a zone in idle after traffic, which
now skips the 15 pairs left in the detector and the first pair after the
load.

Fixed RTL
---------

The RTL of commit ``fc4cd5e`` was copied into a second worktree at bench
commit ``f2fe8e3``, and the sign-off bench passed all 12 runs. The
``zone_gaps`` run reached 7 late pairs and 1 lagged pair and read SKIP_LOAD as
49, 91 and 125 after its three parts. Seeds 2 to 8 of ``zone_gaps``, and
seeds 2 and 3 of ``workload``, ``zone_traffic``, ``window``, ``overflow``,
``coef_race`` and ``reset_core``, passed as well.

With the pauses moved on a scratch copy of the bench, both parts failed on
the fixed RTL with their own message. Samples back from L-39 leave every
waiting pair decided before L-4 (``BENCH FAIL cycle 79656: no pair decided
after the load with its tap and predictor writes inside the load``). Metrics
back from L+27 put the first pair after the pause inside the window
(``BENCH FAIL cycle 79753: no pair after the load window with y[n-1] filtered
during the tap writes``).

========================== ============= =============
figure                     11 runs       12 runs
========================== ============= =============
signoff RTL simulation     15.5 s        13.8 s
``zone_gaps`` CPU time                   1.7 s
========================== ============= =============

Both times were taken on a machine busy with other jobs, with a load average
of 12 to 25 when it was checked, so they differ by more than the new run
costs. The 11 runs were
timed on the frozen RTL, the 12 on the fixed one.

Not checked
-----------

* The order of the tap writes within L-1 to L+14 is not modelled, so the
  metrics of the R26 pair itself are not compared.
* The 48 or 49 cycles from the frame to L are measured, not specified. A
  change to the ring crossing would make the run fail, not pass unchecked.
* The lock check fails at this commit because the limits file lacks the
  die-area goal of the locked copy. Gate-level runs, coverage and mutants were
  not run with the new run.
