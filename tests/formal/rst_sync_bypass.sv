// ============================================================================
// rst_sync_bypass.sv
// Test-mode bypass of the reset synchronizer
// ============================================================================

module rst_sync_bypass (
  input logic clk,
  input logic rst_in_n,
  input logic test_mode
);

  logic rst_out_n;

  bsr_rst_sync u_sync (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (rst_out_n)
  );

  // In test mode the output is the input, whatever the stages hold
  always_comb begin
    if (test_mode)
      assert (rst_out_n == rst_in_n);
  end

endmodule
