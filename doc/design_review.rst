Design review
=============

The plan was reviewed twice before design work, by readers who had only the
requirements and the plan. Each finding below gives the case that fails, its
severity, the fix now in the specification (or why there is none) and the test
or run that covers it: a bench phase by its ``+test`` plusarg, a make target,
or a signoff check with the run that passed it. Every bench phase also runs on
both netlists in signoff's ``gatesim`` check. Both ``bench`` and ``gatesim``
passed in SO12, SO13 and SO14, the signoff runs of R7 at commits 30a9aac,
3c85354 and eb4810c, whose gate-level runs include ``zone_gaps`` and the last steps of
``coef_race`` and ``overflow``. On release 1.1's RTL both passed in SO16, the
signoff run of R8 at commit 558cf42, whose runs include the new steps of
``coef_race``, ``reset_core``, ``reset_ring`` and ``ring``. Every check that
a row names passed in SO16 as well, with the same figures but for the cell
count of ``size`` (83,944 against 84,158 cells, buffers and ties aside). Where a row names a signoff check or a make
target with a figure, the figure is that of SO13 or of the own checks that
``make signoff`` ran on R7 at commit 3c85354, on the current RTL, and SO14
and the own checks at eb4810c gave the same figures; runs before
R7 are named only where a row tells how a count came down. Rows R17 to R20 come from the second round. Rows
R21 to R25 come from a third review, of the clock tree section alone, after
the tree builder's tree took the place of the planned ``clk`` fishbone.
Rows R28 to R39 come from a review of the changed Skipped updates section, by
a reader who had only the requirements and that section with Coefficient use
and Decisions and updates. R40 was found while a mutant survivor was judged.
Rows R41 to R54 come from a review of the changed Ring protocol section and the
handshake in Resets, by a reader who had only the requirements and those
sections. R55 and R56 came up while the bench steps for R33, R36 and R40 were
written. Rows R57 to R61 come from a review of the plan for release 1.2
(power in read mode) against the specification, the RTL, the clock tree
scripts and release 1.1.1's power record. Their covers are runs of release
1.2, which has not been built yet, but for R59's measurement of release 1.1.1.
Rows R62 to R65 come from a review of the specification's new sections for
release 1.2 (Clock gating by function, Clock tree, Power in read mode, Power
grid of release 1.2 and Estimates) against the rest of the specification,
the RTL, the clock tree and grid scripts and the power record, by a reader
who had no part in them. The reader ran its own simulations of the aligner
and timing reports on R11's database for R62 and R63.
Rows R66 to R69 are faults found in release 1.1.1 after its sign-off, each
with a failing case on its RTL, layout or constraints. Release 1.1.2 fixes
them in one change stage on release 1.1.1's routed block.
Where another section of the specification or the
interface already answered a finding, the row names it.

