// ============================================================================
// bsr_mbist_status_tb.sv
// BIST status crossing from controller to TAP
// ============================================================================

`timescale 1ns / 1ps

module bsr_mbist_status_tb;

  localparam int         RUN_CYCLES         = 2570;
  localparam logic [3:0] INSTRUCTION_MBIST  = 4'b1000;
  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;

  // ------------------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------------------

  string test_name = "rerun";
  int    seed      = 1;
  int    clk_ps    = 889;
  int    tck_ps    = 20000;
  int    skew_ps   = 800;
  int    runs      = 0;

  realtime clk_ns;
  realtime tck_ns;
  realtime skew_ns;
  realtime lag_ns;

  // ------------------------------------------------------------------------
  // Devices under test
  // ------------------------------------------------------------------------

  logic        clk         = 1'b0;
  logic        core_rst_n  = 1'b0;
  logic        engine_idle = 1'b1;
  logic        tck         = 1'b0;
  logic        trst_n      = 1'b1;
  logic        tms         = 1'b1;
  logic        tdi         = 1'b0;
  logic        tdo;
  logic        bist_request;

  logic        mbist_en;
  logic [7:0]  mbist_addr;
  logic        mbist_write;
  logic        mbist_read;
  logic        mbist_data;
  logic [51:0] fail_pulse  = '0;

  logic        bist_busy;
  logic        bist_done;
  logic [51:0] bist_fail;
  logic [2:0]  tap_status;
  logic [51:0] tap_fail;
  logic [2:0]  status_at_tap = '0;
  logic [51:0] fail_at_tap   = '0;

  bsr_mbist_ctrl u_ctrl (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (1'b0),
    .bist_request (bist_request),
    .engine_idle  (engine_idle),
    .mbist_en     (mbist_en),
    .mbist_addr   (mbist_addr),
    .mbist_write  (mbist_write),
    .mbist_read   (mbist_read),
    .mbist_data   (mbist_data),
    .part_fail0   (fail_pulse[10:0]),
    .part_fail1   (fail_pulse[21:11]),
    .part_fail2   (fail_pulse[32:22]),
    .part_fail3   (fail_pulse[43:33]),
    .capbuf_fail  (fail_pulse[51:44]),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .tap_status   (tap_status),
    .tap_fail     (tap_fail)
  );

  bsr_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .bist_request (bist_request),
    .bist_status  (status_at_tap),
    .bist_fail    (fail_at_tap)
  );

  // ------------------------------------------------------------------------
  // Crossing delays
  // ------------------------------------------------------------------------

  // Every bit of the code draws its own delay at every step, below one clk
  // period, so that the order of two steps of one bit is kept
  function automatic realtime crossing_delay();
    return $urandom_range(0, skew_ps) / 1000.0;
  endfunction

  for (genvar index = 0; index < 3; index++) begin : g_status_delay
    always @(tap_status[index]) begin
      status_at_tap[index] <= #(crossing_delay()) tap_status[index];
    end
  end

  always @(tap_fail) begin
    fail_at_tap <= #(crossing_delay()) tap_fail;
  end

  // ------------------------------------------------------------------------
  // Macro fail pulses
  // ------------------------------------------------------------------------

  // Macros set in fail_mask fail every read, three clk cycles after the read
  logic [51:0] fail_mask   = '0;
  logic [51:0] fail_stage1 = '0;
  logic [51:0] fail_stage2 = '0;

  always @(posedge clk) begin
    fail_stage1 <= (mbist_en && mbist_read) ? fail_mask : '0;
    fail_stage2 <= fail_stage1;
    fail_pulse  <= fail_stage2;
  end

  // ------------------------------------------------------------------------
  // Misses
  // ------------------------------------------------------------------------

  int errors = 0;
  int kind_errors [string];

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void miss(input string kind, input string detail);
    errors++;
    if (!kind_errors.exists(kind)) begin
      kind_errors[kind] = 0;
    end
    kind_errors[kind]++;
    if (kind_errors[kind] <= 4) begin
      $display("MISS %s at %s: %s", kind, now_text(), detail);
    end
  endfunction

  // ------------------------------------------------------------------------
  // Controller history
  // ------------------------------------------------------------------------

  localparam int EVENT_START     = 0;
  localparam int EVENT_BUSY_FALL = 1;
  localparam int EVENT_DONE      = 2;
  localparam int EVENT_RESET     = 3;

  realtime     event_time  [$];
  int          event_kind  [$];
  logic [51:0] event_fails [$];

  bit      start_allowed  = 1'b0;
  bit      reset_recorded = 1'b0;
  int      runs_started   = 0;
  int      runs_done      = 0;
  realtime last_done_ns   = 0.0;
  realtime last_reset_ns  = 0.0;

  function automatic void record(input int kind, input logic [51:0] fails);
    event_time.push_back($realtime);
    event_kind.push_back(kind);
    event_fails.push_back(fails);
  endfunction

  always @(posedge bist_busy) begin
    record(EVENT_START, '0);
    runs_started++;
    if (!start_allowed) begin
      miss("run started with no request", $sformatf("engine_idle %b", engine_idle));
    end
    start_allowed = 1'b0;
  end

  always @(negedge bist_busy) begin
    record(EVENT_BUSY_FALL, '0);
  end

  always @(posedge bist_done) begin
    record(EVENT_DONE, fail_mask);
    runs_done++;
    last_done_ns = $realtime;
    @(negedge clk);
    if (bist_fail !== fail_mask) begin
      miss("controller fail bits", $sformatf("%h, model %h", bist_fail, fail_mask));
    end
  end

  always @(posedge clk) begin
    if (!core_rst_n && !reset_recorded) begin
      record(EVENT_RESET, '0);
      last_reset_ns = $realtime;
    end
    reset_recorded = !core_rst_n;
  end

  function automatic bit busy_at(input realtime at);
    for (int index = event_time.size() - 1; index >= 0; index--) begin
      if (event_time[index] <= at) begin
        if (event_kind[index] == EVENT_START) begin
          return 1'b1;
        end
        if (event_kind[index] == EVENT_BUSY_FALL) begin
          return 1'b0;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic bit busy_between(input realtime from, input realtime to);
    if (busy_at(from)) begin
      return 1'b1;
    end
    foreach (event_time[index]) begin
      if (event_kind[index] == EVENT_START && event_time[index] > from && event_time[index] <= to) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Result that DONE may report at a time: the last completed run, unless a
  // start or rst_n came after it
  function automatic bit result_at(input realtime at, output logic [51:0] fails, output realtime done_ns);
    fails   = '0;
    done_ns = 0.0;
    for (int index = event_time.size() - 1; index >= 0; index--) begin
      if (event_time[index] <= at && event_kind[index] != EVENT_BUSY_FALL) begin
        if (event_kind[index] == EVENT_DONE) begin
          fails   = event_fails[index];
          done_ns = event_time[index];
          return 1'b1;
        end
        return 1'b0;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit result_changed(input realtime from, input realtime to);
    foreach (event_time[index]) begin
      if ((event_kind[index] == EVENT_DONE || event_kind[index] == EVENT_RESET)
          && event_time[index] > from && event_time[index] <= to) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  realtime status_step_time [$];
  bit      trace = 1'b0;

  always @(status_at_tap) begin
    if (trace) begin
      $display("%s code at TAP %b", now_text(), status_at_tap);
    end
  end

  always @(tap_status) begin
    if (trace) begin
      $display("%s code %b, busy %b done %b", now_text(), tap_status, bist_busy, bist_done);
    end
    status_step_time.push_back($realtime);
    if (status_step_time.size() > 8) begin
      void'(status_step_time.pop_front());
    end
  end

  function automatic bit step_near(input realtime at);
    foreach (status_step_time[index]) begin
      if (status_step_time[index] <= at && status_step_time[index] >= at - skew_ns) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------------
  // TAP driver
  // ------------------------------------------------------------------------

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
    case (state)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR        : SHIFT_IR;
      default:          return mode ? SELECT_DR        : RUN_TEST_IDLE;
    endcase
  endfunction

  tap_state_t tap_state           = TEST_LOGIC_RESET;
  logic [3:0] instruction         = INSTRUCTION_IDCODE;
  logic [3:0] shifted_instruction = INSTRUCTION_IDCODE;
  logic       run                 = 1'b0;
  logic       shifted_run         = 1'b0;
  logic       tdo_sampled;
  realtime    edge_before [2]     = '{0.0, 0.0};
  realtime    capture_edge_ns     = 0.0;
  realtime    capture_sample_ns   = 0.0;
  logic       capture_run         = 1'b0;
  int         captures            = 0;
  int         steered             = 0;

  // Request bookkeeping
  bit      waiting              = 1'b0;
  realtime waiting_since        = 0.0;
  bit      ignored_standing     = 1'b0;
  realtime ignored_since        = 0.0;
  bit      busy_forbidden       = 1'b0;
  realtime busy_forbidden_since = 0.0;
  int      done_target          = 0;

  function automatic void run_loaded(input logic previous, input logic value);
    if (!previous && value) begin
      busy_forbidden = 1'b0;
      done_target    = runs_done + 1;
      if (engine_idle) begin
        waiting       = 1'b1;
        waiting_since = $realtime;
        start_allowed = 1'b1;
      end else begin
        ignored_standing = 1'b1;
        ignored_since    = $realtime;
      end
    end else if (previous && !value) begin
      waiting          = 1'b0;
      ignored_standing = 1'b0;
    end
  endfunction

  // The request stands while RUN is 1 and MBIST is selected, so an
  // Update-IR can withdraw it and make it again as well as an Update-DR
  function automatic void rising_edge(input logic mode);
    logic wanted;
    wanted = run & (instruction == INSTRUCTION_MBIST);
    if (tap_state == CAPTURE_DR) begin
      capture_edge_ns   = $realtime;
      capture_sample_ns = edge_before[1];
      capture_run       = run;
    end
    if (tap_state == UPDATE_DR && instruction == INSTRUCTION_MBIST) begin
      run = shifted_run;
    end
    if (tap_state == UPDATE_IR) begin
      instruction = shifted_instruction;
    end
    if (tap_state == TEST_LOGIC_RESET) begin
      instruction = INSTRUCTION_IDCODE;
      run = 1'b0;
    end
    run_loaded(wanted, run & (instruction == INSTRUCTION_MBIST));
    edge_before[1] = edge_before[0];
    edge_before[0] = $realtime;
    tap_state = tap_next(tap_state, mode);
  endfunction

  // A negative low time draws the usual half period plus a random stretch,
  // which moves tck against clk
  task automatic tck_cycle(input logic mode, input logic data, input realtime low_ns = -1.0);
    tms = mode;
    tdi = data;
    if (low_ns < 0.0) begin
      low_ns = tck_ns / 2.0 + $urandom_range(0, tck_ps / 4) / 1000.0;
    end
    #(low_ns);
    tdo_sampled = tdo;
    tck = 1'b1;
    rising_edge(mode);
    #(tck_ns / 2.0);
    tck = 1'b0;
  endtask

  // Steering: tck runs slowly in Run-Test/Idle until the controller's code
  // steps, and the edge into Select-DR-Scan, which samples the status that
  // Capture-DR shows two edges later, falls a random time after the step
  bit      step_seen;
  realtime step_ns;

  task automatic wait_step(input realtime limit_ns);
    fork
      begin
        fork
          begin
            @(tap_status);
            step_seen = 1'b1;
            step_ns   = $realtime;
          end
          #(limit_ns);
        join_any
        disable fork;
      end
    join
  endtask

  task automatic select_dr(input realtime window);
    int      parked = 0;
    int      park_limit;
    realtime target_ns;
    park_limit = int'(1.5 * RUN_CYCLES * clk_ns / (3.0 * tck_ns)) + 20;
    step_seen  = 1'b0;
    if (window > 0.0) begin
      tms = 1'b0;
      tdi = 1'b0;
      while (!step_seen && parked < park_limit) begin
        wait_step(2.0 * tck_ns);
        if (!step_seen) begin
          parked++;
          tdo_sampled = tdo;
          tck = 1'b1;
          rising_edge(1'b0);
          wait_step(tck_ns / 2.0);
          tck = 1'b0;
        end
      end
    end
    if (step_seen) begin
      steered++;
      target_ns = step_ns + $urandom_range(0, int'(window * 1000.0)) / 1000.0;
      if (trace) begin
        $display("%s step, tck edge steered to %0.3f ns", now_text(), target_ns);
      end
      tck_cycle(1'b1, 1'b0, (target_ns > $realtime) ? target_ns - $realtime : 0.0);
    end else begin
      tck_cycle(1'b1, 1'b0);
    end
  endtask

  task automatic scan_dr(input int length, input logic [53:0] data_in, input int idle_cycles,
                         input realtime window, output logic [53:0] data_out);
    repeat (idle_cycles) begin
      tck_cycle(1'b0, 1'b0);
    end
    select_dr(window);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    data_out = '0;
    for (int index = 0; index < length; index++) begin
      tck_cycle(index == length - 1, data_in[index]);
      data_out[index] = tdo_sampled;
    end
    shifted_run = data_in[0];
    tck_cycle(1'b1, 1'b0);
  endtask

  task automatic load_instruction(input logic [3:0] code, output logic [3:0] captured);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    for (int index = 0; index < 4; index++) begin
      tck_cycle(index == 3, code[index]);
      captured[index] = tdo_sampled;
    end
    shifted_instruction = code;
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
  endtask

  // Step lists at the full tck rate. The step that leaves an Update state
  // belongs to the next scan, so it still carries the last scan's RUN and
  // instruction.
  logic       step_mode        [$];
  logic       step_data        [$];
  logic [3:0] step_instruction [$];
  logic       step_run         [$];
  logic       step_tdo         [$];
  logic [3:0] plan_instruction = INSTRUCTION_IDCODE;
  logic       plan_run         = 1'b0;

  function automatic void step(input logic mode, input logic data);
    step_mode.push_back(mode);
    step_data.push_back(data);
    step_instruction.push_back(plan_instruction);
    step_run.push_back(plan_run);
  endfunction

  // From Run-Test/Idle or an Update state, ending in Update-DR
  function automatic void plan_dr_scan(input int length, input logic [53:0] data,
                                       input logic run_value);
    step(1'b1, 1'b0);
    plan_run = run_value;
    step(1'b0, 1'b0);
    step(length == 0, 1'b0);
    for (int index = 0; index < length; index++) begin
      step(index == length - 1, data[index]);
    end
    step(1'b1, 1'b0);
  endfunction

  // From Run-Test/Idle or an Update state, ending in Update-IR
  function automatic void plan_ir_scan(input int length, input logic [3:0] data,
                                       input logic [3:0] instruction_value);
    step(1'b1, 1'b0);
    plan_instruction = instruction_value;
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(length == 0, 1'b0);
    for (int index = 0; index < length; index++) begin
      step(index == length - 1, data[index]);
    end
    step(1'b1, 1'b0);
  endfunction

  function automatic void plan_clear();
    step_mode        = {};
    step_data        = {};
    step_instruction = {};
    step_run         = {};
    plan_instruction = instruction;
    plan_run         = run;
  endfunction

  // One process drives the TAP and the sequences hand it commands. Verilator
  // inlines every timed task at each call site, so the scan body must have
  // few call sites to keep the build small.
  localparam int COMMAND_IDLE        = 0;
  localparam int COMMAND_SCAN        = 1;
  localparam int COMMAND_INSTRUCTION = 2;
  localparam int COMMAND_RESET       = 3;
  localparam int COMMAND_STEPS       = 4;

  bit          command_pending = 1'b0;
  int          command;
  int          command_cycles;
  int          command_length;
  logic [53:0] command_data;
  realtime     command_window;
  logic [53:0] command_result;

  task automatic run_tap_driver();
    logic [3:0] instruction_captured;
    forever begin
      wait (command_pending);
      case (command)
        COMMAND_IDLE: begin
          repeat (command_cycles) begin
            tck_cycle(1'b0, 1'b0);
          end
        end
        COMMAND_SCAN: begin
          scan_dr(command_length, command_data, command_cycles, command_window, command_result);
          if (command_length == 54) begin
            check_capture(command_result);
          end
        end
        COMMAND_INSTRUCTION: begin
          load_instruction(command_data[3:0], instruction_captured);
          command_result = {50'd0, instruction_captured};
        end
        // The window is the delay before the first step
        COMMAND_STEPS: begin
          #(command_window);
          step_tdo = {};
          foreach (step_mode[index]) begin
            shifted_instruction = step_instruction[index];
            shifted_run         = step_run[index];
            tck_cycle(step_mode[index], step_data[index], tck_ns / 2.0);
            step_tdo.push_back(tdo_sampled);
          end
        end
        // Test-Logic-Reset by tms, then Run-Test/Idle
        default: begin
          repeat (5) begin
            tck_cycle(1'b1, 1'b0);
          end
          tck_cycle(1'b0, 1'b0);
        end
      endcase
      command_pending = 1'b0;
    end
  endtask

  task automatic tap_command(input int kind, input int cycles, input int length,
                             input logic [53:0] data, input realtime window,
                             output logic [53:0] result);
    command         = kind;
    command_cycles  = cycles;
    command_length  = length;
    command_data    = data;
    command_window  = window;
    command_pending = 1'b1;
    wait (!command_pending);
    result = command_result;
  endtask

  task automatic tap_idle(input int cycles);
    logic [53:0] unused;
    tap_command(COMMAND_IDLE, cycles, 0, '0, 0.0, unused);
  endtask

  // ------------------------------------------------------------------------
  // Capture checks
  // ------------------------------------------------------------------------

  logic        previous_done      = 1'b0;
  logic [51:0] previous_fails     = '0;
  realtime     previous_sample_ns = 0.0;

  function automatic void check_capture(input logic [53:0] captured);
    logic        busy;
    logic        done;
    logic [51:0] fails;
    logic [51:0] fails_now;
    logic [51:0] fails_before;
    realtime     done_now;
    realtime     done_before;
    bit          valid_now;
    bit          valid_before;
    string       where;

    busy  = captured[0];
    done  = captured[1];
    fails = captured[53:2];
    captures++;
    where = $sformatf("BUSY %b DONE %b fail bits %h, captured %0.3f ns, sampled %0.3f ns, RUN %b",
                      busy, done, fails, capture_edge_ns, capture_sample_ns, capture_run);
    if (step_near(capture_sample_ns)) begin
      where = {where, ", status step in the skew window"};
    end
    if (trace) begin
      $display("capture %s", where);
    end

    if (busy && done) begin
      miss("BUSY and DONE both 1", where);
    end

    if (done) begin
      valid_now    = result_at(capture_sample_ns, fails_now, done_now);
      valid_before = result_at(capture_sample_ns - lag_ns, fails_before, done_before);
      if (!(valid_now && fails == fails_now) && !(valid_before && fails == fails_before)) begin
        if (valid_now) begin
          miss("DONE with fail bits of no reported run", $sformatf("%s, reported run %h", where, fails_now));
        end else if (valid_before) begin
          miss("DONE with fail bits of no reported run", $sformatf("%s, reported run %h", where, fails_before));
        end else begin
          miss("DONE with fail bits of no reported run", $sformatf("%s, no completed run", where));
        end
      end
      if (ignored_standing && capture_edge_ns > ignored_since) begin
        miss("DONE while an ignored request stands", where);
      end
      if (previous_done && fails != previous_fails
          && !result_changed(previous_sample_ns - lag_ns, capture_sample_ns)) begin
        miss("fail bits changed between DONE captures",
             $sformatf("%s, previous capture %h", where, previous_fails));
      end
      if (waiting && capture_edge_ns > waiting_since
          && !(valid_now && done_now > waiting_since)
          && !(valid_before && done_before > waiting_since)) begin
        miss("DONE of an earlier run for a new request",
             $sformatf("%s, request loaded %0.3f ns", where, waiting_since));
      end
      if (waiting && valid_now && done_now > waiting_since) begin
        waiting = 1'b0;
      end
    end

    if (!busy && !done && waiting && capture_edge_ns > waiting_since) begin
      miss("BUSY 0 DONE 0 before the run's DONE",
           $sformatf("%s, request loaded %0.3f ns", where, waiting_since));
    end

    if (busy && !capture_run && !busy_between(capture_sample_ns - lag_ns, capture_sample_ns)) begin
      miss("BUSY without a run or request", where);
    end else if (busy && busy_forbidden && capture_sample_ns >= busy_forbidden_since) begin
      miss("BUSY after rst_n with no run", where);
    end

    previous_done      = done;
    previous_fails     = fails;
    previous_sample_ns = capture_sample_ns;
  endfunction

  task automatic scan_mbist(input logic run_value, input int idle_cycles, input realtime window,
                            output logic [53:0] captured);
    tap_command(COMMAND_SCAN, idle_cycles, 54, {53'd0, run_value}, window, captured);
  endtask

  function automatic void expect_capture(input logic [53:0] captured, input logic busy,
                                         input logic done, input logic [51:0] fails,
                                         input string what);
    if (captured !== {fails, done, busy}) begin
      miss("settled capture", $sformatf("%s: BUSY %b DONE %b fail bits %h, expected %b %b %h",
                                        what, captured[0], captured[1], captured[53:2],
                                        busy, done, fails));
    end
  endfunction

  function automatic realtime random_window();
    return ($urandom_range(0, 1) != 0) ? skew_ns : skew_ns + clk_ns;
  endfunction

  // ------------------------------------------------------------------------
  // Sequences
  // ------------------------------------------------------------------------

  task automatic run_clock();
    #($urandom_range(0, clk_ps) / 1000.0);
    forever begin
      clk = 1'b1;
      #((clk_ps / 2) / 1000.0);
      clk = 1'b0;
      #((clk_ps - clk_ps / 2) / 1000.0);
    end
  endtask

  // Enough Run-Test/Idle cycles for a step to cross either way
  task automatic settle();
    tap_idle(int'((6.0 * clk_ns + 4.0 * tck_ns) / tck_ns) + 3);
  endtask

  bit reset_pulse_done = 1'b0;

  task automatic pulse_core_reset(input int delay_cycles, input int length_cycles);
    repeat (delay_cycles) begin
      @(posedge clk);
    end
    waiting    = 1'b0;
    core_rst_n <= 1'b0;
    repeat (length_cycles) begin
      @(posedge clk);
    end
    core_rst_n <= 1'b1;
    @(posedge clk);
    reset_pulse_done = 1'b1;
  endtask

  task automatic bring_up();
    logic [53:0] captured;
    #(1.0);
    trst_n = 1'b0;
    #(25.0);
    trst_n = 1'b1;
    tap_command(COMMAND_RESET, 0, 0, '0, 0.0, captured);
    tap_command(COMMAND_SCAN, 0, 32, '0, 0.0, captured);
    if (captured[31:0] !== 32'h1B5A_0001) begin
      miss("IDCODE", $sformatf("%h", captured[31:0]));
    end
    tap_command(COMMAND_INSTRUCTION, 0, 0, {50'd0, INSTRUCTION_MBIST}, 0.0, captured);
    if (captured[3:0] !== 4'b0001) begin
      miss("instruction register capture", $sformatf("%b", captured[3:0]));
    end
    repeat (10) begin
      @(posedge clk);
    end
    core_rst_n <= 1'b1;
    settle();
    scan_mbist(1'b0, 0, 0.0, captured);
    expect_capture(captured, 1'b0, 1'b0, '0, "after rst_n");
  endtask

  task automatic poll_done(input realtime window);
    logic [53:0] captured;
    realtime     limit;
    limit = $realtime + 3.0 * RUN_CYCLES * clk_ns + 500.0 * tck_ns;
    forever begin
      scan_mbist(1'b1, $urandom_range(0, 2), ($urandom_range(0, 9) < 7) ? window : 0.0, captured);
      if (captured[1] && runs_done >= done_target && capture_sample_ns > last_done_ns) begin
        break;
      end
      if ($realtime > limit) begin
        miss("no DONE", $sformatf("runs started %0d, completed %0d", runs_started, runs_done));
        break;
      end
    end
  endtask

  task automatic complete_run(input logic [51:0] mask, input realtime window, input string what);
    logic [53:0] captured;
    fail_mask = mask;
    scan_mbist(1'b1, $urandom_range(0, 2), 0.0, captured);
    poll_done(window);
    settle();
    scan_mbist(1'b1, 0, 0.0, captured);
    expect_capture(captured, 1'b0, 1'b1, mask, what);
  endtask

  task automatic withdraw(input logic [51:0] mask);
    logic [53:0] captured;
    scan_mbist(1'b0, 0, 0.0, captured);
    settle();
    scan_mbist(1'b0, 0, 0.0, captured);
    expect_capture(captured, 1'b0, 1'b1, mask, "DONE after the withdrawal");
  endtask

  function automatic logic [51:0] random_mask();
    case ($urandom_range(0, 3))
      0:       return '0;
      1:       return 52'd1;
      default: return {20'($urandom), 32'($urandom)} & {20'($urandom), 32'($urandom)};
    endcase
  endfunction

  // ------------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------------

  // Rerun after a failing run with Capture-DR at a set edge after Update-DR
  task automatic test_rerun();
    logic [53:0] captured;
    logic [51:0] previous_mask;
    logic [51:0] next_masks [3] = '{52'd1, 52'd0, 52'd1};
    int          last_edge;

    bring_up();
    complete_run(52'd1, 0.0, "DONE of the first run");
    previous_mask = 52'd1;
    last_edge = 3 + int'(4.0 * clk_ns / tck_ns) + 4;

    for (int capture_edge = 3; capture_edge <= last_edge; capture_edge++) begin
      foreach (next_masks[index]) begin
        withdraw(previous_mask);
        fail_mask = next_masks[index];
        scan_mbist(1'b1, 0, 0.0, captured);
        expect_capture(captured, 1'b0, 1'b1, previous_mask, "DONE before the second request");
        scan_mbist(1'b1, capture_edge - 3, 0.0, captured);
        $display("capture at edge %0d after Update-DR, fail bits %h then %h: BUSY %b DONE %b fail bits %h",
                 capture_edge, previous_mask, next_masks[index], captured[0], captured[1], captured[53:2]);
        poll_done(0.0);
        settle();
        scan_mbist(1'b1, 0, 0.0, captured);
        expect_capture(captured, 1'b0, 1'b1, next_masks[index], "DONE of the second run");
        previous_mask = next_masks[index];
      end
    end
  endtask

  // Runs, abandoned runs and withdrawals with steered tck edges
  task automatic test_skew();
    logic [53:0] captured;
    logic [51:0] mask;

    bring_up();
    for (int run_index = 0; run_index < runs; run_index++) begin
      mask = random_mask();
      fail_mask = mask;
      scan_mbist(1'b1, $urandom_range(0, 3), 0.0, captured);

      if ($urandom_range(0, 4) == 0) begin
        repeat ($urandom_range(0, 6)) begin
          scan_mbist(1'b1, $urandom_range(0, 3), random_window(), captured);
        end
        scan_mbist(1'b0, 0, 0.0, captured);
        scan_mbist(1'b0, 0, random_window(), captured);
        scan_mbist(1'b0, 0, random_window(), captured);
        settle();
        scan_mbist(1'b0, 0, 0.0, captured);

        // The run may have ended before the withdrawal reached clk
        if (runs_done >= done_target) begin
          expect_capture(captured, 1'b0, 1'b1, mask, "after a withdrawal at DONE");
        end else begin
          expect_capture(captured, 1'b0, 1'b0, '0, "after an abandoned run");
        end
      end else begin
        poll_done(random_window());
        settle();
        scan_mbist(1'b1, 0, 0.0, captured);
        expect_capture(captured, 1'b0, 1'b1, mask, "DONE of the run");
        scan_mbist(1'b0, 0, 0.0, captured);
        scan_mbist(1'b0, 0, random_window(), captured);
        if ($urandom_range(0, 1) != 0) begin
          settle();
        end
      end
    end
  endtask

  // Requests made while the engine is busy
  task automatic test_ignored();
    logic [53:0] captured;

    bring_up();
    complete_run(52'd1, 0.0, "DONE of the first run");
    withdraw(52'd1);

    for (int iteration = 0; iteration < runs; iteration++) begin
      engine_idle = 1'b0;
      scan_mbist(1'b1, $urandom_range(0, 3), 0.0, captured);
      repeat ($urandom_range(1, 4)) begin
        scan_mbist(1'b1, $urandom_range(0, 3), 0.0, captured);
      end
      settle();
      scan_mbist(1'b1, 0, 0.0, captured);
      expect_capture(captured, 1'b0, 1'b0, '0, "ignored request");

      if (iteration == 0) begin
        engine_idle = 1'b1;
        settle();
        settle();
        scan_mbist(1'b1, 0, 0.0, captured);
        expect_capture(captured, 1'b0, 1'b0, '0, "ignored request after the engine went idle");
      end

      scan_mbist(1'b0, 0, 0.0, captured);
      scan_mbist(1'b0, 0, skew_ns + clk_ns, captured);
      settle();
      scan_mbist(1'b0, 0, 0.0, captured);
      expect_capture(captured, 1'b0, 1'b1, 52'd1, "DONE of the first run after the ignored request");
    end

    engine_idle = 1'b1;
    complete_run(52'd0, 0.0, "DONE of a run after the ignored requests");
  endtask

  // rst_n after a run, with and without the request, and during a run
  task automatic test_reset();
    logic [53:0] captured;
    logic [51:0] mask;
    logic        keep;
    int          started;
    realtime     limit;

    bring_up();

    for (int iteration = 0; iteration < runs; iteration++) begin
      mask = random_mask();
      complete_run(mask, 0.0, "DONE before rst_n");
      keep = 1'($urandom_range(0, 1));
      if (!keep) begin
        withdraw(mask);
      end
      busy_forbidden       = 1'b1;
      busy_forbidden_since = $realtime;
      reset_pulse_done     = 1'b0;
      fork
        pulse_core_reset($urandom_range(1, 3), $urandom_range(8, 12));
      join_none
      scan_mbist(keep, 0, skew_ns, captured);
      while (!reset_pulse_done) begin
        tap_idle(1);
      end
      settle();
      repeat (3) begin
        scan_mbist(keep, $urandom_range(0, 3), 0.0, captured);
      end
      if (keep) begin
        expect_capture(captured, 1'b0, 1'b0, '0, "rst_n after DONE, request kept");
      end else begin
        expect_capture(captured, 1'b0, 1'b0, '0, "rst_n after DONE and withdrawal");
      end
      if (keep) begin
        scan_mbist(1'b0, 0, 0.0, captured);
        settle();
      end
    end

    for (int iteration = 0; iteration < runs / 2; iteration++) begin
      fail_mask = random_mask();
      started = runs_started;
      scan_mbist(1'b1, $urandom_range(0, 2), 0.0, captured);
      limit = $realtime + 20.0 * clk_ns + 20.0 * tck_ns;
      while (runs_started == started && $realtime < limit) begin
        tap_idle(1);
      end
      if (runs_started == started) begin
        miss("no start", "request with the engine idle");
      end
      reset_pulse_done = 1'b0;
      fork
        pulse_core_reset($urandom_range(10, RUN_CYCLES - 20), $urandom_range(8, 12));
      join_none
      while (!reset_pulse_done) begin
        scan_mbist(1'b1, $urandom_range(0, 3), 0.0, captured);
      end
      busy_forbidden       = 1'b1;
      busy_forbidden_since = last_reset_ns + skew_ns + 0.001;
      settle();
      repeat (3) begin
        scan_mbist(1'b1, $urandom_range(0, 3), 0.0, captured);
      end
      expect_capture(captured, 1'b0, 1'b0, '0, "rst_n during a run, request kept");
      scan_mbist(1'b0, 0, 0.0, captured);
      settle();
    end

    complete_run(52'd1, 0.0, "DONE of a run after rst_n");
  endtask

  // Requests withdrawn and made again within a few tck cycles, by Update-DR
  // and by Update-IR, so that the controller's answer to the withdrawal has
  // not yet reached tck when the new request is captured
  task automatic test_again();
    logic [53:0] captured;
    logic [53:0] unused;
    logic [51:0] mask;
    int          route;
    int          started;
    int          first_shift;
    string       what;

    bring_up();
    complete_run(52'd1, 0.0, "DONE of the first run");

    for (int iteration = 0; iteration < runs; iteration++) begin
      route = iteration % 3;
      mask  = random_mask();
      settle();
      scan_mbist(1'b1, 0, 0.0, captured);
      expect_capture(captured, 1'b0, 1'b1, fail_mask, "DONE before the withdrawal");
      fail_mask = mask;
      started   = runs_started;

      // A one-bit DR scan loads RUN from the captured DONE, and a one-bit IR
      // scan loads 1000 from the captured 0001 with tdi at 1. These are the
      // quickest legal ways to make the request again.
      plan_clear();
      case (route)
        0: begin
          what = "RUN 0 by Update-DR, RUN 1 by a one-bit DR scan";
          plan_dr_scan(54, '0, 1'b0);
          plan_dr_scan(1, '0, 1'b1);
        end
        1: begin
          what = "IDCODE by Update-IR, MBIST by a one-bit IR scan";
          plan_ir_scan(4, INSTRUCTION_IDCODE, INSTRUCTION_IDCODE);
          plan_ir_scan(1, 4'b0001, INSTRUCTION_MBIST);
        end
        default: begin
          what = "BYPASS by Update-IR, MBIST by Update-IR";
          plan_ir_scan(4, 4'b1111, 4'b1111);
          plan_ir_scan(4, INSTRUCTION_MBIST, INSTRUCTION_MBIST);
        end
      endcase
      first_shift = step_mode.size() + 3;
      plan_dr_scan(54, 54'd1, 1'b1);
      step(1'b0, 1'b0);
      tap_command(COMMAND_STEPS, 0, 0, '0, $urandom_range(0, clk_ps) / 1000.0, unused);

      for (int index = 0; index < 54; index++) begin
        captured[index] = step_tdo[first_shift + index];
      end
      check_capture(captured);
      if (captured !== {52'd0, 1'b0, 1'b1}) begin
        miss("capture of a request made again",
             $sformatf("%s: BUSY %b DONE %b fail bits %h, expected 1 0 0",
                       what, captured[0], captured[1], captured[53:2]));
      end
      if (instruction !== INSTRUCTION_MBIST || run !== 1'b1) begin
        miss("step list", $sformatf("%s: instruction %b RUN %b", what, instruction, run));
      end

      poll_done(0.0);
      settle();
      scan_mbist(1'b1, 0, 0.0, captured);
      expect_capture(captured, 1'b0, 1'b1, mask, {"DONE of the run made again, ", what});
      if (runs_started != started + 1) begin
        miss("runs for one request made again", $sformatf("%s: %0d", what, runs_started - started));
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------------

  initial begin
    string summary;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("clk_ps=%d", clk_ps));
    void'($value$plusargs("tck_ps=%d", tck_ps));
    void'($value$plusargs("skew_ps=%d", skew_ps));
    void'($value$plusargs("runs=%d", runs));
    trace = $test$plusargs("trace");
    void'($urandom(seed));

    // The crossing paths are bounded to one clk period at the rated clock
    if (skew_ps >= clk_ps) begin
      skew_ps = clk_ps * 9 / 10;
    end
    clk_ns  = clk_ps / 1000.0;
    tck_ns  = tck_ps / 1000.0;
    skew_ns = skew_ps / 1000.0;
    lag_ns  = 3.0 * clk_ns + skew_ns + 0.001;

    if (runs == 0) begin
      case (test_name)
        "skew":    runs = 24;
        "ignored": runs = 16;
        "reset":   runs = 24;
        "again":   runs = 12;
        default:   runs = 1;
      endcase
    end

    fork
      run_clock();
      run_tap_driver();
    join_none

    fork
      begin
        #(1.0e7);
        $display("BENCH FAIL watchdog at %s", now_text());
        $finish;
      end
    join_none

    case (test_name)
      "rerun":   test_rerun();
      "skew":    test_skew();
      "ignored": test_ignored();
      "reset":   test_reset();
      "again":   test_again();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase

    $display("test %s clk %0d ps tck %0d ps skew %0d ps seed %0d: runs %0d, captures %0d, steered %0d, misses %0d",
             test_name, clk_ps, tck_ps, skew_ps, seed, runs_done, captures, steered, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      summary = "";
      foreach (kind_errors[kind]) begin
        summary = {summary, $sformatf("; %s x%0d", kind, kind_errors[kind])};
      end
      $display("BENCH FAIL %0d misses%s", errors, summary);
    end
    $finish;
  end

endmodule
