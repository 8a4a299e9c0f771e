Shieldbug-DCC integration note
==============================

``dcc_chip`` sits on the tracker back-end board between two front-end hybrids and the board FPGA, one die for each pair of hybrids and 24 dies on the board. This note gives what the board, the FPGA firmware and the tester must do to use it. The interface note defines the pads, streams and registers, the data sheet gives the measured figures, and the pad list gives the position of every pad. Figures quoted here name their run.

Clocks and inputs
-----------------

The board drives three clocks: ``clk_core`` at 100 MHz from the board clock, and each hybrid's forwarded lane clock (``rx_clk_a``, ``rx_clk_b``) at 40 MHz, asynchronous to each other and to ``clk_core``. The chip was timed with the following assumptions about the board, taken from the functional SDC. A board that does worse is outside what was timed.

.. list-table::
   :header-rows: 1

   * - item
     - assumed
     - where it enters the timing
   * - clock duty cycle
     - 45 to 55% on every clock
     - 0.5 ns of extra uncertainty on every path between a rising and a falling ``clk_core`` edge, and between ``clk_core`` and the forwarded clocks; the lane clocks carry no duty-cycle term, because their window is given at the pads around every edge
   * - clock edges
     - 0.5 ns transition at the clock pads, rise and fall
     - ``set_driving_cell -input_transition_rise 0.5 -input_transition_fall 0.5`` on the three clock ports
   * - clock jitter
     - within 0.3 ns on ``clk_core`` and 0.5 ns on the lane clocks (setup), 50 ps (hold)
     - the SDC's clock uncertainty
   * - drive at the other inputs
     - the kit's ``sg13g2_buf_4`` as driver of ``rx_a_data``, ``rx_b_data``, ``cmd_in``, ``rst_n`` and ``scan_en``
     - ``set_driving_cell``
   * - input lanes
     - data stable 3.5 ns before and after every edge of the lane's clock, at the pads
     - input delays of 9.0 ns (max) and 3.5 ns (min) from both edges of each lane clock
   * - ``cmd_in``
     - changes between 2.0 ns and 9.0 ns after the rising ``clk_core`` edge that opens a sampling window
     - input delays of 9.0 ns and 2.0 ns, multicycle of 2 (setup) and 1 (hold)
   * - load on every output
     - 8 pF, lumped at the pad
     - ``set_load 8.0`` on the 16 data outputs, both forwarded clocks and ``cmd_phase``

The input pads are ``sg13g2_IOPadIn`` and the outputs ``sg13g2_IOPadOut30mA``, both on the 3.3 V pad ring. The data sheet (Input lanes) gives how much of the 3.5 ns window the chip uses on each side of each edge, lane by lane and corner by corner. The hybrid's own skew between its lane clock and data, and the trace mismatch on the board, must fit in what is left.

Output lanes and the FPGA
-------------------------

Each output lane carries eight data bits and its forwarded clock, ``clk_core`` inverted, so each rising ``tx_fclk`` edge falls in the middle of a data bit. The FPGA captures ``tx0_data`` on the rising edge of ``tx_fclk0`` and ``tx1_data`` on the rising edge of ``tx_fclk1``. The chip promises data valid 3.0 ns before and after that edge at the pads with 8 pF (interface note, Pad timing), and the data sheet (Output lanes) gives the measured window. The output edges at 8 pF are slow, above 2 ns at the slow corner (data sheet, Output lanes), which the FPGA's input thresholds and the trace length must allow for. The two lanes may differ in phase by the difference of their forwarded-clock insertion (data sheet, Clocks), so the FPGA should capture each lane in its own clock domain and align the two bytes of a half-word afterwards.

The stream is one 16-bit half-word per core cycle, bits 7:0 on ``tx0_data`` and bits 15:8 on ``tx1_data``. A 32-bit word takes two cycles, upper half first, and words start on a fixed two-cycle grid from reset. The FPGA finds the grid as follows:

- During reset and whenever no record is ready, the chip sends idle words, ``0x00000000``.
- The first non-zero half-word after reset is the upper half of a header, because a header's upper half is never zero (its type, ``0xA`` or ``0xC``, sits in bits 15:12 of that half-word). Its cycle fixes the parity of every upper half from then on, until the next ``rst_n``.
- A record is a header and eight data words, 18 cycles. The header gives the record type, the count of valid data words and a sequence number that counts records of both types, so the FPGA can check the parity again at every header and count lost records.
- To lock the parity without waiting for hits, the firmware can write ``STATUS_REQUEST`` after reset: the status record that answers it starts with a header.

