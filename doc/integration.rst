NPML front end: integration notes
=================================

``npml`` is delivered as one flat hard block of 232.848 x 147.150 um, and the
SoC carries two of them, one for each actuator. These notes give what chip
integration needs to place, connect, time and test the block. The ports and
their protocols are in the interface document (NPML front end: interface), and
the figures below come from the views that ``make signoff`` built in run R12
(release 1.1.2) from an empty build folder (``runs/release.rst``).
Releases 1.1 to 1.1.2 change the logic of the ring node, the handshake and the
zone loader only, so against release 1.1.1's views only the ring ports' rows
and the ``afe_*`` setup moved, by 2 ps at most. Timing through the SRAMs rests on their
typical-only views, so every timing figure here is an estimate.

Hand-off package
----------------

``make handoff`` gathers what chip integration receives into
``build/handoff/``. It copies the files from the ECO stage, the views and the
compliance report as they were last built, and it runs no stage of the flow.
The rule lists are written afresh, by the rule scripts themselves, on the
routed database and with the kit's LEFs as installed. ``make signoff`` builds
the package as its last steps.

=================================== ========================= ==================================================
file                                written by                content
=================================== ========================= ==================================================
``npml.gds``                        ``make eco``              final layout (``6_final.gds`` of the ECO stage)
``npml.v``                          ``make eco``              routed netlist without physical-only cells
``npml.lef``                        ``make views``            abstract
``npml_slow.lib``                   ``make views``            timing model at the slow corner
``npml_fast.lib``                   ``make views``            timing model at the fast corner
``npml_slow.spef``                  ``make views``            parasitics, slow corner session
``npml_fast.spef``                  ``make views``            parasitics, fast corner session
``npml_func.sdc``                   ``make views``            functional constraints
``npml_shift.sdc``                  ``make views``            scan shift constraints
``npml_compliance.txt``             ``make check-compliance`` rule compliance report of the routed database
``rules/clock_trunk.tcl``           repository                clock trunk rule, which nets are trunk
``rules/cell_padding.tcl``          repository                cell padding rule, which masters are padded
``rules/reserved_tracks.tcl``       repository                reserved track rule, every fourth M6 and M7 track
``rules/pdn_stacks.tcl``            repository                grid script, whose first section holds the
                                                              clearance kept from a reserved track
``rules/compliance_report.tcl``     repository                the report over the three rules
``rules/npml_padded_cells.txt``     ``make handoff``          padded masters, with the count under each reading
``rules/npml_reserved_tracks.txt``  ``make handoff``          reserved track coordinates on M6 and M7 (um)
``rules/npml_clock_trunk_nets.txt`` ``make handoff``          clock trunk nets, by clock port
``MANIFEST.txt``                    ``make handoff``          every file above with its stage, time, size and
                                                              SHA-256, and the commit
=================================== ========================= ==================================================

The manifest gives the commit of the working tree that built the package and
says when that tree held uncommitted changes. The target fails when a file is
missing or empty, when a view is older than the routed database, or when the
compliance report does not pass on that database. It writes the compliance
report again first when the report is older than the database.

The padded cell list holds every master that the stricter reading of the
padding rule selects, and marks those that the literal reading selects as
well. On R12 these are 132 and 0. The track list gives each reserved track's
coordinate across its layer from the die's lower left corner, and the trunk
list the 84 trunk nets of ``clk`` (82) and ``ring_clk`` (2). The compliance
report can be run again from ``rules/`` in OpenROAD on a routed database, with
``NPML_SCRIPTS`` pointing at that folder and the kit's LEFs given in
``SC_LEF`` and ``ADDITIONAL_LEFS``.

Before the manifest is written, the abstract's pins are compared with the
routed database's block pins by name, layer, edge and position, to the LEF's
grid of 0.001 um (``scripts/check_abstract_pins.tcl``).
``make test-check-handoff`` must see the comparison fail on a copy of the
abstract with ``bm_valid`` moved 1.008 um along the east edge, and the
manifest fail on a package with one file missing and one empty.

Hand-off views
--------------

