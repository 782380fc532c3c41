Padding sites and decaps
========================

Releases 1.0.1 and 1.1 fill the rows after routing with ``filler_placement``
and the platform's fill list (FILLERxp5, FILLER and DECAPx1 to DECAPx10). The
filler placer does not read the padding. It fills each gap from its left end
with the widest master that fits, and DECAPx1 is four sites wide. Every gap of
four sites or more to the right of a padded cell therefore starts with a decap
flush against the cell, and a gap that ends in a decap puts one against the
left side of the next padded cell. The compliance report left every CORE
SPACER instance out of the occupants, so it counted 0.

A padding site may hold only a filler (specification, Manufacturability
rules). In the kit only FILLER and FILLERxp5 qualify. The CDL has no
subcircuit for them and their layout has no active area, whereas every DECAP
master is a transistor pair. The report now counts decaps, and any other
spacer with transistors, as occupants. On release 1.1's routed block it reads::

   stricter reading: 132 masters, 6817 instances, 4017 violations
     _113875_ (INVx1_ASAP7_75t_R) at (46.548 63.450): right FILLER_227_825 (DECAPx6_ASAP7_75t_R)
     _096966_ (INVx1_ASAP7_75t_R) at (65.826 63.450): left FILLER_227_1175 (DECAPx1_ASAP7_75t_R)

Fix
---

``flow/scripts/fill_padding.tcl`` removes the fill, puts a FILLERxp5 into
every free padding site of each padded instance, and then lets
``filler_placement`` fill the rest with the platform's list. The padding
sites then bound the gaps, so no decap can land beside a padded cell. We ran it
at commit 966d9bc on copies of both final databases, with 4 threads::

   fill padding: 13634 padding sites given FILLERxp5, 68155 decaps placed, 0 padded cells with a decap beside them

Every cell other than fill kept its master, location, orientation and status,
and every net kept its wire and special wire, compared before and after.

=================== ================== ================== =============== ===============
routed database     padding, before    padding, after     decaps before   decaps after
=================== ================== ================== =============== ===============
release 1.0.1       4,008 of 6,800     0                  69,004          68,168
release 1.1         4,017 of 6,817     0                  68,994          68,155
=================== ================== ================== =============== ===============

The literal reading selects no master and stays at 0. The fill takes about
25 s per block, and the report about a minute. The decaps lose 0.9% of their
fins (1,079,157 to 1,069,344 on release 1.1).

``make test-check-compliance`` on both filled copies passes the base and
fails every case, ``padding_decap_abut`` going from 0 to 1 violation. On the
unfilled release 1.0.1 block the base fails with 4,008 and the case raises
that to 4,009. ``make test-fill-padding`` gives 0 padded cells with a decap
beside them on the placed block and stops on the case with a locked decap.

Not checked on these copies: DRC, LVS and the static drop. Release 1.1.2's
change stage fills with the script in a step of its own after its route
(``change.rst``), and signoff judges that block.
