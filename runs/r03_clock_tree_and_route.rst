r03: scan chains, clock trees, global and detailed route
========================================================

Run from commit ``124ad27`` (stage scripts ``scan.tcl``, ``cts.tcl``, ``cts_shift.tcl``, ``grt.tcl``, ``route.tcl``) with 8 threads, a clean rebuild from ``1_synth.v`` into its own results folder. Stage times: scan 14 s, clock trees 40 + 10 s, global route 49 s, detailed route 373 s.

.. image:: r03_grt_congestion.png
   :width: 480

Global-route congestion over the placed die: the network spine runs at 70 to 90% of its routing cells, the channels well below.

Scan
----

All 5,718 flops are on sixteen chains, each inside one clock domain. ``check_scan.tcl`` traces each chain from its scan-out pad back to its scan-in pad, and failed on two broken databases (two scan inputs swapped, one left open).

.. list-table::
   :header-rows: 1

   * - domain
     - chains
     - scan in
     - scan out
     - length
   * - ``rx_clk_a``
     - 3
     - ``rx_a_data[2:0]``
     - ``tx1_data[7:5]`` through scan-out muxes
     - 386
   * - ``rx_clk_b``
     - 3
     - ``rx_b_data[2:0]``
     - ``tx0_data[2:0]`` through scan-out muxes
     - 386 to 387
   * - ``clk_core``
     - 10
     - ``rx_a_data[7:3]``, ``rx_b_data[7:3]``
     - ``tx0_data[7:3]``, ``tx1_data[4:0]``, each ending on the output flop of its pad
     - 340 to 341

No chain ends on the first stage of a synchronizer or on a reset synchronizer. Each lane's falling-edge capture flops lead its first chain.

Clock trees
-----------

``clk_core`` has a trunk of three ``buf_16`` from its north pad to the core centre, with the tree builder below it. Each input lane drives its 8 rising capture flops through ``sg13g2_dlygate4sd3_1`` and its 8 falling ones through the clock inverter. Each output lane has one branch for its 8 data flops and its forwarded-clock inverter.

.. list-table:: Clock arrival at register clock pins, slow corner, after the tree (ns)
   :header-rows: 1

   * - clock
     - min
     - mean
     - max
     - spread
     - limit
   * - ``clk_core``
     - 2.032
     - 3.417
     - 4.109
     - 2.077
     - 3.5 insertion, 0.6 skew
   * - ``rx_clk_a``
     - 2.356
     - 3.214
     - 3.617
     - 1.260
     - 3.5 insertion
   * - ``rx_clk_b``
     - 1.762
     - 2.692
     - 3.319
     - 1.557
     - 3.5 insertion

::

  rx_clk_a   capture flops 16, clock arrival 2.360 to 2.552 ns, spread 0.192 ns
  rx_clk_b   capture flops 16, clock arrival 2.196 to 2.368 ns, spread 0.172 ns
  tx0 data at pads 7.799 to 8.328 ns, forwarded clock 8.130 ns (rising, less 5 ns), data less clock -0.331 to 0.198 ns
  tx1 data at pads 6.893 to 7.257 ns, forwarded clock 7.172 ns (rising, less 5 ns), data less clock -0.279 to 0.085 ns

The lane capture spread (0.19 ns against 0.5) and the output data-to-clock skew (0.53 ns against 1.0) are met at the slow corner, and at the fast corner (0.10 and 0.22 ns). ``clk_core`` misses both of its limits: the 1,576 registers of the packing branch sit behind their gate at 3.9 to 4.2 ns, while ungated registers sit at 2.2 to 2.6 ns, and the tree builder does not balance the gated branches against each other once the nets are listed. Putting the root gates at the trunk end, as planned, made the spread worse (2.19 ns) and was taken out. The matched delay of the output data branch was left out, since the data already lies within 0.33 ns of the forwarded clock and the delay would only cost setup. ``rx_clk_a`` reaches 3.617 ns at its deepest gated register, over the 3.5 ns cap.

Timing
------

.. list-table:: Worst slack in ns, setup / hold, one corner per session
   :header-rows: 1

   * - clock
     - after tree, slow
     - after tree, fast
     - global route, slow
     - global route, fast
   * - ``clk_core``
     - +0.202 / +0.295
     - +5.158 / +0.051
     - +0.340 / +0.257
     - +5.331 / +0.051
   * - ``rx_clk_a``
     - +2.973 / +0.129
     - +2.727 / +0.051
     - +3.284 / +0.080
     - +2.951 / +0.058
   * - ``rx_clk_b``
     - +2.947 / +0.102
     - +3.066 / +0.051
     - +2.928 / +0.084
     - +3.031 / -0.145
   * - ``tx_fclk0``
     - +0.312 / +0.494
     - +0.704 / +0.778
     - +0.310 / +0.514
     - +0.717 / +0.790
   * - ``tx_fclk1``
     - +0.405 / +0.550
     - +0.749 / +0.797
     - +0.378 / +0.567
     - +0.743 / +0.800

Shift mode meets setup by 9.6 ns or more and hold by +0.051 ns at both corners after the tree; at global route, fast hold reads -0.145 ns on the same five ``rx_clk_b`` paths. These are lane B paths from ungated registers into the gated branch, about 0.8 ns later; repair left 0.05 ns of margin in a session with both corners loaded, and legalization and the incremental re-route took it.

Hold repair added 1,086 buffers at the tree and 190 at global route. Repair leaves the output lane ports out (a flow-only false path, with the reason in ``cts.tcl``): with both corners loaded the forwarded clocks' latency mixes them, so the lanes are balanced on the tree and judged one corner at a time.

Routing
-------

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          403597         87043           21.57%             0 /  0 /  0
  Metal3          700962        120642           17.21%             0 /  0 /  0
  Metal4          976961         84516            8.65%             0 /  0 /  0
  Metal5         1261633         43931            3.48%             0 /  0 /  0

Detailed route finished with no violation: 2.45 m of wire, 257,766 vias. Antenna repair put in 10 diodes and a jumper, and 11 nets (15 pins) still break the antenna rule. Each signal port has two pins from the floorplan (bond pad and a 3 um strip at the pad cell), and the router takes one (DRT-0302), so ``route.tcl`` removes the strip; that belongs in the floorplan stage.

With an extraction of our own (the platform's RC rules, one SPEF for both corners, run outside the flow), setup is met everywhere after detailed route (``clk_core`` +0.284, ``tx_fclk0`` +0.355 at the slow corner). Fast-corner hold reads -0.041 ns on ``clk_core`` (4 paths into the FIFO 0 capture word) and +0.008 ns on ``rx_clk_b``. These figures were not made by ``signoff``.

Not run
-------

Post-route repair, the remaining antennas, fill, seal ring, GDS, the scan shift simulation, and the full ``signoff`` run.
