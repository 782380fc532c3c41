# npml

`npml` is the two-reader noise-predictive combiner and branch-metric front end of a TDMR hard-disk read channel, on ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C). It aligns two 6-bit reader streams by up to 1,024 samples, equalizes each with an adaptive 5-tap FIR, combines them and leaves sixteen 10-bit branch metrics per cycle for the soft detector of an 8-state trellis. A tentative Viterbi detector feeds timing recovery and an adaptation engine that keeps pattern statistics and adapts the FIR taps and noise predictors. Firmware reaches it over an 8-bit register ring. It holds 14 SRAMs and is one flat level.

![cells by unit](runs/npml_floorplan.png)

The standard cells of run R8's final database (release 1.1) are coloured by unit, registers by their instance path and gates by their nearest registers, with clock and repair buffers, taps and fill in grey. The routed wires are in `runs/npml_routed.png`.

## Release 1.1

Release 1.1 fixes the ring link at any ratio of `clk` to `ring_clk` (design review R40) by a functional ECO on release 1.0.1's routed block. With `clk` slow, or stopped across the release of a ring reset, the core of release 1.0.1 could see the ring's ready flag and the first request rise together, never take that request, and leave the node answering BUSY until a reset. The two ready flags now bring the link up by a handshake of their own: after a ring reset the node keeps its flag low until it has seen the core's flag low, the core raises its flag only once it sees the node ready with no request, and the node takes WRITE and READ only with both flags high (specification, Resets; interface, Ring protocol). New bench steps at a 50 ns `clk` and with `clk` stopped across a ring reset fail on release 1.0.1's RTL and pass on this one, as do new steps for a core reset during a zone load (R33) and firmware coefficient access during a load (R36). Rows R41 to R56 of the design review come from a review of the changed text and from writing those steps.

The change is made on release 1.0.1's final database by `make change` (`runs/change.rst`): the new RTL is synthesized, the eight registers whose input function changed are found against the base netlist, their cones are built in the routed database (79 cells added, 28 dead gates removed, no other cell moved), and the 128 nets whose pins changed are routed with every other routed net further than 5 um from them held as fixed wiring. The router's million markers of earlier repair trials came from parasitic extraction before the router, which rewrites every wire without the router's patch shapes (`runs/routing.rst`, T28 to T30). Release 1.1 is commit `558cf42`. In run R8, `make signoff` in a clean clone of that commit took the stages up to release 1.0.1's final database from run R7's cache and ran the change stage (54 minutes), SO16 (SIGNOFF PASS with the release bars, and the `[frozen]` table of `signoff/npml_eco.toml` against release 1.0.1's database), every own check with its failing case, the views and the hand-off package (`runs/release.rst`). Later commits change no stage input.

## Release 1.0.1

Release 1.0.1 is commit `eb4810c`, on a maintenance branch from release 1.0 that is merged into main. Further DRC draws on release 1.0's layout found one V1 cut with too little M1 around it, in a window outside signoff's default draw (run D2). The ECO stage now runs the kit's deck lines for that rule on the final GDS, patches each marked cut in the routed database, finishes the block again and requires the rule to find nothing. At `eb4810c`, `make signoff` ran in run R7's clone and kept every stage up to the route: the ECO stage patched the one cut, SO14 gave SIGNOFF PASS with every figure equal to SO13's, every own check passed with its failing case, and signoff's DRC on the draw that had found the cut passed (`runs/release.rst`). Later work goes on top of `eb4810c` and changes nothing it needs.

## Release 1.0

Release 1.0 is commit `3c85354`. In a clean clone with an empty build folder, `make signoff` at twelve threads built the block and ended in SIGNOFF PASS with the release bars, 29 checks passed and none pending, and every own check passed with its failing case (run R7). It took three invocations in the same clone, since two faults showed on the way, and `runs/release.rst` gives each stage's commit and time:

- at `aa826e9`, every stage from the empty build folder to the first signoff run (SO11), which failed because the ECO stage wrote its extracted database without the router's patch shapes;
- at `30a9aac`, the fixed ECO stage and every signoff step: SIGNOFF PASS (SO12), and every own check passed but the scan shift check's failing cases, whose test still held them to the chain lengths of the previous RTL;
- at `3c85354`, which fixes that test and changes no stage input, every signoff step again without any stage: SIGNOFF PASS (SO13) and every own check with its failing case, in 52 minutes.

