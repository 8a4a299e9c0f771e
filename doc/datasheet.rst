Shieldbug-DCC data sheet
========================

``dcc_chip`` takes the sixteen 8b10b links of two front-end hybrids on two DDR input lanes at 40 MHz and sends their hits to the board FPGA as 32-bit words on two 8-bit output lanes with forwarded clocks, at a 100 MHz core clock. This sheet gives the figures of the final layout as the board sees them. The pads, registers and stream formats are in the interface note, the pad positions in the pad list, and the board's side of each interface in the integration note.

Every table and figure names the run and commit it comes from. The 111 MHz grade and the compact part have sections of their own near the end. The current figures are those of revision 1.1, from run r15: the ECO's final database built by ``make eco-handoff`` at ``b877fa7``, with the sign-off of its release run. The power-ratio simulation ran on the same database (byte for byte) from ``a465894``. The figures of revision 1.0 (run r14 at ``cc25409``) are in the data sheet of ``e33694f``. ``make datasheet RUN=<run>`` prints every figure of this sheet in one go, in blocks that open with the same comment (``.. datasheet: <name>``) as the blocks below, so a later run is taken over by replacing each block with the printed one.

Sources and corners
-------------------

.. list-table::
   :header-rows: 1

   * - figures
     - source
   * - pad timing, output edges, forwarded-clock insertion, ``rst_n`` and ``scan_en`` delays
     - ``flow/scripts/datasheet.tcl``: OpenSTA in OpenROAD on ``6_final.odb``, one session per corner, with ``constraints/dcc_chip.func.sdc``, propagated clocks and the SPEF of that corner
   * - clock insertion, ``clk_core`` skew, per-lane skew
     - ``make clock-check`` (the reports ``6_final_insertion_slow.txt`` and ``_fast.txt``)
   * - standard-cell, pad and SRAM power, idle-to-full ratio
     - ``make power-ratio`` at the typical corner, with the activity of the bench runs ``test=idle`` and ``test=workload`` on the final netlist
   * - total power, IR drop, reset recovery
     - the sign-off command's report of the run
   * - record interval
     - the output of the bench run ``test=workload``, on the RTL (sign-off) and on the final netlist (``make power-ratio``)
   * - scan chains
     - the chain table of the scan stage (``scan_chains.txt``)

The slow corner is the kit's ``slow_1p08V_125C`` Liberty (pads at 3.0 V) with the nominal extraction's capacitance scaled by 1.12, the fast corner ``fast_1p32V_m40C`` (pads at 3.6 V) with 0.88, the same convention as the sign-off. ``make datasheet`` reads ``6_final_slow.spef`` and ``6_final_fast.spef`` beside ``6_final.spef``.

Figures marked as estimates rest on views that do not cover them well. Power is computed at the typical corner only. The SRAM's Liberty books the energy of each access on the rising edge of the port's clock, under the condition that the port's enables are asserted at that edge (58.9 pJ for a write with ``MEN & WEN & !REN``, 48.3 pJ for a read with ``MEN & !WEN & REN``, at the typical corner). ``dcc_sram_2p`` drives ``A_MEN`` and ``A_WEN`` from one net and ``B_MEN`` and ``B_REN`` from another. The timer takes the probability of a condition as the product of its pins' own duties, so it books each access at the square of the enable's duty: 0.133 squared on the write port and 0.048 squared on the read port under the workload. The timer's figure for the eight macros, about 0.4 to 0.6 mW, is therefore too low. ``tests/power/sram_activity.py`` counts the asserted edges in the workload's dump instead: 42.7 M writes and 42.7 M reads a second, each word written and read once, which the Liberty prices at 4.72 mW (4.57 mW of it on the clock edges) and 0.005 mW of leakage (grade 111, run r22; the bench keeps the hit rate per second at either period). The sign-off's SRAM power, the totals that contain it, the supply currents and the IR drop are therefore estimates below the true figures, and the larger figures are given beside them where a section states them. The SRAM's fast view is at -55 C against -40 C for the other cells, which bears on none of the pad figures, since no pad path passes an SRAM.

Input lanes
-----------

Each data pad of a lane feeds a rising-edge and a falling-edge capture flop. The table gives how long the data must be stable at the pads before and after each lane clock edge. Both count from the ideal edge at the clock pad, with the SDC's clock uncertainty (0.5 ns for setup, 0.05 ns for hold), the 5% derates and the SDC's driving cell (``sg13g2_buf_4``) on every input. A negative figure means that the data may change on that side of the edge. The board gives 3.5 ns on each side (interface note, Pad timing), so the difference from 3.5 ns is the margin. The pad that sets each figure is in ``figures_slow.tsv`` and ``figures_fast.tsv`` of the build folder.

.. datasheet: input lanes

.. list-table:: Input lanes, data stable at the pads before and after each lane clock edge (ns), r15 at ``b877fa7``
   :header-rows: 1

   * - lane, edge
     - before, slow
     - after, slow
     - before, fast
     - after, fast
   * - A, rising
     - 0.612
     - 1.830
     - 0.448
     - 0.815
   * - A, falling
     - 0.684
     - 1.753
     - 0.474
     - 0.764
   * - B, rising
     - 0.768
     - 1.883
     - 0.526
     - 0.842
   * - B, falling
     - 0.517
     - 1.805
     - 0.435
     - 0.787

Output lanes
------------

