Bench runs at 10 and 9.0 ns
===========================

The bench of ``e858bad`` takes the ``clk_core`` period from ``+period_ns``. We ran the twelve runs of each revision with ``signoff run ... --only design,bench`` at the design file's 10 ns and, from the copies that ``tests/bench/period_config.py`` writes, at 9.0 ns. The baselines at 10 ns are the same runs on ``ccb12ec``, before the change.

At 10 ns
--------

Every run log equals its baseline line for line, once Verilator's own time report (``walltime`` and ``cpu`` lines) is left out:

.. code-block:: text

   1v0 run.test=directed.log identical 29 lines
   1v0 run.test=overflow.log identical 29 lines
   1v0 run.test=reset_edges,verilator+rand+reset+2,verilator+seed+3.log identical 20 lines
   1v0 run.test=workload.log identical 16 lines
   1v1 run.test=commands.log identical 14 lines
   1v1 run.test=directed.log identical 30 lines
   ... 24 of 24 identical

No figure of the sign-off moves: ``bench_record_cycles`` is 18 in both revisions, as before.

At 9.0 ns
---------

Before the change the sign-off failed the 9.0 ns copy on its clock item, ``fail clock/clk_core: period_ns is 9.0; the runs applied 10.0 ns``. After it, both revisions pass (``PASS bench 17 of 17 items passed``). From the logs:

.. code-block:: text

   workload: 71 header pairs in the backlog phase, longest interval 18 cycles
   workload: mean record interval 20.857 cycles over 120 records
   workload: 2688 hits received, 0 words lost, deepest FIFO fill 8
   overflow: 2408 status requests until 601 hits of one link were waiting
   directed: 98 full records at the credit limit, backlog up to 248 hits
   flush credit: 181 FLUSH writes, 909 data records, 38 short, backlog up to 184 hits, 13 on one link   (1.1)

``run_reset_seeds.sh`` on the 9.0 ns bench build of 1.1 gave ``48 of 48 seeds passed, 0 failed, clk_core at 9 ns``.

The first version of the change sent the overflow run's status requests one at a time, as at 10 ns. At 9.0 ns no FIFO then filled within 5,856 requests, although one did after 2,442 requests at 9.05 ns, 1,817 at 9.5 ns and 1,416 at 10 ns, and the ``FLUSH`` stress of 1.1 reached a backlog of 37 hits. Below 10 ns the overflow run now sends its requests in batches of eight and the stress makes two packets in three status requests. Why one request at a time stalls at exactly 9.0 ns was not found.

Phases
------

``+phase_report`` on ``test=reset_edges`` of 1.0, 20 bins of a twentieth of a core cycle from the rising edge of ``clk_core``:

.. code-block:: text

   10 ns:
   rx_clk_a edges, 134091: 0 33523 0 0 0 0 33522 0 0 0 0 33523 0 0 0 0 33523 0 0 0; nearest clk_core edge 0.785 ns
   rst_n falls in the pointer sweep, 120: 0 0 0 0 30 0 0 0 0 30 0 0 0 0 30 0 0 0 0 30; nearest clk_core edge 0.465 ns, nearest lane edge 1.212 ns
   rst_n falls in the handshake sweep on the set, 100: 0 0 25 0 0 0 0 25 0 0 0 0 25 0 0 0 0 25 0 0; nearest clk_core edge 1.250 ns, nearest lane edge 0.427 ns
   soft reset set sweep, last hit bits, 32: 0 5 0 0 0 0 11 0 0 0 0 5 0 0 0 0 11 0 0 0; nearest clk_core edge 0.785 ns

   9.0 ns:
   rx_clk_a edges, 136611: 7589 7590 7590 7589 7589 0 7590 7589 7589 7590 7590 7589 7589 7590 7590 0 7589 7590 7590 7589; nearest clk_core edge 0.207 ns
   rst_n falls in the pointer sweep, 134: 5 13 3 3 9 5 12 9 4 8 7 9 8 6 5 8 10 4 3 3; nearest clk_core edge 0.082 ns, nearest lane edge 0.119 ns
   rst_n falls in the handshake sweep on the set, 112: 0 0 28 0 0 0 0 28 0 0 0 0 28 0 0 0 0 28 0 0; nearest clk_core edge 1.125 ns, nearest lane edge 0.081 ns
   soft reset set sweep, last hit bits, 32: 2 3 1 2 3 0 2 2 2 4 2 0 3 2 1 0 0 2 1 0; nearest clk_core edge 0.207 ns

At 10 ns the lane edges and the swept events sit in four bins, a quarter cycle apart. At 9.0 ns the lane edges take 18 phases, the pointer sweep's ``rst_n`` falls reach all 20 bins, and the handshake sweep keeps its four offsets to ``clk_core`` while its distance to the lane edges now varies. The ``rst_n`` edges of ``test=resets`` at 9.0 ns come as close as 0.017 ns to a lane edge (seed 7), which no step of the bench avoids.

A weaker stimulus
-----------------

``tests/cases/bench/flush_writes_held.patch`` on the 1.1 bench, ``test=directed``:

.. code-block:: text

   10 ns:  BENCH FAIL credit limit: only 2 short records for 271 FLUSH writes (at 321245000)
   9.0 ns: BENCH FAIL credit limit: only 2 short records for 181 FLUSH writes (at 310675500)