Taken once each, the steps come to about 4 hours 7 minutes at twelve threads: 3 hours 4 minutes for the stages up to the route, 11 minutes for the ECO stage and 52 minutes for the signoff steps. No target is missed and no item is pending. The listed weaknesses are under Open below.

## Status

- **Closed.** Every target in the table below, on release 1.1's RTL, in run R8: `make signoff` in a clean clone at commit `558cf42`, with the stages up to release 1.0.1's final database taken from run R7's cache and the change stage, signoff and every own check run at that commit. SO16 gave SIGNOFF PASS with the release bars.
- **Functional ECO.** The block takes a functional change on its routed database (`make change`, `runs/change.rst`). The nets whose pins change are routed with every other routed net further than 5 um from them held as fixed wiring, and no parasitics are extracted before the router, since extraction rewrites every wire without the router's patch shapes. The ECO stage of release 1.0.1 still swaps cells to twins of another threshold voltage and patches short V1 enclosures, and found nothing to do in R8.
- **Route once.** The flow repairs the block on its global route and routes it once: the clock trunk first, then the rest, then a repair pass for spacings near the trunk. `ROUTE_FORM=twice` keeps the earlier form, which E9 used.
- **Earlier releases.** Release 1.0.1's layout is rebuilt by every stage up to `make eco`. Its own signoff run (SO14) is at commit `eb4810c`; with this checkout's bench its runs `reset_ring` and `ring` fail on its RTL, since they now test R40. The RTL frozen at commit `a44a9a7` was signed off on ECO run E9 (SO9, SO10), and its rows stay in `runs/runs.rst` as history.
- **Open.** Signoff's DRC reads 72 of the die's 360 windows a run, and its draws favour busy windows. On release 1.1's layout the default draw and eight more (D4) read 259 windows with 0 markers; the 101 that no draw read are 26 windows mostly under the SRAMs, which no draw on any layout has read, and 75 sparse ones at the die's edges and beside the SRAMs (`runs/signoff.rst`, `runs/drc_windows_d4.txt`). Timing through the SRAMs, IR drop and power rest on the typical-only SRAM views and are estimates. The one-commit `make signoff` of release 1.1 from an empty build folder was not run: its base stages came from R7's cache, built at `eb4810c` from the same RTL and stage settings. CI took 17.8 to 21.6 minutes in four clean-clone runs on a quiet machine (CI5 to CI8), and 24.7 minutes both for CI9 on a loaded machine and for CI10 on a quiet one, whose every step ran slower than CI8's on the same netlist (`runs/ci.rst`). Twelve threads against eight was not measured on a quiet machine (`runs/release.rst`). Mutant survivors and design review rows without a cover are listed in `runs/mutants.rst` and `doc/design_review.rst`.

## Targets

