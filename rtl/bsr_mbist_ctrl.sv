// ============================================================================
// bsr_mbist_ctrl.sv
// March C- memory BIST controller for all macros
// ============================================================================

module bsr_mbist_ctrl (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        bist_request,
  input  logic        engine_idle,

  output logic        mbist_en,
  output logic [7:0]  mbist_addr,
  output logic        mbist_write,
  output logic        mbist_read,
  output logic        mbist_data,

  input  logic [10:0] part_fail0,
  input  logic [10:0] part_fail1,
  input  logic [10:0] part_fail2,
  input  logic [10:0] part_fail3,
  input  logic [7:0]  capbuf_fail,

  output logic        bist_busy,
  output logic        bist_done,
  output logic [51:0] bist_fail,

  // Status toward the TAP: one code whose every step changes one bit, and
  // the fail bits of the last completed run, held while the code shows it
  output logic [2:0]  tap_status,
  output logic [51:0] tap_fail
);

  // March elements: 0 w0 up, 1 r0 w1 up, 2 r1 w0 up, 3 r0 w1 down,
  // 4 r1 w0 down, 5 r0 up
  localparam logic [2:0] ELEMENT_LAST = 3'd5;
  localparam logic [2:0] DRAIN_LAST   = 3'd7;

  // --------------------------------------------------------------------------
  // Request
  // --------------------------------------------------------------------------

  logic request_sync;
  logic request_previous;
  logic start;

  // Not cleared by core_rst_n, so that the edge detector sees the true
  // request level in the first cycle after the reset
  bsr_sync u_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (bist_request),
    .sync_out (request_sync)
  );

  // Reset to 1, so a request still high after rst_n starts no run
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_previous <= 1'b1;
    end else begin
      request_previous <= request_sync;
    end
  end

  logic request_rise;
  logic ignored;

  assign request_rise = core_rst_n & request_sync & ~request_previous;
  assign start        = request_rise & engine_idle;

  // A request that found the engine busy stays ignored until it is withdrawn
  always_ff @(posedge clk) begin
    if (!core_rst_n || !request_sync || start) begin
      ignored <= 1'b0;
    end else if (request_rise) begin
      ignored <= 1'b1;
    end
  end

  // BIST select
  always_ff @(posedge clk) begin
    if (!core_rst_n || !request_sync) begin
      mbist_en <= 1'b0;
    end else if (start) begin
      mbist_en <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic [2:0] element;
  logic [2:0] element_next;
  logic [7:0] address_next;
  logic       write_next;
  logic       read_next;
  logic       draining;
  logic       draining_next;
  logic [2:0] drain_count;
  logic [2:0] drain_count_next;
  logic       busy_next;
  logic       done_next;

  logic       two_operations;
  logic       ascending;
  logic       turn;
  logic       last_address;
  logic       step_address;
  logic [7:0] address_stepped;

  // Element decode
  assign two_operations = (element != 3'd0) & (element != ELEMENT_LAST);
  assign ascending      = (element != 3'd3) & (element != 3'd4);
  assign turn           = (element == 3'd2) | (element == 3'd4);

  // Address step
  assign last_address    = ascending ? (mbist_addr == 8'hFF) : (mbist_addr == 8'h00);
  assign step_address    = ~two_operations | mbist_write;
  assign address_stepped = ascending ? mbist_addr + 8'd1 : mbist_addr - 8'd1;

  always_comb begin
    element_next     = element;
    address_next     = mbist_addr;
    write_next       = mbist_write;
    read_next        = mbist_read;
    draining_next    = draining;
    drain_count_next = drain_count;
    busy_next        = bist_busy;
    done_next        = bist_done;

    if (start) begin
      busy_next        = 1'b1;
      done_next        = 1'b0;
      draining_next    = 1'b0;
      drain_count_next = '0;
      element_next     = '0;
      address_next     = '0;
      write_next       = 1'b1;
      read_next        = 1'b0;
    end else if (!request_sync) begin
      busy_next        = 1'b0;
      draining_next    = 1'b0;
      write_next       = 1'b0;
      read_next        = 1'b0;
    end else if (draining) begin
      drain_count_next = drain_count + 3'd1;
      if (drain_count == DRAIN_LAST) begin
        busy_next     = 1'b0;
        draining_next = 1'b0;
        done_next     = 1'b1;
      end
    end else if (bist_busy) begin
      if (!step_address) begin
        write_next = 1'b1;
        read_next  = 1'b0;
      end else if (!last_address) begin
        address_next = address_stepped;
        if (two_operations) begin
          write_next = 1'b0;
          read_next  = 1'b1;
        end
      end else if (element != ELEMENT_LAST) begin
        element_next = element + 3'd1;
        write_next   = 1'b0;
        read_next    = 1'b1;
        if (!turn) begin
          address_next = address_stepped;
        end
      end else begin
        draining_next = 1'b1;
        write_next    = 1'b0;
        read_next     = 1'b0;
      end
    end
  end

  // Every output toward the partitions leaves from a register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      element     <= '0;
      mbist_addr  <= '0;
      mbist_write <= 1'b0;
      mbist_read  <= 1'b0;
      mbist_data  <= 1'b0;
      draining    <= 1'b0;
      drain_count <= '0;
      bist_busy   <= 1'b0;
      bist_done   <= 1'b0;
    end else begin
      element     <= element_next;
      mbist_addr  <= address_next;
      mbist_write <= write_next;
      mbist_read  <= read_next;
      mbist_data  <= (write_next | read_next) & ~(write_next ^ element_next[0]);
      draining    <= draining_next;
      drain_count <= drain_count_next;
      bist_busy   <= busy_next;
      bist_done   <= done_next;
    end
  end

  // --------------------------------------------------------------------------
  // Sticky fail bits
  // --------------------------------------------------------------------------

  logic        fail_clk;
  logic        fail_enable;
  logic [51:0] fail_pulse;

  assign fail_pulse  = {capbuf_fail, part_fail3, part_fail2, part_fail1, part_fail0};
  assign fail_enable = start | bist_busy | ~core_rst_n;

  bsr_clk_gate u_fail_gate (
    .clk         (clk),
    .enable      (fail_enable),
    .test_enable (scan_en),
    .gated_clk   (fail_clk)
  );

  always_ff @(posedge fail_clk) begin
    if (!core_rst_n || start) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= bist_fail | fail_pulse;
    end
  end

  // --------------------------------------------------------------------------
  // Status toward the TAP
  // --------------------------------------------------------------------------

  // The TAP synchronizes the three bits together, so every step of the code
  // changes one bit and each code holds for at least one clk cycle: a tck
  // edge then samples the code before or after a step, never a mix. The
  // code carries the request level that the controller has taken (bit 1),
  // so that the TAP can tell the answer to its own request.
  //
  //   code  taken  shows          code  taken  shows
  //   000   0      idle           010   1      idle or ignored
  //   001   0      busy (route)   011   1      busy
  //   101   0      done           111   1      done
  //   100   0      idle (unused)  110   1      idle (unused)
  //
  // A start from idle steps 000, 001, 011 and from done 101, 001, 011, so
  // the taken level rises last. The end of a run steps 011, 111; a
  // withdrawal 011, 010, 000 during a run and 111, 101 after it. A request
  // that found the engine busy steps 000, 010, or 101, 100, 000, 010 so that
  // it never shows the done of an earlier request, and its withdrawal 010,
  // 110, 100, 101. No route to idle or done passes a busy code, and none to
  // busy a done code.

  logic       status_done;
  logic [2:0] status_target;
  logic [2:0] status_differs;
  logic       status_moves;
  logic       code_idle;
  logic       code_busy;
  logic       code_done;
  logic       target_idle;
  logic       target_busy;
  logic       target_done;
  logic [2:0] status_flip;
  logic [2:0] status_next;
  logic       result_load;
  logic       result_clk;

  // A run's DONE is shown only to the request that made it
  assign status_done   = bist_done & ~ignored;
  assign status_target = {status_done, request_previous, bist_busy | status_done};

  assign status_differs = tap_status ^ status_target;
  assign status_moves   = |status_differs;
  assign code_idle      = ~tap_status[0];
  assign code_busy      = tap_status[0] & ~tap_status[2];
  assign code_done      = tap_status[0] & tap_status[2];
  assign target_idle    = ~status_target[0];
  assign target_busy    = status_target[0] & ~status_target[2];
  assign target_done    = status_target[0] & status_target[2];

  // One bit a step
  assign status_flip[0] = status_moves
                        & ((target_idle & ~code_idle)
                         | (target_busy & code_idle & ~tap_status[2])
                         | (target_done & code_idle & ~status_differs[2] & ~status_differs[1]));
  assign status_flip[1] = status_moves
                        & ((target_idle & code_idle & ~status_differs[2])
                         | (target_busy & code_busy)
                         | (target_done & (code_done | (code_idle & ~status_differs[2] & status_differs[1]))));
  assign status_flip[2] = status_moves
                        & ((target_idle & code_idle & status_differs[2])
                         | (target_busy & (code_done | (code_idle & tap_status[2])))
                         | (target_done & (code_busy | (code_idle & status_differs[2]))));
  assign status_next    = tap_status ^ status_flip;

  // rst_n walks the code too, one bit a cycle toward 010 through idle codes
  // alone, and reaches it from any code, an unknown one included, within
  // three cycles of reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tap_status <= {tap_status[2] & tap_status[0],
                     tap_status[1] | ~(tap_status[2] | tap_status[0]),
                     1'b0};
    end else begin
      tap_status <= status_next;
    end
  end

  // The TAP's copy of the fail bits loads as the code enters done, and the
  // TAP shows it only while its synchronized code shows done, at least two
  // tck edges later. Neither a start nor rst_n changes it.
  assign result_load = core_rst_n & status_next[0] & status_next[2] & ~code_done;

  bsr_clk_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    tap_fail <= bist_fail;
  end

endmodule
