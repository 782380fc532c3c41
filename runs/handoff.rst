Hand-off package
================

H1 at commit be46175
--------------------

H1 ran ``make handoff`` on the routed database of ECO run E9 and on the
views and the compliance report last written beside it, all read in place from
an earlier run's build folder, from a clean working tree at commit be46175. It
wrote the package in 12 seconds, with every file present and the tree
recorded as clean::

   handoff: .../handoff/rules/npml_padded_cells.txt, 135 lines
   handoff: .../handoff/rules/npml_reserved_tracks.txt, 1488 lines
   handoff: .../handoff/rules/npml_clock_trunk_nets.txt, 95 lines
   abstract pins: 0 of 267 disagree, npml.lef against 6_final.odb, grid 0.001 um
   abstract pins: PASS
   handoff: .../build/handoff/MANIFEST.txt, 18 files, commit be46175cb39b7edad53311a2a2c61b29dd8e8c6c, working tree clean

The lists agree with what the flow and the compliance report found on E9:
132 padded masters under the stricter reading and none under the literal one,
575 reserved tracks on M6 and 910 on M7, and 92 trunk nets (90 below ``clk``,
2 below ``ring_clk``). The 267 pins are the 265 signal ports and VDD and VSS,
whose 44 and 45 M9 straps in the abstract each match a pin shape of the
database.

``make test-check-handoff`` then saw both failing cases fail as they must::

   MISS: bm_valid: position, abstract M4 east (232.528 4.176) (232.848 4.200); database M4 east (232.528 3.168) (232.848 3.192)
   abstract pins: 1 of 267 disagree, pin_moved.lef against 6_final.odb, grid 0.001 um
   handoff: missing or empty: npml_fast.lib rules/npml_clock_trunk_nets.txt

While the target was written, the pin check was also seen to fail on copies
of the abstract with ``bm_valid`` on M5, with ``bm_valid`` on the west edge,
with the pin renamed, and with one VSS strap 1 nm shorter. The target was seen
to stop on a view older than the routed database, on a compliance report of a
placed database and on a failing one, and to write the compliance report again
when it was older than the database (2 minutes 45 seconds).

The compliance report, run again in OpenROAD from the package's ``rules/``
folder on the same database, wrote a report identical to the packaged one in
2 minutes 24 seconds.

No ``make signoff`` had yet run with the new steps, and no run had built the
package from an empty build folder.

H2 in run R7
------------

``make signoff`` built the package as its last steps in run R7, on the routed
database that R7 built from an empty build folder (``release.rst``), in its
invocations at 30a9aac and at 3c85354. At 3c85354::

   handoff: .../build/handoff/rules/npml_padded_cells.txt, 135 lines
   handoff: .../build/handoff/rules/npml_reserved_tracks.txt, 1488 lines
   handoff: .../build/handoff/rules/npml_clock_trunk_nets.txt, 87 lines
   abstract pins: 0 of 267 disagree, npml.lef against 6_final.odb, grid 0.001 um
   abstract pins: PASS
   handoff: .../build/handoff/MANIFEST.txt, 18 files, commit 3c853548e348744fb8bdeea7b2d618c7f52545b2, working tree clean

The lists agree with the compliance report of R7: 132 padded masters under
the stricter reading and none under the literal one, 575 reserved tracks on M6
and 910 on M7, and 84 trunk nets (82 below ``clk``, 2 below ``ring_clk``),
against 92 on E9, whose clock tree was built on the previous RTL; the
difference was not traced further. ``make test-check-handoff`` saw both
failing cases fail as they must::

   MISS: bm_valid: position, abstract M4 east (232.528 4.176) (232.848 4.200); database M4 east (232.528 3.168) (232.848 3.192)
   abstract pins: 1 of 267 disagree, pin_moved.lef against 6_final.odb, grid 0.001 um
   handoff: missing or empty: npml_fast.lib rules/npml_clock_trunk_nets.txt


H3 at commit eb4810c
--------------------

``make signoff`` at eb4810c (release 1.0.1) built the package again from R7's
ECO database with the V1 patch, after the views. Its lines::

   abstract pins: 0 of 267 disagree, npml.lef against 6_final.odb, grid 0.001 um
   abstract pins: PASS
   handoff: .../build/handoff/MANIFEST.txt, 18 files, commit eb4810c5ce42a815dcb4b4988f1a8c3a4d7460b6, working tree clean

Both failing cases of ``make test-check-handoff`` failed as they must, with
the same lines as in H2.

H4 at commit 558cf42 (release 1.1)
----------------------------------

``make signoff`` in R8 built the package from the change stage's final
database, after the views::

   abstract pins: 0 of 267 disagree, npml.lef against 6_final.odb, grid 0.001 um
   abstract pins: PASS
   handoff: .../build/handoff/MANIFEST.txt, 18 files, commit 558cf426a54960e024a722e3590801269c3a469f, working tree clean

The rule lists are those of release 1.0.1: 132 padded masters under the
stricter reading and none under the literal one, 575 and 910 reserved tracks,
and 84 trunk nets. Both failing cases of ``make test-check-handoff`` failed as
they must, with the same lines as in H2. The manifest of H4 still names
``make eco`` as the stage that wrote the GDS and the netlist, although the
change stage wrote them; later commits name both stages.

H5 at commit 18a458b (release 1.1.1)
------------------------------------

``make signoff`` in R9 built the package from release 1.1.1's final database,
after its views::

   abstract pins: 0 of 267 disagree, npml.lef against 6_final.odb, grid 0.001 um
   abstract pins: PASS
   handoff: .../build/handoff/MANIFEST.txt, 18 files, commit 18a458ba9d1d5d184c3cd19f9c0e689dadbc58f1, working tree clean

The rule lists equal H4's, and both failing cases of ``make test-check-handoff``
failed as they must. The manifest names ``make change, or make eco for release
1.0.1`` as the stage of the GDS and the netlist. At 18a458b ``make change``
is release 1.1.1's stage, and later commits name ``make change-1.1`` as well.

H6 in run R11 (release 1.1.1)
-----------------------------

``make signoff`` in R11 built the package from release 1.1.1's final
database in a clean clone from an empty build folder, after its views::

   abstract pins: 0 of 267 disagree, npml.lef against 6_final.odb, grid 0.001 um
   abstract pins: PASS
   handoff: .../build/handoff/MANIFEST.txt, 18 files, commit 5864db6d6731c30718dfbe460155e8b4e495da26, working tree clean

The rule lists equal H5's (135, 1,488 and 87 lines), and both failing cases
of ``make test-check-handoff`` failed as they must. The manifest names ``make
change, or make change-1.1 or make eco for an earlier release`` as the stage
of the GDS and the netlist.
