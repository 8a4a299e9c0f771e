# Shieldbug-DCC

Shieldbug-DCC is the readout data concentrator of a tracker back-end board: one die takes the sixteen 8b10b links of two front-end hybrids (two DDR input lanes at 40 MHz), turns every hit into a 32-bit word, buffers the words per link in eight 1024x32 two-port SRAMs, packs them into 256-bit records and sends them to the board FPGA on two 8-bit output lanes with forwarded clocks. It is a flat full chip, `dcc_chip`, in IHP SG13G2 at a 100 MHz core clock, with its pad ring and seal ring.

<img src="runs/r14_final.png" width="360" alt="dcc_chip, final GDS with fill and seal ring (r14)">

**Revisions and grades.** Release 1.0 is the design as built by run r14 from `cc25409`, released with the documents of `e33694f`. Revision 1.1 adds one register, `FLUSH` (`0x0A`), which closes the open data record at once, and reads `ID` as `0xDCC2`. It is made as an ECO on the routed database of 1.0: the RTL, SDC and flow scripts of 1.0 are unchanged, the RTL and test changes are patches in `eco/`, and `eco/scripts/eco.tcl` carries the changed registers' logic into the released layout (specification, Revision 1.1). Speed grade 111 (release 1.2) is a second layout of 1.1, built in full with `clk_core` and the forwarded clocks at 9.0 ns (111.1 MHz) in the outline, pad ring, pin order and macro placement of 1.0. It is the sign-off level `dcc_chip_111`; its one RTL patch, `grade111/rtl.patch`, gives the `cmd_phase` pad a register of its own and changes no port's trace (specification, Speed grade 111). The compact part (release 1.3) is a third layout of 1.1 at 100 MHz, built in full in a core sized for 70% utilization instead of 53%: a 2691.36 um die (7,243,419 um2, 17.5% below 1.0) with the pads of 1.0 in their order at a closer pitch, a new macro placement and clock trees, and 62 groups of spare cells for metal-only changes. It is the sign-off level `dcc_chip_compact` with the SDC of 1.0 (specification, Compact outline). Revision 1.2 (release 1.4) reads `ID` as `0xDCC3` and counts writes to read-only or unmapped addresses in `CMD_ERRORS[15:8]`. It is made on the compact part's routed and filled database with its spare cells alone, in Metal1 to Metal3 with Via1 and Via2: no cell is added, removed, moved or resized. It is the sign-off level `dcc_chip_compact_eco`; its RTL and test patches, gate-level patch and stage scripts are in `compact_eco/` (specification, Revision 1.2 as a metal-only change).

**Status of 1.0: closed except one tool row, not signed off until SIGNOFF PASS.** `make signoff` on a clean checkout of `cc25409` (run r14, 7,411 s) built the routed, filled and sealed GDS and the hand-off views, and ran the sign-off command in both modes and every own check. The sign-off command gave **SIGNOFF OPEN**: every check passed but the routing check's top-layer item, which counts the ports, the kit's bond pads on TopMetal2; that item stays open on a `tool:` row, and `make layers` stands in for it. `signoff run --release` on the same build failed on that open row, as the release bars require (`runs/r14_closure.rst`). Run r16, `make signoff` on a clean checkout of `e858bad`, rebuilt it byte for byte and gave SIGNOFF OPEN again on that row alone (`runs/r16_signoff.rst`). The RTL changed twice after its freeze at `73aa928`, in `ab301bf`, for a setup miss and a spurious drop count (specification, RTL freeze).

