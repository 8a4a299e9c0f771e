Design review
=============

The plan was reviewed before any RTL was written, by working concrete cases through it against the kit's Liberty and LEF figures. A second review of the plan added cases 12 to 15, the review of the compact outline cases 16 to 19, the review of the metal-only change cases 20 to 24, and the review of the shallow part cases 25 to 27. Each row names the fix that the design carries and the test or run that covers it. Bench runs are named by their plusargs (``signoff help function``), unit tests by their script in ``tests/unit/``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The baseline network steered by the top destination bit first: two adjacent valid words (destinations ``d`` and ``d+1``) meet at one layer-1 switch and want the same output. All eight heads valid at fill 0, the backlog case, fails.
     - high
     - Layer ``k`` steers by bit ``k`` of the destination, bit 0 first, and output ``o`` feeds slot bit-reverse(``o``), so adjacent words differ in the bit their switch uses at every layer.
     - ``run_pack_network.sh``: every valid pattern at every fill offset for each ``NET_WIDTH`` from 4 to 8
   * - 2
     - No back-pressure on reads: the record buffer fills while up to eight words sit in the capture registers and more reads issue. The capture register has no hold, so words are overwritten while the read pointers advance.
     - high
     - Reads are enabled against credits: buffer space less every word in flight. Flow control acts on the read request only.
     - bench ``test=overflow``: buffer held full by status records under full-rate traffic, every word checked
   * - 3
     - The lane clock gate hides commas: each K28.5 flips the running disparity, so after an odd number of commas a gated decoder holds the wrong disparity and flags a good symbol. A frame cut by a comma is never closed, and the last word of a burst waits in the gated pipeline.
     - high
     - Running disparity and a comma-seen flag per link live in the ungated receiver. The lane gate also opens while the lane pipeline is busy.
     - bench ``test=errors`` (odd and even comma gaps, cut frames) and ``test=bursts``; ``run_lane.sh``
   * - 4
     - A part-filled record never leaves, and "accumulator not empty" keeps the packing branch clocked through every idle stretch. A lone word can be stranded in P1 when the gate closes one edge early.
     - high
     - A flush timer closes a partial record after ``FLUSH_CYCLES`` with its count in the header. The gate enable is head valid, P1 valid, flush pending or buffer not empty.
     - bench ``test=bursts`` (every length modulo 8, then idle) and ``test=idle``
   * - 5
     - Throughput measured from a backlog drain only measures the framer's format, and legal traffic (42.7 M words/s against 44.4 M out) never builds a backlog by itself.
     - medium
     - ``record_cycles`` is the longest header-to-header interval when the next record was already waiting, under all 16 links at the legal maximum. The run also prints the mean interval, words lost and the deepest FIFO fill.
     - bench ``test=workload``, goal ``bench_record_cycles`` at most 18
   * - 6
     - A lane soft reset that clears only the write side: with the read pointer at 300 and the write pointer reset to 0, the core sees 724 words and sends stale data.
     - high
     - Four-phase handshake. The core clears the lane's read pointers, head words and credits while the lane is held, and stays held with the lane clock stopped.
     - bench ``test=lanes``; ``run_link_fifo.sh``
   * - 7
     - Command packets without a delimiter: one truncated packet misframes every later packet until ``rst_n``, and random windows pass the CRC.
     - medium
     - ``cmd_in`` idles high, a packet opens with a start bit, and a part packet is dropped after four idle samples.
     - bench ``test=commands``; ``run_cmd_decoder.sh``
   * - 8
     - With the FIFO read side, framer and command decoder ungated, about a third of the flop clock load runs in idle, against a 20% power limit.
     - high
     - Read side gated per macro with the lane activity flag on its own synchronizer; framer record path and command decoder registers gated.
     - ``make power-ratio``: bench ``test=idle`` against ``test=workload`` on the final netlist, 18.08% in run r14
   * - 9
     - DDR capture spread: the input pad falls about 0.6 ns slower than it rises at the slow corner, so the falling-capture flops lag by 0.72 ns against a 0.5 ns target.
     - high
     - Matched delay in the rising-capture branch, board edge rate fixed in the SDC.
     - ``make clock-check``, lane skew table, capture spread at both corners: lane A 0.191 and 0.088 ns, lane B 0.177 and 0.097 ns in run r14
   * - 10
     - Output skew: the forwarded clock's rising edge comes from ``clk_core``'s falling edge, 0.6 ns late at the slow corner, which with derate uses most of the 1.0 ns budget.
     - medium
     - Each output lane's eight data flops and its forwarded-clock inverter on one lane buffer and two leaf buffers, with no matched delay (specification, Clock trees); board clock edge rate and duty cycle in the interface note and the SDC.
     - ``make clock-check``, lane skew table, output data-to-clock skew over both data edges at both corners, on 1.0's database in run r33: derated pair less CRPR lane 0 1.077 and 0.695 ns, lane 1 0.994 and 0.680 ns (late-arrival spread 0.628, 0.526, 0.564 and 0.511 ns); lane 0 is over 1.0 ns at the slow corner, from the scan-out multiplexers on ``tx0_data[0]`` to ``[2]``, and stays open (``signoff/pending``)
   * - 11
     - ``clk_core`` insertion from the north-centre pad to the far end of channel B reaches 3.25 to 3.6 ns with a stock tree, against the 3.5 ns cap.
     - medium
     - Hand-placed trunk from the pad to the core centre with the root gates at its end, planned insertion 2.3 ns. ``B_CLK`` needs no useful skew.
     - ``make clock-check``, insertion at both corners: ``clk_core`` 3.226 and 1.436 ns in run r14
   * - 12
     - Bit stuffing was missing: inside a packet a data bit of 1 looks like an idle sample, so a write of ``0x00F0`` (four ones in a row) was taken for idle and dropped, and many register values could not be written.
     - high
     - The sender inserts a 0 after every run of three ones among the payload bits and the decoder removes it, so four high samples always mean idle.
     - ``run_cmd_decoder.sh`` (``0x00F0`` and ``0xFFFF``); bench ``test=commands``
   * - 13
     - The FIFO read clock gate can close before the last hit is captured: the pointers become equal one cycle before ``B_DOUT`` is loaded. A write pointer crossing after the activity flag has fallen is frozen in a gated synchronizer.
     - high
     - An ungated counter keeps each macro's read gate open for 8 core cycles after the last enable term falls.
     - ``run_link_fifo.sh`` (last word after the flag falls); bench ``test=bursts``
   * - 14
     - A lane soft reset started the FIFO hold only on the acknowledgement, so a write pointer that had already jumped from 100 to 0 could reach the core first and old SRAM words were read as hits.
     - high
     - The hold starts in the cycle the ``CONTROL`` bit is set, before the request leaves, and ends only when the release has been acknowledged.
     - ``run_link_fifo.sh`` (soft reset with both pointers at 100); bench ``test=lanes``
   * - 15
     - A lane soft reset during idle left the read pointers uncleared, because the read-side clock was stopped and no enable term covered the hold.
     - high
     - The hold is an enable term of the lane's read gates, and the lane's soft reset an enable term of its lane clock gate.
     - ``run_link_fifo.sh`` (soft reset with the read gate closed); bench ``test=lanes``