Figures from run R8 at commit `558cf42` (release 1.1): SO16 is its signoff run, and the make targets named are its own checks; `runs/runs.rst` lists every run with its commit. Figures from signoff rest on the typical-only SRAM views and the specified SRAM powers, so timing through an SRAM, power and IR drop are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup | 909 ps at SS | +13.9 ps (func SS), every endpoint | SO16 |
| hold at SS and FF | 0 ps | +3.1 ps at FF, +20.3 ps at SS, func and shift | SO16 |
| uncertainty | setup 27 ps, hold 8 ps | in the SDC; signoff `sdc` passes | SO16 |
| port budgets | 410 ps in, 455 and 500 ps out, ring 4.0 ns | signoff `sdc`, `constrained` and `clocks` pass; port skew 13.5 ps | SO16 |
| clock insertion delay | 350 ps | 286.3 ps at SS, 191.0 ps at FF, every flop, latch and SRAM clock pin | `make check-targets`, R8 |
| clock slew and skew | 60 ps slew at TT | 28.0 ps slew, 30.4 ps skew | SO16 |
| data slew and capacitance | 320 ps, Liberty capacitance | no pin over, in either mode | SO16 |
| SLVT share | 35% | 10.5% of 95,056 cells | `make check-targets`, R8 |
| outline | 1.6:1, 52% | core 228.5 x 142.8 um, die 232.8 x 147.2 um (frozen), 51.6% at the start, 53.4% routed | R7, R8 |
| pin edges, macro orientation, chains | plan | floorplan check passes; 0 of 267 ports misplaced | `make check-floorplan`, `check-targets`, R8 |
| scan | 16 balanced chains, shift at 100 MHz | 16 chains of 689 or 690 flops, as in release 1.0.1; every chain shifts in the gate-level simulation | `make check-scan-shift`, R8 |
| layers | signals M1 to M7, power M8 and M9 | top signal layer M7, supplies to M9; signoff `routing` passes | SO16 |
| static IR drop | 3% per rail | 1.84% (12.9 mV), estimate | SO16 |
| sample to metric | 17 cycles plus skew | 16 | bench `workload`, SO16 |
| metric to update | 27 cycles | 21 | bench `workload`, SO16 |
| throughput | one pair a cycle | 1.000 metrics a cycle | bench `workload`, SO16 |
| rule: clock trunk on M6 and M7 | 0 violations | 0 | `make check-compliance`, R8 |
| rule: cell padding | 0 violations | 0 (132 padded masters and 6,800 instances by the stricter reading, 0 by the literal one) | `make check-compliance`, R8 |
| rule: reserved tracks | 0 violations | 0 | `make check-compliance`, R8 |
| DRC | no class beyond a stock block's | 0 markers judged on the default 72 of the 360 windows, and on each of eight more draws; 259 windows read in all | SO16, D4 |
| LVS, equivalence, crossings, gate-level runs | pass | pass; equivalence against the new RTL's netlist, and the gate-level runs include every bench run with the steps for R33, R36 and R40 | SO16 |
| planned size | about 48,000 cells | 91,182 synthesized, 95,056 placed | SO16 |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20; the draws `--seed 2` (30 of 30, 17 of 20) and `--seed 3` (28 of 30, 19 of 20) on earlier RTL are in `runs/mutants.rst` | SO16 |
| coverage | 90% of lines and branches | 99.4% and 99.2% | SO16 |
| power | no limit | 50.4 mW at TT, estimate | SO16 |
| frozen layout | release 1.0.1's ports, pins, pin order, outline, clock tree and placement | 79 cells added, 28 removed (listed under `except`), 0 moved or resized, 158 nets rerouted | SO16 |

The design is about twice the planned cell count. `runs/synthesis.rst` gives the breakdown, and the specification's Size section the planned size by unit: the metric array alone is 42,000 cells at five taps.

## RTL freeze

The RTL was frozen at commit `a44a9a7`. Later RTL changes need a reason from a report, a review or a failing test. Two have been made since then: the fix for design review R26 and R27 (commit `ad0132a`), which removes 107 flops, and release 1.1's ring link fix for R40 (commit `541b6d2`), which changes the input logic of eight registers and adds or removes none. `rtl/` holds release 1.1, and `flow/rtl_1_1.patch` (written by `make rtl-patch` from release 1.0.1's commit `eb4810c`) turns it back into release 1.0.1's RTL for the base flow. The outline was fixed at freeze (core 228.528 x 142.830 um, die 232.848 x 147.150 um, 34,264 um2) and is derived in the specification's Floorplan section. The flow takes it as fixed numbers, so an RTL change moves the utilization and not the outline.

## Use

Tools needed: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, Python 3 and the installed ASAP7 kit. The pictures need KLayout's Python module (`$PYTHON_EXE`) and, without a display, `xvfb-run`. `build/` may be a link to a cache folder. Runs repeat exactly only at one thread count, so the Makefile pins it: `NUM_CORES` and `SIGNOFF_JOBS` default to 12 of the machine's 15 cores, which leaves room for the detailed router's peak of about 25 GB in 48 GB when a release run runs alone.

