r06: full make signoff from a clean checkout
============================================

``make signoff THREADS=8 RECORD=--record`` ran on a clean clone of ``7e987e2`` with an empty build folder. It took 6,638 s of wall time (1 h 51 min): 44 min for the flow from synthesis to the hand-off views, 59 min for the sign-off command (DRC alone 59 min) and 8 min for the own checks. The flow's stage times were synthesis 27 s, placement 109 s, clock trees 163 s, global route 109 s, detailed route 867 s, routed ECO 999 s, GDS 200 s and hand-off views 90 s.

The sign-off command's verdict was SIGNOFF FAIL, for the pending list and not for the layout: it still carried DRC and LVS rows from r05b, both of which passed, and had no row for the clock slew item below. The list was brought up to date in ``3173a96``, and the sign-off command alone was run again on the same build (r06b, below).

r06b: ``signoff run signoff/dcc_chip.toml --record`` from a clone of ``3173a96`` on the r06 build gave SIGNOFF OPEN in 3,570 s: 24 checks passed (DRC in 3,468 s), and routing, slack, clocks and electrical are open, each under its row in ``signoff/pending``.

Results
-------

.. list-table:: Worst slack from the sign-off command (ns)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, slow
     - -0.207
     - +0.097
   * - func, typical
     - +0.635
     - +0.078
   * - func, fast
     - +0.762
     - +0.052
   * - shift, slow
     - +2.648
     - +0.080
   * - shift, typical
     - +3.626
     - +0.078
   * - shift, fast
     - +4.170
     - +0.052

.. list-table:: Per-lane skew table, ``make clock-check`` on the extracted final layout (ns)
   :header-rows: 1

   * - lane
     - measure
     - slow
     - fast
     - limit
   * - A (input)
     - ``rx_clk_a`` spread over 16 capture flops
     - 0.171
     - 0.064
     - 0.5
   * - B (input)
     - ``rx_clk_b`` spread over 16 capture flops
     - 0.180
     - 0.089
     - 0.5
   * - 0 (output)
     - data and forwarded clock over nine pads
     - 0.466
     - 0.192
     - 1.0
   * - 1 (output)
     - data and forwarded clock over nine pads
     - 0.336
     - 0.133
     - 1.0

.. list-table:: Clock insertion from the pad and ``clk_core`` skew (ns)
   :header-rows: 1

   * - clock
     - slow: insertion / spread
     - fast: insertion / spread
   * - ``clk_core``
     - 2.934 / 0.321
     - 1.398 / 0.232
   * - ``rx_clk_a``
     - 3.311 / 0.846
     - 1.690 / 0.653
   * - ``rx_clk_b``
     - 2.464 / 0.589
     - 1.059 / 0.206

The sign-off command's own ``clock_skew_ns`` figure reads 0.882 ns; it comes from the timer's skew report over all clocks and paths, while the specification's ``clk_core`` skew is the arrival spread over its registers, measured above.

Own checks, all passed: the scan shift simulation (16 of 16 chains, 5,718 flops), the clock check, utilization (53.5% at the floorplan, 56.4% final), the four-state reset check on the final netlist, signal layers (0 of 573,324 segments above Metal5) and the idle-to-full power ratio, 17.90% (idle 6.462 mW, workload 36.098 mW; r05a read 20.68% with the builder's ``buf_16`` trees).

Sign-off passed design, size, structure, placement, crossings, bench, grid, antenna, parasitics, equivalence, corners, gate-level simulation, macros, constraints, exceptions, SDC, power (101.9 mW, 70.0 mW of it in the pads), coverage, routing but one item, IR drop (``VDD`` 0.35%, ``VSS`` 0.37%, 4.4 mV, fed from the supply pads), RTL comparison, mutants, LVS and DRC. DRC left out 1,098 Pad.fR markers inside the kit's pad cells, where a bond pad meets its I/O cell.

Still open
----------

- Setup -0.207 ns at the slow corner, one path from ``out_framer.active`` to ``out_framer.tx_half[11]``. The ECO's own session, with the same SDC and extraction rules, read the routed layout at +0.351 ns, so its 0.4 ns repair margin did not reach the path. The difference was not traced.
- Electrical: 32 pins over their slew limit at the slow corner, worst the read enables of FIFO 0's SRAM (2.12 ns, limit 0.595 ns), and five repair buffers over 300 fF. The ECO's two ``repair_design`` rounds leave long SRAM input nets.
- Clock slew 150.72 ps at the typical corner on three clock pins (limit 150 ps), on a ``buf_8`` leaf of the low-power tree.
- The routing check's top-layer item counts the 41 ports, the bond pads on TopMetal2 (``tool:`` row); ``make layers`` stands in.

The pin datatype copy from 16 to 20 that some flows need was not written: the streamed GDS carries pins on datatype 2 over drawn metal, and the kit's datatype 20 is a mask layer.

``runs/signoff.csv`` holds the 15 main figures of this run, written by ``signoff run --record``; the record check compares later runs with it.