Data leaves from rising-edge flops on ``clk_core``, and the rising edge of the forwarded clock comes from the falling ``clk_core`` edge, so each bit is centred on a rising ``tx_fclk`` edge. The table gives how long the data is valid at the pads before and after each rising ``tx_fclk`` edge at the lane's own clock pad, with 8 pF on every output. The SDC's uncertainty between ``clk_core`` and the forwarded clocks (1.0 ns for setup and 0.55 ns for hold, the board clock's duty-cycle error included) is counted against the chip. The interface note asks for 3.0 ns on each side.

.. datasheet: output lanes

.. list-table:: Output lanes, data valid at the pads before and after each rising ``tx_fclk`` edge, 8 pF (ns), r15 at ``b877fa7``
   :header-rows: 1

   * - lane
     - before, slow
     - after, slow
     - before, fast
     - after, fast
   * - 0
     - 3.379
     - 3.508
     - 3.765
     - 3.776
   * - 1
     - 3.425
     - 3.497
     - 3.785
     - 3.771

.. datasheet: output edges

.. list-table:: Output edges at the pads, 10 to 90%, 8 pF (ns), r15 at ``b877fa7``
   :header-rows: 1

   * - pads
     - rise, slow
     - fall, slow
     - rise, fast
     - fall, fast
   * - ``tx0_data``, ``tx_fclk0``
     - 2.090
     - 2.261
     - 1.020
     - 1.096
   * - ``tx1_data``, ``tx_fclk1``
     - 2.090
     - 2.261
     - 1.020
     - 1.096
   * - ``cmd_phase``
     - 2.090
     - 2.261
     - 1.020
     - 1.097

Command interface
-----------------

``cmd_in`` is sampled at every second rising ``clk_core`` edge, those at which ``cmd_phase`` falls, so each sample covers a 20 ns window. The table gives the span after the rising ``clk_core`` edge that opens a window within which ``cmd_in`` may change, and when ``cmd_phase`` changes at its pad. The interface note asks the board to change ``cmd_in`` between 2.0 ns and 9.0 ns after that edge, and promises that ``cmd_phase`` changes 9.0 ns or less after it. The SDC times ``cmd_in`` as a multicycle path of 2 for setup and 1 for hold, with the decoder's ``capture_alternate`` assertion behind it.

.. datasheet: command

.. list-table:: Command interface, times after the rising ``clk_core`` edge at its pad (ns), r15 at ``b877fa7``
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - ``cmd_in`` may change from
     - 1.353
     - 0.636
   * - ``cmd_in`` may change until
     - 19.634
     - 19.745
   * - ``cmd_phase`` changes from
     - 7.107
     - 2.798
   * - ``cmd_phase`` changes until
     - 8.263
     - 3.532

Reset
-----

``rst_n`` is asynchronous and active low. The interface note (Resets, Command packets) sets its use:

- the minimum length is 250 ns with all three clocks running;
- the output lanes send idle words from at most four core cycles after ``rst_n`` falls, and the forwarded clocks keep running;
- each clock domain leaves reset through its own two-flop synchronizer, at most three cycles of its own clock after ``rst_n`` rises;
- the first command start bit is accepted 20 core cycles or more after ``rst_n`` rises, with ``cmd_in`` high from the rise until then.

The table gives the asynchronous path from the pad to the synchronizers, which the SDC bounds to 5 ns.

.. datasheet: reset

.. list-table:: Reset, ``rst_n`` pad to the clear pins of the reset synchronizers (ns), r15 at ``b877fa7``
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - latest arrival
     - 1.231
     - 0.482
   * - slack against the SDC's 5 ns bound
     - 3.361
     - 4.383

In r15 at ``b877fa7``, the sign-off's recovery check reads a worst slack of 2.937 ns (slow, from u_core.u_reset_sync_core.chain[1]), 4.014 ns (typical), 4.383 ns (fast).

Clocks
------

Insertion is the latest arrival at a register clock pin, counted from the clock's edge at its pad, and the spread is the latest less the earliest arrival over the domain's registers (a falling-edge register counts from the falling edge). The specification's limits are 3.5 ns of insertion on every clock and 0.6 ns of ``clk_core`` skew. For a forwarded clock the insertion is its rising edge at its own pad, counted from the falling ``clk_core`` edge at the clock pad. The clock check also takes ``clk_core`` skew over the launch-capture pairs that the timer checks, with the SDC's derates (late launch, early capture) less the common-path pessimism.

Each output lane's skew covers the rising and the falling transition at each of its eight data pads and the rising transition at its forwarded clock's pad, less half a period. It is given two ways, each held to 1.0 ns: the spread of late arrivals, and the worst pair of one transition's late arrival and another's early arrival under the SDC's 5% derates, less the common-path pessimism at the last clock tree pin that the two share. Every pad's four arrivals are in the clock check's ``6_final_output_lanes_slow.txt`` and ``_fast.txt``. The lane skew blocks of every section come from r33, whose final databases are byte for byte those of the runs that each section names. Lane 0's derated figure is over 1.0 ns at the slow corner on every part but the grade: ``tx0_data[0]`` to ``[2]`` pass the scan-out multiplexers of three lane-domain chains and reach their pad cells about 0.4 ns after the other five bits, and each pad falls 0.13 to 0.17 ns ahead of its rise. The grade puts a multiplexer of the same kind ahead of every other data pad (specification, Speed grade 111). It is an open item. The board's window at the pads is the output lanes table above, which the timer computes with the same derates.

.. datasheet: clocks

.. list-table:: Clock insertion from the pad, latest arrival and late-arrival spread (ns), r15 at ``b877fa7``
   :header-rows: 1

   * - clock
     - insertion, slow
     - spread, slow
     - insertion, fast
     - spread, fast
   * - ``clk_core``
     - 3.220
     - 0.375
     - 1.432
     - 0.170
   * - ``rx_clk_a``
     - 3.061
     - 0.792
     - 1.337
     - 0.390
   * - ``rx_clk_b``
     - 2.638
     - 0.670
     - 1.143
     - 0.297
   * - ``tx_fclk0``, at its pad
     - 8.041
     - one pad
     - 3.478
     - one pad
   * - ``tx_fclk1``, at its pad
     - 7.938
     - one pad
     - 3.447
     - one pad
   * - ``clk_core`` skew, worst derated pair less CRPR
     -
     - 0.468
     -
     - 0.232

.. datasheet: lane skew

.. list-table:: Per-lane skew, ``make clock-check`` (ns), r33 at ``1cf623d``
   :header-rows: 1

   * - lane
     - measure
     - slow
     - fast
     - limit
   * - A, input
     - rx_clk_a at capture flops
     - 0.191
     - 0.088
     - 0.5
   * - B, input
     - rx_clk_b at capture flops
     - 0.177
     - 0.097
     - 0.5
   * - 0, output
     - both data edges, late arrival spread
     - 0.628
     - 0.526
     - 1.0
   * - 0, output
     - both data edges, derated, less CRPR
     - 1.077
     - 0.695
     - 1.0
   * - 1, output
     - both data edges, late arrival spread
     - 0.564
     - 0.510
     - 1.0
   * - 1, output
     - both data edges, derated, less CRPR
     - 0.994
     - 0.679
     - 1.0

Power
-----

Power is computed by ``make power-ratio`` (``tests/power/README.rst``, Idle power ratio) at the typical corner on the final netlist and its SPEF, with the activity of two bench runs simulated by Verilator on that netlist without delays:

- ``test=idle``: commas only on all 16 links, from 400 cycles after a 45-hit burst has left the links, over 3000 ``clk_core`` cycles;
- ``test=workload``: all 16 links at one hit per three symbols after the backlog has drained, over 2500 ``clk_core`` cycles.

Standard cells are the instances of LEF class CORE, clock tree buffers and clock gates included. The specification limits the idle standard-cell power to 20% of the workload's. Glitch power is not counted, since the simulation has no delays.

.. datasheet: power

.. list-table:: Power at the typical corner, final netlist (mW); SRAM macros and totals are estimates; r15 at ``b877fa7``
   :header-rows: 1

   * - run
     - window (ns)
     - standard cells
     - of it clock network
     - SRAM macros
     - pads
     - total
     - pads' share
   * - idle, ``test=idle``
     - 6105 to 36105
     - 6.669
     - 3.608
     - 0.005
     - 34.815
     - 41.489
     - 83.9%
   * - workload, ``test=workload``
     - 48855 to 73855
     - 36.870
     - 18.941
     - 0.637
     - 76.286
     - 113.792
     - 67.0%

In r15 at ``b877fa7``, the idle-to-full standard-cell power is 6.669 mW / 36.870 mW = 18.09%. The sign-off's power check reads 102.3 mW over the whole ``test=workload`` run of 85,355 ns, 69.8 mW (68.2%) of it in the pads and 0.40 mW in the SRAM macros (estimate).

.. datasheet: supply currents

.. list-table:: Mean supply currents, estimate (mA), 8 ``VDD`` pads at 1.2 V and 8 ``IOVDD`` pads at 3.3 V, r15 at ``b877fa7``
   :header-rows: 1

   * - run
     - ``VDD``, cells and SRAMs
     - per ``VDD`` pad
     - ``IOVDD``, all pad power
     - per ``IOVDD`` pad
   * - idle
     - 5.6
     - 0.7
     - 10.5
     - 1.3
   * - workload
     - 31.3
     - 3.9
     - 23.1
     - 2.9

.. datasheet: ir drop

.. list-table:: Static IR drop, sign-off, estimate, r15 at ``b877fa7``
   :header-rows: 1

   * - rail
     - drop (%)
     - drop (mV)
     - limit (%)
     - worst point
     - pads
   * - ``VDD``
     - 0.40
     - 4.81
     - 3
     - ``clkbuf_3_2_0_rx_clk_b_root`` (1271.48, 1402.83)
     - 8
   * - ``VSS``
     - 0.37
     - 4.49
     - 3
     - ``clock_clk_core_trunk_2_feed`` (1430.16, 1609.89)
     - 8

Throughput
----------

With all 16 links at their highest legal rate, a record should leave every 18 core cycles as long as the next one is waiting, and the mean interval is about 18.75 cycles (specification, Data flow). The bench run ``test=workload`` measures both, and the sign-off takes the first as ``bench_record_cycles`` against its goal of 18.

.. datasheet: throughput

.. list-table:: Record interval under ``test=workload`` (core cycles), r15 at ``b877fa7``
   :header-rows: 1

   * - simulation
     - with records waiting
     - longest, backlog phase
     - mean
     - records
     - words lost
   * - RTL, sign-off bench
     - 18
     - 18
     - 18.742
     - 133
     - 0
   * - final netlist, power-ratio simulation
     - 18
     - 18
     - 18.742
     - 133
     - 0

In r15 at ``b877fa7``, the sign-off's figure ``bench_record_cycles`` is 18.

Scan
----

All flops are in 16 chains, each inside one clock domain, stitched by the scan stage. In shift the tester drives all three clock pads at 25 MHz.

.. datasheet: scan chains

.. list-table:: Scan chains, r15 at ``b877fa7``
   :header-rows: 1

   * - chain
     - clock
     - scan in
     - scan out
     - flops
   * - 0
     - ``rx_clk_a``
     - ``rx_a_data[0]``
     - ``tx1_data[5]``
     - 386
   * - 1
     - ``rx_clk_a``
     - ``rx_a_data[2]``
     - ``tx1_data[7]``
     - 386
   * - 2
     - ``rx_clk_a``
     - ``rx_a_data[1]``
     - ``tx1_data[6]``
     - 386
   * - 3
     - ``rx_clk_b``
     - ``rx_b_data[0]``
     - ``tx0_data[0]``
     - 386
   * - 4
     - ``rx_clk_b``
     - ``rx_b_data[2]``
     - ``tx0_data[2]``
     - 386
   * - 5
     - ``rx_clk_b``
     - ``rx_b_data[1]``
     - ``tx0_data[1]``
     - 387
   * - 6
     - ``clk_core``
     - ``rx_a_data[3]``
     - ``tx0_data[3]``
     - 340
   * - 7
     - ``clk_core``
     - ``rx_b_data[3]``
     - ``tx1_data[0]``
     - 341
   * - 8
     - ``clk_core``
     - ``rx_b_data[4]``
     - ``tx1_data[1]``
     - 341
   * - 9
     - ``clk_core``
     - ``rx_b_data[5]``
     - ``tx1_data[2]``
     - 340
   * - 10
     - ``clk_core``
     - ``rx_a_data[4]``
     - ``tx0_data[4]``
     - 341
   * - 11
     - ``clk_core``
     - ``rx_a_data[5]``
     - ``tx0_data[5]``
     - 342
   * - 12
     - ``clk_core``
     - ``rx_a_data[6]``
     - ``tx0_data[6]``
     - 340
   * - 13
     - ``clk_core``
     - ``rx_a_data[7]``
     - ``tx0_data[7]``
     - 341
   * - 14
     - ``clk_core``
     - ``rx_b_data[6]``
     - ``tx1_data[3]``
     - 341
   * - 15
     - ``clk_core``
     - ``rx_b_data[7]``
     - ``tx1_data[4]``
     - 341

.. datasheet: scan enable

.. list-table:: ``scan_en`` from its pad to its endpoints (ns), r15 at ``b877fa7``
   :header-rows: 1

   * - arrival
     - ns
     - pin
   * - latest, slow
     - 39.521
     - ``u_core.g_fifo[1].u_fifo.u_read_pointer_sync.stage[19]$_DFF_PN0_/RESET_B``
   * - latest, fast
     - 15.773
     - ``u_core.g_fifo[1].u_fifo.u_read_pointer_sync.stage[19]$_DFF_PN0_/RESET_B``
   * - earliest, fast
     - 0.420
     - ``u_core.g_fifo[0].u_fifo.write_gray[9]$_DFF_PN0_/SCE``

In r15 at ``b877fa7``, the 11487 endpoints are 5719 ``RESET_B`` pins, 5762 ``SCE`` pins, 6 output ports, and 90 cells lie between the pad and the latest.

111 MHz grade
-------------

Speed grade 111 is revision 1.1 with ``clk_core`` and the forwarded clocks at 9.0 ns (specification, Speed grade 111). The tables give every figure of this sheet that depends on the core clock, for revision 1.1 at 100 MHz (r15 at ``b877fa7``, the tables above) and for the grade at 111 MHz (r22 at ``862a96c``, its final layout built from a clean checkout). The input lanes, the output edges, the scan chains and the ``scan_en`` figures do not depend on the core clock, but the grade's layout is its own, so its figures differ from the tables above: by up to 0.26 ns on the input lanes (lane B, falling edge, before, slow: 0.260 ns against 0.517 ns), by 0.002 ns or less on the output edges, by one flop on chains 9, 11 and 12, and by 1.6 ns on the latest ``scan_en`` arrival (37.905 ns against 39.521 ns at the slow corner) in r22 (``make datasheet``). The grade's SDC counts 0.95 ns of setup and 0.5 ns of hold uncertainty between ``clk_core`` and the forwarded clocks (the duty-cycle term at 9.0 ns), and bounds ``rst_n`` and the crossings to 4.5 ns. ``cmd_in`` has an 18 ns window, and ``cmd_phase`` must change by 8.0 ns after the edge (interface note, Speed grade 111). The grade's figures come from ``make datasheet RUN=r22 DOCS_FLOW=build/grade111/flow DOCS_SIGNOFF=build/signoff/dcc_chip_111 DOCS_POWER=build/grade111/power DOCS_SDC=constraints/dcc_chip_111.func.sdc``.

.. list-table:: Output lanes, data valid at the pads before and after each rising ``tx_fclk`` edge, 8 pF (ns)
   :header-rows: 1

   * - lane, side, corner
     - 100 MHz, r15
     - 111 MHz, r22
   * - lane 0, before, slow
     - 3.379
     - 3.176
   * - lane 0, after, slow
     - 3.508
     - 3.081
   * - lane 0, before, fast
     - 3.765
     - 3.421
   * - lane 0, after, fast
     - 3.776
     - 3.341
   * - lane 1, before, slow
     - 3.425
     - 3.206
   * - lane 1, after, slow
     - 3.497
     - 3.084
   * - lane 1, before, fast
     - 3.785
     - 3.412
   * - lane 1, after, fast
     - 3.771
     - 3.332

The grade's output lane skew over both data edges (``make clock-check``, r33 on r22's database, see Clocks): late-arrival spread 0.420 ns on lane 0 and 0.413 ns on lane 1 at the slow corner, 0.467 and 0.483 ns at the fast corner; derated pair less CRPR 0.919 and 0.916 ns slow, 0.659 and 0.668 ns fast, all within 1.0 ns.

