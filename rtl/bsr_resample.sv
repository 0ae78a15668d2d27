// ============================================================================
// bsr_resample.sv
// Vertical and horizontal four-tap spline interpolation
// ============================================================================

module bsr_resample (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // BIST
  input  logic        bist_enable,
  input  logic [7:0]  bist_address,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic        bist_data,
  output logic        bist_fail,

  // 2-D coefficients
  input  logic        coefficient_valid,
  input  logic [16:0] coefficient,
  input  logic [5:0]  coefficient_row,
  input  logic [1:0]  coefficient_field,
  input  logic        coefficient_first,
  input  logic [19:0] group_info,

  // Results
  output logic        result_valid,
  output logic [63:0] result
);

  // ------------------------------------------------------------------------
  // Group settings
  // ------------------------------------------------------------------------

  logic        vertical_settings_clock;
  logic        horizontal_settings_clock;
  logic [12:0] vertical_weight [4];
  logic [12:0] horizontal_weight [4];
  logic [12:0] vertical_table [4];
  logic [12:0] horizontal_table [4];
  logic [3:0]  result_tile;
  logic [3:0]  result_group;

  // Group information: tile [19:16], group [15:12], dy [11:6], dx [5:0]
  bsr_weights u_vertical_table (
    .offset    (group_info[11:6]),
    .weight_m1 (vertical_table[0]),
    .weight_0  (vertical_table[1]),
    .weight_p1 (vertical_table[2]),
    .weight_p2 (vertical_table[3])
  );

  bsr_weights u_horizontal_table (
    .offset    (group_info[5:0]),
    .weight_m1 (horizontal_table[0]),
    .weight_0  (horizontal_table[1]),
    .weight_p1 (horizontal_table[2]),
    .weight_p2 (horizontal_table[3])
  );

  // Loaded with the first coefficient of a group, after the previous group
  // has left every multiplier. Each weight bank has its own gate to keep
  // the gated clock trees small.
  bsr_clk_gate u_vertical_settings_gate (
    .clk         (clk),
    .enable      (coefficient_first),
    .test_enable (scan_en),
    .gated_clk   (vertical_settings_clock)
  );

  bsr_clk_gate u_horizontal_settings_gate (
    .clk         (clk),
    .enable      (coefficient_first),
    .test_enable (scan_en),
    .gated_clk   (horizontal_settings_clock)
  );

  always_ff @(posedge vertical_settings_clock) begin
    for (int i = 0; i < 4; i++) begin
      vertical_weight[i] <= vertical_table[i];
    end
  end

  always_ff @(posedge horizontal_settings_clock) begin
    for (int i = 0; i < 4; i++) begin
      horizontal_weight[i] <= horizontal_table[i];
    end
    result_tile <= group_info[19:16];
    result_group <= group_info[15:12];
  end

  // ------------------------------------------------------------------------
  // Carry-save products
  // ------------------------------------------------------------------------

  // Every product stays in carry-save form until the final sum, so that each
  // stage holds at most four full-adder levels or one carry-propagate adder.
  // Row j of a weight slice carries the tap with its sign bit inverted, which
  // adds 2^(16+j) even where the weight bit is zero or padded. The offsets of
  // five rows, three slices and four taps are removed by the constant of the
  // final sum.
  localparam logic [63:0] ROW_OFFSET = 64'(4 * (2**5 - 1) * (2**8 + 2**4 + 1)) << 16;
  localparam logic [32:0] VERTICAL_CONSTANT = 33'(2048) - 33'(ROW_OFFSET);
  localparam logic [32:0] HORIZONTAL_CONSTANT = 33'(32'(2048) - 32'(ROW_OFFSET));

  // Three to two
  function automatic logic [65:0] compress(
    input logic [32:0] first,
    input logic [32:0] second,
    input logic [32:0] third
  );
    logic [32:0] sum;
    logic [32:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // Five rows of a weight slice, carry and sum of 22 bits each
  function automatic logic [43:0] slice_product(
    input logic [4:0]  weight,
    input logic [16:0] tap
  );
    logic [32:0] row_0;
    logic [32:0] row_1;
    logic [32:0] row_2;
    logic [32:0] row_3;
    logic [32:0] row_4;
    logic [65:0] level_1;
    logic [65:0] level_2;
    logic [65:0] level_3;
    row_0 = 33'({~(weight[0] & tap[16]), tap[15:0] & {16{weight[0]}}});
    row_1 = 33'({~(weight[1] & tap[16]), tap[15:0] & {16{weight[1]}}}) << 1;
    row_2 = 33'({~(weight[2] & tap[16]), tap[15:0] & {16{weight[2]}}}) << 2;
    row_3 = 33'({~(weight[3] & tap[16]), tap[15:0] & {16{weight[3]}}}) << 3;
    row_4 = 33'({~(weight[4] & tap[16]), tap[15:0] & {16{weight[4]}}}) << 4;
    level_1 = compress(row_0, row_1, row_2);
    level_2 = compress(level_1[32:0], level_1[65:33], row_3);
    level_3 = compress(level_2[32:0], level_2[65:33], row_4);
    return {level_3[54:33], level_3[21:0]};
  endfunction

  // Three slices of a tap, carry and sum of 31 bits each
  function automatic logic [61:0] term_vectors(
    input logic [43:0] high,
    input logic [43:0] middle,
    input logic [43:0] low
  );
    logic [65:0] level_1;
    logic [65:0] level_2;
    logic [65:0] level_3;
    logic [65:0] level_4;
    level_1 = compress(33'(high[21:0]) << 8, 33'(high[43:22]) << 8, 33'(middle[21:0]) << 4);
    level_2 = compress(33'(middle[43:22]) << 4, 33'(low[21:0]), 33'(low[43:22]));
    level_3 = compress(level_1[32:0], level_1[65:33], level_2[32:0]);
    level_4 = compress(level_3[32:0], level_3[65:33], level_2[65:33]);
    return {level_4[63:33], level_4[30:0]};
  endfunction

  // Four taps and the constant, carry and sum of 33 bits each
  function automatic logic [65:0] total_vectors(
    input logic [61:0] term_0,
    input logic [61:0] term_1,
    input logic [61:0] term_2,
    input logic [61:0] term_3,
    input logic [32:0] constant
  );
    logic [65:0] level_1;
    logic [65:0] level_2;
    logic [65:0] level_3;
    logic [65:0] level_4;
    logic [65:0] level_5;
    logic [65:0] level_6;
    logic [65:0] level_7;
    level_1 = compress(33'(term_0[30:0]), 33'(term_0[61:31]), 33'(term_1[30:0]));
    level_2 = compress(33'(term_1[61:31]), 33'(term_2[30:0]), 33'(term_2[61:31]));
    level_3 = compress(33'(term_3[30:0]), 33'(term_3[61:31]), constant);
    level_4 = compress(level_1[32:0], level_1[65:33], level_2[32:0]);
    level_5 = compress(level_2[65:33], level_3[32:0], level_3[65:33]);
    level_6 = compress(level_4[32:0], level_4[65:33], level_5[32:0]);
    level_7 = compress(level_6[32:0], level_6[65:33], level_5[65:33]);
    return level_7;
  endfunction

  // ------------------------------------------------------------------------
  // Vertical taps
  // ------------------------------------------------------------------------

  logic [16:0] history [1:12];

  // Rows arrive from 63 downwards, so row y completes core row y+1
  logic        vertical_valid [1:5];
  logic [5:0]  vertical_row [1:5];
  logic [1:0]  vertical_field [1:5];

  logic [16:0] vertical_tap [4];
  logic [43:0] vertical_high [4];
  logic [43:0] vertical_middle [4];
  logic [43:0] vertical_low [4];
  logic [61:0] vertical_term [4];
  logic [65:0] vertical_total;
  logic signed [32:0] vertical_sum;
  logic signed [20:0] vertical_shifted;
  logic signed [15:0] vertical_value;

  always_ff @(posedge clk) begin
    history[1] <= coefficient;
    for (int i = 2; i <= 12; i++) begin
      history[i] <= history[i-1];
    end
  end

  assign vertical_tap[0] = coefficient;
  assign vertical_tap[1] = history[4];
  assign vertical_tap[2] = history[8];
  assign vertical_tap[3] = history[12];

  // Products split into weight slices of bits 12:8, 7:4 and 3:0
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      vertical_high[i] <= slice_product(vertical_weight[i][12:8], vertical_tap[i]);
      vertical_middle[i] <= slice_product({1'b0, vertical_weight[i][7:4]}, vertical_tap[i]);
      vertical_low[i] <= slice_product({1'b0, vertical_weight[i][3:0]}, vertical_tap[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      vertical_term[i] <= term_vectors(vertical_high[i], vertical_middle[i], vertical_low[i]);
    end
  end

  always_ff @(posedge clk) begin
    vertical_total <= total_vectors(
      vertical_term[0],
      vertical_term[1],
      vertical_term[2],
      vertical_term[3],
      VERTICAL_CONSTANT
    );
  end

  always_ff @(posedge clk) begin
    vertical_sum <= vertical_total[32:0] + vertical_total[65:33];
  end

  assign vertical_shifted = 21'(vertical_sum >>> 12);

  always_ff @(posedge clk) begin
    if (vertical_shifted > 21'sd32767) begin
      vertical_value <= 16'sd32767;
    end else if (vertical_shifted < -21'sd32768) begin
      vertical_value <= -16'sd32768;
    end else begin
      vertical_value <= 16'(vertical_shifted);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 1; i <= 5; i++) begin
        vertical_valid[i] <= 1'b0;
      end
    end else begin
      vertical_valid[1] <= coefficient_valid && coefficient_row <= 6'd54;
      for (int i = 2; i <= 5; i++) begin
        vertical_valid[i] <= vertical_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    vertical_row[1] <= coefficient_row + 6'd1;
    vertical_field[1] <= coefficient_field;
    for (int i = 2; i <= 5; i++) begin
      vertical_row[i] <= vertical_row[i-1];
      vertical_field[i] <= vertical_field[i-1];
    end
  end

  // ------------------------------------------------------------------------
  // Previous-column macro
  // ------------------------------------------------------------------------

  logic        value_clock;
  logic [63:0] value_word;
  logic        previous_read;
  logic [5:0]  previous_read_address;
  logic        previous_pending;
  logic        previous_write;
  logic [5:0]  previous_write_address;
  logic [63:0] previous_word;
  logic [63:0] read_data;
  logic [141:0] func_request;
  logic [141:0] macro_request;
  logic        row_complete;

  bsr_clk_gate u_value_gate (
    .clk         (clk),
    .enable      (vertical_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (value_clock)
  );

  always_ff @(posedge value_clock) begin
    value_word <= {vertical_value, value_word[63:16]};
  end

  assign row_complete = vertical_valid[5] && vertical_field[5] == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_read <= 1'b0;
      previous_pending <= 1'b0;
      previous_write <= 1'b0;
    end else begin
      previous_read <= vertical_valid[5] && vertical_field[5] == 2'd0;
      previous_pending <= previous_read;
      previous_write <= row_complete;
    end
  end

  always_ff @(posedge clk) begin
    previous_read_address <= vertical_row[5] - 6'd8;
    previous_write_address <= vertical_row[5] - 6'd8;
    if (previous_pending) begin
      previous_word <= read_data;
    end
  end

  assign func_request = {
    previous_read,
    previous_write,
    previous_read_address,
    previous_write_address,
    value_word,
    {64{1'b1}}
  };

  bsr_mbist_collar #(
    .ADDR_WIDTH  (6),
    .SINGLE_PORT (1'b0)
  ) u_collar (
    .clk           (clk),
    .rst           (rst),
    .bist_enable   (bist_enable),
    .bist_address  (bist_address),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_data     (bist_data),
    .func_request  (func_request),
    .macro_request (macro_request),
    .read_data     (read_data),
    .fail          (bist_fail)
  );

  bsr_sram_rf64x64 u_previous (
    .clk           (clk),
    .read_enable   (macro_request[141]),
    .write_enable  (macro_request[140]),
    .read_address  (macro_request[139:134]),
    .write_address (macro_request[133:128]),
    .write_data    (macro_request[127:64]),
    .write_mask    (macro_request[63:0]),
    .read_data     (read_data)
  );

  // ------------------------------------------------------------------------
  // Horizontal taps
  // ------------------------------------------------------------------------

  // Window of seven values: the previous group's four and the current
  // group's first three, shifted by one column per result pixel.
  logic [111:0] window;
  logic         horizontal_valid [0:5];
  logic [1:0]   horizontal_index [0:5];
  logic [5:0]   horizontal_row [0:5];
  logic [16:0]  horizontal_tap [4];
  logic [43:0]  horizontal_high [4];
  logic [43:0]  horizontal_middle [4];
  logic [43:0]  horizontal_low [4];
  logic [61:0]  horizontal_term [4];
  logic [65:0]  horizontal_total;
  logic signed [31:0] horizontal_sum;
  logic signed [19:0] horizontal_shifted;
  logic [11:0]  pixel;
  logic [35:0]  pixel_gather;
  logic         result_load;
  logic         result_first;
  logic         result_last;
  logic         result_clock;
  logic [5:0]   core_row;

  always_ff @(posedge clk) begin
    if (row_complete) begin
      window <= {value_word[63:16], previous_word};
    end else begin
      window <= window >> 16;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      horizontal_valid[0] <= 1'b0;
      horizontal_index[0] <= '0;
    end else if (row_complete) begin
      horizontal_valid[0] <= 1'b1;
      horizontal_index[0] <= '0;
    end else begin
      horizontal_index[0] <= horizontal_index[0] + 2'd1;
      if (horizontal_index[0] == 2'd3) begin
        horizontal_valid[0] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_complete) begin
      horizontal_row[0] <= vertical_row[5];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      horizontal_tap[i] = {window[16*i+15], window[16*i +: 16]};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      horizontal_high[i] <= slice_product(horizontal_weight[i][12:8], horizontal_tap[i]);
      horizontal_middle[i] <= slice_product({1'b0, horizontal_weight[i][7:4]}, horizontal_tap[i]);
      horizontal_low[i] <= slice_product({1'b0, horizontal_weight[i][3:0]}, horizontal_tap[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      horizontal_term[i] <= term_vectors(horizontal_high[i], horizontal_middle[i], horizontal_low[i]);
    end
  end

  always_ff @(posedge clk) begin
    horizontal_total <= total_vectors(
      horizontal_term[0],
      horizontal_term[1],
      horizontal_term[2],
      horizontal_term[3],
      HORIZONTAL_CONSTANT
    );
  end

  always_ff @(posedge clk) begin
    horizontal_sum <= 32'(horizontal_total[32:0] + horizontal_total[65:33]);
  end

  assign horizontal_shifted = 20'(horizontal_sum >>> 12);

  always_ff @(posedge clk) begin
    if (horizontal_shifted < 20'sd0) begin
      pixel <= '0;
    end else if (horizontal_shifted > 20'sd4095) begin
      pixel <= 12'hfff;
    end else begin
      pixel <= horizontal_shifted[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 1; i <= 5; i++) begin
        horizontal_valid[i] <= 1'b0;
      end
    end else begin
      for (int i = 1; i <= 5; i++) begin
        horizontal_valid[i] <= horizontal_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i <= 5; i++) begin
      horizontal_index[i] <= horizontal_index[i-1];
      horizontal_row[i] <= horizontal_row[i-1];
    end
  end

  // ------------------------------------------------------------------------
  // Result register
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    pixel_gather <= {pixel, pixel_gather[35:12]};
  end

  // Group 1 only fills the previous-column macro
  assign result_load = horizontal_valid[5]
                    && horizontal_index[5] == 2'd3
                    && result_group >= 4'd2;
  assign core_row = horizontal_row[5] - 6'd8;
  assign result_first = result_group == 4'd2 && core_row == 6'd47;
  assign result_last = result_group == 4'd13 && core_row == 6'd0;

  bsr_clk_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load | rst),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (rst) begin
      result <= '0;
    end else begin
      result <= {
        result_tile,
        result_first,
        result_last,
        result_group - 4'd2,
        core_row,
        pixel,
        pixel_gather
      };
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= result_load;
    end
  end

endmodule
