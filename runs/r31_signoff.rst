Run r31: ``make signoff`` of the six levels
===========================================

Run r31 is a clean clone of ``b0e1d56`` with an empty build folder, ``make signoff THREADS=4 RECORD=--record``, started at 22:45 on 2026-12-26: the flows of revision 1.0 and the ECO of 1.1 on 4 threads, those of the grade, the compact part and the shallow part on 3 threads each, side by side from the start, revision 1.2's stage on 4, and each sign-off on 3 threads with ``--record``. It is the first run of the recipe with the shallow part and with three slots for the five sign-offs with planted faults, each taken only with 16 GB of memory available (``flow/scripts/signoff_slot.sh``). ``b0e1d56`` also holds the shallow part's spare cells FIRM from the scan stage on (level setting ``SPARE_FIRM``), so the shallow part's layout from the scan stage on is new; the other five levels' inputs are those of r28. Memory was logged every 30 s (``MemAvailable``, the five largest processes, and from 00:56 the swap in use).

Flows and databases
-------------------

Every flow started at 22:45. The GDS files were written at 23:54 (1.0), 00:16 (compact part), 00:18 (shallow part), 00:21 (grade), 00:27 (ECO of 1.1) and 00:43 (revision 1.2, after its mapping check). ``1_synth.v``, ``6_final.def``, ``6_final.v`` and ``6_final.odb`` of each earlier level were compared byte for byte (``cmp``) with copies of the released runs' files, and the GDS files with ``compact_eco/scripts/same_layout.py``, which skips the date fields of the ``BGNLIB`` and ``BGNSTR`` records:

