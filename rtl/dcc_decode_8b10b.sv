// 8b10b data code-group decoder with code and disparity checks.
module dcc_decode_8b10b (
  input  logic [9:0] group,            // bit a in 9, bit j in 0
  input  logic       disparity,        // running disparity ahead of the group, 1 positive
  output logic [7:0] data,             // HGFEDCBA
  output logic       code_error,
  output logic       disparity_error
);

  localparam logic [1:0] NONE = 2'b00;
  localparam logic [1:0] MINUS = 2'b01;
  localparam logic [1:0] PLUS = 2'b10;
  localparam logic [1:0] BOTH = 2'b11;

  // 5B/6B SUB-BLOCK
  // Each code carries EDCBA and the running-disparity columns it belongs to (bit 0 RD-, bit 1 RD+).
  logic [6:0] code_6b;
  logic [4:0] value_5b;
  logic [1:0] column_6b;
  logic       flips_6b;

  always_comb begin
    case (group[9:4])
      6'b100111: code_6b = {5'd0, MINUS};
      6'b011000: code_6b = {5'd0, PLUS};
      6'b011101: code_6b = {5'd1, MINUS};
      6'b100010: code_6b = {5'd1, PLUS};
      6'b101101: code_6b = {5'd2, MINUS};
      6'b010010: code_6b = {5'd2, PLUS};
      6'b110001: code_6b = {5'd3, BOTH};
      6'b110101: code_6b = {5'd4, MINUS};
      6'b001010: code_6b = {5'd4, PLUS};
      6'b101001: code_6b = {5'd5, BOTH};
      6'b011001: code_6b = {5'd6, BOTH};
      6'b111000: code_6b = {5'd7, MINUS};
      6'b000111: code_6b = {5'd7, PLUS};
      6'b111001: code_6b = {5'd8, MINUS};
      6'b000110: code_6b = {5'd8, PLUS};
      6'b100101: code_6b = {5'd9, BOTH};
      6'b010101: code_6b = {5'd10, BOTH};
      6'b110100: code_6b = {5'd11, BOTH};
      6'b001101: code_6b = {5'd12, BOTH};
      6'b101100: code_6b = {5'd13, BOTH};
      6'b011100: code_6b = {5'd14, BOTH};
      6'b010111: code_6b = {5'd15, MINUS};
      6'b101000: code_6b = {5'd15, PLUS};
      6'b011011: code_6b = {5'd16, MINUS};
      6'b100100: code_6b = {5'd16, PLUS};
      6'b100011: code_6b = {5'd17, BOTH};
      6'b010011: code_6b = {5'd18, BOTH};
      6'b110010: code_6b = {5'd19, BOTH};
      6'b001011: code_6b = {5'd20, BOTH};
      6'b101010: code_6b = {5'd21, BOTH};
      6'b011010: code_6b = {5'd22, BOTH};
      6'b111010: code_6b = {5'd23, MINUS};
      6'b000101: code_6b = {5'd23, PLUS};
      6'b110011: code_6b = {5'd24, MINUS};
      6'b001100: code_6b = {5'd24, PLUS};
      6'b100110: code_6b = {5'd25, BOTH};
      6'b010110: code_6b = {5'd26, BOTH};
      6'b110110: code_6b = {5'd27, MINUS};
      6'b001001: code_6b = {5'd27, PLUS};
      6'b001110: code_6b = {5'd28, BOTH};
      6'b101110: code_6b = {5'd29, MINUS};
      6'b010001: code_6b = {5'd29, PLUS};
      6'b011110: code_6b = {5'd30, MINUS};
      6'b100001: code_6b = {5'd30, PLUS};
      6'b101011: code_6b = {5'd31, MINUS};
      6'b010100: code_6b = {5'd31, PLUS};
      default: code_6b = {5'd0, NONE};
    endcase
  end

  assign value_5b = code_6b[6:2];
  assign column_6b = code_6b[1:0];

  // A code of one column only has a disparity of 2 and flips the running disparity, except D.7.
  assign flips_6b = (column_6b == MINUS || column_6b == PLUS) && value_5b != 5'd7;

  // 3B/4B SUB-BLOCK
  logic [4:0] code_4b;
  logic [2:0] value_3b;
  logic [1:0] column_4b;
  logic       primary_7;
  logic       alternate_7;

  always_comb begin
    case (group[3:0])
      4'b1011: code_4b = {3'd0, MINUS};
      4'b0100: code_4b = {3'd0, PLUS};
      4'b1001: code_4b = {3'd1, BOTH};
      4'b0101: code_4b = {3'd2, BOTH};
      4'b1100: code_4b = {3'd3, MINUS};
      4'b0011: code_4b = {3'd3, PLUS};
      4'b1101: code_4b = {3'd4, MINUS};
      4'b0010: code_4b = {3'd4, PLUS};
      4'b1010: code_4b = {3'd5, BOTH};
      4'b0110: code_4b = {3'd6, BOTH};
      4'b1110: code_4b = {3'd7, MINUS};
      4'b0001: code_4b = {3'd7, PLUS};
      4'b0111: code_4b = {3'd7, MINUS};
      4'b1000: code_4b = {3'd7, PLUS};
      default: code_4b = {3'd0, NONE};
    endcase
  end

  assign value_3b = code_4b[4:2];
  assign column_4b = code_4b[1:0];
  assign primary_7 = group[3:0] == 4'b1110 || group[3:0] == 4'b0001;
  assign alternate_7 = group[3:0] == 4'b0111 || group[3:0] == 4'b1000;

  // D.x.A7 replaces D.x.P7 for x = 17, 18, 20 at RD- and x = 11, 13, 14 at RD+
  logic alternate_minus;
  logic alternate_plus;

  assign alternate_minus = value_5b == 5'd17 || value_5b == 5'd18 || value_5b == 5'd20;
  assign alternate_plus = value_5b == 5'd11 || value_5b == 5'd13 || value_5b == 5'd14;

  // COLUMN CHECK
  // A group belongs to the column of running disparity r when its 6b code is in column r and its 4b
  // code is in the column of the disparity after the 6b code.
  logic [1:0] in_column;
  logic [1:0] disparity_4b;
  logic [1:0] alternate;

  for (genvar r = 0; r < 2; r++) begin : g_column
    assign disparity_4b[r] = flips_6b ^ (r == 1);
    assign alternate[r] = disparity_4b[r] ? alternate_plus : alternate_minus;
    assign in_column[r] = column_6b[r] && column_4b[disparity_4b[r]] && !(primary_7 && alternate[r]) && !(alternate_7 && !alternate[r]);
  end

  assign data = {value_3b, value_5b};
  assign code_error = in_column == 2'b00;
  assign disparity_error = !in_column[disparity] && in_column[!disparity];

endmodule
