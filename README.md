# npml

`npml` is the two-reader noise-predictive combiner and branch-metric front end of a TDMR hard-disk read channel, on ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C). It aligns two 6-bit reader streams by up to 1,024 samples, equalizes each with an adaptive 5-tap FIR, combines them and leaves sixteen 10-bit branch metrics per cycle for the soft detector of an 8-state trellis. A tentative Viterbi detector feeds timing recovery and an adaptation engine that keeps pattern statistics and adapts the FIR taps and noise predictors. Firmware reaches it over an 8-bit register ring. It holds 14 SRAMs and is one flat level.

![cells by unit](runs/npml_floorplan.png)

The standard cells of run R8's final database (release 1.1) are coloured by unit, registers by their instance path and gates by their nearest registers, with clock and repair buffers, taps and fill in grey (the routed wires are in `runs/npml_routed.png`).

## Current release

Release 1.1.1 fixes a fault that a new bench step found in release 1.1's ring node (design review R47). A READ frame cut short upstream left FETCH answering BUSY, because the node posted the read at the COMMAND byte. It now posts it at the DATA byte, as the interface states. The fix is a functional ECO on release 1.1's routed block, made by the change stage: 54 cells added, 33 removed, 133 nets rerouted and every other net's wire kept exactly (`runs/change.rst`). In run R9 the stage ran on release 1.1's database from run R8's cache, and its signoff run SO18 gave SIGNOFF PASS with the release bars and the `[frozen]` table of `signoff/npml_1_1_1.toml` against release 1.1's database. The release has not yet been built by one `make signoff` from an empty build folder. Release 1.1 is commit `558cf42` (run R8), release 1.0.1 `eb4810c` and release 1.0 `3c85354` (`runs/release.rst`).

## Targets

The figures are from run R8 at `558cf42`, whose signoff run is SO16 and whose own checks are the make targets. The other checks named are signoff's. `runs/runs.rst` lists every run with its commit.

| target | limit | measured | check, run |
|---|---|---|---|
| core clock, setup | 909 ps at SS | +13.9 ps at func SS, every endpoint | `slack`, SO16 |
| hold at SS and FF | 0 ps | +3.1 ps at FF, +20.3 ps at SS, func and shift | `slack`, SO16 |
| uncertainty | setup 27 ps, hold 8 ps | in the SDC | `sdc`, SO16 |
| port budgets | 410 ps in, 455 and 500 ps out, ring 4.0 ns | met, port skew 13.5 ps | `sdc`, `constrained`, `clocks`, SO16 |
| clock insertion delay | 350 ps | 286.3 ps at SS, 191.0 ps at FF, every clock sink | `make check-targets`, R8 |
| clock slew and skew | 60 ps slew at TT | 28.0 ps slew, 30.4 ps skew | `clocks`, SO16 |
| data slew and capacitance | 320 ps, Liberty capacitance | no pin over in either mode | `electrical`, SO16 |
| SLVT share | 35% | 10.5% of 95,056 cells | `make check-targets`, R8 |
| outline | 1.6:1, 52% | core 228.5 x 142.8 um, die 232.8 x 147.2 um (frozen), 51.6% at the start, 53.4% routed | R7, R8 |
| pin edges, macro orientation, chains | plan | met, 0 of 267 ports misplaced | `make check-floorplan`, `check-targets`, R8 |
| scan | 16 balanced chains, shift at 100 MHz | 16 chains of 689 or 690 flops, each shifts in gate-level simulation | `make check-scan-shift`, R8 |
| layers | signals M1 to M7, power M8 and M9 | top signal layer M7, supplies to M9 | `routing`, SO16 |
| static IR drop | 3% per rail | 1.84% (12.9 mV), estimate | `ir`, SO16 |
| sample to metric | 17 cycles plus skew | 16 | `bench` run `workload`, SO16 |
| metric to update | 27 cycles | 21 | `bench` run `workload`, SO16 |
| throughput | one pair a cycle | 1.000 metrics a cycle | `bench` run `workload`, SO16 |
| rule: clock trunk on M6 and M7 | 0 violations | 0 | `make check-compliance`, R8 |
| rule: cell padding | 0 violations | 0 by the literal reading, 132 padded masters and 6,800 instances by the stricter one | `make check-compliance`, R8 |
| rule: reserved tracks | 0 violations | 0 | `make check-compliance`, R8 |
| DRC | no class beyond a stock block's | 0 judged in the default draw of 72 of 360 windows and in eight more, 259 windows in all | `drc`, SO16, D4 |
| LVS, equivalence, crossings, gate-level runs | pass | pass, equivalence to the new RTL's netlist, gate-level runs with the R33, R36 and R40 steps | `lvs`, `equiv`, `crossings`, `gatesim`, SO16 |
| planned size | about 48,000 cells | 91,182 synthesized, 95,056 placed | SO16 |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20 (on earlier RTL, `--seed 2` 30 of 30 and 17 of 20, `--seed 3` 28 of 30 and 19 of 20) | `mutants`, SO16, `runs/mutants.rst` |
| coverage | 90% of lines and branches | 99.4% and 99.2% | `coverage`, SO16 |
| power | no limit | 50.4 mW at TT, estimate | SO16 |
| frozen layout | release 1.0.1's ports, pins, pin order, outline, clock tree and placement | 79 cells added, 28 removed (listed under `except`), 0 moved or resized, 158 nets rerouted | `frozen`, SO16 |

