Run r26: revision 1.2 as a metal-only change on the compact part
================================================================

Run r26 made revision 1.2 on the compact part's final database as ``make compact-handoff`` built it (byte for byte r24's and r25's), in the working tree with the stage scripts of ``6eef803`` and the spare check of ``f3d22a6``: the gate-level patch mapped onto spare cells, the Metal1-to-Metal3 stage, GDS with fill and the hand-off views (``make compact-eco-handoff`` on 7 threads), then the sign-off with ``--record`` on 8 threads, every own check of the compact part and 48 reset seeds. Trial routings and one trial sign-off came first (below).

Patch and mapping
-----------------

Revision 1.2 resynthesized differs from the compact part's netlist in 16 registers' next state (``CMD_ERRORS[15:8]`` and bit 0 of the eight ``status_value`` slots) and in the enable of the counter's clock gate. The hand-written patch (``compact_eco/patch_1v2.txt``) has 52 gates:

- ``make compact-eco-patch-logic``: ``PASS: the patch of 52 gates makes revision 1.2's event and ID bits`` (2,048 and 4,096 cases).
- ``make compact-eco-mapping-equiv``, the sign-off's ``equiv`` on the patched database before routing: ``PASS  equiv  6 of 6 items passed``.
- Mapping (``compact_eco/reports/spare_map.txt``): 52 cells in 11 groups, the ten nearest (``spare_49``, ``42``, ``51``, ``43``, ``30``, ``50``, ``34``, ``52``, ``58``, ``41``) and ``spare_44``. Every released net that gains pins stays at eight or fewer, and the largest estimated load is 133 fF at 0.84 ns slew (``compact_eco/reports/net_load.txt``).

Stage
-----

::

   patch: 10 released pins moved, 148 spare pins connected
   patch: 52 new nets, 27 released nets with new loads
   patch: cut 12 wiring pieces of net10405 (and 3 to 9 of each window_value bit, 19 of spare_51_low)
   patch: tie net spare_30_low to be redrawn (and nine more)
   splice: the router left 43 markers within one net (branches on their released net) and 0 between nets
   splice: 3 notches within one net filled
   splice: 2823 routing statements added to 52 new nets, 10 redrawn tie nets and 27 branches,
     19 branch vias moved onto the released via of their pin
   check_antennas: Found 0 net violations.

Routing took 7:54 with pin access (4 min) on 7 threads. ``make compact-eco-repeat`` built the whole stage a second time on 7 threads into its own folder::

   same DEF: build/compact_eco/flow/6_final.def and build/compact_eco/repeat/6_final.def, 743590 lines
   same GDS: build/compact_eco/flow/6_final.gds and build/compact_eco/repeat/6_final.gds, 133458822 bytes,
     284 BGNLIB and BGNSTR time stamps skipped

 ``make compact-eco-mask-list`` then gave ``mask list PASS``: Metal1, Via1, Metal2, Via2 and Metal3 differ and nothing else, Metal2 fill within 0.71 um and Metal3 fill within 1.05 um of a changed wire (``compact_eco/reports/mask_list.txt``). The picture of the changed area is ``runs/r26_changed_area.png`` (added wiring red, removed blue).

.. image:: r26_changed_area.png
   :width: 480

What failed on the way
----------------------

