// ============================================================================
// bsr_col_causal.sv
// Causal recursion down four interleaved columns
// ============================================================================

module bsr_col_causal (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Column words
  input  logic        word_valid,
  input  logic [63:0] word,
  input  logic [5:0]  word_row,
  input  logic [19:0] group_info,

  // Column reversal writes
  output logic        write_valid,
  output logic [6:0]  write_address,
  output logic [63:0] write_word,
  output logic        group_done,
  output logic [19:0] done_info
);

  logic [63:0] serial;
  logic [1:0]  serial_field;
  logic        serial_active;
  logic [5:0]  serial_row;

  // Stage tags: 1 addend, 2 tree, 3 sum, 4 field value
  logic        tag_valid [1:4];
  logic [1:0]  tag_field [1:4];
  logic [5:0]  tag_row [1:4];

  logic [21:0] addend;
  logic [21:0] loop_state;
  logic [35:0] sum_vector;
  logic [35:0] carry_vector;
  logic [35:0] sum_register;
  logic [35:0] carry_register;
  logic [21:0] stepped;
  logic [21:0] causal;
  logic [21:0] ring_middle;
  logic [21:0] ring_last;
  logic signed [22:0] rounding_sum;
  logic signed [17:0] rounded;
  logic [15:0] field_value;

  logic        fill_clock;
  logic        half;
  logic [19:0] info_read;
  logic [19:0] info_written;

  // ------------------------------------------------------------------------
  // Word to fields
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (word_valid) begin
      serial <= word;
      serial_row <= word_row;
    end else begin
      serial <= serial >> 16;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      serial_active <= 1'b0;
      serial_field <= '0;
    end else if (word_valid) begin
      serial_active <= 1'b1;
      serial_field <= '0;
    end else begin
      serial_field <= serial_field + 2'd1;
      if (serial_field == 2'd3) begin
        serial_active <= 1'b0;
      end
    end
  end

  // Group information, taken with row 0
  always_ff @(posedge clk) begin
    if (word_valid && word_row == 6'd0) begin
      info_read <= group_info;
    end
  end

  // ------------------------------------------------------------------------
  // Pipelined recursion, four cycles per column step
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    addend <= {{2{serial[15]}}, serial[15:0], 4'b0};
  end

  assign loop_state = (tag_row[1] == 6'd0) ? '0 : ring_last;

  bsr_pole_tree #(
    .WIDTH (22)
  ) u_tree (
    .state        (loop_state),
    .addend       (addend),
    .sum_vector   (sum_vector),
    .carry_vector (carry_vector)
  );

  always_ff @(posedge clk) begin
    sum_register <= sum_vector;
    carry_register <= carry_vector;
  end

  assign stepped = 22'((sum_register + carry_register) >> 14);

  always_ff @(posedge clk) begin
    causal <= stepped;
    ring_middle <= causal;
    ring_last <= ring_middle;
  end

  // Column reversal field f
  assign rounding_sum = $signed({causal[21], causal}) + 23'sd16;
  assign rounded = 18'(rounding_sum >>> 5);

  always_ff @(posedge clk) begin
    if (rounded[17:15] != {3{rounded[15]}}) begin
      field_value <= rounded[17] ? 16'h8000 : 16'h7fff;
    end else begin
      field_value <= rounded[15:0];
    end
  end

  // Tags
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 1; i <= 4; i++) begin
        tag_valid[i] <= 1'b0;
      end
    end else begin
      tag_valid[1] <= serial_active;
      for (int i = 2; i <= 4; i++) begin
        tag_valid[i] <= tag_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_field[1] <= serial_field;
    tag_row[1] <= serial_row;
    for (int i = 2; i <= 4; i++) begin
      tag_field[i] <= tag_field[i-1];
      tag_row[i] <= tag_row[i-1];
    end
  end

  // ------------------------------------------------------------------------
  // Reversal word assembly
  // ------------------------------------------------------------------------

  bsr_clk_gate u_fill_gate (
    .clk         (clk),
    .enable      (tag_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    write_word <= {field_value, write_word[63:16]};
  end

  // Halves alternate with every group
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      group_done <= 1'b0;
      half <= 1'b0;
    end else begin
      write_valid <= tag_valid[4] && tag_field[4] == 2'd3;
      group_done <= tag_valid[4] && tag_field[4] == 2'd3 && tag_row[4] == 6'd63;
      if (group_done) begin
        half <= ~half;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {half, tag_row[4]};
    if (tag_valid[4] && tag_field[4] == 2'd3 && tag_row[4] == 6'd0) begin
      info_written <= info_read;
    end
  end

  assign done_info = info_written;

endmodule
