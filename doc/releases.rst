Shieldbug-DCC releases
======================

Shieldbug-DCC has six releases, each a sign-off level with its own configuration in ``signoff/``. Revision 1.0 is the base design. Revision 1.1 adds the ``FLUSH`` register as an ECO on its routed layout. Speed grade 111 and the compact part are two further layouts of revision 1.1, and revision 1.2 is made on the compact part as a metal-only change. The shallow part (release 1.5) carries revision 1.3, with 256-word FIFOs, in a smaller die.

No release is signed off. Only SIGNOFF PASS counts, and every sign-off so far is SIGNOFF OPEN on the routing check's top-layer item alone. That item counts the ports, which are the kit's bond pads on TopMetal2, as signal wiring above Metal5 (41 nets). It stays open on a ``tool:`` row in ``signoff/pending``, and ``make layers`` stands in for it. A release run (``signoff run --release``) allows nothing open, so it fails on that row for as long as the row is open. The own clock check, which since r33 takes the output lanes over both data edges, misses output lane 0's derated skew at the slow corner on every level but the grade (`Open items`_, Design and flow); the earlier runs' statements that every own check passed refer to the check of their time, which took rising data edges alone. The status history and release notes below were moved here from the README, and ``python3 tests/docs/compare_readme.py`` reports every figure, run, commit, level and ``ID`` of the README at a given commit (``--old-ref``, by default ``c6f70b8``, the last commit with the long README) that appears in neither the README nor this note.

.. list-table::
   :header-rows: 1

   * - release
     - level
     - revision, ``ID``
     - built from
     - built and signed off by
     - latest sign-off
     - latest release run
   * - 1.0
     - ``dcc_chip``
     - 1.0, ``0xDCC1``
     - ``cc25409``, documents ``e33694f``
     - r14, rebuilt by r16 at ``e858bad``
     - r33, SIGNOFF OPEN (28 passed)
     - r27's build, SIGNOFF FAIL on routing (28 passed)
   * - 1.1
     - ``dcc_chip_eco``
     - 1.1, ``0xDCC2``
     - ``b877fa7``
     - r15, rebuilt by r16 at ``e858bad``
     - r33, SIGNOFF OPEN (30 passed, 9 faults)
     - r27's build, SIGNOFF FAIL on routing (30 passed)
   * - 1.2
     - ``dcc_chip_111``
     - 1.1, ``0xDCC2``
     - ``862a96c``
     - r22
     - r33, SIGNOFF OPEN (29 passed, 9 faults)
     - r28's build, SIGNOFF FAIL on routing (29 passed, 9 faults, record rows passing)
   * - 1.3
     - ``dcc_chip_compact``
     - 1.1, ``0xDCC2``
     - ``bf511d1``
     - r24, signed off with its record by r25
     - r33, SIGNOFF OPEN (29 passed, 9 faults)
     - r28's build, SIGNOFF FAIL on routing (29 passed, 9 faults, record rows passing)
   * - 1.4
     - ``dcc_chip_compact_eco``
     - 1.2, ``0xDCC3``
     - stage scripts ``6eef803``, spare check ``f3d22a6``
     - r26, signed off by r27 and r28
     - r33, SIGNOFF OPEN (30 passed, 17 faults)
     - r27's build, SIGNOFF FAIL on routing (30 passed)
   * - 1.5
     - ``dcc_chip_shallow``
     - 1.3, ``0xDCC4``
     - ``4644910`` (flow inputs of ``b0e1d56``)
     - r32 (r30 before the spares were held FIRM)
     - r33, SIGNOFF OPEN (29 passed, 24 faults)
     - r32's build, SIGNOFF FAIL on routing (29 passed, 24 faults, record rows passing)

The release runs of the grade and the compact part on r28's build (same databases as r22 and r25, clone of ``0d0bb32``) were run after r28 with ``signoff run ... --release -j 2``: each gave SIGNOFF FAIL with 29 checks passed, the 9 faults caught and the record rows passing, and the routing check's top-layer item failed.

Release 1.0
-----------

Release 1.0 (commit ``e33694f``, tag ``v1.0``, which was not carried with the repository) hands over ``dcc_chip`` as built by run r14 from ``cc25409``. It contains the filled and sealed GDS and the hand-off views from ``make handoff``, with the data sheet (``doc/datasheet.rst``), the pad list (``doc/pad_list.rst``) and the integration note (``doc/integration.rst``) at that run's figures. The RTL changed twice after its freeze at ``73aa928``, in ``ab301bf``, for a setup miss and a spurious drop count (specification, RTL freeze).

