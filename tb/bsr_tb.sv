// ============================================================================
// bsr_tb.sv
// Self-checking top-level testbench of the engine
// ============================================================================

module bsr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bsr_tb_model::*;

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
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_STATUS    = 12'h004;
  localparam logic [11:0] ADDR_STATE     = 12'h008;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h010;
  localparam logic [11:0] ADDR_DROPPED   = 12'h020;
  localparam logic [11:0] ADDR_SETS      = 12'h030;
  localparam logic [11:0] ADDR_RECORDS   = 12'h034;
  localparam logic [11:0] ADDR_PAIRING   = 12'h038;
  localparam logic [11:0] ADDR_FAIL0     = 12'h040;
  localparam logic [11:0] ADDR_FAIL1     = 12'h044;

  localparam logic [31:0] ID_VALUE       = 32'h4253_5201;
  localparam logic [31:0] IDCODE_VALUE   = 32'h1B5A_0001;

  // ==========================================================================
  // Run control
  // ==========================================================================

  // Loop bounds are variables so that Verilator does not unroll nested loops.
  int lane_count = 4;
  int row_beats  = 12;
  int case_count = 9;
  int core_size  = CORE;

  string test_name;
  real   period_ns;
  int    error_count;
  int    seed;
  longint cycle;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH ERROR %t: %s", $realtime, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit  tck_enable;
  real tck_slip_ns;

  initial begin
    real high_ns;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    high_ns = real'(longint'(period_ns * 500.0)) / 1000.0;
    #0.3;
    forever begin
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(period_ns - high_ns);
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
      if (tck_enable)
        tck = 1'b1;
      #10.0;
      tck = 1'b0;
      #10.0;
      // one longer low phase moves tck against clk_reg
      if (tck_slip_ns > 0.0) begin
        #(tck_slip_ns);
        tck_slip_ns = 0.0;
      end
    end
  end

  // ==========================================================================
  // Tile sets
  // ==========================================================================

  typedef enum int {PIXELS_RANDOM, PIXELS_SMOOTH, PIXELS_CASE} pixel_kind_t;
  typedef enum int {CAPTURE_RANDOM, CAPTURE_PREDICTED, CAPTURE_EXPOSE} capture_kind_t;
  typedef enum int {REF_NORMAL, REF_TRUNCATE, REF_MID_FLAG, REF_UNEQUAL} ref_mode_t;
  typedef enum int {CAP_NORMAL, CAP_DROP_BEAT, CAP_EARLY_FIRST} cap_mode_t;

  typedef struct {
    logic [63:0] data;
    int          set_id;
    int          index;
    bit          start;
  } ref_beat_t;

  typedef struct {
    logic [31:0] data;
    bit          first;
    logic [5:0]  number;
    int          set_id;
    int          index;
  } cap_beat_t;

  typedef int offset_t [4];
  typedef tile_t case_tiles_t [4];

  class tile_set;
    int        number;
    int        dx [4];
    int        dy [4];
    tile_t     pixel [4];
    int        area [4][PIXELS];
    int        captured [4][RESULTS];
    core_t     result [4];
    bit        may_skip [4];
    bit        no_data [4];
    ref_beat_t ref_out [$];
    cap_beat_t cap_out [$];
    int        lanes     = 4;
    int        rows      = CORE;
    int        row_beats = 12;

    function int pick(int low, int high);
      return low + int'($urandom % (high - low + 1));
    endfunction

    function int clamp_value(int value, int high);
      if (value < 0)
        return 0;
      if (value > high)
        return high;
      return value;
    endfunction

    function void build(int set_number, pixel_kind_t pixel_kind, capture_kind_t capture_kind,
                        int area_mode, case_tiles_t case_pixels, offset_t case_dx,
                        offset_t case_dy, int defects, reference_model model);
      tile_t scratch_pixels;
      core_t scratch_result;
      int    base;
      int    slope_x;
      int    slope_y;
      int    wave;
      int    value;
      int    position;
      number = set_number;
      for (int p = 0; p < lanes; p++) begin
        may_skip[p] = 1'b0;
        no_data[p]  = 1'b0;
        dx[p] = pick(0, 63);
        dy[p] = pick(0, 63);
        base    = pick(200, 800);
        slope_x = pick(-12, 12);
        slope_y = pick(-12, 12);
        wave    = pick(0, 150);
        if (pixel_kind == PIXELS_CASE) begin
          dx[p] = case_dx[p];
          dy[p] = case_dy[p];
        end
        for (int i = 0; i < PIXELS; i++) begin
          case (pixel_kind)
            PIXELS_RANDOM: value = pick(0, 1023);
            PIXELS_SMOOTH: begin
              value = base + slope_x * (i % 64) / 4 + slope_y * (i / 64) / 4
                      + ((((i % 64) / 8 + (i / 64) / 8) % 2 == 0) ? wave : -wave)
                      + pick(-2, 2);
              value = clamp_value(value, 1023);
            end
            default: value = case_pixels[p][i] & 1023;
          endcase
          pixel[p][i] = value;
          scratch_pixels[i] = value;
          case (area_mode)
            0:       area[p][i] = pick(0, 3);
            1:       area[p][i] = pick(0, 1);
            default: area[p][i] = area_mode - 2;
          endcase
        end
        model.process_tile(scratch_pixels, dx[p], dy[p], scratch_result);
        for (int i = 0; i < RESULTS; i++) begin
          result[p][i] = scratch_result[i];
          case (capture_kind)
            CAPTURE_RANDOM:    captured[p][i] = pick(0, 255);
            CAPTURE_PREDICTED: captured[p][i] = clamp_value((scratch_result[i] + 8) >> 4, 255);
            default:           captured[p][i] = (scratch_result[i] < 2048) ? 255 : 0;
          endcase
        end
        for (int d = 0; d < defects; d++) begin
          position = pick(0, RESULTS - 1);
          captured[p][position] = captured[p][position] ^ pick(32, 255);
        end
      end
    endfunction

    function logic [15:0] lane_word(int p, int i, bit first);
      logic [2:0]  side;
      logic [15:0] word;
      case (i)
        0:       side = 3'(dx[p]);
        1:       side = 3'(dx[p] >> 3);
        2:       side = 3'(dy[p]);
        3:       side = 3'(dy[p] >> 3);
        4:       side = (p == 0) ? 3'(number) : 3'($urandom);
        5:       side = (p == 0) ? 3'(number >> 3) : 3'($urandom);
        default: side = 3'($urandom);
      endcase
      word[9:0]   = 10'(pixel[p][i]);
      word[11:10] = 2'(area[p][i]);
      word[12]    = first;
      word[15:13] = side;
      return word;
    endfunction

    // The cut is the beat that the mode acts on.
    function void make_ref_beats(int set_id, ref_mode_t mode, int cut);
      ref_beat_t beat;
      int        count;
      bit        first;
      count = (mode == REF_TRUNCATE) ? cut : PIXELS;
      for (int i = 0; i < count; i++) begin
        beat.data = '0;
        for (int p = 0; p < lanes; p++) begin
          first = (i == 0);
          if (mode == REF_MID_FLAG && i == cut)
            first = 1'b1;
          if (mode == REF_UNEQUAL && i == 0 && p >= 2)
            first = 1'b0;
          beat.data[16 * p +: 16] = lane_word(p, i, first);
        end
        beat.set_id = set_id;
        beat.index  = i;
        beat.start  = (i == 0) && (mode != REF_UNEQUAL);
        ref_out.push_back(beat);
      end
      if (mode != REF_NORMAL)
        for (int p = 0; p < lanes; p++)
          may_skip[p] = 1'b1;
    endfunction

    // A tile whose 576 beats all arrive is compared with what arrived, even
    // when a dropped beat shifted it.
    function void make_cap_beats(int set_id, cap_mode_t mode, int cut, int number_override);
      cap_beat_t beat;
      int        index;
      int        position;
      for (int p = 0; p < lanes; p++)
        for (int y = 0; y < rows; y++)
          for (int b = 0; b < row_beats; b++) begin
            index = p * 576 + y * 12 + b;
            if (mode == CAP_DROP_BEAT && index == cut)
              continue;
            if (mode == CAP_EARLY_FIRST && index >= cut)
              continue;
            for (int i = 0; i < lanes; i++)
              beat.data[8 * i +: 8] = 8'(captured[p][y * CORE + 4 * b + i]);
            beat.first  = (index == 0);
            beat.number = (index == 0) ? 6'(number_override >= 0 ? number_override : number)
                                       : 6'($urandom);
            beat.set_id = set_id;
            beat.index  = index;
            cap_out.push_back(beat);
          end
      if (mode != CAP_NORMAL)
        for (int p = 0; p < lanes; p++) begin
          if (cap_out.size() < (p + 1) * 576) begin
            may_skip[p] = 1'b1;
            continue;
          end
          for (int k = 0; k < 576; k++) begin
            position = p * 576 + k;
            for (int i = 0; i < lanes; i++)
              captured[p][(k / 12) * CORE + 4 * (k % 12) + i] =
                int'(cap_out[position].data[8 * i +: 8]);
          end
        end
    endfunction
  endclass

  reference_model model = new();
  tile_set        sets [$];
  int             next_number;
  tile_t          scratch_pixels;
  core_t          scratch_result;

  // Case files
  typedef logic [15:0] case_image_t [0:6401];
  string       case_names [9] = '{"checker", "checker_off", "lines", "lines_h", "random_00",
                                  "random_01", "random_32", "random_63", "ramp"};
  case_image_t case_image [9];
  case_image_t case_buffer;
  bit          cases_loaded;

  function automatic int case_index(string name);
    foreach (case_names[i])
      if (case_names[i] == name)
        return i;
    return -1;
  endfunction

  // Reads every case file and checks the model against its expected results.
  task automatic load_cases();
    int mismatches;
    int limit;
    for (int n = 0; n < case_count; n++) begin
      for (int i = 0; i < 6402; i++)
        case_buffer[i] = 16'hDEAD;
      $readmemh({"tests/cases/", case_names[n], ".hex"}, case_buffer);
      case_image[n] = case_buffer;
      if (case_image[n][6401] === 16'hDEAD || case_image[n][0] > 63 || case_image[n][1] > 63) begin
        fail($sformatf("case file %s missing or short", case_names[n]));
        continue;
      end
      limit = 4096;
      for (int i = 0; i < limit; i++)
        scratch_pixels[i] = int'(case_image[n][2 + i]);
      model.process_tile(scratch_pixels, int'(case_image[n][0]), int'(case_image[n][1]),
                         scratch_result);
      mismatches = 0;
      limit = 2304;
      for (int i = 0; i < limit; i++)
        if (scratch_result[i] != int'(case_image[n][4098 + i])) begin
          if (mismatches < 3)
            fail($sformatf("model against case %s result %0d: model %0d file %0d",
                           case_names[n], i, scratch_result[i], case_image[n][4098 + i]));
          mismatches++;
        end
      $display("BENCH case %s dx %0d dy %0d: %0d mismatches against the model", case_names[n],
               case_image[n][0], case_image[n][1], mismatches);
    end
    cases_loaded = 1'b1;
  endtask

  // Builds a set; case_list names the case of each partition for PIXELS_CASE.
  function automatic tile_set make_set(pixel_kind_t pixel_kind, capture_kind_t capture_kind,
                                       int area_mode, int case_list [4], int defects);
    tile_set     ts;
    case_tiles_t case_pixels;
    offset_t     case_dx;
    offset_t     case_dy;
    if (pixel_kind == PIXELS_CASE)
      for (int p = 0; p < lane_count; p++) begin
        case_dx[p] = int'(case_image[case_list[p]][0]);
        case_dy[p] = int'(case_image[case_list[p]][1]);
        for (int i = 0; i < PIXELS; i++)
          case_pixels[p][i] = int'(case_image[case_list[p]][2 + i]);
      end
    ts = new();
    ts.build(next_number, pixel_kind, capture_kind, area_mode, case_pixels, case_dx, case_dy,
             defects, model);
    next_number = (next_number + 1) % 64;
    sets.push_back(ts);
    return ts;
  endfunction

  // ==========================================================================
  // Stream drivers
  // ==========================================================================

  ref_beat_t ref_queue [$];
  cap_beat_t cap_queue [$];
  ref_beat_t ref_current;
  cap_beat_t cap_current;
  bit        ref_have;
  bit        cap_have;
  bit        cap_hold;
  int        ref_bubble_percent;
  int        cap_bubble_percent;
  int        dfct_ready_percent;
  bit        row_phase_bubbles;
  int        ref_accepted;
  int        cap_accepted;
  bit        pt_invert;
  int        cap_hold_set = -1;
  int        cap_hold_index;
  int        reset_trigger_set = -1;
  bit        reset_triggered;
  int        reset_trigger_ref_set;

  function automatic void queue_ref(int set_id, ref_mode_t mode, int cut);
    tile_set ts;
    ts = sets[set_id];
    ts.make_ref_beats(set_id, mode, cut);
    foreach (ts.ref_out[k])
      ref_queue.push_back(ts.ref_out[k]);
    ts.ref_out.delete();
  endfunction

  function automatic void queue_cap(int set_id, cap_mode_t mode, int cut, int number_override);
    tile_set ts;
    ts = sets[set_id];
    ts.make_cap_beats(set_id, mode, cut, number_override);
    foreach (ts.cap_out[k])
      cap_queue.push_back(ts.cap_out[k]);
    ts.cap_out.delete();
  endfunction

  int ref_bubbled_beat = -1;

  // One forced bubble per row, at a column that moves from row to row.
  function automatic bit ref_bubble(ref_beat_t beat);
    if (row_phase_bubbles && ref_bubbled_beat != ref_accepted
        && (beat.index % 64) == ((beat.index / 64 + beat.set_id * 7) % 64)) begin
      ref_bubbled_beat = ref_accepted;
      return 1'b1;
    end
    return chance(ref_bubble_percent);
  endfunction

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  // The internal reset changes at the third rising edge after the pin falls
  // and at the third after it rises, so ports are closed from the fourth edge
  // after the fall up to and including the third edge after the rise.
  int  core_low_run;
  int  core_high_run;
  bit  core_reset_seen;
  bit  core_in_reset;
  bit  core_first_edge;
  int  reg_low_run;
  int  reg_high_run;
  bit  reg_reset_seen;
  bit  reg_in_reset;
  bit  reg_first_edge;
  int  core_resets;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  class job;
    int          set_id;
    int          number;
    int          partition;
    logic [53:0] records [$];
    int          index;
    bit          may_skip;
    bit          no_data;
    int          epoch;
  endclass

  job      jobs [4][$];
  int      threshold_shadow [4];
  bit      threshold_watch [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  int      threshold_pending;
  int      expect_count [4];
  int      delivered [4];
  int      dropped_seen [4];
  int      dropped_read [4];
  int      records_total;
  int      tiles_complete [4];
  int      tiles_skipped [4];
  bit      drops_allowed;
  bit      skips_since_reset;
  int      sets_complete;
  int      set_done_parts [64];
  longint  first_record_cycle [4][64];
  int      first_record_seen [4][64];
  longint  ref_last_cycle [64];

  function automatic void create_jobs(int set_id);
    tile_set ts;
    job      j;
    int      area;
    int      delta;
    int      index;
    int      limit;
    logic [63:0] word;
    ts = sets[set_id];
    if (threshold_pending != 0)
      fail($sformatf("set %0d starts during a threshold write", ts.number));
    set_done_parts[ts.number] = 0;
    ref_last_cycle[ts.number] = 0;
    for (int p = 0; p < lane_count; p++) begin
      first_record_seen[p][ts.number] = 0;
      j = new();
      j.set_id    = set_id;
      j.number    = ts.number;
      j.partition = p;
      j.index     = 0;
      j.may_skip  = ts.may_skip[p] | ts.no_data[p];
      j.no_data   = ts.no_data[p];
      j.epoch     = core_resets;
      limit = GROUPS;
      for (int g = 0; g < limit; g++)
        for (int y = core_size - 1; y >= 0; y--)
          for (int x = 4 * g; x < 4 * g + lane_count; x++) begin
            index = y * CORE + x;
            area  = ts.area[p][(y + HALO) * EDGE + x + HALO];
            delta = difference(ts.result[p][index], ts.captured[p][index]);
            if (delta > threshold_shadow[area]) begin
              word = pack_record(ts.result[p][index], ts.captured[p][index], delta, area, x, y,
                                 p, ts.number, 0);
              j.records.push_back(word[53:0]);
            end
          end
      jobs[p].push_back(j);
    end
  endfunction

  // A set whose first captured beat went in before the last core reset
  // cannot be compared, whatever its reference stream did.
  int cap_epoch [int];

  function automatic bit skippable(job j);
    if (j.may_skip)
      return 1'b1;
    return !cap_epoch.exists(j.set_id) || cap_epoch[j.set_id] != j.epoch;
  endfunction

  function automatic void finish_job(int p, bit complete);
    job j;
    j = jobs[p].pop_front();
    if (complete) begin
      tiles_complete[p]++;
      set_done_parts[j.number]++;
      if (set_done_parts[j.number] == 4)
        sets_complete++;
    end else begin
      tiles_skipped[p]++;
      skips_since_reset = 1'b1;
    end
  endfunction

  function automatic string record_text(logic [63:0] word);
    return $sformatf("p%0d set %0d row %0d col %0d class %0d r %0d c %0d diff %0d count %0d",
                     word[47:46], word[53:48], word[45:40], word[39:34], word[33:32],
                     word[11:0], word[19:12], word[31:20], word[63:54]);
  endfunction

  function automatic void take_record(logic [63:0] word);
    int p;
    int number;
    int gap;
    int remaining;
    job j;
    p      = int'(word[47:46]);
    number = int'(word[53:48]);
    gap    = int'((word[63:54] - 10'(expect_count[p])) & 10'h3FF);
    records_total++;
    delivered[p]++;
    if (!first_record_seen[p][number]) begin
      first_record_seen[p][number]  = 1;
      first_record_cycle[p][number] = cycle;
    end
    while (jobs[p].size() > 0 && jobs[p][0].number != number) begin
      j = jobs[p][0];
      remaining = j.records.size() - j.index;
      if (j.index == 0 && skippable(j)) begin
        finish_job(p, 1'b0);
      end else if (drops_allowed && gap >= remaining) begin
        gap -= remaining;
        dropped_seen[p] += remaining;
        finish_job(p, 1'b1);
      end else if (j.records.size() == 0) begin
        finish_job(p, 1'b1);
      end else begin
        fail($sformatf("partition %0d set %0d ends after %0d of %0d records, next is %s", p,
                       j.number, j.index, j.records.size(), record_text(word)));
        finish_job(p, 1'b0);
      end
    end
    if (jobs[p].size() == 0) begin
      fail($sformatf("unexpected record %s", record_text(word)));
      expect_count[p] = int'(word[63:54]) + 1;
      return;
    end
    j = jobs[p][0];
    if (j.no_data)
      fail($sformatf("partition %0d set %0d compared without captured data: %s", p, number,
                     record_text(word)));
    if (gap != 0) begin
      if (!drops_allowed)
        fail($sformatf("record count gap %0d at %s", gap, record_text(word)));
      if (gap >= j.records.size() - j.index) begin
        fail($sformatf("gap %0d past the end of set %0d at %s", gap, number, record_text(word)));
        finish_job(p, 1'b0);
        expect_count[p] = int'(word[63:54]) + 1;
        return;
      end
      j.index += gap;
      dropped_seen[p] += gap;
    end
    if (word[53:0] !== j.records[j.index])
      fail($sformatf("record %0d of set %0d: got %s, expected %s", j.index, number,
                     record_text(word), record_text({10'(expect_count[p] + gap),
                     j.records[j.index]})));
    j.index++;
    expect_count[p] = (int'(word[63:54]) + 1) % 1024;
    if (j.index == j.records.size())
      finish_job(p, 1'b1);
  endfunction

  // Closes jobs whose last records were dropped, once the engine is idle.
  function automatic void settle_jobs();
    job j;
    for (int p = 0; p < lane_count; p++)
      while (jobs[p].size() > 0) begin
        j = jobs[p][0];
        if (j.index == 0 && skippable(j)) begin
          finish_job(p, 1'b0);
        end else if (drops_allowed || j.records.size() == 0) begin
          dropped_seen[p] += j.records.size() - j.index;
          finish_job(p, 1'b1);
        end else begin
          fail($sformatf("partition %0d set %0d delivered %0d of %0d records", p, j.number,
                         j.index, j.records.size()));
          finish_job(p, 1'b0);
        end
      end
  endfunction

  int ref_listed_number = -1;
  int early_captured;
  int cap_waiting_number = -1;
  int cap_waiting_beats;

  function automatic void core_reset_scoreboard();
    for (int p = 0; p < lane_count; p++) begin
      jobs[p].delete();
      expect_count[p] = 0;
      dropped_seen[p] = 0;
      dropped_read[p] = 0;
      delivered[p]    = 0;
      threshold_shadow[p] = 12'hFFF;
    end
    records_total     = 0;
    ref_listed_number = -1;
    cap_waiting_number = -1;
    sets_complete     = 0;
    skips_since_reset = 1'b0;
    core_resets++;
  endfunction

  // ==========================================================================
  // Core clock process
  // ==========================================================================

  logic [255:0] pt_history [2];
  int           pt_cycles;
  bit           window_open;
  int           window_start_set;
  int           window_end_set;
  bit           virus_window_done;
  int           ref_ready_low_in_window;
  int           bist_busy_cycles;
  bit           bist_watch;
  bit           monitors_on;
  int           first_edge_offers;

  always @(posedge clk) begin
    cycle++;

    // reset window
    if (!rst_n) begin
      core_low_run++;
      core_high_run = 0;
    end else begin
      core_high_run++;
      core_low_run = 0;
    end
    core_first_edge = 1'b0;
    if (core_low_run == 4) begin
      core_reset_seen = 1'b1;
      core_reset_scoreboard();
    end
    if (core_reset_seen && core_high_run == 4) begin
      core_reset_seen = 1'b0;
      core_first_edge = 1'b1;
    end
    core_in_reset = (core_low_run >= 4) || (core_reset_seen && core_high_run <= 3);

    if (core_in_reset) begin
      if (ref_ready)
        fail($sformatf("ref_ready high inside the rst_n window (low %0d, high %0d edges)",
                       core_low_run, core_high_run));
      if (cap_ready)
        fail($sformatf("cap_ready high inside the rst_n window (low %0d, high %0d edges)",
                       core_low_run, core_high_run));
      if (dfct_valid)
        fail($sformatf("dfct_valid high inside the rst_n window (low %0d, high %0d edges)",
                       core_low_run, core_high_run));
    end
    if (core_first_edge) begin
      first_edge_offers += int'(ref_valid) + int'(cap_valid && !cap_first);
      if (ref_valid && !ref_ready)
        fail("reference beat refused at the first edge after rst_n");
      if (cap_valid && !cap_first && !cap_ready)
        fail("captured beat refused at the first edge after rst_n");
    end

    // pass-through bus
    if (pt_cycles >= 2 && pt_out !== pt_history[1])
      fail($sformatf("pt_out %h, expected %h", pt_out, pt_history[1]));
    pt_history[1] = pt_history[0];
    pt_history[0] = pt_in;
    pt_cycles++;
    if (pt_invert)
      pt_in <= ~pt_in;
    else if (chance(5))
      pt_in <= {8{$urandom}};

    // defect sink
    if (dfct_valid && dfct_ready && !core_in_reset && monitors_on)
      take_record(dfct_data);
    dfct_ready <= chance(dfct_ready_percent);

    // throughput window
    if (!virus_window_done && window_end_set >= 0) begin
      if (!window_open && first_record_seen[0][window_start_set] != 0)
        window_open = 1'b1;
      if (window_open && first_record_seen[0][window_end_set] != 0) begin
        window_open = 1'b0;
        virus_window_done = 1'b1;
      end
      if (window_open && !ref_ready)
        ref_ready_low_in_window++;
    end

    // BIST occupancy
    if (bist_watch) begin
      if (!ref_ready && cap_ready)
        fail("cap_ready high while BIST holds ref_ready low");
      if (!ref_ready)
        bist_busy_cycles++;
      else if (bist_busy_cycles != 0)
        bist_watch = 1'b0;
    end

    // reference source
    if (ref_valid && ref_ready) begin
      ref_accepted++;
      if (ref_current.index == 8 * 64)
        ref_listed_number = sets[ref_current.set_id].number;
      if (ref_current.index == PIXELS - 1)
        ref_last_cycle[sets[ref_current.set_id].number] = cycle;
      if (ref_current.start)
        create_jobs(ref_current.set_id);
      ref_have = 1'b0;
    end
    if (!ref_have && ref_queue.size() > 0) begin
      if (!ref_bubble(ref_queue[0])) begin
        ref_current = ref_queue.pop_front();
        ref_have = 1'b1;
      end
    end
    ref_valid <= ref_have;
    ref_data  <= ref_have ? ref_current.data : {$urandom, $urandom};

    // captured source
    // The first two beats of a waiting set are taken into the input skid
    // buffer and held there, because cap_ready is a register; no later beat
    // may follow until its reference set is listed.
    if (cap_waiting_number >= 0 && ref_listed_number >= 0
        && !(((cap_waiting_number - ref_listed_number + 64) % 64) inside {[1:31]}))
      cap_waiting_number = -1;
    if (cap_valid && cap_ready) begin
      cap_accepted++;
      if (cap_current.first) begin
        cap_waiting_number = -1;
        cap_waiting_beats  = 0;
        if (ref_listed_number < 0
            || ((int'(cap_current.number) - ref_listed_number + 64) % 64) inside {[1:31]})
          cap_waiting_number = int'(cap_current.number);
        cap_epoch[cap_current.set_id] = core_resets;
      end else if (cap_waiting_number >= 0 && cap_waiting_beats > 0) begin
        if (early_captured == 0)
          fail($sformatf("captured set %0d continued while it must wait, last listed set %0d",
                         cap_waiting_number, ref_listed_number));
        early_captured++;
      end else if (cap_waiting_number >= 0) begin
        cap_waiting_beats++;
      end
      cap_have = 1'b0;
    end
    if (!cap_have && cap_queue.size() > 0 && cap_queue[0].set_id == cap_hold_set
        && cap_queue[0].index == cap_hold_index) begin
      cap_hold = 1'b1;
      cap_hold_set = -1;
    end
    if (!cap_have && !cap_hold && cap_queue.size() > 0) begin
      if (!chance(cap_bubble_percent)) begin
        cap_current = cap_queue.pop_front();
        cap_have = 1'b1;
      end
    end
    if (cap_have && cap_current.first && cap_current.set_id == reset_trigger_set) begin
      reset_trigger_set     = -1;
      reset_triggered       = 1'b1;
      reset_trigger_ref_set = ref_have ? ref_current.set_id : -1;
    end
    cap_valid <= cap_have;
    cap_data  <= cap_have ? cap_current.data : $urandom;
    cap_first <= cap_have ? cap_current.first : 1'($urandom);
    cap_set   <= cap_have ? cap_current.number : 6'($urandom);
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  bit          reg_abandon;
  logic        reg_ack_last;
  logic        reg_req_last;
  logic [31:0] reg_rdata_last;

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_low_run++;
      reg_high_run = 0;
    end else begin
      reg_high_run++;
      reg_low_run = 0;
    end
    reg_first_edge = 1'b0;
    if (reg_low_run == 3)
      reg_abandon = 1'b1;
    if (reg_low_run == 4)
      reg_reset_seen = 1'b1;
    if (reg_reset_seen && reg_high_run == 2)
      reg_abandon = 1'b0;
    if (reg_reset_seen && reg_high_run == 4) begin
      reg_reset_seen = 1'b0;
      reg_first_edge = 1'b1;
    end
    reg_in_reset = (reg_low_run >= 4) || (reg_reset_seen && reg_high_run <= 3);

    if (reg_in_reset && reg_ack)
      fail($sformatf("reg_ack high inside the rst_reg_n window (low %0d, high %0d edges)",
                     reg_low_run, reg_high_run));
    if (monitors_on && reg_ack && !reg_ack_last && !reg_req_last)
      fail("reg_ack rose without reg_req");
    if (monitors_on && reg_ack && reg_ack_last && !reg_write && reg_rdata !== reg_rdata_last)
      fail("reg_rdata changed while reg_ack was high");
    if (monitors_on && !reg_ack && reg_ack_last && reg_req_last && !reg_abandon && !reg_in_reset)
      fail("reg_ack fell while reg_req was still high");
    reg_ack_last   = reg_ack;
    reg_req_last   = reg_req;
    reg_rdata_last = reg_rdata;
  end

  // One process owns the port; callers queue commands and wait for them.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
  } reg_command_t;

  reg_command_t reg_commands [$];
  logic [31:0]  reg_results [int];
  bit           reg_results_ok [int];
  int           reg_posted;
  int           reg_completed;

  initial begin : register_master
    reg_command_t command;
    int           waited;
    bit           threshold;
    forever begin
      @(posedge clk_reg);
      if (reg_commands.size() == 0 || reg_ack)
        continue;
      command = reg_commands.pop_front();
      threshold = command.write && command.address[11:4] == 8'h01;
      reg_req   <= 1'b1;
      reg_write <= command.write;
      reg_addr  <= command.address;
      reg_wdata <= command.wdata;
      if (threshold && threshold_watch[command.address[3:2]])
        threshold_pending++;
      reg_results_ok[reg_completed] = 1'b1;
      reg_results[reg_completed]    = '0;
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("no reg_ack for address %h", command.address));
          break;
        end
      end while (!reg_ack && !reg_abandon);
      if (reg_abandon) begin
        reg_results_ok[reg_completed] = 1'b0;
      end else begin
        reg_results[reg_completed] = reg_rdata;
        if (threshold)
          threshold_shadow[command.address[3:2]] = int'(command.wdata[11:0]);
      end
      if (threshold && threshold_watch[command.address[3:2]])
        threshold_pending--;
      reg_req   <= 1'b0;
      reg_write <= 1'($urandom);
      reg_addr  <= 12'($urandom);
      reg_wdata <= $urandom;
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
        if (waited > 2000) begin
          fail("reg_ack stuck high");
          break;
        end
      end while (reg_ack && !reg_abandon);
      reg_completed++;
    end
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit ok);
    reg_command_t command;
    int           ticket;
    command.write   = write;
    command.address = address;
    command.wdata   = wdata;
    ticket = reg_posted;
    reg_posted++;
    reg_commands.push_back(command);
    while (reg_completed <= ticket)
      @(posedge clk_reg);
    rdata = reg_results[ticket];
    ok    = reg_results_ok[ticket];
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit          ok;
    reg_access(1'b1, address, wdata, rdata, ok);
  endtask

  task automatic reg_read_word(input logic [11:0] address, output logic [31:0] rdata);
    bit ok;
    reg_access(1'b0, address, '0, rdata, ok);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask,
                            input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    reg_read_word(address, rdata);
    if ((rdata & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, rdata,
                     expected, mask));
  endtask

  task automatic set_thresholds(input int t0, input int t1, input int t2, input int t3);
    reg_write_word(ADDR_THRESHOLD + 0, 32'(t0));
    reg_write_word(ADDR_THRESHOLD + 4, 32'(t1));
    reg_write_word(ADDR_THRESHOLD + 8, 32'(t2));
    reg_write_word(ADDR_THRESHOLD + 12, 32'(t3));
  endtask

  // ==========================================================================
  // Test access port
  // ==========================================================================

  // TAP state mirror
  typedef enum logic [3:0] {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state;

  function automatic tap_state_t tap_next(tap_state_t state, logic mode);
    case (state)
      TLR:        return mode ? TLR : RTI;
      RTI:        return mode ? SELECT_DR : RTI;
      SELECT_DR:  return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return mode ? SELECT_DR : RTI;
      SELECT_IR:  return mode ? TLR : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return mode ? UPDATE_IR : SHIFT_IR;
      default:    return mode ? SELECT_DR : RTI;
    endcase
  endfunction

  int tdo_faults;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TLR;
    end else begin
      if (monitors_on && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0) begin
        if (tdo_faults == 0)
          fail($sformatf("tdo is %b in TAP state %s", tdo, tap_state.name()));
        tdo_faults++;
      end
      tap_state <= tap_next(tap_state, tms);
    end
  end

  // --------------------------------------------------------------------------
  // BIST request model
  // --------------------------------------------------------------------------

  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_MBIST  = 4'b1000;
  localparam logic [3:0] INSTRUCTION_BYPASS = 4'b1111;

  logic [3:0]  model_instruction_shift;
  logic [3:0]  model_instruction;
  logic [53:0] model_data_shift;
  logic        model_run;
  logic        model_request;
  int          tck_edges;

  bit          request_watch;
  bit          request_pending;
  bit          request_level;
  int          request_edges;
  int          request_checks;
  int          request_latest;
  int          request_faults;
  longint      select_start_cycle;

  function automatic void request_event(bit level);
    request_pending = 1'b1;
    request_level   = level;
    request_edges   = 0;
  endfunction

  // The request is a tck register behind RUN and the decoded instruction,
  // so it changes one tck after the instruction register or RUN does.
  // trst_n clears it at once, with or without tck.
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      if (model_request === 1'b1)
        request_event(1'b0);
      model_instruction <= INSTRUCTION_IDCODE;
      model_request     <= 1'b0;
    end else begin
      tck_edges++;
      case (tap_state)
        TLR: begin
          model_instruction <= INSTRUCTION_IDCODE;
          model_run         <= 1'b0;
        end
        CAPTURE_IR: model_instruction_shift <= 4'b0001;
        SHIFT_IR:   model_instruction_shift <= {tdi, model_instruction_shift[3:1]};
        UPDATE_IR:  model_instruction <= model_instruction_shift;
        SHIFT_DR:   model_data_shift <= {tdi, model_data_shift[53:1]};
        UPDATE_DR:
          if (model_instruction == INSTRUCTION_MBIST)
            model_run <= model_data_shift[0];
        default: ;
      endcase
      if ((model_run && model_instruction == INSTRUCTION_MBIST) !== model_request)
        request_event(model_run && model_instruction == INSTRUCTION_MBIST);
      model_request <= model_run && model_instruction == INSTRUCTION_MBIST;
    end
  end

  // Select at the ports
  // With the engine idle and the streams quiet, the BIST select alone moves
  // ref_ready and cap_ready. Each request edge must reach both after the
  // two-stage synchronizer and the select register, and never before it.
  always @(posedge clk) begin
    if (request_watch && request_pending) begin
      request_edges++;
      if (ref_ready === !request_level && cap_ready === !request_level) begin
        if (request_edges <= 2)
          fail($sformatf("BIST select %s %0d clk edges after the request %s, ahead of it",
                         request_level ? "rose" : "fell", request_edges,
                         request_level ? "rose" : "fell"));
        if (request_level)
          select_start_cycle = cycle;
        request_latest  = (request_edges > request_latest) ? request_edges : request_latest;
        request_pending = 1'b0;
        request_checks++;
      end else if (request_edges >= 5) begin
        fail($sformatf("ref_ready %b and cap_ready %b %0d clk edges after the BIST request %s",
                       ref_ready, cap_ready, request_edges, request_level ? "rose" : "fell"));
        request_pending = 1'b0;
        request_checks++;
      end
    end else if (request_watch && (ref_ready !== !model_request || cap_ready !== !model_request)) begin
      if (request_faults == 0)
        fail($sformatf("ref_ready %b and cap_ready %b with the BIST request steady at %b",
                       ref_ready, cap_ready, model_request));
      request_faults++;
    end
  end

  // One process owns the TAP pins; callers queue operations.
  typedef enum int {TAP_IDLE, TAP_RESET, TAP_SCAN_DR, TAP_SCAN_IR} tap_kind_t;

  typedef struct {
    tap_kind_t   kind;
    int          length;
    logic [63:0] data_in;
  } tap_command_t;

  tap_command_t tap_commands [$];
  logic [63:0]  tap_results [int];
  int           tap_posted;
  int           tap_completed;
  bit           tap_shifting;
  int           tap_step_count;

  task automatic tap_step(input bit mode, input bit data, output bit sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
    if (!tap_shifting && tdo !== 1'b0)
      fail($sformatf("tdo not 0 outside a shift state, operation %0d step %0d", tap_completed,
                     tap_step_count));
    tap_step_count++;
  endtask

  initial begin : tap_master
    tap_command_t command;
    logic [63:0]  data_out;
    bit           sampled;
    forever begin
      while (tap_commands.size() == 0)
        @(posedge clk_reg);
      command  = tap_commands.pop_front();
      data_out = '0;
      tap_step_count = 0;
      tap_shifting = 1'b0;
      case (command.kind)
        TAP_IDLE:
          tap_step(1'b0, 1'b0, sampled);
        TAP_RESET: begin
          for (int i = 0; i < 2 + 3 * lane_count / 4; i++)
            tap_step(1'b1, 1'b0, sampled);
          tap_step(1'b0, 1'b0, sampled);
        end
        default: begin
          tap_step(1'b1, 1'b0, sampled);
          if (command.kind == TAP_SCAN_IR)
            tap_step(1'b1, 1'b0, sampled);
          tap_step(1'b0, 1'b0, sampled);
          tap_step(1'b0, 1'b0, sampled);
          tap_shifting = 1'b1;
          for (int i = 0; i < command.length; i++) begin
            tap_step(i == command.length - 1, command.data_in[i], sampled);
            data_out[i] = sampled;
          end
          tap_shifting = 1'b0;
          tap_step(1'b1, 1'b0, sampled);
          tap_step(1'b0, 1'b0, sampled);
        end
      endcase
      tap_results[tap_completed] = data_out;
      tap_completed++;
    end
  end

  task automatic tap_operation(input tap_kind_t kind, input int length, input logic [63:0] data_in,
                               output logic [63:0] data_out);
    tap_command_t command;
    int           ticket;
    command.kind    = kind;
    command.length  = length;
    command.data_in = data_in;
    ticket = tap_posted;
    tap_posted++;
    tap_commands.push_back(command);
    while (tap_completed <= ticket)
      @(posedge clk_reg);
    data_out = tap_results[ticket];
  endtask

  task automatic tap_idle();
    logic [63:0] data_out;
    tap_operation(TAP_IDLE, 0, '0, data_out);
  endtask

  task automatic tap_reset();
    logic [63:0] data_out;
    tap_operation(TAP_RESET, 0, '0, data_out);
  endtask

  task automatic tap_scan(input bit instruction, input int length, input logic [63:0] data_in,
                          output logic [63:0] data_out);
    tap_operation(instruction ? TAP_SCAN_IR : TAP_SCAN_DR, length, data_in, data_out);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_scan(1'b1, 4, 64'(code), captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("instruction register captured %b", captured[3:0]));
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic wait_ref_left(input int beats);
    while (ref_queue.size() >= beats)
      @(posedge clk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_streams_drained(input int limit_cycles);
    int waited;
    waited = 0;
    while ((ref_queue.size() > 0 || ref_have || cap_queue.size() > 0 || cap_have)
           && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit_cycles)
      fail($sformatf("streams not drained: %0d reference and %0d captured beats left",
                     ref_queue.size() + int'(ref_have), cap_queue.size() + int'(cap_have)));
  endtask

  function automatic int open_jobs();
    int count;
    count = 0;
    for (int p = 0; p < lane_count; p++)
      foreach (jobs[p][i])
        if (jobs[p][i].index < jobs[p][i].records.size()
            && !(skippable(jobs[p][i]) && jobs[p][i].index == 0))
          count++;
    return count;
  endfunction

  task automatic wait_idle(input int limit_cycles);
    logic [31:0] state;
    int          polls;
    wait_streams_drained(limit_cycles);
    polls = 0;
    do begin
      core_cycles(200);
      reg_read_word(ADDR_STATE, state);
      polls++;
    end while ((state[2] !== 1'b1 || (!drops_allowed && open_jobs() != 0))
               && polls * 260 < limit_cycles);
    if (state[2] !== 1'b1)
      fail("engine never returned to IDLE");
    settle_jobs();
  endtask

  // Checks the counters of the register file against the scoreboard.
  task automatic check_counters(input bit check_sets);
    logic [31:0] value;
    for (int p = 0; p < lane_count; p++) begin
      reg_read_word(ADDR_DROPPED + 12'(4 * p), value);
      dropped_read[p] += int'(value[15:0]);
      if (dropped_read[p] != dropped_seen[p])
        fail($sformatf("DROPPED%0d reads %0d in total, scoreboard counted %0d", p,
                       dropped_read[p], dropped_seen[p]));
      dropped_read[p] = 0;
      dropped_seen[p] = 0;
    end
    reg_read_word(ADDR_RECORDS, value);
    if (int'(value) != records_total)
      fail($sformatf("RECORDS reads %0d, %0d records were taken", value, records_total));
    if (check_sets && !skips_since_reset) begin
      reg_read_word(ADDR_SETS, value);
      if (int'(value) != sets_complete)
        fail($sformatf("SETS reads %0d, %0d sets were compared", value, sets_complete));
    end
    $display("BENCH counters: records %0d, tiles %0d %0d %0d %0d, sets %0d", records_total,
             tiles_complete[0], tiles_complete[1], tiles_complete[2], tiles_complete[3],
             sets_complete);
  endtask

  task automatic pulse_core_reset(input int length);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (length)
      @(posedge clk);
    rst_n <= 1'b1;
  endtask

  // Sends sets whose reference and captured streams are whole.
  task automatic send_sets(input int count, input pixel_kind_t pixel_kind,
                           input capture_kind_t capture_kind, input int area_mode,
                           input int defects);
    int      no_case [4];
    tile_set ts;
    for (int n = 0; n < count; n++) begin
      ts = make_set(pixel_kind, capture_kind, area_mode, no_case, defects);
      queue_ref(sets.size() - 1, REF_NORMAL, 0);
      queue_cap(sets.size() - 1, CAP_NORMAL, 0, -1);
    end
  endtask

  // Gate-level runs start every bench variable at random, so the state that
  // the monitors and masters rely on is set here at time 0.
  function automatic void clear_bench_state();
    error_count        = 0;
    cycle              = 0;
    monitors_on        = 1'b0;
    ref_have           = 1'b0;
    cap_have           = 1'b0;
    cap_hold           = 1'b0;
    cap_hold_set       = -1;
    reset_trigger_set  = -1;
    reset_triggered    = 1'b0;
    row_phase_bubbles  = 1'b0;
    ref_accepted       = 0;
    cap_accepted       = 0;
    ref_bubbled_beat   = -1;
    core_low_run       = 0;
    core_high_run      = 0;
    core_reset_seen    = 1'b0;
    core_in_reset      = 1'b0;
    reg_low_run        = 0;
    reg_high_run       = 0;
    reg_reset_seen     = 1'b0;
    reg_in_reset       = 1'b0;
    reg_abandon        = 1'b0;
    reg_ack_last       = 1'b0;
    reg_req_last       = 1'b0;
    reg_posted         = 0;
    reg_completed      = 0;
    tap_posted         = 0;
    tap_completed      = 0;
    tap_shifting       = 1'b0;
    tck_slip_ns        = 0.0;
    threshold_pending  = 0;
    core_resets        = 0;
    drops_allowed      = 1'b0;
    skips_since_reset  = 1'b0;
    sets_complete      = 0;
    records_total      = 0;
    window_open        = 1'b0;
    window_end_set     = -1;
    virus_window_done  = 1'b0;
    ref_ready_low_in_window = 0;
    bist_busy_cycles   = 0;
    bist_watch         = 1'b0;
    request_watch      = 1'b0;
    request_pending    = 1'b0;
    request_checks     = 0;
    request_latest     = 0;
    request_faults     = 0;
    tck_edges          = 0;
    pt_cycles          = 0;
    early_captured     = 0;
    tdo_faults         = 0;
    first_edge_offers  = 0;
    ref_listed_number  = -1;
    cap_waiting_number = -1;
    for (int n = 0; n < 64; n++) begin
      for (int p = 0; p < lane_count; p++)
        first_record_seen[p][n] = 0;
      set_done_parts[n] = 0;
      ref_last_cycle[n] = 0;
    end
    for (int p = 0; p < lane_count; p++) begin
      tiles_complete[p] = 0;
      tiles_skipped[p]  = 0;
      threshold_watch[p] = 1'b1;
    end
  endfunction

  task automatic power_up();
    rst_n     = 1'b0;
    rst_reg_n = 1'b0;
    // trst_n falls after time zero, so that the asynchronous clear sees an
    // edge from a random start with tck stopped
    trst_n    = 1'b1;
    #0.1;
    trst_n    = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = {14'($urandom), $urandom};
    ref_valid = 1'($urandom);
    ref_data  = {$urandom, $urandom};
    cap_valid = 1'($urandom);
    cap_first = 1'($urandom);
    cap_set   = 6'($urandom);
    cap_data  = $urandom;
    dfct_ready = 1'($urandom);
    pt_in     = {8{$urandom}};
    reg_req   = 1'b0;
    reg_write = 1'($urandom);
    reg_addr  = 12'($urandom);
    reg_wdata = $urandom;
    tms       = 1'($urandom);
    tdi       = 1'($urandom);
    for (int p = 0; p < lane_count; p++)
      threshold_shadow[p] = 12'hFFF;
    #25.0;
    trst_n = 1'b1;
    repeat (10)
      @(posedge clk_reg);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (4)
      @(posedge clk_reg);
    monitors_on = 1'b1;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_virus();
    real    figure;
    int     first;
    longint window_cycles;
    drops_allowed      = 1'b1;
    dfct_ready_percent = 100;
    pt_invert          = 1'b1;
    set_thresholds(0, 0, 0, 0);
    // The window runs from the first record of set a to that of set a+k,
    // both taken from partition 0, because with threshold 0 nearly every
    // compared pixel leaves as a record and the first is never dropped.
    first = next_number;
    window_start_set = (first + 2) % 64;
    window_end_set   = (first + 5) % 64;
    send_sets(7, PIXELS_RANDOM, CAPTURE_RANDOM, 0, 0);
    wait (virus_window_done);
    wait_idle(60000);
    check_counters(1'b1);
    window_cycles = first_record_cycle[0][window_end_set] - first_record_cycle[0][window_start_set];
    figure = 1000.0 * 3.0 * 9216.0 / real'(window_cycles);
    $display("FIGURE compared_per_kcycle %0d", $rtoi(figure + 0.5));
    $display("BENCH window of %0d cycles, ref_ready low in %0d of them", window_cycles,
             ref_ready_low_in_window);
    if (ref_ready_low_in_window != 0)
      fail($sformatf("ref_ready low in %0d cycles of the throughput window",
                     ref_ready_low_in_window));
  endtask

  task automatic test_stream();
    dfct_ready_percent = 90;
    cap_bubble_percent = 2;
    set_thresholds(24, 40, 16, 4095);
    send_sets(6, PIXELS_SMOOTH, CAPTURE_PREDICTED, 0, 12);
    wait_idle(80000);
    check_counters(1'b1);
  endtask

  // Every case runs through every partition, with one active partition per
  // set so that the port drains every record.
  task automatic send_case_sets(input string names [$]);
    int      case_list [4];
    int      active;
    tile_set ts;
    for (int n = 0; n < lane_count * names.size(); n++) begin
      active = n % 4;
      for (int p = 0; p < lane_count; p++)
        case_list[p] = case_index(names[(n / 4 + (p - active + 4) % 4) % names.size()]);
      ts = make_set(PIXELS_CASE, CAPTURE_EXPOSE, 5, case_list, 0);
      for (int i = 0; i < PIXELS; i++)
        ts.area[active][i] = 0;
      queue_ref(sets.size() - 1, REF_NORMAL, 0);
      queue_cap(sets.size() - 1, CAP_NORMAL, 0, -1);
    end
  endtask

  string case_run [$];

  task automatic test_cases();
    dfct_ready_percent = 100;
    set_thresholds(0, 4095, 4095, 4095);
    send_case_sets(case_run);
    wait_idle(30000 * lane_count * case_run.size());
    check_counters(1'b1);
  endtask

  task automatic test_backpressure();
    bit          stop_registers;
    logic [31:0] value;
    ref_bubble_percent = 20;
    row_phase_bubbles  = 1'b1;
    cap_bubble_percent = 30;
    dfct_ready_percent = 50;
    set_thresholds(30, 20, 60, 4095);
    send_sets(5, PIXELS_SMOOTH, CAPTURE_PREDICTED, 0, 20);
    fork
      begin
        while (!stop_registers) begin
          repeat (random_range(1, 40))
            @(posedge clk_reg);
          case (random_range(0, 4))
            0: reg_expect(ADDR_ID, '1, ID_VALUE, "ID under traffic");
            1: reg_expect(ADDR_THRESHOLD + 4, 32'hFFF, 32'd20, "THRESHOLD1 under traffic");
            2: reg_read_word(ADDR_STATUS, value);
            3: reg_read_word(ADDR_SETS, value);
            default: reg_expect(12'h0FC, '1, 0, "unmapped under traffic");
          endcase
        end
      end
      begin
        wait_idle(120000);
        stop_registers = 1'b1;
      end
    join
    check_counters(1'b1);
    reg_expect(ADDR_STATUS, 32'h3F, 0, "STATUS after clean traffic");
  endtask

  task automatic test_overflow();
    logic [31:0] value;
    drops_allowed      = 1'b1;
    dfct_ready_percent = 15;
    set_thresholds(0, 0, 0, 0);
    send_sets(3, PIXELS_RANDOM, CAPTURE_RANDOM, 0, 0);
    wait_idle(200000);
    reg_expect(ADDR_STATUS, 32'h3C, 32'h3C, "OVERFLOW bits");
    check_counters(1'b1);
    for (int p = 0; p < lane_count; p++)
      if (delivered[p] == 0)
        fail($sformatf("partition %0d delivered no record", p));
    reg_write_word(ADDR_STATUS, 32'h3C);
    reg_expect(ADDR_STATUS, 32'h3C, 0, "OVERFLOW after clear");
    for (int p = 0; p < lane_count; p++)
      reg_expect(ADDR_DROPPED + 12'(4 * p), 32'hFFFF, 0, "DROPPED after read");
  endtask

  // No reads while the sink refuses every record, so every counter passes 65535.
  task automatic test_saturation();
    drops_allowed      = 1'b1;
    set_thresholds(0, 0, 0, 0);
    dfct_ready_percent = 0;
    send_sets(29, PIXELS_RANDOM, CAPTURE_RANDOM, 0, 0);
    wait_streams_drained(29 * 9000);
    core_cycles(9000);
    dfct_ready_percent = 100;
    wait_idle(20000);
    for (int p = 0; p < lane_count; p++)
      reg_expect(ADDR_DROPPED + 12'(4 * p), 32'hFFFF, 32'hFFFF, "DROPPED saturated");
    for (int p = 0; p < lane_count; p++) begin
      dropped_seen[p] = 0;
      dropped_read[p] = 0;
    end
    reg_expect(ADDR_DROPPED, 32'hFFFF, 0, "DROPPED after read at saturation");
    drops_allowed = 1'b1;
  endtask

  task automatic test_regs();
    logic [31:0] value;
    tile_set     ts;
    logic [11:0] unmapped [6] = '{12'h00C, 12'h03C, 12'h048, 12'h100, 12'h800, 12'hFFC};

    // reset values
    reg_expect(ADDR_ID, '1, ID_VALUE, "ID");
    reg_expect(ADDR_STATUS, '1, 0, "STATUS reset");
    reg_expect(ADDR_STATE, 32'h7, 32'h4, "STATE reset");
    for (int i = 0; i < lane_count; i++)
      reg_expect(ADDR_THRESHOLD + 12'(4 * i), 32'hFFF, 32'hFFF, "THRESHOLD reset");
    for (int i = 0; i < lane_count; i++)
      reg_expect(ADDR_DROPPED + 12'(4 * i), 32'hFFFF, 0, "DROPPED reset");
    reg_expect(ADDR_SETS, '1, 0, "SETS reset");
    reg_expect(ADDR_RECORDS, '1, 0, "RECORDS reset");
    reg_expect(ADDR_PAIRING, '1, 0, "PAIRING reset");
    reg_expect(ADDR_FAIL0, '1, 0, "MBIST_FAIL0 reset");
    reg_expect(ADDR_FAIL1, 32'hFFFFF, 0, "MBIST_FAIL1 reset");

    // unmapped and read-only
    foreach (unmapped[i]) begin
      reg_write_word(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], '1, 0, "unmapped address");
    end
    reg_write_word(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, '1, ID_VALUE, "ID after write");
    reg_write_word(ADDR_SETS, 32'h55);
    reg_expect(ADDR_SETS, '1, 0, "SETS after write");
    reg_write_word(ADDR_RECORDS, 32'h55);
    reg_expect(ADDR_RECORDS, '1, 0, "RECORDS after write");
    reg_write_word(ADDR_PAIRING, 32'h55);
    reg_expect(ADDR_PAIRING, '1, 0, "PAIRING after write");
    reg_write_word(ADDR_FAIL0, 32'h55);
    reg_expect(ADDR_FAIL0, '1, 0, "MBIST_FAIL0 after write");
    reg_write_word(ADDR_STATE, 32'h7);
    reg_expect(ADDR_STATE, 32'h7, 32'h4, "STATE after write");

    // thresholds and byte-address bits
    for (int i = 0; i < lane_count; i++)
      reg_write_word(ADDR_THRESHOLD + 12'(4 * i), 32'(100 * i + 7));
    for (int i = 0; i < lane_count; i++)
      reg_expect(ADDR_THRESHOLD + 12'(4 * i) + 12'(i), 32'hFFF, 32'(100 * i + 7),
                 "THRESHOLD readback");
    reg_write_word(ADDR_THRESHOLD + 12'h3, 32'h0ABC);
    reg_expect(ADDR_THRESHOLD, 32'hFFF, 32'h0ABC, "THRESHOLD0 through address bits 1:0");
    threshold_shadow[0] = 12'hABC;

    // W1C: reference framing error from an unequal-flag beat
    // the stream must be framed first, since beats after a reset are
    // dropped without an error
    send_sets(1, PIXELS_SMOOTH, CAPTURE_PREDICTED, 0, 5);
    begin
      int no_case [4];
      ts = make_set(PIXELS_SMOOTH, CAPTURE_PREDICTED, 0, no_case, 0);
      queue_ref(sets.size() - 1, REF_UNEQUAL, 0);
    end
    wait_streams_drained(20000);
    core_cycles(20);
    reg_expect(ADDR_STATUS, 32'h3F, 32'h1, "REF_FRAME set");
    reg_write_word(ADDR_STATUS, 32'h2);
    reg_expect(ADDR_STATUS, 32'h3F, 32'h1, "REF_FRAME after writing 0 to it");
    reg_write_word(ADDR_STATUS, 32'h1);
    reg_expect(ADDR_STATUS, 32'h3F, 32'h0, "REF_FRAME after W1C");

    // threshold change in mid-tile
    set_thresholds(40, 80, 4095, 10);
    send_sets(1, PIXELS_SMOOTH, CAPTURE_PREDICTED, 0, 30);
    wait_ref_left(2000);
    set_thresholds(8, 4095, 20, 60);
    send_sets(1, PIXELS_SMOOTH, CAPTURE_PREDICTED, 0, 30);
    wait_idle(40000);

    // captured stream stalls before partition 3 while thresholds change
    set_thresholds(20, 30, 4095, 4095);
    send_sets(1, PIXELS_SMOOTH, CAPTURE_PREDICTED, 0, 40);
    cap_hold_set   = sets.size() - 1;
    cap_hold_index = 3 * 576;
    wait_ref_left(2000);
    set_thresholds(4095, 10, 30, 20);
    send_sets(1, PIXELS_SMOOTH, CAPTURE_PREDICTED, 0, 40);
    wait_ref_left(2000);
    set_thresholds(50, 4095, 12, 30);
    send_sets(1, PIXELS_SMOOTH, CAPTURE_PREDICTED, 0, 40);
    while (!cap_hold)
      @(posedge clk);
    core_cycles(7000);
    cap_hold = 1'b0;
    wait_idle(60000);
    check_counters(1'b1);

    // RC: drops, then read clears and a write clears
    set_thresholds(0, 0, 0, 0);
    drops_allowed      = 1'b1;
    dfct_ready_percent = 5;
    send_sets(1, PIXELS_RANDOM, CAPTURE_RANDOM, 0, 0);
    wait_idle(40000);
    reg_read_word(ADDR_DROPPED + 12'h4, value);
    if (value[15:0] == 0)
      fail("DROPPED1 is 0 after an overflow");
    dropped_read[1] += int'(value[15:0]);
    reg_expect(ADDR_DROPPED + 12'h4, 32'hFFFF, 0, "DROPPED1 after read");
    reg_write_word(ADDR_DROPPED + 12'h8, 32'h0);
    dropped_read[2] += dropped_seen[2];
    reg_expect(ADDR_DROPPED + 12'h8, 32'hFFFF, 0, "DROPPED2 after write");
    check_counters(1'b0);
    reg_expect(ADDR_STATUS, 32'h3C, 32'h3C, "OVERFLOW bits");
  endtask

  // Starts a run from Test-Logic-Reset and withdraws it with trst_n after
  // hold cycles of BIST select. The select holds ref_ready low from the
  // start of the run until the withdrawal reaches the clk domain, so its
  // length gives the cycles that the controller saw the request.
  task automatic bist_withdrawn(input int hold, output int select_cycles,
                                output logic [31:0] state);
    logic [63:0] data_out;
    int          count;
    tap_reset();
    tap_instruction(4'b1000);
    fork
      tap_scan(1'b0, 54, 64'h1, data_out);
      begin
        count = 0;
        do begin
          @(posedge clk);
          count++;
        end while (ref_ready !== 1'b0 && count < 5000);
        if (count >= 5000)
          fail("BIST select never held ref_ready low");
        repeat (hold - 1)
          @(posedge clk);
        #0.1;
        trst_n = 1'b0;
        count = hold;
        do begin
          @(posedge clk);
          count++;
        end while (ref_ready !== 1'b1 && count < hold + 200);
        select_cycles = count - 1;
        #20.0;
        trst_n = 1'b1;
      end
    join
    tap_idle();
    reg_read_word(ADDR_STATE, state);
    $display("BENCH BIST withdrawn after %0d cycles of select: STATE %h", select_cycles,
             state[2:0]);
  endtask

  // Repeats the run with the request made again through the instruction
  // register, and reads STATE back to back from a start that moves by 5 ns a
  // run against the clk_reg grid, so that the samples of all runs together
  // fall less than seven cycles apart at the end of the run.
  task automatic bist_sample_runs(input int runs);
    logic [31:0] value;
    bit          busy_seen;
    int          samples;
    int          total;
    total = 0;
    for (int run = 0; run < runs; run++) begin
      tck_slip_ns = 5.0;
      tap_instruction(4'b1111);
      tap_instruction(4'b1000);
      repeat (run / 2)
        @(posedge clk_reg);
      busy_seen = 1'b0;
      samples   = 0;
      do begin
        reg_read_word(ADDR_STATE, value);
        samples++;
        if (value[1:0] == 2'b01)
          busy_seen = 1'b1;
        if (value[1:0] == 2'b00 && busy_seen)
          fail($sformatf("run %0d: BUSY fell before DONE rose, sample %0d", run, samples));
      end while (value[1] !== 1'b1 && samples < 100);
      if (!busy_seen || value[1:0] !== 2'b10)
        fail($sformatf("run %0d: STATE %h after %0d samples", run, value[2:0], samples));
      total += samples;
    end
    $display("BENCH %0d BIST runs sampled %0d times", runs, total);
  endtask

  // Arming drops an edge left over from power-up or from an unarmed part.
  function automatic void watch_request(bit on);
    request_watch   = on;
    request_pending = 1'b0;
    request_faults  = 0;
  endfunction

  task automatic request_settled(input int checks, input string what);
    int waited;
    waited = 0;
    while (request_checks < checks && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (request_checks < checks)
      fail($sformatf("no BIST request edge at the ports %s", what));
  endtask

  task automatic request_instruction(input logic [3:0] code, input string what);
    int checks;
    checks = request_checks;
    tap_instruction(code);
    request_settled(checks + 1, what);
  endtask

  // Follows a run from its select to DONE and checks its full length and
  // its pass status at the register port and at the TAP.
  task automatic bist_completes(input string what);
    logic [63:0] data_out;
    logic [31:0] value;
    longint      busy_cycle;
    longint      done_cycle;
    busy_cycle = -1;
    do begin
      reg_read_word(ADDR_STATE, value);
      if (value[1:0] == 2'b01)
        busy_cycle = cycle;
    end while (value[1] !== 1'b1 && cycle - select_start_cycle < 4000);
    done_cycle = cycle;
    $display("BENCH BIST %s: busy until %0d, done %0d cycles after the select", what,
             busy_cycle - select_start_cycle, done_cycle - select_start_cycle);
    if (value[1:0] !== 2'b10)
      fail($sformatf("BIST %s: STATE %h, no DONE", what, value[2:0]));
    if (busy_cycle < select_start_cycle + 2568 - 250)
      fail($sformatf("BIST %s: BUSY last seen %0d cycles after the select", what,
                     busy_cycle - select_start_cycle));
    if (done_cycle < select_start_cycle + 2567 || done_cycle > select_start_cycle + 2570 + 300)
      fail($sformatf("BIST %s: DONE seen %0d cycles after the select", what,
                     done_cycle - select_start_cycle));
    tap_scan(1'b0, 54, 64'h1, data_out);
    if (data_out[1:0] !== 2'b10 || data_out[53:2] !== '0)
      fail($sformatf("BIST %s: MBIST capture %h", what, data_out[53:0]));
    reg_expect(ADDR_FAIL0, '1, 0, {"MBIST_FAIL0 ", what});
    reg_expect(ADDR_FAIL1, 32'hFFFFF, 0, {"MBIST_FAIL1 ", what});
  endtask

  function automatic void withdrawn_in_run(string what);
    $display("BENCH BIST withdrawn by %s %0d cycles after the select", what,
             cycle - select_start_cycle);
    if (cycle - select_start_cycle > 2400)
      fail($sformatf("BIST withdrawn by %s only after the run had ended", what));
  endfunction

  // A run is withdrawn by another instruction in mid-run, made again by
  // loading MBIST with RUN still 1, and withdrawn by trst_n with tck stopped.
  task automatic bist_request_edges();
    logic [63:0] data_out;
    logic [31:0] value;
    int          checks;
    int          edges;

    // withdrawn by IDCODE
    request_instruction(INSTRUCTION_IDCODE, "after IDCODE ends a finished run");
    request_instruction(INSTRUCTION_MBIST, "after MBIST is loaded again");
    core_cycles(200);
    reg_expect(ADDR_STATE, 32'h3, 32'h1, "STATE in the run to be withdrawn");
    request_instruction(INSTRUCTION_IDCODE, "after IDCODE in mid-run");
    withdrawn_in_run("IDCODE");
    reg_expect(ADDR_STATE, 32'h7, 32'h4, "STATE after IDCODE in mid-run");
    core_cycles(2600);
    reg_expect(ADDR_STATE, 32'h7, 32'h4, "STATE past the end of the withdrawn run");
    reg_expect(ADDR_FAIL0, '1, 0, "MBIST_FAIL0 after the withdrawn run");
    reg_expect(ADDR_FAIL1, 32'hFFFFF, 0, "MBIST_FAIL1 after the withdrawn run");
    tap_scan(1'b0, 32, 64'h0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE after the withdrawn run reads %h", data_out[31:0]));

    // made again by MBIST
    request_instruction(INSTRUCTION_MBIST, "after MBIST follows a withdrawn run");
    bist_completes("after IDCODE withdrew a run");

    // withdrawn by BYPASS, made again
    request_instruction(INSTRUCTION_BYPASS, "after BYPASS ends a finished run");
    request_instruction(INSTRUCTION_MBIST, "after MBIST follows BYPASS");
    core_cycles(300);
    request_instruction(INSTRUCTION_BYPASS, "after BYPASS in mid-run");
    withdrawn_in_run("BYPASS");
    reg_expect(ADDR_STATE, 32'h7, 32'h4, "STATE after BYPASS in mid-run");
    request_instruction(INSTRUCTION_MBIST, "after MBIST follows BYPASS in mid-run");
    bist_completes("after BYPASS withdrew a run");

    // trst_n with tck stopped
    request_instruction(INSTRUCTION_IDCODE, "before the trst_n run");
    request_instruction(INSTRUCTION_MBIST, "in the trst_n run");
    core_cycles(900);
    reg_expect(ADDR_STATE, 32'h3, 32'h1, "STATE in the run for trst_n");
    tck_enable = 1'b0;
    #45.0;
    edges  = tck_edges;
    checks = request_checks;
    @(posedge clk);
    #0.2;
    trst_n = 1'b0;
    request_settled(checks + 1, "after trst_n with tck stopped");
    withdrawn_in_run("trst_n");
    reg_expect(ADDR_STATE, 32'h7, 32'h4, "STATE during trst_n with tck stopped");
    if (tck_edges != edges)
      fail("tck ran while it was to be stopped");
    trst_n = 1'b1;
    #30.0;
    tck_enable = 1'b1;
    tap_idle();
    reg_expect(ADDR_STATE, 32'h7, 32'h4, "STATE after trst_n");
    tap_scan(1'b0, 32, 64'h0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE after trst_n in a run reads %h", data_out[31:0]));
    tap_instruction(INSTRUCTION_MBIST);
    checks = request_checks;
    tap_scan(1'b0, 54, 64'h1, data_out);
    request_settled(checks + 1, "after RUN follows trst_n");
    bist_completes("after trst_n withdrew a run");
    request_instruction(INSTRUCTION_IDCODE, "at the end of the request runs");
    $display("BENCH BIST request: %0d edges followed at the ports, latest at clk edge %0d",
             request_checks, request_latest);
  endtask

  task automatic test_bist();
    logic [63:0] data_out;
    logic [31:0] value;
    int          start_cycle;
    int          busy_seen;
    int          select_cycles;

    // stopped tck: the TAP must not hold the engine in BIST
    set_thresholds(30, 20, 60, 4095);
    send_sets(2, PIXELS_SMOOTH, CAPTURE_PREDICTED, 0, 10);
    wait_idle(40000);
    check_counters(1'b1);

    // IDCODE, BYPASS
    tck_enable = 1'b1;
    tap_reset();
    tap_scan(1'b0, 32, 64'h0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE after reset reads %h", data_out[31:0]));
    tap_instruction(4'b1111);
    tap_scan(1'b0, 16, 64'hA5C3, data_out);
    if (data_out[15:0] !== 16'h4B86)
      fail($sformatf("BYPASS shifted out %h", data_out[15:0]));
    tap_instruction(4'b0110);
    tap_scan(1'b0, 8, 64'h81, data_out);
    if (data_out[7:0] !== 8'h02)
      fail($sformatf("unused instruction shifted out %h", data_out[7:0]));
    tap_instruction(4'b0001);
    tap_scan(1'b0, 32, 64'h0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads %h", data_out[31:0]));

    // BIST with the engine idle
    reg_expect(ADDR_STATE, 32'h7, 32'h4, "STATE before BIST");
    watch_request(1'b1);
    tap_instruction(4'b1000);
    bist_busy_cycles = 0;
    bist_watch = 1'b1;
    tap_scan(1'b0, 54, 64'h1, data_out);
    start_cycle = int'(cycle);
    if (data_out[1:0] !== 2'b00)
      fail($sformatf("MBIST capture before the run %b", data_out[1:0]));
    do
      reg_read_word(ADDR_STATE, value);
    while (value[1:0] == 2'b00 && int'(cycle) - start_cycle < 2000);
    busy_seen = int'(cycle);
    if (value[1:0] !== 2'b01)
      fail($sformatf("STATE while BIST runs reads %h", value));
    tap_scan(1'b0, 54, 64'h1, data_out);
    if (data_out[0] !== 1'b1)
      fail("MBIST BUSY not set during the run");
    do
      reg_read_word(ADDR_STATE, value);
    while (value[1] == 1'b0 && int'(cycle) - start_cycle < 8000);
    $display("BENCH BIST busy seen %0d cycles after the update, done %0d cycles after it",
             busy_seen - start_cycle, int'(cycle) - start_cycle);
    if (int'(cycle) - busy_seen < 2570 - 250 || int'(cycle) - start_cycle > 2570 + 400)
      fail($sformatf("BIST run took about %0d cycles", int'(cycle) - start_cycle));
    tap_scan(1'b0, 54, 64'h1, data_out);
    if (data_out[1:0] !== 2'b10 || data_out[53:2] !== '0)
      fail($sformatf("MBIST capture after the run %h", data_out[53:0]));
    reg_expect(ADDR_STATE, 32'h3, 32'h2, "STATE after BIST");
    reg_expect(ADDR_FAIL0, '1, 0, "MBIST_FAIL0");
    reg_expect(ADDR_FAIL1, 32'hFFFFF, 0, "MBIST_FAIL1");
    if (bist_busy_cycles < 2570)
      fail($sformatf("ref_ready low for only %0d cycles of the BIST run", bist_busy_cycles));
    bist_sample_runs(14);
    bist_request_edges();
    watch_request(1'b0);

    // withdraw, reset the core, compare again
    tap_instruction(4'b0001);
    pulse_core_reset(8);
    core_cycles(10);
    reg_expect(ADDR_STATE, 32'h7, 32'h4, "STATE after rst_n");
    set_thresholds(30, 20, 60, 4095);
    send_sets(2, PIXELS_SMOOTH, CAPTURE_PREDICTED, 0, 10);
    wait_idle(40000);
    check_counters(1'b1);

    // Request withdrawn just before and just after the end of the run. The
    // 2,568 cycles of BUSY are bracketed with a margin of a few cycles for
    // the latency of the select.
    bist_withdrawn(2562, select_cycles, value);
    if (select_cycles > 2565 || value[1:0] !== 2'b00)
      fail($sformatf("BIST withdrawn after %0d cycles: STATE %h, expected neither BUSY nor DONE",
                     select_cycles, value[2:0]));
    pulse_core_reset(8);
    core_cycles(10);
    bist_withdrawn(2570, select_cycles, value);
    if (select_cycles < 2572 || value[1:0] !== 2'b10)
      fail($sformatf("BIST withdrawn after %0d cycles: STATE %h, expected DONE", select_cycles,
                     value[2:0]));
    pulse_core_reset(8);
    core_cycles(10);
    reg_expect(ADDR_STATE, 32'h7, 32'h4, "STATE after the withdrawn runs");

    // compare with test_mode held at 1
    @(negedge clk);
    test_mode = 1'b1;
    set_thresholds(30, 20, 60, 4095);
    send_sets(2, PIXELS_SMOOTH, CAPTURE_PREDICTED, 0, 10);
    wait_idle(40000);
    check_counters(1'b1);
    @(negedge clk);
    test_mode = 1'b0;

    // a request while the engine is busy is ignored
    send_sets(2, PIXELS_SMOOTH, CAPTURE_PREDICTED, 0, 10);
    wait_ref_left(6000);
    tap_instruction(4'b1000);
    tap_scan(1'b0, 54, 64'h1, data_out);
    core_cycles(400);
    reg_expect(ADDR_STATE, 32'h3, 32'h0, "STATE after a busy request");
    wait_idle(40000);
    tap_scan(1'b0, 54, 64'h1, data_out);
    if (data_out[1:0] !== 2'b00)
      fail($sformatf("MBIST started on a busy request: %b", data_out[1:0]));
    check_counters(1'b1);
    tap_instruction(4'b0001);

    // trst_n alone returns IDCODE
    tap_instruction(4'b1111);
    @(negedge tck);
    trst_n = 1'b0;
    #20.0;
    if (tdo !== 1'b0)
      fail("tdo driven during trst_n");
    trst_n = 1'b1;
    tap_idle();
    tap_scan(1'b0, 32, 64'h0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE after trst_n reads %h", data_out[31:0]));
  endtask

  task automatic expect_status(input logic [31:0] expected, input string what,
                               input logic [31:0] mask = 32'h3F);
    reg_expect(ADDR_STATUS, mask, expected, what);
    reg_write_word(ADDR_STATUS, 32'h3F);
    reg_expect(ADDR_STATUS, 32'h3F, 0, {what, ", cleared"});
  endtask

  function automatic int new_set_id(pixel_kind_t pixel_kind, capture_kind_t capture_kind);
    int      no_case [4];
    tile_set ts;
    ts = make_set(pixel_kind, capture_kind, 0, no_case, 10);
    return sets.size() - 1;
  endfunction

  // The captured set waits until its reference set is accepted, so that the
  // abandoned set ahead of it must have left the pairing list.
  task automatic send_after_abandoned();
    wait_streams_drained(20000);
    cap_hold = 1'b1;
    send_sets(1, PIXELS_SMOOTH, CAPTURE_PREDICTED, 0, 10);
    wait_ref_left(PIXELS - 800);
    core_cycles(20);
    cap_hold = 1'b0;
    wait_idle(40000);
  endtask

  task automatic test_framing();
    bit          early_taken;
    int          id;
    int          next_id;
    logic [31:0] sets_before;
    int          complete_before [4];
    int          skipped_before [4];
    logic [31:0] pairing;
    logic [31:0] value;
    dfct_ready_percent = 100;
    drops_allowed      = 1'b1;
    set_thresholds(30, 20, 60, 4095);

    // truncated reference tile
    send_sets(1, PIXELS_SMOOTH, CAPTURE_PREDICTED, 0, 10);
    id = new_set_id(PIXELS_SMOOTH, CAPTURE_PREDICTED);
    queue_ref(id, REF_TRUNCATE, 2000);
    send_after_abandoned();
    expect_status(32'h1, "STATUS after a truncated tile");
    reg_expect(ADDR_PAIRING, '1, 0, "PAIRING after a truncated tile");

    // unequal lane flags
    id = new_set_id(PIXELS_SMOOTH, CAPTURE_PREDICTED);
    queue_ref(id, REF_UNEQUAL, 0);
    send_after_abandoned();
    expect_status(32'h1, "STATUS after unequal flags");

    // first flag in mid-tile
    id = new_set_id(PIXELS_SMOOTH, CAPTURE_PREDICTED);
    queue_ref(id, REF_MID_FLAG, 1500);
    send_after_abandoned();
    expect_status(32'h1, "STATUS after a first flag in mid-tile");
    reg_expect(ADDR_PAIRING, '1, 0, "PAIRING after reference framing errors");
    check_counters(1'b1);

    // dropped captured beat; the next set starts on the erroneous flag
    id = new_set_id(PIXELS_SMOOTH, CAPTURE_PREDICTED);
    queue_ref(id, REF_NORMAL, 0);
    queue_cap(id, CAP_DROP_BEAT, 700, -1);
    sets[id].no_data[3] = 1'b1;
    next_id = new_set_id(PIXELS_SMOOTH, CAPTURE_PREDICTED);
    queue_ref(next_id, REF_NORMAL, 0);
    queue_cap(next_id, CAP_NORMAL, 0, -1);
    send_sets(1, PIXELS_SMOOTH, CAPTURE_PREDICTED, 0, 10);
    wait_idle(40000);
    expect_status(32'h2, "STATUS after a dropped captured beat", 32'h3);

    // early cap_first
    id = new_set_id(PIXELS_SMOOTH, CAPTURE_PREDICTED);
    queue_ref(id, REF_NORMAL, 0);
    queue_cap(id, CAP_EARLY_FIRST, 1000, -1);
    for (int p = 1; p < lane_count; p++)
      sets[id].no_data[p] = 1'b1;
    next_id = new_set_id(PIXELS_SMOOTH, CAPTURE_PREDICTED);
    queue_ref(next_id, REF_NORMAL, 0);
    queue_cap(next_id, CAP_NORMAL, 0, -1);
    send_sets(1, PIXELS_SMOOTH, CAPTURE_PREDICTED, 0, 10);
    wait_idle(40000);
    expect_status(32'h2, "STATUS after an early cap_first", 32'h3);
    reg_read_word(ADDR_PAIRING, pairing);
    if (pairing[15:0] != 0 || pairing[31:16] != 0)
      fail($sformatf("PAIRING after captured framing errors reads %h", pairing));

    // early cap_first in each partition's part of the set in turn
    for (int t = 0; t < lane_count; t++) begin
      reg_read_word(ADDR_SETS, sets_before);
      for (int p = 0; p < lane_count; p++) begin
        complete_before[p] = tiles_complete[p];
        skipped_before[p]  = tiles_skipped[p];
      end
      id = new_set_id(PIXELS_SMOOTH, CAPTURE_PREDICTED);
      queue_ref(id, REF_NORMAL, 0);
      queue_cap(id, CAP_EARLY_FIRST, t * 576 + random_range(1, 575), -1);
      for (int p = t; p < lane_count; p++)
        sets[id].no_data[p] = 1'b1;
      send_sets(1, PIXELS_SMOOTH, CAPTURE_PREDICTED, 0, 10);
      wait_idle(40000);
      expect_status(32'h2, $sformatf("STATUS after an early cap_first in tile %0d", t), 32'h3);
      reg_expect(ADDR_SETS, '1, sets_before + 1,
                 $sformatf("SETS after an early cap_first in tile %0d", t));
      for (int p = 0; p < lane_count; p++) begin
        if (tiles_complete[p] - complete_before[p] != ((p < t) ? 2 : 1)
            || tiles_skipped[p] - skipped_before[p] != ((p < t) ? 0 : 1))
          fail($sformatf("early cap_first in tile %0d: partition %0d compared %0d and skipped %0d",
                         t, p, tiles_complete[p] - complete_before[p],
                         tiles_skipped[p] - skipped_before[p]));
      end
    end
    reg_expect(ADDR_PAIRING, '1, pairing, "PAIRING after early cap_first in every tile");

    // a reference set without captured data is skipped
    id = new_set_id(PIXELS_SMOOTH, CAPTURE_PREDICTED);
    for (int p = 0; p < lane_count; p++)
      sets[id].may_skip[p] = 1'b1;
    queue_ref(id, REF_NORMAL, 0);
    send_sets(1, PIXELS_SMOOTH, CAPTURE_PREDICTED, 0, 10);
    wait_idle(40000);
    reg_expect(ADDR_PAIRING, '1, pairing + 32'h1, "PAIRING after a skipped set");

    // a stale captured set meets a waiting reference set
    id = sets.size() - 1;
    next_id = new_set_id(PIXELS_SMOOTH, CAPTURE_PREDICTED);
    cap_hold = 1'b1;
    queue_ref(next_id, REF_NORMAL, 0);
    queue_cap(id, CAP_NORMAL, 0, -1);
    queue_cap(next_id, CAP_NORMAL, 0, -1);
    wait_ref_left(PIXELS - 800);
    core_cycles(20);
    cap_hold = 1'b0;
    wait_idle(40000);
    reg_expect(ADDR_PAIRING, '1, pairing + 32'h0001_0001, "PAIRING after a stale captured set");
    reg_expect(ADDR_STATUS, 32'h3F, 0, "STATUS after pairing cases");

    // core reset as captured set n+2 begins while reference n+1 still enters
    send_sets(4, PIXELS_SMOOTH, CAPTURE_PREDICTED, 0, 10);
    reset_trigger_set = sets.size() - 2;
    while (!reset_triggered)
      @(posedge clk);
    rst_n <= 1'b0;
    if (reset_trigger_ref_set != sets.size() - 3)
      fail($sformatf("reference set %0d was entering when captured set %0d began",
                     reset_trigger_ref_set, sets.size() - 2));
    repeat (8)
      @(posedge clk);
    rst_n <= 1'b1;
    // A first beat already held in the input register is lost to the reset,
    // and its reference set is then skipped rather than mispaired.
    early_taken = cap_epoch.exists(sets.size() - 2);
    while (core_high_run < 4)
      @(posedge clk);
    set_thresholds(30, 20, 60, 4095);
    wait_idle(60000);
    check_counters(1'b1);
    if (tiles_complete[0] == 0)
      fail("no tile compared after the reset");
    reg_expect(ADDR_SETS, '1, early_taken ? 1 : 2, "SETS after the reset");
    reg_expect(ADDR_STATUS, 32'h3F, 0, "STATUS after the reset");
    reg_expect(ADDR_PAIRING, '1, early_taken ? 1 : 0, "PAIRING after the reset");
  endtask

  // Resets rst_n after the given number of clk_reg cycles of an access.
  task automatic reset_during_access(input bit core, input int offset, input bit write);
    logic [31:0] rdata;
    bit          ok;
    logic [31:0] wdata;
    wdata = 32'(random_range(0, 4095));
    fork
      begin
        reg_access(write, write ? ADDR_THRESHOLD + 12'h8 : ADDR_ID, wdata, rdata, ok);
        if (core && !ok)
          fail("register access abandoned by rst_n");
        if (ok && !write && rdata !== ID_VALUE)
          fail($sformatf("ID read across a reset returned %h", rdata));
      end
      begin
        while (!reg_req)
          @(posedge clk_reg);
        repeat (offset)
          @(posedge clk_reg);
        if (core) begin
          @(negedge clk);
          rst_n = 1'b0;
          repeat (8)
            @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
        end else begin
          @(negedge clk_reg);
          rst_reg_n = 1'b0;
          repeat (8)
            @(posedge clk_reg);
          @(negedge clk_reg);
          rst_reg_n = 1'b1;
          while (reg_high_run != 2)
            @(posedge clk_reg);
          reg_abandon = 1'b0;
        end
      end
    join
    if (!core) begin
      reg_access(1'b0, ADDR_THRESHOLD + 12'h4, '0, rdata, ok);
      if (rdata[11:0] !== 12'(threshold_shadow[1]))
        fail($sformatf("first read after rst_reg_n returned %h", rdata));
    end
    if (write) begin
      reg_read_word(ADDR_THRESHOLD + 12'h8, rdata);
      if (rdata[11:0] !== wdata[11:0] && rdata[11:0] !== 12'hFFF && core)
        fail($sformatf("THRESHOLD2 after a write across rst_n reads %h", rdata));
    end
  endtask

  // Resets the idle engine, after which every partition fills the same
  // transpose buffer first.
  task automatic restart_engine();
    pulse_core_reset(8);
    while (core_high_run < 4)
      @(posedge clk);
    set_thresholds(30, 20, 4095, 4095);
  endtask

  function automatic void record_latency(int set_id, output longint latency [4]);
    int number;
    number = sets[set_id].number;
    for (int p = 0; p < lane_count; p++) begin
      if (first_record_seen[p][number] == 0)
        fail($sformatf("partition %0d sent no record of set %0d", p, number));
      latency[p] = first_record_cycle[p][number] - ref_last_cycle[number];
    end
  endfunction

  // The pin falls 53 to 57 edges after a tile's last reference beat, so the
  // partitions see the reset while they read row 63 back at column 10, 9, 8
  // or 7, or one edge later, before the tile is complete in its transpose
  // buffer. The next tile fills that buffer and must not start its results
  // early, so one set, sent again after each of these resets, must leave
  // exactly as it did after a reset of the idle engine.
  task automatic reset_at_tile_end();
    int      no_case [4];
    int      repeated_id;
    int      number;
    longint  expected [4];
    longint  latency [4];
    tile_set ts;
    dfct_ready_percent = 100;
    ts = make_set(PIXELS_SMOOTH, CAPTURE_PREDICTED, 1, no_case, 10);
    repeated_id = sets.size() - 1;

    // timing after an idle reset
    restart_engine();
    queue_ref(repeated_id, REF_NORMAL, 0);
    queue_cap(repeated_id, CAP_NORMAL, 0, -1);
    wait_idle(40000);
    check_counters(1'b1);
    record_latency(repeated_id, expected);
    $display("BENCH first records %0d %0d %0d %0d cycles after the last reference beat",
             expected[0], expected[1], expected[2], expected[3]);

    // resets at the end of a tile
    for (int lag = 53; lag <= 57; lag++) begin
      restart_engine();
      send_sets(1, PIXELS_SMOOTH, CAPTURE_PREDICTED, 1, 10);
      number = sets[sets.size() - 1].number;
      ref_last_cycle[number] = 0;
      do
        @(negedge clk);
      while (ref_last_cycle[number] == 0 || cycle < ref_last_cycle[number] + longint'(lag));
      rst_n = 1'b0;
      repeat (8)
        @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      while (core_high_run < 4)
        @(posedge clk);
      set_thresholds(30, 20, 4095, 4095);
      queue_ref(repeated_id, REF_NORMAL, 0);
      queue_cap(repeated_id, CAP_NORMAL, 0, -1);
      wait_idle(40000);
      check_counters(1'b1);
      record_latency(repeated_id, latency);
      for (int p = 0; p < lane_count; p++)
        if (latency[p] != expected[p])
          fail($sformatf("reset at lag %0d: partition %0d's first record after %0d cycles, not %0d",
                         lag, p, latency[p], expected[p]));
    end
  endtask

  task automatic test_resets();
    logic [63:0] data_out;
    logic [31:0] rdata;
    bit          ok;
    dfct_ready_percent = 95;
    tck_enable = 1'b1;
    threshold_watch[2] = 1'b0;
    threshold_watch[3] = 1'b0;
    set_thresholds(30, 20, 4095, 4095);

    // rst_n alone in mid-traffic, with a write issued during the reset
    send_sets(4, PIXELS_SMOOTH, CAPTURE_PREDICTED, 1, 10);
    wait_ref_left(2 * PIXELS + 2500);
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (8)
          @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        while (core_low_run < 3)
          @(posedge clk);
        reg_write_word(ADDR_THRESHOLD, 32'd25);
        reg_write_word(ADDR_THRESHOLD + 4, 32'd20);
      end
    join
    reg_expect(ADDR_THRESHOLD, 32'hFFF, 32'd25, "write issued during rst_n");
    wait_idle(60000);
    check_counters(1'b1);
    if (tiles_complete[0] < 2)
      fail("traffic did not resume after rst_n");

    // rst_reg_n alone at every clk_reg cycle of an access, under traffic
    send_sets(3, PIXELS_SMOOTH, CAPTURE_PREDICTED, 1, 10);
    for (int offset = 0; offset < 10 * lane_count / 4; offset++)
      reset_during_access(1'b0, offset, offset % 2 == 1);
    wait_idle(60000);
    check_counters(1'b1);

    // trst_n alone under traffic, then IDCODE at once
    send_sets(2, PIXELS_SMOOTH, CAPTURE_PREDICTED, 1, 10);
    tap_reset();
    tap_instruction(4'b1111);
    wait_ref_left(PIXELS + 1000);
    @(negedge tck);
    trst_n = 1'b0;
    #20.0;
    if (tdo !== 1'b0)
      fail("tdo driven during trst_n");
    trst_n = 1'b1;
    tap_idle();
    tap_scan(1'b0, 32, 64'h0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE after trst_n reads %h", data_out[31:0]));
    wait_idle(60000);
    check_counters(1'b1);

    // rst_n at every clk_reg cycle of an access, traffic running
    send_sets(4, PIXELS_SMOOTH, CAPTURE_PREDICTED, 1, 10);
    wait_ref_left(3 * PIXELS);
    for (int offset = 0; offset < 10 * lane_count / 4; offset++)
      reset_during_access(1'b1, offset, offset % 2 == 1);
    set_thresholds(30, 20, 4095, 4095);
    wait_idle(80000);
    send_sets(2, PIXELS_SMOOTH, CAPTURE_PREDICTED, 1, 10);
    wait_idle(60000);
    check_counters(1'b1);
    if (tiles_complete[0] < 2)
      fail("traffic did not resume after the rst_n sweep");

    // all three together under traffic
    send_sets(4, PIXELS_SMOOTH, CAPTURE_PREDICTED, 1, 10);
    wait_ref_left(2 * PIXELS + 1800);
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (8)
          @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        @(negedge clk_reg);
        rst_reg_n = 1'b0;
        repeat (8)
          @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
        while (reg_high_run != 2)
          @(posedge clk_reg);
        reg_access(1'b0, ADDR_THRESHOLD, '0, rdata, ok);
        if (rdata[11:0] !== 12'hFFF)
          fail($sformatf("THRESHOLD0 after all resets reads %h", rdata));
      end
      begin
        trst_n = 1'b0;
        #20.0;
        trst_n = 1'b1;
        tap_idle();
        tap_scan(1'b0, 32, 64'h0, data_out);
        if (data_out[31:0] !== IDCODE_VALUE)
          fail($sformatf("IDCODE after all resets reads %h", data_out[31:0]));
      end
    join
    set_thresholds(30, 20, 4095, 4095);
    wait_idle(80000);
    check_counters(1'b1);
    if (tiles_complete[0] < 2)
      fail("traffic did not resume after all resets");

    // rst_n as a tile is completed
    reset_at_tile_end();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    bit verbose;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "stream";
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      foreach (test_name[i])
        seed = seed * 31 + int'(test_name[i]);
    end
    void'($urandom(seed));
    clear_bench_state();
    tck_enable = 1'b0;
    pt_invert = 1'b0;
    ref_bubble_percent = 0;
    cap_bubble_percent = 0;
    dfct_ready_percent = 100;
    next_number = random_range(0, 63);
    power_up();
    if (test_name == "offsets" || test_name == "checker")
      load_cases();
    if (test_name != "bist")
      tck_enable = 1'b1;

    case (test_name)
      "virus":        test_virus();
      "stream":       test_stream();
      "offsets": begin
        case_run = '{"random_00", "random_01", "random_32", "random_63"};
        test_cases();
      end
      "checker": begin
        case_run = '{"checker", "checker_off", "lines", "lines_h", "ramp"};
        test_cases();
      end
      "backpressure": test_backpressure();
      "overflow":     test_overflow();
      "saturation":   test_saturation();
      "regs":         test_regs();
      "bist":         test_bist();
      "framing":      test_framing();
      "resets":       test_resets();
      default:        fail({"unknown test ", test_name});
    endcase

    core_cycles(20);
    $display("BENCH %0d core resets, %0d beats offered at the first edge after one",
             core_resets, first_edge_offers);
    if (early_captured != 0)
      $display("BENCH %0d captured sets were taken while they had to wait", early_captured);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

  // Watchdog
  initial begin
    real limit_us;
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "stream";
    case (name)
      "saturation": limit_us = 500.0;
      "framing":    limit_us = 400.0;
      "resets":     limit_us = 400.0;
      "offsets":    limit_us = 250.0;
      "checker":    limit_us = 300.0;
      default:      limit_us = 200.0;
    endcase
    #(limit_us * 1000.0);
    fail("watchdog expired");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