.. list-table:: Command interface, times after the rising ``clk_core`` edge at its pad (ns)
   :header-rows: 1

   * - figure
     - 100 MHz, r15
     - 111 MHz, r22
   * - ``cmd_in`` may change from, slow
     - 1.353
     - 1.124
   * - ``cmd_in`` may change from, fast
     - 0.636
     - 0.501
   * - ``cmd_in`` may change until, slow
     - 19.634
     - 17.430
   * - ``cmd_in`` may change until, fast
     - 19.745
     - 17.623
   * - ``cmd_phase`` changes from, slow
     - 7.107
     - 6.249
   * - ``cmd_phase`` changes from, fast
     - 2.798
     - 2.414
   * - ``cmd_phase`` changes until, slow
     - 8.263
     - 7.133
   * - ``cmd_phase`` changes until, fast
     - 3.532
     - 3.050

.. list-table:: Reset, ``rst_n`` pad to the clear pins of the reset synchronizers (ns)
   :header-rows: 1

   * - figure
     - 100 MHz, r15
     - 111 MHz, r22
   * - latest arrival, slow
     - 1.231
     - 1.250
   * - latest arrival, fast
     - 0.482
     - 0.510
   * - slack against the SDC's bound (5 ns and 4.5 ns), slow
     - 3.361
     - 2.869
   * - slack against the SDC's bound (5 ns and 4.5 ns), fast
     - 4.383
     - 3.852

