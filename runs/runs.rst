Runs
====

One row per flow run that decided something. From r05 on, slack is the sign-off command's on the extracted layout. Slack is in ns at the slow corner (``slow_1p08V_125C``, 5% derates, the SDC's uncertainty), with ideal clocks before the clock tree and propagated clocks after it. Hold is the worst of the slow and fast corners. Area is standard cells without buffers and ties. Overflow and DRC are not reached before routing.

.. list-table::
   :header-rows: 1

   * - run
     - source
     - stage reached
     - setup WNS (TNS) per clock
     - hold WNS
     - overflow
     - DRC
     - cells, area
   * - r01
     - working tree before ``73aa928``
     - placement
     - ``clk_core`` -0.386 (-4.34), ``rx_clk_a`` -0.572 (-3.70), ``rx_clk_b`` -0.054 (-0.13), ``tx_fclk0/1`` -3.59 (-28.7)
     - -0.493
     - not run
     - not run
     - 24,911, 472,437 um2
   * - r02
     - ``e117697``
     - placement
     - ``clk_core`` +0.456 (0), ``rx_clk_a`` +1.555 (0), ``rx_clk_b`` +1.554 (0), ``tx_fclk0`` +0.472 (0), ``tx_fclk1`` +0.558 (0) with propagated clocks (-3.66 and -3.58 ideal)
     - -0.484
     - not run
     - not run
     - 25,192, 563,625 um2 after the scan swap
   * - r03
     - ``124ad27``
     - detailed route
     - after global route: ``clk_core`` +0.340, ``rx_clk_a`` +3.284, ``rx_clk_b`` +2.928, ``tx_fclk0`` +0.310, ``tx_fclk1`` +0.378 (all TNS 0)
     - -0.145 (fast, 5 ``rx_clk_b`` paths)
     - 0 at global route
     - 0 router violations; 11 nets break the antenna rule
     - 56.2% utilization after global route
   * - r04
     - ``990baf1``
     - global route
     - ``clk_core`` +0.308, ``rx_clk_a`` +2.494, ``rx_clk_b`` +2.869, ``tx_fclk0`` +0.306, ``tx_fclk1`` +0.365 (all TNS 0)
     - -0.063 (fast, 2 ``rx_clk_b`` paths)
     - 0
     - not run
     - 35,023 cells in all

