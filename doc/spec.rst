NPML front end: specification
=============================

The ``npml`` block is the two-reader noise-predictive front end of a TDMR read
channel. It takes two 6-bit reader streams from the AFE, aligns them, equalizes
each with an adaptive FIR, combines them, and computes sixteen 10-bit branch
metrics per cycle for the soft detector of an 8-state trellis. A tentative
Viterbi detector feeds timing recovery and the adaptation engine, which keeps
pattern statistics for firmware and adapts the FIR taps and the noise
predictors. The block is one flat level on ASAP7 at 1.1 GHz (SS, 0.63 V,
100 C) with 14 SRAMs.

The ports, the register map and the ring protocol are in the interface
document (NPML front end: interface). This document defines the function, the
timing of every observable event, the floorplan and the clocking.

Numbers and notation
--------------------

All values are two's complement unless marked unsigned. ``sat_N(v)`` clamps
``v`` to the range of an N-bit signed value, ``satu_N(v)`` to ``[0, 2^N - 1]``.
``>>>`` is an arithmetic shift right. ``sgn(v)`` is +1 for ``v > 0``, -1 for
``v < 0`` and 0 for ``v = 0``. A bit ``b`` stands for the level
``a(b) = +1`` when ``b = 1`` and ``a(b) = -1`` when ``b = 0``.

A cycle is the interval after a rising edge of ``clk``. A value written by a
register "in cycle t" is visible at its output during cycle t and after. An
input sampled "in cycle t" is the value present on the pin during cycle t,
captured by the edge that ends it.

Data path
---------

Widths
~~~~~~

========================= ======== ======================================
quantity                  width    scale
========================= ======== ======================================
sample ``x_r``            6        AFE code
FIR tap ``h_r,k``         10       1.0 = 128
FIR output ``y_r``        8        target units
target ``t0, t1, t2``     8 each   target units
ideal ``s(v)``            8        target units
gain ``g_a, g_b``         9 each   1.0 = 128
combined ``z``            9        target units
combined ideal ``zs(v)``  9        target units
residuals ``e_r, e'_r``   9        target units
combined residual ``e_z`` 10       target units
predictor ``p_a, p_b``    8 each   1.0 = 64
mean ``mu``               8        target units
inverse variance ``k``    8        unsigned
log-variance offset ``c`` 10       unsigned, metric units
metric shift              4        unsigned
metric ``m``              10       unsigned
========================= ======== ======================================

Aligner
~~~~~~~

Reader ``r`` (``a`` or ``b``) is delayed by its own ``skew_r`` cycles, 0 to
1,024 (programmed values above 1,024 act as 1,024). The valid strobe travels
with each reader's delayed sample. A pair is valid when both delayed strobes
are high. Each reader's delay line holds 1,024 samples in one two-port
128x64 SRAM (eight samples a word). Delays below 16 use a register line, so
the latency is exact for every skew. A skew takes effect when the high byte of
its register is written. The aligned stream is undefined for the 1,040 cycles
after a skew change, and ``bm_valid`` is not lowered for it.

FIR
~~~

Each reader has ``FIR_TAPS`` taps, allowed 5 to 8. The block is built with 5,
the count that comes nearest the planned size (see Size). With
``x_r[n]`` the newest delayed sample of reader r,

    y_r[n] = sat_8( (sum_k h_r,k * x_r[n-k] + 64) >>> 7 ),  k = 0 .. FIR_TAPS-1

The FIR history advances only on that reader's valid delayed samples. After a
reset the history holds zeros.

Target and ideal values
~~~~~~~~~~~~~~~~~~~~~~~

The trellis state is the last three bits. A 3-bit pattern ``v`` holds
``v[0] = b[n]``, ``v[1] = b[n-1]``, ``v[2] = b[n-2]``. Its ideal reader output is

    s(v) = sat_8( t0 * a(v[0]) + t1 * a(v[1]) + t2 * a(v[2]) )

Combiner
~~~~~~~~

    z[n]  = sat_9( (g_a * y_a[n] + g_b * y_b[n] + 64) >>> 7 )
    G     = g_a + g_b                              (10 bits)
    zs(v) = sat_9( (G * s(v) + 64) >>> 7 )

Metric
~~~~~~

Branch ``j`` (0 to 15) is the 4-bit pattern ``j[3:0] = {b[n-3], b[n-2],
b[n-1], b[n]}``. It leaves state ``j[3:1]`` and enters state ``j[2:0]``. With
``c = j[2:0]`` and ``l = j[3:1]``:

    e_z(j)  = z[n] - zs(c)                          (10 bits, exact)
    e'_r(j) = y_r[n-1] - s(l)                       (9 bits, exact)
    pred(j) = (p_a,j * e'_a(j) + p_b,j * e'_b(j) + 32) >>> 6
    w(j)    = sat_10( e_z(j) - pred(j) - mu_j )
    m_j     = satu_10( ((k_j * w(j)^2) >> shift) + c_j )

``y_r[n-1]`` is the reader's output for the previous valid pair. The current
term uses the combined residual, so a reader with a zero gain has no effect on
any metric through its current sample. The lagged terms stay per reader, so
the predictor whitens noise that the two readers share. ``c_j`` is added after
the scale, so a noisy pattern does not win through its smaller ``k``.

Viterbi detector
~~~~~~~~~~~~~~~~

Path metrics are 13-bit and wrap modulo 2^13. Metric ``A`` is better than
``B`` when the 13-bit difference ``A - B`` is negative. For each valid pair the
add-compare-select for state ``q`` is

    PM'(q) = min( PM({0, q[2:1]}) + m_{q}, PM({1, q[2:1]}) + m_{8+q} )

with a tie going to the branch with ``j[3] = 0``. Survivors are 16 bits,
kept by register exchange: the new survivor of state q is the chosen
predecessor's survivor shifted left with ``q[0]`` entering as bit 0. The
decision for pair n is bit 15 of the survivor of the best state after the
add-compare-select of pair n+15. The best state is the one with the smallest
path metric by the comparison above, ties to the lower state number. After a
reset all path metrics and survivors are zero.

The detector advances only on valid pairs. The decided pattern of pair n is
``P[n] = {d[n-3], d[n-2], d[n-1], d[n]}``, with decisions from before the last
reset taken as zero.

Timing-recovery outputs
~~~~~~~~~~~~~~~~~~~~~~~

For each decided pair the block drives ``tr_bit = d[n]``,
``tr_sample_a = y_a[n]``, ``tr_sample_b = y_b[n]``, ``tr_combined = z[n]`` and
``tr_ideal = sat_8(zs(P[n][2:0]))`` with ``tr_valid`` high for one cycle.
``tr_ideal`` takes ``zs`` from the ideal table visible in the decision cycle D
(Decisions and updates), as the residuals of Adaptation do.

Adaptation
----------

Adaptation acts on each decided pair, using the decided pattern ``p = P[n]``,
``c = p[2:0]``, ``l = p[3:1]``, the pair's own ``y_a[n]``, ``y_b[n]``,
``y_a[n-1]``, ``y_b[n-1]`` and ``z[n]``, and the reader samples that formed
``y_r[n]``. Three updates are made, each enabled by its bit of the control
register. An update that is skipped (see below) is skipped for all three.

Residuals for a decided pair:

    e_r   = y_r[n] - s(c)        e'_r = y_r[n-1] - s(l)        (9 bits each)
    e_z   = z[n] - zs(c)
    w     = sat_10( e_z - ((p_a,p * e'_a + p_b,p * e'_b + 32) >>> 6) - mu_p )

With D the cycle in which the decision is visible (see Timing), the residuals
use the ideal tables visible in cycle D, and ``w`` uses the working
coefficients of pattern p visible in cycle D+1.