``make signoff`` on a clean checkout of ``cc25409`` (run r14, 7,411 s) built the routed, filled and sealed GDS and the hand-off views, and ran the sign-off command in both modes and every own check. The sign-off gave SIGNOFF OPEN. Every check passed but the routing check's top-layer item, and ``signoff run --release`` on the same build failed on that open row, as the release bars require (``runs/r14_closure.rst``). The flow times each corner as the sign-off does (capacitance scaled by 1.12 at the slow and 0.88 at the fast corner), and on r14 the flow's own timing run read the worst paths exactly as the sign-off did.

Run r16, ``make signoff`` on a clean checkout of ``e858bad``, rebuilt the release's database byte for byte and gave SIGNOFF OPEN again on that row alone (``runs/r16_signoff.rst``). The figures of 1.0 in the README's targets table are r16's, equal to r14's. Later rebuilds are listed under `Rebuilds of every level`_.

Open at release, each with its figure:

- the routing ``tool:`` row (41 bond-pad ports counted above Metal5, 0 wiring segments there);
- eight surviving mutants (26 of 30, 16 of 20);
- the power estimates (`Open items`_).

Release 1.1
-----------

Release 1.1 (built from commit ``b877fa7``, tag ``v1.1``, its documents in the commit that follows) hands over ``dcc_chip`` revision 1.1 as built by run r15. It is the ECO on the routed database of 1.0, with the GDS and the hand-off views from ``make eco-handoff`` in ``build/eco/handoff``, and the data sheet, pad list, interface note and integration note at that run's figures.

What changed is the register ``FLUSH`` at ``0x0A``, which closes the open data record in the cycle after its packet is carried out, and ``ID`` reading ``0xDCC2`` (interface note, Registers; integration note, Revisions and the end-of-run flush). The RTL, SDC and flow scripts of 1.0 are unchanged. The RTL and test changes are patches in ``eco/``, and ``eco/scripts/eco.tcl`` carries the changed registers' logic into the released layout (specification, Revision 1.1). Pads, outline, the placement of every released cell and the clock trees are those of 1.0, and the worst setup and hold slack of each mode and corner are within 0.01 ns of 1.0.