.. list-table:: Clock insertion from the pad and spread (ns)
   :header-rows: 1

   * - figure
     - 100 MHz, r15
     - 111 MHz, r22
   * - ``clk_core``, insertion, slow
     - 3.220
     - 2.930
   * - ``clk_core``, spread, slow
     - 0.375
     - 0.530
   * - ``clk_core``, insertion, fast
     - 1.432
     - 1.298
   * - ``clk_core``, spread, fast
     - 0.170
     - 0.301
   * - ``rx_clk_a``, insertion, slow
     - 3.061
     - 2.778
   * - ``rx_clk_a``, spread, slow
     - 0.792
     - 0.597
   * - ``rx_clk_a``, insertion, fast
     - 1.337
     - 1.245
   * - ``rx_clk_a``, spread, fast
     - 0.390
     - 0.293
   * - ``rx_clk_b``, insertion, slow
     - 2.638
     - 2.468
   * - ``rx_clk_b``, spread, slow
     - 0.670
     - 0.535
   * - ``rx_clk_b``, insertion, fast
     - 1.143
     - 1.049
   * - ``rx_clk_b``, spread, fast
     - 0.297
     - 0.221
   * - ``tx_fclk0``, at its pad, insertion, slow
     - 8.041
     - 7.785
   * - ``tx_fclk0``, at its pad, insertion, fast
     - 3.478
     - 3.354
   * - ``tx_fclk1``, at its pad, insertion, slow
     - 7.938
     - 7.853
   * - ``tx_fclk1``, at its pad, insertion, fast
     - 3.447
     - 3.349
   * - ``clk_core`` skew, worst derated pair less CRPR, slow
     - 0.468
     - 0.553
   * - ``clk_core`` skew, worst derated pair less CRPR, fast
     - 0.232
     - 0.311

.. list-table:: Power at the typical corner, final netlist (mW); SRAM macros and totals are estimates
   :header-rows: 1

   * - figure
     - 100 MHz, r15
     - 111 MHz, r22
   * - idle, ``test=idle``, standard cells
     - 6.669
     - 6.725
   * - idle, ``test=idle``, of it clock network
     - 3.608
     - 3.564
   * - idle, ``test=idle``, SRAM macros
     - 0.005
     - 0.005
   * - idle, ``test=idle``, pads
     - 34.815
     - 38.673
   * - idle, ``test=idle``, total
     - 41.489
     - 45.403
   * - idle, ``test=idle``, pads' share
     - 83.9%
     - 85.2%
   * - workload, ``test=workload``, standard cells
     - 36.870
     - 38.017
   * - workload, ``test=workload``, of it clock network
     - 18.941
     - 19.366
   * - workload, ``test=workload``, SRAM macros
     - 0.637
     - 0.622
   * - workload, ``test=workload``, pads
     - 76.286
     - 79.726
   * - workload, ``test=workload``, total
     - 113.792
     - 118.365
   * - workload, ``test=workload``, pads' share
     - 67.0%
     - 67.4%

.. list-table:: Mean supply currents, estimate (mA)
   :header-rows: 1

   * - figure
     - 100 MHz, r15
     - 111 MHz, r22
   * - idle, ``VDD``, cells and SRAMs
     - 5.6
     - 5.6
   * - idle, per ``VDD`` pad
     - 0.7
     - 0.7
   * - idle, ``IOVDD``, all pad power
     - 10.5
     - 11.7
   * - idle, per ``IOVDD`` pad
     - 1.3
     - 1.5
   * - workload, ``VDD``, cells and SRAMs
     - 31.3
     - 32.2
   * - workload, per ``VDD`` pad
     - 3.9
     - 4.0
   * - workload, ``IOVDD``, all pad power
     - 23.1
     - 24.2
   * - workload, per ``IOVDD`` pad
     - 2.9
     - 3.0

.. list-table:: Static IR drop, sign-off, estimate
   :header-rows: 1

   * - rail
     - 100 MHz, r15
     - 111 MHz, r22
   * - ``VDD``, drop (%)
     - 0.40
     - 0.39
   * - ``VSS``, drop (%)
     - 0.37
     - 0.36

.. list-table:: Record interval under ``test=workload`` (core cycles)
   :header-rows: 1

   * - figure
     - 100 MHz, r15
     - 111 MHz, r22
   * - RTL, sign-off bench, with records waiting
     - 18
     - 18
   * - RTL, sign-off bench, longest, backlog phase
     - 18
     - 18
   * - RTL, sign-off bench, mean
     - 18.742
     - 20.857
   * - RTL, sign-off bench, records
     - 133
     - 120
   * - RTL, sign-off bench, words lost
     - 0
     - 0
   * - final netlist, power-ratio simulation, with records waiting
     - 18
     - 18
   * - final netlist, power-ratio simulation, longest, backlog phase
     - 18
     - 18
   * - final netlist, power-ratio simulation, mean
     - 18.742
     - 20.857
   * - final netlist, power-ratio simulation, records
     - 133
     - 120
   * - final netlist, power-ratio simulation, words lost
     - 0
     - 0


