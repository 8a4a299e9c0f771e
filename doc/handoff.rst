Hand-off views
==============

The hand-off views are what leaves the project with the chip: the layout, an abstract and a timing model for the board and package work, the netlists, the parasitics and the constraints. ``make -C flow handoff`` builds all of them from the final database ``6_final.odb`` and the files the flow writes beside it (``6_final.gds`` and the SPEF of each corner) into ``build/handoff`` (``HANDOFF_DIR``). The views are generated and none is committed. Scratch files go to ``handoff_work`` in the results folder.

The same recipe writes the views of revision 1.1 into ``build/eco/handoff`` (``make eco-handoff``) and those of speed grade 111 into ``build/grade111/handoff`` (``make grade-handoff``), each with its own SDC by mode. The grade's views carry its 9.0 ns clocks. The compact part's views go into ``build/compact/handoff`` (``make compact-handoff``), with the SDC of 1.0 and the abstract of its 2691.36 um die.

Figures in this note come from the hand-off run on the r06 final database, with the slow and fast SPEF made from its nominal extraction as ``flow/scripts/extract.tcl`` now writes them.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - content
     - size (r06)
   * - ``dcc_chip.gds``
     - the filled and sealed layout, a copy of ``6_final.gds``
     - 173.1 MB
   * - ``dcc_chip.lef``
     - abstract: outline, bond pad pins, obstructions
     - 12.9 kB
   * - ``dcc_chip.v``
     - netlist for timing and simulation
     - 5.7 MB
   * - ``dcc_chip_physical.v``
     - netlist with every physical cell and the supply connections
     - 15.1 MB
   * - ``dcc_chip_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of each corner, functional mode
     - 43 kB each
   * - ``dcc_chip_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - copies of ``6_final_slow.spef``, ``6_final.spef`` and ``6_final_fast.spef``
     - 40.5 MB each
   * - ``dcc_chip.func.sdc``, ``dcc_chip.shift.sdc``
     - constraints of each mode, written by ``write_sdc`` from the constraint files
     - 92 kB, 83 kB

The SPEF of a corner is the flow's extraction, copied and never extracted again. The slow file reads ``*C_UNIT 1.12 PF`` and the fast file ``*C_UNIT 0.88 PF``, so every capacitance of the nominal extraction is scaled for the corner.

Netlists
^^^^^^^^

