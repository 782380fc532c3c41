Hand-off views
==============

Views of E9 (V1)
----------------

V1 ran ``make views`` with four threads on the routed database of ECO run E9,
in the clean clone that built E9, at commit eadf4f8. It took 12 minutes and
wrote every file. Each timing model came from a session with only its own
corner loaded, and the fast model has its own clock-to-output, not the slow
one (``bm_metric[159]`` at the smallest load: 325.0 ps slow, 207.8 ps fast).
The failing case, a mode file that still sets driving cells and loads, was
refused as before::

   views: 2 driving cell and load lines left out of the copies in .../constraints_func
   views: netlist with 94296 instances, 136638 physical-only left out
   views: slow corner, func mode, wrote lef, lib, verilog into .../views
   views: 0 driving cell and load lines left out of the copies in .../tests/constraints_func
   Error: views.tcl, 130 views: the constraints as read still set 44 driving cells and 221 loads

Reading the abstract showed that ``write_abstract_lef -bloat_occupied_layers``
obstructs M6 and M7 over the whole outline, as every other routing layer::

   OBS
     LAYER M6 ;
      RECT  0 0 232.848 147.15 ;
     LAYER M7 ;
      RECT  0 0 232.848 147.15 ;

An SoC router reading that abstract could not use the tracks that the
reservation keeps for it over the block, so the abstract did not serve the
reservation rule's purpose, although the routed block itself meets it.

Reserved tracks in the abstract (V2)
------------------------------------

Commit 2524e0b rewrites the M6 and M7 obstructions as strips over the block's
own tracks, from the same track query that places the routing blockages in the
floorplan. Each reserved track stays free with one spacing (32 nm) on both
sides, which is where the block's wires on the neighbouring tracks end. The
views stage then checks the written abstract against the track grid and fails
if any reserved track is obstructed or any own track is left open along the
die. The same check is run on the stock abstract, and the stage fails unless
it finds the reserved tracks obstructed there.

V2 ran ``make views`` again at that commit, on the same database and with the
same thread count, in 12 minutes::

   views: M6 has 575 reserved tracks free in the abstract, and the check finds 575 of them obstructed in the stock one
   views: M7 has 910 reserved tracks free in the abstract, and the check finds 910 of them obstructed in the stock one

The abstract now holds 1,485 obstruction strips on M6 and M7 (575 and 910)
in place of two rectangles, and OpenROAD's LEF reader reads it as one block
of 232.848 x 147.150 um with 267 pins. The timing models are unchanged from
V1 in every arc figure read. No SoC floorplan has read the abstract or routed
over it.

========================================== ============ ============
figure                                     V1           V2
========================================== ============ ============
reserved M6 and M7 tracks free in the LEF  0 of 1,485   1,485 of 1,485
own M6 and M7 tracks open in the LEF       0            0
LEF obstruction rectangles, M6 and M7      2            1,485
``clk`` insertion in the slow model, ps    241 to 252   241 to 252
``bm_metric`` clock to output, slow, ps    318 to 363   318 to 363
========================================== ============ ============

The integration notes (``doc/integration.rst``) take their port timing from
the V2 models.

Views of R7
-----------

``make signoff`` built the views again in run R7, on the database that R7
routed from an empty build folder, with every check of ``scripts/views.tcl``
and its failing case. The integration notes take their figures from those
views, and their port timing table is written by ``scripts/lib_table.py``
from R7's two timing models.
