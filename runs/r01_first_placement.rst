r01: first full-size synthesis and placement
============================================

The first run took the whole RTL at ``NET_WIDTH`` = 8 through synthesis, floorplan, grid, scan swap and placement on the designed floorplan, with 4 threads.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells without buffers and ties
     - 24,911 (first run 24,875, before a lane receiver change)
   * - their area
     - 472,437 um2
   * - flops
     - 5,558
   * - SRAMs
     - 8, 2,113,338 um2
   * - core, die
     - 2237.76 um, 2963.52 um square, 53.2% at the floorplan

The estimate in the plan was about 31,000 cells. ``NET_WIDTH`` = 8 is the widest network, and a width of 4 takes the packing path from 7,138 to 6,364 kit-mapped cells (unit synthesis), so 8 is the width nearest the estimate and stays.

Idle power estimate
-------------------

``flow/scripts/flop_load.py`` counts the flops behind each clock root in ``1_synth.v`` and weights them by their clock rate. In idle every gate is taken as closed; under the workload the lane gates, the read-side gates, the packing gate and the framer gate are taken as open and the command decoder's gates as closed.

::

  core_clk_core    ungated                                                         252
  core_rx_clk_a    ungated                                                         287
  core_rx_clk_b    ungated                                                         287
  flops 5718
  idle flop clock load 48160 flop-MHz, workload 383480 flop-MHz, ratio 12.6%

The estimate is 12.6% of the workload's flop clock load, inside the plan's 15% budget and the 20% limit. It leaves out the clock tree, data switching and leakage, and is replaced by the measured ratio once the final netlist is simulated. The script stops on a flop whose clock it cannot trace to a known root (seen on a netlist with one clock pin renamed).

Placed timing
-------------

::

  group          check    wns_ns     tns_ns   failing
  clk_core       setup    -0.386     -4.339        22
  rx_clk_a       setup    -0.572     -3.697        10
  rx_clk_b       setup    -0.054     -0.129         4
  tx_fclk0       setup    -3.589    -28.707         8

- ``clk_core``: the worst path ran from a write-pointer synchronizer through the Gray decode and the fill subtract of ``dcc_link_fifo`` into the 16-input maximum of ``dcc_high_water``, 9.717 ns against 9.331 ns required.
- ``rx_clk_a``: ``rx_a_data[2]`` reached its falling-capture flop through 0.874 ns of pad and two ``buf_16``, since the placer had put the capture flops about 1 mm from their pads. The required time also carried 1.25 ns of duty-cycle uncertainty on top of the 0.5 ns.
- ``tx_fclk0/1``: before the tree only the data path carries the output pad (4.1 ns at 8 pF), not the forwarded clock's own pad.

Fixes for r02
-------------

- The FIFO fill is a register (``73aa928``), so the Gray decode and subtract leave the maximum's cycle.
- The lane capture flops, the output lane flops and the ``cmd_in`` capture flop are fixed beside their pads before global placement (``flow/scripts/io_flops.tcl``), as the floorplan asks (within 50 um).
- The lane clocks lose the duty-cycle term: the pad window is given around every edge, so the hybrid's duty cycle is already inside it.
