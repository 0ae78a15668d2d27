// ============================================================================
// scan_part_tb.sv
// Scan shift testbench of the partition netlist
// ============================================================================

module scan_part_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  int                cycles;

  bsr_part dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pix_valid   (1'b0),
    .pix_ready   (),
    .pix_data    (14'd0),
    .res_valid   (),
    .res_data    (),
    .res_grant   (1'b0),
    .mbist_en    (1'b0),
    .mbist_addr  (8'd0),
    .mbist_write (1'b0),
    .mbist_read  (1'b0),
    .mbist_data  (1'b0),
    .mbist_fail  (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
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