The design is about twice the planned cell count. `runs/synthesis.rst` gives the breakdown, and the specification's Size section the planned size by unit, in which the metric array alone is 42,000 cells at five taps.

## Status

Closed:

- Every target above, on release 1.1 in run R8 (SO16 and the own checks).
- The ring link comes up at any clock ratio (design review R40). Its new bench steps fail on release 1.0.1's RTL and pass on release 1.1's.
- The change stage extracts no parasitics before its route, since extraction drops the router's patch shapes, which gave the million markers of earlier trials (`runs/routing.rst`, T28 to T30).
- The ECO stage patches each V1 cut short of M1, like the one run D2 found, and then requires the kit's rule to find none (release 1.0.1, `runs/signoff.rst`).

Open:

- Signoff's DRC reads 72 of the die's 360 windows a run and favours busy ones. On release 1.1's layout the default draw and the eight of D4 read 259. Of the 101 unread, 26 lie under the SRAMs, which no draw on any layout has read, and 75 are sparse ones at the edges and beside the SRAMs (`runs/signoff.rst`, `runs/drc_windows_d4.txt`).
- Timing through the SRAMs, IR drop and power are estimates, since they rest on typical-only SRAM views and the specified SRAM powers.
- No single `make signoff` has built release 1.1 from an empty build folder, because R8 took its base stages from R7's cache, built at `eb4810c` from the same RTL and settings (`runs/release.rst`).
- Clean-clone CI took 17.8 minutes (CI8) to 24.7 minutes (CI10) against the 20 aimed at. Every step of CI10 was slower than CI8's on the same netlist, for no traced cause (`runs/ci.rst`).
- Twelve threads against eight was not measured on a quiet machine, since trial T24 ran beside R7 (`runs/release.rst`).
- Mutant survivors and design review rows without a cover are listed in `runs/mutants.rst` and `doc/design_review.rst`.

## Use

Tools needed: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, Python 3 and the installed ASAP7 kit. The pictures also need KLayout's Python module (`$PYTHON_EXE`) and, without a display, `xvfb-run`. `build/` may be a link to a cache folder. Runs repeat exactly only at one thread count, so `NUM_CORES` and `SIGNOFF_JOBS` default to 12 of the machine's 15 cores, which leaves room for the router's peak of about 25 GB (R7) in 48 GB.

