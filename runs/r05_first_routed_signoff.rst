r05: first routed sign-off runs
===============================

Run from the working tree between ``8cc4129`` and ``7e987e2`` with 8 threads: the balanced tree, detailed route with fillers, the routed ECO and the sign-off command on ``6_final.odb`` without the decks. r05a is the first routed database; r05b followed the fixes below. The GDS of r05b was streamed, sealed and filled afterwards.

Clock balancing
---------------

In r04 the free registers and the small gated branches sat 0.8 ns ahead of the large gated branches. Two changes in the tree stage closed most of it. The large gates now take their clock from a feed tree that starts beside the trunk end (or the lane root), which saves four tree-builder levels. Every leaf more than 0.2 ns ahead of its domain's latest then gets a delay cell, in rounds. After extraction the leaves moved by up to 0.2 ns, so the routed ECO runs one more round on ``clk_core`` with the extracted parasitics.

.. list-table:: ``clk_core`` at the register clock pins after extraction, own clock check (ns)
   :header-rows: 1

   * - database
     - slow: insertion / spread
     - fast: insertion / spread
   * - r05a, tree-stage balancing only
     - 2.967 / 0.687
     - 1.424 / 0.353
   * - r05a with the ECO round
     - 2.966 / 0.404
     - 1.400 / 0.213
   * - r05b
     - 2.987 / 0.408
     - 1.443 / 0.252

What sign-off found
-------------------

The sign-off command on r05a (``--only`` everything but the decks, mutants, bench and coverage) reported:

- 901 nets with partial parasitics. Each balance net carried the name of its driver cell, and the SPEF reader then took the net's nodes for pins of that cell. The nets now have names of their own.
- 1070 ps of clock slew at the 32 lane capture flops (limit 150 ps at the typical corner). A delay cell and a synthesized ``inv_1`` each drove eight flops spread over 700 um of pads. After a first fix with ``buf_4`` and ``inv_4`` it still read 272 ps, so the capture flops now have ``buf_16`` and ``inv_16`` drivers, and every macro clock pin has a leaf buffer of its own (up to 190 ps on shared leaves).
- Lane A's capture flops 1.15 ns ahead of the domain's mean arrival, against 0.75 ns (``port_skew/func/slow_1p08V_125C/rx_clk_a``). A common delay cell now leads both capture edges.
- One setup path at -0.215 ns (``record_buffer.head`` to ``out_framer.tx_half``), which the flow's own session read 0.53 ns better, and 41 SRAM data inputs over their slew limit. The ECO now runs ``repair_design`` and setup repair with 0.4 ns of margin.
- 396 crossings with no entry, and equivalence failures from the scan flops. The crossings are listed and scan is declared as ``[[inserted]]``.

.. list-table:: r05b sign-off, worst slack (ns)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, slow
     - +0.262
     - +0.213
   * - func, typical
     - +0.650
     - +0.124
   * - func, fast
     - +0.769
     - +0.062
   * - shift, slow
     - +2.766
     - -0.041
   * - shift, fast
     - +4.212
     - +0.062

In r05b equivalence, RTL comparison, crossings, gate-level simulation, placement, grid, antennas, parasitics and clocks passed. Static IR drop was 0.38% (4.6 mV) on ``VDD`` fed from its eight supply pads, and the workload power 103.4 mW, of which 70.0 mW in the pads. Still open:

- 28 SRAM data inputs over their slew limit (``A_DIN[15]`` of FIFO 1 at 1.425 ns, limit 0.595 ns) and four repair buffers over 300 fF, after the ECO's hold buffers. The ECO now repairs slew once more after hold repair.
- Shift hold at -0.041 ns on one scan input, which routing took from the tree stage's 0.05 ns margin. The margin is now 0.15 ns.
- The top-layer item of the routing check counts the 41 ports, which are the bond pads on TopMetal2. ``make layers`` finds no signal or clock segment above Metal5.

Idle power
----------

The idle-to-full ratio read 20.68% on r05a, over the 20% limit. Clock-tree buffers took 3.56 mW of the 7.65 mW idle standard-cell power, nearly all ``buf_16`` from the tree builder. On one global-route database the ratio was 21.01% with the builder's ``buf_4``/``buf_8``/``buf_16`` list and 18.16% with ``buf_4`` and ``buf_8`` only, so the builder's trees now use the smaller two. That change was not routed before the full run (r06).
