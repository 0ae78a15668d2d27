// ============================================================================
// bsr_regs.sv
// Register port bridge and register file
// ============================================================================

module bsr_regs (
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  output logic [11:0] threshold0,
  output logic [11:0] threshold1,
  output logic [11:0] threshold2,
  output logic [11:0] threshold3,

  input  logic        ref_frame_error,
  input  logic        cap_frame_error,
  input  logic [3:0]  queue_overflow,
  input  logic [3:0]  record_dropped,
  input  logic        set_compared,
  input  logic        record_sent,
  input  logic        set_skipped,
  input  logic        set_discarded,
  input  logic        engine_idle,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [51:0] bist_fail
);

  // --------------------------------------------------------------------------
  // Register map, word addresses
  // --------------------------------------------------------------------------

  localparam logic [9:0]  WORD_ID         = 10'h000;
  localparam logic [9:0]  WORD_STATUS     = 10'h001;
  localparam logic [9:0]  WORD_STATE      = 10'h002;
  localparam logic [9:0]  WORD_THRESHOLD0 = 10'h004;
  localparam logic [9:0]  WORD_DROPPED0   = 10'h008;
  localparam logic [9:0]  WORD_SETS       = 10'h00C;
  localparam logic [9:0]  WORD_RECORDS    = 10'h00D;
  localparam logic [9:0]  WORD_PAIRING    = 10'h00E;
  localparam logic [9:0]  WORD_FAIL0      = 10'h010;
  localparam logic [9:0]  WORD_FAIL1      = 10'h011;

  localparam logic [31:0] ENGINE_ID       = 32'h4253_5201;
  localparam logic [11:0] THRESHOLD_RESET = 12'hFFF;

  // --------------------------------------------------------------------------
  // Bridge, clk_reg side
  // --------------------------------------------------------------------------

  logic        request_level;
  logic        ack_level;
  logic        ack_sync;
  logic        load;
  logic        hold_clk;
  logic        hold_write;
  logic [9:0]  hold_address;
  logic [11:0] hold_data;
  logic        core_ack;
  logic [31:0] core_read_data;

  // A new access waits until the clk side has dropped the acknowledge of the
  // previous one, which may still be high after a lone rst_reg_n.
  assign load = reg_rst_n
              & reg_req
              & ~request_level
              & ~ack_level
              & ~ack_sync;

  // Holding bank
  bsr_clk_gate u_hold_gate (
    .clk         (clk_reg),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write   <= reg_write;
    hold_address <= reg_addr[11:2];
    hold_data    <= reg_wdata[11:0];
  end

  // Four-phase handshake
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      ack_level     <= 1'b0;
    end else if (load) begin
      request_level <= 1'b1;
    end else if (request_level && ack_sync) begin
      request_level <= 1'b0;
      ack_level     <= 1'b1;
    end else if (ack_level && !reg_req) begin
      ack_level     <= 1'b0;
    end
  end

  // Read data capture
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else if (request_level && ack_sync) begin
      reg_rdata <= core_read_data;
    end
  end

  assign reg_ack = ack_level & reg_rst_n;

  // Synchronizers are not cleared by either reset, so that each side sees
  // the true handshake level in the first cycle after its own reset.
  bsr_sync u_ack_sync (
    .clk      (clk_reg),
    .rst      (1'b0),
    .async_in (core_ack),
    .sync_out (ack_sync)
  );

  // --------------------------------------------------------------------------
  // Bridge, clk side
  // --------------------------------------------------------------------------

  logic request_sync;
  logic access;
  logic write_access;
  logic read_access;

  bsr_sync u_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (request_level),
    .sync_out (request_sync)
  );

  assign access       = core_rst_n & request_sync & ~core_ack;
  assign write_access = access & hold_write;
  assign read_access  = access & ~hold_write;

  // The acknowledge is not cleared by core_rst_n but follows the request
  // down. An access taken before a core reset is therefore not repeated, and
  // one still pending is carried out once the reset ends.
  always_ff @(posedge clk) begin
    if (!request_sync) begin
      core_ack <= 1'b0;
    end else if (core_rst_n) begin
      core_ack <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [5:0]        status;
  logic [5:0]        status_set;
  logic [5:0]        status_clear;
  logic [3:0][11:0]  threshold;
  logic [3:0][15:0]  dropped;
  logic [31:0]       sets;
  logic [31:0]       records;
  logic [15:0]       skipped;
  logic [15:0]       discarded;
  logic              write_status;

  assign write_status = write_access & (hold_address == WORD_STATUS);
  assign status_set   = {queue_overflow, cap_frame_error, ref_frame_error};
  assign status_clear = write_status ? hold_data[5:0] : 6'd0;

  // Status, write one to clear
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status <= '0;
    end else begin
      status <= (status | status_set) & ~status_clear;
    end
  end

  // Thresholds and drop counters
  for (genvar q = 0; q < 4; q++) begin : g_queue
    logic write_threshold;
    logic write_dropped;
    logic read_dropped;

    assign write_threshold = write_access & (hold_address == WORD_THRESHOLD0 + 10'(q));
    assign write_dropped   = write_access & (hold_address == WORD_DROPPED0 + 10'(q));
    assign read_dropped    = read_access & (hold_address == WORD_DROPPED0 + 10'(q));

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        threshold[q] <= THRESHOLD_RESET;
      end else if (write_threshold) begin
        threshold[q] <= hold_data[11:0];
      end
    end

    // A drop in the cycle of a read starts the next count at 1
    always_ff @(posedge clk) begin
      if (!core_rst_n || write_dropped) begin
        dropped[q] <= '0;
      end else if (read_dropped) begin
        dropped[q] <= {15'd0, record_dropped[q]};
      end else if (record_dropped[q] && dropped[q] != 16'hFFFF) begin
        dropped[q] <= dropped[q] + 16'd1;
      end
    end
  end

  assign threshold0 = threshold[0];
  assign threshold1 = threshold[1];
  assign threshold2 = threshold[2];
  assign threshold3 = threshold[3];

  // Activity counters, wrapping
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sets    <= '0;
      records <= '0;
    end else begin
      if (set_compared) begin
        sets <= sets + 32'd1;
      end
      if (record_sent) begin
        records <= records + 32'd1;
      end
    end
  end

  // Pairing counters, saturating
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      skipped   <= '0;
      discarded <= '0;
    end else begin
      if (set_skipped && skipped != 16'hFFFF) begin
        skipped <= skipped + 16'd1;
      end
      if (set_discarded && discarded != 16'hFFFF) begin
        discarded <= discarded + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Revision byte of ID
  // --------------------------------------------------------------------------

  logic [7:0] engine_revision;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
    bsr_tie #(
      .VALUE (ENGINE_ID[bit_index])
    ) u_bit (
      .value (engine_revision[bit_index])
    );
  end

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (hold_address)
      WORD_ID:             read_value = {ENGINE_ID[31:8], engine_revision};
      WORD_STATUS:         read_value = {26'd0, status};
      WORD_STATE:          read_value = {29'd0, engine_idle, bist_done, bist_busy};
      WORD_THRESHOLD0:     read_value = {20'd0, threshold[0]};
      WORD_THRESHOLD0 + 1: read_value = {20'd0, threshold[1]};
      WORD_THRESHOLD0 + 2: read_value = {20'd0, threshold[2]};
      WORD_THRESHOLD0 + 3: read_value = {20'd0, threshold[3]};
      WORD_DROPPED0:       read_value = {16'd0, dropped[0]};
      WORD_DROPPED0 + 1:   read_value = {16'd0, dropped[1]};
      WORD_DROPPED0 + 2:   read_value = {16'd0, dropped[2]};
      WORD_DROPPED0 + 3:   read_value = {16'd0, dropped[3]};
      WORD_SETS:           read_value = sets;
      WORD_RECORDS:        read_value = records;
      WORD_PAIRING:        read_value = {discarded, skipped};
      WORD_FAIL0:          read_value = bist_fail[31:0];
      WORD_FAIL1:          read_value = {12'd0, bist_fail[51:32]};
      default:             read_value = '0;
    endcase
  end

  // Held until the next access, the clk_reg side samples it after the
  // acknowledge has crossed
  always_ff @(posedge clk) begin
    if (access) begin
      core_read_data <= read_value;
    end
  end

endmodule
