// ============================================================================
// bsr_dispatch.sv
// Tile dispatcher, tile-set pairing and slot control
// ============================================================================

module bsr_dispatch (
  input  logic             clk,
  input  logic             rst_n,

  // reference stream
  input  logic             ref_valid,
  output logic             ref_ready,
  input  logic [63:0]      ref_data,

  // captured stream
  input  logic             cap_valid,
  output logic             cap_ready,
  input  logic             cap_first,
  input  logic [5:0]       cap_set,
  input  logic [31:0]      cap_data,

  // partitions
  output logic [3:0]       pix_valid,
  input  logic [3:0]       pix_ready,
  output logic [3:0][13:0] pix_data,
  output logic [3:0]       res_grant,

  // captured-image buffer writes
  output logic             capture_write,
  output logic [1:0]       capture_part,
  output logic             capture_slot,
  output logic [7:0]       capture_addr,
  output logic [127:0]     capture_data,
  output logic             class_write,
  output logic             class_slot,
  output logic [5:0]       class_row,
  output logic [3:0][95:0] class_data,

  // comparators
  input  logic [3:0]       tile_done,
  input  logic [3:0]       tile_done_slot,
  output logic [1:0][47:0] slot_thresholds,
  output logic [1:0][5:0]  slot_set,
  output logic [3:0][1:0]  slot_no_data,
  input  logic [3:0]       compare_idle,
  input  logic             queue_idle,

  // registers and status
  input  logic [47:0]      thresholds,
  output logic             ref_frame_error,
  output logic             cap_frame_error,
  output logic             set_compared,
  output logic             set_skipped,
  output logic             set_discarded,
  output logic             engine_idle,
  input  logic             mbist_en
);

  localparam logic [1:0] SLOT_FREE      = 2'd0;
  localparam logic [1:0] SLOT_ALLOCATED = 2'd1;
  localparam logic [1:0] SLOT_FILLED    = 2'd2;
  localparam logic [1:0] SLOT_COMPARING = 2'd3;

  localparam logic [11:0] PIXEL_CORE_FIRST = 12'd520;
  localparam logic [11:0] PIXEL_LAST       = 12'd4095;
  localparam logic [9:0]  BEAT_LAST        = 10'd575;

  localparam logic [1:0] CAPTURE_HUNT   = 2'd0;
  localparam logic [1:0] CAPTURE_EXPECT = 2'd1;
  localparam logic [1:0] CAPTURE_ACTIVE = 2'd2;

  // ==========================================================================
  // Reference input skid buffer
  // ==========================================================================

  logic        ref_head_valid;
  logic [63:0] ref_head_data;
  logic        ref_skid_valid;
  logic [63:0] ref_skid_data;
  logic        ref_take;
  logic        ref_consume;
  logic        ref_head_free;

  assign ref_ready     = ~ref_skid_valid & ~mbist_en;
  assign ref_take      = ref_valid & ref_ready;
  assign ref_head_free = ~ref_head_valid | ref_consume;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_head_valid <= 1'b0;
      ref_skid_valid <= 1'b0;
    end else if (ref_skid_valid) begin
      if (ref_head_free) begin
        ref_head_valid <= 1'b1;
        ref_skid_valid <= 1'b0;
      end
    end else if (ref_take) begin
      if (ref_head_free) begin
        ref_head_valid <= 1'b1;
      end else begin
        ref_skid_valid <= 1'b1;
      end
    end else if (ref_consume) begin
      ref_head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ref_head_free && ref_skid_valid) begin
      ref_head_data <= ref_skid_data;
    end else if (ref_head_free && ref_take) begin
      ref_head_data <= ref_data;
    end
    if (!ref_head_free && ref_take) begin
      ref_skid_data <= ref_data;
    end
  end

  // ==========================================================================
  // Reference framing
  // ==========================================================================

  logic        frame_active;
  logic [11:0] pixel_count;
  logic        tile_parity;
  logic        tile_allocated;
  logic [5:0]  set_number;
  logic [47:0] set_thresholds;

  logic [3:0]  head_flags;
  logic        flags_all;
  logic        flags_none;
  logic        in_tile;
  logic        expect_first;
  logic        hunting;
  logic [5:0]  pixel_row;
  logic [5:0]  pixel_column;
  logic        core_pixel;
  logic        core_first;
  logic        lanes_room;
  logic        slot_free_all;

  logic        start_tile;
  logic        next_pixel;
  logic        drop_beat;
  logic        forward;
  logic        frame_error;
  logic        error_hunt;
  logic        abandon;
  logic        allocate;
  logic        abandon_allocated;
  logic        tile_complete;

  logic [1:0] slot_state [4][2];
  logic [3:0] lane_valid0;
  logic [3:0] lane_valid1;

  assign head_flags   = {ref_head_data[60], ref_head_data[44], ref_head_data[28], ref_head_data[12]};
  assign flags_all    = &head_flags;
  assign flags_none   = ~|head_flags;
  assign hunting      = ~frame_active;
  assign expect_first = frame_active & (pixel_count == 12'd0);
  assign in_tile      = frame_active & (pixel_count != 12'd0);

  assign pixel_row    = pixel_count[11:6];
  assign pixel_column = pixel_count[5:0];
  assign core_pixel   = (pixel_row >= 6'd8) && (pixel_row <= 6'd55)
                     && (pixel_column >= 6'd8) && (pixel_column <= 6'd55);
  assign core_first   = pixel_count == PIXEL_CORE_FIRST;
  assign lanes_room   = ~|lane_valid1;

  always_comb begin
    slot_free_all = 1'b1;
    for (int p = 0; p < 4; p++) begin
      if (slot_state[p][tile_parity] != SLOT_FREE) begin
        slot_free_all = 1'b0;
      end
    end
  end

  // Any beat with all four flags starts a tile set, on or off its boundary.
  assign start_tile = ref_head_valid & flags_all & lanes_room;
  assign next_pixel = ref_head_valid & in_tile & flags_none & lanes_room
                    & ~(core_first & ~slot_free_all);
  assign drop_beat  = ref_head_valid & ~flags_all & (hunting | expect_first | (in_tile & ~flags_none));
  assign forward    = start_tile | next_pixel;
  assign ref_consume = forward | drop_beat;

  // Only the hunt after a reset is exempt: in the hunt that follows a
  // framing error, a beat with unequal flags is a framing error again.
  assign frame_error       = (ref_head_valid & expect_first & ~flags_all & ref_consume)
                           | (ref_head_valid & in_tile & ~flags_none & ref_consume)
                           | (ref_head_valid & hunting & error_hunt & ~flags_all & ~flags_none
                              & ref_consume);
  assign abandon           = ref_head_valid & in_tile & ~flags_none & ref_consume;
  assign abandon_allocated = abandon & tile_allocated;
  assign allocate          = next_pixel & core_first;
  assign tile_complete     = next_pixel & (pixel_count == PIXEL_LAST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active   <= 1'b0;
      pixel_count    <= 12'd0;
      tile_parity    <= 1'b0;
      tile_allocated <= 1'b0;
    end else if (start_tile) begin
      frame_active   <= 1'b1;
      pixel_count    <= 12'd1;
      tile_allocated <= 1'b0;
    end else if (next_pixel) begin
      pixel_count <= pixel_count + 12'd1;
      if (allocate) begin
        tile_allocated <= 1'b1;
      end
      if (tile_complete) begin
        tile_parity    <= ~tile_parity;
        tile_allocated <= 1'b0;
      end
    end else if (drop_beat) begin
      frame_active   <= 1'b0;
      pixel_count    <= 12'd0;
      tile_allocated <= 1'b0;
    end
  end

  // Marks a hunt that a framing error began, as against the hunt after a
  // reset
  always_ff @(posedge clk) begin
    if (!rst_n || start_tile) begin
      error_hunt <= 1'b0;
    end else if (frame_error) begin
      error_hunt <= 1'b1;
    end
  end

  // set number and thresholds of the set
  always_ff @(posedge clk) begin
    if (start_tile) begin
      set_thresholds <= thresholds;
    end
    if (next_pixel && pixel_count == 12'd4) begin
      set_number[2:0] <= ref_head_data[15:13];
    end
    if (next_pixel && pixel_count == 12'd5) begin
      set_number[5:3] <= ref_head_data[15:13];
    end
  end

  // ==========================================================================
  // Lane buffers
  // ==========================================================================

  logic [3:0][13:0] lane_data1;
  logic [3:0]       lane_pop;

  assign pix_valid = lane_valid0;
  assign lane_pop  = lane_valid0 & pix_ready;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [13:0] lane_in;

    assign lane_in = {ref_head_data[16*lane+15 -: 3],
                      ref_head_data[16*lane+12],
                      ref_head_data[16*lane+9 -: 10]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_valid0[lane] <= 1'b0;
        lane_valid1[lane] <= 1'b0;
      end else if (lane_pop[lane]) begin
        if (lane_valid1[lane]) begin
          lane_valid1[lane] <= 1'b0;
        end else if (!forward) begin
          lane_valid0[lane] <= 1'b0;
        end
      end else if (forward) begin
        if (lane_valid0[lane]) begin
          lane_valid1[lane] <= 1'b1;
        end else begin
          lane_valid0[lane] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (lane_pop[lane] && lane_valid1[lane]) begin
        pix_data[lane] <= lane_data1[lane];
      end else if (forward && (lane_pop[lane] || !lane_valid0[lane])) begin
        pix_data[lane] <= lane_in;
      end
      if (forward && lane_valid0[lane] && !lane_pop[lane]) begin
        lane_data1[lane] <= lane_in;
      end
    end
  end

  // ==========================================================================
  // Care-area classes
  // ==========================================================================

  logic class_row_end;

  assign class_row_end = next_pixel & core_pixel & (pixel_column == 6'd55);

  // class_data holds each finished row for 16 beats, the holding time that
  // the buffer's write arbitration relies on
  for (genvar lane = 0; lane < 4; lane++) begin : g_class
    always_ff @(posedge clk) begin
      if (next_pixel && core_pixel) begin
        class_data[lane] <= {ref_head_data[16*lane+11 -: 2], class_data[lane][95:2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_write <= 1'b0;
    end else begin
      class_write <= class_row_end;
    end
  end

  always_ff @(posedge clk) begin
    if (class_row_end) begin
      class_row  <= pixel_row - 6'd8;
      class_slot <= tile_parity;
    end
  end

  // ==========================================================================
  // Captured input skid buffer
  // ==========================================================================

  logic        cap_head_valid;
  logic [38:0] cap_head_data;
  logic        cap_skid_valid;
  logic [38:0] cap_skid_data;
  logic        cap_take;
  logic        cap_consume;
  logic        cap_head_free;

  assign cap_ready     = ~cap_skid_valid & ~mbist_en;
  assign cap_take      = cap_valid & cap_ready;
  assign cap_head_free = ~cap_head_valid | cap_consume;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_head_valid <= 1'b0;
      cap_skid_valid <= 1'b0;
    end else if (cap_skid_valid) begin
      if (cap_head_free) begin
        cap_head_valid <= 1'b1;
        cap_skid_valid <= 1'b0;
      end
    end else if (cap_take) begin
      if (cap_head_free) begin
        cap_head_valid <= 1'b1;
      end else begin
        cap_skid_valid <= 1'b1;
      end
    end else if (cap_consume) begin
      cap_head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cap_head_free && cap_skid_valid) begin
      cap_head_data <= cap_skid_data;
    end else if (cap_head_free && cap_take) begin
      cap_head_data <= {cap_first, cap_set, cap_data};
    end
    if (!cap_head_free && cap_take) begin
      cap_skid_data <= {cap_first, cap_set, cap_data};
    end
  end

  // ==========================================================================
  // Pairing list
  // ==========================================================================

  logic [1:0] awaiting;
  logic       last_allocated;
  logic [5:0] last_set;
  logic       last_set_known;
  logic       list_empty;
  logic       head_slot;
  logic [5:0] head_set;

  assign list_empty = ~|awaiting;
  assign head_slot  = (&awaiting) ? ~last_allocated : awaiting[1];
  assign head_set   = slot_set[head_slot];

  function automatic logic set_ahead(input logic [5:0] value, input logic [5:0] base);
    logic [5:0] distance;
    distance  = value - base;
    set_ahead = (distance != 6'd0) && !distance[5];
  endfunction

  // ==========================================================================
  // Captured framing and pairing
  // ==========================================================================

  logic [1:0]  capture_mode;
  logic        capture_fill;
  logic        capture_target;
  logic [1:0]  capture_tile;
  logic [9:0]  capture_beat;
  logic [2:0][31:0] capture_word;

  logic        head_first;
  logic [5:0]  head_number;
  logic [31:0] head_pixels;
  logic        pair_block;
  logic        pair_request;
  logic        pair_match;
  logic        pair_skip;
  logic        pair_stale;
  logic        capture_beat_in_set;
  logic        capture_off_boundary;
  logic        capture_missing_first;
  logic        capture_hunt_drop;
  logic        capture_start;
  logic        capture_tile_end;

  assign head_first  = cap_head_data[38];
  assign head_number = cap_head_data[37:32];
  assign head_pixels = cap_head_data[31:0];

  // A pairing decision waits while the list changes, so its outcome never
  // depends on which cycle an allocation or an abandonment falls into.
  assign pair_block   = allocate | abandon_allocated;
  assign pair_request = cap_head_valid & head_first & (capture_mode != CAPTURE_ACTIVE) & ~pair_block;
  assign pair_match   = pair_request & ~list_empty & (head_number == head_set);
  assign pair_skip    = pair_request & ~list_empty & set_ahead(head_number, head_set);
  assign pair_stale   = pair_request
                      & (list_empty ? (last_set_known & ~set_ahead(head_number, last_set))
                                    : ((head_number != head_set) & ~set_ahead(head_number, head_set)));

  assign capture_beat_in_set   = cap_head_valid & ~head_first & (capture_mode == CAPTURE_ACTIVE);
  assign capture_off_boundary  = cap_head_valid & head_first & (capture_mode == CAPTURE_ACTIVE);
  assign capture_missing_first = cap_head_valid & ~head_first & (capture_mode == CAPTURE_EXPECT);
  assign capture_hunt_drop     = cap_head_valid & ~head_first & (capture_mode == CAPTURE_HUNT);
  assign capture_start         = pair_match | pair_stale;
  assign capture_tile_end      = capture_beat_in_set & (capture_beat == BEAT_LAST);

  assign cap_consume = capture_beat_in_set | capture_missing_first | capture_hunt_drop | capture_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_mode <= CAPTURE_HUNT;
      capture_fill <= 1'b0;
      capture_tile <= 2'd0;
      capture_beat <= 10'd0;
    end else begin
      if (capture_start) begin
        capture_mode <= CAPTURE_ACTIVE;
        capture_fill <= pair_match;
        capture_tile <= 2'd0;
        capture_beat <= 10'd1;
      end else if (capture_off_boundary || capture_missing_first) begin
        capture_mode <= CAPTURE_HUNT;
        capture_fill <= 1'b0;
      end else if (capture_beat_in_set) begin
        if (capture_tile_end) begin
          capture_beat <= 10'd0;
          capture_tile <= capture_tile + 2'd1;
          if (capture_tile == 2'd3) begin
            capture_mode <= CAPTURE_EXPECT;
            capture_fill <= 1'b0;
          end
        end else begin
          capture_beat <= capture_beat + 10'd1;
        end
      end
      if (abandon_allocated && capture_target == tile_parity) begin
        capture_fill <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_match) begin
      capture_target <= head_slot;
    end
    if (capture_start) begin
      capture_word[0] <= head_pixels;
    end else if (capture_beat_in_set && capture_beat[1:0] != 2'd3) begin
      capture_word[capture_beat[1:0]] <= head_pixels;
    end
  end

  // word write, four beats a word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_write <= 1'b0;
    end else begin
      capture_write <= capture_beat_in_set & capture_fill & (capture_beat[1:0] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (capture_beat_in_set && capture_beat[1:0] == 2'd3) begin
      capture_data <= {head_pixels, capture_word[2], capture_word[1], capture_word[0]};
      capture_addr <= capture_beat[9:2];
      capture_part <= capture_tile;
      capture_slot <= capture_target;
    end
  end

  // ==========================================================================
  // Slot state
  // ==========================================================================

  logic [1:0]  slot_ref_complete;
  logic [47:0] slot_thresholds_q [2];
  logic [5:0]  slot_set_q [2];
  logic        slot_no_data_q [4][2];
  logic [3:0]  grant_slot;

  logic        fill_event [4][2];
  logic        no_data_event [4][2];
  logic        grant_event [4][2];
  logic        end_event [4][2];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 2; s++) begin
        fill_event[p][s]    = capture_tile_end & capture_fill
                            & (capture_tile == 2'(p)) & (capture_target == 1'(s));
        no_data_event[p][s] = (pair_skip & (head_slot == 1'(s)))
                            | (capture_off_boundary & capture_fill & (capture_target == 1'(s))
                               & (capture_tile <= 2'(p)));
        grant_event[p][s]   = (grant_slot[p] == 1'(s)) & (slot_state[p][s] == SLOT_FILLED)
                            & slot_ref_complete[s];
        end_event[p][s]     = tile_done[p] & (tile_done_slot[p] == 1'(s))
                            & (slot_state[p][s] == SLOT_COMPARING);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 2; s++) begin
        if (!rst_n) begin
          slot_state[p][s] <= SLOT_FREE;
        end else if (allocate && tile_parity == 1'(s)) begin
          slot_state[p][s] <= SLOT_ALLOCATED;
        end else if (abandon_allocated && tile_parity == 1'(s)) begin
          slot_state[p][s] <= SLOT_FREE;
        end else if (end_event[p][s]) begin
          slot_state[p][s] <= SLOT_FREE;
        end else if (grant_event[p][s]) begin
          slot_state[p][s] <= SLOT_COMPARING;
        end else if ((fill_event[p][s] || no_data_event[p][s])
                     && slot_state[p][s] == SLOT_ALLOCATED) begin
          slot_state[p][s] <= SLOT_FILLED;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 2; s++) begin
        if (allocate && tile_parity == 1'(s)) begin
          slot_no_data_q[p][s] <= 1'b0;
        end else if (no_data_event[p][s] && slot_state[p][s] == SLOT_ALLOCATED) begin
          slot_no_data_q[p][s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      slot_thresholds_q[tile_parity] <= set_thresholds;
      slot_set_q[tile_parity]        <= set_number;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ref_complete <= 2'b00;
      awaiting          <= 2'b00;
      last_allocated    <= 1'b0;
      last_set_known    <= 1'b0;
    end else begin
      if (allocate) begin
        slot_ref_complete[tile_parity] <= 1'b0;
        awaiting[tile_parity]          <= 1'b1;
        last_allocated                 <= tile_parity;
        last_set_known                 <= 1'b1;
      end
      if (tile_complete) begin
        slot_ref_complete[tile_parity] <= 1'b1;
      end
      if (abandon_allocated) begin
        awaiting[tile_parity] <= 1'b0;
      end
      if (pair_match || pair_skip) begin
        awaiting[head_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      last_set <= set_number;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot_out
    assign slot_thresholds[s] = slot_thresholds_q[s];
    assign slot_set[s]        = slot_set_q[s];
  end

  for (genvar p = 0; p < 4; p++) begin : g_part_out
    assign slot_no_data[p] = {slot_no_data_q[p][1], slot_no_data_q[p][0]};
  end

  // ==========================================================================
  // Grants
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        res_grant[p]  <= 1'b0;
        grant_slot[p] <= 1'b0;
      end else begin
        res_grant[p] <= grant_event[p][0] | grant_event[p][1];
        if (grant_event[p][0] || grant_event[p][1]) begin
          grant_slot[p] <= ~grant_slot[p];
        end
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  logic [1:0] set_end;
  logic [1:0] set_had_data;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      set_end[s]      = 1'b0;
      set_had_data[s] = 1'b1;
      for (int p = 0; p < 4; p++) begin
        if (end_event[p][s]) begin
          set_end[s] = 1'b1;
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (slot_state[p][s] != SLOT_FREE && !end_event[p][s]) begin
          set_end[s] = 1'b0;
        end
        if (slot_no_data_q[p][s]) begin
          set_had_data[s] = 1'b0;
        end
      end
    end
  end

  logic slots_free;

  always_comb begin
    slots_free = 1'b1;
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 2; s++) begin
        if (slot_state[p][s] != SLOT_FREE) begin
          slots_free = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_frame_error <= 1'b0;
      cap_frame_error <= 1'b0;
      set_compared    <= 1'b0;
      set_skipped     <= 1'b0;
      set_discarded   <= 1'b0;
      engine_idle     <= 1'b1;
    end else begin
      ref_frame_error <= frame_error;
      cap_frame_error <= capture_off_boundary | capture_missing_first;
      set_compared    <= |(set_end & set_had_data);
      set_skipped     <= pair_skip;
      set_discarded   <= pair_stale;
      engine_idle     <= (pixel_count == 12'd0) & ~ref_head_valid & ~ref_skid_valid
                       & ~|lane_valid0 & slots_free & (&compare_idle) & queue_idle;
    end
  end

endmodule
