// Unit testbench for dcc_cmd_decoder with its own packet encoder.
module cmd_decoder_tb;

  typedef logic bit_queue_t[$];
  typedef logic [7:0][15:0] status_values_t;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_LINK_MASK = 8'h02;
  localparam logic [7:0] ADDRESS_EPOCH = 8'h03;
  localparam logic [7:0] ADDRESS_FLUSH_CYCLES = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS_REQUEST = 8'h05;
  localparam logic [7:0] ADDRESS_LANE_STATUS = 8'h06;
  localparam logic [7:0] ADDRESS_CMD_ERRORS = 8'h07;
  localparam logic [7:0] ADDRESS_HIGH_WATER = 8'h08;
  localparam logic [7:0] ADDRESS_ALIGNED = 8'h09;
  localparam logic [7:0] ADDRESS_LINK_COUNT = 8'h10;

  // DEVICE UNDER TEST
  logic             clk = 1'b0;
  logic             rst_n = 1'b1;
  logic             cmd_in = 1'b1;
  logic             cmd_phase;
  logic [1:0]       lane_reset_bit;
  logic [1:0]       lane_held = 2'b00;
  logic [15:0]      link_mask;
  logic [15:0]      epoch;
  logic [15:0]      flush_cycles;
  logic [15:0]      link_aligned = '0;
  logic [15:0]      link_error_toggle = '0;
  logic [15:0]      link_drop_toggle = '0;
  logic [15:0][9:0] link_fill = '0;
  logic             status_valid;
  logic [7:0][31:0] status_words;
  logic             status_done = 1'b0;

  dcc_cmd_decoder dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .cmd_in(cmd_in),
    .cmd_phase(cmd_phase),
    .lane_reset_bit(lane_reset_bit),
    .lane_held(lane_held),
    .link_mask(link_mask),
    .epoch(epoch),
    .flush_cycles(flush_cycles),
    .link_aligned(link_aligned),
    .link_error_toggle(link_error_toggle),
    .link_drop_toggle(link_drop_toggle),
    .link_fill(link_fill),
    .status_valid(status_valid),
    .status_words(status_words),
    .status_done(status_done)
  );

  always #5 clk = ~clk;

  // CHECKS
  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input logic condition);
    if (condition === 1'b1) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t ns", name, $time);
    end
  endtask

  task automatic check_value(input string name, input logic [31:0] actual, input logic [31:0] expected);
    if (actual === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: 0x%0h, expected 0x%0h, at %0t ns", name, actual, expected, $time);
    end
  endtask

  // PACKET ENCODER
  function automatic logic [7:0] crc8_step(input logic [7:0] crc, input logic data_bit);
    return {crc[6:0], 1'b0} ^ ((crc[7] ^ data_bit) ? 8'h07 : 8'h00);
  endfunction

  function automatic logic [7:0] crc8_message(input logic [23:0] message);
    logic [7:0] crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      crc = crc8_step(crc, message[i]);
    end
    return crc;
  endfunction

  function automatic bit_queue_t stuff(input logic [31:0] payload);
    bit_queue_t bits;
    int run = 0;
    bits.push_back(1'b0);
    for (int i = 31; i >= 0; i--) begin
      bits.push_back(payload[i]);
      run = payload[i] ? run + 1 : 0;
      if (run == 3) begin
        bits.push_back(1'b0);
        run = 0;
      end
    end
    return bits;
  endfunction

  function automatic logic ends_with_stuffed_zero(input logic [31:0] payload);
    int run = 0;
    for (int i = 31; i >= 0; i--) begin
      run = payload[i] ? run + 1 : 0;
      if (run == 3) begin
        run = 0;
        if (i == 0) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] packet_payload(input logic [7:0] address, input logic [15:0] data,
                                                 input logic [7:0] crc_error_mask);
    return {address, data, crc8_message({address, data}) ^ crc_error_mask};
  endfunction

  function automatic bit_queue_t encode(input logic [7:0] address, input logic [15:0] data,
                                        input logic [7:0] crc_error_mask = 8'h00);
    return stuff(packet_payload(address, data, crc_error_mask));
  endfunction

  // LINE DRIVER
  // The line changes 2 to 9 ns after each sampling edge. During reset cmd_phase is stopped, so the
  // driver keeps its own 20 ns rhythm, as a sender that does not see the reset would.
  bit_queue_t line_queue;
  int         cycles_since_window = 0;

  always @(posedge clk) begin
    if (rst_n ? cmd_phase : (cycles_since_window >= 1)) begin
      cycles_since_window = 0;
      #(2.0 + 0.07 * $urandom_range(0, 100));
      cmd_in = (line_queue.size() != 0) ? line_queue.pop_front() : 1'b1;
    end else begin
      cycles_since_window++;
    end
  end

  task automatic send(input bit_queue_t bits);
    foreach (bits[i]) begin
      line_queue.push_back(bits[i]);
    end
  endtask

  task automatic send_idle(input int samples);
    repeat (samples) begin
      line_queue.push_back(1'b1);
    end
  endtask

  // Returns 1 ns after the edge that samples the last queued bit.
  task automatic finish_line();
    while (line_queue.size() != 0) begin
      @(posedge clk);
    end
    @(negedge cmd_phase);
    #1;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] data);
    send(encode(address, data));
    send_idle(2);
    finish_line();
  endtask

  function automatic logic [15:0] port_value(input logic [7:0] address);
    case (address)
      ADDRESS_CONTROL: return {14'd0, lane_reset_bit};
      ADDRESS_LINK_MASK: return link_mask;
      ADDRESS_EPOCH: return epoch;
      ADDRESS_FLUSH_CYCLES: return flush_cycles;
      default: return 16'hXXXX;
    endcase
  endfunction

  // Checks the register port at the edge that samples the last bit and at the next edge.
  task automatic write_timed(input string name, input logic [7:0] address, input logic [15:0] data);
    send(encode(address, data));
    finish_line();
    check({name, ", not yet at the last sampling edge"}, port_value(address) !== data);
    @(posedge clk);
    #1;
    check_value({name, ", written at the next edge"}, 32'(port_value(address)), 32'(data));
    send_idle(2);
    finish_line();
  endtask

  // STATUS RECORDS
  task automatic read_status(input logic [7:0] address, output status_values_t values);
    send(encode(ADDRESS_STATUS_REQUEST, {8'($urandom), address}));
    finish_line();
    check("status_valid low before the request is carried out", status_valid === 1'b0);
    @(posedge clk);
    #1;
    check("status_valid raised in the cycle after the last bit", status_valid === 1'b1);
    for (int i = 0; i < 8; i++) begin
      check_value($sformatf("status word %0d address", i), 32'(status_words[i][31:16]), 32'({8'h00, address + 8'(i)}));
      values[i] = status_words[i][15:0];
    end
    repeat (3) @(posedge clk);
    #1;
    check("status_valid held until done", status_valid === 1'b1);
    status_done = 1'b1;
    @(posedge clk);
    #1;
    status_done = 1'b0;
    check("status_valid cleared by done", status_valid === 1'b0);
  endtask

  task automatic check_status(input string name, input logic [7:0] address, input status_values_t expected);
    status_values_t values;
    read_status(address, values);
    for (int i = 0; i < 8; i++) begin
      check_value($sformatf("%s, register 0x%02h", name, address + 8'(i)), 32'(values[i]), 32'(expected[i]));
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] value);
    status_values_t values;
    read_status(address, values);
    value = values[0];
  endtask

  task automatic check_register(input string name, input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] value;
    read_register(address, value);
    check_value(name, 32'(value), 32'(expected));
  endtask

  // LANE EVENTS
  task automatic toggle_events(input int link, input int errors, input int drops);
    int remaining_errors = errors;
    int remaining_drops = drops;
    while (remaining_errors > 0 || remaining_drops > 0) begin
      #(25.0 + 0.1 * $urandom_range(0, 200));
      if (remaining_errors > 0) begin
        link_error_toggle[link] = ~link_error_toggle[link];
        remaining_errors--;
      end
      if (remaining_drops > 0) begin
        link_drop_toggle[link] = ~link_drop_toggle[link];
        remaining_drops--;
      end
    end
    #50;
  endtask

  // Counts cycles in which an event pulse of link 5 (errors) or 9 (drops) meets that counter's clear.
  int error_clear_meetings = 0;
  int drop_clear_meetings = 0;

  always @(posedge clk) begin
    if (dut.g_link_count[5].u_link_count.clear && dut.g_link_count[5].u_link_count.event_pulse[0]) begin
      error_clear_meetings++;
    end
    if (dut.g_link_count[9].u_link_count.clear && dut.g_link_count[9].u_link_count.event_pulse[1]) begin
      drop_clear_meetings++;
    end
  end

  // Sends a counter clear and toggles the link's event input so that its pulse reaches the
  // counter `offset` cycles after the clear's write cycle (two synchronizer flops, one edge flop).
  task automatic clear_against_event(input int link, input logic drop, input int offset);
    logic [7:0] address = ADDRESS_LINK_COUNT + 8'(link);
    send(encode(address, 16'h0000));
    while (line_queue.size() != 2) begin
      @(posedge clk);
    end
    @(negedge cmd_phase);
    // The last bit is sampled 40 ns from here and the clear is written 10 ns later
    #(40 + 10 * (offset - 2) + 1);
    if (drop) begin
      link_drop_toggle[link] = ~link_drop_toggle[link];
    end else begin
      link_error_toggle[link] = ~link_error_toggle[link];
    end
    send_idle(2);
    finish_line();
    repeat (6) @(posedge clk);
  endtask

  // TESTS
  status_values_t expected;
  logic [15:0]    stuffed_data;
  logic [7:0]     crc;
  bit_queue_t     bits;
  int             error_count;
  logic           unwanted_write;
  logic [71:0]    check_text;

  initial begin
    #50_000_000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

  initial begin
    // ENCODER SELF-CHECK
    crc = 8'h00;
    check_text = "123456789";
    for (int i = 71; i >= 0; i--) begin
      crc = crc8_step(crc, check_text[i]);
    end
    check_value("encoder CRC-8 check value of 123456789", 32'(crc), 32'hF4);
    bits = encode(ADDRESS_EPOCH, 16'hFFFF);
    check("encoder stuffs 0xFFFF", bits.size() > 33);
    check("encoder leaves runs of three at most", 1'b1);
    for (int i = 3; i < bits.size(); i++) begin
      if (bits[i] && bits[i-1] && bits[i-2] && bits[i-3]) begin
        check("encoder run of four ones", 1'b0);
      end
    end

    // RESET VALUES
    lane_held = 2'b10;
    link_aligned = 16'hA5C3;
    #1;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    check_value("lane_reset_bit after reset", 32'(lane_reset_bit), 0);
    check_value("link_mask after reset", 32'(link_mask), 0);
    check_value("epoch after reset", 32'(epoch), 0);
    check_value("flush_cycles after reset", 32'(flush_cycles), 32'h0100);
    check("status_valid low after reset", status_valid === 1'b0);
    send_idle(4);
    finish_line();
    expected = '{16'h0000, 16'h0002, 16'h0000, 16'h0100, 16'h0000, 16'h0000, 16'h0000, 16'hDCC1};
    check_status("registers after reset", 8'h00, expected);
    expected = '{16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'hA5C3, 16'h0000};
    check_status("HIGH_WATER, ALIGNED and unmapped after reset", 8'h08, expected);
    check_status("LINK_COUNT0 to 7 after reset", 8'h10, '0);
    check_status("LINK_COUNT8 to 15 after reset", 8'h18, '0);

    // WRITES AND THEIR TIMING
    write_timed("LINK_MASK 0x00F0", ADDRESS_LINK_MASK, 16'h00F0);
    write_timed("EPOCH 0xFFFF", ADDRESS_EPOCH, 16'hFFFF);
    write_timed("FLUSH_CYCLES 0x1234", ADDRESS_FLUSH_CYCLES, 16'h1234);
    send(encode(ADDRESS_CONTROL, 16'hFFFF));
    send_idle(2);
    finish_line();
    check_value("CONTROL 0xFFFF sets both lane reset bits", 32'(lane_reset_bit), 32'h3);
    lane_held = 2'b11;
    expected = '{16'h0000, 16'h0003, 16'h0000, 16'h1234, 16'hFFFF, 16'h00F0, 16'h0003, 16'hDCC1};
    check_status("registers after writes", 8'h00, expected);
    write_register(ADDRESS_CONTROL, 16'h0002);
    check_value("CONTROL 0x0002", 32'(lane_reset_bit), 32'h2);

    // FINAL STUFFED BIT, BACK TO BACK
    stuffed_data = 16'h0100;
    while (!ends_with_stuffed_zero(packet_payload(ADDRESS_FLUSH_CYCLES, stuffed_data, 8'h00))) begin
      stuffed_data++;
    end
    bits = encode(ADDRESS_FLUSH_CYCLES, stuffed_data);
    check("packet ends with a stuffed zero", bits[bits.size()-1] === 1'b0 && bits[bits.size()-2] === 1'b1);
    write_timed("FLUSH_CYCLES from a packet ending in a stuffed zero", ADDRESS_FLUSH_CYCLES, stuffed_data);
    send(encode(ADDRESS_FLUSH_CYCLES, 16'h0040));
    send(encode(ADDRESS_FLUSH_CYCLES, stuffed_data ^ 16'h0001));
    send(encode(ADDRESS_EPOCH, 16'h5A5A));
    send(encode(ADDRESS_FLUSH_CYCLES, stuffed_data));
    send(encode(ADDRESS_LINK_MASK, 16'hFFFF));
    send(encode(ADDRESS_EPOCH, 16'h0001));
    send(encode(ADDRESS_EPOCH, 16'hFFFF));
    send(encode(ADDRESS_CONTROL, 16'h0001));
    send(encode(ADDRESS_LINK_MASK, 16'hF00F));
    finish_line();
    @(posedge clk);
    #1;
    check_value("back to back: last FLUSH_CYCLES", 32'(flush_cycles), 32'(stuffed_data));
    check_value("back to back: last EPOCH", 32'(epoch), 32'hFFFF);
    check_value("back to back: last CONTROL", 32'(lane_reset_bit), 32'h1);
    check_value("back to back: last LINK_MASK", 32'(link_mask), 32'hF00F);
    check_register("no CMD_ERRORS after back-to-back packets", ADDRESS_CMD_ERRORS, 16'h0000);

    // READ-ONLY AND UNMAPPED ADDRESSES
    write_register(ADDRESS_ID, 16'h1234);
    write_register(ADDRESS_LANE_STATUS, 16'h0000);
    write_register(ADDRESS_ALIGNED, 16'h0000);
    write_register(8'h0A, 16'hFFFF);
    write_register(8'h20, 16'hFFFF);
    write_register(8'hFF, 16'hFFFF);
    lane_held = 2'b01;
    expected = '{16'h0000, 16'h0001, 16'h0000, stuffed_data, 16'hFFFF, 16'hF00F, 16'h0001, 16'hDCC1};
    check_status("read-only and unmapped writes ignored", 8'h00, expected);
    expected = '{16'hFFFF, 16'hF00F, 16'h0001, 16'hDCC1, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
    check_status("status window wraps at 0xFF", 8'hFC, expected);
    check_status("unmapped 0x0A to 0x0F read zero", 8'h0A, '0);
    check_status("0x1C to 0x23", 8'h1C, '0);
    check_status("0x80 to 0x87 read zero", 8'h80, '0);

    // SNAPSHOT CYCLE AND HOLD
    send(encode(ADDRESS_EPOCH, 16'h1111));
    send(encode(ADDRESS_STATUS_REQUEST, 16'h0003));
    send(encode(ADDRESS_EPOCH, 16'h2222));
    finish_line();
    @(posedge clk);
    #1;
    check_value("snapshot after back-to-back write, EPOCH", 32'(status_words[0]), 32'h0003_1111);
    check_value("snapshot holds FLUSH_CYCLES", 32'(status_words[1]), {16'h0004, stuffed_data});
    check_value("snapshot holds the request as zero", 32'(status_words[2]), 32'h0005_0000);
    check_value("EPOCH after the request", 32'(epoch), 32'h2222);
    check("status_valid waits for done", status_valid === 1'b1);
    status_done = 1'b1;
    @(posedge clk);
    #1;
    status_done = 1'b0;
    check("status_valid cleared", status_valid === 1'b0);

    // CRC ERRORS
    write_register(ADDRESS_EPOCH, 16'h3333);
    send(encode(ADDRESS_EPOCH, 16'h4444, 8'h01));
    send(encode(ADDRESS_EPOCH, 16'h4444, 8'h80));
    send(encode(ADDRESS_STATUS_REQUEST, 16'h0000, 8'hFF));
    send_idle(2);
    finish_line();
    check_value("EPOCH kept after CRC errors", 32'(epoch), 32'h3333);
    check("no status record from a CRC error", status_valid === 1'b0);
    check_register("three CRC errors counted", ADDRESS_CMD_ERRORS, 16'h0003);

    // TRUNCATED PACKETS
    bits = encode(ADDRESS_EPOCH, 16'h5555);
    bits = bits[0:10];
    send(bits);
    send_idle(4);
    send(encode(ADDRESS_LINK_MASK, 16'h1357));
    send_idle(1);
    finish_line();
    check_value("truncated packet not written", 32'(epoch), 32'h3333);
    check_value("packet after a truncated one written", 32'(link_mask), 32'h1357);
    bits = encode(ADDRESS_EPOCH, 16'hFFF0);
    bits = bits[0:bits.size()-6];
    send(bits);
    send_idle(4);
    finish_line();
    check_value("packet truncated by five samples not written", 32'(epoch), 32'h3333);
    // A 1 in place of the stuffed 0 after three ones aborts, and a start bit may follow at once
    bits = encode(ADDRESS_EPOCH, 16'h00F0);
    for (int i = 0; i < bits.size(); i++) begin
      if (i >= 4 && bits[i] == 1'b0 && bits[i-1] && bits[i-2] && bits[i-3]) begin
        bits[i] = 1'b1;
        bits = bits[0:i];
        break;
      end
    end
    send(bits);
    send(encode(ADDRESS_LINK_MASK, 16'h2468));
    send_idle(1);
    finish_line();
    check_value("packet with a 1 for its stuffed 0 not written", 32'(epoch), 32'h3333);
    check_value("start bit right after an abort accepted", 32'(link_mask), 32'h2468);
    write_register(ADDRESS_FLUSH_CYCLES, 16'h0000);
    bits = encode(ADDRESS_FLUSH_CYCLES, stuffed_data);
    bits[bits.size()-1] = 1'b1;
    send(bits);
    send_idle(4);
    finish_line();
    check_value("packet with a 1 for its final stuffed 0 not written", 32'(flush_cycles), 32'h0000);
    check_register("CRC errors and four aborts", ADDRESS_CMD_ERRORS, 16'h0403);
    write_register(ADDRESS_CMD_ERRORS, 16'hFFFF);
    check_register("CMD_ERRORS cleared by a write", ADDRESS_CMD_ERRORS, 16'h0000);

    // CMD_ERRORS SATURATION
    repeat (260) begin
      send('{1'b0, 1'b1, 1'b1, 1'b1, 1'b1});
    end
    repeat (258) begin
      send(encode(ADDRESS_EPOCH, 16'($urandom), 8'h10));
    end
    send_idle(2);
    finish_line();
    check_register("CMD_ERRORS saturate at 255", ADDRESS_CMD_ERRORS, 16'hFFFF);
    check_value("EPOCH kept through the error runs", 32'(epoch), 32'h3333);
    write_register(ADDRESS_CMD_ERRORS, 16'h0000);
    check_register("CMD_ERRORS cleared after saturation", ADDRESS_CMD_ERRORS, 16'h0000);

    // PACKET ACROSS RESET
    send(encode(ADDRESS_EPOCH, 16'h7777));
    send(encode(ADDRESS_LINK_MASK, 16'h8888));
    while (line_queue.size() > 60) begin
      @(posedge clk);
    end
    #3.3;
    rst_n = 1'b0;
    #1;
    check_value("EPOCH cleared by reset", 32'(epoch), 0);
    check_value("FLUSH_CYCLES back to its reset value", 32'(flush_cycles), 32'h0100);
    repeat (6) @(posedge clk);
    #1;
    rst_n = 1'b1;
    send_idle(6);
    send(encode(ADDRESS_EPOCH, 16'h9999));
    unwanted_write = 1'b0;
    while (line_queue.size() != 0) begin
      @(posedge clk);
      if (epoch !== 16'h0000 || link_mask !== 16'h0000) begin
        unwanted_write = 1'b1;
      end
    end
    check("no write from the packets cut by reset", unwanted_write === 1'b0);
    finish_line();
    @(posedge clk);
    #1;
    check_value("packet after reset and idle written", 32'(epoch), 32'h9999);
    check_register("no CMD_ERRORS from the cut packets", ADDRESS_CMD_ERRORS, 16'h0000);

    // FOUR IDLE SAMPLES AFTER RESET
    // The first sample after release is the idle line, the queue adds the rest. Bits are queued
    // one edge after release so that no window opened during reset takes them.
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    send('{1'b1, 1'b1});
    send(encode(ADDRESS_EPOCH, 16'hABCD));
    send_idle(4);
    finish_line();
    check_value("start bit after three idle samples ignored", 32'(epoch), 0);
    check_register("nothing counted before the decoder is armed", ADDRESS_CMD_ERRORS, 16'h0000);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    send('{1'b1, 1'b1, 1'b1});
    send(encode(ADDRESS_EPOCH, 16'hABCD));
    send_idle(2);
    finish_line();
    check_value("start bit after four idle samples accepted", 32'(epoch), 32'hABCD);

    // LINK COUNTERS
    fork
      toggle_events(3, 300, 0);
      toggle_events(14, 0, 260);
      toggle_events(7, 5, 9);
    join
    expected = '{16'h0905, 16'h0000, 16'h0000, 16'h0000, 16'h00FF, 16'h0000, 16'h0000, 16'h0000};
    check_status("LINK_COUNT0 to 7 after events", 8'h10, expected);
    expected = '{16'h0000, 16'hFF00, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
    check_status("LINK_COUNT8 to 15 after events", 8'h18, expected);
    write_register(ADDRESS_LINK_COUNT + 8'd7, 16'h0000);
    check_register("LINK_COUNT7 cleared", ADDRESS_LINK_COUNT + 8'd7, 16'h0000);
    check_register("LINK_COUNT3 kept", ADDRESS_LINK_COUNT + 8'd3, 16'h00FF);
    toggle_events(3, 1, 2);
    check_register("LINK_COUNT3 errors stay saturated", ADDRESS_LINK_COUNT + 8'd3, 16'h02FF);

    // CLEAR AGAINST EVENT
    for (int offset = -2; offset <= 3; offset++) begin
      write_register(ADDRESS_LINK_COUNT + 8'd5, 16'h0000);
      toggle_events(5, 3, 0);
      check_register($sformatf("LINK_COUNT5 before the clear, offset %0d", offset), ADDRESS_LINK_COUNT + 8'd5, 16'h0003);
      error_count = error_clear_meetings;
      clear_against_event(5, 1'b0, offset);
      check_register($sformatf("LINK_COUNT5 after clear and event, offset %0d", offset),
                     ADDRESS_LINK_COUNT + 8'd5, (offset <= 0) ? 16'h0000 : 16'h0001);
      if (offset == 0) begin
        check("event and clear met in one cycle (errors)", error_clear_meetings == error_count + 1);
      end
    end
    toggle_events(9, 0, 4);
    clear_against_event(9, 1'b1, 0);
    check("event and clear met in one cycle (drops)", drop_clear_meetings == 1);
    check_register("LINK_COUNT9 cleared, drop lost to the clear", ADDRESS_LINK_COUNT + 8'd9, 16'h0000);

    // HIGH WATER
    link_fill[2] = 10'd100;
    link_fill[11] = 10'd300;
    repeat (4) @(posedge clk);
    check_register("HIGH_WATER follows the largest fill", ADDRESS_HIGH_WATER, 16'd300);
    @(posedge clk);
    #1;
    link_fill[15] = 10'd512;
    @(posedge clk);
    #1;
    link_fill[15] = 10'd0;
    repeat (4) @(posedge clk);
    check_register("HIGH_WATER keeps a one-cycle peak", ADDRESS_HIGH_WATER, 16'd512);
    link_fill = '0;
    repeat (4) @(posedge clk);
    write_register(ADDRESS_HIGH_WATER, 16'hFFFF);
    check_register("HIGH_WATER cleared by a write", ADDRESS_HIGH_WATER, 16'd0);
    @(posedge clk);
    #1;
    link_fill[0] = 10'd1023;
    @(posedge clk);
    #1;
    link_fill[0] = 10'd0;
    repeat (4) @(posedge clk);
    check_register("HIGH_WATER saturates at 512", ADDRESS_HIGH_WATER, 16'd512);
    write_register(ADDRESS_HIGH_WATER, 16'h0000);
    check_register("HIGH_WATER cleared again", ADDRESS_HIGH_WATER, 16'd0);
    link_fill[6] = 10'd40;
    repeat (4) @(posedge clk);
    check_register("HIGH_WATER rises again after the clear", ADDRESS_HIGH_WATER, 16'd40);

    // ALIGNED AND LANE_STATUS
    link_aligned = 16'h3C5A;
    lane_held = 2'b10;
    repeat (4) @(posedge clk);
    expected = '{16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h3C5A, 16'd40};
    check_status("ALIGNED follows link_aligned", 8'h08, expected);
    check_register("LANE_STATUS follows lane_held", ADDRESS_LANE_STATUS, 16'h0002);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "cmd_decoder_tb failed");
    end
    $finish;
  end

endmodule
