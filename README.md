# Shieldbug-DCC

Shieldbug-DCC is the readout data concentrator of a tracker back-end board: one die takes the sixteen 8b10b links of two front-end hybrids (two DDR input lanes at 40 MHz), turns every hit into a 32-bit word, buffers the words per link in eight 1024x32 two-port SRAMs, packs them into 256-bit records and sends them to the board FPGA on two 8-bit output lanes with forwarded clocks. It is a flat full chip, `dcc_chip`, in IHP SG13G2 at a 100 MHz core clock, with its pad ring.

<img src="runs/r02_place.png" width="360" alt="placed dcc_chip">

**Status: routed, not signed off.** The RTL, testbench, model, constraints and the flow through detailed routing are in place (run r03, tree improved in r04). Hold closure, the `clk_core` tree's insertion and skew, antennas, fill, seal ring, GDS and the full sign-off run are still to come.

## Targets

Each figure names its run; run records are in `runs/`.

| target | limit | measured | run | state |
|---|---|---|---|---|
| record interval with records waiting | 18 core cycles | 18 (mean 18.74, no word lost) | bench `test=workload`, `b303ddf` | met in RTL simulation |
| standard cells | about 31,000 (estimate) | 24,911 without buffers and ties, `NET_WIDTH` = 8 | r01 | below the estimate |
| utilization | 53% starting figure | 53.2% at the floorplan, 54.5% placed, 56.2% after global route | r02, r03 | met |
| core, die | square | core 2237.76 um, die 2963.52 um | r02 | |
| setup, slow corner | 0 ns | worst +0.306 (`tx_fclk0`) after global route, propagated clocks | r04 | met at global route |
| hold, slow and fast corners | 0 ns | -0.063 (fast, 2 `rx_clk_b` paths) after global route | r04 | open |
| insertion delay, every clock | 3.5 ns | after the tree (slow): `clk_core` 3.508, `rx_clk_a` 3.552, `rx_clk_b` 3.228; at global route 3.199, 3.128, 2.826 | r04 | open (8 and 52 ps over after the tree) |
| `clk_core` skew | 0.6 ns | 1.29 (slow), 0.99 (fast) arrival spread after the tree | r04 | open |
| input lane capture spread | 0.5 ns per lane | 0.19 (slow), 0.10 (fast) | r03 | met after the tree |
| output lane data-to-clock skew | 1.0 ns per lane, both corners | 0.53 (slow), 0.22 (fast) | r03 | met after the tree |
| idle-to-full standard-cell power | 20% | 12.6% of flop clock load, estimated from `1_synth.v` | r01 | estimate only |
| static IR drop | 3% per rail | not run | | open |
| DRC, LVS | no marker | router: 0 violations; 11 nets over the antenna rule; KLayout decks not run | r03 | open |

## Tools

The project needs the installed sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS counts), Yosys with `read_slang`, OpenROAD, Verilator, KLayout, Python 3 with pytest, and the IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2` with `$FLOW_HOME/platforms/ihp-sg13g2`.

## Test command

`make ci` is the test command that `.ci/run` calls. It runs the model's tests, the four unit tests, `signoff run signoff/dcc_chip.toml --only lock,design,bench,mutants`, the flow through placement with its floorplan check, and `signoff run --early` on the placed database.

| target | what it does |
|---|---|
| `make test` | model tests (pytest) and unit tests in `tests/unit/` |
| `make bench` | the sign-off's function checks on the testbench |
| `make flow-place` | synthesis to detailed placement, floorplan check and `signoff --early`, in `build/flow/dcc_chip/` |
| `make -C flow scan check_scan cts cts_report grt grt_report route` | scan chains, clock trees, global and detailed route (run r03) |
| `make reset-x` | four-state reset check of the synthesized netlist in Icarus |
| `make early` | `signoff --early` on the placed database, both modes |
| `make vectors` | regenerates `tests/cases/model/` from the model |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; kit cells only in the `dcc_sram_2p`, `dcc_clock_gate`, `dcc_clock_invert`, `dcc_sync`, `dcc_reset_sync` and `dcc_pad_*` wrappers |
| `tb/` | the top-level testbench, written from `doc/interface.rst` |
| `model/` | Python reference model and the vector generator |
| `tests/` | model tests, unit tests, model vectors (`tests/cases/model/`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD stage scripts and their Makefile |
| `signoff/` | sign-off configuration, the locked limits, open items (`signoff/pending`) |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |

## Open items

- The locked limits give `cells = 62000`, twice the specification's estimate of about 31,000; the lock is kept unchanged and the row `lock_cells` in `signoff/pending` says so.
- Not done yet: hold repair after routing, a balanced `clk_core` tree, antenna closure, fill, seal ring, GDS, the full sign-off run, the scan shift simulation, the measured idle power ratio and IR drop.
- Mutants: 26 of 30 and 15 of 20 caught (bars 85% and 70%). The survivors are power-saving enables stuck on (no output changes), a reset left off registers that the running clock clears during `rst_n`, one bit of the read-credit count, and a reset synchronizer released one cycle early.
- Known weaknesses found while writing the units: the packing path's one-record credit reserve has no directed test; a lane soft reset can count one spurious drop if a word meets the cleared read pointer in the few lane cycles before the lane enters reset; two line errors at one gated edge would be counted once (argued impossible, not asserted).
