Run r27: ``make signoff`` of the five levels from a clean clone
================================================================

Run r27 is a clean clone of ``72cb318`` with an empty build folder, ``make signoff THREADS=4 CECO_SIGNOFF_THREADS=5 RECORD=--record``, started at 02:54: revision 1.0 on 4 threads with the grade and the compact part built beside it on 3 threads each, the ECO of 1.1, then, in a chain of its own once the compact part was built, the equivalence check of revision 1.2's mapping, its metal-only stage with GDS and hand-off views on 4 threads and its sign-off on 5 threads; the sign-off of the four other levels on 3 threads each with ``--record``, every own check of each level, and 48 reset seeds each for the grade, the compact part and revision 1.2. The commits after ``72cb318`` change documents only.

A first start, at ``150b304`` at 01:42, was stopped after 70 minutes: the grade's and the compact part's flows both rebuilt revision 1.1's patched sources (``build/eco/src``) at the same moment, and the compact part's flow stopped on ``rm: cannot remove 'build/eco/src': Directory not empty``. ``8d68d2e`` writes those sources once before the two flows start, and ``72cb318`` runs revision 1.2's chain beside the rest instead of after the compact part's own checks.

Databases against their releases
--------------------------------

``1_synth.v``, ``6_final.def``, ``6_final.v`` and ``6_final.odb`` of each level were compared byte for byte (``cmp``) with copies of the files of the runs named, and the GDS files with ``compact_eco/scripts/same_layout.py``, which skips the date fields of the ``BGNLIB`` and ``BGNSTR`` records:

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
     - r26 (working tree, stage on 7 threads)
     - equal (``a9a651f2d517``); GDS equal (133,458,822 bytes), 284 time stamps skipped

So the changes since r25 leave 1.0, 1.1, the grade and the compact part as released, and the metal-only stage gives r26's layout from a clean clone on 4 threads.

Flows
-----

1.0's GDS was done at 04:05, the compact part's at 04:31 with its hand-off views at 04:33, the grade's at 04:39, the ECO of 1.1 at 04:44. The equivalence check of revision 1.2's mapping passed at 04:39 (``PASS  equiv  6 of 6``), and its stage wrote the GDS at 05:03 and the hand-off views at 05:04. The splice found, as in r26, 43 router markers within one net (branches on their released net) and 0 between nets. Each level's hand-off views were written twice and compared equal, and read back.

Sign-off
--------

Each level's sign-off ran with ``--record``. Three sign-off processes were ended by the kernel's out-of-memory killer while the five sign-offs and two release runs shared the machine's 47 GB (each sign-off's main process held 6.4 to 7.5 GB): the ECO of 1.1 at 05:12, after its routing item (``Killed``, make error 137), the release run of 1.0 at 06:04, and revision 1.2's at 06:05, while its faults item ran, after every other check had passed, ``frozen`` (15 of 15), ``goals`` (7 of 7), DRC and LVS among them. So ``make signoff`` did not sign off all five levels in one go. The two record runs were started again by hand at 06:37 on the same build, from the same clone, each into a folder of its own (``build/signoff/dcc_chip_eco_rerun`` on 4 threads, ``build/signoff/dcc_chip_compact_eco_rerun`` on 6 threads); the release runs are below.

::

   SIGNOFF OPEN dcc_chip (not signed off): 27 passed; open: routing;
     not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN dcc_chip_compact (not signed off): 28 passed; open: routing;
     not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF OPEN dcc_chip_111 (not signed off): 28 passed; open: routing;
     not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF OPEN dcc_chip_compact_eco (not signed off): 29 passed; open: routing;
     not applicable: lock, rebuilt, levels, record

The last line is revision 1.2's record run started again by hand at 06:37 on 6 threads (``build/signoff/dcc_chip_compact_eco_rerun``), which ended at 08:03. Every check passed but the routing row: ``frozen`` 15 of 15, ``goals`` 7 of 7 (0 cells added, removed, moved or resized, 90 nets rerouted), ``equiv``, ``rtl``, ``gatesim``, slack 39 of 39, electrical 19 of 19, antenna, DRC, LVS, IR drop, power, bench, coverage, mutants, and ``faults`` 17 of 17 (1,333 s; the copies of a project over 3 GB lack its 425 built files of over 1 MB). Its figures are r26's: setup +0.362 ns and hold +0.055 ns, 26,359 synthesized cells, 101.4 mW.