Pattern statistics
~~~~~~~~~~~~~~~~~~

For each decided pair the statistics of entry ``{window, p}`` (the active
window) gain one count and the fourteen sums below. Sum ``2i`` is held in bits
22:0 and sum ``2i+1`` in bits 45:23 of statistics SRAM ``i``.

===== ============== ===== ==============
sum   term           sum   term
===== ============== ===== ==============
0     e_a            7     e'_b * e'_b
1     e_b            8     e_a * e_b
2     e'_a           9     e_a * e'_a
3     e'_b           10    e_a * e'_b
4     e_a * e_a      11    e_b * e'_a
5     e_b * e_b      12    e_b * e'_b
6     e'_a * e'_a    13    e'_a * e'_b
===== ============== ===== ==============

Sums are 23-bit signed and counts 16-bit unsigned. Before any sum of an entry
would leave the 23-bit range, or its count would pass 65,535, the entry stops:
that update and every later one leave all its sums and its count unchanged
until the entry is cleared, and the entry's overflow flag is set. Firmware
then still reads consistent sums and count, and sees the flag.

One window accumulates while the other is frozen for firmware. A window swap
makes the frozen window the accumulating one and clears its counts, sums and
flags (by valid bits, without writing the SRAMs). An update goes to the window
that is active in its decision cycle D. Firmware reads of the frozen window
return final values from 8 cycles after the swap.

Predictor LMS
~~~~~~~~~~~~~

The LMS state of each ``{bank, pattern}`` is three 20-bit accumulators. The
working coefficient is bits 19:12 of its accumulator. The bank is bits 1:0 of
the zone last loaded, and 0 after a reset. For a decided pair with pattern p:

    acc_pa' = sat_20( acc_pa + sgn(w) * sgn(e'_a) * 2^step_p )
    acc_pb' = sat_20( acc_pb + sgn(w) * sgn(e'_b) * 2^step_p )
    acc_mu' = sat_20( acc_mu + sgn(w) * 2^step_mu )

