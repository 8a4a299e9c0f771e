r15: revision 1.1 as an ECO on the released layout
===================================================

Revision 1.1 adds ``FLUSH`` and reads ``ID`` as ``0xDCC2`` (specification, Revision 1.1). It was built as an ECO on the final database of revision 1.0 and signed off with ``signoff/dcc_chip_eco.toml``.

The run
-------

Run r15 is a clean clone of ``e33694f`` with an empty build folder. ``make -C flow handoff THREADS=8`` rebuilt revision 1.0 from the sources. Its ``1_synth.v``, ``6_final.v`` and ``6_final.def`` are byte for byte those of r14. The clone was then brought to ``b877fa7``, which changes no input of the 1.0 flow, and the ECO ran there:

- ``make eco-handoff THREADS=8``: patched sources, synthesis, netlist patch, the ECO on the routed database, extraction, GDS, the picture of the changed area and the hand-off views (34 min).
- ``signoff run signoff/dcc_chip_eco.toml --record`` on the record's checks alone (9 min), then ``make eco-signoff`` and ``signoff run --release`` side by side on 6 threads each (88 min), with ``make eco-own-checks`` beside them. The whole ECO part took 7,862 s.

The sign-off of revision 1.0 was not run again in r15. Its figures stand from r14, on the same database.

The patch
---------

``eco/scripts/netlist_patch.py`` found 33 changed registers (``patch.txt``): the 16 bits of ``flush_timer``, bits 0 and 1 of each of the eight status words (``status_value``), and the new ``flush_pending``. Their cones in the new netlist hold 427 cells and read 121 released nets. The released cones of the same registers hold 386 cells. The ECO's own log:

::

   released: setup 0.481 ns, hold 0.057 ns
   patch: 121 released nets buffered for the new loads
   patch: 427 cone cells, 0 tie cells, 1 new registers, 32 changed registers, 234 dead cells swept
   new register u_core.u_pack_path.u_pack_network.flush_pending$_DFF_PN0_: every leaf full, leaf buffer clock_clk_gate_11_2_4_2 copied
   patched, placed: setup 0.496 ns, hold 0.057 ns
   patched, repaired: setup 0.427 ns, hold 0.057 ns, 14 repair cells
   antenna round 1: 0 nets left
   eco: 571 cells added (fill aside), 234 removed, 256 released nets rerouted, 428 new nets

The targets were set in the configuration from the patch's size before this run: at most 686 cells added, 0 moved, 386 removed, 27 resized and 1,647 nets rerouted.

Two trials
----------

The first trial connected the patch's cones straight to the released nets and put the new register on its neighbour's clock leaf. Its timing, electrical, frozen and equivalence checks (``--only logic,layout,decks,timing,goals``) failed on two items:

::

   fail setup/func/slow_1p08V_125C: -0.29919 ns (at least 0), u_core.u_cmd_decoder.lane_reset_bit[1]$_DFF_PN0_/Q to u_core.u_pack_path.read_enable[0]$_DFF_PN0_/D
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_clk_gate_11_2_4_2/X 9 (at most 8)

``lane_reset_bit[1]`` lies on the released path to the read credits, and the status cones read it. The new loads and the rerouted net cost that path 0.78 ns, which the flow's placement estimate for the rerouted net did not show (+0.461 ns after routing in the ECO's session). Every leaf of the packing clock drove eight pins, so the ninth broke the fanout limit. The ECO now puts a buffer beside the driver of every released net that the patch reads, and gives a new register a leaf with room or a copy of the nearest full leaf buffer. The second trial, the same scripts as r15, met every check that it ran.

Worst paths before and after
----------------------------

The sign-off's worst path of each kind, revision 1.0 (r14) against revision 1.1 (second trial, the same database as r15), in ns:

.. list-table::
   :header-rows: 1

   * - item
     - 1.0
     - 1.1
     - path
   * - setup, func, slow (register to register)
     - +0.481
     - +0.414
     - ``lane_reset_bit[1]`` to ``read_enable[0]``, the same in both
   * - setup, func, slow (output)
     - +0.379
     - +0.379
     - ``tx_half[1]`` to ``tx0_data[1]``, the same
   * - hold, func, slow
     - +0.130
     - +0.123
     - 1.0: FIFO 6 ``holding_word[41]`` to its SRAM's ``A_DIN[9]``; 1.1: lane B link 3 ``framing`` to ``comma_seen`` (scan input)
   * - hold, func, fast
     - +0.057
     - +0.057
     - FIFO 6 ``holding_word[41]`` to ``A_DIN[9]``, the same
   * - setup, shift, slow
     - +2.393
     - +2.388
     - ``link_mask[12]`` to lane B's mask synchronizer, the same
   * - hold, shift, fast
     - +0.057
     - +0.057
     - the same as func

Every other item of the slack check moved by less than 0.012 ns on the same path.

Results
-------

The sign-off with ``signoff/dcc_chip_eco.toml`` gave SIGNOFF OPEN, and the release run SIGNOFF FAIL on the same row:

::

   OPEN  routing      5 of 6 items passed, 1376 s
   PASS  drc          3 of 3 items passed, 4610 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       7 of 7 items passed, 662 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN dcc_chip_eco (not signed off): 30 passed; open: routing; not applicable: lock, rebuilt, levels

   SIGNOFF FAIL dcc_chip_eco (not signed off): 30 passed; failed: routing; not applicable: lock, rebuilt, levels

The open item is the top-layer count of the 41 bond-pad ports, as in 1.0. Lock had nothing to compare in the clone, which has no locked limits beside it; ``signoff lock`` passes in the project. The slack, frozen and goal items were those of the second trial: setup +0.379 ns and hold +0.057 ns, 564 cells added, 0 moved, 234 removed, 1 resized and 1,297 nets rerouted, each within its target. The faults check ran the seven faults of ``b877fa7``. The two faults of the head and pending credit counts were added in ``a465894`` and caught there by ``--only faults`` on the same database.

The own checks on the ECO's database all passed but the power ratio: scan shift 16 of 16 chains from zero, random and X starts (chain 11 at 342 flops), clock check (insertion ``clk_core`` 3.220 ns slow and 1.432 ns fast, spread 0.375 and 0.170 ns, worst derated pair 0.468 and 0.232 ns, lane capture and output skew within 0.01 ns of 1.0), clock slew 129.4 ps, utilization 56.7%, four-state reset on the final netlist and signal layers (0 segments above Metal5). The power ratio failed there because it ran the bench of 1.0 (``register 00 reads dcc2, expected dcc1``). With ``--design eco/design.json`` (``f0b0a89``) it passed on the same database, byte for byte, in the project's own build: 6.669 mW idle against 36.870 mW workload, 18.09%.

The sign-off's power and IR checks give 102.3 mW and drops of 0.40% (``VDD``) and 0.37% (``VSS``), the same as 1.0.

Layout
------

.. image:: r15_eco_area.png
   :width: 480

The cells that the ECO added (red, 6 um squares) over the cell outlines and the wiring of Metal2 to Metal4. Most sit at the north end of the central channel, beside the command decoder, where the status cones and the isolation buffers of the decoder's registers go. The flush timer's cones lie near the packing network in the channel, and the rest are isolation buffers beside their drivers.