.. list-table::
   :header-rows: 1

   * - level
     - compared with
     - result (first 12 hex digits of the DEF's MD5)
   * - 1.0
     - r16 (as r14)
     - equal (``515f49fa0af3``); GDS equal, 288 time stamps skipped
   * - 1.1
     - r16 (as r15), ``patch.tcl`` too
     - equal (``f9a5819d2254``); GDS equal, 288 time stamps skipped
   * - grade 111
     - r22
     - equal (``6a34dfac8968``); GDS equal, 286 time stamps skipped
   * - compact part
     - r25 (as r24)
     - equal (``d5713c755aa3``); GDS equal, 284 time stamps skipped
   * - revision 1.2 (``1_synth.v`` of revision 1.2 resynthesized)
     - r26 (as r27)
     - equal (``a9a651f2d517``); GDS equal (133,458,822 bytes), 284 time stamps skipped

The floorplan and grid databases of 1.0 (``2_floorplan.odb``, ``2_pdn.odb``, and ``3_place.odb``) and the ECO's ``2_floorplan.odb`` equal r28's, which were built at ``0d0bb32``, before the Metal5 offset over an MX macro became (height - 35) mod 40 (design review, case 26). With the grade's and the compact part's, rebuilt equal in r29, every released level's grid is now seen unchanged by that edit.

The shallow part's ``1_synth.v``, ``2_floorplan.odb``, ``2_pdn.odb`` and ``3_place.odb`` equal r30's. Its ``3_scan.odb`` differs, by the placement status of the 708 spare cells (``spare cells held FIRM: 708`` in the scan stage's log), and from there on the layout is new.

Shallow part
------------

The shallow part's flow ended with 0 detailed-routing violations, an overflow of 0 in global routing, 0 slew and 0 capacitance violations, and a routed ECO of 20 buffers in 20 nets with 3 cells resized. Its own checks (``make shallow-own-checks`` in the recipe) ran on the final database, and their lines were read from the run's log while it ran:

.. list-table::
   :header-rows: 1

   * - check
     - r31 (``b0e1d56``)
   * - scan shift
     - 16 of 16 chains, 5,576 flops
   * - insertion delay, slow
     - ``clk_core`` 2.640 ns max (2.226 min, 2.503 mean), ``rx_clk_a`` 2.507, ``rx_clk_b`` 2.440
   * - ``clk_core`` spread, derated pair, slow
     - 0.414 ns, 0.410 ns
   * - fast corner
     - ``clk_core`` 1.216 ns max, spread 0.293 ns, derated pair 0.220 ns
   * - input lanes, slow / fast
     - lane A 0.195 / 0.090 ns, lane B 0.176 / 0.092 ns
   * - output lanes, slow / fast
     - lane 0 0.459 / 0.162 ns, lane 1 0.383 / 0.139 ns
   * - clock pin slew, typical
     - 127.0 ps, 0 pins over 150 ps
   * - utilization
     - 59.1% at the floorplan, 64.0% final, 63.8% without the 708 spare cells
   * - layers
     - 0 segments above Metal5
   * - four-state reset
     - pass
   * - power ratio
     - 17.65% (idle 6.109 mW, workload 34.614 mW)
   * - spare reach
     - 146.6 um, PASS, 59 groups (r30: 150.7 um, with 125 of the 708 spare cells moved by later legalization)
   * - ``ID`` block
     - PASS, and each bad input failed
   * - cells
     - 36,457 in the final database

The spare reach is back to the scan stage's 146.6 um, since no stage after the scan stage moved a spare cell. The run's build folder, with the layout picture and the logs, was lost when the machine shut down (below), so this record has no picture; run r32 rebuilt the same commit's flow inputs.

Sign-off
--------

Revision 1.0's sign-off ran beside the flows of the other levels, outside the slots, and ended with SIGNOFF OPEN: 27 checks passed and only the routing check's top-layer item failed, on its ``tool:`` row (setup +0.379 ns and hold +0.057 ns, as r16; the clone's ``runs/signoff.csv`` was left unchanged by ``--record``). The compact part's sign-off took slot 1 from 00:20:49 to 01:58:52 and ended with SIGNOFF OPEN: 28 passed, routing open on its ``tool:`` row.

The ECO of 1.1 took slot 2 at 00:32:06 and the grade slot 3 at 00:42:10; neither had ended at the shutdown. Revision 1.2's sign-off waited for a slot from 00:48:23. The shallow part's waited 2,835 s and took slot 1 at 01:59:36, after the compact part's, and had not ended.

The recipe starts the shallow part's sign-off only after the own checks of 1.0, 1.1, the grade, the compact part and revision 1.2, although its layout was ready at 00:18: in this run it waited from 00:18 to 01:12 for that turn and then for a slot. This ordering lengthens ``make signoff``; it is listed in the releases note, Open items.

Memory
------

Memory available (``MemAvailable``) fell to 4.4 GB at about 00:56, with three sign-offs and the flows of revision 1.2 running. A swap file of 10 GB was then switched on (``swapon``) beside the run. The lowest reading was 2.1 GB available at 01:06, with 2.96 GB of swap in use. No process was ended by the out-of-memory killer in this run. Three slots and 16 GB at the start of each sign-off are not enough on this 48 GB machine once the faults items of three sign-offs compile their benches at once; without the swap file the run would probably have been ended by the killer.

Release runs
------------

A release run of 1.0 (``signoff run signoff/dcc_chip.toml --release -j 2``) was started at 01:32 beside the recipe, with its out-of-memory score set to 1,000 so that the killer would take it first, and had not ended at the shutdown.

End of the run
--------------

The machine shut down by 02:18, with the recipe still running: ``make signoff`` printed no status and no wall time, and the build folder, the logs and the memory log were lost with the machine's cache folder. The figures in this record were read from the logs while the run went on. What ended: the five earlier levels' flows and their byte comparisons, the shallow part's flow and own checks, and the sign-offs of 1.0 and the compact part. What did not: the sign-offs of 1.1, the grade, revision 1.2 and the shallow part, every reset-seed run, and the release run of 1.0. From the start to 01:59 the recipe took 3 h 14 min to begin its last sign-off but one; with 89 min for a sign-off with planted faults at 6 threads (r30's 5,315 s) and more at 3, the whole recipe would have needed more than five and a half hours.
