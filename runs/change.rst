Release 1.1: the ring link by ECO
=================================

Release 1.1 changes the RTL of the ring link (design review R40) and makes the
change on release 1.0.1's routed block. Every other cell and wire of release
1.0.1 stays where it was.

The change
----------

The core's ready flag now falls while the core sees the ring node not ready,
and rises once it sees the node ready with no request. After a ring reset the
node keeps its own ready flag low until it has seen the core's flag low, and it
takes WRITE and READ only with both flags high. Two registers change their
input function directly (``u_handshake.core_ready`` and
``u_ring_node.ring_ready``), and the node's take condition moves six more. No
register is added or removed, so the scan chains stay as they are.
``flow/rtl_1_1.patch`` holds the change against release 1.0.1's RTL.

Cones
-----

No tool computes a functional patch, so the change stage finds one
(``flow/scripts/eco_cones.py``). It synthesizes the new RTL as the base flow
did, then compares the input function of every register, macro pin and output
port of the two netlists over shared leaves (register outputs, macro outputs
and input ports):

* random patterns, 4 rounds of 256, which find most changed points at once;
* equal structure of the two cones, which proves a point unchanged;
* ABC's combinational check on the rest, one failing output a run, until the
  remaining outputs are proved equal.

Synthesis restructures far more than it must. The two netlists differ in
structure at 7,450 of their 23,811 compare points, so ABC does most of the
work. It took about 6.5 minutes. Two registers that synthesis names by number
alone were paired by the function of their inputs. The stage found the eight
points that the RTL change moves:

=========================================== ======================================
point                                       cause
=========================================== ======================================
``u_handshake.core_ready``                  the new ready flag
``u_ring_node.ring_ready``                  held low until the core's flag is seen
``u_ring_node.reserved``                    take condition
``u_ring_node.request_write``               take condition
``u_ring_node.read_posted``, ``read_done``  take condition
``u_ring_node.ring_out[4]``, ``[5]``        ACK and BUSY bits of the COMMAND byte
=========================================== ======================================

``make test-eco-cones`` gives one gate of the base netlist the other function
(the NOR2 in front of ``u_ring_node.fetch_hit`` becomes a NAND2) and requires
the finder to report that register and no other point.

Patch and placement
-------------------

The patch session (``flow/scripts/eco_change.tcl``) reads release 1.0.1's
final database, removes the fill and builds the eight new cones from the new
netlist's cells, 79 in all. Each cone leaf is found in the routed database by
register, macro pin or port, a port's net taken after its port buffer. The
eight register D pins move to their new cones, and the gates that no longer
drive anything are removed, 28 of them, starting from the nets that the moved
pins left. Each new cell starts at the mean of the pins that it connects to and
is then legalized with every other cell locked and the padding rule applied.
The detailed placer moved the 79 cells by 1.2 um at most, and no other cell
moved or changed master. The record lists every cell added and removed and
every net whose pins changed (128).

Route
-----

Extraction rewrites every wire without the router's patch shapes, and that was
why the router saw a million markers in the earlier repair trials
(``routing.rst``, T28 to T30). The patch session therefore extracts nothing,
and the route runs in a session of its own on the database that it wrote. Two
attempts on release 1.0.1's block, both on the same patch:

===== ======================================================= =========================
run   form                                                    result
===== ======================================================= =========================
C1    the 84 trunk nets held, every other net ordinary,       0 markers after the 3rd
      guides from an incremental global route, 8 threads      pass (133, 6, 1, 0), then
                                                              DRT-0300 and no database
C2    the trunk and every routed net further than 5 um from   0 markers after the 3rd
      a pin of the 128 nets held as core wiring, 7,389 near   pass, 0 nets without a
      nets ordinary, access points cleared, global route of   wire, 25 minutes in the
      the rest, 4 threads                                     router, 16.8 GB
===== ======================================================= =========================