``make views`` writes the views from the routed database into
``build/views/``. The GDS is the ECO stage's own
(``build/flow/results/asap7/npml/eco/6_final.gds``), streamed with the
platform's layer map.

==================== ===============================================================
file                 content
==================== ===============================================================
``npml.lef``         abstract: pins, supply straps, obstructions (see below)
``npml_slow.lib``    timing model at SS, 0.63 V, 100 C, ``func`` mode
``npml_fast.lib``    timing model at FF, 0.77 V, 0 C, ``func`` mode
``npml.v``           netlist, without fill, tap and decap cells
``npml_slow.spef``   parasitics of the routed block
``npml_fast.spef``   the same, extracted in the fast corner's session
``npml_func.sdc``    functional constraints as the timer holds them after the tree
``npml_shift.sdc``   scan shift constraints, the same way
==================== ===============================================================

Each timing model is written in a session with only its own corner loaded,
because with both loaded the fast model takes the slow clock-to-output. The
models are written without ``set_driving_cell`` and ``set_load``, so that the
port's driving cell and load are not counted into every arc. They carry no
derate, so the SoC applies its own. The platform has one set of extraction
rules, so both SPEF files hold the same resistances and capacitances.

Placement and pins
------------------

The block is placed unrotated (R0). Its pins lie on the edges in the plan's
groups.

====== ====== ==============================================================
edge   layer  ports
====== ====== ==============================================================
west   M4     ``rst_n``, ``afe_valid``, ``afe_sample_a``, ``afe_sample_b``,
              ``tr_*``
west   M6     ``clk``, at y = 73.552 um
east   M4     ``bm_valid``, ``bm_metric``
south  M5     ``ring_rst_n``, ``ring_in``, ``ring_in_frame``, ``ring_out``,
              ``ring_out_frame``
south  M7     ``ring_clk``, at x = 47.824 um
north  M5     ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
====== ====== ==============================================================

Every fourth track of M6 and M7 is reserved for the SoC's own routing over the
block. In block coordinates the reserved M6 tracks lie at y = 0.016 + 0.256 k
um (575 tracks) and the reserved M7 tracks at x = 0.016 + 0.256 k um (910
tracks). The block must be placed so that these fall on the SoC's reserved
tracks. No shape of the block lies on them (compliance report on R12). The
stock abstract would obstruct M6 and M7 over the whole outline, so
``npml.lef`` obstructs them in strips over the block's own tracks and leaves
each reserved track free, with one spacing of 32 nm on both sides. M1 to M5,
M8 and M9 are obstructed over the whole outline.

The abstract was checked against the block's track grid when it was written.
It has not yet been read into an SoC floorplan or routed over.

Supplies
--------

VDD and VSS are M9 straps, 0.8 um wide, over the height of the core,
with 5.12 um between straps of one net. The SoC connects to these straps from
above. The block's own static drop over the whole bench workload is 1.84%
(12.9 mV), from signoff run SO12 with every M9 strap taken as a source, and
it is an estimate because the SRAM powers are the specified models. In read
mode, with sectors read back to back, release 1.1.1 draws 127.7 mW and drops
6.76% on VDD and 6.80% on VSS at its statistics SRAMs (run W1,
``runs/power.rst``), more than the whole 3% rail limit. Release 1.2 is
designed to drop about 2.1% in read mode with the same straps fed
(specification, Power grid of release 1.2). The SoC's drop up to the straps
adds to the block's, so the share of the 3% rail limit that the SoC keeps for
its own grid must leave the block its read-mode drop.

Clocks and port timing
----------------------

``clk`` runs at 909 ps and ``ring_clk`` at 8 ns, asynchronous to it. The
timing models give the insertion delay from each clock pin to the block's
registers. The SoC balances its own clock tree against these figures.

=================================== ============= =============
figure (timing model, ps)           slow          fast
=================================== ============= =============
``clk`` insertion, latest           239 to 249    170 to 181
``clk`` insertion, earliest         186 to 192    125 to 129
``ring_clk`` insertion              35 to 43      25 to 30
``afe_*`` setup                     -68 to -43    -78 to -69
``afe_*`` hold                      82 to 101     86 to 103
``bm_*`` clock to output            313 to 396    202 to 243
``tr_*`` clock to output            326 to 427    210 to 256
``ring_in*`` setup                  148 to 436    66 to 207
``ring_out*`` clock to output       160 to 229    89 to 125
=================================== ============= =============

