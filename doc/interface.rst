Shieldbug-DCC interface
=======================

Shieldbug-DCC takes sixteen 8b10b links from two front-end hybrids and sends their hits to the board FPGA as a stream of 32-bit words on two 8-bit output lanes. This note gives everything that is seen at the pads and in the configuration registers, and is the reference for the testbench and the Python model in ``model/``.

Pads
----

Every signal port is a pad cell of the kit's ``sg13g2_io`` library. North and south pads are listed from west to east, east and west pads from south to north. Each lane's nine pads are contiguous, with the clock pad fifth.

.. list-table::
   :header-rows: 1

   * - edge
     - pads in order
   * - west
     - ``VSS``, ``VDD``, ``IOVSS``, ``IOVDD``, ``rx_a_data[0]`` to ``rx_a_data[3]``, ``rx_clk_a``, ``rx_a_data[4]`` to ``rx_a_data[7]``, ``IOVDD``, ``IOVSS``, ``VDD``, ``VSS``
   * - south
     - ``VSS``, ``VDD``, ``IOVSS``, ``IOVDD``, ``rx_b_data[0]`` to ``rx_b_data[3]``, ``rx_clk_b``, ``rx_b_data[4]`` to ``rx_b_data[7]``, ``IOVDD``, ``IOVSS``, ``VDD``, ``VSS``
   * - east
     - ``VSS``, ``VDD``, ``IOVSS``, ``IOVDD``, ``tx0_data[0]`` to ``tx0_data[3]``, ``tx_fclk0``, ``tx0_data[4]`` to ``tx0_data[7]``, ``IOVDD``, ``IOVSS``, ``VDD``, ``VSS``
   * - north
     - ``VSS``, ``VDD``, ``IOVSS``, ``IOVDD``, ``rst_n``, ``cmd_in``, ``scan_en``, ``cmd_phase``, ``clk_core``, ``tx1_data[0]`` to ``tx1_data[3]``, ``tx_fclk1``, ``tx1_data[4]`` to ``tx1_data[7]``, ``IOVDD``, ``IOVSS``, ``VDD``, ``VSS``

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - pad cell
     - function
   * - ``clk_core``
     - in
     - ``sg13g2_IOPadIn``
     - 100 MHz board clock
   * - ``rx_clk_a``, ``rx_clk_b``
     - in
     - ``sg13g2_IOPadIn``
     - 40 MHz lane clocks forwarded by the hybrids
   * - ``rx_a_data[7:0]``, ``rx_b_data[7:0]``
     - in
     - ``sg13g2_IOPadIn``
     - DDR link data, link ``n`` of lane A on ``rx_a_data[n]``, link ``8+n`` of lane B on ``rx_b_data[n]``; scan inputs in ``shift``
   * - ``tx0_data[7:0]``, ``tx1_data[7:0]``
     - out
     - ``sg13g2_IOPadOut30mA``
     - output stream, bits 7:0 and 15:8 of each half-word; scan outputs in ``shift``
   * - ``tx_fclk0``, ``tx_fclk1``
     - out
     - ``sg13g2_IOPadOut30mA``
     - forwarded clocks, the inverse of ``clk_core``
   * - ``rst_n``
     - in
     - ``sg13g2_IOPadIn``
     - asynchronous reset, active low
   * - ``cmd_in``
     - in
     - ``sg13g2_IOPadIn``
     - command line, idle high
   * - ``cmd_phase``
     - out
     - ``sg13g2_IOPadOut30mA``
     - command sampling phase
   * - ``scan_en``
     - in
     - ``sg13g2_IOPadIn``
     - scan shift enable, held low in functional use
   * - ``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``
     - supply
     - ``sg13g2_IOPadVdd``, ``Vss``, ``IOVdd``, ``IOVss``
     - core and pad ring supplies, two of each kind on every edge

Clocks at the board
-------------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - duty cycle
     - edge rate at the pad (10 to 90%)
   * - ``clk_core``
     - 100 MHz
     - 45 to 55%
     - 0.5 ns or faster
   * - ``rx_clk_a``, ``rx_clk_b``
     - 40 MHz, asynchronous to each other and to ``clk_core``
     - 45 to 55%
     - 0.5 ns or faster

The forwarded clocks are ``clk_core`` inverted, so a rising ``tx_fclk`` edge falls in the middle of each output bit. In scan shift all three clock pads are driven by the tester at 25 MHz.

