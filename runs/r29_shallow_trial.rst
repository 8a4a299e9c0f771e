Run r29: shallow part, trial at placement and global route
==========================================================

The shallow part is revision 1.3 at 100 MHz with its eight link FIFOs in ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros (685.49 x 219.77 um), in a 1723.68 um core (57 x 30.24 um) and a 2449.44 um die of 5,999,756 um2 (specification, Shallow outline). This trial built it in the working tree on 4 threads from the sources of ``make shallow-src`` through global routing, with scan, clock gates, the clock trees, OCV and uncertainty in, and stopped there: ``make -C flow LEVEL=dcc_chip_shallow ... synth place place_report check_floorplan bands_place classes_place check_scan cts grt grt_report bands_grt classes_grt``, then ``early`` and ``make shallow-spares``. Two fixes for the ``cmd_phase`` port (below) made three builds: the first trial, the trial with the register at its pad, and the final trial with the pad buffer on the register's own output, rebuilt from the clock tree stage. The final trial was then built once more from sources written afresh by ``make shallow-src``, through ``make shallow-flow-ci`` and on to global routing, and its clock tree and global-route databases (``4_cts.odb``, ``5_grt.odb``) came out byte for byte the same. The compact part's figures are those of its released databases (r24), read by the same scripts.

Cell area by unit
-----------------

Before any placement we counted the standard-cell area of each unit in the compact part's databases and set it against the rows that the shallow outline leaves in each band. The netlist is flat, so only registers carry their unit's name. Every other cell takes the unit of the nearest named register that it feeds, or, failing that, of the nearest that feeds it. Clock buffers, spares, tie cells and antenna cells are counted apart. The count was made by a script of this run, outside the flow. FIFO registers count as channel logic when they are the SRAM's write data and address (``holding_word``, ``write_pointer``, ``write_phase``), its read address (``read_pointer``) or the ``B_DOUT`` capture (``capture_word``), and as pointer logic otherwise (Gray pointers, synchronizers, fill and credits, the read gate).