**Status of 1.1: closed except the same tool row, not signed off until SIGNOFF PASS.** Run r15 rebuilt 1.0 from a clean checkout of `e33694f` (byte for byte r14's database), brought the clone to `b877fa7`, and ran `make eco-handoff`, the sign-off with `signoff/dcc_chip_eco.toml`, the release run and the own checks (7,862 s after the 1.0 rebuild). The sign-off gave **SIGNOFF OPEN**: 30 checks passed, among them frozen, equiv, rtl, gatesim, goals, faults, DRC and LVS, and only the routing check's top-layer item is open on its `tool:` row. `signoff run --release` on the same build gave SIGNOFF FAIL on that row alone. The ECO added 564 cells, removed 234 and moved none (`runs/r15_eco.rst`). In run r16 the same `make signoff` as for 1.0, on `e858bad`, rebuilt the ECO byte for byte and signed it off with all nine faults caught: SIGNOFF OPEN on the same row alone (`runs/r16_signoff.rst`).

**Status of the grade (release 1.2): closed except the same tool row, not signed off until SIGNOFF PASS.** Run r22, a clean checkout of `862a96c`, built the grade from its sources to the hand-off views with `make grade-handoff` and ran the sign-off with `--record`, the own checks at 9.0 ns and 48 reset seeds (`runs/r22_grade.rst`). The sign-off gave **SIGNOFF OPEN**: 28 checks passed, among them equiv, crossings, clocks, electrical, slack at every corner in both modes, bench, coverage, mutants, the nine planted faults, gatesim, power, IR drop, DRC and LVS, and only the routing check's top-layer item is open on its `tool:` row, as for 1.0. Every own check passed. Run r21, the same build from `d065ff2` without the electrical ECO round, had failed on one capacitance pin (304.9 fF against 300), which that round fixed (`runs/r21_grade.rst`). Run r20, `make signoff` on a clean checkout of `d54369e`, rebuilt the databases of 1.0 and 1.1 byte for byte as r16 before it was stopped, so the grade's changes to the shared flow leave both as released (`runs/r20_signoff.rst`). The trials that led to the grade's flow are runs r17 to r19 (`runs/r17_grade_trials.rst`).

**Status of the compact part (release 1.3): closed except the same tool row, not signed off until SIGNOFF PASS.** Run r24 built it in the working tree with the stage scripts, configuration and own checks of `bf511d1`, from its sources to the hand-off views, and ran the sign-off, every own check and 48 reset seeds (`runs/r24_compact.rst`). The sign-off passed 29 checks, among them slack at every corner in both modes, clocks, electrical, equiv, rtl, gatesim, crossings, the nine planted faults, mutants, power, IR drop, DRC and LVS; the routing check's top-layer item is open on its `tool:` row as for the other levels, and the record check failed because that run wrote no record (run r25 writes it). Every own check passed. The die is 7,243,419 um2, the locked goal. Run r23 was the trial through global routing, with no overflow and every band at 55% or less at placement (`runs/r23_compact_trial.rst`). Run r25, `make signoff` of all four levels with `--record` from a clean clone at `bf511d1`, rebuilt the compact part's databases byte for byte as r24 and gave SIGNOFF OPEN on the routing row alone, with the same figures; it wrote the part's record rows (`runs/r25_signoff.rst`).

**Status of revision 1.2 on the compact part (release 1.4): closed except the same tool row, not signed off until SIGNOFF PASS.** Run r26 made the metal-only change in the working tree with the stage scripts of `6eef803` (spare check of `f3d22a6`) on the compact part's final database, which rebuilds byte for byte as r24 and r25, then ran the sign-off with `--record`, every own check of the compact part and 48 reset seeds (`runs/r26_metal_eco.rst`). The patch of 52 gates on 52 spare cells in 11 groups was shown equivalent to revision 1.2 resynthesized before any wire was drawn (sign-off `equiv` on the patched database). No cell was added, removed, moved or resized, the sign-off's `[frozen]` check passed on ports, pins, pin order, outline, placement, base layers, the clock tree and every layer from Via3 up, and the mask list from a layer-by-layer XOR of the GDS of 1.3 and 1.4 names Metal1, Via1, Metal2, Via2 and Metal3 and nothing else. The sign-off with `--record` gave **SIGNOFF FAIL** with 29 checks passed, among them frozen (15 of 15), goals (0 cells added, removed, moved or resized, 90 nets rerouted), equiv, rtl, gatesim, slack and electrical at every corner in both modes, antenna, routing rules, DRC, LVS, IR drop, power, bench, coverage and mutants, the routing check's top-layer item open on its `tool:` row as for the other levels, and the faults item in error: its copies of the project for the 17 planted faults ran the disk full (`No space left on device`), so no fault was judged. The faults run alone after the disk was cleared (`signoff run ... --only faults`) caught 17 of 17, which is no sign-off. The first sign-off of r26 had failed the nets_rerouted goal (90 against 87, set from an earlier patch) and was stopped; the goal was set from the final patch. The new paths keep +2.064 ns of setup (func, slow) and +0.511 ns of hold (fast). A second build of the whole stage on the same 7 threads (`make compact-eco-repeat`) gave the same DEF (743,590 lines) and the same GDS (133,458,822 bytes, time stamps aside). Every own check passed, and 48 of 48 reset seeds. Run r27, `make signoff` of the five levels from a clean clone of `72cb318`, rebuilt the stage's DEF, netlist, database and GDS byte for byte as r26 on 4 threads, and every own check passed again; its record run of revision 1.2 was ended by the kernel's out-of-memory killer in the faults item, and the record run started again by hand on the same build gave **SIGNOFF OPEN**: 29 checks passed, the faults item (17 of 17 planted faults caught) among them, and only the routing check's top-layer item is open on its `tool:` row, with the figures and record rows of r26 (`runs/r27_signoff.rst`). Run r28, `make signoff` of the five levels from a clean clone of `0d0bb32` with the sign-offs' memory bounded by two slots, rebuilt the layout byte for byte again, and its record run of revision 1.2 gave **SIGNOFF OPEN** with the 17 planted faults caught and the routing row alone open, in the same run as the four other levels (`runs/r28_signoff.rst`).

## Targets

The figures of 1.0 and 1.1 are from run r16, `make signoff` on a clean checkout of `e858bad` (`runs/r16_signoff.rst`). It rebuilt the final databases of 1.0 and 1.1 byte for byte as runs r14 (`runs/r14_closure.rst`) and r15 (`runs/r15_eco.rst`) made them, and every figure below equals theirs; run r20 rebuilt them byte for byte again from `d54369e`. The grade's figures are from run r22 at `862a96c` (`runs/r22_grade.rst`), at its 9.0 ns period against the same limits; the data sheet's 111 MHz section is from r21, whose layout differs from r22's by one buffer. The compact part's figures are from run r24, built in the working tree with the stage scripts, configuration and own checks of `bf511d1` (`runs/r24_compact.rst`); run r25, `make signoff` on a clean clone at `bf511d1`, rebuilt every level's databases byte for byte as r16, r22 and r24 and read the same figures (`runs/r25_signoff.rst`). Run r27, `make signoff` of the five levels from a clean clone of `72cb318`, rebuilt the databases of 1.0, 1.1, the grade, the compact part and revision 1.2 byte for byte as r16, r22, r25 and r26 (`runs/r27_signoff.rst`). Run r28, `make signoff` from a clean clone of `0d0bb32`, rebuilt all five byte for byte again (`runs/r28_signoff.rst`). Each power ratio ran the bench of its own revision, 1.0, 1.1 and the compact part at 10 ns and the grade at 9.0 ns.

| target | limit | 1.0, r16 (as r14) | 1.1, r16 (as r15) | grade 111, r22 | compact, r24 (as r25) | 1.2 metal-only, r26 (as r27 and r28) | state |
|---|---|---|---|---|---|---|---|
| record interval with records waiting | 18 core cycles | 18 (mean 18.74, no word lost), bench `test=workload` | 18, bench `test=workload` of 1.1 | 18 at 9.0 ns, bench `test=workload` of 1.1 on the grade's RTL | 18, bench `test=workload` of 1.1 on the compact part's sources | 18, bench `test=workload` of 1.2 | met |
| synthesized cells | about 26,500 planned (first estimate 31,000), size ceiling 53,000 | 26,511 (25,237 logic and flops), 37,586 placed | 26,448 in the resynthesized netlist (25,159 logic and flops); 37,923 placed, 571 added to the 37,586 of 1.0 and 234 removed | 26,377 (25,096 logic and flops), 37,080 placed | 26,448 (25,159 logic and flops) as 1.1, 37,271 placed with 744 spare cells | none added: 52 spare cells of the compact part used, 37,271 placed as 1.3 | met |
| die area | 8,782,451 um2, outline frozen at RTL freeze; 7,243,419 um2 for the compact part | die 2963.52 um square, core 2237.76 um square | the same (`[frozen]` outline, pins, placement) | the same outline as 1.0 (locked goal `die_area_um2`) | die 2691.36 um square (7,243,419 um2, locked goal of the compact part), core 1965.6 um square | the compact part's (`[frozen]` outline, pins, placement, base layers) | met |
| utilization | 53% starting figure; 69.3% at the floorplan for the compact part | 53.5% at the floorplan, 56.7% final | 53.5% at the floorplan, 56.7% final | 53.5% at the floorplan, 56.5% final | 69.3% at the floorplan (its own starting figure), 73.3% final, 73.0% without the spare cells | 69.3% at the floorplan, 73.3% final, as 1.3 | met |
| setup, both modes, every corner | 0 ns | func +0.379 slow, +0.645 typical, +0.765 fast; shift +2.393 slow | func +0.379 slow, +0.644 typical, +0.765 fast; shift +2.388 slow | func +0.176 slow, +0.348 typical, +0.412 fast; shift +2.818 slow | func +0.360 slow, +0.634 typical, +0.757 fast; shift +2.896 slow | func +0.362 slow, +0.634 typical, +0.758 fast; shift +2.895 slow | met |
| hold, both modes, every corner | 0 ns | worst +0.057 (fast); slow +0.130 func, +0.117 shift | worst +0.057 (fast); slow +0.123 func, +0.117 shift | worst +0.060 (fast); slow +0.081 func, +0.088 shift | worst +0.055 (fast); slow +0.231 func, +0.135 shift | worst +0.055 (fast); slow +0.231 func, +0.135 shift | met |
| insertion delay, every clock | 3.5 ns | slow: `clk_core` 3.226, `rx_clk_a` 3.053, `rx_clk_b` 2.643; fast: 1.436, 1.330, 1.145 | slow: 3.220, 3.061, 2.638; fast: 1.432, 1.337, 1.143 | slow: 2.930, 2.778, 2.468; fast: 1.298, 1.245, 1.049 | slow: 2.778, 2.637, 2.460; fast: 1.219, 1.112, 1.047 | slow: 2.779, 2.637, 2.460; fast: 1.219, 1.112, 1.047 (tree held) | met |
| `clk_core` skew, late-arrival spread | 0.6 ns | 0.366 slow, 0.176 fast | 0.375 slow, 0.170 fast | 0.530 slow, 0.301 fast | 0.311 slow, 0.185 fast | 0.311 slow, 0.185 fast | met |
| `clk_core` skew, worst pair with derates, less CRPR | 0.6 ns | 0.474 slow, 0.230 fast | 0.468 slow, 0.232 fast | 0.553 slow, 0.311 fast | 0.416 slow, 0.231 fast | 0.416 slow, 0.238 fast | met |
| input lane capture spread | 0.5 ns per lane | lane A 0.191 / 0.088, lane B 0.177 / 0.097 (slow / fast) | lane A 0.191 / 0.088, lane B 0.177 / 0.097 | lane A 0.182 / 0.086, lane B 0.195 / 0.101 | lane A 0.206 / 0.093, lane B 0.194 / 0.098 | lane A 0.206 / 0.093, lane B 0.194 / 0.098 | met |
| output lane data-to-clock skew | 1.0 ns per lane | lane 0 0.464 / 0.169, lane 1 0.399 / 0.153 (slow / fast) | lane 0 0.464 / 0.169, lane 1 0.399 / 0.152 | lane 0 0.265 / 0.123, lane 1 0.257 / 0.141; valid window 6.257 and 6.290 ns at the slow corner (3.176 and 3.081 ns each side on lane 0) | lane 0 0.449 / 0.160, lane 1 0.368 / 0.131 | lane 0 0.449 / 0.160, lane 1 0.366 / 0.131 | met |
| clock pin slew at typical | 150 ps | 129.4 ps, 0 pins over | 129.4 ps, 0 pins over | 103.1 ps, 0 pins over | 104.3 ps, 0 pins over | 104.3 ps, 0 pins over | met |
| slew, capacitance, fanout | Liberty and SDC limits | 0 pins over at every corner | 0 pins over at every corner | 0 pins over at every corner (r21: one capacitance pin at 304.9 fF, fixed by the electrical ECO round) | 0 pins over at every corner | 0 pins over at every corner; every touched net at 8 loads or fewer | met |
| idle-to-full standard-cell power | 20% | 18.08% (idle 6.655 mW, workload 36.811 mW) | 18.09% (idle 6.669 mW, workload 36.870 mW) | 17.69% (idle 6.725 mW, workload 38.017 mW), bench at 9.0 ns | 17.58% (idle 6.293 mW, workload 35.797 mW) | 17.59% (idle 6.300 mW, workload 35.811 mW), bench of 1.2 | met |
| static IR drop | 3% per rail | `VDD` 0.40%, `VSS` 0.37%, fed from the supply pads | `VDD` 0.40%, `VSS` 0.37% | `VDD` 0.39%, `VSS` 0.36% | `VDD` 0.54%, `VSS` 0.66% | `VDD` / `VSS` worst 0.66% (7.891 mV) | met |
| DRC, LVS | no marker | no marker (1,098 `Pad.fR` markers inside the kit's pad cells are not counted), LVS clean, router 0, antennas 0 | no marker (the same 1,098 `Pad.fR` markers not counted), LVS clean, router 0, antennas 0 | no marker (the same 1,098 `Pad.fR` markers not counted), LVS clean, router 0, antennas 0 | no marker (the same 1,098 `Pad.fR` markers not counted), LVS clean, router 0, antennas 0 | no marker (DRC 3 of 3, LVS 23 of 23), router 0 between nets, antennas 0 | met |
| routing layers | signal and clock wiring up to Metal5 | 0 segments above Metal5 (`make layers`); the sign-off's item counts the 41 bond-pad ports | 0 segments above Metal5 (`make layers`); the same 41 bond-pad ports counted | 0 segments above Metal5 (`make layers`); the same 41 bond-pad ports counted | 0 segments above Metal5 (`make layers`); the same 41 bond-pad ports counted | 0 segments above Metal5 (`make layers`); the same 41 bond-pad ports counted; mask list Metal1, Via1, Metal2, Via2, Metal3 only | open (`tool:` row) |
| coverage, mutants | 90%; 85% and 70% | lines and branches 100%; mutants 26 of 30 and 16 of 20 | lines and branches 100%; mutants 26 of 30 and 16 of 20; nine planted faults of the new logic and the read credits caught | lines and branches 100%; mutants 27 of 30 and 16 of 20 (one equivalent in each); the nine planted faults of 1.1 caught on the grade's RTL | lines and branches 100%; mutants 26 of 30 and 16 of 20; the nine planted faults of 1.1 caught on its sources | lines and branches 100% / 100%; mutants 86.7% and 80.0% caught (26 of 30 and 16 of 20); the 17 planted faults not judged in r26's record run (disk full), 17 of 17 caught in r27's | met |
| ECO size (1.1 and 1.2) | from the patch: 1.1 at most 686 added, 0 moved, 386 removed, 27 resized, 1,647 nets rerouted; 1.2 none added, moved, removed or resized, 90 nets rerouted |  | 564 added, 0 moved, 234 removed, 1 resized, 1,297 nets rerouted |  |  | 0 added, 0 moved, 0 removed, 0 resized, 90 nets rerouted (targets 0, 0, 0, 0 and 90); 52 spare cells used | met |

The flow times each corner as the sign-off does (capacitance scaled by 1.12 at the slow and 0.88 at the fast corner). On r14 its own session read the worst paths exactly as the sign-off did (`runs/r14_closure.rst`).

## Tools

The project needs the installed sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS counts), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2` with `$FLOW_HOME/platforms/ihp-sg13g2`.

## Test command

`make ci` is the test command that `.ci/run` calls. It runs the model's tests, the four unit tests, `signoff run --only lock,design,bench,mutants,coverage` for both revisions side by side (`signoff/dcc_chip.toml` and, on the patched copy, `signoff/dcc_chip_eco.toml` with the packing path unit test), then revision 1.2's bench (`signoff/dcc_chip_compact_eco.toml --only lock,design,bench`) and the exhaustive check of its gate-level patch with its two bad cases (`make compact-eco-patch-logic`), the bench runs of both revisions again with `clk_core` at 9.0 ns (`make bench-period`), the flow through placement of 1.0, of the grade and of the compact part side by side, each with its floorplan and scan plan check (outline and starting utilization of its level included) and `signoff run --early` on its placed database, the compact part's scan stage with the spare cell check and its two bad inputs, the four-state reset check, and the grade's port-trace comparison with its two bad inputs (`make grade-traces`). On a clean clone of `8c71988`, with empty HOME and the compact part's placement, scan stage and spare check added beside those of 1.0 and the grade (each on a third of the 8 threads), it passed in 2,228 s while run r25's flows and sign-offs shared the machine; on `2a9463b` it passed in 2,687 s beside run r24's flow. On `e858bad`, before the grade, it took 1,889 s on a quiet machine. On `28ca442`, with revision 1.2's bench and the patch check added, it passed in 2,364 s while run r26's stage shared the machine; later commits change `flow/scripts/check_spares.tcl` (its CI use, on the scan stage's database, was run again and passed with both bad inputs failing), the rules of the metal-only stage and documents. On a clean clone of `500ba73` it passed in 2,593 s beside the first start of run r27's flows, and on a clean clone of `18dc97b`, with empty HOME, in 2,855 s beside run r28's last sign-offs; the commits after `18dc97b` change the `make signoff` recipe, which CI does not run, and documents. All are above the 20 minutes aimed at, most of it in the two mutant runs.

| target | what it does |
|---|---|
| `make test` | model tests (pytest) and unit tests in `tests/unit/` |
| `make bench` | the sign-off's function checks on the testbench, with mutants and coverage |
| `make bench-period` | the twelve bench runs of both revisions with `clk_core` at `BENCH_PERIOD` (9.0 ns), from copies of the configurations and design files written into `build/bench_period/` |
| `make flow-place` | synthesis to detailed placement, floorplan check and `signoff --early`, in `build/flow/dcc_chip/` |
| `make -C flow final gds handoff` | scan, clock trees, routing, the routed ECO, the GDS and the hand-off views |
| `make -C flow unit_cells` | cell count of each unit from a synthesis that keeps the hierarchy |
| `make signoff` | everything from the sources to the hand-off views, the sign-off command in both modes and the own checks, for 1.0, for the ECO of 1.1, for the grade, for the compact part and for revision 1.2 made on it as a metal-only change; the grade and the compact part are built beside 1.0 from the start, and revision 1.2's mapping check, stage and sign-off follow the compact part's flow in a chain of their own; the four sign-offs with planted faults share `SIGNOFF_SLOTS` slots (3) and start only with `SIGNOFF_MIN_FREE_GB` (16) of memory available, to bound memory (`flow/scripts/signoff_slot.sh`), and each level's 48 reset seeds run once its sign-off has ended; prints its wall time (`RECORD=--record` renews `runs/signoff.csv`; `CECO_SIGNOFF_THREADS` sets the threads of the last sign-off) |
| `make eco-src` | revision 1.1's sources: `eco/rtl.patch` and `eco/bench.patch` applied to a copy in `build/eco/src` |
| `make eco-bench` | the sign-off's function checks on revision 1.1, with mutants and coverage, and the packing path unit test |
| `make eco-handoff` | revision 1.1 from the final database of 1.0: synthesis of the copy, the netlist patch, the ECO, extraction, GDS, the picture of the changed area and the hand-off views, in `build/eco/` |
| `make eco-signoff eco-own-checks` | the sign-off command with `signoff/dcc_chip_eco.toml`, and the own checks and power ratio on the ECO's database |
| `make grade-src` | the grade's sources: `eco/rtl.patch`, `eco/bench.patch` and `grade111/rtl.patch` applied to a copy in `build/grade111/src` |
| `make grade-place`, `make grade-flow-ci` | the grade through placement with its timing reports, or with the floorplan check and `signoff --early`, in `build/grade111/flow/` |
| `make grade-handoff` | the grade from its sources to the GDS and hand-off views, by the flow of 1.0 with the grade's level settings (`flow/levels/dcc_chip_111.mk`) |
| `make grade-signoff grade-own-checks grade-reset-seeds` | the sign-off command with `signoff/dcc_chip_111.toml`, the own checks and power ratio at 9.0 ns, and 48 reset seeds on the grade's bench |
| `make grade-bench grade-traces` | the grade's function checks with mutants and coverage; the port-trace comparison against 1.1 at 9.0 ns |
| `make compact-src`, `make compact-flow-ci`, `make compact-grt` | the compact part's sources (`eco/rtl.patch` and `eco/bench.patch` on a copy in `build/compact/src`, with the nine faults of 1.1 written for it); its flow through placement with the floorplan check, `signoff --early`, the scan stage and the spare cell check; or through global routing with its reports |
| `make compact-handoff` | the compact part from its sources to the GDS and hand-off views, by the flow of 1.0 with its level settings (`flow/levels/dcc_chip_compact.mk`: outline, bands, spare cells) |
| `make compact-signoff compact-own-checks compact-reset-seeds` | the sign-off command with `signoff/dcc_chip_compact.toml`; the own checks of 1.0 with its starting utilization, the power ratio, the spare cell check with its list (`doc/spare_cells.txt`) and the SRAM access count; 48 reset seeds |
| `make compact-eco-src`, `make compact-eco-bench`, `make compact-eco-patch-logic` | revision 1.2's sources (`eco/rtl.patch`, `eco/bench.patch`, `compact_eco/rtl_1v2.patch` and `compact_eco/bench_1v2.patch` on a copy in `build/compact_eco/src`); its bench; the exhaustive check of the gate-level patch, with its two bad cases |
| `make compact-eco-map`, `make compact-eco-mapping-equiv` | the patch mapped onto spare cells (`spare_map.txt`) and applied to the compact part's DEF; the sign-off's `equiv` on that database against revision 1.2 resynthesized, before routing |
| `make compact-eco-handoff` | the metal-only stage on the compact part's final database, then extraction, GDS with fill and the hand-off views, in `build/compact_eco/` |
| `make compact-eco-signoff compact-eco-own-checks compact-eco-reset-seeds` | the sign-off command with `signoff/dcc_chip_compact_eco.toml`; the compact part's own checks with the spare list marking the used cells; 48 reset seeds |
| `make compact-eco-mask-list compact-eco-image compact-eco-repeat` | the mask list from a layer-by-layer XOR of the GDS of 1.3 and 1.4; the picture of the changed area; the whole stage a second time, compared with the first (DEF and GDS) |
| `make compact-eco-new-paths compact-eco-pad-list` | setup and hold through the used spare cells and the worst path of each class; the pad list from the 1.4 database compared with the compact part's |
| `make compact-eco-mask-test compact-eco-same-test compact-eco-spares-test` | the mask list, the layout comparison and the spare check's metal-only mode seen to fail on bad inputs made at run time |
| `make -C flow bands_place bands_grt classes_place classes_grt` | density of each floorplan band (`flow/scripts/band_density.tcl`) and the worst setup path of each class in both modes (`flow/scripts/path_classes.tcl`) at placement and global routing; `LEVEL`, `DESIGN_FILE` and `RESULTS_DIR` as in `mk/compact.mk` |
| `make own-checks power-ratio` | scan shift simulation, clock check (with clock pin slew), utilization, four-state reset check on the final netlist, signal layers, idle-to-full power ratio |
| `make pad-list datasheet RUN=...` | rewrites `doc/pad_list.rst` (the compact part's `doc/pad_list_compact.rst` with `make pad-list-compact`) from the final database and prints every figure of `doc/datasheet.rst`; for 1.1 with `DOCS_FLOW=build/eco/flow DOCS_SIGNOFF=build/signoff/dcc_chip_eco DOCS_POWER=build/eco/power`, for the grade with `DOCS_FLOW=build/grade111/flow DOCS_SIGNOFF=build/signoff/dcc_chip_111 DOCS_POWER=build/grade111/power DOCS_SDC=constraints/dcc_chip_111.func.sdc` |
| `make reset-x` | four-state reset check of the synthesized netlist in Icarus |
| `make vectors` | regenerates `tests/cases/model/` from the model |

`make handoff` (in `flow/`) writes the views into `build/handoff/`: the filled and sealed GDS, the LEF abstract, the netlist with and without physical cells, SPEF and a Liberty model for the slow, typical and fast corners, and the SDC for `func` and `shift`. It writes them twice and fails unless both copies are equal, then reads every view back (`doc/handoff.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; kit cells only in the `dcc_sram_2p`, `dcc_clock_gate`, `dcc_clock_invert`, `dcc_sync`, `dcc_reset_sync` and `dcc_pad_*` wrappers |
| `tb/` | the top-level testbench, written from `doc/interface.rst` |
| `model/` | Python reference model and the vector generator |
| `tests/` | model, unit, scan shift, power ratio, four-state and port-trace tests; `tests/cases/model/` holds the model vectors |
| `constraints/` | SDC for the `func` and `shift` modes, of 1.0 (also used by 1.1 and the compact part) and of the grade |
| `flow/` | Yosys, OpenROAD and KLayout stage scripts and their Makefile; `flow/levels/` holds the settings that a level changes |
| `mk/` | make rules for the pad list, the data sheet, the ECO of revision 1.1, the grade, the compact part and revision 1.2 on it |
| `eco/` | revision 1.1: RTL and test patches, the netlist patch and ECO scripts, planted faults |
| `grade111/` | speed grade 111: design file at 9.0 ns, its timing-only RTL patch, the planted faults carried over from 1.1 |
| `compact/` | the compact part's design file, whose flow entry names its level settings |
| `compact_eco/` | revision 1.2 on the compact part: RTL and bench patches, design file, planted faults, the gate-level patch (`patch_1v2.txt`), the cells and pins that the routing must not use (`route_avoid.txt`) and the stage scripts |
| `signoff/` | sign-off configurations of 1.0, 1.1, the grade, the compact part and its metal-only change, the locked limits, open items (`signoff/pending`) |
| `doc/` | specification, interface note, design review, data sheet, pad lists (1.0 to 1.2, and the compact part), spare cell list, integration note, hand-off views |
| `runs/` | run table, run records and `signoff.csv` |

## Open items

- The sign-off command's routing check counts the ports, which are the kit's bond pads on TopMetal2, as signal wiring above Metal5 (41 nets). It stays open on a `tool:` row in `signoff/pending`; `make layers` stands in and finds no signal or clock segment above Metal5.
- Eight mutants survive in each revision (26 of 30 and 16 of 20 caught, above the bars): four power-saving enables stuck on, which change no output, three registers without reset, which the running clocks clear during the required `rst_n`, and bit 1 of one adder of the read-credit count. In 1.1 the packing path unit test fails with the credit reserve removed and with bit 1 of the summed credit count inverted, but that mutant still survives the bench, and source copies that invert bit 1 of each of the three counts it adds were not caught. Details in `tests/README.rst`.
- In 1.0 the reset test plan's random start uses seed 3, because RTL assertions fire before the first reset for 10 of 24 seeds. In 1.1 the assertions wait for the first reset, and 48 of 48 seeds pass.
- The scan shift simulation has no delays except 100 ps on flop outputs; the packing path gate with its test enable tied low is caught only from the X start.
- SRAM power, total power and the supply currents in the data sheet are estimates (typical-only and timing-only views). The timer's SRAM figure is too low: the Liberty books each access on the clock edge under its enable condition, `dcc_sram_2p` drives `MEN` with `WEN` (port A) and with `REN` (port B) from one net, and the timer multiplies the pins' duties, so it books each access at the square of the enable's duty. The accesses counted in the workload's dump give 4.72 to 4.74 mW for the eight macros from the Liberty's energies, against the timer's 0.6 mW (`tests/power/sram_activity.py`, r22 and r24); the sign-off's power, supply current and static drop are low by about 4.1 mW, which the data sheet gives beside them as an estimate. The item stays open until the timer weighs the enables as one net.
- The bench takes the `clk_core` period from `+period_ns` and passes every run at 10 and 9.0 ns. Below 10 ns three stimuli send more status requests back to back, because the one-at-a-time overflow fill stalls at exactly 9.0 ns for a reason not found, and only 10 and 9.0 ns were run (`tests/README.rst`, Core clock period). The FLUSH stress gates stand just below what the stimulus reaches (180 hits waiting and 24 short records at 10 ns), and the short-record gate was seen to fail on a weakened stimulus; the new bench checks were otherwise seen to fail only through the planted RTL faults. Two outcomes of the interface note cannot be told apart at the pins (a write that meets a hit in P1, and a waiting status record, which no packet can reach in time).
- The release run (`signoff run --release`) failed on the routing row alone in r14, r15 and, for all four levels, r25. On r27's build, beside r28, those of revision 1.2 (30 checks passed, 17 faults caught), 1.1 (30 passed, 9 faults caught) and 1.0 (28 passed) failed on the routing row alone too, each with its record check passing (`runs/r27_signoff.rst`, `runs/r28_signoff.rst`). The grade and the compact part have had no release run since r25's.
- `flow/scripts/datasheet.py`, a document generator that feeds no flow stage, was changed for 1.1 to name the start of the worst recovery path.
- `scan_en` is constant in both timing modes; the integration note asks the tester to stop the clocks while it changes.
- Speed grade 111: the routing check's top-layer item is open on its `tool:` row as for 1.0 (41 bond-pad ports), so the grade is not signed off; `signoff run --release` on r22's build gave SIGNOFF FAIL on that row and on the record check, since it ran beside the sign-off that wrote the grade's record rows.
- The grade's margins are thin in places at the slow corner: output lanes +0.081 ns after the strobe (lane 0), `clk_core` skew over derated pairs 0.553 ns against 0.6 ns, hold +0.060 ns.
- Run r27's `make signoff` lost two record runs and its release runs to the kernel's out-of-memory killer (`runs/r27_signoff.rst`): five sign-offs and two release runs side by side on 47 GB, each sign-off's main process at 6.4 to 7.8 GB and each faults item compiling a copy of the bench (3.6 to 4.4 GB) on each thread. Since `0d0bb32` the four sign-offs with planted faults share two slots and start only with 12 GB available (`flow/scripts/signoff_slot.sh`). Run r28, on that commit, signed off all five levels in one `make signoff` to its end with no kill (least memory available 5.0 GB), each SIGNOFF OPEN on the routing row alone, in 20,474 s with status 0 (`runs/r28_signoff.rst`). Two slots made the last two sign-offs wait 4,290 and 5,400 s; since `059406c` the recipe takes three slots with a 16 GB bar and runs each level's reset seeds once its sign-off has ended, tried with stub commands only, not yet on the flows. The bound rests on the figures read in r27 and r28, not on a limit that the recipe measures: a sign-off that starts with 12 GB available can still grow past what is left, and the slots make the run longer than r27's side-by-side start.
- The port-trace comparison covers the RTL over the bench's twelve runs with one seed each and one sample per cycle. The grade's `sample_phase` starts from its own random value before the first `rst_n`, which no run exercises. The bench sees a `cmd_phase` shifted by one cycle in `test=directed` alone; the trace comparison sees it in every run.
- The grade's data sheet section was refreshed from r22 (`make datasheet` on r22's build): only the power figures moved, by 0.004 mW or less.
- Compact part: the routing check's top-layer item is open on its `tool:` row, as for the other levels (41 bond-pad ports; 0 segments above Metal5). It has 62 spare groups, above the 45 to 50 that the row area alone suggests, because the thin north and south strips and the four channel segments each need their own to keep every row within 150 um of a group. The west segment of channel A reaches 67.2% density on the final layout, over the plan's 65% for a band, against 62.9% for the same segment of 1.1, and it routed with 0 violations; no unit was moved for it. Its register-to-register class has 0.10 ns less slack than 1.1 (+0.409 against +0.510 ns at the slow corner), and its static drop is 0.66% on `VSS` against 0.37% in 1.1.
- The compact part's 62 spare flops hang on the clock net of the nearest gated or lane branch. Revision 1.2 uses none of them, so no spare flop has been wired in a metal-only change.
- Revision 1.2 (release 1.4): the routing check's top-layer item is open on its `tool:` row as for the compact part (41 bond-pad ports, tried again with signoff 1.6d in r26, r27 and r28). Its record run with the 17 faults judged is r28's, from `make signoff` (r27's second, started by hand on r27's build after the out-of-memory killer ended the first, gave the same; r26's had failed on the faults item for lack of disk space).
- Revision 1.2: the spare tie nets that lie in Metal1 to Metal3 alone (10 of the 11 touched) are redrawn whole, not kept with a cut as every other released net is; they hold no layer that the masks keep. Nine cells and anchor pins are left out by name (`compact_eco/route_avoid.txt`) because released wires of other nets cover their pins; they were found by trial routings, not by a rule that the mapping applies.
- Revision 1.2: the clear-against-event fault (`clear_loses_to_event`) is caught by the command decoder's unit test, not by the bench, which cannot see it at the pins. The ordering check of the bench's clear sweep in `test=errors` was seen to fail only on a bench copy that reverses the clear times, not through a planted RTL fault.
- Revision 1.2: the spare groups with a logic cell left reach every row within 196.8 um, not 150 um: `spare_49`, next to the command decoder, has all nine logic cells used. The spare check's metal-only mode was seen to fail on a used spare that has lost its output net and on a spare flop that drives a net (`make compact-eco-spares-test`, on r26's database); its reach is a figure there, not a bar.

