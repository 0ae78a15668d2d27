// ============================================================================
// bsr_transpose.sv
// Ping-pong transpose buffer of row coefficients
// ============================================================================

module bsr_transpose (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // BIST
  input  logic        bist_enable,
  input  logic [7:0]  bist_address,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic        bist_data,
  output logic [7:0]  bist_fail,

  // Row coefficients
  input  logic        coefficient_valid,
  input  logic [15:0] coefficient,
  input  logic [5:0]  coefficient_column,
  input  logic [5:0]  coefficient_row,
  input  logic        coefficient_buffer,

  // Tile written
  output logic        tile_written,
  output logic        tile_written_buffer,

  // Column read request
  input  logic        read_request,
  input  logic        read_buffer,
  input  logic [3:0]  read_group,
  input  logic [5:0]  read_row,

  // Column words
  output logic        word_valid,
  output logic [63:0] word,
  output logic [5:0]  word_row
);

  logic        assemble;
  logic        assemble_clock;
  logic [63:0] write_word;
  logic        write_request;
  logic [3:0]  write_group;

  logic [7:0]  address [2];
  logic [7:0]  chip_enable;
  logic [7:0]  write_enable;
  logic [7:0]  read_select;
  logic        last_word;
  logic        last_buffer;

  logic [5:0]  pending_row [2];
  logic [1:0]  pending_valid;

  logic [73:0] func_request [8];
  logic [73:0] macro_request [8];
  logic [63:0] read_data [8];
  logic [63:0] gathered;

  // ------------------------------------------------------------------------
  // Word assembly
  // ------------------------------------------------------------------------

  // Columns arrive from 63 downwards, so word m fills from field 3 to
  // field 0 and is complete at column 4m+3.
  assign assemble = coefficient_valid
                  && coefficient_column >= 6'd7
                  && coefficient_column <= 6'd58;

  bsr_clk_gate u_assemble_gate (
    .clk         (clk),
    .enable      (assemble),
    .test_enable (scan_en),
    .gated_clk   (assemble_clock)
  );

  always_ff @(posedge assemble_clock) begin
    write_word <= {write_word[47:0], coefficient};
  end

  assign write_request = assemble && coefficient_column[1:0] == 2'd3;
  assign write_group = coefficient_column[5:2];

  // ------------------------------------------------------------------------
  // Macro requests
  // ------------------------------------------------------------------------

  // Word m of row y is in macro 4t + (m mod 4) at address 4y + (m div 4)
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (write_request && coefficient_buffer == b[0]) begin
        address[b] <= {coefficient_row, write_group[3:2]};
      end else if (read_request && read_buffer == b[0]) begin
        address[b] <= {read_row, read_group[3:2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chip_enable <= '0;
      write_enable <= '0;
      last_word <= 1'b0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        chip_enable[i] <= (write_request && {coefficient_buffer, write_group[1:0]} == i[2:0])
                       || (read_request && {read_buffer, read_group[1:0]} == i[2:0]);
        write_enable[i] <= write_request && {coefficient_buffer, write_group[1:0]} == i[2:0];
      end
      last_word <= write_request && write_group == 4'd1 && coefficient_row == 6'd63;
    end
  end

  always_ff @(posedge clk) begin
    last_buffer <= coefficient_buffer;
  end

  assign tile_written = last_word;
  assign tile_written_buffer = last_buffer;

  // ------------------------------------------------------------------------
  // Macros
  // ------------------------------------------------------------------------

  for (genvar i = 0; i < 8; i++) begin : g_macro
    assign func_request[i] = {chip_enable[i], write_enable[i], address[i / 4], write_word};

    bsr_mbist_collar #(
      .ADDR_WIDTH  (8),
      .SINGLE_PORT (1'b1)
    ) u_collar (
      .clk           (clk),
      .rst           (rst),
      .bist_enable   (bist_enable),
      .bist_address  (bist_address),
      .bist_write    (bist_write),
      .bist_read     (bist_read),
      .bist_data     (bist_data),
      .func_request  (func_request[i]),
      .macro_request (macro_request[i]),
      .read_data     (read_data[i]),
      .fail          (bist_fail[i])
    );

    bsr_sram_256x64 u_buffer (
      .clk          (clk),
      .chip_enable  (macro_request[i][73]),
      .write_enable (macro_request[i][72]),
      .address      (macro_request[i][71:64]),
      .write_data   (macro_request[i][63:0]),
      .read_data    (read_data[i])
    );
  end

  // ------------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= '0;
      pending_valid <= '0;
      word_valid <= 1'b0;
    end else begin
      read_select <= chip_enable & ~write_enable;
      pending_valid <= {pending_valid[0], read_request};
      word_valid <= pending_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    pending_row[0] <= read_row;
    pending_row[1] <= pending_row[0];
    word_row <= pending_row[1];
  end

  always_comb begin
    gathered = '0;
    for (int i = 0; i < 8; i++) begin
      gathered = gathered | (read_data[i] & {64{read_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    word <= gathered;
  end

endmodule
