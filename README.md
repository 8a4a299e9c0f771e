# Shieldbug-DCC

Shieldbug-DCC is the readout data concentrator of a tracker back-end board: one die takes the sixteen 8b10b links of two front-end hybrids (two DDR input lanes at 40 MHz), turns every hit into a 32-bit word, buffers the words per link in eight 1024x32 two-port SRAMs, packs them into 256-bit records and sends them to the board FPGA on two 8-bit output lanes with forwarded clocks. It is a flat full chip, `dcc_chip`, in IHP SG13G2 at a 100 MHz core clock, with its pad ring and seal ring.

<img src="runs/r06_final.png" width="360" alt="dcc_chip, final GDS with fill and seal ring (r06)">

**Status: routed, filled and sealed; not signed off.** `make signoff` from a clean checkout of `7e987e2` (run r06) built the GDS and the hand-off views and ran the sign-off command in both modes. The sign-off command gave SIGNOFF FAIL there only because its pending list was a run behind (DRC and LVS passed, one clock slew item was unlisted). With the list updated in `3173a96`, the command alone on the same build (r06b) gives **SIGNOFF OPEN**: 24 checks pass, and routing (a `tool:` row), slack, clocks and electrical stay open in `signoff/pending`. RTL freeze is at `73aa928` (see the specification, Verification).

## Targets

Each figure names its run; run records are in `runs/`. r06 figures are from the final database of `make signoff` at `7e987e2`.

| target | limit | measured | run | state |
|---|---|---|---|---|
| record interval with records waiting | 18 core cycles | 18 (mean 18.74, no word lost) | bench `test=workload`, `b303ddf` | met in RTL simulation |
| standard cells | about 31,000 (estimate) | 25,192 logic cells after synthesis (36,932 placed with the tree, repair and ECO cells) | r06 | below the estimate |
| utilization | 53% starting figure | 53.5% at the floorplan, 56.4% final | r06 | met |
| core, die | square | core 2237.76 um, die 2963.52 um, seal ring 36.4 um inside the die edge | r06 | |
| setup, slow corner, both modes | 0 ns | func -0.207 (one path into `out_framer.tx_half[11]`), shift +2.7 | r06 | open |
| hold, all corners, both modes | 0 ns | worst +0.052 (func and shift, fast); slow +0.097 func, +0.080 shift | r06 | met |
| insertion delay, every clock | 3.5 ns | slow: `clk_core` 2.934, `rx_clk_a` 3.311, `rx_clk_b` 2.464; fast: 1.398, 1.690, 1.059 | r06, `make clock-check` | met |
| `clk_core` skew | 0.6 ns | 0.321 (slow), 0.232 (fast) | r06 | met |
| input lane capture spread | 0.5 ns per lane | lane A 0.171 / 0.064, lane B 0.180 / 0.089 (slow / fast) | r06 | met |
| output lane data-to-clock skew | 1.0 ns per lane | lane 0 0.466 / 0.192, lane 1 0.336 / 0.133 (slow / fast) | r06 | met |
| idle-to-full standard-cell power | 20% | 17.90% (idle 6.462 mW, workload 36.098 mW) | r06, `make power-ratio` | met |
| static IR drop | 3% per rail | `VDD` 0.35%, `VSS` 0.37%, fed from the supply pads | r06 | met |
| DRC, LVS | no marker | KLayout DRC (density included) and LVS: no marker and no mismatch on the r05b and r06 GDS; 1,098 Pad.fR markers inside the kit's pad cells, where a bond pad meets its I/O cell, are not counted by the sign-off; router 0 violations, antennas 0 | r05b, r06 | met |
| clock pin slew | 150 ps at typical | 150.72 ps on 3 pins | r06 | open |
| slew and capacitance | Liberty limits | 32 pins over slew (SRAM read enables 2.12 ns, limit 0.595 ns), 5 buffers over 300 fF | r06 | open |

## Tools

The project needs the installed sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS counts), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2` with `$FLOW_HOME/platforms/ihp-sg13g2`.

## Test command

`make ci` is the test command that `.ci/run` calls. It runs the model's tests, the four unit tests, `signoff run signoff/dcc_chip.toml --only lock,design,bench,mutants,coverage`, the flow through placement with its floorplan check, `signoff run --early` on the placed database, and the four-state reset check.

| target | what it does |
|---|---|
| `make test` | model tests (pytest) and unit tests in `tests/unit/` |
| `make bench` | the sign-off's function checks on the testbench, with mutants and coverage |
| `make flow-place` | synthesis to detailed placement, floorplan check and `signoff --early`, in `build/flow/dcc_chip/` |
| `make -C flow final gds handoff` | scan, clock trees, routing, the routed ECO, the GDS and the hand-off views (netlist, LEF, Liberty and SPEF per corner, SDC) |
| `make signoff` | everything from the sources to the hand-off views, the sign-off command in both modes and the own checks; prints its wall time (`RECORD=--record` renews `runs/signoff.csv`) |
| `make own-checks power-ratio` | scan shift simulation, clock check, utilization, four-state reset check on the final netlist, signal layers, idle-to-full power ratio |
| `make reset-x` | four-state reset check of the synthesized netlist in Icarus |
| `make vectors` | regenerates `tests/cases/model/` from the model |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; kit cells only in the `dcc_sram_2p`, `dcc_clock_gate`, `dcc_clock_invert`, `dcc_sync`, `dcc_reset_sync` and `dcc_pad_*` wrappers |
| `tb/` | the top-level testbench, written from `doc/interface.rst` |
| `model/` | Python reference model and the vector generator |
| `tests/` | model, unit, scan shift, power ratio and four-state tests; `tests/cases/model/` holds the model vectors |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys, OpenROAD and KLayout stage scripts and their Makefile |
| `signoff/` | sign-off configuration, the locked limits, open items (`signoff/pending`) |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and `signoff.csv` |

## Open items

- The sign-off command's routing check counts the ports, which are the bond pads on TopMetal2, as signal wiring above Metal5 (41 nets). This is listed as a `tool:` row; `make layers` stands in and finds no signal or clock segment above Metal5.
- One setup path misses by 0.207 ns at the slow corner (`out_framer.active` to `out_framer.tx_half[11]`). The flow's own timing of the routed layout reads it 0.5 ns better than the sign-off's, so the ECO's 0.4 ns margin did not reach it.
- Slew on long SRAM input nets (32 pins) and five repair buffers over 300 fF remain after the routed ECO.
- Three clock pins read 150.72 ps of slew against 150 ps at the typical corner, on a `buf_8` leaf of the low-power tree.
- The locked limits give `cells = 62000`, twice the specification's estimate of about 31,000; the lock is kept unchanged and the row `lock_cells` in `signoff/pending` says so.
- Mutants: 26 of 30 and 15 of 20 caught (bars 85% and 70%). Known weaknesses: the packing path's one-record credit reserve has no directed test; a lane soft reset can count one spurious drop in the few lane cycles before the lane enters reset; the scan shift simulation has no delays and caught a test enable tied low only from the zero start.
