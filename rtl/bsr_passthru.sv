// ============================================================================
// bsr_passthru.sv
// Two pipeline stages of the review-image bus
// ============================================================================

module bsr_passthru (
  input  logic         clk,
  input  logic [255:0] pt_in,
  output logic [255:0] pt_out
);

  logic [255:0] south_stage;
  logic [255:0] north_stage;

  // Placed near the south and north pins, not reset
  always_ff @(posedge clk) begin
    south_stage <= pt_in;
    north_stage <= south_stage;
  end

  assign pt_out = north_stage;

endmodule
