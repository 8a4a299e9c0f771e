Run r30: shallow part, full build and sign-off
==============================================

Run r30 built the shallow part (revision 1.3, level ``dcc_chip_shallow``) in full from a clean clone of ``b87af0d``, with ``make shallow-handoff THREADS=3`` on three cores of its own, the same thread count that ``make signoff`` gives the layouts built beside 1.0. The bench patch of that commit was an early draft, and the flow reads none of it (``SHALLOW_BENCH_PATCH=`` left it out of the copy), so the RTL is revision 1.3's as committed. The clone was then brought to ``2135961``, whose changes after ``b87af0d`` touch the bench, the checks, the documents and CI and none of the flow's inputs, its sources were made again with the final bench patch (``make shallow-src``), and the sign-off ran with ``make shallow-signoff THREADS=6 RECORD=--record`` and the own checks with ``make shallow-own-checks``. The flow took 6,621 s (status 0), 2,404 s of it in the routed ECO and 2,267 s in detailed routing.

The flow is that of the trial (``runs/r29_shallow_trial.rst``), and its stages up to global routing repeat the trial's: the same overflow table (0 on every layer, Metal2 29.36%, Metal3 25.85%) and the same 35,896 cells.

.. image:: r30_final.png
   :width: 420

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - shallow part, r30
     - compact part, r24
   * - die
     - 2449.44 um square, 5,999,756 um2
     - 2691.36 um square, 7,243,419 um2
   * - synthesized cells
     - 25,920
     - 26,448
   * - cells in the final database (without fill)
     - 36,479, of which 708 spares in 59 groups and the 32 ``ID`` tie cells
     - 37,271 with 744 spares in 62 groups
   * - utilization at the floorplan, final, final without spares
     - 59.1% (starting figure 59.5%), 64.1%, 63.8%
     - 69.3%, 73.3%, 73.0%
   * - detailed routing
     - 0 violations after the last iteration, 6 nets with antenna violations left to the ECO, which ended with 0
     - 0

The routed ECO repaired slew, capacitance and fanout (22 buffers in 17 nets, 3 cells resized) and gave one far group of flops a clock leaf of its own (``eco_slew_leaf_0`` for 2 pins of ``clk_gate_9_0_4_7``). The electrical round found no driver over its capacitance limit and no antenna net.

Own checks
----------

``make shallow-own-checks`` on the final database, 725 s. Every check passed but the spare reach:

