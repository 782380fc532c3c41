NPML front end: interface
=========================

This document gives what is seen at the ports of ``npml`` and through its
registers, fully enough to verify the block from its pins. The function behind
it is in the specification (NPML front end: specification).

Ports
-----

Every output is driven by a register. Inputs are sampled on the rising edge of
their clock.

================== ===== ===== ====== ========== ==========================================
port               dir   width edge   clock      meaning
================== ===== ===== ====== ========== ==========================================
``clk``            in    1     west              core clock, 909 ps
``rst_n``          in    1     west              core reset, active low, asynchronous
``afe_valid``      in    1     west   clk        both samples are valid this cycle
``afe_sample_a``   in    6     west   clk        reader a sample
``afe_sample_b``   in    6     west   clk        reader b sample
``tr_valid``       out   1     west   clk        a decided pair is on the tr outputs
``tr_bit``         out   1     west   clk        tentative decision ``d[n]``
``tr_sample_a``    out   8     west   clk        ``y_a[n]``
``tr_sample_b``    out   8     west   clk        ``y_b[n]``
``tr_combined``    out   9     west   clk        ``z[n]``
``tr_ideal``       out   8     west   clk        ``sat_8(zs(P[n][2:0]))``
``bm_valid``       out   1     east   clk        the metrics of a valid pair are on
                                                 ``bm_metric``
``bm_metric``      out   160   east   clk        branch j in bits 10j+9 to 10j
``ring_clk``       in    1     south             ring clock, 8 ns, asynchronous to ``clk``
``ring_rst_n``     in    1     south             ring reset, active low, asynchronous
``ring_in``        in    8     south  ring_clk   frame byte from the previous node
``ring_in_frame``  in    1     south  ring_clk   ``ring_in`` holds a frame byte
``ring_out``       out   8     south  ring_clk   frame byte to the next node
``ring_out_frame`` out   1     south  ring_clk   ``ring_out`` holds a frame byte
``scan_en``        in    1     north             scan shift enable, 0 in functional use
``test_mode``      in    1     north             holds both resets released, 0 in
                                                 functional use
``scan_in``        in    16    north  clk        scan chain inputs
``scan_out``       out   16    north  clk        scan chain outputs, low until scan is
                                                 stitched
================== ===== ===== ====== ========== ==========================================

Sample and metric streams
-------------------------

There is no backpressure. A pair is taken in every cycle in which
``afe_valid`` is high, and the metrics of each valid aligned pair leave exactly
16 cycles plus the larger skew later with ``bm_valid`` high. ``bm_metric``
holds its last value while ``bm_valid`` is low. The timing-recovery outputs
carry one decided pair per cycle in continuous traffic, 18 cycles after the
pair's metrics, and hold while ``tr_valid`` is low. During ``rst_n`` and until
new pairs arrive both valid outputs are low and the samples are ignored.

Ring protocol
-------------

Firmware reaches the block through an 8-bit ring of nodes, one per instance.
A frame is four bytes on consecutive ``ring_clk`` cycles with the frame strobe
high, and frames are separated by at least one cycle with the strobe low.

==== ======== ============================================================
byte name     content
==== ======== ============================================================
0    HOP      number of nodes still to pass before the addressed one
1    COMMAND  bits 1:0 operation, bit 4 ACK, bit 5 BUSY, others passed on
2    ADDRESS  register address
3    DATA     write data, or read data on a FETCH
==== ======== ============================================================

========= ===== ====================================================================
operation code  action of the addressed node
========= ===== ====================================================================
NOP       00    none
WRITE     01    write DATA to ADDRESS
READ      10    post a read of ADDRESS into the holding register
FETCH     11    return the holding register in DATA
========= ===== ====================================================================

Every node passes every byte to its output one ``ring_clk`` cycle later.
It decrements HOP (modulo 256) in every frame it passes. A node acts only on a
frame that arrives with HOP equal to zero, so the controller addresses the
node that is HOP places down the ring, and on a ring of N nodes a frame that
has passed its node arrives back with HOP between 255 and 256 - N. Two
instances on one ring therefore never both act on one frame.

The addressed node replaces bits 5:4 of the COMMAND byte it passes on:

* WRITE or READ: ACK when the node takes the request, BUSY when it is
  refused because an earlier request has not finished or the link to the core
  is down. A refused request has no effect.
