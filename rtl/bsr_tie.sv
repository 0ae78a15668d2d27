// ============================================================================
// bsr_tie.sv
// Constant bit from a kept tie cell
// ============================================================================

// A metal-only revision swaps the cell's output onto the other rail's tie,
// so synthesis and the flow must keep exactly this cell on the bit.
module bsr_tie #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  if (VALUE) begin : g_high
    (* keep *) TIEHIx1_ASAP7_75t_R u_tie (
      .H (value)
    );
  end else begin : g_low
    (* keep *) TIELOx1_ASAP7_75t_R u_tie (
      .L (value)
    );
  end

endmodule