| command | what it does |
|---|---|
| `make test` | the test command: signoff lock, design, bench, coverage and mutants; the four-state reset simulation and its failing case; the flow through global placement with its stage checks; the floorplan and scan check and its failing case; signoff's early run on the globally placed database; the two-instance ring test; each step with its time, in two tracks side by side |
| `make synth`, `floorplan`, `place-global`, `place`, `cts`, `route`, `eco` | the flow stages, each rerun only when its inputs' content changes; twelve threads unless `NUM_CORES` is given, which every recorded run from R6 on uses |
| `make route` | global route, shift-mode hold and port buffers, then repair on the global route (10 ps of setup margin, 15 ps of functional hold, slew 15% short of its limit) with leaf moves and buffers on long scan hops, the clock trunk routed first with its stray nets again in up to four passes, every other net routed once around the held trunk, fill, and a repair pass for spacings near the trunk |
| `make eco` | on the routed block's extracted parasitics, cells on the worst setup paths swapped to their SLVT twins and cells on the worst hold paths to slower twins, which changes no wire, and shift-mode hold reported; the final database and the GDS (`build/flow/results/asap7/npml/eco/`), then the kit's V1 enclosure rule on the GDS, an M1 patch on each cut that it marks and the final database and GDS again, which the rule must then find clean. `ROUTE_FORM=twice` keeps the earlier form, whose ECO stage routed the block again |
| `make change` | release 1.1 from release 1.0.1's final database: the new RTL synthesized, the registers, macro pins and ports whose input function changed found against the base netlist, their new cones built in the routed database with the dead gates removed and only the new cells placed, the nets whose pins changed routed with every other net held, then the ECO stage's swaps, finish, GDS and V1 patch (`build/flow/results/asap7/npml/change/`); `make test-eco-cones` is the cone finder's failing case |
| `make base-rtl` | release 1.0.1's RTL in `build/base_rtl/`, from `rtl/` with `flow/rtl_1_1.patch` reversed; every stage up to `make eco` builds from it |
| `make signoff` | release 1.1: the flow to GDS with the ECO stage and the change stage, `signoff run signoff/npml_eco.toml --release` in both modes (held to `runs/signoff.csv`), the project's own checks with their failing cases, the scan shift simulation on the placed database, then the views and the hand-off package with their failing cases. `RELEASE=1.0.1` makes the own checks, views and package of release 1.0.1's final database instead, with `signoff/npml.toml`. In R8, with every stage up to release 1.0.1's final database from R7's cache, the change stage took 54 minutes and the signoff steps 72 minutes; from an empty build folder the stages up to that database took about 3 hours 30 minutes in R7 (3 hours 4 minutes to the route, 26.5 minutes for the ECO stage with the V1 patch, `runs/release.rst`) |
| `make signoff-record` | a signoff run that writes `runs/signoff.csv` again, after a change that moves its figures |
| `make views` | abstract LEF with the reserved M6 and M7 tracks left free, Liberty at the slow and fast corners, netlist, SPEF and the SDC of each mode, in `build/views/` |
| `make handoff` | gathers the GDS, routed netlist, views, rule scripts with the lists they write from the routed database, and the compliance report into `build/handoff/` with `MANIFEST.txt`, after comparing the abstract's pins with the database's; builds nothing of the flow |
| `make check-compliance` | counts the violations of each manufacturability rule on the routed database |
| `make check-targets` | utilization, SLVT share, pin sides, rails without a via stack, and insertion delay to every sink at each corner |
| `make check-scan-shift` | traces the 16 chains and shifts data through each in a gate-level simulation |
| `make check-reset-x` | the four-state reset simulation in Icarus |
| `make picture` | `runs/npml_floorplan.png` from `PICTURE_ODB` (the ECO database unless given), with the cells coloured by unit and the SRAMs named; `make test-picture` is its failing case, and `make picture-routed` draws the wires to `runs/npml_routed.png` |

Both releases build from this checkout, without git history. `make eco` builds release 1.0.1's final database in `build/flow/results/asap7/npml/eco/`, from release 1.0.1's RTL, which `make base-rtl` writes into `build/base_rtl/` by reversing `flow/rtl_1_1.patch` on `rtl/`. `make change` then builds release 1.1 from that database in `build/flow/results/asap7/npml/change/`, and `make signoff` signs it off. `make RELEASE=1.0.1 signoff` runs the signoff run, own checks, views and package on release 1.0.1's database with `signoff/npml.toml` instead. It was not run: with this checkout's bench its signoff run cannot pass, since the bench runs `reset_ring` and `ring` fail on release 1.0.1's RTL (design review R40), and release 1.0.1's own signoff record is SO14 at commit `eb4810c`.

