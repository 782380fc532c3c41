Runs
====

Each row is one run of the flow on the full design. Timing is at the slow
corner with ideal clocks and placement parasitics, hold at the fast corner.
The SRAM views are typical-only, so every slack here is an estimate.

===== ======= =================== ======= ========= ======== ======== ====== ========================
run   commit  stage reached       WNS ps  TNS ps    hold ps  overflow DRC    cell area um2 (cells)
===== ======= =================== ======= ========= ======== ======== ====== ========================
S1    58aa774 synthesis, 6 taps                                              16,989 with macros (95,071)
S2    58aa774 synthesis, 5 taps                                              16,021 with macros (93,421)
P1    58aa774 global placement    -89.4   -44,340   -8.1     not run  not run 12,870 (94,342)
P1    58aa774 detailed placement  -85.6   -41,665   -8.1     not run  not run
P2    e0ccaac global placement    -151.3  -1,011    -8.4     not run  not run 12,488 (89,989)
P2    e0ccaac detailed placement  +7.9    0         -8.5     not run  not run 12,498 (90,030)
===== ======= =================== ======= ========= ======== ======== ====== ========================

No run has reached clock-tree synthesis or routing yet, so there is no
overflow or DRC figure. Records of the runs that decided something:

* ``synthesis.rst``: the first cell counts and the choice of five FIR taps.
* ``placement.rst``: the first placements and the fix to the flow's test
  controls.
* ``mutants.rst``: the first mutant runs.