## Release notes

Release 1.0 (commit `e33694f`, tag `v1.0`, which was not carried with the repository) hands over `dcc_chip` as built by run r14 from `cc25409`: the filled and sealed GDS and the hand-off views from `make handoff`, with the data sheet (`doc/datasheet.rst`), the pad list (`doc/pad_list.rst`) and the integration note (`doc/integration.rst`) at that run's figures. `make signoff` gave SIGNOFF OPEN, and `signoff run --release` on the same build gave SIGNOFF FAIL on the one open row, so the release is not signed off. Open at release, each with its figure: the routing `tool:` row (41 bond-pad ports counted above Metal5, 0 wiring segments there), eight surviving mutants (26 of 30, 16 of 20), and the estimates listed above. Run r16 rebuilt the release's database byte for byte from `e858bad` and gave the same verdict.

Release 1.2 is speed grade 111, with the figures of run r22 from commit `862a96c`; its documents are in the commits that follow. It hands over revision 1.1's function at 111.1 MHz in the package and pad ring of the 100 MHz part: the GDS and hand-off views from `make grade-handoff` in `build/grade111/handoff`, the data sheet's 111 MHz section, the integration note's section on the 111 MHz grade and the interface note's table of what differs. What changed against 1.1: `clk_core` and the forwarded clocks at 9.0 ns, `cmd_phase` changing by 8.0 ns after its edge, and the `cmd_in` window of 18 ns; registers, `ID` and behaviour at the ports are those of 1.1. The sign-off of r22 gave SIGNOFF OPEN on the routing `tool:` row alone, so release 1.2 is not signed off either. Open at release: the routing `tool:` row, the mutants that survive as in 1.1 (27 of 30 and 16 of 20 caught), and the estimates listed above.

