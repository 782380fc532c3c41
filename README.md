# npml

`npml` is the two-reader noise-predictive combiner and branch-metric front end of a TDMR hard-disk read channel, on ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C). It aligns two 6-bit reader streams by up to 1,024 samples, equalizes each with an adaptive 5-tap FIR, combines them and leaves sixteen 10-bit branch metrics per cycle for the soft detector of an 8-state trellis. A tentative Viterbi detector feeds timing recovery and an adaptation engine that keeps pattern statistics and adapts the FIR taps and noise predictors. Firmware reaches it over an 8-bit register ring. It holds 14 SRAMs and is one flat level.

![cells by unit](runs/npml_floorplan.png)

The standard cells of ECO run E9 are coloured by unit, registers by their instance path and gates by their nearest registers, with clock and repair buffers, taps and fill in grey. The routed wires are in `runs/npml_routed.png`.

## Status

- **Previous RTL, signed off.** The RTL frozen at commit `a44a9a7` was signed off on ECO run E9: `make signoff` ended in SIGNOFF PASS with the release bars, 29 checks passed and none pending, with every own check and its failing case (run SO9, commit `0a9a7f2`; again as SO10, commit `1d3fcd6`). E9 was built from two commits (the stages to the detailed route by R4 at `2c47ef3`, the ECO by E9 at `ceb25fb`), and its ECO stage routed the whole block a second time. The figures in the table below are E9's.
- **Current RTL.** Two findings of the design review on zone loads in traffic with gaps (R26, R27) are now fixed in the RTL (commit `ad0132a`), with a bench run that fails on the frozen RTL and passes on this one. The changed section of the specification was reviewed again by a reader who had only the requirements and that section (rows R28 to R39). The third mutant draw now runs: its stop was a Verilator fault, kept as a test case, and the bench works round it.
- **Route once.** The flow now repairs the block on its global route and routes it once: the clock trunk first, then the rest, then a repair pass for spacings near the trunk. The ECO stage changes no wire. It swaps cells on the worst setup and hold paths to twins of another threshold voltage and the same width, because the detailed router could not route changed nets on a routed block in five trials (`runs/routing.rst`, sections Route once and A repair after the route). `ROUTE_FORM=twice` keeps the earlier form.
- **Open.** The current commit has not yet been through `make signoff` to the end, so no run has gone from an empty build folder to SIGNOFF PASS at one commit, `make signoff` from an empty build folder has not been timed, and release 1.0 is not made. Run R6, `make signoff` of the current RTL and flow at twelve threads in a clean clone, took 36 minutes from an empty build folder to the clock tree. Its route stage repaired the block on its global route (setup +10.5 ps, hold +14.9 ps at FF, no overflow), routed the trunk and its stray nets to 0 markers, and was stopped with the session after the second iteration of the main detailed route (2,982 markers, as R4 had). Timing through the SRAMs, IR drop and power rest on the typical-only SRAM views and are estimates.

## Targets