In r22 at ``862a96c``, the sign-off's recovery check reads a worst slack of 2.869 ns (slow), 3.500 ns (typical), 3.852 ns (fast).

In r22 at ``862a96c``, the idle-to-full standard-cell power is 6.725 mW / 38.017 mW = 17.69%. The sign-off's power check reads 107.2 mW over the whole ``test=workload`` run of 76,882 ns, 73.8 mW (68.9%) of it in the pads and 0.39 mW in the SRAM macros (estimate). The timer's SRAM figure is too low because it books each access at the square of the enable's duty, and the Liberty energies give 4.72 mW for the eight macros under ``test=workload`` (r22, ``tests/power/sram_activity.py``).

Under ``test=workload`` the bench keeps the hit rate per second of the 100 MHz runs, so at 9.0 ns the same hits take more cycles: the mean record interval rises to 20.857 cycles while a waiting record still leaves every 18 cycles, 49.4 M words/s at most.

Compact part
------------

The compact part (release 1.3) is revision 1.1 at 100 MHz in a 2691.36 um die with a new macro placement, new clock trees and spare cells (specification, Compact outline). Every figure of this sheet depends on the layout, so the section gives all of them for the compact part, from r24 at ``bf511d1``, which run r25 rebuilt byte for byte from a clean clone, with the constraints of 1.0 and the same sources as the tables above. Its pads are in ``doc/pad_list_compact.rst``. The blocks open with ``.. datasheet compact: <name>`` and are printed by ``make datasheet RUN=r24 DOCS_FLOW=build/compact/flow DOCS_SIGNOFF=build/signoff/dcc_chip_compact DOCS_POWER=build/compact/power``.

.. datasheet compact: input lanes

.. list-table:: Input lanes, data stable at the pads before and after each lane clock edge (ns), r24 at ``bf511d1``
   :header-rows: 1

   * - lane, edge
     - before, slow
     - after, slow
     - before, fast
     - after, fast
   * - A, rising
     - 1.188
     - 1.838
     - 0.669
     - 0.815
   * - A, falling
     - 0.589
     - 1.767
     - 0.468
     - 0.763
   * - B, rising
     - 0.776
     - 1.865
     - 0.479
     - 0.837
   * - B, falling
     - 0.929
     - 1.689
     - 0.556
     - 0.750

.. datasheet compact: output lanes

.. list-table:: Output lanes, data valid at the pads before and after each rising ``tx_fclk`` edge, 8 pF (ns), r24 at ``bf511d1``
   :header-rows: 1

   * - lane
     - before, slow
     - after, slow
     - before, fast
     - after, fast
   * - 0
     - 3.389
     - 3.517
     - 3.770
     - 3.780
   * - 1
     - 3.360
     - 3.600
     - 3.757
     - 3.812

.. datasheet compact: output edges

.. list-table:: Output edges at the pads, 10 to 90%, 8 pF (ns), r24 at ``bf511d1``
   :header-rows: 1

   * - pads
     - rise, slow
     - fall, slow
     - rise, fast
     - fall, fast
   * - ``tx0_data``, ``tx_fclk0``
     - 2.090
     - 2.261
     - 1.020
     - 1.096
   * - ``tx1_data``, ``tx_fclk1``
     - 2.090
     - 2.261
     - 1.020
     - 1.096
   * - ``cmd_phase``
     - 2.090
     - 2.262
     - 1.020
     - 1.097

.. datasheet compact: command

.. list-table:: Command interface, times after the rising ``clk_core`` edge at its pad (ns), r24 at ``bf511d1``
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - ``cmd_in`` may change from
     - 1.533
     - 0.689
   * - ``cmd_in`` may change until
     - 19.934
     - 19.844
   * - ``cmd_phase`` changes from
     - 6.645
     - 2.596
   * - ``cmd_phase`` changes until
     - 8.043
     - 3.401

.. datasheet compact: reset

.. list-table:: Reset, ``rst_n`` pad to the clear pins of the reset synchronizers (ns), r24 at ``bf511d1``
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - latest arrival
     - 1.097
     - 0.446
   * - slack against the SDC's 5 ns bound
     - 3.541
     - 4.425

In r24 at ``bf511d1``, the sign-off's recovery check reads a worst slack of 3.541 ns (slow), 4.108 ns (typical), 4.425 ns (fast).

.. datasheet compact: clocks

.. list-table:: Clock insertion from the pad, latest arrival and late-arrival spread (ns), r24 at ``bf511d1``
   :header-rows: 1

   * - clock
     - insertion, slow
     - spread, slow
     - insertion, fast
     - spread, fast
   * - ``clk_core``
     - 2.778
     - 0.311
     - 1.219
     - 0.185
   * - ``rx_clk_a``
     - 2.637
     - 0.516
     - 1.112
     - 0.176
   * - ``rx_clk_b``
     - 2.460
     - 0.706
     - 1.047
     - 0.309
   * - ``tx_fclk0``, at its pad
     - 7.414
     - one pad
     - 3.193
     - one pad
   * - ``tx_fclk1``, at its pad
     - 7.557
     - one pad
     - 3.263
     - one pad
   * - ``clk_core`` skew, worst derated pair less CRPR
     -
     - 0.416
     -
     - 0.231

.. datasheet compact: lane skew

.. list-table:: Per-lane skew, ``make clock-check`` (ns), r33 at ``1cf623d``
   :header-rows: 1

   * - lane
     - measure
     - slow
     - fast
     - limit
   * - A, input
     - rx_clk_a at capture flops
     - 0.206
     - 0.093
     - 0.5
   * - B, input
     - rx_clk_b at capture flops
     - 0.194
     - 0.098
     - 0.5
   * - 0, output
     - both data edges, late arrival spread
     - 0.613
     - 0.518
     - 1.0
   * - 0, output
     - both data edges, derated, less CRPR
     - 1.062
     - 0.687
     - 1.0
   * - 1, output
     - both data edges, late arrival spread
     - 0.532
     - 0.488
     - 1.0
   * - 1, output
     - both data edges, derated, less CRPR
     - 0.988
     - 0.659
     - 1.0

.. datasheet compact: power

.. list-table:: Power at the typical corner, final netlist (mW); SRAM macros and totals are estimates; r24 at ``bf511d1``
   :header-rows: 1

   * - run
     - window (ns)
     - standard cells
     - of it clock network
     - SRAM macros
     - pads
     - total
     - pads' share
   * - idle, ``test=idle``
     - 6105 to 36105
     - 6.293
     - 3.229
     - 0.005
     - 34.831
     - 41.129
     - 84.7%
   * - workload, ``test=workload``
     - 48855 to 73855
     - 35.797
     - 17.801
     - 0.637
     - 76.305
     - 112.739
     - 67.7%

In r24 at ``bf511d1``, the idle-to-full standard-cell power is 6.293 mW / 35.797 mW = 17.58%. The sign-off's power check reads 101.4 mW over the whole ``test=workload`` run of 85,355 ns, 69.8 mW (68.8%) of it in the pads and 0.40 mW in the SRAM macros (estimate).

