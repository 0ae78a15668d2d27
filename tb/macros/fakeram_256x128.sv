// ============================================================================
// fakeram_256x128.sv
// Behavioural model of the 256x128 single-port SRAM
// ============================================================================

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

  // Zero-delay form of the port's setup and hold windows: its inputs come
  // from registers on its own rising clock edge, so they change only in the
  // time step of that edge. An input that changed strictly between two edges
  // while the port is enabled means a clock half a cycle or more off the
  // registers' clock, which a zero-delay run would otherwise pass
  realtime clk_edge   = 0;
  realtime clk_change = 0;
  initial forever begin
    @(ce_in or we_in or addr_in or wd_in);
    clk_change = $realtime;
  end
  always @(posedge clk) begin
    if (ce_in === 1'b1 && clk_change > clk_edge && clk_change < $realtime) begin
      $error("fakeram_256x128 %m: port inputs changed at %0.3f, between its clock edges at %0.3f and %0.3f",
             clk_change, clk_edge, $realtime);
    end
    clk_edge = $realtime;
  end

endmodule
