// Clock inverter for a forwarded clock, one per output lane.
module dcc_clock_invert (
  input  logic clk,
  output logic clk_inverted
);

  sg13g2_inv_4 u_cell (
    .A(clk),
    .Y(clk_inverted)
  );

endmodule
