// ============================================================================
// bsr_part_ctrl.sv
// Tile framing, ping-pong buffers and result grants
// ============================================================================

module bsr_part_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Pixel stream
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [13:0] pix_data,

  // Result grant
  input  logic        res_grant,

  // Pixels to the row pass
  output logic        pixel_valid,
  output logic [9:0]  pixel,
  output logic [5:0]  pixel_column,
  output logic [5:0]  pixel_row,
  output logic        pixel_buffer,

  // Tile written to a buffer
  input  logic        tile_written,
  input  logic        tile_written_buffer,

  // Column read requests
  output logic        read_request,
  output logic        read_buffer,
  output logic [3:0]  read_group,
  output logic [5:0]  read_row,
  output logic [19:0] group_info
);

  // ------------------------------------------------------------------------
  // Tile framing
  // ------------------------------------------------------------------------

  logic        accept;
  logic        first_flag;
  logic        tile_active;
  logic [5:0]  column;
  logic [5:0]  row;
  logic        fill_buffer;
  logic        next_fill;
  logic        tile_start;
  logic        tile_end;
  logic        start_buffer;

  logic [1:0]  busy;
  logic [1:0]  full;
  logic [1:0]  busy_next;
  logic        active_next;
  logic        next_fill_next;

  logic        read_active;
  logic        read_done;
  logic        next_read;
  logic        read_start;
  logic [1:0]  phase;
  logic [1:0]  grants;
  logic [3:0]  tile_count;
  logic [3:0]  read_tile;
  logic [11:0] read_offset;

  logic [2:0]  side;
  logic [1:0]  offset_clock;
  logic [1:0]  offset_load;
  logic [11:0] offset [2];

  assign accept = pix_valid & pix_ready;
  assign first_flag = pix_data[10];
  assign tile_start = accept && first_flag && !tile_active;
  assign tile_end = accept && !first_flag && tile_active
                 && column == 6'd63 && row == 6'd63;
  assign start_buffer = tile_active ? fill_buffer : next_fill;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_active <= 1'b0;
      column <= '0;
      row <= '0;
      fill_buffer <= 1'b0;
      next_fill <= 1'b0;
    end else if (accept && first_flag) begin
      // A flag inside a tile restarts it in the same buffer
      tile_active <= 1'b1;
      column <= 6'd1;
      row <= '0;
      fill_buffer <= start_buffer;
    end else if (accept && tile_active) begin
      column <= column + 6'd1;
      if (column == 6'd63) begin
        row <= row + 6'd1;
      end
      if (tile_end) begin
        tile_active <= 1'b0;
        next_fill <= ~fill_buffer;
      end
    end
  end

  // Pixels outside a tile are dropped
  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= accept && (first_flag || tile_active);
    end
  end

  always_ff @(posedge clk) begin
    pixel <= pix_data[9:0];
    side <= pix_data[13:11];
    pixel_column <= first_flag ? 6'd0 : column;
    pixel_row <= first_flag ? 6'd0 : row;
    pixel_buffer <= first_flag ? start_buffer : fill_buffer;
  end

  // ------------------------------------------------------------------------
  // Buffer states
  // ------------------------------------------------------------------------

  always_comb begin
    busy_next = busy;
    if (read_done) begin
      busy_next[read_buffer] = 1'b0;
    end
    if (tile_start) begin
      busy_next[next_fill] = 1'b1;
    end
  end

  assign active_next = (accept && first_flag) || (tile_active && !tile_end);
  assign next_fill_next = tile_end ? ~fill_buffer : next_fill;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      full <= '0;
      pix_ready <= 1'b0;
    end else begin
      busy <= busy_next;
      for (int b = 0; b < 2; b++) begin
        if (read_done && read_buffer == b[0]) begin
          full[b] <= 1'b0;
        end else if (tile_written && tile_written_buffer == b[0]) begin
          full[b] <= 1'b1;
        end
      end
      pix_ready <= active_next || !busy_next[next_fill_next];
    end
  end

  // ------------------------------------------------------------------------
  // Registration offsets per buffer
  // ------------------------------------------------------------------------

  // Side channel of pixels 0 to 3: dx[2:0], dx[5:3], dy[2:0], dy[5:3]
  for (genvar b = 0; b < 2; b++) begin : g_offset
    assign offset_load[b] = pixel_valid && pixel_buffer == 1'(b)
                         && pixel_row == 6'd0 && pixel_column <= 6'd3;

    bsr_clk_gate u_offset_gate (
      .clk         (clk),
      .enable      (offset_load[b]),
      .test_enable (scan_en),
      .gated_clk   (offset_clock[b])
    );

    logic [11:0] offset_bits;

    always_ff @(posedge offset_clock[b]) begin
      case (pixel_column[1:0])
        2'd0:    offset_bits[2:0] <= side;
        2'd1:    offset_bits[5:3] <= side;
        2'd2:    offset_bits[8:6] <= side;
        default: offset_bits[11:9] <= side;
      endcase
    end

    assign offset[b] = offset_bits;
  end

  // ------------------------------------------------------------------------
  // Column pass sequence
  // ------------------------------------------------------------------------

  // Groups 1 to 13, rows 0 to 63, one read every four cycles
  assign read_start = !read_active && full[next_read] && grants != 2'd0;
  assign read_done = read_active && phase == 2'd3
                  && read_row == 6'd63 && read_group == 4'd13;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      next_read <= 1'b0;
      tile_count <= '0;
      phase <= '0;
      read_row <= '0;
      read_group <= '0;
    end else if (read_start) begin
      read_active <= 1'b1;
      phase <= '0;
      read_row <= '0;
      read_group <= 4'd1;
      tile_count <= tile_count + 4'd1;
    end else if (read_active) begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        read_row <= read_row + 6'd1;
        if (read_row == 6'd63) begin
          read_group <= read_group + 4'd1;
        end
      end
      if (read_done) begin
        read_active <= 1'b0;
        next_read <= ~next_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_buffer <= next_read;
      read_tile <= tile_count;
      read_offset <= offset[next_read];
    end
  end

  assign read_request = read_active && phase == 2'd0;
  assign group_info = {read_tile, read_group, read_offset};

  // Grant count, saturating
  always_ff @(posedge clk) begin
    if (rst) begin
      grants <= '0;
    end else if (res_grant && !read_start) begin
      if (grants != 2'd3) begin
        grants <= grants + 2'd1;
      end
    end else if (!res_grant && read_start) begin
      grants <= grants - 2'd1;
    end
  end

endmodule