and ``p_a,p``, ``p_b,p`` and ``mu_p`` take the new bits 19:12. An entry marked
stale reads as ``{working coefficient, 12'b0}`` for each accumulator, and the
update clears the mark. A zone load marks the entries of its bank stale (see
Coefficients and zones), and a firmware write of branch j marks entry
``{bank, j}`` in the cycle of the write, so the next update of the pattern
starts from the value loaded or written.

Updates of one pattern on consecutive pairs see each other's accumulators
exactly, as if each completed before the next began. The ``w`` of each
update takes the working coefficients of its own cycle D+1 (Adaptation),
which are not forwarded, so an update decided one or two cycles after another
of its pattern takes the sign of ``w`` from coefficients that do not yet hold
the earlier update. An update that is skipped or dropped (see Skipped
updates) writes neither the working coefficients nor the LMS state and is
never forwarded. The next update of its pattern starts from the last one
kept, or from the working coefficients if the entry is stale.

FIR LMS
~~~~~~~

Each tap has a 16-bit accumulator whose bits 15:6 are the tap. For a decided
pair and each tap k of reader r,

    acc' = sat_16( acc + sgn(e_r) * sgn(x_r[n-k]) * 2^step_f )

where ``x_r[n-k]`` are the samples that formed ``y_r[n]``. A zone load or a
firmware write sets the accumulator to ``{tap, 6'b0}`` and wins over an update
that lands on the same tap in the same cycle. That one step is lost, and no
counter counts it.

Skipped updates
~~~~~~~~~~~~~~~

The update of a pair decided in cycle D reads the LMS state in cycle D and the
statistics in D+1. It writes the FIR taps in D+1, the working ``p_a``, ``p_b``
and ``mu`` in D+3, and the statistics and the LMS state in D+4. A write lands
in the cycle in which it is made and is visible from the next. The skip
counters below count a pair in cycle D+4, so the count is visible from D+5. A
pair skipped for more than one reason counts once, in SKIP_LOAD before
SKIP_READ before SKIP_FW. A pair that waits in the detector is counted only
when it is decided. Only a reset clears the counters, and they are not tied to
a statistics window.

* A zone load, timed from cycle L (see Coefficient use), skips the update of
  every pair decided in L-4 or later whose metrics leave in L+31 or earlier. In
  continuous traffic these are the 53 pairs whose metrics leave in L-21 to
  L+31. Their metrics were made, wholly or in part, with the earlier
  coefficients, or their updates would land while the working registers are
  being loaded. With gaps in traffic a pair is decided only once 15 later
  pairs have passed, so a pair whose metrics left before L-21 can wait in the
  detector across the load, and both its samples were filtered with the
  earlier taps.
* With gaps the same load also skips every pair whose metrics leave after
  L+31 while those of the valid pair before it, which supplies ``y[n-1]``,
  left in L+27 or earlier. A pair's samples are filtered in cycle O-13, so
  that ``y[n-1]`` was filtered in L+14 or earlier, with the earlier taps or
  while the taps were being written. The first pair after a reset takes the
  reset's zero as ``y[n-1]``, which was never filtered, so this rule never
  includes it. In continuous traffic no pair falls under it.
* Every pair skipped by a load adds one to SKIP_LOAD, and none of its writes
  lands in cycle L or later. Only pairs decided in L-4 to L-1 have earlier
  writes that still land: the FIR taps of those decided in L-4 to L-2 and the
  predictor write of one decided in L-4, all in cycles L-3 to L-1. The load
  writes every tap in L-1 or later, winning over an FIR update in the same
  cycle, and the other working registers later still, so none of those writes
  remains. The statistics and LMS-state writes come in D+4, so a skipped pair
  never makes one.
* A firmware read of a statistics or LMS-state SRAM takes that SRAM's read
  port for one cycle Q. A read of the LMS-state SRAM displaces the pair
  decided in Q if its predictor update is enabled, and a read of a statistics
  SRAM the pair decided in Q-1 if its statistics update is enabled. The
  displaced pair's FIR write, due in D+1, is then not made either, so the pair
  is skipped whole and adds one to SKIP_READ.
* A firmware write of branch j (coefficient item j, which sets ``p_a``,
  ``p_b``, ``mu``, ``k`` and ``c``) in cycle X drops the predictor update of
  every pair of pattern j decided in X-3 to X, whose working-coefficient
  writes would land in X to X+3. A dropped update writes neither the working
  coefficients nor the LMS state, and adds one to SKIP_FW. The statistics and
  FIR updates of those pairs go ahead, so SKIP_FW counts predictor updates
  rather than pairs.
* A firmware write skips no other pair. A later update steps the written
  value as it would an adapted one, although the pair's metrics or samples
  may have used the earlier value, so firmware that needs a written value to
  hold clears the enable bit of that update before the write.

Coefficients and zones
----------------------

The working coefficients are registers: for each branch j ``p_a,j``,
``p_b,j``, ``mu_j``, ``k_j`` and ``c_j``, the taps ``h_a,k`` and ``h_b,k``, the
gains, the targets and the metric shift. After a reset they are all zero.

Four 256x64 single-port SRAMs hold coefficient sets for 32 zones, eight words a
zone in each SRAM, at address ``{zone, word}``. A zone load reads the eight
words of the zone from each SRAM in parallel and writes them to the working
registers, then marks the 16 LMS entries of bank ``zone[1:0]`` stale, so each
pattern's next update starts from the loaded value.

==== ====== =============================================================
SRAM word   bits
==== ====== =============================================================
0    w      branch w: p_a 7:0, p_b 15:8, mu 23:16, k 31:24, c 41:32
1    w      branch 8+w, as SRAM 0
2    k      h_a,k 9:0, h_b,k 25:16 (words at or above FIR_TAPS unused)
3    0      g_a 8:0, g_b 24:16, t0 39:32, t1 47:40, t2 55:48, shift 59:56
3    1..7   unused
==== ====== =============================================================

Unused bits read back as written and have no effect.

Timing
------

Pipeline
~~~~~~~~

With both skews zero, a pair sampled at the pins in cycle C has its metrics on
``bm_metric`` in cycle C+16 with ``bm_valid`` high. With skews, the latency is
16 cycles plus the larger skew for the later reader's sample. Call O the cycle
in which a pair's metrics are visible. The stages are

===== ================ ===================================================
stage unit             cycles
===== ================ ===================================================
1     input register   1
2     aligner          2 + skew
3     FIR              2
4     combiner         2
5     metric array     8
6     output register  1
===== ================ ===================================================

Coefficient use
~~~~~~~~~~~~~~~

A working coefficient is used by a pair when its value visible in the cycle
below is the one that the pair's computation reads. A change visible from
cycle t on therefore first affects the pair whose O is t plus the offset.

====================================== ========
coefficients                           cycle
====================================== ========
FIR taps                               O - 13
gains (``z``)                          O - 11
ideal tables ``s(v)`` and ``zs(v)``    O - 9
``p_a``, ``p_b``, ``mu``               O - 8
``k``, ``c``, metric shift             O - 4
====================================== ========

The ideal tables follow the targets and gains within 4 cycles. Targets and
gains change only by a zone load.

A zone load is timed from cycle L, in which the adaptation engine sees it
start. L is six cycles after the COMMAND write reaches the register file, or
later if the LOAD_ZONE strobe waits (interface, COMMAND strobes). The load
writes the FIR taps in cycles L-1 to L+14, one tap a cycle from tap 7 down,
each tap of reader a followed by the same tap of reader b. A tap at or above
FIR_TAPS is passed over in its
cycle, so with five taps the writes fall in L+5 to L+14. The load writes the
other working registers in cycles L+6 to L+13 and marks the bank stale in
cycle L+15. Metrics that leave in cycles L to L+31 of a zone load may use any
mix of old and new coefficients. Metrics from L+32 on use the loaded zone
alone, with one exception when traffic has gaps. The lagged sample ``y[n-1]``
of the first pair after the window comes from the pair before it, which may
have been filtered with the earlier taps or while the taps were being loaded.
The metrics of that pair may then mix old and new taps, and its update is
skipped (see Skipped updates).

Decisions and updates
~~~~~~~~~~~~~~~~~~~~~

In continuous traffic the decision for the pair whose metrics left in cycle O
is visible in cycle D = O+17. In general D is two cycles after the
add-compare-select of pair n+15 is visible. The timing-recovery outputs of
that pair are driven in cycle D+1.

================================= =======================
update                            visible from cycle
================================= =======================
FIR taps                          D+2  (O+19)
``p_a``, ``p_b``, ``mu``          D+4  (O+21)
statistics                        firmware reads, exact
================================= =======================

In continuous traffic a sample's metrics to the coefficients updated by its
decision therefore take 21 cycles against the limit of 27, and the update
first affects metrics that leave in cycle O+29. With gaps in traffic every
cycle without a valid pair between pair n and pair n+15 adds one, because
survivors 16 deep decide a pair only with the 15 pairs after it.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Each is asserted asynchronously and released through a two-flop
synchronizer of its own domain. Flops have no reset pin. They clear on clock
edges while the synchronized reset is low, and every clock-gate enable is ORed
with the domain's reset so gated units clear too. From release 1.2 on, only
the enables of gates whose registers the reset clears take it (Clock gating
by function). ``test_mode`` holds both
synchronizers released.

A reset of ``clk`` alone clears the data path, the detector, the adaptation
engine, the counts and valid bits, the working coefficients and every core
register, and marks every LMS entry stale. SRAM contents are kept, but the
statistics read as cleared. No SRAM enable or write enable takes the reset
through logic, because ``rst_n`` asserts it asynchronously and an enable that
changed at an SRAM's clock edge could leave a word corrupt. An SRAM access in
flight when ``rst_n`` asserts is therefore done or lost whole, and the reset
ends the sequence behind it at its first edge. ``bm_valid`` and ``tr_valid`` are low during the
reset and until new pairs reach the outputs. The reset also takes the link
between the ring node and the core down, whether or not ``clk`` runs (below).

A reset of ``ring_clk`` alone clears the ring node and its holding register.
While it is asserted ``ring_out_frame`` is low and frames are dropped. The core
runs on, and its registers keep their values. A write that the core had
already taken completes. One that it had not taken does not happen.

Each domain learns of the other's reset through a ready flag, registered in
its own domain and passed through two flops of the receiving clock for both
edges. The core's flag can change only on a ``clk`` edge, so the ring node
also sees ``rst_n`` itself, through a synchronizer of ``ring_clk`` (Clocks).
The two flags bring the link between the ring node and the core up by a
handshake of their own, which holds at any ratio of the two clocks and with
either clock slow or stopped:

* The core's flag clears on the first ``clk`` edge of a core reset and stays
  low for the rest of it. It is also low whenever the core sees the ring
  node's flag low. It rises once the core, out of reset, sees the node's flag
  high and no request.
* The node holds its flag low during a ring reset and while its synchronizer
  shows ``rst_n`` asserted. After either it keeps the flag low until it has
  seen the core's flag low, and then raises it.
* The node takes a WRITE or READ only while both flags are high, and raises a
  request only while it sees the core ready. Otherwise it answers BUSY.

When the link comes up the core has therefore dropped every request and
acknowledge from before either reset. The core also acts only on a request
that it has seen low since its last take and since it last saw the node's
flag rise, so a request from before either reset is never taken. It takes a
request only once the access before it has finished (a COMMAND write once its
last strobe has started), so a ring reset cannot let a later write overtake an
earlier strobe. The synchronizer flops of every crossing signal are outside
both resets, so that each side's view of the other is always a real sample.
The address, data and direction of a request are held by flops outside the
ring reset, and the core's read data register is outside the core reset, so
each stays stable until the other side has seen its handshake signal fall.

After a ring reset the link is down for the exchange of the flags, two
synchronizer delays each way, and it stays down while ``clk`` is stopped. A
core reset takes the link down through the node's own flag, with ``clk``
running or stopped. The link then stays down until the core has left its
reset, which needs ``clk`` edges, and has seen any request from before the
reset fall. In each case it comes up with no further reset once
both clocks run. The interface gives what the ring sees meanwhile (Ring
protocol).

Both resets must be held for at least 32 ns. That is three ``ring_clk``
periods, which lets the far domain see the reset, or the ready flag fall,
through its synchronizer, plus two ``clk`` cycles for the near domain's own
synchronizer, rounded up. With a slower ``ring_clk`` the bound is three of its
periods plus two ``clk`` cycles. A domain clears only while its own clock
runs. A reset asserted while its clock is stopped is held by its
synchronizer, so it is not lost even if the pin is released before the clock
runs again. The domain then clears on the first two edges of its clock, and
no port of the domain takes a transfer until the reset has ended. A reset
ends at the second rising edge of its domain's clock after the pin is
released, when the synchronizer lets go, or at the third where the release
falls close to an edge. A ring frame may start in the first ``ring_clk``
cycle after that edge, and a sample pair in the first ``clk`` cycle after
it. A frame that was under way at the release is dropped whole, so the next
node never reads a frame without its HOP byte.

Clocks
------

============ ========= ==============================================
clock        period    drives
============ ========= ==============================================
``clk``      909 ps    everything but the ring node
``ring_clk`` 8 ns      the ring node, asynchronous to ``clk``
============ ========= ==============================================

In shift mode both clock ports run at 10 ns in phase from one tester clock.
Clock gates (ICG cells, test enable on ``scan_en``) sit on the adaptation
engine, the statistics pipeline, the FIR LMS and the zone loader. Release 1.2
adds the gates of Clock gating by function below.

The only crossings are the register handshake, the two ready flags and
``rst_n`` into the ring node. A register access crosses as a four-phase
request and acknowledge, each through a two-flop synchronizer, with the
address, data and direction held stable while the request is high. Read data
returns in a core register that is held while the acknowledge is high.
``rst_n``, ORed with ``test_mode``, reaches the ``ring_clk`` domain through
the two-flop synchronizer ``u_ring_node.u_core_reset_sync``. Its first stage
is constrained like that of every synchronizer, to one core cycle with no
hold check, and the path from the pin also takes the assertion bound of
``rst_n``, one core cycle.

Clock gating by function
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 gates the ``clk`` domain by function, so that a register is
clocked only in the cycles in which the specification lets it change. Each
gate is an ICG behind ``npml_clock_gate``, with its test enable on
``scan_en``, one for each group of registers that share an enable. Gating
must change no port in any cycle, reset cycles included, and the lockstep
test compares release 1.2 with release 1.1.2 at every port in every cycle
(``make lockstep``). The table of gates, with each group's registers as the
netlist names them, is ``flow/clock_gates.tsv``.

A group is gated by these rules:

* Data registers that the specification advances only on a valid are gated by
  that valid. The FIR history takes its reader's valid, and the combiner,
  metric array, detector and output data registers take the pair valid.
* The working coefficients are gated by their load enables, and the core
  registers by their write strobes.
* A group of about eight or more registers that already holds through a
  multiplexer is gated by that multiplexer's enable. The gate takes the place
  of the hold leg only. Where a register also selects between sources (the
  register file's address decode, a coefficient's firmware, load and
  predictor data), that selection stays in front of it. Smaller groups keep
  their multiplexer, because a gate and its branch of the tree cost about as
  much as they save.
* A pipeline stage that loads in every cycle today, and is read only in the
  cycle its valid bit is high, may be gated by that valid bit. This covers
  the metric array's stages, the combiner's first stage and ``combined``, and
  the FIR's product rows. Their contents then differ from release 1.1.1's in
  cycles without a valid, but never at a port.
* An enable comes from a flop or a few gate levels after one, eight at most
  (the working coefficients), and must meet the gate's setup, which is
  earlier than its registers' by the tree below the gate. The reset term is
  the long path. In release 1.1.1 it is already the worst setup path into
  each of the four gates at SS (+16.3 to +166.1 ps in R11), and it reaches
  the working coefficients at 930 ps, where a gate clocked as high in the
  tree as those four needs its enable by about 900 to 945 ps (design review
  R63). Each gate therefore takes its reset term from a copy of the reset
  synchronizer's second flop placed beside it, with the same D
  (``release_meta``) and the same asynchronous clear, so that it equals the
  synchronized reset in every cycle. Like the synchronizer, the copies are
  in no scan chain. The coefficient selects arrive at 748 to 860 ps, so a
  coefficient gate whose enable still has under 20 ps of slack after the
  tree is built is hung from the parent of its registers' leaf buffer, as
  the delay memories' gates are (Clock tree). The clock tree stage reports
  every gate's enable slack at SS and FF, and the flow stops on one under
  20 ps.

These registers are not gated by a data enable (design review R57 and R58):

* valid bits and valid pipes (``in_valid``, ``bm_valid``, the aligner's,
  FIR's and combiner's valid bits and the metric array's ``valid_pipe``),
  because each must see the edge at which it falls after a gap;
* counters, skip counts, stale marks and the skip-tracking pipeline;
* the aligner's register line, valid line and line index, which shift in
  every cycle whatever the strobe, since the aligner delays by cycles, and its
  output register;
* the pair and sign pipes and the decided-pair registers, which are delay
  lines of the same kind;
* the ideal-table pipeline (ideal tables, gain sum, mirror flags and the two
  multipliers that alternate on ``phase``), which follows targets and gains
  for about four cycles after a write, and the copies of ``metric_shift``;
* the input register, whose only enable would be the ``afe_valid`` pin;
* synchronizers, reset synchronizers and the whole ``ring_clk`` domain.

The core reset is ORed into a gate's enable only where the reset clears the
gate's registers, so that they see edges during a reset (Resets). The
metric array's stages, the combiner's first stage and the adaptation line
take no reset term, since the reset clears none of them. Registers kept
outside the reset on purpose take gates on their own enables alone
(design review R60). These are the handshake's core copies of the request's
address, data and direction (``take``) and its ``acknowledge_data``
(``active & access_done``), so a core reset never loads them.

In the aligner only the SRAM ports are gated. The write clock of each delay
memory is gated by its write enable, which is high one cycle in eight while
the reader's skew is 16 or more. The read address moves to a new word once
in eight cycles, so release 1.2 reads each word once, in the cycle in which
its address first appears, and gates the read clock by that enable. A skew
written in mid-word moves the address at once, and release 1.1.1 reads the
new word in the first cycle of the new skew, so release 1.2 reads then as
well (design review R62): ``word_read = use_memory & ((read_index[2:0] == 0)
| skew_applied)``, where ``skew_applied`` is a flop of each reader that the
register file sets with the write of the skew's high byte, high exactly in
the first cycle in which the new skew is seen. One read more a skew write
costs nothing that the estimates show. The read word register takes
the word in the cycle after the read and holds it for the word's eight slots,
behind a gate of its own. The design therefore does not rely on an SRAM
output that holds while its read enable is low, which the kit's view does not
state. Slot selection, latency and the undefined span after a skew change
stay as in Aligner. Each SRAM gate takes the place of its SRAM's own leaf
buffer (Clock tree).

The gates are listed below with their duty (the share of cycles with the
enable high) and their estimated saving in the read and idle windows of
release 1.1.1 (Power in read mode). The estimate takes each group's
registers' internal power and their share of their leaf buffers' power on
release 1.1.1's routed database, times the share of cycles with the enable
low (``make gating-estimate``). A valid's duty is read at the D pin of its
source flop. Where the enable is not one flop, the duty shown with ``>=`` is
a lower bound, the largest share of cycles in which a register of the group
changes, so that saving is an upper bound. The two enables of the aligner
that release 1.1.1 lacks (``word_read`` and the word register's) take the
read enable's duty over eight. The figures rest on the typical-only SRAM
views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 26 7 25 6 11 11

   * - gate
     - registers or pins
     - flops
     - enable (source)
     - reset
     - read: duty, mW
     - idle: duty, mW
   * - ``pair_out``
     - ``bm_metric``, detector ``path_metric`` and ``survivor``
     - 383
     - ``metric_valid`` (``valid_pipe[7]``)
     - yes
     - 0.99, 0.01
     - 0, 0.89
   * - ``detector_compare``
     - detector ``beats_r``, ``oldest_r``
     - 36
     - ``bm_valid``
     - yes
     - 0.99, 0.00
     - 0, 0.09
   * - ``ma_m1`` to ``ma_m8``
     - metric array stages M1 to M8 (residuals, error sums, squares, scale
       sums, scaled values, metrics)
     - 3,072
     - M1 ``in_valid`` (combiner ``out_valid``), Mk ``valid_pipe[k-2]``
     - no
     - 0.99, 0.05
     - 0, 6.96
   * - ``combiner_stage1``
     - ``sum_q``, ``carry_q``, ``y_a_q``, ``y_b_q``
     - 45
     - ``in_valid`` (FIR valid pipe stage 1)
     - no
     - 1.00, 0.00
     - 0, 0.11
   * - ``combiner_output``
     - ``combined``, ``out_y_a``, ``out_y_b``, ``y_a_prev``, ``y_b_prev``
     - 41
     - ``valid_q``
     - yes
     - 1.00, 0.00
     - 0, 0.10
   * - ``fir_a_history``, ``fir_b_history``
     - ``history``, ``oldest_sign``, ``rows_q`` of each reader
     - 68 each
     - ``sample_valid`` (aligner ``out_valid[r]``)
     - yes
     - 1.00, 0.00
     - 0, 0.35
   * - ``fir_a_output``, ``fir_b_output``
     - ``result``, ``window_signs`` of each reader
     - 18 each
     - ``valid_q``
     - yes
     - 1.00, 0.00
     - 0, 0.08
   * - ``adapt_line``
     - adaptation ``line_data``
     - 976
     - ``pair_valid`` (``valid_pipe[7]``)
     - no
     - 0.99, 0.02
     - 0, 2.14
   * - ``tr_output``
     - ``tr_sample_a``, ``tr_sample_b``, ``tr_combined``, ``tr_ideal``,
       decision ``history``
     - 36
     - ``decision_valid``
     - yes
     - 0.99, 0.00
     - 0, 0.08
   * - ``coef_branch_0`` to ``coef_branch_15``
     - ``pred_a``, ``pred_b``, ``mean`` of branch j
     - 24 each
     - ``firmware_hit | load_hit | predictor_hit`` of branch j (6 to 8
       levels)
     - yes
     - >=0.00 to 0.01, 0.86
     - >=0, 0.89
   * - ``coef_metric``
     - ``scale``, ``offset`` of every branch (each keeps its per-branch hold)
     - 288
     - coefficient write of a branch item, or ``branch_write``
     - yes
     - >=0, 0.66
     - >=0, 0.66
   * - ``coef_zone``
     - ``gain_a``, ``gain_b``, ``targets``, ``metric_shift``
     - 46
     - ``global_write``
     - yes
     - >=0, 0.10
     - >=0, 0.10
   * - ``rf_config``
     - configuration registers (each keeps its address decode)
     - 152
     - ``register_write``
     - yes
     - >=0, 0.34
     - >=0, 0.34
   * - ``rf_read_data``
     - ``read_data``
     - 64
     - READ_COEF strobe, or a firmware read done
     - yes
     - >=0, 0.15
     - >=0, 0.14
   * - ``rf_access_read_data``
     - ``access_read_data``
     - 8
     - ``access_valid``
     - yes
     - >=0, 0.02
     - >=0, 0.02
   * - ``rf_command``
     - ``strobe_pending``, ``command_active``
     - 9
     - ``command_write | command_active``
     - yes
     - >=0, 0.02
     - >=0, 0.02
   * - ``hs_access``
     - handshake ``access_write``, ``access_address``, ``access_data``
     - 17
     - ``take``
     - no
     - >=0, 0.04
     - >=0, 0.04
   * - ``hs_acknowledge_data``
     - ``acknowledge_data``
     - 8
     - ``active & access_done``
     - no
     - >=0, 0.02
     - >=0, 0.02
   * - ``line_a_write``, ``line_b_write``
     - ``wclk`` of each delay memory
     - 0
     - ``word_write[r]``
     - no
     - 0.125, 5.18
     - 0.125, 5.18
   * - ``line_a_read``, ``line_b_read``
     - ``rclk`` of each delay memory
     - 0
     - ``word_read[r]``
     - no
     - 0.125, 5.18
     - 0.125, 5.18
   * - ``line_a_word``, ``line_b_word``
     - ``read_word`` of each reader
     - 56 each
     - ``word_read[r]`` one cycle late
     - no
     - 0.125, 0.23
     - 0.125, 0.23
   * - total of the new gates
     - 48 gates, 4 of them on SRAM clock pins
     - 5,849
     -
     -
     - 12.87
     - 23.60

The four gates of release 1.1.1 stay as they are. They clock the statistics
unit (2,610 flops and the seven 32x46 SRAMs), the predictor LMS (652 flops and
the 64x64 SRAM), the FIR LMS (180 flops) and the zone loader (349 flops and
the four 256x64 SRAMs). With the new gates 9,640 of release 1.1.1's 11,046
flops sit behind a gate, and 1,406 do not, the 51 flops of the ``ring_clk``
domain among them. Release 1.2 adds flops of its own (design review R65):
``word_read`` one cycle late and ``skew_applied`` for each reader, four scan
flops that join the ungated count, and the reset copies, one for each gate
that takes the reset term (30 at most), which are in no chain. The chains
are stitched again by location into 16 chains equal within one flop.

Clock tree
~~~~~~~~~~

The ``clk`` and ``ring_clk`` trees are built by the flow's tree builder from
SLVT BUFx12f buffers, sized with the M6 wire resistance because the trunk runs
on M6 and M7. The four clock gates are sinks of the ungated tree and each
drives a tree of its own. The SRAM clock pins are taken off their nets before
the tree is built. Each SRAM then gets a leaf buffer of its own beside its
clock pins, fed from the parent of the nearest leaf buffer below the net that
the pins were taken from, so that each SRAM is clocked with the registers
around it and on the same gated or ungated branch.
The SDC is read again once the tree exists, and setup and hold are repaired
at the slow and fast corners.

Every clock net that drives a buffer or a gate is a trunk net. The global
router keeps these nets on M6 and M7, so a trunk net must never clock a
register directly, and the flow stops if one does. The detailed router has no
per-net layer range, so the flow routes the trunk first and alone, with
M2 to M5 blocked except within 0.45 um of each trunk pin, and then holds it as
fixed metal while every other net is routed. In that pass a trunk net can
still drop below M6 inside another net's pin window, or join two of its own
pins below M6. The trunk nets with such a shape are then routed again in up
to four more passes, with the rest of the trunk held and only their own pin
windows open, cut apart where two windows of one net meet. A pass takes only
nets whose windows lie 2 um apart, since nets routed together can still drop
into each other's windows (First routes, Stray-net passes in the stage). The
tree builder's tree took the place of the first plan's fishbone for ``clk``
(an M6 spine with M7 ribs), and this section was reviewed again after that
change. A fishbone would need a builder of our own and hand balancing of the
four gated trees against the ungated leaves, which the tree builder does
itself, and its tree meets the insertion cap at both corners. Leaf nets route
on M2 to M7 like signals. Insertion delay to every flop, latch and SRAM clock pin must be at
most 350 ps at each corner, with 280 ps as the aim.

In release 1.2 the 44 new register gates are sinks of the ungated tree like
the four of release 1.1.1, and the tree builder builds a tree under each and
balances it against the free leaves. The four gates of the delay memories
are not: each takes the place of its SRAM's own leaf buffer (design review
R61). The SRAM step takes each of these gates' clock pins off its net with
the SRAM clock pins, places the gate beside the pin that it drives, and joins
it to the parent of the nearest leaf buffer, as it does the leaf buffer of
every other SRAM. Each delay memory is then clocked with the registers around
it through one gate. The flow stops if an SRAM clock pin is driven by
anything but its own leaf buffer or gate, or if that driver has another
load, and the clock tree stage reports both delay memories' insertion delay
at SS and FF. The gate's delay takes the place of the buffer's, and the
insertion cap of 350 ps holds for every sink at both corners. The same step
hangs any working-coefficient gate whose enable is short of 20 ps from the
parent of its registers' leaf buffer, where its clock arrives about 100 ps
later (Clock gating by function). The copies of the reset synchronizer's
second flop that feed the gates' reset terms are sinks of the ungated tree,
and the reset crossing lists them beside the synchronizer.

The leaf buffers of release 1.2 are BUFx6f in place of BUFx12f. In the TT
Liberty a BUFx6f takes half the energy of a BUFx12f for a rise and a fall
(1.72 against 3.40 fJ at 20 ps and 46 fF), which saves about 2.5 mW in
read mode, where nearly every leaf switches in every cycle. The leaf slew
(28 ps at TT in release 1.1.1, limit 60 ps) and the insertion delay rise with
it, and the clock tree stage checks both at SS and FF. If the cap cannot be
held, the leaves go back to BUFx12f and the read-mode estimate loses that
margin (Estimates for release 1.2).

Period budget
~~~~~~~~~~~~~

=================================================== ======
item                                                ps
=================================================== ======
period                                              909
setup uncertainty                                   27
scan flop clock-to-Q and setup at SS with derate    115
skew between launch and capture                     25
5% derate on clock branches after the common point  32
logic per stage after derate                        710
logic per stage before derate (22 gate levels)      676
=================================================== ======

The setup uncertainty and a hold uncertainty of 8 ps apply to every clock.
Both are the figures of the locked limits, which signoff's ``sdc`` check holds
the constraints to. The derate is signoff's bar for on-chip variation. It
applies early and late to cell and net delays, and at 10% to the SRAMs' own
arcs because their views are typical only. In the budget it is taken on both
branches of a path whose branches part at the root, launched at the 350 ps cap
and captured at 280 ps. The RTL was pipelined for 23 levels against an earlier
line of 15 ps, and its stages are held to the period by the timed route, not
by this table. So is the skew, which signoff measured at 30.4 ps on R7
(SO12).

The add-compare-select closes in one cycle. An 8 x 9 product and its sum take
two stages, as does each square and scale in the metric array.

Each port's budget is the SoC's part of the path, as the locked limits set
it, and the block has the rest of the period. Ports are timed against the
clock pin of a register at the mean arrival of its clock, with a BUFx4
driver, a 10 fF load and no minimum delay.

====================================== ===========================================
ports                                  delay outside the block
====================================== ===========================================
``afe_*``                              410 ps
``bm_*``                               455 ps
``tr_*``                               500 ps
``ring_*``                             4.0 ns
``scan_in``, ``scan_out``              410 ps in, 455 ps out, 4.0 ns in shift mode
``scan_en``                            4.0 ns in shift mode, held low in functional
``test_mode``                          none, static in each mode
====================================== ===========================================

``test_mode`` is set before a test and held for all of it, high for shift and
capture and low in functional use, so each mode's constraints hold it by case
analysis. ``scan_en`` switches between shift and capture, so shift mode times
it as an input with the 4.0 ns budget, with no minimum delay, at the scan
flops' and clock gates' SE pins.

Repair in the flow works to these margins:

* After the clock tree and in the flow's own repair on the global route, hold
  is repaired to 10 ps (``HOLD_SLACK_MARGIN``) and setup to 0 ps, since the
  route stage repairs both again with margins of its own.
* The route stage repairs the globally routed block to 10 ps of setup, 15 ps
  of functional hold, and 15% short of the slew and capacitance limits
  (``NPML_ROUTE_*_MARGIN``). R4's repair held functional hold to 10 ps and
  its extracted route read -2.0 ps at FF, and no buffer is added after the
  route. Shift-mode hold keeps 10 ps (``NPML_SHIFT_HOLD_MARGIN``), since R3's
  route took 5.5 ps of it, and 20 ps met 3,859 endpoints in R6. Setup read the
  same both ways on R4 (+0.3 and 0.0 ps), and 10 ps leaves the ECO stage few
  paths. A new route raised the worst slew by 13% in E4.
* The ECO stage swaps cells on the worst setup paths of the extracted route
  to their SLVT twins until setup has 5 ps (``NPML_FINAL_SETUP_MARGIN``), and
  cells on the worst hold paths to slower twins until hold has 3 ps
  (``NPML_FINAL_HOLD_MARGIN``), keeping each hold swap only while setup holds
  its margin. The twins have the same width and pins, so no wire changes. It
  adds no buffer, since the detailed router could not route changed nets on
  the routed block (run record Routing, section A repair after the route).

Size
----

The block is planned at about 93,000 cells and 11,100 flops with five FIR
taps, against the plan's estimate of about 48,000 cells. Run S2 synthesized
it to 93,421 cells and 11,139 flops, and the RTL at freeze gave 92,716 cells
and 11,153 flops in run R4 (run records First synthesis and First routes).
signoff's size check counts 85,359 of R4's cells, buffers and ties aside,
against its bar of 1.5 times the locked 96,000.

The synthesis report has no breakdown of the flat netlist, so we counted R4's
netlist by unit with a scratch script that is not kept. A register or SRAM
belongs to the unit in its instance name, and every other cell to the unit of
the nearest register or SRAM that it feeds. The 57 cells between a register
and an output port go with that register. Cells include the SRAMs.

========================================== ======= =======
unit                                       cells   flops
========================================== ======= =======
metric array                               41,453  3,088
statistics (7 SRAMs)                       14,196  2,610
working coefficients (4 zone SRAMs)        8,409   1,019
zone loader                                658     347
predictor LMS (1 SRAM)                     4,848   652
FIR LMS                                    2,948   180
adaptation engine, other                   4,773   1,341
pair pipes to the adaptation engine        1,149   528
FIR (two)                                  3,458   176
detector                                   3,411   267
register ring and reset synchronizers      4,040   337
aligner (2 SRAMs)                          1,422   344
combiner                                   1,019   88
input and output registers                 932     176
total                                      92,716  11,153
========================================== ======= =======

The estimate was low in three places:

* The metric array alone is close to the whole estimate. Each of its 16
  branches holds two 8 x 9 products, a 10-bit square and an 8 x 19 scale,
  each split over two stages in carry-save form to meet 909 ps, which comes
  to about 2,600 cells a branch.
* The estimate counted about 2,900 flops. It left out the pipeline registers
  of the metric array and the statistics unit's three forwarding records of
  14 sums of 23 bits.
* Synthesis leaves about 7,300 buffers in the netlist (7,341 in R4), which
  the estimate did not count.

Floorplan
---------

The outline was derived once, at RTL freeze, from the synthesized netlist of
run R4, and the flow takes it as fixed numbers. The core is sized at 52%
utilization of the cell area plus the SRAMs, as a rectangle at 1.6:1 with the
long side east-west, rounded up to whole rows and sites. Every flop but the
synchronizers' is counted at the area of its scan twin, since it is swapped to
one after the floorplan.

========================================== ===================================
step                                       result
========================================== ===================================
cells, 11,145 flops at their scan twins    12,652.3 um2
14 SRAMs                                   4,319.8 um2
core area at 52%                           32,638.7 um2
height at 1.6:1, in rows of 0.270 um       529 rows, 142.830 um
width, in sites of 0.054 um                4,232 sites, 228.528 um
core                                       228.528 x 142.830 um (32,641 um2)
die margin, 8 rows and 40 sites            2.16 um on each side
die                                        232.848 x 147.150 um (34,264 um2)
========================================== ===================================

The die area of 34,264 um2 is the limit on the block's area. The margin is a
whole number of rows and sites so that the rows and the M2 track pattern stay
in phase with the die. An RTL change now moves the utilization and never the
outline. The targets report gives the utilization of the routed block and
fails it above 55% (53.4% on R7).

Macro positions are given as offsets from the core edges.

* The two aligner SRAMs sit on the west edge, one in the lower third and one
  in the upper third, mirrored so their pins face east. The sample, clock and
  timing-recovery pins sit between them.
* The zone SRAMs sit along the north edge from 20 um east of the west edge, in
  two back-to-back pairs whose pin edges share a 12 um channel.
* The statistics and LMS-state SRAMs sit along the south edge, ending 20 um
  from the east edge, in pairs sharing 10 um pin channels, under the
  adaptation logic.
* The metric array takes the east third, against the 160 metric pins. The
  detector sits west of it, the FIRs and combiner between the aligner and the
  array, and the ring node and register file in the south-west corner by the
  ring pins.
* Macros are flush with the core edge with 2 um halos and soft blockages at
  channel mouths. Each pin channel gets an M9 strap over its centre or is
  blocked to standard cells, so no row segment is left without a supply.

The flow places the macros and pins as listed but gives the standard cells no
region by unit, so the placer puts each unit where its nets draw it. On the
routed block of run R7 (the picture in the README), the aligner, FIRs,
combiner and metric array lie as planned, and the adaptation logic lies over
the statistics SRAMs. Two units lie elsewhere: the detector sits at the east
edge inside the metric array, not west of it, and the ring node and register
file lie among the coefficient logic that they write, from the middle of the
core towards the ring pins, not in the south-west corner. Timing and routing
met with them there, so no region was added.

Manufacturability rules
-----------------------

Three rules restrict the kit for every block of the SoC. Each is generated at
build time by a script that queries the kit's LEFs and the database, and each
is counted on the routed database by the compliance report with the same
query.

* Clock trunk. Every net from each clock port through clock gates and buffers
  to the inputs of the last buffer level before the flops and SRAM clock pins
  routes on M6 and M7 only, apart from via stacks at pins. Leaf nets are
  not under the rule. A via stack lands beside the M1 pin where the router's
  access point lies, so a trunk shape below M6 passes only when it lies
  wholly inside one of the net's own pins grown by 0.5 um, and that box holds
  the V5 via of the stack.
* Cell padding. Every kit cell whose count of signal pins is at least its
  width in sites keeps one empty site on each side. Each ASAP7 cell spends one
  site on its two half-site boundaries, so read literally the rule selects no
  cell. The width is counted less that site, which selects the compact
  multi-input gates and the small inverters at which the rule is aimed. This
  reading is stricter than the literal one, so both are met. Cells with no
  signal pin are not selected. A padding site holds nothing or a filler
  without transistors (FILLER or FILLERxp5). Decap cells count as occupants,
  so the fill step puts a FILLERxp5 in each free padding site before the
  platform's fill, which would otherwise start a gap beside a padded cell
  with a decap.
* Reserved tracks. One M6 track and one M7 track in four, over the whole
  outline, carry routing blockages, and no shape of the block lies on them.

Power
-----

Signals use M1 to M7 and supplies M8 and M9. The M1 rails are stapled by M9
straps through via stacks, and M8 straps form a mesh with M9. The rail pitch
(270 nm) slides against the period of the reserved M6 tracks, so about one
rail in four lies on or beside a reserved track. Those stacks land on M6 in the
free gap and reach the rail through a short M5 jog, drawn as one rectangle
over the enclosures of the vias at both ends, since M5 may not bend. The
SRAMs' M4 supply pins
have a grid of their own. The static drop limit is 3% per rail, with SRAMs
modelled at 1.6, 1.3, 0.9 and 0.6 mW for the 256x64, 128x64, 64x64 and 32x46
macros.

The grid of release 1.1.1 has M9 straps 0.8 um wide, VDD every 5.12 um (20
periods of the reserved M7 tracks) with VSS half a pitch away, each centred
in a free M7 gap, and M8 straps 0.36 um wide every 10.8 um for each net.
Every M1 rail and every SRAM supply stripe under a strap of its net is joined
to it by a stack with one cut a level.

Power in read mode
~~~~~~~~~~~~~~~~~~

A nearline drive reads sectors back to back, so power and static drop are
judged in read mode. The bench run ``workload`` has one sustained read of
4,000 pairs in 4,000 cycles, bounded by its figures ``sustained_start_ns``
and ``sustained_end_ns``. With ``+offsets=A,B`` the run writes skews of A and
B samples (16 to 1,024 each) with adaptation off, waits out the undefined
span of Aligner, refills the FIR history with a short burst, and then runs
the same read from both delay memories, at least 1,040 cycles after the
skew writes. Without the option the run is exactly as before. The windows
are:

=============== ===================================== =========================
window          run                                   span
=============== ===================================== =========================
read            ``workload`` with ``+offsets=16,16``  ``sustained_start_ns`` to
                                                      ``sustained_end_ns``
read, no offset ``workload``                          the same figures
idle            ``workload`` with ``+offsets=16,16``  ``sustained_end_ns`` to
                                                      the end of the run
whole           ``workload``                          the whole run
=============== ===================================== =========================

The read window is the judged one. Every offset of 16 or more reads both
delay memories in every cycle and writes them one cycle in eight, since the
aligner runs on cycles, and a larger offset only delays the window's first
metric. Equal offsets keep the two readers' samples of one bit together, as
a read with correctly programmed offsets does, so offsets of 16 on both
readers are the highest-power case that the specification allows in
traffic. The idle window is register reads over the ring with no samples and
both clocks running, with the offsets still set.

Release 1.1.1 draws 127.7 mW in the read window and 48.0 mW idle, and its
static drop in read mode is 6.8% per rail, at the statistics SRAMs' supply
pins (run record Power, runs W1 to W5). Release 1.2 must bring the drop in
read mode under the 3% limit on each rail, with 2.5% as the aim, draw at
least 10% less than release 1.1.1 in the read window (114.9 mW at most) and
at most 60% of it idle (28.8 mW at most), and hold every other target of the
block. It keeps release 1.1.1's outline, pin positions and macro positions,
so the SoC can take it in place of release 1.1.1.

Power grid of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

The read-mode drop of release 1.1.1 sits at the supply pins of the seven
statistics SRAMs and, less, the LMS SRAM (Power in read mode). A
statistics SRAM is 6.08 um wide and draws about 9.4 mA in read mode. Its M4
supply stripes reach M9 only where one or two straps of each net cross it,
through stacks with one cut a level, and its drop follows the number of
straps: 40 to 48 mV under one, 25 mV under two. The rows of the pin channels
between the SRAM pairs come next (20 mV). They are fed by one strap over each
channel, and the hold buffers on the SRAM inputs there switch in every cycle
in read mode. The rest of the core stays under 14 mV, because its M1 rails
are stapled every 2.56 um by one net or the other.

Release 1.2 keeps the core grid and changes the south band only:

* Over each of the eight south SRAMs, extra M9 straps halfway between the
  core straps and centred in free M7 gaps, so that at least two straps of
  each net cross every SRAM. That is 21 straps. They are 0.76 um wide, so
  that they stand 0.5 um from the core straps, the spacing that M9's table
  asks beside a strap 0.8 um wide over a long run.
  Each runs the full height of the core, as the core straps do. It is joined
  by stacks to the SRAM's M4 stripes of its net only, so the standard cells
  beside the SRAMs keep their routing.
* Every SRAM stack, old and new, with two cuts a level, on the two outer free
  M7 tracks of its gap (128 nm apart, since the V8 cuts may not stand one
  pitch apart) and clear of the reserved tracks by the layer's spacing.
* The rail stacks under the straps over the four pin channels with two cuts
  a level as well.
* The new straps fed inside the block (design review R64). M8 bridges over
  each south SRAM, one on each of its stripe rows of the bridge's net, join
  each new strap to the nearest core straps of its net on both sides through
  V8 arrays. They are 0.499 um wide, just under the width at which M8's
  spacing to the other net grows to 0.5 um, since the two nets' rows are
  0.768 um apart. V8 arrays also join each new strap to every M8 strap of its
  net that it crosses above the band.

An SoC grid made for release 1.1.1 feeds only release 1.1.1's straps, so
the new straps must draw their current through the block. The signal pins,
the outline, the macros and every M9 strap of release 1.1.1 stay where they
are, and the block goes in place of release 1.1.1 with the same feed.
Signoff's ir check feeds every strap unless told otherwise, so release
1.2's configuration names points on release 1.1.1's straps as its
``power.sources``.

We tried this grid on release 1.1.1's routed database (``make grid-trial``,
``scripts/grid_trial.tcl``). The script adds the straps and stacks in memory
with odb, sets each instance's power from the read window's power table, and
solves the static drop of each net fed at its M9 straps with the kit's layer
resistances. On the unchanged database it gives signoff's figures of the
read window to 0.1 mV at every SRAM and at the worst standard cell. The
steps, in read mode, fed at every strap (A to C) and at release 1.1.1's
straps only (C0 to E):

============================================= ======= ======= ===========
grid                                          VDD     VSS     worst place
============================================= ======= ======= ===========
release 1.1.1                                 6.76%   6.80%   SRAMs
A: extra straps over the south SRAMs          3.32%   3.22%   SRAMs
B: and two cuts a level in SRAM stacks        2.85%   2.87%   channels
C: and two cuts in the channels' rail stacks  2.11%   2.13%   channels
C0: C fed at release 1.1.1's straps only      3.91%   4.06%   SRAMs
D: C0 with the new straps on the M8 straps    3.06%   2.76%   SRAMs
E: D with M8 bridges over the SRAMs           2.11%   2.13%   channels
============================================= ======= ======= ===========

C0 is the case of design review R64: left to the SRAMs below them, the new
straps carry little current. D joins them to the M8 straps, which stop above
the SRAM row, so the current still runs some um along the new strap's M9. E
is release 1.2's grid. In it the statistics SRAMs drop 9.5 to 11.9 mV, the
LMS SRAM 5.6 mV and the channel rows 14.9 mV, and the worst drop elsewhere
(13.8 mV at the aligner SRAMs' leaf buffers) is unchanged. The estimate takes
release 1.1.1's currents. The trial drew the new straps 0.8 um wide, and
E run again with them 0.76 um wide (``GRID_STRAP_WIDTH=760``) gives the same
figures to 0.1 mV. Release 1.2 draws less in read mode, mostly at the aligner
and in the core, while the statistics SRAMs draw the same, so we expect its
drop at about 2.1% per rail, under the aim of 2.5%.

The bridges are 506 shapes on M8 with 17,366 V8 cuts, on a layer that
carries no signal. The rest of the cost is on M5 to M7 over the south
band. Over each statistics SRAM the
supply shapes cut 10 M7 tracks, where they cut 2 in release 1.1.1, and take
11.9 um of M6 track, where they took 2.4 um. Over the LMS SRAM they cut 14
M7 tracks and take 27.9 um of M6 track, and in each channel they cut 4 to 6
M7 tracks instead of 2 or 3. No shape lies on a reserved track. Trunk nets
that cross the band share the M6 and M7 tracks left there, which we have not
counted. The trial left the signal wires in place, so 986 new shapes (M2 to
M6) come within spacing of existing wires, 172 of them in the SRAM stacks and
the rest in the channels' rail stacks. No router or DRC run has checked the
new shapes:
in release 1.2 the grid is built before placement and the router routes
around it, and signoff's grid, ir, drc and routing checks judge it.

Estimates for release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's power is estimated from release 1.1.1's windows (runs W1 to
W4) less the savings of its clock gates (Clock gating by function) and of
its smaller leaf buffers (Clock tree), plus the gates' own power. The gate
savings come from ``make gating-estimate`` on each window. The leaf buffers'
saving is half their internal power in a window (5.2 mW in read mode, of
which 2.6 mW is saved, and 0.7 mW idle for the leaves left ungated, 0.35 mW
saved), from the energies in Clock tree. The 48 new gates take about 2 uW
each with their enables high. Every figure rests on the typical-only SRAM
views and is an estimate.

=================== ========= ======== ======= ========= ============= ========
window              release   gating   leaf    release   target        margin
                    1.1.1 mW  mW       mW      1.2 mW
=================== ========= ======== ======= ========= ============= ========
read (W1)           127.7     -12.9    -2.6    112.3     114.9 at most 2.6 mW
idle (W3)           48.0      -23.6    -0.35   24.1      28.8 at most  4.7 mW
read, no offset     127.9     -14.3    -2.6    111.1
idle, no offset     48.0      -25.1    -0.35   22.6
=================== ========= ======== ======= ========= ============= ========

Read mode comes out 12.0% below release 1.1.1 and idle at 50% of it. Of the
read-mode saving, 10.4 mW are the delay memories' clocks (writes gated to one
cycle in eight, reads made once a word), which only the reader offsets of the
judged window bring into play. The other gates save little in read mode,
since every valid is high in nearly every cycle there. Without the smaller
leaf buffers read mode would be 10.0% below, at the target with no margin,
so the leaf buffers are part of the design. The gate estimate counts the
clocked power of the registers and their share of the leaves only, and takes
the lower bound of a duty where the enable is not one flop (mostly the
working coefficients, 1.6 mW in read mode), so its saving is on the high
side there. It also leaves out the buffers that the tree builder may put
ahead of a gate with few registers to balance it (release 1.1.1 has one or
two ahead of the LMS and FIR LMS gates), which run in every cycle.

The static drop in read mode is estimated at 2.11% on VDD and 2.13% on VSS
(Power grid of release 1.2), under the 3% limit and the 2.5% aim, against
6.76% and 6.80% for release 1.1.1.

Every other target of the block holds by design, and release 1.2's release
run must show it:

* Setup at SS. Gated data registers lose their hold multiplexers, so their
  input paths get shorter. The enable paths end at the gates, earlier than
  the registers by the tree below each gate, and take their reset term from
  a local copy of the synchronizer (Clock gating by function). The clock
  tree stage reports each gate's enable slack, and the flow stops on one
  under 20 ps.
* Hold at SS and FF, and the insertion cap of 350 ps at both corners, with
  the gates and the smaller leaf buffers in the tree (286.3 ps at SS in
  release 1.1.1).
* Area and utilization. The 48 gates take about 13 um2, and the multiplexers
  they replace free more than that.
* Scan. Every gate passes the clock with ``scan_en`` high, the four new scan
  flops join the 16 chains, and the shift simulation runs through every
  chain.
* The three rules. The new gates' output nets are trunk nets, so they route
  on M6 and M7 with the rest of the trunk, beside the reserved tracks and the
  south band's stacks.
* Outline, pins and macros as in release 1.1.1 (Power in read mode).

Scan and test
-------------

Every flop but the synchronizers' is swapped to a scan flop after the
floorplan and stitched by location into 16 chains of equal length (within one
flop) after global placement. The ring-domain flops head one chain behind a
lockup latch. ``scan_en`` and ``test_mode`` are free in the flow's constraints.
Sign-off holds ``test_mode`` by case analysis in each mode and ``scan_en`` low
in functional mode, and times ``scan_en`` in shift mode (Period budget).
Release 1.1.2's synchronizer of ``rst_n`` in the ring node
(``u_ring_node.u_core_reset_sync``) keeps both its flops out of the chains,
since its change stage adds them without stitching the chains again. In test
mode its input is held high, so its output is a constant there.

In shift mode both clocks run in phase from one tester clock, so the
functional paths from the ring node to the register handshake need hold
there, against a ``ring_clk`` tree about 180 ps shorter than the ``clk`` tree.
The flow repairs them with the shift-mode constraints loaded alone, on the
global route, and reports them again on the extracted route.

A scan hop that a flop or the lockup latch drives over more than 60 um gets a
buffer beside the register in the repair before the detailed route. A
register's own output stage is small, and the detailed route can lengthen such
a hop well past the slew margin of the repair.

RTL freeze
----------

The RTL was frozen at commit ``a44a9a7``. Later RTL changes need a reason from
a report, a review or a failing test. The outline was derived from the netlist
at freeze (see Floorplan).
