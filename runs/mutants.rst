First mutant runs
=================

The first mutant run failed before drawing a mutant::

   error run: with no mutant on, run test=workload,seed=1 of npml_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL cycle 22222: metric 0 is 0,
   model 361

Replacing one unit at a time by its Yosys-written form found two units that
simulated differently, the register file and the predictor LMS. Both wrote a
register through a part-select with a variable base
(``write_data[8*address +: 8] <= data``). Yosys writes that back as a read of
the data word at a negative base index, which Verilator returns as zero, so
no byte of WRITE_DATA was ever written and no zone reached the working
registers. Both writes are now constant-index loops, with a comment giving the
reason. The RTL's function is unchanged, and the bench passed before and
after.

The next run caught 23 of 30 mutants (76.7%, bar 85%). The control draw
passed. The survivors were the combiner's 9-bit saturation, the first stage of
the ring reset synchronizer, two high bits of a branch's k times w squared,
a bit of the LMS accumulator's saturation value, a clock gate's test enable
and the reset of the engine's line age. Directed checks, each written from
the specification, were added to existing runs: combined values beyond 9
bits both ways, a frame and a sample pair one cycle before and one cycle
after each reset ends, k near 255 with shifts of 12 to 15, and LMS
accumulators driven to both rails. Each new check was seen to fail on a
hand-made copy of the RTL with its mutant applied.

============================ ========= ========
figure                       before    after
============================ ========= ========
mutants caught, all          23 of 30  27 of 30
control mutants              passed    passed
bench runtime, 11 runs       9.5 s     8.7 s
============================ ========= ========

Still surviving in the CI run of commit 5a607ff (27 of 30):

* ``npml_stats``, bit 2 of the entry address inverted where the valid bits are
  looked up. No run reads an entry whose valid bit differs from that of the
  entry four patterns away just after a swap, so this needs a window test that
  clears and refills patterns in that arrangement. It is the next test to add.
* ``npml_adapt``, the line age without its reset. The line age counts cycles
  and saturates at 31, and a reset of the specified length lasts at least 35
  cycles, so no stimulus within the specification shows it. It was not proved
  equivalent.
* A clock gate's test enable stuck at 1, which only lets the gated registers
  see every edge. It was not proved equivalent.
