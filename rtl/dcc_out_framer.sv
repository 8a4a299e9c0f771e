// Output framer: headers, data and status records and idle words, one half-word per cycle.
module dcc_out_framer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             record_ready,
  input  logic [3:0]       record_count,
  input  logic [7:0][31:0] record_word,
  output logic             record_done,
  input  logic [15:0]      epoch,
  input  logic             status_valid,
  input  logic [7:0][31:0] status_words,
  output logic             status_done,
  output logic [15:0]      tx_half
);

  // RECORD PATH CLOCK
  logic clk_record;
  logic active;          // a record after its header's upper half
  logic status_taken;    // the waiting status record has been started
  logic clock_enable;

  assign clock_enable = active | record_ready | status_valid | status_taken | status_done;

  dcc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .clk_gated(clk_record)
  );

  // WORD PHASE
  // Runs on the ungated clock so that records after an idle stretch stay on the word grid set by reset
  logic upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper <= 1'b1;
    end else begin
      upper <= ~upper;
    end
  end

  // RECORD SELECTION
  logic       status_ready;
  logic       starting;
  logic       sending;
  logic       send_status;
  logic [3:0] word;
  logic [3:0] word_index;
  logic       is_status;
  logic       last_half;

  assign status_ready = status_valid & ~status_taken;
  assign starting = upper & ~active & (status_ready | record_ready);
  assign sending = active | starting;
  assign send_status = active ? is_status : status_ready;
  assign word_index = active ? word : 4'd0;
  assign last_half = active & ~upper & word == 4'd8;

  // HALF-WORD
  logic [7:0]  sequence_number;
  logic [3:0]  send_count;
  logic [2:0]  data_index;
  logic [31:0] data_word;
  logic [31:0] header_word;
  logic [31:0] out_word;
  logic [15:0] out_half;

  assign send_count = send_status ? 4'd8 : record_count;
  assign data_index = 3'(word_index - 4'd1);
  assign data_word = send_status ? status_words[data_index] : record_word[data_index];
  assign header_word = {send_status ? 4'hC : 4'hA, send_count, sequence_number, epoch};

  always_comb begin
    if (word_index == 4'd0) begin
      out_word = header_word;
    end else if (word_index <= send_count) begin
      out_word = data_word;
    end else begin
      out_word = '0;
    end
  end

  assign out_half = upper ? out_word[31:16] : out_word[15:0];

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_half <= '0;
    end else if (sending) begin
      tx_half <= out_half;
    end else begin
      tx_half <= '0;
    end
  end

  // RECORD STATE
  always_ff @(posedge clk_record or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      is_status <= 1'b0;
      word <= '0;
      sequence_number <= '0;
    end else if (starting) begin
      active <= 1'b1;
      is_status <= status_ready;
    end else if (last_half) begin
      active <= 1'b0;
      word <= '0;
      sequence_number <= sequence_number + 8'd1;
    end else if (active && !upper) begin
      word <= word + 4'd1;
    end
  end

  // STATUS HANDSHAKE
  // The request stays valid until the decoder has seen status_done, so a started status record is marked taken
  // until the request falls, which keeps it from being sent twice.
  always_ff @(posedge clk_record or negedge rst_n) begin
    if (!rst_n) begin
      status_taken <= 1'b0;
      status_done <= 1'b0;
    end else begin
      status_taken <= status_valid & (status_taken | (starting & status_ready));
      status_done <= last_half & is_status;
    end
  end

  assign record_done = last_half & ~is_status;

endmodule
