// ============================================================================
// bsr_rst_sync.sv
// Reset synchronizer, synchronous assertion and release
// ============================================================================

module bsr_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [2:0] stage;

  // Assertion is synchronized too, so that the ready and valid outputs that
  // this reset gates change only at a clock edge.
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_in_n};
  end

  assign rst_out_n = test_mode ? rst_in_n : stage[2];

endmodule