The figures are those of the previous RTL on E9, and each names its run; `runs/runs.rst` lists the runs with their commits. Figures from signoff rest on the typical-only SRAM views and the specified SRAM powers, so timing through an SRAM, power and IR drop are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup | 909 ps at SS | +4.7 ps (func SS), every endpoint | SO9 on E9 |
| hold at SS and FF | 0 ps | +3.1 ps at FF, +22.8 ps at SS, func and shift | SO9 on E9 |
| uncertainty | setup 27 ps, hold 8 ps | in the SDC; signoff `sdc` passes | SO9 |
| port budgets | 410 ps in, 455 and 500 ps out, ring 4.0 ns | signoff `sdc`, `constrained` and `clocks` pass; port skew 12.3 ps | SO9 |
| clock insertion delay | 350 ps | 289.4 ps at SS, 193.8 ps at FF, every flop, latch and SRAM clock pin | `make check-targets` in SO9 |
| clock slew and skew | 60 ps slew at TT | 27.6 ps slew, 30.7 ps skew | SO9 |
| data slew and capacitance | 320 ps, Liberty capacitance | no pin over, in either mode | SO9 |
| SLVT share | 35% | 13.7% of 94,282 cells | `make check-targets` in SO9 |
| outline | 1.6:1, 52% | core 228.5 x 142.8 um, die 232.8 x 147.2 um, 52.0% at the start, 53.4% routed | P2, E9 |
| pin edges, macro orientation, chains | plan | floorplan check passes; 0 of 267 ports misplaced | CI, `make check-targets` in SO9 |
| scan | 16 balanced chains, shift at 100 MHz | 16 chains of 696 or 697 flops; every chain shifts in the gate-level simulation | `make check-scan-shift` in SO9 |
| layers | signals M1 to M7, power M8 and M9 | top signal layer M7, supplies to M9; signoff `routing` passes | SO9 |
| static IR drop | 3% per rail | 1.81% (12.7 mV), estimate | SO9 |
| sample to metric | 17 cycles plus skew | 16 | bench `workload`, SO9 |
| metric to update | 27 cycles | 21 | bench `workload`, SO9 |
| throughput | one pair a cycle | 1.000 metrics a cycle | bench `workload`, SO9 |
| rule: clock trunk on M6 and M7 | 0 violations | 0 (17 on E7, 142 on E6) | `make check-compliance` in SO9 |
| rule: cell padding | 0 violations | 0 (132 padded masters by the stricter reading, 0 by the literal one) | `make check-compliance` in SO9 |
| rule: reserved tracks | 0 violations | 0 | `make check-compliance` in SO9 |
| DRC | no class beyond a stock block's | 0 markers; 0 in each of 17 more window draws, 284 of the 360 windows read in all | SO10, D1 |
| LVS, equivalence, crossings, gate-level runs | pass | pass | SO9 |
| planned size | about 48,000 cells | 92,702 synthesized, 94,282 placed | S2, SO9 |
| mutants | 85% of 30, 70% of 20 control | 28 of 30, 20 of 20; a second draw (`--seed 2`) 30 of 30, 17 of 20 on the current RTL; a third (`--seed 3`) 28 of 30, 19 of 20 (`runs/mutants.rst`) | SO10 |
| coverage | 90% of lines and branches | 99.4% and 99.2% | SO9 |
| power | no limit | 50.7 mW at TT, estimate | SO9 |

The design is about twice the planned cell count. `runs/synthesis.rst` gives the breakdown: the metric array alone is 42,000 cells at five taps.

## RTL freeze

The RTL was frozen at commit `a44a9a7`. Later RTL changes need a reason from a report, a review or a failing test. The one since then is the fix for design review R26 and R27 (commit `ad0132a`), which removes 107 flops. The outline was fixed at freeze (core 228.528 x 142.830 um, die 232.848 x 147.150 um, 34,264 um2) and is derived in the specification's Floorplan section. The flow takes it as fixed numbers, so an RTL change moves the utilization and not the outline.

## Use

Tools needed: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, Python 3 and the installed ASAP7 kit. The pictures need KLayout's Python module (`$PYTHON_EXE`) and, without a display, `xvfb-run`. `build/` may be a link to a cache folder. Runs repeat exactly only at one thread count, so the Makefile pins it: `NUM_CORES` and `SIGNOFF_JOBS` default to 12 of the machine's 15 cores, which leaves room for the detailed router's peak of about 25 GB in 48 GB when a release run runs alone.

| command | what it does |
|---|---|
| `make test` | the test command: signoff lock, design, bench, coverage and mutants; the four-state reset simulation and its failing case; the flow through global placement with its stage checks; the floorplan and scan check and its failing case; signoff's early run on the globally placed database; the two-instance ring test; each step with its time |
| `make synth`, `floorplan`, `place-global`, `place`, `cts`, `route`, `eco` | the flow stages, each rerun only when its inputs' content changes; twelve threads unless `NUM_CORES` is given, which every recorded run from R6 on uses |
| `make route` | global route, shift-mode hold and port buffers, then repair on the global route with 20 ps of hold in both modes and buffers on long scan hops, the clock trunk routed first with its stray nets again in up to four passes, every other net routed once around the held trunk, fill, and a repair pass for spacings near the trunk |
| `make eco` | on the routed block's extracted parasitics, cells on the worst setup paths swapped to their SLVT twins and cells on the worst hold paths to slower twins, which changes no wire, and shift-mode hold reported; the final database and the GDS (`build/flow/results/asap7/npml/eco/`). `ROUTE_FORM=twice` keeps the earlier form, whose ECO stage routed the block again |
| `make signoff` | the flow to GDS with the ECO, `signoff run signoff/npml.toml --release` in both modes (held to `runs/signoff.csv`), the project's own checks with their failing cases, the scan shift simulation on the placed database, then the views and the hand-off package with its failing cases. Its time from an empty build folder has not been measured yet; R6's stages are timed in `runs/runs.rst` |
| `make signoff-record` | a signoff run that writes `runs/signoff.csv` again, after a change that moves its figures |
| `make views` | abstract LEF with the reserved M6 and M7 tracks left free, Liberty at the slow and fast corners, netlist, SPEF and the SDC of each mode, in `build/views/` (run V2) |
| `make handoff` | gathers the GDS, routed netlist, views, rule scripts with the lists they write from the routed database, and the compliance report into `build/handoff/` with `MANIFEST.txt`, after comparing the abstract's pins with the database's; builds nothing of the flow |
| `make check-compliance` | counts the violations of each manufacturability rule on the routed database |
| `make check-targets` | utilization, SLVT share, pin sides, rails without a via stack, and insertion delay to every sink at each corner |
| `make check-scan-shift` | traces the 16 chains and shifts data through each in a gate-level simulation |
| `make check-reset-x` | the four-state reset simulation in Icarus |
| `make picture` | `runs/npml_floorplan.png` from `PICTURE_ODB` (the ECO database unless given), with the cells coloured by unit and the SRAMs named; `make test-picture` is its failing case, and `make picture-routed` draws the wires to `runs/npml_routed.png` |

