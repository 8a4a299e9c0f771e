Run r28: ``make signoff`` of the five levels with the sign-offs' memory bounded
==============================================================================

Run r28 is a clean clone of ``0d0bb32`` with an empty build folder, ``make signoff THREADS=4 RECORD=--record``, started at 09:50: the flows as in r27 (revision 1.0 and the ECO of 1.1 on 4 threads, the grade and the compact part on 3 threads each, revision 1.2's stage on 4), and each sign-off on 3 threads with ``--record``. ``0d0bb32`` makes the four sign-offs with planted faults (1.1, the grade, the compact part and revision 1.2) share two slots, each taken only with 12 GB of memory available (``flow/scripts/signoff_slot.sh``); revision 1.0's sign-off, which has no faults item, starts once its layout is built. Memory was logged every 30 s (``MemAvailable`` and the five largest processes).

Results are added below as the run's steps end.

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

The slots were taken as the layouts were ready: the compact part's sign-off at 11:30 (slot 1, 22 GB available), the ECO of 1.1 at 11:41 (slot 2, 13 GB available); the grade's waited from 11:50 and revision 1.2's from 11:57. The least memory available in the first three hours was 5.0 GB, at 11:47, while three sign-offs of this run and revision 1.2's release run on r27's build each compiled copies of the bench (``cc1plus`` at 4.3 to 4.8 GB each); nothing was killed.