* FETCH: ACK with DATA when the posted read has finished, BUSY while it is
  pending. With no read posted since the ring reset, neither bit is set and
  DATA passes unchanged.
* NOP: both bits clear.

Both bits, and whether a FETCH replaces DATA, are decided at the COMMAND
byte. A WRITE or READ is carried out only if its frame reaches the DATA byte,
so a frame cut short by a reset upstream has no effect, whatever its COMMAND
bits say. In particular a READ posts its read at the DATA byte, so a READ
frame cut before it leaves the posted read, the holding register and the
answer to the next FETCH as they were. The controller must treat a returned
frame of fewer than four bytes as failed.

A request that the node has taken crosses to the core as a four-phase
handshake. The node raises the request at the DATA byte. The core takes it
at the first ``clk`` edge at which it sees the request high with the link up
and its previous access finished, carries out the access, raises the
acknowledge and holds it until it sees the request low. The node drops the
request when it sees the acknowledge, and the request counts as unfinished,
so that later WRITE and READ frames are answered BUSY, until the node has
seen the acknowledge low.

Reads are posted: a READ loads the address and starts the read, and a later
FETCH returns the data. A read of the holding register by FETCH does not clear
it. What a reset does to a request in flight is given under Requests that
meet.

During ``ring_rst_n`` the node drives ``ring_out_frame`` low and drops the
frames it receives. After the release it acts on the first frame whose first
byte arrives after the release.

The node and the core bring their link up by an exchange of ready flags that
holds at any ratio of ``clk`` to ``ring_clk`` (specification, Resets). The
node also sees ``rst_n`` through a two-flop synchronizer of ``ring_clk``, so a
core reset takes the link down whatever ``clk`` does. While the link is down
the node answers WRITE and READ with BUSY, and they have no effect. FETCH and
NOP are answered as usual.

============================== ==============================================================
case                           link
============================== ==============================================================
both clocks at their periods   down during a reset and for a few cycles after it. After a
                               ring reset the first one or two frames are answered BUSY
``clk`` slower than specified  the same exchange, with each ``clk`` step taking longer. No
                               request is lost or taken twice
``clk`` stopped                a request taken before the stop is carried out once ``clk``
                               runs, unless ``rst_n`` asserts meanwhile. A ring reset while
                               ``clk`` is stopped keeps the link down until ``clk`` runs
                               again. It then comes up with no reset, and every later request
                               is taken
``rst_n`` asserted             down from the third ``ring_clk`` edge after ``rst_n`` asserts,
                               or the fourth where it asserts close to an edge, with ``clk``
                               running, slowed or stopped. A request in flight then meets the
                               reset (Requests that meet). The link comes up again by the
                               exchange of flags once the core has left its reset and seen
                               any request from before it fall, so with ``clk`` stopped it
                               stays down until ``clk`` runs and the core's reset has ended
============================== ==============================================================

Register map
------------

Registers are 8 bits wide and live in the ``clk`` domain. Unlisted addresses
read as zero and ignore writes. RO registers ignore writes. Fields marked
"strobe" read as zero.

======= ============= ==== ===========================================================
address name          kind fields
======= ============= ==== ===========================================================
0x00    ID            RO   0xA7
0x01    CONTROL       RW   0 predictor LMS enable, 1 FIR LMS enable, 2 statistics
                           enable
0x02    STEP_PRED     RW   3:0 ``step_p`` (0 to 11), 7:4 ``step_mu`` (0 to 11)
0x03    STEP_FIR      RW   2:0 ``step_f`` (0 to 5)
0x04    SKEW_A_LO     RW   skew of reader a, bits 7:0
0x05    SKEW_A_HI     RW   2:0 skew bits 10:8. Writing it applies the skew.
0x06    SKEW_B_LO     RW   skew of reader b, bits 7:0
0x07    SKEW_B_HI     RW   2:0 skew bits 10:8. Writing it applies the skew.
0x08    ZONE          RW   4:0 zone for the next load
0x09    COMMAND       WO   strobes, see below
0x0A    STATUS        RO   0 zone load busy, 1 active window, 2 firmware read or SRAM
                           access pending
0x0B    SKIP_LOAD_LO  RO   updates skipped by zone loads, bits 7:0 (16 bits,
                           saturating)
