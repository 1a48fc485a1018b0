// ============================================================================
// revision_tie.sv
// One revision bit on a tie cell of its own
// ============================================================================

// The cell is kept through synthesis and layout, so that a metal-only
// change can move the bit to the tie cell of the other value beside it.
module revision_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  if (VALUE) begin : g_high
    sg13g2_tiehi u_cell (
      .L_HI (value)
    );
  end else begin : g_low
    sg13g2_tielo u_cell (
      .L_LO (value)
    );
  end

endmodule
