Run r28: ``make signoff`` of the five levels with the sign-offs' memory bounded
==============================================================================

Run r28 is a clean clone of ``0d0bb32`` with an empty build folder, ``make signoff THREADS=4 RECORD=--record``, started at 09:50: the flows as in r27 (revision 1.0 and the ECO of 1.1 on 4 threads, the grade and the compact part on 3 threads each, revision 1.2's stage on 4), and each sign-off on 3 threads with ``--record``. ``0d0bb32`` makes the four sign-offs with planted faults (1.1, the grade, the compact part and revision 1.2) share two slots, each taken only with 12 GB of memory available (``flow/scripts/signoff_slot.sh``); revision 1.0's sign-off, which has no faults item, starts once its layout is built. Memory was logged every 30 s (``MemAvailable`` and the five largest processes).

Flows and databases
-------------------

1.0's GDS was written at 10:59, the compact part's at 11:25, the grade's at 11:30, the ECO of 1.1 at 11:37, and revision 1.2's at 11:53, after its mapping check (``PASS  equiv  6 of 6``). ``1_synth.v``, ``6_final.def``, ``6_final.v`` and ``6_final.odb`` of each level were compared byte for byte (``cmp``) with copies of the released runs' files, and the GDS files with ``compact_eco/scripts/same_layout.py``, which skips the date fields of the ``BGNLIB`` and ``BGNSTR`` records:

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

Sign-off
--------

Revision 1.0's sign-off started once its hand-off views were written, at about 11:01, and ended at 12:29:

::

   SIGNOFF OPEN dcc_chip (not signed off): 27 passed; open: routing;
     not applicable: lock, frozen, rebuilt, levels, faults, record

The slots were taken as the layouts were ready and as the sign-offs before them ended:

.. list-table::
   :header-rows: 1

   * - sign-off (3 threads, ``--record``)
     - slot
     - waited
     - ran
     - verdict
   * - 1.0
     - none (no faults item)
     - 0
     - about 11:01 to 12:29
     - SIGNOFF OPEN, 27 passed, open: routing
   * - compact part
     - 1
     - 0 (22 GB available)
     - 11:30 to 13:02
     - SIGNOFF OPEN, 28 passed (faults 9 of 9), open: routing
   * - ECO of 1.1
     - 2
     - 0 (13 GB available)
     - 11:41 to 13:27
     - SIGNOFF OPEN, 29 passed (faults 9 of 9), open: routing
   * - grade 111
     - 1
     - 4,290 s
     - 13:02 to 14:46
     - SIGNOFF OPEN, 28 passed (faults 9 of 9), open: routing
   * - revision 1.2
     - 2
     - 5,400 s
     - 13:27 to 15:24
     - SIGNOFF OPEN, 29 passed (faults 17 of 17), open: routing

::

   SIGNOFF OPEN dcc_chip (not signed off): 27 passed; open: routing;
     not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN dcc_chip_compact (not signed off): 28 passed; open: routing;
     not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF OPEN dcc_chip_eco (not signed off): 29 passed; open: routing;
     not applicable: lock, rebuilt, levels, record
   SIGNOFF OPEN dcc_chip_111 (not signed off): 28 passed; open: routing;
     not applicable: lock, frozen, rebuilt, levels, record

On each, the only open item is the routing check's top-layer item on its ``tool:`` row (41 bond-pad ports on TopMetal2, tried again with signoff 1.6d). The figures equal the committed rows: the clone's ``runs/signoff.csv`` has no ``git diff`` after these four record runs (setup +0.379 ns for 1.0 and 1.1, +0.176 ns for the grade at 9.0 ns, +0.360 ns for the compact part; hold +0.057, +0.057, +0.060 and +0.055 ns).

Revision 1.2's sign-off waited 5,400 s for a slot and ran from 13:27 to 15:24, its faults item from 14:49 (2,084 s):

::

   OPEN  routing      5 of 6 items passed, 2250 s
   PASS  faults       17 of 17 items passed, 2084 s
   SIGNOFF OPEN dcc_chip_compact_eco (not signed off): 29 passed; open: routing;
     not applicable: lock, rebuilt, levels, record

``frozen`` 15 of 15, ``goals`` 7 of 7 (0 cells added, removed, moved or resized, 90 nets rerouted), ``equiv``, ``rtl``, ``gatesim``, slack 39 of 39, electrical, DRC, LVS, IR drop, power, bench, coverage and mutants passed; the figures are r26's (setup +0.362 ns, hold +0.055 ns, 26,359 cells, 101.4 mW), and the clone's ``runs/signoff.csv`` has no ``git diff`` after all five record runs.

``make signoff`` ended at 15:32 with ``make signoff: 20474 s wall, commit 0d0bb32, status 0``: all five levels signed off in one run, each SIGNOFF OPEN on the routing ``tool:`` row alone, with every own check passed and no process killed.

The least memory available was 5.0 GB, at 11:47, while three sign-offs of this run and revision 1.2's release run on r27's build (``runs/r27_signoff.rst``) each compiled copies of the bench (``cc1plus`` at 4.3 to 4.8 GB each); next came 6.8 GB at 12:15 and 6.9 GB at 13:52. Nothing was killed: the kernel log has no out-of-memory kill after r27's.

Release runs on r27's build
---------------------------

Beside this run, with an ``oom_score_adj`` of 1000 so that the kernel would end them before this run's processes, three release runs were made on r27's build (clone of ``72cb318``, whose databases equal this run's):

- revision 1.2 (09:48 to 11:50, 2 threads): SIGNOFF FAIL, 30 passed, failed: routing; faults 17 of 17, record 17 of 17;
- the ECO of 1.1 (12:30 to 13:58, 2 threads): SIGNOFF FAIL, 30 passed, failed: routing; faults 9 of 9, record 17 of 17;
- 1.0 (13:47 to 14:37, 3 threads): SIGNOFF FAIL, 28 passed, failed: routing; record 17 of 17.

Each fails on the routing row alone, which the release bars count as a failure while it is open. The grade and the compact part were given no release run beside r28; theirs are r25's, on the same databases, which failed on the routing row alone.

Own checks
----------

Every own check passed (``make signoff``'s log, no make error): the scan shift through all 16 chains of each level from the zero, random and X starts, the clock checks at both corners, utilization, the four-state reset check, 0 segments above Metal5 and the power ratio of each level with its own bench; the compact part's spare check (62 groups within 150 um of every row, in no chain) with its two bad inputs failing; revision 1.2's spare check in its metal-only mode (52 cells used, the others tied and in no chain). 48 of 48 reset seeds passed on the grade's bench at 9 ns, 48 of 48 on the compact part's at 10 ns and 48 of 48 on revision 1.2's at 10 ns.

What the run shows, and what changed after it
---------------------------------------------

With two slots, no more than two sign-offs with planted faults ran at once and no process was killed, though the release runs beside it took the least available memory to 5.0 GB. The slots made the grade's and revision 1.2's sign-offs wait 4,290 and 5,400 s, so the run took 5 h 41 min. ``059406c`` takes three slots with a 16 GB bar to start, which allows the same four sign-offs at once as were seen here (1.0's and three others), and runs each level's 48 reset seeds as soon as its sign-off has ended; that recipe was tried with stub commands only, not yet on the flows.
