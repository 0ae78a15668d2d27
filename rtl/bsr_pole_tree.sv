// ============================================================================
// bsr_pole_tree.sv
// Carry-save tree of one pole recursion step
// ============================================================================

module bsr_pole_tree #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0]    state,
  input  logic [WIDTH-1:0]    addend,
  output logic [WIDTH+13:0]   sum_vector,
  output logic [WIDTH+13:0]   carry_vector
);

  // The two outputs add up to (addend << 14) - 4390 * state + 8192. With
  // -4390 s = ~s<<12 + ~s<<8 + ~s<<5 + ~s<<3 + s<<1 + 4392, the constants
  // and the rounding half fill the low 14 bits of the addend term.
  localparam int TOTAL = WIDTH + 14;
  localparam logic [13:0] OFFSET = 14'd12584;

  logic [TOTAL-1:0] extended;
  logic [TOTAL-1:0] inverted;
  logic [TOTAL-1:0] term_12;
  logic [TOTAL-1:0] term_8;
  logic [TOTAL-1:0] term_5;
  logic [TOTAL-1:0] term_3;
  logic [TOTAL-1:0] term_1;
  logic [TOTAL-1:0] term_addend;
  logic [TOTAL-1:0] sum_a;
  logic [TOTAL-1:0] carry_a;
  logic [TOTAL-1:0] sum_b;
  logic [TOTAL-1:0] carry_b;
  logic [TOTAL-1:0] sum_c;
  logic [TOTAL-1:0] carry_c;

  // Shifted copies
  assign extended = {{14{state[WIDTH-1]}}, state};
  assign inverted = ~extended;
  assign term_12 = inverted << 12;
  assign term_8 = inverted << 8;
  assign term_5 = inverted << 5;
  assign term_3 = inverted << 3;
  assign term_1 = extended << 1;
  assign term_addend = {addend, OFFSET};

  // Six to four
  assign sum_a = term_12 ^ term_8 ^ term_5;
  assign carry_a = ((term_12 & term_8) | (term_12 & term_5) | (term_8 & term_5)) << 1;
  assign sum_b = term_3 ^ term_1 ^ term_addend;
  assign carry_b = ((term_3 & term_1) | (term_3 & term_addend) | (term_1 & term_addend)) << 1;

  // Four to three
  assign sum_c = sum_a ^ carry_a ^ sum_b;
  assign carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;

  // Three to two
  assign sum_vector = sum_c ^ carry_c ^ carry_b;
  assign carry_vector = ((sum_c & carry_c) | (sum_c & carry_b) | (carry_c & carry_b)) << 1;

endmodule
