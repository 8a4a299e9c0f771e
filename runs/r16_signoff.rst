r16: revisions 1.0 and 1.1 signed off at one commit
===================================================

Run r16 is ``make signoff THREADS=8`` on a clean clone of ``e858bad`` with an empty build folder. That commit holds the bench that runs at any ``clk_core`` period and the scripts that take the period from the design file of the level they judge (``runs/bench_period.rst``). The RTL, SDC, flow scripts and ECO scripts are those of r14 and r15.

The run
-------

``make signoff`` built revision 1.0 from the sources to the hand-off views (56 min, 22:39 to 23:35). It then ran the sign-off of 1.0 (``signoff/dcc_chip.toml``, 6 threads) and the own checks of 1.0 while it built the ECO of 1.1 (``make eco-handoff``). Once the ECO was built, it ran the sign-off of 1.1 (``signoff/dcc_chip_eco.toml``, with its nine faults) and, beside it, the own checks of 1.1. ``make signoff`` ended with status 0 after 9,223 s (``make signoff: 9223 s wall, commit e858bad, status 0``). No ``--record`` was given, so the record check compared each run with the committed ``runs/signoff.csv``. The release run was not repeated.

=====================  ==========================================  ==========================================
                       1.0, ``signoff/dcc_chip.toml``              1.1, ``signoff/dcc_chip_eco.toml``
=====================  ==========================================  ==========================================
verdict                SIGNOFF OPEN, 28 passed, routing open       SIGNOFF OPEN, 30 passed, routing open
record                 17 of 17 items passed                       17 of 17 items passed
faults                 none listed                                 9 of 9 caught
bench, gatesim         17 of 17, 24 of 24                          17 of 17, 24 of 24
mutants                26 of 30, 16 of 20                          26 of 30, 16 of 20
=====================  ==========================================  ==========================================

The open item of each is the routing check's top-layer item (``41 nets above Metal5: clk_core on TopMetal2 at 1216.000 2858.000 um, ...``), the bond pads of the ports, which stays on its ``tool:`` row. The sign-off command 1.6d counts them as before.

Equal to r14 and r15
--------------------

.. code-block:: text

   1.0 6_final.def: r14 515f49fa0af3 r15 515f49fa0af3 r16 515f49fa0af3
   1.0 6_final.v:   r14 353b75aa592c r15 353b75aa592c r16 353b75aa592c
   1.0 6_final.odb: r14 8228204d4d43 r15 8228204d4d43 r16 8228204d4d43
   1.0 1_synth.v:   r14 3ea49d628617 r15 3ea49d628617 r16 3ea49d628617
   ECO 6_final.def: r15 f9a5819d2254 r16 f9a5819d2254
   ECO 6_final.v:   r15 1b93c42d042e r16 1b93c42d042e
   ECO 6_final.odb: r15 989af0a3ee82 r16 989af0a3ee82
   ECO 1_synth.v:   r15 f96172092e5e r16 f96172092e5e
   ECO patch.tcl:   r15 d379de322099 r16 d379de322099

(the first 12 hex digits of each file's MD5). ``6_final.def`` and ``6_final.v`` of both revisions are byte for byte those of r14 (1.0) and r15 (1.1). The GDS files differ in 1,728 bytes, all inside the date fields of their 288 ``BGNLIB`` and ``BGNSTR`` records, which hold the time of writing. With those fields left out, the record streams of r15 and r16 are equal for both revisions. The bench change touches no input of synthesis or layout, as the equal netlists show. The pictures of r14 (``runs/r14_final.png``) and r15 (``runs/r15_eco_area.png``) therefore show r16's layouts too.

Figures
-------

Every figure of the sign-off and of the own checks equals r14's (1.0) and r15's (1.1), as the equal databases lead us to expect:

.. code-block:: text

   1.0 setup func slow/typ/fast +0.379 +0.645 +0.765, shift slow +2.393; hold worst +0.057, slow func +0.130, shift +0.117
   1.0 clk_core 3.226/1.436 insertion, spread 0.366/0.176, pair 0.474/0.230; clock pin slew 129.4 ps
   1.0 idle/workload: 6.655 mW / 36.811 mW = 18.08% (limit 20%)
   1.1 setup func slow/typ/fast +0.379 +0.644 +0.765, shift slow +2.388; hold worst +0.057, slow func +0.123, shift +0.117
   1.1 564 cells added, 234 removed, 1 resized, 0 moved, 1,297 nets rerouted
   1.1 clock pin slew 129.4 ps, 0 above Metal5, utilization 56.7%
   1.1 idle/workload: 6.669 mW / 36.870 mW = 18.09% (limit 20%)

Each power ratio ran the bench of its own revision at the design file's 10 ns (``--design design.json`` and ``--design eco/design.json``), with the func SDC that the design file names. In r15 the ratio of 1.1 had run in the project's build after a fix; here both ran inside ``make signoff``. Scan shift passed 16 of 16 chains from each start in both revisions, and the four-state reset check passed on both final netlists.

Not run
-------

The release run (``signoff run --release``) was not repeated; in r14 and r15 it failed on the routing row alone.
