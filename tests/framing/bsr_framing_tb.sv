// ============================================================================
// bsr_framing_tb.sv
// Stream framing errors and their outcome at the top
// ============================================================================

module bsr_framing_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         ref_valid;
  logic         ref_ready;
  logic [63:0]  ref_data;
  logic         cap_valid;
  logic         cap_ready;
  logic         cap_first;
  logic [5:0]   cap_set;
  logic [31:0]  cap_data;
  logic         dfct_valid;
  logic         dfct_ready;
  logic [63:0]  dfct_data;
  logic [255:0] pt_in;
  logic [255:0] pt_out;
  logic         clk_reg;
  logic         rst_reg_n;
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         test_mode;
  logic         scan_en;
  logic [45:0]  scan_in;
  logic [45:0]  scan_out;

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
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_STATUS    = 12'h004;
  localparam logic [11:0] ADDR_STATE     = 12'h008;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h010;
  localparam logic [11:0] ADDR_SETS      = 12'h030;
  localparam logic [11:0] ADDR_PAIRING   = 12'h038;

  localparam logic [31:0] STATUS_BITS    = 32'h0000_003F;
  localparam logic [31:0] REF_FRAME      = 32'h0000_0001;
  localparam logic [31:0] CAP_FRAME      = 32'h0000_0002;
  localparam logic [31:0] STATE_IDLE     = 32'h0000_0004;

  localparam int TILE_PIXELS   = 4096;
  localparam int TILE_BEATS    = 576;
  localparam int IDLE_READS    = 200;
  localparam int SETTLE_CYCLES = 64;
  localparam int READY_LIMIT   = 20000;
  localparam int ACK_LIMIT     = 500;
  localparam realtime WATCHDOG = 200us;

  localparam logic [3:0] ALL_FLAGS = 4'b1111;
  localparam logic [3:0] NO_FLAGS  = 4'b0000;

  string test_name;
  int    checks;
  int    misses;
  int    beats_taken;
  int    set_number;

  function automatic void miss(string message);
    misses++;
    $display("BENCH FAIL %s at %0t ps: %s", test_name, $time, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    #0.3;
    forever begin
      clk = 1'b1;
      #0.444;
      clk = 1'b0;
      #0.445;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #1.237;
    forever begin
      clk_reg = 1'b1;
      #5.0;
      clk_reg = 1'b0;
      #5.0;
    end
  end

  initial begin
    tck = 1'b0;
    #3.113;
    forever begin
      tck = 1'b1;
      #10.0;
      tck = 1'b0;
      #10.0;
    end
  end

  initial begin
    #(WATCHDOG);
    $display("BENCH FAIL %s: watchdog at %0t ps", test_name, $time);
    $finish;
  end

  // ==========================================================================
  // Reference stream
  // ==========================================================================

  // Pixels 0 to 5 of a tile carry dx, dy and the set number in the side
  // channel; later pixels carry a filler that the engine ignores.
  function automatic logic [63:0] beat(int index, logic [3:0] flags);
    logic [63:0] data;
    logic [5:0]  dx;
    logic [5:0]  dy;
    logic [5:0]  number;
    logic [2:0]  side;
    dx     = 6'd21;
    dy     = 6'd42;
    number = 6'(set_number);
    case (index)
      0:       side = dx[2:0];
      1:       side = dx[5:3];
      2:       side = dy[2:0];
      3:       side = dy[5:3];
      4:       side = number[2:0];
      5:       side = number[5:3];
      default: side = 3'(index);
    endcase
    for (int lane = 0; lane < 4; lane++) begin
      data[16 * lane +: 10] = 10'((index * 37 + lane * 101) % 1024);
      data[16 * lane + 10 +: 2] = 2'(lane);
      data[16 * lane + 12] = flags[lane];
      data[16 * lane + 13 +: 3] = side;
    end
    return data;
  endfunction

  // Inputs change at the falling edge and ref_ready is sampled just after
  // it, so the handshake seen here is the one that the next rising edge takes.
  task automatic send_beat(logic [63:0] data);
    int waited;
    waited = 0;
    @(negedge clk);
    ref_valid = 1'b1;
    ref_data  = data;
    #0.1;
    while (ref_ready !== 1'b1) begin
      waited++;
      if (waited > READY_LIMIT) begin
        miss($sformatf("ref_ready low for %0d cycles after beat %0d", waited, beats_taken));
        finish_run();
      end
      @(negedge clk);
      #0.1;
    end
    @(posedge clk);
    #0.2;
    ref_valid = 1'b0;
    ref_data  = '0;
    beats_taken++;
  endtask

  task automatic send_tile_beats(int first_index, int last_index);
    for (int index = first_index; index <= last_index; index++)
      send_beat(beat(index, index == 0 ? ALL_FLAGS : NO_FLAGS));
  endtask

  task automatic start_set(int number, int beats);
    set_number = number;
    send_tile_beats(0, beats - 1);
  endtask

  task automatic settle();
    repeat (SETTLE_CYCLES)
      @(posedge clk);
  endtask

  // ==========================================================================
  // Captured stream and records
  // ==========================================================================

  // Flat reference tiles give results of exactly 0, and each captured tile
  // is black but for one white pixel, so every tile that keeps its captured
  // data sends exactly one record, at that pixel.
  function automatic logic [63:0] flat_beat(int index);
    logic [63:0] data;
    data = beat(index, index == 0 ? ALL_FLAGS : NO_FLAGS);
    for (int lane = 0; lane < 4; lane++)
      data[16 * lane +: 10] = '0;
    return data;
  endfunction

  function automatic int white_row(int part);
    return 10 + 7 * part;
  endfunction

  function automatic int white_column(int part);
    return 5 + 9 * part;
  endfunction

  function automatic logic [31:0] captured_beat(int part, int index);
    logic [31:0] data;
    data = '0;
    if (index / 12 == white_row(part) && index % 12 == white_column(part) / 4)
      data[8 * (white_column(part) % 4) +: 8] = 8'hFF;
    return data;
  endfunction

  int cap_beats_taken;

  task automatic send_cap_beat(logic first, logic [5:0] number, logic [31:0] data);
    int waited;
    waited = 0;
    @(negedge clk);
    cap_valid = 1'b1;
    cap_first = first;
    cap_set   = number;
    cap_data  = data;
    #0.1;
    while (cap_ready !== 1'b1) begin
      waited++;
      if (waited > READY_LIMIT) begin
        miss($sformatf("cap_ready low for %0d cycles after captured beat %0d", waited,
                       cap_beats_taken));
        finish_run();
      end
      @(negedge clk);
      #0.1;
    end
    @(posedge clk);
    #0.2;
    cap_valid = 1'b0;
    cap_first = 1'b0;
    cap_set   = '0;
    cap_data  = '0;
    cap_beats_taken++;
  endtask

  // The set is cut after cut_beats beats of tile cut_tile; cut_tile 4 sends
  // it whole
  task automatic send_cap_set(int number, int cut_tile, int cut_beats);
    for (int part = 0; part < 4; part++) begin
      for (int index = 0; index < TILE_BEATS; index++) begin
        if (part > cut_tile || (part == cut_tile && index >= cut_beats))
          return;
        send_cap_beat(part == 0 && index == 0, 6'(number), captured_beat(part, index));
      end
    end
  endtask

  task automatic send_flat_sets(int first_number, int last_number);
    for (int number = first_number; number <= last_number; number++) begin
      set_number = number;
      for (int index = 0; index < TILE_PIXELS; index++)
        send_beat(flat_beat(index));
    end
  endtask

  int records_seen [int];

  always @(posedge clk) begin
    if (rst_n === 1'b1 && dfct_valid === 1'b1 && dfct_ready === 1'b1) begin
      int part;
      int key;
      part = int'(dfct_data[47:46]);
      key  = 4 * int'(dfct_data[53:48]) + part;
      if (!records_seen.exists(key))
        records_seen[key] = 0;
      records_seen[key]++;
      if (int'(dfct_data[45:40]) != white_row(part) || int'(dfct_data[39:34]) != white_column(part)
          || dfct_data[19:12] !== 8'hFF || dfct_data[11:0] !== 12'd0)
        miss($sformatf("record of set %0d partition %0d at row %0d column %0d, captured %h, result %h",
                       dfct_data[53:48], part, dfct_data[45:40], dfct_data[39:34],
                       dfct_data[19:12], dfct_data[11:0]));
    end
  end

  function automatic void expect_records(int number, int part, int expected, string what);
    int seen;
    seen = records_seen.exists(4 * number + part) ? records_seen[4 * number + part] : 0;
    checks++;
    if (seen != expected)
      miss($sformatf("%s: set %0d partition %0d sent %0d records, expected %0d", what, number,
                     part, seen, expected));
    else
      $display("check %s: set %0d partition %0d sent %0d records", what, number, part, seen);
  endfunction

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic reg_access(bit write, logic [11:0] address, logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(negedge clk_reg);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = wdata;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
      if (waited > ACK_LIMIT) begin
        miss($sformatf("no reg_ack for address %h", address));
        finish_run();
      end
    end while (reg_ack !== 1'b1);
    rdata     = reg_rdata;
    reg_req   = 1'b0;
    reg_write = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
      if (waited > ACK_LIMIT) begin
        miss($sformatf("reg_ack stuck high for address %h", address));
        finish_run();
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write_word(logic [11:0] address, logic [31:0] wdata);
    logic [31:0] rdata;
    reg_access(1'b1, address, wdata, rdata);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] mask,
                                 logic [31:0] expected, string what);
    logic [31:0] rdata;
    reg_access(1'b0, address, '0, rdata);
    checks++;
    if ((rdata & mask) !== (expected & mask))
      miss($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address,
                     rdata, expected, mask));
    else
      $display("check %s: register %h reads %h", what, address, rdata);
  endtask

  task automatic expect_status(logic [31:0] expected, string what);
    settle();
    expect_register(ADDR_STATUS, STATUS_BITS, expected, what);
  endtask

  task automatic clear_status();
    reg_write_word(ADDR_STATUS, REF_FRAME);
    expect_register(ADDR_STATUS, STATUS_BITS, '0, "STATUS after the W1C write");
  endtask

  task automatic write_thresholds();
    for (int part = 0; part < 4; part++)
      reg_write_word(ADDR_THRESHOLD + 12'(4 * part), 32'(12'h100 + 12'h40 * part));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (ref_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > READY_LIMIT) begin
        miss("ref_ready stays low after rst_n");
        finish_run();
      end
    end
  endtask

  // The TAP stays in Test-Logic-Reset for the whole run.
  task automatic power_up();
    rst_n      = 1'b0;
    rst_reg_n  = 1'b0;
    trst_n     = 1'b0;
    tms        = 1'b1;
    tdi        = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    ref_valid  = 1'b0;
    ref_data   = '0;
    cap_valid  = 1'b0;
    cap_first  = 1'b0;
    cap_set    = '0;
    cap_data   = '0;
    dfct_ready = 1'b1;
    pt_in      = '0;
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    repeat (20)
      @(posedge clk_reg);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    wait_ready();
    expect_register(ADDR_ID, 32'hFFFF_FF00, 32'h4253_5200, "ID after power-up");
    write_thresholds();
    expect_status('0, "STATUS after power-up");
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (16)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (4)
      @(negedge clk);
    wait_ready();
    write_thresholds();
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Every pattern of unequal flags, each followed by a beat without flags
  task automatic send_unequal_patterns(int first_index);
    int index;
    index = first_index;
    for (int flags = 1; flags < 15; flags++) begin
      send_beat(beat(index, 4'(flags)));
      send_beat(beat(index + 1, NO_FLAGS));
      index += 2;
    end
  endtask

  // Sequence of the fault report, then the hunt goes on
  task automatic test_error_hunt();
    start_set(5, 100);
    expect_status('0, "set start and 99 beats");

    send_beat(beat(100, 4'b0101));
    expect_status(REF_FRAME, "flags in lanes 0 and 2 at beat 100");
    clear_status();

    send_beat(beat(101, 4'b0011));
    expect_status(REF_FRAME, "flags in lanes 0 and 1 in the hunt after a framing error");

    clear_status();
    for (int index = 102; index < 132; index++)
      send_beat(beat(index, NO_FLAGS));
    expect_status('0, "beats without flags in the hunt");

    send_beat(beat(132, 4'b1000));
    expect_status(REF_FRAME, "flag in lane 3 only in the hunt");
  endtask

  // Hunt after rst_n, also when the reset falls into the hunt after an error
  task automatic test_reset_hunt();
    send_unequal_patterns(200);
    expect_status('0, "unequal flags in the hunt after power-up");

    start_set(11, 50);
    send_beat(beat(50, 4'b0110));
    expect_status(REF_FRAME, "flags in lanes 1 and 2 inside a set");

    core_reset();
    expect_status('0, "STATUS after rst_n in the hunt after a framing error");
    send_unequal_patterns(300);
    expect_status('0, "unequal flags in the hunt after rst_n that followed a framing error");

    start_set(12, 30);
    core_reset();
    send_unequal_patterns(400);
    expect_status('0, "unequal flags in the hunt after rst_n inside a set");

    start_set(13, 100);
    expect_status('0, "set start and 99 beats after the hunt");
    send_beat(beat(100, 4'b1101));
    expect_status(REF_FRAME, "flags in lanes 0, 2 and 3 inside the set");
  endtask

  // A set start ends the hunt; errors inside later sets are seen again
  task automatic test_new_set();
    start_set(7, 100);
    send_beat(beat(100, 4'b1110));
    expect_status(REF_FRAME, "flags in lanes 1 to 3 at beat 100");
    clear_status();

    for (int index = 101; index < 131; index++)
      send_beat(beat(index, NO_FLAGS));
    expect_status('0, "beats without flags in the hunt");

    start_set(8, 300);
    expect_status('0, "set start and 299 beats after the hunt");
    send_beat(beat(300, 4'b0100));
    expect_status(REF_FRAME, "flag in lane 2 only inside the new set");
    clear_status();

    send_beat(beat(301, 4'b1001));
    expect_status(REF_FRAME, "flags in lanes 0 and 3 in the hunt after the second error");
    clear_status();

    start_set(9, TILE_PIXELS);
    expect_status('0, "complete set after the hunt");

    set_number = 10;
    send_beat(beat(0, NO_FLAGS));
    expect_status(REF_FRAME, "pixel 0 without flags after a complete set");
    clear_status();

    send_beat(beat(1, 4'b0010));
    expect_status(REF_FRAME, "flag in lane 1 only in the hunt after a missing flag");
    clear_status();

    start_set(11, 200);
    expect_status('0, "set start and 199 beats after the last hunt");
  endtask

  // Captured sets cut by an early cap_first in two of the four tiles, each
  // followed by a whole set. Tiles before the cut keep their data and are
  // compared, the cut tile and the later ones have none.
  task automatic cut_captured_sets(int first_cut_tile, int first_cut_beats,
                                   int second_cut_tile, int second_cut_beats);
    int          cut_tile [6];
    int          cut_beats [6];
    logic [31:0] rdata;
    int          reads;

    foreach (cut_tile[number]) begin
      cut_tile[number]  = 4;
      cut_beats[number] = 0;
    end
    cut_tile[2]  = first_cut_tile;
    cut_beats[2] = first_cut_beats;
    cut_tile[4]  = second_cut_tile;
    cut_beats[4] = second_cut_beats;

    fork
      send_flat_sets(1, 5);
      for (int number = 1; number <= 5; number++)
        send_cap_set(number, cut_tile[number], cut_beats[number]);
    join

    reads = 0;
    do begin
      reads++;
      if (reads > IDLE_READS) begin
        miss("STATE.IDLE stays 0 after the last set");
        break;
      end
      settle();
      reg_access(1'b0, ADDR_STATE, '0, rdata);
    end while ((rdata & STATE_IDLE) == 0);

    for (int number = 1; number <= 5; number++)
      for (int part = 0; part < 4; part++)
        expect_records(number, part, part < cut_tile[number] ? 1 : 0,
                       cut_tile[number] < 4 ? $sformatf("set cut in tile %0d after %0d beats",
                                                        cut_tile[number], cut_beats[number])
                                            : "whole set");
    expect_register(ADDR_SETS, 32'hFFFF_FFFF, 32'd3, "SETS counts the three whole sets");
    expect_register(ADDR_PAIRING, 32'hFFFF_FFFF, 32'd0, "PAIRING after the cut sets");
    expect_status(CAP_FRAME, "cap_first inside a captured set");
  endtask

  task automatic test_capture_cut_early();
    cut_captured_sets(0, 100, 1, 300);
  endtask

  task automatic test_capture_cut_late();
    cut_captured_sets(2, 0, 3, 575);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run();
    $display("test %s: %0d checks, %0d misses, %0d beats taken", test_name, checks, misses,
             beats_taken);
    if (misses == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d of %0d checks missed", test_name, misses, checks);
    $finish;
  endtask

  initial begin
    checks          = 0;
    misses          = 0;
    beats_taken     = 0;
    cap_beats_taken = 0;
    set_number      = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "error_hunt";

    power_up();
    case (test_name)
      "error_hunt": test_error_hunt();
      "reset_hunt": test_reset_hunt();
      "new_set":    test_new_set();
      "cut_early":  test_capture_cut_early();
      "cut_late":   test_capture_cut_late();
      default:      miss("unknown test");
    endcase
    finish_run();
  end

endmodule