CI runs `.ci/run`, which checks the tools and runs `make test` in two tracks side by side. The flow track runs synthesis and the floorplan, then global placement beside the floorplan's stage checks, then the placement's stage checks, the floorplan and scan check with its failing case and signoff's early run beside each other. The other track runs the function checks, the reset simulation with its failing case and the ring test. Clean clones with an empty build folder passed it in 1,068 s (17.8 minutes, commit `17361ae`, run CI8), 1,263 s (21.0 minutes, commit `ef451d9`, run CI7) and 1,482 s (24.7 minutes, commit `d4ac34d`, run CI10) at the default twelve threads, with no other run on the machine, against the 20 minutes that the requirements aim at; the same steps ran at different speeds on the machine (`runs/ci.rst`). Synthesis's ABC on one thread, the placer and signoff's early run take most of it, and none of them can be shortened without changing the flow's results. Release 1.0's own CI took 22.0 minutes (CI4).

## What signoff does not measure

signoff judges timing, crossings, equivalence, DRC, LVS, the grid, IR drop, the bench and a frozen layout. The project's own scripts cover the rest, and each has a failing case in `tests/cases/`: the rule compliance report (`scripts/compliance_report.tcl`), the targets report (`scripts/targets_report.tcl`), the scan shift simulation (`scripts/scan_shift.sh`) and the four-state reset simulation (`scripts/reset_x_sim.sh`). The change stage's cone finder (`flow/scripts/eco_cones.py`) must find a register whose input gate was given another function (`make test-eco-cones`), and the map of the windows that signoff's DRC draws read (`scripts/drc_windows.py`, `make drc-windows`) must refuse a clip moved off the grid and a folder without clips (`make test-drc-windows`).

The hand-off views are checked where they are written (`scripts/views.tcl`). The abstract must leave every reserved M6 and M7 track free and cover every other track, and the same check must find the tracks of the stock abstract obstructed. The timing models must come from constraints without driving cells or loads, and a mode file that sets them must be refused (`tests/cases/views_root_sdc.sdc`). The hand-off package compares the abstract's pins with the routed database's block pins (`scripts/check_abstract_pins.tcl`), and the comparison must fail on the abstract with one pin moved (`tests/cases/abstract_pin_moved.py`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.1, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | testbench, cycle-level reference model, SRAM models |
| `tests/` | two-instance ring test, scan shift and reset testbenches, test inputs in `tests/cases/` |
| `constraints/` | SDC for the flow and for the `func` and `shift` modes |
| `flow/` | ORFS configuration, settings by stage, and Tcl hooks: floorplan, pins, macros, power grid, rule scripts, scan, clock tree, routing, ECO, the change stage and its cone finder; `rtl_1_1.patch`, release 1.1's RTL change |
| `scripts/` | own checks, hand-off views, layout pictures, DRC window map |
| `signoff/` | signoff configurations, `npml_eco.toml` for release 1.1 and `npml.toml` for release 1.0.1, and the locked limits (no open item is left, so there is no `signoff/pending`) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures, signoff record |

## Notes

- A zone load now skips, besides the pairs of its window, every pair still waiting for its decision when the load becomes active and a later pair whose lagged sample was filtered before the tap writes ended (design review R26 and R27, specification section "Skipped updates"). A load between two bursts is such a case, since the detector still holds 15 pairs. The bench run `zone_gaps` reaches both cases, fails on the frozen RTL and passes on this one (`runs/zone_gaps.rst`).
- A write through a part-select with a variable base is simulated wrongly once Yosys has written it back as Verilog, which signoff's mutant check does. Such writes are written as constant-index loops (`runs/mutants.rst`).
- Verilator 5.046 misses a pin write made inside a class method when a gate lies between the pin and an event control, as a mutant on the reset clear does. The bench's test steps therefore set the reset pins through module processes, as they do the ring data pins (`tests/cases/class_pin_write.sh`).
- The flow's constraints leave `scan_en` and `test_mode` free for hold repair and carry a setup false path from them, because both sign-off modes hold them by case analysis (`runs/placement.rst`).
- In shift mode both clocks come from one tester clock, so the ring-to-core paths need hold there. The flow times the globally routed block in shift mode alone and repairs them before detailed routing (`runs/signoff.rst`).
