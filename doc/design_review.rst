Design review
=============

The plan was reviewed twice before design work, by readers who had only the
requirements and the plan. Each finding below gives the case that fails, its
severity, the fix now in the specification (or why there is none) and the test
or run that covers it. Testbench runs are named by their ``+test`` plusarg.
Rows R17 to R20 come from the second round. Rows R21 to R25 come from a third
review, of the clock tree section alone, after the tree builder's tree took
the place of the planned ``clk`` fishbone.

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
     - run ``r1_gain``
   * - R2
     - With no log-variance term a wrong branch of variance 4 (metric 1.21)
       beat a right one of variance 1 (metric 1.44).
     - high
     - Offset ``c_j`` is added after the scale and before saturation.
     - run ``r2_variance``
   * - R3
     - The statistics had no lagged means, so a lagged mean of 3 with
       variance 25 read as a second moment of 34.
     - medium
     - Counts move to flops, and the 14 sums include both lagged sums.
     - run ``window`` (read-back of all 14 sums against the model)
   * - R4
     - Forwarding compared the pattern only, so a hit across a window swap
       carried the old window's sum into the new one.
     - medium
     - Forwarding compares the full address, and cleared or stale entries
       override it.
     - runs ``window`` and ``zone_traffic``
   * - R5
     - The combiner had one cycle for two 8 x 9 products and their sum.
     - medium
     - Two combiner stages. The latency is 16 cycles plus the larger skew.
     - run ``workload`` (figure ``sample_to_metric_cycles``), placed timing
   * - R6
     - The 270 nm rails slide against the 256 nm period of the reserved M6
       tracks, so about one rail in four could not take a via stack.
     - high
     - Stacks land on M6 in the free gap and jog to the rail on M5. The grid
       script counts rails without a stack and fails on any.
     - grid script count (0 rails without a stack), signoff ``grid``,
       ``ir`` (1.80%) and ``lvs`` on route R2. The jogs first broke the
       deck's rule against bends in M5 (signoff run SO1) and are now drawn
       as one rectangle each
   * - R7
     - The ring accepted a frame while the core was in reset, and no reset
       length was given.
     - high
     - Ready flags per domain, busy while the far side is in reset, a
       request is taken only after it was seen low, minimum reset 32 ns.
     - runs ``reset_core`` and ``reset_ring``
   * - R8
     - Flops behind a closed clock gate missed the synchronous reset and
       wrote old state after reset.
     - medium
     - Every gate enable is ORed with its domain's reset.
     - run ``reset_core`` (reset with adaptation disabled and updates in
       flight), and the four-state reset simulation with every clock gate
       held closed through the reset (``make check-reset-x``)
   * - R9
     - An update in flight overwrote a zone load.
     - medium
     - Updates of pairs whose metrics left in cycles L-21 to L+31 are
       skipped and counted.
     - run ``zone_traffic`` (skip count exact in continuous traffic)
   * - R10
     - The clock-trunk rule left out port nets, ``ring_clk`` and the nets
       below clock gates.
     - medium
     - Trunk nets are selected by one query from each clock port through the
       gates to the last buffer level, used by routing and by the report.
     - compliance report on the routed database (``make check-compliance``),
       seen to fail on a trunk wire added on M3. On route R2 it counts 1,577
       trunk violations, because the detailed router leaves M6 and M7 for
       short jogs. The ECO stage now routes the trunk alone with M2 to M5
       blocked outside its pin windows, and ECO run E6 counts 142. Routing
       the stray trunk nets again with only their own windows open brought
       ECO run E7 to 17. With up to four passes of nets 2 um apart, ECO run
       E9 counts 0 on its routed block
   * - R11
     - The outline assumed 0.09 um2 a cell, which gave 60% utilization.
     - high
     - The core is sized from the first synthesis with every flop counted as
       a scan flop.
     - first synthesis record in ``runs/``, floorplan check in CI (52.0%)
   * - R12
     - The period budget left out skew and clock-branch derate.
     - medium
     - 690 ps of logic per stage before derate.
     - signoff timing on route R2 (SO1): setup -3.5 ps at SS on one
       endpoint before the ECO, functional hold +2.3 ps at FF
   * - R13
     - Rows in the SRAM pin channels had no supply.
     - medium
     - An M9 strap over each channel or a hard blockage.
     - grid script count, signoff ``grid`` and ``ir`` on route R2 (SO1)
   * - R14
     - The locked cell count was read as covering both SoC instances.
     - none
     - Not accepted. The count is a ceiling of twice the estimate. The size is
       held by the synthesis count and ``FIR_TAPS``.
     - first synthesis record in ``runs/``
   * - R15
     - A goal on signoff's clock latency would miss the SRAM clock pins.
     - none
     - Not accepted. An own script measures insertion delay to every sink at
       each corner.
     - insertion-delay script (``make check-targets``) on route R2, with the
       flow's extracted parasitics: at most 278.7 ps at SS and 187.5 ps at
       FF over all 11,126 ``clk`` sinks
   * - R16
     - Read literally, the padding rule selects no ASAP7 cell.
     - medium
     - Width counted less its boundary site, which is stricter.
     - rule script listing (0 literal, 132 stricter) and the compliance
       report, which counts both readings (0 violations on route R2)
   * - R17
     - A reset flag fell asynchronously into running logic of the other
       domain, so one clock edge could see it high in some flops and low in
       others, and a half-cleared ring request could be written.
     - high
     - Each ready flag is a register of its own domain, passed through two
       flops of the receiving clock for both edges. Address, data and
       direction are outside the ring reset and hold until the core sees the
       request fall.
     - runs ``reset_core`` and ``reset_ring`` (reset in each cycle of a
       transfer), signoff ``crossings`` (8 of 8 on route R2)
   * - R18
     - Updates restarted before a zone load ended and wrote the old zone's
       predictor into the new zone.
     - medium
     - The skip window runs from 21 cycles before the load to 31 after it,
       by the pair's metric cycle, so no pair whose metrics used the earlier
       coefficients updates the new ones.
     - run ``zone_traffic``
   * - R19
     - Two instances on one ring both decoded a plain register address.
     - high
     - Frames carry a hop count that each node decrements, and only the node
       that receives zero acts.
     - run ``ring`` (frames for another node), ``tests/run_ring_chain.sh``
       (two chained instances)
   * - R20
     - The 23-bit sums wrapped silently, after about 0.5 ms at an RMS
       residual of 16.
     - medium
     - An entry stops whole before any sum or its count would overflow, and
       its flag is readable.
     - run ``overflow``
   * - R21
     - A clock gate placed among flops could share a leaf buffer with them,
       and that net would then both drive a gate and clock registers.
     - high
     - The route stage's global route stops when a trunk net also clocks a
       register directly.
     - the check in ``flow/scripts/grt_prepare.tcl``, which passed on routes
       R4, E6 and E7
   * - R22
     - Gated flops arrive later by the gate's delay and their own tree,
       about 60 ps against a 25 ps skew budget, and a two-level gated tree
       on the south edge reaches 370 ps against the 350 ps cap.
     - medium
     - The tree builder balances each gated tree against the ungated leaves.
       The cap and the skew are measured on every sink.
     - ``make check-targets`` on E6 (288.0 ps at SS, 193.4 ps at FF over
       every flop, latch and SRAM clock pin), signoff ``clocks`` on SO6
       (skew 29 ps)
   * - R23
     - An SRAM clock pin joined to its nearest leaf net by distance alone
       could land on another gate's branch, so the aligner's SRAM would be
       clocked only during zone loads.
     - high
     - Each SRAM gets a leaf buffer of its own, fed from the parent of the
       nearest leaf buffer below the net that its pin was taken from. The
       specification now says so.
     - signoff ``equivalence`` and the gate-level bench runs on SO6
   * - R24
     - The 15 ps derate line covers 300 ps of one clock branch. A path
       whose branches part at the root, launched at 350 ps and captured at
       280 ps, takes 31.5 ps of derate.
     - medium
     - The period budget now carries 32 ps of derate, which leaves 22 gate
       levels a stage. The RTL was frozen before this finding, and the
       timed route is its cover.
     - signoff ``timing`` with 5% derates on both branches, setup +3.0 ps
       at SS on SO6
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
     - ``make check-compliance`` and its failing case with a trunk wire on
       M3
   * - R26
     - With gaps in traffic, the first pair after a zone load's window can
       take its lagged sample from a pair that was filtered while the taps
       were being loaded, so its metrics mix old and new taps although they
       leave after L+31.
     - low
     - None to the RTL, which was frozen before this finding. The
       specification now states the exception.
     - not covered. The ``zone_traffic`` paced-load phase first loads the
       same taps, so it does not exercise the mix.
   * - R27
     - With gaps in traffic a pair is decided only once 15 later pairs have
       passed, so a pair whose metrics left before L-21 can be decided after
       the load starts. Its FIR update then steps the loaded taps, and a
       predictor write that lands after its branch's load word and before
       the stale mark at L+15 replaces the loaded ``p_a``, ``p_b`` and ``mu``
       with a value from the earlier LMS state.
     - medium
     - None to the RTL, which was frozen before this finding. The
       specification states the outcome and a firmware rule that avoids
       it, derived from the pipeline timing.
     - not covered. The ``zone_traffic`` paced-load phase adapts only the
       statistics, so it does not exercise it.