Speed grade 111
---------------

The plan of the 111 MHz grade (specification, Speed grade 111) was reviewed in the same way against the requirements, the architecture and the released figures at 10 ns, and the plan was fixed before the grade was built. The cases keep the numbers 12 to 15 of that review. Figures are from the grade's final layout of run r21 (a clean clone of ``d065ff2``) unless the row names another run.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 12
     - Output lanes: at 10 ns the slow corner gave a valid window of 3.379 + 3.508 = 6.887 ns on lane 0. At 9.0 ns each side loses 0.5 ns, which leaves 5.887 ns against the board's 6.0 ns. Re-centring the forwarded clock moves margin from one side to the other and cannot widen the window.
     - high
     - The window is widened first: every data pad of a lane goes through the same mux (the lane chains' scan-out muxes had made three pads of each lane 0.3 ns later), and the half-cycle uncertainty takes the duty-cycle term at 9.0 ns (0.45 ns). A delay cell ahead of each forwarded-clock inverter then centres the strobe.
     - ``flow/scripts/output_window.tcl`` and the grade's port budget on ``tx0_data`` and ``tx1_data``: windows of 6.257 and 6.290 ns at the slow corner (3.176 and 3.081 ns before and after the strobe on lane 0) and 6.762 and 6.743 ns at the fast corner; data spread 0.130 and 0.096 ns at the slow corner (0.464 and 0.399 ns in 1.0)
   * - 13
     - ``cmd_phase`` changed up to 8.263 ns after the edge at the slow corner in 1.0. With the 1.0 ns output budget kept at 9.0 ns, the slack is 9.0 - 0.3 - 1.0 - 8.263 = -0.563 ns, and the FPGA would take the wrong sampling phase.
     - high
     - The pad has a register of its own (timing-only patch), placed beside the pad, clocked from output lane 1's branch net ahead of its leaf buffers and driving the pad through a buffer. It launches about 0.25 ns before the other port registers, inside the sign-off's 0.5 ns limit on port-register skew; on the first trunk buffer (r19) it was 2.1 ns early and failed that limit. It counts in the ``clk_core`` figures like any register.
     - the ``cmd_phase`` port budget of ``signoff/dcc_chip_111.toml`` at every corner: +0.567 ns at the slow corner in the flow's timing of the final layout
   * - 14
     - A cut in the read-credit loop would be accepted on a passing bench, but the bench cannot see a credit error (the bit-1 credit mutant survives it), so a cut that leaves a word out of the in-flight count can lose a word at a flush.
     - high
     - The credit loop is not cut. Placement and repair closed it (+0.545 ns at the slow corner on the final layout), once the hold buffer that a late ``lane_reset_bit`` clock had drawn (r18) and the rebuffer chains of global-route repair (r19) were gone. The grade's only RTL patch, the ``cmd_phase`` register, is checked to be timing-only.
     - ``make grade-traces``: 12 of 12 bench runs equal at the ports over 734,885 cycles at 9.0 ns, and the bad inputs caught; the packing path unit test and the nine planted faults of 1.1 on the grade's sources
   * - 15
     - The SRAM read budget was stated as 0.5 ns. At the Liberty's largest load it is 9.0 - 7.71 x 1.05 - 0.3 - 0.31 = 0.29 ns, and borrowing from the clock is undone by leaf balancing and bounded by about 0.22 ns of spread headroom.
     - medium
     - The budget is taken from the extracted ``B_DOUT`` load and ``B_CLK`` slew. It leaves 0.51 to 0.56 ns for wire and skew, which covers both without borrowing, so no leaf leaves the balancing and ``B_CLK`` keeps its own leaf.
     - ``flow/scripts/sram_read.tcl`` on the final layout: loads of 7 to 24 fF, ``B_CLK`` slew 38 to 40 ps, budget 0.511 to 0.561 ns, wire 0.120 to 0.248 ns, skew 0.039 to 0.175 ns, slack +0.176 ns or more on all eight macros; the SRAM read class in every trial (``runs/r17_grade_trials.rst``)

Compact outline
---------------

The plan of the compact part (specification, Compact outline) was reviewed in the same way against the requirements, the architecture and the released design's documents and scripts, and fixed before the part was built. The cases keep the numbers 16 to 19 of that review.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - The core leaves 1965.6 - 4 x 385.37 = 424.1 um beside the macros. An 85 um south band, the 40 um back gap and a 30 um north strip leave 249 um for two channels, 84.5 um of rows each, 0.102 mm2 over the 1,211 um that the mouth blockages leave. A lane's four FIFOs are 1,156 flops and about 2,560 gates, 0.112 mm2, over 100% before pin buffers or hold cells.
     - high
     - The vertical stack is set with figures (north strip, channels of 140 um, back gap, south strip), and the channels are to hold only the cells at the macro pins, with each FIFO's pointer, synchronizer and credit logic, lane B's receivers beyond their capture flops and the command decoder in the spine. A band over about 65% or overflowing at global routing is fixed by moving units before any outline change.
     - run r23 (``runs/r23_compact_trial.rst``): every band at 55% or less at placement, no overflow on any layer at global routing, the lane B and decoder flops mostly in the spine
   * - 17
     - Spare cells made after global placement reach the scan stage, whose unloaded-buffer loop removes every buffer without a load: the spare ``buf_4`` cells go silently, or, as ``dont_touch``, stop the stage. A spare scan flop stops it too (no clock root), and one added after stitching is reported in no chain by the scan check.
     - high
     - Spares are created after scan stitching and ahead of the clock tree, the spare flop is a plain ``sg13g2_dfrbp_1``, and every scan and floorplan script skips names that start with ``spare_``.
     - the scan stage and ``check_scan`` with the spares in (16 chains, every scan flop stitched), ``make compact-spares`` in CI (62 groups, no spare in a chain, fails on a chain order that names one), and the scan shift through all 16 chains on the final layout of run r24
   * - 18
     - Spare flops with their clock pins tied low are about 45 unclocked register pins, which the sign-off's constraint check reports as unconstrained. A tied flop also needs a free pin on a clock net in ECO use, but every leaf of the packing tree already drives eight pins.
     - high
     - Each spare flop, with its data input tied, hangs on the nearest gated ``clk_core`` branch or lane clock net before the tree is built, so it is clocked, timed and balanced, and idle behind its gate.
     - ``signoff run --early`` on the compact part's placement in CI, and on its final layout in run r24 the sign-off's ``constrained`` (19 of 19) and ``clocks`` checks (22 of 22, 5,803 clock pins with the 62 spare flops)
   * - 19
     - The requirements give utilization as a target (53% starting figure), while the plan sets 69.3%. The own checks held 53%: the utilization check fails beyond one point and the floorplan check outside 51 to 57%, with the 1.0 die and core written in.
     - medium
     - The compact part's starting utilization of 70% (69.3% at the floorplan) is the change that defines it. The own checks take the outline and the starting figure from the level, and 1.0, 1.1 and the grade keep theirs.
     - the floorplan check of 1.0, of the grade and of the compact part in CI (69.3% at the floorplan, 70.8% placed for the compact part), and ``make utilization`` of each level

Metal-only change
-----------------

The plan of revision 1.2 on the compact part (specification, Revision 1.2 as a metal-only change) was reviewed in the same way against the requirements, the compact part's plan and the released repository, and fixed before the patch was mapped. The cases keep the numbers 20 to 24 of that review.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 20
     - ``ID`` bit 0 added behind the ``status_value`` flops: revision 1.2's RTL folds the bit into the window, so after an accepted write to ``0x05`` with data ``0x0000`` the RTL's ``status_value[0][0]`` loads 1 and the patched netlist's 0. From reset, while word 1 of a status record is sent, the netlist drives 1 into ``tx_half[0]`` where the RTL drives 0. ``equiv`` and ``rtl`` fail on all eight registers and on ``tx_half[0]``.
     - high
     - The OR goes in front of each slot's bit 0 D input, decoded from ``write_data[7:0] + i == 0`` on the ``payload[7:0]`` flops, so every register matches 1.2 one for one. The flops' outputs, loads and scan wiring stay.
     - ``make compact-eco-mapping-equiv`` (sign-off ``equiv`` on the patched database before routing), ``equiv`` and ``rtl`` of ``dcc_chip_compact_eco``, and the bench's ``ID`` reads at ``0x00`` and ``0xF9`` to ``0xFF``
   * - 21
     - Touched released nets (``write_address``, ``packet_accept``, the window bits at the ``status_value`` D pins, nine tie nets) are rerouted whole by the tool's ECO procedure. In run r23 Metal4 carried 11.5% of the wiring and Metal5 6.2%, so any such net with a Via3 or Metal4 piece loses it, and the ``[frozen]`` layers and the five-mask order fail. The planned fallback to Metal4 breaks the same table.
     - medium
     - Every released net keeps its wiring. New pins are routed as branches off it, and a piece to a moved pin is cut only where the DEF shows it in Metal1 to Metal3. A net that cannot be joined so stops the run, and Metal4 is a new plan with its own ``[frozen]`` layers.
     - the stage's own check that every released net's wiring comes back from the router unchanged, the ``[frozen]`` layers item of ``dcc_chip_compact_eco`` and the GDS XOR mask list
   * - 22
     - Buffering only on slew or capacitance: a net at 8 pins (the Liberty's fanout limit) that gains one decode input stays within slew and capacitance, gets no buffer and fails fanout at 9. A ``buf_4`` added on it is itself the ninth pin. The address bits, which feed the status adders and scan inputs, are the likely cases.
     - medium
     - Every net that gains pins is counted against fanout too. A full net gives new loads from the flop's ``Q_N`` or moves old loads behind a spare ``buf_4``.
     - the mapping report's pin count per net (``spare_map.py`` fails above 8), and the sign-off's ``electrical`` check
   * - 23
     - The planted ``ID`` fault of 1.1 removes the line ``DEVICE_ID = 16'hDCC2;``, which reads ``16'hDCC3`` in the 1.2 copy, so the hunk is rejected and the faults item fails. The ``FLUSH`` address fault applies only with fuzz.
     - medium
     - The faults of 1.1 are remade for the 1.2 sources where a patch no longer applies, and the ``ID`` fault becomes ``0xDCC3`` back to ``0xDCC2``.
     - the ``faults`` item of ``dcc_chip_compact_eco`` (17 faults in ``compact_eco/faults``, every one applied with no fuzz)
   * - 24
     - The nine groups named as nearest were not: ``spare_44`` and ``spare_56`` are 1,053 um apart, and ``spare_56`` is 637 um from the patch's centroid (1293, 1936) while ``spare_50`` (264 um), ``spare_52``, ``spare_41`` and ``spare_58`` were left out. Longer wires on 1x cells.
     - low
     - Groups are ranked by distance from the patch's own pins: ``spare_30``, ``34``, ``41``, ``42``, ``43``, ``49``, ``50``, ``51``, ``52``, ``58``, about 90 logic cells within 400 um.
     - the mapping report (``spare_map.txt``), group by group with distances

Shallow part
------------

The plan of the shallow part (specification, Shallow part) was reviewed against the requirements, the earlier plans, the released repository and the kit's views, across ordinary operation, limits, mode changes and the budgets, and fixed before the first placement. No fault was found in the function or in the mode changes. The cases keep the numbers 25 to 27 of that review.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 25
     - The command decoder, placed alone at the spine's north end, is 628 flops and about 0.072 mm2 at synthesis (0.09 mm2 final at the compact part's growth of 1.26). The spine's north end beside macro row 0, channel A and macro row 1 has 150 x 579.5 um = 0.087 mm2 of rows, 83% full at synthesis and 104% final, against 65%. Moving it whole into the middle band takes that band to 71%.
     - medium
     - The decoder's sampler and configuration registers stay at the spine's north end. Its counters and status window, with the ``ID`` block, go into the middle band beside the spine, and half of lane A's receivers and deframers move into the west strip.
     - the unit areas of the compact part's databases set against the shallow outline's rows before the first placement, and the density by band and global-routing overflow of run r29 with its pictures (``runs/r29_shallow_trial.rst``): no band over 65% at placement, no overflow. The placer, left free, put the sampler and configuration registers beside the status window rather than at the spine's north end, and no unit had to be constrained.
   * - 26
     - The flow's Metal5 strap offset over an MX macro is ``sram_height - 47 + 12 - 8 * 40``, 30.37 um for the 1024x32 but -135.23 um for the 512x32 (219.77 um high). Four VDD and four VSS straps of each MX macro then lie below it, over rows and the core ring, and the floorplan check reports Metal5 supply wiring outside the SRAMs 32 times.
     - medium
     - The offset becomes (height - 35) mod 40, 24.77 um for the 512x32 and still 30.37 um for the 1024x32, so the released parts rebuild byte for byte.
     - the floorplan check on the shallow part's grid and placed databases (run r29 and CI), and the compact part's and grade's floorplan and grid databases rebuilt equal to the released ones (run r29, seen to differ with the offset moved by 0.48 um)
   * - 27
     - The plan rejected the 2419.2 um die because the north pad gap would be 0.83 um, under the 1 um filler. ``place_pads`` rounds the gap down to whole sites, so the pads abut (bond pads 10 um apart, above the kit's 8.4 um), and 2419.2 um fits the pad ring. The stated reason for 2449.44 um was wrong, and the pad pitches were given as 82.3 and 108 um where the flow gives 82 and 104 um.
     - low
     - The die stays 2449.44 um for band room. At 2419.2 um the middle band would have about 0.575 mm2 of rows for about 0.39 mm2 of cells, 67% against the 65% rule. The plan and the limits give that reason and the flow's pitches.
     - the ``die_area_um2`` goal of ``dcc_chip_shallow`` (5,999,757 um2), and the middle band's density at placement in run r29

