// ============================================================================
// bsr_top.sv
// Wismar-BSR engine top level
// ============================================================================

module bsr_top (
  input  logic         clk,
  input  logic         rst_n,

  // reference pixels
  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic [63:0]  ref_data,

  // captured pixels
  input  logic         cap_valid,
  output logic         cap_ready,
  input  logic         cap_first,
  input  logic [5:0]   cap_set,
  input  logic [31:0]  cap_data,

  // defect records
  output logic         dfct_valid,
  input  logic         dfct_ready,
  output logic [63:0]  dfct_data,

  // pass-through bus
  input  logic [255:0] pt_in,
  output logic [255:0] pt_out,

  // register port
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // test
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [45:0]  scan_in,
  output logic [45:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic reg_rst_n;

  bsr_rst_sync u_rst_sync_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  bsr_rst_sync u_rst_sync_reg (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // ==========================================================================
  // Internal nets
  // ==========================================================================

  logic [3:0]        pix_valid;
  logic [3:0]        pix_ready;
  logic [3:0][13:0]  pix_data;
  logic [3:0]        res_valid;
  logic [3:0][63:0]  res_data;
  logic [3:0]        res_grant;

  logic              capture_write;
  logic [1:0]        capture_part;
  logic              capture_slot;
  logic [7:0]        capture_addr;
  logic [127:0]      capture_data;
  logic              class_write;
  logic              class_slot;
  logic [5:0]        class_row;
  logic [3:0][95:0]  class_data;

  logic [3:0]        read_valid;
  logic [3:0]        read_slot;
  logic [3:0][7:0]   read_addr;
  logic [3:0][127:0] read_data;

  logic [1:0][47:0]  slot_thresholds;
  logic [1:0][5:0]   slot_set;
  logic [3:0][1:0]   slot_no_data;
  logic [3:0]        tile_done;
  logic [3:0]        tile_done_slot;
  logic [3:0]        compare_idle;
  logic              queue_idle;

  logic [3:0]        record_valid;
  logic [3:0][63:0]  record_data;

  logic [11:0]       threshold0;
  logic [11:0]       threshold1;
  logic [11:0]       threshold2;
  logic [11:0]       threshold3;
  logic              ref_frame_error;
  logic              cap_frame_error;
  logic [3:0]        queue_overflow;
  logic [3:0]        record_dropped;
  logic              set_compared;
  logic              record_sent;
  logic              set_skipped;
  logic              set_discarded;
  logic              engine_idle;

  logic              bist_request;
  logic              bist_busy;
  logic              bist_done;
  logic [51:0]       bist_fail;
  logic [2:0]        tap_status;
  logic [51:0]       tap_fail;
  logic              mbist_en;
  logic [7:0]        mbist_addr;
  logic              mbist_write;
  logic              mbist_read;
  logic              mbist_data;
  logic [3:0][10:0]  part_fail;
  logic [7:0]        capbuf_fail;

  logic              ref_ready_raw;
  logic              cap_ready_raw;
  logic              dfct_valid_raw;

  // ==========================================================================
  // Partitions
  // ==========================================================================

  bsr_part u_part0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .pix_valid   (pix_valid[0]),
    .pix_ready   (pix_ready[0]),
    .pix_data    (pix_data[0]),
    .res_valid   (res_valid[0]),
    .res_data    (res_data[0]),
    .res_grant   (res_grant[0]),
    .mbist_en    (mbist_en),
    .mbist_addr  (mbist_addr),
    .mbist_write (mbist_write),
    .mbist_read  (mbist_read),
    .mbist_data  (mbist_data),
    .mbist_fail  (part_fail[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_out[7:0])
  );

  bsr_part u_part1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .pix_valid   (pix_valid[1]),
    .pix_ready   (pix_ready[1]),
    .pix_data    (pix_data[1]),
    .res_valid   (res_valid[1]),
    .res_data    (res_data[1]),
    .res_grant   (res_grant[1]),
    .mbist_en    (mbist_en),
    .mbist_addr  (mbist_addr),
    .mbist_write (mbist_write),
    .mbist_read  (mbist_read),
    .mbist_data  (mbist_data),
    .mbist_fail  (part_fail[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8])
  );

  bsr_part u_part2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .pix_valid   (pix_valid[2]),
    .pix_ready   (pix_ready[2]),
    .pix_data    (pix_data[2]),
    .res_valid   (res_valid[2]),
    .res_data    (res_data[2]),
    .res_grant   (res_grant[2]),
    .mbist_en    (mbist_en),
    .mbist_addr  (mbist_addr),
    .mbist_write (mbist_write),
    .mbist_read  (mbist_read),
    .mbist_data  (mbist_data),
    .mbist_fail  (part_fail[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16])
  );

  bsr_part u_part3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .pix_valid   (pix_valid[3]),
    .pix_ready   (pix_ready[3]),
    .pix_data    (pix_data[3]),
    .res_valid   (res_valid[3]),
    .res_data    (res_data[3]),
    .res_grant   (res_grant[3]),
    .mbist_en    (mbist_en),
    .mbist_addr  (mbist_addr),
    .mbist_write (mbist_write),
    .mbist_read  (mbist_read),
    .mbist_data  (mbist_data),
    .mbist_fail  (part_fail[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24])
  );

  // The top's own chains are stitched at scan insertion.
  assign scan_out[45:32] = '0;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in[45:32];

  // ==========================================================================
  // Dispatcher and captured-image buffer
  // ==========================================================================

  bsr_dispatch u_dispatch (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ref_valid       (ref_valid),
    .ref_ready       (ref_ready_raw),
    .ref_data        (ref_data),
    .cap_valid       (cap_valid),
    .cap_ready       (cap_ready_raw),
    .cap_first       (cap_first),
    .cap_set         (cap_set),
    .cap_data        (cap_data),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
    .pix_data        (pix_data),
    .res_grant       (res_grant),
    .capture_write   (capture_write),
    .capture_part    (capture_part),
    .capture_slot    (capture_slot),
    .capture_addr    (capture_addr),
    .capture_data    (capture_data),
    .class_write     (class_write),
    .class_slot      (class_slot),
    .class_row       (class_row),
    .class_data      (class_data),
    .tile_done       (tile_done),
    .tile_done_slot  (tile_done_slot),
    .slot_thresholds (slot_thresholds),
    .slot_set        (slot_set),
    .slot_no_data    (slot_no_data),
    .compare_idle    (compare_idle),
    .queue_idle      (queue_idle),
    .thresholds      ({threshold3, threshold2, threshold1, threshold0}),
    .ref_frame_error (ref_frame_error),
    .cap_frame_error (cap_frame_error),
    .set_compared    (set_compared),
    .set_skipped     (set_skipped),
    .set_discarded   (set_discarded),
    .engine_idle     (engine_idle),
    .mbist_en        (mbist_en)
  );

  // Ready and valid outputs fall at the edge where the internal reset is
  // asserted, one edge before the registers behind them are cleared.
  assign ref_ready  = ref_ready_raw & core_rst_n;
  assign cap_ready  = cap_ready_raw & core_rst_n;
  assign dfct_valid = dfct_valid_raw & core_rst_n;

  bsr_capbuf u_capbuf (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .capture_write (capture_write),
    .capture_part  (capture_part),
    .capture_slot  (capture_slot),
    .capture_addr  (capture_addr),
    .capture_data  (capture_data),
    .class_write   (class_write),
    .class_slot    (class_slot),
    .class_row     (class_row),
    .class_data    (class_data),
    .read_valid    (read_valid),
    .read_slot     (read_slot),
    .read_addr     (read_addr),
    .read_data     (read_data),
    .mbist_en      (mbist_en),
    .mbist_addr    (mbist_addr),
    .mbist_write   (mbist_write),
    .mbist_read    (mbist_read),
    .mbist_data    (mbist_data),
    .mbist_fail    (capbuf_fail)
  );

  // ==========================================================================
  // Comparators and defect queue
  // ==========================================================================

  bsr_compare #(.PARTITION(2'd0)) u_compare0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .res_valid       (res_valid[0]),
    .res_data        (res_data[0]),
    .read_valid      (read_valid[0]),
    .read_slot       (read_slot[0]),
    .read_addr       (read_addr[0]),
    .read_data       (read_data[0]),
    .slot_thresholds (slot_thresholds),
    .slot_set        (slot_set),
    .slot_no_data    (slot_no_data[0]),
    .tile_done       (tile_done[0]),
    .tile_done_slot  (tile_done_slot[0]),
    .record_valid    (record_valid[0]),
    .record_data     (record_data[0]),
    .idle            (compare_idle[0])
  );

  bsr_compare #(.PARTITION(2'd1)) u_compare1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .res_valid       (res_valid[1]),
    .res_data        (res_data[1]),
    .read_valid      (read_valid[1]),
    .read_slot       (read_slot[1]),
    .read_addr       (read_addr[1]),
    .read_data       (read_data[1]),
    .slot_thresholds (slot_thresholds),
    .slot_set        (slot_set),
    .slot_no_data    (slot_no_data[1]),
    .tile_done       (tile_done[1]),
    .tile_done_slot  (tile_done_slot[1]),
    .record_valid    (record_valid[1]),
    .record_data     (record_data[1]),
    .idle            (compare_idle[1])
  );

  bsr_compare #(.PARTITION(2'd2)) u_compare2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .res_valid       (res_valid[2]),
    .res_data        (res_data[2]),
    .read_valid      (read_valid[2]),
    .read_slot       (read_slot[2]),
    .read_addr       (read_addr[2]),
    .read_data       (read_data[2]),
    .slot_thresholds (slot_thresholds),
    .slot_set        (slot_set),
    .slot_no_data    (slot_no_data[2]),
    .tile_done       (tile_done[2]),
    .tile_done_slot  (tile_done_slot[2]),
    .record_valid    (record_valid[2]),
    .record_data     (record_data[2]),
    .idle            (compare_idle[2])
  );

  bsr_compare #(.PARTITION(2'd3)) u_compare3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .res_valid       (res_valid[3]),
    .res_data        (res_data[3]),
    .read_valid      (read_valid[3]),
    .read_slot       (read_slot[3]),
    .read_addr       (read_addr[3]),
    .read_data       (read_data[3]),
    .slot_thresholds (slot_thresholds),
    .slot_set        (slot_set),
    .slot_no_data    (slot_no_data[3]),
    .tile_done       (tile_done[3]),
    .tile_done_slot  (tile_done_slot[3]),
    .record_valid    (record_valid[3]),
    .record_data     (record_data[3]),
    .idle            (compare_idle[3])
  );

  bsr_defect_queue u_defect_queue (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .dfct_valid     (dfct_valid_raw),
    .dfct_ready     (dfct_ready),
    .dfct_data      (dfct_data),
    .queue_overflow (queue_overflow),
    .record_dropped (record_dropped),
    .record_sent    (record_sent),
    .idle           (queue_idle)
  );

  // ==========================================================================
  // Registers, TAP and memory BIST
  // ==========================================================================

  bsr_regs u_regs (
    .clk_reg         (clk_reg),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .threshold0      (threshold0),
    .threshold1      (threshold1),
    .threshold2      (threshold2),
    .threshold3      (threshold3),
    .ref_frame_error (ref_frame_error),
    .cap_frame_error (cap_frame_error),
    .queue_overflow  (queue_overflow),
    .record_dropped  (record_dropped),
    .set_compared    (set_compared),
    .record_sent     (record_sent),
    .set_skipped     (set_skipped),
    .set_discarded   (set_discarded),
    .engine_idle     (engine_idle),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  bsr_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .bist_request (bist_request),
    .bist_status  (tap_status),
    .bist_fail    (tap_fail)
  );

  bsr_mbist_ctrl u_mbist_ctrl (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .bist_request (bist_request),
    .engine_idle  (engine_idle),
    .mbist_en     (mbist_en),
    .mbist_addr   (mbist_addr),
    .mbist_write  (mbist_write),
    .mbist_read   (mbist_read),
    .mbist_data   (mbist_data),
    .part_fail0   (part_fail[0]),
    .part_fail1   (part_fail[1]),
    .part_fail2   (part_fail[2]),
    .part_fail3   (part_fail[3]),
    .capbuf_fail  (capbuf_fail),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .tap_status   (tap_status),
    .tap_fail     (tap_fail)
  );

  // ==========================================================================
  // Pass-through bus
  // ==========================================================================

  bsr_passthru u_passthru (
    .clk    (clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

endmodule
