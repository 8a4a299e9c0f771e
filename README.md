# Shieldbug-DCC

Shieldbug-DCC is the readout data concentrator of a tracker back-end board: one die takes the sixteen 8b10b links of two front-end hybrids (two DDR input lanes at 40 MHz), turns every hit into a 32-bit word, buffers the words per link in eight 1024x32 two-port SRAMs, packs them into 256-bit records and sends them to the board FPGA on two 8-bit output lanes with forwarded clocks. It is a flat full chip, `dcc_chip`, in IHP SG13G2 at a 100 MHz core clock, with its pad ring.

<img src="runs/r02_place.png" width="360" alt="placed dcc_chip">

**Status: placed, not routed, not signed off.** The RTL, testbench, model, constraints and the flow through placement are in place. Clock trees, routing, GDS and the full sign-off run are still to come.

## Targets

Figures are from run r02 (commit `e117697`, `runs/r02_pad_registers.rst`) unless the row says otherwise.

| target | limit | measured | state |
|---|---|---|---|
| record interval with records waiting | 18 core cycles | 18 (bench `test=workload`, mean 18.74, no word lost) | met in RTL simulation |
| standard cells | about 31,000 (estimate) | 24,911 without buffers and ties (r01), `NET_WIDTH` = 8 | below the estimate |
| utilization | 53% starting figure | 53.2% at the floorplan, 54.5% placed | met |
| core, die | square | core 2237.76 um, die 2963.52 um | |
| setup, slow corner, placed, ideal clocks | 0 ns | `clk_core` +0.456, `rx_clk_a` +1.555, `rx_clk_b` +1.554 | met at placement |
| setup, forwarded clocks | 0 ns | `tx_fclk0` +0.472, `tx_fclk1` +0.558 with propagated clocks (report of `27a7314` on the r02 placement) | met at placement; the tree must keep the inverter on the output flops' branch |
| hold, slow and fast corners | 0 ns | -0.484 (SRAM write-side hold time) | open until hold repair after the tree |
| insertion delay, every clock | 3.5 ns | not built | open |
| `clk_core` skew | 0.6 ns | not built | open |
| input lane capture spread | 0.5 ns per lane | not built | open |
| output lane data-to-clock skew | 1.0 ns per lane, both corners | not built | open |
| idle-to-full standard-cell power | 20% | 12.6% of flop clock load, estimated from `1_synth.v` (r01) | estimate only |
| static IR drop | 3% per rail | not run | open |
| DRC, LVS | no marker | not run | open |

## Tools

The project needs the installed sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS counts), Yosys with `read_slang`, OpenROAD, Verilator, KLayout, Python 3 with pytest, and the IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2` with `$FLOW_HOME/platforms/ihp-sg13g2`.

## Test command

`make ci` is the test command that `.ci/run` calls. It runs the model's tests, the four unit tests, `signoff run signoff/dcc_chip.toml --only lock,design,bench,mutants`, the flow through placement with its floorplan check, and `signoff run --early` on the placed database.

| target | what it does |
|---|---|
| `make test` | model tests (pytest) and unit tests in `tests/unit/` |
| `make bench` | the sign-off's function checks on the testbench |
| `make flow-place` | synthesis to detailed placement, reports and picture in `build/flow/dcc_chip/` |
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
- Clock trees, scan chain stitching, routing, GDS, the full sign-off run and the project's own skew, power, scan and reset scripts are not done yet.
- Known weaknesses found while writing the units: the packing path's one-record credit reserve has no directed test; a lane soft reset can count one spurious drop if a word meets the cleared read pointer in the few lane cycles before the lane enters reset; two line errors at one gated edge would be counted once (argued impossible, not asserted).
