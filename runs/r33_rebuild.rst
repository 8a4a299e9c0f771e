Run r33: every level rebuilt, routing rows keyed to their item, output lane skew over both data edges
=====================================================================================================

Run r33 rebuilt the final databases of all six levels from a clean clone of ``60ca352`` with an empty build folder, on 2026-12-27, and judged them again on two points: the routing rows of ``signoff/pending``, now keyed to the top-layer item alone (``NAME:routing:top_layer``), and the output lanes' data-to-clock skew, which the clock check now takes over both transitions of every data pad. The flows ran side by side from 12:55: ``make -C flow handoff THREADS=4`` (1.0), then ``make eco-handoff THREADS=3`` (1.1); ``make grade-handoff``, ``make shallow-handoff`` and ``make compact-handoff`` with 3 threads each, then ``make compact-eco-mapping-equiv compact-eco-handoff THREADS=3`` (revision 1.2). Once the clock check's change was committed, the clone was brought to ``1cf623d`` (no flow input changed) and each level got ``make -k clock-check layers`` on its final database and ``signoff run signoff/NAME.toml --only routing`` with its own ``--out`` (1.0's routing check at ``fad25f9``, with the same ``signoff/pending``); full sign-offs followed (below), those of 1.0 and the shallow part at ``1cf623d`` and the other four at ``fd125e4``, whose ``signoff/pending`` adds the project's own rows for the lane skew. A 10 GB swap file was on and memory was logged every 30 s.

Layouts
-------

Every flow ended with status 0: 1.0 in 2,692 s, 1.1 in 2,024 s after it, the compact part in 3,674 s, the shallow part in 3,798 s, the grade in 3,991 s and revision 1.2 in 1,506 s after the compact part, 5,180 s in all. Each final DEF equals the released one byte for byte (first 12 hex digits of its MD5, as committed in ``runs/r31_signoff.rst``; for the shallow part the MD5 noted from r32's build, whose record holds only that of ``1_synth.v``, and the sign-off's record check found every figure equal to r32's rows):

.. list-table::
   :header-rows: 1

   * - level
     - ``6_final.def`` MD5
     - equal to
   * - 1.0
     - ``515f49fa0af3``
     - r16 (as r14), r31
   * - 1.1
     - ``f9a5819d2254``
     - r16 (as r15), r31
   * - grade 111
     - ``6a34dfac8968``
     - r22, r31
   * - compact part
     - ``d5713c755aa3``
     - r25 (as r24), r31
   * - revision 1.2
     - ``a9a651f2d517``
     - r26 (as r27), r31
   * - shallow part
     - ``83508c8f8a5e`` (``1_synth.v`` ``5719af71118c``)
     - r32

The layout pictures of those runs therefore show r33's layouts (``runs/r14_final.png``, ``runs/r15_eco_area.png``, ``runs/r22_final.png``, ``runs/r24_final.png``, ``runs/r26_changed_area.png``, ``runs/r32_final.png``); the flow's ``reports/6_final.png`` of 1.0 equals ``runs/r14_final.png`` byte for byte. The clock check's insertion, ``clk_core`` and input lane figures below equal those of the same runs.

Routing rows
------------

``signoff/pending`` keys each level's routing row to ``routing:top_layer``. ``signoff run signoff/NAME.toml -j 3 --only routing`` (1.0 with ``-j 4``) on each final database, 153 to 234 s each. The check's six items are ``inside``, ``opens``, ``rules`` (the router's markers), ``shorts``, ``top_layer`` and ``top_supply_layer``; on every level five passed and ``top_layer`` alone was open under its row. The lines of 1.0:

::

   signoff 1.6d: dcc_chip (block, ihp-sg13g2); logs in /var/cache/dcc_r33_build/signoff/r33_1v0_routing
   OPEN  routing      5 of 6 items passed, 172 s
           fail top_layer: 41 nets above Metal5: clk_core on TopMetal2 at 1216.000 2858.000 um, cmd_in on TopMetal2 at 904.000 2858.000 um, cmd_phase on TopMetal2 at 1112.000 2858.000 um, rst_n on TopMetal2 at 800.000 2858.000 um, rx_a_data[0] on TopMetal2 at 105.000 945.000 um and 36 more [open: tool: the top-layer item counts the ports, and a padded chip's ports are its bond pads on TopMetal2 (41 nets on revision 1.0's final database in r33); signal and clock wiring is on Metal1 to Metal5 (make layers: 0 segments above Metal5 on the same database)]
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   figures: wire_length_um=2.4425e+06
   SIGNOFF PARTIAL dcc_chip (not signed off): 0 passed; open: routing; not run: lock, design, bench, ...

.. list-table::
   :header-rows: 1

   * - level
     - routing check
     - first port named
     - ``make layers``
   * - 1.0
     - OPEN, 5 of 6, ``top_layer`` 41 nets, 172 s
     - ``clk_core`` at 1216.000 2858.000 um
     - 37,659 nets, 582,767 segments, 0 above Metal5
   * - 1.1
     - OPEN, 5 of 6, ``top_layer`` 41 nets, 178 s
     - ``clk_core`` at 1216.000 2858.000 um
     - 37,989 nets, 590,311 segments, 0 above Metal5
   * - grade 111
     - OPEN, 5 of 6, ``top_layer`` 41 nets, 201 s
     - ``clk_core`` at 1216.000 2858.000 um
     - 37,074 nets, 576,786 segments, 0 above Metal5
   * - compact part
     - OPEN, 5 of 6, ``top_layer`` 41 nets, 192 s
     - ``clk_core`` at 1108.000 2586.000 um
     - 36,596 nets, 575,466 segments, 0 above Metal5
   * - revision 1.2
     - OPEN, 5 of 6, ``top_layer`` 41 nets, 153 s
     - ``clk_core`` at 1108.000 2586.000 um
     - 36,648 nets, 577,583 segments, 0 above Metal5
   * - shallow part
     - OPEN, 5 of 6, ``top_layer`` 41 nets, 234 s
     - ``clk_core`` at 1018.000 2344.000 um
     - 35,935 nets, 569,922 segments, 0 above Metal5

A run with ``--only`` ends SIGNOFF PARTIAL whatever it finds; the verdicts of the full sign-offs are under Full sign-offs.

Output lane skew
----------------

``make -k clock-check layers FINAL=...`` (with ``LEVEL=dcc_chip_111`` for the grade and the 512x32 SRAM for the shallow part), 58 to 111 s a level. Each output lane has two rows, the late-arrival spread over both transitions of its eight data pads and the forwarded clock's rising one, and the worst derated late-early pair less the common path credit (specification, Clock trees). In ns, slow / fast:

.. list-table::
   :header-rows: 1

   * - level
     - lane 0 spread
     - lane 0 derated pair
     - lane 1 spread
     - lane 1 derated pair
     - make clock-check
   * - 1.0
     - 0.628 / 0.526
     - **1.077** / 0.695
     - 0.564 / 0.511
     - 0.994 / 0.680
     - fail
   * - 1.1
     - 0.628 / 0.526
     - **1.077** / 0.695
     - 0.564 / 0.510
     - 0.994 / 0.679
     - fail
   * - grade 111
     - 0.420 / 0.467
     - 0.919 / 0.659
     - 0.413 / 0.483
     - 0.916 / 0.668
     - pass
   * - compact part
     - 0.613 / 0.518
     - **1.062** / 0.687
     - 0.532 / 0.488
     - 0.988 / 0.659
     - fail
   * - revision 1.2
     - 0.613 / 0.518
     - **1.062** / 0.687
     - 0.529 / 0.488
     - 0.986 / 0.658
     - fail
   * - shallow part
     - 0.622 / 0.519
     - **1.069** / 0.687
     - 0.549 / 0.497
     - 0.977 / 0.666
     - fail

Before this change the check took each data pad's late rising arrival alone and read 0.464 ns (slow) and 0.169 ns (fast) on lane 0 of 1.0 (releases note, Targets in detail). The slow corner of 1.0, from ``6_final_output_lanes_slow.txt``:

::

   lane 0
   pad              edge    late_ns  early_ns  leaf
   tx_fclk0         rise      8.043     7.209  u_fclk0_invert.u_cell/Y
   tx0_data[0]      rise      8.161     7.314  clock_tx0_low/X
   tx0_data[0]      fall      8.019     7.187  clock_tx0_low/X
   tx0_data[1]      rise      8.179     7.338  clock_tx0_low/X
   tx0_data[1]      fall      8.035     7.209  clock_tx0_low/X
   tx0_data[2]      rise      8.086     7.257  clock_tx0_low/X
   tx0_data[2]      fall      7.952     7.136  clock_tx0_low/X
   tx0_data[3]      rise      7.811     7.010  clock_tx0_low/X
   tx0_data[3]      fall      7.642     6.859  clock_tx0_low/X
   tx0_data[4]      rise      7.720     6.928  clock_tx0_high/X
   tx0_data[4]      fall      7.555     6.781  clock_tx0_high/X
   tx0_data[5]      rise      7.748     6.953  clock_tx0_high/X
   tx0_data[5]      fall      7.579     6.802  clock_tx0_high/X
   tx0_data[6]      rise      7.714     6.922  clock_tx0_high/X
   tx0_data[6]      fall      7.550     6.776  clock_tx0_high/X
   tx0_data[7]      rise      7.751     6.956  clock_tx0_high/X
   tx0_data[7]      fall      7.582     6.805  clock_tx0_high/X
   late-arrival spread 0.628 ns
   worst pair 1.077 ns: tx0_data[1] rise late 8.179, tx0_data[6] fall early 6.776, credit 0.325 at clock_tx0_lane/X

Every level's worst pair ends on a falling transition, and the falling edge of each data pad leads its rising one by 0.13 to 0.17 ns at the slow corner; the rising edges alone would have missed that part of the figure.

The cause of lane 0's miss was read from the timer and the database of 1.0, the compact part and the shallow part at the slow corner. The eight output flops' clock pins lie within 0.04 to 0.06 ns of each other (3.089 to 3.129 ns on 1.0), but ``tx0_data[0]`` to ``[2]`` reach their pad cells' inputs at 4.00 to 4.10 ns against 3.63 to 3.73 ns for the other five (compact part 3.38 to 3.46 against 3.01 to 3.09, shallow part 3.34 to 3.44 against 2.99 to 3.05). Those three bits pass a scan-out multiplexer (``u_scan_out_tx0_data0`` to ``2``, ``sg13g2_mux2_2``), since three chains of lane B's domain end on them (specification, Scan chains); on lane 1 the same holds for ``tx1_data[5]`` to ``[7]`` and lane A's chains, which puts lane 1 at 0.977 to 0.994 ns. All six levels have the six multiplexers. The grade's ``OUTPUT_LANE_MATCH`` gives every other data pad a multiplexer of the same kind with both inputs on its flop's net, and its lanes read 0.919 and 0.916 ns. The misses are listed in ``signoff/pending`` as the project's own rows; the same setting on the other levels needs a new layout, which this run did not make.

The changed check was seen to fail on a bad input: 1.0's final database at the fast corner with the SPEF's capacitance on the net from ``tx0_data[6]``'s flop to its pad buffer raised from 1.5 fF to 0.3 pF, in a scratch copy under the build folder. It printed ``0 both data edges, derated, less CRPR ... 1.146 1.0 over``, ``worst pair 1.146 ns: tx0_data[6] rise late 3.963, tx0_data[4] fall early 2.673`` and ``CLOCK CHECK FAIL: 1 figures over their limits``, exit 1, where the real SPEF gives 0.695 ns. The data sheet's parser failed on an insertion report with the older row name (``tests/README.rst``). With the first version of ``make clock-check`` the slow corner's miss stopped the target before the fast corner and the slew check; ``1cf623d`` runs every part and fails at the end, and the figures above are from that version.

The clock slew (129.4 ps on 1.0 and 1.1, 104.3 ps on the compact part and 1.2, 127.0 ps on the shallow part, 0 pins over 150 ps) and every insertion, ``clk_core`` and input lane figure equal the earlier runs' on the same databases.

Full sign-offs
--------------

Each level's full sign-off ran on its final database with ``signoff run signoff/NAME.toml -j N --out build/signoff/r33_NAME_full``, without ``--record``, two at a time: 1.0 (``-j 4``) and the shallow part (``-j 5``) from 13:45 and 14:01, then the grade (``-j 5``), the compact part, 1.1 and revision 1.2 (``-j 4`` each) as slots freed. The ``record`` check compared each run's figures with ``runs/signoff.csv`` and passed on every level.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - wall time
     - setup, hold (worst, ns)
     - planted faults, record
   * - 1.0
     - SIGNOFF OPEN, 28 passed; open: routing
     - 3,406 s
     - +0.379, +0.057
     - none listed, 17 of 17
   * - 1.1
     - SIGNOFF OPEN, 30 passed; open: routing
     - 3,437 s
     - +0.379, +0.057
     - 9 of 9, 17 of 17
   * - grade 111
     - SIGNOFF OPEN, 29 passed; open: routing
     - 2,296 s
     - +0.176, +0.060
     - 9 of 9, 17 of 17
   * - compact part
     - SIGNOFF OPEN, 29 passed; open: routing
     - 3,224 s
     - +0.360, +0.055
     - 9 of 9, 17 of 17
   * - revision 1.2
     - SIGNOFF OPEN, 30 passed; open: routing
     - 3,182 s
     - +0.362, +0.055
     - 17 of 17, 17 of 17
   * - shallow part
     - SIGNOFF OPEN, 29 passed; open: routing
     - 3,648 s
     - +0.396, +0.090
     - 24 of 24, 17 of 17

In every run the routing check read 5 of 6 items passed with ``top_layer`` open under its row, as in the routing-only runs above, and every other check passed. The shallow part's lines:

::

   OPEN  routing      5 of 6 items passed, 1569 s
   PASS  faults       24 of 24 items passed, 927 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_record_cycles=18 synth_cells=25864 die_area_um2=5.9998e+06 core_area_um2=2.9711e+06 cell_area_um2=6.9766e+05 wire_length_um=2.2981e+06 power_mw=100.29 period_ns=10 setup_slack_ns=0.39601 hold_slack_ns=0.090223 ...
   SIGNOFF OPEN dcc_chip_shallow (not signed off): 29 passed; open: routing; not applicable: lock, frozen, rebuilt, levels

The counts of passed checks differ by level as the configurations do: 1.0 lists no planted faults (``faults`` not applicable) and freezes nothing, the ECO of 1.1 and revision 1.2 add ``frozen`` and their own ``goals``, and ``lock`` is not applicable in a clone outside the project's workspace. The setup and hold figures equal those of r16, r22, r24, r26 and r32.

Memory
------

The least memory available was 4.7 GB, at 14:55, while the shallow part's and the grade's sign-offs ran side by side (the grade in its DRC); 2.5 GB of swap were in use then and at most 2.7 GB later. The next lows were 9.9 GB at 14:37 and 6.9 GB at 14:49, at the start and the end of a CI run on a clean clone of ``b0d3ba8`` beside the sign-offs (passed in 750 s). Below 9 GB only those two samples fell; nothing was killed. The later sign-offs ran with ``-j 4`` for that reason.

Not run
-------

The other own checks (scan shift, utilization, four-state reset on the final netlist, power ratio, spare and ``ID`` checks), the reset seeds and the release runs were not run again: the databases are those of the runs that made their figures. The data sheet's other blocks were not printed again.
