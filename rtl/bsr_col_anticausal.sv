// ============================================================================
// bsr_col_anticausal.sv
// Column reversal and interleaved anticausal recursion
// ============================================================================

module bsr_col_anticausal (
  input  logic        clk,
  input  logic        rst,

  // BIST
  input  logic        bist_enable,
  input  logic [7:0]  bist_address,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic        bist_data,
  output logic        bist_fail,

  // Column reversal writes
  input  logic        write_valid,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_word,
  input  logic        group_done,
  input  logic [19:0] done_info,

  // 2-D coefficients
  output logic        coefficient_valid,
  output logic [16:0] coefficient,
  output logic [5:0]  coefficient_row,
  output logic [1:0]  coefficient_field,
  output logic        coefficient_first,
  output logic [19:0] group_info
);

  logic        active;
  logic [1:0]  phase;
  logic [5:0]  row;
  logic        half;
  logic        read_enable;
  logic [6:0]  read_address;
  logic        read_pending;
  logic [5:0]  pending_row;

  logic [63:0] serial;
  logic        serial_active;
  logic [1:0]  serial_field;
  logic [5:0]  serial_row;

  // Stage tags: 1 gain partial, 2 gain term, 3 tree, 4 sum, 5 output
  logic        tag_valid [1:5];
  logic [1:0]  tag_field [1:5];
  logic [5:0]  tag_row [1:5];

  logic [143:0] func_request;
  logic [143:0] macro_request;
  logic [63:0]  read_data;

  logic [23:0] gain_term;
  logic [23:0] loop_state;
  logic [37:0] sum_vector;
  logic [37:0] carry_vector;
  logic [37:0] sum_register;
  logic [37:0] carry_register;
  logic [23:0] stepped;
  logic [23:0] anticausal;
  logic [23:0] ring_middle;
  logic [23:0] ring_last;
  logic signed [24:0] rounding_sum;
  logic signed [18:0] rounded;

  // ------------------------------------------------------------------------
  // Column reversal macro
  // ------------------------------------------------------------------------

  assign func_request = {
    read_enable,
    write_valid,
    read_address,
    write_address,
    write_word,
    {64{1'b1}}
  };

  bsr_mbist_collar #(
    .ADDR_WIDTH  (7),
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

  bsr_sram_rf128x64 u_reverse (
    .clk           (clk),
    .read_enable   (macro_request[143]),
    .write_enable  (macro_request[142]),
    .read_address  (macro_request[141:135]),
    .write_address (macro_request[134:128]),
    .write_data    (macro_request[127:64]),
    .write_mask    (macro_request[63:0]),
    .read_data     (read_data)
  );

  // Reverse read of a group, rows 63 down to 7, one row every four cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      read_enable <= 1'b0;
    end else if (group_done) begin
      active <= 1'b1;
      read_enable <= 1'b1;
    end else if (active && phase == 2'd3) begin
      active <= row != 6'd7;
      read_enable <= row != 6'd7;
    end else begin
      read_enable <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (group_done) begin
      phase <= '0;
      row <= 6'd63;
      half <= write_address[6];
      read_address <= {write_address[6], 6'd63};
      group_info <= done_info;
    end else if (active) begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        row <= row - 6'd1;
        read_address <= {half, row - 6'd1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    pending_row <= read_address[5:0];
  end

  // ------------------------------------------------------------------------
  // Word to fields
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (read_pending) begin
      serial <= read_data;
      serial_row <= pending_row;
    end else begin
      serial <= serial >> 16;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      serial_active <= 1'b0;
      serial_field <= '0;
    end else if (read_pending) begin
      serial_active <= 1'b1;
      serial_field <= '0;
    end else begin
      serial_field <= serial_field + 2'd1;
      if (serial_field == 2'd3) begin
        serial_active <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Pipelined recursion
  // ------------------------------------------------------------------------

  bsr_gain #(
    .IN_WIDTH  (16),
    .SHIFT     (7),
    .OUT_WIDTH (24)
  ) u_gain (
    .clk     (clk),
    .value   (serial[15:0]),
    .product (gain_term)
  );

  assign loop_state = (tag_row[2] == 6'd63) ? '0 : ring_last;

  bsr_pole_tree #(
    .WIDTH (24)
  ) u_tree (
    .state        (loop_state),
    .addend       (gain_term),
    .sum_vector   (sum_vector),
    .carry_vector (carry_vector)
  );

  always_ff @(posedge clk) begin
    sum_register <= sum_vector;
    carry_register <= carry_vector;
  end

  assign stepped = 24'((sum_register + carry_register) >> 14);

  always_ff @(posedge clk) begin
    anticausal <= stepped;
    ring_middle <= anticausal;
    ring_last <= ring_middle;
  end

  // 2-D coefficient d
  assign rounding_sum = $signed({anticausal[23], anticausal}) + 25'sd32;
  assign rounded = 19'(rounding_sum >>> 6);

  always_ff @(posedge clk) begin
    if (rounded[18:16] != {3{rounded[16]}}) begin
      coefficient <= rounded[18] ? 17'h10000 : 17'h0ffff;
    end else begin
      coefficient <= rounded[16:0];
    end
  end

  // Tags
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 1; i <= 5; i++) begin
        tag_valid[i] <= 1'b0;
      end
    end else begin
      tag_valid[1] <= serial_active;
      for (int i = 2; i <= 5; i++) begin
        tag_valid[i] <= tag_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_field[1] <= serial_field;
    tag_row[1] <= serial_row;
    for (int i = 2; i <= 5; i++) begin
      tag_field[i] <= tag_field[i-1];
      tag_row[i] <= tag_row[i-1];
    end
  end

  assign coefficient_valid = tag_valid[5];
  assign coefficient_row = tag_row[5];
  assign coefficient_field = tag_field[5];
  assign coefficient_first = tag_valid[5] && tag_row[5] == 6'd63 && tag_field[5] == 2'd0;

endmodule
