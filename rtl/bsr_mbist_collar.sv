// ============================================================================
// bsr_mbist_collar.sv
// BIST request multiplexer and read comparator
// ============================================================================

module bsr_mbist_collar #(
  parameter int ADDR_WIDTH  = 8,
  parameter bit SINGLE_PORT = 1'b1,
  localparam int REQUEST_WIDTH = SINGLE_PORT ? (2 + ADDR_WIDTH + 64)
                                             : (2 + 2 * ADDR_WIDTH + 128)
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     bist_enable,
  input  logic [7:0]               bist_address,
  input  logic                     bist_write,
  input  logic                     bist_read,
  input  logic                     bist_data,
  input  logic [REQUEST_WIDTH-1:0] func_request,
  output logic [REQUEST_WIDTH-1:0] macro_request,
  input  logic [63:0]              read_data,
  output logic                     fail
);

  // Request layout, most significant first:
  // single port {chip enable, write enable, address, write data},
  // two clocks  {read enable, write enable, read address, write address,
  //              write data, write mask}.

  logic                     fits;
  logic                     select;
  logic                     access_read;
  logic                     access_write;
  logic [ADDR_WIDTH-1:0]    address;
  logic                     data;
  logic                     check;
  logic                     expected;
  logic [REQUEST_WIDTH-1:0] bist_request;

  // Address range of this macro
  if (ADDR_WIDTH < 8) begin : g_range
    assign fits = ~|bist_address[7:ADDR_WIDTH];
  end else begin : g_full
    assign fits = 1'b1;
  end

  // Local BIST registers
  always_ff @(posedge clk) begin
    if (rst) begin
      select <= 1'b0;
      access_read <= 1'b0;
      access_write <= 1'b0;
    end else begin
      select <= bist_enable;
      access_read <= bist_enable & fits & bist_read;
      access_write <= bist_enable & fits & bist_write;
    end
  end

  always_ff @(posedge clk) begin
    address <= bist_address[ADDR_WIDTH-1:0];
    data <= bist_data;
  end

  // BIST request
  if (SINGLE_PORT) begin : g_single
    assign bist_request = {access_read | access_write, access_write, address, {64{data}}};
  end else begin : g_dual
    assign bist_request = {access_read, access_write, address, address, {64{data}}, {64{1'b1}}};
  end

  assign macro_request = select ? bist_request : func_request;

  // Read compare
  always_ff @(posedge clk) begin
    if (rst) begin
      check <= 1'b0;
      fail <= 1'b0;
    end else begin
      check <= select & access_read;
      fail <= check & (read_data != {64{expected}});
    end
  end

  always_ff @(posedge clk) begin
    expected <= data;
  end

endmodule