Pad timing
----------

All figures are at the pads.

.. list-table::
   :header-rows: 1

   * - interface
     - reference
     - requirement
   * - ``rx_a_data``, ``rx_b_data``
     - every edge of the lane's ``rx_clk``
     - data stable from 3.5 ns before to 3.5 ns after the edge
   * - ``tx0_data``, ``tx1_data``
     - rising edge of the lane's ``tx_fclk``
     - data valid from 3.0 ns before to 3.0 ns after the edge, with an 8 pF load
   * - ``cmd_in``
     - the rising ``clk_core`` edge that starts a 20 ns sampling window
     - changes between 2.0 ns and 9.0 ns after that edge
   * - ``cmd_phase``
     - rising ``clk_core`` edge
     - changes 9.0 ns or less after the edge, 8 pF load
   * - ``rst_n``
     - none
     - asynchronous, see Resets

Links
-----

Each link carries 8b10b code groups (IEEE Std 802.3, clause 36) at 80 Mb/s. A link bit is captured at each edge of the lane clock, and the bit taken at a rising edge comes before the bit taken at the following falling edge. Code-group bits are sent in the order ``a`` first to ``j`` last.

The only control symbol is the comma K28.5. The receiver looks for the comma sequence (``0011111`` or ``1100000`` in bits ``abcdeif``) at every bit offset and aligns its symbol boundary to the last comma found. The boundary moves in the lane clock cycle (a rising edge and the falling edge after it) that takes the comma's last bit. A symbol at the old boundary whose last bit was taken in an earlier cycle is reported as usual; any other, including one whose last bit is taken in that same cycle, is discarded without a count. K28.1 and K28.7 also carry the sequence, so they move the boundary, but they decode as code errors. Running disparity is taken from each K28.5: after its RD- form the running disparity is positive, after its RD+ form negative, and a comma is never a disparity error. A link is aligned from its first K28.5. It loses alignment after four code errors with no other symbol between them. An unaligned link reports no symbols and counts no line errors until the next K28.5.

Per symbol the receiver reports one of the following.

.. list-table::
   :header-rows: 1

   * - symbol
     - meaning
     - counted as a line error
   * - comma
     - idle, frame boundary
     - no
   * - data symbol
     - one byte
     - no
   * - code error
     - not a valid code group, or a control symbol other than K28.5
     - yes
   * - disparity error
     - a valid data code group of the wrong disparity; the running disparity then follows the received group
     - yes

A code error leaves the running disparity unchanged.
Frames
------

A frame is three data symbols. The first data symbol after a comma starts a frame, and frames may follow each other with no comma between. Bytes are sent first to last as listed.

.. list-table::
   :header-rows: 1

   * - byte
     - hit frame
     - epoch-marker frame
   * - 0
     - type ``0x1`` in bits 7:4, hit data bits 11:8 in bits 3:0
     - type ``0x2`` in bits 7:4, bits 3:0 not used
   * - 1
     - hit data bits 7:0
     - epoch value
   * - 2
     - fine time
     - not used

Each link keeps an 8-bit epoch, zero after reset. An epoch-marker frame advances it by one, wrapping from 255 to 0. Where the marker's epoch value differs from the advanced epoch, the link counts a line error and takes the marker's value. A hit frame becomes the hit word below with the current epoch, so the 16-bit time wraps from ``0xFFxx`` to ``0x00xx`` with the epoch.

A frame is discarded, and one line error counted, when:

- a comma arrives after its first or second byte (a frame cut by a comma);
- its type is neither ``0x1`` nor ``0x2`` (checked when the frame is complete).

A code or disparity error discards the frame in progress without a second count, and the link discards data symbols until the next comma. Code and disparity errors are still counted while the link discards. Epoch markers of a masked link still advance its epoch.

Hit word
--------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - link ID, 0 to 15
   * - 27:16
     - hit data
   * - 15:8
     - epoch
   * - 7:0
     - fine time

The hits of one link leave in the order in which they arrived. The order between hits of different links is free.

Link FIFOs
----------

Each link has a FIFO of 512 hit words (256 in revision 1.3). A hit that finds its link's FIFO full is dropped and counted in the link's drop count. Two links share one SRAM write port by taking alternate lane clock cycles, and two links share one read port by taking alternate core cycles whenever both hold words, so neither link of a pair can starve the other. The link mask (``LINK_MASK``) discards a link's hits before its FIFO, without a count; its line errors are still counted.

