// Reset synchronizer: asynchronous assertion, synchronous release.
module dcc_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_en,
  output logic rst_out_n
);

  logic [STAGES-1:0] chain;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      chain <= '0;
    end else begin
      chain <= {chain[STAGES-2:0], 1'b1};
    end
  end

  // Held inactive in scan shift so that the chains see no reset
  assign rst_out_n = chain[STAGES-1] | scan_en;

endmodule
