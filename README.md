# Shieldbug-DCC

Shieldbug-DCC is the readout data concentrator of a tracker back-end board. One die takes the sixteen 8b10b links of two front-end hybrids (two DDR input lanes at 40 MHz), turns every hit into a 32-bit word, buffers the words per link in eight two-port SRAMs, packs them into 256-bit records and sends them to the board FPGA on two 8-bit output lanes with forwarded clocks. It is a flat full chip in IHP SG13G2 at a 100 MHz core clock, with its pad ring and seal ring. Revision 1.1 adds the `FLUSH` register, revision 1.2 counts misaddressed writes, and revision 1.3 has 256-word link FIFOs in 512x32 SRAMs instead of 512 words in 1024x32. Each part below is built from one RTL with patches and is a sign-off level with its own configuration in `signoff/`.

<img src="runs/r32_final.png" width="360" alt="The shallow part, final layout (r32)">

The shallow part (release 1.5, revision 1.3) as built by run r32: a 2449.44 um die with the macros in two columns of four round the lane channels and a middle band of logic across the core (`runs/r32_shallow.rst`).

## Parts

No part is signed off. Each sign-off fails only the routing check's top-layer item, which counts the 41 ports (the kit's bond pads on TopMetal2) as wiring above Metal5. It is held on a `tool:` row keyed to that item alone (`NAME:routing:top_layer`) in `signoff/pending`, so the verdict is SIGNOFF OPEN (run r33 on every level's final database), `make layers` stands in for it (0 segments above Metal5 on every level), and every release run (`signoff run --release`) fails on it. Each level's history is in the releases note (`doc/releases.rst`).

| level | release | revision, `ID` | part | verdict | figures from | open |
|---|---|---|---|---|---|---|
| `dcc_chip` | 1.0 | 1.0, `0xDCC1` | base design at 100 MHz, die 2963.52 um square | OPEN (r14, r16, r28, r33), release run FAIL | r16 at `e858bad`, as r14 from `cc25409` | routing row, output lane 0 skew, mutants, power estimates |
| `dcc_chip_eco` | 1.1 | 1.1, `0xDCC2` | `FLUSH` (`0x0A`) added as an ECO on the routed layout of 1.0 | OPEN (r15, r16, r28, r33), release run FAIL | r16 at `e858bad`, as r15 from `b877fa7` | as 1.0 |
| `dcc_chip_111` | 1.2 | 1.1, `0xDCC2` | speed grade 111: 1.1 at 9.0 ns (111.1 MHz) in the outline of 1.0 | OPEN (r22, r28, r33), release run FAIL | r22 at `862a96c` | routing row, mutants, power estimates, thin margins |
| `dcc_chip_compact` | 1.3 | 1.1, `0xDCC2` | 1.1 at 100 MHz, die 2691.36 um square for 70% utilization, 62 spare groups | OPEN (r25, r28, r33), release run FAIL | r24 with `bf511d1`, as r25 | as 1.0, channel A density |
| `dcc_chip_compact_eco` | 1.4 | 1.2, `0xDCC3` | revision 1.2 on the compact part's spare cells, Metal1 to Metal3 only | OPEN (r27, r28, r33), release run FAIL | r26 with `6eef803`, as r27 and r28 | as 1.0, spare reach |
| `dcc_chip_shallow` | 1.5 | 1.3, `0xDCC4` | 256-word FIFOs in eight 512x32 SRAMs, die 2449.44 um square, 59 spare groups, metal-programmable `ID` | OPEN (r32, r33), release run FAIL | r32 at `4644910` | as 1.0, bench cases at the pins |

## Targets

Run r16 rebuilt the databases of r14 and r15, and runs r25, r27, r28 and r31 those of every earlier level, byte for byte with the same figures (releases note, Rebuilds of every level). The grade is timed at its 9.0 ns period against the same limits.

| target | limit | 1.0, r16 (as r14) | 1.1, r16 (as r15) | grade 111, r22 | compact, r24 (as r25) | 1.2 metal-only, r26 (as r27 and r28) | shallow (1.3), r32 | state |
|---|---|---|---|---|---|---|---|---|
| record interval with records waiting | 18 core cycles | 18 (mean 18.74, no word lost), bench `test=workload` | 18, bench `test=workload` of 1.1 | 18 at 9.0 ns, bench `test=workload` of 1.1 on the grade's RTL | 18, bench `test=workload` of 1.1 on the compact part's sources | 18, bench `test=workload` of 1.2 | 18, bench `test=workload` of 1.3 | met |
| synthesized cells | about 26,500 planned (first estimate 31,000), size ceiling 53,000 | 26,511 (25,237 logic and flops), 37,586 placed | 26,448 (25,159 logic and flops), 37,923 placed | 26,377 (25,096 logic and flops), 37,080 placed | 26,448 (25,159 logic and flops) as 1.1, 37,271 placed with 744 spare cells | none added: 52 spare cells of the compact part used, 37,271 placed as 1.3 | 25,864 (24,556 logic and flops), 36,457 placed with 708 spare cells and the 32 `ID` tie cells | met |
| die area | 8,782,451 um2, outline frozen at RTL freeze; 7,243,419 um2 for the compact part, 5,999,757 um2 for the shallow part | die 2963.52 um square, core 2237.76 um square | the same (`[frozen]` outline, pins, placement) | the same outline as 1.0 (locked goal `die_area_um2`) | die 2691.36 um square (7,243,419 um2, locked goal of the compact part), core 1965.6 um square | the compact part's (`[frozen]` outline, pins, placement, base layers) | die 2449.44 um square (5,999,756 um2, locked goal 5,999,757 um2), core 1723.68 um square | met |
| utilization | 53% starting figure; 69.3% at the floorplan for the compact part, 59.5% for the shallow part | 53.5% at the floorplan, 56.7% final | 53.5% at the floorplan, 56.7% final | 53.5% at the floorplan, 56.5% final | 69.3% at the floorplan (its own starting figure), 73.3% final, 73.0% without the spare cells | 69.3% at the floorplan, 73.3% final, as 1.3 | 59.1% at the floorplan (its own starting figure 59.5%), 64.0% final, 63.8% without the spare cells | met |
| setup, both modes, every corner | 0 ns | func +0.379 slow, +0.645 typical, +0.765 fast; shift +2.393 slow | func +0.379 slow, +0.644 typical, +0.765 fast; shift +2.388 slow | func +0.176 slow, +0.348 typical, +0.412 fast; shift +2.818 slow | func +0.360 slow, +0.634 typical, +0.757 fast; shift +2.896 slow | func +0.362 slow, +0.634 typical, +0.758 fast; shift +2.895 slow | func +0.396 slow, +0.658 typical, +0.777 fast; shift +3.098 slow | met |
| hold, both modes, every corner | 0 ns | worst +0.057 (fast); slow +0.130 func, +0.117 shift | worst +0.057 (fast); slow +0.123 func, +0.117 shift | worst +0.060 (fast); slow +0.081 func, +0.088 shift | worst +0.055 (fast); slow +0.231 func, +0.135 shift | worst +0.055 (fast); slow +0.231 func, +0.135 shift | worst +0.090 (fast); slow +0.253 func, +0.145 shift | met |
| insertion delay, every clock | 3.5 ns | slow: `clk_core` 3.226, `rx_clk_a` 3.053, `rx_clk_b` 2.643; fast: 1.436, 1.330, 1.145 | slow: 3.220, 3.061, 2.638; fast: 1.432, 1.337, 1.143 | slow: 2.930, 2.778, 2.468; fast: 1.298, 1.245, 1.049 | slow: 2.778, 2.637, 2.460; fast: 1.219, 1.112, 1.047 | slow: 2.779, 2.637, 2.460; fast: 1.219, 1.112, 1.047 (tree held) | slow: 2.640, 2.507, 2.440; fast: 1.216, 1.061, 1.040 | met |
| `clk_core` skew, late-arrival spread | 0.6 ns | 0.366 slow, 0.176 fast | 0.375 slow, 0.170 fast | 0.530 slow, 0.301 fast | 0.311 slow, 0.185 fast | 0.311 slow, 0.185 fast | 0.414 slow, 0.293 fast | met |
| `clk_core` skew, worst pair with derates, less CRPR | 0.6 ns | 0.474 slow, 0.230 fast | 0.468 slow, 0.232 fast | 0.553 slow, 0.311 fast | 0.416 slow, 0.231 fast | 0.416 slow, 0.238 fast | 0.410 slow, 0.220 fast | met |
| input lane capture spread | 0.5 ns per lane | lane A 0.191 / 0.088, lane B 0.177 / 0.097 (slow / fast) | lane A 0.191 / 0.088, lane B 0.177 / 0.097 | lane A 0.182 / 0.086, lane B 0.195 / 0.101 | lane A 0.206 / 0.093, lane B 0.194 / 0.098 | lane A 0.206 / 0.093, lane B 0.194 / 0.098 | lane A 0.195 / 0.090, lane B 0.176 / 0.092 | met |
| output lane data-to-clock skew, both data edges (r33 on each level's database; late-arrival spread, then derated pair less CRPR) | 1.0 ns per lane, both corners | slow: lane 0 0.628 and 1.077, lane 1 0.564 and 0.994; fast: 0.526 and 0.695, 0.511 and 0.680 | slow: lane 0 0.628 and 1.077, lane 1 0.564 and 0.994; fast: 0.526 and 0.695, 0.510 and 0.679 | slow: lane 0 0.420 and 0.919, lane 1 0.413 and 0.916; fast: 0.467 and 0.659, 0.483 and 0.668 | slow: lane 0 0.613 and 1.062, lane 1 0.532 and 0.988; fast: 0.518 and 0.687, 0.488 and 0.659 | slow: lane 0 0.613 and 1.062, lane 1 0.529 and 0.986; fast: 0.518 and 0.687, 0.488 and 0.658 | slow: lane 0 0.622 and 1.069, lane 1 0.549 and 0.977; fast: 0.519 and 0.687, 0.497 and 0.666 | missed: lane 0's derated pair at the slow corner on every level but the grade (`signoff/pending`) |
| clock pin slew at typical | 150 ps | 129.4 ps, 0 pins over | 129.4 ps, 0 pins over | 103.1 ps, 0 pins over | 104.3 ps, 0 pins over | 104.3 ps, 0 pins over | 127.0 ps, 0 pins over | met |
| idle-to-full standard-cell power | 20% | 18.08% (idle 6.655 mW, workload 36.811 mW) | 18.09% (idle 6.669 mW, workload 36.870 mW) | 17.69% (idle 6.725 mW, workload 38.017 mW), bench at 9.0 ns | 17.58% (idle 6.293 mW, workload 35.797 mW) | 17.59% (idle 6.300 mW, workload 35.811 mW), bench of 1.2 | 17.65% (idle 6.109 mW, workload 34.614 mW), bench of 1.3 | met |
| static IR drop | 3% per rail | `VDD` 0.40%, `VSS` 0.37%, fed from the supply pads | `VDD` 0.40%, `VSS` 0.37% | `VDD` 0.39%, `VSS` 0.36% | `VDD` 0.54%, `VSS` 0.66% | `VDD` / `VSS` worst 0.66% (7.891 mV) | `VDD` 0.50%, `VSS` 0.38% | met |
| DRC, LVS | no marker | no marker, LVS clean, router 0, antennas 0 | as 1.0 | as 1.0 | as 1.0 | no marker (DRC 3 of 3, LVS 23 of 23), router 0 between nets, antennas 0 | no marker (DRC 3 of 3, LVS 22 of 22), router 0, antennas 0 | met |
| routing layers | signal and clock wiring up to Metal5 | 0 segments above Metal5 (`make layers`); the sign-off's item counts the 41 bond-pad ports | as 1.0 | as 1.0 | as 1.0 | as 1.0; mask list Metal1, Via1, Metal2, Via2, Metal3 only | as 1.0 | open (`tool:` row) |
| coverage, mutants | 90%; 85% and 70% | lines and branches 100%; mutants 26 of 30 and 16 of 20 | as 1.0; nine planted faults of the new logic and the read credits caught | as 1.0 but mutants 27 of 30 (one equivalent in each); the nine faults of 1.1 caught on the grade's RTL | as 1.0; the nine faults of 1.1 caught on its sources | as 1.0 (86.7% and 80.0%); 17 of 17 planted faults caught (r27, r28) | lines and branches 100%; mutants 27 of 30 and 16 of 20; the 24 planted faults caught | met |
| ECO size (1.1 and 1.2) | from the patch (releases note, Targets in detail) |  | 564 added, 0 moved, 234 removed, 1 resized, 1,297 nets rerouted |  |  | 0 added, moved, removed or resized, 90 nets rerouted, 52 spare cells used |  | met |

Each power ratio runs the bench of its own revision. The flow times each corner as the sign-off does (capacitance scaled by 1.12 at the slow and 0.88 at the fast corner).

## Building and testing

The project needs the installed sign-off command `signoff` (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2` with `$FLOW_HOME/platforms/ihp-sg13g2`. Only SIGNOFF PASS counts as signed off.

`make signoff` builds every level from its sources to the hand-off views and runs the sign-off command, the own checks and the reset seeds of each (`RECORD=--record` renews `runs/signoff.csv`). The five sign-offs with planted faults share `SIGNOFF_SLOTS` (3) slots and start only with `SIGNOFF_MIN_FREE_GB` (16) of memory available. `make clock-check` fails on output lane 0's skew on five levels (open item), so `make signoff` ends with a nonzero status once its own checks run. With six levels it has not yet run to its end: run r31 was cut off by the machine's shutdown after every flow and two sign-offs (`runs/r31_signoff.rst`). The targets of each level:

| level | build | sign-off and own checks | other |
|---|---|---|---|
| 1.0 | `make flow-place`, `make -C flow final gds handoff` | `make own-checks power-ratio` | `make test bench bench-period reset-x vectors`, `make -C flow unit_cells`, `make pad-list datasheet RUN=...` |
| 1.1 | `make eco-src eco-handoff` | `make eco-signoff eco-own-checks` | `make eco-bench` |
| grade 111 | `make grade-src grade-place grade-flow-ci grade-handoff` | `make grade-signoff grade-own-checks grade-reset-seeds` | `make grade-bench grade-traces` |
| compact | `make compact-src compact-flow-ci compact-grt compact-handoff` | `make compact-signoff compact-own-checks compact-reset-seeds` | `make compact-spares compact-sram-power pad-list-compact`, `make -C flow bands_grt classes_grt` |
| 1.2 metal-only | `make compact-eco-src compact-eco-map compact-eco-mapping-equiv compact-eco-handoff` | `make compact-eco-signoff compact-eco-own-checks compact-eco-reset-seeds` | `make compact-eco-bench compact-eco-patch-logic`, the mask list, picture, repeat, new paths, pad list and their bad inputs (`mk/compact_eco.mk`) |
| shallow | `make shallow-src shallow-place shallow-flow-ci shallow-grt shallow-handoff` | `make shallow-signoff shallow-own-checks shallow-reset-seeds` | `make shallow-bench shallow-function shallow-unit shallow-id-check shallow-sram-power pad-list-shallow` |

`make handoff` (in `flow/`) writes the hand-off views twice, compares them and reads them back (`doc/handoff.rst`).

**What CI runs.** `.ci/run` installs pytest, checks the tools and calls `make ci`: seventeen steps side by side (`CI_JOBS`, 9 at once, each with its own thread count), with logs and wall times in `build/ci/`. Every `--only` run starts with `signoff lock`.

In CI: the model and unit tests and the README comparison (`tests/docs/compare_readme.py`); `design` and `bench` of 1.0, 1.1, 1.2 and 1.3, with 1.0's bench at 9.0 ns as well, 1.1's packing path unit test, and 1.1's runs at 9.0 ns as the reference of the grade's port traces (two bad inputs); `mutants` and `coverage` of 1.3; placement, floorplan check and `signoff --early` of 1.0, the grade, the compact part and the shallow part, with the scan stage and spare check (bad inputs) of the last two; `signoff --early` on the synthesized netlists of 1.1 and 1.2, 1.2's gate-level patch check with two bad cases, and the four-state reset check on the synthesized netlists of 1.0 and 1.3.

Mutants and coverage run on the newest sources alone. Those of the older revisions are judged by their levels' full sign-offs in `make signoff` (r28), and each older revision keeps its bench in CI. The planted faults, gate-level simulation and everything after placement need hours of flow and run only in `make signoff`. On a clean clone of `5fe0a9e` with empty HOME on a quiet machine, CI passed in 858 s (releases note, CI run times).

## Repository

| folder | contents |
|---|---|
| `rtl/`, `tb/`, `model/` | RTL of 1.0, testbench, reference model |
| `eco/`, `grade111/`, `compact/`, `compact_eco/`, `shallow/` | patches, design files, planted faults and stage scripts of 1.1, the grade, the compact part, revision 1.2 and the shallow part |
| `tests/` | model, unit, scan shift, power, four-state, port-trace and document tests, inputs in `tests/cases/` |
| `constraints/`, `flow/`, `mk/` | SDC, stage scripts and level settings (`flow/levels/`), make rules of each level |
| `signoff/` | sign-off configurations, locked limits, open items (`signoff/pending`) |
| `doc/` | specification, interface and integration notes, design review, data sheet, pad and spare lists, hand-off views, releases note |
| `runs/` | run table (`runs/runs.rst`), run records, `signoff.csv` |

## Open items

The detail of each item is in the releases note, Open items, unless another place is named.

- Routing top-layer item on a `tool:` row of every level (`signoff/pending`).
- Output lane 0's derated skew over both data edges at the slow corner: 1.062 to 1.077 ns against 1.0 ns on every level but the grade, since the scan-out multiplexers of three lane-domain chains put about 0.4 ns more on `tx0_data[0]` to `[2]` than on the other five bits; the grade's matching multiplexers on the other pads (`OUTPUT_LANE_MATCH`) even this (0.919 ns), which on the other levels needs a new layout (`clock_check_NAME_output_lane_0` in `signoff/pending`, `runs/r33_rebuild.rst`).
- Release runs fail on the routing row (releases note, Open items).
- Revision 1.2's record run with its faults judged is r28's (`runs/r27_signoff.rst`).
- Seven or eight mutants survive in each revision (`tests/README.rst`, Mutants).
- Verification and estimate limits of the earlier releases: the reset plan of 1.0 on one seed, scan shift with ideal delays, SRAM and total power as estimates, the bench at two periods only, the FLUSH stress, one seed per port trace, `scan_en` constant in timing, no spare flop wired in a metal-only change (releases note, Open items).
- Grade margins thin at the slow corner (`runs/r22_grade.rst`).
- Compact part's 62 spare groups and channel A west segment at 67.2% (`runs/r24_compact.rst`).
- Revision 1.2's tie nets redrawn whole, its avoid list from trial routings (`runs/r26_metal_eco.rst`).
- Revision 1.2's `clear_loses_to_event` caught by the unit test alone.
- Revision 1.2's spare reach 196.8 um, not 150 um.
- `make signoff` of all six levels on one commit not run to its end; its memory bound rests on r27, r28 and r31, where three slots needed swap (`runs/r31_signoff.rst`).
- Revision 1.3's exact fill of 256 and both links full at once checked in a weaker form (`tests/README.rst`, Shallow part).
