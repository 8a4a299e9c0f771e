// Link deframer on the gated lane clock: 8b10b decode, frame parser and epoch extension.
module dcc_deframer #(
  parameter logic [3:0] LINK_ID = 4'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic [9:0]  symbol,
  input  logic        disparity,
  input  logic        symbol_valid,
  input  logic        comma_seen,
  input  logic        link_mask,
  output logic        code_error,
  output logic        busy,
  output logic        word_valid,
  output logic [31:0] word,
  output logic        error_toggle
);

  // DECODE
  logic [7:0] data;
  logic       disparity_error;
  logic       symbol_error;

  dcc_decode_8b10b u_decode (
    .group(symbol),
    .disparity(disparity),
    .data(data),
    .code_error(code_error),
    .disparity_error(disparity_error)
  );

  assign symbol_error = code_error || disparity_error;

  // FRAME PARSER
  // Every action is qualified by symbol_valid or comma_seen, because the lane gate also opens for the
  // other links and for the FIFO.
  logic [1:0]  position;               // bytes held of the frame in progress
  logic        framing;                // cleared by a symbol error until the next comma
  logic [3:0]  frame_type;
  logic [11:0] hit;
  logic [7:0]  fine;
  logic [7:0]  epoch;
  logic        take;
  logic [1:0]  slot;
  logic        frame_end;
  logic        hit_end;
  logic        marker_end;
  logic        frame_cut;
  logic        frame_error;
  logic        line_error;

  assign take = symbol_valid && !symbol_error && (framing || comma_seen);
  assign slot = comma_seen ? 2'd0 : position;
  assign frame_end = take && slot == 2'd2;
  assign hit_end = frame_end && frame_type == 4'h1;
  assign marker_end = frame_end && frame_type == 4'h2;

  // A frame cut by a comma is closed on the first gated edge after the comma strobe, which the open
  // gate of a partial frame provides. Its count never meets a symbol count, which comes 5 cycles later.
  assign frame_cut = comma_seen && position != 2'd0;
  assign frame_error = frame_end && !hit_end && (!marker_end || hit[7:0] != epoch + 8'd1);
  assign line_error = (symbol_valid && symbol_error) || frame_cut || frame_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      framing <= 1'b0;
      epoch <= '0;
      word_valid <= 1'b0;
    end else if (soft_reset) begin
      position <= '0;
      framing <= 1'b0;
      epoch <= '0;
      word_valid <= 1'b0;
    end else begin
      if (symbol_valid && symbol_error) begin
        position <= '0;
        framing <= 1'b0;
      end else if (take) begin
        position <= slot == 2'd2 ? 2'd0 : slot + 2'd1;
        framing <= 1'b1;
      end else if (frame_cut) begin
        position <= '0;
      end

      if (marker_end) begin
        epoch <= hit[7:0];
      end

      word_valid <= hit_end && !link_mask;
    end
  end

  // FRAME BYTES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_type <= '0;
      hit <= '0;
      fine <= '0;
    end else if (take) begin
      case (slot)
        2'd0: {frame_type, hit[11:8]} <= data;
        2'd1: hit[7:0] <= data;
        default: fine <= data;
      endcase
    end
  end

  // LINE ERRORS
  // The toggle ignores the soft reset: the core counts its edges, and a cleared toggle would count as
  // an error.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_toggle <= 1'b0;
    end else if (line_error && !soft_reset) begin
      error_toggle <= !error_toggle;
    end
  end

  assign busy = position != 2'd0 || word_valid;
  assign word = {LINK_ID, hit, epoch, fine};

endmodule
