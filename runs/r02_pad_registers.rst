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

Forwarded clocks
----------------

With ideal clocks the forwarded-clock groups read -3.66 and -3.58 ns, since only the data carries the output pad. The report stage now also times them with every clock propagated over the still unbuffered nets, so that the board clock pad, the inverter and both output pads are on their own sides (``place_forwarded_slow.rpt``, same placed database, report script of commit ``27a7314``):

::

   1.125    1.436 ^ u_pad_clk_core.u_cell/p2c (sg13g2_IOPadIn)
   0.737    2.173 ^ u_core.u_pack_path.u_out_framer.tx_half[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   4.099    6.461 ^ u_pad_tx0_data1.u_cell/pad (sg13g2_IOPadOut30mA)
   1.543    6.745 v u_pad_clk_core.u_cell/p2c (sg13g2_IOPadIn)
   0.222    6.967 ^ u_fclk0_invert.u_cell/Y (sg13g2_inv_4)
   3.779   10.746 ^ u_pad_tx_fclk0.u_cell/pad (sg13g2_IOPadOut30mA)
            0.472   slack (MET)

.. list-table:: Forwarded-clock slack at placement, propagated clocks (ns)
   :header-rows: 1

   * - group
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - ``tx_fclk0``
     - +0.472
     - +0.740
     - +0.803
     - +0.844
   * - ``tx_fclk1``
     - +0.558
     - +0.742
     - +0.841
     - +0.845

The output flops' branch of the tree adds to the data side only, unless the forwarded-clock inverter hangs on that same branch, as the floorplan plans. The clock tree stage must see to that, or the 0.47 ns is lost.

What is still open
------------------

- Hold misses: 0.94 ns of SRAM ``A_DIN`` hold time on the FIFO write side (-0.484 ns slow, -0.199 ns fast) and one ``clk_core`` endpoint at -0.016 ns. Hold is repaired after the clock tree.
- The output pads exceed their Liberty slew and capacitance limits at the 8 pF board load (34 items). They are listed under ``[[timing.macro_pin]]``, which the early run does not judge.
- Only 3 of the 376 SRAM pins lie on routing tracks (MPL-0002). Pin access is seen only at routing.
- The spine is densely packed while the east strip is empty. Global routing shows whether the channels and the spine have room.
