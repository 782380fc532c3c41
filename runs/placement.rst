First placements
================

Run P1 placed the full design at 909 ps on the first floorplan. Global
placement read -89.4 ps at the slow corner, and repair and detailed placement
left -85.6 ps with a TNS of -41,665 ps. Every failing endpoint started at
``scan_en`` or ``test_mode``::

   -85.6    49 scan_en -> u_metric_array.gen_branch[*].u_branch
   -83.4   186 scan_en -> u_coeff
   -68.6     4 test_mode -> u_coeff.gen_zone[*].u_sram
   -62.3   128 test_mode -> u_sign_pipe

The flow's constraints leave both test controls free so that hold repair
sees the shift paths, and so they were timed as 410 ps inputs against the
909 ps functional clock. Their trees reach all 11,100 flops and cannot fit.
Both sign-off modes hold these ports by case analysis, so no sign-off setup
path starts at them. The flow's constraints now carry a setup false path from
the two ports, with that reason, and keep their hold checks. Register-to-
register paths all met in P1.

Run P2 (five taps, with the fix) reads -151.3 ps straight out of global
placement, on four unbuffered nets: three chain tails to ``scan_out`` on the
north edge and three aligner registers to the reader-b SRAM inputs. After
repair and detailed placement the slow corner meets, at +7.9 ps with no
failing endpoint, and hold at the fast corner is -8.5 ps before any hold
repair. SLVT cells are 13.3% of the placed cells.

============================= ======== ======== ========
figure                        P1       P2       limit
============================= ======== ======== ========
WNS after placement, ps       -85.6    +7.9     -45
TNS after placement, ps       -41,665  0
SLVT share                             13.3%    35%
utilization at the start      52.0%    52.0%    52%
============================= ======== ======== ========

Not checked here: the clock tree, routing and extracted timing, which no run
has reached yet.
