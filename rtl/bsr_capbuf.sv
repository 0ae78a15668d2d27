// ============================================================================
// bsr_capbuf.sv
// Captured-image buffer, eight slots with BIST access
// ============================================================================

module bsr_capbuf (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // captured words
  input  logic              capture_write,
  input  logic [1:0]        capture_part,
  input  logic              capture_slot,
  input  logic [7:0]        capture_addr,
  input  logic [127:0]      capture_data,

  // class words
  input  logic              class_write,
  input  logic              class_slot,
  input  logic [5:0]        class_row,
  input  logic [3:0][95:0]  class_data,

  // comparator reads
  input  logic [3:0]        read_valid,
  input  logic [3:0]        read_slot,
  input  logic [3:0][7:0]   read_addr,
  output logic [3:0][127:0] read_data,

  // memory BIST
  input  logic              mbist_en,
  input  logic [7:0]        mbist_addr,
  input  logic              mbist_write,
  input  logic              mbist_read,
  input  logic              mbist_data,
  output logic [7:0]        mbist_fail
);

  // ==========================================================================
  // BIST input registers
  // ==========================================================================

  logic       bist_en;
  logic [7:0] bist_addr;
  logic       bist_write;
  logic       bist_read;
  logic       bist_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en    <= 1'b0;
      bist_write <= 1'b0;
      bist_read  <= 1'b0;
    end else begin
      bist_en    <= mbist_en;
      bist_write <= mbist_en & mbist_write;
      bist_read  <= mbist_en & mbist_read;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= mbist_addr;
    bist_data <= mbist_data;
  end

  // ==========================================================================
  // Class write holding
  // ==========================================================================

  // The class word itself stays in the dispatcher's row register, which is
  // stable for 16 cycles after the request, so only the address is held here.
  logic [3:0] class_pending;
  logic       class_pending_slot;
  logic [7:0] class_pending_addr;
  logic [3:0] class_grant;
  logic [3:0] capture_hit;

  for (genvar p = 0; p < 4; p++) begin : g_class_grant
    assign capture_hit[p] = capture_write & (capture_part == 2'(p));
    assign class_grant[p] = class_pending[p] & ~capture_hit[p] & ~bist_en;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_pending <= 4'b0000;
    end else if (class_write) begin
      class_pending <= 4'b1111;
    end else begin
      class_pending <= class_pending & ~class_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (class_write) begin
      class_pending_slot <= class_slot;
      class_pending_addr <= 8'd144 + {2'b00, class_row};
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [7:0]        macro_ce;
  logic [7:0]        macro_we;
  logic [7:0][7:0]   macro_addr;
  logic [3:0][127:0] macro_wdata;
  logic [7:0][127:0] macro_rdata;

  logic [7:0]        next_ce;
  logic [7:0]        next_we;
  logic [7:0][7:0]   next_addr;
  logic [7:0]        functional_read;

  // Captured words go first; a class word waits a cycle at most, because
  // captured words reach one partition at most every fourth cycle.
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      functional_read[m] = 1'b0;
      if (bist_en) begin
        next_ce[m]   = bist_write | bist_read;
        next_we[m]   = bist_write;
        next_addr[m] = bist_addr;
      end else if (capture_hit[m/2] && capture_slot == 1'(m % 2)) begin
        next_ce[m]   = 1'b1;
        next_we[m]   = 1'b1;
        next_addr[m] = capture_addr;
      end else if (class_grant[m/2] && class_pending_slot == 1'(m % 2)) begin
        next_ce[m]   = 1'b1;
        next_we[m]   = 1'b1;
        next_addr[m] = class_pending_addr;
      end else if (read_valid[m/2] && read_slot[m/2] == 1'(m % 2)) begin
        next_ce[m]         = 1'b1;
        next_we[m]         = 1'b0;
        next_addr[m]       = read_addr[m/2];
        functional_read[m] = 1'b1;
      end else begin
        next_ce[m]   = 1'b0;
        next_we[m]   = 1'b0;
        next_addr[m] = read_addr[m/2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce <= 8'h00;
      macro_we <= 8'h00;
    end else begin
      macro_ce <= next_ce;
      macro_we <= next_we;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      if (next_ce[m]) begin
        macro_addr[m] <= next_addr[m];
      end
    end
  end

  // write data, one gated register per partition
  for (genvar p = 0; p < 4; p++) begin : g_write_data
    logic         write_clk;
    logic [127:0] write_word;

    bsr_clk_gate u_write_gate (
      .clk         (clk),
      .enable      (bist_en ? bist_write : (capture_hit[p] | class_grant[p])),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (bist_en) begin
        write_word <= {128{bist_data}};
      end else if (capture_hit[p]) begin
        write_word <= capture_data;
      end else begin
        write_word <= {32'd0, class_data[p]};
      end
    end

    assign macro_wdata[p] = write_word;
  end

  for (genvar m = 0; m < 8; m++) begin : g_macro
    bsr_sram_256x128 u_sram (
      .clk          (clk),
      .chip_enable  (macro_ce[m]),
      .write_enable (macro_we[m]),
      .address      (macro_addr[m]),
      .write_data   (macro_wdata[m/2]),
      .read_data    (macro_rdata[m])
    );
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [3:0] read_issued;
  logic [3:0] read_issued_slot;
  logic [3:0] read_done;
  logic [3:0] read_done_slot;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        read_issued[p] <= 1'b0;
        read_done[p]   <= 1'b0;
      end else begin
        read_issued[p] <= functional_read[2*p] | functional_read[2*p+1];
        read_done[p]   <= read_issued[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      read_issued_slot[p] <= functional_read[2*p+1];
      read_done_slot[p]   <= read_issued_slot[p];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_read_data
    logic         read_clk;
    logic [127:0] read_word;

    bsr_clk_gate u_read_gate (
      .clk         (clk),
      .enable      (read_done[p]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_word <= read_done_slot[p] ? macro_rdata[2*p+1] : macro_rdata[2*p];
    end

    assign read_data[p] = read_word;
  end

  // ==========================================================================
  // BIST comparison
  // ==========================================================================

  logic             bist_issued;
  logic             bist_issued_data;
  logic             bist_done;
  logic             bist_done_data;
  logic             bist_check;
  logic [7:0][15:0] bist_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_issued <= 1'b0;
      bist_done   <= 1'b0;
      bist_check  <= 1'b0;
    end else begin
      bist_issued <= bist_read;
      bist_done   <= bist_issued;
      bist_check  <= bist_done;
    end
  end

  always_ff @(posedge clk) begin
    bist_issued_data <= bist_data;
    bist_done_data   <= bist_issued_data;
  end

  // Mismatches are reduced in groups of eight bits before the final OR, to
  // keep logic off the macro's slow read path.
  for (genvar m = 0; m < 8; m++) begin : g_bist_group
    logic [127:0] mismatch;

    assign mismatch = macro_rdata[m] ^ {128{bist_done_data}};

    always_ff @(posedge clk) begin
      if (bist_done) begin
        for (int g = 0; g < 16; g++) begin
          bist_group[m][g] <= |mismatch[8*g +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      if (!rst_n) begin
        mbist_fail[m] <= 1'b0;
      end else begin
        mbist_fail[m] <= bist_check & (|bist_group[m]);
      end
    end
  end

endmodule
