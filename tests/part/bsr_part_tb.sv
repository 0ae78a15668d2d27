// ============================================================================
// bsr_part_tb.sv
// Self-checking partition testbench on the tile cases
// ============================================================================

`timescale 1ns / 1ps

module bsr_part_tb;

  localparam int CASES = 9;
  localparam int RESULTS = 576;
  localparam int TILE_PIXELS = 4096;

  string case_names [CASES] = '{
    "checker", "checker_off", "lines", "lines_h", "random_00",
    "random_01", "random_32", "random_63", "ramp"
  };

  // ------------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pix_valid = 1'b0;
  logic        pix_ready;
  logic [13:0] pix_data = '0;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_grant = 1'b0;
  logic        mbist_en = 1'b0;
  logic [7:0]  mbist_addr = '0;
  logic        mbist_write = 1'b0;
  logic        mbist_read = 1'b0;
  logic        mbist_data = 1'b0;
  logic [10:0] mbist_fail;
  logic [7:0]  scan_out;

  bsr_part dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_grant   (res_grant),
    .mbist_en    (mbist_en),
    .mbist_addr  (mbist_addr),
    .mbist_write (mbist_write),
    .mbist_read  (mbist_read),
    .mbist_data  (mbist_data),
    .mbist_fail  (mbist_fail),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  always #0.4445 clk = ~clk;

  // ------------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------------

  logic [15:0] case_data [CASES][6402];

  initial begin
    for (int c = 0; c < CASES; c++) begin
      $readmemh({"tests/cases/", case_names[c], ".hex"}, case_data[c]);
    end
  end

  // ------------------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------------------

  string test_name;
  int    seed;
  int    bubble_percent;
  bit    late_grant;
  int    tile_case [$];
  int    tiles_sent;
  int    tiles_granted;
  int    errors;
  int    ready_low_cycles;

  // ------------------------------------------------------------------------
  // Pixel source
  // ------------------------------------------------------------------------

  task automatic send_pixel(input logic [13:0] data);
    pix_data <= data;
    pix_valid <= 1'b1;
    @(posedge clk);
    while (!pix_ready) begin
      @(posedge clk);
    end
    pix_valid <= 1'b0;
    pix_data <= 14'($urandom);
    if (bubble_percent > 0) begin
      while (($urandom % 100) < bubble_percent) begin
        @(posedge clk);
      end
    end
  endtask

  function automatic logic [2:0] side_bits(input int c, input int index);
    logic [5:0] dx;
    logic [5:0] dy;
    dx = case_data[c][0][5:0];
    dy = case_data[c][1][5:0];
    case (index)
      0: return dx[2:0];
      1: return dx[5:3];
      2: return dy[2:0];
      3: return dy[5:3];
      default: return 3'($urandom);
    endcase
  endfunction

  task automatic send_tile(input int c, input int count);
    for (int i = 0; i < count; i++) begin
      send_pixel({side_bits(c, i), i == 0, case_data[c][2 + i][9:0]});
    end
  endtask

  // ------------------------------------------------------------------------
  // Grants
  // ------------------------------------------------------------------------

  task automatic grant_one();
    res_grant <= 1'b1;
    @(posedge clk);
    res_grant <= 1'b0;
    tiles_granted++;
  endtask

  // Late grants wait until the next tile has filled the other buffer and
  // the partition has stalled the stream for a while.
  initial begin
    wait (rst_n);
    forever begin
      @(posedge clk);
      if (!late_grant) begin
        if (tiles_granted < tiles_sent) begin
          grant_one();
        end
      end else if (tiles_granted < tile_case.size()) begin
        if (tiles_sent == tile_case.size() && tiles_granted >= tiles_sent - 2) begin
          repeat (1500) @(posedge clk);
          grant_one();
        end else if (ready_low_cycles > 1000) begin
          grant_one();
          ready_low_cycles = 0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (pix_valid && !pix_ready) begin
      ready_low_cycles++;
    end
  end

  // ------------------------------------------------------------------------
  // Result checker
  // ------------------------------------------------------------------------

  int results_seen;
  int last_valid_cycle;
  int cycle;
  int stall_cycles;

  always @(posedge clk) begin
    cycle++;
    if (pix_valid && !pix_ready) begin
      stall_cycles++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && res_valid) begin
      automatic int tile = results_seen / RESULTS;
      automatic int index = results_seen % RESULTS;
      automatic int group = index / 48;
      automatic int core_row = 47 - index % 48;
      automatic int c;
      automatic logic [63:0] expected;

      if (cycle - last_valid_cycle < 4 && results_seen > 0) begin
        $display("BENCH FAIL res_valid %0d cycles after the previous one", cycle - last_valid_cycle);
        errors++;
      end
      last_valid_cycle = cycle;

      if (tile >= tile_case.size()) begin
        $display("BENCH FAIL result beyond the last tile: %h", res_data);
        errors++;
      end else begin
        c = tile_case[tile];
        expected = '0;
        for (int i = 0; i < 4; i++) begin
          expected[12 * i +: 12] = case_data[c][4098 + 48 * core_row + 4 * group + i][11:0];
        end
        expected[53:48] = 6'(core_row);
        expected[57:54] = 4'(group);
        expected[58] = group == 11 && core_row == 0;
        expected[59] = group == 0 && core_row == 47;
        expected[63:60] = 4'(tile);
        if (res_data !== expected) begin
          if (errors < 20) begin
            $display("BENCH FAIL tile %0d (%s) group %0d row %0d: got %h expected %h",
                     tile, case_names[c], group, core_row, res_data, expected);
          end
          errors++;
        end
      end
      results_seen++;
    end
  end

  // ------------------------------------------------------------------------
  // Memory BIST
  // ------------------------------------------------------------------------

  int fail_count [11];

  always @(posedge clk) begin
    for (int m = 0; m < 11; m++) begin
      if (mbist_fail[m]) begin
        fail_count[m]++;
      end
    end
  end

  // Solid pattern over all 256 addresses, one access a cycle
  task automatic bist_pass(input bit write, input bit data);
    mbist_en <= 1'b1;
    for (int a = 0; a < 256; a++) begin
      mbist_addr <= 8'(a);
      mbist_write <= write;
      mbist_read <= !write;
      mbist_data <= data;
      @(posedge clk);
    end
    mbist_write <= 1'b0;
    mbist_read <= 1'b0;
    repeat (8) @(posedge clk);
  endtask

  // Every read of a macro whose depth the address fits mismatches once
  task automatic bist_check(input int expected_large, input string label);
    int depth [11] = '{256, 256, 256, 256, 256, 256, 256, 256, 64, 128, 64};
    for (int m = 0; m < 11; m++) begin
      automatic int expected = expected_large == 0 ? 0 : depth[m];
      if (fail_count[m] != expected) begin
        $display("BENCH FAIL BIST %s: macro %0d flagged %0d reads, expected %0d",
                 label, m, fail_count[m], expected);
        errors++;
      end
      fail_count[m] = 0;
    end
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "stream";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    bubble_percent = 0;
    late_grant = 1'b0;
    case (test_name)
      "stream": begin
        // Eighteen tiles, so the tile count wraps
        for (int c = 0; c < 2 * CASES; c++) begin
          tile_case.push_back(c % CASES);
        end
      end
      "bubbles_heavy": begin
        bubble_percent = 70;
        for (int c = 0; c < CASES; c += 2) begin
          tile_case.push_back(c);
        end
      end
      "bubbles": begin
        bubble_percent = 30;
        for (int c = CASES - 1; c >= 0; c--) begin
          tile_case.push_back(c);
        end
      end
      "mbist": begin
        for (int c = 0; c < 2; c++) begin
          tile_case.push_back(c + 4);
        end
      end
      "late_grant": begin
        late_grant = 1'b1;
        for (int c = 0; c < 5; c++) begin
          tile_case.push_back((c * 2) % CASES);
        end
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase

    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // BIST with a mismatch on every read of the second pass, then a reset
    // ahead of the tiles
    if (test_name == "mbist") begin
      bist_pass(1'b1, 1'b1);
      bist_pass(1'b0, 1'b1);
      bist_check(0, "ones");
      bist_pass(1'b0, 1'b0);
      bist_check(1, "mismatch");
      bist_pass(1'b1, 1'b0);
      bist_pass(1'b0, 1'b0);
      bist_check(0, "zeros");
      mbist_en <= 1'b0;
      rst_n <= 1'b0;
      repeat (8) @(posedge clk);
      rst_n <= 1'b1;
      repeat (3) @(posedge clk);
    end

    // Pixels ahead of the first flag are dropped, and a flag inside a
    // tile abandons it.
    for (int i = 0; i < 37; i++) begin
      send_pixel({3'($urandom), 1'b0, 10'($urandom)});
    end
    send_tile(tile_case[0] == 4 ? 5 : 4, 1500);

    for (int t = 0; t < tile_case.size(); t++) begin
      send_tile(tile_case[t], TILE_PIXELS);
      tiles_sent++;
      // Pixels between tiles without a flag are dropped too
      if (t == 4) begin
        for (int i = 0; i < 20; i++) begin
          send_pixel({3'($urandom), 1'b0, 10'($urandom)});
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // End of run
  // ------------------------------------------------------------------------

  initial begin
    int limit;
    limit = 400000;
    wait (rst_n);
    while (results_seen < RESULTS * tile_case.size() && cycle < limit) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    if (results_seen != RESULTS * tile_case.size()) begin
      $display("BENCH FAIL %0d results, expected %0d", results_seen, RESULTS * tile_case.size());
      errors++;
    end
    if (test_name == "stream" && stall_cycles != 0) begin
      $display("BENCH FAIL pix_ready fell at full rate with early grants");
      errors++;
    end
    if (late_grant && stall_cycles == 0) begin
      $display("BENCH FAIL pix_ready never fell while grants were late");
      errors++;
    end
    $display("FIGURE cycles %0d", cycle);
    $display("test %s: %0d tiles, %0d results, %0d stall cycles, %0d errors",
             test_name, tile_case.size(), results_seen, stall_cycles, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
