r04: gated clock branches built by the tree stage
=================================================

Run from commit ``990baf1``, from the r03 scan database through the tree and global route, with 8 threads. Detailed route was not run.

Cause
-----

In r03 the trunk end was reached at 1.16 ns and the packing gate's clock pin at 2.18 ns. Below the gate the tree builder made a binary tree of ``buf_16``, fanout 2 with single-fanout repeaters, 9 to 10 buffers deep, which put the 1,576 registers at 3.76 to 4.12 ns. The FIFO read gates (134 registers each) had the same shape and reached 3.7 ns. Its clustering options changed no arrival.

Fix
---

Every clock gate with more than 64 registers now gets its tree from the stage script: a ``buf_16`` beside the gate and ``buf_16`` levels of fanout 8 at most below it, each buffer at the centre of its group, the groups made by halving along the longer side. The packing branch is 4 buffers deep, each FIFO read branch 3. Hold repair keeps 0.1 ns of margin before global route and 0.15 ns at global route.

.. list-table:: clk_core arrival at register clock pins (ns), min / mean / max / spread
   :header-rows: 1

   * - stage, corner
     - r03
     - r04
   * - tree, slow
     - 2.032 / 3.417 / 4.109 / 2.077
     - 2.223 / 3.046 / 3.508 / 1.285
   * - tree, fast
     - 0.928 / 1.802 / 2.263 / 1.335
     - 1.100 / 1.667 / 2.087 / 0.986
   * - global route, slow
     - 1.916 / 3.124 / 3.952 / 2.036
     - 2.086 / 2.807 / 3.199 / 1.113
   * - global route, fast
     - 0.883 / 1.470 / 1.806 / 0.922
     - 0.948 / 1.384 / 1.627 / 0.679

.. list-table:: Worst slack after global route (ns), setup / hold
   :header-rows: 1

   * - clock
     - slow, r03
     - slow, r04
     - fast, r03
     - fast, r04
   * - ``clk_core``
     - +0.340 / +0.257
     - +0.308 / +0.357
     - +5.331 / +0.051
     - +5.341 / +0.099
   * - ``rx_clk_a``
     - +3.284 / +0.080
     - +2.494 / +0.214
     - +2.951 / +0.058
     - +2.571 / +0.062
   * - ``rx_clk_b``
     - +2.928 / +0.084
     - +2.869 / +0.280
     - +3.031 / -0.145
     - +2.946 / -0.063
   * - ``tx_fclk0``
     - +0.310 / +0.514
     - +0.306 / +0.509
     - +0.717 / +0.790
     - +0.714 / +0.788
   * - ``tx_fclk1``
     - +0.378 / +0.567
     - +0.365 / +0.580
     - +0.743 / +0.800
     - +0.735 / +0.807

Global route keeps zero overflow (Metal2 21.7%). The lane capture spread (0.19 and 0.17 ns) and the output data-to-clock skew (-0.33 to +0.20 ns) are unchanged.

Still open
----------

- ``clk_core`` after the tree: 3.508 ns, 8 ps over the cap, and a spread of 1.29 ns against 0.6. Ungated registers sit at 2.1 to 2.7 ns and the large gated branches at 3.0 to 3.5 ns, so the early branches need delay or the gates must hang higher on the trunk. Some leaf groups span about 440 um.
- Fast hold misses on two ``rx_clk_b`` paths (-0.063 ns) into ``u_lane_b.g_link[1].u_rx``. Their capture clock is late on one ungated leaf of the lane B tree whose input net carries 0.366 pF. That leaf wants re-clustering; more margin does not reach it.
- Worse than r03: the fast-corner lane clocks after the tree (``rx_clk_a`` maximum 1.874 to 2.140 ns), ``clk_core`` slow setup after the tree (+0.202 to +0.130 ns), and 452 hold buffers at global route against 190.