.. datasheet compact: supply currents

.. list-table:: Mean supply currents, estimate (mA), 8 ``VDD`` pads at 1.2 V and 8 ``IOVDD`` pads at 3.3 V, r24 at ``bf511d1``
   :header-rows: 1

   * - run
     - ``VDD``, cells and SRAMs
     - per ``VDD`` pad
     - ``IOVDD``, all pad power
     - per ``IOVDD`` pad
   * - idle
     - 5.2
     - 0.7
     - 10.6
     - 1.3
   * - workload
     - 30.4
     - 3.8
     - 23.1
     - 2.9

.. datasheet compact: ir drop

.. list-table:: Static IR drop, sign-off, estimate, r24 at ``bf511d1``
   :header-rows: 1

   * - rail
     - drop (%)
     - drop (mV)
     - limit (%)
     - worst point
     - pads
   * - ``VDD``
     - 0.54
     - 6.46
     - 3
     - ``eco_balance_241`` (1507.65, 1153.07)
     - 8
   * - ``VSS``
     - 0.66
     - 7.89
     - 3
     - ``u_core.u_pack_path.u_record_buffer.entry_word[351]$_DFFE_PN0P_`` (1512.9, 1451.22)
     - 8

.. datasheet compact: throughput

.. list-table:: Record interval under ``test=workload`` (core cycles), r24 at ``bf511d1``
   :header-rows: 1

   * - simulation
     - with records waiting
     - longest, backlog phase
     - mean
     - records
     - words lost
   * - RTL, sign-off bench
     - 18
     - 18
     - 18.742
     - 133
     - 0
   * - final netlist, power-ratio simulation
     - 18
     - 18
     - 18.742
     - 133
     - 0

In r24 at ``bf511d1``, the sign-off's figure ``bench_record_cycles`` is 18.

.. datasheet compact: scan chains

.. list-table:: Scan chains, r24 at ``bf511d1``
   :header-rows: 1

   * - chain
     - clock
     - scan in
     - scan out
     - flops
   * - 0
     - ``rx_clk_a``
     - ``rx_a_data[0]``
     - ``tx1_data[5]``
     - 386
   * - 1
     - ``rx_clk_a``
     - ``rx_a_data[2]``
     - ``tx1_data[7]``
     - 386
   * - 2
     - ``rx_clk_a``
     - ``rx_a_data[1]``
     - ``tx1_data[6]``
     - 386
   * - 3
     - ``rx_clk_b``
     - ``rx_b_data[0]``
     - ``tx0_data[0]``
     - 386
   * - 4
     - ``rx_clk_b``
     - ``rx_b_data[2]``
     - ``tx0_data[2]``
     - 386
   * - 5
     - ``rx_clk_b``
     - ``rx_b_data[1]``
     - ``tx0_data[1]``
     - 387
   * - 6
     - ``clk_core``
     - ``rx_a_data[3]``
     - ``tx0_data[3]``
     - 340
   * - 7
     - ``clk_core``
     - ``rx_b_data[3]``
     - ``tx1_data[0]``
     - 341
   * - 8
     - ``clk_core``
     - ``rx_b_data[4]``
     - ``tx1_data[1]``
     - 341
   * - 9
     - ``clk_core``
     - ``rx_b_data[5]``
     - ``tx1_data[2]``
     - 341
   * - 10
     - ``clk_core``
     - ``rx_b_data[6]``
     - ``tx1_data[3]``
     - 341
   * - 11
     - ``clk_core``
     - ``rx_a_data[4]``
     - ``tx0_data[4]``
     - 340
   * - 12
     - ``clk_core``
     - ``rx_a_data[5]``
     - ``tx0_data[5]``
     - 341
   * - 13
     - ``clk_core``
     - ``rx_a_data[7]``
     - ``tx0_data[7]``
     - 341
   * - 14
     - ``clk_core``
     - ``rx_a_data[6]``
     - ``tx0_data[6]``
     - 341
   * - 15
     - ``clk_core``
     - ``rx_b_data[7]``
     - ``tx1_data[4]``
     - 341

.. datasheet compact: scan enable

.. list-table:: ``scan_en`` from its pad to its endpoints (ns), r24 at ``bf511d1``
   :header-rows: 1

   * - arrival
     - ns
     - pin
   * - latest, slow
     - 30.978
     - ``u_core.g_fifo[5].u_fifo.u_read_pointer_sync.stage[36]$_DFF_PN0_/RESET_B``
   * - latest, fast
     - 12.506
     - ``u_core.u_lane_b.g_link[7].u_rx.phase[2]$_DFF_PN0_/SCE``
   * - earliest, fast
     - 0.316
     - ``u_core.u_cmd_decoder.command_sample$_DFF_PN0_/SCE``

In r24 at ``bf511d1``, the 11487 endpoints are 5719 ``RESET_B`` pins, 5762 ``SCE`` pins, 6 output ports, and 70 cells lie between the pad and the latest.

The timer's SRAM figure in the power table is too low, because it books each access at the square of the enable's duty (see Sources and corners). ``make compact-sram-power`` counts the accesses in the same workload dump: the Liberty's energies give 4.744 mW for the eight macros where the timer gives 0.632 mW, so the ``VDD`` current and the static drop above are low by about the difference, about 4.1 mW or 3.4 mA at 1.2 V (estimate).

Revision 1.2 on the compact part
--------------------------------

Release 1.4 is revision 1.2 made on the compact part's layout in Metal1 to Metal3 alone (interface note, Revision 1.2). Its die, pads, clock trees, supplies and every cell are those of the compact part, so the compact part's section above holds for it, with the figures below from run r26 in place of r24's where they differ. Every figure comes from the sign-off run of r26 on the final database built by ``make compact-eco-handoff``, from its own checks, or from ``make compact-eco-new-paths``. Runs r27 and r28, ``make signoff`` from clean clones, rebuilt that database byte for byte, and their sign-offs of revision 1.2 read the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4, r26
     - compact part, r24
   * - ``ID``
     - ``0xDCC3``
     - ``0xDCC2``
   * - ``CMD_ERRORS[15:8]``
     - aborted packets and misaddressed writes
     - aborted packets
   * - worst output-lane path, func, slow (setup slack)
     - 0.362 ns
     - 0.360 ns
   * - ``cmd_phase`` output, func, slow (setup slack)
     - 0.656 ns
     - 0.657 ns
   * - input lanes, func, slow (setup slack)
     - 1.950 ns
     - 1.950 ns
   * - new paths through the spare cells, func, slow
     - +2.064 ns (status slots), +2.844 ns (``CMD_ERRORS`` counter)
     - none
   * - new paths, hold, fast
     - +0.511 ns, +0.771 ns
     - none
   * - clock pin slew at typical
     - 104.3 ps
     - 104.3 ps
   * - output lane skew over both data edges, slow, late-arrival spread and derated pair (r33)
     - lane 0 0.613 and 1.062 ns, lane 1 0.529 and 0.986 ns
     - lane 0 0.613 and 1.062 ns, lane 1 0.532 and 0.988 ns
   * - idle and workload power, standard cells, typical
     - 6.300 mW and 35.811 mW (17.59%)
     - 6.293 mW and 35.797 mW (17.58%)

