// ============================================================================
// bsr_row_causal.sv
// Causal pole recursion along each row
// ============================================================================

module bsr_row_causal (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        pixel_valid,
  input  logic [9:0]  pixel,
  input  logic [5:0]  pixel_column,
  input  logic [5:0]  pixel_row,
  input  logic        pixel_buffer,
  output logic        causal_valid,
  output logic [19:0] causal,
  output logic [5:0]  causal_column,
  output logic [5:0]  causal_row,
  output logic        causal_buffer
);

  logic        state_clock;
  logic        output_clock;
  logic [19:0] state;
  logic [19:0] next_state;
  logic [19:0] addend;
  logic [33:0] sum_vector;
  logic [33:0] carry_vector;
  logic [19:0] stepped;

  assign addend = {2'b00, pixel, 8'b0};

  bsr_pole_tree #(
    .WIDTH (20)
  ) u_tree (
    .state        (state),
    .addend       (addend),
    .sum_vector   (sum_vector),
    .carry_vector (carry_vector)
  );

  assign stepped = 20'((sum_vector + carry_vector) >> 14);

  assign next_state = (pixel_column == 6'd0) ? addend : stepped;

  // Recursion state, zero ahead of column 0. The state is clock gated
  // rather than held by a multiplexer, which would sit inside the loop.
  bsr_clk_gate u_state_gate (
    .clk         (clk),
    .enable      (pixel_valid),
    .test_enable (scan_en),
    .gated_clk   (state_clock)
  );

  always_ff @(posedge state_clock) begin
    state <= next_state;
  end

  // The output is a copy of the state, so that the loop flops drive only the
  // loop. It has its own gate because synthesis merges equal flops on one
  // clock.
  bsr_clk_gate u_output_gate (
    .clk         (clk),
    .enable      (pixel_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    causal <= next_state;
  end

  // Position tags
  always_ff @(posedge clk) begin
    causal_column <= pixel_column;
    causal_row <= pixel_row;
    causal_buffer <= pixel_buffer;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      causal_valid <= 1'b0;
    end else begin
      causal_valid <= pixel_valid;
    end
  end

endmodule
