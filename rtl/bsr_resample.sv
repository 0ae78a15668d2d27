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

  logic        settings_clock;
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
  // has left every multiplier.
  bsr_clk_gate u_settings_gate (
    .clk         (clk),
    .enable      (coefficient_first),
    .test_enable (scan_en),
    .gated_clk   (settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    vertical_weight <= vertical_table;
    horizontal_weight <= horizontal_table;
    result_tile <= group_info[19:16];
    result_group <= group_info[15:12];
  end

  // ------------------------------------------------------------------------
  // Vertical taps
  // ------------------------------------------------------------------------

  logic [16:0] history [1:12];

  // Rows arrive from 63 downwards, so row y completes core row y+1
  logic        vertical_valid [1:5];
  logic [5:0]  vertical_row [1:5];
  logic [1:0]  vertical_field [1:5];

  logic signed [16:0] vertical_tap [4];
  logic signed [22:0] vertical_high [4];
  logic signed [21:0] vertical_middle [4];
  logic signed [21:0] vertical_low [4];
  logic signed [32:0] vertical_term [4];
  logic signed [32:0] vertical_pair [2];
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

  // Products split into weight slices of bits 12:8, 7:4 and 3:0, so that
  // no stage holds a whole multiplier.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      vertical_high[i] <= $signed({1'b0, vertical_weight[i][12:8]}) * vertical_tap[i];
      vertical_middle[i] <= $signed({1'b0, vertical_weight[i][7:4]}) * vertical_tap[i];
      vertical_low[i] <= $signed({1'b0, vertical_weight[i][3:0]}) * vertical_tap[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      vertical_term[i] <= (33'(vertical_high[i]) <<< 8)
                        + (33'(vertical_middle[i]) <<< 4)
                        + 33'(vertical_low[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      vertical_pair[i] <= vertical_term[2*i] + vertical_term[2*i+1];
    end
  end

  always_ff @(posedge clk) begin
    vertical_sum <= vertical_pair[0] + vertical_pair[1] + 33'sd2048;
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
  logic signed [15:0] horizontal_tap [4];
  logic signed [21:0] horizontal_high [4];
  logic signed [20:0] horizontal_middle [4];
  logic signed [20:0] horizontal_low [4];
  logic signed [31:0] horizontal_term [4];
  logic signed [31:0] horizontal_pair [2];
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
      horizontal_tap[i] = $signed(window[16*i +: 16]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      horizontal_high[i] <= $signed({1'b0, horizontal_weight[i][12:8]}) * horizontal_tap[i];
      horizontal_middle[i] <= $signed({1'b0, horizontal_weight[i][7:4]}) * horizontal_tap[i];
      horizontal_low[i] <= $signed({1'b0, horizontal_weight[i][3:0]}) * horizontal_tap[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      horizontal_term[i] <= (32'(horizontal_high[i]) <<< 8)
                          + (32'(horizontal_middle[i]) <<< 4)
                          + 32'(horizontal_low[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      horizontal_pair[i] <= horizontal_term[2*i] + horizontal_term[2*i+1];
    end
  end

  always_ff @(posedge clk) begin
    horizontal_sum <= horizontal_pair[0] + horizontal_pair[1] + 32'sd2048;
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