Output stream
-------------

The output carries one 16-bit half-word per ``clk_core`` cycle: bits 7:0 on ``tx0_data`` and bits 15:8 on ``tx1_data``. A 32-bit word takes two cycles, bits 31:16 first. Words are records or idle words.

A record is a header word and eight data words, 18 cycles in all. When no record is ready, the output sends idle words (``0x00000000``). During reset the output lanes send idle words and the forwarded clocks keep running.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - record type, ``0xA`` data, ``0xC`` status
   * - 27:24
     - valid data words, 1 to 8 in a data record, 8 in a status record
   * - 23:16
     - sequence number, zero after reset, one more for each record of either type, wrapping at 255
   * - 15:0
     - the ``EPOCH`` register when the header is sent

Words start on a fixed two-cycle grid from reset, so the upper half of a word is always sent in the same cycle parity. The board finds that parity from the first non-zero half-word, since the upper half of a header is never zero.

A data record holds hit words in its first ``count`` data words, and zeros in the rest. A data record is closed when it holds eight hits, or when ``FLUSH_CYCLES`` core cycles have passed since its last hit reached the record stage. A record keeps the ``FLUSH_CYCLES`` value in effect when its last hit reached the record stage; a new value applies from the next hit. When the flush timer runs out in the same cycle as a hit reaches the record, the hit joins the record and the timer starts again. With the output otherwise idle, every hit of a record has therefore left no later than that ``FLUSH_CYCLES`` value + 100 core cycles after the last bit of the record's latest hit frame reaches the pad.

A status record answers a write to ``STATUS_REQUEST``. Its data word ``i`` is the register at address ``A+i`` (``A`` from the request, wrapping at 255) in bits 15:0, with the address in bits 23:16 and zeros in bits 31:24. Its count is 8, and its values are those that the registers held at the start of the cycle in which the request took effect. A status record that is ready at a record boundary is sent before any data record.

With all 16 links at their highest legal rate (one hit per three symbols), records leave back to back, one every 18 core cycles, as long as records are waiting. The mean record interval is then about 18.75 cycles. A status record takes one record time from the data records, so at the highest hit rate the output has room for about one status record every 450 core cycles; more frequent requests fill the link FIFOs until hits are dropped.

Command packets
---------------

``cmd_in`` is sampled every second core cycle, at the rising ``clk_core`` edges at which ``cmd_phase`` falls, so one sample covers a 20 ns window. The line idles high. A packet is a start bit (0) followed by 32 payload bits, most significant first: an 8-bit address, 16-bit data and a CRC-8.

- The CRC uses the polynomial x^8 + x^2 + x + 1, starts from zero, and covers the address and the data, most significant bit first. A packet whose CRC is wrong is discarded and counted in ``CMD_ERRORS``.
- The sender inserts a 0 after every run of three consecutive 1 bits among the payload bits, including a run at the end of the CRC. The decoder removes these bits. A packet whose final stuffed 0 is missing is aborted. Four consecutive high samples within a packet therefore always mean idle: the part packet is discarded, counted as aborted in ``CMD_ERRORS``, and the decoder waits for the next start bit.
- A packet takes 33 to 43 samples. The next start bit may follow the last bit of a packet at once.
- Every packet is a register write, carried out in the cycle after its last bit is sampled. Packets are carried out in the order in which they arrive.
- During ``rst_n`` the line is not sampled. After ``rst_n`` rises, the decoder accepts a start bit only once it has seen four consecutive high samples. A start bit is accepted when it reaches the pad 20 core cycles or more after ``rst_n`` rises and ``cmd_in`` has been high from ``rst_n``'s rise until then.

Registers
---------

