// ============================================================================
// reset_synchronizer.sv  Synchronous assert and release, early tap
// ============================================================================

module reset_synchronizer (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_early_n,
  output logic rst_out_n
);

  // Plain flops without a clear, so that assertion is synchronized too. The
  // second stage is the early reset of the ready flops, which therefore fall
  // one edge before the rest of the domain is reset.
  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_in_n};
  end

  // Scan bypass
  assign rst_early_n = test_mode ? rst_in_n : stage[1];
  assign rst_out_n   = test_mode ? rst_in_n : stage[2];

endmodule