With ideal clocks the ``tx_fclk`` groups are not a timing result: only the data carries the output pad's 4.1 ns at 8 pF, while the forwarded clock's identical pad is not in its latency. From commit ``27a7314`` on, the placement report also times the two forwarded-clock groups with every clock propagated over the unbuffered nets (see r02).
   * - r05b
     - working tree before ``7e987e2``
     - routed ECO, GDS
     - sign-off: func slow +0.262, shift slow +2.766 (all TNS 0)
     - -0.041 (shift, slow, one scan input)
     - 0 at global route
     - router 0; DRC and LVS passed on the GDS
     - 715,095 um2, 56.5%
   * - r06
     - ``7e987e2``, ``make signoff`` from a clean checkout (6,638 s)
     - sign-off in both modes; OPEN with the pending list of ``3173a96`` (r06b)
     - sign-off: func slow -0.207 (TNS -0.207, one path), shift slow +2.648
     - +0.052 (fast, both modes)
     - 0 at global route
     - router 0; DRC and LVS passed
     - 712,691 um2, 56.4%
   * - r07
     - working tree before ``ba2e21b``
     - routed ECO, stopped during its antenna rounds
     - after routing, timed alone on the scaled SPEF: slow +0.305; ECO session before repair +0.305
     - +0.036 (ECO session, fast)
     - 0 at global route
     - router 0 before the ECO
     - 54.7% at placement, 383 SRAM pin buffers
   * - r08 to r11
     - working tree before ``ba2e21b``, from the tree stage
     - global route (r08, r09), tree stage (r10, r11)
     - r09 at global route -0.144 in the stage's session; latest tree leaf at the tree stage ``clk_core`` 4.18 (r08), 3.77 (r09), 3.44 (r10, r11)
     - not reached
     - 0
     - not run
     - clock leaf trials, see ``r07_correlation.rst``
   * - r12
     - working tree before ``ba2e21b``
     - global route
     - +0.185 (slow, timed alone on ``5_grt_slow.spef``)
     - +0.003 in the stage's session
     - 0
     - not run
     - 543 SRAM pin buffers
   * - r13
     - flow scripts of ``ba2e21b``, from the placement of r12
     - routed ECO, GDS; sign-off without the function checks, DRC and LVS
     - sign-off: +0.379 (all modes and corners), before the ECO +0.347 in the flow
     - +0.057
     - 0
     - router 0
     - 724,270 um2 placed cells
   * - r14
     - ``cc25409``, ``make signoff`` from a clean checkout (7,411 s); ``--release`` on the same build (2,260 s)
     - sign-off in both modes: SIGNOFF OPEN on the routing ``tool:`` row alone; release: SIGNOFF FAIL on that row
     - sign-off: func slow +0.379, shift slow +2.393 (all TNS 0)
     - +0.057 (fast, both modes)
     - 0 at global route
     - router 0; DRC and LVS passed
     - 724,267 um2, 56.7%
   * - ECO trial 1
     - working tree before ``8cd53aa``, ECO on the r14 and r15 database (the same)
     - revision 1.1 ECO to GDS; sign-off without the function checks
     - sign-off: -0.299 (func slow, ``lane_reset_bit[1]`` to ``read_enable[0]``)
     - +0.057
     - 0
     - router 0; a clock leaf at fanout 9
     - 451 cells added, 234 removed
   * - ECO trial 2
     - ``8cd53aa`` with the working tree of ``b877fa7``, on the r15 database
     - revision 1.1 ECO to GDS; sign-off timing, frozen, equivalence and goals
     - sign-off: func slow +0.379 (register to register +0.414)
     - +0.057
     - 0
     - router 0
     - 571 cells added, 234 removed, 0 moved
   * - r15
     - ``e33694f`` rebuilt from a clean clone (1.0, equal to r14), then ``b877fa7`` for the ECO
     - revision 1.1: ECO, GDS, hand-off views, sign-off, release run, own checks
     - sign-off: func slow +0.379, shift slow +2.388 (all TNS 0); SIGNOFF OPEN on the routing ``tool:`` row; release: FAIL on that row
     - +0.057 (fast, both modes)
     - 0
     - router 0; DRC and LVS passed
     - 571 cells added, 234 removed, 0 moved
   * - r16
     - ``e858bad``, clean clone, ``make signoff``
     - revisions 1.0 and 1.1 from the sources: flow, ECO, GDS, hand-off views, both sign-offs, own checks
     - sign-off: func slow +0.379, shift slow +2.393 (1.0) and +2.388 (1.1), all TNS 0; SIGNOFF OPEN on the routing ``tool:`` row for each
     - +0.057 (fast, both modes, both revisions)
     - 0
     - router 0; DRC and LVS passed; databases byte for byte those of r14 and r15
     - 37,586 placed (1.0); 564 added, 234 removed, 0 moved (1.1)
   * - r17
     - working tree of ``285fab2``, grade 111
     - global route: the sources of 1.1 with the flow of 1.0 at 9.0 ns
     - ``clk_core`` -0.378 at placement (ideal), -0.324 after the tree and -0.209 at global route, the latter two on ``cmd_phase``; output lanes -0.190, window 5.917 ns on lane 0 (``runs/r17_grade_trials.rst``)
     - +0.063 at placement
     - 0
     - not run
     - 25,159 logic and flops
   * - r18
     - working tree before ``290e05e``, grade 111
     - clock tree: ``cmd_phase`` register on the trunk, matching muxes, strobe delay
     - ``cmd_phase`` +2.101, output lanes +0.132 (windows 6.180 and 6.303 ns); read credits -0.478 behind a hold buffer; ``clk_core`` insertion 3.591 ns, over 3.5
     - +0.262 (slow)
     - not run
     - not run
     - 25,096 logic and flops
   * - r19
     - working tree of ``290e05e``, grade 111
     - GDS: capture gate at the pad, setup repair without buffering at global route; hand-off views stopped on a cell and a net of one name
     - every class met at global route (+0.080 output lanes, +0.107 ``clk_core``) and on the final layout (flow timing: output lanes +0.155, SRAM read +0.148, P2 +0.229); 53 rebuffer cells on one path before ``-skip_buffering`` (-0.796), and an OpenROAD run ended at 47 GB
     - +0.087 (fast) at global route
     - 0
     - router 0, antennas 0 after two rounds
     - 53.5% at the floorplan
   * - r20
     - ``d54369e``, clean clone, ``make signoff``
     - 1.0 to its hand-off views and the ECO of 1.1 to its routed database; stopped at 06:20, the grade's branch at detailed routing
     - not reached; r16's sign-off stands for 1.0 and 1.1
     - as r16
     - 0
     - 1.0 and 1.1 databases byte for byte those of r16 (``runs/r20_signoff.rst``)
     - 37,586 placed (1.0), as r16
   * - r21
     - ``d065ff2``, clean clone, grade 111
     - GDS and hand-off views, sign-off with ``--record``, release run, own checks, 48 reset seeds
     - sign-off: func slow +0.176, shift slow +2.818 (TNS 0); SIGNOFF FAIL on one capacitance pin (304.9 fF against 300), routing ``tool:`` row open (``runs/r21_grade.rst``)
     - +0.060 (fast)
     - 0
     - router 0; DRC and LVS passed
     - 37,079 placed, 56.5%
   * - r22
     - ``862a96c``, clean clone, grade 111
     - as r21, with the electrical ECO round after the final extraction
     - sign-off: func slow +0.176, shift slow +2.818 (TNS 0); SIGNOFF OPEN on the routing ``tool:`` row alone (``runs/r22_grade.rst``)
     - +0.060 (fast)
     - 0
     - router 0; DRC and LVS passed; electrical 19 of 19
     - 37,080 placed, 56.5%
   * - r23
     - working tree after ``6a667a3``, compact part
     - global route (trial)
     - every class positive at the slow corner at global route: register +0.290, SRAM read +1.092, read credits +0.676, output lanes +0.316, ``cmd_phase`` +0.865 (``runs/r23_compact_trial.rst``)
     - +0.082 in the flow's session
     - 0 on every layer (Metal2 30.6% used)
     - not reached
     - 69.3% at the floorplan, 70.8% placed; every band at 55% or less at placement
   * - r24
     - working tree with the stage scripts, configuration and own checks of ``bf511d1``, compact part
     - GDS and hand-off views, sign-off without ``--record``, own checks, 48 reset seeds
     - sign-off: func slow +0.360, typical +0.634, fast +0.757, shift slow +2.896 (TNS 0); 29 passed, routing ``tool:`` row open, record not written (``runs/r24_compact.rst``)
     - +0.055 (fast)
     - 0
     - router 0; DRC and LVS passed; electrical 19 of 19
     - 37,271 placed with 744 spare cells, 73.3% (69.3% at the floorplan)
   * - r25
     - clean clone of ``70a7b2e`` moved to ``bf511d1`` before any own check, ``make signoff`` of the four levels with ``--record``
     - every level to its hand-off views, sign-off, own checks; reset seeds of the grade and the compact part
     - as r16 (1.0, 1.1), r22 (grade) and r24 (compact part); SIGNOFF OPEN on the routing ``tool:`` row alone for each of the four levels (``runs/r25_signoff.rst``)
     - as those runs
     - 0
     - databases byte for byte those of r16, r22 and r24
     - as those runs
   * - r26
     - working tree with the stage scripts of ``6eef803``, the spare check of ``f3d22a6`` and the goal of ``fdfb348``
     - metal-only change of revision 1.2 on the compact part's final database, GDS, hand-off views, sign-off with ``--record``, own checks, reset seeds
     - func +0.362 slow, +0.634 typical, +0.758 fast; shift +2.895 slow
     - worst +0.055 (fast); slow +0.231 func, +0.135 shift
     - none (no global route of the released nets)
     - router 0 between nets; DRC and LVS passed; SIGNOFF FAIL dcc_chip_compact_eco
     - 0 cells added, removed, moved or resized; 52 spare cells used; 90 nets rerouted
   * - r27
     - clean clone of ``72cb318``, ``make signoff`` of the five levels with ``--record``; two record runs ended by the out-of-memory killer and started again by hand on the same build
     - every level to its hand-off views, sign-off, own checks; reset seeds of the grade, the compact part and revision 1.2
     - as r16 (1.0, 1.1), r22 (grade), r24 (compact part) and r26 (revision 1.2); SIGNOFF OPEN on the routing ``tool:`` row alone for each of the five levels (revision 1.2: 17 of 17 faults caught), those of 1.1 and revision 1.2 from record runs started again by hand after the out-of-memory killer ended them (``runs/r27_signoff.rst``)
     - as those runs
     - 0
     - databases byte for byte those of r16, r22, r25 and r26
     - as those runs
   * - r28
     - clean clone of ``0d0bb32``, ``make signoff THREADS=4 RECORD=--record`` of the five levels, the four sign-offs with planted faults in two slots
     - every level to its hand-off views, sign-off, own checks; reset seeds of the grade, the compact part and revision 1.2
     - as r16 (1.0, 1.1), r22 (grade), r24 (compact part) and r26 (revision 1.2); SIGNOFF OPEN on the routing ``tool:`` row alone for each of the five levels (revision 1.2: 17 of 17 faults caught), all from ``make signoff`` itself, none killed; 20,474 s, status 0 (``runs/r28_signoff.rst``)
     - as those runs
     - 0
     - databases byte for byte those of r16, r22, r25 and r26
     - as those runs
   * - r29
     - working tree of ``b87af0d`` (shallow part, revision 1.3)
     - global route (trial)
     - worst class at the slow corner, func: register to register +0.489, output lanes +0.344, read credits +0.569, ``cmd_phase`` +1.637, SRAM read +1.648; shift +3.259 or more (``runs/r29_shallow_trial.rst``)
     - +0.110 (the flow's own session)
     - 0 on every layer
     - not run
     - 25,920 synthesized, 35,896 at global route (708 spares), 468,815 um2 of logic
   * - r30
     - clean clone of ``b87af0d`` (layout), sign-off with ``2135961``
     - final (full build, sign-off with ``--record``, own checks, 48 reset seeds)
     - func +0.418 slow, shift +3.312 slow; SIGNOFF FAIL on the routing row alone, its ``tool:`` row written during the run (``runs/r30_shallow.rst``)
     - +0.091
     - 0
     - 0 (DRC 3 of 3, LVS 22 of 22)
     - 25,864 synthesized, 36,479 placed (708 spares), 697,815 um2 of standard cells

   * - r31
     - clean clone of ``b0e1d56``, ``make signoff THREADS=4 RECORD=--record`` of the six levels, three slots
     - every level to its GDS; sign-offs of 1.0 and the compact part; shallow part's own checks; ended by the machine's shutdown with four sign-offs unfinished
     - 1.0 and compact part as r16 and r24, SIGNOFF OPEN on the routing ``tool:`` row alone; shallow part: no sign-off (``runs/r31_signoff.rst``)
     - as those runs
     - 0
     - databases of the five earlier levels byte for byte their released ones
     - shallow part 36,457 cells in the final database (708 spares), spare reach 146.6 um
   * - r32
     - clean clone of ``4644910`` (shallow part alone, flow inputs of ``b0e1d56``)
     - final (full build, sign-off with ``--record``, own checks, 48 reset seeds)
     - func +0.396 slow, shift +3.098 slow; SIGNOFF OPEN on the routing ``tool:`` row alone (``runs/r32_shallow.rst``)
     - +0.090
     - 0
     - 0 (DRC 3 of 3, LVS 22 of 22)
     - 25,864 synthesized, 36,457 placed (708 spares), 697,662 um2 of standard cells
   * - r33
     - clean clone of ``60ca352`` (layouts), checks with ``1cf623d``
     - every level to its GDS; clock check, layers, routing check and full sign-off of each level
     - as r16, r22, r24, r26 and r32; SIGNOFF OPEN on the routing row alone, now keyed to ``top_layer``, on all six levels; output lane 0's derated skew 1.062 to 1.077 ns at the slow corner on five levels (``runs/r33_rebuild.rst``)
     - as those runs
     - 0
     - every final DEF byte for byte its released one (DRC 3 of 3 and LVS clean on each)
     - as those runs