C1's router reached 0 markers in 26 minutes at a peak of 22.4 GB, and then
stopped on writing its result::

   [ERROR DRT-0300] Preferred access point is not found

The access points stored with release 1.0.1's instances came from its own
route, and the trunk passes of the base flow clear them before each route for
the same reason. C2 clears them, holds every net that the change does not
reach, so that the router cannot move it, and leaves the nets near the new pins
ordinary, so that the new wires are checked against them by every rule. Held
boxes take the core wiring type, since a box without a type is read as a path
with half its width added at each end. The stage uses C2's form.

Timing and finish
-----------------

The touched paths are timed on the routed block's own extracted parasitics,
as the ECO stage of release 1.0.1 does, and the swaps that it would make are
written onto a fresh copy of the routed database. Release 1.1 needed none::

   eco timing: slow setup WNS 13.9 ps, hold WNS 18.8 ps on the extracted route
   eco timing: fast setup WNS 182.0 ps, hold WNS 3.1 ps on the extracted route
   eco timing: 0 swaps written onto the routed database as read
   eco shift: slow hold WNS 33.0 ps on the extracted route
   eco shift: fast hold WNS 9.8 ps on the extracted route

Against release 1.0.1's ECO stage, setup and hold at FF are unchanged, and
functional hold at SS moved from +20.8 to +18.8 ps. Fill, the final database,
the GDS and the kit's V1 enclosure rule follow as in the ECO stage. The rule
found no cut to patch.

The stage in R8
---------------

In run R8 (``release.rst``) the change stage ran at commit 558cf42 with twelve
threads, on release 1.0.1's final database from R7's cache:

============================== ======= ======= ======================================
step                           end     minutes result
============================== ======= ======= ======================================
synthesis of the new RTL       10:37   7.8     91,196 cells
cones                          10:43   6.3     8 of 23,811 points changed
patch and placement            10:44   0.7     79 added, 28 removed, 128 nets
route                          11:06   21.8    0 markers, router 11.6 min, 18.7 GB
swaps on the extracted route   11:10   4.2     0 swaps
shift-mode hold report         11:13   2.8     +9.8 ps at FF
fill, final database, GDS      11:19   6.0
V1 enclosure rule              11:23   3.9     0 cuts
============================== ======= ======= ======================================

The stage took 53.6 minutes in all. The cone finder's result and the patch
equal those of C2, cell for cell.

Wire comparison
---------------

The stage ends with ``flow/scripts/change_wires.py``, which compares every
signal net of the final database with release 1.0.1's by its pins and by the
raw encoding of its wire. Each net whose wire or pins changed is filed by
cause, and the record (``change/cones/wires.txt``) lists them by name. A net
with its old pins and a new wire is allowed only if the route left it
ordinary, since its route guides come within 5 um of a changed pin. The route writes that
list (``cones/near_nets.txt``), and any other such net fails the stage.
``make test-change-wires`` moves the wire of one untouched net by one track
(``tests/cases/wire_moved.py``) and requires the comparison to fail on that
net alone.

R8's route did not yet write its near list, so we ran the script on R8's two
final databases with the two near nets that had moved given by hand. Its
record accounts for the 158 nets that SO16 counts as rerouted:

=================================== ======
nets                                R8
=================================== ======
pins changed                        49
added with the new cells            79
removed with their gates            28
near the change, new wire           2
other, new wire                     0
kept exactly                        95,200
=================================== ======

The two near nets are ``net11522`` and ``net12884``, the scan enable of the
core ready flag's flop. On R8's databases the failing case moved the M1 wire
of ``_000002_`` by 36 nm and the comparison failed with ``other 1``, naming
that net.

Trial T31 then ran release 1.1's stage in the Makefile's present form, with
the route's own near list and the comparison, at commit 984eb5b and twelve
threads, on release 1.0.1's final database from R8's cache. It took 43.7
minutes on an otherwise idle machine. The patch, the routed database, the
final database and the GDS (but for its header dates) equal R8's, and the
route's list holds the same two near nets, so the record above is the
stage's own.