Ranges are over the pins of a group and the first column of each table,
which for an output is its smallest load, rounded to the nearest ps. The
table is written by ``scripts/lib_table.py`` from the two models of R12
(release 1.1.2). The
sample inputs need about 101 ps of hold after the ``clk`` edge at the pin,
because the edge reaches the capture registers about 190 ps after the pin.
The AFE's launching registers must therefore be clocked late by about the
block's insertion delay, as a balanced SoC tree does. Unbalanced, the samples
fail hold.

The block's own constraints budget 410 ps of input delay on the samples,
455 ps of output delay on the metrics, 500 ps on the timing-recovery outputs
and 4.0 ns on the ring ports, each against a BUFx4 driver and a 10 fF load.
The SoC's paths to and from the block must fit in what is left of the period.
The project's check of insertion delay to every sink, SRAM clock pins too,
read 286.4 ps at SS and 191.1 ps at the fast corner on R12, with the SDC's
derates and the port's driving cell counted.

Two instances
-------------

The two instances share one register ring. ``ring_out`` and
``ring_out_frame`` of the first drive ``ring_in`` and ``ring_in_frame`` of the
second, and firmware addresses them by the HOP byte, 0 for the first node and
1 for the second. The two-instance test (``tests/run_ring_chain.sh``, part of
``make test``) connects two copies of the RTL this way and checks that each
access reaches only its own instance, and that a frame for a third node passes
both. The test clocks both instances from one ``clk``. In the SoC each instance
may have its own ``clk`` and ``rst_n``, since the ring reaches each core
through the block's own synchronizers, and ``ring_clk`` and ``ring_rst_n`` are
common to the ring.

Resets
------

Both resets assert asynchronously and must be held for at least 32 ns. The
specification's reset section gives what a reset of one domain alone does.

Core clock slow or stopped
--------------------------

``clk`` may be slowed or stopped while the block is idle or during bring-up.
The ring node and the core bring their link up by a handshake of their ready
flags that holds at any ratio of ``clk`` to ``ring_clk``:

* With ``clk`` slow, every request is taken as at the specified period, only
  later, and none is lost or taken twice.
* With ``clk`` stopped, the node takes one WRITE or READ and answers BUSY to
  the rest. The taken request is carried out once ``clk`` runs, unless
  ``rst_n`` asserts meanwhile.
* A ring reset while ``clk`` is stopped keeps the link down. Every WRITE and
  READ is then answered BUSY, with no effect, until ``clk`` runs. The link
  comes up by itself within a few cycles of both clocks, and every later
  request is taken, with no reset needed.
* A core reset takes the link down whether or not ``clk`` runs. With ``clk``
  stopped every WRITE and READ is then answered BUSY, with no effect, until
  ``clk`` runs and the core's reset has ended (interface, Ring protocol).

Firmware therefore needs no ordering of the clocks and the resets at bring-up.
It retries a BUSY answer, as it does while a request is pending. The bench
runs these cases at a 50 ns ``clk`` and with ``clk`` stopped across a ring
reset (design review R40 and R41).

A request that a core reset meets in mid-transfer can be acknowledged and
still be lost (interface, Requests that meet).

Scan
----

The block has 16 scan chains of 689 or 690 flops, from ``scan_in[i]`` to
``scan_out[i]``, stitched after placement. ``scan_en`` and ``test_mode`` must
be 0 in functional use. In shift mode both clocks run at 10 ns in phase from
one tester clock, ``test_mode`` is held high for the whole test, and
``scan_en`` may switch up to 4.0 ns after a clock edge. Chain 0 starts with the ring-domain flops behind a lockup
latch. The kit's scan flop has only an inverted output, so a chain of 689
flops (chains 14 and 15) inverts the data it shifts and a chain of 690 (chains
0 to 13) does not. The chain order is written by the flow to
``build/flow/results/asap7/npml/base/npml_scan_chains.txt``.
