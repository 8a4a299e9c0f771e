Run r23: compact outline, trial at placement and global route
=============================================================

The compact part is revision 1.1 at 100 MHz in a 1965.6 um core (2691.36 um die) at 69.3% utilization at the floorplan (specification, Compact outline). This trial built it in the working tree on 8 threads, from the sources through global routing with scan, clock gates, the clock trees, OCV and uncertainty in: ``make -C flow LEVEL=dcc_chip_compact ... place check_floorplan bands_place classes_place check_scan grt grt_report bands_grt classes_grt``. It had 80 spare groups from a first grid placement, whose supply pins were left unconnected by global connection (dont_touch cells are skipped); both were fixed before the full build (below). 1.0's figures are r16's databases, read by the same scripts.

Two floorplan faults were found before placement and fixed in the level settings:

- With each macro row snapped down to the 3.78 um row grid, the 40 um back gap came out at 37.99 um and the halos of FIFOs 2 and 4 overlapped (the floorplan script stops on that). The settings now give a north strip of 48 um and a back gap of 41 um before snapping, which gives 49.33, 140.05, 41.77, 140.05 and 52.92 um.
- With a 105 um west strip, the TopMetal1 strap pair at x = 465.72 um crossed the west edge of column 0 and the SRAM grid's Metal5 straps reached 1.9 um out of the macros, which the floorplan check fails (38 misses). A west strip of 101 um and a spine of 394 um keep every macro edge clear of the straps (east strip 99.8 um).

Density by band
---------------

Standard-cell area over row area in each band, and the fullest 50 um bin (``flow/scripts/band_density.tcl``). Columns 0 and 1 are the west and east macro columns.

.. list-table::
   :header-rows: 1

   * - band
     - compact, placed
     - compact, global route
     - 1.0 (r16), placed
     - 1.0 (r16), global route
   * - west strip
     - 36.6% (61.7%)
     - 42.2% (80.8%)
     - 11.7% (59.7%)
     - 13.3% (78.0%)
   * - spine
     - 49.4% (73.6%)
     - 55.8% (79.4%)
     - 45.7% (70.3%)
     - 51.4% (88.3%)
   * - east strip
     - 38.2% (74.5%)
     - 43.4% (83.7%)
     - 3.2% (67.6%)
     - 3.7% (74.4%)
   * - north strip, column 0 / 1
     - 11.6% / 24.0%
     - 16.3% / 32.8%
     - 18.3% / 30.4%
     - 21.5% / 34.9%
   * - channel A, column 0 / 1
     - 55.0% / 51.6% (70.5% / 59.4%)
     - 67.1% / 62.0% (89.4% / 72.4%)
     - 51.6% / 51.2% (79.4% / 74.5%)
     - 62.4% / 59.9% (94.7% / 83.5%)
   * - channel B, column 0 / 1
     - 54.5% / 52.2% (86.4% / 87.9%)
     - 64.7% / 62.3% (100.9% / 100.5%)
     - 52.1% / 50.3% (75.5% / 77.5%)
     - 61.6% / 59.4% (95.1% / 95.9%)
   * - south strip, column 0 / 1
     - 5.7% / 28.6%
     - 8.9% / 32.4%
     - 12.7% / 27.5%
     - 15.1% / 32.3%

Every band was at 55% or less at placement. The channels hold 33,000 to 36,000 um2 of cells a column at placement (1.0: 43,000 to 44,500 um2), mostly the FIFOs' pin registers. The lane B receivers' flops lie in the spine (332) and the south strip (60), the command decoder's in the spine (552) and channel A (76). After the tree, hold repair and the global-route repair, the west segment of channel A reads 67.1%, against 62.4% for the same segment of 1.0, which routed clean.

Global routing
--------------

.. list-table:: Overflow and usage by layer after the incremental route (``reports/grt_overflow.txt``)
   :header-rows: 1

   * - layer
     - compact usage
     - compact overflow
     - 1.0 (r16) usage
     - 1.0 overflow
   * - Metal2
     - 30.62%
     - 0
     - 21.92%
     - 0
   * - Metal3
     - 23.80%
     - 0
     - 17.31%
     - 0
   * - Metal4
     - 11.46%
     - 0
     - 8.46%
     - 0
   * - Metal5
     - 6.16%
     - 0
     - 3.33%
     - 0
   * - total
     - 14.33%
     - 0
     - 10.00%
     - 0

.. image:: r23_grt_congestion.png
   :width: 420

The picture shows the congestion map over the layout: moderate use along the spine and at the channels' ends, no overflowing tile.

Worst setup paths by class, slow corner
---------------------------------------

``flow/scripts/path_classes.tcl``: the worst path into every endpoint, ideal clocks at placement and propagated clocks at global route (slack in ns, endpoints in brackets).

.. list-table:: Mode ``func``
   :header-rows: 1

   * - class
     - compact, placed
     - compact, global route
     - 1.0 (r16), placed
     - 1.0 (r16), global route
   * - SRAM read
     - +1.162 (256)
     - +1.092 (256)
     - +1.180 (256)
     - +1.119 (256)
   * - register to register
     - +0.487 (15,552)
     - +0.290 (15,586)
     - +0.255 (15,588)
     - +0.225 (15,742)
   * - read credits
     - +1.180 (238)
     - +0.676 (423)
     - -0.111 (233)
     - +0.405 (219)
   * - P2 loop
     - +3.418 (772)
     - +2.938 (561)
     - +2.123 (771)
     - +1.744 (583)
   * - output lanes
     - -3.678 (16, ideal clocks)
     - +0.316 (16)
     - -3.682 (16, ideal clocks)
     - +0.305 (16)
   * - ``cmd_in`` and ``cmd_phase``
     - +3.324 (2)
     - +0.865 (2)
     - +2.832 (2)
     - +0.458 (2)
   * - input lanes
     - +1.551 (32)
     - +2.025 (48)
     - +1.551 (32)
     - +1.783 (48)
   * - crossings
     - +2.804 (390)
     - +2.947 (390)
     - +2.412 (390)
     - +2.462 (390)

.. list-table:: Mode ``shift``
   :header-rows: 1

   * - class
     - compact, placed
     - compact, global route
     - 1.0 (r16), placed
     - 1.0 (r16), global route
   * - register to register
     - +17.852
     - +16.824
     - +18.133
     - +17.665
   * - input lanes
     - +8.051
     - +9.757
     - +8.051
     - +9.798
   * - crossings
     - +2.804
     - +2.947
     - +2.412
     - +2.462
   * - other classes
     - +24.3 or more
     - +21.4 or more
     - +23.8 or more
     - +20.9 or more

The output lanes fail at placement in both layouts because their port budgets count from the tree's latency, which ideal clocks leave out. The flow's own session at global route, with both corners loaded, reads -0.108 ns setup and +0.082 ns hold (1.0: -0.098 and +0.054); its setup figure mixes the corners' latencies on the forwarded clocks, as in 1.0.

Outcome
-------

No layer overflows, every band was within the plan's 65% at placement, and every class at the slow corner has positive slack at global route, most of them more than 1.0's. The west segment of channel A, at 67.1% after repair against 62.4% in 1.0, was left as it is. No unit was moved, and the outline stays at 65 x 30.24 um. Changes for the full build:

- Spare groups on a lattice over each rectangle of rows, so that every row point lies within 145 um of a group centre (62 groups where the first grid gave 80), with supplies connected before the cells are set dont_touch.

.. image:: r23_place.png
   :width: 420

The picture is the placed layout before the scan stage: the spine between the macro columns, the channels between the macro pairs, the west and east strips, and the thin north and south strips.
