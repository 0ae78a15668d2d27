// ============================================================================
// scan_top_tb.sv
// Scan shift testbench of the top netlist
// ============================================================================

module scan_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 46;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  int                cycles;

  // Every clock runs, so that each chain shifts on its own
  bsr_top dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .ref_valid  (1'b0),
    .ref_ready  (),
    .ref_data   (64'd0),
    .cap_valid  (1'b0),
    .cap_ready  (),
    .cap_first  (1'b0),
    .cap_set    (6'd0),
    .cap_data   (32'd0),
    .dfct_valid (),
    .dfct_ready (1'b0),
    .dfct_data  (),
    .pt_in      (256'd0),
    .pt_out     (),
    .clk_reg    (clk),
    .rst_reg_n  (1'b1),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (12'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  (),
    .tck        (clk),
    .trst_n     (1'b1),
    .tms        (1'b0),
    .tdi        (1'b0),
    .tdo        (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] failed;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    scan_chain_check #(.CHAIN(chain)) u_check (
      .clock       (clk),
      .scan_input  (scan_in[chain]),
      .scan_output (scan_out[chain]),
      .done        (done[chain]),
      .failed      (failed[chain])
    );
  end

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 64) begin
      $display("SCAN no cycle count given");
      $display("SCAN FAIL");
      $finish;
    end
    wait (&done);
    if (|failed) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