A lane soft reset does not move the grid. Only ``rst_n`` restarts it, so the FPGA must search again after every ``rst_n``.

Reset sequence
--------------

1. Start all three clocks and keep them running.
2. Hold ``rst_n`` low for at least 250 ns, with ``cmd_in`` high and ``scan_en`` low. From at most four core cycles after ``rst_n`` falls the output lanes send idle words, and the forwarded clocks keep running.
3. Release ``rst_n``. Each clock domain leaves reset through its own synchronizer, at most three cycles of its own clock later.
4. Keep ``cmd_in`` high for at least 20 core cycles after ``rst_n`` rises, then send the first command packet.
5. The links align on their first K28.5 comma. ``ALIGNED`` (``0x09``) shows which links are aligned.

``rst_n`` is asynchronous and has no timing window against the clocks. The data sheet (Reset) gives its delay from the pad to the reset synchronizers. A lane soft reset through ``CONTROL`` needs no minimum length, since the lane's handshake sets it, but it never completes while that lane's clock is stopped.

Command packets
---------------

``cmd_in`` idles high and is sampled once every two core cycles, at the rising ``clk_core`` edges at which ``cmd_phase`` falls. The FPGA takes the sampling phase from ``cmd_phase`` and changes ``cmd_in`` once per 20 ns window, between 2.0 ns and 9.0 ns after the rising ``clk_core`` edge that opens the window.

A packet is a start bit (0) and 32 payload bits, most significant first: an 8-bit address, 16 bits of data and a CRC-8. The sender:

- computes the CRC with the polynomial x^8 + x^2 + x + 1 from zero over the address and the data, most significant bit first;
- inserts a 0 after every run of three consecutive 1 bits among the payload bits, including a run at the end of the CRC, so that four high samples in a row always mean idle;
- may start the next packet right after the last bit of the previous one.

A packet takes 33 to 43 samples, 66 to 86 core cycles, and is carried out in the cycle after its last bit. Every packet is a register write. A packet with a wrong CRC, or one that breaks off, is dropped and counted in ``CMD_ERRORS`` (``0x07``), so the firmware should read that register back by a status request after a configuration sequence. Registers are read through ``STATUS_REQUEST`` (``0x05``), which sends eight registers from a given address as a status record on the output lanes. A status record takes one record time from the data records, so at the highest hit rate the output has room for about one status record every 450 core cycles; more frequent requests fill the link FIFOs until hits are dropped (interface note, Output stream).

Revisions and the end-of-run flush
----------------------------------

Four revisions exist, and the firmware tells them apart by ``ID`` (``0x00``): ``0xDCC1`` is revision 1.0, ``0xDCC2`` revision 1.1, ``0xDCC3`` revision 1.2 and ``0xDCC4`` revision 1.3 (both below). Revision 1.1 is revision 1.0 with one register more, ``FLUSH`` (``0x0A``), made as an ECO on the routed layout of 1.0. Pads, pad order, outline, timing and supplies are those of 1.0, and every other register behaves the same.

At the end of a spill the firmware should write ``FLUSH`` once the last hit frames have reached the pads. The open record then closes in the cycle after the packet is carried out, instead of ``FLUSH_CYCLES`` core cycles after its last hit, and leaves at the next record boundary behind any records already waiting. A hit still inside the chip when the write takes effect, for example in a link FIFO, goes into the next record, which the flush timer closes as before, so the firmware should leave at least 100 core cycles (1 us) between the last hit frame and the write. A write with nothing open does nothing, so the firmware may write ``FLUSH`` without knowing whether a record is open. Revision 1.0 ignores the write.

The 111 MHz grade
-----------------

The speed grade 111 is revision 1.1 with ``clk_core`` at 111.1 MHz (9.0 ns), in the same package, pad ring and pad order, with the same registers and ``ID`` (``0xDCC2``); only its part marking tells it apart (interface note, Speed grade 111). A board built for the 100 MHz part takes it with the following changes in the FPGA and the clock source.

