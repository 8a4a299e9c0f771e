// Highest link FIFO fill seen, held until a register write clears it.
module dcc_high_water (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [15:0][9:0]  fill,
  input  logic              clear,
  output logic [9:0]        high_water
);

  localparam logic [9:0] FILL_LIMIT = 10'd512;

  function automatic logic [9:0] maximum(input logic [9:0] first, input logic [9:0] second);
    return (first > second) ? first : second;
  endfunction

  // GROUP MAXIMA
  // The 16-input maximum is split over two cycles to meet the core period.
  logic [7:0][9:0] pair_max;
  logic [3:0][9:0] group_max;

  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    assign pair_max[pair] = maximum(fill[2*pair], fill[2*pair+1]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_max <= '0;
    end else begin
      for (int group = 0; group < 4; group++) begin
        group_max[group] <= maximum(pair_max[2*group], pair_max[2*group+1]);
      end
    end
  end

  // OVERALL MAXIMUM
  logic [9:0] half_max [2];
  logic [9:0] overall_max;
  logic [9:0] limited_max;
  logic       raise;

  assign half_max[0] = maximum(group_max[0], group_max[1]);
  assign half_max[1] = maximum(group_max[2], group_max[3]);
  assign overall_max = maximum(half_max[0], half_max[1]);
  assign limited_max = (overall_max > FILL_LIMIT) ? FILL_LIMIT : overall_max;
  assign raise = limited_max > high_water;

  // HIGH-WATER REGISTER
  logic clk_gated;

  dcc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(raise | clear),
    .test_enable(scan_en),
    .clk_gated(clk_gated)
  );

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      high_water <= '0;
    end else if (clear) begin
      high_water <= '0;
    end else begin
      high_water <= limited_max;
    end
  end

endmodule
