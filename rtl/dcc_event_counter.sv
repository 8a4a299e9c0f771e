// Saturating event counters on one gated clock, cleared together by a register write.
module dcc_event_counter #(
  parameter int COUNTERS = 2,
  parameter int WIDTH = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [COUNTERS-1:0]               event_pulse,
  input  logic                              clear,
  output logic [COUNTERS-1:0][WIDTH-1:0]    count
);

  // CLOCK GATE
  logic clk_gated;

  dcc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(|event_pulse | clear),
    .test_enable(scan_en),
    .clk_gated(clk_gated)
  );

  // COUNTERS
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic increment;

    assign increment = event_pulse[i] & ~&count[i];

    // A clear in the same cycle as an event wins
    always_ff @(posedge clk_gated or negedge rst_n) begin
      if (!rst_n) begin
        count[i] <= '0;
      end else if (clear) begin
        count[i] <= '0;
      end else begin
        count[i] <= count[i] + WIDTH'(increment);
      end
    end
  end

endmodule
