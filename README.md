# npml

`npml` is the two-reader noise-predictive combiner and branch-metric front end of a TDMR hard-disk read channel, on ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C). It aligns two 6-bit reader streams by up to 1,024 samples, equalizes each with an adaptive 5-tap FIR, combines them and leaves sixteen 10-bit branch metrics per cycle for the soft detector of an 8-state trellis. A tentative Viterbi detector feeds timing recovery and an adaptation engine that keeps pattern statistics and adapts the FIR taps and noise predictors. Firmware reaches it over an 8-bit register ring. It holds 14 SRAMs and is one flat level.

![cells by unit](runs/npml_floorplan.png)

The standard cells of run R12's final database (release 1.1.2) are coloured by unit, registers by their instance path and gates by their nearest registers, with clock and repair buffers, taps and fill in grey (the routed wires are in `runs/npml_routed.png`).

## Current release

Release 1.1.2's design and flow are those of commit `115bd1e`, and later commits change only records and the signoff configuration's frozen exceptions. It fixes four faults of release 1.1.1 (design review R66 to R69). With `clk` stopped, the ring node acknowledged WRITE and READ during a core reset and the write was lost, so the node now sees `rst_n` through a synchronizer of `ring_clk` and answers BUSY from the third or fourth `ring_clk` edge of the reset. The zone SRAM enables no longer take the asynchronously asserted reset through logic. Decap cells stood in 4,019 padding sites, which the compliance report did not count, so the fill now puts a filler without transistors in every padding site first and the report counts decaps. Shift mode now times `scan_en` against its 4.0 ns budget. The change stage makes all four as one functional ECO on release 1.1.1's routed block, with 34 cells added, 16 removed and every net's wire but 329 kept exactly (`runs/change.rst`). Run R12 built releases 1.0.1 to 1.1.2 from an empty build folder, the earlier ones with their own inputs and with R11's digests, and SO21 signed off release 1.1.2 (`runs/release.rst`). Release 1.1.1 is commit `18a458b`, release 1.1 `558cf42`, release 1.0.1 `eb4810c` and release 1.0 `3c85354`.

Release 1.2, designed in the specification and not yet built, is release 1.1.2 made for read mode: 48 clock gates by function (the delay memories read once a word), smaller leaf clock buffers and a denser grid over the south SRAMs, with the same outline, pins and macros. Estimated from release 1.1.1's windows, it draws 112.3 mW in read mode (12% less) and 24.1 mW idle (50%), with a read-mode drop of 2.1% per rail (specification, Estimates for release 1.2). The lockstep test (`make lockstep`) will hold it to release 1.1.2 at every port.

## Targets

Release 1.1.2's figures come from run R12. SO21 is its signoff run, and the make targets are its own checks. `runs/runs.rst` lists every run.

