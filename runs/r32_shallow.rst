Run r32: shallow part, full build and sign-off with its spares FIRM
===================================================================

Run r32 built the shallow part (revision 1.3, level ``dcc_chip_shallow``) alone from a clean clone of ``4644910`` with an empty build folder, on 2026-12-27: ``make shallow-handoff THREADS=3`` (the thread count that ``make signoff`` gives the shallow part's flow), then ``make shallow-signoff THREADS=6 RECORD=--record`` with ``make shallow-own-checks THREADS=2`` beside it, then ``make shallow-reset-seeds``. The flow inputs are those of ``b0e1d56``, run r31's commit, whose ``SPARE_FIRM`` setting holds the 708 spare cells FIRM from the scan stage on (``runs/r31_signoff.rst``). Nothing else ran on the machine but a CI run on a clean clone of the same commit during the flow's first 15 minutes. Memory was logged every 30 s.

.. image:: r32_final.png
   :width: 420

Flow
----

The flow took 4,249 s with status 0 (r30: 6,621 s with the same thread count, beside other work). From ``reports/stage_times.txt``: placement 261 s, clock trees 186 s, global routing 117 s, detailed routing 1,456 s, routed ECO 1,281 s, electrical round 468 s, fill 78 s. Global routing ended with an overflow of 0 on every layer (Metal2 29.50%, Metal3 25.81%, Metal4 8.64%, Metal5 6.83%). Detailed routing ended with 0 violations and 10 nets with antenna violations, which the routed ECO repaired (31 diodes) to 0. The routed ECO inserted 20 buffers in 20 nets and resized 3 cells, as in r31; the scan stage's log reads ``spare cells held FIRM: 708``.

.. list-table::
   :header-rows: 1

   * - figure
     - r32 (``4644910``)
     - r30 (``b87af0d``)
   * - synthesized cells
     - 25,920 (24,556 logic and flops), ``1_synth.v`` MD5 ``5719af71118c``
     - 25,920 (24,556)
   * - cells in the final database
     - 36,457 (708 spares, 32 ``ID`` tie cells)
     - 36,479
   * - utilization at the floorplan, final, without spares
     - 59.1%, 64.0%, 63.8%
     - 59.1%, 64.1%, 63.8%
   * - spare reach on the final database
     - 146.6 um, PASS (59 groups)
     - 150.7 um, miss

Own checks
----------

``make shallow-own-checks THREADS=2`` on the final database, beside the sign-off, status 0. Its lines:

::

   16 passed, 0 failed                                         (scan shift, all 16 chains, 5,576 flops)
   clk_core     3358     2.226     2.503     2.640     0.414  insertion met     (slow)
   rx_clk_a     1146     1.976     2.229     2.507     0.531  insertion met
   rx_clk_b     1147     1.738     1.907     2.440     0.702  insertion met
   clk_core worst pair, derated, less CRPR         105830     1.962     2.514     0.410    0.6  met
   a        rx_clk_a at capture flops                  16     2.313     2.507     0.195    0.5  met
   b        rx_clk_b at capture flops                  16     2.264     2.440     0.176    0.5  met
   0        data and forwarded clock at pads            9     7.069     7.528     0.459    1.0  met
   1        data and forwarded clock at pads            9     7.062     7.445     0.383    1.0  met
   clk_core     3358     0.922     1.077     1.216     0.293  insertion met     (fast)
   clk_core worst pair, derated, less CRPR         105830     0.935     1.213     0.220    0.6  met
   clock pin slew at typical: 127.0 ps at u_core.g_fifo[7].u_fifo.holding_word[46]$_DFFE_PN0P_/CLK, 7 of 5635 register pins over 120 ps, 0 over 150 ps
   2_floorplan.odb: 24590 cells, 550034 um2; macros 1205201 um2; core 2971073 um2; utilization 59.1% (59.5% starting figure)
   6_final.odb: 36457 cells, 697662 um2; macros 1205201 um2; core 2971073 um2; utilization 64.0% (59.5% starting figure)
   6_final.odb: without the 708 spare cells (8778 um2) utilization 63.8%
   1 passed, 0 failed                                          (four-state reset, final netlist, 512x32 model)
   35935 nets, 569922 wire segments, 0 above Metal5
   idle/workload: 6.109 mW / 34.614 mW = 17.65% (limit 20%)
   reach: 36632 row samples, the farthest 146.6 um from a group at (367.9, 1714.2) (at most 150 um)
   PASS: 59 spare groups in 6_final.odb, within 150.0 um of every row and in no chain
   PASS: ID 0xDCC4 in 32 fixed tie cells at 1220.16, 1251.18 um in 6_final.odb, every bit reaching the status window and no cell on a scan chain

The fast corner's lanes read 0.090 and 0.092 ns (input lanes A and B) and 0.162 and 0.139 ns (output lanes 0 and 1). The spare check failed on a chain order that names a spare flop (``MISS chain 16 holds spare_0_flop``), and the ``ID`` check on each of its five bad databases and its bad chain order. Every figure above equals r31's, read from that run's log (``runs/r31_signoff.rst``).

The spare reach is 146.6 um on the final database, as on the scan stage's, so the miss of r30 (150.7 um) is closed by the FIRM spares: no stage after the scan stage moved a spare cell.

Sign-off
--------

``make shallow-signoff THREADS=6 RECORD=--record``, 3,927 s, status 0, with ``signoff/pending`` holding the routing row's ``tool:`` reason from the start. Its lines for the longest checks, the open item and the verdict:

::

   PASS  lvs          22 of 22 items passed, 1204 s
   PASS  coverage     3 of 3 items passed, 1598 s
   OPEN  routing      5 of 6 items passed, 1863 s
           fail top_layer: 41 nets above Metal5: clk_core on TopMetal2 at 1018.000 2344.000 um, cmd_in on TopMetal2 at 772.000 2344.000 um, cmd_phase on TopMetal2 at 936.000 2344.000 um, rst_n on TopMeta
   PASS  gatesim      24 of 24 items passed, 1962 s
   PASS  ir           2 of 2 items passed, 2024 s
   PASS  mutants      2 of 2 items passed, 2327 s
   PASS  drc          3 of 3 items passed, 2424 s
   PASS  faults       24 of 24 items passed, 1496 s
   figures: bench_record_cycles=18 synth_cells=25864 die_area_um2=5.9998e+06 core_area_um2=2.9711e+06 cell_area_um2=6.9766e+05 wire_length_um=2.2981e+06 power_mw=100.29 period_ns=10 setup_slack_ns=0.3960
   SIGNOFF OPEN dcc_chip_shallow (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, record

This is the level's first verdict with its ``tool:`` row in place: SIGNOFF OPEN, with 28 checks passed and only the routing check's top-layer item open, which counts the 41 bond-pad ports on TopMetal2, as on every level. Every other item passed, among them equiv, rtl, gatesim (24 of 24), the bench (17 of 17), slack in both modes at every corner, clocks, electrical, antenna, DRC (3 of 3, 0 markers outside the kit's black boxes), LVS (22 of 22, 103,952 instances and 36,901 nets compared), IR drop, power, coverage, mutants and the 24 planted faults, and the record rows were written to ``runs/signoff.csv``.

.. list-table:: Worst slack by mode and corner (ns), sign-off
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, slow
     - +0.396
     - +0.253
   * - func, typical
     - +0.658
     - +0.156
   * - func, fast
     - +0.777
     - +0.090
   * - shift, slow
     - +3.098
     - +0.145
   * - shift, typical
     - +3.885
     - +0.156
   * - shift, fast
     - +4.319
     - +0.090

The worst setup path in func is now an output path, ``tx_half[2]`` to ``tx0_data[2]`` (+0.396 ns at slow; register to register +0.429 ns), against +0.418 ns in r30; the worst hold is ``holding_word[29]`` to an SRAM data pin at the fast corner, +0.090 ns (r30 +0.091). The static IR drop is 0.50% on ``VDD`` (5.96 mV) and 0.38% on ``VSS`` (r30: 0.44% and 0.42%). Coverage is 100% of lines (551) and branches (305); the mutants give 27 of 30 and 16 of 20 (one more of each proved equivalent), with seven survivors, which the sign-off lists. The record rows moved against r30's by less than 2%: setup slack 0.418 to 0.396 ns, hold 0.0915 to 0.0902 ns, cell area 697,815 to 697,662 um2, wire length 2.2963 to 2.2981 m, power 100.39 to 100.29 mW.

Reset seeds
-----------

``make shallow-reset-seeds`` on the sign-off's bench, 182 s: ``48 of 48 seeds passed, 0 failed, clk_core at 10 ns``.

Memory
------

The least memory available in the whole run was 10.1 GB, at 04:23, during the sign-off; no swap was used (a 10 GB swap file was switched on before the run).

Release run
-----------

Once the record rows were written, ``signoff run signoff/dcc_chip_shallow.toml --release -j 6 --out build/signoff/dcc_chip_shallow.release`` ran on the same build, 3,211 s:

::

   FAIL  routing      5 of 6 items passed, 699 s
           fail top_layer: 41 nets above Metal5: clk_core on TopMetal2 at 1018.000 2344.000 um, cmd_in on TopMetal2 ...
   PASS  faults       24 of 24 items passed, 1467 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL dcc_chip_shallow (not signed off): 29 passed; failed: routing; not applicable: lock, frozen, rebuilt, levels

A release run allows nothing open, so the routing row fails it, as on every level. Every other check passed, the record rows among them. The tool noted that the kit's extra rules were not run for a release of over 10,000 cells.

Not run
-------

- ``make signoff`` of all six levels on one commit to its end: run r31 was cut off by the machine's shutdown (``runs/r31_signoff.rst``), and this run built the shallow part alone.
