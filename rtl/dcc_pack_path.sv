// Packing path: read credits, packing network, record buffer and output framer.
module dcc_pack_path #(
  parameter int NET_WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       head_valid,
  input  logic [7:0][31:0] head_word,
  input  logic [7:0]       read_pending,
  output logic [7:0]       read_enable,
  input  logic [15:0]      flush_cycles,
  input  logic [15:0]      epoch,
  input  logic             status_valid,
  input  logic [7:0][31:0] status_words,
  output logic             status_done,
  output logic [15:0]      tx_half
);

  localparam int INPUTS = (NET_WIDTH == 8) ? 8 : 4;

  function automatic logic [3:0] ones(input logic [7:0] bits);
    ones = '0;
    for (int i = 0; i < 8; i++) begin
      ones = ones + 4'(bits[i]);
    end
  endfunction

  // PACKING CLOCK
  logic             clk_pack;
  logic             pack_enable;
  logic             stage_busy;
  logic [3:0]       stage_count;
  logic [2:0]       fill;
  logic             record_valid;
  logic [3:0]       record_count;
  logic [7:0][31:0] record_word;
  logic [2:0]       occupancy;
  logic             head_ready;
  logic [3:0]       head_count;
  logic [7:0][31:0] head_record;
  logic             record_done;
  logic             reads_held;

  // The flush timer runs only while fill is above zero, so the fill term keeps a partial record's clock running
  assign pack_enable = |head_valid | stage_busy | fill != '0 | head_ready | reads_held;

  dcc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(pack_enable),
    .test_enable(scan_en),
    .clk_gated(clk_pack)
  );

  // READ CREDITS
  // Every word that is or may be on its way is counted, with no credit taken for the framer's pops. One buffer
  // entry stays in reserve because a flush may close a partial record before the words in flight arrive.
  logic [5:0] committed;
  logic [5:0] room;
  logic       grant;

  assign committed = 6'(fill) + 6'(stage_count) + 6'(ones(head_valid)) + 6'(ones(read_pending))
                   + 6'(ones(read_enable)) + 6'(INPUTS);
  assign room = (occupancy < 3'd3) ? {3'(3'd3 - occupancy), 3'd0} : 6'd0;
  assign grant = committed <= room;

  if (INPUTS == 8) begin : g_read_full
    // Reads stay enabled while the branch is idle, so this register can sit behind the packing clock gate
    assign reads_held = ~&read_enable;

    always_ff @(posedge clk_pack or negedge rst_n) begin
      if (!rst_n) begin
        read_enable <= '0;
      end else begin
        read_enable <= {8{grant}};
      end
    end
  end else begin : g_read_half
    // The halves alternate on every cycle, idle or not, so these registers use the ungated clock
    logic phase;

    assign reads_held = 1'b0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase <= 1'b0;
        read_enable <= '0;
      end else begin
        phase <= ~phase;
        read_enable <= grant ? (phase ? 8'h0F : 8'hF0) : 8'h00;
      end
    end
  end

  // PACKING NETWORK
  dcc_pack_network #(
    .NET_WIDTH(NET_WIDTH)
  ) u_pack_network (
    .clk(clk_pack),
    .rst_n(rst_n),
    .head_valid(head_valid),
    .head_word(head_word),
    .flush_cycles(flush_cycles),
    .stage_busy(stage_busy),
    .stage_count(stage_count),
    .fill(fill),
    .record_valid(record_valid),
    .record_count(record_count),
    .record_word(record_word)
  );

  // RECORD BUFFER
  dcc_record_buffer u_record_buffer (
    .clk(clk_pack),
    .rst_n(rst_n),
    .push(record_valid),
    .push_count(record_count),
    .push_word(record_word),
    .pop(record_done),
    .occupancy(occupancy),
    .head_ready(head_ready),
    .head_count(head_count),
    .head_word(head_record)
  );

  // OUTPUT FRAMER
  dcc_out_framer u_out_framer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .record_ready(head_ready),
    .record_count(head_count),
    .record_word(head_record),
    .record_done(record_done),
    .epoch(epoch),
    .status_valid(status_valid),
    .status_words(status_words),
    .status_done(status_done),
    .tx_half(tx_half)
  );

endmodule
