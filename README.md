# npml

`npml` is the two-reader noise-predictive combiner and branch-metric front end of a TDMR hard-disk read channel, on ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C). It aligns two 6-bit reader streams by up to 1,024 samples, equalizes each with an adaptive 5-tap FIR, combines them and leaves sixteen 10-bit branch metrics per cycle for the soft detector of an 8-state trellis. A tentative Viterbi detector feeds timing recovery and an adaptation engine that keeps pattern statistics and adapts the FIR taps and noise predictors. Firmware reaches it over an 8-bit register ring. It holds 14 SRAMs and is one flat level.

![placed layout](runs/npml_placed.png)

The picture is the placed design of run P2 (macros: zone SRAMs north, statistics and LMS-state SRAMs south, aligner SRAMs west).

**The block is not signed off.** It has been taken through detailed placement. No clock tree, routing, GDS or whole signoff run exists yet.

## Targets

Each figure names its run; the runs are listed in `runs/runs.rst`. Timing figures rest on the typical-only SRAM views and on placement parasitics with ideal clocks, so they are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock | 909 ps at SS | WNS +7.9 ps, TNS 0 after placement | P2, e0ccaac |
| hold at SS and FF | 0 ps | -8.5 ps at FF before hold repair, open | P2, e0ccaac |
| uncertainty | setup 27 ps, hold 8 ps | in the SDC; signoff `sdc` passes | CI early run, d951d9e |
| port budgets | 410 ps in, 455 and 500 ps out, ring 4.0 ns | in the SDC against the mean clock arrival; signoff `sdc` and `constrained` pass | CI early run, d951d9e |
| clock insertion delay | 350 ps | not measured, no clock tree yet | |
| SLVT share | 35% | 13.3% of placed cells | P2, e0ccaac |
| outline | 1.6:1, 52% | core 228.5 x 142.8 um, die 232.8 x 147.2 um, 52.0% | P2, e0ccaac |
| pin edges, macro orientation, chains | plan | floorplan check passes | CI, d951d9e |
| scan | 16 balanced chains | 16 chains of 696 or 697 flops | P2, e0ccaac |
| layers | signals M1 to M7, power M8 and M9 | set in the flow; not routed yet | |
| static IR drop | 3% per rail | not run | |
| sample to metric | 17 cycles plus skew | 16 | bench `workload`, d951d9e |
| metric to update | 27 cycles | 21 | bench `workload`, d951d9e |
| throughput | one pair a cycle | 1.000 metrics a cycle | bench `workload`, d951d9e |
| manufacturability rules | zero violations | rules generated (132 padded cells, 575 M6 and 910 M7 reserved tracks, 0 supply shapes on them); no routed database to count on | P2, e0ccaac |
| planned size | about 48,000 cells | 92,716 synthesized, 90,030 placed | S2 and P2, e0ccaac |
| mutants | 85% of 30, 70% of 20 control | 27 of 30, control passed | CI, d951d9e |
| coverage | 90% of lines and branches | passes | CI, d951d9e |

The design is about twice the planned cell count. `runs/synthesis.rst` gives the breakdown: the metric array alone is 42,000 cells at five taps.

## Use

Tools needed: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog and the installed ASAP7 kit. `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make test` | the test command: signoff lock, design, bench, coverage and mutants; the flow through detailed placement with its stage checks; the floorplan and scan check and its failing case; signoff's early run on the placed database; the two-instance ring test |
| `make synth`, `make floorplan`, `make place` | the flow stages, each rerun only when its inputs' content changes |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `signoff run signoff/npml.toml --only bench` | the testbench alone |

CI runs `.ci/run`, which checks the tools and runs `make test`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | testbench, cycle-level reference model, SRAM models |
| `tests/` | two-instance ring test, test inputs in `tests/cases/` |
| `constraints/` | SDC for the flow and for the `func` and `shift` modes |
| `flow/` | ORFS configuration and Tcl hooks: floorplan, pins, macros, power grid, rule scripts, scan |
| `scripts/` | floorplan check, layout picture |
| `signoff/` | signoff configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, layout picture |

## Notes

- A write through a part-select with a variable base is simulated wrongly once Yosys has written it back as Verilog, which signoff's mutant check does. Such writes are written as constant-index loops (`runs/mutants.rst`).
- The flow's constraints leave `scan_en` and `test_mode` free for hold repair and carry a setup false path from them, because both sign-off modes hold them by case analysis (`runs/placement.rst`).