The netlist for timing and simulation keeps every cell with a signal pin. Antenna diodes stay in it, because they load their nets and the SPEF names their pins. The layout holds no tap cells (the kit's cells need none) and no decap cells.

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - ``dcc_chip.v``
     - ``dcc_chip_physical.v``
   * - logic, tie cells, SRAMs, signal and supply pads
     - 36,754
     - kept
     - kept
   * - antenna diodes ``sg13g2_antennanp``
     - 259
     - kept
     - kept
   * - fillers ``sg13g2_fill_1`` to ``_8``
     - 142,498
     - dropped
     - kept
   * - pad fillers ``sg13g2_Filler*`` and corners ``sg13g2_Corner``
     - 235
     - dropped
     - kept
   * - bond pads ``bondpad_70x70`` (no Verilog model in the kit)
     - 73
     - dropped
     - kept

``dcc_chip.v`` has 37,013 instances and ``dcc_chip_physical.v`` 179,819. On r06 the first had the same content as the flow's own ``6_final.v``.

Abstract
^^^^^^^^

The abstract is the die, 2963.52 um square, as one block macro. Its pins are the 73 bond pads on TopMetal2: the 41 signal ports and eight pads each of ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS``. Every metal layer from Metal1 to TopMetal2 is covered by an obstruction over the whole die, seal ring included. On TopMetal2 the cover is cut around the bond pads (112 rectangles), so that no obstruction lies on a pin. ``write_abstract_lef`` alone stopped its cover 70 um inside the die edge and laid it over the pins.

Timing models
-------------

Each corner's model is written in an OpenROAD session of its own, with only that corner's libraries and SPEF loaded and the functional constraints read. ``write_timing_model`` gives the raw model and ``flow/scripts/handoff_views.py`` turns it into the view. There is no model of the shift mode.

.. list-table:: Arcs of the timing model
   :header-rows: 1

   * - pins
     - related pin
     - arcs
   * - ``rx_a_data[7:0]``
     - ``rx_clk_a``
     - setup and hold at the rising and at the falling edge
   * - ``rx_b_data[7:0]``
     - ``rx_clk_b``
     - setup and hold at the rising and at the falling edge
   * - ``cmd_in``
     - ``clk_core``
     - setup and hold at the rising edge
   * - ``cmd_phase``
     - ``clk_core``
     - clock to output from the rising edge
   * - ``tx_fclk0``, ``tx_fclk1``
     - ``clk_core``
     - combinational, negative unate
   * - ``tx0_data[7:0]``, ``tx1_data[7:0]``
     - ``tx_fclk0``, ``tx_fclk1``
     - clock to output from the falling edge of the lane's forwarded clock
   * - ``clk_core``, ``rx_clk_a``, ``rx_clk_b``
     -
     - insertion delay (minimum and maximum clock tree path)
   * - ``rst_n``, ``scan_en``
     -
     - none

The model counts from its pins. Every arc is taken at the corner with no derate and no clock uncertainty, and the user adds their own. The inputs are taken with the slew that the constraints' driving cells give at the pads, and the check arcs do not vary with the input slew. The clock-to-output tables run over the output pad's load axis (2 to 30 pF) and give the latest arrival at the corner.

An output lane's data bits launch from the rising edge of ``clk_core``, the same edge that gives the falling edge of the lane's forwarded clock. Their arcs are therefore written from that falling edge, with the forwarded clock at the 8 pF of the constraints. Timed through ``clk_core`` to ``tx_fclk0`` and on to ``tx0_data``, the model gives the same data arrival as the chip. OpenSTA warns about an arc from an output port (STA-1212) and uses it.

The model carries no exception. A user times it with the port constraints of ``dcc_chip.func.sdc``, which hold the forwarded clocks (``clk_core`` inverted on ``tx_fclk0`` and ``tx_fclk1``), the multicycle of 2 for setup and 1 for hold from ``cmd_in``, and the duty-cycle terms of the clock uncertainty.

What the writer gave, and what was changed
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table:: Raw writer output and view, slow corner, at 8 pF
   :header-rows: 1

   * - pin
     - ``write_timing_model``
     - view
   * - ``tx_fclk0``
     - rising and falling edge arcs from ``clk_core``, each with one half from uninitialized memory (1.082 and 2.261 ns in this run)
     - one negative unate arc, rise 7.039 ns, fall 6.169 ns
   * - ``tx0_data[7]``
     - rising edge of ``clk_core``, 7.029 / 6.865 ns
     - falling edge of ``tx_fclk0``, 0.563 / 0.400 ns
   * - ``cmd_phase``
     - rising edge of ``clk_core``, 7.782 / 7.263 ns
     - 7.485 / 6.967 ns
   * - ``rst_n``
     - setup at the rising edge of all three clocks
     - none
   * - ``rx_a_data[7:3]``, ``rx_b_data[7:3]``
     - also a setup at the rising edge of ``clk_core``
     - none against ``clk_core``

The changes are these:

- For a clock edge, the writer writes both output transitions and takes the value of a transition that has no path from uninitialized memory. The forwarded clocks are inverted, so each edge of ``clk_core`` gives one transition only, and half of each ``tx_fclk`` arc was whatever the memory held. The writer also orders the arcs of a pin by the address of the clock edge in memory. Both depend on the heap layout, which changes with the thread count and with what the session did before, so the ``tx_fclk`` arcs varied between runs on the same database. For example, the rise of ``tx_fclk1`` from the rising ``clk_core`` edge read 0.290 ns at 2 pF in one run of the former script and 11.411 ns in a run with one thread. The session now lists the transitions that have a path at every output, and the clean-up keeps only those, joins the two edge arcs of a forwarded clock into one combinational arc, and sorts the arcs of each pin.
- The output lanes are referred to their forwarded clock, as described above.
- Only arcs against the clock of a port's input delays are kept. ``rst_n`` is asynchronous and released through the reset synchronizers, so its arcs (reset recovery of their first stages) are dropped. The arcs of ``rx_a_data[7:3]`` and ``rx_b_data[7:3]`` against ``clk_core`` run into the scan data inputs of the ``clk_core`` chain heads, which are not selected in functional use.
- The writer counts every arc from the driving cells of the constraints, ahead of the pins (0.20 to 0.30 ns at the slow corner). Their delay is taken out of every arc, from the arrivals at the pad pins in the same session.

A clean-up that finds an arc missing (a setup or hold at an edge that has an input delay, a clock-to-output arc) or a driving cell delay that two clock edges disagree on writes no model and fails the run.

Repeatability
-------------

Every view is written a second time in the same rule, with one thread in place of ``THREADS``, into ``handoff_repeat`` in the results folder, and ``diff -r -q -s`` compares the two folders byte for byte. A difference fails the rule. No view carries a date stamp that changes between runs: the SDC is written with ``-no_timestamp``, and the SPEF's ``*DATE`` line is the extraction's and is copied unchanged. Nothing is removed before the comparison. The second pass costs about as much as the first (119 s against 109 s on r06).

On r06 the twelve views were identical. The raw writer output of the two passes still differed in the order of its arcs, which the clean-up removes.

Read-back
---------

The rule then reads each view back in a session of its own. A warning while reading, a count or slack that differs, or a step that cannot run fails the rule.

.. list-table::
   :header-rows: 1

   * - view
     - read by
     - checked
     - r06
   * - abstract
     - OpenROAD, with the kit's technology LEF
     - no warning; size equal to the die; every pin shape equal to the database's; no obstruction on a pin
     - 73 pin shapes
   * - GDS
     - KLayout
     - one top cell ``dcc_chip``; extent equal to the abstract's outline; every pin of the abstract is a pin shape of the layout's top cell with its own label inside
     - 73 pins
   * - physical netlist
     - OpenROAD, linked against the kit's LEF
     - no warning; as many instances as the database
     - 179,819
   * - netlist
     - OpenROAD, linked against the kit's LEF and the corner's Liberty, each corner
     - no warning; as many instances as the database without the dropped cells
     - 37,013
   * - SPEF
     - OpenROAD, onto the netlist, each corner
     - the corner's ``*C_UNIT``; no warning; no partially annotated driver; every driver without parasitics is on a net with no routing in the database or drives nothing
     - 301 drivers without parasitics: 41 on the port nets and 260 unused outputs (SRAM port A and others)
   * - functional SDC
     - OpenROAD, onto the netlist with the SPEF, each corner
     - no warning; setup and hold slack at every constrained endpoint equal to the database's session
     - 17,641 endpoints; worst setup -0.207, +0.635, +0.762 ns, hold +0.097, +0.078, +0.052 ns (slow, typical, fast)
   * - shift SDC
     - OpenROAD, onto the netlist
     - no warning
     -
   * - timing model
     - OpenROAD, each corner
     - read alone, STA-1212 on the 16 lane outputs and no other warning; timed in a one-instance wrapper with the abstract and the port constraints of the functional SDC, with the flat timing's arrivals at the pad pins in place of the driving cells; slack at the 34 interface ports within 0.002 ns of the flat timing at the inputs and 0.030 ns at the outputs
     - inputs within 0.0001 ns; outputs within 0.026, 0.019, 0.016 ns (slow, typical, fast)

The model's outputs get the wider margin because they carry one arrival per corner. The flat timing takes early and late clock paths that differ with the slew at the ``clk_core`` pad, and it credits the common part of the clock tree (0.054 ns at the slow corner). Used for hold, the model's clock-to-output arcs can therefore be up to 0.026 ns optimistic at the slow corner.

Not read back or not compared:

- The GDS is compared with the abstract only for its top cell, outline and pins. Its obstructions, the layout inside the die and the seal ring are not compared with anything here; DRC and LVS belong to the sign-off.
- The physical netlist's connections are not compared with the database; only its instance count and that every pin resolves on a LEF cell.
- The shift SDC is read but not timed.
- The model pins carry the largest capacitance of their pad, not its range.
- ``write_abstract_lef``'s pin shapes come from the database and the check compares them with the database, so a pin missing in both would pass.

Each check was seen to fail once on a damaged copy of its input:

.. list-table::
   :header-rows: 1

   * - check
     - damaged copy
     - failure printed
   * - second pass
     - slow models of the former script, written with 4 and with 1 thread
     - ``Files .../dcc_chip_slow.lib and .../dcc_chip_slow.lib differ``
   * - abstract
     - the former abstract, with its cover over the pins
     - ``obstruction on TopMetal2 over pin clk_core``
   * - abstract
     - ``clk_core`` moved by 1 um
     - ``pin shapes not in the database: {clk_core TopMetal2 1182000 ...}``
   * - GDS
     - ``cmd_in`` and ``rst_n`` swapped in the abstract
     - ``2 of 73 pins of the abstract have no matching pin shape and label in the layout``
   * - physical netlist
     - one filler left out
     - ``179818 instances, the database has 179819``
   * - netlist
     - one tie cell left out
     - ``37012 instances, the database has 37013``
   * - SPEF
     - the nominal file as the slow one
     - ``capacitance unit is not 1.12 PF``
   * - SPEF
     - one routed net left out
     - ``no parasitics for _31135_/Y, a driver on a routed net``
   * - functional SDC
     - the setup multicycle of ``cmd_in`` left out
     - ``func timing of the views differs from the database's at 1 of 17641 endpoints``
   * - timing model
     - the former model
     - ``0 arcs from output ports, 16 outputs of forwarded lanes``
   * - timing model
     - setup of ``rx_a_data[0]`` 0.1 ns larger at both edges
     - ``rx_a_data[0] max: model 3.4180 ns, flat 3.5181 ns``
   * - model clean-up
     - an input delay on ``scan_en`` against ``clk_core``
     - ``scan_en: no setup_rising against clk_core``
   * - model clean-up
     - two clock edges disagreeing on a driving cell delay
     - ``rx_b_data[1]: no single max rise driving cell delay``
   * - abstract clean-up
     - no TopMetal2 obstruction in the raw abstract
     - ``pins on TopMetal2, which has no obstruction``

``make -C flow handoff`` took 314 s of wall time on 4 threads for r06, with other jobs on the machine (load average about 13): 109 s for the views, 119 s for the second pass and 86 s for the read-back.

Revision 1.1
------------

``make eco-handoff`` builds the views of revision 1.1 with the same recipe, from the ECO's database in ``build/eco/flow``, into ``build/eco/handoff``. The recipe is the flow's own: ``make -C flow handoff`` with ``RESULTS_DIR`` and ``HANDOFF_DIR`` pointing there, told that the ECO's ``6_final.odb`` and ``6_final.gds`` are up to date so that it does not try to build them. The repeat pass and the read-back run as for 1.0.

In run r15 the twelve views of 1.1 repeated byte for byte and were read back. The abstract and the GDS have the same outline and 73 pin shapes as in 1.0. The netlist holds 38,004 instances (37,667 in 1.0) and the physical netlist 179,734. The SPEF of each corner has 297 drivers without parasitics, the same count as in 1.0: 41 on the unrouted port nets of the pads and 256 that drive nothing. Flat timing through the views read setup +0.379 ns and hold +0.123 ns (slow), +0.644 and +0.092 ns (typical), +0.765 and +0.057 ns (fast), and the models agreed with it within 0.018 ns at the outputs.
