// ============================================================================
// xcheck_tb.sv
// Four-state reset check of the top control outputs
// ============================================================================

`timescale 1ps/1ps

module xcheck_tb;

  localparam int CLK_HALF     = 444;
  localparam int CLK_REG_HALF = 5000;
  localparam int TCK_HALF     = 10000;

  // --------------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         clk_reg = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         trst_n = 1'b0;

  logic         ref_valid = 1'b0;
  logic [63:0]  ref_data = '0;
  logic         cap_valid = 1'b0;
  logic         cap_first = 1'b0;
  logic [5:0]   cap_set = '0;
  logic [31:0]  cap_data = '0;
  logic         dfct_ready = 1'b0;
  logic [255:0] pt_in = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;

  wire          ref_ready;
  wire          cap_ready;
  wire          dfct_valid;
  wire  [63:0]  dfct_data;
  wire  [255:0] pt_out;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          tdo;
  wire  [45:0]  scan_out;

  always #CLK_HALF clk = ~clk;
  always #CLK_REG_HALF clk_reg = ~clk_reg;
  always #TCK_HALF tck = ~tck;

  bsr_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ref_valid  (ref_valid),
    .ref_ready  (ref_ready),
    .ref_data   (ref_data),
    .cap_valid  (cap_valid),
    .cap_ready  (cap_ready),
    .cap_first  (cap_first),
    .cap_set    (cap_set),
    .cap_data   (cap_data),
    .dfct_valid (dfct_valid),
    .dfct_ready (dfct_ready),
    .dfct_data  (dfct_data),
    .pt_in      (pt_in),
    .pt_out     (pt_out),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (46'd0),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Unknown and floating outputs
  // --------------------------------------------------------------------------

  bit checking = 1'b0;
  int failures = 0;
  int samples = 0;

  task automatic report(string name, logic [255:0] value);
    failures++;
    if (failures <= 20) begin
      $display("XCHECK %0t ps: %s is %0h", $time, name, value);
    end
  endtask

  // Data buses count only while their valid or acknowledge is high. scan_out
  // shows the last flop of each chain, which holds data outside shift.
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(ref_ready))  report("ref_ready", ref_ready);
      if ($isunknown(cap_ready))  report("cap_ready", cap_ready);
      if ($isunknown(dfct_valid)) report("dfct_valid", dfct_valid);
      if ($isunknown(reg_ack))    report("reg_ack", reg_ack);
      if ($isunknown(tdo))        report("tdo", tdo);
      if (dfct_valid === 1'b1 && $isunknown(dfct_data)) report("dfct_data", dfct_data);
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))    report("reg_rdata", reg_rdata);
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task automatic register_access(bit write, logic [11:0] address, logic [31:0] data);
    int wait_cycles;
    @(posedge clk_reg);
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    wait_cycles = 0;
    while (reg_ack !== 1'b1 && wait_cycles < 100) begin
      @(posedge clk_reg);
      wait_cycles++;
    end
    if (reg_ack !== 1'b1) begin
      $display("XCHECK register access to %h not acknowledged", address);
      failures++;
    end else if (!write) begin
      $display("XCHECK register %h reads %h", address, reg_rdata);
    end
    reg_req <= 1'b0;
    wait_cycles = 0;
    while (reg_ack !== 1'b0 && wait_cycles < 100) begin
      @(posedge clk_reg);
      wait_cycles++;
    end
  endtask

  task automatic tap_step(bit mode, bit data);
    @(negedge tck);
    tms = mode;
    tdi = data;
  endtask

  // Reference beats of one tile set, all four lanes in step
  task automatic reference_beats(int count);
    for (int beat = 0; beat < count; beat++) begin
      for (int lane = 0; lane < 4; lane++) begin
        ref_data[16*lane +: 10] = 10'((beat * 37 + lane * 11) % 1024);
        ref_data[16*lane + 10 +: 2] = 2'(lane);
        ref_data[16*lane + 12] = (beat == 0);
        ref_data[16*lane + 13 +: 3] = 3'(beat < 6 ? beat : 0);
      end
      ref_valid = 1'b1;
      @(posedge clk);
      while (ref_ready !== 1'b1) begin
        @(posedge clk);
      end
      #1 ref_valid = 1'b0;
    end
  endtask

  task automatic captured_beats(int count);
    for (int beat = 0; beat < count; beat++) begin
      cap_first = (beat == 0);
      cap_set   = 6'd0;
      cap_data  = {8'(beat), 8'(beat + 1), 8'(beat + 2), 8'(beat + 3)};
      cap_valid = 1'b1;
      @(posedge clk);
      #1;
    end
    cap_valid = 1'b0;
    cap_first = 1'b0;
  endtask

  initial begin
    // Every reset at least its minimum length, clocks running
    #(100_000);
    @(negedge clk);
    checking = 1'b1;
    trst_n = 1'b1;
    rst_reg_n = 1'b1;
    rst_n = 1'b1;

    // Idle
    repeat (200) @(posedge clk);

    // Traffic
    fork
      reference_beats(96);
      begin
        repeat (20) @(posedge clk);
        captured_beats(8);
      end
      begin
        register_access(1'b1, 12'h010, 32'h0000_0123);
        register_access(1'b0, 12'h000, 32'h0);
        register_access(1'b0, 12'h010, 32'h0);
      end
      begin
        // Run-Test/Idle, then Shift-DR with IDCODE
        tap_step(1'b0, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        repeat (32) tap_step(1'b0, 1'b1);
        tap_step(1'b1, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
      end
    join
    dfct_ready = 1'b1;
    repeat (100) @(posedge clk);

    if (failures == 0 && samples > 0) begin
      $display("XCHECK %0d samples of the control outputs, none unknown", samples);
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK %0d failures in %0d samples", failures, samples);
      $display("XCHECK FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(5_000_000);
    $display("XCHECK time-out");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
