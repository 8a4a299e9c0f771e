// Four-state reset check: every output of dcc_chip is known after rst_n.
`timescale 1ns/1ps
module reset_x_tb;

  reg        clk_core = 1'b0;
  reg        rx_clk_a = 1'b0;
  reg        rx_clk_b = 1'b0;
  reg  [7:0] rx_a_data = 8'bx;
  reg  [7:0] rx_b_data = 8'bx;
  reg        rst_n = 1'bx;
  reg        cmd_in = 1'bx;
  reg        scan_en = 1'b0;
  wire [7:0] tx0_data;
  wire [7:0] tx1_data;
  wire       tx_fclk0;
  wire       tx_fclk1;
  wire       cmd_phase;
  integer    unknown = 0;
  integer    cycle;
  real       period_ns;

  dcc_chip dut (
    .clk_core(clk_core),
    .rx_clk_a(rx_clk_a),
    .rx_clk_b(rx_clk_b),
    .rx_a_data(rx_a_data),
    .rx_b_data(rx_b_data),
    .tx0_data(tx0_data),
    .tx1_data(tx1_data),
    .tx_fclk0(tx_fclk0),
    .tx_fclk1(tx_fclk1),
    .rst_n(rst_n),
    .cmd_in(cmd_in),
    .scan_en(scan_en),
    .cmd_phase(cmd_phase)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("no +period_ns for clk_core");
      $display("0 passed, 1 failed");
      $finish;
    end
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  always #12.5 rx_clk_a = ~rx_clk_a;
  always #12.3 rx_clk_b = ~rx_clk_b;

  // RESET FROM AN UNKNOWN START
  // Held for 30 core cycles, and judged from 10 cycles after release
  initial begin
    #40 rst_n = 1'b0;
    #(30.0 * period_ns) rst_n = 1'b1;
    cmd_in = 1'b1;
    rx_a_data = 8'h00;
    rx_b_data = 8'h00;
  end

  // OUTPUTS AFTER RESET
  // Sampled mid-cycle for 200 core cycles once every reset synchronizer has released.
  initial begin
    #(40.0 + 40.0 * period_ns);
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge clk_core);
      if ((^{tx0_data, tx1_data, tx_fclk0, tx_fclk1, cmd_phase}) === 1'bx) begin
        if (unknown < 10) begin
          $display("unknown output at %0t: tx0_data=%b tx1_data=%b tx_fclk0=%b tx_fclk1=%b cmd_phase=%b",
                   $time, tx0_data, tx1_data, tx_fclk0, tx_fclk1, cmd_phase);
        end
        unknown = unknown + 1;
      end
    end
    if (unknown == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("%0d cycles with an unknown output", unknown);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
