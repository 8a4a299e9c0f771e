Run r25: ``make signoff`` of the four levels from a clean clone
===============================================================

Run r25 is a clean clone with an empty build folder, ``make signoff THREADS=4 RECORD=--record``: 1.0 on 4 threads with the grade and the compact part built beside it on 3 threads each, then the ECO of 1.1, the sign-off of each level on 3 threads with ``--record``, every own check, and 48 reset seeds for the grade and the compact part. Two earlier starts were stopped in their flows: the first at ``246983b`` after two minutes, since that commit had no pending row for the compact part's routing item, and the second at ``c0bf022`` after 38 minutes, since its hand-off check stopped on the spare cells' outputs in r24. The clone that ran was made at ``70a7b2e`` at 12:09 and moved to ``bf511d1`` at 12:28, while the flows were at global routing and before any own check ran. The difference touches only documents, the pad list script and three own checks (the scan shift plan, the power ratio and the utilization recipe), none of which feeds a stage, so every database is what ``bf511d1`` builds.

Databases against their releases
--------------------------------

``1_synth.v``, ``6_final.def``, ``6_final.v`` and ``6_final.odb`` of each level were compared byte for byte:

.. list-table::
   :header-rows: 1

   * - level
     - compared with
     - result
   * - 1.0
     - r16 (as r14)
     - equal
   * - 1.1
     - r16 (as r15)
     - equal
   * - grade 111
     - r22
     - equal
   * - compact part
     - r24 (working tree, 8 threads)
     - equal

The GDS files differ only inside the date fields of their ``BGNLIB`` and ``BGNSTR`` records, which hold the time of writing (284 to 288 records each). With those left out, the record streams are equal, checked record by record. So the flow changes of the compact part leave 1.0, 1.1 and the grade as released, and the compact part's layout does not depend on the thread count.

Flows
-----

The three flows and their hand-off views were done at 14:04, the ECO of 1.1 with its views at about 14:10. Each level's hand-off views were written twice and compared equal, and read back.

Sign-off
--------

Each level's sign-off ran with ``--record``:

::

   SIGNOFF OPEN dcc_chip (not signed off): 27 passed; open: routing;
     not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN dcc_chip_eco (not signed off): 29 passed; open: routing;
     not applicable: lock, rebuilt, levels, record
   SIGNOFF OPEN dcc_chip_111 (not signed off): 28 passed; open: routing;
     not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF OPEN dcc_chip_compact (not signed off): 28 passed; open: routing;
     not applicable: lock, frozen, rebuilt, levels, record

On every level the only open item is the routing check's top-layer item, on its ``tool:`` row (the 41 bond-pad ports on TopMetal2); ``make layers`` found 0 segments above Metal5 on each. The figures of 1.0 and 1.1 equal r16's, those of the grade r22's, and those of the compact part r24's, item for item (``runs/r24_compact.rst``): setup func slow +0.360 ns, hold +0.055 ns (fast), IR drop 0.54% and 0.66%, DRC and LVS clean, mutants 26 of 30 and 16 of 20, the nine faults of 1.1 caught. The record check is not applicable in a run that writes the record; the compact part's rows are new in ``runs/signoff.csv``, and the rows of 1.0, 1.1 and the grade were written unchanged.

Own checks and wall time
------------------------

Every own check of every level passed, with the figures of r16 (1.0 and 1.1), r22 (grade) and r24 (compact part): power ratios of 18.08%, 18.09%, 17.69% and 17.58%, the scan shift through all 16 chains of each, the clock checks at both corners, utilization, the four-state reset check, 0 segments above Metal5, and for the compact part the spare check (62 groups, the farthest row point 148.8 um from a group) and the SRAM access count (4.744 mW from the Liberty's energies against the timer's 0.632 mW).

48 of 48 reset seeds passed on the grade's bench at 9 ns and 48 of 48 on the compact part's at 10 ns. ``make signoff`` ended at 16:13 with ``make signoff: 14626 s wall, commit bf511d1, status 0``.

Release runs
------------

``signoff run --release`` was started by hand on each level once its record was written (1.0 at 15:12, 1.1 at 15:58, the compact part at 16:05 and the grade at 16:10, each on 2 threads), beside the rest of the run. The release bars allow nothing open, so none can pass while the routing row is open. All four ended in SIGNOFF FAIL on the routing row alone, with the record check passing on each:

::

   SIGNOFF FAIL dcc_chip (not signed off): 28 passed; failed: routing
   SIGNOFF FAIL dcc_chip_eco (not signed off): 30 passed; failed: routing
   SIGNOFF FAIL dcc_chip_111 (not signed off): 29 passed; failed: routing
   SIGNOFF FAIL dcc_chip_compact (not signed off): 29 passed; failed: routing