Run r15 rebuilt 1.0 from a clean checkout of ``e33694f`` (byte for byte r14's database), brought the clone to ``b877fa7``, and ran ``make eco-handoff``, the sign-off with ``signoff/dcc_chip_eco.toml``, the release run and the own checks (7,862 s after the 1.0 rebuild). The sign-off gave SIGNOFF OPEN with 30 checks passed, among them frozen, equiv, rtl, gatesim, goals, faults, DRC and LVS. Only the routing check's top-layer item is open on its ``tool:`` row. ``signoff run --release`` on the same build gave SIGNOFF FAIL on that row alone. The ECO added 564 cells, removed 234 and moved none (``runs/r15_eco.rst``).

In run r16 the same ``make signoff`` as for 1.0, on ``e858bad``, rebuilt the ECO byte for byte with the bench that runs at any core period, and signed off both revisions at that one commit: SIGNOFF OPEN on the routing row alone, all nine faults caught, and the power ratio of each revision from its own bench (``runs/r16_signoff.rst``).

Open at release, each with its figure:

- the routing ``tool:`` row (the same 41 bond-pad ports);
- eight surviving mutants (26 of 30, 16 of 20, the read-credit adder among them);
- the power estimates (`Open items`_).

Release 1.2, speed grade 111
----------------------------

Release 1.2 is speed grade 111, the sign-off level ``dcc_chip_111``, with the figures of run r22 from commit ``862a96c``. Its documents are in the commits that follow. It hands over revision 1.1's function at 111.1 MHz in the package and pad ring of the 100 MHz part: the GDS and hand-off views from ``make grade-handoff`` in ``build/grade111/handoff``, the data sheet's 111 MHz section, the integration note's section on the 111 MHz grade and the interface note's table of what differs.

What changed against 1.1:

- ``clk_core`` and the forwarded clocks at 9.0 ns, in the outline, pad ring, pin order and macro placement of 1.0, built in full;
- ``cmd_phase`` changing by 8.0 ns after its edge, and the ``cmd_in`` window of 18 ns;
- one RTL patch, ``grade111/rtl.patch``, which gives the ``cmd_phase`` pad a register of its own and changes no port's trace (specification, Speed grade 111).

Registers, ``ID`` and behaviour at the ports are those of 1.1.

Run r22, a clean checkout of ``862a96c``, built the grade from its sources to the hand-off views with ``make grade-handoff`` and ran the sign-off with ``--record``, the own checks at 9.0 ns and 48 reset seeds (``runs/r22_grade.rst``). The sign-off gave SIGNOFF OPEN with 28 checks passed, among them equiv, crossings, clocks, electrical, slack at every corner in both modes, bench, coverage, mutants, the nine planted faults, gatesim, power, IR drop, DRC and LVS. Only the routing check's top-layer item is open on its ``tool:`` row, as for 1.0 (41 bond-pad ports). Every own check passed. ``signoff run --release`` on r22's build gave SIGNOFF FAIL on that row and on the record check, since it ran beside the sign-off that wrote the grade's record rows. Its release run on r28's build failed on the routing row alone, with 29 checks passed.

Run r21, the same build from ``d065ff2`` without the electrical ECO round, had failed on one capacitance pin (304.9 fF against 300), which that round fixed (``runs/r21_grade.rst``). The data sheet's 111 MHz section was first written from r21, whose layout differs from r22's by one buffer. It was refreshed from r22 (``make datasheet`` on r22's build), and only the power figures moved, by 0.004 mW or less. Run r20, ``make signoff`` on a clean checkout of ``d54369e``, rebuilt the databases of 1.0 and 1.1 byte for byte as r16 before it was stopped, so the grade's changes to the common flow leave both as released (``runs/r20_signoff.rst``). The trials that led to the grade's flow are runs r17 to r19 (``runs/r17_grade_trials.rst``).

Open at release:

- the routing ``tool:`` row;
- the mutants that survive as in 1.1 (27 of 30 and 16 of 20 caught, one equivalent in each);
- the power estimates (`Open items`_).

Release 1.3, the compact part
-----------------------------

Release 1.3 is the compact part, the sign-off level ``dcc_chip_compact``, with the figures of run r24 (the stage scripts, configuration and own checks of ``bf511d1``), rebuilt byte for byte and signed off with its record by run r25 at ``bf511d1``. Its documents are in the commits that follow. It hands over revision 1.1's function at 100 MHz in a 2691.36 um die: the GDS and hand-off views from ``make compact-handoff`` in ``build/compact/handoff``, the specification's and the interface note's sections on the compact outline, the integration note's section on its bond diagram, the data sheet's section on the compact part, its pad list (``doc/pad_list_compact.rst``) and the list of its 62 spare groups (``doc/spare_cells.txt``).

The part is built in full in a core sized for 70% utilization instead of 53%, with the SDC of 1.0 (specification, Compact outline). What changed against 1.1:

- the die, 2691.36 um square (7,243,419 um2, 17.5% below 1.0), and the core;
- the pad coordinates, with the pads of 1.0 on the same edges, in their order and with the same cells, at a closer pitch;
- the macro placement and the clock trees;
- 62 groups of spare cells for metal-only changes.

Registers, ``ID``, clocks and every window at the pads are those of 1.1.

Run r23 was the trial through global routing, with no overflow and every band at 55% or less at placement (``runs/r23_compact_trial.rst``). Run r24 built the part in the working tree with the stage scripts, configuration and own checks of ``bf511d1``, from its sources to the hand-off views, and ran the sign-off, every own check and 48 reset seeds (``runs/r24_compact.rst``). The sign-off passed 29 checks, among them slack at every corner in both modes, clocks, electrical, equiv, rtl, gatesim, crossings, the nine planted faults, mutants, power, IR drop, DRC and LVS. The routing check's top-layer item is open on its ``tool:`` row as for the other levels, and the record check failed because that run wrote no record. Every own check passed. The die is 7,243,419 um2, the locked goal.

Run r25, ``make signoff`` of all four levels with ``--record`` from a clean clone at ``bf511d1``, rebuilt the compact part's databases byte for byte as r24 and gave SIGNOFF OPEN on the routing row alone, with the same figures. It wrote the part's record rows (``runs/r25_signoff.rst``). Its release run gave SIGNOFF FAIL on the routing row alone, and the part has had no release run since.

Open at release:

- the routing ``tool:`` row;
- the mutants that survive as in 1.1 (26 of 30 and 16 of 20 caught);
- the density of channel A's west segment, and the power estimates (`Open items`_).

Release 1.4, revision 1.2 on the compact part
---------------------------------------------

Release 1.4 is revision 1.2 on the compact part, the sign-off level ``dcc_chip_compact_eco``, with the figures of run r26 (stage scripts of ``6eef803``, spare check of ``f3d22a6``). Its documents are in the commits that follow. It hands over the GDS and hand-off views from ``make compact-eco-handoff`` in ``build/compact_eco/handoff``, the mask list for the order (``compact_eco/reports/mask_list.txt``: Metal1, Via1, Metal2, Via2 and Metal3), the spare list with the cells used (``doc/spare_cells_1v4.txt``), the interface and integration notes' sections on revision 1.2 and the data sheet's section on it. The bond diagram and pad list are those of 1.3. ``make compact-eco-pad-list`` writes the pad list from the 1.4 database and finds it equal to ``doc/pad_list_compact.rst`` byte for byte (r26).

What changed against 1.3 is that ``ID`` reads ``0xDCC3``, and that ``CMD_ERRORS[15:8]`` counts writes to read-only and unmapped addresses. The change is made on the compact part's routed and filled database with its spare cells alone, in Metal1 to Metal3 with Via1 and Via2. No cell is added, removed, moved or resized. The RTL and test patches, the gate-level patch and the stage scripts are in ``compact_eco/`` (specification, Revision 1.2 as a metal-only change).

Run r26 made the metal-only change in the working tree with the stage scripts of ``6eef803`` (spare check of ``f3d22a6``) on the compact part's final database, which rebuilds byte for byte as r24 and r25. It then ran the sign-off with ``--record``, every own check of the compact part and 48 reset seeds (``runs/r26_metal_eco.rst``).

- The patch of 52 gates on 52 spare cells in 11 groups was shown equivalent to revision 1.2 resynthesized before any wire was drawn (sign-off ``equiv`` on the patched database).
- No cell was added, removed, moved or resized. The sign-off's ``[frozen]`` check passed on ports, pins, pin order, outline, placement, base layers, the clock tree and every layer from Via3 up.
- The mask list from a layer-by-layer XOR of the GDS of 1.3 and 1.4 names Metal1, Via1, Metal2, Via2 and Metal3 and nothing else.
- The new paths keep +2.064 ns of setup (func, slow) and +0.511 ns of hold (fast).
- A second build of the whole stage on the same 7 threads (``make compact-eco-repeat``) gave the same DEF (743,590 lines) and the same GDS (133,458,822 bytes, time stamps aside).
- Every own check passed, and 48 of 48 reset seeds.

The first sign-off of r26 had failed the nets_rerouted goal (90 against 87, set from an earlier patch) and was stopped, and the goal was set from the final patch. The sign-off with ``--record`` then gave SIGNOFF FAIL with 29 checks passed, among them frozen (15 of 15), goals (0 cells added, removed, moved or resized, 90 nets rerouted), equiv, rtl, gatesim, slack and electrical at every corner in both modes, antenna, routing rules, DRC, LVS, IR drop, power, bench, coverage and mutants. The routing check's top-layer item was open on its ``tool:`` row as for the other levels, and the faults item was in error. Its copies of the project for the 17 planted faults ran the disk full (``No space left on device``), so no fault was judged. The faults run alone after the disk was cleared (``signoff run ... --only faults``) caught 17 of 17, which is no sign-off.

Run r27, ``make signoff`` of the five levels from a clean clone of ``72cb318``, rebuilt the stage's DEF, netlist, database and GDS byte for byte as r26 on 4 threads, and every own check passed again. Its record run of revision 1.2 was ended by the kernel's out-of-memory killer in the faults item. The record run started again by hand on the same build gave SIGNOFF OPEN with 29 checks passed, the faults item (17 of 17 planted faults caught) among them, and only the routing check's top-layer item open on its ``tool:`` row, with the figures and record rows of r26 (``runs/r27_signoff.rst``). The release run on r27's build (``--release``) was first ended by the out-of-memory killer after 12 passed items. Started again beside r28, it gave SIGNOFF FAIL on the routing row alone, with 30 checks passed, as the release bars require while that row is open.

Run r28, ``make signoff`` of the five levels from a clean clone of ``0d0bb32`` with the sign-offs' memory bounded by two slots, rebuilt the layout byte for byte again. Its record run of revision 1.2 gave SIGNOFF OPEN with the 17 planted faults caught and the routing row alone open, in the same run as the four other levels (``runs/r28_signoff.rst``). The routing item was tried again with signoff 1.6d in r26, r27 and r28.

Open at release: the routing row and the items under `Open items`_.

Release 1.5, the shallow part
-----------------------------

Release 1.5 is the shallow part, the sign-off level ``dcc_chip_shallow``: revision 1.3, whose link FIFOs hold 256 words in eight ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros, in a 2449.44 um die (5,999,756 um2, 17.2% below the compact part), with the figures of run r32 at ``4644910`` (specification, Shallow part). It hands over the GDS and hand-off views from ``make shallow-handoff`` in ``build/shallow/handoff``, the pad list (``doc/pad_list_shallow.rst``) with the bond pitches of the integration note, the spare list (``doc/spare_cells_shallow.txt``) and the sections on revision 1.3 and the shallow part in the interface note, the integration note, the specification and the data sheet.

What changed against 1.4 is the FIFO depth, which the board can see: a hit is dropped once its link's FIFO holds 256 words, ``HIGH_WATER`` reads 0 to 256, and ``ID`` reads ``0xDCC4`` from a block of 32 tie cells that a later revision can change in Metal1 and Metal2 alone. The RTL and bench changes are ``shallow/rtl_1v3.patch`` and ``shallow/bench_1v3.patch``, and the 24 planted faults are in ``shallow/faults``. The flow takes the SRAM's name from the level, finds the macros by query, and starts the Metal5 straps over a mirrored SRAM at (height - 35) mod 40 (design review, cases 25 to 27). The compact part's and the grade's floorplan and grid databases rebuilt with these scripts equal the released ones (r29).

Run r29 was the trial through global routing, run r30 the first full build, and run r32 the build of record, with sign-off, own checks and 48 reset seeds (``runs/r29_shallow_trial.rst``, ``runs/r30_shallow.rst``, ``runs/r32_shallow.rst``).

Run r30 built the layout from a clean clone of ``b87af0d`` in 6,621 s on 3 threads. Its sign-off with ``--record`` passed 28 checks and failed only the routing check's top-layer item, whose ``tool:`` row was written while the run went on, so its verdict was SIGNOFF FAIL; a second run with the row in place was ended by the out-of-memory killer in its faults item. One row point of its final database lay 150.7 um from a spare group, because 125 of the 708 spare cells moved after the scan stage (``runs/r30_shallow.rst``). Since ``b0e1d56`` the level holds its spare cells FIRM from the scan stage on (level setting ``SPARE_FIRM``).

Run r32 built the shallow part alone from a clean clone of ``4644910`` in 4,249 s on 3 threads, with no router violation and no antenna left, at 59.1% utilization at the floorplan and 64.0% final. Every own check passed, the spare reach among them at 146.6 um on the final database, and 48 of 48 reset seeds passed. The sign-off with ``--record`` gave SIGNOFF OPEN: 28 checks passed, among them equiv, rtl, gatesim, slack in both modes at every corner (func +0.396 ns setup at slow, +0.090 ns hold at fast), clocks, electrical, antenna, DRC, LVS, IR drop (0.50%), power, bench, coverage, mutants and the 24 planted faults, and only the routing check's top-layer item was open, on its ``tool:`` row, as on every level (``runs/r32_shallow.rst``). The shallow part's figures in the make signoff run r31 (``b0e1d56``, same flow inputs) were the same, and that run ended before the shallow part's sign-off (``runs/r31_signoff.rst``).

Open at release: the routing row, a ``make signoff`` of all six levels on one commit run to its end (r31 was cut off by the machine's shutdown), the release run on r32's build, which failed on the routing row alone (29 checks passed, the 24 faults caught and the 17 record items passing), and the items under `Open items`_.

Targets in detail
-----------------

Cells of the README's targets table, in full where the table shortens them:

- Synthesized cells of 1.1: 26,448 in the resynthesized netlist (25,159 logic and flops); 37,923 placed, 571 added to the 37,586 of 1.0 and 234 removed (r16, as r15).
- Output lane skew over both data edges (r33, each level's final database, ``make clock-check``): see the README's targets table. Before r33 the clock check took each data pad's late rising arrival alone, which read in ns (slow / fast) lane 0 0.464 / 0.169 and lane 1 0.399 / 0.153 on 1.0, 0.464 / 0.169 and 0.399 / 0.152 on 1.1, 0.449 / 0.160 and 0.368 / 0.131 on the compact part, 0.449 / 0.160 and 0.366 / 0.131 on revision 1.2 and 0.459 / 0.162 and 0.383 / 0.139 on the shallow part.
- Output lanes of the grade: over rising data edges alone, in ns (slow / fast), lane 0 0.265 / 0.123 and lane 1 0.257 / 0.141, with a valid window of 6.257 and 6.290 ns at the slow corner (3.176 and 3.081 ns each side on lane 0) (r22).
- DRC of 1.0 and the levels built like it: no marker, with 1,098 ``Pad.fR`` markers inside the kit's pad cells not counted (r16).
- Coverage and mutants of revision 1.2: as 1.0 (86.7% and 80.0%). The 17 planted faults were not judged in r26's record run (disk full), and 17 of 17 were caught in r27's and r28's.
- ECO size limits, from the patch: 1.1 at most 686 added, 0 moved, 386 removed, 27 resized and 1,647 nets rerouted; 1.2 none added, moved, removed or resized, and 90 nets rerouted. Revision 1.2 met them with 0 added, 0 moved, 0 removed, 0 resized and 90 nets rerouted (targets 0, 0, 0, 0 and 90), on 52 spare cells (r26).

Rebuilds of every level
-----------------------

Each ``make signoff`` since r16 has rebuilt the released databases byte for byte, so the figures of the README's targets table stand for every rebuild.

.. list-table::
   :header-rows: 1

   * - run
     - source
     - what it showed
   * - r16
     - clean checkout of ``e858bad``
     - the final databases of 1.0 and 1.1 as runs r14 (``runs/r14_closure.rst``) and r15 (``runs/r15_eco.rst``) made them, every figure equal to theirs (``runs/r16_signoff.rst``)
   * - r20
     - clean checkout of ``d54369e``
     - 1.0 and 1.1 byte for byte as r16, stopped before the sign-offs (``runs/r20_signoff.rst``)
   * - r25
     - clean clone at ``bf511d1``
     - every level's databases as r16, r22 and r24, with the same figures; the compact part's record rows written (``runs/r25_signoff.rst``)
   * - r27
     - clean clone of ``72cb318``
     - 1.0, 1.1, the grade, the compact part and revision 1.2 byte for byte as r16, r22, r25 and r26 (``runs/r27_signoff.rst``)
   * - r28
     - clean clone of ``0d0bb32``
     - all five byte for byte again, each signed off in one run with no kill (``runs/r28_signoff.rst``)
   * - r33
     - clean clone of ``60ca352``
     - all six levels' final DEFs byte for byte as r31 and r32, the clock check over both data edges and the routing check with its row keyed to the top-layer item on each (``runs/r33_rebuild.rst``)

Each power ratio runs the bench of its own revision, 1.0, 1.1 and the compact part at 10 ns and the grade at 9.0 ns.

Memory of ``make signoff``
--------------------------

Run r27's ``make signoff`` lost two record runs and its release runs to the kernel's out-of-memory killer (``runs/r27_signoff.rst``). Five sign-offs and two release runs ran side by side on 47 GB, each sign-off's main process at 6.4 to 7.8 GB, and each faults item compiling a copy of the bench (3.6 to 4.4 GB) on each thread.

Since ``0d0bb32`` the four sign-offs with planted faults share two slots and start only with 12 GB available (``flow/scripts/signoff_slot.sh``). Run r28, on that commit, signed off all five levels in one ``make signoff`` to its end with no kill (least memory available 5.0 GB), each SIGNOFF OPEN on the routing row alone, in 20,474 s with status 0 (``runs/r28_signoff.rst``). Two slots made the last two sign-offs wait 4,290 and 5,400 s.

Since ``059406c`` the recipe takes three slots with a 16 GB bar and runs each level's reset seeds once its sign-off has ended. Run r31 was its first run on the flows, with six levels (``runs/r31_signoff.rst``). Memory available fell to 4.4 GB at about 00:56, with three sign-offs and the flows of revision 1.2 running, and a 10 GB swap file was switched on beside the run; the lowest reading was then 2.1 GB available with 2.96 GB of swap in use, and no process was killed. The machine shut down before the run ended. So three slots with a 16 GB bar do not keep this 48 GB machine clear of swap: the bar is read only when a sign-off starts, and three faults items can compile their benches at once later. The bound rests on the figures read in r27, r28 and r31, not on a limit that the recipe measures.

Since ``f222a80`` the shallow part's sign-off asks for a slot as soon as its layout is built; in r31 it waited behind the other levels' own checks from 00:18 to 01:12 before it asked. That order was tried with stub commands only.

CI run times
------------

``make ci`` (the test command of ``.ci/run``) has been run on clean clones as it grew:

.. list-table::
   :header-rows: 1

   * - commit
     - wall time
     - beside
   * - ``e858bad``
     - 1,889 s
     - a quiet machine, before the grade
   * - ``2a9463b``
     - 2,687 s
     - run r24's flow
   * - ``8c71988``
     - 2,228 s
     - run r25's flows and sign-offs; with empty HOME, and the compact part's placement, scan stage and spare check beside those of 1.0 and the grade, each on a third of the 8 threads
   * - ``28ca442``
     - 2,364 s
     - run r26's stage; revision 1.2's bench and the patch check added
   * - ``500ba73``
     - 2,593 s
     - the first start of run r27's flows
   * - ``18dc97b``
     - 2,855 s
     - run r28's last sign-offs; with empty HOME
   * - ``2df00a8``
     - 897 s
     - the shallow part's trial flow; with empty HOME, pinned to 11 of the 15 cores; CI as thirteen steps side by side, mutants and coverage on revision 1.2 alone
   * - ``2135961``
     - 1,265 s
     - run r30's flow, the shallow part's faults run and the release runs of the grade and the compact part; with empty HOME, pinned to 12 of the 15 cores; the shallow part added (its function with mutants and coverage as the newest sources, unit tests, placement, reset check), revision 1.2's bench alone
   * - ``4af0fff``
     - 2,312 s
     - a second sign-off run of the shallow part on 11 cores; with empty HOME, pinned to the 4 cores left, so a check that CI passes and not a time for it
   * - ``4644910``
     - 883 s
     - run r32's flow of the shallow part on 3 threads; with empty HOME; its longest step the shallow part's function run (878 s)
   * - ``5fe0a9e``
     - 858 s
     - a quiet machine; with empty HOME; its longest step the shallow part's function run (854 s)

The commits after ``28ca442`` changed ``flow/scripts/check_spares.tcl``, whose CI use on the scan stage's database was run again and passed with both bad inputs failing, the rules of the metal-only stage and documents. The commits after ``18dc97b`` change the ``make signoff`` recipe, which CI does not run, and documents. Every time up to ``18dc97b`` is above the 20 minutes aimed at, most of it in the two mutant runs. From ``2df00a8`` the steps run side by side and mutants and coverage run on the newest sources alone. Its longest step is that function run of revision 1.2 (892 s, 776 s of it mutants in a run of the same step alone); the flows through placement took 306 to 573 s, the port traces 592 s, the model and unit tests 521 s. At ``2135961`` the longest step is the shallow part's function run (1,260 s), then the flows through placement (803 to 853 s), the port traces (849 s) and the unit tests (598 s).

Open items
----------

Sign-off and release
~~~~~~~~~~~~~~~~~~~~

- Routing: the sign-off command's routing check counts the ports, which are the kit's bond pads on TopMetal2, as signal wiring above Metal5 (41 nets). It stays open on a ``tool:`` row of each level in ``signoff/pending``, and ``make layers`` stands in and finds no signal or clock segment above Metal5. Each level's row is keyed to that item alone (``NAME:routing:top_layer``), so any other routing item fails the sign-off. It was tried again with signoff 1.6d in r26, r27, r28 and r31, on the shallow part's r30 database by the routing check alone, in r32, and in r33 on every level's final database, where the routing check was OPEN with 5 of 6 items passed and only ``top_layer`` open.
- Release runs: ``signoff run --release`` failed on the routing row alone in r14, r15 and, for all four levels, r25. On r27's build, beside r28, those of revision 1.2 (30 checks passed, 17 faults caught), 1.1 (30 passed, 9 faults caught) and 1.0 (28 passed) failed on the routing row alone too, each with its record check passing (``runs/r27_signoff.rst``, ``runs/r28_signoff.rst``). The release runs of the grade and the compact part on r28's build, made after r28, failed on the routing row alone too (29 checks passed each, 9 faults caught, record rows passing). The shallow part's release run on r32's build, started once its record rows were written, failed on the routing row alone too (29 passed, 24 faults caught, record 17 of 17, 3,211 s, ``runs/r32_shallow.rst``).
- Revision 1.2's record run with the 17 faults judged is r28's, from ``make signoff``. r27's second, started by hand on r27's build after the out-of-memory killer ended the first, gave the same. r26's had failed on the faults item for lack of disk space.
- Memory of ``make signoff``: see `Memory of make signoff`_.

Verification
~~~~~~~~~~~~

- Mutants: eight survive in each revision (26 of 30 and 16 of 20 caught, above the bars). Four are power-saving enables stuck on, which change no output. Three are registers without reset, which the running clocks clear during the required ``rst_n``. The last is bit 1 of one adder of the read-credit count. In 1.1 the packing path unit test fails with the credit reserve removed and with bit 1 of the summed credit count inverted, but that mutant still survives the bench, and source copies that invert bit 1 of each of the three counts it adds were not caught (``tests/README.rst``, Mutants).
- Reset seeds: in 1.0 the reset test plan's random start uses seed 3, because RTL assertions fire before the first reset for 10 of 24 seeds. In 1.1 the assertions wait for the first reset, and 48 of 48 seeds pass.
- Scan shift: the simulation has no delays except 100 ps on flop outputs. The packing path gate with its test enable tied low is caught only from the X start.
- Core clock period: the bench takes the ``clk_core`` period from ``+period_ns`` and passes every run at 10 and 9.0 ns. Below 10 ns three stimuli send more status requests back to back, because the one-at-a-time overflow fill stalls at exactly 9.0 ns for a reason not found, and only 10 and 9.0 ns were run (``tests/README.rst``, Core clock period).
- FLUSH stress: the gates stand just below what the stimulus reaches (180 hits waiting and 24 short records at 10 ns), and the short-record gate was seen to fail on a weakened stimulus. The new bench checks were otherwise seen to fail only through the planted RTL faults.
- Two outcomes of the interface note cannot be told apart at the pins: a write that meets a hit in P1, and a waiting status record, which no packet can reach in time.
- Port traces: the comparison covers the RTL over the bench's twelve runs with one seed each and one sample per cycle. The grade's ``sample_phase`` starts from its own random value before the first ``rst_n``, which no run exercises. The bench sees a ``cmd_phase`` shifted by one cycle in ``test=directed`` alone, and the trace comparison sees it in every run.
- Revision 1.2: the clear-against-event fault (``clear_loses_to_event``) is caught by the command decoder's unit test, not by the bench, which cannot see it at the pins. The ordering check of the bench's clear sweep in ``test=errors`` was seen to fail only on a bench copy that reverses the clear times, not through a planted RTL fault.

Power
~~~~~

- SRAM power, total power and the supply currents in the data sheet are estimates (typical-only and timing-only views). The timer's SRAM figure is too low. The Liberty books each access on the clock edge under its enable condition, ``dcc_sram_2p`` drives ``MEN`` with ``WEN`` (port A) and with ``REN`` (port B) from one net, and the timer multiplies the pins' duties, so it books each access at the square of the enable's duty.
- The accesses counted in the workload's dump give 4.72 to 4.74 mW for the eight macros from the Liberty's energies, against the timer's 0.6 mW (``tests/power/sram_activity.py``, r22 and r24). The sign-off's power, supply current and static drop are low by about 4.1 mW, which the data sheet gives beside them as an estimate. The item stays open until the timer weighs the enables as one net.

Design and flow
~~~~~~~~~~~~~~~

- ``flow/scripts/datasheet.py``, a document generator that feeds no flow stage, was changed for 1.1 to name the start of the worst recovery path.
- Output lane 0's skew, worst derated pair less CRPR over both data edges, is over 1.0 ns at the slow corner on every level but the grade (r33): 1.077 ns on 1.0 and 1.1, 1.062 ns on the compact part and revision 1.2, 1.069 ns on the shallow part. The output flops' clock arrivals lie within 0.06 ns, but ``tx0_data[0]`` to ``[2]`` pass the scan-out multiplexers of three lane-domain chains (``u_scan_out_tx0_data0`` to ``2``, ``sg13g2_mux2_2``) and reach their pad cells' inputs about 0.4 ns after the other five bits, each pad falls 0.13 to 0.17 ns ahead of its rise, and the 5% derates act on the paths below the lane buffer. Lane 1, whose ``tx1_data[5]`` to ``[7]`` carry the other three such multiplexers, reads 0.977 to 0.994 ns there. Both figures are within 0.70 ns at the fast corner. The grade's ``OUTPUT_LANE_MATCH`` puts a multiplexer of the same kind ahead of every other data pad and reads 0.919 ns; on the other levels that needs a new layout. The misses stand in ``signoff/pending`` as the project's own rows ``clock_check_NAME_output_lane_0``. The late-arrival spread over both edges is within 0.63 ns on every lane.
- ``scan_en`` is constant in both timing modes. The integration note asks the tester to stop the clocks while it changes (integration note, Scan).
- Speed grade 111: the margins are thin in places at the slow corner. Output lanes have +0.081 ns after the strobe (lane 0), ``clk_core`` skew over derated pairs is 0.553 ns against 0.6 ns, and hold is +0.060 ns (r22).
- Compact part, spare groups: it has 62, above the 45 to 50 that the row area alone suggests, because the thin north and south strips and the four channel segments each need their own to keep every row within 150 um of a group.
- Compact part, density: the west segment of channel A reaches 67.2% density on the final layout, over the plan's 65% for a band, against 62.9% for the same segment of 1.1, and it routed with 0 violations. No unit was moved for it. Its register-to-register class has 0.10 ns less slack than 1.1 (+0.409 against +0.510 ns at the slow corner), and its static drop is 0.66% on ``VSS`` against 0.37% in 1.1 (r24).
- Compact part, spare flops: the 62 spare flops hang on the clock net of the nearest gated or lane branch. Revision 1.2 uses none of them, so no spare flop has been wired in a metal-only change.
- Revision 1.2, tie nets: the spare tie nets that lie in Metal1 to Metal3 alone (10 of the 11 touched) are redrawn whole, not kept with a cut as every other released net is. They hold no layer that the masks keep.
- Revision 1.2, avoid list: nine cells and anchor pins are left out by name (``compact_eco/route_avoid.txt``) because released wires of other nets cover their pins. They were found by trial routings, not by a rule that the mapping applies.
- Revision 1.2, spare reach: the spare groups with a logic cell left reach every row within 196.8 um, not 150 um, because ``spare_49``, next to the command decoder, has all nine logic cells used. The spare check's metal-only mode was seen to fail on a used spare that has lost its output net and on a spare flop that drives a net (``make compact-eco-spares-test``, on r26's database). Its reach is a figure there, not a bar.
