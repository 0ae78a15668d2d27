// ============================================================================
// bsr_part.sv
// Prefilter and resampler partition, one tile in flight
// ============================================================================

module bsr_part #(
  parameter int TILE_EDGE = 64
) (
  input  logic        clk,
  input  logic        rst_n,

  // Pixels
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [13:0] pix_data,

  // Results
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_grant,

  // Memory BIST
  input  logic        mbist_en,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_write,
  input  logic        mbist_read,
  input  logic        mbist_data,
  output logic [10:0] mbist_fail,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Position fields; the datapath is built and verified for an edge of 64
  localparam int EDGE_BITS = $clog2(TILE_EDGE);

  // ------------------------------------------------------------------------
  // Reset retiming
  // ------------------------------------------------------------------------

  logic  rst_retimed;
  logic  rst;

  always_ff @(posedge clk) begin
    rst_retimed <= rst_n;
  end

  assign rst = test_mode ? !rst_n : !rst_retimed;

  // ------------------------------------------------------------------------
  // BIST port registers
  // ------------------------------------------------------------------------

  logic       bist_enable;
  logic [7:0] bist_address;
  logic       bist_write;
  logic       bist_read;
  logic       bist_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
    end else begin
      bist_enable <= mbist_en;
      bist_write <= mbist_en & mbist_write;
      bist_read <= mbist_en & mbist_read;
    end
  end

  always_ff @(posedge clk) begin
    bist_address <= mbist_addr;
    bist_data <= mbist_data;
  end

  // ------------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------------

  logic                 pixel_valid;
  logic [9:0]           pixel;
  logic [EDGE_BITS-1:0] pixel_column;
  logic [EDGE_BITS-1:0] pixel_row;
  logic                 pixel_buffer;
  logic                 tile_written;
  logic                 tile_written_buffer;
  logic                 read_request;
  logic                 read_buffer;
  logic [3:0]           read_group;
  logic [EDGE_BITS-1:0] read_row;
  logic [19:0]          read_info;

  bsr_part_ctrl u_ctrl (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .pix_valid           (pix_valid),
    .pix_ready           (pix_ready),
    .pix_data            (pix_data),
    .res_grant           (res_grant),
    .pixel_valid         (pixel_valid),
    .pixel               (pixel),
    .pixel_column        (pixel_column),
    .pixel_row           (pixel_row),
    .pixel_buffer        (pixel_buffer),
    .tile_written        (tile_written),
    .tile_written_buffer (tile_written_buffer),
    .read_request        (read_request),
    .read_buffer         (read_buffer),
    .read_group          (read_group),
    .read_row            (read_row),
    .group_info          (read_info)
  );

  // ------------------------------------------------------------------------
  // Row pass
  // ------------------------------------------------------------------------

  logic                 causal_valid;
  logic [19:0]          causal;
  logic [EDGE_BITS-1:0] causal_column;
  logic [EDGE_BITS-1:0] causal_row;
  logic                 causal_buffer;
  logic                 row_valid;
  logic [15:0]          row_coefficient;
  logic [EDGE_BITS-1:0] row_column;
  logic [EDGE_BITS-1:0] row_row;
  logic                 row_buffer;

  bsr_row_causal u_row_causal (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .pixel_valid   (pixel_valid),
    .pixel         (pixel),
    .pixel_column  (pixel_column),
    .pixel_row     (pixel_row),
    .pixel_buffer  (pixel_buffer),
    .causal_valid  (causal_valid),
    .causal        (causal),
    .causal_column (causal_column),
    .causal_row    (causal_row),
    .causal_buffer (causal_buffer)
  );

  bsr_row_anticausal u_row_anticausal (
    .clk                (clk),
    .rst                (rst),
    .bist_enable        (bist_enable),
    .bist_address       (bist_address),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_data          (bist_data),
    .bist_fail          (mbist_fail[8]),
    .causal_valid       (causal_valid),
    .causal             (causal),
    .causal_column      (causal_column),
    .causal_row         (causal_row),
    .causal_buffer      (causal_buffer),
    .coefficient_valid  (row_valid),
    .coefficient        (row_coefficient),
    .coefficient_column (row_column),
    .coefficient_row    (row_row),
    .coefficient_buffer (row_buffer)
  );

  // ------------------------------------------------------------------------
  // Transpose
  // ------------------------------------------------------------------------

  logic                 word_valid;
  logic [63:0]          word;
  logic [EDGE_BITS-1:0] word_row;

  bsr_transpose u_transpose (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .bist_enable         (bist_enable),
    .bist_address        (bist_address),
    .bist_write          (bist_write),
    .bist_read           (bist_read),
    .bist_data           (bist_data),
    .bist_fail           (mbist_fail[7:0]),
    .coefficient_valid   (row_valid),
    .coefficient         (row_coefficient),
    .coefficient_column  (row_column),
    .coefficient_row     (row_row),
    .coefficient_buffer  (row_buffer),
    .tile_written        (tile_written),
    .tile_written_buffer (tile_written_buffer),
    .read_request        (read_request),
    .read_buffer         (read_buffer),
    .read_group          (read_group),
    .read_row            (read_row),
    .word_valid          (word_valid),
    .word                (word),
    .word_row            (word_row)
  );

  // ------------------------------------------------------------------------
  // Column pass
  // ------------------------------------------------------------------------

  logic                 reverse_write;
  logic [6:0]           reverse_address;
  logic [63:0]          reverse_word;
  logic                 group_done;
  logic [19:0]          done_info;
  logic                 column_valid;
  logic [16:0]          column_coefficient;
  logic [EDGE_BITS-1:0] column_row;
  logic [1:0]           column_field;
  logic                 column_first;
  logic [19:0]          column_info;

  bsr_col_causal u_col_causal (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word          (word),
    .word_row      (word_row),
    .group_info    (read_info),
    .write_valid   (reverse_write),
    .write_address (reverse_address),
    .write_word    (reverse_word),
    .group_done    (group_done),
    .done_info     (done_info)
  );

  bsr_col_anticausal u_col_anticausal (
    .clk               (clk),
    .rst               (rst),
    .bist_enable       (bist_enable),
    .bist_address      (bist_address),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_data         (bist_data),
    .bist_fail         (mbist_fail[9]),
    .write_valid       (reverse_write),
    .write_address     (reverse_address),
    .write_word        (reverse_word),
    .group_done        (group_done),
    .done_info         (done_info),
    .coefficient_valid (column_valid),
    .coefficient       (column_coefficient),
    .coefficient_row   (column_row),
    .coefficient_field (column_field),
    .coefficient_first (column_first),
    .group_info        (column_info)
  );

  // ------------------------------------------------------------------------
  // Resampler
  // ------------------------------------------------------------------------

  bsr_resample u_resample (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .bist_enable       (bist_enable),
    .bist_address      (bist_address),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_data         (bist_data),
    .bist_fail         (mbist_fail[10]),
    .coefficient_valid (column_valid),
    .coefficient       (column_coefficient),
    .coefficient_row   (column_row),
    .coefficient_field (column_field),
    .coefficient_first (column_first),
    .group_info        (column_info),
    .result_valid      (res_valid),
    .result            (res_data)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