.. list-table:: Standard-cell area by unit (um2), compact part: at the floorplan (synthesis without ABC's buffers), placed and final
   :header-rows: 1

   * - unit
     - registers and clock gates
     - floorplan
     - placed
     - final
     - planned band
   * - FIFO write data and address, read address, ``B_DOUT`` capture, lane A
     - 543
     - 48,049
     - 64,065
     - 77,348
     - channel A
   * - the same, lane B
     - 544
     - 48,005
     - 63,399
     - 77,197
     - channel B
   * - FIFO pointers, synchronizers and credits
     - 1,168
     - 96,824
     - 101,113
     - 116,895
     - middle band
   * - record buffer
     - 1,047
     - 89,425
     - 94,220
     - 100,859
     - middle band
   * - packing network and accumulator
     - 531
     - 53,176
     - 56,840
     - 69,361
     - middle band
   * - command decoder, counters
     - 468
     - 48,227
     - 50,424
     - 52,685
     - middle band
   * - command decoder, status window
     - 138
     - 21,025
     - 22,860
     - 24,872
     - middle band
   * - command decoder, sampler and configuration registers
     - 99
     - 6,797
     - 7,345
     - 7,501
     - spine, north end
   * - output lane 0 (registers and their data selection)
     - 8
     - 9,493
     - 10,756
     - 10,876
     - middle band, east end
   * - output lane 1 (the same)
     - 8
     - 8,938
     - 9,901
     - 10,019
     - north strip
   * - framer
     - 24
     - 2,125
     - 2,301
     - 2,375
     - middle band
   * - lane A receivers and deframers
     - 566
     - 64,631
     - 67,305
     - 71,066
     - half west strip, half middle band
   * - lane B receivers and deframers
     - 566
     - 64,812
     - 67,429
     - 69,584
     - south strip
   * - lane A and lane B capture flops
     - 32
     - 2,044
     - 2,210
     - 2,901
     - west and south strips
   * - lane control, reset synchronizers, ``cmd_in`` and ``cmd_phase`` registers
     - 20
     - 1,366
     - 1,453
     - 1,595
     - north strip, middle band
   * - clock tree and balancing cells, spares, antenna cells
     - 62
     - 0
     - 0
     - 22,110
     - everywhere
   * - total
     - 5,824
     - 564,935
     - 621,619
     - 717,243
     -

The command decoder, with its 705 registers and clock gates, takes 80,600 um2 at placement and 85,100 um2 final. Its sampler and configuration registers alone take 7,500 um2 final, so the spine's north end has room to spare once the counters and the status window are in the middle band.

.. list-table:: Rows of the shallow outline by band against the planned units (um2); the middle band, north and south strips run across the core, the channels over the macro columns, the strips and the spine beside the macro rows
   :header-rows: 1

   * - band
     - rows
     - compact units, placed
     - compact units, final
     - revision 1.3 units at the floorplan
   * - north strip
     - 51,781
     - 10,465 (20.2%)
     - 10,694 (20.7%)
     - 9,491 (18.3%)
   * - channel A
     - 129,558
     - 64,065 (49.4%)
     - 77,348 (59.7%)
     - 46,229 (35.7%)
   * - middle band
     - 644,350
     - 373,056 (57.9%)
     - 414,376 (64.3%)
     - 342,171 (53.1%)
   * - channel B
     - 129,558
     - 63,399 (48.9%)
     - 77,197 (59.6%)
     - 46,251 (35.7%)
   * - south strip
     - 149,514
     - 68,530 (45.8%)
     - 70,970 (47.5%)
     - 65,705 (43.9%)
   * - west strip
     - 97,100
     - 34,762 (35.8%)
     - 37,048 (38.2%)
     - 33,314 (34.3%)
   * - spine
     - 180,835
     - 7,345 (4.1%)
     - 7,501 (4.1%)
     - 6,873 (3.8%)
   * - east strip
     - 52,089
     - 0
     - 0
     - 0

With the compact part's final areas the middle band reads 64.3%, at the plan's limit of 65%, and every other band lies under 60%. The channels lose another 7,560 um2 a column to the hard blockages over their mouths. The spine and the east strip hold almost nothing by the plan, so the placer is free to use them as relief for the middle band and the channels, which it did (below).

Floorplan
---------

The level settings (``flow/levels/dcc_chip_shallow.mk``) give the outline, the bands, the SRAM (``SRAM_NAME``), the starting utilization of 59.5%, the ID block's place and, as in the compact part, the SDC of 1.0 by mode, the spare cells and the two routed ECO rounds. Each macro row snaps down to the 3.78 um row grid, so the settings of 48, 138 and 411 um come out as:

::

   [INFO MPL-0035] Macro u_core.g_fifo\[0\].u_fifo.u_sram.u_macro placed. Bounding box (463.760um, 1818.180um), (1149.250um, 2037.950um). Orientation R0
   [INFO MPL-0035] Macro u_core.g_fifo\[3\].u_fifo.u_sram.u_macro placed. Bounding box (1339.280um, 1459.080um), (2024.770um, 1678.850um). Orientation MX
   [INFO MPL-0035] Macro u_core.g_fifo\[6\].u_fifo.u_sram.u_macro placed. Bounding box (463.760um, 468.720um), (1149.250um, 688.490um). Orientation MX
   [INFO ODB-0303] The initial 456 rows (1637496 sites) were cut with 8 shapes for a total of 1016 rows (790776 sites).

The bands are 48.61 (north strip), 139.33 (channel A), 411.49 (middle band), 139.33 (channel B) and 105.84 um (south strip), and across 100.88 (west strip), 190.03 (spine) and 61.79 um (east strip). The strap pitch stays 211.68 um (``strap pitch 211.68 um (limit from the SRAM width 228.50 um), estimated drop 2.09 mV``), and the TopMetal1 pairs lie where the compact part has them, so a west strip of 101 um and a spine of 190 um keep every macro edge clear of a pair (the nearest, at x = 1312.44 to 1330.44 um, ends 8.8 um west of column 1). The floorplan report reads ``standard cells 550034 um2, macros 1205201 um2`` and ``utilization 59.1%``.

Three flow changes came first:

- The mirrored SRAM grid started its Metal5 straps at ``height - 47 + 12 - 8 x 40``, which is 30.37 um for the 1024x32 but -135.23 um for the 512x32, so the straps fell outside the macros. The offset is now (height - 35) mod 40: 30.37 um for the 1024x32, unchanged, and 24.77 um for the 512x32, which puts the VDD strap 12 um into the ``VDD!`` band along the pin edge, as in the R0 grid.
- The floorplan and grid scripts find the SRAMs as the block's macros instead of by the 1024x32's name, and the flow takes the SRAM's name for its Liberty, LEF and GDS from the level (``SRAM_NAME``, the 1024x32 by default).
- The place stage fixes the ID block before global placement where the level asks for it (``flow/scripts/id_block.tcl``, below).

The clock tree script changed later in this run (below). Its stage databases of the grade, rebuilt from the grade's released scan database, equal the released ``4_0_tree.odb``, ``4_1_cts.odb``, ``4_2_func.odb`` and ``4_cts.odb`` byte for byte. 1.0, 1.1 and the compact part name no early port and do not run the changed lines.

The floorplan and grid databases of the compact part and of the grade, rebuilt from their released netlists with these scripts, equal the released ones byte for byte:

::

   3224208834fd37c763434d00a07afbe02795a698c61f5fc6e9d4b05e4ab8e9c1  compact 2_floorplan.odb, rebuilt and released
   281c6b087bf68fcc6a5c262650a5056f94f2456e2c3000c2782ee6fc25d521e6  compact 2_pdn.odb, rebuilt and released
   56e90bcf15baddfd49a3f37bba92dd207272b9709804fdfe9626f26efd33ea2d  grade 2_floorplan.odb, rebuilt and released
   43533ee4ba8ca0031898dc6d28718795170d18a63dfb32877997a63b342d89a2  grade 2_pdn.odb, rebuilt and released

The comparison was seen to fail on a bad input: with the mirrored offset moved by 0.48 um, the compact part's ``2_pdn.odb`` differs from the released one (``differ: byte 14439246``). The grade keeps the outline of 1.0 and 1.1 with the flow's defaults. Their own databases were not rebuilt in this run.

The floorplan check passed on the grid database and on the placed one, with no Metal5 outside the SRAMs: ``PASS: 3_place.odb keeps to the floorplan and scan plan`` (utilization 61.0% at placement).

Synthesis
---------

Revision 1.3 maps to 25,920 cells (compact part 26,488): 5,576 flops (5,725), 24,556 cells of logic without buffers, tie cells, pads and SRAMs (25,159), and 468,815 um2 of that logic (481,788). Placement ends with 31,472 standard cells and 606,567 um2 (compact part 32,121 and 621,619 um2), global routing with 35,896 cells, 708 of them spares (36,651 and 744).

Density by band
---------------

``flow/scripts/band_density.tcl``: standard-cell area over row area in each band, and the fullest 50 um bin. The script's strips run the full core height and its ``back_gap`` rows are the middle band's part over each macro column, so the middle band's ends beside the spine and the strips count with them. Columns 0 and 1 are the west and east macro columns.

.. list-table::
   :header-rows: 1

   * - band
     - first trial, placed
     - first trial, global route
     - final trial, placed
     - final trial, global route
   * - west strip
     - 30.5% (69.4%)
     - 34.5% (90.1%)
     - 30.2% (69.0%)
     - 34.2% (88.9%)
   * - spine
     - 45.6% (78.8%)
     - 52.1% (86.0%)
     - 44.7% (75.5%)
     - 51.5% (85.2%)
   * - east strip
     - 17.5% (74.3%)
     - 20.2% (82.3%)
     - 17.3% (70.3%)
     - 20.0% (79.2%)
   * - north strip, column 0 / 1
     - 15.6% / 8.4%
     - 20.4% / 12.0%
     - 20.3% / 8.4%
     - 25.0% / 12.0%
   * - channel A, column 0 / 1
     - 54.6% / 53.8%
     - 62.3% / 62.6%
     - 55.2% / 51.6%
     - 63.1% / 60.8%
   * - middle band, column 0 / 1
     - 42.7% / 46.7%
     - 47.9% / 51.2%
     - 43.3% / 47.6%
     - 49.4% / 52.9%
   * - channel B, column 0 / 1
     - 55.4% / 55.0%
     - 63.8% / 63.8%
     - 55.1% / 54.6%
     - 64.3% / 63.1%
   * - south strip, column 0 / 1
     - 39.0% / 37.9%
     - 44.1% / 43.2%
     - 39.6% / 38.6%
     - 44.6% / 44.6%

By the plan's bands, counted as in the unit table, the final trial reads 17.3% (north strip), 53.4% (channel A), 43.1% (middle band), 54.9% (channel B), 32.1% (south strip), 37.6% (west strip), 45.5% (spine) and 24.7% (east strip) at placement, and 20.4%, 62.0%, 48.6%, 63.7%, 36.6%, 42.9%, 52.8% and 28.8% at global route. No band is over 65% at placement, and the channels, at 62 to 64% after the tree, hold-fix and route repair, are at the compact part's figures (62.0 to 67.1%).

The placer did not keep to the plan's split of the units, and no unit was constrained, since no band was full. At global route the middle band holds the record buffer, the packing network, lane 0's output registers, the status window (25,033 um2) and most of the counters (36,818 um2), with 28,163 um2 of lane A's receivers and deframers. The configuration registers went to the middle band beside the status window and the sampler to the east end of channel A beside the spine (its four state registers are centred at 1073.6, 1779.4 um). The spine carries the rest of lane A and B's receivers (23,426 and 15,733 um2) and 11,229 um2 of counters, and the channels hold the FIFO pointers and synchronizers (39,231 and 43,188 um2) beside the FIFOs' own channel registers. Lane B's receivers and deframers are in the south strip (36,194 um2) and the west strip. The south-west corner of the middle band, above column 0's row 2, stayed empty, as the picture shows.

Global routing
--------------

.. list-table:: Overflow and usage by layer after the incremental route (``reports/grt_overflow.txt``)
   :header-rows: 1

   * - layer
     - shallow usage
     - shallow overflow
     - compact part usage
     - compact part overflow
   * - Metal2
     - 29.36%
     - 0
     - 30.57%
     - 0
   * - Metal3
     - 25.85%
     - 0
     - 23.54%
     - 0
   * - Metal4
     - 8.69%
     - 0
     - 11.45%
     - 0
   * - Metal5
     - 6.82%
     - 0
     - 6.22%
     - 0
   * - total
     - 14.11%
     - 0
     - 14.29%
     - 0

The first pass had overflow, which four extra iterations removed (``[INFO GRT-0101] Running extra iterations to remove overflow.``, as in the compact part), and the total wire length is 3,048,962 um (compact part 3,235,960 um).

.. image:: r29_grt_congestion.png
   :width: 420

Tiles at 70 to 90% use (yellow) gather in the spine, along the west strip at the channels' west ends and along the macros' pin rows. Tiles over 90% lie along the straps, the core ring and the macro edges, as in the compact part, and none of them overflows.

Worst setup paths by class, slow corner
---------------------------------------

``flow/scripts/path_classes.tcl``: the worst path into every endpoint, ideal clocks at placement and propagated clocks at global route (slack in ns, endpoints in brackets).

.. list-table:: Mode ``func``
   :header-rows: 1

   * - class
     - first trial, placed
     - first trial, global route
     - final trial, placed
     - final trial, global route
     - compact part, global route
   * - SRAM read
     - +2.094 (256)
     - +1.891 (256)
     - +2.102 (256)
     - +1.648 (256)
     - +1.092 (256)
   * - register to register
     - +1.377 (15,034)
     - +0.452 (15,194)
     - +1.678 (14,971)
     - +0.489 (15,136)
     - +0.290 (15,586)
   * - read credits
     - +0.346 (373)
     - +0.370 (371)
     - +0.642 (463)
     - +0.569 (464)
     - +0.676 (423)
   * - P2 loop
     - +2.209 (772)
     - +2.318 (581)
     - +2.681 (756)
     - +2.705 (572)
     - +2.938 (561)
   * - output lanes
     - -3.675 (16, ideal clocks)
     - +0.339 (16)
     - -3.675 (16, ideal clocks)
     - +0.344 (16)
     - +0.316 (16)
   * - ``cmd_in`` and ``cmd_phase``
     - +2.845 (2)
     - **+0.075** (2)
     - +2.653 (2)
     - +1.637 (2)
     - +0.865 (2)
   * - input lanes
     - +1.551 (32)
     - +2.814 (48)
     - +1.551 (32)
     - +2.202 (48)
     - +2.025 (48)
   * - crossings
     - +3.518 (358)
     - +3.389 (358)
     - +3.510 (358)
     - +3.258 (358)
     - +2.947 (390)
   * - reset
     - +3.694 (7)
     - +3.599 (7)
     - +3.606 (7)
     - +3.395 (7)
     - +3.297 (7)
   * - SRAM inputs
     - +4.594 (349)
     - +4.346 (366)
     - +5.078 (338)
     - +4.922 (340)
     - +4.234 (373)

.. list-table:: Mode ``shift``
   :header-rows: 1

   * - class
     - first trial, global route
     - final trial, placed
     - final trial, global route
   * - register to register
     - +17.612
     - +18.350
     - +17.497
   * - input lanes
     - +9.674
     - +8.051
     - +9.659
   * - crossings
     - +3.389
     - +3.510
     - +3.259
   * - other classes
     - +20.9 or more
     - +23.6 or more
     - +21.5 or more

The output lanes fail at placement only because their port budgets count from the tree's latency, which ideal clocks leave out, as in the compact part. The flow's own session at global route, with both corners loaded, reads +0.121 ns setup and +0.110 ns hold (first trial -0.036 and +0.060).

The SRAM read class gains 0.89 ns at placement against the compact part: ``B_CLK`` to ``B_DOUT`` is 6.907 ns at the slow corner (``u_core.g_fifo[2]``, 0.008 pF) against 7.799 ns for the 1024x32. At global route the gain is 0.56 ns, because the tree brings the SRAM's ``B_CLK`` 0.69 ns after its capture registers' clock in the worst path (``u_core.g_fifo[3]``: 2.904 ns through ``clock_balance_471`` and ``clock_macro_3``, against 2.216 ns at ``capture_word[27]``).

Cause and fix: the ``cmd_phase`` register
-----------------------------------------

In the first trial the ``cmd_phase`` output kept 0.075 ns at global route. Its register, which also feeds the sampler and the ``cmd_in`` capture gate, was left to the placer and went to its loads at (764.64, 1372.14) um in the middle band, 0.9 mm from its pad at (896.00, 2129.00) um. A ``sg13g2_buf_4`` drove 0.314 pF of wire to the pad, whose output then took 5.228 ns:

::

     2    0.314    0.347    0.417    3.397 ^ place11869/X (sg13g2_buf_4)
     2    8.000    2.090    5.228    8.625 ^ u_pad_cmd_phase.u_cell/pad (sg13g2_IOPadOut30mA)
                                     0.075   slack (MET)

The plan puts the ``cmd_phase`` register in the north strip with the other pad registers. The level now names ``cmd_phase`` as an early port, as the grade does: the register stands beside its pad (``pad-side registers fixed: 50``), hangs on output lane 1's branch net and drives the pad through a ``sg13g2_buf_8`` of its own. That gave +0.370 ns. The register's clock came 0.28 ns earlier, but its wire to the six decoder loads, now away in the middle band, had a ``sg13g2_buf_1`` from placement repair (0.208 pF, 1.306 ns slew), and the clock tree script had hung the pad's buffer on the net after it, where the pad had been:

::

     7    0.208    1.306    1.074    3.771 ^ place11902/X (sg13g2_buf_1)
     1    0.050    0.104    0.444    4.215 ^ u_pad_drive_cmd_phase/X (sg13g2_buf_8)
     2    8.000    2.090    4.114    8.330 ^ u_pad_cmd_phase.u_cell/pad (sg13g2_IOPadOut30mA)
                                     0.370   slack (MET)

The pad's buffer now takes the register's own output (``flow/scripts/cts.tcl``, early port registers). In the grade the register's output is the pad's net, so nothing changes there. The final trial, rebuilt from the clock tree stage, reads:

::

     4    0.037    0.245    0.551    2.742 ^ u_core.u_cmd_decoder.cmd_phase$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     1    0.050    0.065    0.225    2.967 ^ u_pad_drive_cmd_phase/X (sg13g2_buf_8)
     2    8.000    2.090    4.096    7.063 ^ u_pad_cmd_phase.u_cell/pad (sg13g2_IOPadOut30mA)
                                     1.637   slack (MET)

.. list-table:: ``cmd_phase`` at the slow corner, global route
   :header-rows: 1

   * - build
     - register
     - register clock
     - pad output
     - slack, func / shift
   * - first trial
     - placed freely, middle band
     - 2.472 ns
     - 5.228 ns
     - +0.075 / +21.075 ns
   * - register at its pad
     - fixed, north strip
     - 2.191 ns
     - 4.114 ns
     - +0.370 / +21.370 ns
   * - pad buffer on the register's output (final)
     - fixed, north strip
     - 2.191 ns
     - 4.096 ns
     - +1.637 / +22.637 ns

Every other class, the density by band and the overflow are the same in the last two builds, to the figures shown, and the flow's own session reads +0.121 ns setup and +0.110 ns hold in both.

ID block
--------

The 32 tie cells of ``u_core.u_cmd_decoder.u_revision_id`` stand as one block of 30.72 x 7.56 um with its lower left corner at (1220.16, 1251.18) um, in the middle band on the spine's axis: bits 15 to 8 in the row at y = 1254.96 um and bits 7 to 0 in the row at y = 1251.18 um, west to east, each ``bit_N_drive`` with its ``bit_N_spare`` of the other polarity on its east side (``reports/id_block.txt``). They are fixed before global placement and ``dont_touch``, and tie repair, the tree and the route repair left them in place (read from ``5_grt.odb``):

::

   [INFO RSZ-0042] Inserted 1789 tie sg13g2_tielo instances.
   u_core.u_cmd_decoder.u_revision_id.bit_0_drive     sg13g2_tielo FIRM dt=1 1247.04 1251.18 loads 2
   u_core.u_cmd_decoder.u_revision_id.bit_0_spare     sg13g2_tiehi FIRM dt=1 1248.96 1251.18 loads 0

The status window's 137 registers are centred at (1244.5, 1242.9) um, 13 um from the block's centre at (1235.5, 1255.0) um. The ID block takes 232 um2 and is counted with the logic, not with the spares. Its cells are not flops, so no chain holds them.

Scan, spares and early sign-off
-------------------------------

- ``PASS: 16 chains hold all 5576 flops of 3_scan.odb``: rx_clk_a chains of 375 and 376, rx_clk_b of 375 and 376, clk_core of 332 and 333 flops.
- 59 spare groups on the compact part's lattice (``spare cells: 59 groups within 145.0 um of 36632 row samples``). ``make shallow-spares`` passed on the scan stage's database (``the farthest 146.6 um from a group``) and failed, as it should, on the placed one (``MISS 0 spare groups, planned 59``).
- ``signoff run signoff/dcc_chip_shallow.toml --early`` on the placed database: ``SIGNOFF PARTIAL dcc_chip_shallow (not signed off): 4 passed`` (lock, constrained, sdc, exceptions; placement not applicable).

.. image:: r29_place.png
   :width: 420

The picture is the final trial's placed layout before the scan stage: the middle band across the core between macro rows 1 and 2, the spine between the columns, the channels with their blocked mouths (blue), and the thin north, south and east strips.

Outcome
-------

No layer overflows, no band is over 65% at placement by either count, and every class at the slow corner has positive slack at global route. The outline stays at 57 x 30.24 um, and no unit was moved. Detailed routing was not run.

Failed or left open on the way:

- The first place run stopped on ``ValueError Unknown placement status``: OpenDB calls DEF's ``FIXED`` ``FIRM``, and the ID block is now set ``FIRM``.
- The first fix alone left ``cmd_phase`` at +0.370 ns, which showed the pad buffer's place on the net (above).
- The plan's figures for ``B_CLK`` to ``B_DOUT`` (6.45 and 6.86 ns) do not match the Liberty's delays in the path reports (7.799 and 6.907 ns at placement). The gain in slack, 0.89 ns at placement, is close to the plan's 0.85 ns.
- The counts by the plan's bands and by unit are from a script of this run outside the flow, and ``band_density.tcl`` does not split the middle band from the strips beside it.
- Revision 1.0's and 1.1's own floorplan and grid databases were not rebuilt for the byte check, only the compact part's and the grade's, which has their outline.
