// ============================================================================
// bsr_compare.sv
// Result comparison and defect record generation
// ============================================================================

module bsr_compare #(
  parameter logic [1:0] PARTITION = 2'd0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // partition results
  input  logic              res_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]       res_data,
  // verilator lint_on UNUSEDSIGNAL

  // captured-image buffer
  output logic              read_valid,
  output logic              read_slot,
  output logic [7:0]        read_addr,
  input  logic [127:0]      read_data,

  // slot information
  input  logic [1:0][47:0]  slot_thresholds,
  input  logic [1:0][5:0]   slot_set,
  input  logic [1:0]        slot_no_data,
  output logic              tile_done,
  output logic              tile_done_slot,

  // records
  output logic              record_valid,
  output logic [63:0]       record_data,
  output logic              idle
);

  // ==========================================================================
  // Result register
  // ==========================================================================

  // A result stays here for four cycles, the partition's minimum spacing.
  logic [59:0] result;
  logic [3:0]  result_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_stage <= 4'd0;
    end else begin
      result_stage <= {result_stage[2:0], res_valid};
    end
  end

  logic result_clk;

  bsr_clk_gate u_result_gate (
    .clk         (clk),
    .enable      (res_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= {res_data[60], res_data[58:0]};
  end

  logic [47:0] result_pixels;
  logic [5:0]  result_row;
  logic [3:0]  result_group;
  logic        result_last;
  logic        result_slot;

  assign result_pixels = result[47:0];
  assign result_row    = result[53:48];
  assign result_group  = result[57:54];
  assign result_last   = result[58];
  assign result_slot   = result[59];

  // ==========================================================================
  // Buffer reads
  // ==========================================================================

  // captured word in the first cycle, class word in the second
  logic [7:0] captured_addr;
  logic [7:0] class_addr;

  assign captured_addr = ({2'b00, result_row} << 1) + {2'b00, result_row} + {6'd0, result_group[3:2]};
  assign class_addr    = 8'd144 + {2'b00, result_row};

  assign read_valid = result_stage[0] | result_stage[1];
  assign read_slot  = result_slot;
  assign read_addr  = result_stage[0] ? captured_addr : class_addr;

  // ==========================================================================
  // Difference
  // ==========================================================================

  logic [31:0] word_pixels;
  logic        stage_valid;
  logic [47:0] stage_result;
  logic [31:0] stage_captured;
  logic [47:0] stage_difference;
  logic [5:0]  stage_row;
  logic [3:0]  stage_group;
  logic        stage_last;
  logic        stage_slot;

  assign word_pixels = read_data[32*result_group[1:0] +: 32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= result_stage[3];
    end
  end

  logic stage_clk;

  bsr_clk_gate u_stage_gate (
    .clk         (clk),
    .enable      (result_stage[3]),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int i = 0; i < 4; i++) begin
      logic [11:0] reference;
      logic [11:0] captured;
      reference = result_pixels[12*i +: 12];
      captured  = {word_pixels[8*i +: 8], word_pixels[8*i+7 -: 2], 2'b00};
      stage_difference[12*i +: 12] <= (reference >= captured) ? (reference - captured)
                                                              : (captured - reference);
    end
    stage_result   <= result_pixels;
    stage_captured <= word_pixels;
    stage_row      <= result_row;
    stage_group    <= result_group;
    stage_last     <= result_last;
    stage_slot     <= result_slot;
  end

  // ==========================================================================
  // Threshold test
  // ==========================================================================

  logic [7:0]  word_classes;
  logic [47:0] thresholds;
  logic [3:0]  defect;

  assign word_classes = read_data[8*stage_group +: 8];
  assign thresholds   = slot_thresholds[stage_slot];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      defect[i] = stage_difference[12*i +: 12] > thresholds[12*word_classes[2*i +: 2] +: 12];
    end
  end

  logic [3:0]  emit_mask;
  logic [47:0] emit_result;
  logic [31:0] emit_captured;
  logic [7:0]  emit_classes;
  logic [5:0]  emit_row;
  logic [3:0]  emit_group;
  logic [5:0]  emit_set;

  logic [1:0]  emit_index;
  logic [3:0]  emit_clear;

  always_comb begin
    emit_index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (emit_mask[i]) begin
        emit_index = 2'(i);
      end
    end
    emit_clear = 4'b0001 << emit_index;
  end

  // Records of a no-data slot are dropped here, before they are numbered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_mask <= 4'b0000;
    end else if (stage_valid) begin
      emit_mask <= slot_no_data[stage_slot] ? 4'b0000 : defect;
    end else begin
      emit_mask <= emit_mask & ~emit_clear;
    end
  end

  logic emit_clk;

  bsr_clk_gate u_emit_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    emit_result     <= stage_result;
    emit_captured   <= stage_captured;
    emit_classes    <= word_classes;
    emit_row        <= stage_row;
    emit_group      <= stage_group;
    emit_set        <= slot_set[stage_slot];
  end

  // The slot's thresholds and set number are no longer read after this
  // stage, so the slot is handed back here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_done <= 1'b0;
    end else begin
      tile_done <= stage_valid & stage_last;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      tile_done_slot <= stage_slot;
    end
  end

  // ==========================================================================
  // Records
  // ==========================================================================

  logic [9:0]  record_count;
  logic [11:0] emit_reference;
  logic [11:0] emit_scaled;
  logic [11:0] emit_distance;

  // The difference is recomputed here to avoid holding it for four cycles.
  assign emit_reference = emit_result[12*emit_index +: 12];
  assign emit_scaled    = {emit_captured[8*emit_index +: 8], emit_captured[8*emit_index+7 -: 2], 2'b00};
  assign emit_distance  = (emit_reference >= emit_scaled) ? (emit_reference - emit_scaled)
                                                          : (emit_scaled - emit_reference);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_count <= 10'd0;
    end else begin
      record_valid <= |emit_mask;
      if (|emit_mask) begin
        record_count <= record_count + 10'd1;
      end
    end
  end

  logic record_clk;

  bsr_clk_gate u_record_gate (
    .clk         (clk),
    .enable      (|emit_mask),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_data <= {record_count,
                    emit_set,
                    PARTITION,
                    emit_row,
                    emit_group, emit_index,
                    emit_classes[2*emit_index +: 2],
                    emit_distance,
                    emit_captured[8*emit_index +: 8],
                    emit_reference};
  end

  assign idle = ~|result_stage & ~stage_valid & ~|emit_mask & ~record_valid;

endmodule