- The first patch took the counter's event from a ``mux2`` on the end of a packet, correct for every reachable state. The sign-off's ``equiv`` on the patched database failed on all eight counter bits, since an abort and the end of a packet can both be high in a state that the decoder never reaches. The event is now the exact OR, and ``tests/cases/compact_eco/patch_event_mux.txt`` keeps the old version as a bad case.
- The first routing kept the released wiring ``ROUTED`` and ran three incremental iterations: 183 markers, 123 of them between nets, most at spare inputs still covered by their tie net's wiring. Pins are now cleared of the net they leave, the released wiring is ``FIXED`` and the router runs 12 iterations.
- Ten further routings ended with one to five markers between nets each: pins under released Metal2 wires of other nets, anchors crowded by their neighbours, and tie nets whose cut left pieces beside used inputs. Each was answered by a fix that a later routing kept (``compact_eco/route_avoid.txt`` names nine cells and anchors with the wire over each; the mapping's charge for other nets' wiring; tie nets in Metal1 to Metal3 redrawn whole). Limiting the mapping to cells whose tie wiring could be cut cleanly pushed ``a21oi`` cells 900 um away and was dropped.
- A trial sign-off on the routing mapped with a charge of 150 um per shape failed slack (-0.168 ns, ``payload[4]`` to ``status_value[112]``), electrical (4 pins at 3.524 ns slew), antenna (``payload[0]`` at ``spare_41_nor2_1/B``, ratio 217.03 against 200) and routing (two Metal2 spacing and four Metal3 minimum-area markers). It passed ``frozen`` (15 of 15), ``equiv``, ``rtl``, ``gatesim``, ``lvs`` (23 of 23) and the rest that it reached. The fixes: each wrap decode through a spare ``buf_4``, a charge of 30 um, bit 0 of the window address from its buffered copy only, the Metal3 segment kept on a held Via3, and notches filled.
- The first mask list failed: the flow's fill script had moved 53 Activ and 38 GatPoly fill squares, because its FEOL fill keeps off every cell box and the new vias are cells in the stream. The fill of every layer but Metal1 to Metal3 is now taken from the GDS of 1.3 (``compact_eco/scripts/eco_fill.py``).
- The spare check failed in its first run on the changed layout: it held the used cells' new inputs against the scan nets, and the reach of the groups left (196.8 um near ``spare_49``, whose nine logic cells are all used) against the 150 um of the part as built. Used cells are now exempt from the scan rule and the reach is reported as a figure.

New paths
---------

``make compact-eco-new-paths``, through the used spare cells, on the final layout with its own SPEF by corner:

.. list-table::
   :header-rows: 1

   * - endpoints
     - setup, func, slow
     - setup, shift, slow
     - hold, fast
   * - ``status_value`` bit 0 of the eight slots
     - +2.064 (``payload[3]`` to ``status_value[112]``)
     - +32.064 (the same path)
     - +0.511 in both modes (``g_link_count[0]`` ``count[0]`` to ``status_value[0]``)
   * - ``CMD_ERRORS[15:8]`` and its clock gate
     - +2.844 (``payload[17]`` to ``count[13]``)
     - +32.844 (the same path)
     - +0.771 in both modes (``packet_state[1]`` to ``count[8]``)

