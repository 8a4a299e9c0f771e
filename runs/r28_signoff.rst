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
     - from 13:27
     - below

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

Revision 1.2's sign-off: at 15:00 it had passed 28 items, ``frozen`` (15 of 15), ``goals`` (7 of 7), DRC, LVS, bench, gatesim and mutants among them, and its routing and faults items were running; the reset seeds of the compact part and of revision 1.2 follow it in the recipe.

The least memory available was 5.0 GB, at 11:47, while three sign-offs of this run and revision 1.2's release run on r27's build (``runs/r27_signoff.rst``) each compiled copies of the bench (``cc1plus`` at 4.3 to 4.8 GB each); next came 6.8 GB at 12:15 and 6.9 GB at 13:52. Nothing was killed: the kernel log has no out-of-memory kill after r27's.

Release runs on r27's build
---------------------------

Beside this run, with an ``oom_score_adj`` of 1000 so that the kernel would end them before this run's processes, three release runs were made on r27's build (clone of ``72cb318``, whose databases equal this run's):

- revision 1.2 (09:48 to 11:50, 2 threads): SIGNOFF FAIL, 30 passed, failed: routing; faults 17 of 17, record 17 of 17;
- the ECO of 1.1 (12:30 to 13:58, 2 threads): SIGNOFF FAIL, 30 passed, failed: routing; faults 9 of 9, record 17 of 17;
- 1.0 (13:47 to 14:37, 3 threads): SIGNOFF FAIL, 28 passed, failed: routing; record 17 of 17.

Each fails on the routing row alone, which the release bars count as a failure while it is open. The grade and the compact part were given no release run beside r28; theirs are r25's, on the same databases, which failed on the routing row alone.
