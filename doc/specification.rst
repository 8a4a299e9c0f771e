Shieldbug-DCC specification
===========================

Shieldbug-DCC is the readout data concentrator of a tracker back-end board. One die serves a pair of front-end hybrids: it receives their sixteen 8b10b links on two input lanes, turns every hit into a 32-bit word, buffers the words per link in SRAM, packs them into 256-bit records and sends the records to the board FPGA on two 8-bit output lanes. The board carries 24 dies.

The chip is flat: a single level, ``dcc_chip``, with the pad ring, the core logic ``dcc_core`` and eight ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` two-port SRAMs, in IHP SG13G2 at a 100 MHz core clock. The pads, registers, stream formats and resets as seen from outside are in the interface note (``doc/interface.rst``). This note covers the implementation: units, clocks, floorplan, power and the budgets behind them.

Data flow
---------

Each link runs at 80 Mb/s, two bits per 40 MHz lane clock cycle. A 10-bit symbol arrives every 5 lane cycles (8 Mbyte/s), and a hit takes three symbols, so one link delivers at most 2.67 M hits/s and all sixteen 42.7 M words/s. A record is a header word and eight data words, sent as 18 half-words at one per core cycle, which carries 8 x 100 / 18 = 44.4 M words/s. The output is therefore 96% loaded under the legal maximum, and the mean record interval is 18 x 44.4 / 42.7 = 18.75 core cycles. A record leaves every 18 cycles whenever the next one is waiting.

We move 0.43 words per core cycle on average at full load, so the packing path idles most of the time even then. That fact sets the clock gating plan below.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - copies
     - job
   * - link receiver
     - ``dcc_link_rx``
     - lane, ungated
     - 16
     - DDR capture, 20-bit window, comma search at 10 offsets, symbol strobe every 5 cycles, running disparity, comma flag, alignment
   * - deframer
     - ``dcc_deframer``
     - lane, gated
     - 16
     - 8b10b decode with code and disparity errors, frames, epoch extension, link ID, line error events
   * - lane
     - ``dcc_lane``
     - lane
     - 2
     - eight receivers and deframers, the lane clock gate, the lane side of the soft reset, link mask synchronizers
   * - link FIFO
     - ``dcc_link_fifo``
     - lane write, core read
     - 8
     - one SRAM per two links, 512 words per link, Gray pointers, capture register, read-side clock gate
   * - lane control
     - ``dcc_lane_ctrl``
     - core
     - 2
     - core side of the lane soft reset handshake and the FIFO hold
   * - packing path
     - ``dcc_pack_path``
     - core
     - 1
     - read credits, ``dcc_pack_network`` (P1, baseline network, accumulator, flush), ``dcc_record_buffer`` (four records), ``dcc_out_framer``
   * - command decoder
     - ``dcc_cmd_decoder``
     - core
     - 1
     - ``cmd_in`` sampling, destuffing, CRC-8, registers, counters, status snapshot
   * - wrappers
     - ``dcc_sram_2p``, ``dcc_clock_gate``, ``dcc_clock_invert``, ``dcc_sync``, ``dcc_reset_sync``, ``dcc_pad_*``
     -
     -
     - the only places where kit cells are instantiated

FIFO placement of links
^^^^^^^^^^^^^^^^^^^^^^^

Macros 0 to 3 hold lane A's links 0 to 7 and macros 4 to 7 lane B's links 8 to 15. Link ``2k`` uses the lower half of macro ``k`` and link ``2k+1`` the upper half. The two links of a macro write through port A in alternate lane cycles, each from its own holding register. Since a link delivers at most one word per 15 lane cycles, the holding register is always free again long before the next word.

Read side and credits
^^^^^^^^^^^^^^^^^^^^^

Port B reads at most one word per macro per core cycle. ``B_CLK`` to ``B_DOUT`` is 7.30 to 7.71 ns at the slow corner (the kit's Liberty, over its slew and load range), so ``B_DOUT`` goes straight into a capture register beside the macro pins, with no logic in front of it. The capture register reloads every cycle, so a word once read cannot be refused. Flow control therefore acts on the read request: a read is enabled only when the record buffer's free space, less every word already in flight (the read being enabled, the SRAM output stage, the capture register, P1 and the accumulator), has room for it.

Packing
^^^^^^^

Stage P1 registers the ``NET_WIDTH`` head words with their valid flags and each word's exclusive prefix count of valid flags. Stage P2 sends word ``i`` to record slot ``d = (fill + prefix[i]) mod 8`` through a three-layer baseline network and advances ``fill`` by the valid count in the same cycle. Layer 1 steers by bit 0 of ``d``, layer 2 by bit 1 and layer 3 by bit 2, and network output ``o`` feeds accumulator slot bit-reverse(``o``). Steering the top bit first would make two adjacent valid words collide at a layer-1 switch. A completed record takes its slots below ``fill`` from the accumulator and the rest from the network, and the words that wrap start the next record.

A partial record is closed after ``FLUSH_CYCLES`` core cycles without a new word, with its count in the header, so the packing branch can stop its clock in idle and no hit waits longer than the flush time once it has reached P2.

``NET_WIDTH`` is 8: each macro can be read in every cycle. A width of 4 (macros 0 to 3 and 4 to 7 in alternate cycles) is supported by the RTL and its unit test for the case that the cell count forces it.

The output framer sends one half-word a cycle, byte 0 and 2 of each word on lane 0 and bytes 1 and 3 on lane 1. Each output lane selects its bytes with its own copy of the framer's record state (active flag, status flag and word index), so that the select logic of each copy serves the output flops of one edge only (east for lane 0, north for lane 1). With one copy, the word select ran from one register across the die to both lanes' flops and missed setup at the slow corner (run r06, -0.207 ns).

Size
^^^^

The first estimate of the design was about 31,000 cells. The planned size is corrected to about 26,500 synthesized cells at ``NET_WIDTH`` = 8, which is already the widest network. The flow's flat synthesis of the current RTL gives 26,551 cells, of which 25,237 are logic and flops and the rest are synthesis buffers, tie cells, pads and the eight SRAMs. The split by unit below comes from a synthesis that keeps the hierarchy (``make -C flow unit_cells``, report ``unit_cells.txt``), which optimizes less across unit boundaries and counts 23,753 cells without pads and SRAMs.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - lane A receivers and deframers
     - 3,524
   * - lane B receivers and deframers
     - 3,532
   * - link FIFOs (eight)
     - 7,438
   * - packing network
     - 2,148
   * - record buffer
     - 2,371
   * - output framer
     - 610
   * - command decoder and counters
     - 3,891
   * - synchronizers, reset and clock cells at the top
     - 239

The size check's ceiling of 53,000 cells is twice the planned size, because synthesis settings alone move the count by half.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - source
   * - ``clk_core``
     - 10 ns
     - 40 ns
     - board clock pad
   * - ``rx_clk_a``, ``rx_clk_b``
     - 25 ns, DDR data
     - 40 ns
     - forwarded by each hybrid, asynchronous to each other and to ``clk_core``
   * - ``tx_fclk0``, ``tx_fclk1``
     - 10 ns
     - 40 ns
     - ``clk_core`` inverted, generated clock on the output port

Setup uncertainty is 0.3 ns on ``clk_core`` and 0.5 ns on the four lane clocks, hold uncertainty 50 ps, in both modes. The forwarded clock's rising edge comes from the falling edge of ``clk_core``, in the middle of each data bit, and data leaves from rising-edge flops.

Every clock-domain crossing goes through ``dcc_sync``: Gray FIFO pointers, the lane activity flags, the soft reset request and acknowledge, the link mask, the aligned flags, and the toggle events of line errors and drops, which the command decoder counts. Each is bounded in the SDC by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.

``cmd_in`` is captured every second core cycle by an enabled register, so its path is a multicycle of 2 for setup and 1 for hold. An assertion in ``dcc_cmd_decoder`` checks the enable, and ``cmd_phase`` gives the sampling phase at the pads.

Resets
^^^^^^

``rst_n`` resets each domain through its own ``dcc_reset_sync`` (asynchronous assertion, release after two flops of that domain's clock). The synchronizers are forced inactive while ``scan_en`` is high. The lane soft reset is a four-phase handshake between ``dcc_lane_ctrl`` in the core and ``dcc_lane`` in the lane domain. The core's hold starts in the cycle the ``CONTROL`` bit is set, before the request leaves for the lane, so the core never reads a pointer that the lane has already cleared. The hold is in the enable of that lane's read-side clock gates, and the lane's soft reset in its lane clock gate's enable, so a reset during idle reaches the pointers.

Clock gating and idle power
---------------------------

Clock power dominates, so the idle limit (standard-cell power with commas only at most 20% of the sustained workload's) is a budget on clocked flops. We allow idle to clock about 15% of the workload's flop clock load, counting flops weighted by their clock rate and measured after a burst, not from reset.

.. list-table::
   :header-rows: 1

   * - branch
     - clock
     - enable
   * - P1, network, accumulator, record buffer
     - ``clk_core``
     - a head word valid, P1 valid, a partial record waiting for its flush, or a record in the buffer
   * - read side of each macro
     - ``clk_core``, one gate per macro
     - read issued, pointers unequal, a word in the SRAM stage or capture register, the lane's activity flag, the lane hold, or an 8-cycle ungated hold-off counter after the last of these falls
   * - framer record path
     - ``clk_core``
     - a record or status record in progress or waiting
   * - command decoder registers and counters
     - ``clk_core``
     - a register write, a status snapshot, or a pending counter event
   * - deframers and FIFO write sides
     - each lane clock, one gate per lane
     - a non-comma symbol in any link of the lane, a partial frame, a held word, a pending write or pointer update, or the lane's soft reset
   * - receivers
     - lane clocks, ungated
     -

The hold-off counter closes two races on the read side: the last word of a burst, whose capture edge comes one cycle after the pointers become equal, and a write pointer whose synchronizer would freeze if the activity flag fell first. The gates are ``sg13g2_slgcp_1`` behind ``dcc_clock_gate``, with ``scan_en`` on the test enable.

Clock trees
^^^^^^^^^^^

The clock trees are built by ``flow/scripts/cts.tcl`` and ``clock_balance.tcl`` in this order:

- ``clk_core`` enters at the north pad and runs down a trunk of three ``sg13g2_buf_16`` to the core centre, where the tree builder takes the free registers and the small gated branches.
- Each lane clock pad drives a single ``sg13g2_buf_16`` at the core edge beside it, which carries the lane's tree root, gate feed and capture branch. Driven by the pad itself, 1.4 mm of wire took 0.6 ns at the slow corner.
- Every gate with more than 64 registers (the packing path, the eight FIFO read sides, the status registers and each lane's write side) gets its own tree: a ``sg13g2_buf_16`` beside the gate, then levels of fanout 8 at most, each buffer at the centre of its group. Where a buffer drives leaves and has fanout to spare, its widest leaf group over 300 um is split into two leaves, so that no leaf reaches across an SRAM. Its gate takes the clock from a feed buffer that shares the input of the trunk end (or of the lane's root buffer), halfway between that driver and the gates. Left on the builder's tree, these gates got their clock four buffers later, which put the packing registers 0.8 ns behind the free ones.
- Each output lane's eight data flops and its forwarded-clock inverter share one lane buffer and two leaf buffers. Each input lane's 16 capture flops stay on a local branch beside their pads: a common ``sg13g2_dlygate4sd3_1``, then the matched delay and a ``sg13g2_buf_16`` to the rising-capture flops and an ``sg13g2_inv_16`` to the falling-capture flops (see the timing budgets). The common delay puts the capture flops near the domain's mean register arrival, from which the port budgets count, and the large drivers keep the clock slew under 150 ps across the lane's 700 um of pads.
- Every macro clock pin has a leaf buffer of its own, outside the macro edge that holds the pin.
- Leaf balancing then compares every leaf driver's latest register with its domain's latest, at the slow corner on placement parasitics. A leaf more than 0.2 ns early gets the largest delay cell that fits the gap (``sg13g2_dlygate4sd3_1``, ``sd2``, ``sd1`` or ``sg13g2_buf_1``) ahead of it, in rounds until none is early. A tree buffer that drives registers beside other buffers first hands its registers to leaf buffers of their own, one for each group of registers within 200 um. The capture branches are left alone, and an output lane moves as a whole through its lane buffer.

The routed ECO stage (``flow/scripts/eco.tcl``) runs one more round of leaf balancing on ``clk_core`` with the extracted parasitics, since extraction moves the leaves by up to 0.2 ns against the placement estimate.

Insertion, ``clk_core`` skew, the capture spread and the output skew are measured by ``flow/scripts/clock_skew.tcl`` (``make clock-check`` on the final layout, each corner on its own SPEF). ``clk_core`` skew is given two ways, each held to 0.6 ns: the spread of late arrivals over every register and macro clock pin, and the worst launch and capture pair, with the launch clock late and the capture clock early under the SDC's 5% derates and the common path credited (CRPR), over every register pair that a setup or recovery check joins. Each output lane's skew is given the same two ways, each held to 1.0 ns, over the rising and the falling transition of each of its eight data pads and the rising transition of its forwarded clock's pad, less half a period: the spread of late arrivals, and the worst pair of a late and an early arrival under the derates, less the common path pessimism at the last tree pin that the two ends share (the smaller of that pin's rising and falling late-minus-early difference). The four arrivals of each pad are listed in ``6_final_output_lanes_<corner>.txt``. ``flow/scripts/clock_slew.tcl`` holds every register clock pin to 150 ps at the typical corner after the tree and on the final layout.

The sign-off's ``clock_skew_ns`` figure is the largest arrival spread over all clocks, which is ``rx_clk_a``'s: its falling-capture flops beside the pads against the far end of the lane's tree. These registers share no path, so that spread is not a skew that any check sees.

Parasitics by corner
^^^^^^^^^^^^^^^^^^^^

The sign-off times the slow corner with maximum RC and the fast corner with minimum RC. For this kit it takes them from the one nominal OpenRCX model with every capacitance 12% up or down (``*C_UNIT 1.12 PF`` and ``0.88 PF`` in its SPEF files), resistance unchanged. The flow does the same. ``flow/scripts/extract.tcl`` writes the nominal SPEF and its slow and fast copies, which the ECO, the reports and the clock check read, and every stage before routing scales the platform's wire estimates by the same factors. On the r06 layout, the flow's ECO session read the worst setup path (``out_framer.active`` to ``tx_half[11]``) at +0.353 ns with the nominal SPEF at both corners, where the sign-off read -0.207 ns. With the scaled SPEF the flow reads -0.207 ns, equal to the sign-off's figure.

Floorplan
---------

The core is square and was sized at RTL freeze for 53% utilization, counting standard cells and macros over the core area. Each SRAM is 685.49 um by 385.37 um (0.2642 mm2), 2.113 mm2 for all eight. The frozen netlist had A = 0.5635 mm2 of standard cells, so the core side is sqrt((A + 2.113 mm2) / 0.53) = 2247.6 um, taken to the nearest multiple of 30.24 um (a whole number of 0.48 um sites and 3.78 um rows): 74 x 30.24 = 2237.76 um. The pad ring needs 320 um on each side (70 um seal-ring offset, 70 um bond pad, 180 um pad cell) and at least 30 um more for the core ring, which is 362.88 um (12 x 30.24 um) on each side. The die is therefore 2963.52 um square, 8,782,451 um2.

This outline is fixed. ``flow/scripts/floorplan.tcl`` writes the two sides as given here instead of deriving them from each netlist, and the floorplan check (``flow/scripts/check_floorplan.tcl``, run in CI) fails when the die or the core differs. The compact part gives its own sides, bands and starting figure in its level settings (see Compact outline). The utilization of each later netlist is reported beside it.

::

            north: rst_n cmd_in scan_en cmd_phase | clk_core | lane 1 (9 pads)
      +------------------------------------------------------------------+
      |  command decoder            framer        lane 1 output flops    |
      |  +-----------+          +---------+  +-----------+               |
 lane |  |  M0  R0   |          |         |  |  M1  R0   |   record      |
  A   |  +-----------+          | packing |  +-----------+   buffer      |  lane 0
 west |  ==== channel A: lane A write, core read, DOUT capture ====       |  east
      |  +-----------+          | network |  +-----------+   lane 0      |
      |  |  M2  MX   |          |  spine  |  |  M3  MX   |   output      |
      |  +-----------+          |         |  +-----------+   flops       |
      |  +-----------+          |         |  +-----------+               |
      |  |  M4  R0   |          |         |  |  M5  R0   |               |
      |  +-----------+          |         |  +-----------+               |
      |  ==== channel B: lane B write, core read, DOUT capture ====       |
      |  +-----------+          |         |  +-----------+               |
      |  |  M6  MX   |          +---------+  |  M7  MX   |               |
      |  +-----------+                       +-----------+               |
      |  lane B receivers and deframers                                  |
      +------------------------------------------------------------------+
            south: lane B (9 pads), centred under channel B's spine end

- The macros' pins all lie on one long edge. Each pair faces a shared channel (R0 above with its pins down, MX below with its pins up), so the write side of a lane and the core read side of its four macros meet in one channel. No macro is rotated.
- The four macros of a column take 4 x 385.37 = 1541.5 um of height. Two channels and the 40 um back-to-back gap between M2 and M4 (two 20 um halos) leave the rest of the core height for the north strip (command decoder, framer) and the south strip (lane B receivers).
- Lane A's receivers sit in a west strip at the height of channel A and lane B's in the south strip, with each capture flop within 50 um of its pad.
- The network spine runs north to south between the macro columns and meets both channels. The record buffer and the framer lie in the east and north strips next to the output pads.
- Each output lane's eight data flops and its forwarded-clock inverter stand one per pad, on one balanced branch of ``clk_core``.
- Halos of at least 20 um surround each macro. Placement blockages cover the channel mouths until global routing shows room.

Power grid
----------

- TopMetal1 and TopMetal2 straps form the core grid, with a core ring joined to the core supply pads. Metal1 rails follow the rows.
- Over each SRAM, Metal5 straps cross its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and join TopMetal1.
- Signals and clocks use Metal1 to Metal5, nothing above.
- Each edge has two ``VDD`` and two ``VSS`` pads (16 in all) and two of each pad-ring supply. The static drop limit is 3% per rail (32 mV at 1.08 V), fed from the supply pads as placed.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - ``B_DOUT`` to capture register
     - 10 ns less 7.71 ns access at the largest load, 5% derate (0.39 ns), 0.3 ns uncertainty and setup: about 1.5 ns for wire and clock skew
   * - P2 loop
     - ``fill`` register, 3-bit add, select buffering for a fan-out of 32 per word, three switch layers and the accumulator input: about 5 ns of the 9.2 ns after uncertainty and derate
   * - input lanes
     - data stable 3.5 ns each side of every lane clock edge: input delay 3.5 ns min and 9.0 ns max from each edge, leaving about 3 ns of setup and hold slack against the capture flops' clock branch
   * - output lanes
     - valid 3.0 ns before and after the rising ``tx_fclk`` edge: output delay -3.0 ns min and 3.0 ns max, and 5 ns between launch and strobe, so data and forwarded clock may differ by up to 2 ns; the target is 1.0 ns
   * - ``cmd_in``
     - input delay 2.0 ns min and 9.0 ns max on a 20 ns window
   * - insertion
     - 3.5 ns from the pad on every clock, including the pad cell and root gates; ``clk_core`` is planned at 2.3 ns (pad 0.2, trunk 1.2, root gate 0.4, local tree 0.5)
   * - input pad edges
     - ``sg13g2_IOPadIn`` rises in 0.14 to 0.22 ns and falls in 0.74 to 0.84 ns at the slow corner; the falling-capture flops see that 0.6 ns gap plus their inverter, so the rising-capture branch carries a matched delay (``sg13g2_dlygate4sd3_1``) to meet the 0.5 ns capture spread
   * - output lanes, data to forwarded clock
     - the forwarded clock's rising edge follows ``clk_core``'s falling edge; each lane's eight data flops and its forwarded-clock inverter hang on one lane buffer and two leaf buffers (Clock trees), with no matched delay, so that only the leaf nets, the flops, the inverter and the pads lie off the shared clock path; the target is 1.0 ns at both corners
   * - skew
     - ``clk_core`` 0.6 ns; each input lane's 16 capture flops 0.5 ns; each output lane's nine pads 1.0 ns

Scan
----

All flops become scan flops (``sg13g2_sdfrbp_1``) after synthesis, before the power grid. Sixteen chains, each in one clock domain, run from the lane input pads to the lane output pads, so no lockup latches are needed. No chain ends on the first stage of a synchronizer.

The chains are stitched by location after placement. A ``clk_core`` chain ends on the output flop that drives its pad; a lane chain reaches its output pad through a scan-out multiplexer selected by ``scan_en``. Each lane's falling-edge capture flops lead its first chain.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - scan inputs
     - scan outputs
     - flops per chain
   * - 0 to 2
     - ``rx_clk_a``
     - ``rx_a_data[0]``, ``[2]``, ``[1]``
     - ``tx1_data[5]``, ``[7]``, ``[6]``
     - 386
   * - 3 to 5
     - ``rx_clk_b``
     - ``rx_b_data[0]``, ``[2]``, ``[1]``
     - ``tx0_data[0]``, ``[2]``, ``[1]``
     - 386, 386, 387
   * - 6 to 15
     - ``clk_core``
     - ``rx_a_data[3]``, ``rx_b_data[3]``, ``[4]``, ``[5]``, ``rx_a_data[4]``, ``[5]``, ``[6]``, ``[7]``, ``rx_b_data[6]``, ``[7]``
     - ``tx0_data[3]``, ``tx1_data[0]``, ``[1]``, ``[2]``, ``tx0_data[4]``, ``[5]``, ``[6]``, ``[7]``, ``tx1_data[3]``, ``[4]``
     - 340, 341, 341, 340, 341, 342, 340, 341, 341, 341

The table is that of revision 1.1, run r15 (5,725 flops). Revision 1.0 (run r14) had 341 flops in chain 11 and 5,724 in all, because the ECO of 1.1 added ``flush_pending`` to chain 11. The order of the flops in each chain is written by the scan stage to ``scan_chain_order.txt`` in its reports.

Verification
------------

The Python model in ``model/`` follows the interface note and produces the vectors in ``tests/cases/model/``. The top-level testbench in ``tb/`` was written from the interface note alone and checks every hit word and register against its own expectations and, in its ``model`` run, against the model's vectors. Unit tests in ``tests/unit/`` cover the packing network exhaustively (every valid pattern at every fill offset for each ``NET_WIDTH`` from 4 to 8), the lane receivers and deframers, the link FIFO with its clock gate and soft reset, and the command decoder. The sign-off command ``signoff`` judges the bench, coverage, mutants, equivalence, crossings, timing, layout and the decks.

The chip is flat, so the sign-off command's own timing of the whole layout is the flat timing across the hierarchy; no separate flat timing script is needed.

Reset test plan
^^^^^^^^^^^^^^^

The three resets of the interface note (Shieldbug-DCC interface, Resets) are tested alone in traffic at their minimum lengths, with an access in the first cycle after each ends, together from a random start, and stepped across every cycle of the transfers between clocks that they can meet. All new cases run in the bench run ``test=reset_edges`` (plusargs ``+test=reset_edges +verilator+rand+reset+2 +verilator+seed+3``). Results below are from that run in the sign-off's bench check, where it took 5.8 s of wall time, and ``+part=alone``, ``release``, ``pointer``, ``handshake`` or ``soft`` runs one group after the power-up.

``rst_n`` is always low for exactly 250 ns, with all three clocks running. A lane soft reset at its minimum is set and cleared by two packets back to back. The bench computes in advance the ``clk_core`` edge at which a packet's write takes effect (its first sampling edge plus 20 ns for each sample plus one cycle), and it can start a lane's next symbols at any chosen lane edge by cutting what the links of that lane are sending. The ``rst_n`` sweeps step in 2.5 ns, which is a quarter of a core cycle and a tenth of a lane cycle, and every step lies 1.25 ns off the 2.5 ns grid of the ``clk_core`` edges, and so at least 0.4 ns from every lane edge. The soft reset sweeps move a frame by one lane edge (12.5 ns) at a time against writes that fall on the 20 ns grid of command samples, which gives all four quarter phases of the core cycle.

After every ``rst_n`` of the run, the bench checks three things. The output must be exactly ``0x0000`` from the rise for 350 ns, and the first record must carry sequence number 0. Every link sends zeros from the fall. Outside the release sweep, a comma and a hit frame then start at the first lane edge more than three lane cycles after the rise, and every one of those hits must leave. No word from before the reset may leave after the release.

.. list-table::
   :header-rows: 1
   :widths: 18 18 40 24

   * - case
     - run
     - what is checked
     - result
   * - ``rst_n`` alone in traffic
     - ``test=resets,seed=1``, ``test=resets,seed=7``; ``test=reset_edges`` (``alone``)
     - ``resets``: 250 ns at random offsets, three resets in traffic with seed 1 and five with seed 7. ``reset_edges``: one in traffic of hits with commas between them, at a random phase. The output goes idle within four cycles of the fall. Every frame after the first comma leaves, registers ``0x00`` to ``0x07`` hold their reset values or the values written since, and ``LINK_COUNT`` reads zero. ``reset_edges`` also reads ``ALIGNED``.
     - pass
   * - lane A soft reset alone in traffic
     - ``test=reset_edges`` (``alone``)
     - Lane A sends hits back to back without commas, and lane B sends hits with commas. Lane B loses no hit. Lane A's hits leave as a leading part of those before the set, none leaves between the set and the first comma after the reset, and every hit after that comma leaves. ``CONTROL``, ``LANE_STATUS``, ``ALIGNED`` and the line error counts are read afterwards. The drop counts are not checked.
     - pass
   * - lane B soft reset alone in traffic
     - ``test=reset_edges`` (``alone``)
     - as for lane A, with the lanes swapped
     - pass
   * - first ``cmd_in`` sample after ``rst_n``
     - ``test=reset_edges`` (``release``); ``test=commands``
     - A packet whose start bit is sampled during ``rst_n``, or one that follows ``cmd_in`` held low across the release, must be ignored without an error count. One that starts 20 core cycles after the rise must be taken. Those between may be taken whole or ignored. Starts are stepped from -40 ns to +200 ns in 20 ns steps over 13 releases at different phases. ``commands`` writes at the earliest time too.
     - pass; taken from 80 ns (8 core cycles) after the rise
   * - first lane symbol after ``rst_n``
     - ``test=reset_edges`` (all parts)
     - A comma at the first lane edge more than three lane cycles after the rise must align every link, at 323 releases. In the release sweep the first comma is stepped from -12.5 ns to +125 ns: its frame may be lost before that bound but must be right if it leaves. A comma wholly inside ``rst_n`` must align nothing.
     - pass; all links align from a comma at the first edge after +50 ns, some from +12.5 ns
   * - first output word after ``rst_n``
     - ``test=reset_edges`` (all parts)
     - The output is exactly ``0x0000`` for 350 ns from the rise at 335 releases, and the first header has sequence number 0.
     - pass
   * - first ``cmd_in`` sample after a lane soft reset
     - ``test=reset_edges`` (power-up, ``alone``, ``soft``)
     - A status request follows the clearing packet with its start bit in the next sample. The request must be taken, with ``CONTROL`` at zero in its snapshot.
     - pass
   * - first lane symbol after a lane soft reset
     - ``test=reset_edges`` (power-up, ``alone``, ``soft``)
     - The first comma starts at the first lane edge after the status snapshot. Once the snapshot shows ``LANE_STATUS`` clear, every frame after that comma must leave.
     - pass; ``LANE_STATUS`` was clear in every snapshot (660 ns after the clearing write)
   * - first output word after a lane soft reset
     - ``test=reset_edges`` (power-up, ``alone``, ``soft``)
     - The output is not reset. Records keep their sequence, the other lane's hits keep leaving, and the first hit of the reset lane after its comma leaves.
     - pass
   * - the resets together, from a random start
     - ``test=reset_edges`` (power-up)
     - Every register starts random (``+verilator+rand+reset+2``, seed 3). After 120 ns, ``rst_n`` falls for 250 ns, then both lane soft resets are set and cleared in back-to-back packets from the earliest accepted packet, with every link in traffic. Registers ``0x00`` to ``0x0F`` except ``HIGH_WATER``, ``0x20`` to ``0x27`` and ``0xFC`` to ``0x03``, the line error counts and every hit are checked.
     - pass; ``cmd_phase`` read 1 before the first clock edge
   * - ``rst_n`` across a pointer crossing
     - ``test=reset_edges`` (``pointer``)
     - One hit on every link, and ``rst_n`` falls in 120 steps from 18.75 ns before the last bit of lane A's frame to 278.75 ns after it, which spans the FIFO write, the Gray pointer crossing and the read up to the first word at the pads. The words that leave before the reset must be a leading part in order, none may leave after it, and ``HIGH_WATER`` must read 1 after one hit per link.
     - pass; lane A's first word reaches the pads when ``rst_n`` falls 268.75 ns after the last bit
   * - ``rst_n`` across the soft reset handshake
     - ``test=reset_edges`` (``handshake``)
     - ``rst_n`` falls in 100 steps from 8.75 ns before to 238.75 ns after the edge at which ``CONTROL`` is set to 3, and again after it is cleared to 0. Afterwards ``CONTROL`` and ``LANE_STATUS`` must read zero and both lanes must deliver.
     - pass, 200 steps
   * - lane soft reset set across a pointer crossing
     - ``test=reset_edges`` (``soft``)
     - The last bit of a hit on each lane A link is stepped in 32 steps from 50 ns after to 337.5 ns before the edge at which ``CONTROL`` bit 0 is set. A hit completed after that edge must never leave, and earlier ones may leave as a leading part. ``HIGH_WATER`` must read 1 or 2 at the end.
     - pass; hits leave when their last bit comes 200 ns or more before the set, four of eight at 175 and 187.5 ns
   * - lane soft reset clear across the first crossing
     - ``test=reset_edges`` (``soft``)
     - Lane A is held with zeros on its links. Its first comma is stepped in 32 steps from 150 ns before to 237.5 ns after the edge at which ``CONTROL`` bit 0 is cleared. A comma received wholly before that edge must align nothing, and a second comma after the status snapshot must align every link.
     - pass; frames leave for a comma that starts 50 ns before the clear or later
   * - drop counts around a lane soft reset
     - ``test=directed``
     - Not in ``test=reset_edges``, whose sweeps stay far from a full FIFO. ``test=directed`` holds nine soft resets of each lane with traffic well below the full level, six of them against the 513th hit of every link, after each of which every ``LINK_COUNT`` must read as before (Tests, Mutants).
     - pass in the sign-off bench of revision 1.0 (17 of 17 runs in r16)

Each check was seen to fail once on a fault planted in a scratch copy of the bench, which was not committed.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - planted fault
     - what it printed
   * - idle output expected for 5000 ns after the rise
     - ``output half-word a800 789.9 ns after rst_n rose, idle expected``
   * - first comma after ``rst_n`` one lane cycle too early, still expected to align
     - ``link 0: expected hit 000000fc, got 00070035``
   * - packets expected from 60 ns after the rise
     - ``release sweep point 5: packet 60 ns after the release not taken``
   * - the packet after ``cmd_in`` low across the release started at +100 ns, still expected to be ignored
     - ``release sweep point 0: packet started 40 ns before the release was taken``
   * - one line error too many in the model
     - ``power-up, both soft resets: link 3 has 0 line errors, expected 1``
   * - the soft-reset lane sends commas between the set and the placed comma
     - ``link 8: expected hit 800700af, got 80040045``
   * - the comma after the status snapshot sent as a data symbol
     - ``power-up, both soft resets: link 0 hit 00070035 never arrived``
   * - hits before ``rst_n`` expected never to leave
     - ``unexpected hit word 00fa00fa on link 0, none expected``
   * - ``HIGH_WATER`` expected to read 2 after one hit per link
     - ``register 08 reads 0001, expected 0002``
   * - ``CONTROL`` expected to keep 3 through ``rst_n``
     - ``register 01 reads 0000, expected 0003``
   * - hits completed up to 200 ns before the set expected never to leave
     - ``unexpected hit word 00380093 on link 0, none expected``
   * - ``HIGH_WATER`` limit of 0
     - ``soft reset set sweep: HIGH_WATER 1 with at most two hits in a link FIFO``
   * - a comma that starts before the clear expected to align nothing
     - ``unexpected hit word 00640002 on link 0, none expected``
   * - the second comma of the clear sweep sent as a data symbol
     - ``first comma -150.0 ns after the soft reset clear: link 0 hit 00550096 never arrived``
   * - lane edges predicted half a period late
     - ``lane 1 cut for an edge at 448.323 ns, predicted 460.823 ns``

Some cases cannot be reached from the pins, and the runs have limits of their own:

- The cycle in which a pointer crosses is not visible. The ``rst_n`` sweep spans everything from the last bit of a frame to its first word at the pads, and only ``HIGH_WATER`` and the next hits show the pointers afterwards. The lane side of the read pointer is seen only through drops at a full FIFO, which these runs do not reach.
- ``LANE_STATUS`` is read by a status request, which takes effect at least 66 core cycles after the packet that clears ``CONTROL``. The end of the hold is therefore seen only to lie before that snapshot.
- No transfer between clocks is in flight when ``rst_n`` rises, since every FIFO is empty. The first event that crosses is a link's alignment, which needs seven bits (87.5 ns) after the lane's release, while the core leaves reset within 30 ns.
- From a random start with ``rst_n`` high, the assertions ``no_collision`` (packing network) and ``no_push_when_full`` (record buffer) fail at the first ``clk_core`` edge for 10 of 24 seeds, before any reset, so the run uses seed 3. With ``rst_n`` falling before the first clock edge, 2 of 10 seeds sent headers with a random epoch field after the reset, and the same seeds pass when ``rst_n`` falls 120 ns in. We take these for starts in which a reset synchronizer begins asserted: ``rst_n`` then gives it no falling edge in simulation, and a register behind a closed clock gate keeps its value, where the clear of a real register is level-sensitive. The power-up therefore lets every clock run three cycles before ``rst_n`` falls.
- Only ``cmd_phase`` shows the random start at the pins. The output reads ``0x0000`` before the first clock edge.

RTL freeze
^^^^^^^^^^

The RTL was frozen at commit ``73aa928``: the full pass through routing called for no RTL change, and coverage stood at 100% of lines and 99.7% of branches (sign-off run of ``rtl/`` at that commit). From freeze on, an RTL change needs a reason from a report, a review or a failing test, written in its commit and in ``runs/``, and coverage runs in CI.

Two changes were made after freeze, in ``ab301bf``, with their reasons in ``runs/r07_correlation.rst`` and ``runs/r14_closure.rst``. The output framer keeps one copy of its record state for each output lane, because the single copy missed setup at the slow corner in the sign-off of r06. The core clears a lane's read pointers once the lane has acknowledged its soft reset, as the plan has it, because clearing them earlier let a link count a drop that did not happen. Neither changes a port, a register or the output stream.

Revision 1.1
------------

Revision 1.1 adds the ``FLUSH`` register and reads ``ID`` as ``0xDCC2`` (interface note, Registers). It was made as an ECO on the routed database of revision 1.0, whose RTL, SDC and flow scripts stay as they are, so ``make`` still rebuilds 1.0. The RTL change is the patch ``eco/rtl.patch``:

- The command decoder decodes a write to ``0x0A`` as ``flush_request``, a single-cycle pulse in the cycle the packet is carried out, and passes it through the core to the packing network. ``0x0A`` already read as zero.
- In the packing network the request sets the flush timer to zero, so the existing flush condition (no word in P1, timer at zero, fill above zero) closes the record in the next cycle. A new register ``flush_pending`` holds the timer at zero while a word sits in P1, so that the flush is not lost when the word's arrival would reload the timer. It clears in the first cycle without a word in P1. It is clocked by the packing clock, whose gate already runs while the record holds a hit or a word is in P1.
- The record closed by a flush takes the buffer entry that the read credits keep in reserve, as a timer flush does. Packets are at least 66 cycles apart, so a command adds at most one flush to a credit window.
- ``DEVICE_ID`` is ``0xDCC2``.
- The assertions ``no_collision``, ``no_push_when_full`` and ``no_pop_when_empty`` wait for the first reset (reset test plan above).

The ECO
^^^^^^^

No tool computes a functional patch, so ``make eco`` builds one from the two synthesized netlists:

#. ``make eco-src`` applies ``eco/rtl.patch`` and ``eco/bench.patch`` to a copy in ``build/eco/src``, and ``flow/scripts/synth.tcl`` synthesizes the copy as it synthesizes 1.0.
#. ``eco/scripts/netlist_patch.py`` pairs the registers of both netlists by name and simulates every register's next-state cone over 65,536 random values of its leaves. A register whose cone gives other values, or that is new, is changed: the 16 ``flush_timer`` bits, 16 bits of ``status_value`` (bits 0 and 1 of each status word, which can show ``ID``) and the new ``flush_pending``. It writes their cones from the new netlist, 427 cells, as a Tcl patch whose leaves are the released drivers in the layout. A change that shows for fewer than about one in 65,000 leaf values can be missed this way, so the sign-off's equivalence check of the final netlist against the new one is what proves the patch.
#. ``eco/scripts/eco.tcl`` reads the final database of 1.0 and its parasitics, builds the cones, connects the changed registers' data pins to them and sweeps the released cells that lose their last load (234). The patch's loads on each released net sit behind a buffer beside the net's driver (121 buffers), so that released paths see one more pin. The new register is a scan flop in chain 11 behind ``fill[0]``, on the packing clock's tree. Every leaf of that tree drives eight pins, the Liberty fanout limit, so a copy of the nearest leaf buffer drives it. Only the new cells are placed: every released cell is locked around ``detailed_placement``. Repair runs on placement estimates for the changed nets, then the changed nets are routed incrementally, with antenna repair, fill and the extraction of 1.0.
#. GDS, the picture of the changed area and the hand-off views come from the flow's own recipes in ``build/eco``.

``signoff/dcc_chip_eco.toml`` signs revision 1.1 off with the same locked limits, a ``[frozen]`` table against the released database (ports, pins, pin order, outline, placement and the clock tree, with the swept cells and the new register and leaf buffer as exceptions) and targets from the patch's size. Chain 11 has 342 flops in 1.1 and the design 5,725.

Speed grade 111
---------------

The 111 MHz grade is a second layout of the chip, built in full from the function of revision 1.1 with ``clk_core``, ``tx_fclk0`` and ``tx_fclk1`` at 9.0 ns. The package, the pad ring, the outline, the pin order and the macro placement are those of 1.0, so the lane clocks, the scan mode and every window at the pads stay as they are. Its registers, its ``ID`` (``0xDCC2``) and its behaviour at the ports are those of 1.1, and only the part marking tells it apart. The grade is the sign-off level ``dcc_chip_111`` (top module ``dcc_chip``) with ``signoff/dcc_chip_111.toml``, ``grade111/design.json`` and its own SDC by mode (``constraints/dcc_chip_111.func.sdc`` and ``.shift.sdc``).

Sources and flow
^^^^^^^^^^^^^^^^

``make grade-src`` copies ``rtl/``, applies ``eco/rtl.patch``, ``eco/bench.patch`` and then ``grade111/rtl.patch`` into ``build/grade111/src``, and the flow of 1.0 builds it into ``build/grade111/flow``. The flow takes the level, its design file and the synthesis delay target (the ``clk_core`` period) from the make variables ``LEVEL`` and ``DESIGN_FILE``. Every change of the flow that the grade needs is switched on by ``flow/levels/dcc_chip_111.mk`` alone, so 1.0 and the ECO of 1.1 build as before.

.. list-table::
   :header-rows: 1

   * - setting
     - effect in the grade
     - reason
   * - ``grade111/rtl.patch``
     - the ``cmd_phase`` pad gets a phase register of its own, and the decoder's sampler keeps a copy (``sample_phase``) that toggles from the same reset
     - lets the pad register leave the clock tree early without moving the sampler's timing
   * - ``EARLY_PORTS``
     - the ``cmd_phase`` register stands beside its pad, hangs on the branch net of output lane 1 ahead of its leaf buffers, and drives the pad through a ``sg13g2_buf_8``
     - ``cmd_phase`` must change by 8.0 ns after the edge at 9.0 ns, while the sign-off holds every port register's clock to 0.5 ns of the port registers' mean arrival
   * - ``OUTPUT_LANE_MATCH``
     - output data pads without a scan-out mux get a mux of the same kind with both inputs on the flop's net
     - evens the data arrivals across a lane's pads
   * - ``FORWARDED_CLOCK_DELAY``
     - ``sg13g2_dlygate4sd1_1`` ahead of each forwarded-clock inverter
     - centres the strobe in the wider valid window
   * - ``CLOCK_SLEW_ECO``
     - in the routed ECO, flop clock pins over 185 ps of slew at the slow corner and over 200 um from their leaf get a leaf of their own
     - one leaf drove three flops 440 um away across an SRAM, at 155 ps at the typical corner against 150
   * - ``PAD_CLOCK_GATES``
     - the ``cmd_in`` capture gate stands beside its flop at the pad
     - the placer moved it to ``sample_phase`` and made it the latest ``clk_core`` leaf
   * - ``GRT_SKIP_BUFFERING``
     - setup repair at global routing sizes and swaps only
     - its buffering strung chains of single-load rebuffer cells on the read-credit paths

The grade's patch is timing-only: ``tests/trace/compare_traces.sh`` runs every bench run at 9.0 ns on the RTL of 1.1 and on the grade's RTL and compares every output of ``dcc_chip`` in every cycle (``make grade-traces``). The two phase registers both start from reset, and the registers are undefined until the first ``rst_n`` (interface note, Resets). The nine planted faults of 1.1 are carried to the grade's sources in ``grade111/faults/``. ``flush_ignored.patch`` was remade for the line offset that the grade's patch adds to ``dcc_cmd_decoder.sv``; the others apply as they are.

Timing budgets at 9.0 ns
^^^^^^^^^^^^^^^^^^^^^^^^

The SDC of the grade is that of 1.0 with ``clk_core`` at 9.0 ns. The board clock's duty cycle of 45 to 55% is 0.45 ns at 9.0 ns, so the half-cycle terms of the uncertainty are 0.75 ns for setup and 0.5 ns for hold inside ``clk_core``, and 0.95 ns and 0.5 ns from ``clk_core`` to the forwarded clocks. The bound on crossings and on ``rst_n`` stays half a core period, 4.5 ns.

.. list-table::
   :header-rows: 1

   * - path
     - budget at 9.0 ns
   * - ``B_DOUT`` to capture register
     - 9.0 ns less 7.82 to 7.84 ns of derated access at the extracted load and clock slew, 0.3 ns uncertainty and 0.32 to 0.37 ns of setup: 0.50 to 0.54 ns for wire and skew (``flow/scripts/sram_read.tcl``); at the Liberty's largest load 0.29 ns
   * - output lanes
     - 4.5 ns between launch and strobe: 6.0 ns of valid window against 9.0 ns less 1.45 ns of uncertainty, so the spread between a lane's pads and the derates on the paths that data and forwarded clock do not share must stay within 1.55 ns
   * - ``cmd_phase``
     - 9.0 ns less 0.3 ns uncertainty and the 1.0 ns output budget: changes by 7.7 ns after the edge at the pad, within the 8.0 ns that the interface note gives
   * - ``cmd_in``
     - 2.0 to 9.0 ns input delay on an 18 ns window, multicycle 2 for setup and 1 for hold as in 1.0
   * - crossings
     - the two-flop synchronizers resolve in one 9.0 ns cycle less clock-to-output and setup

Compact outline
---------------

The compact part is revision 1.1 at 100 MHz built in full in a smaller die. Its core is sized for 70% utilization instead of the 53% of 1.0, which cuts the die area by 17.5%. The clocks, the SDC of 1.0 by mode, the board's windows at the pads, the pads with their edge and order, and every other target stay as in 1.0. The die, the core, the pad coordinates, the macro placement, the strips and channels and the clock trees are new, and the part carries spare cell groups for later metal-only changes. Its registers, its ``ID`` (``0xDCC2``) and its behaviour at the ports are those of 1.1, and only the part marking and the bond diagram tell it apart. It is the sign-off level ``dcc_chip_compact`` (top module ``dcc_chip``) with ``signoff/dcc_chip_compact.toml`` and ``compact/design.json``, and release 1.3.

Sources and flow
^^^^^^^^^^^^^^^^

``make compact-src`` copies ``rtl/``, applies ``eco/rtl.patch`` and ``eco/bench.patch`` into ``build/compact/src`` and writes the nine planted faults of 1.1 for that copy into ``build/compact/faults``. The flow of 1.0 builds it into ``build/compact/flow`` with the level settings ``flow/levels/dcc_chip_compact.mk``, which hold the outline and the bands, keep the SDC of 1.0 (``SDC_LEVEL``) and switch on the spare cells, the routed ECO's clock-slew leaves and the electrical ECO round of the grade. With no level settings the floorplan script keeps the outline and bands of 1.0, so 1.0, 1.1 and the grade build as released.

Outline
^^^^^^^

The rule of 1.0 at 70%: A = 0.5635 mm2 of standard cells in the frozen netlist and 2.1133 mm2 of SRAMs give (A + 2.1133) / 0.70 = 3.824 mm2, a side of 1955.5 um, taken to the nearest multiple of 30.24 um: 65 x 30.24 = 1965.6 um. With the 362.88 um ring on each side the die is 2691.36 um square, 7,243,419 um2 (8,782,451 um2 for 1.0). The utilization at the floorplan is 69.3%, and the floorplan and utilization checks hold the compact part to it (within a point at the floorplan, and within -2 and +4 points at placement), where 1.0, 1.1 and the grade keep their 53%.

The IO sites start 140 um from the die edge and the corner cells take 180 um, so each edge has 2691.36 - 2 x 320 = 2051 um of pad row. The pads are spread evenly along it, as in 1.0: 92 um apart on the north edge (22 pads) and 118 um on the other edges (17 pads each), against 104 and 133 um in 1.0. Each pad keeps its edge, its order and its cell.

Bands
^^^^^

The data flow and the topology are those of 1.0 (see Floorplan). The vertical room beside the four macro rows is 1965.6 - 4 x 385.37 = 424.1 um, against 696.3 um in 1.0, and binds the plan. Each macro row snaps down to the 3.78 um row grid, which sets the bands as built:

.. list-table::
   :header-rows: 1

   * - band, north to south
     - height
     - holds
   * - north strip
     - 49.33 um (29.3 um of rows beside the row-0 halo)
     - lane 1's output flops and forwarded-clock inverter, the pad flops of ``cmd_in``, ``cmd_phase``, ``rst_n`` and ``scan_en``
   * - channel A
     - 140.05 um macro to macro (100.05 um of rows)
     - lane A's write data and address registers, the read address and the ``B_DOUT`` capture flops, with their pin buffers and tie cells
   * - back gap
     - 41.77 um
     - the two 20 um halos of rows 1 and 2, no rows
   * - channel B
     - 140.05 um
     - the same for lane B
   * - south strip
     - 52.92 um
     - lane B's capture flops and matched delays, within 50 um of their pads

.. list-table::
   :header-rows: 1

   * - band, west to east
     - width
     - holds
   * - west strip
     - 100.8 um (80.8 um of rows)
     - lane A's receivers and deframers
   * - spine
     - 394.1 um (354.1 um of rows)
     - the packing network, the framer, the command decoder, lane B's receivers beyond their capture flops and the FIFOs' pointer, synchronizer and credit logic
   * - east strip
     - 99.8 um (79.8 um of rows)
     - the record buffer and lane 0's output flops

The west strip and the spine are 101 and 394 um in the settings instead of about 105 and 390 um, so that no pair of TopMetal1 straps (pitch 211.68 um) crosses a macro edge. Where one did, the SRAM grid's Metal5 straps reached 1.9 um out of the macro under it, and the floorplan check, which keeps Metal5 to the macros, failed. The macros stay unrotated, R0 above a channel and MX below it, with 20 um halos and hard blockages over the channels' 40 um mouths.

The placer puts the units by their connections, and the bands are checked by density at placement and global routing (``make -C flow bands_place bands_grt`` with ``flow/scripts/band_density.tcl``). A band over about 65% or a channel that overflows at global routing is to be fixed by moving units into the spine before any change of outline. In run r23 every band was at 55% or less at placement and no layer overflowed, so no unit is constrained.

Spare cells
^^^^^^^^^^^

A spare group holds two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two ``sg13g2_inv_1``, one ``sg13g2_mux2_1``, one ``sg13g2_a21oi_1``, one ``sg13g2_buf_4`` and one ``sg13g2_dfrbp_1``, with a ``sg13g2_tielo`` and a ``sg13g2_tiehi`` of its own. Cells are named ``spare_<group>_<cell>``.

- ``flow/scripts/spares.tcl`` adds them at the end of the scan stage, after stitching, so that the stage neither takes the flop for a chain nor removes the unloaded buffer. Every scan and floorplan script skips names that start with ``spare_``, and no spare is on a chain.
- Abutting rows of one span form rectangles, and each rectangle gets the fewest groups on a regular lattice whose cells lie within 145 um of their centre. This leaves 5 um of the 150 um reach for legalization. The compact part has 62 groups. The thin north and south strips and the four channel segments each need their own, so the count is above the 45 to 50 that the row area alone suggests.
- Gate inputs and the flop's data input are tied low and the flop's reset high, each group from its own tie cells. Gates and tie cells are ``dont_touch``, with their supplies connected first, because global connection skips ``dont_touch`` cells.
- The spare flop is a plain flop with reset, not a scan flop, and not ``dont_touch``, because the tree builder stops on a ``dont_touch`` sink. It hangs on the clock net of the nearest register on a gated branch or on a lane clock's own net before the tree is built, so it is clocked, timed and balanced, and stops with its gate in idle. A metal-only change can use it without loading a leaf further.
- ``flow/scripts/check_spares.tcl`` (``make compact-spares``) holds the count, the contents, the ties, the reach of every row point sampled every 10 um, and the absence of every spare from the chain order and from any net with a scan pin. It runs in CI on the scan stage's database and fails on the placed database, which has no spares, and on a chain order that names a spare flop. It writes the list of groups with their place, the clock of their flop and the nearest unit (``doc/spare_cells.txt``).

Utilization is reported with and without the spare cells (``flow/scripts/utilization.tcl``).

Scan chains
^^^^^^^^^^^

The compact part has the sixteen chains of 1.1 with the same scan inputs and outputs. Stitching by location in the new floorplan numbers the ``clk_core`` chains in another order and moves one flop between chains 9 and 11 against the table of 1.1. The spare flops are in no chain.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - scan inputs
     - scan outputs
     - flops per chain
   * - 0 to 2
     - ``rx_clk_a``
     - ``rx_a_data[0]``, ``[2]``, ``[1]``
     - ``tx1_data[5]``, ``[7]``, ``[6]``
     - 386
   * - 3 to 5
     - ``rx_clk_b``
     - ``rx_b_data[0]``, ``[2]``, ``[1]``
     - ``tx0_data[0]``, ``[2]``, ``[1]``
     - 386, 386, 387
   * - 6 to 15
     - ``clk_core``
     - ``rx_a_data[3]``, ``rx_b_data[3]``, ``[4]``, ``[5]``, ``[6]``, ``rx_a_data[4]``, ``[5]``, ``[7]``, ``[6]``, ``rx_b_data[7]``
     - ``tx0_data[3]``, ``tx1_data[0]``, ``[1]``, ``[2]``, ``[3]``, ``tx0_data[4]``, ``[5]``, ``[7]``, ``[6]``, ``tx1_data[4]``
     - 340, 341, 341, 341, 341, 340, 341, 341, 341, 341

Revision 1.2 as a metal-only change
-----------------------------------

Revision 1.2 reads ``ID`` as ``0xDCC3`` and counts misaddressed writes with the aborted packets in ``CMD_ERRORS`` bits 15:8 (interface note, Revision 1.2). It is made on the compact part's routed and filled database with spare cells alone: no cell is added, removed, moved or resized, every base layer and its fill stay, and only Metal1, Via1, Metal2, Via2 and Metal3 are redrawn. It is the sign-off level ``dcc_chip_compact_eco`` (top module ``dcc_chip``) with ``signoff/dcc_chip_compact_eco.toml``, which includes the compact part's locked limits, and ``compact_eco/design.json``, and release 1.4. The full-size parts have no spares and stay as released.

The RTL change is ``compact_eco/rtl_1v2.patch``, applied after ``eco/rtl.patch`` to a copy in ``build/compact_eco/src`` (``make compact-eco-src``):

- ``DEVICE_ID`` is ``0xDCC3``.
- The command decoder decodes the writable addresses (``0x01`` to ``0x05``, ``0x07``, ``0x08``, ``0x0A``, ``0x10`` to ``0x1F``). An accepted packet to any other address is ``misaddressed_write``, which joins ``packet_abort`` at the event input of the upper counter of ``u_cmd_errors``. That counter's saturation and clear, which wins over an event, are unchanged.

Gate-level patch
^^^^^^^^^^^^^^^^

No tool computes the patch. Revision 1.2 is synthesized as the compact part is (``make compact-eco-synth``), and comparing its registers' next-state functions with the compact part's netlist gives the 16 changed registers: the eight bits of ``CMD_ERRORS[15:8]``, with the enable of their clock gate, and bit 0 of the eight ``status_value`` slots. The patch, ``compact_eco/patch_1v2.txt``, is written by hand in the compact part's final netlist, 49 gates from the spare cell kinds:

- Misaddressed write, 13 gates. The write address is ``payload[23:16]``. In the released netlist ``_18869_`` is high at the end of a packet, ``net10480`` when its CRC check fails, and ``net10405`` is the inverted abort, which reaches the upper counter's increment (``_38392_``) and its clock gate's enable (``_39539_``). The patch decodes the unwritable addresses as ``a7 | a6 | a5 | ~a4 & f(a3..a0)``, where ``f`` is 1 for 0, 6, 9 and 11 to 15 (two ``mux2``, one of them an XNOR), and drives those two pins with ``~(abort | end & ~crc_failed & unwritable)`` from an ``a21oi``. The OR is exact for every state of the packet decoder, reachable or not, so the counter matches revision 1.2 register by register. A first version that took the abort only outside the end of a packet (a ``mux2`` on ``_18869_``) was correct for every reachable state and failed sign-off ``equiv`` on all eight counter bits.
- ``ID`` bit 0, 36 gates. Slot ``i`` holds ``ID`` when the window address ``A`` (``payload[7:0]``) plus ``i`` wraps to zero, so slot 0 at ``A = 0x00`` and slot ``i`` at ``A = 0x100-i``. A shared decoder gives ``A[7:3]`` all ones and ``A[7:2]`` all zeros with ``A[2]``, and the four values of ``A[1:0]``. Each slot's ``status_value`` D input moves from its window bit to ``window | (high & low)``, an ``a21oi`` and an ``inv``, so the flops, their outputs, loads and scan wiring stay (design review, case 20).

Address bits 1 and 3 (``payload[1]``, ``first_block[0]``) already drive six and seven pins, with buffered copies at eight, so the patch reads them through spare ``buf_4`` cells, which add one pin each. Every released net that gains pins stays at eight or fewer (design review, case 22).

``compact_eco/scripts/patch_logic.py`` (``make compact-eco-patch-logic``, in CI) evaluates the patch for every value of the signals that it reads against revision 1.2's event and ``ID`` bits, 2,048 and 4,096 cases. It fails on a patch with one slot's decode wrong and on the ``mux2`` version above. What the released nets stand for is proved only by the equivalence check of the patched database.

Mapping
^^^^^^^

``compact_eco/scripts/spare_map.py`` ranks the groups by their mean distance from the patch's 38 released pins (the drivers of the nets that it reads and the pins that it moves) and gives each gate the free spare cell of its kind nearest the centre of what it connects to, repeating until no gate moves. The ten nearest groups are ``spare_49``, ``42``, ``51``, ``43``, ``30``, ``50``, ``34``, ``52``, ``58`` and ``41`` (design review, case 24). A cell's distance is charged 30 um for each Via1 or Metal2 shape of another net over it, because the router cannot move released wiring away from a pin. At 150 um the patch spread over groups up to 800 um apart, and 1x gates then drove up to 277 fF at 3.5 ns slew (a setup miss of 0.17 ns in a trial sign-off); at 60 um one pin stayed blocked. Cells and released pins that the first routings found blocked in that way are left out by name (``compact_eco/route_avoid.txt``, with the wire over each). The mapping report ``spare_map.txt`` lists each group with the cells used, their distance to the pins they drive and the cells left, and each released net that gains pins with its count against the fanout limit of 8.

``make compact-eco-mapping-equiv`` applies the mapping to the compact part's DEF and runs the sign-off's ``equiv`` on that database against revision 1.2 resynthesized, before any wire is drawn.

Metal-only stage
^^^^^^^^^^^^^^^^

The stage works on the DEF, so every released wire stays exactly as drawn (design review, case 21):

#. ``compact_eco/scripts/metal_eco.py patch`` moves the ten released pins, connects the spare pins (each spare input leaves its group's tie net) and cuts the wiring that led only to a pin that left its net. Every piece below Metal3 with an end over such a pin goes, then every piece that this leaves dangling, back to a branch point, a pin that stays or a piece on Via3 or above, which stops the cut. The Metal3 segment on such a Via3 stays, since the via's pad alone is below Metal3's minimum area. Where a cut leaves kept pins off the driver's wiring, one pin of each such piece is joined again as a new load.
#. A spare group's tie net runs through the inputs that it ties, often with a junction over one of them. Cut there, it left pieces over the used inputs or cut off the group's other tied inputs, and the router could not reach the used inputs past them. A tie net that lies in Metal1 to Metal3 alone is therefore redrawn whole, from its tie cell to the inputs that stay tied. This is the one exception to keeping the released wiring, and it changes no layer that is held. A tie net with a piece on Via3 or above is cut as any other net.
#. The routing problem holds every released net's wiring ``FIXED``. Each released net with new loads gets a branch net of its own, which joins the new loads to the released pin of the net nearest them, and the new nets are unrouted. ``compact_eco/scripts/metal_route.tcl`` routes it on Metal2 and Metal3 (Metal1 for pin access) with 12 detailed-routing iterations, which can rip up only the new wiring.
#. ``metal_eco.py splice`` fails if the router left a marker between two nets (a branch taken as its released net) and checks that every released net's wiring comes back unchanged. It adds the new nets' and redrawn tie nets' wiring and appends each branch to its released net. The router lands a branch on its anchor pin with a Via1 of its own beside the released one, which it does not see as the same net, so that via is dropped and the branch's Metal2 runs on to the released via. A spacing marker between a branch and its own released wiring is a notch in the joined net and is filled with a Metal2 patch.
#. The DEF is read into the final database, with the released database's ``dont_touch`` marks, and extracted as the flow extracts. GDS, fill, seal ring and hand-off views come from the flow's own recipes (``make compact-eco-handoff``). The fill script draws metal fill on a fixed grid from the die corner, so on Metal1 to Metal3 it differs only round the changed wires. Its Activ and GatPoly fill keeps off every cell box, the new vias' too, so it moved by 53 and 38 squares near new vias. ``compact_eco/scripts/eco_fill.py`` therefore takes the fill of every layer but Metal1 to Metal3 from the GDS of 1.3, shape for shape.

New paths
^^^^^^^^^

The patch adds two groups of ``clk_core`` paths, both from ``payload`` flops, which change only while a packet is shifted in: the write address through the decode and the ``a21oi`` into the upper counter's increment and its clock gate's enable, whose clock pin is earlier than the leaves, and the window address through the shared decoder, the wrap decodes' ``buf_4`` cells and each slot's ``a21oi`` and ``inv`` into the ``status_value`` flops. Each has a full 10 ns cycle. The spare cells are 1x gates, so the budget is set by their wire loads: every touched net stays below 140 fF at 1 ns slew, with the mapping's estimates in ``compact_eco/reports/net_load.txt``. In run r26 the status slots keep +2.064 ns of setup and the counter +2.844 ns (func, slow), and hold is +0.511 and +0.771 ns at the fast corner, with no delay cell added. Released paths move by 12 ps at most.

Masks
^^^^^

``compact_eco/scripts/mask_list.py`` (``make compact-eco-mask-list``) takes the flat XOR of the GDS of 1.3 and 1.4 on every layer and datatype, and fails on a difference on a layer outside Metal1, Via1, Metal2, Via2 and Metal3, or on fill that differs more than 5 um from a changed wire. The mask list for the order is ``compact_eco/reports/mask_list.txt``: Metal1, Via1, Metal2, Via2 and Metal3, five masks, and no other layer. Metal2 fill differs within 0.71 um of a changed wire and Metal3 fill within 1.05 um (run r26).

Shallow part
------------

The shallow part (release 1.5) serves the outer tracker layers, whose hit occupancy is a fraction of the inner layers'. It carries revision 1.3, which is revision 1.2 with link FIFOs of 256 words (interface note, Revision 1.3), and is built in full from the sources in a die that the pad ring sets.

Revision 1.3
^^^^^^^^^^^^

The RTL change is ``shallow/rtl_1v3.patch``, applied after the patches of revisions 1.1 and 1.2 to a copy in ``build/shallow/src`` (``make shallow-src``). The frozen RTL in ``rtl/`` is unchanged.

- ``dcc_sram_2p`` instantiates ``RM_IHPSG13_2P_512x32_c2_bm_bist``. Each link takes half of its macro, 256 words at ``{link, pointer[7:0]}``.
- The write and read pointers are 8 bits with a wrap bit. They cross the clocks in Gray code through two-flop synchronizers, as before. A FIFO is full when the wrap bits differ and the low 8 bits are equal, so it takes its 256th word, and the next hit is dropped and counted.
- The fill that feeds ``HIGH_WATER`` is 9 bits, and the register saturates at 256 (``FILL_LIMIT``). The field keeps its place.
- ``ID`` comes from ``dcc_revision_id`` (below) instead of a constant.

The bench patch ``shallow/bench_1v3.patch`` takes the depth from the revision in the model and the bench. The 24 planted faults are in ``shallow/faults``.

Metal-programmable ID
^^^^^^^^^^^^^^^^^^^^^

``dcc_revision_id`` drives each bit of ``ID`` from one kit tie cell, ``bit_N_drive`` (``sg13g2_tiehi`` for a 1, ``sg13g2_tielo`` for a 0), and places beside it ``bit_N_spare`` of the other polarity with its output open. Both are kept through synthesis, so the bits stay nets into the status window and synthesis cannot fold the constant. The 32 cells are ``dont_touch``, are not flops and so are on no scan chain, and are counted apart from the spare cells.

A later revision flips bit N in Metal1 and Via1 to Metal2 alone. The bit's net is cut at ``bit_N_drive``'s output pin and joined to ``bit_N_spare``'s output pin, 1.92 um to the east in the same row. No cell is added, moved or resized, and the drive cell is left with its output open. The planted fault ``shallow/faults/id_revision.patch`` makes this edit on bits 2 to 0 in the RTL, which reads ``0xDCC3``.


The shallow part is revision 1.3 at 100 MHz built in full, with its eight link FIFOs in ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros (685.49 x 219.77 um, every signal pin on the lower edge, as on the 1024x32). The clocks, the SDC of 1.0 by mode, the pads with their edge, order and cell, and the compact part's spare cells are kept. It is the sign-off level ``dcc_chip_shallow`` (top module ``dcc_chip``) with ``signoff/dcc_chip_shallow.toml`` and ``shallow/design.json``. The flow builds it into ``build/shallow/flow`` with the level settings ``flow/levels/dcc_chip_shallow.mk``, which name the SRAM (``SRAM_NAME``) and hold the outline, the bands and the ID block's place (``make shallow-place``, ``shallow-grt``, ``shallow-flow-ci``).

Shallow outline
^^^^^^^^^^^^^^^

The core is 57 x 30.24 = 1723.68 um square and the die, with the 362.88 um pad and seal ring on each side, 2449.44 um square, 5,999,756 um2. The floorplan holds 550,034 um2 of standard cells and 1,205,201 um2 of SRAMs, 59.1% of the core, and the floorplan and utilization checks hold the part to 59.5%. Each edge has 2449.44 - 2 x 320 = 1809.44 um of pad row, and the pads are spread evenly along it: 82 um apart on the north edge (22 pads) and 104 um on the other edges (17 pads each).

Bands
^^^^^

The macros stay unrotated, R0 above a channel and MX below it, in two columns of four rows, with 20 um halos and hard blockages over the channels' 40 um mouths. Each macro row snaps down to the 3.78 um row grid, which sets the bands as built. The former back gap is now a middle band with rows across the whole core.

.. list-table::
   :header-rows: 1

   * - band, north to south
     - height
     - holds
   * - north strip
     - 48.61 um
     - lane 1's output flops and forwarded-clock inverter, the pad flops of ``cmd_in``, ``cmd_phase``, ``rst_n`` and ``scan_en``
   * - channel A
     - 139.33 um macro to macro (99.33 um of rows)
     - lane A's write data and address registers, the read address and the ``B_DOUT`` capture flops
   * - middle band
     - 411.49 um (371.49 um of rows)
     - the packing network and accumulator, the record buffer and lane 0's output flops at its east end, the framer, the command decoder's counters and status window beside the spine with the ID block, part of lane A's receivers and deframers, and the FIFOs' pointer, synchronizer and credit logic
   * - channel B
     - 139.33 um
     - the same for lane B
   * - south strip
     - 105.84 um
     - lane B's capture flops and matched delays within 50 um of their pads, its receivers and deframers

.. list-table::
   :header-rows: 1

   * - band, west to east
     - width
     - holds
   * - west strip
     - 100.88 um
     - lane A's capture flops within 50 um of their pads and the rest of its receivers and deframers
   * - spine
     - 190.03 um
     - the command decoder's sampler and configuration registers, the links from the channels to the middle band
   * - east strip
     - 61.79 um
     - no unit of its own; the placer spreads FIFO and lane logic into it

The west strip and the spine are 101 and 190 um in the settings, so that no pair of TopMetal1 straps (pitch 211.68 um) crosses a macro edge. The mirrored SRAM grid starts its Metal5 straps (height - 35) mod 40 um above the macro's foot, 24.77 um for the 512x32 and 30.37 um for the 1024x32, which puts a VDD strap 12 um into the ``VDD!`` band along the pin edge in either orientation. The placer puts the units by their connections. In run r29 no band was over 65% at placement and no layer overflowed at global routing, so no unit is constrained (``runs/r29_shallow_trial.rst``).

ID block
^^^^^^^^

The 32 tie cells of ``u_core.u_cmd_decoder.u_revision_id`` form one block of 30.72 x 7.56 um in the middle band, on the spine's axis, with its lower left corner at (1220.16, 1251.18) um. Bits 15 to 8 lie in the row at y = 1254.96 um and bits 7 to 0 in the row at y = 1251.18 um, from west to east, each ``bit_N_drive`` with its ``bit_N_spare`` of the other polarity on its east side, so bit N's cells start at x = 1220.16 + 3.84 (15 - N) um in the upper row and 1220.16 + 3.84 (7 - N) um in the lower. ``flow/scripts/id_block.tcl`` fixes them before global placement and sets them ``dont_touch``, and writes their places to ``reports/id_block.txt``. They are in no scan chain and are not counted as spare cells. The command decoder's status window lies round the block (its registers centred 13 um away in run r29).

Spare cells
^^^^^^^^^^^

The groups and their check are the compact part's (see Compact outline, Spare cells). The shallow part has 59 groups (``make shallow-spares``). The scan stage places its groups within 145 um of every row point and legalizes them, and the level's ``SPARE_FIRM`` then sets each spare cell FIRM, so that no later legalization moves it and the reach measured on the scan stage's database holds on the final one. In run r30, built before that setting, 125 of the 708 spare cells moved a few um in the tree, repair and routing stages and one row point ended 150.7 um from its group, against 146.6 um on the scan stage's database; in run r32, with the setting, the final database keeps 146.6 um. The compact part keeps its released placement, with its cells PLACED.

Shallow scan chains
^^^^^^^^^^^^^^^^^^^

The shallow part has sixteen chains on the scan pads of 1.1, stitched by location in its own floorplan, so the ``clk_core`` chains take the scan pads in another order than in the compact part. The spare flops and the ``ID`` block are in no chain. The table is that of runs r30 and r32, whose scan stages made the same chains.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - scan inputs
     - scan outputs
     - flops per chain
   * - 0 to 2
     - ``rx_clk_a``
     - ``rx_a_data[0]``, ``[2]``, ``[1]``
     - ``tx1_data[5]``, ``[7]``, ``[6]``
     - 375, 375, 376
   * - 3 to 5
     - ``rx_clk_b``
     - ``rx_b_data[0]``, ``[2]``, ``[1]``
     - ``tx0_data[0]``, ``[2]``, ``[1]``
     - 375, 376, 376
   * - 6 to 15
     - ``clk_core``
     - ``rx_a_data[3]``, ``rx_b_data[3]``, ``[6]``, ``rx_a_data[4]``, ``[5]``, ``[6]``, ``[7]``, ``rx_b_data[5]``, ``[4]``, ``[7]``
     - ``tx0_data[3]``, ``tx1_data[0]``, ``[3]``, ``tx0_data[4]``, ``[5]``, ``[6]``, ``[7]``, ``tx1_data[2]``, ``[1]``, ``[4]``
     - 332, 332, 332, 333, 332, 332, 333, 332, 332, 333
