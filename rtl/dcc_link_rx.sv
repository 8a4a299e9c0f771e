// Link receiver on the ungated lane clock: DDR capture, comma alignment, symbol strobe and running disparity.
module dcc_link_rx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       soft_reset,
  input  logic       rx_data,
  input  logic       code_error,       // decoder verdict on symbol
  output logic [9:0] symbol,           // bit a in 9, bit j in 0
  output logic       disparity,        // running disparity ahead of symbol, 1 positive
  output logic       symbol_valid,     // one cycle per data symbol of an aligned link
  output logic       comma_seen,       // a K28.5 since the last data symbol
  output logic       aligned
);

  localparam logic [9:0] K28_5_MINUS = 10'b0011111010;
  localparam logic [9:0] K28_5_PLUS = 10'b1100000101;

  // DDR CAPTURE
  logic rise_bit;
  logic fall_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_bit <= 1'b0;
    end else begin
      rise_bit <= rx_data;
    end
  end

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_bit <= 1'b0;
    end else begin
      fall_bit <= rx_data;
    end
  end

  // WINDOW AND COMMA SEARCH
  // Two bits arrive per cycle, so a symbol ends at window bit 0 or 1. Checking both positions in each
  // of the five cycles of a symbol covers all ten bit offsets.
  logic [10:0] window;
  logic        comma_at_0;
  logic        comma_at_1;
  logic        comma_found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= {window[8:0], rise_bit, fall_bit};
    end
  end

  assign comma_at_0 = window[9:3] == 7'b0011111 || window[9:3] == 7'b1100000;
  assign comma_at_1 = window[10:4] == 7'b0011111 || window[10:4] == 7'b1100000;
  assign comma_found = comma_at_0 || comma_at_1;

  // SYMBOL STROBE
  logic [2:0] phase;
  logic       offset;
  logic       strobe;
  logic       offset_next;
  logic [9:0] symbol_next;
  logic       comma_next;

  assign strobe = comma_found || phase == 3'd4;
  assign offset_next = comma_at_1 || (offset && !comma_at_0);
  assign symbol_next = offset_next ? window[10:1] : window[9:0];
  assign comma_next = symbol_next == K28_5_MINUS || symbol_next == K28_5_PLUS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      offset <= 1'b0;
      symbol <= '0;
    end else if (strobe) begin
      phase <= '0;
      offset <= offset_next;
      symbol <= symbol_next;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // RUNNING DISPARITY
  // Updated from the outgoing symbol at each strobe, so it always holds the disparity ahead of symbol.
  // A code error leaves it unchanged. The data decoder also flags K28.5, which is therefore excepted.
  logic [2:0] ones_6b;
  logic [2:0] ones_4b;
  logic       disparity_6b;
  logic       disparity_next;
  logic       symbol_comma;

  assign symbol_comma = symbol == K28_5_MINUS || symbol == K28_5_PLUS;

  assign ones_6b = 3'(symbol[9]) + 3'(symbol[8]) + 3'(symbol[7]) + 3'(symbol[6]) + 3'(symbol[5]) + 3'(symbol[4]);
  assign ones_4b = 3'(symbol[3]) + 3'(symbol[2]) + 3'(symbol[1]) + 3'(symbol[0]);

  always_comb begin
    disparity_6b = disparity;
    if (ones_6b > 3'd3 || symbol[9:4] == 6'b000111) begin
      disparity_6b = 1'b1;
    end else if (ones_6b < 3'd3 || symbol[9:4] == 6'b111000) begin
      disparity_6b = 1'b0;
    end

    disparity_next = disparity_6b;
    if (ones_4b > 3'd2 || symbol[3:0] == 4'b0011) begin
      disparity_next = 1'b1;
    end else if (ones_4b < 3'd2 || symbol[3:0] == 4'b1100) begin
      disparity_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disparity <= 1'b0;
    end else if (strobe && (symbol_comma || !code_error)) begin
      disparity <= disparity_next;
    end
  end

  // ALIGNMENT
  // Any comma sequence moves the boundary, but only K28.5 aligns the link and ends a run of code errors.
  logic [1:0] error_run;
  logic       aligned_next;

  assign aligned_next = (strobe && comma_next) || (aligned && !(symbol_valid && code_error && error_run == 2'd3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_run <= '0;
      aligned <= 1'b0;
    end else if (soft_reset) begin
      error_run <= '0;
      aligned <= 1'b0;
    end else begin
      aligned <= aligned_next;
      if (strobe && comma_next) begin
        error_run <= '0;
      end else if (symbol_valid) begin
        error_run <= code_error ? error_run + 2'd1 : 2'd0;
      end
    end
  end

  // DATA STROBE AND COMMA FLAG
  // comma_seen clears on the cycle after a data strobe, so the deframer samples it with that symbol.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
      comma_seen <= 1'b0;
    end else if (soft_reset) begin
      symbol_valid <= 1'b0;
      comma_seen <= 1'b0;
    end else begin
      symbol_valid <= strobe && !comma_next && aligned_next;
      if (strobe && comma_next) begin
        comma_seen <= 1'b1;
      end else if (symbol_valid) begin
        comma_seen <= 1'b0;
      end
    end
  end

endmodule
