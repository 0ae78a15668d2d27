// ============================================================================
// bsr_defect_queue.sv
// Defect record queues and round-robin output merge
// ============================================================================

module bsr_defect_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // comparator records
  input  logic [3:0]       record_valid,
  input  logic [3:0][63:0] record_data,

  // defect port
  output logic             dfct_valid,
  input  logic             dfct_ready,
  output logic [63:0]      dfct_data,

  // status
  output logic [3:0]       queue_overflow,
  output logic [3:0]       record_dropped,
  output logic             record_sent,
  output logic             idle
);

  localparam int DEPTH = 16;

  // ==========================================================================
  // Queues
  // ==========================================================================

  logic [3:0][4:0] count;
  logic [3:0][3:0] write_pointer;
  logic [3:0][3:0] read_pointer;
  logic [3:0]      push;
  logic [3:0]      drop;
  logic [3:0]      pop;
  logic [3:0]      nonempty;
  logic [3:0][49:0] head;

  for (genvar q = 0; q < 4; q++) begin : g_queue
    logic [49:0]            stored;
    logic [DEPTH-1:0][49:0] storage;

    // The partition field is implied by the queue, and the difference is
    // recomputed from the result and the captured pixel on the way out.
    assign stored      = {record_data[q][63:48], record_data[q][45:32], record_data[q][19:0]};
    assign push[q]     = record_valid[q] & (count[q] != 5'(DEPTH));
    assign drop[q]     = record_valid[q] & (count[q] == 5'(DEPTH));
    assign nonempty[q] = count[q] != 5'd0;
    assign head[q]     = storage[read_pointer[q]];

    // entry storage, one clock gate per entry
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic        entry_clk;
      logic [49:0] entry;

      bsr_clk_gate u_clk_gate (
        .clk         (clk),
        .enable      (push[q] && write_pointer[q] == 4'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= stored;
      end

      assign storage[e] = entry;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[q]         <= 5'd0;
        write_pointer[q] <= 4'd0;
        read_pointer[q]  <= 4'd0;
      end else begin
        count[q] <= count[q] + 5'(push[q]) - 5'(pop[q]);
        if (push[q]) begin
          write_pointer[q] <= write_pointer[q] + 4'd1;
        end
        if (pop[q]) begin
          read_pointer[q] <= read_pointer[q] + 4'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Round-robin merge
  // ==========================================================================

  logic       out_valid;
  logic       skid_valid;
  logic [63:0] skid_data;
  logic [1:0] last_sender;
  logic [1:0] select;
  logic       any_ready;
  logic       merge;
  logic       transfer;
  logic [63:0] merged;
  logic [49:0] head_selected;
  logic [11:0] head_result;
  logic [11:0] head_captured;
  logic [11:0] head_difference;

  always_comb begin
    select    = last_sender;
    any_ready = 1'b0;
    for (int k = 1; k <= 4; k++) begin
      logic [1:0] candidate;
      candidate = last_sender + 2'(k);
      if (!any_ready && nonempty[candidate]) begin
        select    = candidate;
        any_ready = 1'b1;
      end
    end
  end

  assign merge    = any_ready & ~skid_valid;
  assign pop      = {4{merge}} & (4'b0001 << select);
  assign head_selected   = head[select];
  assign head_result     = head_selected[11:0];
  assign head_captured   = {head_selected[19:12], head_selected[19:18], 2'b00};
  assign head_difference = (head_result >= head_captured) ? (head_result - head_captured)
                                                          : (head_captured - head_result);
  assign merged          = {head_selected[49:34], select, head_selected[33:20],
                            head_difference, head_selected[19:0]};
  assign transfer = out_valid & dfct_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_sender <= 2'd3;
    end else if (merge) begin
      last_sender <= select;
    end
  end

  // ==========================================================================
  // Output register and skid
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!out_valid || transfer) begin
      out_valid  <= skid_valid | merge;
      skid_valid <= 1'b0;
    end else if (merge) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || transfer) begin
      if (skid_valid) begin
        dfct_data <= skid_data;
      end else if (merge) begin
        dfct_data <= merged;
      end
    end else if (merge) begin
      skid_data <= merged;
    end
  end

  assign dfct_valid = out_valid;

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_overflow <= 4'b0000;
      record_dropped <= 4'b0000;
      record_sent    <= 1'b0;
      idle           <= 1'b1;
    end else begin
      queue_overflow <= drop;
      record_dropped <= drop;
      record_sent    <= transfer;
      idle           <= ~|nonempty & ~|record_valid & ~out_valid & ~skid_valid;
    end
  end

endmodule