Registers are 16 bits wide. A write to a read-only or unmapped address is ignored, and an unmapped address reads as zero. A write to a counter register clears it. A counter saturates at its top value, and where an event meets a clear in the same cycle the clear wins and the event is not counted.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset value
     - contents
   * - ``0x00``
     - ``ID``
     - read
     - ``0xDCC2``
     - device identifier, ``0xDCC1`` in revision 1.0, ``0xDCC3`` in revision 1.2 and ``0xDCC4`` in revision 1.3
   * - ``0x01``
     - ``CONTROL``
     - read, write
     - ``0x0000``
     - bit 0 lane A soft reset, bit 1 lane B soft reset, bits 15:2 read as zero
   * - ``0x02``
     - ``LINK_MASK``
     - read, write
     - ``0x0000``
     - bit ``n`` set discards link ``n``'s hits; a change takes effect within 8 lane clock cycles
   * - ``0x03``
     - ``EPOCH``
     - read, write
     - ``0x0000``
     - epoch field of every header
   * - ``0x04``
     - ``FLUSH_CYCLES``
     - read, write
     - ``0x0100``
     - flush time in core cycles; reads back as written, and values below 16 act as 16
   * - ``0x05``
     - ``STATUS_REQUEST``
     - write
     - reads as ``0x0000``
     - a write sends a status record of eight registers from the address in bits 7:0; bits 15:8 are ignored
   * - ``0x06``
     - ``LANE_STATUS``
     - read
     - ``0x0000``
     - bit 0 lane A held in soft reset, bit 1 lane B held
   * - ``0x07``
     - ``CMD_ERRORS``
     - read, write clears
     - ``0x0000``
     - bits 7:0 CRC errors, bits 15:8 aborted packets (revision 1.2: and misaddressed writes)
   * - ``0x08``
     - ``HIGH_WATER``
     - read, write clears
     - ``0x0000``
     - highest fill of any link FIFO seen by the read side, 0 to 512 (0 to 256 in revision 1.3). It reads 512 (256) once a FIFO has been full while its link was not being read. The write side fills to the depth against a read pointer that reaches it up to two lane clock cycles late, and the read side subtracts its current read pointer from a write pointer that reaches it up to one lane clock and three core cycles late, so a FIFO that fills while it is being read can read up to about ten words below its depth (one read a core cycle over those 100 ns)
   * - ``0x09``
     - ``ALIGNED``
     - read
     - ``0x0000``
     - bit ``n`` set while link ``n`` is aligned
   * - ``0x0A``
     - ``FLUSH``
     - write
     - reads as ``0x0000``
     - a write closes the open data record, see below; revision 1.1 and later, unmapped in 1.0
   * - ``0x10`` to ``0x1F``
     - ``LINK_COUNT0`` to ``15``
     - read, write clears
     - ``0x0000``
     - bits 7:0 line errors, bits 15:8 dropped hits, of link ``n`` at ``0x10+n``

Revisions 1.0 and 1.1 differ only in ``ID`` and ``FLUSH``. In revision 1.0 address ``0x0A`` is unmapped, so a write to it is ignored. Revision 1.2 is described below.

A write to ``FLUSH`` closes the open data record at once, exactly as if the flush timer had run out, when that record holds at least one hit. The data written is ignored. The write takes effect in the cycle after it is carried out, which is the cycle in which a configuration register written by the same packet would first hold its new value. When the write meets other events in that cycle, the outcome is as follows.

- No hit reaches the record stage: a record holding one or more hits is closed in that cycle with the hits it holds. An empty record is left as it is, and nothing is sent.
- A hit reaches the record stage: the hit joins the open record, and the flush waits. The record is closed in the first following cycle in which no hit reaches the record stage. A record that becomes full meanwhile is closed as a full record, and the flush then closes the partial record behind it, if that holds a hit. The flush is never lost while hits are arriving.
- The flush timer runs out in the same cycle: one record is closed, the same as by either alone.
- A status record is waiting: it is not affected, and is sent before the closed data record, as for any data record.
- The record buffer is full to its credit limit: the closed record takes the buffer entry that the read credits keep free for a flush, and reads from the link FIFOs wait until the framer has taken records. No hit is lost and no record is cut short.
- A lane soft reset is in progress: the flush closes the record with the hits that had reached the packing network, of either lane. The soft reset goes on unchanged.

A closed record leaves as any data record, with the next sequence number, ``count`` set to the hits that it holds and zeros in the rest. A flush moves no record boundary other than the one that it closes, and the hits of each link keep their order.

Only one status request can wait at a time. Its header's upper half is sent at most 18 core cycles after the cycle in which the request takes effect (the rest of a data record that has just started, then the status record), and its last half-word 17 cycles after that. A packet takes at least 66 core cycles, so a second request can never find the first still waiting.

Speed grade 111
---------------

The 111 MHz grade of revision 1.1 has the same registers, ``ID`` and behaviour at the ports, with ``clk_core`` at 111.1 MHz (9.0 ns, duty cycle 45 to 55%) and the forwarded clocks with it. The lane clocks, the scan mode and every window at the pads are those of the 100 MHz part, so only the following differ.