Release 1.1.1: the posted read by ECO
-------------------------------------

The bench step for design review R47 (``cut_frames`` in ``ring``) failed on
release 1.1's RTL at cycle 197,643. The ring node set its posted-read flags at
the COMMAND byte of a taken READ, so a READ frame cut short upstream left
FETCH answering BUSY where it should return the previous read. Release 1.1.1
posts the read at the DATA byte, which the interface now states (Ring
protocol). No register is added or removed. ``flow/rtl_1_1_1.patch`` holds the
change against release 1.1's RTL.

The change stage is written once in the Makefile and made twice: ``change``
builds release 1.1 from release 1.0.1's final database, and
``change_1_1_1`` builds release 1.1.1 from release 1.1's, with its new cells
named ``eco_1_1_1_*``. ``signoff/npml_1_1_1.toml`` holds release 1.1.1 to
release 1.1's final database under ``[frozen]``.

In run R9 the second stage ran at commit 4edebd7 on release 1.1's final
database from R8's cache, with six threads beside two other jobs, so its times
are longer than a release run's. The cone finder found ten changed points:
``read_posted`` and ``read_done``, and the eight bits of ``holding``, whose
load condition follows the posting condition in the same ``if`` chain and so
changes as a function, though not in any reachable state.

============================== ======= ===================================
step                           minutes result
============================== ======= ===================================
synthesis of the new RTL       7.2     91,429 cells
cones                          7.1     10 of 23,811 points changed
patch and placement            0.8     54 added, 33 removed, 93 nets
route                          35.6    0 markers, router 22.9 min, 15.7 GB
swaps on the extracted route   6.1     0 swaps
shift-mode hold report         3.5     +9.6 ps at FF
fill, final database, GDS      9.2
V1 enclosure rule              5.9     0 cuts
wire comparison                1.2     0 other nets changed
============================== ======= ===================================

The route held 91,041 nets as special wiring and left 4,201 near the change
ordinary. The 33 removed gates include seven cells of release 1.1's own patch
(``eco_58`` to ``eco_61`` and ``eco_70`` to ``eco_72``) and one repair buffer
of the base flow (``place9725``). They stand under ``except`` in the signoff
configuration. The wire comparison against release 1.1's final database:

=================================== ======
nets                                R9
=================================== ======
pins changed                        39
added with the new cells            54
removed with their gates            33
near the change, new wire           7
other, new wire                     0
kept exactly                        95,251
=================================== ======

On the extracted route the slow corner gave +13.9 ps of setup and the fast
corner +3.1 ps of hold, as before the change.

Trial T32 ran release 1.1.1's stage again at commit fcfb58d with twelve
threads, on T31's release 1.1 database, on an otherwise idle machine. Its
patch record, with the same 33 removed gates, and its routed database equal
R9's, so the route did not depend on the thread count here. The router took
8.8 minutes and 16.7 GB. The whole stage took 43.7 minutes, and its final
database, its GDS (but for the header dates) and its wire record equal R9's.

Release run R11 made both stages at twelve threads in a clean clone of
5864db6, after release 1.0.1's stages from an empty build folder
(``release.rst``). The first took 33.7 minutes and wrote R8's final
database, and the second 32.1 minutes, with 10 of 23,811 points changed, 54
new gates, a router pass of 6.4 minutes at 17.1 GB, and R9's final database
and wire record. Each database has the digest of the run it is compared with,
so neither stage depends on the cache that R8 and R9 started from.

Release 1.1.2: the link during a core reset, SRAM enables, fill and scan enable
-------------------------------------------------------------------------------

