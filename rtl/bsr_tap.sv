// ============================================================================
// bsr_tap.sv
// IEEE 1149.1 TAP controller with BIST register
// ============================================================================

module bsr_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_mode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        scan_en,
  output logic        bist_request,
  input  logic [2:0]  bist_status,
  input  logic [51:0] bist_fail
);

  // --------------------------------------------------------------------------
  // Instructions and data registers
  // --------------------------------------------------------------------------

  localparam logic [3:0]  INSTRUCTION_IDCODE  = 4'b0001;
  localparam logic [3:0]  INSTRUCTION_MBIST   = 4'b1000;
  localparam logic [3:0]  INSTRUCTION_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE        = 32'h1B5A_0001;

  // State codes
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] SELECT_IR        = 4'h4;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SELECT_DR        = 4'h7;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] UPDATE_IR        = 4'hD;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  logic [3:0] state;
  logic [3:0] state_next;

  // --------------------------------------------------------------------------
  // Controller
  // --------------------------------------------------------------------------

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
    endcase
  end

  // trst_n is a pin and clears without tck, also in test_mode
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------

  logic [3:0] instruction_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= INSTRUCTION_CAPTURE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  logic idcode_selected;
  logic mbist_selected;
  logic bypass_selected;

  assign idcode_selected = (instruction == INSTRUCTION_IDCODE);
  assign mbist_selected  = (instruction == INSTRUCTION_MBIST);
  assign bypass_selected = ~idcode_selected & ~mbist_selected;

  // --------------------------------------------------------------------------
  // Version field of IDCODE
  // --------------------------------------------------------------------------

  logic [3:0] idcode_version;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_version
    bsr_tie #(
      .VALUE (IDCODE_VALUE[28 + bit_index])
    ) u_bit (
      .value (idcode_version[bit_index])
    );
  end

  // --------------------------------------------------------------------------
  // BIST status
  // --------------------------------------------------------------------------

  // The controller's status is one code whose every step changes one bit
  // (bsr_mbist_ctrl), so one synchronizer carries it whole. Bit 1 is the
  // request level that the controller has taken, bit 0 without bit 2 is
  // BUSY, and bits 2 and 0 together are DONE.
  logic [2:0] status_sync;
  logic       status_taken;
  logic       status_busy;
  logic       status_done;

  bsr_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk      (tck),
    .rst      (1'b0),
    .async_in (bist_status),
    .sync_out (status_sync)
  );

  assign status_taken = status_sync[1];
  assign status_busy  = status_sync[0] & ~status_sync[2];
  assign status_done  = status_sync[0] & status_sync[2];

  // From the edge that loads RUN = 1 (or the instruction, with RUN = 1)
  // until the controller's answer to this request reaches tck, a capture
  // shows BUSY 1 and DONE 0, so that no capture shows the status of an
  // earlier request in its place.
  logic bist_wanted;
  logic bist_pending;
  logic bist_busy_shown;
  logic bist_done_shown;

  assign bist_pending    = bist_wanted & ~(bist_request & status_taken);
  assign bist_busy_shown = bist_pending | status_busy;
  assign bist_done_shown = ~bist_pending & status_done;

  // --------------------------------------------------------------------------
  // Data register
  // --------------------------------------------------------------------------

  // One shift register serves all three data registers. Shift-DR enters tdi
  // at bit 53, 31 or 0 to give the selected register's length.
  logic        data_clk;
  logic        data_enable;
  logic [53:0] data_shift;
  logic [53:0] data_capture;
  logic [53:0] data_shifted;
  logic [51:0] fail_capture;

  assign data_enable = (state == CAPTURE_DR) | (state == SHIFT_DR);

  bsr_clk_gate u_data_gate (
    .clk         (tck),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // The fail bits are the controller's copy for the TAP, which changes only
  // as the code enters done, two tck edges before DONE can be shown
  assign fail_capture = bist_done_shown ? bist_fail : 52'd0;

  always_comb begin
    if (mbist_selected) begin
      data_capture = {fail_capture, bist_done_shown, bist_busy_shown};
    end else if (idcode_selected) begin
      data_capture = {22'd0, idcode_version, IDCODE_VALUE[27:0]};
    end else begin
      data_capture = '0;
    end
  end

  always_comb begin
    data_shifted = {tdi, data_shift[53:1]};
    if (idcode_selected) begin
      data_shifted[31] = tdi;
    end
    if (bypass_selected) begin
      data_shifted[0] = tdi;
    end
  end

  // The clock gate passes only Capture-DR and Shift-DR edges
  always_ff @(posedge data_clk) begin
    if (state == CAPTURE_DR) begin
      data_shift <= data_capture;
    end else begin
      data_shift <= data_shifted;
    end
  end

  // --------------------------------------------------------------------------
  // BIST request
  // --------------------------------------------------------------------------

  logic run;

  assign bist_wanted = run & mbist_selected;

  always_ff @(posedge tck) begin
    if (state == TEST_LOGIC_RESET) begin
      run <= 1'b0;
    end else if (state == UPDATE_DR && mbist_selected) begin
      run <= data_shift[0];
    end
  end

  // The request leaves the TAP from a register, so that the controller's
  // synchronizer never sees the decode glitch while the instruction changes.
  // It rises only once the controller has taken the withdrawal of the one
  // before, so that each answer that reaches tck is to the request in
  // place. trst_n clears it at once, even with tck stopped.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
    end else begin
      bist_request <= bist_wanted & (bist_request | ~status_taken);
    end
  end

  // --------------------------------------------------------------------------
  // Test data out
  // --------------------------------------------------------------------------

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