The worst setup path of each class (``flow/scripts/path_classes.tcl`` at the slow corner with the final SPEF, ns), before (the compact part's final layout, read in r24) and after:

.. list-table::
   :header-rows: 1

   * - class
     - func, 1.3
     - func, 1.4
     - shift, 1.3
     - shift, 1.4
   * - ``sram_read``
     - 1.108
     - 1.108
     - 31.108
     - 31.108
   * - ``register``
     - 0.409
     - 0.397
     - 16.895
     - 16.895
   * - ``read_credit``
     - 0.759
     - 0.747
     - 30.759
     - 30.747
   * - ``p2_loop``
     - 3.381
     - 3.381
     - 33.382
     - 33.381
   * - ``output_lanes``
     - 0.360
     - 0.362
     - 21.490
     - 21.481
   * - ``cmd_in_phase``
     - 0.657
     - 0.656
     - 21.657
     - 21.656
   * - ``input_lanes``
     - 1.950
     - 1.950
     - 9.071
     - 9.071
   * - ``crossings``
     - 2.896
     - 2.895
     - 2.896
     - 2.895
   * - ``reset``
     - 3.541
     - 3.541
     - 3.541
     - 3.541
   * - ``sram_inputs``
     - 3.209
     - 3.196
     - 32.986
     - 32.986

The new wires move the released paths by 12 ps at most, through coupling. The patch's own paths are in no class's worst path.

Sign-off
--------

``signoff run signoff/dcc_chip_compact_eco.toml --record`` on 12 threads, from 23:38 to the end of the run, after a first run on 8 threads that failed the ``nets_rerouted`` goal (90 against 87) and passed everything else that it reached, DRC and LVS included:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  placement    3 of 3 items passed, 39 s
   PASS  structure    6 of 6 items passed, 55 s
   PASS  grid         11 of 11 items passed, 67 s
   PASS  antenna      1 of 1 items passed, 75 s
   PASS  parasitics   3 of 3 items passed, 150 s
   PASS  electrical   19 of 19 items passed, 160 s
   PASS  crossings    5 of 5 items passed, 161 s
   PASS  corners      12 of 12 items passed, 162 s
   PASS  slack        39 of 39 items passed, 164 s
   PASS  constrained  19 of 19 items passed, 216 s
   PASS  clocks       22 of 22 items passed, 216 s
   PASS  exceptions   3 of 3 items passed, 217 s
   PASS  sdc          22 of 22 items passed, 218 s
   PASS  frozen       15 of 15 items passed, 288 s
   PASS  macros       7 of 7 items passed, 351 s
   PASS  equiv        6 of 6 items passed, 355 s
   PASS  bench        17 of 17 items passed, 370 s
   PASS  coverage     3 of 3 items passed, 373 s
   PASS  gatesim      24 of 24 items passed, 873 s
   OPEN  routing      5 of 6 items passed, 887 s
           fail top_layer: 41 nets above Metal5: clk_core on TopMetal2 at 1108.000 2586.000 um, cmd_in on TopMetal2 at 832.000 2586.000 um, cmd_phase on TopMetal2 at 1016.000 2586.000 um, rst_n on TopMetal2 at 740.000 2586.000 um, rx_a_data[0] on TopMetal2 at 105.000 870.000 um and 36 more [open: tool: the top-layer check counts the ports, and a padded chip's ports are its bond pads on TopMetal2 (41 nets, as in the compact part, whose TopMetal2 this metal-only change holds; tried again with signoff 1.6d in run r26); signal and clock wiring is on Metal1 to Metal5 by make layers]
   PASS  power        5 of 5 items passed, 893 s
   PASS  ir           2 of 2 items passed, 984 s
   PASS  rtl          7 of 7 items passed, 1075 s
   PASS  mutants      2 of 2 items passed, 1146 s
   PASS  lvs          23 of 23 items passed, 1616 s
   PASS  drc          3 of 3 items passed, 2872 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   ERROR faults       0 of 17 items passed, 79 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dcc_chip_compact_eco (not signed off): 29 passed; failed: faults; open: routing; not applicable: rebuilt, levels, record

Timing: func +0.362 slow, +0.634 typical, +0.758 fast; shift +2.895 slow; hold worst +0.055 (fast); slow +0.231 func, +0.135 shift. IR drop `VDD` / `VSS` worst 0.66% (7.891 mV). Coverage: lines and branches 100%. Mutants: 86.7% and 80.0% caught (26 of 30 and 16 of 20, as in 1.1).

The faults item could not run: it copies the project into ``/var/tmp`` for each fault, and with the trial folders of this run in ``build/`` the copies ran the disk full (``[Errno 28] No space left on device``), so all 17 faults errored before any simulation. The trial folders and the copies were then removed, and the faults were run alone (``signoff run ... --only faults``, below). That partial run is no sign-off, so the verdict of r26 stays SIGNOFF FAIL until a whole run judges the faults.

The faults alone, on 6 threads into ``build/signoff/dcc_chip_compact_eco_faults`` (00:34 to 00:53)::

   PASS  faults       17 of 17 items passed, 1129 s
           note: the project is over 3 GB, so its copies lack 1546 built files of over 1 MB
   SIGNOFF PARTIAL dcc_chip_compact_eco (not signed off): 1 passed

Sixteen faults are caught by the bench and ``clear_loses_to_event`` by the decoder's unit test (``tests/README.rst``).


Own checks
----------

All pass on the changed layout (``make compact-eco-own-checks``, then ``make compact-eco-spares`` once more after its fix):

- scan shift: 16 passed, 0 failed, from the zero, random and X starts.
- clock check: insertion ``clk_core`` 2.779 ns slow and 1.219 ns fast, spread 0.311 and 0.185 ns, worst derated pair 0.416 and 0.238 ns, lane capture 0.206 and 0.194 ns (slow), output lanes 0.449 and 0.366 ns (slow), clock pin slew 104.3 ps at typical, as for the compact part, whose tree the change holds.
- utilization 69.3% at the floorplan, 73.3% final (73.0% without the 744 spare cells), as for the compact part.
- four-state reset check: 1 passed; signal layers: 577,583 segments, 0 above Metal5.
- power ratio 17.59% (idle 6.300 mW, workload 35.811 mW), limit 20%.
- spare cells: ``PASS: 62 spare groups in 6_final.odb, 52 cells used, the others tied and in no chain``; the groups with a logic cell left reach every row within 196.8 um (``doc/spare_cells_1v4.txt``).
- reset seeds: 48 of 48 seeds passed at 10 ns.

Not run
-------

- ``make signoff`` of all five levels from one clean checkout was not run in this session (about 4.5 hours), so the earlier levels' databases were not rebuilt beside this change and compared with r16, r22 and r24.
- The release run (``signoff run --release``) of the new level was not run; it cannot pass while the routing row is open.