Release 1.3 is the compact part, with the figures of run r24 (the stage scripts, configuration and own checks of `bf511d1`), rebuilt byte for byte and signed off with its record by run r25 at `bf511d1`; its documents are in the commits that follow. It hands over revision 1.1's function at 100 MHz in a 2691.36 um die: the GDS and hand-off views from `make compact-handoff` in `build/compact/handoff`, the specification's and the interface note's sections on the compact outline, the integration note's section on its bond diagram, the data sheet's section on the compact part, its pad list (`doc/pad_list_compact.rst`) and the list of its 62 spare groups (`doc/spare_cells.txt`). What changed against 1.1: the die, the core, the pad coordinates (same edges, order and cells), the macro placement, the clock trees and the spare cells; registers, `ID`, clocks and every window at the pads are those of 1.1. The sign-off of r25 gave SIGNOFF OPEN on the routing `tool:` row alone, so release 1.3 is not signed off either. Open at release: the routing `tool:` row, the mutants that survive as in 1.1 (26 of 30 and 16 of 20 caught), the density of channel A's west segment, and the estimates listed above.

Release 1.4 is revision 1.2 on the compact part, with the figures of run r26 (stage scripts of `6eef803`, spare check of `f3d22a6`); its documents are in the commits that follow. It hands over the GDS and hand-off views from `make compact-eco-handoff` in `build/compact_eco/handoff`, the mask list for the order (`compact_eco/reports/mask_list.txt`: Metal1, Via1, Metal2, Via2 and Metal3), the spare list with the cells used (`doc/spare_cells_1v4.txt`), the interface and integration notes' sections on revision 1.2 and the data sheet's section on it. The bond diagram and pad list are those of 1.3: `make compact-eco-pad-list` writes the pad list from the 1.4 database and finds it equal to `doc/pad_list_compact.rst` byte for byte (r26). What changed against 1.3: `ID` reads `0xDCC3`, and `CMD_ERRORS[15:8]` counts writes to read-only and unmapped addresses. The sign-off of r26 gave SIGNOFF FAIL on the faults item, which could not run for lack of disk space; run r27 rebuilt the layout byte for byte from a clean clone of `72cb318` and its sign-off, on the same build, gave SIGNOFF OPEN on the routing `tool:` row alone with all 17 planted faults caught and the figures of r26, so release 1.4 is not signed off either. The release run on r27's build (`--release`) gave SIGNOFF FAIL on the routing row alone, with 30 checks passed, as the release bars require while that row is open. Run r28's `make signoff` from a clean clone of `0d0bb32` signed off all five levels in one go, revision 1.2 among them, each SIGNOFF OPEN on the routing row alone (`runs/r28_signoff.rst`). Open at release: the routing row and the items listed above.

