// Command decoder: packets on cmd_in, configuration registers, counters and the status snapshot.
module dcc_cmd_decoder (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              cmd_in,
  output logic              cmd_phase,
  output logic [1:0]        lane_reset_bit,
  input  logic [1:0]        lane_held,
  output logic [15:0]       link_mask,
  output logic [15:0]       epoch,
  output logic [15:0]       flush_cycles,
  input  logic [15:0]       link_aligned,
  input  logic [15:0]       link_error_toggle,
  input  logic [15:0]       link_drop_toggle,
  input  logic [15:0][9:0]  link_fill,
  output logic              status_valid,
  output logic [7:0][31:0]  status_words,
  input  logic              status_done
);

  // ADDRESSES
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_LINK_MASK = 8'h02;
  localparam logic [7:0] ADDRESS_EPOCH = 8'h03;
  localparam logic [7:0] ADDRESS_FLUSH_CYCLES = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS_REQUEST = 8'h05;
  localparam logic [7:0] ADDRESS_CMD_ERRORS = 8'h07;
  localparam logic [7:0] ADDRESS_HIGH_WATER = 8'h08;
  localparam logic [7:0] ADDRESS_LINK_COUNT = 8'h10;

  localparam logic [15:0] DEVICE_ID = 16'hDCC1;
  localparam logic [15:0] FLUSH_CYCLES_RESET = 16'h0100;

  // BIT SAMPLER
  logic capture_enable;
  logic command_sample;
  logic sample_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_phase <= 1'b0;
    end else begin
      cmd_phase <= ~cmd_phase;
    end
  end

  assign capture_enable = cmd_phase;
  assign sample_ready = ~cmd_phase;

  // cmd_in is captured only at the edges where cmd_phase falls, so the pad path is a multicycle
  // of 2 for setup and 1 for hold. The enable is a clock gate so that the pad drives the capture
  // flop's D pin with no logic before it. The reset value is low because the cycle after reset
  // holds no sample, and a low sample there leaves the four-sample idle count at zero.
  logic capture_clk;

  dcc_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_enable),
    .test_enable(scan_en),
    .clk_gated(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_sample <= 1'b0;
    end else begin
      command_sample <= cmd_in;
    end
  end

  capture_alternate : assert property (@(posedge clk) !(capture_enable && $past(capture_enable)));

  // PACKET STATE MACHINE
  typedef enum logic [1:0] {
    ARMING,
    IDLE,
    PAYLOAD,
    FINAL_STUFF
  } packet_state_t;

  packet_state_t packet_state;
  logic [1:0]    high_run;  // consecutive high samples, modulo 4
  logic [4:0]    payload_count;
  logic [7:0]    crc;
  logic [7:0]    crc_next;
  logic [7:0]    crc_result;
  logic          stuff_due;
  logic          start_bit;
  logic          payload_bit;
  logic          last_payload_bit;
  logic          final_stuff_due;
  logic          packet_abort;
  logic          packet_end;
  logic          packet_accept;
  logic          crc_error;

  assign stuff_due = high_run == 2'd3;
  assign start_bit = sample_ready & (packet_state == IDLE) & ~command_sample;
  assign payload_bit = sample_ready & (packet_state == PAYLOAD) & ~stuff_due;
  assign last_payload_bit = payload_bit & (payload_count == 5'd31);
  assign final_stuff_due = command_sample & (high_run == 2'd2);

  // A high sample where a stuffed 0 is due is the fourth high sample in a row
  assign packet_abort = sample_ready & command_sample
                      & ((packet_state == PAYLOAD) & stuff_due | (packet_state == FINAL_STUFF));
  assign packet_end = last_payload_bit & ~final_stuff_due
                    | sample_ready & (packet_state == FINAL_STUFF) & ~command_sample;

  // CRC-8, x^8 + x^2 + x + 1, checked as a zero remainder over the payload and its CRC
  assign crc_next = {crc[6:0], 1'b0} ^ ({8{crc[7] ^ command_sample}} & 8'h07);
  assign crc_result = (packet_state == FINAL_STUFF) ? crc : crc_next;
  assign packet_accept = packet_end & (crc_result == 8'h00);
  assign crc_error = packet_end & (crc_result != 8'h00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_state <= ARMING;
      high_run <= 2'd0;
      payload_count <= 5'd0;
      crc <= 8'h00;
    end else if (sample_ready) begin
      high_run <= command_sample ? high_run + 2'd1 : 2'd0;

      if (start_bit) begin
        payload_count <= 5'd0;
        crc <= 8'h00;
      end else if (payload_bit) begin
        payload_count <= payload_count + 5'd1;
        crc <= crc_next;
      end

      case (packet_state)
        ARMING: begin
          if (command_sample && high_run == 2'd3) begin
            packet_state <= IDLE;
          end
        end
        IDLE: begin
          if (!command_sample) begin
            packet_state <= PAYLOAD;
          end
        end
        PAYLOAD: begin
          if (packet_abort) begin
            packet_state <= IDLE;
          end else if (last_payload_bit && final_stuff_due) begin
            packet_state <= FINAL_STUFF;
          end else if (last_payload_bit) begin
            packet_state <= IDLE;
          end
        end
        default: begin
          packet_state <= IDLE;
        end
      endcase
    end
  end

  // ADDRESS AND DATA
  logic        payload_clk;
  logic [23:0] payload;
  logic [7:0]  write_address;
  logic [15:0] write_data;

  dcc_clock_gate u_payload_gate (
    .clk(clk),
    .enable(payload_bit & (payload_count[4:3] != 2'b11)),
    .test_enable(scan_en),
    .clk_gated(payload_clk)
  );

  always_ff @(posedge payload_clk or negedge rst_n) begin
    if (!rst_n) begin
      payload <= '0;
    end else begin
      payload <= {payload[22:0], command_sample};
    end
  end

  assign write_address = payload[23:16];
  assign write_data = payload[15:0];

  // CONFIGURATION REGISTERS
  logic [3:0] config_write;
  logic [3:0] config_clk;

  assign config_write[0] = packet_accept & (write_address == ADDRESS_CONTROL);
  assign config_write[1] = packet_accept & (write_address == ADDRESS_LINK_MASK);
  assign config_write[2] = packet_accept & (write_address == ADDRESS_EPOCH);
  assign config_write[3] = packet_accept & (write_address == ADDRESS_FLUSH_CYCLES);

  for (genvar i = 0; i < 4; i++) begin : g_config_gate
    dcc_clock_gate u_config_gate (
      .clk(clk),
      .enable(config_write[i]),
      .test_enable(scan_en),
      .clk_gated(config_clk[i])
    );
  end

  always_ff @(posedge config_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      lane_reset_bit <= 2'b00;
    end else begin
      lane_reset_bit <= write_data[1:0];
    end
  end

  always_ff @(posedge config_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      link_mask <= '0;
    end else begin
      link_mask <= write_data;
    end
  end

  always_ff @(posedge config_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= '0;
    end else begin
      epoch <= write_data;
    end
  end

  always_ff @(posedge config_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      flush_cycles <= FLUSH_CYCLES_RESET;
    end else begin
      flush_cycles <= write_data;
    end
  end

  // LANE-DOMAIN INPUTS
  logic [15:0] aligned;
  logic [31:0] toggle_sync;
  logic [31:0] toggle_last;
  logic [15:0] error_event;
  logic [15:0] drop_event;

  dcc_sync #(
    .WIDTH(16)
  ) u_aligned_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(link_aligned),
    .q(aligned)
  );

  dcc_sync #(
    .WIDTH(32)
  ) u_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({link_drop_toggle, link_error_toggle}),
    .q(toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_last <= '0;
    end else begin
      toggle_last <= toggle_sync;
    end
  end

  assign {drop_event, error_event} = toggle_sync ^ toggle_last;

  // COUNTERS
  logic [1:0][7:0]        cmd_errors;
  logic [15:0][1:0][7:0]  link_count;
  logic [9:0]             high_water;

  dcc_event_counter u_cmd_errors (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .event_pulse({packet_abort, crc_error}),
    .clear(packet_accept & (write_address == ADDRESS_CMD_ERRORS)),
    .count(cmd_errors)
  );

  for (genvar link = 0; link < 16; link++) begin : g_link_count
    dcc_event_counter u_link_count (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .event_pulse({drop_event[link], error_event[link]}),
      .clear(packet_accept & (write_address == ADDRESS_LINK_COUNT + 8'(link))),
      .count(link_count[link])
    );
  end

  dcc_high_water u_high_water (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fill(link_fill),
    .clear(packet_accept & (write_address == ADDRESS_HIGH_WATER)),
    .high_water(high_water)
  );

  // REGISTER TABLE
  // Addresses 0x00 to 0x1F as offset and block of eight, everything above reads as zero.
  logic [7:0][3:0][15:0] register_table;

  assign register_table[0][0] = DEVICE_ID;
  assign register_table[1][0] = {14'd0, lane_reset_bit};
  assign register_table[2][0] = link_mask;
  assign register_table[3][0] = epoch;
  assign register_table[4][0] = flush_cycles;
  assign register_table[5][0] = '0;
  assign register_table[6][0] = {14'd0, lane_held};
  assign register_table[7][0] = cmd_errors;
  assign register_table[0][1] = {6'd0, high_water};
  assign register_table[1][1] = aligned;

  for (genvar offset = 0; offset < 8; offset++) begin : g_register_table
    if (offset >= 2) begin : g_unmapped
      assign register_table[offset][1] = '0;
    end
    assign register_table[offset][2] = link_count[offset];
    assign register_table[offset][3] = link_count[8+offset];
  end

  // STATUS WINDOW
  // The eight registers from A lie in the block of A and the next one, so the window is those
  // two blocks shifted down by A[2:0] instead of eight full address decoders.
  logic [7:0]        window_address;
  logic [4:0]        first_block;
  logic [4:0]        second_block;
  logic [14:0][15:0] window;
  logic [10:0][15:0] window_shift4;
  logic [8:0][15:0]  window_shift2;
  logic [7:0][15:0]  window_value;

  assign window_address = write_data[7:0];
  assign first_block = window_address[7:3];
  assign second_block = first_block + 5'd1;

  for (genvar offset = 0; offset < 8; offset++) begin : g_window
    assign window[offset] = (first_block[4:2] == 3'd0) ? register_table[offset][first_block[1:0]] : '0;
    if (offset < 7) begin : g_second
      assign window[8+offset] = (second_block[4:2] == 3'd0) ? register_table[offset][second_block[1:0]] : '0;
    end
  end

  assign window_shift4 = window_address[2] ? window[14:4] : window[10:0];
  assign window_shift2 = window_address[1] ? window_shift4[10:2] : window_shift4[8:0];
  assign window_value = window_address[0] ? window_shift2[8:1] : window_shift2[7:0];

  // STATUS SNAPSHOT
  logic            status_request;
  logic            status_clk;
  logic [7:0]      status_address;
  logic [7:0][15:0] status_value;

  assign status_request = packet_accept & (write_address == ADDRESS_STATUS_REQUEST);

  dcc_clock_gate u_status_gate (
    .clk(clk),
    .enable(status_request),
    .test_enable(scan_en),
    .clk_gated(status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_address <= '0;
      status_value <= '0;
    end else begin
      status_address <= window_address;
      status_value <= window_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
    end else if (status_request) begin
      status_valid <= 1'b1;
    end else if (status_done) begin
      status_valid <= 1'b0;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_status_word
    assign status_words[i] = {8'h00, status_address + 8'(i), status_value[i]};
  end

endmodule
