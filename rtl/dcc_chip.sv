// Full chip: pad ring around the concentrator core.
module dcc_chip (
  input  wire       clk_core,
  input  wire       rx_clk_a,
  input  wire       rx_clk_b,
  input  wire [7:0] rx_a_data,
  input  wire [7:0] rx_b_data,
  output wire [7:0] tx0_data,
  output wire [7:0] tx1_data,
  output wire       tx_fclk0,
  output wire       tx_fclk1,
  input  wire       rst_n,
  input  wire       cmd_in,
  input  wire       scan_en,
  output wire       cmd_phase
);

  wire       core_clk_core;
  wire       core_rx_clk_a;
  wire       core_rx_clk_b;
  wire [7:0] core_rx_a_data;
  wire [7:0] core_rx_b_data;
  wire [7:0] core_tx0_data;
  wire [7:0] core_tx1_data;
  wire       core_tx_fclk0;
  wire       core_tx_fclk1;
  wire       core_rst_n;
  wire       core_cmd_in;
  wire       core_scan_en;
  wire       core_cmd_phase;

  // CORE
  dcc_core u_core (
    .clk_core(core_clk_core),
    .rx_clk_a(core_rx_clk_a),
    .rx_clk_b(core_rx_clk_b),
    .rst_n(core_rst_n),
    .scan_en(core_scan_en),
    .rx_a_data(core_rx_a_data),
    .rx_b_data(core_rx_b_data),
    .cmd_in(core_cmd_in),
    .tx0_data(core_tx0_data),
    .tx1_data(core_tx1_data),
    .cmd_phase(core_cmd_phase)
  );

  // FORWARDED CLOCKS
  dcc_clock_invert u_fclk0_invert (
    .clk(core_clk_core),
    .clk_inverted(core_tx_fclk0)
  );

  dcc_clock_invert u_fclk1_invert (
    .clk(core_clk_core),
    .clk_inverted(core_tx_fclk1)
  );

  // WEST EDGE
  dcc_pad_supply #(.KIND("VSS")) u_pad_west_vss0 ();
  dcc_pad_supply #(.KIND("VDD")) u_pad_west_vdd0 ();
  dcc_pad_supply #(.KIND("IOVSS")) u_pad_west_iovss0 ();
  dcc_pad_supply #(.KIND("IOVDD")) u_pad_west_iovdd0 ();
  dcc_pad_in u_pad_rx_a_data0 (.pad(rx_a_data[0]), .core(core_rx_a_data[0]));
  dcc_pad_in u_pad_rx_a_data1 (.pad(rx_a_data[1]), .core(core_rx_a_data[1]));
  dcc_pad_in u_pad_rx_a_data2 (.pad(rx_a_data[2]), .core(core_rx_a_data[2]));
  dcc_pad_in u_pad_rx_a_data3 (.pad(rx_a_data[3]), .core(core_rx_a_data[3]));
  dcc_pad_in u_pad_rx_clk_a (.pad(rx_clk_a), .core(core_rx_clk_a));
  dcc_pad_in u_pad_rx_a_data4 (.pad(rx_a_data[4]), .core(core_rx_a_data[4]));
  dcc_pad_in u_pad_rx_a_data5 (.pad(rx_a_data[5]), .core(core_rx_a_data[5]));
  dcc_pad_in u_pad_rx_a_data6 (.pad(rx_a_data[6]), .core(core_rx_a_data[6]));
  dcc_pad_in u_pad_rx_a_data7 (.pad(rx_a_data[7]), .core(core_rx_a_data[7]));
  dcc_pad_supply #(.KIND("IOVDD")) u_pad_west_iovdd1 ();
  dcc_pad_supply #(.KIND("IOVSS")) u_pad_west_iovss1 ();
  dcc_pad_supply #(.KIND("VDD")) u_pad_west_vdd1 ();
  dcc_pad_supply #(.KIND("VSS")) u_pad_west_vss1 ();

  // SOUTH EDGE
  dcc_pad_supply #(.KIND("VSS")) u_pad_south_vss0 ();
  dcc_pad_supply #(.KIND("VDD")) u_pad_south_vdd0 ();
  dcc_pad_supply #(.KIND("IOVSS")) u_pad_south_iovss0 ();
  dcc_pad_supply #(.KIND("IOVDD")) u_pad_south_iovdd0 ();
  dcc_pad_in u_pad_rx_b_data0 (.pad(rx_b_data[0]), .core(core_rx_b_data[0]));
  dcc_pad_in u_pad_rx_b_data1 (.pad(rx_b_data[1]), .core(core_rx_b_data[1]));
  dcc_pad_in u_pad_rx_b_data2 (.pad(rx_b_data[2]), .core(core_rx_b_data[2]));
  dcc_pad_in u_pad_rx_b_data3 (.pad(rx_b_data[3]), .core(core_rx_b_data[3]));
  dcc_pad_in u_pad_rx_clk_b (.pad(rx_clk_b), .core(core_rx_clk_b));
  dcc_pad_in u_pad_rx_b_data4 (.pad(rx_b_data[4]), .core(core_rx_b_data[4]));
  dcc_pad_in u_pad_rx_b_data5 (.pad(rx_b_data[5]), .core(core_rx_b_data[5]));
  dcc_pad_in u_pad_rx_b_data6 (.pad(rx_b_data[6]), .core(core_rx_b_data[6]));
  dcc_pad_in u_pad_rx_b_data7 (.pad(rx_b_data[7]), .core(core_rx_b_data[7]));
  dcc_pad_supply #(.KIND("IOVDD")) u_pad_south_iovdd1 ();
  dcc_pad_supply #(.KIND("IOVSS")) u_pad_south_iovss1 ();
  dcc_pad_supply #(.KIND("VDD")) u_pad_south_vdd1 ();
  dcc_pad_supply #(.KIND("VSS")) u_pad_south_vss1 ();

  // EAST EDGE
  dcc_pad_supply #(.KIND("VSS")) u_pad_east_vss0 ();
  dcc_pad_supply #(.KIND("VDD")) u_pad_east_vdd0 ();
  dcc_pad_supply #(.KIND("IOVSS")) u_pad_east_iovss0 ();
  dcc_pad_supply #(.KIND("IOVDD")) u_pad_east_iovdd0 ();
  dcc_pad_out u_pad_tx0_data0 (.core(core_tx0_data[0]), .pad(tx0_data[0]));
  dcc_pad_out u_pad_tx0_data1 (.core(core_tx0_data[1]), .pad(tx0_data[1]));
  dcc_pad_out u_pad_tx0_data2 (.core(core_tx0_data[2]), .pad(tx0_data[2]));
  dcc_pad_out u_pad_tx0_data3 (.core(core_tx0_data[3]), .pad(tx0_data[3]));
  dcc_pad_out u_pad_tx_fclk0 (.core(core_tx_fclk0), .pad(tx_fclk0));
  dcc_pad_out u_pad_tx0_data4 (.core(core_tx0_data[4]), .pad(tx0_data[4]));
  dcc_pad_out u_pad_tx0_data5 (.core(core_tx0_data[5]), .pad(tx0_data[5]));
  dcc_pad_out u_pad_tx0_data6 (.core(core_tx0_data[6]), .pad(tx0_data[6]));
  dcc_pad_out u_pad_tx0_data7 (.core(core_tx0_data[7]), .pad(tx0_data[7]));
  dcc_pad_supply #(.KIND("IOVDD")) u_pad_east_iovdd1 ();
  dcc_pad_supply #(.KIND("IOVSS")) u_pad_east_iovss1 ();
  dcc_pad_supply #(.KIND("VDD")) u_pad_east_vdd1 ();
  dcc_pad_supply #(.KIND("VSS")) u_pad_east_vss1 ();

  // NORTH EDGE
  dcc_pad_supply #(.KIND("VSS")) u_pad_north_vss0 ();
  dcc_pad_supply #(.KIND("VDD")) u_pad_north_vdd0 ();
  dcc_pad_supply #(.KIND("IOVSS")) u_pad_north_iovss0 ();
  dcc_pad_supply #(.KIND("IOVDD")) u_pad_north_iovdd0 ();
  dcc_pad_in u_pad_rst_n (.pad(rst_n), .core(core_rst_n));
  dcc_pad_in u_pad_cmd_in (.pad(cmd_in), .core(core_cmd_in));
  dcc_pad_in u_pad_scan_en (.pad(scan_en), .core(core_scan_en));
  dcc_pad_out u_pad_cmd_phase (.core(core_cmd_phase), .pad(cmd_phase));
  dcc_pad_in u_pad_clk_core (.pad(clk_core), .core(core_clk_core));
  dcc_pad_out u_pad_tx1_data0 (.core(core_tx1_data[0]), .pad(tx1_data[0]));
  dcc_pad_out u_pad_tx1_data1 (.core(core_tx1_data[1]), .pad(tx1_data[1]));
  dcc_pad_out u_pad_tx1_data2 (.core(core_tx1_data[2]), .pad(tx1_data[2]));
  dcc_pad_out u_pad_tx1_data3 (.core(core_tx1_data[3]), .pad(tx1_data[3]));
  dcc_pad_out u_pad_tx_fclk1 (.core(core_tx_fclk1), .pad(tx_fclk1));
  dcc_pad_out u_pad_tx1_data4 (.core(core_tx1_data[4]), .pad(tx1_data[4]));
  dcc_pad_out u_pad_tx1_data5 (.core(core_tx1_data[5]), .pad(tx1_data[5]));
  dcc_pad_out u_pad_tx1_data6 (.core(core_tx1_data[6]), .pad(tx1_data[6]));
  dcc_pad_out u_pad_tx1_data7 (.core(core_tx1_data[7]), .pad(tx1_data[7]));
  dcc_pad_supply #(.KIND("IOVDD")) u_pad_north_iovdd1 ();
  dcc_pad_supply #(.KIND("IOVSS")) u_pad_north_iovss1 ();
  dcc_pad_supply #(.KIND("VDD")) u_pad_north_vdd1 ();
  dcc_pad_supply #(.KIND("VSS")) u_pad_north_vss1 ();

endmodule
