// Input lane: eight link receivers, eight deframers behind one lane clock gate, and the soft-reset handshake.
module dcc_lane #(
  parameter int FIRST_LINK = 0
) (
  input  logic             clk_rx,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       rx_data,
  input  logic             request,
  output logic             acknowledge,
  input  logic [7:0]       link_mask,
  input  logic             fifo_busy,
  output logic             clk_gated,
  output logic             soft_reset,
  output logic [7:0]       word_valid,
  output logic [7:0][31:0] word,
  output logic [7:0]       error_toggle,
  output logic [7:0]       aligned,
  output logic             active
);

  // SOFT RESET HANDSHAKE
  // The acknowledge follows soft_reset by one cycle, at the edge that first applies the reset to both
  // the ungated and the gated logic.
  logic request_sync;

  dcc_sync u_request_sync (
    .clk(clk_rx),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  always_ff @(posedge clk_rx or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      soft_reset <= request_sync;
      acknowledge <= soft_reset;
    end
  end

  // LINK MASK
  logic [7:0] link_mask_sync;

  dcc_sync #(
    .WIDTH(8)
  ) u_mask_sync (
    .clk(clk_rx),
    .rst_n(rst_n),
    .d(link_mask),
    .q(link_mask_sync)
  );

  // LINKS
  logic [7:0]       symbol_valid;
  logic [7:0]       busy;

  for (genvar link = 0; link < 8; link++) begin : g_link
    logic [9:0] symbol;
    logic       disparity;
    logic       comma_seen;
    logic       code_error;

    dcc_link_rx u_rx (
      .clk(clk_rx),
      .rst_n(rst_n),
      .soft_reset(soft_reset),
      .rx_data(rx_data[link]),
      .code_error(code_error),
      .symbol(symbol),
      .disparity(disparity),
      .symbol_valid(symbol_valid[link]),
      .comma_seen(comma_seen),
      .aligned(aligned[link])
    );

    dcc_deframer #(
      .LINK_ID(4'(FIRST_LINK + link))
    ) u_deframer (
      .clk(clk_gated),
      .rst_n(rst_n),
      .soft_reset(soft_reset),
      .symbol(symbol),
      .disparity(disparity),
      .symbol_valid(symbol_valid[link]),
      .comma_seen(comma_seen),
      .link_mask(link_mask_sync[link]),
      .code_error(code_error),
      .busy(busy[link]),
      .word_valid(word_valid[link]),
      .word(word[link]),
      .error_toggle(error_toggle[link])
    );
  end

  // LANE CLOCK GATE
  // symbol_valid is a register of the ungated receiver, so the gate latch takes it in the low phase
  // after the strobe and the deframer sees the held symbol on the next edge.
  logic gate_enable;

  assign gate_enable = |symbol_valid || |busy || fifo_busy || soft_reset;

  dcc_clock_gate u_gate (
    .clk(clk_rx),
    .enable(gate_enable),
    .test_enable(scan_en),
    .clk_gated(clk_gated)
  );

  // ACTIVITY FLAG
  always_ff @(posedge clk_rx or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= gate_enable;
    end
  end

endmodule