CI runs `.ci/run`, which checks the tools and runs `make test`. The function checks run beside the flow steps. From an empty build folder at the default twelve threads it took 26 minutes, with run R6 routing on the same machine (run CI2 in `runs/ci.rst`), against the 20 minutes that the requirements aim at. Synthesis, the floorplan and global placement take most of it.

## What signoff does not measure

signoff judges timing, crossings, equivalence, DRC, LVS, the grid, IR drop and the bench. The project's own scripts cover the rest, and each has a failing case in `tests/cases/`: the rule compliance report (`scripts/compliance_report.tcl`), the targets report (`scripts/targets_report.tcl`), the scan shift simulation (`scripts/scan_shift.sh`) and the four-state reset simulation (`scripts/reset_x_sim.sh`).

The hand-off views are checked where they are written (`scripts/views.tcl`). The abstract must leave every reserved M6 and M7 track free and cover every other track, and the same check must find the tracks of the stock abstract obstructed. The timing models must come from constraints without driving cells or loads, and a mode file that sets them must be refused (`tests/cases/views_root_sdc.sdc`). The hand-off package compares the abstract's pins with the routed database's block pins (`scripts/check_abstract_pins.tcl`), and the comparison must fail on the abstract with one pin moved (`tests/cases/abstract_pin_moved.py`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | testbench, cycle-level reference model, SRAM models |
| `tests/` | two-instance ring test, scan shift and reset testbenches, test inputs in `tests/cases/` |
| `constraints/` | SDC for the flow and for the `func` and `shift` modes |
| `flow/` | ORFS configuration, settings by stage, and Tcl hooks: floorplan, pins, macros, power grid, rule scripts, scan, clock tree, routing, ECO |
| `scripts/` | own checks, hand-off views, layout pictures |
| `signoff/` | signoff configuration and the locked limits (no open item is left, so there is no `signoff/pending`) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures, signoff record |

## Notes

- A zone load now skips, besides the pairs of its window, every pair still waiting for its decision when the load becomes active and a later pair whose lagged sample was filtered before the tap writes ended (design review R26 and R27, specification section "Skipped updates"). A load between two bursts is such a case, since the detector still holds 15 pairs. The bench run `zone_gaps` reaches both cases, fails on the frozen RTL and passes on this one (`runs/zone_gaps.rst`).
- A write through a part-select with a variable base is simulated wrongly once Yosys has written it back as Verilog, which signoff's mutant check does. Such writes are written as constant-index loops (`runs/mutants.rst`).
- Verilator 5.046 misses a pin write made inside a class method when a gate lies between the pin and an event control, as a mutant on the reset clear does. The bench's test steps therefore set the reset pins through module processes, as they do the ring data pins (`tests/cases/class_pin_write.sh`).
- The flow's constraints leave `scan_en` and `test_mode` free for hold repair and carry a setup false path from them, because both sign-off modes hold them by case analysis (`runs/placement.rst`).
- In shift mode both clocks come from one tester clock, so the ring-to-core paths need hold there. The flow times the globally routed block in shift mode alone and repairs them before detailed routing (`runs/signoff.rst`).