| command | what it does |
|---|---|
| `make test` | CI's test: signoff's function checks, the reset simulation and the ring test, beside the flow through global placement with its checks and signoff's early run |
| `make synth`, `floorplan`, `place-global`, `place`, `cts`, `route`, `eco` | release 1.0.1's stages, each rerun only when its inputs change |
| `make route` | repair on the global route, then one detailed route with the clock trunk first (`ROUTE_FORM=twice` is the earlier form, used by E9) |
| `make eco` | threshold-voltage swaps on the extracted route, GDS and V1 patch (`build/flow/results/asap7/npml/eco/`) |
| `make change` | release 1.1 by a functional ECO on release 1.0.1's database (`build/flow/results/asap7/npml/change/`) |
| `make base-rtl` | release 1.0.1's RTL in `build/base_rtl/`, from `rtl/` with `flow/rtl_1_1.patch` reversed |
| `make signoff` | the flow, `signoff run signoff/npml_eco.toml --release` held to `runs/signoff.csv`, own checks, views and package |
| `make signoff-record` | a signoff run that rewrites `runs/signoff.csv` |
| `make views` | abstract with the reserved M6 and M7 tracks free, Liberty, netlist, SPEF and SDC in `build/views/` |
| `make handoff` | GDS, views, rule lists and compliance report in `build/handoff/` with a manifest |
| `make power-breakdown` | signoff's power split by unit, clock gate, idle register, buffer origin and threshold voltage into `build/power/` (`runs/power.rst`) |
| `make picture`, `picture-routed` | the two pictures in `runs/` from `PICTURE_ODB` (the final database by default) |

CI runs `.ci/run`, which checks the tools and runs `make test` (`runs/ci.rst`).

## Building each release

`make base-rtl` writes release 1.0.1's RTL by reversing `flow/rtl_1_1.patch` (written by `make rtl-patch` from release 1.0.1's commit `eb4810c`) on `rtl/`, and the stages up to `make eco` build release 1.0.1 from it. `make change` builds release 1.1 on that database, and `make signoff` signs it off. `make RELEASE=1.0.1 signoff` was not run, because the bench now fails on release 1.0.1's RTL, so release 1.0.1 keeps SO14 (`runs/release.rst`). Release 1.0, whose build lacks only the ECO stage's V1 patch, is built from its commit `3c85354`.

## What signoff does not measure

signoff judges timing, crossings, equivalence, DRC, LVS, the grid, IR drop, the bench and a frozen layout. The project's own checks cover the rest. Each must refuse its failing case, which `make test-<check>` runs (`test-eco-cones` for the cone finder, `test-change-wires` for the wire comparison, `test-power-breakdown` for the power split, `test-check-handoff` for the package), and the views refuse theirs inside `make views`.

| check | failing case |
|---|---|
| `check-compliance`, the three layout rules | a trunk wire on M3, an abutted padded cell, a wire on a reserved M7 track, a placed database given as routed |
| `check-targets`, utilization, SLVT share, pin sides, via stacks, insertion delay | two cells in five made SLVT, `bm_valid` on the west edge |
| `check-floorplan`, pin edges, macros and chains | `bm_valid` on the west edge |
| `check-scan-shift`, chains traced and shifted at gate level | a chain that skips 199 flops, a clock gate's test enable tied low, a bypassed lockup latch |
| `check-reset-x`, four-state reset simulation | `bm_valid` without its reset |
| the change stage's cone finder | the gate before `u_ring_node.fetch_hit` given the other function |
| the change stage's wire comparison, every net's wire against release 1.0.1's | one untouched net's wire moved by one track |
| `power-breakdown`, signoff's power by unit, clock gate and threshold voltage | a power table without its leakage column, an activity file cut short |
| `drc-windows`, the windows that DRC draws read | a clip moved off the grid, a folder without clips |
| `views`, reserved tracks and timing models | the stock abstract with M6 and M7 covered, a mode file that sets driving cells or loads |
| `handoff`, abstract pins and package | the abstract with one pin moved, a package with one file missing and one empty |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/`, `tb/`, `tests/` | RTL of release 1.1, testbenches, reference model, failing cases |
| `constraints/`, `flow/` | SDC, ORFS configuration and stage hooks, `rtl_1_1.patch` |
| `scripts/`, `signoff/` | own checks, views, pictures, signoff configurations of both releases, locked limits |
| `doc/`, `runs/` | specification, interface, integration notes, design review, run records |