.. list-table::
   :header-rows: 1

   * - item
     - 100 MHz
     - 111 MHz grade
   * - ``cmd_in`` sampling window
     - 20 ns, changes 2.0 to 9.0 ns after its edge
     - 18 ns, changes 2.0 to 9.0 ns after its edge
   * - ``cmd_phase``
     - changes 9.0 ns or less after the edge
     - changes 8.0 ns or less after the edge
   * - output lanes
     - valid 3.0 ns before to 3.0 ns after the rising ``tx_fclk`` edge
     - the same, with 4.5 ns between launch and strobe
   * - output rate with records waiting
     - one record every 18 cycles, 44.4 M words/s
     - one record every 18 cycles, 49.4 M words/s

Times given in core cycles (``FLUSH_CYCLES``, the record interval, the reset release) stay in cycles and so take 10% less time. The minimum ``rst_n`` length stays 250 ns.

Compact outline
---------------

The compact part (release 1.3) is revision 1.1 at 100 MHz in a smaller die. Its registers, its ``ID`` (``0xDCC2``), its clocks and every window at the pads are those of revision 1.1, and every pad keeps its edge, its order and its pad cell. Only the die and the pad positions differ, so the board needs its own bond diagram.

.. list-table::
   :header-rows: 1

   * - item
     - 1.0, 1.1 and the 111 MHz grade
     - compact part
   * - die
     - 2963.52 um square, 8,782,451 um2
     - 2691.36 um square, 7,243,419 um2
   * - pad row on each edge
     - 2323.52 um
     - 2051 um
   * - pad pitch, north edge (22 pads)
     - 104 um
     - 92 um
   * - pad pitch, other edges (17 pads)
     - 133 um
     - 118 um

The bond pad of every pad, with its coordinates, is in ``doc/pad_list_compact.rst``, generated from the compact part's final database in the same way as ``doc/pad_list.rst``. The output lanes' pads lie closer together (the north lane spans about 736 um against 832 um), and each lane's nine pads stay contiguous with the forwarded clock in the middle.

Revision 1.2
------------

Revision 1.2 is revision 1.1 with two changes, made on the compact part's layout in the metal layers alone (release 1.4). The dies of 1.3 and 1.4 are the same size and have the same pads, so 1.4 uses the bond diagram of the compact part.

- ``ID`` reads ``0xDCC3``. A status record gives the register at ``A+i`` in slot ``i``, wrapping from ``0xFF`` to ``0x00``, so ``ID`` is returned in slot 0 of a request at ``0x00`` and in slot ``0x100-A`` of a request at ``0xF9`` to ``0xFF``.
- ``CMD_ERRORS`` bits 15:8 count aborted packets and also accepted packets whose address is read-only or unmapped (``0x00``, ``0x06``, ``0x09``, ``0x0B`` to ``0x0F`` and ``0x20`` to ``0xFF``). Such a write still changes no register. A write to any other address is not counted. A packet is either aborted or accepted, so it is counted once at most. The field saturates at 255, and a write to ``CMD_ERRORS`` clears the register as before.

The board's register driver thus learns of a write to a wrong address, which no earlier revision reports.

.. list-table::
   :header-rows: 1

   * - release
     - part
     - revision
     - ``ID``
   * - 1.0
     - full size, 100 MHz
     - 1.0
     - ``0xDCC1``
   * - 1.1
     - full size, 100 MHz
     - 1.1
     - ``0xDCC2``
   * - 1.2
     - full size, 111 MHz grade
     - 1.1
     - ``0xDCC2``
   * - 1.3
     - compact
     - 1.1
     - ``0xDCC2``
   * - 1.4
     - compact
     - 1.2
     - ``0xDCC3``

Software tells the revisions apart by ``ID``. The 111 MHz grade and the compact part of revision 1.1 read the same ``ID`` as the full-size 1.1 part and behave alike at the registers. Where the board must know which of them it holds, it does so from its own assembly data, since no register differs.

Revision 1.3
------------

Revision 1.3 is revision 1.2 with link FIFOs of 256 hit words, for the shallow part (release 1.5) that serves the outer tracker layers. Two changes are seen at the registers.