.. list-table::
   :header-rows: 1

   * - item
     - 100 MHz part
     - 111 MHz grade
   * - board clock ``clk_core``
     - 100 MHz, 45 to 55%, 0.5 ns edges
     - 111.1 MHz, 45 to 55% (0.45 ns of duty-cycle error), 0.5 ns edges; jitter within 0.3 ns as before
   * - output lane capture
     - 100 MHz, data valid 3.0 ns each side of the rising ``tx_fclk`` edge
     - 111.1 MHz, the same 3.0 ns each side, so the FPGA's input setup and hold and the board's trace mismatch must fit in the same 3.0 ns; 4.5 ns separate launch and strobe
   * - output stream
     - one 16-bit half-word per cycle, at most 44.4 M words/s
     - the same format, at most 49.4 M words/s; records still leave every 18 cycles
   * - ``cmd_phase`` at the FPGA
     - changes by 9.0 ns after the rising ``clk_core`` edge
     - changes by 8.0 ns after the edge, so the FPGA keeps 1.0 ns before the next edge, as before
   * - ``cmd_in`` from the FPGA
     - changes 2.0 to 9.0 ns after the edge that opens its 20 ns window
     - changes 2.0 to 9.0 ns after the edge that opens its 18 ns window
   * - times in core cycles
     - ``FLUSH_CYCLES`` 256 cycles (2.56 us), packet 66 to 86 cycles
     - the same counts, 10% shorter: 2.30 us, 0.59 to 0.77 us

The lane inputs, the reset sequence and its 250 ns, the scan mode and the supplies are unchanged. The FPGA logic that captures the output lanes must close timing at 111.1 MHz in each lane's own clock domain; the grid search, the header checks and the command sender are the same. The data sheet's 111 MHz column gives the grade's measured windows.

Scan
----

In shift the tester holds ``scan_en`` high, ``rst_n`` and ``cmd_in`` high, and drives all three clock pads in phase at 25 MHz. The scan inputs are the 16 lane data inputs and the scan outputs the 16 data outputs. Each chain lies in one clock domain, so a chain shifts on the clock of its domain. Six chains belong to the lane clocks and ten to ``clk_core``. The data sheet (Scan) lists the chains with their pads and lengths, and the pad list marks each scan pad with its chain.

The shift SDC assumes that the tester changes each scan input 2 ns to 10 ns after the rising edge of its chain's clock, and strobes the scan outputs 10 ns before the next rising ``clk_core`` edge. The forwarded clocks follow ``clk_core`` inverted and are not scan outputs.

``scan_en`` needs care. It is a constant in both modes of the SDC, so the flow never timed its net, and in r14 it reaches its latest endpoint 38.8 ns after the pad at the slow corner, through 89 cells, and its earliest 0.42 ns after the pad at the fast corner (data sheet, Scan). It also holds every register's reset inactive through the reset synchronizers' bypass. The tester should therefore stop the clocks while ``scan_en`` changes and leave at least one full 40 ns shift period before the next clock edge. Falling-edge flops lead each lane's first chain, so a falling edge counts as well. A capture at the functional clock rate right after a ``scan_en`` change is not possible with this net.

Supplies
--------

The core runs at 1.2 V (``VDD``, 1.08 V to 1.32 V across the corners) and the pad ring at 3.3 V (``IOVDD``, 3.0 V to 3.6 V). Each edge has two pads of each of ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS``, 32 supply pads in all (pad list). Every supply pad must be bonded: the static IR drop of the data sheet was computed with all eight ``VDD`` and all eight ``VSS`` pads feeding the core grid.

The data sheet (Power) gives the mean supply currents, an estimate: in r14 at least 31 mA on ``VDD`` and at most 23 mA on ``IOVDD`` under the sustained workload, a few mA per supply pad. The outputs switch 8 pF each: up to 17 (the data and ``cmd_phase``) on a rising core clock edge and the two forwarded clocks on every edge, so the board's decoupling of ``IOVDD`` near the east and north edges, where the 19 outputs sit, matters more than the mean. Peak currents were not analysed.

Bonding
-------

The bonding order is the pad list's order: 17 pads on the west, south and east edges at a pitch of 133 um and 22 on the north edge at 104 um, each a 70 um bond pad. North and south pads are numbered from west to east, east and west pads from south to north. Each edge starts and ends with ``VSS``, ``VDD``, ``IOVSS``, ``IOVDD`` (mirrored at the far end), and each lane's nine signal pads are contiguous with the clock pad fifth. Lane A enters on the west edge, lane B on the south edge, output lane 0 leaves on the east edge and output lane 1 on the north edge, beside the control pads and ``clk_core``. ``make pad-list`` regenerates the pad list from the final database and fails if its order differs from the interface note.

Open items
----------