0x0C    SKIP_LOAD_HI  RO   bits 15:8
0x0D    SKIP_READ_LO  RO   updates skipped by firmware SRAM reads, bits 7:0 (16 bits,
                           saturating)
0x0E    SKIP_READ_HI  RO   bits 15:8
0x0F    SKIP_FW       RO   predictor updates dropped by coefficient writes (8 bits,
                           saturating)
0x10    COEF_SELECT   RW   item for coefficient read and write
0x11    ZONE_SRAM     RW   1:0 zone SRAM for firmware access
0x12    ZONE_ADDRESS  RW   address ``{zone, word}`` for firmware access
0x13    STATS_ADDRESS RW   3:0 pattern, 6:4 statistics SRAM (0 to 6)
0x14    LMS_ADDRESS   RW   3:0 pattern, 5:4 bank
0x15    OVERFLOW_LO   RO   overflow flags of the frozen window, patterns 0 to 7
0x16    OVERFLOW_HI   RO   patterns 8 to 15
0x18-1F WRITE_DATA    RW   bytes 0 to 7 of the write data, byte 0 at 0x18
0x20-27 READ_DATA     RO   bytes 0 to 7 of the last read result, byte 0 at 0x20
======= ============= ==== ===========================================================

The skew registers apply ``{SKEW_r_HI, SKEW_r_LO}`` when the high byte is
written, so firmware writes the low byte first.

COMMAND strobes
~~~~~~~~~~~~~~~

=== ================== =====================================================================
bit name               action
=== ================== =====================================================================
0   LOAD_ZONE          load zone ZONE into the working registers
1   SWAP_WINDOW        swap the accumulating and frozen statistics windows
2   READ_COEF          copy item COEF_SELECT into READ_DATA
3   WRITE_COEF         write WRITE_DATA to item COEF_SELECT
4   WRITE_ZONE_SRAM    write WRITE_DATA to word ZONE_ADDRESS of zone SRAM ZONE_SRAM
5   READ_ZONE_SRAM     read that word into READ_DATA
6   READ_STATS         read the frozen window's entry into READ_DATA
7   READ_LMS           read LMS state word LMS_ADDRESS into READ_DATA
=== ================== =====================================================================

Strobes written together start one at a time in the order of their bit
numbers, each once its resource is free (see Requests that meet for the
waits). The write of COMMAND is acknowledged on the ring only when its last
strobe has started. Unlisted field bits read as zero, and the 16-bit counters
are read a byte at a time with no snapshot.

Coefficient items
~~~~~~~~~~~~~~~~~

============ ============================================================= ===========
COEF_SELECT  bytes 0 to 5 of WRITE_DATA and READ_DATA                      writable
============ ============================================================= ===========
0 to 15      branch j: p_a, p_b, mu, k, c bits 7:0, c bits 9:8             yes
16 to 23     tap k = COEF_SELECT-16 of reader a: bits 7:0, bits 9:8        yes
24 to 31     tap k of reader b, as above                                   yes
32           g_a bits 7:0, g_a bit 8, g_b bits 7:0, g_b bit 8, 0, 0        no
33           t0, t1, t2, shift, 0, 0                                       no
============ ============================================================= ===========

A tap at or above FIR_TAPS reads as zero and ignores writes. Other items read
as zero. READ_COEF writes zero to bytes 6 and 7.

READ_DATA layouts
~~~~~~~~~~~~~~~~~

* READ_ZONE_SRAM: the 64-bit word, bits 7:0 in byte 0.
* READ_STATS: bits 45:0 of the statistics word in bytes 0 to 5, the entry's
  overflow flag in byte 5 bit 6, its count in bytes 6 and 7. A cleared entry
  reads as zero.
* READ_LMS: the 64-bit state word, ``acc_pa`` in bits 19:0, ``acc_pb`` in
  39:20, ``acc_mu`` in 59:40, and bits 63:60 are written as zero. A stale
  entry reads as the SRAM holds it.

Requests that meet
------------------

The outcome wherever two requests can meet on one address or resource:

======================================== ===========================================================
case                                     outcome
======================================== ===========================================================
same-cycle read and write of one address the read of a two-port SRAM returns the old word. The
                                         read-modify-write pipelines forward the writes still in
                                         flight, compared on the full address, so consecutive
                                         updates of one entry add up exactly
firmware SRAM read against an update     a firmware read of a statistics or LMS SRAM takes the port.
                                         The update that needed it in that cycle is skipped whole
                                         and counted in SKIP_READ
