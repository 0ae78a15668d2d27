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

  // rnd(6585 * value, SHIFT) with 6585 = 2^13 - 2^11 + 2^9 - 2^6 - 2^3 + 1.
  // The three subtracted terms enter inverted, so their increments of one
  // join the rounding half in a single constant.
  localparam int FULL = IN_WIDTH + 14;
  localparam logic [FULL-1:0] HALF = FULL'(1) << (SHIFT - 1);
  localparam logic [FULL-1:0] CONSTANT = HALF + FULL'(3);

  logic signed [FULL-1:0] extended;
  logic [FULL-1:0] term_13;
  logic [FULL-1:0] term_11;
  logic [FULL-1:0] term_9;
  logic [FULL-1:0] term_6;
  logic [FULL-1:0] term_3;
  logic [FULL-1:0] term_0;
  logic [FULL-1:0] sum_a;
  logic [FULL-1:0] carry_a;
  logic [FULL-1:0] sum_b;
  logic [FULL-1:0] carry_b;
  logic [FULL-1:0] sum_c;
  logic [FULL-1:0] carry_c;
  logic [FULL-1:0] sum_d;
  logic [FULL-1:0] carry_d;
  logic [FULL-1:0] sum_vector;
  logic [FULL-1:0] carry_vector;
  logic signed [FULL-1:0] total;

  assign extended = FULL'(value);

  // Shifted copies
  assign term_13 = extended << 13;
  assign term_11 = ~(extended << 11);
  assign term_9 = extended << 9;
  assign term_6 = ~(extended << 6);
  assign term_3 = ~(extended << 3);
  assign term_0 = extended;

  // Six to four
  assign sum_a = term_13 ^ term_11 ^ term_9;
  assign carry_a = ((term_13 & term_11) | (term_13 & term_9) | (term_11 & term_9)) << 1;
  assign sum_b = term_6 ^ term_3 ^ term_0;
  assign carry_b = ((term_6 & term_3) | (term_6 & term_0) | (term_3 & term_0)) << 1;

  // Four to three
  assign sum_c = sum_a ^ carry_a ^ sum_b;
  assign carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;

  // Three to two
  assign sum_d = sum_c ^ carry_c ^ carry_b;
  assign carry_d = ((sum_c & carry_c) | (sum_c & carry_b) | (carry_c & carry_b)) << 1;

  // Constant
  always_ff @(posedge clk) begin
    sum_vector <= sum_d ^ carry_d ^ CONSTANT;
    carry_vector <= ((sum_d & carry_d) | (sum_d & CONSTANT) | (carry_d & CONSTANT)) << 1;
  end

  // Final sum and shift
  assign total = sum_vector + carry_vector;

  always_ff @(posedge clk) begin
    product <= OUT_WIDTH'(total >>> SHIFT);
  end

endmodule