The chip is routed, filled and sealed but not signed off: the sign-off command gives SIGNOFF OPEN on the r14 build of revision 1.0 (``make signoff`` at ``cc25409``) and on the r15 build of revision 1.1 (``b877fa7``), and ``signoff run --release`` fails on the same open row in both. The items below are open at r14 and r15 alike.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - effect on integration
   * - sign-off routing check counts the bond pads as signal wiring above Metal5
     - 41 nets (``tool:`` row); ``make layers`` finds 0 wiring segments above Metal5
     - none
   * - ``scan_en`` net, untimed in both modes
     - 38.8 ns to the latest endpoint at the slow corner, through 89 cells
     - the tester's ``scan_en`` sequence above
   * - output pads at 8 pF
     - above the pad pin's Liberty capacitance limit at the slow and typical corners (2.63 pF, 4.53 pF); the sign-off holds them to their tables' range and does not judge their slew
     - output edges above 2 ns at the slow corner
   * - SRAM power and supply currents
     - estimates from typical-only and timing-only views
     - decoupling to be sized with margin

The compact part
----------------

The compact part (release 1.3) is revision 1.1 at 100 MHz in a 2691.36 um die instead of 2963.52 um, with the same registers, ``ID`` (``0xDCC2``), clocks and windows at the pads. The FPGA and the clock source need no change. The package and the board need the compact part's bond diagram: every pad keeps its edge, its order and its cell, at a pitch of 92 um on the north edge and 118 um on the others (interface note, Compact outline, and ``doc/pad_list_compact.rst``). The output lanes' pads lie closer together, so their bond wires and traces can be matched over a shorter span.

Revision 1.2
------------

Revision 1.2 (release 1.4) is made on the compact part's layout in the metal layers alone, so it has the compact part's die, pads, bond diagram (``doc/pad_list_compact.rst``), clocks, windows at the pads and supplies. Its ``ID`` is ``0xDCC3``. It counts in ``CMD_ERRORS`` bits 15:8 every accepted write to a read-only or unmapped address, beside the aborted packets, and still changes no register for such a write (interface note, Revision 1.2).

For the firmware this means the following:

- A driver that reads ``CMD_ERRORS`` after a burst of writes learns of a write to a wrong address. On 1.0 to 1.1 the same check sees aborted packets only, so a driver that supports every part should read ``ID`` first.
- A driver that writes a read-only register on purpose, for example ``ID`` as a line test, now adds one to the count each time, and should clear ``CMD_ERRORS`` after such a test.
- The field saturates at 255 and a write to ``CMD_ERRORS`` clears both bytes, as before.


The shallow part
----------------

The shallow part (release 1.5) carries revision 1.3 in a 2449.44 um die, for the outer tracker layers. Its clocks, windows at the pads, supplies, registers and command packets are those of revision 1.2. Each link FIFO holds 256 hit words instead of 512, so a burst of more than 256 hits on one link is cut shorter than on the other parts, and ``HIGH_WATER`` reads 0 to 256 (interface note, Revision 1.3). The mean rate that the part sustains is unchanged.

The package and the board need the shallow part's bond diagram. Every pad keeps its edge, its order and its cell, at a pitch of 82 um on the north edge, where the 22 pads abut, and 104 um on the other edges (``doc/pad_list_shallow.rst``, generated from the part's final database). The bond pads on the north edge stand 10 um apart, above the kit's 8.4 um.

The board's software tells the parts apart by ``ID`` and by its own assembly data:

.. list-table::
   :header-rows: 1

   * - ``ID``
     - revision
     - parts
     - link FIFO depth
     - differences seen by the driver
   * - ``0xDCC1``
     - 1.0
     - release 1.0
     - 512
     - no ``FLUSH``
   * - ``0xDCC2``
     - 1.1
     - releases 1.1 (full size), 1.2 (111 MHz grade) and 1.3 (compact)
     - 512
     - ``FLUSH`` at ``0x0A``; the three parts differ only in die and speed grade, which the assembly data gives
   * - ``0xDCC3``
     - 1.2
     - release 1.4 (compact, metal-only change)
     - 512
     - misaddressed writes counted in ``CMD_ERRORS[15:8]``
   * - ``0xDCC4``
     - 1.3
     - release 1.5 (shallow)
     - 256
     - as ``0xDCC3``, with drops from 256 words and ``HIGH_WATER`` at most 256

A driver that sets its drop alarms or its burst limits from the FIFO depth should read ``ID`` first and take 256 words for ``0xDCC4`` and later values. ``ID`` is drawn from tie cells that a later revision can change in the metal layers alone (specification, Metal-programmable ID).