Release 1.1 (built from commit `b877fa7`, tag `v1.1`; its documents are in the commit that follows) hands over `dcc_chip` revision 1.1 as built by run r15: the ECO on the routed database of 1.0, with the GDS and the hand-off views from `make eco-handoff` in `build/eco/handoff`, and the data sheet, pad list, interface note and integration note at that run's figures. What changed: the register `FLUSH` at `0x0A`, which closes the open data record in the cycle after its packet is carried out, and `ID` reading `0xDCC2` (interface note, Registers; integration note, Revisions and the end-of-run flush). Pads, outline, the placement of every released cell and the clock trees are those of 1.0, and the worst setup and hold slack of each mode and corner are within 0.01 ns of 1.0. The sign-off of r15 gave SIGNOFF OPEN and `signoff run --release` on the same build SIGNOFF FAIL on the one open row, so revision 1.1 is not signed off either. Open at release, each with its figure: the routing `tool:` row (the same 41 bond-pad ports), eight surviving mutants (26 of 30, 16 of 20, the read-credit adder among them), and the estimates listed above. Run r16 rebuilt its database byte for byte from `e858bad`, with the bench that runs at any core period, and signed off both revisions at that one commit: SIGNOFF OPEN on the routing row, nine of nine faults caught, and the power ratio of each revision from its own bench.