::

   16 passed, 0 failed                                         (scan shift, all 16 chains, 5,576 flops)
   clk_core insertion 2.534 ns mean at slow, 1.092 at fast; late-arrival spread 0.318 / 0.228 ns; worst derated pair 0.351 / 0.204 ns
   lane A capture spread 0.188 / 0.087 ns, lane B 0.167 / 0.089 ns; output lanes 0 and 1 0.373 / 0.141 and 0.357 / 0.137 ns (slow / fast)
   clock pin slew at typical: 123.5 ps ... 0 over 150 ps
   2_floorplan.odb: ... utilization 59.1% (59.5% starting figure)
   6_final.odb: ... utilization 64.1% (59.5% starting figure)
   1 passed, 0 failed                                          (four-state reset, final netlist, 512x32 model)
   35932 nets, 569663 wire segments, 0 above Metal5
   idle/workload: 6.144 mW / 34.731 mW = 17.69% (limit 20%)   (revision 1.3's own bench)
   PASS: ID 0xDCC4 in 32 fixed tie cells at 1220.16, 1251.18 um in 6_final.odb, every bit reaching the status window and no cell on a scan chain
   reach: 36632 row samples, the farthest 150.7 um from a group at (367.9, 791.9) (at most 150 um)
   FAIL: 1 misses in the spare cells of 6_final.odb

The latest arrivals at the slow corner are 2.674 ns (``clk_core``), 2.502 ns (``rx_clk_a``) and 2.433 ns (``rx_clk_b``), and at the fast corner 1.215, 1.066 and 1.036 ns, all within 3.5 ns (compact part 2.778, 2.637 and 2.460 ns at the slow corner). The ``ID`` check's five bad databases and its bad chain order each failed as they must.

The spare check misses by 0.7 um. On the scan stage's database the farthest row point lay 146.6 um from a group (CI and r29). On the final database one point in the west strip at (367.9, 791.9) um lies 150.7 um from the nearest group, because the group's centre is taken from its cells, and 125 of the 708 spare cells (``spare_11``'s among them, by a few um) moved between the scan stage and the final database. Which stage moved them was not traced. The spare cells are ``dont_touch`` but not fixed. The miss stays listed. A fix is a denser lattice in the west strip, which needs a new layout.

Sign-off
--------

``make shallow-signoff THREADS=6 RECORD=--record``, 5,315 s:

::

   PASS  slack        39 of 39 items passed, 232 s
   FAIL  routing      5 of 6 items passed, 832 s
           fail top_layer: 41 nets above Metal5: clk_core on TopMetal2 at 1018.000 2344.000 um, cmd_in on TopMetal2 ...
   PASS  lvs          22 of 22 items passed, 1520 s
   PASS  ir           2 of 2 items passed, 2382 s
   PASS  mutants      2 of 2 items passed, 2927 s
   PASS  drc          3 of 3 items passed, 3566 s
   PASS  faults       24 of 24 items passed, 1742 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_record_cycles=18 synth_cells=25864 die_area_um2=5.9998e+06 core_area_um2=2.9711e+06 cell_area_um2=6.9781e+05 wire_length_um=2.2963e+06 power_mw=100.39 period_ns=10 setup_slack_ns=0.41777 hold_slack_ns=0.091485 ...
   SIGNOFF FAIL dcc_chip_shallow (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, rebuilt, levels, record

Every check passed but the routing check's top-layer item, which counts the 41 bond-pad ports on TopMetal2, as on every other level. Its ``tool:`` row in ``signoff/pending`` was written while this run went on, and the clone's copy of the file, read when the run started, did not have it. So the verdict is SIGNOFF FAIL and not SIGNOFF OPEN, with nothing else failed. The 24 planted faults were all caught, as in a faults run of its own on the working tree before (24 of 24, 3,955 s). A second whole run with the row in place, on the same build with 11 threads (``--out build/signoff/dcc_chip_shallow.open``), passed every check that it reported (design, size, placement, structure, antenna, grid, parasitics, crossings, corners, electrical, slack, equiv, constrained, clocks, sdc, exceptions, macros, bench, coverage, power, ir, gatesim, rtl, mutants, LVS, DRC, goals), and was then ended by the kernel's out-of-memory killer after 3,269 s, in its faults item. With 11 threads that item compiled the fault benches side by side, at up to 5.5 GB for each ``cc1plus``, beside a CI run on the other four cores. It gave no verdict, so the level has none with its ``tool:`` row in place.

.. list-table:: Worst slack by mode and corner (ns), sign-off
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, slow
     - +0.418
     - +0.275
   * - func, typical
     - +0.669
     - +0.168
   * - func, fast
     - +0.787
     - +0.092
   * - shift, slow
     - +3.312
     - +0.102
   * - shift, typical
     - +4.010
     - +0.168
   * - shift, fast
     - +4.398
     - +0.091

Against the compact part (r24, func slow +0.360, fast hold +0.055) setup gains 0.058 ns and hold 0.036 ns. The static IR drop is 0.44% on ``VDD`` (5.28 mV) and 0.42% on ``VSS``, below the plan's estimate of about 0.9% and the compact part's 0.66%. Coverage is 100% of lines and branches, and the mutants give 27 of 30 and 16 of 20 with the survivors of revision 1.2.

Reset seeds
-----------

``make shallow-reset-seeds`` on the sign-off's bench: ``48 of 48 seeds passed, 0 failed, clk_core at 10 ns`` (227 s).

Not run
-------

- ``make signoff`` of all six levels on one commit, and with it the byte comparison of the earlier levels' databases beside the shallow part. The earlier levels' flows are unchanged by this work apart from the scripts whose floorplan and grid databases r29 rebuilt equal for the compact part and the grade.
- A release run of the shallow part.
- The data sheet's figures of the shallow part come from ``make datasheet`` on this build, run after the sign-off.
