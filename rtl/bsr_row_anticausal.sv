// ============================================================================
// bsr_row_anticausal.sv
// Row reversal and anticausal pole recursion
// ============================================================================

module bsr_row_anticausal (
  input  logic        clk,
  input  logic        rst,

  // BIST
  input  logic        bist_enable,
  input  logic [7:0]  bist_address,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic        bist_data,
  output logic        bist_fail,

  // Causal values
  input  logic        causal_valid,
  input  logic [19:0] causal,
  input  logic [5:0]  causal_column,
  input  logic [5:0]  causal_row,
  input  logic        causal_buffer,

  // Row coefficients
  output logic        coefficient_valid,
  output logic [15:0] coefficient,
  output logic [5:0]  coefficient_column,
  output logic [5:0]  coefficient_row,
  output logic        coefficient_buffer
);

  localparam int STAGES = 6;

  logic        read_active;
  logic [5:0]  read_column;
  logic [5:0]  read_row;
  logic        read_buffer;
  logic        read_odd;

  logic [STAGES:0] tag_valid;
  logic [5:0]      tag_column [1:STAGES];
  logic [5:0]      tag_row [1:STAGES];
  logic            tag_buffer [1:STAGES];
  logic            tag_odd [1:2];

  logic [141:0] func_request;
  logic [141:0] macro_request;
  logic [63:0]  read_data;

  logic [19:0] causal_back;
  logic [20:0] gain_term;
  logic [20:0] state;
  logic [34:0] sum_vector;
  logic [34:0] carry_vector;
  logic [20:0] stepped;
  logic signed [21:0] rounding_sum;
  logic signed [21:0] rounded;

  // ------------------------------------------------------------------------
  // Row reversal macro
  // ------------------------------------------------------------------------

  // Even rows use bits 19:0, odd rows bits 51:32
  assign func_request = {
    read_active,
    causal_valid,
    read_column,
    causal_column,
    12'b0, causal, 12'b0, causal,
    12'b0, {20{causal_row[0]}}, 12'b0, {20{~causal_row[0]}}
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

  bsr_sram_rf64x64 u_reverse (
    .clk           (clk),
    .read_enable   (macro_request[141]),
    .write_enable  (macro_request[140]),
    .read_address  (macro_request[139:134]),
    .write_address (macro_request[133:128]),
    .write_data    (macro_request[127:64]),
    .write_mask    (macro_request[63:0]),
    .read_data     (read_data)
  );

  // Reverse read, free running from column 63 down to 7
  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
    end else if (causal_valid && causal_column == 6'd63) begin
      read_active <= 1'b1;
    end else if (read_column == 6'd7) begin
      read_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (causal_valid && causal_column == 6'd63) begin
      read_column <= 6'd63;
      read_row <= causal_row;
      read_buffer <= causal_buffer;
      read_odd <= causal_row[0];
    end else if (read_active) begin
      read_column <= read_column - 6'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Position tags
  // ------------------------------------------------------------------------

  assign tag_valid[0] = read_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid[STAGES:1] <= '0;
    end else begin
      tag_valid[STAGES:1] <= tag_valid[STAGES-1:0];
    end
  end

  always_ff @(posedge clk) begin
    tag_column[1] <= read_column;
    tag_row[1] <= read_row;
    tag_buffer[1] <= read_buffer;
    for (int i = 2; i <= STAGES; i++) begin
      tag_column[i] <= tag_column[i-1];
      tag_row[i] <= tag_row[i-1];
      tag_buffer[i] <= tag_buffer[i-1];
    end
    tag_odd[1] <= read_odd;
    tag_odd[2] <= tag_odd[1];
  end

  // ------------------------------------------------------------------------
  // Anticausal recursion
  // ------------------------------------------------------------------------

  // Read word half
  always_ff @(posedge clk) begin
    if (tag_odd[1]) begin
      causal_back <= read_data[51:32];
    end else begin
      causal_back <= read_data[19:0];
    end
  end

  // Gain term, two stages ahead of the loop
  bsr_gain #(
    .IN_WIDTH  (20),
    .SHIFT     (12),
    .OUT_WIDTH (21)
  ) u_gain (
    .clk     (clk),
    .value   (causal_back),
    .product (gain_term)
  );

  bsr_pole_tree #(
    .WIDTH (21)
  ) u_tree (
    .state        (state),
    .addend       (gain_term),
    .sum_vector   (sum_vector),
    .carry_vector (carry_vector)
  );

  assign stepped = 21'((sum_vector + carry_vector) >> 14);

  // Recursion state, zero after column 63. It runs free, since every row
  // restarts it and nothing reads it between rows.
  always_ff @(posedge clk) begin
    if (tag_column[4] == 6'd63) begin
      state <= gain_term;
    end else begin
      state <= stepped;
    end
  end

  // Coefficient k
  assign rounding_sum = $signed({state[20], state}) + 22'sd8;
  assign rounded = rounding_sum >>> 4;

  always_ff @(posedge clk) begin
    if (rounded[21:15] != {7{rounded[15]}}) begin
      coefficient <= rounded[21] ? 16'h8000 : 16'h7fff;
    end else begin
      coefficient <= rounded[15:0];
    end
  end

  assign coefficient_valid = tag_valid[STAGES];
  assign coefficient_column = tag_column[STAGES];
  assign coefficient_row = tag_row[STAGES];
  assign coefficient_buffer = tag_buffer[STAGES];

endmodule