The ECO of 1.1 was ended by the out-of-memory killer a second time, at 07:44, in its started-again run (after its power item, every item before it passing), when the faults items of revision 1.2 and of the compact part's release run compiled seven copies of the bench at 3.6 to 4.4 GB each. A third run on 6 threads (``build/signoff/dcc_chip_eco_rerun2``), started at 07:47, ended at 09:00:

::

   SIGNOFF OPEN dcc_chip_eco (not signed off): 29 passed; open: routing;
     not applicable: lock, rebuilt, levels, record

with ``frozen`` 7 of 7, ``goals`` 7 of 7, the nine planted faults caught (604 s), DRC and LVS, and the record rows of r16.

So all five levels have a sign-off of r27's build that is SIGNOFF OPEN on the routing ``tool:`` row alone, but those of 1.1 and revision 1.2 come from runs started by hand after ``make signoff`` had lost them, not from the target itself.

On every level that ended, the only open item is the routing check's top-layer item, on its ``tool:`` row: it counts the 41 bond-pad ports on TopMetal2, tried again with signoff 1.6d; ``make layers`` found 0 segments above Metal5 on each. The figures written to ``runs/signoff.csv`` are those already committed, row for row (``git diff`` of the clone's record is empty).

Own checks
----------

Every own check of every level passed (``make signoff``'s log): the scan shift through all 16 chains of each level from the zero, random and X starts, the clock checks at both corners, utilization, the four-state reset check, 0 segments above Metal5, and power ratios of 18.08% (1.0), 18.09% (1.1), 17.69% (grade), 17.58% (compact part) and 17.59% (revision 1.2), each from its own bench at its own period, as in r16, r22, r24 and r26. The compact part's spare check passed (62 groups, the farthest row point 148.8 um from a group) with its two bad inputs failing; revision 1.2's, in its metal-only mode, found 52 cells used in 11 groups and the others tied and in no chain, with the groups left reaching every row within 196.8 um, as in r26.

48 of 48 reset seeds passed on the grade's bench at 9 ns, 48 of 48 on the compact part's at 10 ns and 48 of 48 on revision 1.2's at 10 ns (its bench compiled by the record run that was later ended, whose bench item had passed). ``make signoff`` ended at 07:10 with ``make signoff: 15322 s wall, commit 72cb318, status 1``: the status is that of the two record runs that the out-of-memory killer ended.

Release runs
------------

``signoff run --release`` was started by hand on each level once its record run had ended, on 2 threads, and none of the four that were started ended with a verdict:

- 1.0 (05:44): ended by the out-of-memory killer at 06:04, after its placement item.
- compact part (06:09): ended by the out-of-memory killer at 07:43, after 27 passed items and ``goals``; its routing item failed on the top-layer row, as the release bars require.
- grade (07:01): stopped at 07:28 after its placement item, to free memory and threads for revision 1.2's release run.
- revision 1.2 (07:29, on 4 threads, before its record run had ended; the record rows it compares with are r26's, which that run wrote again unchanged): ended by the out-of-memory killer at 07:41, after 12 passed items, ``frozen`` (15 of 15) among them. It was the first process the killer took, since the release runs were started with an ``oom_score_adj`` of 300 to spare the record runs; there was no time left in the session to run it again.

The release runs of r25 on the same databases of 1.0, 1.1, the grade and the compact part gave SIGNOFF FAIL on the routing row alone, the record check passing on each.

Revision 1.2's release run, started again on r27's build
--------------------------------------------------------

Once r27's record rows were committed, ``signoff run signoff/dcc_chip_compact_eco.toml --release -j 2 --out build/signoff/dcc_chip_compact_eco_release`` was started again on r27's build (clone of ``72cb318``, databases as above) at 09:48 and ended at 11:50, beside the flows and first sign-offs of run r28 (``runs/r28_signoff.rst``), with an ``oom_score_adj`` of 1000 so that the killer would take it before them:

::

   FAIL  routing      5 of 6 items passed, 1392 s
           fail top_layer: 41 nets above Metal5: clk_core on TopMetal2 at 1108.000 2586.000 um, ...
   PASS  frozen       15 of 15 items passed, 324 s
   PASS  drc          3 of 3 items passed, 3830 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  faults       17 of 17 items passed, 2342 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL dcc_chip_compact_eco (not signed off): 30 passed; failed: routing;
     not applicable: lock, rebuilt, levels

So the release bars fail revision 1.2 on the routing row alone, as they fail the other levels (r25): the open ``tool:`` row is a failure under ``--release``. The record check compared the run's figures with r26's rows and passed (setup +0.362 ns, hold +0.055 ns, 26,359 cells, 101.4 mW).
