// ============================================================================
// bsr_tie.sv
// Constant bit from a kept tie cell
// ============================================================================

// A metal-only revision moves the bit onto a tie cell of the other kind, so
// synthesis and the flow must keep exactly this cell on the bit. The LVT
// cells are the ones that synthesis uses for its own constants.
module bsr_tie #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  if (VALUE) begin : g_high
    (* keep *) TIEHIx1_ASAP7_75t_L u_tie (
      .H (value)
    );
  end else begin : g_low
    (* keep *) TIELOx1_ASAP7_75t_L u_tie (
      .L (value)
    );
  end

endmodule