The pad windows are set by the pad paths and the clock trees, which the change holds. The worst path of each class moves by 12 ps at most (``runs/r26_metal_eco.rst``), so the compact part's windows stand for 1.4 within that. The SRAM power remains the estimate described under Sources and corners.

Shallow part
------------

The shallow part (release 1.5) is revision 1.3 at 100 MHz in a 2449.44 um die, with link FIFOs of 256 words in eight 512x32 SRAMs, its own macro placement, clock trees and spare cells, and a metal-programmable ``ID`` (specification, Shallow part). Every figure of this sheet depends on the layout, so the section gives all of them for the shallow part, from r32 at ``4644910``, with the constraints of 1.0. The power figures come from revision 1.3's own bench. Its pads are in ``doc/pad_list_shallow.rst``. The blocks open with ``.. datasheet shallow: <name>`` and are printed by ``make datasheet RUN=r32 COMMIT=4644910 DOCS_FLOW=build/shallow/flow DOCS_SIGNOFF=build/signoff/dcc_chip_shallow DOCS_POWER=build/shallow/power``.

The SRAM figure in the power table is the timer's, which books each access at the square of the enable's duty as in the compact part (see Sources and corners), so it is too low. ``make shallow-sram-power`` counts the asserted enable edges of the eight 512x32 macros in the workload's dump instead: 42.88 M writes and 42.88 M reads a second, which the 512x32's typical Liberty prices at 42.3 pJ a write and 36.0 pJ a read, 3.51 mW in all (3.36 mW of it on the clock edges), against the timer's 0.51 mW for the same dump (r32's workload dump of revision 1.3's bench at ``4644910``, and the same in r30's). The count fails on a dump without the macros' pins (``tests/cases/power/no_sram.vcd``). The SRAM power, the totals and the IR drop of the sign-off stay the timer's lower estimates.

.. datasheet shallow: input lanes

.. list-table:: Input lanes, data stable at the pads before and after each lane clock edge (ns), r32 at ``4644910``
   :header-rows: 1

   * - lane, edge
     - before, slow
     - after, slow
     - before, fast
     - after, fast
   * - A, rising
     - 0.965
     - 1.824
     - 0.532
     - 0.817
   * - A, falling
     - 1.125
     - 1.799
     - 0.610
     - 0.776
   * - B, rising
     - 0.892
     - 1.855
     - 0.505
     - 0.827
   * - B, falling
     - 1.031
     - 1.705
     - 0.574
     - 0.750

.. datasheet shallow: output lanes

.. list-table:: Output lanes, data valid at the pads before and after each rising ``tx_fclk`` edge, 8 pF (ns), r32 at ``4644910``
   :header-rows: 1

   * - lane
     - before, slow
     - after, slow
     - before, fast
     - after, fast
   * - 0
     - 3.396
     - 3.500
     - 3.777
     - 3.772
   * - 1
     - 3.401
     - 3.546
     - 3.781
     - 3.784

.. datasheet shallow: output edges

.. list-table:: Output edges at the pads, 10 to 90%, 8 pF (ns), r32 at ``4644910``
   :header-rows: 1

   * - pads
     - rise, slow
     - fall, slow
     - rise, fast
     - fall, fast
   * - ``tx0_data``, ``tx_fclk0``
     - 2.090
     - 2.261
     - 1.020
     - 1.096
   * - ``tx1_data``, ``tx_fclk1``
     - 2.090
     - 2.261
     - 1.020
     - 1.096
   * - ``cmd_phase``
     - 2.090
     - 2.261
     - 1.020
     - 1.095

.. datasheet shallow: command

.. list-table:: Command interface, times after the rising ``clk_core`` edge at its pad (ns), r32 at ``4644910``
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - ``cmd_in`` may change from
     - 1.357
     - 0.588
   * - ``cmd_in`` may change until
     - 19.782
     - 19.753
   * - ``cmd_phase`` changes from
     - 6.095
     - 2.348
   * - ``cmd_phase`` changes until
     - 6.979
     - 2.984

.. datasheet shallow: reset

.. list-table:: Reset, ``rst_n`` pad to the clear pins of the reset synchronizers (ns), r32 at ``4644910``
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - latest arrival
     - 0.766
     - 0.323
   * - slack against the SDC's 5 ns bound
     - 3.816
     - 4.526

In r32 at ``4644910``, the sign-off's recovery check reads a worst slack of 3.816 ns (slow), 4.272 ns (typical), 4.526 ns (fast).

.. datasheet shallow: clocks

.. list-table:: Clock insertion from the pad, latest arrival and late-arrival spread (ns), r32 at ``4644910``
   :header-rows: 1

   * - clock
     - insertion, slow
     - spread, slow
     - insertion, fast
     - spread, fast
   * - ``clk_core``
     - 2.640
     - 0.414
     - 1.216
     - 0.293
   * - ``rx_clk_a``
     - 2.507
     - 0.531
     - 1.061
     - 0.191
   * - ``rx_clk_b``
     - 2.440
     - 0.702
     - 1.040
     - 0.316
   * - ``tx_fclk0``, at its pad
     - 7.409
     - one pad
     - 3.182
     - one pad
   * - ``tx_fclk1``, at its pad
     - 7.351
     - one pad
     - 3.154
     - one pad
   * - ``clk_core`` skew, worst derated pair less CRPR
     -
     - 0.410
     -
     - 0.220

.. datasheet shallow: lane skew

.. list-table:: Per-lane skew, ``make clock-check`` (ns), r33 at ``1cf623d``
   :header-rows: 1

   * - lane
     - measure
     - slow
     - fast
     - limit
   * - A, input
     - rx_clk_a at capture flops
     - 0.195
     - 0.090
     - 0.5
   * - B, input
     - rx_clk_b at capture flops
     - 0.176
     - 0.092
     - 0.5
   * - 0, output
     - both data edges, late arrival spread
     - 0.622
     - 0.519
     - 1.0
   * - 0, output
     - both data edges, derated, less CRPR
     - 1.069
     - 0.687
     - 1.0
   * - 1, output
     - both data edges, late arrival spread
     - 0.549
     - 0.497
     - 1.0
   * - 1, output
     - both data edges, derated, less CRPR
     - 0.977
     - 0.666
     - 1.0

.. datasheet shallow: power

.. list-table:: Power at the typical corner, final netlist (mW); SRAM macros and totals are estimates; r32 at ``4644910``
   :header-rows: 1

   * - run
     - window (ns)
     - standard cells
     - of it clock network
     - SRAM macros
     - pads
     - total
     - pads' share
   * - idle, ``test=idle``
     - 6105 to 36105
     - 6.109
     - 3.114
     - 0.003
     - 34.828
     - 40.940
     - 85.1%
   * - workload, ``test=workload``
     - 48855 to 73855
     - 34.614
     - 17.174
     - 0.508
     - 76.301
     - 111.423
     - 68.5%

