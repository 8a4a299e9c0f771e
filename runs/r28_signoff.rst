Run r28: ``make signoff`` of the five levels with the sign-offs' memory bounded
==============================================================================

Run r28 is a clean clone of ``0d0bb32`` with an empty build folder, ``make signoff THREADS=4 RECORD=--record``, started at 09:50: the flows as in r27 (revision 1.0 and the ECO of 1.1 on 4 threads, the grade and the compact part on 3 threads each, revision 1.2's stage on 4), and each sign-off on 3 threads with ``--record``. ``0d0bb32`` makes the four sign-offs with planted faults (1.1, the grade, the compact part and revision 1.2) share two slots, each taken only with 12 GB of memory available (``flow/scripts/signoff_slot.sh``); revision 1.0's sign-off, which has no faults item, starts once its layout is built. Memory was logged every 30 s (``MemAvailable`` and the five largest processes).

Results are added below as the run's steps end.
