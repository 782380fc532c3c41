Scan enable in shift mode
=========================

Through release 1.1.1 both sign-off modes held ``scan_en`` by case analysis,
at 1 in shift mode and 0 in functional mode, and the flow's constraints cut
its setup paths. No mode timed the scan enable tree, so the switch between
shift and capture had no figure against the 4.0 ns budget that the locked
limits give every port in shift mode.

Release 1.1.2's shift mode (``constraints/npml_shift.sdc``) times ``scan_en``
as an input, 0 to 4.0 ns after the mean arrival of ``clk``, with no case
analysis on it. ``test_mode`` stays held at 1 there and at 0 in functional
mode, since it is static for a whole test (specification, Period budget).

Runs
----

X1 to X4 timed shift mode with both constraint files in OpenROAD, one corner a
session, on the extracted route of each routed final database, and ran
signoff's timing checks alone (``--only timing``) with a configuration whose
shift mode named the new file. X1 used the clock-tree database with placement
parasitics, X2 release 1.0.1's final database, X3 release 1.1's and X4
release 1.1.1's, at commit d3348db. The table is X4, in ps, and every row has
0 failing endpoints:

========================================== ========= ============== ==============
path (endpoints)                           before    after, SS      after, FF
========================================== ========= ============== ==============
``scan_en`` to scan flop SE, clk (10,991)  not timed 3328.8, 57.6   4221.5, 17.4
``scan_en`` to scan flop SE, ring_clk (47) not timed 3710.3, 1471.7 4497.6, 965.7
``scan_en`` to clock gate SE (4)           not timed 3981.8, 1168.4 4714.4, 722.1
hold, clk to clk                           as after  20.8           3.1
hold, ring_clk to ring_clk                 as after  38.6           15.3
hold, ring_clk to clk                      as after  over 100       9.6
========================================== ========= ============== ==============

The ``scan_en`` rows give setup, then hold. The farthest SE pin is 21 buffers
deep, 2.56 ns at SS, well inside the 6 ns that the budget leaves, so the tree
needs no repair. The other rows read the same with either file, since the
scan flop's D-input hold check has an arc without a condition and was timed
in shift mode before. Timed endpoints rose from 46,452 to 57,494, the 11,042
SE pins, and all eight timing checks of signoff passed on X2 to X4, with the
same slack as the table. X1 read -2.6 ps of ``scan_en`` hold at FF on six
``clk`` flops before routing, which the routed block does not show. X2 and X3
gave the same figures as X4 within 0.5 ps.

Release 1.1.2's own figures are those of its signoff run (``signoff.rst``).
