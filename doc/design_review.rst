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
``coef_race`` and ``overflow``. Where a row names a signoff check or a make
target with a figure, the figure is that of SO13 or of the own checks that
``make signoff`` ran on R7 at commit 3c85354, on the current RTL, and SO14
and the own checks at eb4810c gave the same figures; runs before
R7 are named only where a row tells how a count came down. Rows R17 to R20 come from the second round. Rows
R21 to R25 come from a third review, of the clock tree section alone, after
the tree builder's tree took the place of the planned ``clk`` fishbone.
Rows R28 to R39 come from a review of the changed Skipped updates section, by
a reader who had only the requirements and that section with Coefficient use
and Decisions and updates. R40 was found while a mutant survivor was judged. Where another section of the specification or the
interface already answered a finding, the row names it.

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
     - not covered, since the bench is built with five taps. A simulation
       with ``FIR_TAPS`` = 8 that is not kept saw the two writes meet in L-1
       in 12 of 12 loads, and the loaded value kept each time.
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
       after loads in traffic). An LMS-state read in traffic is not covered.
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
       against the model). An LMS-state read in traffic is not covered.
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
     - ``+test=reset_core`` for a reset against updates in flight. A reset
       during a load is not covered.
   * - R34
     - With two loads closer than 53 cycles, a pair in both windows could
       count once or twice, and a COMMAND taken before L+15 could be held,
       ignored or run.
     - medium
     - Answered by the interface (Requests that meet, two zone loads, and
       COMMAND strobes). The second load waits until the first has ended,
       so its L comes at least 21 cycles after the first, and a pair skipped
       by both counts once.
     - not covered, since the bench's loads are far apart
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
     - not covered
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
     - not covered, since the model leaves the metrics of L to L+31
       unknown. The cycles were read from a simulation that is not kept.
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
       count of L from the COMMAND write is not covered, since the bench
       follows every candidate load cycle.
   * - R40
     - With ``clk`` slower than about 24 ns, the core can see the ring's
       ready flag and the first request after a ring reset rise on the same
       ``clk`` edge. It then never sees that request low, so it does not
       take it, and the ring node answers BUSY until a reset. A scratch
       bench showed this at a 50 ns ``clk``, and not at 30 ns or faster.
     - low
     - None to the RTL. The specified ``clk`` is 909 ps, which leaves at
       least 26 ``clk`` edges between the two, so the case lies outside
       the specification. It was found while the seed-2 survivor 102 was
       being judged (``runs/mutants.rst``).
     - not covered; the bench runs at the specified clocks only