In r32 at ``4644910``, the idle-to-full standard-cell power is 6.109 mW / 34.614 mW = 17.65%. The sign-off's power check reads 100.3 mW over the whole ``test=workload`` run of 85,355 ns, 69.8 mW (69.6%) of it in the pads and 0.33 mW in the SRAM macros (estimate).

.. datasheet shallow: supply currents

.. list-table:: Mean supply currents, estimate (mA), 8 ``VDD`` pads at 1.2 V and 8 ``IOVDD`` pads at 3.3 V, r32 at ``4644910``
   :header-rows: 1

   * - run
     - ``VDD``, cells and SRAMs
     - per ``VDD`` pad
     - ``IOVDD``, all pad power
     - per ``IOVDD`` pad
   * - idle
     - 5.1
     - 0.6
     - 10.6
     - 1.3
   * - workload
     - 29.3
     - 3.7
     - 23.1
     - 2.9

.. datasheet shallow: ir drop

.. list-table:: Static IR drop, sign-off, estimate, r32 at ``4644910``
   :header-rows: 1

   * - rail
     - drop (%)
     - drop (mV)
     - limit (%)
     - worst point
     - pads
   * - ``VDD``
     - 0.50
     - 5.96
     - 3
     - ``hold15640`` (1297.16, 1024.69)
     - 8
   * - ``VSS``
     - 0.38
     - 4.61
     - 3
     - ``clkbuf_1_1__f_clk_core_trunk_2`` (1185.56, 1406.46)
     - 8

.. datasheet shallow: throughput

.. list-table:: Record interval under ``test=workload`` (core cycles), r32 at ``4644910``
   :header-rows: 1

   * - simulation
     - with records waiting
     - longest, backlog phase
     - mean
     - records
     - words lost
   * - RTL, sign-off bench
     - 18
     - 18
     - 18.742
     - 133
     - 0
   * - final netlist, power-ratio simulation
     - 18
     - 18
     - 18.742
     - 133
     - 0

In r32 at ``4644910``, the sign-off's figure ``bench_record_cycles`` is 18.

.. datasheet shallow: scan chains

.. list-table:: Scan chains, r32 at ``4644910``
   :header-rows: 1

   * - chain
     - clock
     - scan in
     - scan out
     - flops
   * - 0
     - ``rx_clk_a``
     - ``rx_a_data[0]``
     - ``tx1_data[5]``
     - 375
   * - 1
     - ``rx_clk_a``
     - ``rx_a_data[2]``
     - ``tx1_data[7]``
     - 375
   * - 2
     - ``rx_clk_a``
     - ``rx_a_data[1]``
     - ``tx1_data[6]``
     - 376
   * - 3
     - ``rx_clk_b``
     - ``rx_b_data[0]``
     - ``tx0_data[0]``
     - 375
   * - 4
     - ``rx_clk_b``
     - ``rx_b_data[2]``
     - ``tx0_data[2]``
     - 376
   * - 5
     - ``rx_clk_b``
     - ``rx_b_data[1]``
     - ``tx0_data[1]``
     - 376
   * - 6
     - ``clk_core``
     - ``rx_a_data[3]``
     - ``tx0_data[3]``
     - 332
   * - 7
     - ``clk_core``
     - ``rx_b_data[3]``
     - ``tx1_data[0]``
     - 332
   * - 8
     - ``clk_core``
     - ``rx_b_data[6]``
     - ``tx1_data[3]``
     - 332
   * - 9
     - ``clk_core``
     - ``rx_a_data[4]``
     - ``tx0_data[4]``
     - 333
   * - 10
     - ``clk_core``
     - ``rx_a_data[5]``
     - ``tx0_data[5]``
     - 332
   * - 11
     - ``clk_core``
     - ``rx_a_data[6]``
     - ``tx0_data[6]``
     - 332
   * - 12
     - ``clk_core``
     - ``rx_a_data[7]``
     - ``tx0_data[7]``
     - 333
   * - 13
     - ``clk_core``
     - ``rx_b_data[5]``
     - ``tx1_data[2]``
     - 332
   * - 14
     - ``clk_core``
     - ``rx_b_data[4]``
     - ``tx1_data[1]``
     - 332
   * - 15
     - ``clk_core``
     - ``rx_b_data[7]``
     - ``tx1_data[4]``
     - 333

.. datasheet shallow: scan enable

.. list-table:: ``scan_en`` from its pad to its endpoints (ns), r32 at ``4644910``
   :header-rows: 1

   * - arrival
     - ns
     - pin
   * - latest, slow
     - 28.140
     - ``u_core.u_lane_b.g_link[7].u_rx.symbol[7]$_DFFE_PN0P_/SCE``
   * - latest, fast
     - 11.359
     - ``u_core.u_lane_b.g_link[7].u_rx.symbol[7]$_DFFE_PN0P_/SCE``
   * - earliest, fast
     - 0.623
     - ``u_core.u_lane_a.g_link[3].u_rx.window[2]$_DFF_PN0_/SCE``

In r32 at ``4644910``, the 11189 endpoints are 5570 ``RESET_B`` pins, 5613 ``SCE`` pins, 6 output ports, and 62 cells lie between the pad and the latest.

Not measured
------------

- The split of each pad's power between ``VDD`` and ``IOVDD``, and so the core supply current of the pads.
- Peak supply currents and the simultaneous switching of the 19 outputs into 8 pF: no dynamic analysis was run.
- Package and bond wire parasitics: every output sees the SDC's lumped 8 pF, every input the SDC's driving cell.
- Static IR drop on ``IOVDD`` and ``IOVSS``.
- Glitch power, since the activity comes from simulations without delays.

Updating
--------

From the build folders of a run (``build/flow/dcc_chip``, ``build/signoff/dcc_chip``, ``build/power``)::

   make pad-list datasheet RUN=r07

``make pad-list`` rewrites the pad list. ``make datasheet`` runs ``datasheet.tcl`` at both corners, reads the other sources, prints every block of this sheet and leaves them in ``build/datasheet/figures.rst``. Either fails, with a line that starts ``PAD LIST FAIL`` or ``DATASHEET FAIL``, on a missing or empty input, a line of a report that it does not parse, a query that finds no path, an OpenROAD session that fails or runs past its time-out, and a SPEF that leaves a loaded driver without parasitics. ``make pad-list`` also fails where the pads differ from the interface note's pad and port tables, or the chain table from the specification's scan table.

Each was seen to fail on a scratch input:

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - what it printed
   * - ``pad_list.py``
     - ``6_final.odb`` of r06 with the pad cells and bond pads of ``rx_a_data[1]`` and ``rx_a_data[2]`` swapped
     - ``MISMATCH: west edge, pad 6: rx_a_data[2] in the database, rx_a_data[1] in the interface note``, the same for pad 7, then ``PAD LIST FAIL: 2 differences``, exit 1
   * - ``datasheet.py``
     - slow-corner SPEF cut after its second net
     - ``DATASHEET FAIL: slow corner: openroad exited with 1 (... 36667 loaded drivers have no parasitics ...)``, exit 1
   * - ``datasheet.py``
     - clock check report with one added line (``clk_core ocv pair 0.412``)
     - ``DATASHEET FAIL: ...6_final_insertion_slow.txt: line not parsed``, exit 1