Release 1.1.2 fixes design review rows R66 to R69 in one change stage on
release 1.1.1's final database. The ring node takes ``rst_n | test_mode``
through a new two-flop synchronizer of ``ring_clk`` and holds its ready flag
low while it shows the reset, the zone SRAM enables lose their reset term, the
stage fills with a filler in every free padding site before the platform's
fill, and shift mode times ``scan_en``. ``flow/release_1_1_2.patch`` holds the
change to ``rtl/``, ``constraints/`` and ``flow/`` against release 1.1.1, and
the stages of the earlier releases read release 1.1.1's copies of all three
(``README.md``, Building each release).

The cone finder needed two additions. The new synchronizer's two registers
exist only in the new netlist, so a register that only the new netlist has is
now made whole: it keeps its synthesized name, its output gets a net of its
own, and its clock joins the leaf net of the base register on the same clock
whose name shares the longest start with it (here
``u_ring_node.u_core_ready_sync.q``). Synthesis also gave the 208 registers of
``u_stats.stage3_term`` other indices than in release 1.1.1's netlist, though
that RTL did not change. Where an array's names differ, all its registers are
now paired by the function of their inputs, as registers named by number
were, and take the base netlist's names. All 208 paired, and 5 of 23,811
points changed: the four zone SRAMs' ``ce_in`` and ``ring_ready``.

The route needed three tries. Release 1.1.1's stage had held most nets as
special wiring and cleared their guides, so in this stage their distance from
the change could not be read from guides, and every such net was held again.

===== ============================================================ =========================================
try   guide-less nets                                              result
===== ============================================================ =========================================
C3    held as special wiring                                       1 M2 short after 20 passes: the new
                                                                   zone-enable gate's B1 pin against
                                                                   ``net11734``, a held net over it
C4    ordinary where the box of their pins comes near the change   DRT-1231: no access to an SE pin of
      (9,962 near nets)                                            ``u_coeff.targets[16]``, now on an
                                                                   ordinary net among held ones
C5    ordinary where an M1 or M2 segment passes within a row of a  the same short against ``_007996_``,
      new cell's pin (3,020 near nets)                             since the router cannot move a wire
                                                                   without guides
C6    as C5, but those 272 nets lose their wire and are routed     0 markers after 5 passes
      whole with the 58 nets of the change
===== ============================================================ =========================================

``flow/scripts/change_route.tcl`` now works as C6, and a near net whose pin the
router cannot reach (DRT-1231) is held and the route runs again, which C6 did
not need. The stage's fill step then stopped at once on an SDC path given with
its folder, which ``load_design`` prefixes again. It was run alone with the
corrected argument, and the stage went on from the routed database of C6.

In run R12 the stage ran at commit 115bd1e with twelve threads on release
1.1.1's final database, which R12 had rebuilt from an empty build folder:

================================ ===================================================
step                             result
================================ ===================================================
synthesis of the new RTL         3.1 min
cones                            5 of 23,811 points changed, 2 new registers, 32 gates
patch and placement              34 added, 16 removed, 0 old cells moved, 58 nets
route (C6)                       0 markers, router 7.1 min, 17.9 GB
fill                             13,660 padding sites given FILLERxp5, 68,140 decaps,
                                 0 padded cells with a decap beside them
swaps on the extracted route     0 swaps
shift-mode hold report           +24.7 ps at SS, +3.1 ps at FF
V1 enclosure rule, wire record   0 cuts, 0 other nets changed
================================ ===================================================

On the extracted route the slow corner gave +13.9 ps of setup and +18.9 ps of
hold, and the fast corner +3.1 ps of hold, as release 1.1.1 did. The wire
comparison against release 1.1.1's final database:

=================================== ======
nets                                R12
=================================== ======
pins changed                        24
added with the new cells            34
removed with their gates            16
near the change, new wire           256
other, new wire                     0
kept exactly                        95,055
=================================== ======

The 256 near nets with a new wire are among the 3,020 that the route listed
as near, 272 of which it routed again whole. The removed gates include two cells of
release 1.1's own patch (``eco_3`` and ``eco_67``) and four repair buffers of
the base flow, and they stand under ``except`` in the signoff configuration
with the two new registers, which join the ``ring_clk`` tree.
