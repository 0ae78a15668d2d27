// ============================================================================
// fakeregfile_64x64.sv
// Behavioural model of the 64x64 two-clock register file
// ============================================================================

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [5:0]  waddr_in,
  input  logic [5:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  // Masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Registered read, old word on a collision
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Zero-delay form of the write port's setup and hold windows: its inputs come
  // from registers on its own rising clock edge, so they change only in the
  // time step of that edge. An input that changed strictly between two edges
  // while the port is enabled means a clock half a cycle or more off the
  // registers' clock, which a zero-delay run would otherwise pass
  realtime wclk_edge   = 0;
  realtime wclk_change = 0;
  initial forever begin
    @(wen_in or waddr_in or wdata_in or wmask_in);
    wclk_change = $realtime;
  end
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && wclk_change > wclk_edge && wclk_change < $realtime) begin
      $error("fakeregfile_64x64 %m: write port inputs changed at %0.3f, between its clock edges at %0.3f and %0.3f",
             wclk_change, wclk_edge, $realtime);
    end
    wclk_edge = $realtime;
  end

  // Zero-delay form of the read port's setup and hold windows: its inputs come
  // from registers on its own rising clock edge, so they change only in the
  // time step of that edge. An input that changed strictly between two edges
  // while the port is enabled means a clock half a cycle or more off the
  // registers' clock, which a zero-delay run would otherwise pass
  realtime rclk_edge   = 0;
  realtime rclk_change = 0;
  initial forever begin
    @(ren_in or raddr_in);
    rclk_change = $realtime;
  end
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && rclk_change > rclk_edge && rclk_change < $realtime) begin
      $error("fakeregfile_64x64 %m: read port inputs changed at %0.3f, between its clock edges at %0.3f and %0.3f",
             rclk_change, rclk_edge, $realtime);
    end
    rclk_edge = $realtime;
  end

endmodule
