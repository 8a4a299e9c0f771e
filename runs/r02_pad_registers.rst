r02: pad-side registers and the registered FIFO fill
====================================================

Run from commit ``e117697`` with 8 threads: synthesis 27 s, floorplan 7 s, grid 34 s, placement 109 s.

.. image:: r02_place.png

The placed die: the two SRAM columns with their channels, the network spine between them, the TopMetal grid and the Metal5 straps over the macros. The hatched boxes are the channel-mouth blockages.

.. list-table:: Slow-corner setup slack at placement (ns)
   :header-rows: 1

   * - clock
     - r01
     - r02
   * - ``clk_core``
     - -0.386
     - +0.456
   * - ``rx_clk_a``
     - -0.572
     - +1.555
   * - ``rx_clk_b``
     - -0.054
     - +1.554
   * - ``tx_fclk0``
     - -3.589
     - -3.664
   * - ``tx_fclk1``
     - -3.611
     - -3.578

::

  pad-side registers fixed: 49
  cells without buffers and ties 25192 (563625 um2), of which scan flops 5718
  buffers 4394 (34784 um2), ties 2080 (15096 um2)
  core 5007570 um2, utilization 54.5% (standard cells and macros over the core)
  PASS: 3_place.odb keeps to the floorplan and scan plan

The worst ``clk_core`` path now starts at the lane hold (``dcc_lane_ctrl``) and ends in the ``HIGH_WATER`` maximum with 0.456 ns to spare. The lane inputs reach their capture flops straight from the pad (10.054 ns arrival against 11.609 ns required).

What is still open
------------------

- ``tx_fclk0/1`` setup reads -3.6 ns with ideal clocks, for the reason given under r01. With the forwarded clock's pad in its latency, the data-to-clock window of the specification leaves about 2 ns for the output flops' branch of ``clk_core``; this is judged after the tree.
- Hold misses: 0.94 ns of SRAM ``A_DIN`` hold time on the FIFO write side (-0.484 ns slow, -0.199 ns fast) and one ``clk_core`` endpoint at -0.016 ns. Hold is repaired after the clock tree.
- The output pads exceed their Liberty slew and capacitance limits at the 8 pF board load (34 items). They are listed under ``[[timing.macro_pin]]``, which the early run does not judge.
- Only 3 of the 376 SRAM pins lie on routing tracks (MPL-0002). Pin access is seen only at routing.
- The spine is densely packed while the east strip is empty. Global routing shows whether the channels and the spine have room.