| target | limit | measured | check, run |
|---|---|---|---|
| core clock, setup | 909 ps at SS | +13.9 ps at func SS, every endpoint | `slack`, SO21 |
| hold at SS and FF | 0 ps | +3.1 ps at FF, +19.2 ps at SS, func and shift | `slack`, SO21 |
| uncertainty | setup 27 ps, hold 8 ps | in the SDC | `sdc`, SO21 |
| port budgets | 410 ps in, 455 and 500 ps out, ring 4.0 ns, 4.0 ns in shift mode | met, `scan_en` timed in shift mode (on release 1.1.1's block +3,328.8 ps setup at SS and +17.4 ps hold at FF at the scan flops), port skew 15.2 ps | `sdc`, `constrained`, `clocks`, SO21; X4 |
| clock insertion delay | 350 ps | 286.4 ps at SS, 191.1 ps at FF, every clock sink | `make check-targets`, R12 |
| clock slew and skew | 60 ps slew at TT | 28.0 ps slew, 30.4 ps skew | `clocks`, SO21 |
| data slew and capacitance | 320 ps, Liberty capacitance | no pin over in either mode | `electrical`, SO21 |
| SLVT share | 35% | 10.5% of 95,095 cells | `make check-targets`, R12 |
| outline | 1.6:1, 52% | core 228.5 x 142.8 um, die 232.8 x 147.2 um (frozen), 51.6% at the start, 53.4% routed | `make check-floorplan`, `check-targets`, R12 |
| pin edges, macro orientation, chains | plan | met, 0 of 267 ports misplaced | `make check-floorplan`, `check-targets`, R12 |
| scan | 16 balanced chains, shift at 100 MHz | 16 chains of 689 or 690 flops, each shifts in gate-level simulation; the new synchronizer's two flops are outside them | `make check-scan-shift`, R12 |
| layers | signals M1 to M7, power M8 and M9 | top signal layer M7, supplies to M9 | `routing`, SO21 |
| static IR drop | 3% per rail | 1.84% (12.9 mV) over the whole workload; **missed in read mode: 6.76% VDD, 6.80% VSS** at the statistics SRAMs; estimates | `ir`, SO21; read window W6 |
| sample to metric | 17 cycles plus skew | 16 | `bench` run `workload`, SO21 |
| metric to update | 27 cycles | 21 | `bench` run `workload`, SO21 |
| throughput | one pair a cycle | 1.000 metrics a cycle | `bench` run `workload`, SO21 |
| rule: clock trunk on M6 and M7 | 0 violations | 0 | `make check-compliance`, R12 |
| rule: cell padding | 0 violations | 0 by the literal reading, and 0 by the stricter one (132 padded masters, 6,830 instances) with decaps counted as occupants | `make check-compliance`, R12 |
| rule: reserved tracks | 0 violations | 0 | `make check-compliance`, R12 |
| DRC | no class beyond a stock block's | 0 judged in the default draw of 72 of 360 windows; on release 1.1's layout eight more draws read 259 windows in all | `drc`, SO21, D4 |
| LVS, equivalence, crossings, gate-level runs | pass | pass, equivalence to release 1.1.2's netlist, the new synchronizer listed, gate-level runs with every bench step | `lvs`, `equiv`, `crossings`, `gatesim`, SO21 |
| planned size | about 48,000 cells | 91,521 synthesized, 95,095 placed | SO21 |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20 | `mutants`, SO21, seed draws of release 1.1.1 in `runs/mutants.rst` |
| coverage | 90% of lines and branches | 99.4% and 99.2% | `coverage`, SO21 |
| power | no limit | 50.4 mW over the whole workload and 127.7 mW in read mode at TT, and on release 1.1.1 48.0 mW idle; estimates (`runs/power.rst`) | `power`, SO21, W6; W3 |
| frozen layout | release 1.1.1's ports, pins, pin order, outline, clock tree and placement | 34 cells added, 2 of them registers, and 16 removed (listed under `except`), 0 moved or resized, 329 nets rerouted | `frozen`, SO21 |

The design is about twice the planned cell count. `runs/synthesis.rst` gives the breakdown, and the specification's Size section the planned size by unit, in which the metric array alone is 42,000 cells at five taps.

## Status

Closed:

- Every target above but the IR drop in read mode, on release 1.1.2 built from an empty build folder in run R12 (SO21, whose power window is the whole workload, and the own checks).
- The faults of design review R66 to R69, each with a check or bench step that fails on release 1.1.1: `make test-clk-stop-reset`, `make check-reset-enables`, `make check-compliance` (4,019 padding violations on release 1.1.1's block) and signoff's shift-mode `slack`.
- Every row of the design review names a cover, or why the ports cannot reach its case (`doc/design_review.rst`). The steps for R44 to R49 were run on release 1.1's RTL first, and the one that failed (R47) is fixed in release 1.1.1.
- The change stage compares every net's wire with the earlier release's and fails on a new wire away from the change (`make test-change-wires`).
- The ring link comes up at any clock ratio (design review R40, release 1.1).

Open:

- Releases 1.1.1 and 1.1.2 miss the 3% IR limit in read mode. With the sustained read of `workload` at reader offsets of 16 (runs W1 and W6, 127.7 mW) the static drop is 6.76% on VDD and 6.80% on VSS, at the supply pins of the statistics SRAMs, which reach M9 through one or two single-cut stacks (`runs/power.rst`). Release 1.2 carries the fix (specification, Power grid of release 1.2).
- The new synchronizer's two flops in the ring node are outside the scan chains, since the change stage adds them without stitching the chains again. In test mode their input is held high (specification, Scan and test).
- Signoff's DRC reads 72 of the die's 360 windows a run and favours busy ones. On release 1.1's layout nine draws read 259, and 26 windows under the SRAMs have never been drawn (`runs/signoff.rst`, `runs/drc_windows_d4.txt`).
- Timing through the SRAMs, IR drop and power are estimates, since they rest on typical-only SRAM views and the specified SRAM powers.
- Clean-clone CI took 11.6 minutes (CI16) on a quiet machine but up to 27.4 minutes (CI11) on a loaded one, against the 20 aimed at (`runs/ci.rst`).
- Mutant survivors are argued, not proved equivalent (`runs/mutants.rst`).

## Use

Tools needed: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, Python 3 and the installed ASAP7 kit. The pictures also need KLayout's Python module (`$PYTHON_EXE`) and `xvfb-run`. `build/` may be a link to a cache folder. Runs repeat exactly only at one thread count, so `NUM_CORES` and `SIGNOFF_JOBS` default to 12 of the machine's 15 cores, which leaves room for the router's peak of about 25 GB (R7) in 48 GB.

| command | what it does |
|---|---|
| `make test` | CI's test: signoff's function checks, the reset simulation and reset path check, the clk-stopped reset steps on a node blind to `rst_n`, the ring test, the short lockstep test and the release patch, beside the flow through global placement with its checks and signoff's early run |
| `make synth`, `floorplan`, `place-global`, `place`, `cts`, `route`, `eco` | release 1.0.1's stages, each rerun only when its inputs change |
| `make route` | repair on the global route, then one detailed route with the clock trunk first (`ROUTE_FORM=twice` is the earlier form, used by E9) |
| `make eco` | threshold-voltage swaps on the extracted route, GDS and V1 patch (`build/flow/results/asap7/npml/eco/`) |
| `make change` | release 1.1.2 by a functional ECO on release 1.1.1's database (`build/flow/results/asap7/npml/change_1_1_2/`), after `make change-1.1` and `make change-1.1.1` have made releases 1.1 and 1.1.1 (`.../change/`, `.../change_1_1_1/`) |
| `make base-rtl` | release 1.1.1's `rtl/`, `constraints/` and `flow/` in `build/release_1_1_1/`, release 1.1's RTL in `build/rtl_1_1/` and release 1.0.1's in `build/base_rtl/`, each with its patch reversed |
| `make release-patch` | `flow/release_1_1_2.patch` from git, which `make test-release-patch` holds to the checkout |
| `make signoff` | the flow, `signoff run signoff/npml_1_1_2.toml --release` held to `runs/signoff.csv`, own checks, views and package |
| `make signoff-record` | a signoff run that rewrites `runs/signoff.csv` |
| `make views` | abstract with the reserved M6 and M7 tracks free, Liberty, netlist, SPEF and SDC in `build/views/` |
| `make handoff` | GDS, views, rule lists and compliance report in `build/handoff/` with a manifest |
| `make power-breakdown` | signoff's power split by unit, clock gate, idle register, buffer origin and threshold voltage into `build/power/` (`runs/power.rst`) |
| `make power-windows` | signoff's power and IR checks of release 1.1.1 in the read, idle and whole windows, each with its configuration and breakdown (`runs/power.rst`) |
| `make ir-map`, `gating-estimate`, `grid-trial` | the drop map of a window, release 1.2's clock gates priced on each window, and release 1.2's grid tried on the routed block (`runs/grid_trial.rst`) |
| `make lockstep` | the RTL against a prefixed copy of itself (`LOCKSTEP_REFERENCE`, `LOCKSTEP_CANDIDATE` for others) for 4,000,000 cycles, every port compared (`runs/lockstep.rst`) |
| `make picture`, `picture-routed` | the two pictures in `runs/` from `PICTURE_ODB` (the final database by default) |

CI runs `.ci/run`, which checks the tools and runs `make test` (`runs/ci.rst`).

## Building each release

`rtl/`, `constraints/` and `flow/` hold release 1.1.2. `make base-rtl` reverses `flow/release_1_1_2.patch` to write release 1.1.1's three folders into `build/release_1_1_1/`, and every stage of the earlier releases reads its RTL, constraints, settings and scripts from there, so that they build as they were signed off. It then reverses `flow/rtl_1_1_1.patch` to write release 1.1's RTL and `flow/rtl_1_1.patch` to write release 1.0.1's (`make rtl-patch` and `make release-patch` write the patches from the commits `eb4810c`, `558cf42` and `18a458b`). The stages up to `make eco` build release 1.0.1, `make change-1.1` release 1.1 on its database, `make change-1.1.1` release 1.1.1 on release 1.1's, and `make change` release 1.1.2 on release 1.1.1's. `make signoff` signs off release 1.1.2, and `RELEASE=1.1.1`, `RELEASE=1.1` or `RELEASE=1.0.1` selects an earlier release's database and signoff configuration (`signoff/npml_1_1_1.toml`, `signoff/npml_eco.toml`, `signoff/npml.toml`) with its own constraints instead. None of these was run with this checkout's bench, whose steps for R40 and R66 fail on the earlier RTL. Their own records are SO19, SO16 and SO14 (`runs/release.rst`). Release 1.0 is built from its commit `3c85354`.

## What signoff does not measure

signoff judges timing, crossings, equivalence, DRC, LVS, the grid, IR drop, the bench and a frozen layout. The project's own checks cover the rest. Each must refuse its failing case, which `make test-<check>` runs (`test-eco-cones` for the cone finder, `test-change-wires` for the wire comparison, `test-power-breakdown` for the power split, `test-check-handoff` for the package, `test-lockstep` for the lockstep test), and the views refuse theirs inside `make views`.

| check | failing case |
|---|---|
| `check-compliance`, the three layout rules | a trunk wire on M3, an abutted padded cell, a decap flush against a padded cell, a wire on a reserved M7 track, a placed database given as routed |
| `fill_padding.tcl`, fill that leaves no decap in a padding site | a decap locked against a padded cell, which remove_fillers keeps |
| `check-targets`, utilization, SLVT share, pin sides, via stacks, insertion delay | two cells in five made SLVT, `bm_valid` on the west edge |
| `check-floorplan`, pin edges, macros and chains | `bm_valid` on the west edge |
| `check-scan-shift`, chains traced and shifted at gate level | a chain that skips 199 flops, a clock gate's test enable tied low, a bypassed lockup latch |
| `check-reset-x`, four-state reset simulation | `bm_valid` without its reset |
| `test-clk-stop-reset`, the bench steps `clk_stop_reset` and `clk_stop_reset_busy` | a ring node that keeps its ready flag through `rst_n` |
| `test-release-patch`, the release patch against the checkout | the patch with its last line cut |
| `check-reset-enables`, paths through logic from the asynchronous resets to SRAM enables, write enables and masks | the zone SRAM enables cleared by the reset in the zone loader, a run without Yosys, and netlists with a kit latch, without an asynchronously reset register or without SRAMs |
| the change stage's cone finder | the gate before `u_ring_node.fetch_hit` given the other function |
| the change stage's wire comparison against the earlier release | one untouched net's wire moved by one track |
| `power-breakdown`, signoff's power by unit, clock gate and threshold voltage | a power table without its leakage column, an activity file cut short, a window named by a figure the run lacks |
| `ir-map`, `gating-estimate`, `grid-trial` | a voltage line cut short; a gate whose register count its pattern misses; stacks on a reserved track, with one cut or kept beside their rebuilt copies, and bad inputs |
| `lockstep`, ports of two RTL copies | the metric valid pipe gated by the valid that loads it |
| `drc-windows`, the windows that DRC draws read | a clip moved off the grid, a folder without clips |
| `views`, reserved tracks and timing models | the stock abstract with M6 and M7 covered, a mode file that sets driving cells or loads |
| `handoff`, abstract pins and package | the abstract with one pin moved, a package with one file missing and one empty |
