// Packing network: head word stage, baseline router and record accumulator.
module dcc_pack_network #(
  parameter int NET_WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       head_valid,
  input  logic [7:0][31:0] head_word,
  input  logic [15:0]      flush_cycles,
  output logic             stage_busy,    // a word in P1
  output logic [3:0]       stage_count,
  output logic [2:0]       fill,
  output logic             record_valid,
  output logic [3:0]       record_count,
  output logic [7:0][31:0] record_word
);

  localparam int INPUTS = (NET_WIDTH == 8) ? 8 : 4;

  // HEAD SELECTION
  logic [INPUTS-1:0]       input_valid;
  logic [INPUTS-1:0][31:0] input_word;
  logic                    half_clash;

  if (INPUTS == 8) begin : g_full
    assign input_valid = head_valid;
    assign input_word = head_word;
    assign half_clash = 1'b0;
  end else begin : g_half
    logic upper_half;

    // The read side serves one half of the macros per cycle, so the heads of the other half are never valid
    assign upper_half = |head_valid[7:4];
    assign input_valid = upper_half ? head_valid[7:4] : head_valid[3:0];
    assign input_word = upper_half ? head_word[7:4] : head_word[3:0];

    assign half_clash = upper_half & |head_valid[3:0];
  end

  // PREFIX COUNTS
  logic [INPUTS-1:0][2:0] input_prefix;
  logic [3:0]             input_count;

  always_comb begin
    input_count = '0;
    for (int i = 0; i < INPUTS; i++) begin
      input_prefix[i] = input_count[2:0];
      input_count = input_count + 4'(input_valid[i]);
    end
  end

  // STAGE P1
  logic [INPUTS-1:0]       stage_valid;
  logic [INPUTS-1:0][31:0] stage_word;
  logic [INPUTS-1:0][2:0]  stage_prefix;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_word <= '0;
      stage_prefix <= '0;
      stage_count <= '0;
    end else begin
      one_half_served: assert (!half_clash);
      stage_valid <= input_valid;
      stage_word <= input_word;
      stage_prefix <= input_prefix;
      stage_count <= input_count;
    end
  end

  assign stage_busy = |stage_valid;

  // STAGE P2 DESTINATIONS
  logic [3:0][7:0]       lane_valid;
  logic [2:0][7:0][2:0]  lane_dest;
  logic [3:0][7:0][31:0] lane_word;
  logic [2:0][3:0]       collision;

  for (genvar i = 0; i < 8; i++) begin : g_input
    if (i < INPUTS) begin : g_used
      assign lane_valid[0][i] = stage_valid[i];
      assign lane_dest[0][i] = fill + stage_prefix[i];
      assign lane_word[0][i] = stage_word[i];
    end else begin : g_unused
      assign lane_valid[0][i] = 1'b0;
      assign lane_dest[0][i] = '0;
      assign lane_word[0][i] = '0;
    end
  end

  // BASELINE NETWORK
  // Layer k steers by destination bit k, lowest first. Two words with adjacent destinations then always differ in
  // the bit that their shared switch uses, so any run of consecutive destinations passes without a collision.
  for (genvar layer = 0; layer < 3; layer++) begin : g_layer
    localparam int SIZE = 8 >> layer;

    for (genvar switch_index = 0; switch_index < 4; switch_index++) begin : g_switch
      localparam int GROUP = switch_index / (SIZE / 2);
      localparam int POSITION = switch_index % (SIZE / 2);
      localparam int IN_A = GROUP * SIZE + 2 * POSITION;
      localparam int IN_B = IN_A + 1;
      localparam int OUT_0 = 2 * GROUP * (SIZE / 2) + POSITION;
      localparam int OUT_1 = (2 * GROUP + 1) * (SIZE / 2) + POSITION;

      logic a_bit;
      logic b_bit;
      logic a_to_0;
      logic a_to_1;
      logic b_to_0;
      logic b_to_1;

      assign a_bit = lane_dest[layer][IN_A][layer];
      assign b_bit = lane_dest[layer][IN_B][layer];
      assign a_to_0 = lane_valid[layer][IN_A] & ~a_bit;
      assign a_to_1 = lane_valid[layer][IN_A] & a_bit;
      assign b_to_0 = lane_valid[layer][IN_B] & ~b_bit;
      assign b_to_1 = lane_valid[layer][IN_B] & b_bit;

      assign lane_valid[layer+1][OUT_0] = a_to_0 | b_to_0;
      assign lane_valid[layer+1][OUT_1] = a_to_1 | b_to_1;
      assign lane_word[layer+1][OUT_0] = a_to_0 ? lane_word[layer][IN_A] : lane_word[layer][IN_B];
      assign lane_word[layer+1][OUT_1] = a_to_1 ? lane_word[layer][IN_A] : lane_word[layer][IN_B];

      if (layer < 2) begin : g_dest
        assign lane_dest[layer+1][OUT_0] = a_to_0 ? lane_dest[layer][IN_A] : lane_dest[layer][IN_B];
        assign lane_dest[layer+1][OUT_1] = a_to_1 ? lane_dest[layer][IN_A] : lane_dest[layer][IN_B];
      end

      assign collision[layer][switch_index] = (a_to_0 & b_to_0) | (a_to_1 & b_to_1);
    end
  end

  // SLOT ORDER
  logic [7:0]       arrive_valid;
  logic [7:0][31:0] arrive_word;

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    localparam int OUTPUT = (slot % 2) * 4 + (slot / 2 % 2) * 2 + slot / 4;

    assign arrive_valid[slot] = lane_valid[3][OUTPUT];
    assign arrive_word[slot] = lane_word[3][OUTPUT];
  end

  // FLUSH TIMER
  logic [15:0] flush_start;
  logic [15:0] flush_timer;
  logic        flush;

  assign flush_start = (flush_cycles < 16'd16) ? 16'd15 : flush_cycles - 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_timer <= '0;
    end else if (stage_busy) begin
      flush_timer <= flush_start;
    end else if (flush_timer != '0) begin
      flush_timer <= flush_timer - 16'd1;
    end
  end

  assign flush = !stage_busy && flush_timer == '0 && fill != '0;

  // ACCUMULATOR
  logic [7:0][31:0] slot_word;
  logic [7:0]       below_fill;
  logic [3:0]       fill_sum;

  assign fill_sum = {1'b0, fill} + stage_count;
  assign below_fill = 8'((9'd1 << fill) - 9'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else begin
      no_collision: assert (collision == '0);
      if (flush) begin
        fill <= '0;
      end else begin
        fill <= fill_sum[2:0];
      end
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_accumulator
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_word[slot] <= '0;
      end else if (arrive_valid[slot]) begin
        slot_word[slot] <= arrive_word[slot];
      end
    end

    assign record_word[slot] = below_fill[slot] ? slot_word[slot] : arrive_word[slot];
  end

  // RECORD OUTPUT
  assign record_valid = fill_sum[3] | flush;
  assign record_count = fill_sum[3] ? 4'd8 : {1'b0, fill};

endmodule
