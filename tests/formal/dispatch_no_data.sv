// ============================================================================
// dispatch_no_data.sv
// Slot invariants of the dispatcher, bound into it
// ============================================================================

module dispatch_no_data (
  input logic       clk,
  input logic       rst_n,
  input logic       capture_fill,
  input logic [1:0] capture_mode,
  input logic [1:0] capture_tile,
  input logic       capture_target,
  input logic       capture_off_boundary,
  input logic       pair_skip,
  input logic       head_slot,
  input logic [1:0] awaiting,
  input logic [1:0] slot_state [4][2],
  input logic       no_data_event [4][2]
);

  localparam logic [1:0] SLOT_ALLOCATED = 2'd1;
  localparam logic [1:0] CAPTURE_ACTIVE = 2'd2;

  // --------------------------------------------------------------------------
  // Reset in the first cycle
  // --------------------------------------------------------------------------

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Mutant term
  // --------------------------------------------------------------------------

  // The mutant compares capture_tile with 1, not 0, for partition 0. Where
  // its term differs, slot_state[0] must not be ALLOCATED, because the
  // dispatcher reads no_data_event only in that state.
  logic mutant_no_data [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      mutant_no_data[s] = (pair_skip & (head_slot == 1'(s)))
                        | (capture_off_boundary & capture_fill & (capture_target == 1'(s))
                           & (capture_tile <= 2'd1));
      if (started && mutant_no_data[s] != no_data_event[0][s]) begin
        assert (slot_state[0][s] != SLOT_ALLOCATED);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot and capture invariants
  // --------------------------------------------------------------------------

  always_comb begin
    if (started) begin
      if (capture_fill) begin
        assert (capture_mode == CAPTURE_ACTIVE);
        assert (!awaiting[capture_target]);
      end
      for (int p = 0; p < 4; p++) begin
        if (capture_fill && 2'(p) >= capture_tile) begin
          assert (slot_state[p][capture_target] == SLOT_ALLOCATED);
        end
        if (capture_fill && 2'(p) < capture_tile) begin
          assert (slot_state[p][capture_target] != SLOT_ALLOCATED);
        end
        for (int s = 0; s < 2; s++) begin
          if (awaiting[s]) begin
            assert (slot_state[p][s] == SLOT_ALLOCATED);
          end
        end
      end
    end
  end

endmodule

bind bsr_dispatch dispatch_no_data u_dispatch_no_data (.*);