zone load against adaptation updates     updates of pairs whose metrics left in cycles L-21 to L+31
                                         are skipped and counted in SKIP_LOAD. With gaps in traffic,
                                         so are those of earlier pairs decided in L-4 or later, and
                                         of a later pair whose ``y[n-1]`` was filtered by L+14.
                                         Writes of a skipped pair made before L are overwritten by
                                         the load, none is made from L on, and later updates start
                                         from the loaded values
window swap against accumulation         an update goes to the window active in its decision cycle.
                                         Cleared or stale entries override forwarding, so no sum
                                         crosses into the new window
SWAP_WINDOW and READ_STATS in one write  the swap acts first. READ_STATS waits until 8 cycles after
                                         it and then returns the final values of the window that the
                                         swap froze. A read finishes within 5 cycles of its strobe,
                                         long before the ring can bring another COMMAND write, so a
                                         later swap never meets a read in flight
READ_LMS against updates of its entry    the read returns the word that the SRAM holds in the cycle
                                         it takes the port. Reads are not forwarded, so the updates
                                         of that entry by pairs decided in the 4 cycles before are
                                         not in it
WRITE_COEF against a predictor update    the write wins. Predictor updates of that pattern landing
                                         in its cycle or the next three are dropped and counted in
                                         SKIP_FW, and the next one starts from the written value
WRITE_COEF of a tap against its update   the write wins in that cycle. The next FIR update starts
                                         from the written value
CONTROL, STEP_PRED or STEP_FIR write     an update takes the enable bits of its decision cycle D and
                                         the step sizes of cycle D+1. An update already enabled
                                         completes
WRITE_COEF or READ_COEF during a load    waits until the zone load has ended, after its stale mark
                                         at L+15, and holds the COMMAND acknowledge. A write then
                                         replaces the loaded value, and a read returns it
ZONE write during a zone load            the load keeps the zone it started with
two zone loads                           the second waits until the first has ended. Each is a whole
                                         load with its own skipped updates, and a pair skipped by
                                         both is counted once in SKIP_LOAD
firmware zone SRAM access during a load  held until the load ends
skew write against traffic               the skew applies when its high byte is written. That
                                         reader's aligned stream is undefined for a time
                                         (specification, Aligner), and ``bm_valid`` is not lowered
two strobes in one COMMAND write         done in the order of their bit numbers
strobe while an SRAM access is in flight LOAD_ZONE, READ_COEF and every SRAM access wait for a
                                         firmware SRAM access in flight to finish, so READ_DATA
                                         holds the last read in bit order. SWAP_WINDOW and
                                         WRITE_COEF do not wait for it
WRITE or READ while a request is pending refused with BUSY, no effect. Since a COMMAND write is
                                         pending until its last strobe has started, every strobe
                                         uses the registers as they were written before it
ring request against a core reset        the node answers BUSY to WRITE and READ while the link is
                                         down (Ring protocol). A WRITE or READ still in flight when
                                         ``rst_n`` asserts, or whose COMMAND byte comes before the
                                         link goes down, meets the reset in mid-transfer. A taken
                                         write is done unless ``rst_n`` asserts before the core
                                         acknowledges it. A READ is lost when the node sees the
                                         core's flag low before it has seen its acknowledge. FETCH
                                         then answers BUSY until a later READ, which the node takes
                                         as usual, completes. The node drops a raised request, and
                                         discards a taken one not yet raised, when it sees the
                                         core's flag low, and strobes not yet started are dropped
ring request against a ring reset        a write that the core has taken completes without an
                                         acknowledge, and one that it has not taken does not happen.
                                         The posted read and the holding register are cleared. A
                                         request from before either reset is never taken, and WRITE
                                         and READ are answered BUSY until the link is up again
ring request, ``clk`` slow or stopped    a request taken while ``clk`` is stopped is carried out
                                         once it runs, unless ``rst_n`` asserts meanwhile, and a
                                         ring reset meanwhile keeps the link down until then. No
                                         ratio of the clocks loses a request or takes one twice
core reset against work in flight        a zone load, an SRAM access or an update in flight stops
                                         and does not resume. A zone SRAM write that has not reached
                                         its SRAM is lost. What is cleared and what is kept is given
                                         in the specification's Resets section
======================================== ===========================================================
