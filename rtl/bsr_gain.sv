// ============================================================================
// bsr_gain.sv
// Anticausal gain product, two pipeline stages
// ============================================================================

module bsr_gain #(
  parameter int IN_WIDTH  = 20,
  parameter int SHIFT     = 12,
  parameter int OUT_WIDTH = 21
) (
  input  logic                        clk,
  input  logic signed [IN_WIDTH-1:0]  value,
  output logic signed [OUT_WIDTH-1:0] product
);

  // rnd(6585 * value, SHIFT) with 6585 = 2^13 - 2^11 + 2^9 - 2^6 - 2^3 + 1
  localparam int FULL = IN_WIDTH + 14;
  localparam logic signed [FULL-1:0] HALF = FULL'(1) <<< (SHIFT - 1);

  logic signed [FULL-1:0] extended;
  logic signed [FULL-1:0] upper_sum;
  logic signed [FULL-1:0] lower_sum;
  logic signed [FULL-1:0] total;

  assign extended = FULL'(value);

  // Partial sums
  always_ff @(posedge clk) begin
    upper_sum <= (extended <<< 13) - (extended <<< 11) + (extended <<< 9);
    lower_sum <= extended + HALF - (extended <<< 6) - (extended <<< 3);
  end

  // Final sum and shift
  assign total = upper_sum + lower_sum;

  always_ff @(posedge clk) begin
    product <= OUT_WIDTH'(total >>> SHIFT);
  end

endmodule