- A hit that finds its link's FIFO holding 256 words is dropped and counted in the link's drop count. A FIFO takes its 256th word without a drop.
- ``HIGH_WATER`` reads 0 to 256 in the same field (register table).

``ID`` reads ``0xDCC4``. Every other register, field, window, the status record with its wrap, ``FLUSH``, the misaddressed-write count in ``CMD_ERRORS[15:8]``, the read-credit rule, the resets and their minimum lengths are those of revision 1.2. The record interval is 18 core cycles with records waiting, as before, so the mean rate that the part sustains is unchanged and only a burst longer than 256 hits on one link is cut shorter.

.. list-table::
   :header-rows: 1

   * - release
     - part
     - revision
     - ``ID``
     - link FIFO depth
   * - 1.0 to 1.4
     - as above
     - 1.0 to 1.2
     - ``0xDCC1`` to ``0xDCC3``
     - 512 words
   * - 1.5
     - shallow
     - 1.3
     - ``0xDCC4``
     - 256 words

Software tells the depth from ``ID``: ``0xDCC4`` and later values read 256 words, earlier ones 512.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps running
     - minimum length
   * - ``rst_n`` low
     - every register in all three clock domains, the configuration registers, all FIFOs (their contents are lost), the output sequence
     - the forwarded clocks
     - 250 ns with all three clocks running
   * - lane A soft reset (``CONTROL`` bit 0)
     - lane A's receivers, deframers (epochs to zero), FIFO write side and that lane's FIFO contents
     - lane B, the output, the command decoder, all counters
     - none: the handshake sets the length
   * - lane B soft reset (``CONTROL`` bit 1)
     - as lane A, for lane B
     - lane A and the rest
     - none

``rst_n`` is asynchronous. Each clock domain leaves reset through its own synchronizer, at most three cycles of its own clock after ``rst_n`` rises, so 250 ns covers two lane clock cycles for the assertion to reach every register through its synchronizer and leaves margin. While a domain is in reset its port accepts nothing: lane inputs are ignored, ``cmd_in`` is not sampled, the output lanes send idle words and ``cmd_phase`` is low, from at most four core cycles after ``rst_n`` falls. The registers and outputs are undefined until the first ``rst_n``. The core leaves reset on the second rising ``clk_core`` edge after ``rst_n`` rises, so ``cmd_phase`` first changes on the third.

A lane soft reset starts when its ``CONTROL`` bit is set. From that cycle the core holds the lane's FIFOs empty and discards the lane's hits that have not yet reached the packing network. The request then crosses to the lane, which resets its logic, including its FIFO write sides, and acknowledges. Once the acknowledgement has reached the core, the core clears the lane's read pointers. When the bit is cleared, the request is withdrawn once the acknowledgement has been seen, the lane leaves reset, and the hold ends when the lane's release has been acknowledged back to the core. With the lane clock running, the hold ends at most 5 lane clock cycles and 5 core cycles after the write that clears the bit takes effect: 4 of each through the handshake's flops, and one more of each for a synchronizer whose first stage goes metastable and resolves to the old value. ``LANE_STATUS`` shows the hold. With the lane clock stopped the lane never acknowledges, and the hold stays on until the clock runs again or ``rst_n`` is asserted.

While in soft reset, a lane's receivers keep taking link bits, but the lane reports no symbol and counts no error. A comma whose last bit arrives after the lane has left soft reset aligns its links, even if it began during the hold.

A link entering soft reset counts no drop that the reset causes. Until the lane has reset its FIFO write sides, a hit still reaches its FIFO and is dropped and counted only if that FIFO is full by its own fill. The hits that the hold discards are not counted. Drops counted before the bit was set stand, since the drop counts survive the soft reset.

After any reset a link delivers hits only from frames that follow its first comma. Hits of a lane that had reached the packing network before the hold began are still sent, so each link's output around a soft reset is a leading part of its hits before the reset, in order, followed by every hit of the frames that start after the hold has ended and a comma has been seen.

Scan
----

In shift mode (``scan_en`` high, all clocks from the tester at 25 MHz) there are sixteen scan chains, each inside one clock domain, with scan inputs on ``rx_a_data[7:0]`` and ``rx_b_data[7:0]`` and scan outputs on ``tx0_data[7:0]`` and ``tx1_data[7:0]``. The reset synchronizers are bypassed to inactive and every clock gate is open while ``scan_en`` is high. The chains' order and lengths are listed in the specification once they are stitched.