After release 1.1 the rows that were not covered, wholly or in part, were
given bench steps where the ports can show the case, or a reason where they
cannot. The new steps are later steps of existing runs, so the bench keeps
its 12 runs. Their outcomes on release 1.1's RTL come from the signoff bench
run (``--only lock,design,bench``) at the commit of this table, which is not
one of the numbered runs. In it every run passed but ``ring``, whose last step
fails on a fault of the ring node (R47). A step run alone by hand, as
``+test=`` with its own name, starts from the state of a run's start, so its
cycle numbers differ from those in its run. Each step was also seen to fail on
a copy of the RTL, or of its expectation, broken for its case. R47 found a
fault of the RTL, which release 1.1.1 fixes, and on release 1.1.1's RTL every
run passes, ``cut_frames`` included. The new steps have not yet been run at
gate level (``gatesim``), which the release run of release 1.1.1 does.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - The metric summed both readers' residuals with equal weight. With
       reader b four times noisier the SNR was 0.80 against 1.25 for the
       weighted sum, and with ``g_b = 0`` reader b still entered every metric.
     - high
     - The current term is the combined residual ``z - zs``. Only the lagged
       terms stay per reader.
     - ``+test=r1_gain``
   * - R2
     - With no log-variance term a wrong branch of variance 4 (metric 1.21)
       beat a right one of variance 1 (metric 1.44).
     - high
     - Offset ``c_j`` is added after the scale and before saturation.
     - ``+test=r2_variance``
   * - R3
     - The statistics had no lagged means, so a lagged mean of 3 with
       variance 25 read as a second moment of 34.
     - medium
     - Counts move to flops, and the 14 sums include both lagged sums.
     - ``+test=window`` (read-back of all 14 sums against the model)
   * - R4
     - Forwarding compared the pattern only, so a hit across a window swap
       carried the old window's sum into the new one.
     - medium
     - Forwarding compares the full address, and cleared or stale entries
       override it.
     - ``+test=window`` and ``+test=zone_traffic``
   * - R5
     - The combiner had one cycle for two 8 x 9 products and their sum.
     - medium
     - Two combiner stages. The latency is 16 cycles plus the larger skew.
     - ``+test=workload`` (figure ``sample_to_metric_cycles``, 16), signoff
       ``slack`` in SO13 (setup +13.9 ps at SS)
   * - R6
     - The 270 nm rails slide against the 256 nm period of the reserved M6
       tracks, so about one rail in four could not take a via stack.
     - high
     - Stacks land on M6 in the free gap and jog to the rail on M5, each jog
       one rectangle since M5 may not bend (SO1). The grid script counts
       rails without a stack and stops the floorplan on any.
     - ``make floorplan`` on R7 (the grid script's count, not yet seen to
       fail on a bad input), ``make check-targets`` (0 of 1,414 rail segments
       without a stack on R7), signoff ``grid``, ``ir`` (1.84%),
       ``lvs`` and ``drc`` in SO13
   * - R7
     - The ring accepted a frame while the core was in reset, and no reset
       length was given.
     - high
     - Ready flags per domain, busy while the far side is in reset, a
       request is taken only after it was seen low, minimum reset 32 ns.
     - ``+test=reset_core`` and ``+test=reset_ring``
   * - R8
     - Flops behind a closed clock gate missed the synchronous reset and
       wrote old state after reset.
     - medium
     - Every gate enable is ORed with its domain's reset.
     - ``+test=reset_core`` (reset with adaptation disabled and updates in
       flight), ``make check-reset-x`` (every clock gate held closed through
       the reset) and its failing case ``make test-check-reset-x``, both in
       CI and in the own checks of R7
   * - R9
     - An update in flight overwrote a zone load.
     - medium
     - Updates of pairs whose metrics left in cycles L-21 to L+31 are
       skipped and counted.
     - ``+test=zone_traffic`` (skip count exact in continuous traffic)
   * - R10
     - The clock-trunk rule left out port nets, ``ring_clk`` and the nets
       below clock gates.
     - medium
     - Trunk nets are selected by one query from each clock port through the
       gates to the last buffer level, used by routing and by the report.
       The trunk is routed first and alone, with M2 to M5 blocked outside
       its pin windows, and its stray nets again in up to four passes.
     - ``make check-compliance``, 0 trunk violations on R7 (1,577 on R2,
       142 on E6, 17 on E7, 0 on E9), and its failing case
       ``trunk_wire_m3`` in ``make test-check-compliance``
   * - R11
     - The outline assumed 0.09 um2 a cell, which gave 60% utilization.
     - high
     - The outline is derived from the netlist at RTL freeze with every
       flop counted as a scan flop (specification, Floorplan).
     - ``make check-floorplan`` (51.6% at the start, in CI and on R7),
       ``make check-targets`` (53.4% routed on R7)
   * - R12
     - The period budget left out skew and clock-branch derate.
     - medium
     - Skew and clock-branch derate are lines of the period budget
       (specification, Period budget).
     - signoff ``sdc`` and ``slack`` in SO13 (setup +13.9 ps at SS, hold
       +3.1 ps at FF)
   * - R13
     - Rows in the SRAM pin channels had no supply.
     - medium
     - An M9 strap over each channel or a hard blockage.
     - signoff ``grid`` (no supply pin cut off) and ``ir`` in SO13
   * - R14
     - The locked cell count was read as covering both SoC instances.
     - none
     - Not accepted. The count is a ceiling of twice the estimate. The size is
       held by the synthesis count and ``FIR_TAPS`` (specification, Size).
     - signoff ``size`` in SO13 (84,158 cells, buffers and ties aside,
       against 1.5 times 96,000)
   * - R15
     - A goal on signoff's clock latency would miss the SRAM clock pins.
     - none
     - Not accepted. An own script measures insertion delay to every sink at
       each corner.
     - ``make check-targets`` on R7, with the flow's extracted
       parasitics: at most 286.3 ps at SS and 191.0 ps at FF over all 11,019
       ``clk`` sinks
   * - R16
     - Read literally, the padding rule selects no ASAP7 cell.
     - medium
     - Width counted less its boundary site, which is stricter.
     - the rule script's listing (0 cells by the literal reading, 132 by
       the stricter one), ``make check-compliance`` with both readings (0
       violations on R7) and its failing case ``padding_abut`` in
       ``make test-check-compliance``
   * - R17
     - A reset flag fell asynchronously into running logic of the other
       domain, so one clock edge could see it high in some flops and low in
       others, and a half-cleared ring request could be written.
     - high
     - Each ready flag is a register of its own domain, passed through two
       flops of the receiving clock for both edges. Address, data and
       direction are outside the ring reset and hold until the core sees the
       request fall.
     - ``+test=reset_core`` and ``+test=reset_ring`` (reset in each cycle of
       a transfer), signoff ``crossings`` in SO13 (8 of 8 items)
   * - R18
     - Updates restarted before a zone load ended and wrote the old zone's
       predictor into the new zone.
     - medium
     - The skip window runs from 21 cycles before the load to 31 after it,
       by the pair's metric cycle, so no pair whose metrics used the earlier
       coefficients updates the new ones.
     - ``+test=zone_traffic``
   * - R19
     - Two instances on one ring both decoded a plain register address.
     - high
     - Frames carry a hop count that each node decrements, and only the node
       that receives zero acts.
     - ``+test=ring`` (frames for another node), ``make test-ring-chain``
       (two chained instances, in CI)
   * - R20
     - The 23-bit sums wrapped silently, after about 0.5 ms at an RMS
       residual of 16.
     - medium
     - An entry stops whole before any sum or its count would overflow, and
       its flag is readable.
     - ``+test=overflow``
   * - R21
     - A clock gate placed among flops could share a leaf buffer with them,
       and that net would then both drive a gate and clock registers.
     - high
     - The route stage's global route stops when a trunk net also clocks a
       register directly.
     - the check before every global route of ``make route`` (and of
       ``make eco`` in the earlier form), which passed on R4, E9 and R7 and
       has not yet been seen to fail on a bad input
   * - R22
     - Gated flops arrive later by the gate's delay and their own tree,
       about 60 ps against a 25 ps skew budget, and a two-level gated tree
       on the south edge reaches 370 ps against the 350 ps cap.
     - medium
     - The tree builder balances each gated tree against the ungated leaves.
       The cap and the skew are measured on every sink.
     - ``make check-targets`` on R7 (286.3 ps at SS, 191.0 ps at FF
       over every flop, latch and SRAM clock pin), signoff ``clocks`` in
       SO13 (skew 30.4 ps, over the 25 ps line, which signoff ``slack``
       covers)
   * - R23
     - An SRAM clock pin joined to its nearest leaf net by distance alone
       could land on another gate's branch, so the aligner's SRAM would be
       clocked only during zone loads.
     - high
     - Each SRAM gets a leaf buffer of its own, fed from the parent of the
       nearest leaf buffer below the net that its pin was taken from. The
       specification now says so.
     - signoff ``equiv`` and ``gatesim`` in SO13
   * - R24
     - The 15 ps derate line covers 300 ps of one clock branch. A path
       whose branches part at the root, launched at 350 ps and captured at
       280 ps, takes 31.5 ps of derate.
     - medium
     - The period budget now carries 32 ps of derate, which leaves 22 gate
       levels a stage. The RTL was frozen before this finding, and the
       timed route is its cover.
     - signoff ``slack`` with the derate on both branches, setup +13.9 ps at
       SS in SO13
   * - R25
     - The trunk pass opens M2 to M5 within 0.45 um of each pin, so a trunk
       net can have an M3 or M4 wire up to 0.9 um long, which is more than
       a via stack.
     - medium
     - None to the structure. A via stack on ASAP7 lands beside the M1 pin
       where the access point lies, so the compliance report lets a shape
       below M6 pass only wholly inside the net's own pin grown by 0.5 um,
       with the V5 via of its stack in the same box. This reading is
       written in the rule's section of the specification.
     - ``make check-compliance`` (0 on R7) and its failing case
       ``trunk_wire_m3`` in ``make test-check-compliance``
   * - R26
     - With gaps in traffic, the first pair after a zone load's window can
       take its lagged sample from a pair that was filtered while the taps
       were being loaded, so its metrics mix old and new taps although they
       leave after L+31.
     - low
     - The update of that pair is skipped and counted in SKIP_LOAD, while
       its metrics may still mix. A flag that goes with the sample behind
       ``y[n-1]`` is cleared when a load becomes active, and a pair whose
       own sample was filtered after the tap writes sets it again. A pair
       that reaches the adaptation engine with the flag clear is skipped.
     - bench ``zone_gaps``, part ``lagged_sample``, which fails on the
       frozen RTL at cycle 29,927 (metric 1 is 69, model 93)
   * - R27
     - With gaps in traffic a pair is decided only once 15 later pairs have
       passed, so a pair whose metrics left before L-21 can be decided after
       the load starts. Its FIR update then steps the loaded taps, and a
       predictor write that lands after its branch's load word and before
       the stale mark at L+15 replaces the loaded ``p_a``, ``p_b`` and ``mu``
       with a value from the earlier LMS state.
     - medium
     - Every pair still in the adaptation engine when a load becomes active
       is marked skipped, whatever its age, so none of its writes lands in
       cycle L or later and it counts once in SKIP_LOAD. The firmware rule
       is withdrawn.
     - bench ``zone_gaps``, part ``late_decision``, which fails on the
       frozen RTL at cycle 29,798 (metric 0 is 231, model 51)
   * - R28
     - With L = 100, a pair decided in 98 is skipped by the load, but its FIR
       update lands in 99, where the load writes the highest tap. No
       priority was given, and if the update won, that tap would keep the
       earlier zone's adapted value.
     - high
     - Text gap. A load's or a firmware write's tap write wins over an
       update in the same cycle (FIR LMS, Skipped updates). Coefficient use
       now says that taps at or above ``FIR_TAPS`` are passed over, so with
       five taps the first tap write falls in L+5 and nothing meets in L-1.
     - not reachable in the built block. With five taps the first tap write
       falls in L+5, after the last FIR update that a load lets land (L-1),
       so the two never meet, and the bench may not override ``FIR_TAPS``.
       A simulation with ``FIR_TAPS`` = 8 that is not kept saw the two writes
       meet in L-1 in 12 of 12 loads, and the loaded value kept each time.
   * - R29
     - A predictor update dropped by a firmware write of branch j, or
       displaced by a firmware read, could be forwarded to the next update
       of pattern j and undo the written value. The LMS state was never said
       to be rewritten by a load or a firmware write, so the first kept
       update after either could start from the earlier state, and a dropped
       update's LMS-state write in D+4 was not mentioned.
     - high
     - Text gap. A skipped or dropped update writes neither the working
       coefficients nor the LMS state and is never forwarded, and a firmware
       write of branch j marks entry ``{bank, j}`` stale (Predictor LMS).
       The load's stale mark at L+15 was already in Coefficients and zones,
       and the outcome of a coefficient write in the interface (Requests
       that meet).
     - ``+test=coef_race`` (write of branch 15 in a run of ones, LMS state
       read back), ``+test=zone_traffic`` and ``+test=zone_gaps`` (LMS state
       after loads in traffic), and ``+test=window``, last step
       ``lms_read``: a READ_LMS strobe in a run of ones, where every pair
       updates entry {2, 15}, so the displaced update is followed at once by
       one that must start from the last kept state. It passed on release
       1.1's RTL in the bench run at this commit. Run alone, it fails at
       cycle 15,567 (metric 15 is 128, model 144) on a copy of the RTL that
       does not mark the displaced pair.
   * - R30
     - SKIP_READ skips the pair whose read falls in the firmware read's
       cycle, but no read cycle was given. A read in D+2 would come after
       the FIR write in D+1, so the pair could not be skipped whole.
     - medium
     - Text gap. An update reads the LMS state in D and the statistics in
       D+1, so a firmware read in cycle Q displaces the pair decided in Q or
       in Q-1 before its FIR write, which is then not made (Skipped
       updates).
     - ``+test=window`` (statistics read in traffic, skip count and sums
       against the model), and its last step ``lms_read`` for the LMS state.
       Branch 15 starts from a mean of 20 with a small step, so its state
       moves on every pair, and the word read, SKIP_READ (1) and the later
       metrics fit only one read cycle, 44 cycles after the COMMAND write
       started. The step fails unless exactly one cycle fits. It passed on
       release 1.1's RTL in the bench run at this commit.
   * - R31
     - The section did not cover a window swap: a pair decided before the
       swap that writes after it, the window of a pair that waits in the
       detector, whether the skip counters follow the window, and how the
       new window is cleared at one pair a cycle.
     - medium
     - Answered by Pattern statistics (the window active in cycle D, cleared
       by valid bits, final reads 8 cycles after the swap) and the
       interface's swap rows. Skipped updates now says that the counters are
       not tied to a window and that only a reset clears them.
     - ``+test=window`` (swap in a run of ones, so pattern 15 is updated on
       every pair across it, and the refill of a cleared window)
   * - R32
     - A firmware write skips no pair whose metrics used the earlier value,
       unlike a load. A pattern-5 pair with metrics in 490 read the old p5
       in 482, and its update lands in 510 on a value written in 500. FIR
       tap writes meet the same with pairs whose metrics leave by X+13.
     - medium
     - Text gap, not a fault. ``w`` is formed with the coefficients of cycle
       D+1 (Adaptation), so a later predictor update is an ordinary step
       from the written value, and every FIR step comes from samples
       filtered about 31 cycles before it lands. A load changes the taps,
       targets, gains and bank together, hence its skips. Skipped updates
       now says that a firmware write skips no other pair, and that firmware
       clears the update's enable bit first when a written value must hold.
     - ``+test=coef_race`` (predictor write of branch 15 and a write of tap
       0 of reader a, both in traffic)
   * - R33
     - A core reset during a zone load was undefined: between the COMMAND
       write and L, in L+5 to L+10 with the taps partly loaded, or after a
       skipped pair's FIR write landed and before it was counted.
     - medium
     - Answered by the interface (Requests that meet, core reset against a
       zone load) and Resets. The load stops and does not resume, and the
       reset clears the working coefficients, the tap accumulators and the
       counters and marks every LMS entry stale, so nothing of the load or
       the pair remains.
     - ``+test=reset_core`` for a reset against updates in flight, and its
       later step for a core reset at L-3, L+1, L+8 and L+14 of a load in
       traffic (every register read as cleared, updates start from zero
       coefficients, then a fresh load against the model). It passed on
       release 1.0.1's RTL. That the load does not resume is seen only for
       the resets at L+8 and L+14, since a 32 ns reset from L+1 or earlier
       outlasts the rest of the load.
   * - R34
     - With two loads closer than 53 cycles, a pair in both windows could
       count once or twice, and a COMMAND taken before L+15 could be held,
       ignored or run.
     - medium
     - Answered by the interface (Requests that meet, two zone loads, and
       COMMAND strobes). The second load waits until the first has ended,
       so its L comes at least 21 cycles after the first, and a pair skipped
       by both counts once.
     - not reachable through one ring node. The second COMMAND write is
       taken only once the first one's acknowledge has gone round the
       handshake: in a scratch sweep, not kept, a frame 61 cycles after the
       first was refused and the earliest taken one started 70 cycles
       after it, with SKIP_LOAD up by 106 (two whole windows) at every
       spacing tried
   * - R35
     - The 27-cycle limit from a sample's metrics to its updated
       coefficients fails with gaps. A pair is decided only after 15 later
       pairs, so after a 100-cycle gap its update is visible in O+121.
     - medium
     - Text gap, not a fault. Survivors 16 deep, as the requirements ask,
       decide a pair only with the 15 pairs after it, so no cycle count can
       hold across gaps. Decisions and updates now gives the 21 cycles for
       continuous traffic and adds one for each cycle without a valid pair
       among the next 15.
     - ``+test=workload`` (figure ``metric_to_update_cycles``, 21),
       ``+test=zone_gaps`` (decision cycles with 45% random gaps, against
       the model)
   * - R36
     - A firmware write to the working registers during a load had no
       stated outcome, for example a tap write reaching the core in L+14.
     - medium
     - Answered by the interface (Requests that meet, WRITE_COEF or
       READ_COEF against a zone load). The write waits until the load has
       ended, lands in L+17 at the earliest, and replaces the loaded value.
     - ``+test=coef_race``, later step: READ_COEF and WRITE_COEF strobed
       with LOAD_ZONE in one COMMAND write, idle and in traffic, against
       the model. It passed on release 1.0.1's RTL. A separate COMMAND
       write cannot land during a load (R34), and a tap write in L+14 to
       L+16 cannot be told from one in L+17 at the pins, since its effect
       falls in the L to L+31 window
   * - R37
     - No use cycle was given for the ``s(v)`` and ``zs(v)`` tables, and
       the L+27 bound for ``y[n-1]`` considers only the taps.
     - low
     - Text gap. Coefficient use now gives the tables' read cycle (O-9) and
       Adaptation the residuals' (D). Targets and gains are written in L+6,
       so the tables have settled for metrics from L+20 on. The L+27 bound
       needs only the taps, because ``y[n-1]`` is kept as filtered and the
       tables are applied at the pair's own metric. The load's other
       register writes were given one cycle late and are now L+6 to L+13.
     - not reachable at the ports. Coefficient use lets the metrics of L to
       L+31 use any mix of old and new coefficients, so the tables' read
       cycle has no outcome that a test can hold the block to, and the model
       leaves those metrics unknown. The parts with an outcome are covered:
       metrics from L+32 on by ``+test=zone_traffic``, and the lagged-sample
       bound by ``+test=zone_gaps``, part ``lagged_sample`` (R26). The cycles
       were read from a simulation that is not kept.
   * - R38
     - SKIP_FW counts pairs whose statistics did land, an FIR step lost to
       a firmware tap write is counted nowhere, and after a reset the first
       pairs use zeros in the FIR history while their updates are kept.
     - low
     - Mostly answered. SKIP_FW counts dropped predictor updates (interface,
       Register map), and the zeros that a reset leaves in the FIR history
       give no step, since ``sgn(0)`` is 0 (FIR, FIR LMS). Skipped updates
       now says that SKIP_FW counts updates rather than pairs, and FIR LMS
       that a step lost to a tap write is not counted.
     - ``+test=coef_race`` (tap write against FIR updates),
       ``+test=reset_core`` (adaptation from the first pair after a reset)
   * - R39
     - L was both the cycle in which a load becomes active and the one in
       which it starts. The first kind of gap skip could be stated directly,
       a write of branch j did not name its fields, and 16 tap-write cycles
       assume 8 taps where 6 are planned.
     - low
     - Text fixed. L is defined once, in Coefficient use, and its count from
       the COMMAND write is corrected from four cycles to six. The load rule
       is now every pair decided in L-4 or later whose metrics leave by
       L+31, which covers the window and the waiting pairs at once. The
       fields of a branch write are named, and taps at or above
       ``FIR_TAPS`` are passed over in their cycles.
     - ``+test=zone_traffic`` and ``+test=zone_gaps`` (the load rule). The
       count of L from the COMMAND write is not reachable at the ports: the
       cycle in which a write reaches the register file lies behind the
       ring crossing, whose length in ``clk`` cycles the text does not give,
       so the bench follows every candidate load cycle. ``+test=reset_core``
       measures L from the start of the COMMAND frame at a fixed ring phase
       and fails if a second measurement differs.
   * - R40
     - With ``clk`` slow, or stopped across the release of a ring reset, the
       core can see the ring's ready flag and the first request after the
       reset rise on the same ``clk`` edge. It then never sees that request
       low, does not take it, and the ring node answers BUSY until a reset.
       A crossing between asynchronous clocks must hold at any ratio, and a
       core clock that is stopped while idle or slow during bring-up is
       ordinary.
     - high
     - Fixed in the RTL (release 1.1). The two ready flags now bring the
       link up by a handshake of their own (specification, Resets), which
       needs no ratio of the clocks: after a ring reset the node keeps its
       flag low until it has seen the core's flag low, the core's flag
       rises only once it has seen the node's flag high with no request,
       and the node takes WRITE and READ only with both flags high.
     - ``+test=ring``, later step at a 50 ns ``clk`` with a frame in the
       first ring cycle after a ring reset, and ``+test=reset_ring``, later
       steps with ``clk`` stopped across a ring reset, from before it and
       after the core saw it start. On release 1.0.1's RTL ``ring`` failed
       at cycle 193,648 (a READ refused 24 times after an ACKed write that
       was never done) and ``reset_ring`` at cycle 70,040 (a WRITE answered
       ACK in the first ring cycle after the reset with ``clk`` stopped).
       Both pass on release 1.1's RTL
   * - R41
     - After a ring reset with ``clk`` stopped and a request in flight, the
       node could read its own synchronizer of the core's flag as low, since
       every flop clears in its reset, and bring the link up before the core
       has seen the reset. The core would then acknowledge the old request as
       the new one.
     - high
     - Not a fault of the RTL. The synchronizer flops of every crossing
       signal are outside both resets, so the node counts only a real sample
       of the core's flag. Resets now says so.
     - ``+test=reset_ring``, last step: a WRITE raised to the core and cut by
       a ring reset while ``clk`` is stopped, 0, 1 and 2 edges after its DATA
       byte. Eight frames during the stop are answered BUSY with no effect,
       and the link is up after one BUSY frame once ``clk`` runs
   * - R42
     - The request and acknowledge handshake was not defined. At a slow
       ``clk`` a request that is low for a few ring cycles could go unseen,
       and a stale acknowledge could be taken for the next request.
     - high
     - Text gap. Ring protocol now gives the handshake. A request counts as
       unfinished, and later WRITE and READ frames are answered BUSY, until
       the node has seen the acknowledge low, and the core holds the
       acknowledge until it has seen the request low.
     - ``+test=ring``, later step at a 50 ns ``clk`` (every later request
       taken, every ACKed write read back)
   * - R43
     - What the node does with a taken request when it sees the core's flag
       fall was not stated. Holding it would deadlock the link, and raising
       it later would carry out a write that a core reset cut.
     - high
     - Text gap. The node drops a raised request and discards a taken one not
       yet raised (interface, Requests that meet).
     - ``+test=reset_core`` (a core reset in each cycle of a ring-to-core
       write) and ``+test=reset_ring`` (both resets together in each cycle)
   * - R44
     - A READ lost to a core reset could leave FETCH answering BUSY for ever
       if the lost read still counted as pending and refused the next READ.
     - high
     - Text gap. A later READ is taken as usual, and FETCH answers BUSY only
       until it completes.
     - ``+test=reset_core``, step ``reset_read``: a READ of ZONE cut by a
       32 ns core reset in each ``clk`` cycle from just after its COMMAND
       byte to 56 ns after its DATA byte (80 resets), then a FETCH, a READ of
       ID and FETCH until it returns. A reset before the DATA byte must lose
       the read. It passed on release 1.1's RTL in the bench run at this
       commit: 26 reads were lost, FETCH answered BUSY after each, and the
       READ of ID was taken and returned at its first FETCH every time. Run
       alone, it fails at cycle 2,874 (READ of ID refused 24 times) on a
       copy of the ring node that counts a lost read as pending
   * - R45
     - If ``rst_n`` asserts just after the core raises the acknowledge of a
       READ, the holding register could take cleared read data.
     - high
     - Not a fault of the RTL. The core's read data register is outside the
       core reset and holds while the acknowledge is high. Resets now says
       so.
     - ``+test=reset_core``, step ``reset_read`` (R44), whose resets span the
       core's acknowledge and the node's sample of the data. On release
       1.1's RTL in the bench run at this commit the latest lost read had
       its reset 6.96 ns after the DATA byte and the earliest returned one
       7.86 ns after it. All 54 returned reads gave their own data. Run
       alone, the step fails at cycle 23,621 (FETCH returned 00 for a read
       of 1b) on a copy whose read data register is in the core reset
   * - R46
     - The node can ACK a WRITE in the ring cycles before it sees a core
       reset, and with ``clk`` stopped the core's flag stays high through
       ``rst_n``, so an ACKed write is dropped once ``clk`` runs. With a
       slower ``ring_clk`` a 32 ns core reset can pass unseen by the node,
       and a reset does nothing while its own clock is stopped.
     - medium
     - Text fixed, and the logic later (R66). The outcome is the rule that a taken write is done unless
       ``rst_n`` asserts before the core acknowledges it, and the
       ``clk``-stopped row now says so. Resets gives the minimum reset length
       at a slower ``ring_clk`` and says that each reset takes effect only
       while its own clock runs.
     - ``+test=reset_core`` (a core reset in each cycle of a ring-to-core
       write, at the specified clocks), and three later steps, all passed on
       release 1.1's RTL in the bench run at this commit:

       * ``clk_stop_reset``: a WRITE taken with ``clk`` stopped, before
         ``rst_n`` or while it is asserted, or raised 0, 1 or 2 edges before
         the stop, with ``rst_n`` released while ``clk`` is still stopped.
         The node takes the write each time, the write is never done, and
         the reset clears the registers once ``clk`` runs. Run alone, it
         fails at cycle 1,205 (STEP_PRED reads a0) when the handshake's arm
         flag has no reset.
       * ``clk_stop_reset``, second part: ``rst_n`` asserted with ``clk``
         stopped in traffic and held for 556 cycles after ``clk`` runs. The
         556 pairs presented are ignored, six WRITE and READ frames are
         refused, and the registers read as cleared. Run alone, it fails at
         cycle 21,598 when the node takes requests without the core's flag.
         In ``+test=reset_ring``, step ``ring_clk_stop_reset``, a ring reset
         asserted with ``ring_clk`` stopped drops the frames of the first
         ring cycles after the restart and the read posted before it. Run
         alone, that step fails at cycle 1,045 (FETCH returns the old read's
         a7) when the holding register is outside the ring reset.
       * ``slow_ring_reset``: ``ring_clk`` at 40 ns and core resets of 3 ring
         periods plus two ``clk`` cycles (121.82 ns), started at 18 points
         between the HOP and DATA bytes of a WRITE. No write is done and the
         link comes back at the first READ. With 32 ns resets it fails at
         cycle 4,254 (ZONE reads 0b, model 00), a write that the node took
         and the core did after the reset.

       Resets did not say whether a reset asserted and released while its
       clock is stopped acts at all. The steps take the synchronizer's
       reading, that it acts on the first edges once the clock runs, which
       the model and the RTL share, and Resets now says so
   * - R47
     - A frame cut short by a reset upstream after its COMMAND byte would
       reach the addressed node without its ADDRESS and DATA.
     - medium
     - Text gap. A WRITE or READ is carried out only if its frame reaches the
       DATA byte, and the controller must treat a returned frame of fewer
       than four bytes as failed. The cover then found a fault of the RTL
       for a cut READ, fixed in release 1.1.1.
     - ``+test=ring``, last step ``cut_frames``: a WRITE and a READ of ZONE
       for this node cut after the COMMAND byte and after the ADDRESS byte,
       each followed by a FETCH, a whole READ of ZONE and its FETCH. It fails
       on release 1.1's RTL in the bench run at this commit, at cycle
       197,643. Both cut WRITEs pass, but after each cut READ (the first at
       cycle 195,709) FETCH answers BUSY in place of the holding register
       (a7). The ring node posted the read at the COMMAND byte, so a READ
       that never reaches its DATA byte left FETCH answering BUSY until a
       later READ. Release 1.1.1 fixes the RTL: the node posts the read at
       the DATA byte, which the interface now states (Ring protocol), and
       the step passes on its RTL. With the cut WRITE kept reserved in a
       copy of the node, all four cases fail
   * - R48
     - A reset can end at the third clock edge after the pin's release, not
       the second, when the release falls close to an edge.
     - medium
     - Text fixed (Resets).
     - ``+test=reset_ring`` (frames at the end of a ring reset), with the
       release away from the edge only. A release close to the edge is not
       reachable in simulation, where a flop takes the level present at the
       edge and never resolves late
   * - R49
     - A COMMAND write whose strobes have not started when a ring reset comes
       could be overtaken by a write taken after the link comes up again.
     - medium
     - Not a fault of the RTL. The core takes a request only once the access
       before it has finished, and a COMMAND write only finishes once its
       last strobe has started. Resets now says so.
     - ``+test=reset_ring``, step ``ring_reset_command``, at a 50 ns ``clk``
       so that the strobe's wait outlasts the link's return: LOAD_ZONE and
       WRITE_COEF of branch 3 in one COMMAND write, a ring reset 0 to 7
       ``clk`` edges after its DATA byte, then a WRITE of COEF_SELECT once
       the link is up. It passed on release 1.1's RTL in the bench run at
       this commit. Seven of the eight commands were done, each with the
       later WRITE's DATA byte 10 to 15 cycles after the command's, so the
       WRITE reached the core before the coefficient write could start,
       which is 24 cycles after the command's DATA byte at the earliest (two
       for the crossing, six to L, and the wait past L+15 in Coefficient
       use). Branch 3 took the write and branch 5 kept its loaded value. It fails at cycle 30,185
       (READ_DATA byte 0 reads 04, model 67) on a copy of the handshake that
       takes a request while an access is active
   * - R50
     - The row on a request while another is pending read as if FETCH and NOP
       were refused too.
     - low
     - Text fixed. The row names WRITE and READ.
     - ``+test=ring`` (FETCH right after its READ)
   * - R51
     - Taken named two events, the node's ACK and the core's take, and a
       request in the core's synchronizer when a ring reset starts can be
       written after the reset began.
     - medium
     - Text fixed. ACK is the node taking a request, the core takes it at the
       first ``clk`` edge at which it sees it with the link up, and such a
       write completes without an acknowledge.
     - ``+test=reset_ring`` (a ring reset in each cycle of a ring-to-core
       write, old or new value)
   * - R52
     - The core acted on a request seen low since it last saw the ring ready,
       which read literally never holds.
     - low
     - Text fixed: since its last take and since it last saw the node's flag
       rise.
     - none needed, since only the wording changed. The arming it describes
       is what the R40 and R42 steps of ``+test=ring`` and
       ``+test=reset_ring`` exercise
   * - R53
     - HOP at 255 or below after passing its node said nothing.
     - low
     - Text fixed: between 255 and 256 - N on a ring of N nodes.
     - ``+test=ring`` (frames with HOP 1, 2, 7, 128 and 255)
   * - R54
     - The cycle at which a FETCH is decided was not given, for a read that
       finishes during the FETCH frame.
     - low
     - Text fixed. Both bits, and whether DATA is replaced, are decided at
       the COMMAND byte.
     - ``+test=ring`` (FETCH right after its READ, BUSY or the read's data)
   * - R55
     - The order of the tap writes of a zone load could mean all of reader a
       first or the two readers alternating.
     - low
     - Text fixed (Coefficient use): each tap of reader a is followed by the
       same tap of reader b.
     - ``+test=reset_core``, later step, which finds L from reader a's tap
       changing one pair before reader b's
   * - R56
     - Link down until the core has seen a ring reset did not say whether the
       core must see its start or its release.
     - low
     - Text fixed. The node holds its flag low until it has seen the core's
       flag low, so the core sees every ring reset whatever its length and
       ``clk``.
     - ``+test=reset_ring``, step with ``clk`` stopped after the core saw the
       reset start
   * - R57
     - Gating by valid froze registers that must move in every cycle. With
       both skews zero, a pair in cycle C and none in C+1, the metric array's
       ``valid_pipe`` gated by the valid of the stage that loads it gets no
       edge and stays 1, so ``bm_valid`` stays high from C+16 and the detector
       takes the same metrics again. An aligner line that shifts only on valid
       samples pairs the wrong samples (skew_a 2, skew_b 0, valids in cycles
       0, 1 and 3 give reader a's sample of cycle 0 instead of cycle 1).
     - high
     - Valid bits and pipes, counters and the delay lines that shift in every
       cycle stay ungated. Only data registers that the specification advances
       on a valid are gated by it, and in the aligner only the SRAM ports
       (Clock gating).
     - release 1.2: ``+test=zone_gaps`` and ``+test=skew`` on the gated RTL,
       and ``make lockstep`` with gaps at every skew phase
   * - R58
     - The ideal tables have no load enable. They follow targets and gains
       through about four cycles (ideal table, gain sum, mirror flags, two
       multipliers alternating on ``phase``). Gated by the targets' write
       strobe, the first stage takes the old targets and the rest never
       advance, so after zone 6 is loaded over zone 1 in ``workload`` every
       metric and ``tr_ideal`` from L+32 keeps zone 1's values.
     - high
     - The ideal-table pipeline stays ungated (Clock gating).
     - release 1.2: ``+test=workload`` (zone 6 over zone 1, metrics against
       the model) and ``make lockstep`` with loads between zones of different
       targets and gains
   * - R59
     - The bench's sustained read runs at skews under 16, so the delay
       memories are never accessed in it and gating would save all 11.8 mW of
       their clocks. At offsets of 16 or more the read clocks run in every
       cycle and the saving is 5.2 mW, so a 10% target would rest on the
       bench's choice of skew, and the drop would be judged without the
       aligner SRAMs' clock current.
     - medium
     - The judged read window has both readers at offsets of 16 or more,
       programmed more than 1,040 cycles before it opens
       (``+offsets=16,16`` of ``workload``). The window without offsets is
       recorded beside it.
     - release 1.1.1 in both windows, with both delay memories accessed in
       the judged one (``runs/power.rst``); release 1.2 in the same windows
   * - R60
     - The reset term reached registers kept outside the reset. The
       handshake's ``acknowledge_data`` behind a gate with enable
       ``(active & access_done) | reset`` loads ``access_read_data`` (cleared
       at the first reset edge) during a core reset. Firmware reads 0x5A, the
       core acknowledges, ``rst_n`` asserts after the ring samples the
       acknowledge, and FETCH answers ACK with 0x00 where Resets keeps 0x5A.
     - medium
     - The reset is ORed only into gates of registers that it clears.
       Registers outside a reset keep their multiplexer or take a gate on
       their own enable alone (Clock gating).
     - release 1.2: ``+test=reset_core`` (the core reset across a READ of
       R44) and ``make lockstep`` with core resets across ring reads
   * - R61
     - A gate inside the SRAM wrapper bypassed the clock tree's SRAM step. The
       step takes every SRAM clock pin off its net, which would be the gate's
       output, and rejoins the SRAM straight to the gate on the gates' own
       small tree. The SRAMs would no longer be clocked with the registers
       around them (an unbuffered SRAM hang reached 347.8 ps in run C1).
     - medium
     - Each aligner gate takes the place of its SRAM's own leaf buffer, fed
       from the parent of the nearest leaf buffer. The flow fails on an SRAM
       clock pin without its own leaf driver (Clock tree).
     - release 1.2: the clock tree stage's record, and ``make check-targets``
       (insertion delay to every sink) at SS and FF
   * - R62
     - Reading each delay-memory word once changed ports after a skew write.
       A skew from 16 to 24 taking effect in cycle c with ``line_index[2:0]``
       0 moves the read address at once. Release 1.1.1 reads the new word
       from c, but a read only at ``read_index[2:0] == 0`` comes at c+6, so
       ``read_word`` holds a word eight samples off until c+8 and the aligned
       valid and sample differ in cycles c+3 to c+8, and from there
       ``bm_valid`` and ``tr_*``. Against release 1.1.1's aligner, 269 of 400
       random skew writes gave a different output.
     - high
     - The word is also read in the first cycle of a new skew, on a flop
       ``skew_applied`` that the register file sets with the high byte's
       write (Clock gating by function). With it the same 400 writes gave no
       difference.
     - release 1.2: ``make lockstep`` (skew writes at every phase in
       traffic). ``make test-lockstep`` already runs the scheme without the
       fix as a failing case, which stops at cycle 39,838 on ``bm_valid``
   * - R63
     - The gates' enable budget of about 600 ps left out the reset term. In
       R11 the reset is already the worst setup path into each of the four
       gates at SS (+16.3 to +166.1 ps), and it reaches the working
       coefficients at 930 ps, where a gate clocked as high in the tree as
       those four needs its enable by about 900 to 945 ps. Thirty of the 48
       gates take the reset term, and a gate that misses it can pass an edge
       after the reset, which changes ``bm_metric`` while ``bm_valid`` is low.
     - medium
     - Each gate takes its reset term from a local copy of the reset
       synchronizer's second flop, a coefficient gate short of slack is hung
       from the parent of its leaf buffer, and the clock tree stage reports
       every gate's enable slack and stops under 20 ps (Clock gating by
       function, Clock tree).
     - release 1.2: the clock tree stage's enable report, signoff's ``slack``
       at SS, and ``crossings`` with the copies listed
   * - R64
     - The read-mode drop of 2.1% was estimated with the 21 new M9 straps fed
       as sources, but an SoC grid made for release 1.1.1 feeds only release
       1.1.1's straps. A new strap joined only to the SRAM below it then
       carries no current, and most of the gain is lost.
     - medium
     - The new straps are fed inside the block: M8 bridges over each south
       SRAM join them to the core straps of their net, and V8 arrays to the
       M8 straps they cross (Power grid of release 1.2). Fed at release
       1.1.1's straps only, the trial reads 3.91% and 4.06% without the
       feed (C0), 3.06% and 2.76% with the M8 arrays alone (D) and 2.11% and
       2.13% with the bridges (E).
     - ``make grid-trial`` variants C0 to E on R11's database, whose feed
       check refuses a new strap without a path to a fed strap; release 1.2:
       signoff's ``ir`` with only release 1.1.1's strap positions named as
       ``power.sources``
   * - R65
     - Release 1.2's new flops were missing from the counts. ``word_read`` one
       cycle late and ``skew_applied`` are four scan flops, and the reset
       copies up to 30 more, while the text said the chains were unchanged.
     - low
     - The counts and the scan statement name them. The chains are stitched
       again into 16 equal within one flop, and the copies stay out of them
       like the synchronizer (Clock gating by function, Estimates).
     - release 1.2: ``make check-scan-shift`` and ``make check-floorplan``
       (chain lengths)
   * - R66
     - With ``clk`` stopped the node acknowledged WRITE and READ during a core
       reset. The core's ready flag clears only on a ``clk`` edge, so it stayed
       high through ``rst_n``, and the node, which had no view of ``rst_n``,
       answered ACK. Once ``clk`` ran the reset cleared the flag, the node
       dropped the request, and the write was never done. R46 had changed the
       text instead of the logic.
     - high
     - The node sees ``rst_n | test_mode`` through a two-flop synchronizer of
       ``ring_clk`` and holds its ready flag low while it shows the reset, so
       WRITE and READ get BUSY from the third or fourth ``ring_clk`` edge of
       ``rst_n`` whatever ``clk`` does (Resets, Clocks; interface, Ring
       protocol). A COMMAND byte before that edge is a request met by a reset
       in mid-transfer.
     - ``+test=reset_core``, step ``clk_stop_reset_busy``: eight resets with
       ``clk`` stopped and the link idle, 24 WRITE and READ frames answered
       BUSY and ZONE reading 00 after each. ``make test-clk-stop-reset`` runs
       it and ``clk_stop_reset`` on a node blind to ``rst_n``, as in release
       1.1.1, where both fail (cycle 941, a WRITE answered ACK 8 ``ring_clk``
       edges into the reset)
   * - R67
     - The zone loader forced the zone SRAM enables low through logic while
       ``reset`` was high. The reset synchronizer clears asynchronously, so
       ``rst_n`` falling at the ``loader_clk`` edge of a firmware write could
       change the addressed SRAM's enable at that edge and leave the word
       corrupt across resets.
     - high
     - No SRAM enable or write enable takes the reset through logic. The
       reset clears the loader's ``busy`` and pending access at its first
       edge (Resets). The reset still reaches the enables of four clock gates
       through logic (``u_loader_gate``, the statistics, LMS and FIR LMS
       gates). It can only raise an enable that was low, and then every SRAM
       behind the gate is idle with its enables low, so a short clock pulse
       there accesses no word.
     - ``make check-reset-enables``: no path from an asynchronously cleared
       flop or a reset pin through logic to the enable, write enable or mask
       of any of the 14 SRAMs. ``make test-check-reset-enables`` requires it
       to fail on the loader with the reset term, naming the four
       ``ce_in`` pins, as it does on release 1.1.1's RTL
   * - R68
     - Padding sites held decap cells. The fill step ran the filler placer
       with the platform's fill list, which fills each gap from its left end
       with the widest master that fits, so in a gap of four sites or more
       beside a padded cell the first filler was a DECAP, flush against it.
       The compliance report left every spacer master out of the occupants
       and counted 0.
     - medium
     - Only FILLER and FILLERxp5, which have no transistor, may stand in a
       padding site (Manufacturability rules). Release 1.1.2's change stage
       fills in a step of its own (``flow/scripts/fill_padding.tcl``): a
       FILLERxp5 in every free padding site first, then the platform's fill,
       and the step stops if any padded cell has a decap beside it. The
       report counts decaps as occupants.
     - ``make check-compliance``: release 1.1.1's routed block, as signed
       off, reads 4,019 violations by the stricter reading (0 by the literal
       one). ``make test-check-compliance`` requires a DECAPx1 flush against
       a padded cell to raise the count by one, and ``make test-fill-padding``
       requires the fill step to stop on a decap locked in a padding site
   * - R69
     - No mode timed ``scan_en``. Both sign-off modes held it by case
       analysis and the flow cut its setup paths, so the scan enable tree to
       11,038 SE pins had no figure against the 4.0 ns budget of shift mode,
       and the switch between shift and capture was never checked.
     - medium
     - Shift mode times ``scan_en`` as an input, 0 to 4.0 ns, with no case
       analysis on it. ``test_mode`` is static in each mode and carries no
       budget (Period budget, Scan and test).
     - On release 1.1.1's routed block (X4, ``runs/scan_enable.rst``) the
       tree met the budget with no repair: setup +3,328.8 ps at SS, hold
       +17.4 ps at FF at the scan flops, every clock gate with over 700 ps.
       Release 1.1.2: signoff's ``slack`` in SO21, shift mode +781.7 ps of
       setup at SS and +3.1 ps of hold at FF, with ``scan_en`` timed
